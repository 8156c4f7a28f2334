Thirteenth pass
===============

This pass follows the twelfth pass (``twelfth_pass.rst``). It brings the
sustained pass interval at two and three lanes within the limits that
the specification gives for each lane count (section "Throughput"),
without changing the netlists of the delivered ``LANES = 1``. The layout
of runs part-r16 and top-r22 therefore stands for the new RTL as it did
for the old one.

Where the time went
-------------------

A monitor module, bound to the sign-off bench built at ``LANES = 3`` with
assertions and not committed, printed the front end's state changes, the
sequencer's pass and page-in events, the DMA's load start and end, and
for each convolution the cycles in which a group could not start and why.
The runs were the ``workload`` runs of ``make test-lanes`` (L2 latency of
30 cycles) on commit 932b95a.

- Paged, 4,344 cycles a pass: the page-in of the next context ran from
  cycle 8,856 to 13,115 (4,259 cycles), and each pass started only when
  it had ended. The two staging registers, each shared by two
  partitions at one flit a cycle, take half a beat a cycle, so 2,048
  state beats need at least 4,096 cycles.
- Resident, 2,388 cycles a pass: the front end set the pace. A
  convolution took 1,971 to 1,981 cycles for its 1,536 terms, of which
  331 to 412 cycles waited for a free x/z entry and 16 to 107 for room in
  the SiLU queue, and the next packet's parameter load followed it: 396
  cycles for 121 beats (one beat every three cycles behind 30 cycles of
  latency), then the 8 cycles of PARAM. The pass itself takes six rounds
  of 256 cycles at three lanes.

The header of the next packet reaches the front end only when the last x
beat of the packet before has been taken, a few cycles before that
convolution ends, so the load of a packet cannot start earlier: its
context, and with it the address of its parameters, is not known before.
What can overlap is the rest of the load with the packet's own
convolution.

What changed, at two and three lanes only
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - change
     - resident at three lanes
     - paged at three lanes
   * - before (932b95a)
     -
     - 2,388
     - 4,344
   * - first form
     - one page-in stage per partition (``ssm_dma_pgin_part``); four x/z
       entries; the DMA loads A and D, then all B and C weights, then
       the x weights by quarter of quads; PARAM after 41 beats, and the
       x weights written during the convolution, each x group once its
       quarter is in
     - 1,951: the convolution 1,778 to 1,780 cycles, 235 to 237 of them
       waiting for the SiLU queue, and 163 cycles from the convolution's
       end to PARAM
     - 3,355: a page-in of 3,219 cycles, within the pass
   * - final form
     - a SiLU queue of 16 sums; the B and C weights loaded pair of
       groups by pair of groups, five beats each, and PARAM after the
       beat of A and D alone, each B or C group starting once its pair
       is in
     - 1,589: the convolution 1,627 to 1,644 cycles (68 to 85 waiting
       for the SiLU queue, 16 for an x/z entry), 43 cycles from its end
       to PARAM
     - 3,355: a page-in of 3,219 cycles

The load writes into the port cycles of the parameter macro that the
convolution's reads (fetch counts 0, 3, 7, 11 and 15), the reads that may
be granted to the discretization and the gate (fetch counts 1 and 2, or
an idle port), PARAM and the step write leave, from a parameter beat
register of its own, because the convolution writes its history taps
through the history write-data register in which the load's beats also
land. Assertions check that such a write meets no other access, and that
a convolution ends with all 121 beats written. The next packet's load
still waits until this packet's convolution has ended.

Results
-------

``make test-lanes`` on commit 6dfb650 (the bench built with assertions,
on cases the reference model writes for each lane count): 8 of 8 runs
pass. Commit 4a54d3c adds the bench's ``core_reset`` (with
``core_reset_edge`` and ``stale_resets``), ``stalls``, ``mode_switch`` and
``flush_load`` sequences at each lane count, on cases of the same shape
as those of one lane: 16 of 16 pass, with the same intervals. The reset
run's case gives no count of writes, because core resets abandon passes
(with the paged case, which counts them, it failed on ``23016 L2 writes
in the run, 12720 expected`` with every result and every final image
right).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - paged, before
     - paged
     - limit
     - resident, before
     - resident
     - limit
   * - 2
     - 4,376
     - 3,361
     - 3,692
     - 2,394
     - 2,111
     - 2,560
   * - 3
     - 4,344
     - 3,355
     - 3,692
     - 2,388
     - 1,589
     - 1,877

With the same bench at three lanes, further runs pass too: ``stalls``
on the paged case (seed 1 with 60% write stalls, seed 2 with 40%
stalls) and on the resident case (seed 3, 40% stalls), and ``stalls`` on
the resident and paged interval cases with an L2 latency of 300 and 1,000
cycles, in which the load trails the convolution.

A copy of the RTL in which every group starts without waiting for its
weights (``params_in`` tied high in ``g_overlap``) fails each of the four
runs of ``make test-lanes`` at three lanes with wrong outputs (for example
``result pass 0 beat 0: 2 of 8 elements differ``), and the run at an L2
latency of 1,000 cycles stops at the assertion that a convolution ends
with every weight written. So the lane runs see a group that starts
before its weights.

A paged pass is now bound by the L2 write port (2,120 beats at two beats
in three cycles, 3,180 cycles), and a resident pass by the lanes at two
lanes (eight rounds of 256 cycles) and by the convolution at three.

The delivered lane count
------------------------

The first form changed the top's netlist at ``LANES = 1``, although its
logic there was the same: a parameter added to the shared stage module
and front-end registers that are constant at one lane, which the top's
synthesis keeps as flip-flops until mapping, gave the mapper another
netlist (found by synthesizing the top with each change alone). The two-
and three-lane logic therefore sits in generate blocks of its own
(``g_overlap`` in ``ssm_front.sv``, ``g_parts`` in ``ssm_dma_rd.sv``) and
in the module ``ssm_dma_pgin_part``, and the blocks they replace are
built only at one lane. The flow's synthesis of commit 6dfb650 gives the
same files as on f957094, byte for byte: ``ssm_top`` md5 caa823b8…,
``ssm_part`` md5 7e65bd1e….

The sign-off command's function checks on commit 6dfb650, both levels
(``--only lock,design,bench,coverage,mutants``): 5 passed each. The top
keeps coverage at 98.9% of lines and 97.5% of branches and catches 30 of
30 mutants and 18 of 20 in control logic; its two survivors are the same
as before and now sit at ``ssm_front.sv:638`` and ``ssm_dma_rd.sv:242``.

Not run
-------

- No layout, timing or gate-level run at two or three lanes. The flow's
  synthesis of the top at ``LANES = 3`` (a copy of commit 6dfb650 with
  the package's lane count edited) ends with no problem in Yosys's
  check: 11,433 flip-flops and 8,687 um2 of cells, against 9,080 and
  7,694 um2 at one lane. The timing of the new logic is not known. With four
  page-in stages, the response ready and the stages' load enables choose
  among four stages where one lane chooses between two, on the L2 read
  response path that limits the top at one lane.
- At two and three lanes the bench's ``numerics``, ``outhold``,
  ``ring_reset``, ``regs`` and MBIST runs are not part of
  ``make test-lanes``; ``outhold`` passed once at three lanes on the
  paged case.
