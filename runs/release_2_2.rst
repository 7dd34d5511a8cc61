Release 2.2
===========

Release 2.2 is commit decd2b9. It signs the 1.25 GHz grade off and keeps the RTL of release 2.0. The test cases
start their samples at active edge 18,000 (``tests/cases/README.rst``, Start edge), the bench has a twelfth run,
``access``, and a model that follows a write cut by a ring reset (``tb/README.rst``), and routed repair on both ASAP7
levels keeps 12 ps of hold (run record "Hold of the ASAP7 levels at sign-off"). The SG13G2 layout is that of release
2.1. We cloned main into a fresh folder beside the working checkout, gave the clone an empty build folder, and
ran::

   make release

This rebuilt the three levels from synthesis to GDS, wrote their hand-off views and power files, ran the sign-off
command with ``--release`` on each configuration, and ran the project's own checks on the three layouts. It took
3,391 s on 15 cores with 8 threads per layout step and ended with exit 0. The three final DEFs are byte for byte
those of the working builds that runs ``r22-asap7``, ``r22-asap7_fast`` and ``r22-sg13g2`` signed off with
``--record`` (md5 f5e63773..., b2385454... and 0e1fd3e4..., the last that of release 2.1), and the ``record`` check
found the figures of ``runs/signoff.csv`` again on all three.

Output lines
------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 106 s
   PASS  slack        36 of 36 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 310 s
   PASS  bench        16 of 16 items passed, 353 s
   PASS  gatesim      24 of 24 items passed, 416 s
   PASS  mutants      2 of 2 items passed, 464 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS midleton_cal_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
     SCAN SHIFT PASS: 20 chains, 4616 flops, 762 shifts at 10.0 ns
     RESET X PASS: 4483 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1419, 26, 1419 endpoints, none a path within one clock
   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 63 s
   PASS  slack        36 of 36 items passed, 67 s
   PASS  bench        16 of 16 items passed, 238 s
   PASS  coverage     3 of 3 items passed, 243 s
   PASS  gatesim      24 of 24 items passed, 265 s
   PASS  mutants      2 of 2 items passed, 312 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS midleton_cal_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
     SCAN SHIFT PASS: 20 chains, 4616 flops, 762 shifts at 40.0 ns
     RESET X PASS: 730 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1419, 26, 1419 endpoints, none a path within one clock
   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 106 s
   PASS  slack        36 of 36 items passed, 109 s
   PASS  bench        16 of 16 items passed, 300 s
   PASS  coverage     3 of 3 items passed, 301 s
   PASS  gatesim      24 of 24 items passed, 394 s
   PASS  mutants      2 of 2 items passed, 430 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS midleton_cal_asap7_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
     SCAN SHIFT PASS: 20 chains, 4616 flops, 762 shifts at 10.0 ns
     RESET X PASS: 4982 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1419, 26, 1419 endpoints, none a path within one clock
   PASS vt_share: SLVT 5.2% of cells, at most 25%
   PASS vt_share: SLVT 8.9% of cells, at most 25%
   PASS topmetal2: no line wider than 5 um runs over 50 um within 5 um of another
   sg13g2: PASS tie wire: 834 tie nets of sg13g2, bound 15.0 um a load pin; longest tie_l_hi_242_net 101.0 um on 8
     pins; most wire a pin tie_l_hi_405_net 14.4 um a pin on 2 pins

The reset run on the RTL, the shift-mode exception reach and the other lines of each level passed as well. The bench
check of every level ran all twelve runs, and the gate-level check ran them on the synthesized and the final
netlist.

The hand-off power files of the release build:

.. list-table::
   :header-rows: 1

   * - Load point
     - ASAP7
     - ASAP7 grade
     - SG13G2
   * - Full load
     - 13.294 mW
     - 14.941 mW
     - 62.026 mW
   * - Learner frozen
     - 7.426 mW, 55.9% (limit 70%)
     - 8.256 mW, 55.3% (limit 70%)
     - 36.817 mW, 59.4% (limit 70%)
   * - Idle
     - 1.250 mW, 9.4% (limit 15%)
     - 1.437 mW, 9.6% (limit 15%)
     - 6.635 mW, 10.7% (limit 15%)
   * - Flops behind clock gates
     - 4,305 of 4,620, 93.18%
     - 4,305 of 4,620, 93.18%
     - 4,305 of 4,620, 93.18%

Not part of the release run: the placements of other seeds (pending row ``global_route_other_placements``), the
budgets (``make budgets``), the clock slews (``make clock-slew``) and the mutant draws of other seeds (run by hand on
ASAP7 only, ``tb/README.rst``).
