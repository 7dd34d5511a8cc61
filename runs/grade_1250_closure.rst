Closure of the 1.25 GHz grade
=============================

The grade ``midleton_cal_asap7_fast`` is the ASAP7 block at an 800 ps sample clock, at the frozen outline and pins,
from the same RTL. Its timing budget on release 2.0's layout (run record "Timing budget of the 1.25 GHz grade on the
release 2.0 layout") missed by 34.2 ps on 30 endpoints, all in the learner, and planned three steps: the flow alone,
then a placement and tree plan for the learner lanes, then the RTL. The first step closed setup, so the other two
were not needed and the RTL is unchanged.

The flow alone
--------------

With the grade's constraints the synthesis maps for 800 ps, and the flow repairs with the same margins as the
released level (run ``grade_flow_alone``, sign-off run ``fast1``). Synthesis doubled its SLVT cells (785 to 1,563)
and took 600 more LVT cells, built the increment and the error sign with more XOR gates (1,471 to 1,751 XOR and XNOR)
and fewer full adders (1,446 to 1,358), and gave 21,587 cells against 21,094 at 889 ps. Sign-off then read::

  pass setup/func/SS: 0.033733 ns (at least 0)
  pass hold/func/FF: 0.009897 ns (at least 0)
  pass goals: 8 of 8 items passed (power 14.735 mW, utilization 61.13% by the target's formula)

The worst setup paths were the same classes as in the budget, now all above +33 ps: the increments of the four
learner lanes (+33.7 to +40.4 ps), the kernel lanes' partial-product sums (+36.4 to +41.9 ps) and the error sign
(+42.9 ps), with 38 endpoints within 45 ps of zero (``scripts/timing_budget.tcl`` on sign-off's SPEF). The layout
left 15 global-route edges over the adjusted capacity, and the bench's ``vectors`` run stopped on the locked
cases ``ranges`` and ``frozen``, whose configurations do not land before their samples at 800 ps (signoff/pending).

Final layout
------------

The grade then took the changes that the findings on release 2.0 asked for, on both ASAP7 levels: the repair
margins from the measured gap (0 ps of routed setup margin for the grade, run record "Flow timing against sign-off,
endpoint by endpoint"), the grid stacks that give the bank band its tracks back (run record "ASAP7 grid stacks and
the bank band's horizontal tracks"), and repair of the scan enable tree with ``scan_en`` free, without which an
``INVx1`` had driven 37 um of the tree at 0.43 ns on the grade (design review R6-11).

.. list-table:: Sign-off figures at 800 ps (``utilisation_pct`` counts the taps)
   :header-rows: 1

   * - Figure
     - Release 2.0 layout (``budget-r20-fast``)
     - The flow alone (``fast1``)
     - Final (``r21-asap7_fast``)
   * - Worst setup slack, slow corner
     - -34.2 ps
     - +33.7 ps
     - +33.0 ps
   * - Total negative setup slack
     - -462 ps
     - 0
     - 0
   * - Worst hold slack
     - +11.0 ps
     - +9.9 ps
     - +9.0 ps
   * - Placed cells, utilization
     - 23,194, 61.1%
     - 23,588, 61.5%
     - 23,576, 61.5%
   * - SLVT share
     - 9.5%
     - 9.0%
     - 9.0%
   * - Global-route edges over capacity, flow's placement
     - 3
     - 15
     - 3 (seeds 2 and 3: 0 and 2)
   * - Workload power
     - not run at 800 ps
     - 14.73 mW
     - 14.77 mW
   * - Static drop, worst rail
     - not run at 800 ps
     - 0.53%
     - 0.61%
   * - Verdict
     - (``--only`` run)
     - ``SIGNOFF FAIL`` (vectors, before its pending rows, and no record)
     - ``SIGNOFF OPEN`` (vectors)

The final layout keeps +33.0 ps at the slow corner (``u_history.code[182]`` to lane 1.0's ``increment_magnitude[31]``),
so the grade signs off its timing at 800 ps with the same limits, and no shorter period was sought. Its worst hold,
+9.0 ps, is on a scan path inside the block, 1.1 ps under the flow's margin of 10 ps, within the measured gap. The
layout with the grid change and the new margins, before the scan enable tree was repaired, failed sign-off's
electrical check there (0.43 ns at the loads of an ``INVx1``), and the final layout passes it. Power is 14.77 mW
against the goal of 15.5 mW, 5.91 pJ a sample against the released level's 5.84 pJ.

What failed on the way
----------------------

* The first layout with the new grid and margins failed sign-off's electrical check (``slew/func/SS``, 9 pins over,
  0.4297 ns at ``scan_enable_1_19/A`` against 0.32 ns). Repair had rebuilt part of the ``scan_en`` tree into an
  ``INVx1`` that drove 37 um of it, and neither repair nor the flow's final report saw the net, because
  ``scan_en`` is constant in both modes and the timer gives a constant net no slew.
* Keeping the tree as built, with its nets marked as not to be touched, failed the same check at the tree's top
  buffer (17 pins over, 0.3728 ns at ``scan_enable_2_6/A``), which drives 18 buffers across half the core.
* Repair of slew and capacitance with ``scan_en`` free in the main mode, at placement, on global routes and after
  routing, passed (design review R6-11). It left the released level's layout byte for byte as it was.

What was not run or is open
---------------------------

* The second and third steps of the plan (a placement and tree plan for the learner lanes, and a change of the RTL)
  were not tried, because the first met the period.
* The grade's ``vectors`` run, and with it the coverage and mutant checks of the grade, are open until the locked
  cases start their samples later (signoff/pending). The same RTL passes them on the released level.
* The grade's limits are the project's own copy of the locked ASAP7 limits (signoff/pending).
