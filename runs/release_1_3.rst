Release 1.3
===========

Release 1.3 is commit e9fbeb4. It adds the saturation flag ``SAT`` by an ECO on the routed databases of release 1.2
(run record "Saturation flag ECO"), and its deliverable is the ECO layout of each kit. The base levels are release
1.2's layouts, rebuilt from the same RTL and scripts. We cloned main into a fresh folder beside the working checkout,
gave the clone an empty build folder, and ran::

   make release

This rebuilt both base levels from synthesis to GDS, ran the ECO on each of them, wrote the hand-off views of all four
layouts, ran the sign-off command with ``--release`` on the four configurations, and then ran the project's own
checks on all four layouts. It took 3,513 s on 15 cores with 8 threads per layout step, beside a CI run
for its first four minutes, and ended with exit 0.

Output lines
------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 97 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS midleton_cal_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 88 s
   PASS  slack        36 of 36 items passed, 106 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS midleton_cal_asap7_sat: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
     SCAN SHIFT PASS: 20 chains, 4601 flops, 759 shifts at 10.0 ns
     RESET X PASS: 4483 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
     RESET X PASS: 4483 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1404, 26, 1404 endpoints, none a path within one clock
   PASS exception reach, shift: exceptions reach 4, 0, 26, 1404, 26, 1404 endpoints, none a path within one clock
     SCAN SHIFT PASS: 20 chains, 4616 flops, 783 shifts at 10.0 ns
     RESET X PASS: 4483 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
     RESET X PASS: 4483 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1419, 26, 1419 endpoints, none a path within one clock
   PASS exception reach, shift: exceptions reach 4, 0, 26, 1419, 26, 1419 endpoints, none a path within one clock
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 72 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS midleton_cal_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        36 of 36 items passed, 77 s
   PASS  frozen       7 of 7 items passed, 162 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS midleton_cal_sg13g2_sat: 30 passed; not applicable: macros, rebuilt, levels, faults
     SCAN SHIFT PASS: 20 chains, 4601 flops, 759 shifts at 40.0 ns
     RESET X PASS: 730 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
     RESET X PASS: 730 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1404, 26, 1404 endpoints, none a path within one clock
   PASS exception reach, shift: exceptions reach 4, 0, 26, 1404, 26, 1404 endpoints, none a path within one clock
     SCAN SHIFT PASS: 20 chains, 4616 flops, 774 shifts at 40.0 ns
     RESET X PASS: 730 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
     RESET X PASS: 730 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1419, 26, 1419 endpoints, none a path within one clock
   PASS exception reach, shift: exceptions reach 4, 0, 26, 1419, 26, 1419 endpoints, none a path within one clock
   PASS vt_share: SLVT 4.7% of cells, at most 25%
   PASS vt_share: SLVT 4.8% of cells, at most 25%
   PASS topmetal2: no line wider than 5 um runs over 50 um within 5 um of another
   PASS topmetal2: no line wider than 5 um runs over 50 um within 5 um of another
   release exit 0 after 3513 s

The hand-off of each layout wrote every view and passed its read-back checks, and each power file states that every
input of the layout and of the checks is as committed. The power files of the ECO layouts give the figures of the run
record "Saturation flag ECO" (13.756 and 65.544 mW at full load, 56.2% and 59.3% frozen, 9.9% and 10.1% idle,
93.18% of flops behind gates).

The DEF of all four layouts is byte for byte that of the working checkout's (base: runs ``stack3-asap7`` and
``route-sg13g2``; ECO: runs ``eco-asap7`` and ``eco-sg13g2``).

Not checked
-----------

* The sign-off command did not run the IHP deck's extra rules or its density check on SG13G2. ASAP7 has no LVS deck.
* The equivalence checks compared with ``scan_en`` at 0 only.
* The SG13G2 ECO's incremental global route left one gcell edge one track over the adjusted capacity, which no limit
  of the sign-off command covers (run record "Saturation flag ECO").
