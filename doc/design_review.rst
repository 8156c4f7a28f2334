Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and saw only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show. A second review of
the plan later added cases S1 to S5. Each row gives the failing case, its
severity, the fix, and the test or run that covers it. Bench runs are
named as in the testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The next packet's step arrives while the current pass still needs
       its own, and the parameter macro takes a later context's A and D
       while the gate still finishes rows 56 to 63.
     - serious
     - The discretization and the gate each hold the step or D of the
       pass they work on, and the next pass's step and D wait in free
       words of the parameter macro until the current pass's are
       retired (since the top register recovery; before it, in a second
       register set). D of a pass retires after the gate releases its
       last row. The decay is
       taken by the sequencer when its pass starts, long before the next
       packet's can be written, which an assertion in the parameter
       block checks.
     - ``workload``: back-to-back contexts with different A, D and step,
       every output compared with the model
   * - R2
     - A lane count chosen by cell count alone can miss a fixed pass
       limit.
     - serious
     - The goal is ``4096 / LANES + 512`` cycles. x and z come by row
       quad at any lane count.
     - ``workload`` prints ``pass_cycles`` and ``lanes``; the first
       synthesis at each lane count is recorded in the runs
   * - R3
     - Two readings of the partition utilization give two outlines.
     - serious
     - Utilization is standard-cell area over the core less the macro
       footprints.
     - floorplan check on the placed partition (34 items pass, run
       part-l1)
   * - R4
     - After a core reset alone, old L2 responses are taken as new ones.
     - serious
     - Tags carry a generation that steps at every core reset. Older
       responses are discarded.
     - ``core_reset``
   * - R5
     - A core reset cuts token packets without telling the neighbor.
     - serious
     - ``tok_reset`` is high while the core is in reset.
     - ``core_reset``
   * - R6
     - A ring reset in mid-packet misframes the node.
     - serious
     - ``ring_*_first`` marks first flits. A node leaving reset drops
       flits until the next first flit.
     - ``ring_reset``
   * - R7
     - Leaving scan with only the core reset asserted lets scan data act
       as a register access.
     - serious
     - ``test_mode`` and ``mbist_mode`` change only while both resets
       are asserted.
     - scan shift simulation (``scripts/scan_shift_sim.py``), which
       ends with random chain contents, releases both resets and checks
       that every register reads its reset value over the ring and that
       no ring flit, L2 request or token output appears in 500 cycles.
       It passes at both levels (runs part-r7 and top-r9, the top with
       its reset synchronizer stages modelled with their asynchronous
       clear); a run that releases only the core reset fails it.
   * - R8
     - A matrix engine that sends a whole packet before it reads the last
       results deadlocks.
     - minor
     - The interface forbids making ``tok_out_ready`` wait for
       ``tok_in``.
     - ``outhold``
   * - R9
     - The parameter image was miscounted, and sent back to back it
       stalls the read responses.
     - minor
     - 242 words. At most one parameter or history beat in two between
       state beats.
     - ``workload`` (``pass_cycles``)
   * - R10
     - FP32 convolution outputs do not fit the buffers.
     - minor
     - The convolution rounds x, B and C to BF16.
     - ``numerics`` and exact comparison in every run
   * - R11
     - Registered test pins capture a cycle late or toggle during shift.
     - minor
     - ``test_mode``, ``mbist_mode`` and ``scan_en`` enter the partition
       unregistered and are timed as ports.
     - scan shift simulation through all 8 partition chains (and all 40
       chains of the top with its partitions, runs part-r7 and top-r9),
       and sign-off timing in ``shift``
   * - R12
     - A core reset shorter than three ring periods races the ring's
       abort.
     - minor
     - Every reset lasts at least 20 ns.
     - reset runs at the minimum width
   * - R13
     - The top's scan capacity is close.
     - minor
     - The budget lists the top's flop limits. The top then dropped the
       registers that its function does not need: the gate's copy of y
       and its separate output register, the L2 write skid register, the
       read response register, the DMA's load register (a loaded beat
       waits in the history write-data register, which both history
       macros share), the B/C gather registers, the convolution's bias
       delay, and the result and BIST status stages of partitions 1 and 2.
     - scan check (``scripts/check_scan.py``) on run top-r9: 9,579 scan
       flip-flops on ``clk`` and 207 on ``ring_clk``, so seven chains of
       1,368 and 1,369 (run top-r8: 11,001). The check fails: the top is
       over its budget (open). About 1,580 of the flip-flops are the
       page-out link buffers, which the partition's six link credits
       need, 1,240 the macros' write-data and read registers, which the
       plan requires, 1,690 the arithmetic pipelines, 640 the register
       sets of step and D, 590 the page-in stages and 500 the band
       stages. The register recovery after RTL freeze (rows T1 to T9)
       then took the top to 9,075 scan flip-flops, 8,868 on ``clk``, in
       eight chains of 1,134 and 1,135 with the ``ring_clk`` flip-flops
       behind a lockup latch (run top-r13), still over the budget of
       8,000 (open)
   * - R14
     - The cell ceiling was read as 1.5 times the estimate.
     - minor
     - The limit is the planned size, and the size check allows 1.5 times
       it. The partition's is its estimate of 22,000. The top's is its
       synthesis at full function at RTL freeze, 63,000 cells, because
       the first estimate of 16,000 left out the arithmetic pipelines and
       the paging buffers (see the top's inventory in the specification).
     - sign-off size check
   * - R15
     - The same context in consecutive paged passes reads stale state.
     - serious
     - A context's page-in starts only after the write responses of its
       last page-out. Single-context use runs resident.
     - ``repeat``, ``resident``
   * - R16
     - The bench cannot check broadcast alignment without reaching into
       the design.
     - minor
     - An assertion in ``ssm_top``, and a check on the netlist.
     - the assertion holds in every bench run; the netlist check
       (``scripts/check_broadcast.py``) finds every partition loading the
       broadcast 2 cycles after the issue flip-flops (the routed partition
       of run part-r7 inside the routed top of run top-r9), and fails on
       a netlist with one partition's band flip-flop bypassed
   * - R17
     - Only ``FIGURE cycles`` was read as a figure.
     - none
     - No fault. Every ``FIGURE`` line becomes a figure.
     - sign-off goals
   * - S1
     - An asynchronously asserted reset reaches the flip-flops of an L2
       write at different times, and gated ready outputs fall mid-cycle.
     - serious
     - Each reset asserts at once at its synchronizer, whose output gates
       the port handshakes, so no port takes part in a transfer at an
       edge where its reset is low. The logic behind the ports is reset
       from one flip-flop at the next edge, so every flip-flop of an L2
       write is cleared at the same edge. Only the release passes the
       two stages. An earlier version synchronized both edges, which let
       the ring node send for two edges into a ring reset from an
       all-ones start (gate-level runs of run part-r1).
     - ``core_reset``, the synchronizer unit test
       (``tests/unit/infra/cells_tb.sv``) and sign-off's gate-level runs
       from all-ones starts
   * - S2
     - Leaving resident mode loses the resident context's state.
     - serious
     - The engine flushes resident state before another page-in, and on
       ``CMD.flush``.
     - ``mode_switch``
   * - S3
     - Back-to-back ring accesses overrun the crossing.
     - serious
     - Every access is answered. A master keeps one access outstanding.
       An overrun is dropped and flagged.
     - ``regs``
   * - S4
     - The top's IR check carries no partition load.
     - serious
     - The top's IR run loads each partition with its full power.
     - top IR run of run top-r9, in which sign-off loads each partition
       with its own run's power; it reads 1.72% on VDD and 1.86% on VSS
       against 2% with M7 straps at 5.4 um (run top-r8 read 2.44% and
       2.29% at 10.8 um, run top-r4 3.27% and 3.01% with half the M8 and
       M9 strap density)
   * - S5
     - After a core reset, older L2 writes may land after a restore.
     - serious
     - Outstanding counts survive a core reset, and ``STATUS.l2_idle``
       shows when older requests are answered.
     - ``core_reset``

Top register recovery
---------------------

The top's RTL was changed after its freeze to bring its scan flip-flops
toward the scan budget (R13). The plan of the cut (see the top inventory
in the specification) was reviewed in the same way before any RTL
changed, by a reviewer who saw only the requirements, the specification
and the plan. Rows T1 to T7 are the review's. T8 and T9 were found while
the cut was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The parameter macro's new reads of the next pass's D and step land
       in the read register in cycles that are free only while tap 3's
       weight is staged. With that staging register removed, a read
       granted as the fetch goes idle overwrites weight 3 before terms
       13 to 15 take it.
     - serious
     - The weight-3 staging register stays. The new reads are granted
       only at fetch counts 1 and 2 of a group, or with no group in fetch
       or launch, and an assertion in the front end checks that no read
       lands while a term or the PARAM step reads the register.
     - token unit run ``numerics +test=reloads``, which forces D and step
       reloads at fetch counts 3 to 15 and compares every output
   * - T2
     - The four cuts together save about 1,200 flip-flops, short of the
       1,786 that 8 chains of 1,000 need.
     - serious
     - None found that keeps the plan and the frozen partition. The miss
       stays open with its figure.
     - scan check (``scripts/check_scan.py``) on the new top
   * - T3
     - Taking a read response's load enables from ``hold`` instead of
       the tag's generation accepts old responses as fresh when the L2
       answers reads that were outstanding across a reset of both
       domains.
     - serious
     - The generation compare stays on every control term. Only the wide
       data registers load on the port's valid and a flip-flop that names
       the free register for the next response, so an old beat can land
       only in a register that nothing reads.
     - assertions in ``ssm_dma_rd`` that every fresh response's stream
       matches the predicted register, and every bench run
   * - T4
     - A four-entry SiLU queue and x/z staging in the port register would
       let the front end bind the pass at two or three lanes.
     - minor
     - Those cuts did not land (T8). At two and three lanes the front
       end does bind resident passes, so there the x/z buffer has four
       entries and the SiLU queue 16 sums.
     - ``workload``; ``make test-lanes``
   * - T5
     - The claim that holding x beats in the port register leaves the pass
       interval unchanged was not shown.
     - minor
     - Measured: the pass interval rose to 6,402 cycles, so that cut did
       not land.
     - ``workload`` (``FIGURE pass_cycles``)
   * - T6
     - The compact multipliers move exponent and range logic into the
       product stage with no depth argument.
     - minor
     - Kept only with at least 150 ps of unit slack on every changed
       stage: 178 ps for the SiLU multiplier and 214 ps for the FP32 x
       BF16 multiplier.
     - ``tests/unit/arith/timing.sh``
   * - T7
     - Sharing the SiLU's operand select between the gate and the front
       end removed a pipe whose exclusivity no check covered.
     - minor
     - That cut was dropped.
     - none needed
   * - T8
     - The sequencer waits at most 64 cycles after a pass starts for the
       next packet's header. A front end about 14 cycles slower in the
       last row quad misses the window, and the next pass then runs
       without its page-in, so the interval jumps from about 4,330 to
       6,400 cycles.
     - minor
     - Open at ``LANES = 1``. The two-entry x/z staging uses 10 of the
       24 cycles of margin that were measured. At two and three lanes
       the wait is 192 and 128 cycles, as long as the convolution of the
       last round's quads takes.
     - ``workload`` (``FIGURE pass_cycles``)
   * - T9
     - After a reset of both domains with reads outstanding, each old
       response still decrements the read count, which wraps, so reads
       stay blocked.
     - minor
     - Open in the design. The interface now requires both resets
       together only while ``STATUS.busy`` is low and ``STATUS.l2_idle``
       high, or with the L2 slice in reset too, which excludes the case.
       The bench's L2 model stops a run that issues reads while older
       responses are pending, so no bench run reaches it.
     - none
