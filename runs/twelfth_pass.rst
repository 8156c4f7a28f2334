Twelfth pass
============

This pass follows the eleventh pass (``eleventh_pass.rst``). It mends four
faults of the RTL, fills gaps in the interface, the specification and the
integration guide, and lays both levels out again from the mended RTL
(runs part-r16 and top-r22). Figures are setup slack at SS and hold slack
at FF unless a corner is named.

Faults and their tests
----------------------

Each fault has a test in the project's testbench that failed on the RTL
before its mend (commit 0be2dd8 and its bench) and passes after it. The
sign-off command allows twelve bench runs, and the list already held
twelve, so the new sequences run inside existing runs: ``core_reset``
goes on to ``core_reset_edge`` and ``stale_resets``, and ``resident`` goes
on to ``flush_load`` (with a watchdog of 300,000 cycles). Each can also
be run alone with ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - fault
     - test and outcome before the mend
     - mend
   * - handshakes at an ``rst_n`` fall late in a cycle: the L2 slice,
       sampling through 400 ps of input path, completed transfers that the
       engine did not count
     - ``core_reset_edge`` (the L2 model now samples the four L2 handshake
       outputs 400 ps late): ``L2_OUTSTANDING reads 00000001 with every
       request answered`` at a read response, ``00010001`` at a write
       response, ``0000007f`` at a read request and ``007f007f`` at a write
       request
     - a port-enable flip-flop closes the ports at the first ``clk`` edge
       after the fall, the core reset rises at that edge and acts one edge
       later; the ports close at once only while both resets are low
   * - responses held over 16 core resets taken as live
     - ``stale_resets``: ``register 0x008 reads 00000000, expected
       00000040``; built with assertions, the page-in stage's check fired
     - the read side keeps its response control cleared while requests
       are held, and both ports count every response taken then as stale
   * - ``CMD.flush`` during a resident load: the state part was dropped,
       and a new context's history was written unasked
     - ``flush_load``: ``context 12 has 0 state and 72 history writes,
       expected 0 and 0``, and ``STATUS stays 00001f06 for 12000 cycles``
     - the flush waits for the passes of the packets taken before the
       command and writes state and history as one image
   * - ``LANES = 3``: the last round never started, and the write-back
       queue overflowed
     - ``make test-lanes``: ``watchdog: no transfer on any port for 30000
       cycles`` (paged), ``result pass 0 beat 30: 8 of 8 elements differ``
       (resident); with the first mend alone, the assertion of
       ``u_writeback``
     - slots and page-out flits of a round counted from its quads; the
       write-back queue 6 deep at three lanes (``tests/lanes/writeback_depth.py``
       searches every spacing of steps: at most 1, 2 and 6 words at one,
       two and three lanes)

At ``LANES = 1`` the partition's netlist did not change (the flow's
synthesis gives the same file before and after), so run part-r16 repeats
run part-r15.

The DMA read side and the late tag compare
------------------------------------------

The first form of the stale-response mend put the hold flag into the
generation compare of the read response's tag. That tag comes from the
L2 port 530 ps into the cycle, and its compare drives the read side's
control. Run top-r20 (the first top run of this pass) missed setup by
58.7 ps after global route, on ``l2_rd_rsp_tag[7]`` into
``u_dma_rd.param_received[6]``, and was stopped there:

::

   l2_rd_rsp_tag[7] (in)                          1237.2
   cts_port_buffer_266/Y (BUFx12f_ASAP7_75t_L)    1257.1
   _087588_/Y (XNOR2x2_ASAP7_75t_L)               1295.6
   _087589_/Y (OR5x1_ASAP7_75t_L)                 1375.2
   _087590_/Y (OR3x1_ASAP7_75t_L)                 1431.2
   ... nine cells of the count's adder and enable
   u_dma_rd.param_received[6]/D                   1693.5   required 1634.8
   -58.7   slack (VIOLATED)

The compare went back to the generation alone, and the hold flag clears
the response control instead (kind pointer, stage turn, load valid and
counts, page-in stages), which it reaches as a synchronous reset. Run
top-r21 then missed by 40.4 ps after the clock tree, on
``u_dma_rd.hist_received[6]``, with the next endpoints 43 ps better. The
received counts of history and parameter beats gave only the write index
of a load beat, and a load beat is taken only after the one before it has
been written, so the write counts give the same index. With the received
counts removed (an assertion checks that no load beat waits when the next
is taken), run top-r22 met setup after the clock tree (+2.7 ps, against
+2.3 ps for run top-r19).

The flow's synthesis puts these cells between ``l2_rd_rsp_tag[7]`` and
the deepest flip-flop behind it: 11 at commit 0be2dd8 (run top-r19), 13
in runs top-r20 and top-r21, and 10 in run top-r22.

Layout (runs part-r16 and top-r22)
----------------------------------

Both levels were built in one clone of commit f957094 with
``FLOW_THREADS=12``, from an empty build folder. The partition was built
first, from the same partition files (17:15 to 18:12 on 2026-12-25, at
nice 5 beside the RTL work), and the top from 19:47 to 22:06 (detailed
route 42 minutes, ECO 53 minutes). The partition's sign-off ran beside
the top's flow (``-j 3``, 1,519 s), the top's after it (``-j 14``), both
with ``--record``.

.. list-table::
   :header-rows: 1

   * - stage of run top-r22
     - setup at SS
     - hold at FF
   * - clock tree, after repair
     - +2.7 ps
     - +5.4 ps
   * - global route, after repair (no overflow)
     - +24.8 ps
     - +10.0 ps
   * - detailed route, flow's extraction
     - +17.2 ps
     - -2.6 ps (-5.8 ps with the partitions' 20 ps margin)
   * - ECO: trunks realigned (offsets -3.0, +2.4, -1.7 and -1.3 ps at
       SS), hold and slew repaired, rerouted, one low-Vt swap
     - +12.8 ps
     - +5.0 ps

Run part-r16 repeats run part-r15: the same figures in
``runs/signoff.csv``, and the same layout picture, byte for byte.

Both levels pass the sign-off command:

::

   SIGNOFF PASS ssm_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ssm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Sign-off figures of run top-r22: setup +12.8 ps at SS, hold +5.1 ps at
FF, port skew 35.5 ps, IR drop 1.67% (VDD) and 1.83% (VSS), 60,090
cells (65,032 synthesized), cell area 9,082.6 um2, die area 107,319 um2,
coverage 98.9% of lines and 97.5% of branches, mutants 30 of 30 and 18 of
20 in control logic (the same two survivors as before). The clone lies
outside the project's working folder, so the command found no lock to
compare there.

The own checks were run step by step with the commands of
``scripts/signoff.sh``, those that read only the flow's outputs beside
the top's sign-off and the others after its extraction: 17 of 22 steps
pass, the two sign-off runs among them.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization, scan and shift simulation of the partition; top
       utilization and shift simulation; SLVT share (0%); broadcast
       stages (2 cycles); unknown outputs; IR sum (2.37%); flat timing in
       ``func``, ``shift`` and ``mbist`` at SS and FF (hold +13.2 ps into
       the partitions at FF)
     - PASS
   * - scan, top
     - FAIL: 9,080 scan flip-flops (8,873 on ``clk``, 207 on
       ``ring_clk``) against 8,000, in chains of 1,135
   * - clock report across levels, ``func`` and ``mbist``, SS and FF
     - FAIL: 60.3 ps at SS and 72.1 ps at FF between single flip-flops
       against 53.3 ps; group means 10.8 and 42.2 ps apart (limit met)

The cross-level skew now fails at SS too (47.7 ps in run top-r19). The
band's flip-flops spread from 615.5 to 675.8 ps at SS, against the port
flip-flops' 622.2 to 665.4 ps (``reports/top-r22_clock_skew_func_SS.rpt``
and ``_FF.rpt``). The cause at FF is the one measured in the eleventh
pass, and the clock structure of trial top-t3 is still the next step.

Lane counts other than the delivered one
----------------------------------------

With both ``LANES = 3`` faults mended, ``make test-lanes`` measures the
sustained pass interval at two and three lanes against the limits that
the specification now gives for every lane count. Two causes were mended
without changing the netlists at ``LANES = 1`` (the flow's synthesis of
both levels gives byte-identical files): the page-out window and the
top's page-out link credits are 32 and 8 flits at two and three lanes,
and the sequencer waits for the next header as long as the convolution of
the last round's quads takes.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - paged, before
     - paged, after
     - limit
     - resident
     - limit
   * - 2
     - 6,636
     - 4,376
     - 3,692
     - 2,394
     - 2,560
   * - 3
     - 7,183
     - 4,344
     - 3,692
     - 2,388
     - 1,877

Three runs of ``make test-lanes`` fail and stay in (paged at two and three
lanes, resident at three). The page-in stages state beats in two
registers, each shared by two partitions at one flit a cycle, so a paged
pass takes at least 4,096 cycles at any lane count. A resident pass at
two and three lanes waits for the front end, which starts a packet's
parameter load only after the convolution of the packet before. Both need
a change of structure, not of size, and are listed in
``signoff/pending``.

The locked goal ``pass_fill_cycles`` holds a paged pass to
``4096 / LANES + 512`` cycles, which a write port of two beats in three
cycles cannot meet at two and three lanes. The specification gives 3,692
cycles there. The sign-off bench runs the delivered ``LANES = 1``, where
both give 4,608, and the row ``pass-limit-lock`` in ``signoff/pending``
records the difference.

Continuous integration
----------------------

``.ci/run`` on a clean clone with an empty HOME passed 9 of 9 on commit
5780505, in about 20 minutes at nice 10 beside the top's flow (the top's
testbench step 624 s). ``make test-lanes`` on commit e9df137: 5 passed, 3
failed (the three interval runs above).
