Sixteenth pass
==============

This pass follows the fifteenth pass (``fifteenth_pass.rst``). It mends
the flat hold at FF on the L2 read response inputs that runs top-r23 and
top-r24 missed (-10.7 ps in ``func`` and ``mbist`` in run top-r24), by
holding the top's input ports' hold to the clock reference of both
levels in the ECO and the final stage (commit 9323c27). Both levels were
built again from an empty build folder on a new build machine (runs
part-r17 and top-r25). The RTL is that of runs part-r16 and top-r24.
Figures are setup slack at SS and hold slack at FF unless a corner is
named.

The cause
---------

The project's constraints count each level's port budgets from the
register nearest the mean clock arrival of that level's registers
(sign-off's mean arrival). The flat timing of both levels counts the
top's port budgets from the register nearest the mean of all registers
on ``clk`` of both levels, where the partitions hold 22,124 of 31,002
(this run's count). Inside the partition, its port flip-flops come
36.0 ps (SS) and 20.3 ps (FF) after the mean of all its registers for an
ideal edge at its clock pin (``final/ssm_part_SS.registers`` and
``.slew`` of run part-r17). The band trunk lines the band, and with it
the top's tree, up with the partitions' port flip-flops, so the top's
registers come after the mean of both levels, and an input's hold path
into a top flip-flop has that much less slack across both levels than at
the top's own sign-off. Run top-r22, before the band trunk, had the top's
registers and the partitions' within 6 ps of each other.

The mend
--------

``flow/clock_slew.tcl`` also writes the mean arrival at all the
partition's registers on ``clk`` against the slew at its clock pin, with
their count (``final/ssm_part_CORNER.registers``). New
``flow/port_reference.tcl`` models the mean of both levels at SS and FF
from the top's registers (sign-off's mean arrival on the top) and, for
each partition, the arrival and slew at its clock pin with that table,
and lowers the minimum input delay of every input port on ``clk`` by the
FF difference plus a 3 ps guard. The ECO applies it before its repairs,
again after the trunk realignment and after each useful-skew retime, so
that its hold repair (6 ps margin) holds every input path to both
references; the final stage applies it before its trunk trim and its
swaps, and again after the trim. Setup keeps the top's own budgets.
Outputs lose setup across both levels by the same difference; the
stage's report gives their worst slack against it.

On this build's global route the model put the top's registers 36.9 ps
(FF) and 40.8 ps (SS) after the mean of both levels.

Layout (runs part-r17 and top-r25)
----------------------------------

The machine was new, with no build folder, and both levels were built
with ``make`` and ``FLOW_THREADS=12`` from an empty build folder in the
working folder: commit e10120a with the flow change that commit 9323c27
then committed unchanged (the flow's files were written before the
partition's ECO started and not changed after; the commit came before
the top's ECO). The partition ran from 13:43 to 14:25 on 2026-12-26
(its slew and register tables included), the top from 14:23: clock tree
by 14:42, global route by 14:56, detailed route by 15:38, and the ECO
from 15:39.

The partition's synthesis gave the same netlist as for run part-r16
(md5 7e65bd1e...), and its slew table the same figures. The sign-off
command with ``--record`` (``-j 3``, beside the top's flow, 1,331 s)
gave SIGNOFF PASS with 28 passed and wrote the same 15 figures to
``runs/signoff.csv`` as run part-r16 (the file did not change): run
part-r17 repeats run part-r16 figure for figure.

The top's routed database repeats run top-r23's: setup +8.3 ps at SS and
hold -7.2 ps at FF on the flow's extraction, as in run top-r24's ECO, and
the ECO's realignment made the same six changes after the same 431
trials, to the same offsets. The model of both levels' reference
(``reports/top-r25_port_reference.rpt``):

.. list-table::
   :header-rows: 1

   * - point in the ECO
     - top's mean, SS / FF
     - both levels' mean, SS / FF
     - top after both, SS / FF
     - input hold shift
   * - routed
     - 636.3 / 407.4 ps
     - 644.1 / 402.8 ps
     - -7.9 / +4.6 ps
     - 7.6 ps
   * - trunks realigned
     - 667.0 / 423.3 ps
     - 644.4 / 404.8 ps
     - +22.6 / +18.5 ps
     - 21.5 ps

The realignment brings the partitions' port flip-flops from 21 to 55 ps
after the band at SS to within 6 ps of it, and the partitions' other
registers with them, so the top's registers come 18.5 ps after the mean
of both levels at FF; run top-r24's record gives 25 ps between the top's and the
partitions' means at FF, which with the partitions' share of the
registers (71%) is 17.8 ps. The worst output setup slack at SS is
+161.6 ps against the top's reference and +139.0 ps against both levels'.

With the shift of 21.5 ps, 340 endpoints missed the hold repair's 6 ps
margin at FF (worst -30.7 ps, TNS -696.6 ps, on
``u_dma_rd.g_stage[1].u_stage.held[158]``); the repair inserted 169 hold
buffers and left the worst at +6.1 ps on the placement estimate, with
setup +17.9 ps at SS after the useful skew (one buffer, as in run
top-r24). The ECO then changed 265 cells and routed the top again from
16:30.

The reroute did not end in this session. The router's count after each
pass: 24,919 after the first, 407 after pass 12, 193 after 16, 1,145
after 17, 209 after 25, 59 after 29 to 31, 29 after 32 to 34, 13 after
37 and 38, and one M3 short after passes 39 to 42 (the first passes took
about 2.5 minutes, the later ones up to 7; run top-r24's reroute ended
with none in about 35 minutes). The run was stopped at 19:11 in pass 43,
2 hours 41 minutes into the reroute, so that the session could land; there
is no final database of run top-r25, no sign-off run, no flat timing and
no clock report on it, and the delivered layout stays run top-r24's. The
build folder keeps the routed database, from which the ECO can start
again.

What is open
------------

- The flat hold at FF on the L2 read response inputs stays in
  ``signoff/pending`` (``flat-hold``) until a layout built with the
  mend passes the flat timing. Run top-r25's ECO must be run again from
  its routed database (about 3 hours with this reroute); where its
  reroute's last violations lie (near the 169 new hold buffers or
  elsewhere) was not examined, since the router writes its violation
  report only at its end.
- The model of both levels' reference was compared with the flat
  timing's own reference only through run top-r24's record (17.8 ps
  against 18.5 ps); the flat timing on run top-r25 is the test.
- The top's scan chains (9,080 flip-flops), as before.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 9323c27 with an empty HOME, at
nice 19 beside the top's ECO on 12 threads: 9 passed, 0 failed, in under
31 minutes (the top's testbench 520 s, the partition's 276 s). The later
commits change documents and run records only.
