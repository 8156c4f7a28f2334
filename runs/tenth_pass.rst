Tenth pass
==========

This pass follows the ninth pass (``ninth_pass.rst``). It runs ``make
signoff`` once from a clean build folder on the flow with the 68 ps
clock-leaf split goal (runs part-r14 and top-r18), and records the
release made from it. Figures are setup slack at SS and hold slack at FF
unless a corner is named.

Clean build and sign-off (runs part-r14 and top-r18)
----------------------------------------------------

``FLOW_THREADS=12 JOBS=14 RECORD=1 make signoff`` ran once on a clean
clone of commit 8fde2c6 (whose flow is that of 289f53e) with an empty
build folder, from 20:01 to 00:03 (4 hours 2 minutes; the build machine
ran continuous integration at nice 10 beside it for the first 19
minutes). The clone lies outside the project's working folder, so the
sign-off command found no lock to compare there (``lock`` not
applicable); ``signoff lock`` in the working folder passed.

The partition (run part-r14) equals runs part-r11 and part-r13: its ECO
split no clock leaf, and sign-off gave ``SIGNOFF PASS ssm_part: 27
passed`` (port skew 46.3 ps at SS, setup +24.6 ps, hold +6.1 ps at FF,
IR drop 0.54%, clock slew at most 46.4 ps at TT).

The top, stage by stage (run top-r18; it follows run top-r17 figure for
figure up to the point where that run was stopped):

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - other
   * - placement, after repair
     - +12.7
     -
     - 9,089 scan flip-flops in 8 chains
   * - clock tree, after repair
     - +2.3
     - +7.6
     -
   * - global route, after repair
     - +26.3
     - +9.2
     - 0 overflow
   * - detailed route, extracted
     - +2.8
     - +2.7
     - 0 violations
   * - ECO
     - +2.8 on the extraction before repair
     - -1.5 after the trunk realignment, before the hold repair
     - 5 leaf-split buffers on the ``ring_clk`` leaf only (at most
       77.8 ps at SS), 4 trunk delay buffers (offsets -5.3 to +3.6 ps),
       69 cells added, moved or resized; 0 violations after the reroute
   * - final
     - +6.6 after 2 low-Vt swaps (+1.9 before)
     - +5.4
     -

Sign-off in the ``make signoff`` run gave ``SIGNOFF FAIL ssm_top (not
signed off): 27 passed; failed: clocks``, and the one failed item was the
pending list itself::

   FAIL  clocks       24 of 25 items passed
         fail pending/*: nothing fails under the pending row ssm_top:clocks: remove the row

Every clock item passed: port skew 36.2 ps at SS against 53.3 ps (65.3 ps
in run top-r16), clock slew at most 47.4 ps at TT. Setup is +6.6 ps at
SS, hold +5.4 ps at FF, IR drop 1.55% (VDD) and 1.83% (VSS); routing,
DRC, LVS, bench, gate-level simulation, coverage and mutants pass.

Commit 5ee9579 takes the row out, and commits b834f84 and 96c3a8e bring
the two own-check rows up to these runs; no other file changed. The
top's sign-off was then run again on run top-r18's build folder, on
commit 96c3a8e, with ``signoff run signoff/ssm_top.toml -j 10 --record
--out build/signoff/ssm_top``:

::

   PASS  clocks       24 of 24 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS ssm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

It ran from 00:04 to 00:46 beside ``make -j4 handoff``, and its figures
equal those of the first sign-off of run top-r18 (``runs/signoff.csv``
is written from it). Every group passed: setup +6.6 ps at SS, hold
+5.4 ps at FF, port skew 36.2 ps, clock slew at most 47.4 ps at TT, IR
drop 1.83%, bench 16 of 16, gate-level simulation 24 of 24, coverage
98.8% of lines and 97.5% of branches, mutants 30 of 30 (18 of 20 in
control logic), DRC, LVS and routing.

Own checks (runs part-r14 and top-r18)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization, scan and shift simulation of the partition; top
       utilization and shift simulation; SLVT share (0%); broadcast
       stages (2 cycles); unknown outputs; IR sum
     - PASS (IR sum 2.37% against 3%)
   * - scan, top
     - FAIL: 9,089 scan flip-flops (8,882 on ``clk``, 207 on ``ring_clk``)
       against 8,000, chains of 1,136 and 1,137 against 1,000
   * - flat timing, every mode at SS and FF
     - PASS: worst setup +6.6 ps at SS, worst hold +5.4 ps at FF; hold
       into the partitions +7.6 ps at FF, out of them +37.5 ps
   * - clock report across levels, SS
     - PASS in ``func`` and ``mbist``: 47.7 ps between single flip-flops,
       group means 17.4 ps apart
   * - clock report across levels, FF
     - FAIL in ``func`` and ``mbist``: 63.7 ps between single
       flip-flops against 53.3 ps; group means 41.7 ps apart

With the band's leaves left unsplit, the band's flip-flops arrive from
603.3 to 649.7 ps at SS (629.1 to 707.9 ps in run top-r16) and the
partitions' port flip-flops from 604.9 to 651.0 ps, so the cross-level
skew at SS went from 92.6 ps to 47.7 ps. At FF the band arrives from
339.9 to 377.7 ps and the port flip-flops from 348.2 to 403.6 ps, and
the group means stand 41.7 ps apart: the ECO realigns the partitions'
clock trunks to the band's mean on SS arrivals only, and the delays of
the two sides do not scale alike from SS to FF. Which part of the
partitions' path (trunk buffers, the partition's own tree or its wires)
scales least was not measured.

Release 1.0
-----------

Release 1.0 is commit 96c3a8e, tagged ``v1.0``. Its design, flow and
sign-off configuration are those of commit 8fde2c6, on which the clean
``make signoff`` of runs part-r14 and top-r18 ran; the three commits
between them change only ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - item
     - record
   * - build
     - ``FLOW_THREADS=12 JOBS=14 RECORD=1 make signoff``, clean clone of
       8fde2c6, empty build folder, 2026-12-24 20:01 to 2026-12-25 00:03
       (4 hours 2 minutes); the top's sign-off again on 96c3a8e, 00:04
       to 00:46
   * - tools
     - ``signoff`` 1.6d, Yosys 0.69 with ``read_slang``, OpenROAD 26Q2,
       Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8, Python
       3.11.7
   * - ``ssm_part``
     - SIGNOFF PASS, 27 passed (``make signoff``); ``signoff run
       --release`` on the same build: SIGNOFF PASS, 28 passed, with the
       ``record`` check comparing 17 of 17 figures with
       ``runs/signoff.csv``
   * - ``ssm_top``
     - SIGNOFF FAIL in ``make signoff`` on the stale pending row alone;
       SIGNOFF PASS, 28 passed, on 96c3a8e; ``signoff run --release`` on
       the same build (00:54 to 01:35): SIGNOFF PASS, 29 passed, with the
       ``record`` check comparing 19 of 19 figures
   * - own checks
     - 17 of 20 steps pass; the top's scan and the cross-level clock
       report at FF in ``func`` and ``mbist`` fail (see above)
   * - hand-off views
     - ``make -j4 handoff`` on 96c3a8e from this build, 10 minutes 27
       seconds, ``scripts/check_handoff.py`` 0 failures
   * - continuous integration
     - ``.ci/run`` on a clean clone with an empty HOME: 9 of 9 passed on
       8fde2c6 in 18 minutes 40 seconds (at nice 10 beside the flow on 12
       threads), and 9 of 9 on ce077dd, this record's first commit, in
       24 minutes 34 seconds (at nice 10 beside the top's ``--release``
       run on 14 threads; the top's testbench step took 1,005 s there
       against 609 s)

The design is not signed off against the specification's scan target
and its cross-level clock skew at FF, which the sign-off command does not
measure; both stay in ``signoff/pending``.

Left open
---------

- The top's scan target (T2): 9,089 scan flip-flops in chains of 1,136
  and 1,137, after three attempts on the top's flip-flops.
- The cross-level clock skew between single flip-flops at FF: 63.7 ps
  against 53.3 ps. A realignment that weighs both corners, or trunk
  buffers whose delay scales with the partitions' trees, is the next step
  and was not tried.
