Top level placed on the partitions' abstracts
=============================================

The top was synthesized with the partitions as Liberty cells, floorplanned
by ``flow/floorplan.py`` and placed::

    make -f flow/flow.mk top-place

Its own logic came out at 13,264 cells (estimate 10,000; SLVT 39.6% after
synthesis, 29.2% placed). The die is 324.0 x 231.1 um (1.40:1). The four
cluster copies (NW MX, NE R180, SW R0, SE MY) and the feed sit on the plan,
the keep-out is 57.0 x 52.2 um (4.0% of the die) north of the feed, and the
color buffer SRAMs are at the east edge with their pins facing west.
``scripts/check_floorplan.py --level conure_nsu`` passes, with plain
channels of 11.7 to 11.9 um.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup (ps)
     - TNS (ps)
     - Worst hold (ps)
     - What failed
   * - 1
     - -331.6
     - -56,284
     - +15.9
     - ``test_mode`` through the reset bypass to every reset (0.5 T budget),
       reset ports' 900 ps bound through the bypass into the stream slice,
       ``scan_en`` to the clusters
   * - 2
     - -394.3
     - -16,061
     - -727.4
     - paths into and out of the partitions only (see below)

Between the runs the flow SDC holds ``test_mode`` at 0 (the bypass is timed
in shift mode at 10 ns, where the resets get 2 ns as data), bounds the
reset ports only in func and flow, and gives ``scan_en`` two cycles in the
flow alone. The feed and the cluster were also rebuilt with the new RTL.

Other failures on the way: spare groups could not be placed in the 9.8 um
west strip (the margin around macros was 3 um, now 1 um); 195 taps landed
inside the keep-out, because ``tapcell`` cuts rows around macros but not
around placement blockages (``flow/scripts/tapcell.tcl`` now splits those
rows first); three BUFx24 that timing-driven placement put over the feed
could not be legalized within 27 um (DPL-0036), so the top allows a larger
displacement.

The partition models are not usable yet
---------------------------------------

In run 2 every failing path starts or ends at a partition pin, and all
of the top's own register paths pass (the worst core_clk endpoints in
``u_axi_master`` have over 500 ps). The views were written from the placed
partitions, which have no clock tree yet, so the model carries the delay of
one unbuffered clock net to 3,000 flops::

    882.0 ^ u_cluster_nw/core_clk (nsu_cluster)
   -680.1  201.9   macro clock tree delay
   -240.0  -38.1   library setup time

and the feed's outputs get clock-to-output values of -713 ps, hence the
hold figure. Top timing needs views written from the partitions after their
clock trees (``ABSTRACT_SOURCE`` at 4_cts or later), which is the next step.
The figures above are therefore not a measure of the top.
