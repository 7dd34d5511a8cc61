Area and power recovery
=======================

Release 2.0 takes the saturation flag into the RTL and lays both kits out again at the frozen outline. We used the
respin to bring utilization under the specification's 62% and to lower the workload power below release 1.3's,
without cutting or padding anything: ``TAPS`` stays 2, every register keeps its width, every flop is scanned, and the
outline and pins are as frozen. The budget that decided each change is in run record "Area and power budget of
release 1.3". Every change below was judged on a whole layout of both kits (about two minutes each, 8 threads), and
rows ``recovery_*`` of ``runs/runs.csv`` hold their figures.

Result
------

.. list-table:: Release 1.3 (runs eco-asap7, eco-sg13g2) against release 2.0 (runs r20-asap7, r20-sg13g2)
   :header-rows: 1

   * - Figure
     - ASAP7 1.3
     - ASAP7 2.0
     - SG13G2 1.3
     - SG13G2 2.0
   * - Utilization, floorplan check's count
     - 62.34%
     - 61.11%
     - 63.24%
     - 61.73%
   * - Utilization, sign-off's ``cell_area_um2`` over ``core_area_um2``
     - 61.94%
     - 60.72%
     - 63.24%
     - 61.73%
   * - Placed cells
     - 23,974
     - 23,194
     - 34,013
     - 33,258
   * - Worst setup, slow corner (sign-off)
     - +27.5 ps
     - +51.8 ps
     - +0.093 ns
     - +0.238 ns
   * - Worst hold (sign-off)
     - +10.1 ps
     - +11.0 ps
     - +0.071 ns
     - +0.059 ns
   * - Workload power (sign-off ``power_mw``)
     - 13.62 mW
     - 13.34 mW
     - 65.27 mW
     - 62.70 mW
   * - Full load, frozen, idle (hand-off power file)
     - 13.756 mW, 56.2%, 9.9%
     - 13.479 mW, 55.4%, 9.7%
     - 65.544 mW, 59.3%, 10.1%
     - 62.979 mW, 59.8%, 10.5%
   * - Flops behind clock gates
     - 93.18%
     - 93.18%
     - 93.18%
     - 93.18%
   * - Global-route edges over the adjusted capacity, flow's placement
     - 0
     - 3
     - 1
     - 0
   * - Highest clock-pin slew, typical corner (sign-off)
     - 31.1 ps
     - 49.1 ps
     - 107 ps
     - 85.8 ps

.. list-table:: Cell area by class of the final layouts, um2 (``scripts/area_budget.py``)
   :header-rows: 1

   * - Class
     - ASAP7 1.3
     - ASAP7 2.0
     - SG13G2 1.3
     - SG13G2 2.0
   * - Registers and clock gates
     - 1,722.4
     - 1,735.7
     - 296,393
     - 296,290
   * - Logic of the units
     - 1,615.0
     - 1,600.1
     - 206,248
     - 201,486
   * - Synthesis buffers and inverters
     - 207.8
     - 212.4
     - 14,501
     - 14,258
   * - Repair buffers and rebuilt logic
     - 83.2
     - 78.9
     - 25,625
     - 27,319
   * - Hold buffers
     - 63.2
     - 46.6
     - 1,515
     - 740
   * - Clock tree buffers
     - 42.2
     - 27.2
     - 21,374
     - 17,045
   * - Scan enable tree
     - 55.7
     - 14.2
     - 8,495
     - 4,814
   * - Ties
     - 0.2
     - 0.2
     - 5,864
     - 4,238
   * - Ports, taps, ECO logic and antenna diodes
     - 40.1
     - 39.3
     - 1,642
     - 1,606
   * - Total
     - 3,829.8
     - 3,754.6
     - 581,657
     - 567,795

Changes that were kept
----------------------

* Scan enable tree. The tree halved its groups until they fitted the fanout limit, so a leaf drove four to eight
  loads. Its groups are now cut at a multiple of the fanout, as the ties' are, so nearly every buffer drives the
  limit: 1,170 to 663 buffers on SG13G2. ``scan_en`` is held constant in both modes, so ASAP7's tree is built with
  ``BUFx2`` leaves under a ``BUFx4`` trunk. A first run with ``BUFx2`` in the trunk too failed sign-off's slew check
  at 17 trunk inputs (0.333 ns against 0.32 ns at SS), so the trunk went back. Repair then took a third of the ASAP7
  tree out and sized 91 of its leaves up (546 to 196 buffers), so some leaves drive more than 16 loads, within the
  slew limit. A cut at a multiple of the fanout can leave a buffer with a single load where a group is one over it.
* Ties on SG13G2. A tie's net never switches, so a tie now serves eight reset pins within 80 um instead of 40 um:
  808 to 584 ties. The routed tie nets are up to 191 um long, and every load is an asynchronous reset pin. Sign-off
  runs no noise analysis, so a coupling glitch on them is not checked.
* Clock leaves. The leaf clusters are driven by ``sg13g2_buf_2`` instead of ``buf_4`` and larger on SG13G2, and by
  ``BUFx2`` instead of ``BUFx4`` on ASAP7. The tree builder makes more leaves of them (922 against 812 for ``clk`` on
  SG13G2, 301 against 260 on ASAP7), and the trees have less area. The power of the clock buffers fell from 15.26 to
  12.85 mW on SG13G2, and that of the ASAP7 buffers and gates together from 2.65 to 2.28 mW, where the gates were
  sized up. ``make clock-slew`` gives the highest register clock-pin slew as 86.9 ps at the typical corner on
  SG13G2 (138.4 ps at the slow corner) and 51.3 ps on ASAP7 (75.5 ps at the slow corner), each at a bank slot
  register, against sign-off's 150 and 60 ps at the typical corner, where sign-off itself read 85.8 and 49.1 ps. On ASAP7 the
  leaves of ``BUFx2`` came after the first whole sign-off of release 2.0 (first ``r20`` row, at commit f85bd09), and
  took sign-off's workload power from 13.55 to 13.18 mW (row ``recovery_x9``). They also made the skew along the
  scan chains larger: at the 10 ps hold margin the layout had 1,013 hold buffers against 793 in release 1.3, and
  712 of them ended on scan inputs alone.
* ASAP7 scan order by clock leaf. Once the tree stands, each chain keeps its first and last flop and takes the
  flops between them leaf by leaf, in the order in which the placed chain first reaches each leaf. Hops between
  leaves fell from 2,208 to 850, hold buffers from 1,013 to 559, utilization from 61.6 to 61.1%, and the flow's
  worst setup rose from 27.5 to 45.9 ps (rows ``recovery_x10`` and ``recovery_x11``). The price is 0.12 mW of
  full-load power, from the longer scan wires that the registers' outputs drive. On SG13G2, whose leaves span up
  to 100 um, the same order lengthened the scan wires more and left four global-route edges over capacity against
  none, for 96 hold buffers, so its chains keep the placed order.
* Slack given back. Timed placement and setup repair now give the slack beyond their margin back as smaller cells
  and fewer buffers (a layout step in ``tools/``). On its own this gained 0.3 points on ASAP7 and 0.1 on SG13G2, and
  on ASAP7 it also gave away setup slack: the flow's worst setup fell from 21 to 11 ps (row ``recovery_x2``).
* ASAP7 setup margins. Setup repair now keeps 15 ps in hand on placements and 25 ps on routes, so that the slack
  that is given back stops near release 1.3's sign-off figure, which sign-off reads a few ps above the flow.
* Regions sized at one density. Every region is now sized for the one density at which the bands and channels of
  fixed height (two rows on SG13G2, five on ASAP7) fill the core, and global placement aims at that density, so a
  band is filled evenly. The bank band's cells are padded by free sites (one on SG13G2, two on ASAP7, from the
  floorplan up to global routing), which counts as their area, so the band keeps its rows for the wires that run
  along it and loses its empty wedge. Sized without padding (row ``recovery_x3``), the bank band shrank by a fifth
  and global routing left 16 edges over on ASAP7. Padding held into routed repair failed the final placement check
  on 27 cells that the repair had added (row ``recovery_x4``).
* Synthesis at high effort. It builds at medium and high effort and keeps the better, and took the synthesized cell
  area from 3,234 to 3,182 um2 on ASAP7 and from 463,345 to 457,777 um2 on SG13G2. The layouts followed, from 61.9 to
  61.1% on ASAP7 (rows ``recovery_x6`` and ``recovery_x7``, which differ only in synthesis) and from 62.1 to 61.7% on
  SG13G2 (rows ``recovery_x5`` and ``recovery_x7``).

Changes that were tried and dropped
-----------------------------------

* ASAP7 hold margin of 5 ps instead of 10 ps (rows ``recovery_x6`` to ``recovery_x9``). It saved about 30 um2 of
  hold buffers, but the layout then had 25 hold endpoints under 10 ps at the fast corner against none in release
  1.3, 16 of them on scan paths inside the block, which the chip's timing of its four copies would read a few ps
  worse and could not repair. The margin went back to 10 ps (row ``recovery_x10``), which took ASAP7 from 61.1 to
  61.6%, before the scan order by clock leaf took it back to 61.1%.
* SG13G2 clock leaves aimed at 120 ps of slew instead of the library's 84 ps, to let each leaf drive eight
  registers. The tree builder made more leaves instead (980 against 922), and the flow's worst setup fell to
  0.011 ns (row ``recovery_x6``).
* The bank band padded by two sites on SG13G2 as well. Global routing left 1, 0 and 4 edges over on placement seeds
  1 to 3, against 0, 1 and 1 with one site (rows ``recovery_pad2_seed*`` and ``recovery_seed*``).

Global route on other placements
--------------------------------

The goal of no edge over the adjusted capacity is not met on every placement. The flow's own placement (seed 1)
leaves none on SG13G2 and three on ASAP7, and the placements of seeds 2 and 3, which the flow could equally have
made, leave one edge each on SG13G2 and five each on ASAP7. Every one of these edges is one track over, horizontal, in
the bank band, and still has free tracks, and detailed routing of the flow's placements closed with no violation.
On ASAP7 the edges lie beside the M9 strap pairs, every 7.56 um, whose via stacks take horizontal tracks on M4 and M6
(run record "Global-route overflow"), at x = 41 and 47 um on the flow's placement. Four attempts this round
(regions at one density without padding, and the bank band padded by one, two and three sites) each left edges
over on some placement, so the goal stays on the pending list. Across the ASAP7 settings that followed, the count
moved between 1 and 5 a placement, with no trend that one setting explains.

.. list-table:: Global-route edges over the adjusted capacity
   :header-rows: 1

   * - Settings
     - ASAP7 seeds 1, 2, 3
     - SG13G2 seeds 1, 2, 3
   * - Release 2.0 (bank band padded by 2 sites on ASAP7, 1 on SG13G2)
     - 3, 5, 5
     - 0, 1, 1
   * - ASAP7 before the scan order by clock leaf (commit 6a79979)
     - 4, 3, 1
     -
   * - ASAP7 with a hold margin of 5 ps (commit 7cfce2e)
     - 2, 5, 3
     -
   * - The same before the ASAP7 clock leaves of ``BUFx2`` (commit f85bd09)
     - 1, 2, 3
     -
   * - ASAP7 bank band padded by 3 sites (at commit f85bd09)
     - 1, 2, 1
     -
   * - SG13G2 bank band padded by 2 sites
     -
     - 1, 0, 4
   * - Release 1.2 settings (run record "Global-route overflow")
     - 0 and up to 8
     - 0 and up to 2

Power
-----

The power budget of the release 2.0 layouts (``make budgets``, same method as the budget of release 1.3) against
release 1.3's, at full load:

.. list-table:: Workload power by class, mW, typical corner, hand-off power file's activity
   :header-rows: 1

   * - Class
     - ASAP7 1.3
     - ASAP7 2.0
     - SG13G2 1.3
     - SG13G2 2.0
   * - Clock buffers
     - 1.966
     - 1.246
     - 15.258
     - 12.848
   * - Clock gates
     - 0.684
     - 1.043
     - 0.669
     - 0.855
   * - Register clock pins (estimate)
     - 4.425
     - 4.437
     - 22.225
     - 22.026
   * - Registers apart from the clock pin
     - 2.668
     - 2.823
     - 16.734
     - 16.825
   * - Logic of the units
     - 3.504
     - 3.462
     - 8.411
     - 8.020
   * - Repair and hold buffers, rebuilt logic, port buffers
     - 0.488
     - 0.435
     - 2.241
     - 2.399
   * - Leakage
     - 0.022
     - 0.033
     - 0.008
     - 0.007
   * - Total
     - 13.756
     - 13.479
     - 65.544
     - 62.979

The clock buffers are the whole of the gain on SG13G2 and most of it on ASAP7. The registers' own clock pins and
their data, two thirds of the power, do not move, because the registers and their gating are the RTL's. Sign-off's
own power check, with its activity from the same workload run, reads 13.34 mW (ASAP7) and 62.70 mW (SG13G2), 2.0%
and 3.9% under release 1.3's 13.62 and 65.27 mW. The learner-frozen and idle shares stay within their limits
(55.4% and 9.7% on ASAP7, 59.8% and 10.5% on SG13G2), and 93.18% of the flops are behind clock gates on both kits.
On ASAP7 the scan chains reordered by clock leaf gave back 0.12 mW of the gain (13.36 to 13.48 mW at full load in
the hand-off file): the registers' outputs now also drive longer scan wires (0.09 mW), and the logic took 0.07 mW
more. Leakage stays at 0.2% of full load, although repair now uses SLVT for 9.5% of the ASAP7 cells (4.8% in
release 1.3), most of them in the learner's accumulator adds.

What was not run
----------------

* The power of the intermediate layouts (rows ``recovery_x*``) was not measured, only that of the release 2.0
  layouts, by sign-off and by ``make handoff``.
* Only the flow's placement of each kit was routed in detail; seeds 2 and 3 were taken through global routing.
