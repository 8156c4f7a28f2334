Trial placement at one lane
===========================

Both levels were placed from the RTL at ``LANES = 1``, at the
specification's clock from the first run. Slack is setup slack at the slow
corner with placement parasitics and ideal clocks, with the scan
flip-flops swapped in, 5% OCV and 32 ps of setup uncertainty. The trial
target is a worst slack no worse than -53 ps (5% of the period).

Partition (run part-l1)
-----------------------

The partition was synthesized to 25,326 cells (3,480 um2, 5,532
flip-flops), and the floorplan script sized its core to 143.0 x 101.3 um
for 52% utilization of the free area. After repair and detailed placement
it holds 26,853 cells and meets the clock in every mode:

::

   func setup WNS 59.7 ps, TNS 0.0 ps
   cells 26853, cell area 3925.0 um2
   utilization 44.3% of 8860.0 um2 free core
   Vt L 25.5% (6847 cells)
   Vt R 74.5% (20006 cells)
   Vt SL 0.0% (0 cells)
   mbist setup WNS 59.7 ps, TNS 0.0 ps
   shift setup WNS 2309.7 ps, TNS 0.0 ps

The worst path runs through the lane's state adder, inside one pipeline
stage of the FP32 adder:

::

   Startpoint: g_lane[0].u_lane.u_state_add.fine_3[1]$_DFF_P_
   Endpoint: g_lane[0].u_lane.new_state[3]$_SDFF_PP0_
   ...
          945.6   data arrival time
         1005.3   data required time
           59.7   slack (MET)

The floorplan check passed all 34 of its items on this placement. The
scan chains are not stitched yet, so their count and lengths are not
checked.

Top
---

The top was synthesized to 68,038 cells (8,606 um2, 10,871 flip-flops)
with the partitions as blocks, and placed in a core of 680.4 x 136.9 um
(4.97 to 1) from the partition's placed views. The first attempt stopped
in repair with ``RSZ-0025 max utilization reached``, because the resizer
counts the partitions in its cap of 70%; the cap is now 70% of the core
less the macros (91.0% of the core counted the resizer's way). Global
placement then ended at:

::

   worst slack max -382.4
   tns max -186831.9

Timing repair started from -325.3 ps after slew repair and legalization,
with 1,412 failing endpoints, and had not finished a first iteration
after 15 minutes, so the top has no placed result yet. The failing paths
are long chains that ABC made from increments, not wires:

::

   Startpoint: u_token.u_gate.u_gate.u_skip.round_up_2$_DFF_P_
   Endpoint: u_token.u_gate.u_gate.skip[6]$_SDFF_PP0_
   ...  twelve OR3 and OR2 gates in a row ...
     1358.9   data arrival time
      976.4   data required time
     -382.4   slack (VIOLATED)

The rounding increment of the FP32 by BF16 multiplier and the 32-bit
``PASSES`` counter are mapped as ripple chains. The RTL writes the
increment as a prefix adder with one constant operand, and ABC, mapping
against the full period without wires, folds it back into a chain. A
tighter ABC delay target had no effect, because the mapping script takes
no target (the cell count stayed at 68,038 exactly). The next run must
keep the prefix structure through mapping or give ABC a script that
honours the target.

An earlier global placement of the top (before the L2 response register)
failed at -418.9 ps on a path from the L2 response tag through the
generation compare into the 32-bit stale counter. The responses are now
registered at the port, and that path left the list.

.. list-table::
   :header-rows: 1

   * - run
     - worst path
     - WNS (ps)
     - TNS (ps)
   * - top before the response register
     - L2 tag to stale counter
     - -418.9
     - -332,170
   * - top-l1
     - rounding increment of the gate multiplier
     - -382.4
     - -186,832

The top misses the trial target of -53 ps.
