Fourteenth pass
===============

This pass follows the thirteenth pass (``thirteenth_pass.rst``). It mends
one fault of the RTL (``CMD.flush`` postponed by later resident packets of
the held context), takes the clock structure of trial top-t3
(``trunk_trial.rst``) into the flow against the cross-level clock skew,
and lays the top out again (run top-r23) on the partition's layout of run
part-r16. Figures are setup slack at SS and hold slack at FF unless a
corner is named.

The fault and its test
----------------------

``CMD.flush`` waited for every pending resident packet of the held
context, whether its first beat came before the command or after it: in
``rtl/ssm_seq.sv`` the flush was due only without such a packet pending
(``!(packet_pending && packet_direct)``), and the packet got its round-0
``STEPX`` slots during the pass before. A stream of such packets postponed
the flush without end, ``STATUS.dirty`` stayed high, and the flush then
wrote the image after the last of them. The history path (``H_HOLD``)
also released the history to a pending packet ahead of the flush.

The mend (commit af94810): with a flush requested and no packet owed to it
(``flush_next``), a later packet gets no direct ``STEPX`` slots, the
sequencer does not start its pass, and ``H_HOLD`` keeps the history for
the flush. The packets whose first beat came before the command (counted
in ``flush_owed``) still run first.

The test is the bench's ``flush_stream`` sequence, run at the end of the
sign-off bench's ``resident`` run and alone with ``+test=flush_stream``,
on a new model case of eight resident packets for context 5 whose
expected L2 image is the one after the third pass. ``CMD.flush`` is
written during the third pass; the fourth packet is offered after the
register write's response and the rest follow back to back. The test
requires ``STATUS.dirty`` to fall before the last pass ends, the flush's
2,048 state and 72 history writes to be done by the end of the fourth
pass and to happen once, the L2 image to match the model, every result
beat, ``PASSES`` = 8 and ``STATUS`` at the end.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=flush_stream`` (bench built with assertions, ``LANES = 1``)
   * - before the mend (commit 83b75c0)
     - ``BENCH FAIL flush_stream at cycle 37593: flush_stream: STATUS.dirty
       stays high until the last pass has ended``
   * - after the mend (commit af94810)
     - ``BENCH PASS``: ``STATUS.dirty`` low at cycle 21,036, after three
       passes; 2,048 state and 72 history writes by the end of the fourth
       pass and no more; the image after the third pass in L2

On the mended RTL the other eleven runs of the sign-off bench pass too
(built with assertions), and ``make test-lanes``, which now runs
``flush_stream`` at two and three lanes, passes 18 of 18. The sign-off
command's lock, design, bench, coverage and mutants checks of the top
pass on commit af94810 with the same two surviving mutants as before.

The clock structure
-------------------

Commit 1f38a9a takes trial top-t3's structure into ``flow/clock_trunks.tcl``:
every partition trunk as long as the one to the farthest partition, with
the same buffers at the same spacing, and the register tree fed through a
band trunk of the same ``BUFx12_ASAP7_75t_L`` buffers, tapped where the
band comes nearest the latest partition's port flip-flops. The ECO's
trunk realignment no longer removes a net in place of the trial buffer.

Run top-r23 (clean top build folder, ``FLOW_THREADS=12``) tapped the band
trunk at 8 of 9 buffers. The tree came 35 ps later than the tap's
estimate, so each partition trunk got one 47.5 ps delay buffer in the
clock tree stage. After routing, the ECO's realignment found the
partitions 8.4 to 43.8 ps late at SS on the extracted wires, put two root
delay buffers in front of the band trunk (``BUFx4_ASAP7_75t_R``, then
``BUFx12f_ASAP7_75t_L``) and trunk delay buffers on ``u_part0``,
``u_part1`` and ``u_part3``, and left the four partitions 2.1 to 6.6 ps
early (``reports/top-r23_clock_realign.rpt``).

The L2 read response inputs
---------------------------

The port budgets count from a reference register near the clock tree's
mean (the lockup latch ``scan_lockup`` in runs top-r22 and top-r23), and
the timer gives no pessimism back between the reference's late clock
path and a capture flip-flop's early one. A longer clock therefore costs
an input path about a tenth of the added delay in on-chip variation, and
a flip-flop on an early leaf loses its distance from the reference: the
cause of trial top-t3's miss on the L2 read response inputs. At global
route of run top-r23 the reference's late arrival was 755.9 ps at SS
(702.5 ps in run top-r22), and ``l2_rd_rsp_tag[7]`` into
``u_dma_rd.rsp_ready_q`` was 1.3 ps short (+24.8 ps in run top-r22): the
capture leaf came 97.9 ps before the reference (93.9 ps), and the flow's
synthesis of the new netlist put ten cells behind the tag's compare where
run top-r22 had seven (382.7 ps of data path against 359.9 ps).

Commit 5d6a80e adds ``flow/useful_skew.tcl`` to the ECO, after the setup
repair and before the hold repair: a flip-flop whose worst setup path at
SS starts at an input port with less than 10 ps of slack gets
``BUFx2_ASAP7_75t_L`` delay buffers in front of its clock pin (one per
8 ps short, at most four), kept only where the input path gains and every
path that it launches keeps 20 ps. In run top-r23 it put one buffer in
front of ``u_dma_rd.rsp_ready_q``: input path +6.2 to +22.0 ps, launched
paths +240.1 to +222.9 ps (``reports/top-r23_useful_skew.rpt``). The
script was first tried on the global route of a copy of run top-r22's
build with the band trunk, taken through the clock tree and global route
only (SS setup +17.3 ps there, so the goal was raised to find
endpoints). Its first form crashed the timer, which kept stale clock tags
after a buffer went into the clock network; the stage now reads the
constraints again after each change.

Layout (run top-r23)
--------------------

The partition's netlist did not change (the flow's synthesis gives the
same file, 7e65bd1e..., as for run part-r16), so the top was built in a
clone of commit 1f38a9a (the mended RTL and the band trunk), updated to
5d6a80e while its detailed route ran, so that the ECO stage ran with the
useful skew, on a copy of run part-r16's build, with an empty top build folder and
``FLOW_THREADS=12``: synthesis from 03:30, clock tree by 03:53, global
route by 04:08, detailed route by 05:01, ECO by 06:05 and the final
database at 06:14 on 2026-12-26. The sign-off command ran on both levels
with ``--record`` (the partition beside the top's flow, ``-j 3``; the top
after it, ``-j 13``), then the own checks of ``scripts/signoff.sh``
(``OWN_ONLY=1``).

.. list-table::
   :header-rows: 1

   * - stage of run top-r23
     - setup at SS
     - hold at FF
   * - clock tree, after repair
     - +5.5 ps
     - +8.5 ps
   * - global route, after repair (no overflow)
     - -1.3 ps
     - -4.4 ps
   * - detailed route, flow's extraction
     - +8.3 ps
     - -7.2 ps
   * - ECO: trunks realigned, one useful-skew buffer, hold repaired,
       rerouted (0 violations); final stage, no low-Vt swap
     - +9.5 ps
     - +5.6 ps

Both levels pass the sign-off command:

::

   SIGNOFF PASS ssm_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ssm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Sign-off figures of run top-r23: setup +9.8 ps at SS (``l2_rd_rsp_tag[4]``
into ``u_dma_rd.take_state_q[1]``), hold +5.6 ps at FF, port skew 21.9 ps
(35.5 ps in run top-r22), IR drop 1.67% (VDD) and 1.83% (VSS), 60,047
cells (65,010 synthesized), cell area 9,074.4 um2, coverage 98.9% of lines
and 97.5% of branches, mutants 30 of 30 and 18 of 20 in control logic
(the same two survivors). The partition's figures are those of run
part-r16. The clone lies outside the project's working folder, so the
command found no lock to compare there.

Own checks
----------

The own checks of ``scripts/signoff.sh`` ran on the clone after the
sign-off runs (``OWN_ONLY=1``): 16 of 22 steps pass, the two sign-off
runs among them.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization, scan and shift simulation of the partition; top
       utilization and shift simulation; SLVT share (0%); broadcast
       stages; unknown outputs; IR sum (2.37%); flat timing at SS in
       ``func``, ``shift`` and ``mbist``
     - PASS
   * - scan, top
     - FAIL: 9,080 scan flip-flops (8,873 on ``clk``, 207 on
       ``ring_clk``) against 8,000, in chains of 1,135
   * - flat timing at FF in ``func``, ``shift`` and ``mbist``
     - FAIL: hold -13.8 ps in ``func`` (TNS -538.8 ps), -1.8 ps in
       ``shift`` and -13.8 ps in ``mbist``, on L2 port inputs into
       ``u_dma_rd``'s stage registers and ``u_dma_wr``'s address; across the partition pins hold is +2.6 ps into
       the partitions and +21.7 ps out of them in ``func``
   * - clock report across levels, ``func`` and ``mbist``
     - FAIL at SS: 56.3 ps between single flip-flops against 53.3 ps
       (group means 19.9 ps apart); PASS at FF: 48.8 ps (group means
       14.4 ps apart)

The flat timing counts the port budgets from the register nearest the
mean of all 31,001 registers of both levels, here a flip-flop inside
``u_part1`` (the top's sign-off counts them from the top's own registers,
through the lockup latch). With the band trunk the top's registers are
clocked 28 ps after the partitions' at FF (436.1 against 408.5 ps
mean; 689.6 against 662.2 ps at SS), where run top-r22 had them within
6 ps of each other, so an input's hold path into a top flip-flop is
timed from a reference about 30 ps earlier in the flat run than at the
top's sign-off, which passes with +5.6 ps. It is listed in
``signoff/pending`` (``flat-hold``).

Cross-level clock skew
----------------------

``scripts/clock_report.tcl`` on both final databases with the sign-off
command's extraction, in ``func`` (``mbist`` gives the same;
``reports/top-r23_clock_skew_func_SS.rpt`` and ``_FF.rpt``):

.. list-table::
   :header-rows: 1

   * - figure
     - top-r22, SS / FF
     - top-r23, SS / FF
   * - skew between single flip-flops across the partition pins (limit
       53.3 ps)
     - 60.3 / 72.1 ps
     - 56.3 / 48.8 ps
   * - group means
     - 10.8 / 42.2 ps
     - 19.9 / 14.4 ps
   * - band flip-flops at SS (least, greatest)
     - 615.5, 675.8 ps
     - 670.5, 711.7 ps

FF now meets the limit and SS misses it by 3.0 ps. The miss is
``u_part1``: its port flip-flops come 17 ps after the band's mean at SS
and 14 ps before it at FF (mean 710.6 and 423.6 ps; the other three
690.7 to 697.2 ps and 429.0 to 433.5 ps; the band 693.6 and 438.0 ps). The ECO's realignment put a
``BUFx2_ASAP7_75t_R`` delay buffer in front of its pin, judged at SS on
the wires before the ECO's reroute and on the partition view's mean
insertion (one figure for all four partitions). The weak regular-Vt
buffer slows ``u_part1``'s own tree: its flip-flops come 283.9 ps after
its pin at SS, against 271.9 to 277.5 ps for the others, and the
flow's own measure in the final stage, which uses the view's figure, put
``u_part1`` within 1.3 ps of the band. The same clock report on the
same extraction with that one buffer swapped for its low-Vt twin
(``BUFx2_ASAP7_75t_L``, the same footprint; a netlist copy, not a
layout) gives 47.6 ps at SS and 53.0 ps at FF. A rule that makes that
swap in the flow would need the cross-level measure inside the flow's
final stage; a first form that judged the partitions with the view's
figure found nothing to swap, and is not in the flow. The item stays in
``signoff/pending``.

What is open
------------

- The cross-level skew at SS (56.3 ps against 53.3 ps) and the flat hold
  at FF on L2 port inputs, both above, in
  ``signoff/pending``.
- The top's scan chains (9,080 flip-flops), as before.
- The useful skew answers a timing miss that comes from the flow's
  synthesis: the tag compare's cone changed shape (seven to ten cells)
  with a change to the netlist elsewhere.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 5d6a80e with an empty HOME: 9
passed, 0 failed, in 27 minutes 42 seconds at nice 10 beside the top's
ECO on 12 threads (the top's testbench 765 s).
