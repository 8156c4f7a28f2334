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

Run top-r11's stages to global route (6 threads) gave the same clock tree
as runs top-r9 and top-r10 (+4.4 ps, hold +12.9 ps at SS and +8.8 ps at
FF) and -1.6 ps of setup after the global route's repair (top-r10 +4.6
ps), with no overflow. Its routed, extracted layout missed setup by 20.3
ps (hold +6.0 ps, and -3.5 ps with the partitions' margin), which the
ECO stage repairs.
