Stitchbird-SSM specification
============================

Stitchbird-SSM is the selective state-space decode engine of the
accelerator. It runs the recurrent layers of hybrid language models at
token decode. One pass takes one token's packet for four heads of one
layer, updates each head's 64 x 64 FP32 state, and returns the token's
256 gated outputs. The engine is built in ASAP7 and runs at 937.5 MHz
(1066.67 ps), the CK of the chip's LPDDR5X-7500 interface, which it
shares with the paging DMA.

The ports, packet formats, memory images and registers are given in the
companion document *Stitchbird-SSM interface*. The arithmetic is given
below in section "Arithmetic".

Levels
------

The engine has two levels. The partition is hardened once and placed four
times. The top holds everything else.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - macros
   * - partition
     - ``ssm_part``
     - ``u_part0`` to ``u_part3``, west to east
     - four ``fakeram_256x128``
   * - top
     - ``ssm_top``
     - one
     - two ``fakeram7_64x256``, one ``fakeram_256x128``, one
       ``fakeram7_256x32``, one ``fakeregfile_64x64``

Partition ``p`` holds head ``p``. ``LANES`` in ``ssm_pkg`` sets the number
of lanes in each partition. It was set to 1 after the first synthesis,
because one lane came nearest the plan's estimate of 22,000 cells a
partition (31,124 cells, against 50,294 at two lanes and 69,329 at three).
One lane gives a state update of 4,096 cycles per pass.

Clocks are ``clk`` (937.5 MHz) and ``ring_clk`` (200 MHz, asynchronous).
The timing modes are ``func``, ``shift`` (scan shift, every clock at
100 MHz) and ``mbist`` (``clk`` at 937.5 MHz with the BIST paths
selected).

One pass
--------

A pass has five steps. In steady state they overlap, and the state update
of the partitions sets the pace.

1. The DMA pages in the next context's history and parameters and pages
   out the previous history. During the state update it pages in the
   next pass's state behind the reads of the current pass, and pages out
   the new state as the lanes produce it.
2. The front end takes the token packet, convolves x, B and C with four
   taps and applies SiLU, writes B and C into the free half of the B/C
   buffer, and x and z into the x/z buffer.
3. The discretization forms each head's decay ``exp(step * A)`` once per
   pass, and the FP32 products ``step * x[p]`` for each round, which the
   broadcast carries to the partitions.
4. The partitions update the state in lock-step on one broadcast. Each
   lane reads ``h[p][n]``, forms ``h'``, sends it to the page-out link (or
   writes it back in resident mode) and accumulates ``y[p]``.
5. The gate takes ``y[p]`` from the result links, adds ``D * x[p]``,
   multiplies by ``silu(z[p])``, rounds to BF16 and returns 32 beats.

Lane schedule
-------------

A 128-bit state word holds four FP32 values of one column ``n`` in one row
quad (rows ``4q`` to ``4q+3``). A lane takes one word every four cycles
and processes one element a cycle, so the four rows of a quad are
interleaved. The accumulator of each row sees a new term every fourth
cycle, and the FP32 adder in that loop has four pipeline stages, so the
loop never has to close in one cycle.

A pass runs in rounds. In round ``k`` lane ``l`` works on quad
``k * LANES + l``, and all lanes of all partitions step through columns 0
to 63 together on the same ``B[n]`` and ``C[n]``. At ``LANES = 1`` a pass
has 16 rounds of 256 cycles, 4,096 cycles in all. After each round the
partition sends the finished ``y`` of the four rows of each quad that
the round holds to the gate. At ``LANES = 3`` the last round holds quad 15
alone, on lane 0.

The state is not written back in a paged pass. The lane reads ``h`` from
the macro and streams ``h'`` to the page-out link. The page-in of the next
pass writes each word after the current pass has read it and before the
next pass reads it, so four macros hold one head and still overlap paging
with compute. Per pass and partition that is 1,024 reads and 1,024
writes over four single-port macros, behind one 128-bit read bus and one
128-bit write bus.

Throughput
----------

Per pass the L2 read port carries 2,048 beats of state, 72 of history and
121 of parameters, 2,241 in all, and the write port 2,120. At ``LANES =
1`` the lanes bound a sustained paged pass at 4,096 cycles, and the L2
ports run about half full. At two and three lanes the write port needs
3,180 cycles a paged pass, and the limit below allows for that. The
page-in there stages state beats in one register per partition, which
together take a beat a cycle, the read port's rate, where the two
registers of one lane take half a beat a cycle. The front end's
convolution takes 1,536 cycles, one term a cycle, as long as the six
rounds of a pass at three lanes, so at two and three lanes the parameter
load runs beside the convolution (see the parameter macro under "Shared
resources"), and the x/z buffer has four entries and the SiLU queue 16
sums, against two and eight at one lane. A resident pass is then bound by
the lanes at two lanes and by the convolution at three. The DMA sends at most one parameter
or history beat in two between state beats, because a 128-bit macro
takes half a beat a cycle and the in-order read responses must not stall
behind it.

The L2 read request port ends in a register slice of two entries, a main
register that drives the port and a skid register behind it. The port's
ready only enables these registers, and the DMA picks its next read from
flip-flops, among them the slice's room flag, so a picked read enters the
slice in the same cycle. A read response is registered at the port
straight into the register that it is for. A state beat goes into its
page-in stage. A history or parameter beat goes into the history
write-data register, which holds it until the front end writes it into
its macro. At two and three lanes every load beat is also registered in
a parameter beat register, from which the front end writes parameter
beats while its convolution writes history through the other. The
response ready is a flip-flop, set when the register for the next
response by request order can take it at the next edge. Three
more flip-flops, set in the same cycle, name that register, so the
port's valid is the only late input of the data registers' load enables.
The tag's generation compare acts only on the control that counts and
marks a beat. A stale beat therefore lands only in a register that is free at
that edge, and it is never marked valid, so nothing reads it.

The L2 write request port has a single port register. A picked write is
registered first in the copy register, while its beat stays in the
page-out buffer or in the history read register. The beat is copied into
the port register, with the data select taken from the copy register,
when the port register is empty or is taken at the same edge, and it is
popped from the page-out buffer at that copy. The DMA picks a write only
while the copy register is empty or sure to move on, so at most one write
waits behind the port. The page-out buffer returns a beat's four link
credits at the pick when the copy is sure to follow in the next cycle,
because a flit sent on such a credit reaches the buffer no sooner than
the copy, and otherwise at the copy. The write port issues two beats in
three cycles while it is busy, above the half beat a cycle that a pass
needs. Requests waiting behind either port count against the limit of 64
outstanding on that port.

The specification's throughput figure is the sustained interval between
pass completions, which the workload run of the testbench prints as
``FIGURE pass_cycles N`` for paged passes, with ``FIGURE lanes N``. Its
limit is the longer of the state update (``4096 / LANES`` cycles, rounded
down) and the time the ports need, plus 512 cycles of fill and context.
A paged pass needs 3,180 cycles of the write port, a resident pass no port
time that matters.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - paged pass
     - resident pass
   * - 1
     - 4,608 cycles
     - 4,608 cycles
   * - 2
     - 3,692 cycles
     - 2,560 cycles
   * - 3
     - 3,692 cycles
     - 1,877 cycles

Memories
--------

Every macro sits behind a wrapper (``ssm_sram_*``) with its BIST collar.
Macro inputs are driven straight from flip-flops, with the BIST input
multiplexers in front of those flip-flops. Each macro's read data goes
straight into its own read register, which nothing but that macro loads.
The functional read select and the BIST comparator both read that
register. A request reaches the read register three cycles after it is
presented to the wrapper. The two history macros are never written in the
same cycle, so they share one write-data register, which sits in the
wrapper of the first. The parameter wrapper's write-data register takes
the two words of a beat from that register too, the copy of D from the
parameter read register and the step from the token input register. The
B/C buffer is written one channel at a time, into one 16-bit slice of the
word through the register file's write mask.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - level
     - holds
     - word
   * - ``fakeram_256x128``
     - 16
     - partition
     - one head's state
     - four FP32 of one column and one row quad
   * - ``fakeram7_64x256``
     - 2
     - top
     - convolution history of one context
     - 16 BF16 of one tap
   * - ``fakeram_256x128``
     - 1
     - top
     - parameters of one pass, and step and D of two, 246 of 256 words
     - 8 BF16 or 4 FP32
   * - ``fakeram7_256x32``
     - 1
     - top
     - x and z of one pass, 256 channels
     - x and z, BF16
   * - ``fakeregfile_64x64``
     - 1
     - top
     - B and C of two passes
     - 4 BF16

The shipped simulation models of ``fakeram7_64x256`` and
``fakeregfile_64x64`` are unusable and the others OR writes into the
array, so the project keeps its own models of all four types in
``models/``.

Shared resources
----------------

Requests from different steps meet on a few memories and registers. The
outcome in each case is fixed.

.. list-table::
   :header-rows: 1

   * - resource
     - rule
   * - state macros
     - The page-in of pass k+1 writes word j only after pass k has read
       word j. Pass k+1 reads word j only after it has been written.
   * - x/z buffer
     - The front end writes the x and z of head h, quad q for packet k
       only after the gate has read rows 4q to 4q+3 of head h for pass
       k-1. The step-scaled inputs of a row of pass k are formed only
       after the x of all four heads of its quad are written.
   * - B/C buffer
     - Packet k writes half k mod 2, and the broadcast reads the half of
       the pass that last started. Packet k claims its half only after
       the gate has released the last row of pass k-2.
   * - parameter macro
     - D and A of a packet are read first, before any weight, so the
       macro may take the next packet's parameters as soon as this
       packet's convolution has ended. Other reads take the port only
       where their word lands in the read register while no convolution
       term or PARAM step reads it. That is between a group's bias and
       its first weight, or while no group is in flight and no write
       needs the port. At two and three lanes the DMA loads the beat of
       A and D first, then the B and C weights and biases, five beats
       for each pair of B and C groups, then the x weights and biases in
       four quarters of 20 beats, quarter j for the x groups of quads
       4j to 4j+3. The packet's PARAM step starts once A and D are
       written, each group of its convolution once its own weights and
       bias are, and the load writes the rest in the port cycles that
       the convolution's reads and granted reads leave.
   * - step and D
     - Two sets in the parameter macro, current and next, with the step
       in word 244 plus the set and D in word 242 plus the set. Packet k
       uses set k mod 2 and claims it after its parameters are loaded
       (at two and three lanes, after its A and D).
       Its step is written then, and its D when it leaves the macro's read
       register. The set is freed when the last row of pass k-2 has
       entered the gate. The stream and the gate each hold their own
       pass's set in registers. The stream's step is loaded when the
       stream has finished the other set, and the stream waits for it.
       The gate's D is loaded when the gate has finished the other set and
       the pass's decays are done, at least a round before its first row.
       The decay unit reads each head's step as it starts.
   * - decay
     - One register, written for the next pass after that pass's
       parameters arrive. The sequencer takes it when the pass starts,
       at least 240 cycles before the next packet's parameters can
       arrive.
   * - registers
     - ``CTRL``, ``CTX_BASE`` and ``CTX_STRIDE`` are sampled when a
       packet's first beat is taken, so a write during a pass applies
       from the next packet.
   * - memory BIST
     - Runs only in ``mbist_mode``, in which no pass can start. A start
       in functional mode is ignored.

Clocks and resets
-----------------

``clk`` feeds the top's tree and the four partitions' clock pins. The
top's tree is balanced against the partitions' own insertion delay: each
partition's clock pin has a buffer trunk of its own from the clock port,
timed so that the partition's port flip-flops are clocked with the top's
flip-flops across its pins. The trunks are set on the placement estimate
when the tree is built, and the ECO sets them again on the extracted
routing, adding delay in front of an early partition's pin or ahead of
the top's tree when a partition comes late.

Inside the partition, the port flip-flops behind a clock gate come one
gate later than the free ones. The clock gates of port flip-flops are
therefore low-Vt cells, and after the tree is built the free port
flip-flops that come more than 30 ps ahead of the gated ones get a leaf
buffer of their own. Every port flip-flop then stays within the larger of
5% of the period and 30 ps of the mean arrival of all the partition's
registers, and the port flip-flops of a partition within 40 ps of each
other at SS.
``ring_clk`` clocks only the ring node. A register access crosses from
the ring node to the core domain through a request and acknowledge
handshake with two-flop synchronizers, with its data held stable.

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. The synchronizer's two flip-flops are the
only ones with an asynchronous clear, and they stay off the scan chains,
because ASAP7's scan flip-flops have no asynchronous reset. Every other
flip-flop that needs a reset has a synchronous one. A port-enable
flip-flop takes the core synchronizer's output at every ``clk`` edge and
gates the valid and ready outputs of the token and L2 ports. These
outputs therefore change only on ``clk`` edges and close at the first edge
after ``rst_n`` falls. A transfer at that edge completes on both sides,
and the engine counts it, because it counts transfers from the same gated
signals that its neighbors see. The core reset rises at that edge too, so
the logic behind the ports is reset at the next edge, when the ports are
already closed, and no L2 request leaves with a half-reset address. The
ports open again at the edge at which the core reset falls. The ports
close at once, without a clock edge, only while both reset synchronizers
are cleared, which is when both resets are low and for up to two ``clk``
edges after ``ring_rst_n`` rises, because the flip-flop holds no value before the first ``clk`` edge at
power-up, and the L2 ports are idle then.

A reset of one domain alone leaves the other running. Ring flits keep
passing while the core is in reset, and a register access then gets an
error response. The L2 outstanding counters and the tag generation are
reset only at a reset of both domains, as the interface's Resets defines
it, so that after a core
reset the DMA can wait for every older response and discard it. While it
waits, the DMA discards every response that it takes, whatever its
generation, because the 4-bit generation repeats after 16 core resets.

Test
----

Scan has 8 chains in each partition and 8 in the top, none over 1,000
flip-flops. In ``shift`` both clocks run at 100 MHz, and ``test_mode``
bypasses the clock gates and the reset synchronizers. ``test_mode`` and
``mbist_mode`` change only while both resets are asserted, so no scan
state survives into functional operation.

Every partition chain is on ``clk``. In the top, the 207 ``ring_clk``
flip-flops of the ring node end the chain from ``scan_in[39]`` to
``scan_out[39]``, after that chain's ``clk`` flip-flops, and the
stitching balances all eight chains to within one flip-flop. A lockup
latch (``scan_lockup``, a DLLx1) joins the two segments. It is clocked by
``clk`` and open while ``clk`` is low, so it holds the last ``clk``
flip-flop's value until half a shift period after the rising edge. The
first ``ring_clk`` flip-flop may therefore see its clock up to about 5 ns
after ``clk`` without losing a bit, and the hold check between the two
clocks, which the constraints cut, is not needed. The latch neither
inverts nor adds a shift cycle. The scan shift simulation runs
``ring_clk`` 2.5 ns (a quarter of the shift period) behind ``clk``, so
that the chain fails without the latch.

With this plan the top can hold 8,000 scan flip-flops (7,793 on ``clk``
beside the 207 on ``ring_clk``) in eight chains of 1,000.

.. list-table::
   :header-rows: 1

   * - chains
     - flip-flops at the budget
     - clocks
   * - 0 to 6 (``scan_in[38:32]``)
     - 1,000 each
     - ``clk``
   * - 7 (``scan_in[39]``)
     - 793, lockup latch, 207
     - ``clk``, then ``ring_clk``

The frozen top RTL has 9,786 scan flip-flops, so its chains hold 1,223
and 1,224, over the budget (chain 7 holds 1,016 on ``clk`` and 207 on
``ring_clk``). The chains as stitched are listed in the document "Scan
chains".

The March C- controller in the top broadcasts each operation to all 21
collars through the broadcast pipeline, so every collar acts in the same
cycle. The 64-word macros act only at addresses below 64, which keeps
their march order. A full run is 10 x 256 operations plus the pipeline.

Floorplan
---------

The engine is a strip about five times as long as it is wide. The matrix
engine sits on the north long edge with the token streams, and the L2
slice on the south long edge with the state ports. The ring and scan
ports sit on the short edges, ``ring_in`` to the west and ``ring_out`` to
the east. Each partition's scan ports sit on the edge nearer to it (bits 0
to 15 west, 16 to 31 east), and the top's own chains run from the west
edge to the east edge (``scan_in[39:32]`` west, ``scan_out[39:32]`` east).

The row reads P0, channel, P1, top tile, P2, channel, P3 from west to
east, so the top's logic sits in the middle and the farthest partition is
two tiles away. The partitions share one orientation (R0) along the north
edge, with plain channels of at most 12 um between P0 and P1 and between
P2 and P3. A band along the south edge, under the partitions, carries the
broadcast, page and result links and their pipeline flip-flops. The band
is needed because the top's only routing layer above the partitions is
M7, which is vertical, while M8 and M9 carry power. The top tile holds
the five top macros in three columns above the band, each with its pins
toward the logic: the history pair on the tile's west edge (MY), the x/z
and B/C buffers halfway across the logic (R0) and the parameter macro on
the east edge (R0). The band runs on under the tile, so that the buses
reach both halves of the strip. The front end and the gate sit near the
token pins, and the DMA near the L2 pins.

Inside a partition the four state macros stand in two facing pairs (MY,
then R0), so that their pin edges face the logic between them. The
interface logic, page-link buffers and BIST sequencing sit in a strip
along the south edge beside the pins. Every partition pin is on the south
edge. Macro pins are on M4 on one long side only, and M5 and M6 cross the
macros. Partitions route on M1 to M6 with their supply pins on M6. The
top routes signals up to M7 and carries power on M5 and M6 straps at
5.4 um, on M7 straps at 5.4 um over the whole strip and on M8 and M9. Over
the two narrow top macros (B/C and x/z, 8.4 um wide) its M5 straps stand
at 2.16 um, so that each of their supply bars meets four of them.

Supply enters the top at flip-chip bumps. M9 carries vertical straps of
2.0 um, a VDD and a VSS strap every 10.8 um, each VSS strap 7.2 um east of
a VDD strap, over an M8 mesh of the same width and pitch. Each rail's bumps stand on a 43.2 um square grid, on every
fourth strap of the rail; the VSS grid sits on the VSS straps 18.0 um
east of the VDD grid, the nearest to half its pitch, so the strip holds
three rows of 18 bumps a rail. A bump's 16 um pad lands on its strap. The static IR
check of the top feeds each rail at these pads only, five points along
each pad (``signoff/ssm_top.bumps.toml``, written by
``scripts/bump_sources.py`` from the top's DEF). A partition is fed at
its M6 supply pins by the top's grid, so the two levels' drops add.

The outline follows from the partition's utilization, which is the
standard-cell area (taps, buffers and clock cells included, fill and
decap excluded) over the core area less the macro footprints, at 52%.
Sign-off's own utilization figure counts the macros and is only reported.
The flow derives the outline from the synthesized area, as in this
example from run part-l3 (``runs/``):

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cell area
     - 3,595 um2 (5,531 flip-flops)
   * - growth of the scan flip-flops
     - 403 um2
   * - allowance for repair and the clock tree, 15%
     - 600 um2
   * - taps
     - 133 um2
   * - planned cell area
     - 4,731 um2
   * - core less macros at 52%
     - 9,098 um2
   * - four macro footprints (16.72 x 84.0 um)
     - 5,618 um2
   * - partition core at 52%
     - 143.9 x 102.3 um
   * - partition core on the site and row grid (frozen)
     - 144.288 x 102.330 um, 14,765 um2
   * - partition die, with 1.296 um and 1.080 um margins (frozen)
     - 146.880 x 104.490 um, 15,347.5 um2
   * - top core (four partitions, two 5.2 um channels, a 163.3 um top
       tile and a 34.0 um band)
     - 761.184 x 138.510 um, 5.5 to 1
   * - top die, with 1.296 um and 1.080 um margins
     - 763.776 x 140.670 um, 107,440 um2

The routed partition of run part-r7 holds 4,565 um2 of cells in this
core, 49.9% of the 9,147 um2 of core less the macros
(``scripts/check_utilization.tcl``).

The partition's height is chosen so that the whole engine stays a strip of
about five to one, and its width then follows from the area. The
partition's outline above is frozen with the partition's RTL. The top
tile's width follows from the top's synthesized area at a tile density of
0.60. The outline frozen at RTL freeze (run top-r9, 8,086 um2, a 168.9 um
tile, 108,230 um2 of die) sets the die-area goal. After the register
recovery the top synthesizes to 7,755 um2, which gives the 163.3 um tile
and the die in the table (run top-r12).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - derivation
   * - core clock
     - 1066.67 ps
     - 937.5 MHz, setup uncertainty 32 ps, hold 10 ps, 5% OCV, SS
       0.63 V 100 C, hold also at FF
   * - token ports
     - 604 ps inside
     - 1066.67 ps less 430 ps outside and 32 ps uncertainty
   * - L2 ports
     - 504 ps inside
     - 1066.67 ps less 530 ps outside and 32 ps uncertainty
   * - ring ports
     - 2718 ps inside
     - 5000 ps less 2250 ps outside and 32 ps uncertainty
   * - scan ports
     - 6968 ps inside at the top and 2468 ps in a partition in ``shift``
     - 10 ns less 3 ns outside for the tester at the top, or less the
       partition ports' 75%, and 32 ps uncertainty; in ``func`` and
       ``mbist`` nothing samples them, and they get 100 ps outside, a
       flip-flop beside the pin
   * - partition ports
     - 266 ps each side
     - 25% of the period from an input pin to its first flip-flop and
       from the last flip-flop to an output pin, leaving at least 60% of
       the period to the band between two flip-flops
   * - partition input hold
     - 50 ps outside
     - the band's path to each partition input carries the delay that
       hold needs at FF, because the partition's 266 ps leave no room
       for delay cells
   * - broadcast
     - 2 cycles
     - issue flip-flop, one band stage beside each pair of partitions,
       partition input flip-flop; the limit is 4 cycles, and all
       partitions load in the same cycle
   * - static IR drop
     - 1.0% partition, 2.0% top
     - the levels' drops add, so the 3.0% limit is shared; 3 mW for each
       256x128 macro and 1.5 mW for each other macro
   * - Vt mix
     - SLVT at most 25% of cells
     - at each level and in total
   * - scan
     - 8 chains a level, at most 1,000 flip-flops each
     - at most 8,000 flip-flops in a partition, and 8,000 in the top,
       where the ``ring_clk`` flip-flops share a chain with ``clk``
       flip-flops behind a lockup latch (7,793 on ``clk`` beside 207 on
       ``ring_clk``)
   * - pass interval
     - at most 4,608 cycles
     - at ``LANES = 1``, sustained, paged or resident; the limits at two
       and three lanes are in section "Throughput"
   * - memory BIST
     - under 12,000 cycles
     - 10 operations on each of 256 addresses, plus the pipeline
   * - cells
     - 22,000 a partition, 63,000 in the top
     - the partition's estimate, and the top's synthesis at full function
       at RTL freeze (62,664 cells in run top-r11) in place of its first
       estimate of 16,000; the size check allows 1.5 times each
   * - die area
     - at most 15,348 um2 a partition and 108,231 um2 for the top
     - the outline frozen at RTL freeze, the partition at 52% utilization,
       the top from four partitions, two channels and the top tile

Top inventory
-------------

The table counts the top's flip-flops and cells by unit for the RTL of
run top-r11 (``make inventory``). The flat column comes from the flow's
own synthesis, which flattens the top and gives 9,792 flip-flops and
62,664 cells. The other two columns come from a synthesis with the same
mapping that keeps the hierarchy, so that every cell has a unit. It counts
more (85,503 cells), because constants and shared terms no longer cross a
unit's boundary, so use it for the split and not for the total.

.. include:: top_inventory.rst

The plan's first estimate of 16,000 cells for the top left out most of
what the top holds at full function. The four page-out buffers hold six
256-bit beats each for the partition's link credits (10,812 cells). The
SiLU unit carries an FP32 multiplier and the logistic interpolation
(16,974 cells), and the gate and the discretization add two more
multipliers. The history and parameter macros' collars hold 256-bit and
128-bit write-data and read registers, as the memory plan requires. These
alone exceed the estimate, which is why the top's planned size is its
synthesis at RTL freeze.

The top's RTL was then changed to bring its flip-flops toward the scan
budget (design review R13 and T1 to T9). The flat synthesis went from
9,792 to 9,081 flip-flops:

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops at freeze
     - after
     - change
   * - ``u_token.u_params``
     - 668
     - 467
     - one set of D and step held, the next pass's set in free words of
       the parameter macro, one context entry
   * - ``u_token.u_xz``
     - 509
     - 372
     - two x/z staging entries instead of three
   * - ``u_dma_rd``, ``u_dma_wr``, ``u_seq``
     - 3,622
     - 3,425
     - job bases read from the sequencer, one page-in beat count in place
       of four credit counts, the command pipe encoded, the context
       multiplier and the request skid narrowed
   * - ``u_token.u_silu``, ``u_token.u_gate``, ``u_token.u_disc``,
       ``u_token.u_front``
     - 3,875
     - 3,699
     - top-only adder and multiplier copies that fold zero and infinity
       into the exponent and keep only the bits their consumers read,
       the logistic's table one stage later, the discretization's product
       in two stages
   * - every other unit
     - 1,118
     - 1,118
     -

The scan flip-flops are then 9,075 (8,868 on ``clk``), against 8,000 in
eight chains of 1,000, so the scan target is still missed. The page-out
buffers (1,536 flip-flops) follow from the partition's six link credits,
the macros' write-data and read registers from the memory plan, and the
remaining pipeline registers from the clock. Cuts that would have slowed
the front end's last row quad (a four-entry SiLU queue, x beats held in
the port register) made the next header miss the sequencer's 64-cycle
wait and raised the pass interval to 6,400 cycles (T8).

Arithmetic
----------

.. include:: arithmetic.rst
   :start-line: 3
