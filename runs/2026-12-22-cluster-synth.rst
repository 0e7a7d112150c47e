First synthesis of the cluster and the feed
===========================================

Both partitions were synthesized at full size with the 909 ps clock, LVT
first (flops and clock buffers), then RVT and SLVT, no adder map, ``-noabc``
in the coarse script and hierarchy kept (``SYNTH_MINIMUM_KEEP_SIZE = 0``).
DFFHQx4 was on the don't-use list. Counts come from
``flow/scripts/synth_summary.tcl`` on ``1_synth.odb`` and leave the SRAMs out.

Command::

    make -f flow/flow.mk cluster-synth feed-synth

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Estimate
     - Cell area (um2)
     - Flops
     - SLVT
   * - nsu_cluster (16 lanes)
     - 24,695
     - 22,000
     - 3,084
     - 3,070
     - 28.3%
   * - nsu_feed
     - 18,223
     - 19,000
     - 2,334
     - 3,268
     - 33.5%

The cluster comes out 12% above its estimate. Each MAC lane is 882 cells
(14,112 for sixteen), so eight lanes would give about 17,600 cells, which is
further from 22,000 than sixteen lanes are. The cell count therefore keeps
``LANES = 16``.

The feed's SLVT share is over the 32% limit after synthesis. It fell to
26.7% after the floorplan's repair and placement, which is where the figure
is judged. It is watched at every later stage.

From these areas ``flow/floorplan.py`` derived the outlines: cluster
99.4 x 104.8 um (the plan's first guess was 90 x 94), feed 57.9 x 157.1 um
(52 x 145), die 324.4 x 231.7 um (300 x 210) at 1.40:1, keep-out
57.9 x 52.3 um (4.0% of the die). The top's own area is still the 10,000-cell
estimate.
