Tie wire on SG13G2 reset pins
=============================

On SG13G2 every flop without a reset has its asynchronous reset pin tied high, and release 2.0 shared a tie among
up to eight such pins within 80 um. Its routed tie nets reached 191 um, and no noise analysis is run, so a dip
coupled onto one of them could reset a register unseen. The specification now bounds the routed wire of a tie net
to 15 um for every pin that it ties (section Ties on reset pins, where the bound is derived), and the layout of
run ``ties-sg13g2`` meets it on every tie net.

Cause
-----

The routed length of release 2.0's tie nets, measured by ``checks/tie_wire.tcl`` on its final layout:

.. code-block:: text

   FAIL tie wire: 33 tie nets over the bound, such as tie_l_hi_571_net 191.0 um on 8 pins, tie_l_hi_7_net 176.2 um
        on 8 pins, tie_l_hi_113_net 166.6 um on 8 pins, tie_l_hi_125_net 164.2 um on 8 pins, tie_l_hi_315_net
        159.4 um on 8 pins
   FAIL tie wire: 584 tie nets of sg13g2, bound 15.0 um a load pin; longest tie_l_hi_571_net 191.0 um on 8 pins;
        most wire a pin tie_l_hi_584_net 31.4 um a pin on 2 pins

The span of 80 um bounded each group's box, not its wire, and a group of eight pins spread across its box needs
far more than eight times 15 um.

Fix
---

* Ties are grouped from the places of the reset pins rather than of the flops, which are 16.8 um wide. A group
  grows from the westmost free pin by the nearest free pin while it keeps within eight pins, 80 um, and 12 um a
  pin of rectilinear spanning tree over the pins and their centre, where the tie is placed. The release 2.0
  layout's tie nets were routed up to 6% longer than that tree, most of them shorter.
* Grouping alone did not hold the bound. Placed at 13 and 12 um a pin of tree (rows ``ties_plan13`` and
  ``ties_plan12``) and at 11.5 um (``ties_plan11_5``), 10 to 11 nets came out over it every time, because loads
  move after global placement: between global and detailed placement 84 of 708 trees grew by more than 10 um and
  one register of the ring strip moved 87 um, and a register of the bank band moved 71 um when the clock tree was
  placed. A tighter plan does not catch such moves: at 11.5 um it took 820 ties and 61.9% of the core, and still
  left 11 nets over.
* The clock tree stage therefore checks every tie net once more after hold repair, before the cells that repair
  added are placed. A net whose spanning tree of loads and tie pin, taken 10% longer for the router's detours,
  is over the bound is split again in the same way, and a net of one load gets its tie placed again at the load.
  That split 49 nets into 110 ties. Left as they were, ties of one load stood up to 21.5 um from their pin, and one net stayed over (row
  ``ties_keep_single``). Splitting after that stage's legalization instead, in up to three passes, also met the
  bound, but split the same few nets again in each pass and filled 61.9% of the core (row ``ties_split_after``).
* ``checks/tie_wire.tcl`` reads the final layout and measures the routed wire of every net that a tie drives,
  against the bound times its load pins. It fails on a net over the bound, a tie net without routed wire, a line
  of the length report that it cannot read, a kit without a bound, or a missing layout. It failed on release
  2.0's layout (above), on the layout of the grouping alone (11 nets over), with the bound set to 10 um (309 nets
  over), on the placed layout (774 nets without routed wire) and on ASAP7, which sets no bound.

* In the layout of release 2.1 the clock tree stage also checks the nets again after its legalization, which moved
  one register of the ring strip 11 um away from the tie just placed for it, and splits those still over, for three
  passes at most. A single load whose tie the legalization keeps putting out of reach joins the nearest tie of its
  region that stays within the bound with it. On the flow's placement 49 nets were split into 109 ties and one load
  joined another tie. Four nets of one load were placed again in every pass without getting nearer, and their
  routed wire still came out under the bound.

ASAP7 sets no plan for its tie wire and keeps its grouping, and ``make final`` rebuilt its layout byte for byte.

On the final layout of run ``ties-sg13g2``:

.. code-block:: text

   Ties: 4618 pins on sg13g2_tiehi shared 774 ties instead of 4618
   Ties: longest estimated tree 95.6 um
   Ties: 49 nets of sg13g2_tiehi over the bound split into 110 ties
   PASS tie wire: 835 tie nets of sg13g2, bound 15.0 um a load pin; longest tie_l_hi_372_net 107.5 um on 8 pins;
        most wire a pin tie_l_hi_333_net 14.4 um a pin on 2 pins

Sign-off (``placement``, ``routing``, ``slack``, ``electrical``, ``goals`` and ``power``) passed every check but
``goals``, whose three bench goals had no bench run in that selection; its five layout goals passed:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   ERROR goals        5 of 8 items passed
   figures: cell_area_um2=5.6755e+05 power_mw=61.906 setup_slack_ns=0.27115 hold_slack_ns=0.052221
        utilization_of_core_pct=61.704

Result
------

.. list-table:: Release 2.0 (run r20-sg13g2) against run ties-sg13g2 (4 threads) and release 2.1 (run r21-sg13g2,
   whole sign-off with the repair margin of 0.5 ns)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - ``ties-sg13g2``
     - ``r21-sg13g2``
   * - Ties, and their area
     - 584, 4,238 um2
     - 835, 6,060 um2
     - 834
   * - Tie nets over 15 um a pin
     - 33
     - 0
     - 0
   * - Longest tie net, and the most wire a pin
     - 191.0 um, 31.4 um
     - 107.5 um, 14.4 um
     - 101.0 um, 14.4 um
   * - Utilization, sign-off's ``utilization_of_core_pct``
     - 61.73%
     - 61.70%
     - 61.49%
   * - Placed cells
     - 33,258
     - 33,362
     - 33,141
   * - Worst setup, slow corner (sign-off)
     - +0.238 ns
     - +0.271 ns
     - +0.221 ns
   * - Worst hold (sign-off)
     - +0.059 ns
     - +0.052 ns
     - +0.053 ns
   * - Workload power (sign-off ``power_mw``)
     - 62.70 mW
     - 61.91 mW
     - 61.75 mW
   * - Global-route edges over the adjusted capacity, flow's placement
     - 0
     - 3
     - 1
   * - Router markers
     - 0
     - 0
     - 0

The 251 more ties took 1,822 um2, 0.20% of the core. The rest of the layout gave it back on this placement, where
the clock tree buffers took 1,617 um2 less and the logic that repair rebuilt 637 um2 less, and hold buffers
305 um2 more (``scripts/area_budget.py``). Three edges of the global route are now one track over the adjusted
capacity, horizontal, in the bank band at x = 511 to 598 um, each with free tracks, and detailed routing closed
with no violation.

What was not run
----------------

* No noise analysis. The bound rests on the estimate in the specification, with the tie's resistance inferred from
  an inverter and the reset pins' switching point taken as mid-supply.
* On the layout of ``ties-sg13g2`` sign-off ran only the checks above. The layout of release 2.1 passed the whole
  sign-off with ``--record`` (``SIGNOFF PASS``, run ``r21-sg13g2``), ``make handoff`` and the project's own checks.
* On global placement seed 2 the same flow left two nets of two pins over the bound (36.8 and 32.8 um), and that
  layout filled 62.1% of the core. Their loads lie where the split would have cut them, so they were moved apart
  by the legalization that follows it. That trial came before the passes after legalization, which were not run on
  seed 2. The bound is met on the flow's own placement, not by construction.
* The check measures the router's own wire length of each net. The extracted coupling of the new tie nets was
  not read.
* The 1.25 GHz grade of ASAP7 takes ASAP7's settings, whose path through the tie scripts is unchanged.
