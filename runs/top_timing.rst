Top timing at placement
=======================

Run top-l1 ended global placement at -382.4 ps, and its timing repair
finished later at -255.4 ps (TNS -40,711 ps). The target for a placed
level is -53 ps. Three runs took the top there. Slack is setup slack in
``func`` at SS with placement parasitics and ideal clocks.

Mapper (run top-l2)
-------------------

The worst paths of top-l1 ran from ``l2_rd_req_ready`` through chains of
about twelve OR gates into ``l2_rd_req_addr``. The synthesized netlist
was timed alone, without wires, to separate mapping from placement:

.. list-table::
   :header-rows: 1

   * - ABC script
     - cells
     - WNS at zero wire load (ps)
     - TNS (ps)
   * - ``&nf`` (the flow's speed script, top-l1)
     - 68,038
     - -206.5
     - -2,581
   * - ``map`` (delay-driven mapper with area recovery)
     - 71,481
     - -59.4
     - -8,017
   * - Yosys's own script with a delay target
     - 60,912
     - -417.7
     - -61,149

With ``map``, only the L2 request paths were left. Their ready inputs
arrive 530 ps into the cycle, and the outstanding-request count added the
accept before its compare. The count now compares before the accept and
steps by a mux, and ``flow/synth.tcl`` maps with ``map``. The partition
moved from +59.7 ps to +89.7 ps (run part-l3, 26,882 cells), and the top
(71,437 cells) placed at:

::

   worst slack max -306.1          (global placement)
   func setup WNS -123.5 ps, TNS -19112.2 ps
   cells 80297, cell area 10100.6 um2
   utilization 36.3% of 27834.0 um2 free core

All the worst paths were still in the DMA's request side. From the ready
inputs, the pick logic fanned out through four buffers to the 256-bit
write data and the read address (-306.1 ps at global placement). From
the page-out buffers' flags, the round-robin pick selected among four
buffers that lie up to 250 um apart, so the mux inputs carried about 400
ps of wire (-292.0 ps).

Register slices (run top-l3)
----------------------------

Each L2 request port now has a register slice with a main and a skid
register, so ready enables only the slice, and the pick logic sees a
registered room flag. The write side registers its pick one cycle before
it copies the beat, so the data mux has its select from flip-flops and a
whole cycle for the wires. The page-out buffers take a beat at the pick
and pop it a cycle later, which keeps their credits on time, and
``pass_cycles`` stays 4,312. The slices and the registered pick add 344
flip-flops (11,219 in all). The synthesized top meets the clock at zero
wire load (was -73.3 ps on the same RTL without the slices).

The top (72,852 cells synthesized) ended global placement at -709.4 ps,
worse than top-l2 because its gate adder and SiLU multiplier were spread
along the south band (the top's logic is about 4.5 times its estimate, so
it fills most of the band). Timing repair took it within the target:

::

   repair_timing   WNS -346.4 ps, 1026 endpoints  ->  -18.3 ps, 41 endpoints
   func setup WNS -12.0 ps, TNS -32.4 ps
   cells 81909, cell area 10325.2 um2
   utilization 36.5% of 28307.1 um2 free core
   mbist setup WNS -12.0 ps, TNS -32.4 ps
   shift setup WNS 6819.3 ps, TNS 0.0 ps

The worst paths now run from ``tok_in_valid`` (430 ps port budget) into
the sequencer's header registers (-12.0 ps). The floorplan check passed
on this placement. Timing repair took about 30 minutes of the run, and
placement with a higher density target was tried and stopped once this
result was in.
