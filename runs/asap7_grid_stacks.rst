ASAP7 grid stacks and the bank band's horizontal tracks
=======================================================

Release 2.0 left global-route edges over the adjusted capacity on every ASAP7 placement: 3, 5 and 5 on global
placement seeds 1, 2 and 3, each one track over, horizontal, in the bank band beside an M9 strap pair. The
adjusted capacity of these edges was 15 to 20 tracks, against about 21 for an average horizontal edge of the
die. The router's congestion report of the flow's placement (seed 1, 4 threads) read:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:15 usage:16 congestion:1
       bbox = (41.0400, 27.9300) - (41.6100, 28.5000) on Layer -

Cause
-----

The router's resources showed where the tracks went. Against a grid of rails and straps alone, the stacks took
9.4% of the adjusted M6 capacity of the die and 2.7% of M4. Taking their V5 and V6 out changed nothing on M6,
because the grid had also filled the M6 pads of V5 and V6 out to one rectangle, 282 nm long and 54 nm tall, at
every stack (a DRCFILL shape). The generated V5 encloses its cut by 11 nm on all four sides, so its M6 pad is
54 nm tall, and the fill squares it off with the 32 nm pad of V6. At 54 nm the shape counts as wide metal, which
needs 72 nm to the next wire instead of 32 nm. With one-track V5 pads and without the fill (below), the router's
M6 capacity came back to within 1% of that of the grid without stacks.

Fix
---

* The V5 of the stacks takes the kit's own enclosure, 11 nm along M6 and none across it, as the kit's VIA56 has.
  The M6 pad is then one track tall, the pads of V5 and V6 form one rectangle, and the grid's M6 fill is taken
  out.
* The bank band draws the least current of the bands. In the flow's estimate of release 2.0 its rails dropped
  0.53% (VDD) and 0.47% (VSS) against 1.31% and 1.34% in the kernel band. Inside the band each rail now keeps its
  stack under every other strap pair, on the other pairs for the next rail of its net, and under the outer two
  pairs, so that each rail is still fed at both ends and at most 15.12 um apart. This took 347 of the 3,094
  stacks out and gives back half of the M4 and vertical tracks that the stacks closed in the band. The
  band's extent comes from its placement region, so the stacks are thinned once the regions stand.

The router's adjusted capacity of M6 rose from 104,843 to 115,149 tracks, against 115,765 with no stacks at all.
M4 went from 166,556 to 167,061 (171,197 without stacks).

Results
-------

.. list-table:: Global-route edges over the adjusted capacity after the global route stage, 4 threads
   :header-rows: 1

   * - Grid
     - Seeds 1, 2, 3
     - Seeds 4, 5
   * - Release 2.0
     - 3, 5, 5
     - 5, 7
   * - One-track M6 pads
     - 1, 2, 0
     - 2, 0
   * - One-track M6 pads, bank band stacks under every other pair (adopted)
     - 1, 0, 0
     - 0, 0

The flow runs with 8 threads, and with it and the repair margins of the run record "Flow timing against sign-off,
endpoint by endpoint" the adopted grid gave these edges on both ASAP7 levels. The 1.25 GHz grade places the same
cells with more repair (61.5% against 60.9%).

.. list-table:: Global-route edges over the adjusted capacity, 8 threads, seeds 1, 2, 3
   :header-rows: 1

   * - Grid
     - ``midleton_cal_asap7``
     - ``midleton_cal_asap7_fast``
   * - Release 2.0 (``r20`` and ``margins_fast``)
     - 3, 5, 5
     - 10 on seed 1
   * - Adopted
     - 1, 0, 0
     - 3, 0, 2
   * - Bank band stacks under one pair in three (trial)
     - 0 on seed 1
     - 1 on seeds 1 and 3

The edges left on the grade have an adjusted capacity of 17 and 10 tracks in the trial, in GCells of the bank
band that hold no stack at all, among the bank slots' coefficient multiplexers (``AO332x1``) and the fetch
select's ``AND5x1`` gates near the middle of the block. There the demand of the slots' and the fetch select's
wires, not the grid, sets the overflow, so the trial, which would also double the band's drop again, was not
adopted.

.. list-table:: Flow's placement (seed 1) before and after; sign-off before is run ``r20-asap7``, after is the whole
   run ``r21-asap7`` of release 2.1, whose layout also has the repair margins of the run record "Flow timing against
   sign-off, endpoint by endpoint
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Edges over the adjusted capacity, global route stage
     - 3
     - 1
   * - Via stacks from M2 to M9
     - 3,094
     - 2,747
   * - Static drop, flow's estimate, VDD and VSS
     - 1.31%, 1.34%
     - 1.35%, 1.50%
   * - Static drop, flow's estimate in the bank band, VDD and VSS
     - 0.53%, 0.47%
     - 1.08%, 1.21%
   * - Static drop, sign-off, VDD and VSS
     - 0.504%, 0.567%
     - 0.510%, 0.488%
   * - Setup slack at the slow corner, flow and sign-off
     - +45.9 ps, +51.8 ps
     - +27.3 ps, +33.0 ps
   * - Hold slack, sign-off
     - +11.0 ps
     - +11.8 ps
   * - Utilization, flow's figure
     - 61.1%
     - 60.9%
   * - Router markers, DRC rules broken beyond a stock block's
     - 0, 0
     - 0, 0
   * - DRC markers of stock rules in the 36 windows
     - 25,765
     - 23,462

Sign-off's worst VDD drop now lies in the bank band (0.51% at ``u_learner.u_gate_centre``, 65.8 um, 38.6 um), and
its worst VSS drop in the kernel band. The flow's worst VSS figure of 1.50% is in the kernel band at the
multiplier of ``p0a`` (13.6 um, 58.9 um), where the grid did not change. With the one-track pads alone the
whole block read at most 1.21% on its own placement, so this figure moves with the placement and not with the
stacks. The deck broke
the same 17 stock rules as on release 2.0, with fewer markers because there are fewer stacks, and no other rule.

Release 2.0's layout ended the flow at +45.9 ps of setup slack and this one at +27.3 ps (+26.1 ps in the 4-thread
trial), near the routed repair's margin of +26.8 ps, beyond which repair gives slack back as area. The one-track
pads alone ended at +26.7 ps in the trial, so the change came with the new global routes and not with the thinning.
Its paths were not traced. Sign-off's +33.0 ps meets the goal of +27.5 ps with 5.5 ps to spare, as the margin
intends (sign-off reads at least 0.7 ps above the flow).

What failed or was not adopted
------------------------------

* ``-fixed_vias {VIA56}``: the grid built a two-cut V5 with an M6 pad 54 nm tall, and the resources did not move.
  ``-min_width_layers {M4 M6}`` left the V5 as it was.
* The bank band's stacks under every other pair on the other rails: 0, 4 and 0 edges on seeds 1 to 3. The same
  with the outer pairs thinned too (a trial with the band's extent typed in): 0, 0 and 0. The two differ from the
  adopted grid by one edge on some placement, which is within the spread between placements.
* One rail in two or four keeping its stack in the bank band, with an M3 strap under each M9 strap that ties the
  band's rails together: 0, 0, 0 and 1, 1, 0 edges, and the band's drop stayed at 0.5 to 0.7% in an estimate at
  the clock tree stage. Detailed routing of seed 1 with one rail in two then ended with four M2 shorts at or
  beside the M3 straps (x 11.5, 33.8, 48.9 and 56.8 um), which close M3 over the cells below them, so the ties
  were dropped.

What is open
------------

The goal of no edge over on three placements of each ASAP7 level is not met: the released level keeps one edge on
the flow's placement (1, 0, 0), one track over at x 41.0 um in the bank band beside the strap pair at 40.4 and
41.6 um, and the grade keeps three and two (3, 0, 2). Their capacity is 19 to 23 tracks, about that of an average
edge, and in the one-in-three trial the edges left lay in GCells without stacks, so the stacks no longer explain
them: the bank slots' multiplexers and the fetch select's gates meet in the middle of the band. The miss stays in
the pending list. Only the flow's placements were routed in detail and signed off (runs ``r21-asap7`` and
``r21-asap7_fast``, whole runs). SG13G2 thins nothing; its three placements leave 1, 1 and 0 edges.
