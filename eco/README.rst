Metal-only respin: RTL changes
==============================

The next stepping changes two things: the requantizer rounds half to even,
and each tile's status record carries a sticky saturation flag in bit 4. The
frozen RTL in ``rtl/`` keeps building the base stepping. Each change is a
unified diff against the frozen sources, and ``make respin-rtl`` copies
``rtl/``, ``tb/``, ``model/``, ``tests/cases/``, ``tests/unit/`` and the
documents that the patches touch into ``build/respin/src`` and applies the patches there in name order
with ``patch -p1 --fuzz=0``. A hunk that does not apply stops the build.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - Files
   * - a_round_half_even.patch
     - The increment is ``rq_guard AND (rq_sticky OR rq_lsb)``
     - ``nsu_requantizer.sv``, both benches' reference functions, the
       ``halves`` run, the rounding formula in the interface
   * - b_saturation_flag.patch
     - The layer-2 clamp condition leaves each cluster on ``eco_out[0]``; the
       top keeps one flag per color buffer and writes it to record bit 4
     - ``nsu_requantizer.sv``, ``nsu_cluster.sv``, ``conure_nsu.sv``,
       ``nsu_color_buffer.sv``, ``nsu_flush.sv``, both benches, the
       ``saturation`` run, the record and ``eco_out`` in the interface

The patches touch different lines, so each applies alone as well. The model
run (``+test=model``) compares with the ``*_w_respin.hex`` files, which hold
both changes, so it needs both patches.

Saturation flag
---------------

The requantizer's ``rq_saturate`` (a valid layer-2 result outside -128 to
127) goes out of the cluster on ``eco_out[0]`` without a register. The color
buffer registers each cluster's condition once (``saturate_q``, a spare flop
beside the cluster in the respin), because the condition leaves the cluster
late in the cycle and crosses up to 250 um of the top: unregistered, its path
to the flag missed setup by 84.9 ps at SS in the best of three placements
(``runs/2026-12-24-sixth-pass.rst``). Flag ``saturated[b]`` is cleared by the
enable of buffer b's descriptor clock gate (a descriptor for buffer b, or
reset) and set when any registered condition is high while ``quad_sel`` is b.
A layer-2 result reaches the color buffer at least four cycles after its
clamp, so a tile's clamps, three cycles ahead after ``saturate_q``, come before
its last quad, and ``quad_sel`` moves on only when that quad is written: it
still names the tile's buffer at every registered clamp. Half up and half to even give the
same clamp, because a tie at either end of the range (127.5 and -128.5) has
an odd kept value, which both modes round up, so the flag does not depend on
change (a).

Spare cells
-----------

The counts are for the logic that each change adds, mapped onto the spare
cells (NAND2, NOR2, AOI22, OAI21, OA21, INV, BUF, SDFH) and the nets that the
third-pass routed databases already hold. The scan flop has only a QN
output, so the mapping keeps the inverted form where it saves a gate.

.. list-table:: Change (a)
   :header-rows: 1

   * - Level
     - Gates
     - Mapping
   * - nsu_cluster
     - 1
     - OAI21 in group ``rq``: A1 ``rq_sticky``, A2 ``rq_lsb``, B
       ``rq_guard``. The increment takes the guard flop's QN at three pins,
       which move to the OAI21's output. If a rebuild takes the true guard,
       the same inputs go to an OA21.
   * - nsu_feed, conure_nsu
     - 0
     -

.. list-table:: Change (b)
   :header-rows: 1

   * - Level
     - Gates
     - Mapping
   * - nsu_cluster
     - 3
     - NOR2 of the QNs of ``valid_q5`` and ``tag_q5[4]`` (a valid layer-2
       result), then OA21 (A1 ``over_q5``, A2 ``under_q5``, B that term), then
       a BUF beside it driving ``eco_out[0]`` in place of its tie cell. ``rq_saturate`` itself does not survive the flow (it is
       absent from the routed netlist), so the condition is rebuilt from the
       stage-5 flops.
   * - conure_nsu
     - 26 as built (``runs/respin_spares.rst``)
     - Per cluster: SDFH beside its ``eco_out[0]`` pin (``saturate_q``, whose
       QN is the inverted condition), then spare BUFs about every 60 um to
       the ``quad_sel`` register (three each from NW and SW, none from NE and
       SE). Any clamp, inverted: NAND2 (NW, NE), NAND2 (SW, SE), NOR2. Per
       buffer: an INV of the descriptor clock gate's enable (the clear); the
       flag's SDFH, which holds the flag inverted; NOR2 of any clamp with
       ``quad_sel``'s copy of the other polarity (the set, beside the flop);
       OAI21 (A1 the flag, A2 the set, B the inverted clear) into its D.
       Record bit: AOI22 of the flags with ``flush_sel`` and its inverse,
       NOR2 with ``read_pending``, NOR2 with the existing ``read_pending AND
       flush_data[4]`` net, and INV into the D of ``w_data[4]``. Last, a BUF
       beside each top scan input that has under 8 ps of hold at the fast
       corner in the base stepping (one, ``u_distribution/wb_col[79]/SI``):
       the top's respin routes every signal net again from its guides, which
       left that link at -0.7 ps in the flat timing of respin-top-7.
   * - nsu_feed
     - 0
     -

The four clamp nets run from the clusters' pins to the east region, 8 to
240 um. Every count is within the 30 allowed per change and level, and no
partition needs a flop.

Two points need the respin's own sign-off. ``eco_out[0]`` is a combinational
output, about three gates after the stage-5 flops, and must meet the
cluster's output budget of 40% of the period. The flags have no reset of
their own (the clear term carries it), and sign-off's ``equiv`` maps
``saturated[b]`` and ``saturate_q`` onto the spare flops, the flags' QN
holding the inverted flag.

Verification
------------

``make respin-bench`` applies the patches, then runs the reference model's
checks, the cluster's unit bench (which also counts the clamps at
``eco_out[0]``) and every run of the top-level testbench on the copy. Both
benches' reference functions round half to even and set record bit 4. The
directed runs use generated cases (``tests/cases/README.rst``):

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - +test=halves
     - Exact halves at every layer, on both parities of the kept value, and
       values above the half that round up only through the sticky bit
   * - +test=saturation
     - One clamp in the first quad, one in the last quad, none, a parser error
       and none, taking the two color buffers in turn
   * - +test=model
     - The workload, rounding and errors cases against their respin files

``make respin-selftest`` runs the model, halves and saturation runs and the
cluster's unit bench with the base RTL, and all must fail. It also gives
``make respin-rtl`` the stale patch ``tests/cases/respin_stale.patch``, which
must be refused.
