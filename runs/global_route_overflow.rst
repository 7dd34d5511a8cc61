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

::

   [INFO GRT-9038] Overflow: 1753 tracks on 1201 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 1201 gcell edges exceed the adjusted capacity by 1753 tracks; all have free tracks.
   Metal2              81053         40923           50.49%             0 /  6 / 1227
   [INFO GRT-9011] Tightest area (561.6, 302.4) (590.4, 331.2) um: 110% of what detailed routing can fill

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

Result
------

.. list-table:: After the repair on global routes, the layouts of runs ``closure-asap7`` and ``closure-sg13g2``
   :header-rows: 1

   * - Kit
     - Edges over the adjusted capacity, before
     - After
     - Tightest area, share of what detailed routing can fill
   * - ASAP7
     - 130
     - 84
     - 98 to 105%
   * - SG13G2
     - 1,125
     - 40
     - 114%

The goal of no edge over the adjusted capacity is not met. The remaining edges lie in the west half of the bank
band on both kits, where the fetch select and the learner's shared logic cluster (pictures
``runs/midleton_cal_asap7_congestion.png`` and ``runs/midleton_cal_sg13g2_congestion.png``, drawn over the cells
coloured by region in ``runs/midleton_cal_KIT_regions.png``). The tightest areas need close to every real track,
so a lower reserve alone does not clear them: ASAP7 at 20% on every layer still left 25 edges, SG13G2 at 35% on
Metal2 left 32. A band of its own for the fetch select, above or below the bank band, did not clear them either.
Detailed routing closes with no marker on both kits.

Padding the fetch select's cells spreads the point where its 1,344 inputs converge, and took SG13G2 down to 9 edges
with 3 sites a side. On ASAP7 it moved the remaining edges, 40 of 79 tracks on M2, to the columns of via stacks
under the M9 strap pairs (x of 25, 33, 63 and 86 um), so the grid's stacks are the next cause to work on there.
Narrower straps made it worse. These runs came after release 1.0, reach no zero on either kit, and are not in the
flow.

The counts move by up to a factor of two between placements that differ only slightly, so each figure above is
one placement, not an average.
