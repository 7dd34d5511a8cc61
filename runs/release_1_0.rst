Release 1.0
===========

Release 1.0 is commit 70e5736. We cloned main into a fresh folder beside the working checkout, so that the sign-off
command finds the locked limits and runs its lock check, gave the clone an empty build folder, and ran::

   make release

This rebuilt both levels from synthesis to GDS and their hand-off views, ran the sign-off command with
``--release`` on each level, and then ran the project's own checks. It took 1,441 s (24 minutes) on 15 cores with
8 threads per layout step, and ended with exit 0.

Output lines
------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 85 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS midleton_cal_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
     SCAN SHIFT PASS: 20 chains, 4601 flops, 759 shifts at 10.0 ns
     RESET X PASS: 4483 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1404, 26, 1404 endpoints, none a path within one clock
   PASS exception reach, shift: exceptions reach 4, 0, 26, 1404, 26, 1404 endpoints, none a path within one clock
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS midleton_cal_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
     SCAN SHIFT PASS: 20 chains, 4601 flops, 759 shifts at 40.0 ns
     RESET X PASS: 730 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1404, 26, 1404 endpoints, none a path within one clock
   PASS exception reach, shift: exceptions reach 4, 0, 26, 1404, 26, 1404 endpoints, none a path within one clock
   PASS vt_share: SLVT 6.8% of cells, at most 25%
   PASS topmetal2: no line wider than 5 um runs over 50 um within 5 um of another
   release exit 0 after 1441 s

The hand-off of each kit wrote every view and passed its read-back checks: abstract, Liberty at three corners, the
SPEF annotation at each corner, both modes' SDC on the final netlist, the scan chains and the power file, which
states that every input of the layout and of the checks is as committed.

.. list-table:: Power files of the release
   :header-rows: 1

   * - Kit
     - Full load
     - Learner frozen
     - Idle
     - Flops behind gates
   * - ASAP7
     - 13.745 mW
     - 7.667 mW, 55.8%
     - 1.263 mW, 9.2%
     - 93.49%
   * - SG13G2
     - 64.397 mW
     - 38.309 mW, 59.5%
     - 6.092 mW, 9.5%
     - 93.49%

Every figure of the sign-off reports equals that of runs ``closure-asap7`` and ``closure-sg13g2`` on the working
checkout, except the RTL simulation time, so the rebuild from a clean clone is exact.

Not checked
-----------

* The sign-off command did not run the IHP deck's extra rules or its density check on SG13G2 (its notes: "this is a
  release of over 10,000 cells", "density was not checked").
* ASAP7 has no LVS deck; sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
* The equivalence check compared with ``scan_en`` at 0 only, and did not compare the scan outputs.
* Global routing still leaves 84 (ASAP7) and 40 (SG13G2) gcell edges over the adjusted capacity, against a goal of
  none (run record "Global-route overflow"). No limit of the sign-off command covers this figure.
