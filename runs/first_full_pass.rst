First full pass
===============

This pass takes the current RTL (L2 register slices in, ``LANES = 1``)
through scan stitching, the clock tree, routing and GDS, and runs the
sign-off command on what it reaches. The partition reached GDS and a whole
sign-off run. The top reached its clock tree, whose repair was stopped.
Figures are setup slack at SS and hold slack at FF unless a corner is
named.

Partition (run part-r1)
-----------------------

The partition was synthesized to 26,882 cells (5,531 flip-flops), placed
at +89.7 ps (run part-l3), and stitched into eight chains of 691 and 692
flip-flops on ``clk``. The stages then gave:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - overflow
     - DRC
   * - clock tree, before repair
     - -135.0
     - -64.6
     - -44.3
     - not run
     - not run
   * - clock tree, after repair
     - 0.0
     - -16.6
     - -5.8
     - not run
     - not run
   * - global route, after repair
     - -10.2
     - -45.1
     - -24.9
     - 0
     - not run
   * - detailed route, extracted
     - -9.5
     - -38.5
     - -22.5
     - 0
     - 0

Detailed routing took 1 h 48 min on 5 threads while two other routing
jobs shared the machine, and converged from 6,668 violations after the
first iteration to none. This run placed decap and filler cells before
routing. ``flow/detail_route.tcl`` now places only filler cells, after
routing, because decap M1 can crowd the wires next to it; a trial of each
order on an earlier netlist of the partition gave about 7,550 violations
after the first iteration either way, so the change is not measured to
help yet. The final database holds 30,867 placed
instances. The GDS was streamed with the kit's cell layouts; the state
macros stay empty, since the kit has no layout for them.

The stage scripts kept changing after this run started (the clock
tree's settings, the fill order and the scan enable's buffering), so a
rebuild with ``make`` from the committed scripts gives a different layout
from run part-r1.

Sign-off
~~~~~~~~

``signoff run signoff/ssm_part.toml`` on this layout, every mode, ended
in 25 minutes with ``SIGNOFF FAIL ssm_part (not signed off): 22 passed;
failed: gatesim, rtl, structure, slack, electrical, record``:

::

   PASS  lock, placement, grid, size, design, lvs, macros, equiv,
         crossings, routing, parasitics, corners, power, ir, exceptions,
         clocks, constrained, sdc, coverage, bench, drc, mutants
   FAIL  structure    fail unread_input: bc_arg[4], bc_arg[5], bc_arg[6], bc_arg[7]
   FAIL  slack        fail setup/func/SS: -0.010112 ns, bc_b[14] to bc_b_q[14]$_DFF_P_/D;
                        8 of 11646 endpoints miss
                      fail hold/func/FF: -0.021973 ns, scan_in[7] to tag[207]$_DFF_P_/SI;
                        7 of 11646 endpoints miss
   FAIL  electrical   fail slew/func/SS: 5542 pins over; worst
                        u_pagein.u_buffer.entry[37]$_DFF_P_/SE 198.6 ns (at most 0.32)
                      fail port_buffers: scan_in[7]
   FAIL  gatesim      every run fails from an all-ones start (12 of 24 items)
   FAIL  rtl          fail registers: 1220 of 5807 registers' next states differ from the RTL
                      fail macros: 384 of 556 macro inputs differ from the RTL
   ERROR record       runs/signoff.csv has no row for ssm_part

The static drop was 0.39% on VDD and 0.43% on VSS (limit 1.0%), with the
command's default supply sources over the partition's top straps; the
specification's bump sources belong to the top's run.

The causes, and what has changed since:

- Every mode holds ``scan_en`` constant, and the resizer leaves a
  constant net alone, so the scan enable reached its 5,531 loads on one
  unbuffered net. Freed behind a false path in a rerun of the partition's
  placement, it got 416 buffers with slack unchanged at +89.7 ps. The
  scan stitching then stopped, because it requires every scan enable pin
  on the ``scan_en`` net itself, so placement keeps the net whole and the
  clock-tree and global-route sessions free it. That order has not been
  run yet.
- Hold misses are all on ``scan_in`` inputs that go straight to a chain's
  first scan input, with the input's minimum delay counted from a
  register on a shorter branch of the tree. ``scan_in[7]`` has no buffer
  at all, which also fails ``port_buffers``.
- The setup misses are 8 broadcast inputs into their port registers, at
  most 10.1 ps over the quarter period that the partition's budget
  allows.
- The partition reads only bits 3:0 of the broadcast argument at one
  lane. They are now listed under ``[[allow]]`` with that reason.
- Gate-level simulation failed every all-ones start on the top's
  broadcast assertion, whose ``$past`` reached back into the reset, and
  the fault run on the netlist, whose flattened instance names the fault
  hook did not find. Both are changed; a rerun of ``--only gatesim``
  armed the fault and passed the assertion, and then found that from an
  all-ones start ``ring_out_valid`` is high in ring cycle 2 while the ring
  is in reset. Random starts pass every run.
- The ``rtl`` check could not match 1,219 registers: synthesis merged the
  four memories' equal write data and select registers into one copy. It
  also reported ``u_state_mem.select[0]`` as differing, which is not
  explained yet. Equivalence between the synthesized netlist and the
  layout passes.

Top (run top-c1)
----------------

The top placed at -12.0 ps (run top-l3) and was stitched into seven
chains of 1,572 and 1,573 flip-flops on ``clk`` and one of 211 on
``ring_clk``. The scan check fails there: 11,008 flip-flops on ``clk``
against the budget of 7,000.

A first clock tree was built from the partition's placed views. Their
clock pin carried the unbuffered clock net's delay as insertion (4,011 ps
of ``max_clock_tree_path`` on 765 fF), so the builder balanced the top's
tree against it with 231 delay buffers and repair stopped at -5,398 ps.
The top's tree is now built against the routed views, and the builder
inserted 4 delay buffers. Its first timing after the tree:

::

   tree built SS setup -389.9 ps, hold -96.5 ps
   tree built FF setup -232.8 ps, hold -67.5 ps

Timing repair then worked on 1,123 endpoints, nearly all of them scan
ports, and was stopped after 3,200 moves at -349.2 ps (TNS -10,011 ps),
with no database saved:

::

      0* | ... | -386.065 | -14986.7 | ... | 1123 | scan_out[2]
   3200* | ... | -349.188 | -10011.2 | ... | 1123 | u_part3/scan_in[4]

The top times its scan ports with the state ports' 530 ps budget in
every mode, and a partition chain's last flip-flop is about 400 ps of
tree and 600 um of wire away from the short edge. How scan ports count in
``func`` and ``mbist`` (a budget that the floorplan can meet, or an
exception with its reason) is not decided yet. The
same check found the ring chain's scan ports timed on ``clk``; they are
now timed on ``ring_clk``.

Not reached in this pass: the top's routing, GDS and sign-off run, flat
timing, the IR sum (it needs both levels' IR), and the final utilization
and SLVT figures of the top.
