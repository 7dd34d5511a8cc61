Outline for TAPS 2
==================

``TAPS`` went from 3 to 2 after the trial, and the first routed layouts at 2 still had the outline sized for 3.
They ended at 49.7% (ASAP7) and 48.3% (SG13G2) of the core, against the 62% that the outline is sized for. We took
the cell area of those routed layouts, after scan, ties, the clock tree and all repair, and sized the core for 62%
at 1.5:1 on the grid of sites and rows.

.. list-table::
   :header-rows: 1

   * - Kit
     - Routed cell area (um2)
     - Core before (um)
     - Core after (um)
     - Utilization after routing
   * - ASAP7
     - 3,837
     - 108.00 x 72.09
     - 96.822 x 64.53 (1,793 sites, 239 rows)
     - 60.7%
   * - SG13G2
     - 586,107
     - 1349.76 x 899.64
     - 1190.88 x 793.80 (2,481 sites, 210 rows)
     - 60.2%

The utilization after routing on the new outline lies below 62%, because the tighter core needed less repair: the
routed cell area fell to 3,768 um2 and 569,448 um2. The ASAP7 straps are now placed from the core's width, so that
the outer pairs stand the same distance inside both edges whatever the outline. The routed figures are the
``main_T2`` rows of ``runs.csv``.

The pictures ``midleton_cal_asap7_routed.png`` and ``midleton_cal_sg13g2_routed.png`` show the routed layouts of that
run, without the supply nets.
