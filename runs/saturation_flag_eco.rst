Saturation flag ECO
===================

The saturation flag ``SAT`` (bit 5 of ``STATE``, specification section Learner, "Saturation flag") was added to
release 1.2 as an ECO on the routed release databases of both kits. The RTL, the testbench and the flow scripts of
release 1.2 stay as they are, and ``make final`` still rebuilds release 1.2's databases bit for bit. The changes
are two patches in ``eco/``, which make applies to copies in ``build/eco_sat``, and two scripts that take each
kit's released ``final.odb`` to a new layout in ``build/KIT_sat``:

* ``flow/common/eco_netlist.tcl`` reads the synthesized patched RTL, gives every register the cell that scan
  replacement and repair gave it in the release, renames every other gate so that no gate pairs with an unrelated
  one by name, and stitches the released scan chains into it.
* ``flow/common/eco_layout.tcl`` loads the released database, takes out the plain fill, and lets the router's
  netlist update bring in the logic that it cannot prove equal to logic already there, sweeping what no longer
  drives anything. It places each new cell beside the start cells that it shares a net with, locks every start
  cell, legalizes, clocks each new register from a free-running leaf of the tree, puts it into a scan chain,
  repairs the new logic alone, routes the changed nets incrementally, and fills. The final stage of the base flow
  then extracts the ECO layout and writes its views.

Patch
-----

The RTL patch adds 15 registers and the logic around them. Each of the 12 coefficient entries and 2 centres has a
clamp register beside its accumulator, loaded at every edge with "an update lands here and overflows", and a held
flag collects them one edge later and is cleared by a ring write of 1 to bit 5 of ``STATE``. ``SAT`` is the OR of
the held flag and the clamp registers, so it reads 1 from the clamp's own edge on. A write to ``STATE`` becomes a
sample-domain write in the ring node, and the fetch select takes ``SAT`` into bit 5 of ``STATE``.

The logic that the patch needs, counted from its RTL, is about 63 cells: the 15 registers, up to two gates for
each of the 14 clamp conditions, up to six gates for each of the two 17-input ORs (held flag and ``SAT``), about
five for the clear's address decode, two for the fetch select's bit and one in the ring node. The ECO's own goals
in the sign-off configurations follow from it:

* ``cells_added`` at most 190, three times the patch's logic. The update rebuilds whatever it cannot prove equal
  to a net of the layout (here the fetch select's bit 5, whose 11 old gates it swept), and the repair of the new
  nets adds buffers, about one for each new cell under SG13G2's fanout limit of 8.
* ``cells_moved`` 0, because the ECO locks every start cell until the routing is done.
* ``nets_rerouted`` at most 570, three nets for each added cell: its output and up to two inputs that no other
  new cell shares.

Timing of the flag
------------------

The first form of the patch had one flag register at the learner, set from the OR of all clamps. The overflow that
the clamp needs is the select of the accumulator's saturation, which comes at the end of the add that sets the
ASAP7 clock. On the ASAP7 layout it arrived at 913 ps, and the new OR tree and wires to the single register added
186 ps, against a register clocked 32 ps earlier than the accumulators by a free-running leaf:

::

   u_lane._1559_/Y (INVx1_ASAP7_75t_SL)         792.7 ps    the saturation select
   u_learner.sat$_SDFF_PP0_/D (SDFHx1)           1100.4 ps
   slack (VIOLATED)                              -111.4 ps   flow's extracted timing, func, slow corner

We moved the capture next to the accumulators in steps, judging each on the flow's extracted timing of ASAP7
(``runs/runs.csv`` rows ``eco_one_flag``, ``eco_lane_clamps``, ``eco_lane_latest_leaf`` and ``eco_sat``):

.. list-table::
   :header-rows: 1

   * - Form
     - Worst setup
     - Worst endpoint
   * - One flag register, clocked from the nearest free-running leaf
     - -111.4 ps
     - the flag
   * - One clamp register a lane, clocked from the nearest free-running leaf
     - -86.9 ps
     - lane 0's clamp, on a leaf that arrives 55 ps before the accumulators'
   * - One a lane, the latest free-running leaf within 12 um
     - -44.5 ps
     - a lane's clamp
   * - One an entry, latest leaf, new cells at the mean place of all their neighbours, new logic repaired
     - -116.2 ps
     - bit 5 of the fetch capture, whose new gates were pulled away from the select
   * - One an entry, new cells beside the start cells that they share a net with, new registers beside their data
       driver
     - +21.9 ps
     - accumulator and clamp registers

With one register an entry, the clamp's data logic is a single gate on the select, as short as the accumulator's
own multiplexer, and the clamp register has the accumulator's clock. The flag's function is unchanged: the 24
directed cases of the reading that found R4-1 to R4-5 (design review) pass on both forms.

Results
-------

The ECO layouts were built by ``make eco`` at 8 threads and judged by the sign-off command in whole runs with
``--record``: ``eco-asap7`` (configuration ``midleton_cal_asap7_sat``) and ``eco-sg13g2``
(``midleton_cal_sg13g2_sat``). Both gave ``SIGNOFF PASS``::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 13 changes
           note: clock_tree: frozen.except allows 15 changes
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS midleton_cal_asap7_sat: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS midleton_cal_sg13g2_sat: 29 passed; not applicable: macros, rebuilt, levels, faults, record

The record check had nothing to compare against in these first runs of the two configurations, which wrote their
rows into ``runs/signoff.csv``.

.. list-table:: The frozen comparison against the release layout
   :header-rows: 1

   * - Figure
     - ASAP7
     - SG13G2
     - Goal
   * - cells added
     - 107
     - 156
     - at most 190
   * - cells removed (the select's old gates and two buffers)
     - 13
     - 13
     -
   * - cells resized
     - 0
     - 0
     -
   * - cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - 362
     - 452
     - at most 570

Pins, their order, the outline and the ports are unchanged, and the clock tree differs from the release only by
its 15 new sinks. Of the added cells, the update brought 92 on ASAP7 and 74 on SG13G2, and repair of the new nets the
rest. Each new register hangs on a free-running leaf that already clocked a neighbouring register.

.. list-table:: Sign-off slack, functional mode, before (release runs ``stack3-asap7`` and ``route-sg13g2``) and after
   :header-rows: 1

   * - Endpoints
     - ASAP7 setup, SS
     - ASAP7 hold, FF
     - SG13G2 setup, slow
     - SG13G2 hold, fast
   * - worst of all
     - +23.7 / +27.5 ps
     - +10.1 / +10.1 ps
     - +330 / +93 ps
     - +71 / +71 ps
   * - accumulators (``u_lane.word``)
     - +24.9 / +27.5 ps
     - +13.0 / +13.0 ps
     - +330 / +112 ps
     - +105 / +104 ps
   * - centres
     - +54.5 / +54.7 ps
     - +14.7 / +14.8 ps
     - +380 / +130 ps
     - +136 / +135 ps
   * - clamp registers and held flag (new)
     - +30.8 ps
     - +13.1 ps
     - +234 ps
     - +123 ps
   * - fetch capture
     - +43.2 / +43.3 ps
     - +10.6 / +10.7 ps
     - +351 / +192 ps
     - +142 / +141 ps

The worst endpoint of each group is read from sign-off's endpoint list (``timing/func/CORNER/sta.tsv`` in each run's
folder). The worst paths after the ECO are, on ASAP7, setup from ``u_lane.increment_negative[2]`` to
``u_lane.word[56]`` of lane (0, 1) and hold from ``u_kernel.y[3]`` to the scan input of ``u_kernel.y[2]``, both as
in the release's class; on SG13G2, setup from ``u_front.align_tag[0]`` to the centre of bank slot 2, and hold in the
ring reset synchronizer, as before. The SG13G2 setup margin fell from 330 to 93 ps: every clamp condition reads the
range switch and the update enables, and the 14 new loads on the switch's net lengthened the path from the
alignment's tag through the switch to the bank slots and accumulators. ASAP7 lost nothing, because its accumulator
path is set by the add, which the clamps tap after the saturation select. In scan shift mode the worst setup is the
fetch capture's bit 5, +79.4 ps on ASAP7 (release +104 ps) and +231 ps on SG13G2.

Other sign-off figures of the ECO layouts: port-register skew 4.3 ps and 99.7 ps, spread of ``clk`` between
registers 19.3 ps and 191 ps, clock slew at the typical corner 31.1 ps and 107 ps (limits 60 and 150 ps; on SG13G2 the
highest is now at ``centre_clamp_seen[0]``, whose free-running leaf lies 225 um away), static drop 0.51% and 0.41%,
and workload power 13.62 mW and 65.27 mW. DRC, LVS (SG13G2: 71,482 instances, 34,105 nets and 181 ports) and the
router's checks found nothing.

The project's own checks on the ECO layouts (``make eco-checks``, ``check_vt_share.py``, ``check_topmetal2.py``):

::

   SCAN SHIFT PASS: 20 chains, 4616 flops, 783 shifts at 10.0 ns
   RESET X PASS: 4483 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS exception reach, func: exceptions reach 4, 0, 26, 1419, 26, 1419 endpoints, none a path within one clock
   PASS exception reach, shift: exceptions reach 4, 0, 26, 1419, 26, 1419 endpoints, none a path within one clock
   PASS vt_share: SLVT 4.8% of cells, at most 25%
   SCAN SHIFT PASS: 20 chains, 4616 flops, 774 shifts at 40.0 ns
   RESET X PASS: 730 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   PASS topmetal2: no line wider than 5 um runs over 50 um within 5 um of another

The new registers went into chains 7, 8, 10 and 11 on ASAP7 (now 239, 245, 238 and 238 flops) and 6, 7, 8, 11 and
12 on SG13G2 (242, 241, 238, 239 and 237), against the limit of 400. The bound from ``ring_clk`` to ``clk`` reaches 15 more
endpoints, the data inputs of the new registers (the report names ``centre_clamp_seen[0]/D`` and ``clamped[0]/D``
among its examples), which the ring's held request reaches through the write-hit and clear terms.

.. list-table:: Power files of the ECO layouts (``make handoff``)
   :header-rows: 1

   * - Kit
     - Full load
     - Learner frozen
     - Idle
     - Flops behind gates
   * - ASAP7
     - 13.756 mW
     - 7.737 mW, 56.2%
     - 1.364 mW, 9.9%
     - 93.18%
   * - SG13G2
     - 65.544 mW
     - 38.858 mW, 59.3%
     - 6.636 mW, 10.1%
     - 93.18%

The 15 new registers run on the free clock, so the gated share fell from 93.49% to 93.18%.

What was not run or not met
---------------------------

* The ECO's incremental global route on SG13G2 left one gcell edge over the adjusted capacity by one track, beside
  the clock net ``clknet_leaf_1_clk``, where the real capacity had room (``runs/runs.csv`` row ``eco_sat``). Detailed
  routing finished with no violation. ASAP7 left none.
* Sign-off ran neither the IHP deck's extra rules nor its density check, as for the release. ASAP7 has no LVS deck.
* The equivalence checks compared with ``scan_en`` at 0 only; the new registers' place in the chains is checked by
  the scan shift simulation alone.
* The goals bound what the ECO may change; they were set from the patch's size above, after the first ECO runs had
  given 111 to 156 added cells, so they are not an independent prediction.
* Of the 15 new endpoints under the bound from ``ring_clk`` to ``clk``, the report names three; the others were
  not listed one by one.
