Partition outline from the first synthesis
==========================================

The first synthesis of ``ssm_part`` at ``LANES = 2`` gave 44,760 cells and
6,142 um2 of cell area, twice the estimate of 22,000 cells, with 9,072
flops. The outline report of the next RTL revision, which the second row
below was placed from, reads:

::

   synthesized cell area           6152.0 um2
   flops                             9136
   scan flop growth                 666.0 um2
   repair and tree allowance       1022.7 um2 (15%)
   planned cell area               8013.9 um2

The floorplan first held the core height at 100 um (the 84 um macro column,
its halo and a 14 um interface strip) and took the width from the area. At
52% that gave a core of 209.5 x 100.2 um, and four such partitions with the
top tile make the engine a strip of about 7:1 instead of 5:1. The script
now chooses the height that keeps the strip at 5:1, with 110 um allowed for
the top tile and channels and 35 um for the band, and takes the width from
the area as before.

.. list-table::
   :header-rows: 1

   * - outline
     - core (um)
     - strip
     - global placement WNS (ps)
     - placed WNS (ps)
     - utilization placed
   * - height fixed at 100 um
     - 209.52 x 100.17
     - about 7:1
     - +61.0
     - not run
     - not run
   * - height for a 5:1 strip
     - 170.64 x 123.39
     - 5.0:1 planned, 5.45:1 with the first real top
     - +16.7
     - +15.3
     - 44.6%

Slack is setup at the slow corner in ``func`` from placement parasitics,
before the clock tree. The two rows come from RTL revisions a few minutes
apart (9,072 and 9,136 flops), so the slack difference is not the outline's
alone. ``shift`` placed at +2,304.9 ps and ``mbist`` at +15.3 ps.

``scripts/check_floorplan.tcl`` passed on the placed partition with no
failures. The chains are not stitched yet, so their count and lengths went
unchecked. With 9,136 flops the partition cannot meet eight chains of at
most 1,000 flops, which allow 8,000.
