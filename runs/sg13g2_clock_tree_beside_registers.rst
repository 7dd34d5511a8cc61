SG13G2 clock tree built beside its registers
============================================

At RTL freeze the SG13G2 tree of ``clk`` was 9 to 12 levels deep, with 1.78 to 2.10 ns of insertion delay at the
slow corner and 320 ps between its earliest and latest register, which hold repair paid for with 374 buffers. For
4,493 sinks at the library's fanout of eight we expected about five buffer levels and the two gate levels. The
goal was a spread of at most 5% of the period, 273 ps, at the slow corner after routing.

Reading the tree
----------------

We traced every register's clock path back to the port in the routed layout, with the cell, its fanout and the
distance to the next cell. A register behind two gates read, from the port::

   buf_16 (536 um from the pin) - buf_4 - unit gate - buf_16 (477 um) - buf_16 (212 um) - buf_16 (fanout 2)
   - buf_16 (fanout 6) - buf_8 - fine gate - buf_4 (74 um) - register

and a free-running register, the first stage of the sample reset synchronizer, went through twelve buffers,
several of them with a fanout of one. The levels came from three places:

* Most buffers below the unit gates had a fanout of two to six, and were there for wire length. Every clock buffer
  stood in a channel between bands, because the tree builder keeps its cells out of the placement regions, so a
  leaf buffer was up to half a band (70 to 125 um) from its registers and the tree held 161 mm of wire.
* The free-running registers (input, dither and sample output registers, synchronizers) were padded with buffers of
  fanout one to meet the gated branches.
* The skew bound of the flow's clock script was 0.1, which the builder reads as a share of the period (546 ps), not
  as 100 ps. It reported a skew of 320 ps as within its bound.

Changes
-------

* The placement regions are lifted while the tree is built, and set up again after it (``lift_regions`` and
  ``restore_regions`` in the flow's region script). Each new clock cell, and each clock gate that the builder moved
  to its sinks, joins the region in which it stands. Legalization then moved no clock cell by more than 11 um.
* New cells join the region of the cells that they drive, from the leaves up, so that a tree's upper cells follow
  their branches.
* The skew bound is 0.02 of the period, 109 ps, for the build and for the pass that evens the tree out.

The root still stands near the middle of the die, and the unit gates next to it, so the trunk to each band runs
through one unit gate. We did not place the gates at the centres of their sinks by hand, since the spread met its
goal without it.

Result
------

Clock arrival at every ``clk`` register, from the flow's final timing on the extracted layout (slow corner with 12%
more capacitance, fast with 12% less, as sign-off takes them). Power is the flow's final report at the typical
corner with the timer's default activity, not the bench's.

.. list-table::
   :header-rows: 1

   * - Figure
     - SG13G2 freeze
     - SG13G2 now
     - ASAP7 freeze
     - ASAP7 now
   * - Levels (buffers and gates)
     - 9 to 12
     - 10 to 11
     - 5 to 6
     - 5
   * - Clock wire at the build
     - 161 mm
     - 102 mm
     - 8.1 mm
     - 7.2 mm
   * - Insertion delay, slow corner, mean
     - 1,948 ps
     - 1,791 ps
     - 171 ps
     - 166 ps
   * - Insertion delay, fast corner, mean
     - 792 ps
     - 724 ps
     - 101 ps
     - 96 ps
   * - Spread between registers, slow corner
     - 320 ps
     - 187 ps
     - 28 ps
     - 24 ps
   * - Spread between registers, fast corner
     - 113 ps
     - 68 ps
     - 19 ps
     - 14 ps
   * - Worst port register from the mean, slow corner
     - 116 ps
     - 76 ps
     - 12 ps
     - 10 ps
   * - Hold buffers
     - 374
     - 208
     - 1,046
     - 881
   * - Clock nets' share of power
     - 20.3%
     - 20.6%
     - 8.4%
     - 6.9%
   * - Setup slack, slow corner (flow)
     - +0.388 ns
     - +0.455 ns
     - +24 ps
     - +24 ps

The "freeze" columns are the layouts of sign-off runs ``freeze-asap7`` and ``freeze-sg13g2``, the "now" columns
those of ``closure-asap7`` and ``closure-sg13g2``; the typical-corner insertion delays and sign-off's own clock
figures are in the integration notes. The SG13G2 spread of 187 ps meets the goal of 273 ps with the first attempt.
The tree is still ten levels deep, because each gate's output is a net of its own with the fanout limit of eight,
and the free-running branch is padded to the gated ones. The clock nets' share of power did not fall: the tree has
about as many buffers as before (995 against 989), and shorter wires were spent on sharper edges.
