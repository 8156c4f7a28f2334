Seventeenth pass
================

This pass follows the sixteenth pass (``sixteenth_pass.rst``), whose top
layout (run top-r25, with the input hold held to both levels' clock
reference) stopped in the ECO's reroute. It finds where that reroute
stalled, changes the flow at that point (commits 06191f3 and 7038283),
and lays the top out again (run top-r26). The partition is run part-r17's
layout, unchanged. Figures are setup slack at SS and hold slack at FF
unless a corner is named. All runs used ``FLOW_THREADS=12`` on the build
folder of the sixteenth pass, on 2026-12-26.

The ECO in two stages
---------------------

``flow/eco.tcl`` now ends after the repairs, the legalization and the
incremental global route: it takes up every signal wire and writes
``8_eco_placed.odb``. The new ``flow/eco_route.tcl`` routes that
database on its guides and writes ``8_eco.odb``, or copies the routed
database where the ECO had nothing to repair (commit 06191f3). The
reroute can so be read and run again without the repairs.

Both stages ran on the partition from run part-r17's routed database
(19:51 to 20:12) and wrote an ``8_eco.odb`` byte for byte equal to run
part-r17's (md5 feac3b7a...), so the partition's final views, slew and
register tables stand. The top's repairs ran from run top-r25's routed
database (19:51 to 20:11) and repeated run top-r25's: 340 hold endpoints
at FF with the 21.5 ps input shift, 169 hold buffers, 265 cells changed.

Where the reroute of run top-r25 stalled
----------------------------------------

Of the 169 hold buffers, 143 are on L2 read response data ports, each
put between the pin and the hold cell that the clock tree stage's repair
had put in front of the port buffer, and 31 on ``tok_in_data`` ports
(read from ``8_eco_placed.odb``, against ``8_route.odb``). The pin placer
had put the 266 L2 read response pins, on M5 and M7, one track apart in
11 um of the south edge (x 377 to 388 um), so every port's port buffer
and hold cells stood in the rows under them: 1,595 cells in 18 x 12 um
there, among them 259 ``HB4xp67``, 250 ``BUFx2`` and 166 ``HB1xp67``.
Run top-r25's reroute ran its later passes on one thread (CPU time equal
to the elapsed time), which fits one crowded region; the router writes
no violation report before its end, so the place of its last M3 short
was not read.

Two changes on that database were tried and dropped (neither is in the
tree):

- Moving the second hold cell of each such port behind the port buffer,
  to the mean place of the buffer's loads (177 cells at 167 ports). The
  incremental global route stopped on the changed nets under the pins
  (GRT-0183, heap underflow in 3D maze routing), first on a pin's net
  and, with the pin's net left as it was, on a kept cell's net. With a
  new full global route, the slack at the port buffers' outputs on the
  global route's estimate rose for hold and fell by about 50 ps for setup
  at SS, where those paths had 0 to 30 ps: the moved hold cell then
  drives the buffer's three loads.
- Padding the 991 cells of the 430 input ports' chains (port buffers and
  their hold cells) by one or two sites and legalizing them with every
  other cell locked (979 and 989 moved, at most 8.3 and 9.8 um). With a
  new full global route after it, setup at the port buffers' outputs
  fell by 7.5 ps on average and up to 40 ps, and 134 and 164 paths ended
  negative with a loss of over 1 ps; the figures after the change include
  the new global route's estimate.

The change kept (commit 7038283) is in the floorplan: the top's pins of
one layer stand at least 0.3 um apart, in place of one track. The L2
read response data pins then span 60.5 um (x 367.6 to 428.2 um), all
618 south pins 135.4 um of the top tile's 162.4 um, and the 263 north
pins 63.7 um (9.5 um before).

Layout (run top-r26)
--------------------

The top was built again from its floorplan with ``make`` (floorplan at
20:57, placement by 21:09, clock tree by 21:15, global route by 21:29,
detailed route by 22:10, ECO repairs by 22:28, ECO route by 23:07, final
database and GDS by 23:15).

.. list-table::
   :header-rows: 1

   * - stage
     - run top-r26
     - run top-r25
   * - clock tree, after repair
     - -31.8 ps / +8.3 ps
     - +5.5 ps / +8.5 ps
   * - global route, after repair
     - -20.0 ps / +9.7 ps
     - -1.3 ps / -4.4 ps
   * - detailed route: violations after each pass
     - 22,985, 3,428, 2,652, 117, 19, 1, 0
     - 23,188, 3,647, 3,036, 181, 4, 2, ... 0
   * - routed, flow's extraction
     - -19.4 ps / +1.1 ps
     - +8.3 ps / -7.2 ps
   * - ECO: trunks realigned
     - -23.0 ps / -8.0 ps (6 changes, 385 trials)
     - 6 changes, 431 trials
   * - ECO: input hold shift (top after both levels' mean, FF)
     - 21.3 ps (18.3 ps)
     - 21.5 ps (18.5 ps)
   * - ECO: useful skew
     - 6 clock delay buffers at 4 flip-flops; +9.2 ps (estimate)
     - 1 buffer; +17.9 ps (estimate)
   * - ECO: hold repair
     - 304 endpoints, 26 hold buffers, 291 cells changed
     - 340 endpoints, 169 hold buffers, 265 cells changed
   * - ECO route: violations after each pass
     - 22,571, 3,489, 2,783, 102, 0 (38 minutes)
     - 24,919, ..., 1 after passes 39 to 42 (stopped)
   * - final stage, flow's extraction
     - -76.2 ps / +6.0 ps; 1 trunk threshold swap, 54 low-Vt swaps
     - none

With the pins spread, the ECO's reroute ended clean after five passes.
The L2 input paths lost setup: the worst setup path at SS after the
clock tree and the global route was already ``l2_rd_rsp_tag[6]`` into
``u_dma_rd.take_state_q[1]`` (-31.8 and -20.0 ps against -1.3 ps in run
top-r25), whose pin moved from x 388 um to x 405 um, and the ECO's useful
skew delayed four of its flip-flops.

The final database misses setup at SS: the final stage reports -76.2 ps,
and a session of its own on the final database and its extraction at SS
alone reads -70.2 ps (TNS -8,122.5 ps,
``reports/top-r26_final_setup.rpt``), on two cones of L2 inputs: ``l2_rd_rsp_valid`` into the read side's stage registers
(``u_dma_rd.g_stage[*].u_stage.held[*]``) and ``l2_wr_req_ready`` into
``u_dma_wr.wr_addr[*]`` (10 endpoints). On the worst path, the ECO's hold
repair put an ``HB1xp67`` (``hold13836``) 16 um from the port buffer and
26 um from its load, so the weak hold cell drives 5.4 fF (slew 126.7 ps,
88.6 ps at SS), and a second ``HB1xp67`` stands in front of the two
buffers that fan the valid out to 157 loads (78 and 79). The ECO had
estimated setup at +9.2 ps before its hold repair, which keeps 5 ps of
setup margin on the ECO's own estimate; the final
stage's setup repair swaps thresholds only and undid the 22 other
changes that it found, among them resizing ``hold13836`` to ``BUFx2``.

The flat timing of both levels (``scripts/flat_timing.tcl``) on runs
part-r17 and top-r26, with each level's flow extraction in place of
sign-off's (``reports/top-r26_flat_timing_flow_spef.rpt``):

.. list-table::
   :header-rows: 1

   * - mode
     - hold at FF
     - setup at SS
   * - ``func``
     - +6.0 ps (run top-r24: -10.7 ps)
     - -59.0 ps (TNS -5,741.6 ps)
   * - ``shift``
     - +6.0 ps
     - met (+4,961.6 ps)
   * - ``mbist``
     - +6.0 ps (run top-r24: -10.7 ps)
     - -59.0 ps (TNS -5,717.4 ps)

So the mend holds the L2 inputs' hold across both levels, and the hold
repair that it needs puts slow cells on L2 input paths whose setup
window at SS it cannot spare.

Sign-off
--------

The partition's sign-off ran again on run part-r17 with ``--record``
(``-j 8``, beside the top's ECO, 22:12 to 22:22): SIGNOFF PASS, 28
passed, and the same 15 figures (``runs/signoff.csv`` did not change).

The sign-off command ran on run top-r26 without ``--record``, into an
output folder of its own (``-j 9``, 23:15 to 00:00): SIGNOFF FAIL, 28
passed, failed ``slack`` and ``record``. ``slack``: setup at SS -75.9 ps
in ``func`` and ``mbist`` on ``l2_rd_rsp_valid`` into
``u_dma_rd.g_stage[0].u_stage.held[99]`` (227 and 226 endpoints, 9.37
and 9.32 ns in all); hold +6.0 ps at FF. ``record``: that setup slack
against run top-r24's recorded +11.1 ps; the other 18 figures are within
their tolerances. DRC, LVS, IR drop, the clocks, the routing and the
other checks pass. Nothing was recorded, and the own checks and the
hand-off were not run on run top-r26 (``reports/top-r26_signoff.txt``;
the layout picture is ``ssm_top_r26_final.png``). The flat timing with
sign-off's extraction of the top gives the figures above to the 0.1 ps:
sign-off's SS and FF parasitics of the top equal the flow's line for
line after their headers.

What is open
------------

- ``flat-hold`` stays in ``signoff/pending``: the flat hold at FF now
  meets in all three modes on run top-r26, but that layout misses setup
  at SS, at the top and across both levels, so it is not delivered, and
  the delivered layout (run top-r24) still misses the flat hold.
- The hold repair of the ECO needs to keep slow cells off the long wires
  of setup-critical L2 inputs: a hold cell placed at its load, with the
  port buffer driving the long wire, or the setup margin of the hold
  repair judged on the routed extraction. Neither was run. On the final
  database the paths through ``hold13836`` and ``hold13743`` have +75.1
  and +59.3 ps of hold at FF before the input shift of about 18 ps (a
  session of its own at SS and FF on the final extraction), so those
  cells are larger than hold needs there. The final stage's resizer,
  free to resize (it then undoes all but threshold swaps), reached
  -12.6 ps with 86 resizes, 8 of them hold cells to ``BUFx2``, and left
  the tag compare path into ``u_dma_rd.take_state_q[0]`` short.
- The L2 input pins spread over 60 um also lengthened the tag compare
  path from ``l2_rd_rsp_tag``; the floorplan's pin order along the edge
  was not chosen for it.
- The top's scan chains (9,080 flip-flops), as before.
