Design review
=============

The plan was reviewed before any design work by reading it against the requirements, in three directions: ordinary
operation, limits and mode changes, and the budgets. A second reading later added the cases R2-1 to R2-5. Each row
gives the failing case found in the plan, its severity, the fix now in the specification, and the test or run that
covers it. The changes made after the first routed trial (``TAPS`` 2, the error centres, the neighbour clip rule
and the move of the sample-side registers) were read again in the same way, by reading the specification and the
interface document only; that reading gives R3-1 to R3-4. The saturation flag, added after release 1.2 as an ECO,
was read against the specification and the interface document, with its RTL patch and the reference model, by a
reader who had no part in the change; that reading, and points raised while the model was changed, give R4-1 to
R4-5. The reader's 24 directed cases were written against the first form of the patch, with one flag register, and
were run again on the final form, with the clamp registers, where all 24 pass. The area and power recovery of
release 2.0 was read in the same way and gives R5-1 to R5-6. Release 2.1 adds the 1.25 GHz grade of ASAP7 as a level
of its own and answers four findings on release 2.0 (the ASAP7 global route beside the grid's stacks, the SG13G2
ties on reset pins, the flow's timing against sign-off's, and the bench gaps). Its changes were read by a reader
who had no part in them, against the requirements, the specification and the interface document; the findings and
that reading give R6-1 to R6-11. Release 2.2 changes neither the RTL nor the architecture; R7-1 to R7-6 are the
findings of its work on the test cases, the bench and the grade's hold, and no separate reader read them. Release
2.3 adds spare cells to the base layers of the three levels. Its spare plan (specification, Spare cells) was read
by a reader who had no part in it, who worked the sizing change, the reach, the scan and clock connections and the
costs through it on the layouts; that reading gives R8-1 to R8-9. Release 2.4 makes CTRL bit 3 ``SAT_HOLD`` as an
ECO in metal from those spares. Its function and its change list were read, before any layout run, by a reader who
had no part in them, who evaluated each named net on the netlists and worked the cases through the change; that
reading gives R9-1 to R9-7, and the layout work and a reading of the release 2.3 netlists give R9-8 to R9-11.
Release 3.0 respins the base layers with ``SAT_HOLD`` in the RTL, the coefficient read built lane by lane, the hold
buffer reserved for hold repair and the SG13G2 spare plan revised. Those changes were read by a reader who had no part
in them, against the specification, the interface document and the earlier rows, with the first trial placements
of the new netlist and no sign-off run; that reading gives R10-1 to R10-5, and the layout work gives R10-6 to R10-9.
Release 3.1 changes the sample side of the ring handshake, so that a coefficient write held by a range switch
survives a ring reset alone (R11-1). The change and the documents were read by a reader who had no part in them, who
worked reset orders, lengths and clock periods through the RTL in a small simulation of the ring node and the sample
side; that reading gives R11-2 to R11-5, and the layout work gives R11-6.
Bench runs are named by their plusargs
(``test=NAME``), model checks by their number in the model's own checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the dither removed before every product the error has no term that fixes the gain scale, and each
       sign-LMS step shrinks the coefficients. Ideal halves with 0.5 LSB noise drift both gains to -6.25% in about
       4.8e8 samples.
     - high
     - The gain term multiplies the code with its dither, the dither is removed afterwards, and the gain regressor
       is that code. The taps act on dither-removed neighbours. The learner runs only with dither on.
     - model checks 1 and 2 (2 over 1e8 samples per lane in ``model-long``), ``test=workload``, ``test=vectors``
   * - DR-2
     - Gated input registers keep a stale half b code when half b is delayed by one cycle, so the first output of a
       burst pairs a new code with an old one, the last code is lost, and a range change mixes sets.
     - high
     - Input registers load every cycle. Valid bits and range tags travel with the codes. A pair needs both codes
       valid with one tag, and ``out_valid`` needs both phases.
     - ``test=align`` (bursts of 1 to 5, gaps of 1 to 3, every delay, range change inside a burst)
   * - DR-3
     - After an idle spell the first sample cannot be captured behind a gate whose enable is registered from
       ``adc_valid``, and a stopped dither store removes the wrong dither after wake-up.
     - high
     - Input registers, LFSRs, dither store and dither outputs run free. Gating starts behind the input registers.
     - ``test=align`` (50 idle cycles, bursts of 1, 2 and 8), ``test=idle``
   * - DR-4
     - With no traffic during reset the gated registers see no clock edge, so banks, accumulators and taps stay
       unknown and a later range switch puts X on the outputs.
     - high
     - Every gate enable is forced on during its domain's reset, apart from the handshake's held registers (R2-4).
     - four-state reset simulation, ``test=reset``
   * - DR-5
     - A ring reset released in the middle of back-to-back frames makes the node take a data byte for a header and
       execute a write nobody sent.
     - high
     - Frames are delimited by idle cycles. A node restarts its byte count on idle, drops a frame cut short, and
       forwards nothing after its reset until it has seen an idle cycle.
     - ``test=ring`` (ring reset at each byte position, looped second node)
   * - DR-6
     - At full load a range switch always meets the update of an older sample, and a ring write can land on the same
       edge, so the new set runs on old values or a confirmed write is lost.
     - high
     - The switch wins. An update due at the switch edge is dropped, and a ring write is held to the next edge
       without a switch and lands where its set then is.
     - ``test=switch`` (writes swept from two cycles before to two after a switch)
   * - DR-7
     - With the learner frozen, a switch loads the taps and the next copy puts the frozen set back. With correction
       off the loop is open and the gains run to their limits. After a freeze, updates pair new signs with old
       history.
     - medium
     - The learner runs only with correction, learning and dither on. Learning off stops learning only. An update
       needs the run state on over its whole window.
     - ``test=freeze`` (freeze while the range toggles, correction off with learning on), ``test=frozen``
   * - DR-8
     - One byte per frame lets the kernel see a torn 24-bit coefficient between frames.
     - medium
     - The two lower bytes are staged on the ring side, and the top byte commits all 24 bits at one sample edge.
     - ``test=freeze`` (three changing bytes, learner running and frozen)
   * - DR-9
     - The write status cannot report completion, back-to-back writes are busy on SG13G2, and a reset during a
       transfer can tear a value.
     - medium
     - Status values OK, BUSY, IN_RESET and ERROR, with completion and dropped transfers in ``STATUS``. The held
       handshake registers have no reset. The write spacing is given per kit.
     - ``test=ring``, ``test=reset`` (each reset in each cycle of a read and a write)
   * - DR-10
     - A floor shift in the increment biases the loop whenever the error sign has a nonzero mean.
     - medium
     - The increment rounds to nearest with ties away from zero.
     - model check 3, ``test=vectors``
   * - DR-11
     - With a delay of two samples a code spends longer in the block than the plan counted.
     - medium
     - Latency is counted from the later code of a pair (8 cycles); the earlier code spends at most 9.
     - ``FIGURE latency_cycles`` of every run that carries samples, ``test=align``
   * - DR-12
     - One ``TAPS`` value cannot meet both kits' planned cell counts.
     - high
     - Cells are counted after trial synthesis and placement on both kits, and ``TAPS`` is set by the smaller summed
       relative error. The other count is corrected as the planned size.
     - trial synthesis and placement, recorded in runs/
   * - DR-13
     - Frozen power reaches 77 to 82% of full load when freezing stops only the history and accumulators.
     - high
     - Freezing stops the sign, broadcast, increments, updates and history. Power is measured at three load points
       on the placed netlist.
     - power at full, frozen and idle load on the placed netlist
   * - DR-14
     - An outline sized from synthesis area lands at 72 to 86% once scan, ties, the tree and repair are in.
     - medium
     - The outline is sized from a trial layout.
     - trial placement utilization, the floorplan check in CI
   * - DR-15
     - Density screens cannot relieve the crowded middle bands.
     - medium
     - Band heights follow cell area. Congestion is judged at the first global route.
     - first global route overflow
   * - DR-16
     - Free-running port registers are clocked about 100 ps before gated registers, against a 30 ps window.
     - medium
     - The tree balances port registers against gated registers, and a script of the project measures skew.
     - clock skew after the tree and at sign-off
   * - DR-17
     - The kernel sum does not close on RVT at the ASAP7 slow corner.
     - low
     - LVT is the main threshold, with SLVT on at most 25% of cells. At ``TAPS`` 2 the kernel sum no longer sets
       the period, and synthesis and repair choose thresholds by slack: 79.0% RVT, 16.4% LVT and 4.7% SLVT.
     - run ``stack3-asap7``: +24 ps of setup at the slow corner with those counts
   * - DR-18
     - Straps parallel to the rails feed only the rails under them.
     - low
     - The rails are fed through M9 (ASAP7) and TopMetal1 (SG13G2) via stacks.
     - sign-off IR drop
   * - R2-1
     - One dither latency cannot serve two halves whose codes arrive in different cycles, and the residue drives both
       gains to their limit.
     - high
     - Each half has its own dither latency, and the store is read per half before the alignment delay.
     - model check 6, ``test=converter`` (unequal latencies with a delay of two), ``test=vectors`` (case ``ranges``)
   * - R2-2
     - An offset between the halves of a phase fixes the error sign, so the gains stop learning.
     - high
     - A centre per phase and range set tracks the median of the error, and the sign is taken against it.
     - model check 4, ``test=converter``, ``test=vectors`` (case ``clip_offset``)
   * - R2-3
     - Clipped codes near full scale raise both gains together.
     - medium
     - A pair with a code at either rail, a valid tap neighbour at a rail, or a saturated half, makes no update.
     - model checks 5 and 9, ``test=converter``, ``test=vectors`` (case ``clip_offset``)
   * - R2-4
     - Forcing the ring gates on during a ring reset reloads the held request registers, so the sample side can
       write wrong data to a wrong address.
     - high
     - The gates of the request address and data registers and of the fetch capture register are not forced on, and
       load only while the handshake is idle.
     - ``test=reset`` (a write in flight across a ring reset, a fetch across a sample reset)
   * - R2-5
     - A freeze at the edge of an update leaves the kernel on an old coefficient, because learning off stopped the
       tap copy.
     - medium
     - Every write of the working set is copied to the taps one cycle later, whatever the run state.
     - ``test=freeze`` (freeze after an update across a 12-bit boundary)
   * - R3-1
     - A range excursion of 1 to 6 cycles to another set makes the sign of the pairs just before it be taken against
       the other set's centre at ``u + 6``, while every update condition still holds at ``u + 9``. With centres of 0
       and 5,120 and an error of 8, the sign is -1 instead of +1, so up to three updates per phase step the wrong way.
     - low
     - An update also needs ``T(n)`` equal to ``ACT`` at ``u + 6``, where the sign takes its centre. The model
       gives such a pair no sign, and the RTL no sign valid bit.
     - ``test=switch`` (excursions of 1 to 6 cycles between sets with different centres, seen to fail on the
       learner without the condition), ``test=vectors`` (case ``ranges``, whose vectors changed with the fix)
   * - R3-2
     - ``TAPS`` 2 was checked for entry numbering, the operand timing of the +1 neighbour, the history depth at a
       delay of two and the latency; no fault. The planned ASAP7 size was left at 45,000, which no ``TAPS`` reaches.
     - low
     - The specification gives the trial counts and corrects the ASAP7 planned size to about 23,500 placed cells.
     - TAPS trial run record
   * - R3-3
     - The neighbour clip rule was checked for invalid neighbours, one-sided validity, tags, burst ends and delays of
       two; no fault.
     - none
     - None needed.
     - model check 9, ``test=vectors`` (case ``clip_offset``)
   * - R3-4
     - The move of the sample-side registers into the bank band was checked against the handshake's data budget,
       the ring clock's reach, the scan domains and the reset gating; no fault. The specification gave the
       multiplexer width of ``TAPS`` 3.
     - low
     - The specification gives both widths.
     - run record "Congestion at the west strip", sign-off routing
   * - R4-1
     - With the RTL patch applied and the bench unchanged, ``test=ring`` fails: a write to ``STATE`` is now a
       sample-domain write answered ``OK``, where the bench expects ``ERROR``. No bench run read ``SAT``, so every
       mutant of the new logic would survive.
     - high
     - The ECO carries a bench patch: the bench's model takes writes to ``STATE`` and tracks ``SAT``, and a new run
       drives each kind of entry to each rail and meets the flag with each request of the collisions table.
     - ``test=sat``, ``test=ring`` (on the patched RTL), sign-off mutants of the ECO configurations
   * - R4-2
     - A centre steps by 16 towards ``64 e``, whose magnitude never passes 8,388,544, so learning alone cannot take a centre
       past a limit, and a test that waits for a centre to clamp never sees it.
     - low
     - The specification states it. A centre clamps only when a ring write moves it between its sign and its update,
       and the interface document says that a second request then cannot meet the clamp.
     - ``test=sat`` (centre cases with a write between sign and update), model check 10
   * - R4-3
     - "No ring write to the same entry" could be read as the same entry number in any set. A write to set 2's gain
       p0a at the edge where the active set's gain p0a clamps would then drop the update and leave ``SAT`` clear.
     - low
     - The specification says the same entry of ``W``. A write to a stored set drops no update.
     - model check 10 (write to a stored set at the clamp edge), ``test=sat``
   * - R4-4
     - The specification cited the ECO's run record before it existed.
     - low
     - The record was written with the ECO's runs.
     - run record "Saturation flag ECO"
   * - R4-5
     - The flag changes the RTL after freeze, which needs a row in this table.
     - low
     - These rows.
     - this table

   * - R5-1
     - Release 2.0's utilization goal uses ``cell_area_um2``, which leaves out the ASAP7 taps (0.4 points): release
       1.3's layout, at 62.34% by the floorplan check, reads 61.94% by it and would pass.
     - medium
     - A second goal bounds sign-off's own ``utilisation_pct``, which counts the taps, and the power and setup goals
       take release 1.3's exact figures.
     - sign-off goals of runs ``r20-asap7`` and ``r20-sg13g2``
   * - R5-2
     - With the ASAP7 hold margin cut from 10 to 5 ps, 25 hold endpoints were under 10 ps at the fast corner, 16 of
       them on scan paths inside the block, which the chip's timing of four copies reads a few ps worse and cannot
       repair.
     - medium
     - The margin went back to 10 ps (61.1 to 61.6% utilization).
     - run ``r20-asap7`` (hold +10.2 ps), run record "Area and power recovery"
   * - R5-3
     - Repair takes a third of the ASAP7 ``scan_en`` tree out and sizes leaves up, so some leaves drive up to 46 loads,
       and a cut at a multiple of the fanout can leave a buffer with one load.
     - low
     - None: ``scan_en`` is constant in both modes and sign-off's slew check passes. The record states it.
     - sign-off electrical, run record "Area and power recovery"
   * - R5-4
     - SG13G2 ties now serve asynchronous reset pins up to 80 um away, over routed nets of up to 191 um, and no noise
       analysis is run.
     - low
     - Listed as unchecked in the README and the record.
     - none
   * - R5-5
     - A region named in the padding settings that does not exist was skipped silently, leaving the bank band
       unpadded.
     - low
     - The padding stops with an error.
     - the flow's floorplan stage
   * - R5-6
     - The records quoted figures of an earlier layout (hold buffers, ties of release 1.2, leaf counts, a port skew of
       the wrong clock) and credited synthesis with a change that a dropped trial shared.
     - low
     - Corrected against the reports of the final layouts.
     - run records "Area and power budget of release 1.3" and "Area and power recovery"
   * - R6-1
     - ASAP7 global routing left 3, 5 and 5 edges over the adjusted capacity on three placements, each beside an M9
       strap pair, where the stacks' M6 pads, filled out to 54 nm, closed the M6 tracks on both sides.
     - medium
     - The stacks' M6 pads are one track tall without fill, and in the bank band each rail keeps a stack under every
       other pair and the outer pairs. The edges left (1, 0, 0 and 3, 0, 2 on the grade) lie where the bank slots'
       and the fetch select's wires meet, in GCells without stacks. Open in the pending list.
     - run record "ASAP7 grid stacks and the bank band's horizontal tracks", sign-off ir and drc of runs ``r21-*``
   * - R6-2
     - SG13G2 ties served reset pins over routed nets of up to 191 um (R5-4), and a coupled dip on such a net resets a
       register.
     - medium
     - Tie wire is bounded to 15 um a pin (specification, Ties on reset pins), ties are split again after the tree,
       and ``make check-ties`` measures every tie net on the final layout.
     - ``make check-ties``, run record "Tie wire on SG13G2 reset pins"
   * - R6-3
     - The flow's final setup read up to 0.17 ns above sign-off's on SG13G2, untraced, and the margins were set from
       single figures.
     - medium
     - The gap is extraction (via resistance on SG13G2, lower capacitance at sign-off on ASAP7), measured endpoint by
       endpoint; the routed setup margins follow from it.
     - run record "Flow timing against sign-off, endpoint by endpoint"
   * - R6-4
     - At 800 ps the locked ``vectors`` run stops the cases ``ranges`` and ``frozen``, whose configurations land by
       edges 14,462 and 14,067, after ``START - 16``.
     - medium
     - None here: the case files and the bench are locked. Open in the grade's pending list; the run passes at
       0.83 ns.
     - sign-off bench of ``r21-asap7_fast``
   * - R6-5
     - The grade's sign-off had no row in ``runs/signoff.csv``, so its record check failed and ``make signoff`` would
       exit 1 where the Makefile says the grade ends open.
     - high
     - A whole run of the grade with ``--record``.
     - run ``r21-asap7_fast``
   * - R6-6
     - The ASAP7 hold margin was cut to 8 ps on an allowance for the chip's flat timing that is not measured on this
       block, undoing R5-2.
     - medium
     - Hold keeps 10 ps.
     - sign-off hold of ``r21-asap7`` and ``r21-asap7_fast``
   * - R6-7
     - The integration notes held the block to the flow's drop estimate, which gives the grade 1.8% and would leave the
       chip 0.2% of the 2% limit.
     - medium
     - The flow's estimate runs at the timer's default activity, 2.7 times the workload's power, and scaled to the
       workload's power it gives sign-off's figure. The notes now give sign-off's drop as the block's share.
     - integration notes, Static IR drop
   * - R6-8
     - The grade's limits are outside the lock, and nothing said so.
     - medium
     - The limits file, the README and an own pending row say so.
     - ``signoff/pending``
   * - R6-9
     - The documents did not name the grade, gave the 889 ps port budgets only, and kept release 2.0's figures and the
       old tie open point.
     - medium
     - The specification, integration notes and README give the grade, its budgets and the layouts' figures.
     - the documents
   * - R6-10
     - ``make eco`` on a grade did nothing and exited 0, and an ECO named ``fast`` would build into the grade's
       folder.
     - low
     - Both stop with an error.
     - ``make -n KIT=asap7 GRADE=fast ECO=sat eco``
   * - R6-11
     - ``scan_en`` is constant in both modes, and the timer gives a constant net no slew, so neither repair nor the
       flow's final report saw its tree: on the grade an ``INVx1`` drove 37 um of the tree at 0.43 ns, over the
       kit's 0.32 ns, which only sign-off's electrical check found. Kept as built, the tree's top buffer drove 18
       buffers at 0.38 ns.
     - high
     - Repair of slew and capacitance, at placement, on global routes and after routing, and the final electrical
       report run with ``scan_en`` free in the main mode.
     - sign-off electrical of runs ``r21-*``, the flow's ``final.electrical.txt``
   * - R7-1
     - The test cases started their samples at active edge 14,000, a figure chosen for 889 ps. Their configurations
       take a fixed time on the ring clock, so at 800 ps those of ``ranges`` and ``frozen`` landed after
       ``START - 16`` (R6-4).
     - medium
     - The cases start at 18,000, derived from the landing edges that the bench prints at each level's period with
       10% of each configuration's time to spare; this serves periods down to 0.71 ns.
     - ``test=vectors`` on the three levels, ``tests/cases/README.rst`` (Start edge)
   * - R7-2
     - The grade's sign-off hold was +9.0 ps, under the 10 ps of R5-2, because routed repair kept exactly 10 ps
       and sign-off reads up to 1.8 ps below the flow.
     - medium
     - Routed repair on both ASAP7 levels keeps 12 ps, the margin plus the measured gap.
     - run record "Hold of the ASAP7 levels at sign-off", sign-off hold of runs ``r22-asap7`` and
       ``r22-asap7_fast``
   * - R7-3
     - A coefficient write cut by a ring reset before the sample side acted was settled in the model by a later
       fetch, which lost the learner's updates in between, so no run could cut a write to the active set with the
       learner running. No run cut a ``STATE`` write at all.
     - medium
     - The model keeps both allowed outcomes until the ports tell them apart, and the ``reset`` run cuts gain,
       centre and ``STATE`` writes at six placements each.
     - ``test=reset`` on the three levels; copies of the model that land or drop every cut write fail it
   * - R7-4
     - Seven mutants of the draws with seeds 3 to 6 survived, each for want of one case in the bench.
     - medium
     - A twelfth run, ``access``, with a case for each.
     - ``test=access``; each mutant's copy fails it at 0.889 and 5.46 ns; draws with seeds 1 to 6 (runs
       ``seed22-*``)
   * - R7-5
     - Two terms of the saturation flag (a ring write on a clamping centre's update edge, a fetch on the edge after
       a centre clamp) are seen by no run.
     - low
     - None: no input reaches them, because a second access acts more than 20 edges after the write that lets a
       centre clamp, with or without a ring reset, at every level's period.
     - ``tb/README.rst``, ``sat`` run
   * - R7-6
     - The grade's limits were the project's own copy (R6-8).
     - medium
     - The lock now holds them, and the pending row is gone.
     - sign-off lock check of run ``r22-asap7_fast``
   * - R8-1
     - The reach counted only the group's buffer, but most legs of a change are driven by x1 cells. With an
       ``INVx1`` on both legs a detour fits 5% of the period only up to 17.0 um on ASAP7 (14.9 um on the grade,
       137.4 um on SG13G2), where the plan gave 60.2, 56.2 and 574.2 um.
     - high
     - Partly. The plan gives both reaches and says that a leg beyond the x1 reach takes the group's buffer, or the
       buffer of a second group. The buffer's reach stays the checked bound, because bringing every register within
       the x1 reach would take two to three times the groups, for which the 62% leaves no room on the grade and
       SG13G2.
     - ``make check-spares``, ``scripts/spare_reach.tcl`` with ``DRIVER=inverter``
   * - R8-2
     - The control bit that sizes the group sits beside ``CTRL`` in the middle of the bank band, 588 um from the
       ring group on SG13G2, and the nearest free-running leaf to the ring group is of ``ring_clk``, so a bit
       clocked there would cross into the sample domain unsynchronized.
     - high
     - A group ``sample_regs`` stands at the top of the bank band above ``CTRL``, and the plan makes the bit a
       sample-domain register on ``CTRL``'s clock.
     - ``make check-spares`` (eleven groups), run record "Spare cells in the base layers"
   * - R8-3
     - A used spare flop must join a chain, and on SG13G2 553 of the 622 nets that feed scan enables already carry
       the fanout limit of eight, the nearest free one 13 to 51 um away.
     - medium
     - The plan says how the flop joins a chain and takes its scan enable, on SG13G2 through the group's buffer as
       a new leaf. Tying the spare enables to the ``scan_en`` tree in the base layers was built and taken out
       again, because it gave the grade's tree 77 more buffers (6.5 um2) with no room at 62%.
     - the next change's scan check and sign-off
   * - R8-4
     - A spare flop clocked from the nearest free-running ``clk`` leaf on SG13G2 stands 158 to 288 um from it, at
       105 to 159 ps of slew at the typical corner against the limit of 150 ps, and moves that leaf's registers by
       up to 95 ps at the slow corner.
     - medium
     - The flop takes the clock of the registers whose function it extends, on a leaf with a free load.
     - the next change's sign-off (clocks check)
   * - R8-5
     - No change in metal has been made with the spares, and the project's ECO scripts take out the fill and add
       cells, which the frozen comparison of the base layers would fail.
     - medium
     - None in this release: the change in metal and its frozen comparison are the next work, and
       ``make check-spares`` will then take the list of used spares.
     - open
   * - R8-6
     - The utilization left for the spares is thinner than the spread between placements: the grade and SG13G2
       read 61.93% and 61.94% with the first groups, and cell area moved by up to 0.5% of the core between runs
       with the same groups.
     - medium
     - ASAP7 hold repair takes the kit's hold buffer, which gave the grade's hold buffers a fifth less area, and
       the SG13G2 group carries the three inverters that its change needs. The measured figures are in the
       specification.
     - sign-off goals ``utilisation_pct`` and ``utilization_of_core_pct``
   * - R8-7
     - A new bit that gates a clock gate's enable and resets to 0 closes the gate during reset, so the registers
       behind it miss their synchronous reset.
     - medium
     - The plan puts such a gate ahead of the term that forces the gate on during reset, or resets the bit to 1.
     - specification, Spare cells
   * - R8-8
     - A net rerouted in metal on SG13G2 can break the antenna rule (about 240 um of Metal2 on an ``sg13g2_inv_1``
       input), and a change in metal cannot place a diode.
     - medium
     - Every SG13G2 group holds an ``sg13g2_antennanp``, tied low until it is used.
     - ``make check-spares``
   * - R8-9
     - The plan called LVT the main threshold on ASAP7 (the layouts are mostly RVT), said that spare pins share the
       design's ties (most share ties of their own), and its check reads neither the repair hold on the spares nor
       the reach script.
     - low
     - The text is corrected. The hold against repair is in the database and not in the DEF, so the check does
       not read it. The reach figures are those of the script, whose command the specification gives.
     - specification, Spare cells
   * - R9-1
     - On SG13G2 the sample_regs group stands 240 um from the RUN request gate and 290 um from SAT's last gate, and
       the review estimated the detour through it at -0.72 ns of setup at ``RUN`` and -0.88 ns at its edge counter.
     - high
     - The RUN gate comes from the learner_p1a group, which takes SAT ahead of its buffer, and the buffers of
       learner_p0a and learner_p1b drive two long legs of SAT's tree. SAT into ``RUN`` then meets setup; the fetch
       register of bit 3 still misses by 0.014 ns (R9-2).
     - sign-off slack of run ``r24-sg13g2_sat_hold``; run record "Saturation hold ECO"
   * - R9-2
     - On SG13G2 the read-back through the sample_regs group added 243 and 677 um to the fetch of bit 3, -0.48 ns on
       the review's estimate.
     - high
     - The read-back is made beside the fetch register by the ring group's multiplexer on a select formed in the
       sample_regs group. It misses setup by 0.014 ns after six change lists, and the miss stays open.
     - ``signoff/pending``; run record "Saturation hold ECO"
   * - R9-3
     - The learner does not freeze at the clamp's edge: the updates due one edge later still land, so a clamped
       coefficient can step back off its limit before it is read.
     - medium
     - Kept, because the function asked for loads ``RUN`` from ``SAT`` of the edge before. The specification
       (Saturation hold) states it, and a case checks it.
     - ``test=sat`` of the ECO bench, case 44
   * - R9-4
     - The ECO's sign-off configurations had no frozen table when they were read.
     - medium
     - Each holds ports, pins, order, outline, placement, base layers and the clock tree against the release 2.3
       layout, with only the used spare flop excepted, and bounds the changed cells to 0 and the rerouted nets to the
       change list's.
     - sign-off ``frozen`` and ``goals`` of runs ``r24-*_sat_hold``
   * - R9-5
     - A ``SAT`` left from a clamp before ``SAT_HOLD`` was set stops the learner as soon as the bit is set, and a
       clamp between a clearing write and the arming write is missed.
     - low
     - The integration notes give the order: set the bit, then clear ``SAT``.
     - integration notes, Resets and bring-up
   * - R9-6
     - On both ASAP7 levels the read-back through the group adds 24 um each way to the fetch of bit 3, beyond the
       x1 reach; the first layout read 15.3 ps of setup there, under the level's goal.
     - low
     - The new term enters the MU term of the bit's last gate (AO32 or AO21), so the coefficient words keep their
       gates and wires into the fetch register.
     - sign-off slack of runs ``r24-asap7_sat_hold`` and ``r24-asap7_fast_sat_hold``
   * - R9-7
     - The new sink on CTRL's gated clock lowers hold into CTRL's own bits; on the grade the scan path into
       ``CTRL[0]`` read 8.8 ps at the fast corner.
     - low
     - Two of the group's inverters lengthen that path (30.4 ps at the fast corner in the flow).
     - sign-off hold of run ``r24-asap7_fast_sat_hold``
   * - R9-8
     - The router moved wires of nets outside the change list to route the changed ones: three on ASAP7 and two
       on the grade.
     - medium
     - The changed nets are routed in a session where every other net is a special net, and only their wiring is
       spliced in.
     - sign-off ``nets_rerouted`` equal to the change list's count on the three levels
   * - R9-9
     - A check run on an ECO's folder rebuilt a whole layout there from the patched RTL, since the base rules
       took its final files as out of date.
     - medium
     - The ECO's checks and hand-off tell make never to remake the ECO's final files.
     - ``make release`` of release 2.4
   * - R9-10
     - On SG13G2 the change used five of the eleven groups, and the front's input registers are 759 um from a
       group that stays complete, against the reach of 574 um.
     - medium
     - None in metal: the groups were needed for timing. The next respin of the base layers restores the plan.
     - ``make check-spares`` on the ECO layout; ``signoff/pending``
   * - R9-11
     - ASAP7's hold buffer ``HB1xp67``, freed for hold repair, is taken by the rest of the flow too: on ASAP7 521
       hold, 96 repair (``rebuffer*``), 70 input port and 4 ``scan_en`` tree buffers; on the grade 540, 91, 70, one
       output port and 5. On the grade ``rebuffer801``, an ``HB1xp67`` with seven loads at 123 ps of slew, sits on
       the fetch select from ``u_ring_node.request_addr[5]`` to ``u_sample_regs.capture[19]``.
     - medium
     - None in metal, since no cell may be resized. At the next respin the cell stays on the dont-use list and
       is freed only around hold repair, and the port buffers, repair and the ``scan_en`` tree take ordinary
       buffers. Done in release 3.0 (R10-1).
     - runs ``r30-asap7`` and ``r30-asap7_fast``
   * - R10-1
     - With ``HB1xp67`` on the dont-use list outside the hold repair of two stages, routed repair mended hold with
       ``BUFx2``: the grade's trial layout took 139 of them and reached 62.14% of the core, over the 62% goal.
     - high
     - The cell is reserved for hold repair in every stage, routed repair included, and no other step takes it.
       ``HB1xp67`` is then only a hold buffer: 561 on ASAP7 and 529 on the grade, against R9-11's 521 hold, 96
       repair, 70 port and 4 ``scan_en`` buffers on ASAP7 and 540, 91, 70, 1 and 5 on the grade.
     - sign-off goals of runs ``r30-asap7`` and ``r30-asap7_fast``; the area budget (61.97% on the grade)
   * - R10-2
     - On ASAP7 the ``sample_regs`` group in the channel above the bank band stands 19 to 25 um from ``CTRL``, its
       clock gate, the RUN request gate and the fetch gate of ``CTRL``'s next bit, beyond the x1 reach of 17.0 um
       (14.9 um on the grade), so each leg of a new bit needs a buffer of the group.
     - medium
     - None. The buffer reach (60.2 and 56.2 um) holds, and release 2.4 closed its ECO on both ASAP7 levels this way
       (R9-6). ``make check-spares`` reports the distances of these points on every level.
     - ``make check-spares`` (control points, reported without a bound on ASAP7)
   * - R10-3
     - On SG13G2 a group at the bank band's centre leaves the RUN request gate 158.5 um and ``CTRL`` bits 0 to 2 up to
       156 um from it, beyond the x1 reach of 137.4 um, and the fit rests on where the placer puts ``CTRL``.
     - medium
     - The group stands at a point of the band given as shares of its width and height, among those cells, and
       ``make check-spares`` fails on SG13G2 when one of them is beyond the x1 reach. It was seen to fail on the
       centre placement, and on release 3.1's first layouts, whose netlist put these cells further west; the point
       then moved with them.
     - ``make check-spares`` on runs ``r30-sg13g2`` and ``r31b-sg13g2``
   * - R10-4
     - The kept lane results of the coefficient read do not keep their names through synthesis, so nothing shows or
       holds the lane-first order in a netlist.
     - low
     - ``make check-read-lanes`` traces the fetch register's input cone of each synthesized netlist and fails where a
       gate takes part of a lane beside another lane. It fails on release 2.3's netlists (449 gates on ASAP7, 412 on
       SG13G2) and passes on release 3.0's. It runs in CI and in ``make signoff``.
     - CI, ``make signoff``
   * - R10-5
     - A ``CTRL`` write that clears ``SAT_HOLD`` at the clamp's own edge keeps the learner running, which the rule for
       a write after the clamp did not say, and a write that sets it at that edge had no row either.
     - low
     - The specification (Saturation hold) applies the rule to a held learner and states both cases, and the
       interface document has a collision row for each.
     - model check 11; the locked bench has no case for them (``tb/README.rst``, open points)
   * - R10-6
     - Kept lane results in true polarity cost ASAP7 an inverter on most slot and accumulator words, whose scan flops
       give only the inverted output: 562 more inverters and 10 um2 more synthesis area.
     - low
     - The kept results carry the complements.
     - synthesis area 3,188.2 um2 against 3,198.2 (release 2.3: 3,182.4)
   * - R10-7
     - With the bank band's top on a rail, the ASAP7 grid thinning took part of five stacks on that rail, left the
       rest cut off, and the final stage's grid check stopped.
     - medium
     - The rails on a thinned region's edges, which also feed the channels, keep their stacks whole.
     - the final stage's grid check; sign-off grid and ir of runs ``r30-asap7`` and ``r30-asap7_fast``
   * - R10-8
     - With the lane-first read the horizontal edges in the bank band were gone, but single vertical edges stayed at the
       top of an accumulator band, where a lane's slot words come down beside the grid's stacks: 1, 1 and 6 on SG13G2's
       seeds 1 to 3.
     - medium
     - On SG13G2 the rails of the bank and accumulator bands keep a stack under every other strap pair only: 0, 0, 1
       and 0 on seeds 1 to 4. The grade keeps one edge on seed 2. The row stays open with these figures.
     - ``make congestion-seeds``; ``signoff/pending``; run record "Release 3.0"
   * - R10-9
     - A clean-clone ``make release`` of release 2.4's documents lost the router of the grade's routing check to the
       out-of-memory killer, with six sign-off runs side by side on 47 GB.
     - medium
     - Each sign-off run waits for one of ``SIGNOFF_SLOTS`` slots, set from the machine's memory and one run's peak
       (9.5 GB on SG13G2, planned as 10 GB with a quarter in hand): three on 47 GB.
     - ``make release`` of release 3.0 and its peak (run record "Release 3.0")
   * - R11-1
     - A coefficient write held by a range switch was dropped by a ring reset alone, although its request had been
       synchronized, and the ring node then loaded the next sample-domain frame's address, data and command, which
       the sample side carried out in the held write's place.
     - high
     - The sample side keeps a taken request in a flop of its own until it acts, and raises the acknowledge for it
       during a ring reset, so that the ring node leaves its reset busy and keeps the request registers until the
       write has landed.
     - ``test=access`` (held-write case and variants), which fails on release 3.0's RTL on every level
   * - R11-2
     - A held write, a ring reset and then a sample reset: the documents promised ``DROPPED`` or completion, and the
       RTL drops the write with neither ``DONE`` nor ``DROPPED`` set, because the ring side no longer has its
       request up.
     - medium
     - The specification (Resets, ``rst_n`` alone and both) and the interface document (Collisions) state that
       outcome. The data outcome does no harm, since the sample reset clears the banks.
     - ``test=access`` (held write with a sample reset)
   * - R11-3
     - The rule names the first ``clk`` edge after ``R`` as an exact boundary, but the request and the ring reset
       pass separate synchronizers, so near that edge either can be taken one edge late and either outcome occurs.
     - low
     - The documents say that an edge of ``ring_rst_n`` within one ``clk`` period of that edge can give either
       outcome. The bench runs without delays, where the edge decides exactly.
     - Reading only
   * - R11-4
     - The held write's request registers stay stable only if the ring node sees the busy acknowledge before its
       first edge out of reset, a condition that the specification did not derive, and the crossing's reason in
       ``signoff/`` no longer described the design.
     - low
     - The specification (Resets) derives it: at 5.46 ns the acknowledge is seen at most 81.8 ns after
       ``ring_rst_n`` falls, and the node's first edge out of a reset of 80 ns comes at least 120 ns after it. The
       crossing's reason now names the hold across a ring reset.
     - ``test=access`` (ring resets of 80 ns at every level's period)
   * - R11-5
     - The integration notes gave ``BUSY`` until the held write lands, the interface document until its
       acknowledge is seen low; and the handshake timing gave the acknowledge's rise only at the acting edge.
     - low
     - Both now give the acknowledge seen low, and the handshake timing gives the earlier rise for a held write.
     - Reading only
   * - R11-6
     - With the new netlist the grade read 62.09% and SG13G2 62.11% of the core, over the goal of 62%, where the
       change itself adds one flop and a few gates.
     - medium
     - ASAP7's ``scan_en`` leaves drive 32 loads, and SG13G2's routed repair extracts with the slow corner's
       capacitance scale and keeps margins set from its measured gap to sign-off (run record "Release 3.1").
     - ``--record`` sign-off runs ``r31-*``
