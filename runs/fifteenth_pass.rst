Fifteenth pass
==============

This pass follows the fourteenth pass (``fourteenth_pass.rst``). It
mends the cause of the cross-level clock skew that run top-r23 missed at
SS (56.3 ps against 53.3 ps): the ECO's trunk realignment judged the
partitions at SS alone and with the partition view's insertion for an
ideal edge at the clock pin. The top is taken again from run top-r23's
routed database through a new ECO and final stage (run top-r24), on the
partition's layout of run part-r16. The RTL is that of run top-r23.
Figures are setup slack at SS and hold slack at FF unless a corner is
named.

The cause
---------

In run top-r23 the realignment put a ``BUFx2_ASAP7_75t_R`` in front of
``u_part1``'s clock pin. Its weak drive gave a 92 ps slew at the pin at
SS (28 to 54 ps at the other three), which slows the partition's own
tree: a table of the partition's mean port flip-flop arrival against the
slew at its clock pin (``flow/clock_slew.tcl`` on run part-r16's routed
database) rises from 303.8 ps at an ideal edge to 312.6 ps at 30 ps of
slew and 325.2 ps at 100 ps at SS (185.0, 190.5 and 197.0 ps at FF). The
regular-Vt cell also slows more from FF to SS than the low-Vt trunk, so
``u_part1`` came 17 ps after the band at SS and 14 ps before it at FF.
The realignment saw neither: it read the view's mean for an ideal edge,
and the slow corner only.

The mend
--------

Commit 19bc731 moves the realignment into ``flow/trunk_realign.tcl``.
It takes each partition's offset at SS and FF together, as the middle of
the early and late arrival, as the clock report does: the arrival at the
partition pin from the top, plus the arrival behind the pin for the
slew there from the partition's slew table (``ssm_part_SS.slew`` and
``ssm_part_FF.slew``, a new make target, one session a corner), less the
band's mean. At each step it tries eight delay buffers (low- and
regular-Vt) in front of the register tree and in front of each early
partition, and every other master for each delay buffer already there,
and keeps the change that lowers the largest offset at either corner
most.

On run top-r23's final database, with the top's extraction, the new
model gave offsets of +0.7, +21.2, +7.2 and +5.9 ps at SS and -6.7,
-10.9, -4.7 and -2.6 ps at FF for the four partitions; the clock report
on the same layout read -2.9, +17.0, +3.6 and +2.4 ps at SS and -9.0,
-14.4, -7.5 and -4.5 ps at FF: the model reads each partition later,
by 3.5 to 4.2 ps at SS and 1.9 to 3.5 ps at FF. The old model had put ``u_part1``
within 2.1 ps of the band.

The ECO's reroute still moves the trunks by a few picoseconds. Commit
aea1e1d adds ``flow/trunk_trim.tcl`` to the final stage
(``flow/vt_swap.tcl``): on the final stage's extraction it tries each
trunk or root delay buffer as its twin of the other threshold (the same
footprint and pins, so the routing stands), and keeps the swap that
lowers the modelled skew across the partition pins (the larger of SS and
FF) by at least 0.5 ps, until none does. The modelled skew takes the
band's least and greatest arrival, the realignment's offsets and the
spread of the partition's port flip-flops from its routed view.

Layout (run top-r24)
--------------------

The top was built in a clone of commit 19bc731 on a copy of run
top-r23's build (the same RTL, netlists and routed database), with
``FLOW_THREADS=12``. The stages before the ECO were not run again:
commit 19bc731 moves procedures that only the ECO calls out of
``flow/clock_trunks.tcl``, so the checksums of the earlier stages'
sources changed while the code that they run did not, and their stamps
were written anew. The partition's slew tables were written at 09:09,
the ECO ran from 09:09 to 10:06 and the final stage to 10:09 on
2026-12-26. The final stage was then run again at commit aea1e1d, with
the trunk trim, from 10:31 to 10:40. A first start of it also began the
partition's final stage (the final stage's source list had changed for
both levels); it was stopped after it had written the partition's DEF
and netlist, make deleted the unfinished database, and the partition's
final files and logs were copied back from run part-r16's build.

The ECO's realignment found the partitions 21.4 to 55.3 ps late at SS
and -6.1 to +21.5 ps at FF on the routed wires, and made six changes: a
``BUFx4_ASAP7_75t_R`` root delay, ``BUFx4_ASAP7_75t_L`` and
``BUFx12f_ASAP7_75t_L`` delay buffers in front of ``u_part1``, and the
clock tree stage's delay buffers of ``u_part0``, ``u_part2`` and
``u_part3`` swapped to ``BUFx4_ASAP7_75t_L``, ``BUFx6f_ASAP7_75t_R`` and
``BUFx4_ASAP7_75t_L``. It left the partitions -4.6 to +5.9 ps from the
band at SS and -9.5 to -2.5 ps at FF on its own estimate
(``reports/top-r24_clock_realign.rpt``; 431 trials, 16 minutes). The
useful skew kept one buffer in front of ``u_dma_rd.rsp_ready_q`` (input
path +8.0 to +23.9 ps; ``reports/top-r24_useful_skew.rpt``).

After the ECO's reroute the clock report read 53.5 ps at SS (the band's
latest flip-flop against ``u_part0``'s earliest port flip-flop) and
46.1 ps at FF, on the flow's extraction of the top and the sign-off
extraction of the partition (``reports/top-r24_clock_skew_func_SS_before_trim.rpt``
and ``_FF_before_trim.rpt``). The trim modelled 53.0 and 44.2 ps there,
and swapped the root delay and ``u_part1``'s clock tree stage delay
buffer from ``BUFx4_ASAP7_75t_R`` to ``BUFx4_ASAP7_75t_L``: 43.4 ps at
SS and 41.1 ps at FF on its model (``reports/top-r24_trunk_trim.rpt``).
The final stage's log line "2 drivers to swap for slew" of this run
counted the two trunk swaps; no driver was swapped for slew (the line now
subtracts them).

.. list-table::
   :header-rows: 1

   * - stage of run top-r24
     - setup at SS
     - hold at FF
   * - routed (run top-r23's database), flow's extraction
     - +8.3 ps
     - -7.2 ps
   * - ECO: trunks realigned
     - +4.4 ps
     - -9.2 ps
   * - ECO: one useful-skew buffer, hold repaired, rerouted (0
       violations); final stage, trunk trim
     - +10.8 ps
     - +5.7 ps

The sign-off command ran on the top with ``--record`` (``-j 13``, about 30
minutes); the partition's sign-off is run part-r16's, whose netlist
this pass leaves unchanged:

::

   SIGNOFF PASS ssm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Sign-off figures of run top-r24: setup +11.1 ps at SS, hold +5.7 ps at
FF, port skew 21.9 ps at SS (18.2 ps at FF), IR drop 1.67% (VDD) and
1.83% (VSS), 60,047 cells (65,010 synthesized), cell area 9,074.2 um2,
coverage 98.9% of lines and 97.5% of branches, mutants 30 of 30 and 18 of
20 in control logic (the same two survivors), gate-level runs 24 of 24.
The clone lies outside the project's working folder, so the command
found no lock to compare there.

Own checks
----------

The own checks of ``scripts/signoff.sh`` ran on the clone after the
sign-off run (``OWN_ONLY=1``): 17 of 20 steps pass, and with the two
sign-off runs 19 of 22.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization, scan and shift simulation of the partition; top
       utilization and shift simulation; SLVT share (0%); broadcast
       stages; unknown outputs; IR sum (2.37%); flat timing at SS in
       ``func``, ``shift`` and ``mbist``, and at FF in ``shift`` (hold
       +0.4 ps)
     - PASS
   * - clock report across levels, ``func`` and ``mbist``, SS and FF
     - PASS: 43.9 ps at SS and 42.9 ps at FF between single flip-flops
       (group means 7.5 and 8.6 ps apart)
   * - scan, top
     - FAIL: 9,080 scan flip-flops (8,873 on ``clk``, 207 on
       ``ring_clk``) against 8,000, in chains of 1,135
   * - flat timing at FF in ``func`` and ``mbist``
     - FAIL: hold -10.7 ps (TNS -254.9 ps), on the L2 read response data
       into ``u_dma_rd``'s stage registers (``g_stage[0].u_stage.held[166]``
       the worst); across the partition pins hold is +5.0 ps into the
       partitions and +26.0 ps out of them in ``func``

The flat run's reference register for the port budgets is now
``u_part2/u_pagein.u_buffer.entry[92]``, a partition flip-flop; the
top's registers are clocked 25 ps after the partitions' on average at FF
(422.6 against 397.4 ps) and 28 ps at SS (663.1 against 635.2 ps). The
trunk swaps moved the band and the top's registers 3 ps earlier at FF,
so the miss shrank from 13.8 to 10.7 ps and ``shift`` now meets it; the
cause is that of run top-r23 (``fourteenth_pass.rst``), and the item
stays in ``signoff/pending`` (``flat-hold``).

Cross-level clock skew
----------------------

``scripts/clock_report.tcl`` on both final databases with the sign-off
command's extraction, in ``func`` (``mbist`` gives the same;
``reports/top-r24_clock_skew_func_SS.rpt`` and ``_FF.rpt``):

.. list-table::
   :header-rows: 1

   * - figure
     - top-r23, SS / FF
     - top-r24 before the trim, SS / FF
     - top-r24, SS / FF
   * - skew between single flip-flops across the partition pins (limit
       53.3 ps)
     - 56.3 / 48.8 ps
     - 53.5 / 46.1 ps
     - 43.9 / 42.9 ps
   * - group means
     - 19.9 / 14.4 ps
     - 13.3 / 11.8 ps
     - 7.5 / 8.6 ps
   * - partitions' port flip-flops against the band (mean, ``u_part0``
       to ``u_part3``), SS
     - -2.9, +17.0, +3.6, +2.4 ps
     - -8.2, +5.1, -5.5, -5.5 ps
     - +1.4, +7.5, +4.1, +4.0 ps
   * - the same at FF
     - -9.0, -14.4, -7.5, -4.5 ps
     - -11.8, -8.1, -9.2, -8.7 ps
     - -8.6, -7.2, -6.0, -5.6 ps

The column before the trim was read on the flow's extraction of the top
(the final stage's own, which gave the same band means as the sign-off
command's on run top-r23's layout) and the sign-off extraction of the
partition. Both corners now meet the limit, and the clock-skew row is
gone from ``signoff/pending``.

Hand-off
--------

``make -j4 handoff`` on the clone (commit aea1e1d) wrote every view of
both levels in 9 minutes 11 seconds, and ``scripts/check_handoff.py``
found 0 failures. Its first start stopped because the partition's
routed views carried the same time as its final database after the
stamps had been written anew (the check wants them newer); the views
were touched, not rebuilt. The tables that the guide includes did not
change. The layout picture ``ssm_top_final.png`` was drawn from the final
DEF with ``flow/density_picture.py``, as ``make pictures`` does.

After the run, the header comments of ``flow/trunk_realign.tcl``,
``flow/trunk_trim.tcl`` and ``flow/clock_slew.tcl`` were shortened to
the rules they apply; no code line changed. Since a stage runs again
when its sources' checksum changes, ``make`` on run top-r24's build
would run the slew tables, the ECO and the final stage again.

What is open
------------

- The flat hold at FF on the L2 read response inputs, above, in
  ``signoff/pending``.
- The top's scan chains (9,080 flip-flops), as before.
- The realignment's model reads the partitions 1.9 to 4.2 ps later than
  the clock report on the same layout (the partition's slew table is
  taken on the flow's extraction of the partition, the report on the
  sign-off command's), and after the ECO's reroute the clock report
  differed from the realignment's last estimate by up to 9.4 ps
  (``u_part3`` at SS); the trim in the final stage answers that.
- The realignment's final measure differed from its last round's by up
  to 2.1 ps (``u_part0`` at SS) with no change made in between. Its
  trials add and remove buffers on the root and trunk nets, which may
  leave those nets' extracted parasitics incomplete for the rest of the
  session; this was not examined.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 4307aa7 with an empty HOME: 9
passed, 0 failed, in 19 minutes 36 seconds. The later commits change
documents and script comments only.
