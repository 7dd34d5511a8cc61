TAPS trial
==========

We synthesized and placed the block on both kits at ``TAPS`` 1, 2, 3 and 4 to see which value brings the placed
cell counts nearest the planned 45,000 (ASAP7) and 30,000 (SG13G2). Each run took a copy of ``rtl/`` in which only
the ``TAPS`` line of ``cal_pkg`` differed, and went through the flow as it stands up to detailed placement: scan
replacement, tie cells, port buffers, global placement, chain stitching, the ``scan_en`` tree, design repair and setup
repair with ideal clocks. Every value elaborated and placed on both kits. The outline is the one sized for ``TAPS`` 3,
so utilization moves with the area.

Tie cells
---------

On SG13G2 every flop without a reset has its reset pin tied high. Each tied pin used to keep a tie cell of its own.
Ties are still given one per pin for global placement, so that no net spans the die, and are then shared by
neighbouring pins of one placement region: at most 8 pins (the library's fanout limit) within 40 um in x and y on
SG13G2, and 8 pins within 5 um on ASAP7, with the tie at the centre of its pins.

.. list-table:: Tie cells at ``TAPS`` 3
   :header-rows: 1

   * - Kit
     - Before global placement
     - After sharing
   * - SG13G2
     - 5,521 (5,501 high, 20 low)
     - 940
   * - ASAP7
     - 26
     - 5

The 20 low ties drive the scan outputs until the chains are stitched, and stitching removes them.

Counts
------

Placed cells exclude taps, as the sign-off placement figure does. WNS is the slow-corner setup slack after
placement repair, with ideal clocks, and the WNS before repair (at global placement) is given beside it.

.. list-table:: ASAP7, planned 45,000 placed cells
   :header-rows: 1

   * - TAPS
     - Synthesized cells
     - Placed cells
     - Scan flops
     - Ties
     - Taps
     - Cell area (um2)
     - Utilization
     - WNS placed (ns)
     - WNS before repair (ns)
     - Off plan
   * - 1
     - 16,311
     - 18,047
     - 3,769
     - 4
     - 1,072
     - 2,868
     - 37.2%
     - 0.000
     - -0.007
     - -59.9%
   * - 2
     - 21,374
     - 23,401
     - 4,595
     - 5
     - 1,072
     - 3,707
     - 48.0%
     - 0.000
     - -0.042
     - -48.0%
   * - 3
     - 26,702
     - 29,821
     - 5,499
     - 5
     - 1,072
     - 4,618
     - 59.7%
     - 0.000
     - -0.039
     - -33.7%
   * - 4
     - 31,277
     - 34,774
     - 6,323
     - 5
     - 1,072
     - 5,409
     - 69.9%
     - 0.000
     - -0.017
     - -22.7%

.. list-table:: SG13G2, planned 30,000 placed cells
   :header-rows: 1

   * - TAPS
     - Synthesized cells
     - Placed cells
     - Scan flops
     - Ties
     - Cell area (um2)
     - Utilization
     - WNS placed (ns)
     - WNS before repair (ns)
     - Off plan
   * - 1
     - 21,017
     - 23,336
     - 3,769
     - 623
     - 424,265
     - 34.9%
     - 0.000
     - -3.665
     - -22.2%
   * - 2
     - 29,126
     - 32,886
     - 4,595
     - 775
     - 564,055
     - 46.5%
     - 0.000
     - -1.561
     - +9.6%
   * - 3
     - 36,186
     - 41,024
     - 5,499
     - 940
     - 693,061
     - 57.1%
     - 0.000
     - -1.977
     - +36.7%
   * - 4
     - 43,849
     - 49,161
     - 6,323
     - 1,063
     - 816,489
     - 67.2%
     - 0.000
     - -2.789
     - +63.9%

.. list-table:: Summed relative error of the two placed counts
   :header-rows: 1

   * - TAPS
     - ASAP7
     - SG13G2
     - Sum
   * - 1
     - 0.599
     - 0.222
     - 0.821
   * - 2
     - 0.480
     - 0.096
     - 0.576
   * - 3
     - 0.337
     - 0.367
     - 0.705
   * - 4
     - 0.227
     - 0.639
     - 0.866

What it shows
-------------

- Each step of ``TAPS`` adds about 5,600 placed cells on ASAP7 and 8,600 on SG13G2, and about 820 scan flops.
- No value meets both plans. ASAP7 stays below 45,000 at every value (34,774 at ``TAPS`` 4), and SG13G2 passes 30,000
  between ``TAPS`` 1 and 2.
- The least summed error is at ``TAPS`` 2 (0.576), against 0.705 at the planned 3. At 2 the SG13G2 count is within
  10% of its plan, and the ASAP7 count would then be corrected in the specification to about 23,400.
- Placement repair closed setup with ideal clocks at every value. At the ``TAPS`` 3 outline, ``TAPS`` 4 fills the
  core to 67 to 70% before the clock tree, above the 62% target, so it would need a larger outline.
- The clock tree and the repairs after it add cells beyond this point. In the routed ``TAPS`` 2 layout on its own
  outline (run ``main_T2``) they added 932 cells on ASAP7 (22,377 placed, 23,309 routed) and 1,671 on SG13G2
  (31,542 and 33,213), which moves SG13G2 further over its plan.

The runs are the ``taps_trial_T*`` rows of ``runs.csv``. Timing after the clock tree, routing and power were not
run for ``TAPS`` 1, 2 and 4.
