Congestion at the west strip
============================

The first global route stopped with overflow on both kits (``TAPS`` 3). The router counted 10% of the ASAP7 die
and 7% of the SG13G2 die as asking for more tracks than detailed routing can fill, up to 153% and 170% of the
capacity. The congestion report listed 2,001 ASAP7 gcells, nearly all within 20 um of the west edge, and 5,469
SG13G2 gcells, all in the west third of the core and most at the height of the accumulator and bank bands.

The nets that crossed the most congested gcells were driven and read by cells named after ``u_sample_regs``,
mostly wide and-or gates (596 of 1,833 cells on ASAP7, and 861 ``a22oi`` and 215 ``nand4`` of 2,729 on SG13G2).
Synthesis optimises across module borders and had named the coefficient read multiplexer after the capture
register that it feeds. The floorplan put ``u_sample_regs`` into the west strip with the ring node, so every
coefficient word of the working set and the three bank slots, about 1,700 bits, had to reach a strip 3.9 um
(ASAP7) or 45 um (SG13G2) wide.

We moved ``u_sample_regs`` into the bank band, beside the words that its multiplexer reads, and left the ring node
alone in the strip. Only the request, its address and data and the capture word cross between the two. A
full-height strip for the ring node alone was 1.2 um wide on ASAP7, and legalization found no room for its cells
beside the taps. At half the height the ring's clock gates found none after the tree. The strip now spans the
middle quarter of the west edge, within the span of the ring pins.

.. list-table::
   :header-rows: 1

   * - Global route
     - ASAP7 before
     - ASAP7 after
     - SG13G2 before
     - SG13G2 after
   * - Overflow
     - stopped
     - none
     - stopped
     - none
   * - Ring strip (um)
     - 3.9 x 72.0
     - 4.8 x 18.0
     - 45.4 x 899.0
     - 63.5 x 224.9
   * - Gcell edges over the adjusted capacity, all with free tracks
     - 
     - 257, by 266 tracks
     - 
     - 3,245, by 5,504 tracks
   * - Detailed route markers
     - 
     - 0 after the grid fix (see "ASAP7 power grid")
     - 
     - 0

The remaining load above the adjusted capacity lies in the bank band, where the read multiplexer now is. It holds
no overflow against the real tracks, and detailed routing closed in under a minute on both kits. The figures
after the fix are from the ``TAPS`` 3 runs of the same session, before the outline was sized for ``TAPS`` 2.
