Runs
====

Every run that decided something is listed here, failed ones too. Slack is
setup slack in ``func`` at the slow corner (SS, 0.63 V, 100 C) with
placement parasitics and ideal clocks, before the clock tree. Hold,
overflow and DRC come with routing and are not reached yet. Area is the
placed standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - part-l2
     - ``ssm_part``
     - ``LANES = 2``, first partition RTL
     - placement
     - +35.0
     - 0
     - not run
     - not run
     - not run
     - 6,887
   * - top-trial
     - ``ssm_top``
     - first token path (100,819 cells)
     - global placement
     - -676.2
     - -727,081
     - not run
     - not run
     - not run
     - 12,836 (synthesis)
   * - part-l1
     - ``ssm_part``
     - ``LANES = 1``, narrow lane multipliers
     - placement
     - +59.7
     - 0
     - not run
     - not run
     - not run
     - 3,925
   * - top-l1
     - ``ssm_top``
     - ``LANES = 1``, shrunk token path, registered L2 responses
     - global placement (timing repair did not finish)
     - -382.4
     - -186,832
     - not run
     - not run
     - not run
     - 8,606 (synthesis)

The records below give the cause and the fix of each decision.

- ``lane_count.rst``: the first synthesis at one, two and three lanes, and
  the choice of one lane.
- ``flow_partition_outline.rst``: the partition outline from the first
  synthesis (run part-l2).
- ``trial_placement.rst``: runs part-l1 and top-l1, with report excerpts.

CI (``.ci/run`` on a clean clone, 4 jobs) passed all 7 steps in about 26
minutes on this machine: the case check 18 s, the model tests 14 s, the
partition's testbench and mutants 350 s, the top's 581 s, the flow through
global placement of the partition 298 s, and the early runs 97 s and
176 s.
