Eleventh pass
=============

This pass follows the tenth pass (``tenth_pass.rst``). It runs ``make
signoff`` once more from a clean build folder, on a new build machine,
with no design, flow or configuration change since release 1.0 (runs
part-r15 and top-r19), and measures where the cross-level clock skew at
FF comes from. Figures are setup slack at SS and hold slack at FF unless a
corner is named.

Clean build and sign-off (runs part-r15 and top-r19)
----------------------------------------------------

``FLOW_THREADS=12 JOBS=14 RECORD=1 make signoff`` ran once on a clean
clone of commit 29b40fb with an empty build folder, from 02:39 to 06:23
on 2026-12-25 (3 hours 44 minutes). Commit 29b40fb differs from release
1.0 (96c3a8e) only in documentation, the hand-off manifest's note on
uncommitted files and ``scripts/clock_trunk_report.tcl``; no file that the
flow or the sign-off reads changed. The clone lies outside the project's
working folder, so the sign-off command found no lock to compare there
(``lock`` not applicable). For about two hours of the run, trial runs of
the top's clock tree stage (``trunk_trial.rst``) ran beside it on 3 to 10
threads; the flow's thread count stayed at 12.

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - partition flow, synthesis to GDS and views (run part-r15)
     - 02:39 to 03:16 (37 minutes)
   * - top flow, synthesis to GDS (run top-r19)
     - 03:16 to 05:12 (1 hour 56 minutes; detailed route 41 minutes, ECO
       43 minutes)
   * - partition sign-off
     - 442 s
   * - top sign-off
     - 2,619 s
   * - own checks
     - 06:03 to 06:23

Both levels pass the sign-off command in this one run:

::

   SIGNOFF PASS ssm_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ssm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The run repeats runs part-r14 and top-r18 figure for figure where the
two can be compared. The ``--record`` sign-off rewrote
``runs/signoff.csv`` with the same content (33 lines, no difference). The
top's stage figures equal those of run top-r18 in ``tenth_pass.rst``:
clock tree +2.3 ps and +7.6 ps, global route +26.3 ps and +9.2 ps with no
overflow, detailed route +2.8 ps and +2.7 ps on the extraction, the same
four trunk delay buffers in the ECO (offsets -5.3 to +3.6 ps), and +6.6 ps
after the same two low-Vt swaps (+1.9 ps before) with hold +5.4 ps. The
layout pictures that ``flow/density_picture.py`` draws from the final DEF
files are the same files, byte for byte, as those of runs part-r14 and
top-r18. Sign-off figures: partition setup +24.6 ps, hold +6.1 ps; top
setup +6.6 ps, hold +5.4 ps; cell area 4,514.39 and 9,174.63 um2; die
area 15,347.5 and 107,501 um2.

Own checks (runs part-r15 and top-r19)
--------------------------------------

``scripts/signoff.sh`` counted 22 steps, the two sign-off runs among
them: 19 passed and 3 failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization, scan and shift simulation of the partition; top
       utilization and shift simulation; SLVT share; broadcast stages;
       unknown outputs; IR sum; flat timing in ``func``, ``shift`` and
       ``mbist`` at SS and FF; clock report at SS in ``func`` and
       ``mbist``
     - PASS
   * - scan, top
     - FAIL: 9,089 scan flip-flops (8,882 on ``clk``, 207 on ``ring_clk``)
       against 8,000
   * - clock report across levels, FF, ``func`` and ``mbist``
     - FAIL: 63.7 ps between single flip-flops against 53.3 ps; group
       means 41.7 ps apart (limit met)

The clock report's groups at FF in ``func``: the band's flip-flops arrive
from 339.9 to 377.7 ps (mean 353.4 ps), the partitions' port flip-flops
from 348.2 to 403.6 ps (mean 381.4 ps).

Where the skew at FF comes from
-------------------------------

``make clock-offsets`` (``scripts/clock_offsets.tcl``, new in this pass)
times the final top database at one corner a session, with sign-off's
extracted wires, and gives each partition's clock pin, the offset of its
port flip-flops from the band's mean, and the arrival along the register
tree's feed. On run top-r19:

.. list-table::
   :header-rows: 1

   * - path
     - SS
     - FF
     - FF / SS
   * - root delay buffers ahead of the register tree (eight
       ``BUFx4_ASAP7_75t_R``), output of the last
     - 313.7 ps
     - 155.9 ps
     - 0.50
   * - band flip-flops, mean
     - 663.9 ps
     - 375.5 ps
     - 0.57
   * - ``u_part0`` trunk (7 low-Vt buffers, 391 um), last buffer
     - 321.1 ps
     - 207.6 ps
     - 0.65
   * - ``u_part2`` trunk (3 low-Vt buffers, 132 um), last buffer
     - 141.2 ps
     - 89.3 ps
     - 0.63
   * - ``u_part2`` clock pin, after five delay buffers
     - 337.4 ps
     - 188.2 ps
     - 0.56
   * - port flip-flops behind the partition's pin (its views' ``.clock``)
     - 324.7 ps
     - 197.1 ps
     - 0.61

.. list-table::
   :header-rows: 1

   * - partition
     - delay buffers on the trunk (tree stage + ECO)
     - offset at SS
     - offset at FF
   * - ``u_part0``
     - 0 + 1
     - +5.8 ps
     - +43.5 ps
   * - ``u_part1``
     - 2 + 1
     - +4.9 ps
     - +27.7 ps
   * - ``u_part2``
     - 4 + 1
     - -1.8 ps
     - +9.8 ps
   * - ``u_part3``
     - 1 + 1
     - +2.9 ps
     - +29.1 ps

The band's clock reaches its register tree through a chain of regular-Vt
delay buffers that keeps half its SS delay at FF, while the partitions'
trunks of low-Vt buffers and wire keep 63 to 65%. Aligned at SS, every
partition therefore comes late at FF, and the more of its path is trunk
rather than delay buffer, the later: ``u_part0``, the farthest, most.
The ECO's realignment, which works at SS only, cannot see this. The
wire along the trunks (``make clock-trunks``: 64.5 ps on ``u_part0``'s
against 26.7 ps on ``u_part2``'s) adds to it, since wire delay is the same
at both corners.

The reports are kept in ``reports/``: ``top-r19_clock_skew_func_SS.rpt``
and ``_FF.rpt`` (the own checks' clock report) and
``top-r19_clock_offsets_SS.rpt`` and ``_FF.rpt``; the trial's clock
reports are ``top-t3_clock_skew_func_SS.rpt`` and ``_FF.rpt``.

The next step is a clock structure whose two sides scale alike: trunks of
equal length, and the band's register tree fed through a trunk of the
same buffers rather than through delay buffers. ``trunk_trial.rst``
records a trial of it (run top-t3), which met 53.3 ps at both corners
(47.5 ps at SS, 51.5 ps at FF) but missed setup by 21.5 ps at SS on the
L2 read response inputs; it is not in the flow and had no sign-off.

Continuous integration
----------------------

``.ci/run`` on a clean clone with an empty HOME passed 9 of 9 on commit
930ff3d in 12 minutes 56 seconds and on commit 3857766 in 14 minutes 23
seconds, both at nice 10 beside run top-t3's ECO on 10 threads (the
top's testbench step 430 s on 930ff3d).
