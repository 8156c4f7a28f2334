Ninth pass
==========

This pass follows the eighth pass (``eighth_pass.rst``). It answers run
top-r14's three sign-off failures in the flow's last stages, runs ``make
signoff`` once from a clean build folder (runs part-r12 and top-r16), and
mends the one flow change that broke the partition's port skew. Figures
are setup slack at SS and hold slack at FF unless a corner is named.

Flow changes (commit bc3042c)
-----------------------------

Each answers one failure of run top-r14 and was tried on copies of that
run's databases before it went into ``make``:

- Routing: the one short was a via landing inside the routing keep-out
  that ``flow/top/pdn.tcl`` puts beside partition 2's west edge, where the
  partition itself has no shape. The keep-outs steer the routers and are
  not layout, so ``flow/finish.tcl`` now removes them before it writes the
  final database. ``signoff run --only routing`` on run top-r14's final
  database without them passed.
- Setup: ``flow/vt_swap.tcl`` now repairs setup at SS with a 10 ps margin
  by swaps to low-Vt twins only, after its slew swaps, and drops them if
  they take hold below zero. On run top-r14's ECO database: -2.4 ps to
  +4.4 ps at SS with 11 swaps, hold unchanged.
- Clock slew: the ECO splits a clock leaf whose extracted slew at a
  register's clock pin is over a goal at SS into groups no wider than
  25 um, each with a buffer of its own. On run top-r14, the ``ring_clk``
  leaf of 29 flip-flops over 78 um went from 77.7 ps to about 35 ps on the
  ECO's estimate.
- Cross-level skew: the ECO's realignment of the partitions' clock trunks
  tries six buffers at each step and keeps the one that leaves the offset
  nearest zero, where one buffer of 31 to 45 ps had overshot each way in
  turn. On run top-r14's routed database the offsets went from -44.5 to
  -21.6 ps to within -1.8 and +5.3 ps in two rounds.

An earlier start of the clean run on commit 06458e8 stopped with its
machine before it had written any result; nothing of it is recorded.

Clean build and sign-off (runs part-r12 and top-r16)
----------------------------------------------------

``FLOW_THREADS=12 JOBS=14 RECORD=1 make signoff`` ran once on a clean
clone of commit 06458e8 (whose flow is that of bc3042c) with an empty
build folder, from 13:59 to 17:55 (3 hours 56 minutes). The clone lies
outside the project's working folder, so the sign-off command found no
lock to compare there (``lock`` not applicable); ``signoff lock`` in the
working folder passed.

The top, stage by stage (run top-r16):

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - other
   * - placement, after repair
     - +14.5
     -
     - 9,089 scan flip-flops in 8 chains
   * - clock tree, after repair
     - -2.3
     - +7.7
     -
   * - global route, after repair
     - +32.0
     - +8.1
     - 0 overflow
   * - detailed route, extracted
     - +3.0
     - +3.2 (-5.8 with the 20 ps margin at the partitions' clock pins)
     - 0 violations
   * - ECO
     - +5.7 on the resizer's estimate
     - +6.1 on the estimate, after 11 hold buffers
     - 9 leaf-split buffers, 2 trunk delay buffers (offsets -1.9 to
       +2.7 ps), 13 slew resizes; 0 violations after the reroute
   * - final
     - +10.8
     - +4.0
     - no driver left for the low-Vt swap

Sign-off:

::

   ssm_part  FAIL  clocks  13 of 15 items passed
         fail port_skew/func/SS/clk: 0.060006 ns (at most 0.053333), bc_bist_q[12]$_DFF_P_/CLK at 0.3572, mean 0.2972; 59 of 311 port registers over
   SIGNOFF FAIL ssm_part (not signed off): 26 passed; failed: clocks

   ssm_top   PASS  slack        63 of 63 items passed
             PASS  drc          3 of 3 items passed
             PASS  ir           2 of 2 items passed
             FAIL  clocks       20 of 24 items passed
         fail port_skew/func/SS/clk: 0.065273 ns (at most 0.053333), u_band_bc.side_rst_n[1]$_DFF_P_/CLK at 0.7076, mean 0.6423; 1 of 1769 port registers over
         fail port_skew/func/TT/clk: 0.053684 ns (at most 0.053333), u_band_bc.side_rst_n[1]$_DFF_P_/CLK at 0.5174, mean 0.4637; 1 of 1769 port registers over
             PASS  routing      6 of 6 items passed
             FAIL  levels       0 of 1 items passed
         fail ssm_part: build/signoff/ssm_part/report.json says FAIL
   SIGNOFF FAIL ssm_top (not signed off): 26 passed; failed: clocks, levels

The three failures of run top-r14 are gone: routing passes, setup is
+11.4 ps at SS (sign-off), and the clock slew at register pins is at
most 43.2 ps at TT. Hold is +5.2 ps at FF in the partition and +4.0 ps in
the top; IR drop is 0.54% (VDD) and 0.42% (VSS) in the partition, 1.55%
(VDD) and 1.83% (VSS) in the top.

Both new failures come from the leaf split. Its goal was 62 ps at SS,
which stands for about 51 ps at TT against sign-off's 60 ps:

- In the partition it split the two clock leaves of the port flip-flops
  (``clknet_port_11942`` at 62.5 ps and ``clknet_port_21943`` at
  66.6 ps, 29 and 30 flip-flops), so that those 59 flip-flops were
  clocked a buffer stage later than the other port flip-flops, and the
  port skew rose from 46.3 ps (run part-r11, same RTL and floorplan) to
  60.0 ps.
- In the top it split the band's leaf ``clknet_leaf_108_clk`` (at most
  62.6 ps) into three, and the band's ``side_rst_n[1]`` flip-flop on it
  now stands 65.3 ps after the mean of the top's port registers.

Commit 289f53e raises the goal to 68 ps at SS (about 56 ps at TT), which
leaves those leaves as they were and still splits the ``ring_clk`` leaf
(up to 81.7 ps at SS in run top-r16), the one that failed at TT in run
top-r14. The partition's leaves then go back to run part-r11's, which
passed sign-off's clock checks.

Own checks (runs part-r12 and top-r16)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization, scan and shift simulation of the partition; top
       utilization and shift simulation; SLVT share; broadcast stages;
       unknown outputs; IR sum
     - PASS (IR sum 2.37% against 3%)
   * - scan, top
     - FAIL: 9,089 scan flip-flops (8,882 on ``clk``, 207 on ``ring_clk``)
       against 8,000, chains of 1,136 and 1,137 against 1,000
   * - flat timing, every mode at SS and FF
     - PASS: worst hold into the partitions +8.4 ps at FF (run top-r14:
       -1.0 ps), out of them +25.5 ps; worst setup +16.1 ps at SS
   * - clock report across levels
     - FAIL: 92.6 ps between single flip-flops at SS (69.8 ps at FF)
       against 53.3 ps; group means 12.7 ps apart at SS (42.5 ps at FF)

The realignment now settles: the four partitions' port flip-flops stand
-1.9 to +2.7 ps from the band's mean at SS on the ECO's extraction, and
the flat-timing hold miss into partition 0 is gone. The single-flop skew
is set by the spreads on both sides: the band's flip-flops arrive from
629.1 to 707.9 ps at SS, the latest on the split leaf, and the
partitions' port flip-flops from 615.3 to 675.6 ps, so the latest band
flip-flop and the earliest port flip-flop are 92.6 ps apart.

Rebuild with the 68 ps goal (runs part-r13 and top-r17, unfinished)
--------------------------------------------------------------------

``FLOW_THREADS=12 JOBS=14 RECORD=1 make signoff`` started at 16:51 on a
clean clone of commit 289f53e with an empty build folder. What it had
shown when this record was written:

- The partition's ECO found no leaf over 68 ps and split none. Its port
  flip-flops' clock arrivals at SS (least 294.9, mean 324.7, greatest
  334.6 ps) equal run part-r11's, as do its views' clock tables.
  A separate ``signoff run signoff/ssm_part.toml -j 4`` on this final
  database (its own ``--out``, no ``--record``) gave ``SIGNOFF PASS
  ssm_part: 28 passed``: port skew 46.3 ps against 53.3 ps, setup
  +24.6 ps at SS, hold +6.1 ps at FF, IR 0.54%, clock slew at most
  46.4 ps at TT, the same figures as run part-r11.
- The top (run top-r17): placement +12.7 ps at SS; clock tree +2.3 ps,
  hold +7.6 ps at FF; global route +26.3 ps, hold +9.2 ps, after repair;
  detailed route +2.8 ps, hold +2.7 ps on the extraction. Its ECO split
  only the ``ring_clk`` leaf (5 buffers) and left the band's leaves as
  they were; the trunk realignment took the partitions' port flip-flops
  from -43.5 to -12.2 ps of the band's mean to within -5.3 and +3.6 ps in
  one round.

The run was stopped at 19:40 in the top's ECO reroute, to end the
session inside its time; run top-r17 has no final database and no
sign-off figures, and nothing of it is in ``runs/signoff.csv``.

Left open
---------

- The top's port skew (65.3 ps in run top-r16), from the leaf split:
  mended in commit 289f53e, which the partition's sign-off of run
  part-r13 shows, but no top run has reached sign-off with it.
- The top's scan target (T2): 9,089 scan flip-flops in chains of 1,136
  and 1,137.
- The cross-level clock skew between single flip-flops (92.6 ps at SS).
- Release 1.0 is not made: the top has no whole sign-off on the current
  flow, and the sign-off record is runs part-r12 and top-r16, which fail.
