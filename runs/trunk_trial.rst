Clock trunk trial
=================

Trial runs top-t1 to top-t3 try clock structures for the top whose two
sides of the partition pins scale alike from SS to FF, against the
cross-level skew at FF that ``eleventh_pass.rst`` traces to the band's
regular-Vt root delay buffers and the partitions' wire-heavy trunks.
None of them is in the flow: each is a patch to ``flow/clock_trunks.tcl``
of commit 29b40fb, kept in ``trials/`` (written with ``git diff``), and
each ran the top's clock tree and global route stages on a copy of run
top-r19's scan-stitched placement (``5_3_scan.odb``) with run part-r15's
views, beside the clean run of ``eleventh_pass.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - patch
     - change
     - threads
   * - top-t1
     - ``trials/trunk_step_35.patch``
     - trunk buffers every 35 um instead of 70 um, to halve the wire delay
       between them
     - 3
   * - top-t2
     - ``trials/equal_trunks.patch``
     - every trunk as long as the longest (391 um, 7 buffers at equal
       spacing): a trunk to a nearer partition runs past its pin and comes
       back 4 um lower, so that the four trunks have the same buffers and
       wire, and the tree stage needs no delay buffers in front of the pins
     - 3
   * - top-t3
     - ``trials/band_trunk.patch`` (top-t2 and this)
     - the register tree fed through a trunk of the same buffers at the
       same spacing, looping out from the clock port and back, tapped at
       the output that comes nearest the latest partition (8 of 9
       buffers), in place of the root delay buffers
     - 3; detailed route 8, ECO 10

How to repeat one: apply the patch to a clean clone of 29b40fb, build the
top to ``5_3_scan.odb`` (or copy it and the partition's ``final/`` views
from a build of 29b40fb), run ``flow/cts.tcl`` and
``flow/global_route.tcl`` with ``LEVEL=ssm_top``, and then ``make
clock-offsets OFFSETS_ODB=build/flow/ssm_top/7_groute.odb
OFFSETS_SPEF_DIR=``.

Offsets at global route
-----------------------

``scripts/clock_offsets.tcl`` on each ``7_groute.odb``, with the global
route's estimate, one corner a session: the offset of each partition's
port flip-flops from the band's mean (ps). The last column is how far the
offset moves from SS to FF; what the flow can't correct at SS alone is
its spread across the partitions and its mean.

.. list-table::
   :header-rows: 1

   * - run
     - corner
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
     - FF minus SS: mean, spread
   * - top-r19
     - SS / FF
     - -21.6 / +26.3
     - -36.4 / +4.9
     - -52.0 / -13.7
     - -26.3 / +16.1
     - +42.5, 9.6
   * - top-t1
     - SS / FF
     - -35.2 / +26.0
     - -54.2 / -3.2
     - -43.8 / -7.0
     - -17.6 / +24.1
     - +47.7, 24.4
   * - top-t2
     - SS / FF
     - -9.3 / +37.0
     - -28.4 / +21.8
     - -9.7 / +36.0
     - -4.8 / +41.4
     - +47.1, 4.5
   * - top-t3
     - SS / FF
     - -27.1 / -32.9
     - -29.6 / -34.2
     - -0.6 / -11.5
     - -14.3 / -21.7
     - -7.2, 6.3

All four global routes ended with no overflow; setup after repair was
+26.3, +14.4, +23.3 and +26.5 ps at SS and hold +9.2, +8.6, +5.9 and
+9.2 ps at FF.

- top-t1 made it worse: the spread from SS to FF grew from 9.6 to 24.4 ps,
  most on ``u_part0`` (13 trunk buffers, against 7) and least on
  ``u_part2`` (5, against 3). Shorter spacing alone is not the fix.
- top-t2 put the four pins within 8.7 ps of each other on the placement
  estimate with no delay buffers, and the partitions now move alike from
  SS to FF (spread 4.5 ps). The band still moves 47 ps against them,
  since the register tree still hangs behind eight ``BUFx4_ASAP7_75t_R``
  (320.5 ps at SS, 159.4 ps at FF).
- top-t3 feeds the register tree through ``BUFx12_ASAP7_75t_L`` trunk
  buffers (381.3 ps at SS, 243.1 ps at FF at the tap, 0.64 of SS as on
  the partitions' trunks), and the mean drift fell to -7.2 ps.

Run top-t3 routed and extracted
-------------------------------

Run top-t3 went on through detailed routing (8 threads, 0 violations)
and its ECO stage, whose first step extracts the routed wires
(``8_eco_start.spef``). On that extraction, before the ECO's realignment,
against run top-r19 at the same point:

.. list-table::
   :header-rows: 1

   * - run
     - corner
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
     - FF minus SS: mean, spread
   * - top-r19
     - SS / FF
     - -12.2 / +32.8
     - -23.5 / +12.6
     - -43.5 / -9.6
     - -30.1 / +12.2
     - +39.3, 11.1
   * - top-t3
     - SS / FF
     - +15.7 / -4.9
     - +21.5 / +0.4
     - +40.5 / +16.4
     - +34.8 / +10.8
     - -22.5, 3.5

On the extracted wires the partitions move alike (spread 3.5 ps against
11.1 ps, and against 26.1 ps in run top-r19's final database, where the
ECO's delay buffers add to it). The band and the partitions still drift
apart by 22.5 ps from SS to FF, now the other way: the partition's own
tree keeps 61% of its delay at FF (324.7 and 197.1 ps in its views),
the top's register tree behind its tap 64% (346.9 and 220.5 ps).

Run top-t3's ECO and final database
-----------------------------------

The trial's first ECO stopped in the trunk realignment (``eco.tcl`` line
229, an odb net given where an instance was expected). With the
partitions late at SS, the realignment tries delay buffers at the root,
and it removed each trial by the net that ``add_root_delay`` returns as
if that were the buffer. The committed flow has the same fault in that
branch; runs top-r14 to top-r19 never took it, since their partitions
came early at SS. ``trials/band_trunk.patch`` mends it for the trial (the
trial buffer is the new net's driver); the flow is not changed.

The ECO then ran again from the routed database (10 threads, 06:52 to
07:33): one root delay buffer (``BUFx4_ASAP7_75t_R``) and two trunk
delay buffers (``BUFx4_ASAP7_75t_L`` on ``u_part0`` and ``u_part1``) put
the offsets at SS within -1.7 to +4.0 ps, and the reroute ended with no
violations. The final stage's low-Vt swaps (``flow/vt_swap.tcl``) and
``flow/finish.tcl`` followed. ``scripts/clock_report.tcl`` in ``func``,
with the trial's final netlist and the flow's final extraction
(``9_final.spef``; on run top-r19 that file gives the same 47.7 and
63.7 ps as sign-off's extraction) and run part-r15's partition:

.. list-table::
   :header-rows: 1

   * - figure
     - top-r19, SS / FF
     - top-t3, SS / FF
   * - skew between single flip-flops across the partition pins
       (limit 53.3 ps)
     - 47.7 / 63.7 ps
     - 47.5 / 51.5 ps
   * - group means
     - 17.4 / 41.7 ps
     - 10.7 / 9.1 ps
   * - top flip-flops, mean insertion
     - 625.7 / 355.2 ps
     - 691.1 / 438.9 ps
   * - setup at SS, hold at FF (flow's final extraction)
     - +6.6 / +5.4 ps
     - -21.5 / +4.7 ps

The trial meets the cross-level skew at both corners, but it is not a
result: its top misses setup by 21.5 ps at SS after 47 low-Vt swaps
(-41.4 ps before them), on the L2 read response inputs into
``u_dma_rd`` stage 0 (``l2_rd_rsp_valid`` to ``held[108]``), the
endpoints that run top-r11 missed. The top's clock comes 65 ps later at
SS than in run top-r19, and why those input paths lose by it was not
traced. No sign-off ran on the trial.

Where it went
-------------

The structure of top-t3 went into the flow at commit 1f38a9a, with the
realignment fault mended there, and run top-r23 is its first clean run
(``fourteenth_pass.rst``). The three patches stay in ``trials/`` and
apply to commit 29b40fb only.
