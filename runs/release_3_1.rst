Release 3.1
===========

Release 3.1 lays out the three levels again with one change to the RTL: a coefficient write that a range switch
holds on the sample side now survives a ring reset alone. Two flow changes keep SG13G2 and the 1.25 GHz grade under
62% of the core with the new netlist, and two more, made after the first release run, move SG13G2's sample-side
spare group to the new placement of ``CTRL`` and place the ties that legalization keeps far from their loads. The
outline, die area, ports, pin positions, layers and order are those of release 3.0.

The fault
---------

A coefficient write waits on the sample side while every ``clk`` edge is a range switch. In release 3.0 the sample
side kept no record that it had taken such a request: it acted while the synchronized request was up, the
acknowledge low and no ring reset seen. A ring reset alone therefore dropped the held write two ``clk`` edges after
``ring_rst_n`` fell, although its request had been synchronized long before. After its reset the ring node waited only
for the acknowledge to be seen low, which it already was, so it took the next sample-domain frame and loaded the
request registers with that frame's address, data and command. A write of 0x123456 held on set 1 entry 6 read back
0x000000 after the switching stopped, and a newer write to entry 1, or a fetch of ``CTRL``, was carried out in the
held write's place and answered ``OK``. Firmware cannot see the loss, because the ring reset clears ``STATUS``.

The mend is in the sample side. A flop ``held`` keeps a request that the sample side has taken and not yet acted on,
until it acts, whatever the ring reset does. While a write is held and the sample side sees a ring reset, the
acknowledge is raised, and it falls at the edge after the write lands. The ring node's logic is unchanged: after its
reset it waits for the acknowledge to be seen low, so it answers sample-domain frames ``BUSY`` and leaves the request
registers alone until the held write has landed. The specification (Resets), the interface document (Handshake
timing, Collisions) and the integration notes state the rule: a write completes intact when ``ring_rst_n`` falls
after the first ``clk`` edge after ``R``, also while a range switch holds it, and is dropped when it falls before
that edge. A reading by a reader who had no part in the mend worked the reset orders and lengths through the RTL
and found no fault in it, and four faults in the documents (design review R11-2 to R11-5).

Bench
-----

The ``access`` run gained the held-write case and its variants, the reference model the rule (``tb/README.rst``).
On release 3.0's RTL the ``access`` run fails on every level, first at the model's comparison of the ``STATUS`` read
after the ring reset:

.. code-block:: text

   asap7       ERROR model t=27253300252: STATUS read 00, expected 01 (open bits 0000)
   asap7_fast  ERROR model t=27233400002: STATUS read 00, expected 01 (open bits 0000)
   sg13g2      ERROR model t=28753305002: STATUS read 00, expected 01 (open bits 0000)
               STATUS 00 after a ring reset with the write to a6 held, expected BUSY set and DONE clear
               write to a6 held across a ring reset read back 000000, expected 123456

Two further writes are held in the same way and dropped by ``rst_n`` pulsed alone, once while the request is up
(``STATUS`` must then read ``DROPPED``) and once after a ring reset (``STATUS`` must read 0x00, as the specification now
says, design review R11-2). A copy of the design whose sample reset leaves the held write in place fails the
``access`` run on every level, first at the outputs (``out_p0/out_p1 1630/366d, expected 1630/3654 at edge 46944`` at
0.889 ns), because the write lands after the release. On the mended RTL the twelve runs pass on all three levels, with
coverage and mutants (figures below).

First layouts
-------------

The new RTL through release 3.0's flow gave these layouts (sign-off runs without ``--record``):

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization, taps included
     - Setup (sign-off)
     - Clock tree buffers
     - Scan enable tree
   * - ASAP7
     - 61.14%
     - +36.7 ps
     - 300
     - 188
   * - Grade
     - 62.09% (goal at most 62%)
     - +31.4 ps
     - 413
     - 316
   * - SG13G2
     - 62.11% (goal at most 62%)
     - +0.263 ns
     - 1,321
     - 663

The change itself adds one flop and a few gates. The rest is the spread of the flow: synthesis draws its cells in
an order that a change of the text draws anew, and the tree builder's clusters follow the room in the rows. On
SG13G2 the bank slots' hold multiplexers took 181 more inverters on their flops' outputs than in release 3.0, and
global routing read 61.91%, 61.91% and 61.58% on placement seeds 1 to 3, against 61.68% and 61.81% for release 3.0
on seeds 1 and 2. On the grade the tree builder made leaves of at most eleven registers where release 3.0's took up
to sixteen, 365 leaves against 279 for ``clk``, and the grade read 61.95%, 61.59% and 61.71% at global routing on seeds
1 to 3. Both levels sit at 62% within that spread, so each needed a change that lowers the area for a reason of its
own, not another draw.

Flow changes
------------

* **ASAP7 scan enable tree.** Its leaves drove 16 loads each, 316 buffers on both ASAP7 levels. The repair that gives
  slack back thinned the base level's tree to 188 cells, and the grade, which has no slack to give, kept all 316
  (23.0 um2, 0.37% of the core). ``scan_en`` is constant in both modes, so a ``BUFx2`` leaf now drives 32 loads. The
  highest slew at a scan enable pin is 266 ps at the slow corner, against the kit's 320 ps (178 ps with leaves of
  16), at the test enable of a clock gate. The grade's tree has 152 cells (11.2 um2), the base level's 104.
* **SG13G2 routed repair on sign-off's capacitance.** Sign-off extracts the slow corner with 12% more capacitance
  than the rules give, and the final stage already reads its slow scene so. The routed repair extracted at the
  rules' nominal values, and at sign-off's hundred worst endpoints it read up to 0.41 ns more setup slack than
  sign-off, so it kept 0.5 ns in hand and sized 264 cells up and added 77 buffers to reach it (+1,789 um2). The
  repair now extracts from a copy of the rules with every capacitance scaled by the slow corner's factor, written
  into the build folder at run time. On that view it read at most 0.054 ns more setup slack than sign-off, and at
  most 0.036 ns more hold slack, at sign-off's hundred worst endpoints (``scripts/timing_endpoints.tcl`` and
  ``scripts/compare_endpoints.py``, on the layout of trial ``r31-E``). The routed margins are now 0.2 ns of setup,
  release 1.3's +0.093 ns and the gap with 0.05 ns in hand, and 0.04 ns of hold.

Trials that were dropped, each judged on the SG13G2 layout of seed 1 unless named:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Synthesis with four draws, the best kept by the tool's estimate
     - the same netlist on both kits (the first draw rated best)
   * - Synthesis aimed at area
     - 705 um2 less at synthesis, 62.06% at the end
   * - Clock leaves aimed at 115 ps of slew instead of the library's 84 ps
     - 1,373 clock buffers against 1,276, the same tree area
   * - Clock leaves driven by ``sg13g2_buf_1``
     - 1,955 clock buffers, skew 154 ps
   * - Tree skew bound of 164 ps instead of 109 ps
     - the same tree: the bound did not bind
   * - Routed repair with the vias' resistance from the LEF, 0.25 ns margin
     - 61.92%, but the gap to sign-off stayed at 0.39 ns (coefficient words of the bank slots), and sign-off would
       read +0.120 ns
   * - Routed repair on the nominal rules with a 0.4 ns margin
     - 61.98%, below the 0.5 ns that the measured gap asks for
   * - The router's quick extraction with 12% more capacitance
     - refused by the routed repair (its extraction judges no net)

Results
-------

.. list-table:: Sign-off figures, runs ``r31-*`` against ``r30-*``
   :header-rows: 1

   * - Figure
     - ASAP7 3.1
     - ASAP7 3.0
     - Grade 3.1
     - Grade 3.0
     - SG13G2 3.1
     - SG13G2 3.0
   * - Setup, slow corner
     - +35.6 ps
     - +40.5 ps
     - +31.8 ps
     - +29.9 ps
     - +0.228 ns
     - +0.294 ns
   * - Hold, worst corner
     - +10.7 ps
     - +12.0 ps
     - +11.1 ps
     - +12.5 ps
     - +0.077 ns
     - +0.075 ns
   * - Placed cells
     - 23,404
     - 23,401
     - 23,909
     - 24,094
     - 33,397
     - 33,298
   * - Utilization, taps included
     - 61.12%
     - 60.98%
     - 61.64%
     - 61.97%
     - 61.93%
     - 61.87%
   * - Workload power
     - 13.08 mW
     - 13.12 mW
     - 14.71 mW
     - 14.82 mW
     - 63.80 mW
     - 62.34 mW
   * - Scan enable tree, cells
     - 104
     - 188
     - 152
     - 316
     - 663
     - 663

SG13G2's workload power rose by 1.46 mW, within its goal of 65.27 mW: the clock's share rose from 13.44 to 14.71 mW
(sign-off's power check on release 3.0's layout, rebuilt here bit for bit, against this one). Its tree has 1,321
buffers against 1,285, with 166 ``sg13g2_buf_8`` against 86, and its upper levels balance the free-running branch
against the gated ones. The setup that SG13G2's routed repair no longer keeps in hand, 0.066 ns, is what the margin
change gives back; the goal is +0.093 ns.

Global routing on other placements
----------------------------------

``make congestion-seeds`` routed each level globally on the placements of seeds 2 to 4. With the flow's own placement
(seed 1), no level leaves an edge over the adjusted capacity on any of the four (release 3.0: 0, 0, 0, 0 on ASAP7; 0,
1, 0, 0 on the grade; 0, 0, 1, 0 on SG13G2), so the pending row of these placements is closed. The edges of release
3.0 lay at the top of an accumulator band; no change here aimed at them, and the spread of the flow moves such single
edges, so the row can open again with another netlist.

Sign-off
--------

Each level ran the sign-off command whole with ``--record -j 4``, the three side by side on a loaded machine, from
clean clones of commit 64ec67c (the committed RTL, bench, flow and configurations of this release):

.. code-block:: text

   SIGNOFF PASS midleton_cal_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS midleton_cal_asap7_fast: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS midleton_cal_sg13g2: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  goals        8 of 8 items passed          (each level)
   PASS  drc          3 of 3 items passed, 2827 s  (SG13G2: ran 862 KLayout rules, the IHP extra rules included)

Coverage is 541 of 544 lines and 166 of 172 branches on each level, and the default mutant draw catches 30 of 30 and
20 of 20. Peak resident memory of one run was 7.5 GB on ASAP7, 8.3 GB on the grade and 9.7 GB on SG13G2. The figures
are in ``runs/signoff.csv``. The sign-off command's density check was not run, as in earlier releases.

Release run
-----------

``make release`` ran in a clean clone of commit c6967dc with an empty build folder. It rebuilt the three levels, and
their layouts are byte for byte those of runs ``r31-*``. The sign-off command gave ``SIGNOFF PASS`` with ``--release``
on all three levels, and every one of the project's own checks passed on both ASAP7 levels. Two of them failed on
SG13G2, so make ended with exit 2 after 3,364 s, at a peak of 32.2 GB of the machine's 47 GB in use (sampled every
2 s):

.. code-block:: text

   sg13g2: FAIL control reach: farthest fetch gate of bit 4 283.9 um from group ring, spare_control_reach 137.4 um
   sg13g2: FAIL tie wire: 2 tie nets over the bound, such as tie_l_hi_884_net 30.2 um on 2 pins, tie_l_hi_881_net 17.5 um on 1 pins

These checks had not been run on the layouts before the release run; the ``--record`` runs do not include them.

* **Control reach.** The fetch gate of ``CTRL``'s next bit is the last gate before the sample side's capture register
  of bit 4 (``u_sample_regs._149_``). With the new netlist the placer put it at (320.6, 396.9) um, west of the bank
  band's middle and 389 um from the sample-side group at (709.4, 359.1) um; the nearest complete group, the ring's,
  is 283.9 um away, against the x1 reach of 137.4 um. Release 3.0's farthest control point was 87.1 um. A new
  ``CTRL`` bit's read-back would take a group's buffer there, as on ASAP7 (design review R10-2).
* **Tie wire.** Two of the 878 tie nets end over 15 um of routed wire a reset pin. Ties are grouped at global
  placement on a spanning tree 3 um a pin under the bound, and the clock tree stage splits those that the router's
  detour of 1.1 would take over it. We first put these two down to the router's detour, but legalization had
  already placed them so (section SG13G2 spare site and ties).

Both are placements that the flow could equally have made, and a fix moves the placement of SG13G2, and with it its
utilization of 61.93% against the goal of 62%. They stood as pending rows ``sg13g2_control_reach`` and
``sg13g2_tie_wire`` until the changes of the next section closed them.

SG13G2 spare site and ties
--------------------------

Both misses of the release run came from placement. We read the layout of run ``r31-sg13g2`` again and changed the
flow for each cause.

* **Control reach.** All ten control points of a new ``CTRL`` bit were beyond the x1 reach, not only the fetch gate
  that the check names as the farthest. With the held-write netlist the placer put ``CTRL``, its clock gate and the
  ``RUN`` request gate in the bank band's top rows at x = 207 to 265 um, 159 to 192 um from the nearest group, and
  the fetch gate of bit 4 at (321.8, 398.8) um. The ``sample_regs`` group at 0.57 and 0.35 of the band stood near
  release 3.0's placement of these cells, 390 to 500 um east of the new one. The group now stands at 0.175 and 0.78
  of the band, the point whose largest distance in x plus y to the ten points is least (105 um on the old placement).
* **Tie wire.** The router added nothing to the two nets: the spanning tree from the tie's placed pin was 17.5 um for
  ``tie_l_hi_881_net`` (routed 17.5 um) and 32.1 um for ``tie_l_hi_884_net`` (routed 30.2 um), already at the clock
  tree stage. That stage left five nets over the bound after its three passes of splitting, because each pass
  legalized the new tie to the same far site: the rows about the loads were full, and the tie of
  ``tie_l_hi_881_net`` stood three rows below its load. A net still over the bound after the passes now gets one tie against each
  load, in the load's row on the side of its reset pin. Those ties are held (``FIRM``) while their neighbours are
  legalized, and released after. On the new layout one net of two pins took this way, and the neighbours moved at
  most 6.7 um.

Only SG13G2 sets a tie bound, so the tie change does not run on ASAP7; both ASAP7 levels rebuilt byte for byte as runs
``r31-asap7`` and ``r31-asap7_fast``. The new SG13G2 layout is run ``r31b-sg13g2``:

.. list-table:: SG13G2, run ``r31b-sg13g2`` against run ``r31-sg13g2``
   :header-rows: 1

   * - Figure
     - ``r31b-sg13g2``
     - ``r31-sg13g2``
   * - Farthest control point from a complete group (x1 reach 137.4 um)
     - 103.3 um, fetch gate of bit 4
     - 283.9 um, fetch gate of bit 4
   * - Tie nets over the bound, most wire a pin (bound 15 um)
     - 0 of 875, 14.4 um
     - 2 of 878, 17.5 um
   * - Setup, slow corner (sign-off)
     - +0.232 ns
     - +0.228 ns
   * - Hold, worst corner (sign-off)
     - +0.075 ns
     - +0.077 ns
   * - Placed cells
     - 33,256
     - 33,397
   * - Utilization, taps included
     - 61.69%
     - 61.93%
   * - Clock tree buffers (``sg13g2_buf_16``, ``sg13g2_buf_8``)
     - 1,214 (88, 149)
     - 1,321 (124, 166)
   * - Workload power, of it the clock
     - 62.09 mW, 13.03 mW
     - 63.80 mW, 14.71 mW

The moved group changed the placement around it, and the tree builder drew a smaller tree on it, so utilization and
power fell. That is the spread of the flow (section First layouts), not an effect of either change. Global routing
leaves no edge over the adjusted capacity on placement seeds 1 to 4 of the new layout (``make congestion-seeds``).
Every one of the project's own checks passes on it: scan shift through 20 chains, the reset from unknown on the RTL
and the netlist, the reach of the timing exceptions, the spares (6 of 6 items), the lane-first read, the tie wire
and TopMetal2. ``make handoff`` gave 62.372 mW at full load, frozen 59.6% and idle 10.8% of it, and 92.94% of flops
behind clock gates.

The sign-off command ran whole with ``--record -j 4`` on this layout, from a clean clone of commit f914b64, beside
the project's own checks and the ASAP7 rebuilds:

.. code-block:: text

   SIGNOFF PASS midleton_cal_sg13g2: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 2504 s  (ran 862 KLayout rules, the IHP extra rules included)

Its peak resident memory was 8.7 GB, and its figures replace those of run ``r31-sg13g2`` in ``runs/signoff.csv``.

Second and third release runs
-----------------------------

``make release`` of commit 9bab5ae, in a clean clone with an empty build folder, rebuilt the three layouts byte for
byte as runs ``r31-asap7``, ``r31-asap7_fast`` and ``r31b-sg13g2``. Its SG13G2 sign-off then failed one item:

.. code-block:: text

   FAIL  record       20 of 21 items passed, 0 s
           fail power_mw: 62.09, recorded as 63.796 (within 1.28)
   SIGNOFF FAIL midleton_cal_sg13g2 (not signed off): 28 passed; failed: record; not applicable: frozen, macros, rebuilt, levels, faults

With ``--release`` the command holds each figure to the one recorded in ``runs/signoff.csv``, and that commit still
held run ``r31-sg13g2``'s figures; the merge of run ``r31b-sg13g2``'s was not yet committed. We stopped the run and
committed the figures with these documents. The own checks that had run by then passed on SG13G2 (scan shift, the
reset from unknown, the spares).

``make release`` of commit 4d5afe9, which carries them, ran in a fresh clone with an empty build folder. It rebuilt
the three layouts byte for byte as the runs above and ended with exit 0 after 3,102 s, at a peak resident memory of
34.5 GB for its processes (sampled every 2 s) on the machine's 47 GB:

.. code-block:: text

   SIGNOFF PASS midleton_cal_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS midleton_cal_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS midleton_cal_asap7_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   sg13g2: PASS control reach: farthest fetch gate of bit 4 103.3 um from group sample_regs, spare_control_reach 137.4 um
   sg13g2: PASS tie wire: 875 tie nets of sg13g2, bound 15.0 um a load pin; longest tie_l_hi_646_net 105.8 um on 8 pins; most wire a pin tie_l_hi_483_net 14.4 um a pin on 2 pins
   signoff passed on asap7 sg13g2 asap7_fast and their ECOs

Every one of the project's own checks passed on every level: scan shift, the reset from unknown on the RTL and the
netlist, the exception reach, the spares, the lane-first read, the SLVT share on both ASAP7 levels, and TopMetal2 and
the tie wire on SG13G2. ``--release`` leaves out the IHP deck's extra rules, which run ``r31b-sg13g2`` ran.

The scan views of this run list 20 chains of 4,618 flops on each level, one more than release 3.0 (the held-write
flag ``u_sample_regs.held``, on a ``clk`` chain). Chain 0 holds 110 flops on ``ring_clk``, chains 4, 8, 12, 16 and 19
hold 238 and the other fourteen 237, on all three levels. The scan shift simulation passed on each final netlist:

.. code-block:: text

   sg13g2 scan shift: PASS in 4 s, log build/sg13g2/scan_sim/scan_shift.log
     SCAN SHIFT PASS: 20 chains, 4618 flops, 762 shifts at 40.0 ns
   asap7 scan shift: PASS in 2 s, log build/asap7/scan_sim/scan_shift.log
     SCAN SHIFT PASS: 20 chains, 4618 flops, 762 shifts at 10.0 ns
   asap7_fast scan shift: PASS in 2 s, log build/asap7_fast/scan_sim/scan_shift.log
     SCAN SHIFT PASS: 20 chains, 4618 flops, 762 shifts at 10.0 ns

The Scan section of the integration notes still gave the chains of releases 1.0 to 1.3 (4,601 flops, twelve chains
of 236 and seven of 237, 759 shifts), so the length of every ``clk`` chain and the polarity of nine ASAP7 chains
were wrong for this release. It now gives the chains above, taken from these views.


What was not done
-----------------

* The held-write case runs in the ``access`` run only, at the placements that it names. No case puts a ring reset
  between the first ``clk`` edge after ``R`` and the acting edge of a held write, and no held write lands while the
  ring side is still in reset; the reading above worked both through the RTL.
* Near the first ``clk`` edge after ``R`` either outcome can occur in silicon. The bench runs without delays, where the
  edge decides exactly, and its model still accepts a landing for a write cut before that edge.
* The SG13G2 utilization lies 0.31 points under the goal and the grade's 0.36 points. A change that draws the
  netlist or the tree anew can cross it, since the spread of the flow is about 0.3 points.
* The spare site on SG13G2 is a fixed point of the band, chosen from this netlist's placement. Another netlist can
  put ``CTRL`` elsewhere again, and ``make check-spares`` then fails as it did here.
* The ties placed against their loads were tried on two layouts only, release 3.1's tree stage (five nets, in a
  trial) and run ``r31b-sg13g2`` (one net). Where neither side of a load is free, at the edge of its region or
  beside another tie so placed, the tie still goes on the east side with a line in the log, and two held ties
  that overlap would stop legalization. Neither layout had such a load.
