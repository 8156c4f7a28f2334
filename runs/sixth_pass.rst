Sixth pass
==========

This pass follows the fifth pass (``fifth_pass.rst``). Both levels were
built again from the committed files on a new machine, the top's
obstruction beside the partitions' side edges was widened in two steps
(runs top-r10 and top-r11), the top's ECO repairs hold into the
partitions with a margin, and the final stage swaps drivers near the slew
limit to low Vt. The RTL of both levels is unchanged (frozen). Figures are
setup slack at SS and hold slack at FF unless a corner is named.

Rebuild from a clean build folder
---------------------------------

The build folder was empty, so ``make`` rebuilt the partition from
synthesis to its routed views (14 threads, 17 minutes) and synthesized the
top (67,582 cells in Yosys's count, 9,786 flip-flops, as in run top-r9).
The partition came out as run part-r7 at every stage: clock tree +14.6 ps
and +7.7 ps, global route +7.3 ps and +10.0 ps, detailed route 0
violations, extracted +18.2 ps and +4.8 ps, nothing for the ECO to repair.
Its whole sign-off on this rebuild passed:

::

   PASS  routing      6 of 6 items passed, 172 s
   PASS  slack        54 of 54 items passed, 287 s
   PASS  ir           2 of 2 items passed, 528 s
   PASS  clocks       15 of 15 items passed, 550 s
   PASS  gatesim      24 of 24 items passed, 647 s
   PASS  mutants      2 of 2 items passed, 748 s
   SIGNOFF PASS ssm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures equal the recorded ones of run part-r7 (setup 18.248 ps, hold
4.838 ps, 26,637 cells), so the run was not recorded again.

Top ECO hold margin
-------------------

Run top-r9's flat timing missed hold by 0.1 ps on ``scan_in[5]`` into
partition 0, where the top, which sees the partition through its Liberty
view, read 5 ps or more. The top's ECO stage now judges and repairs hold
with 20 ps of hold uncertainty on the partitions' clock pins, as its global
route stage does. On run top-r10's routed layout that turned a hold slack
of +1.6 ps into -6.2 ps to repair; the ECO added 7 buffers and 14 hold
buffers (23 cells with the resized ones) and routed the top again in 47
minutes on 14 threads (extracted: setup +4.0 ps, hold +6.3 ps).

Partition side edges (runs top-r10 and top-r11)
-----------------------------------------------

Run top-r9 had left two M6 shorts where band nets climbed to M7 0.1 um
inside partition 2's west edge. Run top-r10 widened only the top's M6
obstruction, 0.5 um past each partition's side edges. Its detailed route
(40 minutes on 14 threads; 22,482 violations after the first pass, 1
from the 14th to the 64th) and its ECO reroute each left one violation
at the same edge, on another layer:

::

   violation type: Metal Spacing
       srcs: obstruction: ... net:net7515
       bbox = (469.1390, 43.3080) - (469.1520, 43.3260) on Layer M2

The net, a placement buffer's output in the band under partition 2,
climbs on M3 along the last track beside the partition's west edge
(x = 469.125 um) from the band to y = 43.3 um, and its M2 landing there
stands 0.013 um from the obstruction. The global router's cells are
0.57 um wide and the edge cut one of them 0.04 um from its west side, so
the global router counted the cell's few free tracks and sent the net
there; the detailed router found no legal way through that cell in 64
passes. Run top-r11 widens the obstruction on M1 to M6, at least 0.5 um
past each side edge and out to the next boundary of the global router's
cells (``flow/top/pdn.tcl``; partition 2 from 468.54 um). The partitions
have no pins on their side edges. Its detailed route took 50 minutes on 12
threads and ended with 0 violations.

Run top-r10's whole sign-off was stopped after the IR check, to free
memory for run top-r11's ECO. Up to there it had found:

::

   OPEN  size         1 of 2 items passed, 44 s
   PASS  lvs          7 of 7 items passed, 965 s
   PASS  rtl          6 of 6 items passed, 1088 s
   PASS  crossings    7 of 7 items passed, 1141 s
   FAIL  electrical   16 of 19 items passed, 2515 s
         fail slew/func/SS: 1 pins over; worst place8987/Y 0.3202 ns (at most 0.32)
   PASS  slack        63 of 63 items passed, 2516 s
   PASS  ir           2 of 2 items passed, 3193 s

Its DRC, routing, clocks, mutants and levels checks did not run, and the
run has no verdict. The slew miss came from the ECO's reroute: the ECO
had measured no slew violation on the layout before it.

Low-Vt swap in the final stage
------------------------------

A low-Vt cell has the same footprint and pins as its regular-Vt twin, so
swapping it needs no routing. The final stage now first runs
``flow/vt_swap.tcl``, which extracts the start database, lists the
regular-Vt drivers of every net whose cell pin is within 2% of the 320 ps
limit at SS, and writes them to ``reports/vt_swap.tcl``; ``flow/finish.tcl``
then swaps them before it writes the final database. Its first version
tightened the limit on every pin, so it also listed drivers of partition
pins, whose view sets no limit (slews up to 330.9 ps); it now counts only
the cells' pins.

Top layout (run top-r11)
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - overflow
     - DRC
   * - clock tree, after repair
     - +4.4
     - +8.8
     - not run
     - not run
   * - global route, after repair
     - -1.6
     - +10.0
     - 0
     - not run
   * - detailed route, extracted
     - -20.3
     - +6.0 (-3.5 with the partitions' margin)
     - 0
     - 0
   * - ECO, final stage's extraction
     - -1.8
     - +3.1
     - 0
     - 0

The stages to global route ran on 6 threads beside run top-r10's ECO and
gave the same clock tree as runs top-r9 and top-r10. The ECO (14 threads,
39 minutes) added, moved or resized 25 cells and routed the top again to
0 violations. The slew swap found no driver within 2% of the limit. The
reroute left setup 1.8 ps short at SS, on an L2 read response input:

::

   l2_rd_rsp_tag[6] (in)                                      1215.1
   cts_port_buffer_264/Y (BUFx3_ASAP7_75t_L)                  1239.8
   ...
   clone13975/Y (BUFx8_ASAP7_75t_R)                           1496.9
   clone13973/Y (BUFx4_ASAP7_75t_R)                           1577.6
   _103189_/Y (AO32x1_ASAP7_75t_R)                            1622.1
   u_dma_rd.g_stage[0].u_stage.held[213]$_SDFFCE_PN0P_/D      1622.2   required 1620.3
   -1.8   slack (VIOLATED)

The last three cells are regular Vt. A swap of the regular-Vt cells on the
failing paths to low Vt, like the slew swap, needs no routing. It is not
in the flow yet. A what-if in OpenROAD on run top-r11's final database
and its final-stage parasitics swapped the 6 regular-Vt cells on the
paths with negative setup slack (``_103189_``, ``clone13973``,
``clone13975``, ``_103192_``, ``_103142_``, ``_103159_``): setup went from
-1.8 ps to +8.2 ps at SS, and hold stayed at +3.1 ps at FF. No layout was
written and nothing of it was signed off.

Own checks on run top-r11 (the partition's are run part-r7's layout): the
partition's and the top's utilization and channel check, both levels' scan
shift simulation, SLVT (0%), the broadcast stages (2 cycles) and the
unknown-output check pass; the top's scan check fails as before (9,579
flip-flops on ``clk`` in seven chains of 1,368 and 1,369, design review
R13).

Flat timing across both levels (``scripts/flat_timing.tcl``, both final
netlists with sign-off's SPEF of each level) meets setup and hold in every
mode: in ``func`` setup +20.5 ps at SS and hold +3.5 ps at FF; the path
that missed hold by 0.1 ps on run top-r9 (``scan_in[5]`` into partition 0)
now has +7.2 ps. The flat run's port budgets count from the mean clock
arrival of both levels' flip-flops, so its port paths differ from
sign-off's, which missed setup on an L2 input (below). The clock report
across both levels (``scripts/clock_report.tcl``) still fails: 90.2 ps
between single flip-flops at SS (61.8 ps at FF) against 53.3 ps, with the
group means 30.3 ps (33.0 ps at FF) apart.

Top sign-off (run top-r11)
--------------------------

The whole run with ``--record`` (8 jobs) began before the ``ssm_top:slack``
row was written, so its setup miss is a failure, not an open item. It
took 85 minutes and recorded its figures in ``runs/signoff.csv`` (setup
-2.584 ps, hold +3.211 ps, 65,130 timed endpoints, 182.1 mW):

::

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  bench        16 of 16 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 139 s
   PASS  gatesim      24 of 24 items passed, 305 s
   PASS  rtl          6 of 6 items passed, 312 s
   PASS  placement    4 of 4 items passed, 531 s
   PASS  mutants      2 of 2 items passed, 552 s
   PASS  grid         7 of 7 items passed, 615 s
   PASS  crossings    7 of 7 items passed, 1263 s
   PASS  parasitics   3 of 3 items passed, 1786 s
   PASS  electrical   19 of 19 items passed, 1786 s
   FAIL  slack        61 of 63 items passed, 1788 s
   PASS  corners      14 of 14 items passed, 1788 s
   PASS  power        4 of 4 items passed, 2352 s
   PASS  exceptions   3 of 3 items passed, 3486 s
   PASS  constrained  26 of 26 items passed, 3486 s
   PASS  clocks       24 of 24 items passed, 3486 s
   PASS  sdc          30 of 30 items passed, 3487 s
   PASS  macros       23 of 23 items passed, 3544 s
   PASS  ir           2 of 2 items passed, 3734 s
   PASS  lvs          7 of 7 items passed, 3925 s
   PASS  routing      6 of 6 items passed, 4586 s
   PASS  drc          3 of 3 items passed, 5083 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL ssm_top (not signed off): 27 passed; failed: slack; open: size; not applicable: frozen, antenna, rebuilt, faults, record
         fail setup/func/SS: -0.002584 ns (at least 0), l2_rd_rsp_tag[6] to u_dma_rd.g_stage[0].u_stage.held[213]$_SDFFCE_PN0P_/D; 7 of 21164 endpoints miss, by 0.007646 ns in all

Routing (no violation, the first time at the top), DRC, electrical, IR,
clocks, LVS, crossings, the rtl comparison, gate-level runs and mutants
pass at the top.

Left open
---------

- The top's setup miss of 2.6 ps at SS (``ssm_top:slack``), whose low-Vt
  fix is measured in a what-if but not in the flow.
- The top's size (62,664 cells against 48,000) and flip-flop budget
  (design review R13); the top's RTL is frozen over both.
- The skew between single flip-flops across the partitions' pins (90.2 ps
  at SS against 53.3), which each side's own spread sets once the means
  are aligned.
- Two detailed routes cannot run side by side on this machine (each peaks
  near 30 GB of 47).
