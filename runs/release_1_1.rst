Release 1.1
===========

Release 1.1 is commit 1fcf575. It has the RTL of release 1.0 and the layout flow of the global-route work (run
record "Global-route overflow"): via stacks two cuts wide on the routing tracks, 1.64 um TopMetal1 straps on
SG13G2, the fetch select padded, the bank band at 57% and global routes without timing weights. We cloned main into
a fresh folder beside the working checkout, gave the clone an empty build folder, and ran::

   make release

This rebuilt both levels from synthesis to GDS and their hand-off views, ran the sign-off command with
``--release`` on each level, and then ran the project's own checks. It took 1,387 s (23 minutes) on 15 cores with
8 threads per layout step, and ended with exit 0.

Output lines
------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 89 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS midleton_cal_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
     SCAN SHIFT PASS: 20 chains, 4601 flops, 759 shifts at 10.0 ns
     RESET X PASS: 4483 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1404, 26, 1404 endpoints, none a path within one clock
   PASS exception reach, shift: exceptions reach 4, 0, 26, 1404, 26, 1404 endpoints, none a path within one clock
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 56 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS midleton_cal_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
     SCAN SHIFT PASS: 20 chains, 4601 flops, 759 shifts at 40.0 ns
     RESET X PASS: 730 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1404, 26, 1404 endpoints, none a path within one clock
   PASS exception reach, shift: exceptions reach 4, 0, 26, 1404, 26, 1404 endpoints, none a path within one clock
   PASS vt_share: SLVT 5.2% of cells, at most 25%
   PASS topmetal2: no line wider than 5 um runs over 50 um within 5 um of another
   release exit 0 after 1387 s

The hand-off of each kit wrote every view and passed its read-back checks, and each power file states that every
input of the layout and of the checks is as committed.

.. list-table:: Power files of the release
   :header-rows: 1

   * - Kit
     - Full load
     - Learner frozen
     - Idle
     - Flops behind gates
   * - ASAP7
     - 13.632 mW
     - 7.619 mW, 55.9%
     - 1.324 mW, 9.7%
     - 93.49%
   * - SG13G2
     - 65.328 mW
     - 38.655 mW, 59.2%
     - 6.439 mW, 9.9%
     - 93.49%

The DEF and netlist of both levels are byte for byte those of runs ``route-asap7`` and ``route-sg13g2`` on the
working checkout, and the record check found every recorded sign-off figure again. Commit 7b7e171 later changed only
how the global route stage writes its congestion report; the working checkout rebuilt with it gave the same DEF and
netlist again.

Not checked
-----------

* The sign-off command did not run the IHP deck's extra rules or its density check on SG13G2 (its notes: "the kit's
  extra rules were not run: this is a release of over 10,000 cells", "density was not checked").
* ASAP7 has no LVS deck; sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
* The equivalence check compared with ``scan_en`` at 0 only, and did not compare the scan outputs.
* Global routing leaves one gcell edge over the adjusted capacity on ASAP7, against a goal of none (run record
  "Global-route overflow"). No limit of the sign-off command covers this figure.
