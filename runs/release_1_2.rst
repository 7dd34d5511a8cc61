Release 1.2
===========

Release 1.2 is commit e953acb. It differs from release 1.1 (commit 1fcf575, run record "Release 1.1") in the ASAP7
via stacks, which are three cuts wide instead of two, and in how the global route stage writes its congestion
report. Both kits have no gcell edge over the adjusted capacity after the global route stage (run record
"Global-route overflow"). We cloned main into
a fresh folder beside the working checkout, gave the clone an empty build folder, and ran::

   make release

This rebuilt both levels from synthesis to GDS and their hand-off views, ran the sign-off command with
``--release`` on each level, and then ran the project's own checks. It took 1,254 s (21 minutes) on 15 cores with
8 threads per layout step, and ended with exit 0.

Output lines
------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 86 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS midleton_cal_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
     SCAN SHIFT PASS: 20 chains, 4601 flops, 759 shifts at 10.0 ns
     RESET X PASS: 4483 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1404, 26, 1404 endpoints, none a path within one clock
   PASS exception reach, shift: exceptions reach 4, 0, 26, 1404, 26, 1404 endpoints, none a path within one clock
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 53 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS midleton_cal_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
     SCAN SHIFT PASS: 20 chains, 4601 flops, 759 shifts at 40.0 ns
     RESET X PASS: 730 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1404, 26, 1404 endpoints, none a path within one clock
   PASS exception reach, shift: exceptions reach 4, 0, 26, 1404, 26, 1404 endpoints, none a path within one clock
   PASS vt_share: SLVT 4.7% of cells, at most 25%
   PASS topmetal2: no line wider than 5 um runs over 50 um within 5 um of another
   release exit 0 after 1254 s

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
     - 13.709 mW
     - 7.704 mW, 56.2%
     - 1.331 mW, 9.7%
     - 93.49%
   * - SG13G2
     - 65.328 mW
     - 38.655 mW, 59.2%
     - 6.439 mW, 9.9%
     - 93.49%

The DEF of both levels is byte for byte that of runs ``stack3-asap7`` and ``route-sg13g2`` on the working checkout,
and the record check found every recorded sign-off figure again.

Not checked
-----------

* The sign-off command did not run the IHP deck's extra rules or its density check on SG13G2 (its notes: "the kit's
  extra rules were not run: this is a release of over 10,000 cells", "density was not checked").
* ASAP7 has no LVS deck; sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
* The equivalence check compared with ``scan_en`` at 0 only, and did not compare the scan outputs.
* No limit of the sign-off command covers the global route's edges over the adjusted capacity. Both kits have none
  on this placement, but other placements of the same flow leave up to 8 on ASAP7 and 2 on SG13G2 (run record
  "Global-route overflow").

A later sign-off run
--------------------

This record says that every own check passed. A later ``make signoff`` in a clean clone of commit 4958f3d took 25
minutes and gave SIGNOFF PASS on both levels with the README's figures, but exited with status 2, because the
exception reach check failed once on ASAP7 in shift mode. The cause was the timer's clock reconvergence pessimism
removal, with which the search at 8 threads reported one or the other of two nearly equal paths to an endpoint
(0.002 ps apart at ``u_front.align_x[50]``), so the same-clock comparison saw a change that no exception made. The
check now turns it off (run record "Reach of the timing exceptions", section "Same-clock comparison without
pessimism removal").
