Fifth pass
==========

This pass follows the fourth pass (``fourth_pass.rst``). The top drops the
registers that its function does not need, keeps every remaining register
as a flip-flop of its own, and is laid out again with the scan ports of
each partition on the edge nearer to it and denser M7 straps (run top-r9).
The partition is unchanged (run part-r7). Figures are setup slack at SS
and hold slack at FF unless a corner is named.

Top flip-flops
--------------

Design review R13 limits the top to 7,000 flip-flops on ``clk`` at the
first synthesis. Run top-r8 had 11,005. Ten RTL changes took out
registers that held copies of values already held elsewhere:

.. list-table::
   :header-rows: 1

   * - change
     - flip-flops on ``clk``
   * - before (run top-r8's RTL)
     - 11,005
   * - the gate reads y from the result band stage
     - 10,881
   * - a picked L2 write waits in the copy register, not a skid register
     - 10,596
   * - read responses go straight into the page-in stages and the load
       register
     - 10,337
   * - one write-data register for both history macros
     - 10,078
   * - a loaded history or parameter beat waits in that register
     - 9,823
   * - each B and C channel is written into its slice of the register
       file word
     - 9,728
   * - the convolution bias is selected when its product reaches the
       adder
     - 9,681
   * - the gate's output register heads its beat queue
     - 9,548
   * - results and BIST status of partitions 1 and 2 come straight from
       their output registers
     - 9,479

Every change passed the top's testbench, coverage and mutants. The pass
interval of the workload run went from 4,312 to 4,329 cycles (limit
4,608), mostly because a picked L2 write now waits in the copy register
until the port register is free. The registers that remain are listed in the design review (R13).
Meeting 7,000 would need a change of the page-out buffering, whose six
link credits the frozen partition fixes, or of the macros' registers,
which the plan requires, so the top stays over its budget.

L2 read response path
---------------------

With no response register at the port, the response ready and the kind of
the next response were computed after the tag compare of the arriving
response. The clock-tree stage of the first trial of this RTL started its
repair at -128.4 ps on ``u_dma_rd.rsp_ready_q``:

::

   l2_rd_rsp_tag[7] (in)            530.0 + 2.7
   tag compare, fresh, kind pointer +1, 64-entry kind lookup,
   stage take-next, ready select    17 cells
   u_dma_rd.rsp_ready_q/D          1015.7   (required 998.3 at placement)

The read side now looks up the next kind both with and without a fresh
response, and computes the ready both ways, so that the fresh flag selects
between two values at the flip-flop. A page-in stage predicts its take
without its own load, because the read side only asks the stage that is
not loaded in that cycle. Run top-r9 met setup after the tree (+4.4 ps at
SS, against -7.6 ps for run top-r8).

Register pairing in the rtl check
---------------------------------

Run top-r8's rtl check found 1,778 of 11,296 registers whose next states it
could not prove, and 147 RTL and 42 netlist registers without a partner,
while equiv and the gate-level runs passed. The fan-in cones of the
failing points showed no functional difference. They came from what
synthesis did to flip-flops:

- Equal registers were merged: ``c_pending`` with ``read_pipe[0]`` in the
  B/C buffer, ``stream_set`` with ``set_pipe[0]`` in the discretization
  unit, the two band stages of each broadcast side, ``hist_base`` with
  ``load_base``, and the low address bits of the two history macros.
- A register read as a memory index (``credits`` of a page-in stage,
  ``read_slot`` of the sequencer's header) was moved into a memory read
  port, which left an unnamed clone of its address flip-flop.
- The purge ahead of the renaming named flip-flops after another alias of
  their output (``held`` became ``data_in`` of a band stage).
- State machines were recoded one-hot.
- Bit 3 of the ring node's response type, which every response sets, was
  mapped to a constant. The RTL now holds only the two low bits.

The top's synthesis now keeps every register as a flip-flop of its own
(Yosys ``keep`` on the flip-flops until they are mapped, ``-nofsm``,
``-nordff``) and renames before it purges. This costs 102 flip-flops
(9,792 against 9,690) and no cells (Yosys counts 67,582 against 67,799),
and keeps the band's per-side flip-flops apart, as the RTL intends. The
partition's synthesis is unchanged, since its rtl check passes.

Scan ports and M7 straps
------------------------

Each partition's scan ports now sit on the edge nearer to it (bits 0 to
15 west, 16 to 31 east). Run top-r8's ``scan_out[3]`` crossed 700 um to
the east edge and missed the 100 ps output budget of ``func`` and
``mbist`` by 13.8 ps. The floorplan check (``scripts/check_floorplan.tcl``)
was changed to expect these edges, and on run top-r8's placement it
fails with the 32 moved pins:

::

   scan_out[3] is on the right edge, not left
   FAIL 1034 signal pins on their edges (32 misplaced)

Sign-off's IR check takes each partition's power at its supply pins,
where the M6 straps meet the top's M7. At a 10.8 um M7 pitch the M6 run
from a pin to the nearest M7 strap was up to 5.4 um. At partition 0 it was
5.2 um, which carried 1.2 mA and dropped about 8 mV of the 17 mV of run
top-r8 (an M6 strap of 0.288 um has 1.3 ohm/um at 0.38 ohm a square).
The M7 straps are now 5.4 um apart. M7 carried 0.9% of the top's signal
wire in run top-r8.

Mutant 30
---------

The mutant check on the new RTL drew ``ssm_top`` mutant 30, the zero flag
of the step·x multiplier stuck at 0, and no run caught it: every case had
a nonzero step, or an x below 2, so the wrong product stayed under
2\ :sup:`-125` and vanished in every sum. The ``numerics`` case now gives
head 3 a step of +0 in its first pass, with x near the BF16 maximum in
rows 40 to 47, and the mutant changes 38 beats of the final state there.
The answer is in *Own checks*, section "Surviving mutants".

Top layout (run top-r9)
-----------------------

The top went through the flow again from synthesis against the
partition's routed views of run part-r7, on 10 threads up to global
routing and 14 for detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - overflow
     - DRC
   * - placement
     - +20.8
     - not run
     - not run
     - not run
     - not run
   * - clock tree, after repair
     - +4.4
     - +12.9
     - +8.8
     - not run
     - not run
   * - global route, before repair
     - -30.1
     - +9.3
     - -7.5
     - 0
     - not run
   * - global route, after repair
     - +8.1
     - +15.3
     - +10.0
     - 0
     - not run
   * - detailed route, extracted
     - -10.4
     - +25.1
     - +4.3
     - 0
     - 2
   * - ECO, extracted
     - +0.4
     - +25.4
     - +5.0
     - 0
     - 2

Detailed routing took 45 minutes (22,582 violations after the first pass,
3,754 after the second, then 2 from the 32nd pass to the 64th). The
extracted layout missed setup by 10.4 ps on the gate's head select into
``y_pipe``, a net that a BUFx2 drove through 128 ps, and two pins broke the
slew limit (394.1 ps and 325.8 ps against 320). The top's ECO stage
(``FLOW_ECO_ssm_top = 1``, now the default) upsized the slow drivers,
repaired setup and hold on the extracted parasitics, changed 12 cells and
routed the top again in 64 minutes on 10 threads. It met setup, hold and
slew.

Both routes left the same two shorts on M6:

::

   violation type: Short
       srcs: obstruction: ... net:g_link\[3\].u_link.g_stage.u_pg_in.data_out\[57\]
       bbox = (469.1520, 40.1920) - (469.2910, 40.2240) on Layer M6

The two nets run from the token path's band flip-flops along M6 above the
band and drop on M7 to the band under partition 2. The router puts the M7
drop 0.1 um inside the partition's west edge (x = 469.152 um), where the
partition's M1 to M6 obstruction starts, and its M6 landing then overlaps
the obstruction. The partition's own layout has no M6 shape within 0.6 um
of that place. A scripted reroute of the two nets behind a 1 um block on
M6 and M7 was tried on the ECO's database: the router passed over the
whole top again, had 134 violations after its first pass and 133 a third
of the way through the second, and was stopped after 25 minutes. A
keep-out on M6 a little beyond each partition's side edges, set in the
power grid stage, would avoid the overlap, but it needs the top to be laid
out again and was not tried.

Own checks (runs part-r7 and top-r9)
------------------------------------

Flat timing across both levels (``scripts/flat_timing.tcl``, both final
netlists with sign-off's SPEF of each level, every mode at SS and FF)
meets setup everywhere (+9.6 ps in ``func`` at SS, +118.0 ps into the
partitions) and misses hold by 0.1 ps at FF in ``func`` and ``mbist`` on
one path:

::

   scan_in[5] (in)                          343.2
   cts_port_buffer_305/Y (BUFx2)            356.3
   u_part0/hold3689/Y (HB4xp67)             398.8
   u_part0/cts_port_buffer_199/Y (BUFx2)    418.4
   u_part0/tag[306]$_DFF_P_/SI              427.5   required 427.6
   FAIL hold slack -0.1 ps in func mode at FF

Sign-off, which times the partition through its Liberty view, meets it,
and ``shift`` mode meets it by 1.5 ps. ``func`` and ``mbist`` hold
``scan_en`` at 0, so the flip-flop does not take ``SI`` in those modes,
but the check times the pin as the constraints give it. A hold buffer on
``scan_in[5]`` at the top would mend it, and was not added.

The clock report across both levels (``scripts/clock_report.tcl``) gives,
at SS in ``func``:

::

   clk       port       u_part0        300    583.7    622.5    649.5
   clk       port       u_part1        300    571.8    611.2    637.6
   clk       port       u_part2        300    593.3    632.6    659.1
   clk       port       u_part3        300    591.5    630.8    657.2
   clk       band       -              571    606.1    653.3    669.8
   FAIL clk skew band to ports 98.0 ps, limit 53.3 ps (func SS)
   PASS clk group means band to ports 42.2 ps, limit 53.3 ps (func SS)

At FF the skew is 58.6 ps (FAIL) and the means are 24.7 ps apart (PASS).
Run top-r8 had 109.7 ps and 44.4 ps at SS.

Other own checks: SLVT 0% at both levels (PASS), broadcast 2 cycles after
issue in every partition (PASS), floorplan and channels (PASS), unknown
outputs after reset (PASS), scan shift simulation of the top with its
partitions (PASS), top scan check FAIL (9,579 flip-flops on ``clk`` in
seven chains of 1,368 and 1,369, design review R13). The IR sum of both
levels (``scripts/ir_sum.py``) is 2.25% against 3% (PASS), with the top at
1.86% (VSS, at the B/C buffer's macro) and 1.72% (VDD, at partition 2).

Partition sign-off with the new top RTL
---------------------------------------

The partition is tested where it stands, by the top's testbench, so its
sign-off reads the top's RTL too. The first whole run of the top failed
the levels check for that reason:

::

   FAIL  levels       0 of 1 items passed
         fail ssm_part: build/signoff/ssm_part/report.json says PASS, but
              changed since: rtl/ssm_bist_collar_2p.sv, ... and 10 more

The partition's whole sign-off was run again on run part-r7's layout with
``--record``: ``SIGNOFF PASS``, 27 passed, with the same figures as
before (setup +18.2 ps at SS, hold +4.8 ps at FF, clock slew 39.7 ps, IR
0.39%, mutants 28 of 30 and 16 of 20). The first top run also failed the
crossings check, because its entries still named the old aliases of the
ring's registers (``u_ring.cross_req`` and the like). They now name the
registers themselves, which the top's synthesis keeps.

Top sign-off (run top-r9)
-------------------------

The whole run with ``--record``, after the partition's, took 65 minutes
on 10 jobs beside other runs:

::

   OPEN  size         1 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  crossings    7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           2 of 2 items passed
   OPEN  routing      5 of 6 items passed
         fail rules/Short/M6: 2 in routing/violations.txt: g_link[3].u_link.g_stage.u_pg_in.data_out[39]
              and obstruction: ... at 469.189 40.336 um, ...
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN ssm_top (not signed off): 27 passed; open: size, routing

The routing check finds the two shorts that the router left (``Top
layout`` above). DRC and LVS pass. The partition's layout has no M6 wire
within 0.6 um of those places. Every other check passes, and the pending list
holds the size limit, these shorts and the own checks' misses.

Left open
---------

- The two M6 shorts against partition 2's obstruction (routing check).
- The top's size (62,664 cells against 48,000) and flip-flop budget
  (9,583 on ``clk`` at the first synthesis against 7,000, design review
  R13). The top's RTL is frozen over both.
- Flat hold of -0.1 ps at FF from ``scan_in[5]`` into partition 0, in
  ``func`` and ``mbist``.
- The skew between single flip-flops across the partitions' pins (98.0 ps
  at SS against 53.3), which the spread of each side's own tree sets once
  the means are aligned.
- The top's setup margin at sign-off is 0.4 ps.
