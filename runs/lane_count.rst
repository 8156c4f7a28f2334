Lane count at the first synthesis
=================================

The plan sets ``LANES`` after the first synthesis of ``ssm_part`` to the
value whose cell count comes nearest the estimate of 22,000 cells.

The partition was synthesized with Yosys at each lane count, with the
state macros as black boxes and the ASAP7 RVT cells at the SS corner
(``tests/unit/part/synth.sh``). Every count ran the same RTL, which
elaborates and passes the partition's unit testbench at all three counts.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - flip-flops
     - clock gates
     - state update per pass
   * - 1
     - 31,124
     - 7,077
     - 53
     - 4,096 cycles
   * - 2
     - 50,294
     - 9,028
     - 72
     - 2,048 cycles
   * - 3
     - 69,329
     - 11,029
     - 91
     - 1,536 cycles

One lane costs about 19,000 cells. Of these about 13,500 are the three
FP32 multipliers and two FP32 adders of the lane. The partition without
its lanes is about 12,000 cells, of which the page-in and page-out
buffers and the four memory wrappers take most.

``LANES = 1`` is nearest 22,000, so it is the design value. A pass then
takes 16 rounds of 256 cycles, and the throughput goal is
4,096 + 512 = 4,608 cycles. The L2 read port carries 2,241 beats in that
time, so it is no longer the bound.

Even at one lane the partition is 9,000 cells over the estimate. The
estimate did not allow for full FP32 multipliers in the lane. The count
stays under the size check's bar of 66,000 cells.
