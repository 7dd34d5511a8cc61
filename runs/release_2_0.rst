Release 2.0
===========

Release 2.0 is commit ba62be6. It holds the saturation flag in the RTL and the testbench, and both kits are laid out
again at the frozen outline with the area and power recovery of run record "Area and power recovery". We cloned main
into a fresh folder beside the working checkout, gave the clone an empty build folder, and ran::

   make release

This rebuilt both levels from synthesis to GDS, wrote their hand-off views and power files, ran the sign-off command
with ``--release`` on both configurations, and then ran the project's own checks on both layouts. It took 1,382 s on
15 cores with 8 threads per layout step, and ended with exit 0. Both final DEFs are byte for byte those of the
working builds that runs ``r20-asap7`` and ``r20-sg13g2`` signed off (md5 2a364a25... on ASAP7 and f6ced1fe... on
SG13G2), and the ``record`` check found the figures of ``runs/signoff.csv`` again.

Output lines
------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 83 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS midleton_cal_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
     SCAN SHIFT PASS: 20 chains, 4616 flops, 762 shifts at 10.0 ns
     RESET X PASS: 4483 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
     RESET X PASS: 4483 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1419, 26, 1419 endpoints, none a path within one clock
   PASS exception reach, shift: exceptions reach 4, 0, 26, 1419, 26, 1419 endpoints, none a path within one clock
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 53 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS midleton_cal_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
     SCAN SHIFT PASS: 20 chains, 4616 flops, 762 shifts at 40.0 ns
     RESET X PASS: 730 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
     RESET X PASS: 730 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1419, 26, 1419 endpoints, none a path within one clock
   PASS exception reach, shift: exceptions reach 4, 0, 26, 1419, 26, 1419 endpoints, none a path within one clock
   PASS vt_share: SLVT 9.5% of cells, at most 25%
   PASS topmetal2: no line wider than 5 um runs over 50 um within 5 um of another

The hand-off power files of the release build:

.. list-table::
   :header-rows: 1

   * - Load point
     - ASAP7
     - SG13G2
   * - Full load
     - 13.479 mW
     - 62.979 mW
   * - Learner frozen
     - 7.469 mW, 55.4% (limit 70%)
     - 37.651 mW, 59.8% (limit 70%)
   * - Idle
     - 1.305 mW, 9.7% (limit 15%)
     - 6.597 mW, 10.5% (limit 15%)
   * - Flops behind clock gates
     - 4,305 of 4,620, 93.18%
     - 4,305 of 4,620, 93.18%

Not part of the release run: the placements of other seeds (pending row ``global_route_other_placements``), the
budgets (``make budgets``) and the clock slews (``make clock-slew``), which were made on the working builds of the
same layouts.

An earlier candidate, commit 096e615, passed the same ``make release`` in 1,398 s before the ASAP7 scan chains were
ordered by clock leaf (rows ``release_candidate_096e615``). Its ASAP7 layout was that of commit 6a79979, and its
SG13G2 layout is the one released here.
