Area and power budget of release 1.3
====================================

Release 1.3 filled 62.3% of the ASAP7 core and 63.2% of the SG13G2 core (the ECO layouts, counted as the floorplan
check counts them: every placed cell but fill and decap, taps included). The specification asks for 62% on both
kits, and the outline was frozen from placements that filled 60.4 to 61.0% (run record "Outline at RTL freeze").
Before changing anything we split the cell area and the workload power of the release 1.3 layouts by class, to see
where the extra point and a half on SG13G2 came from and what the power is spent on.

Area by class
-------------

``scripts/area_budget.py`` reads a DEF and the kit's cell LEFs and sorts every placed cell by its name and cell:
registers and clock gates by their cells, logic by the module path that synthesis keeps in each name, synthesis
buffers and inverters, and the cells that each layout step adds by the names that it gives them (timed placement
and setup repair, repair of slew, capacitance and fanout, rebuilt logic, hold, clock tree, scan enable tree, port
buffers, ties, taps and antenna diodes). The freeze placement itself is not kept, so the table follows the release
1.2 build of each kit from global placement to its final layout, and then the ECO layout that release 1.3 made from
it. Areas in um2, counts in brackets where they matter.

.. list-table:: SG13G2, release 1.2 build and release 1.3 ECO layout
   :header-rows: 1

   * - Class
     - Global placement
     - Clock tree stage
     - Global route
     - Release 1.2 final
     - Release 1.3 final
   * - Registers (4,620 in 1.3)
     - 292,516
     - 292,559
     - 292,550
     - 292,634
     - 293,586
   * - Clock gates (91)
     - 2,807
     - 2,807
     - 2,807
     - 2,807
     - 2,807
   * - Logic, kernels
     - 91,502
     - 91,297
     - 91,295
     - 91,595
     - 91,595
   * - Logic, learner
     - 89,272
     - 88,233
     - 88,245
     - 88,971
     - 89,156
   * - Logic, sample registers, front end, output, ring node, top level
     - 26,129
     - 25,358
     - 25,416
     - 25,449
     - 25,498
   * - Synthesis buffers and inverters
     - 14,312
     - 14,361
     - 14,328
     - 14,501
     - 14,501
   * - Repair buffers, timed placement and setup
     - 16,431
     - 16,749
     - 16,671
     - 17,828
     - 18,296
   * - Repair buffers, slew, capacitance and fanout
     - 0
     - 3,226
     - 4,164
     - 4,253
     - 4,512
   * - Rebuilt logic
     - 0
     - 2,716
     - 2,771
     - 2,816
     - 2,816
   * - Hold buffers
     - 0
     - 252
     - 1,428
     - 1,515
     - 1,515
   * - Clock tree buffers (1,010)
     - 0
     - 21,374
     - 21,374
     - 21,374
     - 21,374
   * - Scan enable tree (1,170)
     - 16,983
     - 8,491
     - 8,495
     - 8,495
     - 8,495
   * - Port buffers (176)
     - 1,568
     - 1,568
     - 1,568
     - 1,568
     - 1,568
   * - Ties (793, 808 in 1.3)
     - 5,755
     - 5,755
     - 5,755
     - 5,755
     - 5,864
   * - ECO logic and antenna diodes
     - 0
     - 0
     - 5
     - 16
     - 74
   * - Total
     - 557,275
     - 574,746
     - 576,872
     - 579,576
     - 581,657
   * - Share of the 919,797 um2 core
     - 60.59%
     - 62.49%
     - 62.72%
     - 63.01%
     - 63.24%

.. list-table:: ASAP7, release 1.2 build and release 1.3 ECO layout
   :header-rows: 1

   * - Class
     - Global placement
     - Clock tree stage
     - Global route
     - Release 1.2 final
     - Release 1.3 final
   * - Registers (4,620 in 1.3)
     - 1,682.9
     - 1,684.6
     - 1,682.8
     - 1,682.8
     - 1,688.3
   * - Clock gates (91)
     - 23.9
     - 34.1
     - 34.1
     - 34.1
     - 34.1
   * - Logic, kernels
     - 696.8
     - 692.8
     - 692.7
     - 692.7
     - 692.7
   * - Logic, learner
     - 712.9
     - 713.0
     - 706.3
     - 706.3
     - 711.3
   * - Logic, other units and top level
     - 213.8
     - 210.4
     - 210.4
     - 210.4
     - 211.0
   * - Synthesis buffers and inverters
     - 207.3
     - 208.8
     - 207.8
     - 207.8
     - 207.8
   * - Repair buffers, timed placement and setup
     - 55.8
     - 59.4
     - 59.0
     - 59.0
     - 59.9
   * - Rebuilt logic, and slew, capacitance and fanout buffers
     - 0
     - 14.7
     - 23.3
     - 23.3
     - 23.3
   * - Hold buffers (792 in 1.2)
     - 0
     - 22.2
     - 46.2
     - 63.2
     - 63.2
   * - Clock tree buffers (291)
     - 0
     - 42.2
     - 42.2
     - 42.2
     - 42.2
   * - Scan enable tree (546)
     - 55.7
     - 55.7
     - 55.7
     - 55.7
     - 55.7
   * - Port buffers, ties, taps and ECO logic
     - 39.4
     - 39.5
     - 39.5
     - 39.5
     - 40.3
   * - Total
     - 3,688.4
     - 3,777.3
     - 3,800.0
     - 3,816.9
     - 3,829.8
   * - Share of the 6,143.8 um2 core
     - 60.03%
     - 61.48%
     - 61.85%
     - 62.13%
     - 62.34%

What the tables say:

* Registers and logic are three quarters of the area on both kits and hardly move after placement. The growth from
  placement to the final layout is in the cells that the layout steps add.
* On SG13G2 the clock tree is the largest of these, 21,374 um2 or 2.3% of the core: 1,010 buffers, 812 of them leaf
  buffers of ``sg13g2_buf_4`` and larger that drive 5.6 registers on average against a limit of eight. The freeze
  placements had no tree. Repair of slew, capacitance and fanout, rebuilt logic and hold added another 8,600 um2.
* The scan enable tree had 1,170 buffers on SG13G2 and 546 on ASAP7. Its groups were halved until they fitted the
  fanout limit, so they held four to eight loads. Ties on SG13G2 took 793 cells for 4,618 reset pins, because a tie
  served only loads within 40 um.
* On ASAP7 the hold buffers are the class that grows most after placement: 792 cells, 1% of the core. At the
  10 ps margin and before the scan order by clock leaf, 712 of the release 2.0 layout's 1,013 hold buffers ended on
  scan inputs alone, and 191 started at input ports or their buffers, whose minimum input delay is 0.
* The synthesized netlist was built at medium effort, which leaves area in the logic that high effort takes out
  (run record "Area and power recovery").

Power by class
--------------

``scripts/power_budget.tcl`` reads the views, constraints, extraction and activity of the power check (``make
budgets`` runs it after ``make check-power``) and splits each load point's power by class. The analysis gives no
power per pin, so the register clock pins are an estimate: each run is analysed a second time with every register's
clock pin at its activity and its other pins held, and the registers' power in that pass is taken as their clock
pins'. OpenSTA's own per-pin breakdown of the workload run gave the same figure to its three digits (4.425 mW on
ASAP7, 22.23 mW on SG13G2), a comparison that was made once and is not in the script. The class rows add up to the
analysis' total, which the script checks.

.. list-table:: Workload power of the release 1.3 layouts by class, typical corner, hand-off power file's activity
   :header-rows: 1

   * - Class
     - ASAP7 mW
     - ASAP7 share
     - SG13G2 mW
     - SG13G2 share
   * - Clock buffers
     - 1.966
     - 14.3%
     - 15.258
     - 23.3%
   * - Clock gates
     - 0.684
     - 5.0%
     - 0.669
     - 1.0%
   * - Register clock pins (estimate)
     - 4.425
     - 32.2%
     - 22.225
     - 33.9%
   * - Registers apart from the clock pin
     - 2.668
     - 19.4%
     - 16.734
     - 25.5%
   * - Logic, learner
     - 1.417
     - 10.3%
     - 3.119
     - 4.8%
   * - Logic, the four kernels
     - 1.590
     - 11.6%
     - 4.238
     - 6.5%
   * - Logic, front end, output, ring, sample registers and top level
     - 0.496
     - 3.6%
     - 1.055
     - 1.6%
   * - Repair and hold buffers, rebuilt logic, port buffers
     - 0.488
     - 3.5%
     - 2.241
     - 3.4%
   * - Leakage
     - 0.022
     - 0.2%
     - 0.008
     - 0.0%
   * - Total
     - 13.756
     - 
     - 65.544
     - 

The clock network takes half of the power on ASAP7 and 58% on SG13G2, and most of it is the registers' own clock
pins, which follow from the registers and their gating. The share that the tree itself adds is its buffers: 14% on
ASAP7 and 23% on SG13G2, where 812 leaf buffers of ``buf_4`` and larger drove 5.6 registers each. The learned
coefficients and the kernels' products are most of the logic's power. In the frozen and idle runs the clock
network's share rises to 58 and 63% on ASAP7 and 63 and 64% on SG13G2.

* Leakage is 0.02 mW on ASAP7 (0.2% of full load, 2% of idle), so a swap of SLVT cells to slower thresholds would
  save next to nothing. SLVT cells are 4.8% of the release 1.3 layout's cells and 9.5% of the release 2.0 layout's by
  the threshold check (2,202 cells). Half of them (1,062) are in the learner's logic, which holds the accumulator
  adds that set the ASAP7 period, and a sixth (375) are synthesis buffers and inverters. Setup repair already picks the
  threshold of a cell by its slack.
* The 15 registers of the saturation flag run on the free-running clock: 20 uW on ASAP7 (0.15% of full load, 1.5%
  of idle) and 117 to 125 uW on SG13G2 (0.19% and 1.8%), all of it clock-pin power. Behind the learner's gate a lane's
  clamp register would keep a clamp until the gate next opened, so a clearing write of ``STATE`` would not clear
  ``SAT`` as the interface document requires for a clamp one edge before the write (Midleton-CAL interface,
  Collisions). Opening the gate for a set clamp register would add a term to each lane's gate enable for 0.15% of
  power, so they stay on the free clock. The gated share is 93.18% of flops on both kits.
