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

TOP_RECORD
