SG13G2 clock tree and the port registers
========================================

The registers on port paths (input, dither output and sample output registers, and the ends of the scan chains)
must be clocked within 300 ps of the mean arrival on SG13G2 (2% of the period, 109 ps, is the smaller figure), and
within 44 ps on ASAP7 (5% of the period). The flow's own report after the tree, at the slow corner, lists each
clock's spread and the worst port register.

With the tree builder's defaults (leaf clusters of eight sinks for the library's fanout limit) the SG13G2 tree of
``clk`` spread from 1,639 to 2,192 ps, and the worst port register, the last flop of chain 17, sat 278 ps from the
mean. Registers behind two clock gates arrived 228 ps after the free-running ones on average (1,904 against
1,676 ps), and the builder had spent skew on data paths. We tried, on the same placement (``TAPS`` 3):

.. list-table:: Slow corner, before timing repair
   :header-rows: 1

   * - Tree
     - Latency (ps)
     - Worst port register off the mean (ps)
     - Setup WNS (ns)
   * - builder's defaults
     - 1,639 to 2,192
     - 278
     - not read
   * - skew bound of 80 ps
     - 1,827 to 2,244
     - 145
     - -0.604
   * - defaults, then the tree evened out to 100 ps by arrivals alone
     - 1,736 to 2,106
     - 190
     - -0.710
   * - leaf clusters of 50 um, no useful skew, bound of 100 ps
     - 1,762 to 2,218
     - 109
     - -0.692
   * - no useful skew, bound of 100 ps, then evened out to 100 ps
     - 1,844 to 2,210
     - 97
     - -0.578

We kept the last. Timing repair after the tree closes the setup it costs. The ASAP7 tree stayed as it was, with
its worst port register 9 ps from the mean.

.. list-table:: After routing, sign-off's clock check
   :header-rows: 1

   * - Run
     - Port registers off the mean (ns)
     - Limit (ns)
     - Clock skew (ns)
   * - SG13G2, ``TAPS`` 3
     - 0.132
     - 0.300
     - 0.411
   * - ASAP7, ``TAPS`` 3
     - 0.011
     - 0.044
     - 0.025
   * - SG13G2, ``TAPS`` 2 (``main_T2``)
     - 0.134
     - 0.300
     - 0.458
   * - ASAP7, ``TAPS`` 2 (``main_T2``)
     - 0.010
     - 0.044
     - 0.034

The tree's own skew on SG13G2 stays near 0.4 ns, because each leaf may drive only eight pins and the tree is 9 to
11 levels deep. Sign-off does not limit that skew, and hold repair covers it.
