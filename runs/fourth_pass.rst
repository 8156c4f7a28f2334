Fourth pass
===========

This pass follows the third pass (``third_pass.rst``). The partition's
assertions wait for a reset, the partition is laid out again in its frozen
core (runs part-r5 to part-r7), and the top is routed against the routed
partition abstract with a clock structure balanced against the partitions'
port flip-flops (runs top-r5 to top-r7). Figures are setup slack at SS and
hold slack at FF unless a corner is named.

Partition assertions
--------------------

Run top-r4's gate-level runs from random and all-ones starts (36 of 51)
stopped in their first cycles on the lane's assertions, which the top
simulates in the partitions' RTL. They were evaluated while the lane's
synchronous reset had not yet arrived, on register contents that no reset
had set. Each partition module with reset-gated assertions (``ssm_lane``,
``ssm_part``, ``ssm_part_fifo``, ``ssm_part_pagein``) now keeps a flag
that the reset sets and that the assertions also require. The 36 runs were
repeated on run top-r4's netlist with the new RTL, and all passed.

A first version kept the flag out of synthesis with ``ifndef SYNTHESIS``
so that the signed-off netlist would stay as it was. The design check
rejects that (``rtl/tool_switches``, "one tool reads other code than
another, assertions aside"), so the flag is plain RTL. It has no load but
the assertions, and maps to no cell, but Yosys numbers the cells
differently once it exists, and ABC then maps the partition to 26,641
cells instead of 26,920. The partition was therefore laid out again.

Partition outline
-----------------

Run part-r5 took the new netlist through the flow, whose floorplan still
derived the outline from the synthesized area. The smaller area gave a
core 0.4 um narrower and 0.3 um lower (die 146.448 x 104.220 um against the
frozen 146.880 x 104.490 um), so the top's outline moved too. The floorplan
now builds the frozen core (144.288 x 102.330 um) and reports the derived
one beside it (143.856 x 102.060 um for run part-r6). Run part-r5 was not
signed off.

Memory clock leaves
-------------------

Run part-r6 (frozen core) passed every sign-off check but clock slew at TT:

::

   FAIL  clocks       12 of 15 items passed
         fail slew/func/TT: 77.58 ps (at most 60),
              u_state_mem.u_mem2.u_collar.read_pending$_SDFF_PN0_/CLK; 18 of 5531 pins over

The clock-tree stage had hung the state macro's clock pin on the nearest
leaf net, a BUFx8 that already drove 26 flip-flops. Each memory clock pin
now gets a leaf buffer of its own, of the leaf's size, at the pin, fed from
the net that feeds the nearest leaf. Run top-r5's clock slew miss at TT
(71.9 ps on the B/C buffer's ``mem_wen`` register) had the same cause. The
tree's leaf clusters were also held to 20 um across (run top-r4's miss, a
leaf of 15 flip-flops spread over 26 um), which did not prevent this one.

Partition runs
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - part-r5
     - part-r6
     - part-r7
   * - clock tree, after repair (setup / hold FF)
     - +21.7 / +9.1
     - +14.5 / +8.0
     - +14.6 / +7.7
   * - global route, after repair
     - +5.8 / +10.0
     - +21.3 / +10.0
     - +7.3 / +10.0
   * - detailed route, extracted
     - +34.2 / +2.5
     - not recorded
     - +18.2 / +4.8
   * - ECO, extracted
     - +25.7 / +6.5
     - +21.2 / +7.4
     - nothing to repair
   * - sign-off
     - not run (outline)
     - FAIL, clock slew at TT
     - see below

Run part-r7's ECO stage found nothing to repair, and wrote the database of
its own session, from which extraction had dropped the router's patches.
Its first sign-off run failed routing, DRC and LVS on them:

::

   FAIL  routing      5 of 18 items passed
         fail rules/Min_Area/M2: 8012 in .../routing/violations.txt
   FAIL  drc          2 of 8 items passed
         fail rule/V1.M2.EN.2: 8931 of 'enclosure of V1 by M2 on one side : 5nm'
   FAIL  lvs          6 of 7 items passed
         fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS

The stage now copies the routed database when nothing needs repair. The
rebuilt part-r7 (make redid it from the clock tree, since a shared clock
script had changed) came out with the same Liberty views and the same
``.clock`` file, and a LEF that differs only in the patches' obstruction
shapes. Run top-r7, which had been placed against the LEF without the
patches, was stopped after global route and the top was built again as
run top-r8.

Top clock structure
-------------------

Run top-r4's tree took each partition's clock pin as one sink. Partitions
1 and 2 were reached at 264 ps and 0 and 3 at 340 and 356 ps, while the
band's flip-flops sat at 630 ps, so the far partitions' port flip-flops
came 84 ps after the band. The partition's routed views now give the mean
clock arrival at its 300 port flip-flops behind its clock pin
(``final/ssm_part_SS.clock``), and ``flow/clock_trunks.tcl`` drives each
partition pin by a buffer trunk of its own from the clock port. Without
the partitions the register tree reached the band at only 403.5 ps on the
placement estimate, less than the farthest trunk (364.2 ps) plus the port
flip-flops' 339.6 ps, so the stage also delays the register tree's root.
On run top-r5's estimate:

::

   band flip-flops 687, mean 674.7, least 662.0, greatest 692.2
   port flip-flops behind the pin 339.6
   root delay buffers 8
   target at the pins 335.1
   u_part0 pin 321.2, delay buffers 0
   u_part1 pin 343.4, delay buffers 3
   u_part2 pin 348.2, delay buffers 5
   u_part3 pin 343.8, delay buffers 2

Extracted, the clock report across both levels (``scripts/clock_report.tcl``
on run top-r5 and part-r4) put the band at 635.1 ps and the partition pins
at 325 to 370 ps, so the port flip-flops came 12 to 65 ps after the band:

::

   clk       port       u_part0        300    606.9    646.7    670.3
   clk       port       u_part3        300    658.5    699.7    721.9
   clk       band       -              687    621.9    635.1    650.6
   FAIL clk skew band to ports 114.9 ps, limit 53.3 ps (func SS)
   FAIL clk group means band to ports 64.6 ps, limit 53.3 ps (func SS)

Run top-r4 had 180.0 ps and 118.0 ps. The estimate had put the band 40 ps
late and the pins 9 ps early on average, and the view's port flip-flop
mean was 12 ps above the flat one, so the stage now aims the band 36 ps
later than the estimate's balance.

Top against the routed abstract (run top-r5)
--------------------------------------------

Run top-r5 read the partition's routed abstract from its floorplan on
(run part-r4's views), and carried the clock trunks and the freed
``mbist_mode``. The router ended clean, where run top-r4 had kept one M6
short against partition 1's obstruction.

.. list-table:: Run top-r5
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - overflow
     - DRC
   * - placement
     - +24.0
     - not run
     - not run
     - not run
     - not run
   * - clock tree, after repair
     - -25.3
     - +27.5
     - +9.1
     - not run
     - not run
   * - global route, before repair
     - -75.4
     - +10.0
     - -2.7
     - 0
     - not run
   * - global route, after repair
     - +35.5
     - +27.0
     - +10.0
     - 0
     - not run
   * - detailed route, extracted
     - +0.4
     - +19.0
     - -5.3
     - 0
     - 0

Detailed routing took 54 minutes on 8 threads (24,013 violations after the
first pass, then 3,285, 2,456, 80, 16 and none after 12 passes).

A whole sign-off run of top-r5 (not recorded, since the partition's RTL
had changed since run part-r4's sign-off, which the levels check reports)
settled most of run top-r4's misses:

.. list-table::
   :header-rows: 1

   * - check
     - top-r4
     - top-r5
   * - lvs
     - 7 shorts
     - pass
   * - drc
     - 369 markers in 10 rules, along the partitions' south edges
     - pass
   * - macros
     - the placed and the routed abstract differ
     - pass
   * - routing
     - one M6 short
     - pass
   * - gatesim
     - 36 of 51 runs stop on the lane's assertions
     - pass
   * - slack
     - -8.3 ps setup on ``scan_out[2]``
     - setup +0.3 ps; hold -5.3 ps at FF on 3 endpoints, band flip-flops
       into partition 3's broadcast pins
   * - electrical
     - 88 pins, 2.9 ns on ``mbist_mode``
     - 105 pins, worst 439 ps against 320, on band buses to the far
       partitions
   * - clocks
     - 70.9 ps at TT against 60 on 12 pins
     - 71.9 ps on 11 pins, a memory clock pin on a busy leaf
   * - ir
     - VDD 3.27%, VSS 3.01%
     - VDD 3.67%, VSS 3.36%
   * - rtl
     - 1,778 registers differ
     - the same
   * - size
     - 68,180 cells against 48,000
     - the same

The slew misses are long band nets that the global router's estimate had
under the limit: an INVx3 drives ``g_link[0]``'s page-in data 350 um to
partition 0 and extracts at 432 ps, because the buses run side by side and
their coupling, which the estimate leaves out, adds to the wire. The top's
global route stage now buffers every wire over 150 um and gives the
partitions' clock pins the memories' 20 ps of hold uncertainty while it
repairs. The grid's M8 and M9 straps are now 2 um wide at a 10.8 um pitch
(1.6 um at 21.6 um before), since pdngen refuses wider straps on M8.

Partition sign-off (run part-r7)
--------------------------------

The whole sign-off of the rebuilt part-r7, with ``--record``, took 14
minutes on 4 jobs:

::

   PASS  clocks       15 of 15 items passed
         slew/func/TT: 39.659 ps (at most 60), 0 of 5531 pins over
   PASS  slack        54 of 54 items passed
         setup/func/SS: 0.018248 ns, u_state_mem.select[4] to u_pageout.u_buffer.entry[148]
         hold/func/FF: 0.004838 ns, c_value[3] to tag[336]/SI
   PASS  ir           2 of 2 items passed
         drop/VDD: 0.389 % (at most 1), drop/VSS: 0.39314 % (at most 1)
   PASS  mutants      2 of 2 items passed
         28 of 30 caught, 16 of 20 in control logic
   SIGNOFF PASS ssm_part: 26 passed; not applicable: lock, frozen, antenna,
           rebuilt, levels, goals, faults, record

The mutant survivors are the same six as before (``doc/checks.rst``,
"Surviving mutants"). The own checks on part-r7: utilization 49.9% (4,565
um2 of cells in 9,147 um2, goal 52% within 5 points), PASS; channels,
PASS; scan check, 8 chains of 691 and 692, PASS; scan shift simulation,
PASS. The routed picture ``runs/ssm_part_route.png`` is run part-r7.

Top (run top-r8)
----------------

Run top-r8 is the top built from synthesis with every change above and
the part-r7 views: clock trunks aimed 36 ps later, a leaf buffer for each
memory clock pin, wires of at most 150 um at global route (775 buffers in
464 nets), 20 ps of hold uncertainty on the memories' and the partitions'
clock pins during repair, and M8 and M9 straps of 2 um at 10.8 um.

.. list-table:: Run top-r8
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - overflow
     - DRC
   * - placement
     - +23.4
     - not run
     - not run
     - not run
     - not run
   * - clock tree, after repair
     - -7.6
     - +14.0
     - +5.3
     - not run
     - not run
   * - global route, before repair
     - -111.1
     - +8.2
     - -6.9
     - 0
     - not run
   * - global route, after repair
     - +23.2
     - +16.3
     - +10.0
     - 0
     - not run
   * - detailed route, extracted
     - -13.1
     - +28.4
     - +5.1
     - 0
     - 0

Detailed routing took 35 minutes on 14 threads (24,017 violations after
the first pass, then 3,389, 2,355, 38 and none after 12 passes). The
clock trunks on the placement estimate:

::

   band flip-flops 687, mean 691.1, least 676.4, greatest 702.8
   port flip-flops behind the pin 326.2
   offset for extraction 36.0
   root delay buffers 9
   u_part0 pin 317.6, delay buffers 0
   u_part1 pin 333.1, delay buffers 3
   u_part2 pin 337.9, delay buffers 5
   u_part3 pin 333.5, delay buffers 2

Extracted, across both levels (``scripts/clock_report.tcl`` with sign-off's
SPEF of both levels), the partitions' port flip-flops now sit 29 ps before
to 15 ps after the band:

::

   clk       port       u_part0        300    583.6    622.4    649.3
   clk       port       u_part1        300    613.9    653.3    679.7
   clk       port       u_part2        300    610.8    650.2    676.6
   clk       port       u_part3        300    627.5    666.8    693.2
   clk       band       -              687    631.9    651.8    672.8
   FAIL clk skew band to ports 109.7 ps, limit 53.3 ps (func SS)
   PASS clk group means band to ports 44.4 ps, limit 53.3 ps (func SS)

At FF the same report gives 64.4 ps of skew (FAIL) and 38.5 ps between
the group means (PASS). The means now meet the limit. The skew between
single flip-flops does not, because each partition's own port flip-flops
spread over 66 ps and the band's over 41 ps, so no placement of the means
brings every pair within 53.3 ps.

Flat timing across both levels (``scripts/flat_timing.tcl``, both final
netlists with sign-off's SPEF of each level, every mode at SS and FF)
meets hold everywhere (+21.3 ps in ``func`` at SS) and setup into the
partitions (+53.5 ps at SS; run top-r4 had -28.8 ps), and misses setup
only on ``scan_out[3]`` in ``func`` and ``mbist`` at SS (-37.5 ps; sign-off,
which times the partition by its Liberty view, reads -13.8 ps). That
chain ends in partition 0 at the west end, and its pin is on the east
edge, 700 um away, so seven buffers and the partition's 567 ps from clock
to ``scan_out`` leave it short of the 100 ps that those modes give scan
outputs outside.

Other own checks on part-r7 and top-r8: SLVT 0% at both levels (PASS),
broadcast 2 cycles after issue in every partition (PASS), channels (PASS),
top scan check FAIL (11,001 flip-flops on ``clk`` in seven chains of
1,571 and 1,572, design review R13), scan shift simulation of the top
with its partitions PASS.

Left open
---------

- The top's output setup on ``scan_out[3]`` in ``func`` and ``mbist``
  (-13.8 ps at sign-off, -37.5 ps flat). The partition chains' outputs of
  partition 0 cross the whole strip; an ECO of the top, a scan output pin
  nearer the west end, or the chain order at the top would remove it. None
  was tried.
- Slew at the top: 1 pin over at SS (329.7 ps against 320) and 4 at FF (at
  most 320.5 ps). The top's ECO stage, which would repair them on the
  extracted layout, was not run (it routes the top again, about an hour).
- Static IR at the top, 2.44% and 2.29% against 2%.
- The clock skew between single flip-flops across the partitions' pins
  (109.7 ps at SS against 53.3), which the spread of each side's own tree
  sets once the means are aligned.
- The top's rtl check (1,778 registers), not examined; equiv passes.
- The top's size and flip-flop budgets (R13), and with them its RTL freeze.
- The clock trunks are balanced on the placement estimate with an offset
  measured on one run (top-r5); a balance on the routed database was not
  tried.

Top sign-off (run top-r8)
-------------------------

A run of the ``parasitics``, ``electrical``, ``slack``, ``clocks`` and
``ir`` checks alone gave the pending list its figures. The bump sources
were written again from run top-r8's DEF (``scripts/bump_sources.py``),
since the M9 straps moved by 0.4 um. The whole run with ``--record`` then
took 37 minutes on 14 jobs:

::

   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  macros       23 of 23 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       24 of 24 items passed
   PASS  levels       1 of 1 items passed
   OPEN  slack        61 of 63 items passed
         fail output_setup/func/SS: -0.013824 ns, u_part0/scan_out[3] to scan_out[3]
   OPEN  electrical   13 of 19 items passed
         fail slew/func/SS: 1 pins over; worst g_link[0].u_link.res_y[6]$_DFF_P_/D 0.3297 ns
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.4353 % (at most 2), 17 mV at u_part0
   SIGNOFF OPEN ssm_top (not signed off): 23 passed; open: size, rtl, ir,
           slack, electrical

The IR sum of both levels (``scripts/ir_sum.py``) is 2.83% against 3%
(PASS), while the top's own 2.44% fails its 2%.
