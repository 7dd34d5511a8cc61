Flow timing against sign-off, endpoint by endpoint
==================================================

The final stage of the flow reads its own worst setup slack a few ps below sign-off's on ASAP7 (release 2.0:
+45.9 ps against +51.8 ps) and has read it up to 0.17 ns above sign-off's on SG13G2. The repair margins in
``flow/*/eco.tcl`` were set from single figures. We timed the routed layouts of release 2.0 (``r20-asap7``,
``r20-sg13g2``) and of the 1.25 GHz grade (``build/asap7_fast``, sign-off run ``fast1``) endpoint by endpoint, in
mode ``func``, setup at the slow corner and hold at the fast corner, and changed one input at a time until the
flow's view became sign-off's.

Method
------

``scripts/timing_endpoints.tcl`` reads the layout's DEF, the kit's Liberty files of one corner, the mode's SDC with
the clock tree marked as built, and a SPEF, and writes the worst endpoints of setup and hold with their slack, data
arrival, required time, launch time, capture clock latency and library setup or hold time. It runs in OpenROAD
26Q2 with one thread. ``scripts/compare_endpoints.py`` joins two such lists on the endpoint, takes the 100 worst of
the first, and prints the slack gap (second minus first) with its parts: data path, launch, capture latency,
library margin and reconvergence credit. Sign-off's own slack of every endpoint was taken from its timing folder
(``timing/func/CORNER/``) into the same format.

The flow's view is that of the final stage: its SPEF (``final.spef`` on ASAP7, ``final_slow.spef`` and
``final_fast.spef`` on SG13G2), its Liberty files, and the SDC read before the parasitics. Sign-off's view is its
own SPEF (``parasitics/``), its copies of the sequential libraries on ASAP7, and the SDC read after the
parasitics. With all three changed, the script gave sign-off's slack at each of the 100 worst endpoints of both
checks, on all three layouts, with no difference at 1 fs, and sign-off's worst figures exactly:

.. code-block:: text

   Endpoints of final.def, slow corner, mode func, SS.spef: worst setup 51.840 ps, worst hold 21.714 ps
   Endpoints of final.def, fast corner, mode func, FF.spef: worst setup 287.190 ps, worst hold 11.041 ps
   setup: 100 worst endpoints of the first list, slack 51.840 to 110.620 ps; worst of the second list 51.840 ps
     slack gap, second minus first (ps):      mean   +0.000  median   +0.000  min   +0.000  max   +0.000

The flow's own timer is the router's. Run on the same script with one corner, it gave the final stage's figures
(+45.870 ps on ASAP7, +0.2613 ns on SG13G2) and, on ASAP7, the slack of every endpoint in the final stage's
endpoint report to 0.005 ps. That run is the base of each comparison below.

Cause
-----

* Extraction is the cause on both kits. Over the nets of both SPEFs, sign-off's capacitance is lower (median
  ratio 0.91 on ASAP7, 0.93 on SG13G2) and its resistance higher (1.02 on ASAP7, 6.2 on SG13G2). Sign-off sets
  each cut layer's resistance before it extracts (ASAP7 17.2 ohm on V1 to V3, where the kit's LEF gives none;
  SG13G2 20 ohm on Via1 to Via4, as its LEF does), and we take the router's extraction to leave the vias out.
* On ASAP7 the lower capacitance wins. Sign-off reads every one of the 100 worst setup endpoints 0.9 to 23.7 ps
  higher (0.7 to 14.4 ps on the grade), and the data paths account for most of it. On the worst path (``u_history.code[168]`` to
  ``increment_magnitude[15]``) the data path takes 764.4 ps at sign-off and 770.7 ps in the flow, and the first
  inverter's load is 4.79 fF against 5.12 fF.
* On SG13G2 the via resistance wins on long nets and in the clock tree. The gap spreads from -68 to +75 ps, and
  sign-off's clock latency is about 50 ps longer at both ends of a path. The router's repair works on the nominal
  extraction, which reads 0.31 ns more setup slack than sign-off at the worst endpoint (545.7 against 238.0 ps).
* The router's timer and OpenROAD's differ by less than 0.4 ps at most endpoints, but by up to 12.4 ps of setup at
  a few learner words and kernel tree sums on ASAP7, where the router's library setup time of
  ``word[32]`` is 32.2 ps and OpenROAD's 20.5 ps. The router also takes another register as the port delays'
  reference pin, so the output delay of SG13G2's ``scan_out[17]`` counts from a clock latency of 705.5 ps there
  and 638.3 ps in OpenROAD, which moves its hold by 53 ps.
* The order of SDC and parasitics moves the port delays' reference pin. It changes no setup endpoint among the 100
  worst, and the hold of a few ports by up to 2.2 ps.
* The final stage reads all corners into one session. That changes nothing in setup, and reads the ring input
  ports' hold 1.1 ps lower than one corner alone on ASAP7 (``u_ring_node.at_status``: 10.283 against 11.395 ps).
* Sign-off's own copies of the ASAP7 sequential libraries differ only in the condition of the clock gates' clock
  arcs, and change no slack in ``func``. Both sides read the same derates (5% early and late on cells and nets).

Gap per factor
--------------

Slack gap in ps, second view minus first, over the 100 worst endpoints of the first view. Each row changes one
input from the row above it in the chain, except the last, which goes from the flow to sign-off in one step.

.. list-table:: Setup, slow corner, mode ``func``
   :header-rows: 1

   * - Factor
     - ASAP7 r20 mean / min / max
     - Grade mean / min / max
     - SG13G2 r20 mean / min / max
   * - All corners in one session, against one corner
     - 0.0 / 0.0 / 0.0
     - 0.0 / 0.0 / 0.0
     - worst endpoint 0.0 (report to 10 ps)
   * - Router's timer to OpenROAD's
     - +1.4 / 0.0 / +12.4
     - +1.3 / 0.0 / +11.0
     - +0.4 / -1.1 / +11.1
   * - Flow's SPEF to sign-off's
     - +5.8 / +0.7 / +9.6
     - +5.3 / +0.4 / +9.3
     - +13.8 / -68.2 / +75.1
   * - SDC before to after the parasitics
     - 0.0 / 0.0 / 0.0
     - not run
     - 0.0 / 0.0 / 0.0
   * - Sign-off's sequential libraries
     - 0.0 / 0.0 / 0.0
     - not run
     - same files
   * - Flow to sign-off, all factors
     - +7.3 / +0.9 / +23.7
     - +6.5 / +0.7 / +14.4
     - +14.2 / -65.9 / +75.5
   * - Worst endpoint, flow to sign-off
     - +45.9 to +51.8
     - +26.8 to +33.7
     - +261.3 to +238.0

.. list-table:: Hold, fast corner, mode ``func``
   :header-rows: 1

   * - Factor
     - ASAP7 r20 mean / min / max
     - Grade mean / min / max
     - SG13G2 r20 mean / min / max
   * - All corners in one session, against one corner (20 paths listed)
     - -1.1 on ring inputs, else 0.0
     - 0.0 / 0.0 / 0.0
     - within the report's 1 ps
   * - Router's timer to OpenROAD's
     - 0.0 / -0.1 / +0.1
     - 0.0 / 0.0 / 0.0
     - +3.2 / -0.1 / +53.3
   * - Flow's SPEF to sign-off's
     - -0.3 / -1.2 / +0.4
     - not run
     - -4.1 / -22.5 / +21.8
   * - SDC before to after the parasitics
     - +0.2 / -0.1 / +2.2
     - 0.0 / 0.0 / +0.1
     - +0.5 / 0.0 / +1.7
   * - Sign-off's sequential libraries
     - 0.0 / 0.0 / 0.0
     - not run
     - same files
   * - Flow to sign-off, all factors
     - 0.0 / -1.3 / +4.5
     - -0.4 / -1.6 / +0.3
     - +0.1 / -20.9 / +50.0
   * - Worst endpoint, flow to sign-off
     - +10.3 to +11.0
     - +10.0 to +9.9
     - +60.9 to +58.7

The parts of the ASAP7 extraction gap in setup are +4.5 ps of data path, +2.3 ps of launch clock (the port
paths' reference), -0.8 ps of capture latency and -0.2 ps of library setup time on average. On SG13G2 they are
+15.0 ps of data path, -56.0 ps of launch and +44.2 ps of capture latency.

Repair margins
--------------

A margin must cover the most that the flow's view reads above sign-off's at an endpoint that decides the figure.
We take the larger of two joins for each: the flow's 100 worst endpoints, and sign-off's 100 worst.

.. list-table::
   :header-rows: 1

   * - Level, check
     - Flow above sign-off, most
     - Margin from the gap
     - Before this record
   * - ASAP7 (r20 and grade), setup after routing
     - never above: sign-off higher by 0.70 ps at least
     - 0 ps
     - 25 ps
   * - ASAP7 (r20 and grade), hold
     - 1.77 ps (r20), 1.63 ps (grade)
     - 2 ps, and 8 ps with the 4 to 6 ps that ``eco.tcl`` keeps for the chip's flat timing
     - 10 ps
   * - SG13G2, setup after routing (repair on the nominal extraction)
     - 394 ps on the nominal view, 96 ps on the final stage's
     - 0.40 ns
     - 0.6 ns
   * - SG13G2, hold
     - 24.3 ps on the final stage's view, 21.7 ps on the nominal
     - 0.025 ns
     - 0.03 ns

* ASAP7 setup needs no margin against sign-off. The 25 ps after routing served the goal of release 1.3's +27.5 ps
  at sign-off, so a goal of G at sign-off needs a routed margin of G less 0.7 ps. For the grade, whose limit is 0,
  the routed margin can be 0 ps. The 15 ps margin on placements covers the estimate of unrouted wires, which was
  not measured here.
* ASAP7 hold needs 2 ps against sign-off, and 8 ps if the chip's flat timing is taken at the 4 to 6 ps that
  ``eco.tcl`` allowed for it.
* SG13G2 setup after routing needs 0.40 ns on the nominal extraction, so 0.6 ns keeps 0.2 ns. A layout judged by
  the final stage's figure needs 0.1 ns in hand, less than the 0.2 ns of the record "SG13G2 setup slack across the
  outline change".
* SG13G2 hold needs 0.025 ns, so 0.03 ns stands.

These margins rest on three layouts. Reading the vias' resistance in the router's extraction, or repairing on
sign-off's own SPEF, would remove most of the SG13G2 gap.

The margins now in ``flow/asap7/eco.tcl`` and ``flow/sg13g2/eco.tcl`` follow this table. On ASAP7 routed repair keeps
the level's setup goal less 0.7 ps (26.8 ps for the released level, 0 for the 1.25 GHz grade). On SG13G2 routed
repair keeps 0.5 ns, the 0.39 ns read above sign-off and release 1.3's +0.093 ns, and hold 0.03 ns. ASAP7 hold was
first cut to the 8 ps proposed above, in the runs below. The 6 ps in it for the chip's flat timing is not measured
on this block, and design review R5-2 had kept 10 ps so that no endpoint inside the block is left near the
uncertainty, so hold went back to 10 ps, which covers the measured 2 ps. The first layouts with the new margins, at
the flow's own placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Utilization
     - Flow's setup
     - Flow's hold
     - Edges over
   * - ``r20`` (ASAP7, 25 and 10 ps)
     - 61.1%
     - +45.9 ps
     - +10.3 ps
     - 3
   * - ``margins_asap7`` (26.8 and 8 ps)
     - 61.0%
     - +46.2 ps
     - +8.0 ps
     - 0
   * - ``grade_flow_alone`` (grade, 25 and 10 ps)
     - 61.5%
     - +26.8 ps
     - +10.0 ps
     - 15
   * - ``margins_fast`` (grade, 0 and 8 ps)
     - 61.4%
     - +26.4 ps
     - +8.9 ps
     - 10

The worst setup paths are held by their logic and not by the margin, so the flow's worst figure hardly moved, and
the hold margin took 0.1 point of utilization off the released level.

Not checked
-----------

* Only mode ``func`` was compared. Mode ``shift`` and the typical corner were not.
* OpenROAD 26Q2 cannot time a scene of a session that holds several corners with the port delays' reference pins,
  so the final stage's session was compared only through its own reports: the 200 worst setup endpoints of each
  path group, and the 10 worst hold paths of each group at each corner (20 endpoints at the fast corner). On
  SG13G2 those reports give 0.01 ns and 0.001 ns.
* The split of the extraction gap into via resistance and the rest is from SPEF totals and sign-off's cut
  resistances. Neither extraction was run again with the other's via resistance.
* The router's differing setup times and delays at the few ASAP7 endpoints of the timer row were not traced to
  their timing arcs.
* The 0.17 ns gap of runs ``grid-sg13g2`` and ``route-sg13g2`` was not reproduced. Those layouts were not rebuilt,
  and release 2.0's SG13G2 layout shows no gap of that size at its worst endpoint.
* On the grade, the extraction factor at hold, the order of SDC and parasitics at setup and the libraries were not
  run. The grade's DEF and SPEF were copied from the build folder, and sign-off run ``fast1`` had read the same DEF.
