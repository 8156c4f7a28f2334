Eighteenth pass
===============

This pass follows the seventeenth pass (``seventeenth_pass.rst``). At
commit a6ebd19, ``make`` built run top-r26's layout, whose top misses
setup at SS at its sign-off (-75.9 ps), and so ``make signoff`` failed
the sign-off command's ``slack`` and ``record`` items at the top, which
``signoff/pending`` does not cover. Commit d634254 takes the two flow
changes that made that layout back (the input hold held to both levels'
clock reference in the ECO and the final stage, and the top's pins of a
layer 0.3 um apart), and keeps the ECO in two stages. The flow is then
that of commit aea1e1d, at which the delivered layout (run top-r24) was
built, apart from the split ECO and header comments. Both levels were
built again from an empty build folder (runs part-r18 and top-r27).
Figures are setup slack at SS and hold slack at FF unless a corner is
named.

Layout (runs part-r18 and top-r27)
----------------------------------

The machine was new, with no build folder. ``make -j2 FLOW_THREADS=12
flow-final`` ran on commit d634254 from 00:27 on 2026-12-28: the
partition to its final views and slew tables by 01:07, the top's
floorplan at 01:07, clock tree by 01:25, global route by 01:38, detailed route by
02:29, ECO repairs by 02:48, ECO route by 03:29, final database and GDS
by 03:35.

The partition's synthesis gave the same netlist as runs part-r16 and
part-r17 (md5 7e65bd1e...) and its ECO the same ``8_eco.odb`` as run
part-r17 (md5 feac3b7a...).

The top repeats run top-r24 stage for stage (run top-r24's stages up to
the detailed route are run top-r23's, which run top-r25 repeated from an
empty build folder):

.. list-table::
   :header-rows: 1

   * - stage of run top-r27
     - setup at SS / hold at FF
   * - clock tree, after repair
     - +5.5 ps / +8.5 ps
   * - global route, after repair
     - -1.3 ps / -4.4 ps
   * - detailed route: violations after each pass
     - 23,188, 3,647, 3,036, 181, 4, 2 (passes 6 to 11), 0
   * - routed, flow's extraction
     - +8.3 ps / -7.2 ps
   * - ECO: trunks realigned (6 changes, 431 trials)
     - +4.4 ps / -9.2 ps
   * - ECO: useful skew (one buffer, at ``u_dma_rd.rsp_ready_q``)
     - +17.9 ps / -9.2 ps (estimate)
   * - ECO: hold repair
     - 3 endpoints, 3 hold buffers; 51 cells changed
   * - ECO route: violations after each pass
     - 23,007, 3,734, 3,150, 138, 7, 2 (passes 6 to 9), 0
   * - final stage, flow's extraction: 2 trunk threshold swaps (43.4 ps
       at SS and 41.1 ps at FF on the trim's model), no low-Vt swap
     - +10.8 ps / +5.7 ps

The ECO's realignment, useful-skew and trunk trim reports are byte for
byte run top-r24's (``reports/top-r24_clock_realign.rpt``,
``_useful_skew.rpt`` and ``_trunk_trim.rpt``), and the layout picture
that ``flow/density_picture.py`` draws from the final DEF is byte for
byte ``ssm_top_final.png``.

Sign-off
--------

The partition's sign-off ran with ``--record`` (``-j 3``, beside the
top's flow, 01:08 to 01:32): SIGNOFF PASS, 28 passed, and the same 15
figures (``runs/signoff.csv`` did not change). The top's ran with
``--record`` (``-j 13``, 03:36 to 04:19): SIGNOFF PASS, 29 passed (the
lock check, not applicable in run top-r24's clone, passes here), with
the same 17 figures as run top-r24: setup +11.1 ps at SS, hold +5.7 ps
at FF (``runs/signoff.csv`` did not change;
``reports/top-r27_signoff.txt``).

With ``--record`` the ``record`` item is not applicable, so the top's
sign-off ran again without it, as ``make signoff`` runs it, into an
output folder of its own (``-j 8``, 04:20 to 05:12, beside the own
checks and the hand-off): SIGNOFF PASS, 30 passed, ``record`` 19 of 19
items passed, ``slack`` 63 of 63.

Own checks and hand-off
-----------------------

The own checks (``OWN_ONLY=1 JOBS=4 bash scripts/signoff.sh``, 04:19 to
04:47) on the sign-off folders above: 17 of 20 steps pass (19 of 22 with
the two sign-off runs). They fail as on run top-r24: the top's scan
(chains of 1,135 flip-flops against 1,000), and the flat timing of both
levels at FF in ``func`` and ``mbist`` (hold -10.7 ps, TNS -254.9 ps;
``shift`` meets it; +5.0 ps into the partitions). The cross-level clock
report passes: 43.9 ps between single flip-flops at SS and 42.9 ps at FF
against 53.3 ps, in ``func`` and ``mbist``.

``make -j2 handoff-ssm_part`` (beside the top's flow) and then ``make -j4
handoff`` (04:19 to 04:29, beside the own checks) wrote every view of
both levels; ``scripts/check_handoff.py`` found 0 failures at each level,
and the integration guide's generated tables came out unchanged.

What is open
------------

- ``flat-hold`` stays in ``signoff/pending``: the flat timing of both
  levels misses hold at FF on the L2 read response inputs, -10.7 ps in
  ``func`` and ``mbist``. The layout that met it (run top-r26) missed
  setup at SS at the top's sign-off by 75.9 ps (``seventeenth_pass.rst``).
- The top's scan chains (9,080 flip-flops), as before.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit d634254 with an empty HOME, at
nice 19 beside the flow's partition stages on 12 threads: 9 passed, 0
failed, in about 13 minutes. On a clean clone of commit f2c0ae2 (this record,
documents only), at nice 19 beside the top's sign-off: 9 passed, 0
failed, in about 21 minutes.
