RTL changes from the first placed timing
========================================

Two RTL changes followed the first placement of the feed (run
``2026-12-22-feed-place-1``), and the feed was synthesized and placed again
(``2026-12-22-feed-synth-2``, ``2026-12-22-feed-place-2``). Timing is at SS
with the 5% derates and ideal clocks, as in "Partitions placed at the slow
corner".

Ingress FIFO ready and valid
----------------------------

The only failing path of the first placement ran from the ``rst_xfab_n``
port through one AND gate to the ``st_ready`` port::

    Startpoint: rst_xfab_n (input port clocked by fab_clk)
    Endpoint: st_ready (output port clocked by fab_clk)
      934.5 data arrival time, 462.0 data required time, -472.5 slack

``nsu_async_fifo`` gated its ready with the write half's reset, and its valid
with the read half's. Each half now opens one cycle after its reset ends,
from a flop, so neither port path exists. The twelve bench runs and the unit
benches of the feed and the top passed after the change.

View unit pixel sum
-------------------

The deepest register path of the first placement was the pixel's view term,
``u_parser/pixel_position`` into ``u_view_unit/terms[*]``: a three-operand
30-bit sum (quad value, A and B selected by the pixel position) and the clamp,
22 cells, +1.4 ps. ``A + B`` is now registered, so the sum has two operands.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Worst setup (ps)
     - TNS (ps)
     - Worst path
   * - 2026-12-22-feed-place-1
     - 18,490
     - -444.4
     - -444.4
     - ``rst_xfab_n`` to ``st_ready``
   * - 2026-12-22-feed-place-2
     - 17,596
     - -20.6
     - -222.1
     - view unit terms, then ``u_sequencer/rq_layer`` (-12 ps)

The port path is gone. The view path did not gain in this placement: it is
still the worst, at -20.6 ps, so the second change showed no measurable
benefit here (placement itself moved between the runs, which also changed the
FIFO). The next step for it is to register the clamp apart from the sum,
which moves the view terms one cycle later and needs the G-buffer fill
aligned to them. The feed's -20.6 ps is inside the 45 ps that this stage
allows.
