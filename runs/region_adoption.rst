Repair cells pulled across the block
====================================

The first SG13G2 placement after the tie change (``TAPS`` 3) missed setup by 2.156 ns with ideal clocks, where the
run before it had met. The worst path ran from ``u_sample_regs.cfg_delay[2]`` to an operand register of kernel
``p1b``:

.. code-block:: text

   2  0.163  2.107  1.657  3.368 ^ _3956_/Y (sg13g2_a22oi_1)
   1  0.159  0.998  1.313  4.680 ^ remap13009/X (sg13g2_and2_1)
                                  -2.155  slack (VIOLATED)

The and-gate that repair had added stood at x = 52.8 um, in the ring strip, while the gates around it stood near
x = 940 um. Legalization had moved it 889 um. A cell that repair adds joined the placement region of its
neighbours whenever all the neighbours that had a region shared one. Here the only such neighbour was another
repair cell in the ring strip, and the six others were glue cells of no region.

A new cell now joins a region only when every cell wired to it belongs to that region and the cell already stands
inside it. Otherwise it stays free in the channels.

.. list-table::
   :header-rows: 1

   * - SG13G2 placement
     - Before
     - After
   * - Largest move in legalization after repair (um)
     - 889
     - 0
   * - Setup WNS with ideal clocks (ns)
     - -2.156
     - 0.000

On ASAP7 the placement met setup with ideal clocks before and after the change.
