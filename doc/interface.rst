Stitchbird-SSM interface
========================

This is what you see at the ports and registers of ``ssm_top``. It is
written to be verified from: every format, order and outcome that a
testbench needs is given here, and nowhere else. Arithmetic is in the
specification, section "Arithmetic".

Ports
-----

All ports except the ring are synchronous to ``clk``. Ring ports are
synchronous to ``ring_clk``. Every output comes from a flip-flop. The six
handshake outputs of the token and L2 ports are the AND of their own
flip-flop and the core's port-enable flip-flop, and ``tok_reset`` is the
inverse of that enable, so they too change only on ``clk`` edges. The one
exception is that the enable closes at once when both resets are low, and
may when ``rst_n`` falls before the third ``clk`` edge after ``ring_rst_n``
rises (see Resets).

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 937.5 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``tok_in_valid``, ``tok_in_ready``
     - in, out
     - 1
     - token input handshake
   * - ``tok_in_data``
     - in
     - 128
     - token input beat, eight BF16 elements
   * - ``tok_in_last``
     - in
     - 1
     - marks beat 80 of a packet
   * - ``tok_out_valid``, ``tok_out_ready``
     - out, in
     - 1
     - result handshake
   * - ``tok_out_data``
     - out
     - 128
     - result beat, eight BF16 elements
   * - ``tok_out_last``
     - out
     - 1
     - marks beat 31 of a result packet
   * - ``tok_reset``
     - out
     - 1
     - high while the core logic is in reset
   * - ``l2_rd_req_valid``, ``l2_rd_req_ready``
     - out, in
     - 1
     - L2 read request handshake
   * - ``l2_rd_req_addr``
     - out
     - 32
     - byte address, 32-byte aligned
   * - ``l2_rd_req_tag``
     - out
     - 8
     - request tag
   * - ``l2_rd_rsp_valid``, ``l2_rd_rsp_ready``
     - in, out
     - 1
     - L2 read response handshake
   * - ``l2_rd_rsp_data``
     - in
     - 256
     - read data
   * - ``l2_rd_rsp_tag``
     - in
     - 8
     - tag of the request answered
   * - ``l2_wr_req_valid``, ``l2_wr_req_ready``
     - out, in
     - 1
     - L2 write request handshake
   * - ``l2_wr_req_addr``
     - out
     - 32
     - byte address, 32-byte aligned
   * - ``l2_wr_req_data``
     - out
     - 256
     - write data
   * - ``l2_wr_req_tag``
     - out
     - 8
     - request tag
   * - ``l2_wr_rsp_valid``, ``l2_wr_rsp_ready``
     - in, out
     - 1
     - L2 write response handshake
   * - ``l2_wr_rsp_tag``
     - in
     - 8
     - tag of the write answered
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_first``
     - in
     - 1
     - incoming flit, first flit of a packet
   * - ``ring_in_data``
     - in
     - 32
     - incoming flit data
   * - ``ring_out_valid``, ``ring_out_first``
     - out
     - 1
     - outgoing flit, first flit of a packet
   * - ``ring_out_data``
     - out
     - 32
     - outgoing flit data
   * - ``test_mode``
     - in
     - 1
     - scan test: bypasses clock gates and reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``mbist_mode``
     - in
     - 1
     - memory BIST mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - scan chains: bits 8p to 8p+7 for partition p, bits 32 to 39 for the
       top; driven and sampled only in scan shift, at 100 MHz

A transfer takes place on a ``clk`` edge at which both valid and ready are
high. A valid, once raised, stays high with its data unchanged until the
transfer. A ready may rise and fall freely. Both directions of every
handshake obey this, the engine's as well as its neighbors'.

Token input
-----------

A pass starts with one packet of 81 beats. Element ``i`` of a beat is
``data[16i+15:16i]``. ``tok_in_last`` must be high on beat 80 and low
otherwise.

.. list-table::
   :header-rows: 1

   * - beat
     - contents
   * - 0
     - elements 0 to 3: step of heads 0 to 3 (BF16); bits 79:64: context
       number (unsigned); bits 127:80: reserved, ignored
   * - 1 to 8
     - B, channels ``8(beat-1)`` to ``8(beat-1)+7``
   * - 9 to 16
     - C, channels ``8(beat-9)`` to ``8(beat-9)+7``
   * - ``17 + 4q + h``
     - elements 0 to 3: x of head ``h``, rows ``4q`` to ``4q+3``;
       elements 4 to 7: z of head ``h``, rows ``4q`` to ``4q+3``
       (``q`` from 0 to 15, ``h`` from 0 to 3)

The engine counts beats. A packet whose ``tok_in_last`` is not high exactly
on beat 80 sets ``ERROR.framing``, and its beats are still taken by count.

Token output
------------

Each pass returns one packet of 32 beats, in pass order.

.. list-table::
   :header-rows: 1

   * - beat
     - contents
   * - ``2q``
     - elements 0 to 3: head 0, rows ``4q`` to ``4q+3``;
       elements 4 to 7: head 1, rows ``4q`` to ``4q+3``
   * - ``2q + 1``
     - elements 0 to 3: head 2, rows ``4q`` to ``4q+3``;
       elements 4 to 7: head 3, rows ``4q`` to ``4q+3``

The gate releases rows in this order at any lane count.

The two streams are independent inside the matrix engine, but the engine
ties them together: the front end of pass k+1 may overwrite an entry of
the x/z buffer only after the gate of pass k has read it, and the gate
drains only through ``tok_out``. A matrix engine must therefore never make
``tok_out_ready`` wait for progress on ``tok_in``. Holding ``tok_out_ready``
low stalls the gate and then the front end, and loses nothing.

L2 ports
--------

The engine pages state, convolution history and parameters over two
256-bit ports. Responses on each port return in request order. Every
response carries the tag of its request.

The tag is ``{generation[3:0], stream[3:0]}``. The generation starts at 0
at every reset of both domains (see Resets) and steps by one at the end of
every reset of the core alone. The engine discards a response whose
generation is not the current one. After a reset of the core alone it
also discards every response that it takes before every older request
has been answered, whatever its generation, because the generation
repeats after 16 such resets. It counts each discarded response in
``L2_STALE``. The
stream field says what the request was for: 0 state, 1 history, 2
parameters.

The engine keeps the number of outstanding reads and writes through a
reset of the core alone. After such a reset it issues no new request until
every older request has been answered, and ``STATUS.l2_idle`` shows this.
A host that restores a context in L2 after a core reset must wait for
``STATUS.l2_idle`` first, since an older write may still be in flight.

At most 64 reads and 64 writes are outstanding. The engine never reads
an address while a write to it is outstanding, so the L2 may complete
the two ports in any order relative to each other.

Context images
^^^^^^^^^^^^^^

Context ``c`` lives at ``CTX_BASE + c * CTX_STRIDE``. Offsets are in bytes.
Addresses are computed modulo 2^32. Images of contexts in use must not
overlap (``CTX_STRIDE`` at least 0x12000, or 0 for one shared image).
A 256-bit beat at byte address ``a`` holds bytes ``a`` to ``a+31``, and
bit ``k`` of the beat is bit ``k mod 8`` of byte ``a + k/8``.

.. list-table::
   :header-rows: 1

   * - offset
     - beats
     - contents
   * - ``0x00000 + 0x4000 h``
     - 512
     - state of head ``h``, in page order
   * - ``0x10000``
     - 72
     - convolution history
   * - ``0x11000``
     - 121
     - parameters

State words are 128 bits: four FP32 values of one column ``n`` and one row
quad ``q``, row ``4q+r`` in bits ``32r+31:32r``. Page order is the order
in which the lanes take the words. A pass runs in rounds. In round ``k``
lane ``l`` works on row quad ``k * LANES + l``, and the lanes step through
the columns 0 to 63 together. Word ``j`` of page order therefore is
column ``(j / LANES) mod 64`` of quad ``(j / (64 LANES)) LANES + j mod
LANES``, for quads below 16. At ``LANES = 2`` beat ``b`` of a head holds
quads ``2k`` (low half) and ``2k+1`` (high half) at column ``n``, with
``k = b / 64`` and ``n = b mod 64``. A last round with fewer quads than
lanes takes the remaining quads in lane order, so a head's page order has
exactly 1,024 words.

History beat ``24t + m`` holds tap ``t`` of channels ``16m`` to ``16m+15``
as BF16 (element ``i`` in bits ``16i+15:16i``). Tap 0 is the input three
tokens back, tap 2 the previous token's. Channels 0 to 255 are x (head
``c / 64``, row ``c mod 64``), 256 to 319 are B and 320 to 383 are C.

The parameters are 242 words of 128 bits, two to a beat (word ``2b`` in
the low half of beat ``b``). Word ``48t + m`` for ``t`` from 0 to 3 holds
the weights of tap ``t`` for channels ``8m`` to ``8m+7`` (BF16, channel
``8m+i`` in bits ``16i+15:16i``), word
``192 + m`` their biases (BF16), word 240 the FP32 values A of heads 0 to
3, and word 241 D of heads 0 to 3 (head ``h`` in bits ``32h+31:32h``).

Paging and passes
^^^^^^^^^^^^^^^^^

In paged mode (``CTRL.resident = 0``) every pass reads its context's
state, history and parameters from L2 and writes back the new state and
history. In resident mode the state and history stay in the engine's
memories, and only the parameters are read. The context image in L2 then
holds what was there before, until a flush writes it back.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - paged pass of context c
     - the new state of c replaces the old in L2, in place
   * - paged pass of c straight after a paged pass of c
     - correct: the engine starts the page-in of c only after the write
       responses of c's page-out, so this pass is slower
   * - resident pass of c while the memories hold c
     - state and history are used and updated in place; nothing is paged
   * - resident pass of c while the memories hold another context d
     - the engine flushes d (if it has resident passes not yet written
       back), then loads c from L2, then runs the pass
   * - ``CTRL.resident`` cleared while the memories hold resident state
     - the engine flushes that state to L2 before it starts another
       page-in
   * - ``CMD.flush``
     - writes the resident state and history to L2 and waits for the
       write responses; ``STATUS.dirty`` falls when it has finished. A
       flush that comes after a resident packet's first beat has been
       taken writes the state and history after that pass. With nothing
       dirty it writes nothing.

The memories hold an image address: a held context is flushed to the
address it was loaded from, and a resident pass whose image address is
the held one runs in place.

Only ``CTRL`` is read when a packet's first beat is taken, so a
``CTRL`` write during a pass applies from the next packet on.

Ring
----

The ring carries 32-bit flits. Every packet has two flits, and
``ring_*_first`` is high on the first. Idle cycles may come between the
two flits of a packet. A ring node passes every packet on unless its hop
count is zero.

.. list-table::
   :header-rows: 1

   * - flit
     - bits
     - contents
   * - 0
     - 31:28
     - type: 0 read, 1 write, 8 read response, 9 write response, 10 error
       response
   * - 0
     - 27:24
     - hop count, decremented by every node that passes the packet on
   * - 0
     - 23:20
     - return hop count, copied into the hop count of the response
   * - 0
     - 19:16
     - reserved, returned unchanged
   * - 0
     - 15:0
     - register address (word address)
   * - 1
     - 31:0
     - write data, read data, or zero

The node takes a packet whose hop count is zero and whose type is a read
or a write, and answers every one of them, writes included, with one
packet of the matching response type and the same address and reserved
bits. The response's hop count is the request's return hop count, and its
return hop count field is zero. A response to a read holds the data, a
write response holds zero.
A packet of any other type with a hop count of zero is dropped.

The node keeps one access in progress. A master must wait for the
response before it sends this node another access. An access that
arrives while another is in progress is dropped and sets
``RING_STATUS.overrun``.

The node sends its response between two packets that it passes on. It
keeps up to two flits of through traffic while it does, and passes them
on afterwards, so through traffic is delayed and never lost. The buffered
flits drain only through idle ring cycles, so a master must leave at
least two idle cycles on the ring for every response it expects. They may
come at any time after the access, before or after its response. A passed
packet is delayed by at most 40 ``ring_clk`` cycles.

While the core is in reset, the node answers every access with an error
response whose data is zero, and no register changes. The response's
first flit leaves at the latest 10 ``ring_clk`` cycles after the access's
last flit.

The ring outputs go low at the first ``ring_clk`` edge after
``ring_rst_n`` falls. The node takes flits again from the third edge after it
rises. A flit sampled earlier is ignored. A node leaving
ring reset then drops flits until the next flit with ``ring_in_first``
high.

Registers
---------

Registers are 32 bits wide and live in the core clock domain, except
``RING_STATUS``, which lives in the ring domain. Reserved bits read as
zero and ignore writes. Addresses not listed read as zero and ignore
writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - R
     - ``0x55D0_0000 + LANES``
     - identification
   * - 0x001
     - ``CTRL``
     - RW
     - 1
     - bit 0 ``enable``: take token packets; bit 1 ``resident``
   * - 0x002
     - ``CMD``
     - W
     - 0
     - bit 0 ``flush``, bit 1 ``clear_errors``; reads as zero
   * - 0x003
     - ``STATUS``
     - R
     - see text
     - bit 0 ``busy``, bit 1 ``dirty``, bit 2 ``l2_idle``,
       bit 3 ``mbist_mode``, bits 15:8 the low bits of the context
       that the memories hold (meaningful while ``dirty``)
   * - 0x004
     - ``CTX_BASE``
     - RW
     - 0
     - byte address of context 0; bits 4:0 read as zero
   * - 0x005
     - ``CTX_STRIDE``
     - RW
     - ``0x0002_0000``
     - bytes between contexts; bits 4:0 read as zero
   * - 0x006
     - ``PASSES``
     - R
     - 0
     - passes completed since reset; counts a pass when its last output
       beat is taken
   * - 0x007
     - ``ERROR``
     - R
     - 0
     - bit 0 ``framing``, set at the first beat whose ``tok_in_last`` is
       wrong; sticky, cleared by ``CMD.clear_errors``
   * - 0x008
     - ``L2_STALE``
     - R
     - 0
     - responses discarded as answers to older requests, saturating; cleared
       by every reset of the core
   * - 0x009
     - ``L2_OUTSTANDING``
     - R
     - 0
     - bits 6:0 reads, bits 22:16 writes
   * - 0x010
     - ``MBIST_CTRL``
     - W
     - 0
     - bit 0 ``start``; reads as zero
   * - 0x011
     - ``MBIST_STATUS``
     - R
     - 0
     - bit 31 ``done``, bit 30 ``running``, bits 20:0 fail, one a macro
   * - 0x020
     - ``RING_STATUS``
     - R
     - 0
     - bit 0 ``overrun``, cleared when read

``STATUS.busy`` is high from the first beat of a packet, a flush or a load
until its last output beat has been taken and its last write has been
answered. ``STATUS.dirty`` rises when a resident pass starts.
``STATUS.l2_idle`` is high when no L2 request is outstanding.

Register writes take effect on the cycle after they cross into the core
domain. A write to ``CTX_BASE`` or ``CTX_STRIDE`` while ``STATUS.busy`` is
high is taken, but the engine latches both when a packet's first beat is
taken, so it applies from the next packet on.

MBIST fail bits: bit ``4p + m`` is macro ``m`` of partition ``p``; bit 16
and 17 the history macros, 18 the parameter macro, 19 the x/z buffer, 20
the B/C buffer.

Memory BIST
^^^^^^^^^^^

``mbist_mode`` selects the BIST paths into every macro. While it is high
the engine takes no token packet, issues no L2 request, and
``MBIST_CTRL.start`` starts a March C- run over all 21 macros at once. A
start written while ``mbist_mode`` is low is ignored, and so is a start
written during a run. A run ends with
``MBIST_STATUS.done`` high and one sticky fail bit for each macro. The
next start clears done and every fail bit. March C- is ⇕(w0) ⇑(r0,w1)
⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0) over 256 addresses with all-zero and
all-one words. A 64-word macro acts only at addresses below 64.

Resets
------

``rst_n`` and ``ring_rst_n`` are each asserted for at least 20 ns and
released through a two-stage synchronizer on their own clock. A reset of
one domain alone leaves the other running.

While the core is in reset, ``tok_in_ready``, ``tok_out_valid``,
``l2_rd_req_valid``, ``l2_wr_req_valid``, ``l2_rd_rsp_ready`` and
``l2_wr_rsp_ready`` are low and ``tok_reset`` is high. These outputs
change at the first ``clk`` edge after ``rst_n`` falls. A transfer at that
edge completes on both sides and counts, and no transfer takes place from
the next edge until the core logic has left reset. The core logic enters
reset at that same edge. It leaves reset, and the outputs are released,
on the third ``clk`` edge after ``rst_n`` rises at the latest. When both
resets are low, these outputs close at once, without waiting for a clock
edge, and they may also do so when ``rst_n`` falls before the third ``clk``
edge after ``ring_rst_n`` rises; the L2 ports must then be idle.

``tok_reset`` tells the matrix engine to abandon any packet open in either
direction. After a core reset the engine expects a new packet from beat 0,
and its first output beat is beat 0 of a new result packet.

While the ring is in reset, ``ring_out_valid`` is low and ring inputs are
ignored. The core keeps running. A register access that had crossed into
the core before the ring reset completes, and its response is lost.

Assert both resets together only while ``STATUS.busy`` is low and
``STATUS.l2_idle`` high, or with the L2 slice in reset too, because a
reset of both domains clears the L2 outstanding counts and the generation.
A reset of both domains is one in which both resets are low at the same
``clk`` edge. A fall of either reset before the third ``clk`` edge after
the other rises may count as one too, or as a reset of its own domain
alone, and the rule for asserting both resets together applies to it.
Send no register access before ``clk`` has had an edge with ``rst_n`` low.

``test_mode`` and ``mbist_mode`` change only while both ``rst_n`` and
``ring_rst_n`` are asserted.
