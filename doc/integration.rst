Integration notes
=================

``midleton_cal`` is hardened as one flat block without macros on each kit, from the one frozen RTL. The oscilloscope
SoC on ASAP7 places ``midleton_cal_asap7`` once per channel, four times in all, and clocks it at 1.125 GHz, and its
faster grade places ``midleton_cal_asap7_fast`` in the same slots at 1.25 GHz. The
industrial digitizer on IHP SG13G2 places ``midleton_cal_sg13g2`` once and clocks it at 183 MHz. The chip sees a hard
block with pins on its edges, supply straps on its top grid layer and Liberty timing views. The ports and registers
are given in the interface document, and the function and the resets in the specification. These notes give what
the chip needs beyond them.

Every figure below names the run that made it. Timing, clock arrivals and static drop come from the sign-off runs
``stack3-asap7`` on the ASAP7 layout built from commit e953acb and ``route-sg13g2`` on the SG13G2 layout built from
commit 398bc38 (both ``SIGNOFF PASS``). Where the sign-off report has no such figure, it comes from the flow's final
reports of the same layout (``build/KIT/reports/final.*.txt``). Power comes from ``make handoff`` on the same
layouts. The section Scan describes the release 3.1 layouts and names its own runs.

Release 2.3 layouts
-------------------

Release 2.1 laid both kits out again from the RTL of release 2.0, at the same outline, with the same pins, supplies
and straps, and added a third level, ``midleton_cal_asap7_fast``, the 1.25 GHz grade of the ASAP7 block for the
faster grade of the oscilloscope SoC (section The 1.25 GHz grade). Release 2.2 routed the two ASAP7 levels again
with 12 ps of hold margin in routed repair (run record "Hold of the ASAP7 levels at sign-off"). Release 2.3 keeps
that RTL and outline and places and routes all three levels again with eleven groups of spare cells in the base
layers (specification, Spare cells), so that a later fix can be made in metal only. All three levels pass sign-off.
Everything that these notes say about the outline, pins, supplies, resets and bring-up holds for all three as
written. The figures below that describe timing, clock arrivals and power are those of release 1.2, and the
later releases change them as follows (runs ``r22-*`` and ``r23-*``, ``make handoff`` on the same layouts).

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7, release 2.2 / 2.3
     - ASAP7 grade, 2.2 / 2.3
     - SG13G2, release 2.2 / 2.3
   * - Sample clock
     - 889 ps
     - 800 ps
     - 5.46 ns
   * - Worst setup slack, slow corner
     - +33.0 / +32.0 ps
     - +33.0 / +29.4 ps
     - +221 / +239 ps
   * - Worst hold slack
     - +12.1 / +12.0 ps
     - +11.6 / +11.6 ps
     - +53 / +62 ps
   * - Mean ``clk`` arrival at the port registers, slow corner
     - 158.8 / 167.1 ps
     - 167.8 / 163.9 ps
     - 1,636 / 1,782 ps
   * - Port-register skew from that mean
     - 5.9 / 7.3 ps
     - 8.4 / 5.1 ps
     - 54.7 / 74.3 ps
   * - Highest clock-pin slew, typical corner
     - 48.1 / 53.9 ps
     - 47.5 / 48.6 ps
     - 93.4 / 92.7 ps
   * - Static drop, worst rail, sign-off
     - 0.51% / 0.69%
     - 0.61% / 0.61%
     - 0.38% / 0.38%
   * - Power at full load, frozen and idle (``make handoff``)
     - 13.294, 7.426, 1.250 / 13.254, 7.391, 1.282 mW
     - 14.941, 8.256, 1.437 / 14.854, 8.183, 1.445 mW
     - 62.026, 36.817, 6.635 / 62.883, 37.600, 6.892 mW
   * - Workload power at sign-off, and energy per sample
     - 13.15 / 13.11 mW, 5.85 / 5.83 pJ
     - 14.79 / 14.70 mW, 5.91 / 5.88 pJ
     - 61.75 / 62.61 mW, 169 / 171 pJ
   * - Flops, of them behind clock gates
     - 4,620, 93.18% / 4,631, 92.96%
     - 4,620, 93.18% / 4,631, 92.96%
     - 4,620, 93.18% / 4,631, 92.96%

The eleven flops that release 2.3 adds are the spare flops, which have their clock pin tied and stand on no chain.
On ASAP7 sign-off must read at least 10 ps of hold slack at the fast corner, on top of the specification's 8 ps
uncertainty, because the chip's timing of four placed copies reads hold inside a block a few ps worse and cannot
repair it there (design review R5-2). Sign-off reads up to 1.8 ps less than the flow (run record "Flow timing
against sign-off, endpoint by endpoint"), so routed repair keeps 12 ps. The worst hold of the released ASAP7 level is
on a port path (``ring_in_data`` into the ring node's address register, +12.0 ps), and that of the grade on a scan
path of the sample side's capture register (+11.6 ps).

What releases 2.1 to 2.3 change for the chip:

* Under the ASAP7 straps, each grid stack's M6 pad is one track tall, and in the bank band (y 23.7 to 40.7 um) each
  rail is fed from every other strap pair and from the outer pairs, alternating from rail to rail (run record "ASAP7
  grid stacks and the bank band's horizontal tracks"). The M9 straps, which are the supply pins, have not moved: 13
  pairs of ``VDD`` and ``VSS``, 0.64 um wide with 0.6 um between the two nets of a pair, every 7.56 um, with the same
  pin shapes in the abstract. A bank band rail now depends on half of the pairs, so a strap that the chip leaves
  unfed or feeds through a long path costs more there than elsewhere. The chip must feed all 26 straps along their
  length, as both drop analyses assume.
* On SG13G2 a tie serves at most 15 um of routed wire for each reset pin that it holds (specification, Ties on reset
  pins), with 875 ties in release 3.1.
* Release 2.3 adds 165 spare cells on each ASAP7 level and 154 on SG13G2, named ``spare_*``, with their inputs on
  ties and their outputs open. They appear in the hand-off netlist and draw leakage only. They add no pin, and the
  abstract, the Liberty views and the supply straps are unchanged in function. A later fix in metal uses them, and
  the chip's own spare cells are not needed for a fix inside the block.
* ASAP7 hold repair uses the kit's hold buffer ``HB1xp67`` since release 2.3, about 600 of them on each level.
* Firmware sees no change at the ports from release 2.0 to 2.3.

The 1.25 GHz grade
~~~~~~~~~~~~~~~~~~

``midleton_cal_asap7_fast`` is the same RTL on the same outline, with the same pins, supplies and abstract as
``midleton_cal_asap7``, so the SoC can place either in the same slots. Its Liberty views are libraries of their own
(``midleton_cal_asap7_fast_slow`` and so on). Its latency is the released level's 8 cycles. It passes sign-off
against its own limits (``SIGNOFF PASS``, run ``r23-asap7_fast``), bench, coverage and mutants included.

Its port budgets are the released level's shares of the shorter period:

.. list-table::
   :header-rows: 1

   * - Ports
     - Share
     - Budget at 800 ps
     - Worst setup, slow corner
     - Worst hold, fast corner
   * - ``adc_valid``, ``adc_range``, ``adc_p0a`` to ``adc_p1b`` (in)
     - 40%
     - 320 ps
     - +234.5 ps
     - +14.3 ps
   * - ``dither_p0a`` to ``dither_p1b`` (out)
     - 40%
     - 320 ps
     - +178.6 ps
     - +58.3 ps
   * - ``out_valid``, ``out_p0``, ``out_p1`` (out)
     - 50%
     - 400 ps
     - +155.5 ps
     - +60.8 ps
   * - ``ring_in_*`` (in), ``ring_out_*`` (out)
     - 9 ns of ``ring_clk``
     - 9 ns
     - +9.79 ns, +10.17 ns
     - +13.6 ps, +60.1 ps
   * - ``scan_in``, ``scan_out``
     - 50%
     - 400 ps in ``func``, 5 ns in ``shift``
     -
     -

The slacks are sign-off's, from its endpoint lists of run ``r23-asap7_fast``. The clock and hold notes of the sections
Clocks and Minimum delays and hold hold as written: the budgets count from the mean ``clk`` arrival at the registers,
163.9 ps at the slow corner, 119.0 ps at the typical and 94.1 ps at the fast corner, with every port register within
5.1 ps of it against the window of 40 ps (5% of the period). The ADC inputs' hold again rests on a minimum input delay
of 0 and leaves 14.3 ps at the fast corner, the ring inputs 13.6 ps.

At full load the grade draws 14.854 mW at the typical corner (``make handoff``), and sign-off's workload power
is 14.70 mW, 5.88 pJ a sample at 2.5 GS/s against the released level's 5.83 pJ at 2.25 GS/s (runs
``r23-asap7_fast`` and ``r23-asap7``). The SoC's four instances draw about 59.4 mW together. Its static drop at
sign-off is 0.61% (``VDD``) and 0.61% (``VSS``), so the chip's grid may drop 1.39% and 1.39% to each instance's straps
(section Static IR drop).

Release 3.0
-----------

Release 3.0 lays out the base layers of all three levels again, from an RTL in which ``SAT_HOLD`` is bit 3 of
``CTRL`` like the three enables (specification, Saturation hold) and which reads the coefficients lane by lane
(specification, Floorplan). What changes for the chip:

* The base layers are new, with a new placement, clock tree and scan chains. The scan view of the hand-off lists
  the chains.
* The ports, the pin positions, layers and order, the outline and the die area are those of release 2.3.
* Firmware sees the same ``SAT_HOLD`` as on release 2.4 (section Resets and bring-up). A firmware that writes
  ``CTRL`` with bit 3 clear sees release 2.3's behaviour.
* On SG13G2 the rails of the bank band and of the accumulator bands are fed from every other strap pair, as the ASAP7
  bank band's are, so those bands depend on half of the TopMetal1 straps. The straps, which are the supply pins, have
  not moved, and the chip must feed all of them along their length.
* ASAP7's hold buffer ``HB1xp67`` now serves hold repair alone: 561 on ASAP7 and 529 on the grade.

``make handoff`` writes the views of the release 3.0 layouts into ``build/LEVEL/handoff/``. Release 2.4, the
``SAT_HOLD`` ECO in metal on the release 2.3 layouts, is rebuilt from its own commit fcc0ed3 with
``make ECO=sat_hold KIT=k [GRADE=fast] eco`` there, and ``make ECO=sat_hold KIT=k [GRADE=fast] eco-handoff`` writes
its views into ``build/LEVEL_sat_hold/handoff/`` (run record "Saturation hold ECO").

Views
-----

``make handoff KIT=asap7`` (or ``KIT=sg13g2``) writes the views of the final layout into ``build/KIT/handoff/``. It
starts no layout stage and stops when the final layout is missing, so the views always describe the layout that was
built last.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``midleton_cal.gds``
     - The layout, with the kit's cells as instances of their own cells.
   * - ``midleton_cal.lef``
     - The abstract: outline, signal pins, supply straps, and every routing layer up to the top grid layer blocked
       over the whole outline. On SG13G2 each signal pin also carries its antenna areas.
   * - ``midleton_cal_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing models of the functional mode, one per corner, with the clock tree delays of ``clk`` and ``ring_clk``.
   * - ``midleton_cal.v``
     - The final netlist, with the scan chains stitched.
   * - ``midleton_cal_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics of the routed layout at each corner.
   * - ``midleton_cal_func.sdc``, ``midleton_cal_shift.sdc``
     - The constraints of each mode, as read on the final netlist.
   * - ``midleton_cal_KIT.power.txt``
     - Power at the three load points and the share of flops behind clock gates (section Power).
   * - ``midleton_cal_KIT.scan_chains.txt``
     - Each scan chain with its clock, length, polarity and ports (section Scan).

The corners of the timing views and of the parasitics are those of the kits' cell libraries:

.. list-table::
   :header-rows: 1

   * - Corner
     - ASAP7
     - SG13G2
   * - slow
     - SS, 0.63 V, 100 C
     - 1.08 V, 125 C
   * - typical
     - TT, 0.70 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - FF, 0.77 V, 0 C
     - 1.32 V, -40 C

Each Liberty view is written in a session with only its own corner loaded, so the fast view carries the fast
clock-to-output delays. On ASAP7 the three SPEF files hold the same extraction, because the kit gives one set of
extraction rules for every corner. On SG13G2 the slow and fast files hold the extraction with 12% more and 12% less
capacitance than the rules give, as sign-off takes those corners.

The port delays in the SDC files name a reference register whose clock arrival is the mean of its clock (section
Clocks). They serve a run on the block's netlist and SPEF. A chip run on the abstract takes the port timing from the
Liberty views instead.

``make handoff`` reads every view back and stops on any fault:

* The abstract is read beside the routed block. It must be a block of the die's size with every pin in its place,
  layer and direction, supply pins only on the top grid layer, and every routing layer up to that layer blocked with
  nothing outside the outline.
* Each mode's SDC must read on the final netlist without an unmatched object or any other message.
* Each Liberty view must hold every port in its direction, the tree delays of both clocks, setup and hold checks at
  every data input and a clock-to-output arc at every output, at the voltage and temperature of the corner's cell
  libraries. The longest clock-to-output delay must fall from the slow view to the fast one.
* Every driven net must carry parasitics in each SPEF file. Drivers that have no wire in the layout (a pin alone on
  its net, or an unread adder carry on ASAP7) are listed and not counted.
* Each scan chain is traced in the netlist from its ``scan_in`` port to its ``scan_out`` port, and its length, flop
  order, polarity and clock must match the flow's chain list.
* The power file refuses figures that were not made on the final netlist and layout with extracted parasitics, and
  any load point over its limit.

All of these passed on these layouts. Each abstract holds 181 pins. The longest clock-to-output delay is
393.5, 271.1 and 201.2 ps at the slow, typical and fast corners on ASAP7, and 2,774.1, 1,680.2 and 1,069.3 ps on
SG13G2. On ASAP7, 63 drivers have no wire in each SPEF file, and on SG13G2 none.

The GDS in the hand-off is the file that the sign-off command judged in ``stack3-asap7`` and ``route-sg13g2`` (the
same SHA-256 as the run's input), and the netlist is the flow's final netlist of the same layout. Sign-off writes its
own netlist from the layout's DEF for the checks that read one. The checks of those runs that bear on the views:

* DRC: no marker judged. On ASAP7 the deck ran 258 rules on 36 of the die's 70 windows, and 25,224 markers in 17 rules
  that stock blocks also break were not judged. On SG13G2 the kit's deck ran 862 rules, without the density rules.
* LVS: on SG13G2, 71,652 instances, 33,962 nets and 181 ports compared without a fault. ASAP7 has no LVS deck, so its
  metal and vias were traced to the cells' pins, with no open and no short, and no device was extracted.
* Antennas: no net breaks a rule on SG13G2. ASAP7 has no antenna rules.
* Equivalence: the netlist of the layout is proven equal to the RTL and to the synthesized netlist at all 66 outputs
  and 4,605 registers, with ``scan_en`` at 0.
* Netlist simulation: the ten runs of the testbench pass on the netlist of the layout from four start states.
* Parasitics: every loaded net is annotated at each corner.
* Timing and electrical rules: setup, hold, recovery and pulse width in both modes at all three corners, slew and
  capacitance (and fanout on SG13G2) all pass.
* Power grid: both nets are fed and nothing is cut off, and the static drop is within the limit (section Static IR
  drop).

Outline, pins and supplies
--------------------------

The outline is fixed from RTL freeze (specification, section Floorplan). The sizes below are those of the abstract
and of sign-off's placement figures in ``stack3-asap7`` and ``route-sg13g2``, and the pin and strap positions are
read from the abstract.

.. list-table::
   :header-rows: 1

   * -
     - ASAP7
     - SG13G2
   * - Outline of the abstract
     - 97.092 um x 65.07 um
     - 1195.68 um x 805.14 um
   * - Core
     - 96.012 um x 63.99 um, 0.54 um inside every edge
     - 1175.52 um x 782.46 um, 10.08 um inside the west and east edges and 11.34 um inside the south and north edges
   * - Signal routing
     - M2 to M7
     - Metal2 to Metal5
   * - Power grid
     - rails on M1 and M2, straps on M8 and M9
     - rails on Metal1, straps on Metal5 and TopMetal1
   * - Blocked over the whole outline in the abstract
     - M1 to M9
     - Metal1 to TopMetal1
   * - Left to the chip above the block
     - V9 and Pad
     - TopVia2 and TopMetal2

The pins sit on the edges in the order of the data flow. Buses run from bit 0, which is the westmost bit on the south
and north edges and the southmost on the west and east edges. The pins of one edge are spaced evenly over the given
share of it, and their exact places are in the abstract.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Share of the edge
     - Layer, ASAP7
     - Layer, SG13G2
   * - South, west to east
     - ``adc_p0a``, ``dither_p0a``, ``adc_p1a``, ``dither_p1a``, ``rst_n``, ``adc_valid``, ``clk``, ``adc_range``,
       ``adc_p0b``, ``dither_p0b``, ``adc_p1b``, ``dither_p1b``
     - 3% to 97%
     - M5
     - Metal4
   * - North, west to east
     - ``out_p0``, ``out_valid``, ``out_p1``
     - 30% to 70%
     - M5
     - Metal4
   * - West, south to north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - 25% to 75%
     - M4
     - Metal3
   * - East, south to north
     - ``scan_in[0]``, ``scan_out[0]``, and so on to ``scan_in[9]``, ``scan_out[9]``, then ``scan_en``, then
       ``scan_in[10]``, ``scan_out[10]``, and so on to ``scan_in[19]``, ``scan_out[19]``
     - 3% to 97%
     - M4
     - Metal3

The supply pins are the straps of the top grid layer. Each strap runs the full height of the core, and the chip's
grid reaches them from the layer above. The rails are fed from these straps through via stacks inside the block.
Positions are the west edge of each strap in the abstract's coordinates.

.. list-table::
   :header-rows: 1

   * -
     - ASAP7
     - SG13G2
   * - Layer
     - M9, vertical
     - TopMetal1, vertical
   * - ``VDD`` straps
     - 13, from x = 3.486 um to 94.206 um
     - 15, from x = 65.06 um to 1123.46 um
   * - ``VSS`` straps
     - 13, from x = 2.246 um to 92.966 um
     - 16, from x = 27.26 um to 1161.26 um
   * - Width
     - 0.64 um
     - 1.64 um
   * - Pitch of the straps of one net
     - 7.56 um
     - 75.6 um
   * - Arrangement
     - pairs, each ``VSS`` strap 0.6 um west of its ``VDD`` strap
     - ``VDD`` and ``VSS`` alternate, 37.8 um apart

On SG13G2 TopMetal2 stays with the chip, and the block draws none (``route-sg13g2``, routing: no net above
TopMetal1). The chip's TopMetal2 lines over the block must keep the kit's wide-line spacing (TM2.bR: 5 um between
lines wider than 5 um that run side by side for more than 50 um), in straps and rings too.

Clocks
------

``clk`` enters at the middle of the south edge (x = 48.54 um on ASAP7, 598.08 um on SG13G2). ``ring_clk`` is the
southmost pin of the west edge (y = 17.10 um on ASAP7, 211.26 um on SG13G2) and drives only the ring node. The two
clocks are asynchronous. Every path between them ends at a two-flop synchronizer or at a register loaded by a
synchronized handshake, and the block's constraints bound each such path to one sample period, so the chip must not
time between the two clocks at the block. The tree of each clock is built through the clock gates and balances the
registers on port paths against the gated registers.

The insertion delay is the mean clock arrival over the registers of one clock, the 4,493 flops of ``clk`` and the 112
of ``ring_clk``. The port budgets count from it. The chip must therefore bring its clock to each instance's ``clk``
pin one insertion delay ahead of its own registers that exchange data with the block, and the same holds for
``ring_clk``. Any skew that the chip leaves between its own registers and this mean comes out of the port budgets
(section Port budgets). The Liberty views carry the tree delays of both clocks as clock tree paths, for a chip tree
builder that takes a block's insertion delay from its timing view.

.. list-table:: Clock arrival at the registers, mode ``func``
   :header-rows: 1

   * - Kit, clock
     - Corner
     - Mean (insertion delay)
     - Earliest register
     - Latest register
     - Worst port register offset from the mean
     - Sign-off limit
   * - ASAP7, ``clk``
     - slow
     - 167.5 ps
     - 158.9 ps
     - 178.1 ps
     - 4.0 ps
     - 44.45 ps
   * - ASAP7, ``clk``
     - typical
     - 121.4 ps
     - 114.9 ps
     - 130.3 ps
     - 2.9 ps
     - 44.45 ps
   * - ASAP7, ``clk``
     - fast
     - 95.9 ps
     - 90.9 ps
     - 103.6 ps
     - 2.8 ps
     - 44.45 ps
   * - ASAP7, ``ring_clk``
     - slow
     - 90.3 ps
     - 85.7 ps
     - 93.1 ps
     - 4.3 ps
     - 1 ns
   * - ASAP7, ``ring_clk``
     - typical
     - 65.9 ps
     - 62.1 ps
     - 68.2 ps
     - 3.7 ps
     - 1 ns
   * - ASAP7, ``ring_clk``
     - fast
     - 52.4 ps
     - 48.8 ps
     - 54.6 ps
     - 3.6 ps
     - 1 ns
   * - SG13G2, ``clk``
     - slow
     - 1.789 ns
     - 1.690 ns
     - 1.875 ns
     - 99.3 ps
     - 300 ps
   * - SG13G2, ``clk``
     - typical
     - 1.129 ns
     - 1.050 ns
     - 1.179 ns
     - 79.3 ps
     - 300 ps
   * - SG13G2, ``clk``
     - fast
     - 0.756 ns
     - 0.691 ns
     - 0.789 ns
     - 64.0 ps
     - 300 ps
   * - SG13G2, ``ring_clk``
     - slow
     - 0.887 ns
     - 0.875 ns
     - 0.907 ns
     - 19.9 ps
     - 400 ps
   * - SG13G2, ``ring_clk``
     - typical
     - 0.562 ns
     - 0.549 ns
     - 0.574 ns
     - 13.3 ps
     - 400 ps
   * - SG13G2, ``ring_clk``
     - fast
     - 0.379 ns
     - 0.370 ns
     - 0.386 ns
     - 9.7 ps
     - 400 ps

The mean is sign-off's clock arrival figure (``clock_arrival_CLOCK_func_CORNER_ns``) of ``stack3-asap7`` and
``route-sg13g2``. The earliest and latest registers are the extremes of the same arrivals, read from the register
lists that those runs write for each corner (``timing/func/CORNER/sta.tsv``). The spread between them is 19.2 ps at
the slow corner on ASAP7 and 185 ps on SG13G2, which is sign-off's clock skew figure. The last two columns are
sign-off's port skew items, over the 154 port registers of ``clk`` on each kit and the 63 of ``ring_clk`` on ASAP7
(62 on SG13G2).
The ``shift`` mode has the same tree and the same arrivals.

Port budgets
------------

Each port group gives the chip a share of its clock's period outside the block, counted from the mean arrival. An
input may reach its pin as late as its share after the clock edge, and an output leaves the chip its share of the
period to reach the register that takes it. The block keeps the rest of the period. The shares are set in
``constraints/KIT/common.sdc``, and the ``shift`` mode keeps them at the shift rate, where both clocks have a period
of 10 ns on ASAP7 and 40 ns on SG13G2.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Share
     - ASAP7, ``func``
     - SG13G2, ``func``
     - ASAP7, ``shift``
     - SG13G2, ``shift``
   * - ``adc_valid``, ``adc_range``, ``adc_p0a`` to ``adc_p1b`` (in)
     - ``clk``
     - 40%
     - 355.6 ps
     - 2.184 ns
     - 4 ns
     - 16 ns
   * - ``dither_p0a`` to ``dither_p1b`` (out)
     - ``clk``
     - 40%
     - 355.6 ps
     - 2.184 ns
     - 4 ns
     - 16 ns
   * - ``out_valid``, ``out_p0``, ``out_p1`` (out)
     - ``clk``
     - 50%
     - 444.5 ps
     - 2.73 ns
     - 5 ns
     - 20 ns
   * - ``scan_in[19:1]`` (in), ``scan_out[19:1]`` (out)
     - ``clk``
     - 50%
     - 444.5 ps
     - 2.73 ns
     - 5 ns
     - 20 ns
   * - ``ring_in_valid``, ``ring_in_data`` (in), ``ring_out_valid``, ``ring_out_data`` (out)
     - ``ring_clk``
     - 45%
     - 9 ns
     - 9 ns
     - 4.5 ns
     - 18 ns
   * - ``scan_in[0]`` (in), ``scan_out[0]`` (out)
     - ``ring_clk``
     - 50%
     - 10 ns
     - 10 ns
     - 5 ns
     - 20 ns
   * - ``rst_n``, ``ring_rst_n`` (in)
     - none
     - one sample period from the pin to its synchronizer
     - 889 ps
     - 5.46 ns
     - 889 ps
     - 5.46 ns

Both resets assert asynchronously and release through a two-flop synchronizer of their own clock. The constraints
bound the wire from each reset pin to its synchronizer to one sample period and time no removal, so the chip need not
align either release to a clock. ``scan_en`` is held constant in each mode (low in ``func``, high in ``shift``), so no
path from it is timed in the block, and a capture cycle with ``scan_en`` low is timed as the ``func`` mode.

The block was timed with these conditions at its boundary. A chip that drives an input more weakly or loads an output
more heavily spends the slack in the table of the next section.

.. list-table::
   :header-rows: 1

   * - Condition
     - ASAP7
     - SG13G2
   * - Driver of every input
     - ``BUFx4_ASAP7_75t_R``
     - ``sg13g2_buf_4``
   * - Load on every output
     - 10 fF
     - 20 fF
   * - Setup uncertainty of ``clk``, ``func``
     - 27 ps (3%)
     - 164 ps (3%)
   * - Setup uncertainty of ``ring_clk``, ``func``
     - 600 ps
     - 0.6 ns
   * - Setup uncertainty of both clocks, ``shift``
     - 300 ps
     - 1.2 ns
   * - Hold uncertainty of both clocks
     - 8 ps
     - 50 ps
   * - On-chip variation
     - 5% on cells and wires, early and late
     - 5% on cells and wires, early and late

Minimum delays and hold
~~~~~~~~~~~~~~~~~~~~~~~

The minimum delay of every port group is 0. For an input this means that the chip may change the port no earlier than
the block's mean arrival of its clock. For an output it means that the register that takes it may need no hold time
beyond that mean arrival. The hold slack at the fast corner is all the margin that the chip has against an earlier
change.

The ADC inputs' hold rests on that minimum input delay of 0, and on ASAP7 it leaves 11.4 ps at the fast corner. The
ring inputs have hardly more there (11.8 ps). The chip's timing must check ``adc_*`` with the real minimum delay of
the converter's digital interface and ``ring_in_*`` with that of the previous ring node, clock skew to the block
included.

.. list-table:: Worst slack of paths through each port group, mode ``func``
   :header-rows: 1

   * - Ports
     - ASAP7, setup at slow
     - ASAP7, hold at fast
     - SG13G2, setup at slow
     - SG13G2, hold at fast
   * - ``adc_*`` (in)
     - +314.6 ps
     - +11.4 ps
     - +1.756 ns
     - +106.5 ps
   * - ``dither_*`` (out)
     - +233.2 ps
     - +61.3 ps
     - +1.860 ns
     - +106.8 ps
   * - ``out_*`` (out)
     - +190.9 ps
     - +61.7 ps
     - +1.426 ns
     - +149.9 ps
   * - ``scan_in[19:1]`` (in)
     - +218.8 ps
     - +17.6 ps
     - +1.274 ns
     - +87.5 ps
   * - ``scan_out[19:1]`` (out)
     - +233.5 ps
     - +51.9 ps
     - +1.499 ns
     - +112.3 ps
   * - ``ring_in_*`` (in)
     - +10.007 ns
     - +11.8 ps
     - +7.893 ns
     - +80.1 ps
   * - ``ring_out_*`` (out)
     - +10.173 ns
     - +59.4 ps
     - +9.563 ns
     - +170.9 ps
   * - ``scan_in[0]`` (in)
     - +9.262 ns
     - +23.9 ps
     - +8.566 ns
     - +126.4 ps
   * - ``scan_out[0]`` (out)
     - +9.154 ns
     - +104.7 ps
     - +8.052 ns
     - +368.6 ps

The figures are the worst endpoint slacks of ``stack3-asap7`` and ``route-sg13g2`` whose path starts or ends at a
port of the group, read from the endpoint lists that the runs write for each corner (``timing/func/CORNER/sta.tsv``).
The worst ADC hold paths run from ``adc_p1a[12]`` (ASAP7) and ``adc_p1b[3]`` (SG13G2) into the input registers. The
reset pins meet their bound at every corner.

Power
-----

Standard-cell power at the typical corner (0.70 V on ASAP7, 1.20 V on SG13G2), from the testbench's runs of the three
load points on the final netlist with extracted parasitics (``make handoff`` on the layouts of ``stack3-asap7`` and
``route-sg13g2``, ``midleton_cal_KIT.power.txt``):

.. list-table::
   :header-rows: 1

   * - Load point
     - Bench run
     - ASAP7
     - SG13G2
     - Limit against full load
   * - Full load
     - ``test=workload``
     - 13.709 mW
     - 65.328 mW
     -
   * - Learner frozen, correction running
     - ``test=frozen``
     - 7.704 mW (56.2%)
     - 38.655 mW (59.2%)
     - at most 70%
   * - Idle, no valid samples and the ring quiet
     - ``test=idle``
     - 1.331 mW (9.7%)
     - 6.439 mW (9.9%)
     - at most 15%

On both kits 4,305 of the 4,605 flops (93.49%) sit behind clock gates. The activity of each run is counted over its
steady window only, and it comes from a simulation without cell delays, so glitch power is not in these figures. The
sign-off command's own power check on the same layouts read 13.57 mW (``stack3-asap7``) and 65.05 mW
(``route-sg13g2``) at full load. The SoC's four ASAP7 instances draw 54.8 mW together at full load.

Static IR drop
--------------

The block's drop adds to the chip's, because the chip's grid sets the voltage at the straps and the block drops
further from there. The specification's limit (2% on ASAP7, 3% on SG13G2) therefore covers both levels together.

.. list-table:: Static drop at the typical corner, release 2.3 (runs ``r23-*``)
   :header-rows: 1

   * - Figure
     - ASAP7, ``VDD``, ``VSS``
     - ASAP7 grade, ``VDD``, ``VSS``
     - SG13G2, ``VDD``, ``VSS``
   * - Block, sign-off, full-load activity
     - 0.58%, 0.69% (4.06, 4.82 mV)
     - 0.61%, 0.61% (4.24, 4.25 mV)
     - 0.38%, 0.37% (4.54, 4.41 mV)
   * - Block, flow's estimate (``final.ir_*.txt``), default activity
     - 1.35%, 1.19% at 34.8 mW
     - 1.54%, 1.45% at 36.3 mW
     - 0.60%, 0.50% at 57.6 mW
   * - Block's share
     - 0.58%, 0.69%
     - 0.61%, 0.61%
     - 0.60%, 0.50%
   * - Left to the chip's grid
     - 1.42%, 1.31% (9.9, 9.2 mV)
     - 1.39%, 1.39% (9.7, 9.7 mV)
     - 2.40%, 2.50% (28.8, 30.0 mV)

Both analyses take every strap as an ideal supply along its whole length. Sign-off's figure rests on the testbench's
full-load activity, as the specification's limit does. The flow's estimate at its final stage takes the timer's
default activity, which draws 2.7 (ASAP7) and 2.5 (grade) times the workload's power there. Scaled to the workload's
power it reads 0.51% and 0.45% on ASAP7 and 0.62% and 0.59% on the grade, at or under sign-off's figures, so on ASAP7
the block's share is sign-off's figure. On SG13G2 the flow's estimate reads higher at a lower power than
the workload's, which was not traced, so the block is held there to the larger of the two figures. The chip's grid
may drop at most the last row of the table, from its supply to the block's straps, with the block at full load. On
the SoC that holds at the straps of each of the four instances.

Release 2.1 gave the ASAP7 stacks M6 pads one track tall and feeds each bank band rail from every other strap pair
(section Release 2.3 layouts). In release 2.3 sign-off's worst ``VDD`` point is at the top of the bank band (0.58% at
a leaf buffer of the clock tree), and the worst ``VSS`` point is in the kernel band, as before. Release 1.1 had
narrowed the stacks to two cuts and release 1.2 to three on ASAP7 (run record "Global-route overflow").

Resets and bring-up
-------------------

Both clocks must run during a reset, because every flop but those of the reset synchronizers is reset synchronously,
and the clock gates are held open while their domain's reset is asserted (all but the gates of the held request and
fetch capture registers, which have no reset). Each reset must be held for at least 80 ns (4 ``ring_clk`` cycles).
That length lets the ring domain's synchronizer and handshake clear, the cross-domain synchronizer of the other reset
settle, and the sample domain see at least three ``clk`` edges with the gates open (90 cycles fit into 80 ns on ASAP7
and 14 on SG13G2).

The power-on order is:

#. Start ``clk`` and ``ring_clk`` (50 MHz), with ``scan_en`` low.
#. Assert ``rst_n`` and ``ring_rst_n`` together, and hold both for at least 80 ns with both clocks running. During the
   reset every dither port drives zero, the outputs are cleared and nothing is captured from the ADC ports.
#. Release both. The sample domain acts for the first time at the third ``clk`` edge after ``rst_n`` rises.
#. The ring master sends at least three idle cycles after ``ring_rst_n`` rises before its first frame. An earlier
   frame is neither forwarded nor executed.
#. A sample-domain access answers ``IN_RESET`` until the ring side sees the release, at most 4 ``ring_clk`` cycles
   after ``rst_n`` rises. ``STATUS.SAMPLE_RESET`` clears at that point.
#. Write ``DLAT`` and ``DELAY`` for the converter and set ``MU`` (2 to 4 for a fast start, larger for a quiet steady
   state).
#. Set ``CORR_EN``, ``DITHER_EN`` and ``LEARN_EN`` together in one write of ``CTRL``. The learner runs only with all
   three set.

After reset the block averages the halves of each phase with correction, learning and dither off and every
coefficient zero. The absolute gain settles in a few million samples at ``MU`` = 2. Coefficients learned for one
range set can be read back and written again after a reset, since every set is reachable through the register map.

Firmware that wants the coefficients as the first clamp left them sets ``SAT_HOLD`` (``CTRL`` bit 3) in the same
write as the three enables. Once ``STATE`` reads ``SAT`` 1 and ``RUN`` 0, the learner is held and no set changes,
except by a ring write, until it runs again. ``SAT`` names neither the set nor the entry, and a range switch can
move the clamped set to its bank slot, so the firmware reads ``STATE`` and then every set in use. A write of 1 to
``STATE`` bit 5 clears ``SAT`` and lets the learner run again, and so does a write of ``CTRL`` with bit 3 clear,
which leaves ``SAT`` at 1. A write that sets bit 3 while ``SAT`` is 1 stops the learner at once. To arm the hold
again, the firmware therefore writes ``CTRL`` with bit 3 set first and then clears ``SAT``, so that a clamp between
the two writes still freezes the coefficients. The exact edges are in the specification (section Saturation hold).

Either reset can also be applied alone (specification, section Resets):

* ``rst_n`` alone clears the sample domain, coefficients and configuration included, while the ring keeps forwarding
  frames. A sample-domain request in flight is dropped and sets ``STATUS.DROPPED``, unless its acknowledge reaches
  the ring side first.
* ``ring_rst_n`` alone clears the ring node, and correction and learning go on with their configuration. The ring
  outputs are idle during the reset. A write in flight completes intact when ``ring_rst_n`` falls after the first
  ``clk`` edge after its status byte, also while a range switch holds it, and is dropped when ``ring_rst_n`` falls
  before that edge (either outcome within one ``clk`` period of it). It is never corrupted. A write still held when
  the reset ends keeps ``STATUS.BUSY`` set until it has landed and its acknowledge has been seen low, and ``DONE``
  stays clear for it.

The register ring needs at least one idle cycle between frames. A sample-domain write is never answered ``BUSY`` when
it starts at least 8 ``ring_clk`` cycles (ASAP7) or 12 cycles (SG13G2) after the previous sample-domain frame. A
sample-domain read takes two frames: the first starts a fetch, and the second collects ``HOLD_LO`` (and ``HOLD_MID``
and ``HOLD_HI`` for a coefficient) once ``STATUS.DONE`` is set.

Scan
----

Each level has 20 scan chains of 4,618 flops in all. The block has 4,633 flops, and the 15 that are on no chain are
the four of the two reset synchronizers and the eleven spare flops, whose clock pins are tied (specification, Spare
cells). No chain holds more than one clock domain, and chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.
``scan_en`` high selects the scan inputs and opens every clock gate. In the ``shift`` mode both clocks run at the
shift rate, 100 MHz on the two ASAP7 levels and 25 MHz on SG13G2, with the budgets of section Port budgets.

The chains are those of the release 3.1 layouts (runs ``r31-asap7``, ``r31-asap7_fast`` and ``r31b-sg13g2``) as the
scan view ``midleton_cal_LEVEL.scan_chains.txt`` lists them, written by ``make handoff`` in the release run of commit
4d5afe9. The three levels have the same chain lengths, clocks and ports, and differ only in polarity.

.. list-table:: Chains of release 3.1
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Polarity, ASAP7 and the grade
     - Polarity, SG13G2
   * - 0
     - ``ring_clk``
     - 110
     - non-inverting
     - non-inverting
   * - 1, 2, 3, 5, 6, 7, 9, 10, 11, 13, 14, 15, 17, 18
     - ``clk``
     - 237
     - inverting
     - non-inverting
   * - 4, 8, 12, 16, 19
     - ``clk``
     - 238
     - non-inverting
     - non-inverting

The ASAP7 scan flops have only an inverted output, so a chain of odd length delivers the inverse of what was shifted
in. The longest chains need 238 shift cycles, 2.38 us on the ASAP7 levels and 9.52 us on SG13G2. The flops of each
chain in shift order are in the flow's chain list (``build/LEVEL/scan_chains.tsv``), which the hand-off traced in the
final netlist. In the same release run the scan shift simulation (``make check-scan``) shifted through all 20 chains
of each level's final netlist in 762 shifts at the shift rate and passed on all three levels.

Not covered
-----------

* The Liberty views model the ``func`` mode only. Timing the ``shift`` mode at the chip level needs the netlist, the
  SPEF files and ``midleton_cal_shift.sdc``.
* The ADC and ring inputs hold on a minimum input delay of 0 (section Minimum delays and hold). The chip must time
  them with its real minimum delays.
* Only the static drop was analysed, and the two drop figures of the block differ by a cause that was not traced.
* On ASAP7 the DRC deck covered 36 of the die's 70 windows, and LVS traced the metal without extracting devices.
* The power figures leave out glitch power.
* The tree delays in the Liberty views were not compared with the arrivals in section Clocks.
* No test patterns come with the block, and no fault coverage was measured. The scan shift simulation shows that
  every chain shifts, not what a capture cycle detects.
