Nineteenth pass
===============

This pass follows the eighteenth pass. There, runs part-r18 and top-r27
passed the sign-off command at both levels, but the timing of both
levels together (``scripts/flat_timing.tcl``) missed hold at FF in
``func`` and ``mbist`` by 10.7 ps (TNS -254.9 ps) on the L2 read
response data into ``u_dma_rd``'s stage registers. That timing counts
the port budgets from the register nearest the mean clock arrival of all
registers on ``clk``, most of them in the partitions, while the top's
own constraints count them from the top's registers, which the band
trunk clocks about 18 ps later at FF. Commits 96ae856 and ccfb257 add a
hold repair at the top's register inputs to the top's ECO; this pass
lays both levels out with it. Figures are setup slack at SS and hold
slack at FF unless a corner is named.

The repair
----------

The partition's slew stage also writes the mean clock arrival at all
its registers on ``clk`` against the slew at its clock pin
(``final/ssm_part_CORNER.registers``, ``flow/clock_slew.tcl``). After
the resizer's hold repair at the top's own reference, the top's ECO
models the mean of both levels from the top's registers and those
tables (``flow/port_reference.tcl``), lowers the top's minimum input
delays at FF by the difference and a 3 ps guard, and puts hold cells in
series next to each register input that an input port's path leaves
short, from the register side, so that no cell sits on the long wires
of the port cones (``flow/input_hold.tcl``). Each pin steps up a ladder
of low- and regular-Vt hold buffers, at most three a pin, while it is
short of a 1 ps margin, and back where setup at SS into the pin would
fall under 10 ps. The final stage judges its setup swaps against the
same shifted budgets. Nothing before the ECO changes.

Runs of the previous session (2026-12-28)
-----------------------------------------

- Run part-r19: the partition from an empty build folder on a new build
  machine (``make -j2 FLOW_THREADS=12``, from 06:16, commit c9ab956
  with the slew stage's change not yet committed). Its synthesis gave
  the netlist of runs part-r16 to part-r18 (md5 7e65bd1e...); its
  ``8_eco.odb`` differed from run part-r18's (md5 3a7bb02a... against
  feac3b7a...), but its flow figures and its FF tables were the same
  (final extraction: setup +22.3 ps at SS, hold +6.1 ps at FF). After
  commit 96ae856, whose ECO and final-stage parts run at the top only,
  the partition's ECO and final stamps were written again by hand
  (``make`` on the two stamp files, their dates set back), so that the
  partition was not laid out again. Its sign-off without ``--record``
  (``-j 3``): SIGNOFF PASS, 29 passed, ``record`` 17 of 17, ``slack``
  54 of 54, setup +24.6 ps, hold +6.1 ps.
- Run top-r28: the top on run part-r19's views, up to the detailed
  route the same as run top-r27 (clock tree +5.5 / +8.5 ps, global route
  -1.3 / -4.4 ps, detailed route clean). Its ECO ran with regular-Vt hold
  buffers only, a 2 ps margin and a 20 ps setup floor: the top's
  registers came 18.5 ps after the mean of both levels at FF (423.3
  against 404.8 ps), so the input delays went 21.5 ps lower; 233 register
  inputs were short, 220 cells mended 218 of them, and 15 stayed short,
  13 of them without a cell, where the smallest buffer would have taken
  setup at SS under the floor (``u_dma_rd`` stage register
  ``held[161]``: -14.3 ps of hold with +46.7 ps of setup). It was stopped
  at the start of its ECO route. Commit ccfb257 changed the ladder.
- Run top-r29: the ECO again on the same routed database with commit
  ccfb257's ladder: 202 cells at 202 register inputs (183 ``HB1xp67``
  low-Vt, 12 ``HB2xp67`` low-Vt, 6 ``HB1xp67`` regular-Vt, one
  ``HB3xp67`` low-Vt), none short, setup at SS into them +13.5 ps and
  hold at FF +6.1 ps on the ECO's model. Its ECO route ended clean and it
  wrote its final database, but the session ended before its final stage
  was read or any sign-off ran, and the machine was replaced.

Layout (runs part-r20 and top-r30)
----------------------------------

The machine was new, with no build folder. ``make -j2 FLOW_THREADS=12
flow-final`` ran on commit 4c6443d (the flow of commit ccfb257) from
22:29 on 2026-12-28: the partition to its final views and tables by
23:39, the top's floorplan at 23:38, clock tree by 00:04, global route
by 00:21, detailed route by 01:52, ECO repairs by 02:26, ECO route by
04:02, final database and GDS by 04:14. The partition's sign-off
and continuous integration ran beside it.

The partition's synthesis gave the same netlist as runs part-r16 to
part-r19 (md5 7e65bd1e...) and its ECO the same ``8_eco.odb`` as runs
part-r17 and part-r18 (md5 feac3b7a...); its final extraction gives
setup +22.3 ps at SS and hold +6.1 ps at FF.

.. list-table::
   :header-rows: 1

   * - stage of run top-r30
     - setup at SS / hold at FF
   * - clock tree, after repair
     - +5.5 ps / +8.5 ps
   * - global route, after repair
     - -1.3 ps / -4.4 ps
   * - detailed route: violations after each pass
     - 23,188, 3,647, 3,036, 181, 4, 2 (passes 6 to 11), 0
   * - routed, flow's extraction
     - +8.3 ps / -7.2 ps
   * - ECO: trunks realigned
     - +4.4 ps / -9.2 ps
   * - ECO: useful skew
     - +17.9 ps / -9.2 ps (estimate)
   * - ECO: input hold at FF against both levels' reference: 202 register
       inputs short, 202 cells at 202 inputs, none left short
     - +13.5 ps / +6.1 ps (estimate; hold by the top's own reference)
   * - ECO: 253 cells added, moved or resized; ECO route: violations
       after each pass
     - 23,204, 3,881, 3,001, 140, 25, 2 (passes 6 to 11), 0
   * - final stage, flow's extraction: 2 trunk threshold swaps (42.6 ps
       at SS and 41.5 ps at FF on the trim's model), no low-Vt swap
     - +11.2 ps / +6.3 ps
   * - final stage, input hold against both levels' reference (top's
       registers 16.9 ps after the mean at FF, input delays 19.9 ps
       lower)
     - +11.2 ps / +1.2 ps

The ECO's input hold repair repeated run top-r29's: the top's registers
came 18.5 ps after the mean of both levels at FF (423.3 against
404.8 ps), the minimum input delays went 21.5 ps lower, and 202 register
inputs were short (162 in ``u_dma_rd``, 16 in ``u_dma_wr``, 23 in
``u_token`` and one in a band link); 202 cells
went in (183 ``HB1xp67`` low-Vt, 12 ``HB2xp67`` low-Vt, 6 ``HB1xp67``
regular-Vt, one ``HB3xp67`` low-Vt) and none stayed short
(``reports/top-r30_input_hold.rpt``, ``reports/top-r30_port_reference.rpt``).
The layout picture that ``flow/density_picture.py`` draws from the final
DEF is ``ssm_top_final.png``.

Timing of both levels together
------------------------------

``scripts/flat_timing.tcl`` on the final netlists, first with the flow's
extraction of both levels (04:15, ``func`` at SS and FF), then in the own
checks with the sign-off command's extraction, which gave the same
figures:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
   * - ``func``
     - +11.2 ps
     - +3.7 ps (runs part-r18 and top-r27: -10.7 ps, TNS -254.9 ps)
   * - ``shift``
     - +4,959.9 ps
     - +6.3 ps (runs part-r18 and top-r27: +0.4 ps)
   * - ``mbist``
     - +11.2 ps
     - +3.7 ps (runs part-r18 and top-r27: -10.7 ps)

Into the partitions, hold at FF is +4.9 ps and setup at SS +232.5 ps;
out of them, +22.1 ps and +57.4 ps (``func``).

Sign-off
--------

The partition's sign-off ran with ``--record`` (``-j 3``, beside the
top's flow, 23:43 to 00:45): SIGNOFF PASS, 28 passed, with the same 15
figures as runs part-r16 to part-r18 (``runs/signoff.csv`` did not
change for it). The top's ran with ``--record`` (``-j 9``, 04:15 to
05:39): SIGNOFF PASS, 29 passed, ``slack`` 63 of 63: setup +11.2 ps at
SS, hold +6.3 ps at FF (run top-r27: +11.1 and +5.7 ps), port skew
21.6 ps, IR drop 1.67% (VDD) and 1.83% (VSS), cell area 9,086.2 um2
against 9,074.2 (``reports/top-r30_signoff.txt``).

With ``--record`` the ``record`` item is not applicable, so the top's
sign-off also ran without it, as ``make signoff`` runs it, into an output
folder of its own (``-j 6``, 04:17 to 05:46, beside the first): SIGNOFF
PASS, 30 passed, ``slack`` 63 of 63 and ``record`` 19 of 19 against the
figures that the first run had written by then. The partition's sign-off
without ``--record`` was not run on run part-r20; on run part-r19, whose
figures are the same, it passed 29 with ``record`` 17 of 17.

Own checks and hand-off
-----------------------

The own checks (``OWN_ONLY=1 JOBS=4 bash scripts/signoff.sh``) started at
04:24, beside both top sign-off runs, once the top's sign-off had written
its parasitics. 18 of its 20 steps passed (the two sign-off runs ran
apart, above). Two failed:

- ``ssm_top-scan``: the top's scan (9,080 flip-flops in chains of 1,135
  against 8,000 and 1,000), as before, listed in ``signoff/pending``.
- ``ir``: it ran before the top's sign-off had written its report, and
  failed on the missing report. Run again alone after that sign-off
  (``python3 scripts/ir_sum.py``): 0 failures, 1.83% at the top and
  2.37% in all against 3.0%.

Every flat timing step passed (above), and the cross-level clock report
passed in ``func`` and ``mbist`` at both corners: 43.1 ps between single
flip-flops at SS and 41.9 ps at FF against 53.3 ps, 6.7 and 7.7 ps
between the group means.

``make -j3 handoff`` (05:01 to 05:26, beside the top's sign-off) wrote
every view of both levels; ``scripts/check_handoff.py`` found 0 failures,
and the integration guide's generated tables came out unchanged.

What is open
------------

- The top's scan chains (9,080 flip-flops), as before.
- The ECO's timing model leaves out the wire from a new hold cell to its
  register until the reroute (about 4 ps at FF and 4.5 ps at SS in a test
  of the mechanics on the partition), so its own figures for the input
  pins are estimates; the figures above are from the extracted layout.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 4c6443d with an empty HOME, at
nice 19 beside the top's flow: 9 passed, 0 failed.
