Outline at RTL freeze
=====================

The layouts that first passed sign-off at ``TAPS`` 2 (``pass-*``) filled 61.0% (ASAP7) and 60.4% (SG13G2) of a core
sized for 62%, because the tighter core of that outline needed less repair than the trial layout it was sized from.
Before the outline is fixed we sized it a second time from those routed layouts. Each core shrinks by the ratio of
its utilization to 62%, at 1.5:1 on the grid of sites and rows.

.. list-table::
   :header-rows: 1

   * - Kit
     - Routed cell area before (um2)
     - Core before (um)
     - Core frozen (um)
     - Die frozen (um)
   * - ASAP7
     - 3,789
     - 96.822 x 64.53
     - 96.012 x 63.99 (1,778 sites, 237 rows)
     - 97.092 x 65.07
   * - SG13G2
     - 570,792
     - 1190.88 x 793.80
     - 1175.52 x 782.46 (2,449 sites, 207 rows)
     - 1195.68 x 805.14

Three things went wrong on the way, each fixed in the flow before the runs that froze the outline.

* ASAP7 supply straps. The M9 strap pairs were counted from a fixed allowance of 5.4 um, which on the narrower core
  gave one pair fewer. The outer pairs then stood 5.8 um inside the core's edges, and the flow's drop estimate read
  2.33% on VSS (limit 2%). The count now follows from the strap width and spacing, which puts 13 pairs across at the
  same 7.56 um pitch, and the estimate fell under 1%.
* SG13G2 port buffer. On the first run at the new outline sign-off's electrical check failed its port buffer item
  on ``ring_rst_n`` alone. Setup repair after the clock tree had removed the input buffer of ``ring_rst_n``, whose synchronizer sits next to
  the pin. Every input port's buffer is now kept from repair.
* ASAP7 hold. The 13-pair run passed sign-off's layout checks with +3.2 ps of hold at the fast corner, on the paths
  from ``adc_range`` and the code inputs into the input registers. The flow had repaired to 5 ps, and sign-off's
  extraction read these paths 3 ps worse. The hold margin of the ASAP7 repairs is now 10 ps. The rebuilt layout
  has 412 cells more than the 13-pair run.

The whole sign-off then ran on both levels with ``--record`` (``freeze-asap7`` and ``freeze-sg13g2``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7 before
     - ASAP7 frozen
     - SG13G2 before
     - SG13G2 frozen
   * - Verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - Placed cells
     - 23,484
     - 24,089
     - 33,429
     - 34,008
   * - Cell area (um2)
     - 3,789
     - 3,836
     - 570,792
     - 576,306
   * - Utilization of the core
     - 61.0%
     - 62.8%
     - 60.4%
     - 62.7%
   * - Setup slack, slow corner (ns)
     - +0.032
     - +0.022
     - +0.051
     - +0.375
   * - Hold slack, fast corner (ns)
     - +0.007
     - +0.009
     - +0.063
     - +0.087
   * - Port registers from the mean arrival (ps)
     - 8
     - 7.2
     - 161
     - 121
   * - Static drop, worst rail
     - 0.46%
     - 0.47%
     - 0.22%
     - 0.30%
   * - Power on the workload, typical corner (mW)
     - 14.27
     - 14.13
     - 64.02
     - 64.51

The project's own checks ran on the frozen layouts and pass: scan shift through all 20 chains of 4,601 flops on
both kits, no unknown control output after an 80 ns reset from all X, frozen load at 57.3% and idle at 9.5% of
full load on ASAP7 (59.4% and 9.1% on SG13G2), 93.5% of flops behind clock gates, 5.6% SLVT cells on ASAP7 and no
TopMetal2 on SG13G2. Between the two outlines the SG13G2 setup slack moved from +0.05 to +0.38 ns with no change to
the logic. We did not trace the cause and count on neither figure beyond its run.

The pictures ``midleton_cal_asap7_routed.png`` and ``midleton_cal_sg13g2_routed.png`` show these routed layouts,
without the supply nets.

Rebuild from a clean checkout
-----------------------------

``make signoff`` then ran in a clean checkout of commit 9485643 with an empty build folder. It rebuilt both levels
from synthesis to GDS and the hand-off views, ran the sign-off command without ``--record`` and the project's own
checks, and ended without a failure in 23 minutes. The rebuilt layouts gave the same setup and hold slack, cell count,
utilization, port skew, drop and power as the ``freeze-*`` runs, and the ``record`` check passed. The command found
the lock check not applicable in that checkout. Lines from its output::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS midleton_cal_asap7: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
      PASS power: full load 14.259 mW, frozen 57.3% (limit 70%), idle 9.5% (limit 15%)
      PASS clock gating: 93.49% of 4605 flops behind clock gates
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS midleton_cal_sg13g2: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
      PASS power: full load 64.872 mW, frozen 59.4% (limit 70%), idle 9.1% (limit 15%)
      PASS clock gating: 93.49% of 4605 flops behind clock gates
    PASS vt_share: SLVT 5.6% of cells, at most 25%
    PASS topmetal2: no line wider than 5 um runs over 50 um within 5 um of another
