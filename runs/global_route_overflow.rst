Global-route overflow
=====================

At RTL freeze the global router left gcell edges over their adjusted capacity on both kits: 130 edges on ASAP7
and 1,125 on SG13G2 after the repair on global routes (252 and 1,201 at the first route). Every such edge still
had free tracks, so the router stopped, and detailed routing closed with no marker. The table of runs had recorded
this as an overflow of 0 against the real tracks. From now on ``scripts/run_row.py`` takes the router's own figure,
the edges over the adjusted capacity after the last call of the global route stage, from the stage's log.

Where the hot edges lie
-----------------------

We read the router's congestion report edge by edge, counted the nets of each hot edge by the unit that drives
them, and counted the nets that cross the boundary between bands from their pins' places.

* ASAP7: 91 of 121 hot edges were horizontal, in the bank band (y 25 to 35 um), between x 20 and 60 um. The bank
  band is one region across the whole width and holds the three slot registers of every lane and the ring's fetch
  select (``u_sample_regs``), which gathers every coefficient of every set. After repair it was the densest band
  (76% against 72% for the others). The average use of every layer was under 40%.
* SG13G2: 828 of 911 hot edges were vertical, 1,227 of the 1,753 tracks over on Metal2, at the boundary between
  the accumulator band and the bank band (y 300 to 400 um). About 2,340 nets cross that boundary, the slot
  registers to the lanes' switch select and the fetch, 2.1 per um on average and 2.6 per um in the busiest 50 um.
  With Metal2 held at 65% and Metal4 at 15%, the two vertical layers give 2.5 tracks per um there. The kit's
  platform holds 5% of every layer in hand.

The router's lines for this layout are quoted in ``tools/README.rst`` (Router log): 1,753 tracks over on 1,201
edges, none short of real tracks, Metal2 used to 50% on average, and the tightest area at 110% of what detailed
routing can fill.

Fixes
-----

* The bank band is filled to 62%, the other bands stay at 72%. This gives its horizontal wires a taller band.
  ASAP7 went from 130 to 69 hot edges at the same clock tree.
* SG13G2 global routing holds 40% of Metal2 and 45% of Metal3 in hand (65% and 50% before), still eight times the
  platform's reserve on Metal2. This gives the boundary about 3.0 vertical tracks per um. SG13G2 went to about 40
  hot edges.
* The clock tree's buffers now stand beside their registers instead of in the channels (run record "SG13G2 clock
  tree built beside its registers"), which moved the placement again.

Attempts that did not help, each judged at global route from the same synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Attempt
     - ASAP7 edges over
     - SG13G2 edges over
   * - Freeze layout
     - 130
     - 1,125
   * - Each lane's slot registers and its swap and fetch logic in the lane's accumulator slice
     - 712
     - 10,680
   * - Bank band at 62%
     - 69
     - 936
   * - Bank band at 55%
     - 80
     -
   * - Routability-driven global placement, with and without the router's own estimate
     - 54 to 95
     - 1,137 to 1,462
   * - New repair and scan buffers moved into the region of their loads
     - 69
     - 1,729
   * - The channel above the accumulator band 2.5 times as tall as the others
     - 136
     - 250
   * - Bank band at 62% and Metal2 held at 45% or 40% (SG13G2)
     -
     - 40 to 101
   * - Global routing without timing weights
     - 612
     - 29
   * - A density screen of 50% over that channel
     - failed: taps under it
     - not run
   * - The fetch select in a full-width band of its own above the bank band, with the clock tree beside its
       registers
     - 56
     - 70
   * - The same band below the bank band
     - 253
     - 442
   * - The fetch select's cells padded by 1, 2 and 3 sites on each side (after release 1.0, not adopted)
     - 101, 59, 68
     - 19, 14, 9
   * - Padding of 2 sites and ASAP7 M9 straps of 0.40 or 0.32 um instead of 0.64 (not adopted)
     - 101, 450
     -

The grid's via stacks
---------------------

After release 1.0 we routed the closure layouts' clock-tree stage again with the same placement and a changed
power grid, so that only the grid differed between the runs. With every via stack taken out and only the rails
left, the first global route left 3 edges over the adjusted capacity on ASAP7 instead of 199, and 4 on SG13G2
instead of 37. The stacks were the main cause on both kits.

On ASAP7 each M9 strap drops a stack to every rail of its net, and the stacks were six cuts wide, as wide as the
strap. Their pads closed the vertical tracks of M3, M5 and M7 across each strap, a fifth of those layers, and their
pads on M4 and M6 narrowed every horizontal crossing of a strap pair. The bank band's wires cross up to eight pairs
on their way to the fetch select. On SG13G2 the stacks were as wide as the 3 um TopMetal1 straps and took 8% of
Metal2 and Metal4.

.. list-table:: Router's capacity in tracks, after its adjustments, and the first route's edges over the adjusted
   capacity, on the closure layout's placement
   :header-rows: 1

   * - Grid
     - ASAP7 M3 / M5 / M7
     - ASAP7 edges over
     - SG13G2 Metal2 / Metal4
     - SG13G2 edges over
   * - Rails only, no stacks
     - 227,695 / 170,856 / 115,599
     - 3
     - 164,230 / 219,120
     - 4
   * - Release 1.0
     - 185,546 / 134,922 / 92,347
     - 199
     - 147,335 / 200,590
     - 37
   * - Stacks two cuts wide on the routing tracks, SG13G2 straps 1.64 um (adopted on SG13G2)
     - 215,604 / 158,652 / 106,672
     - 16
     - 157,472 / 212,362
     - not run on this placement
   * - Stacks three cuts wide on the routing tracks (adopted on ASAP7)
     - 210,406 / 153,228 / 101,926
     - 16
     -
     -

Other grids on the same placement: ASAP7 strap pairs every 11.34 um 74 edges and every 15.12 um 65, stacks on the
tracks at full width 51, two cuts wide off the tracks 432 (their pads then straddle two horizontal tracks), one cut
on the tracks 15, straps 0.32 um wide 520. SG13G2 TopMetal1 straps every 151.2 um 40 edges, 1.64 um wide 17. The
flow's drop estimate on ASAP7 rose from 1.07% to 1.69% with the two-cut stacks, and to 2.76% and 3.80% with the
wider strap pitches, so the pitch stays at 7.56 um. Two-cut stacks were taken first (runs ``grid-*`` and
``route-*``, sign-off drop 0.70% against the limit of 2%). Three-cut stacks routed as well over three placements
(below) and brought the final layout's worst rail back to 1.27% in the flow's estimate and 0.51% in sign-off (run
``stack3-asap7``), so ASAP7 now has them. On SG13G2 the drop rose from 0.15% to 0.41% against 3%.

Placements and the router's stop
--------------------------------

A change of a few cells moves the remaining edges, so from here each setting was judged on three placements,
drawn with the global placer's seeds 1, 2 and 3, after the repair on global routes. The flow uses seed 1.

.. list-table:: Edges over the adjusted capacity after the repair on global routes, seeds 1, 2 and 3
   :header-rows: 1

   * - Flow
     - ASAP7
     - SG13G2
   * - Release 1.0
     - 84, 108, 141
     - 40, 48, 52
   * - Fetch select padded by 3 sites
     - 68, 92, 94
     - 9, 35, 15
   * - Stacks on the tracks, ASAP7 pairs every 11.34 um, SG13G2 straps 1.64 um, padding
     - 23, 22, 27
     - 3, 7, 6
   * - Stacks two cuts wide on the tracks, pairs every 7.56 um, padding
     - 10, 5, 11
     - 5, 3, 2
   * - The same with the bank band at 57% (commit f3478f3, runs ``grid-*``)
     - 7, 4, 2
     - 6, 0, 2
   * - The same with global routes without timing weights (runs ``route-*``)
     - 1, 0, 7
     - 0, 1, 2
   * - The same with ASAP7 stacks three cuts wide (runs ``stack3-asap7`` and ``route-sg13g2``)
     - 0, 2, 8
     - 0, 1, 2

Tried on top of the last two rows and not adopted: the bank band at 52% (ASAP7 11, 4, 13; SG13G2 572, 549, 465,
since the other bands lose their channels) or 47% (SG13G2 failed placement); the fetch select padded by 4 sites
(3, 5, 4 and 7, 3, 2); the learner's read select padded by 1 site (15, 7, 6 and 1, 1, 2); ASAP7 keeping 20% of M4
to M7 in hand (1, 1, 1); SG13G2 keeping 40% of Metal3 (2, 1, 0); placement judging room for routes at the
router's adjustments (3, 6, 1 and 4, 1, 2); ASAP7 via stacks with a one-track M6 pad (3, 9, 13). After the
remaining ASAP7 edges were seen on M4, also on ASAP7: clock nets on M5 to M7 only (0, 2, 0, with setup at global
route 6 to 10 ps lower), stack pads on the tracks only on M4 and M6 (2, 3, 2, flow's drop 1.38% at the clock tree
stage), and clock nets on M5 to M7 with three-cut stacks (0, 4, 2). None of these differs from the two-cut flow by
more than the spread between placements. The three-cut stacks were taken for their lower drop, not for their
routes. A full
global route of the repaired netlist in place of the incremental one left more edges (7, 11, 3 and 8, 4, 5). Screens of 50%
density under the strap columns stopped detailed placement, which takes a screen as a full blockage. Global routing
without timing weights keeps setup within 3 ps on ASAP7 and 0.03 ns on SG13G2 of the timed routes.

The router ends its rounds once every gcell edge has free tracks, and at that point a few edges can still hold one
track over the adjusted capacity. Asking the router for more rounds, and for no early end, ended at the same
round with the same edges (``tools/README.rst``, Router log).

Result
------

.. list-table:: After the repair on global routes; before: runs ``closure-*``, after: runs ``stack3-asap7`` and
   ``route-sg13g2``
   :header-rows: 1

   * - Kit
     - Edges over the adjusted capacity, release 1.0
     - Now
     - Sign-off drop, release 1.0 and now
   * - ASAP7
     - 84
     - 0
     - 0.38% and 0.51%
   * - SG13G2
     - 40
     - 0
     - 0.15% and 0.41%

The router's lines are quoted in ``tools/README.rst`` (Router log). Both kits meet the goal on the flow's placement:
after the repair on global routes no gcell edge is over the adjusted capacity
(``runs/midleton_cal_KIT_congestion.png`` shows none, over the cells coloured by region). Detailed routing closes with
no marker on both kits, and both layouts pass the whole sign-off (runs ``stack3-asap7`` and ``route-sg13g2``).

Neither kit has margin on this goal. The seed study shows that other placements of the same flow leave up to 8 edges
on ASAP7 and 2 on SG13G2, each one track over, in the bank band beside the stack columns where the fetch select's
nets cross them. A change anywhere upstream draws such a placement, so the figure must be read again on every
layout. The ASAP7 edge of run ``route-asap7`` was one of these, on M4 at x 54.7 um beside the stack column of a VDD
strap, with 19 tracks used of 18.

A second route that leaves no edge over writes no report and had left the first route's report in place, so the
stage now writes an empty report ahead of it.
