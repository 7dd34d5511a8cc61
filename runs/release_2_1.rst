Release 2.1
===========

Release 2.1 is commit 04321f5. It adds the 1.25 GHz grade of the ASAP7 block as a level of its own and lays both
kits out again with the grid stacks, tie wire bound, repair margins and scan enable repair of run records "ASAP7 grid
stacks and the bank band's horizontal tracks", "Tie wire on SG13G2 reset pins", "Flow timing against sign-off,
endpoint by endpoint" and "Closure of the 1.25 GHz grade". The RTL is that of release 2.0. We cloned main into a
fresh folder beside the working checkout, gave the clone an empty build folder, and ran::

   make release

This rebuilt the three levels from synthesis to GDS, wrote their hand-off views and power files, ran the sign-off
command on each configuration, with ``--release`` on the two released levels and without it on the grade, and ran
the project's own checks on the three layouts. It took 3,149 s on 15 cores with 8 threads per layout step, while a
CI run shared the machine, and ended with exit 0. The three final DEFs are byte for byte those of the working
builds that runs ``r21-asap7``, ``r21-sg13g2`` and ``r21-asap7_fast`` signed off with ``--record`` (md5 5bf21acf...,
0e1fd3e4... and 1e40dc04...), and the ``record`` check found the figures of ``runs/signoff.csv`` again on all three.

The grade ends ``SIGNOFF OPEN``: every check passes but the bench's ``vectors`` run, which stops the locked cases
``ranges`` and ``frozen`` before their samples at 800 ps, and the gate-level, coverage and mutant checks that wait
for it (``signoff/pending``). The grade is therefore not signed off.

Output lines
------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 131 s
   PASS  slack        36 of 36 items passed, 139 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS midleton_cal_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
     SCAN SHIFT PASS: 20 chains, 4616 flops, 762 shifts at 10.0 ns
     RESET X PASS: 4483 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1419, 26, 1419 endpoints, none a path within one clock
   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 75 s
   PASS  slack        36 of 36 items passed, 76 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS midleton_cal_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
     SCAN SHIFT PASS: 20 chains, 4616 flops, 762 shifts at 40.0 ns
     RESET X PASS: 730 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1419, 26, 1419 endpoints, none a path within one clock
   PASS  lock         2 of 2 items passed, 0 s
   OPEN  bench        14 of 15 items passed, 73 s
   PASS  electrical   13 of 13 items passed, 92 s
   PASS  slack        36 of 36 items passed, 94 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN midleton_cal_asap7_fast (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not
     applicable: frozen, macros, antenna, rebuilt, levels, faults
     SCAN SHIFT PASS: 20 chains, 4616 flops, 762 shifts at 10.0 ns
     RESET X PASS: 4982 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1419, 26, 1419 endpoints, none a path within one clock
   PASS vt_share: SLVT 5.2% of cells, at most 25%
   PASS vt_share: SLVT 9.0% of cells, at most 25%
   PASS topmetal2: no line wider than 5 um runs over 50 um within 5 um of another
   sg13g2: PASS tie wire: 834 tie nets of sg13g2, bound 15.0 um a load pin; longest tie_l_hi_242_net 101.0 um on 8
     pins; most wire a pin tie_l_hi_405_net 14.4 um a pin on 2 pins

The shift-mode exception reach and the netlist's reset run of each level passed as well, with the lines above.

The hand-off power files of the release build:

.. list-table::
   :header-rows: 1

   * - Load point
     - ASAP7
     - ASAP7 grade
     - SG13G2
   * - Full load
     - 13.282 mW
     - 14.923 mW
     - 62.026 mW
   * - Learner frozen
     - 7.416 mW, 55.8% (limit 70%)
     - 8.246 mW, 55.3% (limit 70%)
     - 36.817 mW, 59.4% (limit 70%)
   * - Idle
     - 1.249 mW, 9.4% (limit 15%)
     - 1.437 mW, 9.6% (limit 15%)
     - 6.635 mW, 10.7% (limit 15%)
   * - Flops behind clock gates
     - 4,305 of 4,620, 93.18%
     - 4,305 of 4,620, 93.18%
     - 4,305 of 4,620, 93.18%

Not part of the release run: the placements of other seeds (pending row ``global_route_other_placements``), the
budgets (``make budgets``) and the clock slews (``make clock-slew``).
