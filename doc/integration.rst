Stitchbird-SSM integration guide
================================

The engine reaches you as one hard macro, ``ssm_top``, built in ASAP7 for
``clk`` at 937.5 MHz. It holds four copies of the hardened partition
``ssm_part`` (``u_part0`` to ``u_part3``, west to east) and five macros of
its own, and you place it as a strip of 762.912 x 140.670 um with the
matrix engine on its north edge and the L2 slice on its south edge. This
guide gives what you need to place, supply, time and test it. The ports,
packets and registers are defined in *Stitchbird-SSM interface*.

Views
-----

``make handoff`` writes every view of both levels into ``build/handoff/``
from the final databases (``build/flow/LEVEL/9_final.*``). It never
restarts the flow, so run ``make flow-final`` first. ``make
handoff-ssm_part`` and ``make handoff-ssm_top`` build one level. The run
ends with ``scripts/check_handoff.py`` and writes ``build/handoff/MANIFEST``,
which gives the checksum of every file and of the final files that it was
made from. Built from runs part-r20 and top-r30 (on commit 4c6443d,
``make -j3 handoff``, 25 minutes beside the top's sign-off), every view of
both levels was written and the check found 0 failures, among them the
top's GDS holding the partition's layout shape for shape in its four
places. The manifest notes the uncommitted changes in that checkout: the
documents, the run list and the layout picture, which were being brought
up to date with these runs; the tables of this guide, written again from
the final files, did not change. Both levels pass the sign-off command;
the open targets are listed under "Open items".

.. list-table::
   :header-rows: 1

   * - view
     - files (for each ``LEVEL``)
     - made by
   * - layout
     - ``LEVEL.gds``
     - the flow's final GDS; the top's already holds the partition's layout
       in each ``ssm_part`` cell, and only the memories stay empty
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef``: pins, obstructions on every layer that the
       level uses, and the supply pins (M6 in the partition, M9 at the top)
   * - timing model
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``write_timing_model`` in a session of its own for each corner, from
       the ``func`` constraints without any input driver
   * - netlist
     - ``LEVEL.v``
     - the final netlist, without fill, tap and decap cells
   * - parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the flow's extraction; ASAP7 has one set of extraction rules, so the
       three files hold the same values
   * - constraints
     - ``LEVEL.MODE.CORNER.sdc``
     - ``flow/handoff_sdc.tcl``, for ``func``, ``shift`` and ``mbist`` at
       each corner

The partition's LEF and Liberty are the routed views that the top was
built and signed off against (``flow/abstract.tcl``). The top's are
written by ``flow/handoff_views.tcl`` in the same way.

The project's constraints count every port budget from the mean clock
arrival at the level's registers, through the sign-off command's Tcl
library. The hand-off SDC resolves each such budget to a number at its
corner, so that it stands alone: an input delay gets the arrival at the
reference register added, and an output delay gets it taken off. A reset
input's ``set_max_delay -ignore_clock_latency`` ignores that arrival at the
outputs it reaches, so the file adds a bound to those outputs that is
smaller by the arrival. Nothing else is changed.
``flow/handoff_sdc_check.tcl`` then times the same layout
with the written file alone and requires the setup and hold slack of every
port to match the project's constraints within 0.01 ps. The SDC keeps the
``BUFx4_ASAP7_75t_R`` driver and 10 fF load on every port. The timing
models leave the driver out, because ``write_timing_model`` would count it
into every arc.

Outline and pins
----------------

Pins sit on the long edges for the token and L2 ports and on the short
edges for the ring and the scan ports: ``ring_in`` and ``scan_in[39:32]``
to the west, ``ring_out`` and ``scan_out[39:32]`` to the east, and each
partition's scan ports on the edge nearer to it. The clock pin sits alone
at the middle of the south edge, with the other pins at least 1 um away.

The table below is generated from the top's floorplan, which places the
pins. It will be generated again from the final DEF. The partition's table
is given for reference, since the partitions are placed inside the top and
need nothing from you.

Top
^^^

.. include:: integration/ssm_top_pins.rst

Partition
^^^^^^^^^

.. include:: integration/ssm_part_pins.rst

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - sinks
   * - ``clk``
     - 937.5 MHz in ``func`` and ``mbist``, 100 MHz in ``shift``
     - the top's tree behind a trunk of buffers of its own, and one
       trunk of the same buffers to each partition's clock pin
   * - ``ring_clk``
     - 200 MHz, asynchronous to ``clk``; 100 MHz in ``shift``
     - the ring node only

The top's tree is balanced against each partition's own insertion delay,
so that the partition's port flip-flops are clocked with the top's
flip-flops across its pins. The timing models are written with propagated
clocks and a source latency of zero, so the insertion delay of ``ssm_top``
is inside its arcs, and you need not add it to your own budget.

The top's trunks are balanced against the partition's own insertion
delay, given below for each corner.

.. include:: integration/ssm_part_clock.rst

The insertion delay from the ``clk`` and ``ring_clk`` ports and the skew
across the partition pins come from ``scripts/clock_report.tcl`` on both
final databases, which needs the sign-off parasitics of both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``clk`` insertion, top flip-flops (min, mean, max)
     - 645.3, 664.8, 687.2 ps
     - 411.6, 423.8, 442.8 ps
   * - ``clk`` insertion, partition flip-flops (min, mean, max)
     - 589.0, 635.8, 684.7 ps
     - 368.6, 398.0, 428.5 ps
   * - ``ring_clk`` insertion (min, mean, max)
     - 309.1, 312.4, 324.0 ps
     - 200.1, 203.4, 212.1 ps
   * - skew between single flip-flops across the partition pins
     - 43.1 ps (limit 53.3 ps, met)
     - 41.9 ps (limit 53.3 ps, met)
   * - skew between the group means
     - 6.7 ps
     - 7.7 ps

The figures are from runs part-r20 and top-r30 in ``func`` (``mbist``
gives the same). The skew across the partition pins meets the
specification's 53.3 ps at both corners.

Resets and mode pins
--------------------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Each is
asserted asynchronously for at least 20 ns and released through a
two-stage synchronizer on its own clock, so release it with its clock
running. The core leaves reset on the third ``clk`` edge after ``rst_n``
rises at the latest, and the ring node takes flits from the third
``ring_clk`` edge after ``ring_rst_n`` rises. A reset of one domain alone
leaves the other running. A fall of one reset before the third ``clk``
edge after the other rises may count as a reset of both domains (see the
interface, Resets).

``test_mode``, ``scan_en`` and ``mbist_mode`` are static. The project's
timing holds them constant in each mode and bounds them only at the state
ports' budget, so they must change only while both resets are asserted:

1. Assert ``rst_n`` and ``ring_rst_n`` with both clocks running. Assert
   both resets together only while ``STATUS.busy`` is low and
   ``STATUS.l2_idle`` high, or with the L2 slice in reset too.
2. Set ``test_mode``, ``scan_en`` and ``mbist_mode`` for the mode.
3. Release both resets.

In functional operation all three are low.

Supply
------

Supply enters at flip-chip bumps on the top's M9 straps, which are 2.0 um
wide with a VDD and a VSS strap every 10.8 um, each VSS strap 7.2 um east
of a VDD strap. Each rail's bumps stand on a 43.2 um grid on every fourth
strap of the rail, with the VSS grid on the VSS straps 18.0 um east of the
VDD grid, so the strip holds three rows of 18 bumps a rail. A bump's
16 um pad lands on its strap. The grid below is the one that the
top's IR check feeds (``signoff/ssm_top.bumps.toml``, five points along
each pad).

.. list-table::
   :header-rows: 1

   * - rail
     - pad centers in x (um)
     - pad centers in y (um)
   * - ``VDD``
     - 8.896 + 43.2 k, k = 0 to 17
     - 27.135, 70.335, 113.535
   * - ``VSS``
     - 26.896 + 43.2 k, k = 0 to 17
     - 27.135, 70.335, 113.535

Below M9 the top has a mesh on M8, straps on M7 at 5.4 um joined to the
partitions' M6 supply pins, straps on M5 and M6 at 5.4 um (M5 at 2.16 um
over the B/C and x/z macros) and rails on M1 and M2. The partitions are fed only through the top's grid, so the two
levels' static drops add and share a limit of 3%. The analysis counts 3 mW
for each 256x128 macro and 1.5 mW for each other macro.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - recorded
     - final run
   * - partition
     - 1.0%
     - 0.39% on VDD and VSS (run part-r7)
     - 0.54% on VDD, 0.41% on VSS (run part-r20)
   * - top
     - 2.0%
     - 1.72% on VDD, 1.86% on VSS (run top-r9)
     - 1.67% on VDD, 1.83% on VSS (run top-r30)
   * - sum (``scripts/ir_sum.py``)
     - 3.0%
     - 2.25% (run top-r9)
     - 2.37% (runs part-r20 and top-r30)

Budgets
-------

Your logic on either side of the engine works to these budgets, which the
delivered SDC holds as numbers. Times are outside the engine, from the
clock edge at the engine's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - inside
   * - ``tok_*``
     - 430 ps in and out
     - 604 ps
   * - ``l2_*``
     - 530 ps in and out
     - 504 ps
   * - ``ring_in_*``, ``ring_out_*`` (on ``ring_clk``)
     - 2,250 ps
     - 2,718 ps
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 3 ns of the 10 ns period
     - 6,968 ps
   * - ``test_mode``, ``scan_en``, ``mbist_mode``
     - 530 ps
     - static in every mode

Inside the engine, each partition port has 25% of the period (266 ps)
from its pin to its first flip-flop or from its last flip-flop to its pin,
and the top's band between the partitions keeps the rest. The band also
carries the hold delay of every partition input, which counts 50 ps
outside the partition. These budgets are closed inside ``ssm_top`` and
need nothing from you.

Scan
----

The engine has 40 scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]``:
eight in each partition (bits 8p to 8p+7 for partition p) and eight in the
top (bits 32 to 39). Every chain but the top's last holds flip-flops of
one clock. The six flip-flops of the reset synchronizers have an
asynchronous clear, which no ASAP7 scan flip-flop has, so they stay off
the chains, and ``test_mode`` bypasses them.

Shift with both clocks at 100 MHz. The scan flip-flops have only an
inverted output, so a bit appears at ``scan_out`` after as many shift
cycles as the chain is long, inverted when the polarity column says so.

To enter scan, raise ``test_mode`` and ``scan_en`` while both resets are
asserted. The resets may be released while you shift, because the scan
enable overrides them. To leave, assert both resets again before you lower
``test_mode`` and ``scan_en``, so that no shifted state acts as a register
access or an L2 request. Assert both resets together only while
``STATUS.busy`` is low and ``STATUS.l2_idle`` high, or with the L2 slice
in reset too.

The top's ``ring_clk`` flip-flops end its last chain (``scan_in[39]`` to
``scan_out[39]``) behind a lockup latch (``scan_lockup``, a DLLx1 on
``clk``, open while ``clk`` is low), so the chain crosses from ``clk`` to
``ring_clk`` once. In shift, ``ring_clk`` may rise up to about 5 ns (half
the shift period) after ``clk`` without losing a bit. The top's
chains are over the specification's limit of 1,000 flip-flops (see "Open
items"). The tables below are generated from the final netlists.

Partition chains
^^^^^^^^^^^^^^^^

.. include:: integration/ssm_part_chains.rst

Top chains
^^^^^^^^^^

.. include:: integration/ssm_top_chains.rst

Memory BIST
-----------

A March C- run tests all 21 macros at once. The controller in the top
broadcasts each operation to every collar through the broadcast pipeline,
and each collar keeps a sticky fail flag for its macro. You run it over
the ring:

1. Enter ``mbist`` as in section "Resets and mode pins", with
   ``mbist_mode`` high and the other two low.
2. Write 1 to ``MBIST_CTRL`` (0x010) with a ring write packet (type 1)
   that carries the engine's hop count. The engine answers with a write
   response.
3. Read ``MBIST_STATUS`` (0x011) until bit 31 (``done``) is set. A run took
   2,627 ``clk`` cycles in the testbench.
4. Read the fail bits 20:0, one a macro. Every macro passed when all of
   them are zero.
5. Leave by asserting both resets and lowering ``mbist_mode``. Assert
   both resets together only while ``STATUS.busy`` is low and
   ``STATUS.l2_idle`` high, or with the L2 slice in reset too.

A start written while ``mbist_mode`` is low is ignored, and the next start
clears ``done`` and every fail bit. The testbench's ``mbist`` run and its
two ``mbist_fault`` runs (one fault in macro 1 of partition 2, and a fault
in every macro) passed on the RTL, and on the top's final netlist in the
sign-off command's gate-level runs of run top-r30 (24 of 24, from random
and all-ones starts), with the partitions simulated as their RTL.

Fail bits
^^^^^^^^^

.. include:: integration/ssm_part_bist.rst

.. include:: integration/ssm_top_bist.rst

Open items
----------

Both levels pass the sign-off command (runs part-r20 and top-r30), and
the timing of both levels together meets setup at SS and hold at FF in
``func``, ``shift`` and ``mbist`` (hold at FF +3.7 ps in ``func`` and
``mbist``, +6.3 ps in ``shift``). The engine is not signed off against
one item that the command does not measure, which the project's own
checks report (``signoff/pending`` and the repository's README):

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - top scan chains
     - 9,080 scan flip-flops against 8,000, chains of 1,135 against
       1,000; the longest chain sets a pattern load at 1,135 shift cycles
       rather than 1,000
