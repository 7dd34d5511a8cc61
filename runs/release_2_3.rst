Release 2.3
===========

Release 2.3 is commit 04a4e86. It keeps the RTL of release 2.0 and the outline, and puts eleven groups of spare cells
into the base layers of the three levels, so that a later change can be made in metal only (specification, Spare
cells, and run record "Spare cells in the base layers"). ASAP7 hold repair uses the kit's hold buffer, and the three
levels are placed and routed again. We cloned main into a fresh folder beside the working checkout, gave the clone
an empty build folder, and ran::

   make release

This rebuilt the three levels from synthesis to GDS, wrote their hand-off views and power files, ran the sign-off
command with ``--release`` on each configuration, and ran the project's own checks on the three layouts, the spare
check among them. It took 3,887 s on 15 cores with 8 threads per layout step and ended with exit 0. The three final
DEFs are byte for byte those of the working builds that runs ``r23-asap7``, ``r23-asap7_fast`` and ``r23-sg13g2``
signed off with ``--record`` (md5 30f34a3a..., de0b8f27... and 776813db...), and the ``record`` check found the
figures of ``runs/signoff.csv`` again on all three. A clean clone of main passed CI in 459 s while the release ran
beside it.

Output lines
------------

::

   /opt/eda/bin/python3 checks/check_topmetal2.py build/sg13g2/final.gds || status=1; \
   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 116 s
   PASS  slack        36 of 36 items passed, 122 s
   PASS  bench        16 of 16 items passed, 387 s
   PASS  coverage     3 of 3 items passed, 436 s
   PASS  gatesim      24 of 24 items passed, 476 s
   PASS  mutants      2 of 2 items passed, 501 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS midleton_cal_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
     SCAN SHIFT PASS: 20 chains, 4616 flops, 762 shifts at 10.0 ns
     RESET X PASS: 4483 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1419, 26, 1419 endpoints, none a path within one clock
   asap7: PASS spares: 5 of 5 items pass
   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 77 s
   PASS  slack        36 of 36 items passed, 78 s
   PASS  bench        16 of 16 items passed, 227 s
   PASS  coverage     3 of 3 items passed, 249 s
   PASS  gatesim      24 of 24 items passed, 266 s
   PASS  mutants      2 of 2 items passed, 305 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS midleton_cal_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
     SCAN SHIFT PASS: 20 chains, 4616 flops, 762 shifts at 40.0 ns
     RESET X PASS: 730 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1419, 26, 1419 endpoints, none a path within one clock
   sg13g2: PASS spares: 5 of 5 items pass
   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 131 s
   PASS  slack        36 of 36 items passed, 133 s
   PASS  bench        16 of 16 items passed, 380 s
   PASS  coverage     3 of 3 items passed, 383 s
   PASS  gatesim      24 of 24 items passed, 457 s
   PASS  mutants      2 of 2 items passed, 485 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS midleton_cal_asap7_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
     SCAN SHIFT PASS: 20 chains, 4616 flops, 762 shifts at 10.0 ns
     RESET X PASS: 4982 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1419, 26, 1419 endpoints, none a path within one clock
   asap7_fast: PASS spares: 5 of 5 items pass
   PASS vt_share: SLVT 4.9% of cells, at most 25%
   PASS vt_share: SLVT 9.3% of cells, at most 25%
   topmetal2: 0 shapes, 0.0 um2 in midleton_cal
   PASS topmetal2: no line wider than 5 um runs over 50 um within 5 um of another
   sg13g2: PASS tie wire: 845 tie nets of sg13g2, bound 15.0 um a load pin; longest tie_l_hi_290_net 104.2 um on 8 pins; most wire a pin tie_l_hi_185_net 14.7 um a pin on 2 pins

Not part of the release run: the placements of other seeds (pending row ``global_route_other_placements``, run
record "Spare cells in the base layers"), the budgets (``make budgets``), the clock slews (``make clock-slew``), the
spare reach script (``scripts/spare_reach.tcl``, whose figures the kit settings hold) and a change in metal with the
spares (design review R8-5).
