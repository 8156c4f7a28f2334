Own checks
==========

Some targets of the specification are not measured by ``signoff``: the
partition's utilization and the channels, the share of SLVT cells, the
stages of the broadcast, known outputs after reset, the static IR drop of
both levels together and timing across the partition boundary. Each of them
has a short script of its own. You run them from the repository root, and
each exits with a non-zero status when its target is missed or its input
is missing.

Checks
------

.. list-table::
   :header-rows: 1

   * - script
     - reads
     - limit
   * - ``scripts/check_utilization.tcl``
     - ``build/flow/LEVEL/STAGE.odb``
     - partition utilization 52% +/- 5 points from stage 6 (clock tree) on,
       every channel at most 12 um
   * - ``scripts/check_slvt.py``
     - ``build/flow/ssm_part/STAGE.v``, ``build/flow/ssm_top/STAGE.v``
     - SLVT at most 25% of cells in the partition, the top and in total
   * - ``scripts/check_broadcast.py``
     - the same two netlists
     - at most 4 cycles from issue flop to partition input flop, one figure
       for every partition and bit
   * - ``scripts/xcheck/run.sh``
     - the RTL of ``designs/ssm_top.json``, ``models/``
     - no control output unknown (X or Z) after reset
   * - ``scripts/ir_sum.py``
     - ``build/signoff/ssm_part/report.json``, ``build/signoff/ssm_top/report.json``
     - 1.0% partition, 2.0% top, 3.0% added
   * - ``scripts/flat_timing.tcl``
     - both levels' netlists and SPEF, ``constraints/ssm_top/MODE.sdc``
     - no negative setup slack at SS, no negative hold slack at FF
   * - ``scripts/clock_report.tcl``
     - the same netlists, SPEF and constraints
     - skew between the top's band flip-flops and the partitions' port
       flip-flops at most 5% of the period or 30 ps, whichever is larger

The commands, with the final databases as their default:

.. code-block:: sh

   LEVEL=ssm_part openroad -no_init -no_splash -threads 3 -exit scripts/check_utilization.tcl
   LEVEL=ssm_top openroad -no_init -no_splash -threads 3 -exit scripts/check_utilization.tcl
   python3 scripts/check_slvt.py
   python3 scripts/check_broadcast.py
   bash scripts/xcheck/run.sh
   python3 scripts/ir_sum.py
   MODE=func CORNER=SS sta -no_init -no_splash -threads 3 -exit scripts/flat_timing.tcl

``STAGE`` (an environment variable for the Tcl scripts, ``--stage`` for the
Python ones) selects another stage, such as ``5_2_place`` or ``1_synth``.
``DATABASE``, ``--top`` and ``--part`` name a file directly.

Utilization and channels
------------------------

Utilization is the standard-cell area, taps, buffers and clock cells
included, over the core area less the macro footprints. Fill and decap
cells are left out by their names (``FILLER``, ``DECAP``) and by the LEF
class ``CORE SPACER``. The goal is judged for the partition from the clock
tree on, because the planned area includes 15% for repair and the tree.
Before that, and for the top at every stage, the figure is only reported.

A channel is the gap between two neighbouring blocks (macros, and the
partitions at the top) whose facing sides carry no signal pin, such as
the two inner state macros, which stand back to back, or two partitions.
A gap that pins face holds logic, so it is reported and not judged.

SLVT share
----------

Cells are counted by the suffix of their master (``_SL``, ``_L``, ``_R``).
Taps, fill and decap carry no logic and are left out, which raises the
share slightly. The total counts the partition once for each of its four
instances in the top netlist.

Broadcast stages
----------------

The issue flops are the flops that present a command to the band: the
sequencer's command flops (``issue_valid``, ``issue_cmd``, ``issue_arg``),
the B and C value flops of the B/C buffer, the step-scaled x and decay
registers, and the BIST controller's operation flop. The band's own
flops are known by their names, which begin with ``u_band_bc.`` or with
the top's ``bc_valid``, ``bc_common`` and ``bc_value``. The reset tree's
flops (``u_reset.``, ``core_rst``, ``port_rst``) and the test ports feed
every band stage too, and they are listed as side inputs and left out.

For every ``bc_*`` bit that loads a flop inside the partition, the script
goes back from each partition instance's pin through logic to flops,
through every band flop, to the issue flops. A cycle is counted for each
band flop and one for the partition's input flop. Every partition must
load every bit the same number of cycles after issue, and only one such
figure may occur. The fields ``bc_valid``, ``bc_cmd``, ``bc_arg`` and
``bc_bist`` must also come from the same issue flops in every partition,
while the value fields carry each partition's own head. A ``bc_*`` bit
that reaches a port or a macro inside the partition before a flop fails.

Unknown outputs
---------------

Icarus cannot read the RTL as it stands (unpacked array parameters, arrays
indexed in port connections), so the script elaborates it in Yosys
(``read_slang``, ``proc``) into plain Verilog, which keeps the four-state
behaviour of every register without a reset. Conditions become
multiplexers there, so an unknown condition gives an unknown result where
the RTL would take its ``else`` branch, and the check is no more lenient
than a simulation of the RTL. The macros and the clock gate cell are
simulated by the models in ``models/``. The bench
``scripts/xcheck/xcheck_tb.sv`` holds both resets for 52 ns, releases
them, makes six ring accesses (reads of ``ID``, ``STATUS``,
``MBIST_STATUS``, ``RING_STATUS``, a write of ``CTRL`` and a packet for the
next node), idles for 800 cycles, resets the core alone, and reads
``PASSES``. All other inputs are idle, with every ready high. From the
fourth edge of each clock after its reset is asserted, every sample
between edges checks these outputs:

.. list-table::
   :header-rows: 1

   * - outputs
     - checked
   * - ``tok_in_ready``, ``tok_out_valid``, ``tok_reset``,
       ``l2_rd_req_valid``, ``l2_rd_rsp_ready``, ``l2_wr_req_valid``,
       ``l2_wr_rsp_ready``, ``scan_out``
     - every ``clk`` cycle
   * - ``ring_out_valid``, ``ring_out_first``
     - every ``ring_clk`` cycle
   * - ``tok_out_data``, ``tok_out_last``, the L2 addresses and tags,
       ``ring_out_data``
     - while their valid is high

Each unknown output is printed once with the time it was first seen.
``RTL_DIR`` runs the check on a copy of the RTL.

Static IR drop
--------------

The script reads the figure ``ir_drop_pct`` of the ``ir`` check from each
level's sign-off report, and ``ir_drop_mv`` where present. The drops add,
because a partition's cells see the top's drop at the partition's pins on
top of the partition's own. A missing report, a report of another design,
a run that left out ``ir`` or a missing figure fails.

Flat timing
-----------

One ``sta`` session times one mode at one corner. It reads the corner's
Liberty files and the top macros' views, links the top with the
partition's netlist in all four instances, reads the top's SPEF and the
partition's once for each instance (``read_spef -path``), and then the
mode's SDC with ``clock_tree_built`` set, so that the clocks are
propagated. It prints the worst and total negative slack for setup and
hold, and the worst paths into and out of the partitions. Setup is judged
at ``SS`` and hold at ``FF``.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``MODE``
     - ``func`` (also ``shift``, ``mbist``)
   * - ``CORNER``
     - ``SS`` (also ``FF``, ``TT``)
   * - ``TOP_NETLIST``, ``PART_NETLIST``
     - ``build/flow/LEVEL/STAGE.v``
   * - ``TOP_SPEF``, ``PART_SPEF``
     - ``build/signoff/LEVEL/parasitics/CORNER.spef``
   * - ``PARASITICS``
     - 1, or 0 to time without wires and with ideal clocks
   * - ``PATHS``
     - 5 paths each way

Clock insertion and skew across levels
--------------------------------------

The sign-off command measures the clock at one level's registers, so this
script links both levels as flat timing does and takes the clock arrival
at every flip-flop, the mean of its early and late arrival. It reports
the count, minimum, mean and maximum for the top's own flip-flops, each
partition, each partition's port flip-flops (those whose input comes from
a partition pin, or whose output reaches one, through buffers and
inverters only) and the top's band flip-flops that face those pins. For
``clk`` it fails when the band and port flip-flops together spread by more
than the limit, or when the band's mean and a partition's port mean differ
by more. It also gives, for each partition, the arrival at its clock pin
and its own insertion delay, which the top's tree is balanced against.
The report goes to ``build/reports/clock_skew_MODE_CORNER.rpt``. It runs in
``func`` and ``mbist``. In ``shift`` the timer passes no clock through a
clock gate whose test enable is held high, so the gated flip-flops have no
arrival and the script fails.

How each check was seen to fail
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - utilization
     - the partition's placed database judged as final
     - ``FAIL utilization 44.30% against the goal of 52% +/- 5 points``
   * - channels
     - the top's database with ``u_part0`` moved 10 um west
     - ``FAIL channel of 15.184 um between u_part0 east side and u_part1 west side``
   * - SLVT
     - the partition's netlist with its inverters, buffers and simple
       gates renamed to ``_SL``
     - 62.49% in the partition, 31.29% in total, two failures
   * - broadcast
     - the top netlist with ``u_part3/bc_valid`` moved ahead of its band flop
     - ``FAIL u_part3 bc_valid loads [2] cycles after issue, u_part0 [3]``
   * - unknown outputs
     - a copy of the RTL without the reset of ``req_valid`` in ``ssm_dma_rd``
     - ``XCHECK FAIL l2_rd_req_valid is unknown at 54.366 ns``
   * - IR drop
     - the early reports, which hold no ``ir`` check, and a top report of
       2.4%
     - ``FAIL ... has no ir check``, and ``FAIL total static drop 3.200%``
   * - flat timing
     - the synthesized netlists, before any repair
     - ``FAIL setup slack -230.2 ps in func mode at SS``
   * - clock skew across levels
     - the synthesized top, whose clock has no tree, around the routed
       partition of run part-r1
     - ``FAIL`` skew of 1694.5 ps against the limit of 53.3 ps; also a
       missing SPEF, a partition netlist without ``ssm_part`` and ideal
       clocks each fail
   * - hand-off SDC (``flow/handoff_sdc_check.tcl``)
     - the partition's ``func`` SDC at SS with the output delay of
       ``res_valid`` raised to 500 ps
     - ``FAIL res_valid slack_max 51.205429 ps, 87.673370 ps with the
       project's constraints`` (exit status 1)
   * - hand-off timing model (``flow/handoff_views.tcl``)
     - the partition's constraints read with the driver kept
     - ``FLOW FAIL: ... ssm_part_TT.model.sdc still sets an input driver``
   * - hand-off folder (``scripts/check_handoff.py``)
     - the partition's LEF without the pin ``bc_arg[3]`` and with ``VSS``
       as a signal pin
     - ``FAIL ssm_part.lef has a pin for every port and no other signal
       pin (318 matched, 1 without pin, 1 extra)``, and ``FAIL ssm_part.lef
       supply pin VSS, USE GROUND``
   * - hand-off top layout (``scripts/check_handoff.py``)
     - a top GDS made for the test, whose four ``ssm_part`` instances hold
       only the partition's own shapes and none of its cells
     - ``FAIL ssm_top.gds holds the partition's layout shape for shape on
       every layer (50/0: 3312 of 18028; ...)``; the same GDS with the
       partition's whole tree passes

Surviving mutants
-----------------

The mutant check of ``signoff`` leaves a few survivors at each level. A
survivor is answered with a test that kills it, or with the reason why it
cannot be told apart from the RTL. The RTL is never changed to remove
one. The table lists the survivors of the command's default draw, from
``signoff run signoff/ssm_part.toml`` and from
``signoff run signoff/ssm_top.toml --only mutants``. The draw numbers its
mutants anew when the RTL changes, so each top row also names the RTL it
was drawn on: the first top, or the top after its register recovery
(*Design review*, section "Top register recovery").

The command proves a partition mutant at the partition's own ports, where
every broadcast field is free. Several partition survivors differ from
the RTL only for broadcast commands that the top's sequencer and BIST
controller never issue. They are equivalent where the partition stands in
the engine, and the top-level testbench cannot reach them. If the top
ever issues such a command, you must answer them again with a test.

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - answer
   * - ``ssm_part`` 17 (all)
     - ``ssm_fp_mul_narrow.sv:78``, in the lane's step·x by B
       multiplier: ``below_one`` loses its ``exponent_1 == 10'd0`` term.
       When the exponent sum is exactly zero and the product needs no
       normalization and no rounding carry, the product leaves with a
       zero exponent and a nonzero fraction instead of a signed zero.
     - Equivalent at every port. The product's only reader is the state
       adder, which takes an operand with a zero exponent as zero. It
       clears that operand's magnitude, and its sign, NaN test and
       exponent difference never read the fraction. The Yosys proof
       ``yosys -s tests/unit/arith/add_zero_exponent.ys`` shows that the
       adder's registers and sum are the same when that fraction is
       cleared at its input.
   * - ``ssm_part`` 19 (all)
     - ``ssm_part.sv:415``: the output tap ignores the flush flag, so a
       lane word of a flush pass would also go to page-out or write-back
       if that pass had either flag.
     - Equivalent in the engine. The sequencer starts a flush pass with
       the argument 0x04 and every other pass with bit 2 clear, so no
       pass carries the flush flag together with another.
   * - ``ssm_part`` 90 (control)
     - ``ssm_part.sv:355``: the pass-start flag of the last tag stage is
       stuck at 0, so the write-back order never restarts at the first
       word of a pass.
     - Equivalent in the engine. The sequencer ends a pass only after all
       of its 1,024 steps, so every write-back pass pushes exactly 1,024
       words. The order counter wraps to word 0 after the last word, and
       a core reset clears it, so it stands at word 0 whenever a
       write-back pass starts.
   * - ``ssm_part`` 91 (control)
     - ``ssm_state_mem.sv:50``: macro 2 is enabled in every cycle in
       which it is neither read nor written, and not in the cycle of its
       own read. Its read register then holds the word read in the last
       such cycle before the step.
     - Equivalent in the engine. A column ``n`` with ``n mod 4 = 2`` is
       always stepped right after column ``n - 1`` of the same round, so
       between the two steps macro 2 already sees the address of the
       coming read. Writes arrive in page order from the write-back and
       the page-in, so macro 2 takes at most two writes in a row, while
       steps are at least four cycles apart. An early read therefore
       always falls between the two steps. No write reaches the word
       before its read, by the rule for the state macros in
       *Stitchbird-SSM specification*, section "Shared resources", and a
       fill ends before its pass starts. The command's proof replaces the macro by
       free inputs, which is why it reports a difference.
   * - ``ssm_part`` 92 (control)
     - ``ssm_part.sv:521``: ``bist_done`` is cleared by every BIST
       operation, not only by the one with the clear bit.
     - Equivalent in the engine. The March C- controller sets the clear
       bit on the first operation of a run alone and the last bit on its
       final operation, and then issues nothing until the next start. So
       ``bist_done`` is already low at every later operation of a run,
       and no operation arrives between its rise and the next run's
       first operation.
   * - ``ssm_part`` 99 (control)
     - ``ssm_lane.sv:69``: ``busy_cycles`` loses its reset, so the lane
       clock runs on after a core reset in mid-pass and the lane's
       accumulation slots start the next pass in another phase.
     - Killed by the ``core_reset`` run. It expects the same packet to
       return every result beat in the same cycle after a reset in
       mid-pass as after a reset from idle. It resets twice in mid-pass,
       one cycle apart, because one of four reset cycles leaves the
       phase unchanged. The mutant fails with "result beat 0 taken 4723
       cycles after the first input beat, 4722 after a reset from idle".
   * - ``ssm_part`` 106 (control)
     - ``ssm_part.sv:168``: a fill command starts a fill whatever bit 0
       of its argument.
     - Equivalent in the engine. The sequencer issues a fill only with
       the argument 0x01.
   * - ``ssm_top`` 30 (all), first top
     - ``ssm_fp_mul_bf16.sv:87``, in the step·x multiplier of the
       discretization unit: the zero flag of the last stage is stuck at
       0, so a zero step or x gives a product with the other operand's
       exponent less 127 instead of a signed zero.
     - Killed by the ``numerics`` run. Its first pass gives head 3 a step
       of +0 and x near the BF16 maximum in rows 40 to 47, where the
       mutant's product is near 2 and changes 38 beats of the final
       state. The draw's earlier cases had no zero step with an x of 2 or
       more, so the tiny product vanished in every sum.
   * - ``ssm_top`` 15 (all), register recovery
     - ``ssm_fp_add_compact.sv:151``, in the convolution adder: bit 1 of
       the coarse normalize shift is inverted. When the sum has 7, 11, 15,
       19, 23 or 27 leading zeros, it leaves with its last fraction bit
       set. With 0 to 3 leading zeros the bit lands in the sticky, round or
       last bit instead.
     - Killed by the ``numerics`` run. Rows 33 and 34 of head 1 in its
       first context add a bias near 2\ :sup:`9` and 2\ :sup:`10` to the
       product of a weight and the token input, cancel seven leading bits,
       and give 10.90625 and 18.5625. Both are BF16 ties that round to
       even, so the mutant's low bit rounds x up and the run fails with
       "pass 0 beat 16 head 1 row 33: expected 3e88 seen 3e89". Random
       sums almost never cancel seven bits onto an exact tie.
   * - ``ssm_top`` 22 (all), register recovery
     - ``ssm_fp_logistic.sv:158``: the carry into the logistic add is
       the inverse of the sign, without the carry of the low half of the
       interpolation rows. Where that half gives no carry, the logistic is
       one unit of 2\ :sup:`-24` too large for a positive argument and
       one unit too small for a negative one.
     - Killed by the ``numerics`` run. Three more convolution sums
       between -7.9 and -7.2 join the silu arguments in rows 17 to 32 of
       head 1, where the logistic is near 2\ :sup:`-11` and one unit
       moves the BF16 silu. Rows 34 of head 0 and 33 of head 2 in the
       second context do the same for silu(z) in the gate. The run fails
       with "pass 0 beat 14 head 1 row 31: expected b8d0 seen b8cf".
   * - ``ssm_top`` 30 (all), register recovery
     - ``ssm_fp_mul_narrow_compact.sv:106``, in the gate's multiply of z
       by its logistic: the guard bit is stuck at 0, so silu(z) is cut to
       FP32 instead of rounded to nearest.
     - Killed by the ``numerics`` run. Rows 32 and 33 of head 0 and row
       32 of heads 1 and 2 in the second context have an x of 8 or more
       from the bias alone and a z chosen so that D·x·silu(z) lies within
       one unit of silu(z) of a BF16 rounding boundary. The run fails with
       "pass 1 beat 16 head 0 row 32: expected 4092 seen 4091". A
       one-unit error in silu(z) reaches the BF16 output only that close
       to a boundary. A search over about a million combinations of head,
       x and z found these four.
   * - ``ssm_top`` 97 (control), register recovery
     - ``ssm_front.sv:638``: the parameter macro's read grant no longer
       waits for a parameter write of the DMA when no group is in fetch or
       launch. A read of a step or D word granted in such a cycle would
       take the port's address, so the write would land in the read's
       word.
     - Equivalent in the engine. A packet's reads of its step, for the
       stream and for each head's decay, and of its D are all granted by
       the cycle after its convolution ends. D comes last, once the gate
       has ended the previous pass, and the last x beat of the packet
       waits for that. The DMA writes the next packet's parameters only
       after the convolution has ended and the sequencer has written back
       or kept its history. A
       monitor on a copy of the RTL, over 62 runs of the top testbench's
       packet tests with L2 latencies from 2 to 300 cycles and stall seeds
       1 to 12, found no cycle with a read waiting beside a parameter
       write, and at least 75 cycles from the last read to the first
       parameter write.
   * - ``ssm_top`` 99 (control), register recovery
     - ``ssm_dma_rd.sv:242``: ``load_with_hist`` loses its reset. It was
       number 100 of the first top's draw.
     - Equivalent at every port. It is read only while ``load_active``
       is high, through the load pick and ``load_done``, and
       ``load_active`` rises only at a load start, which writes
       ``load_with_hist`` in the same cycle. A core reset still clears
       ``load_active``. The request slice's skid register takes the
       stream and offset of the pick in idle cycles too, but a real
       request replaces them before they can reach the port.
