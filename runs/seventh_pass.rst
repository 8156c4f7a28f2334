Seventh pass
===========

This pass follows the sixth pass (``sixth_pass.rst``). The specification's
limits changed (the top's planned size is its synthesis at RTL freeze,
63,000 cells, and each level has a die-area goal). The top's RTL was
changed after its freeze to bring its flip-flops toward the scan budget,
the ``ring_clk`` flip-flops now share a chain behind a lockup latch, the
L2 read response enables were restructured, and the partition's clock
tree balances its port flip-flops. Figures are setup slack at SS and hold
slack at FF unless a corner is named.

Top register recovery
---------------------

The inventory by unit (``make inventory``, in the specification's *Top
inventory*) showed where the top's 9,792 flip-flops sit. The plan of the
cut was written for four areas and reviewed before any RTL changed
(design review T1 to T7). The flat synthesis went from 9,792 to 9,081
flip-flops and from 67,582 to 65,552 cells in Yosys's count:

.. list-table::
   :header-rows: 1

   * - area
     - flip-flops saved
     - how
   * - pass register sets
     - 201
     - one set of step and D, the next pass's in the parameter macro
   * - DMA and sequencer
     - 194
     - shared job bases, one page-in beat count, an encoded command pipe
   * - arithmetic pipelines
     - 173
     - top-only compact adder and multiplier copies, logistic table one
       stage later, discretization product in two stages
   * - x/z buffer
     - 137
     - two staging entries instead of three

Three larger front-end cuts (a four-entry SiLU queue, no token stage, x
beats held in the port register) passed the token unit tests but raised
the workload's pass interval to 6,400 cycles: the next header missed the
sequencer's 64-cycle wait after a pass start (design review T8). They did
not land. The bench passes every run on the new RTL (``pass_cycles``
4,333), coverage is 98.8% of lines and 97.5% of branches, and the mutant
check catches 30 of 30 and 18 of 20 (control) after three new numerics
rows killed the new survivors (``doc/checks.rst``, *Surviving
mutants*). The scan target is still missed: 9,075 scan flip-flops
(8,868 on ``clk``) in eight chains of 1,134 and 1,135, against 8,000 and
1,000 (``top-scan`` in ``signoff/pending``).

The L2 read response tag no longer decodes into the enables of the wide
registers. Flip-flops set a cycle ahead name the register that the next
response goes to, so the port's valid is the only late term, while the
tag's generation still gates every control term. On the synthesized
netlist without wires the worst response path into a page-in stage went
from 55.9 ps to 176.9 ps of slack.

Partition clock tree (runs part-r8 to part-r10)
-----------------------------------------------

The cross-level clock report of run top-r11 failed by 37 ps. The
partition's own port flip-flops spread over 67 ps at SS in run part-r7,
more than the 53.3 ps limit alone. The 106 behind clock gates came about
35 ps after the free ones, because a gated branch is one gate deeper and
the tree builder balances the two coarsely.

Run part-r8 gave the early free port flip-flops leaf buffers of their own
after the tree was built (21 buffers). The routed port flip-flops spread
over 40.3 ps (322.4 to 362.7 ps at SS), but sign-off's port check, which
holds every register on a port path within 53.3 ps of the mean arrival of
all registers, failed:

::

   FAIL  clocks       13 of 15 items passed, 561 s
         fail port_skew/func/SS/clk: 0.055532 ns (at most 0.053333), bc_decay_q[10]$_DFF_P_/CLK at 0.3696, mean 0.314; 14 of 311 port registers over

The late registers were the gated ones. Run part-r9 swapped all 37 clock
gates to low Vt, which moved every gated register, and the mean with them
(port flip-flops 305.3 to 349.9 ps, sign-off's mean 299.6 ps):

::

   FAIL  clocks       13 of 15 items passed, 484 s
         fail port_skew/func/SS/clk: 0.055723 ns (at most 0.053333), pg_out_data[40]$_DFF_P_/CLK at 0.3553, mean 0.2996; 64 of 311 port registers over

Run part-r10 swaps only the five gates whose branches hold port
flip-flops, and buffers only the free port flip-flops more than 30 ps
ahead of the gated ones.
Its routed port flip-flops spread over 39.7 ps (294.9 to 334.6 ps at SS,
against 289.5 to 356.8 ps in run part-r7), and its whole sign-off with
``--record`` passed (16 minutes at 4 jobs):

::

   PASS  clocks       15 of 15 items passed, 838 s
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed, 943 s
   PASS  mutants      2 of 2 items passed, 1038 s
   SIGNOFF PASS ssm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   port_skew/func/SS/clk: 0.046321 ns (at most 0.053333), bc_decay_q[13]$_DFF_P_/CLK at 0.3432, mean 0.2968; 0 of 311 port registers over

.. list-table::
   :header-rows: 1

   * - run
     - change
     - port flip-flops at SS (ps)
     - setup at SS
     - hold at FF
     - sign-off
   * - part-r7
     - none
     - 289.5 to 356.8
     - +18.2
     - +4.8
     - PASS
   * - part-r8
     - free port flip-flops delayed (22 ps threshold)
     - 322.4 to 362.7
     - +14.0
     - +7.4
     - FAIL, port skew 55.5 ps
   * - part-r9
     - every clock gate low Vt, 30 ps threshold
     - 305.3 to 349.9
     - +6.8
     - +6.6
     - FAIL, port skew 55.7 ps
   * - part-r10
     - port clock gates low Vt, 30 ps threshold
     - 294.9 to 334.6
     - +24.6
     - +6.1
     - PASS, port skew 46.3 ps

Setup and hold in this table are sign-off's. The ECO now also holds
extracted slews 5% under the 320 ps limit: it found 11, 5 and 0 pins
within that margin in runs part-r8 to part-r10 and upsized their drivers,
and the final stage's low-Vt swap found nothing left in any of the three.
