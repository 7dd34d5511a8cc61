Spare cells in the base layers
==============================

Release 2.3 puts eleven groups of spare cells into the base layers of the three levels, so that a later change can
be made in metal only. The plan, with the group of each kit, its sites, the reach of a group and the cost, is in the
specification (Spare cells). The flow creates the groups after global placement (``flow/common/spares.tcl``), at
sites that it computes from the placement regions (``spare_sites`` in ``flow/common/regions.tcl``), and
``make check-spares`` holds the final layout of each level to the plan. The RTL and the outline are those of release
2.2. This record gives what the runs showed on the way.

Repair and the spare flops' ties
--------------------------------

The first layouts held the spare gates against repair and left the spare flops free, as a flop that may not be
touched can stop the tree builder. Repair at placement then gave each tied pin of every free spare flop a tie of its
own, named after the flop: 40 ties on ASAP7, which the spare check failed as spare cells outside the plan. Every
spare cell is now held against repair. The tree builder left the held flops alone, because their clock pins are
tied, and repair left the spares' shared ties as they were.

Review of the plan
------------------

A reader who had no part in the plan worked the sizing change, the reach, the scan and clock connections and the
costs through it on the layouts, and reported nine faults (design review R8-1 to R8-9). What changed:

* An eleventh group, ``sample_regs``, stands at the top of the bank band above ``CTRL`` (R8-2). The ring group is
  588 um from ``CTRL`` on SG13G2, and its nearest free-running leaf is of ``ring_clk``.
* The ASAP7 group has five inverters, because its flop has only ``QN``, and the SG13G2 group has the three that its
  change needs and a diode (R8-6, R8-8).
* The plan gives the reach of an x1 driver beside that of the group's buffer, and says how a used flop joins a chain
  and takes its clock (R8-1, R8-3, R8-4, R8-7).

Two changes were built and not kept:

* The spare flops' scan enables on the ``scan_en`` tree in the base layers (R8-3). On the grade the tree took 214
  buffers against 126 without them, 6.5 um2 more, with no room at 62%. The enables are tied again.
* The ``sample_regs`` group in the band's top rows on ASAP7. The grade's tree builder then made 392 clock buffers
  for ``clk`` against 300 with the group in the channel above the band, and the grade filled 62.07% of the core.
  On SG13G2, whose channels are two rows, the group in the channel left the gating check of the dither latency
  register's clock gate 0.344 ns short in the flow's figures: its enable came from a gate 430 um away, beside
  ``CTRL``. In the band's top rows that path met, with +0.270 ns at the flow's final stage. The group therefore
  stands in the channel on ASAP7 and in the top rows on SG13G2 (``spare_places`` in the ASAP7 settings).

These two placements were the only ones tried, and the difference between them is in the tree builder's clustering
and in repair, not in anything the spares connect to. The cell area of a level moved by up to half a percent of
the core between runs with the same groups.

Hold buffers on ASAP7
---------------------

With the spares the grade filled 61.96% of the core, 0.04 points under the specification's 62%. Its hold buffers
took 47.4 um2, 0.77% of the core. Hold repair on ASAP7 may now use the kit's hold buffer ``HB1xp67``, a delay cell
of 0.0583 um2 against the 0.0729 um2 of a ``BUFx2``, which the ban on fractional drive strengths had kept out. The
grade's hold buffers then took 37.4 um2 for 598 cells, and the level 61.77%. The other fractional cells stay out.

.. list-table:: Cell area by class, um2 (``scripts/area_budget.py``), release 2.2 against release 2.3
   :header-rows: 1

   * - Class
     - ASAP7 2.2
     - ASAP7 2.3
     - Grade 2.2
     - Grade 2.3
     - SG13G2 2.2
     - SG13G2 2.3
   * - Spare cells
     - 0
     - 18.1
     - 0
     - 18.1
     - 0
     - 2,075.7
   * - Tie cells
     - 0.2
     - 2.2
     - 0.2
     - 2.1
     - 6,052.8
     - 6,132.7
   * - Hold buffers
     - 44.5
     - 34.8
     - 46.4
     - 37.4
     - 1,008.8
     - 1,192.1
   * - Clock tree buffers
     - 27.9
     - 27.9
     - 27.1
     - 26.3
     - 15,427.8
     - 16,373.1
   * - Total, taps included
     - 3,747.1
     - 3,753.4
     - 3,784.5
     - 3,794.9
     - 565,539.4
     - 569,542.0
   * - Share of the core
     - 60.99%
     - 61.09%
     - 61.60%
     - 61.77%
     - 61.49%
     - 61.92%

The spare check
---------------

``make check-spares`` passes on the three layouts. It was seen to fail on copies of the final ASAP7 layout (DEF and
netlist) made bad one way each, and on a copy of the SG13G2 layout:

.. code-block:: text

   one spare removed       FAIL spare groups: 10 of 11 groups as planned with 15 cells each, 164 spare cells in
                                the DEF and 165 in the netlist
   an input off its tie    FAIL spare inputs: ... 2 wrong in the DEF or the netlist
                                (spare_output_nand_1 B not connected)
   an output read          FAIL spare outputs: 165 outputs, 2 read in the DEF or the netlist
                                (spare_output_nand_1 Y reaches u_sample_regs.u_request_sync.stage1 D)
   a scan enable on the    FAIL spare inputs: ... (spare_output_flop_1 SE on net scan_enable_1_124_net)
   scan_en tree
   SG13G2 diode untied     FAIL spare inputs: ... (spare_ring_diode_1 A not connected)

The floorplan check counts the spare flops apart and fails a chain list that puts one on a chain (chains/spares,
with chains/stitched, scan_enable and one_domain).

Global routing on other placements
----------------------------------

The pending row ``global_route_other_placements`` stays open. Global routing of the final flow leaves these edges
over the adjusted capacity, each one track over:

.. list-table::
   :header-rows: 1

   * - Level
     - Seeds 1, 2, 3, release 2.2
     - Seeds 1, 2, 3, release 2.3
   * - ASAP7
     - 1, 0, 0
     - 0, 2, 0
   * - Grade
     - 3, 0, 2
     - 0, 1, 1
   * - SG13G2
     - 1, 1, 0
     - 9, 3, 4

The third attempt started from the router's guides at every edge over. All but one edge are horizontal, in the
lower half of the bank band from its bottom channel up to its middle, between a quarter and 0.6 of its width. On the
grade's flow placement the worst edge carries 22 wires against an adjusted capacity of 21 (8 on M2, 9 on M4, 5 on
M6). Of the nets across the edges, 62% on ASAP7 and 81% on SG13G2 belong to the ring's fetch select (its own nets,
the slot and lane words into it, its selects and outputs), a few are the slots' load inputs, and at most two an
edge are clocks. The pins in the two gcells of an edge average 7.5 against 5.4 to 6.4 over the band, and some of
those gcells hold no cell, so pin density is not the cause. The cause is the netlist: each first-level gate of the
fetch select combines words of lanes far apart (one OA332 at x = 36 um takes slot words at x = 73, 23.5 and 30.6 um),
so its wires run along the band, and the middle of the band is about 80% full on average. A cut across the band's
middle carries 534 wires over 31 gcell rows on the grade, 17 an edge against about 21, and its lower 20 rows 17 to
24.

Three placements were judged on the flow's seed and the last also on seeds 1 to 3 (runs in a scratch copy of the flow with the first ten groups):

* The placer's routability mode: no edge over on the grade, but 62.1% of the core, and the fetch select's cells
  stood where they had been, so the gain was not from the cause.
* The fetch select and the learner's logic stacked in the band's top third: one edge on the grade, but setup
  -14.7 ps, and on SG13G2 85 edges and -867 ps on the path from ``cfg_mu`` to the lanes' increment.
* The learner's logic and the configuration registers in the lower rows of the band, with the slots and the fetch
  select in a band stacked on top of it (ASAP7 only, since SG13G2 gave 19 edges). Two edges over six placements on
  ASAP7 and the grade against two before, and the grade at 62.2% on seed 3. Not taken.

The fix that the diagnosis points to is a fetch select that first combines the words of one lane and then the
lanes, which is a change of the netlist. The RTL is frozen, so it stays open with the figures above.

Results
-------

Whole sign-off runs with ``--record`` (``runs/signoff.csv``), release 2.2 against release 2.3:

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7 2.2
     - ASAP7 2.3
     - Grade 2.2
     - Grade 2.3
     - SG13G2 2.2
     - SG13G2 2.3
   * - Setup, slow corner
     - +33.0 ps
     - +32.0 ps
     - +33.0 ps
     - +29.4 ps
     - +0.221 ns
     - +0.239 ns
   * - Hold, worst corner
     - +12.1 ps
     - +12.0 ps
     - +11.6 ps
     - +11.6 ps
     - +0.053 ns
     - +0.062 ns
   * - Placed cells
     - 23,220
     - 23,448
     - 23,656
     - 23,912
     - 33,141
     - 33,418
   * - Utilization, taps included
     - 60.99%
     - 61.09%
     - 61.60%
     - 61.77%
     - 61.49%
     - 61.92%
   * - Workload power
     - 13.15 mW
     - 13.11 mW
     - 14.79 mW
     - 14.70 mW
     - 61.75 mW
     - 62.61 mW
   * - Static drop, worst rail
     - 0.51%
     - 0.69%
     - 0.61%
     - 0.61%
     - 0.38%
     - 0.38%
   * - Flops behind clock gates
     - 93.18% of 4,620
     - 92.96% of 4,631
     - 93.18% of 4,620
     - 92.96% of 4,631
     - 93.18% of 4,620
     - 92.96% of 4,631

The eleven spare flops count as flops that no clock gate drives. Every own check passes on the three layouts: scan
shift through the 20 chains, the four-state reset, the reach of the exceptions (which now counts the spare flops'
tied clock pins apart from registers with no clock), the spare check, the SLVT share (4.9% and 9.3%), the TopMetal2
spacing and the tie wire on SG13G2.

Not run: a change in metal that uses the spares, with sign-off's frozen comparison of the base layers (the next
work, R8-5), and detailed routing of seeds 2 and 3.
