Release 3.0
===========

Release 3.0 lays out the base layers of the three levels again. It brings into the RTL and the flow what release 2.4
could not do in metal: ``SAT_HOLD`` as a bit of ``CTRL``, the coefficient read built lane by lane, ASAP7's hold buffer
reserved for hold repair, and a spare plan for SG13G2 whose sample-side group lies within reach of a new control
bit's gates. The outline, die area, ports, pin positions, layers and order are those of release 2.3.

Changes
-------

* **SAT_HOLD in the RTL.** The RTL takes the lines of the release 2.4 ECO's patch, and the bench is the locked one with
  the fourteen ``sat`` cases. The function and edges are unchanged from release 2.4. The reference model gained the
  bit (model check 11), and the review added the two cases of a ``CTRL`` write at the clamp's own edge (R10-5).
* **Coefficient read.** Each lane's twelve words are selected first, the lanes after, with the lane results as kept
  wires carrying their complements (specification, Floorplan). On the synthesized netlists, the gates where one lane's
  words meet another lane's fell from 412 to 26 on ASAP7 and from 370 to 49 on SG13G2, all of them now in the last
  OR and the fetch multiplexer. ``make check-read-lanes`` holds each synthesized netlist to that order. It passes on
  all three levels and fails on release 2.3's netlists (449 gates on ASAP7, 412 on SG13G2).
* **Hold buffer.** ``HB1xp67`` is reserved for hold repair in every stage, routed repair included (R10-1).
* **Spares.** SG13G2's ``sample_regs`` group stands at 0.57 of the bank band's width and 0.35 of its height. The eleven
  groups and their cells are those of release 2.3 on every level.
* **Grid.** On SG13G2 the rails of the bank band and of the accumulator bands keep a stack under every other strap
  pair only, and on both kits the rails on a thinned band's edges keep all their stacks (R10-7).

Each change has its row in the design review (R10-1 to R10-7), from a reading by a reader who had no part in the
changes, made on the first trial placements of the new netlist before any sign-off run.

First layouts
-------------

The first layouts of the new RTL, with the hold buffer barred from every step but the hold repair of two stages
(on SG13G2, the second trial, with the lane results complemented and the group at the band's centre), read:

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization (flow)
     - Setup (flow)
     - What it showed
   * - ASAP7
     - 61.5%
     - +28.1 ps
     - the lane results in true polarity cost 562 inverters (R10-6)
   * - Grade
     - 62.1%
     - +23.4 ps
     - routed repair mended hold with 139 ``BUFx2`` and the layout went over 62% (R10-1)
   * - SG13G2
     - 61.9%
     - +0.301 ns
     - a group at the band's centre left the RUN request gate 158.5 um from it (R10-3)

With the complemented lane results and the hold buffer reserved, the ASAP7 final stage stopped on the grid check:
``Check connectivity failed on VDD``, with five pieces of stacks on M5 to M7 at y = 40.74 um, the bank band's top
rail, cut off from it. The thinning had taken the lower cuts of the stacks on that rail, which the channel above
also needs. The rails on a thinned band's edges now keep every stack (R10-7).

Global routing on other placements
----------------------------------

The lane-first read took the horizontal edges out of the bank band's lower half, where release 2.3 had them. What
remained on SG13G2 are single vertical edges, one track over, at the top of the accumulator band of lane ``p0b``
(x = 763 to 914 um, y = 273.6 to 288 um), where the slot words of that lane come down to its load multiplexer beside
the grid's stacks. The stacks under the TopMetal1 straps leave 17 vertical tracks in their gcell, against 21 beside
it. We judged three changes and their pairs at global route, each on the flow's placement (seed 1) and on the global placements of
seeds 2 to 4 (``make congestion-seeds``). Edges over the adjusted capacity:

.. list-table::
   :header-rows: 1

   * - SG13G2 variant
     - Seeds 1, 2, 3, 4
   * - group at 0.57 and 0.35 of the band, every stack
     - 1, 1, 6, not run
   * - group at 0.57 and 0.50 (rows higher, leaving the band's lower rows to the slot words)
     - 0, 1, 4, not run
   * - channels of three rows (room for the repair buffers that gather in the channel above lane ``p0b``'s accumulator band)
     - 1, 0, 0, not run
   * - both of the above
     - 0, 2, 0, 1
   * - stacks under every other strap pair in the bank and accumulator bands (taken)
     - 0, 0, 1, 0
   * - the same with channels of three rows
     - 0, 1, 0, 0
   * - the same with the group at 0.50
     - 0, 0, 1, 0

The builds of the second and third variants were lost to a full disk and have no rows in ``runs/runs.csv``; the
others have rows ``r30-A3``, ``r30-B``, ``r30-C`` and ``r30-D``. The release takes the thinned stacks alone, which
keeps the floorplan and the checked spare site of the first variant.

.. list-table:: Edges over the adjusted capacity on the release layouts' netlists
   :header-rows: 1

   * - Level
     - Release 2.3, seeds 1, 2, 3
     - Release 3.0, seeds 1, 2, 3, 4
   * - ASAP7
     - 0, 2, 0
     - 0, 0, 0, 0
   * - Grade
     - 0, 1, 1
     - 0, 1, 0, 0
   * - SG13G2
     - 9, 3, 4
     - 0, 0, 1, 0

The goal of none on every placement is met on ASAP7 and missed by one edge on the grade and on SG13G2. The grade's edge
(seed 2) is vertical too, at (11.4, 25.1) um, the bank band's bottom over lane ``p0a``, where that lane's slot words
come down. Detailed routing of the flow's placement is clean on every level. The pending row
``global_route_other_placements`` stays with these figures. Pictures of the flow's placements are
``runs/midleton_cal_LEVEL_congestion.png``, and ``runs/midleton_cal_sg13g2_seed3_congestion.png`` shows SG13G2's
edge.

Crossing path
-------------

The fetch's crossing path from ``u_ring_node.request_addr`` to ``u_sample_regs.capture`` on the grade, timed by the
router's timer on the final layout with the slow corner's extraction, has 106.8 ps of slack against its 0.8 ns bound
(release 2.3: 112 ps). Its worst slew is 156.5 ps, at the lane result of ``u_learner._3935_`` (an ``AND4x1``
driving 12.2 fF across the band), against release 2.3's 123 ps at ``rebuffer801``, an ``HB1xp67``. The slew limit of
repair is 288 ps less 10%. The lane result is the one wire of the read that crosses the band, so its driver carries
the length that the first gates of release 2.3 spread over many wires.

Hold buffer
-----------

.. list-table:: ``HB1xp67`` by use in the final layouts
   :header-rows: 1

   * - Level
     - Hold repair
     - Setup repair (``rebuffer*``)
     - Input ports
     - ``scan_en`` tree
     - Output ports
   * - ASAP7, release 2.3 (R9-11)
     - 521
     - 96
     - 70
     - 4
     - 0
   * - ASAP7, release 3.0
     - 561
     - 0
     - 0
     - 0
     - 0
   * - Grade, release 2.3 (R9-11)
     - 540
     - 91
     - 70
     - 5
     - 1
   * - Grade, release 3.0
     - 529
     - 0
     - 0
     - 0
     - 0

Hold at the fast corner is +12.0 ps on ASAP7 and +12.5 ps on the grade, above the project's 10 ps, and +0.075 ns on
SG13G2 against its limit of 0. On the grade the ``scan_en`` tree has 295 ``BUFx2`` leaves and 21 ``BUFx4`` (23.6 um2),
where release 2.3 had 136 cells (13.4 um2), among them five ``HB1xp67``; ASAP7's tree has 129 cells. We did not find
why repair kept the grade's leaves, and the grade still fits at 61.97%.

Spare plan
----------

``make check-spares`` now reports the distance from a complete group to each point that a new ``CTRL`` bit with a
read-back changes: ``CTRL`` and its clock gate, the gate where the enables form ``RUN``'s request, and the fetch
register's last gate of the next bit. It fails on SG13G2 beyond the x1 reach, and it failed on the placement with the
group at the band's centre (RUN request gate at 158.5 um). The x1 reach is that of R8-1, from
``scripts/spare_reach.tcl`` with ``DRIVER=inverter`` (run again, unchanged):

.. list-table::
   :header-rows: 1

   * - Level
     - x1 reach (R8-1)
     - Farthest control point, release 3.0
     - Group
   * - ASAP7
     - 17.0 um
     - 24.9 um, fetch gate of bit 4
     - ``kernel_p1a``
   * - Grade
     - 14.9 um
     - 23.6 um, fetch gate of bit 4
     - ``learner_p0a``
   * - SG13G2
     - 137.4 um
     - 87.1 um, ``CTRL``'s clock gate
     - ``sample_regs``

On SG13G2 every control point lies within the x1 reach of the ``sample_regs`` group, so a bit like ``SAT_HOLD``
fits in that one group. On both ASAP7 levels none does, and each leg takes a group's buffer, as release 2.4's ECO did
(R10-2). The buffer reach holds on every level: the farthest register is 29.0 um from a complete group on ASAP7
(60.2 um allowed), 29.2 um on the grade (56.2 um) and 340.0 um on SG13G2 (574.2 um). The eleven groups, their
cells, area and leakage are those of release 2.3 (specification, Cost).

Pins and outline
----------------

The final DEF's ``DIEAREA`` and ``PINS`` sections are the same as release 2.3's on every level. With release 2.3's
layouts built from its commit (04a4e86) in a worktree ``../r23``, the comparison::

   for level in asap7 asap7_fast sg13g2; do
     diff <(sed -n '/^DIEAREA/p;/^PINS/,/^END PINS/p' ../r23/build/$level/final.def) \
          <(sed -n '/^DIEAREA/p;/^PINS/,/^END PINS/p' build/$level/final.def) && echo "$level same"
   done

prints ``same`` for all three, over 181 pins each. We ran the two ``sed`` and ``diff`` lines against the release 2.3
final DEFs kept from the work of release 2.4, whose md5 (30f34a3a..., de0b8f27... and 776813db...) are those of
release 2.3's record; the release 2.3 build in a worktree was not run again.

Sign-off
--------

Whole runs with ``--record`` (``runs/signoff.csv``), against release 2.3 (runs ``r23-*``) and the ECO layouts of
release 2.4 (runs ``r24-*_sat_hold``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7 2.3 / 2.4 / 3.0
     - Grade 2.3 / 2.4 / 3.0
     - SG13G2 2.3 / 2.4 / 3.0
   * - Verdict of 3.0
     - ``SIGNOFF PASS`` (``r30-asap7``)
     - ``SIGNOFF PASS`` (``r30-asap7_fast``)
     - ``SIGNOFF PASS`` (``r30-sg13g2``)
   * - Setup, slow corner
     - +32.0 / +31.8 / +40.5 ps
     - +29.4 / +29.4 / +29.9 ps
     - +0.239 / -0.014 / +0.294 ns
   * - Hold, worst corner
     - +12.0 / +12.0 / +12.0 ps
     - +11.6 / +11.6 / +12.5 ps
     - +0.062 / +0.064 / +0.075 ns
   * - Workload power
     - 13.11 / 13.11 / 13.12 mW
     - 14.70 / 14.70 / 14.82 mW
     - 62.61 / 62.63 / 62.34 mW
   * - Placed cells
     - 23,448 / 23,448 / 23,401
     - 23,912 / 23,912 / 24,094
     - 33,418 / 33,418 / 33,298
   * - Utilization, taps included
     - 61.09 / 61.09 / 60.98%
     - 61.77 / 61.77 / 61.97%
     - 61.92 / 61.92 / 61.87%
   * - Static drop, worst rail
     - 0.69 / 0.69 / 0.53%
     - 0.61 / 0.61 / 0.65%
     - 0.38 / 0.38 / 0.48%

No level lost setup: ASAP7 gained 8.5 ps, the grade 0.5 ps and SG13G2 0.055 ns. ASAP7's worst path is now
the learner's increment (``u_learner.g_history[1].u_history.dither[60]`` to ``increment_magnitude[28]``). The grade's
power rose by 0.12 mW, within its goal of 15.5 mW, with 182 more cells, most of them the ``scan_en`` tree above.

At ``--release`` the sign-off command leaves out the IHP deck's extra rules on a design of over 10,000 cells. The
``--record`` run of SG13G2 ran without ``--release`` and ran them: its DRC report reads ``ran 862 KLayout rules``,
against ``ran 590 KLayout rules`` with the note ``the kit's extra rules were not run`` in the ``--release`` run of
release 2.4. The extra rules ran in six parts (``drc/extra0`` to ``extra5``) beside the main deck, and the whole DRC
check took 23 minutes (22:16 to 22:39 by its files), with no marker. The density rules stay out, because fill and
TopMetal2 belong to the chip.

The project's own checks pass on the three layouts: scan shift through all 20 chains, no unknown control output after
the minimum reset on the RTL and the netlist, the exception reach, the spare plan with the control points, the read
lanes, the SLVT share (10.1% on ASAP7, 9.0% on the grade), and on SG13G2 the tie wire bound and TopMetal2. Power at
the three load points and the gated share, from ``make handoff``:

.. list-table::
   :header-rows: 1

   * - Level
     - Full load
     - Learner frozen
     - Idle
     - Flops behind gates
   * - ASAP7
     - 13.254 mW
     - 7.357 mW (55.5%)
     - 1.253 mW (9.5%)
     - 4,306 of 4,632 (92.96%)
   * - Grade
     - 14.977 mW
     - 8.243 mW (55.0%)
     - 1.409 mW (9.4%)
     - 4,306 of 4,632 (92.96%)
   * - SG13G2
     - 62.621 mW
     - 37.457 mW (59.8%)
     - 6.338 mW (10.1%)
     - 4,306 of 4,632 (92.96%)

Memory of a sign-off run
------------------------

The release run of release 2.4 at commit d541ffa, on a machine of 15 cores and 47 GB, lost the router of the grade's
routing check to the kernel's out-of-memory killer while six sign-off runs ran side by side. We sampled the summed
resident memory of each ``--record`` run's process tree every 2 s (runs ``r30-*``, with ``-j 4``): 8.3 GB on ASAP7
in 27 minutes, 7.6 GB on the grade in 27 minutes and 9.5 GB on SG13G2 in 26 minutes. ``make signoff`` and ``make
release`` now run each sign-off in one of ``SIGNOFF_SLOTS`` slots (``scripts/memory_slot.sh``). The number is the
machine's memory less 8 GB for the layouts and the project's checks beside them, divided by the largest peak rounded
up to 10 GB with a quarter more in hand. On 47 GB that gives three slots, so the three levels still run side by side,
and at most 37.5 GB is planned for their sign-off. A tool that the system stops still fails its check, and the
release is then run again.

Release run
-----------

Release 3.0 is commit 8a484de. We cloned main into a fresh folder beside the working checkout, gave the clone an
empty build folder, and ran::

   make release

This rebuilt the three levels from synthesis to GDS with their hand-off views, ran the sign-off command with
``--release`` on the three configurations in three memory slots, and ran the project's own checks on the three
layouts, the levels side by side. It took 1,790 s on 15 cores with 8 threads per layout step and ended with exit 0.
The machine's memory in use peaked at 33.7 GB of 47 GB, sampled every 2 s. The three final DEFs are byte for byte
those of the working builds that runs ``r30-*`` signed off with ``--record`` (md5 01a69a24..., 22189a25... and
bb4d1997...), and the ``record`` check found the figures of ``runs/signoff.csv`` again on all three.

::

   PASS  drc          3 of 3 items passed, 689 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS midleton_cal_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
     SCAN SHIFT PASS: 20 chains, 4617 flops, 762 shifts at 40.0 ns
   sg13g2: PASS control reach: farthest CTRL clock gate 87.1 um from group sample_regs, spare_control_reach 137.4 um
   sg13g2: PASS read lanes: lanes meet only as whole lane results
   sg13g2: PASS tie wire: 876 tie nets of sg13g2, bound 15.0 um a load pin; longest tie_l_hi_487_net 108.7 um on 8 pins
   PASS topmetal2: no line wider than 5 um runs over 50 um within 5 um of another
   SIGNOFF PASS midleton_cal_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
     SCAN SHIFT PASS: 20 chains, 4617 flops, 762 shifts at 10.0 ns
     RESET X PASS: 4483 clk and 200 ring_clk cycles after an 80 ns reset, no unknown output
   asap7: PASS spares: 5 of 5 items pass
   PASS vt_share: SLVT 10.1% of cells, at most 25%
   SIGNOFF PASS midleton_cal_asap7_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   asap7_fast: PASS read lanes: lanes meet only as whole lane results
   PASS vt_share: SLVT 9.0% of cells, at most 25%
   signoff passed on asap7 sg13g2 asap7_fast and their ECOs

At ``--release`` the SG13G2 DRC left out the extra rules, as the command does at this size; the ``--record`` run above
ran them.

What was not run
----------------

* Detailed routing of the other placements; they were judged at global route.
* A second reading of the final layouts by the reviewer; R10-6 and R10-7 come from the layout work.
* The model-only cases of R10-5 in the bench, which is locked.
