Runs
====

Every run that decided something is listed here, failed ones too. Slack is
setup slack in ``func`` at the slow corner (SS, 0.63 V, 100 C), with
placement parasitics and ideal clocks up to placement, and with the clock
tree and extracted parasitics after routing. Hold is at the fast corner.
Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - part-l2
     - ``ssm_part``
     - ``LANES = 2``, first partition RTL
     - placement
     - +35.0
     - 0
     - not run
     - not run
     - not run
     - 6,887
   * - top-trial
     - ``ssm_top``
     - first token path (100,819 cells)
     - global placement
     - -676.2
     - -727,081
     - not run
     - not run
     - not run
     - 12,836 (synthesis)
   * - part-l1
     - ``ssm_part``
     - ``LANES = 1``, narrow lane multipliers
     - placement
     - +59.7
     - 0
     - not run
     - not run
     - not run
     - 3,925
   * - top-l1
     - ``ssm_top``
     - ``LANES = 1``, shrunk token path, registered L2 responses
     - global placement (timing repair did not finish)
     - -382.4
     - -186,832
     - not run
     - not run
     - not run
     - 8,606 (synthesis)
   * - part-l3
     - ``ssm_part``
     - ``map`` mapper, current partition RTL (26,882 cells)
     - placement
     - +89.7
     - 0
     - not run
     - not run
     - not run
     - 4,044
   * - top-l2
     - ``ssm_top``
     - ``map`` mapper, ready-independent outstanding compare (71,437 cells)
     - placement
     - -123.5
     - -19,112
     - not run
     - not run
     - not run
     - 10,101
   * - top-l3
     - ``ssm_top``
     - L2 register slices (72,852 cells)
     - placement
     - -12.0
     - -32
     - not run
     - not run
     - not run
     - 10,325
   * - part-r1
     - ``ssm_part``
     - as part-l3, chains stitched
     - detailed route, extracted
     - -9.5 (sign-off -10.1)
     - -22 (sign-off)
     - -22.5 at FF (sign-off -22.0)
     - 0
     - 0
     - 4,563
   * - top-c1
     - ``ssm_top``
     - as top-l3, chains stitched, routed partition views
     - clock tree, repair stopped
     - -349.2 (-389.9 before repair)
     - -10,011
     - -67.5 at FF before repair
     - not run
     - not run
     - not recorded
   * - part-r2
     - ``ssm_part``
     - packed state-memory select (26,916 cells)
     - detailed route, extracted, sign-off
     - +26.7 (sign-off +26.2)
     - 0
     - -11.6 at FF (sign-off -12.6)
     - 0
     - 0
     - 4,600
   * - top-r1 at 62%
     - ``ssm_top``
     - asynchronously asserted resets (73,126 cells)
     - placement
     - -508.2
     - -83,546
     - not run
     - not run
     - not run
     - not recorded
   * - top-r1
     - ``ssm_top``
     - as above, placed at 75% density
     - clock tree, after repair
     - -36.9 (placement +12.1)
     - not recorded
     - +6.6
     - not run
     - not run
     - not recorded
   * - part-r3
     - ``ssm_part``
     - as part-r2, minimum input delay 50 ps
     - detailed route, extracted, sign-off
     - +43.6 (sign-off +44.4)
     - 0
     - -1.9 at FF (sign-off -1.7)
     - 0
     - 0
     - 4,604
   * - part-r4
     - ``ssm_part``
     - as part-r3, ECO (one driver upsized, 8 buffers)
     - ECO, extracted, sign-off PASS
     - +41.1 (sign-off +44.4)
     - 0
     - +4.1 at FF (sign-off +4.1)
     - 0
     - 0
     - 4,605
   * - top-r2
     - ``ssm_top``
     - as top-r1, 180 um tile, 75% density
     - global route (detailed route cut off)
     - +5.3
     - not recorded
     - +10.0
     - 0
     - not run
     - not recorded
   * - top-r3
     - ``ssm_top``
     - as top-r2, rebuilt from synthesis
     - detailed route, extracted
     - -41.5
     - not recorded
     - -4.0 at FF
     - 0
     - 1 marker
     - not recorded
   * - top-r4
     - ``ssm_top``
     - as top-r3, wider setup repair, memory hold margin, clock pin alone
     - detailed route, extracted, sign-off
     - -8.1 (sign-off -8.3, a scan output)
     - not recorded
     - +5.7 at FF (sign-off met)
     - 0
     - 1 marker
     - 10,428
   * - part-r5
     - ``ssm_part``
     - assertions wait for a reset (new netlist, 26,641 cells), outline
       derived from it
     - ECO, extracted; outline off the frozen one, not signed off
     - +25.7
     - not recorded
     - +6.5 at FF
     - 0
     - 0
     - not recorded
   * - part-r6
     - ``ssm_part``
     - as part-r5 in the frozen core, leaf clusters of 20 um
     - ECO, extracted, sign-off FAIL (clock slew at TT)
     - +21.2
     - not recorded
     - +7.4 at FF
     - 0
     - 0
     - not recorded
   * - part-r7
     - ``ssm_part``
     - as part-r6, a leaf buffer for each memory clock pin
     - ECO (nothing to repair), extracted, sign-off
     - +18.2
     - not recorded
     - +4.8 at FF
     - 0
     - 0
     - not recorded
   * - top-r5
     - ``ssm_top``
     - as top-r4, routed partition abstract (part-r4), clock trunks,
       ``mbist_mode`` freed
     - detailed route, extracted, sign-off (not recorded)
     - +0.4 (sign-off +0.3)
     - not recorded
     - -5.3 at FF
     - 0
     - 0
     - not recorded
   * - top-r6
     - ``ssm_top``
     - as top-r5 with the part-r6 views, denser M8 and M9, wires of at
       most 150 um at global route
     - global route, after repair (stopped: part-r6 failed sign-off)
     - +33.9
     - not recorded
     - +8.9 at FF
     - 0
     - not run
     - not recorded
   * - top-r7
     - ``ssm_top``
     - as top-r6 with the part-r7 views, memory leaf buffers, band aimed
       36 ps later
     - global route, after repair (stopped: the partition's LEF changed)
     - +23.2
     - not recorded
     - +10.0 at FF
     - 0
     - not run
     - not recorded
   * - top-r8
     - ``ssm_top``
     - as top-r7 with the rebuilt part-r7 views
     - detailed route, extracted, sign-off
     - -13.1 (sign-off -13.8, a scan output)
     - not recorded
     - +5.1 at FF (sign-off met)
     - 0
     - 0
     - not recorded
   * - top-r9
     - ``ssm_top``
     - frozen top RTL (9,792 flip-flops, 67,582 cells in Yosys's
       count), every register kept, scan ports on the nearer edge, M7
       straps at 5.4 um
     - detailed route, ECO, extracted, sign-off
     - +0.4 (before the ECO -10.4)
     - not recorded
     - +5.0 at FF
     - 0
     - 2 shorts
     - 76,232
   * - top-r10
     - ``ssm_top``
     - as top-r9, rebuilt on a new machine; M6 keep-out past the
       partitions' side edges, ECO hold margin into the partitions
     - detailed route, ECO, extracted, sign-off stopped after IR
     - +4.0 (before the ECO +2.6; sign-off slack passed)
     - not recorded
     - +6.3 at FF
     - 0
     - 1 spacing (M2)
     - 76,231
   * - top-r11
     - ``ssm_top``
     - as top-r10, keep-out on M1 to M6 past the side edges to the
       global router's cell boundary
     - detailed route, ECO, extracted, sign-off
     - -1.8 (before the ECO -20.3)
     - not recorded
     - +3.1 at FF
     - 0
     - 0
     - 76,232
   * - part-r8
     - ``ssm_part``
     - as part-r7, early free port flip-flops delayed by leaf buffers, ECO
       slew goal 5% under the limit
     - ECO, extracted, sign-off (FAIL, port skew)
     - +14.0
     - not recorded
     - +7.4 at FF
     - 0
     - 0
     - 4,519
   * - part-r9
     - ``ssm_part``
     - as part-r8, every clock gate low Vt, 30 ps threshold
     - ECO, extracted, sign-off (FAIL, port skew)
     - +6.8
     - not recorded
     - +6.6 at FF
     - 0
     - 0
     - 4,528
   * - part-r10
     - ``ssm_part``
     - as part-r9, only the port flip-flops' clock gates low Vt
     - ECO, extracted, sign-off (PASS)
     - +24.6
     - not recorded
     - +6.1 at FF
     - 0
     - 0
     - 4,514
   * - top-r12
     - ``ssm_top``
     - register recovery (9,081 flip-flops), lockup latch chain, part-r8
       views
     - global route (stopped when the partition changed)
     - +29.9
     - not recorded
     - +5.9 at FF
     - 0
     - not run
     - not recorded
   * - top-r13
     - ``ssm_top``
     - as top-r12 with part-r9 views; ECO, final and sign-off with part-r10
       views
     - detailed route, ECO, extracted, sign-off (FAIL: lvs, rtl, drc, ir,
       macros)
     - +3.4 (before the ECO +15.9)
     - not recorded
     - +3.2 at FF
     - 0
     - 10 at sign-off
     - 9,161
   * - part-r11
     - ``ssm_part``
     - as part-r10, clean build folder (``make signoff``)
     - ECO, extracted, sign-off (PASS, recorded)
     - +24.6
     - not recorded
     - +6.1 at FF
     - 0
     - 0
     - 4,514
   * - top-r14
     - ``ssm_top``
     - array flip-flops named by word, per-bit flip-flops, M5 straps over
       the narrow macros; part-r11 views, clean build folder
     - detailed route, ECO, extracted, sign-off (FAIL: routing, slack,
       clocks; recorded)
     - -1.8 (before the ECO -17.0)
     - -5.9 (4 endpoints)
     - +5.5 at FF
     - 0
     - 1 router violation (M6 short); DRC deck 0
     - 9,176
   * - top-r15
     - ``ssm_top``
     - top-r14's ECO database with 11 low-Vt swaps, a ``ring_clk`` leaf
       buffer upsized and the shorted net rerouted
     - route repair (stopped: the short stayed)
     - +4.4 (the swap session's extraction)
     - not recorded
     - +5.5 at FF
     - 0
     - 1 router violation
     - not recorded
   * - part-r12
     - ``ssm_part``
     - as part-r11; ECO splits clock leaves over 62 ps at SS (commit
       bc3042c), clean build folder
     - ECO, extracted, sign-off (FAIL: clocks, port skew 60.0 ps;
       recorded)
     - +24.1
     - 0
     - +5.2 at FF
     - 0
     - 0
     - 4,515
   * - top-r16
     - ``ssm_top``
     - as top-r14; final low-Vt setup swaps, six-buffer trunk
       realignment, leaf split at 62 ps, keep-outs removed (commit
       bc3042c); part-r12 views, clean build folder
     - detailed route, ECO, extracted, sign-off (FAIL: clocks, port skew
       65.3 ps; levels; recorded)
     - +11.4 (before the ECO +3.0)
     - 0
     - +4.0 at FF
     - 0
     - 0
     - 9,184
   * - part-r13
     - ``ssm_part``
     - as part-r12, leaf split goal 68 ps (commit 289f53e), clean build
       folder; equal to part-r11
     - ECO, extracted, sign-off (PASS, 28 passed, not recorded)
     - +24.6
     - 0
     - +6.1 at FF
     - 0
     - 0
     - 4,514
   * - top-r17
     - ``ssm_top``
     - as top-r16, leaf split goal 68 ps; part-r13 views, clean build
       folder
     - ECO (stopped in its reroute)
     - +2.8 at detailed route
     - not recorded
     - +2.7 at FF at detailed route
     - 0
     - not run
     - not recorded
   * - part-r14
     - ``ssm_part``
     - as part-r13 (commit 8fde2c6), clean build folder; equal to
       part-r11
     - ECO, extracted, sign-off (PASS, 27 passed; recorded)
     - +24.6
     - 0
     - +6.1 at FF
     - 0
     - 0
     - 4,514
   * - top-r18
     - ``ssm_top``
     - as top-r17 (commit 8fde2c6); part-r14 views, clean build folder
     - detailed route, ECO, extracted, sign-off (FAIL on the stale pending
       row alone; then PASS on commit 96c3a8e, recorded)
     - +6.6 (before the ECO +2.8)
     - 0
     - +5.4 at FF
     - 0
     - 0
     - 9,175
   * - part-r15
     - ``ssm_part``
     - as part-r14 (commit 29b40fb, the flow of 8fde2c6), clean build
       folder, new build machine; equal to part-r14
     - ECO, extracted, sign-off (PASS, 27 passed; recorded)
     - +24.6
     - 0
     - +6.1 at FF
     - 0
     - 0
     - 4,514
   * - top-r19
     - ``ssm_top``
     - as top-r18 (commit 29b40fb); part-r15 views, clean build folder;
       equal to top-r18
     - detailed route, ECO, extracted, sign-off (PASS, 28 passed;
       recorded)
     - +6.6 (before the ECO +2.8)
     - 0
     - +5.4 at FF
     - 0
     - 0
     - 9,175
   * - top-t1
     - ``ssm_top``
     - top-r19's placement, trunk buffers every 35 um
       (``trials/trunk_step_35.patch``)
     - global route
     - +14.4
     - not recorded
     - +8.6 at FF
     - 0
     - not run
     - not recorded
   * - top-t2
     - ``ssm_top``
     - top-r19's placement, trunks of equal length
       (``trials/equal_trunks.patch``)
     - global route
     - +23.3
     - not recorded
     - +5.9 at FF
     - 0
     - not run
     - not recorded
   * - top-t3
     - ``ssm_top``
     - top-r19's placement, trunks of equal length and the register tree
       fed through a trunk (``trials/band_trunk.patch``)
     - global route, detailed route (0 violations), ECO, final (no
       sign-off); cross-level skew 47.5 ps at SS and 51.5 ps at FF
     - -21.5 on the final extraction (+26.5 at global route)
     - not recorded
     - +4.7 at FF on the final extraction
     - 0
     - not run
     - not recorded
   * - part-r16
     - ``ssm_part``
     - mended RTL (commit f957094; the partition's netlist equals
       part-r15's), clean build folder
     - ECO, extracted, sign-off (PASS, 27 passed; recorded, figures
       unchanged)
     - +24.6
     - 0
     - +6.1 at FF
     - 0
     - 0
     - 4,514
   * - top-r20
     - ``ssm_top``
     - mended RTL with the hold flag in the read response's tag compare
       (commit 362aa35); part-r16 views
     - global route (stopped)
     - -58.7
     - not recorded
     - +10.3 at SS, +9.9 at FF
     - 0
     - not run
     - not recorded
   * - top-r21
     - ``ssm_top``
     - hold flag as a reset of the response control (commit ff75bad)
     - clock tree (stopped)
     - -40.4
     - not recorded
     - +11.7 at SS, +8.2 at FF
     - not run
     - not run
     - not recorded
   * - top-r22
     - ``ssm_top``
     - load beats indexed by the write counts (commit f957094); part-r16
       views, clean build folder
     - detailed route, ECO, extracted, sign-off (PASS, 28 passed;
       recorded)
     - +12.8 (before the ECO +17.2 on the flow's extraction)
     - 0
     - +5.1 at FF
     - 0
     - 0
     - 9,083
   * - top-r23
     - ``ssm_top``
     - ``CMD.flush`` mend (commit af94810); band trunk, ECO useful skew
       (commit 5d6a80e); part-r16 views, clean top build folder
     - detailed route, ECO, extracted, sign-off (PASS, 28 passed;
       recorded)
     - +9.8 (global route -1.3, detailed route +8.3 on the flow's
       extraction)
     - 0
     - +5.6 at FF
     - 0
     - 0
     - 9,074
   * - top-r24
     - ``ssm_top``
     - top-r23's routed database; realignment at SS and FF with the
       partition's slew tables (commit 19bc731), trunk threshold trim in
       the final stage (commit aea1e1d); part-r16 views
     - ECO, extracted, sign-off (PASS, 28 passed; recorded)
     - +11.1 (routed +8.3, after the realignment +4.4 on the flow's
       extraction)
     - 0
     - +5.7 at FF
     - 0
     - 0
     - 9,074
   * - part-r17
     - ``ssm_part``
     - as part-r16, from an empty build folder on a new build machine
       (commit 9323c27's flow)
     - final, sign-off (PASS, 28 passed; recorded, the same figures as
       part-r16; run again beside run top-r26's ECO, the same figures)
     - +24.6 (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0
     - 0
     - 4,514
   * - top-r25
     - ``ssm_top``
     - as top-r24, from an empty build folder; input hold held to both
       levels' clock reference in the ECO (commit 9323c27); part-r17
       views
     - ECO reroute, stopped in pass 43 (one M3 short after passes 39 to
       42)
     - routed +8.3; after the hold repair +17.9 (estimate)
     - not recorded
     - routed -7.2 at FF; +6.1 with the 21.5 ps input shift after the
       hold repair (estimate)
     - 0
     - not run
     - not recorded
   * - top-r26
     - ``ssm_top``
     - as top-r25, with the top's pins of a layer 0.3 um apart (commit
       7038283) and the ECO in two stages (commit 06191f3); part-r17
       views
     - final (ECO route clean after 5 passes); sign-off without
       ``--record`` (FAIL: 28 passed, failed slack and record)
     - -75.9 (sign-off); flat timing -59.0
     - -9,365 (sign-off)
     - +6.0 at FF (sign-off); flat timing +6.0 at FF in ``func``,
       ``shift`` and ``mbist``
     - 0
     - 0
     - 9,123
   * - part-r18
     - ``ssm_part``
     - as part-r17, from an empty build folder on a new build machine
       (commit d634254's flow)
     - final, sign-off (PASS, 28 passed; recorded, the same figures as
       part-r16)
     - +24.6 (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0
     - 0
     - 4,514
   * - top-r27
     - ``ssm_top``
     - from an empty build folder, commit d634254's flow (that of run
       top-r24, with the ECO in two stages); part-r18 views
     - final, sign-off (PASS, 29 passed; recorded, the same figures as
       top-r24; without ``--record`` PASS, 30 passed)
     - +11.1 (sign-off)
     - 0
     - +5.7 at FF (sign-off); flat timing -10.7 at FF in ``func`` and
       ``mbist``
     - 0
     - 0
     - 9,074
   * - part-r19
     - ``ssm_part``
     - as part-r18, from an empty build folder on a new build machine
       (commit c9ab956, with the slew stage's register table); its ECO
       and final stamps written again by hand after commit 96ae856
     - final, sign-off without ``--record`` (PASS, 29 passed; the same
       figures as part-r16)
     - +24.6 (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0
     - 0
     - not recorded
   * - top-r28
     - ``ssm_top``
     - commit 96ae856's flow (input hold held to both levels' reference
       by hold cells at the register inputs, regular-Vt only, 2 ps
       margin, 20 ps setup floor); part-r19 views
     - ECO repairs (233 register inputs short, 220 cells, 15 left
       short); stopped at the start of the ECO route
     - routed +8.3 (flow's extraction)
     - not recorded
     - routed -7.2 at FF
     - 0
     - 0 (detailed route)
     - not recorded
   * - top-r29
     - ``ssm_top``
     - as top-r28 on its routed database, commit ccfb257's ladder (low-
       and regular-Vt, 1 ps margin, 10 ps setup floor)
     - ECO repairs (202 cells at 202 register inputs, none short), ECO
       route clean; final stage and sign-off not run (the session ended)
     - +13.5 (ECO's estimate)
     - not recorded
     - +6.1 at FF (ECO's estimate)
     - 0
     - not run
     - not recorded
   * - part-r20
     - ``ssm_part``
     - as part-r19, from an empty build folder on a new build machine
       (commit 4c6443d)
     - final, sign-off (PASS, 28 passed; recorded, the same figures as
       part-r16)
     - +24.6 (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0
     - 0
     - 4,514
   * - top-r30
     - ``ssm_top``
     - from an empty build folder, commit 4c6443d (the flow of commit
       ccfb257); part-r20 views
     - final, sign-off (PASS, 29 passed; recorded; without ``--record``
       PASS, 30 passed)
     - +11.2 (sign-off); flat timing +11.2
     - 0
     - +6.3 at FF (sign-off); flat timing +3.7 at FF in ``func``
       and ``mbist``, +6.3 in ``shift``
     - 0
     - 0
     - 9,086

The records below give the cause and the fix of each decision.

- ``lane_count.rst``: the first synthesis at one, two and three lanes, and
  the choice of one lane.
- ``flow_partition_outline.rst``: the partition outline from the first
  synthesis (run part-l2).
- ``trial_placement.rst``: runs part-l1 and top-l1, with report excerpts.
- ``top_timing.rst``: the mapper and the L2 register slices that took the
  top from -382.4 ps to -12.0 ps (runs top-l2 and top-l3).
- ``first_full_pass.rst``: the partition through GDS and sign-off, and the
  top's clock tree (runs part-r1 and top-c1).
- ``nineteenth_pass.rst``: the input hold held to both levels' clock
  reference by hold cells at the top's register inputs, runs part-r19,
  top-r28 and top-r29, and both levels built with it from an empty build
  folder (runs part-r20 and top-r30), which meet the timing of both
  levels together and pass sign-off at both levels.
- ``eighteenth_pass.rst``: the flow taken back to that of run top-r24
  (with the ECO in two stages), and both levels built again from an empty
  build folder (runs part-r18 and top-r27), which repeat runs part-r16
  and top-r24 figure for figure.
- ``seventeenth_pass.rst``: the ECO in two stages, where run top-r25's
  reroute stalled, the top's pins spread along the edges, and run
  top-r26, whose reroute ends clean and whose flat hold meets at FF, but
  which misses setup at SS on two L2 input cones.
- ``sixteenth_pass.rst``: the input hold held to both levels' clock
  reference in the ECO and the final stage, and runs part-r17 and
  top-r25 on a new build machine (the top's ECO reroute stopped).
- ``fifteenth_pass.rst``: the trunk realignment at SS and FF with the
  slew at each partition pin, the trunk threshold trim in the final
  stage, and the top's new ECO and final stage (run top-r24), which
  meets the cross-level skew at both corners.
- ``fourteenth_pass.rst``: the ``CMD.flush`` mend and its test, the band
  trunk in the flow, the useful skew at the L2 read response's
  flip-flops, and the top's layout (run top-r23) with the cross-level
  skew at SS and FF.
- ``thirteenth_pass.rst``: the pass interval at two and three lanes (a
  page-in stage per partition, the parameter load beside the
  convolution), measured with ``make test-lanes``, with the netlists of
  one lane unchanged; no layout run.
- ``twelfth_pass.rst``: the four RTL faults and their tests, the read
  response's tag compare (runs top-r20 and top-r21), the layout of the
  mended RTL (runs part-r16 and top-r22), and the pass intervals at two
  and three lanes.
- ``eleventh_pass.rst``: the clean ``make signoff`` on a new build
  machine (runs part-r15 and top-r19), both levels passing the sign-off
  command in one run, and where the cross-level skew at FF comes from.
- ``trunk_trial.rst``: trial clock structures for the top (runs top-t1 to
  top-t3); top-t3's went into the flow in the fourteenth pass.
- ``tenth_pass.rst``: the clean ``make signoff`` on the 68 ps leaf-split
  goal (runs part-r14 and top-r18), both levels passing the sign-off
  command, the cross-level skew at FF, and release 1.0.
- ``ninth_pass.rst``: the final stage's setup swaps, the finer trunk
  realignment, the leaf split and the keep-outs removed from the final
  database; the clean ``make signoff`` (runs part-r12 and top-r16) and
  the leaf split's port skew, and the rebuild with the 68 ps goal (run
  part-r13 passes; run top-r17 unfinished).
- ``eighth_pass.rst``: the rtl check's register names and the IR drop at
  the narrow macros, the clean ``make signoff`` (runs part-r11 and
  top-r14), the trunk realignment that did not converge and the route
  repair attempt (run top-r15).
- ``second_pass.rst``: the asynchronously asserted resets, the rtl
  check's naming miss, the ECO trial, the scan ports' budgets, the rebuilt
  partition through sign-off (run part-r2) and the top's placement density
  (run top-r1).
- ``third_pass.rst``: the partition's input hold budget and ECO, its
  whole sign-off with PASS (runs part-r3 and part-r4), the wider top tile,
  and the top through GDS and a whole sign-off (runs top-r2 to top-r4),
  with flat timing, the clock report across levels and the IR sum.
- ``fourth_pass.rst``: the partition's assertions and its frozen core, the
  memory clock leaves (runs part-r5 to part-r7), the top routed against
  the routed abstract with clock trunks to the partitions (runs top-r5 to
  top-r8), and the whole sign-off of both levels.
- ``fifth_pass.rst``: the top's flip-flop reductions, its L2 read response
  path and register pairing, the scan ports and M7 straps, the top's ECO
  and its whole sign-off (run top-r9).
- ``sixth_pass.rst``: the rebuild on a new machine, the top's ECO hold
  margin into the partitions, the keep-out beside the partitions' side
  edges (runs top-r10 and top-r11) and the final stage's low-Vt swap.
- ``seventh_pass.rst``: the top register recovery and its review, the
  shared scan chain behind a lockup latch, the L2 response enables, the
  partition's port flip-flop balancing (runs part-r8 to part-r10) and the
  top on the new RTL (runs top-r12 and top-r13).

RTL freeze
----------

The partition's RTL is frozen as of run part-r2: ``rtl/`` files that
``designs/ssm_part.json`` lists change only for a reason from a report, a
review or a failing test. One such change followed, for the top's failing
gate-level runs of run top-r4: the partition's assertions wait for a reset
(``fourth_pass.rst``), and runs part-r5 to part-r7 were made with it. Its
outline is frozen with it (146.880 x 104.490 um die,
``doc/specification.rst``), and the floorplan builds that core whatever
area synthesis gives.

The top's RTL is frozen as of run top-r9, under the same rule, after the
flip-flop reductions, the L2 read response path and the register pairing
of ``fifth_pass.rst``. It is frozen over its flip-flop budget (design
review R13, 9,583 flip-flops on ``clk`` at the first synthesis against
7,000) and its size limit, because no further cut was found that keeps
the plan, the frozen partition and the clock. Both stay open in
``signoff/pending`` and the own checks.

Sign-off figures
----------------

``runs/signoff.csv`` holds the figures of the last whole sign-off runs
with ``--record`` (runs part-r15 and top-r19, whose figures equal those
of runs part-r14 and top-r18), which the ``record`` check compares later
runs with.

CI (``.ci/run`` on a clean clone with an empty HOME, 4 jobs) ran its
nine steps with 9 passed and 0 failed in 18 minutes 40 seconds on commit
8fde2c6, at nice 10 beside the flow of runs part-r14 and top-r18 on 12
threads: the case check 9 s, the model tests 8 s, the partition's
testbench, coverage and mutants 261 s, the top's 609 s, the flow through
scan stitching of the partition with its checks 191 s (in the background,
beside the testbenches), the partition's shift simulation 43 s, the
unknown-output check 18 s, and the early runs 70 s and 102 s. On commit
ce077dd it passed 9 of 9 in 24 minutes 34 seconds at nice 10 beside a
sign-off run on 14 threads, where the top's step took 1,005 s; the time
grows with the load that runs beside CI, and the 20-minute aim held
beside the 12-thread flow but not beside the 14-thread sign-off. On the new build machine of the eleventh pass it passed 9 of 9 on
commit 930ff3d in 12 minutes 56 seconds (the top's testbench 430 s) and
on commit 3857766 in 14 minutes 23 seconds (451 s), both at nice 10
beside a trial ECO on 10 threads. On commit 5d6a80e it passed 9 of 9 in 27 minutes
42 seconds at nice 10 beside the top's ECO on 12 threads (the top's
testbench 765 s).

Pictures
--------

``ssm_part_route.png`` is the routed partition of run part-r7 and
``ssm_top_route.png`` the routed top of run top-r11, both rendered from
their final DEF by ``flow/picture.py``. ``ssm_top_place.png`` is the
placed top of run top-l3. ``ssm_top_final.png`` is the routed top of run
top-r24 and ``ssm_part_final.png`` the routed partition of run part-r14
(runs part-r15 and part-r16 give the same file, byte for byte), both without wires
or supply straps, with the cell density in blue (``make pictures``,
``flow/density_picture.py``).
