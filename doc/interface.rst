Midleton-CAL interface
======================

This document gives what is seen at the ports and registers of Midleton-CAL, fully enough to verify the block from
it. The function behind the ports (number formats, alignment, kernels, learner, range sets and resets) is in the
specification, whose cycle numbering is used here: edge ``t`` is a rising edge of ``clk``, and a register's value
"at t" is its value after edge ``t``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Sample clock.
   * - ``rst_n``
     - in
     - 1
     -
     - Sample-domain reset, active low, asserted asynchronously.
   * - ``adc_valid``
     - in
     - 1
     - clk
     - Qualifies all four codes of the cycle.
   * - ``adc_range``
     - in
     - 2
     - clk
     - Front-end input range of the cycle's codes (the range tag).
   * - ``adc_p0a``, ``adc_p0b``, ``adc_p1a``, ``adc_p1b``
     - in
     - 14 each
     - clk
     - Two's complement codes.
   * - ``dither_p0a``, ``dither_p0b``, ``dither_p1a``, ``dither_p1b``
     - out
     - 6 each
     - clk
     - Two's complement dither codes. Half b gets the negated code of half a.
   * - ``out_valid``
     - out
     - 1
     - clk
     - Qualifies both output samples.
   * - ``out_p0``, ``out_p1``
     - out
     - 16 each
     - clk
     - Corrected phase 0 and phase 1 samples, two's complement, LSB 1/4 of a code LSB.
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 50 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Ring-domain reset, active low, asserted asynchronously.
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring_clk
     - Bytes from the previous ring node.
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring_clk
     - Bytes to the next ring node.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate. Held low in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - ring_clk (bit 0), clk (bits 1 to 19)
     - Scan chains. ``scan_out`` is driven low in the RTL and connected when the chains are stitched.

Every output is driven from a register. There is no backpressure.

Register ring
-------------

Each node forwards every byte one ``ring_clk`` cycle after it arrives. A frame is four bytes on consecutive cycles
with ``ring_in_valid`` high, and frames are separated by at least one idle cycle.

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0, header
     - hop count in bits 7 to 4, command in bits 3 to 0 (1 write, 2 read)
   * - 1, address
     - register address
   * - 2, data
     - write data, or the read answer as the frame leaves the executing node
   * - 3, status
     - the executing node's status, sent as 0 by the ring master

Every node forwards the header with the hop count decremented by one (modulo 16). The node that receives a hop count
of zero executes the frame. A read answer replaces the data byte as it passes, also in a frame that an idle cycle then
cuts short, and the status replaces byte 3. A node restarts its byte count on every idle cycle. A frame cut short by
an idle cycle is not executed, and bytes beyond the fourth are neither forwarded nor executed. The side effects of a
frame (a write, a fetch, a request) take place when its status byte arrives, so a frame cut short has none. After its
own reset a node forwards nothing until it has seen an idle cycle on ``ring_in_valid`` at or after its first edge out
of reset. Because the release passes through the node's two-flop reset synchronizer, the ring master sends at least
three idle cycles after ``ring_rst_n`` rises. A frame that starts earlier is dropped, neither forwarded nor executed.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x01 ``OK``
     - ring register access done, sample-domain write accepted, or fetch started
   * - 0x02 ``BUSY``
     - a sample-domain request is still in flight, and the access was not made
   * - 0x03 ``IN_RESET``
     - the sample domain is in reset, and the access was not made. It takes precedence over ``BUSY``.
   * - 0x04 ``ERROR``
     - unmapped address or unknown command

Register map
------------

Registers 0x00 to 0x06 live in the ring domain and are answered at once. Registers from 0x10 live in the sample
domain and are reached through a four-phase request and acknowledge handshake.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x4D
     - block identifier
   * - 0x01
     - ``STATUS``
     - R, W1C (``DROPPED`` only)
     - 0x00
     - bit 0 ``BUSY`` (a request is in flight), bit 1 ``DONE`` (the last request completed; cleared when a request
       starts), bit 2 ``DROPPED`` (a request was dropped by a sample reset; write 1 to clear), bit 3 ``SAMPLE_RESET``
       (the sample domain is in reset, as the ring side sees ``rst_n``, and a ring reset does not clear it)
   * - 0x02
     - ``STAGE_LO``
     - RW
     - 0x00
     - bits 7 to 0 of the next coefficient write
   * - 0x03
     - ``STAGE_MID``
     - RW
     - 0x00
     - bits 15 to 8 of the next coefficient write
   * - 0x04, 0x05, 0x06
     - ``HOLD_LO``, ``HOLD_MID``, ``HOLD_HI``
     - R
     - 0x00
     - the last fetched word, bits 7 to 0, 15 to 8 and 23 to 16
   * - 0x10
     - ``CTRL``
     - RW
     - 0x00
     - bit 0 ``CORR_EN``, bit 1 ``LEARN_EN``, bit 2 ``DITHER_EN``, bit 3 ``SAT_HOLD``, which holds the learner while
       ``SAT`` is set
   * - 0x11
     - ``DELAY``
     - RW
     - 0x00
     - bits 2 to 0, signed delay of half b against half a in samples; values beyond -2 and +2 act as -2 and +2
   * - 0x12
     - ``DLAT``
     - RW
     - 0x00
     - bits 2 to 0 ``L_a - 1``, bits 6 to 4 ``L_b - 1``
   * - 0x13
     - ``MU``
     - RW
     - 0x08
     - bits 3 to 0, the increment shift
   * - 0x14
     - ``STATE``
     - R, W1C
     - 0x00
     - bits 1 to 0 ``ACT``, bit 4 ``RUN``, bit 5 ``SAT`` (a learner update was clamped; write 1 to clear)
   * - 0x80 to 0xFF
     - coefficients
     - RW
     - 0
     - bits 6 and 5 the set, bits 4 to 0 the entry (below)

Unwritten bits of a register read as zero. Every other address, and the unused entries, answer ``ERROR``.
Entry ``5 l + j`` is coefficient ``j`` of lane ``l = 2 h + p`` (``h`` 0 for half a and 1 for half b), where ``j = 0``
is the gain and ``j = 1`` to ``TAPS`` are the taps ``t[j-1]``. Entries 20 and 21 are the centres ``o_0`` and
``o_1``. At ``TAPS = 2`` entries 3, 4, 8, 9, 13, 14, 18, 19 and 22 to 31 are unused.

**Writes.** A write to a ring register takes effect when the status byte arrives. A write to a sample-domain
register starts a request with the address and data; a coefficient write carries the 24-bit word
``{data, STAGE_MID, STAGE_LO}`` and commits all 24 bits in one sample edge, so the kernel never sees a torn
coefficient. Writes to ``ID``, ``HOLD_LO``, ``HOLD_MID`` and ``HOLD_HI`` answer ``ERROR``. A write to ``STATE`` is a
sample-domain write like one to ``CTRL``, and only its bit 5 has an effect. A read of any address other than 0x00 to 0x06 puts 0x00 in the data byte, whatever it answers, and a write or an unknown command passes the data byte on unchanged. A fetch of an 8-bit register leaves ``HOLD_MID`` and ``HOLD_HI`` at zero.

**Reads.** A read of a ring register answers its value. A read of a sample-domain register answers 0x00 with ``OK``
and starts a fetch of the whole word (24 bits for a coefficient, 8 bits for a configuration register), which lands in
``HOLD``. A second frame collects ``HOLD_LO`` (and ``HOLD_MID``, ``HOLD_HI`` for a coefficient) once ``DONE`` is set.

**Handshake timing.** The request register rises at the ``ring_clk`` edge ``R`` at which the status byte arrives. The
sample side passes it through a two-flop synchronizer and acts at the third ``clk`` edge after ``R``: a write lands
there (or later, held by a range switch), and a fetch captures the value that the register holds before that edge. The
acknowledge rises at the same edge, or, for a write that a range switch holds when the sample side sees a ring reset,
at the edge after it sees the reset, and then falls at the edge after the write lands. The ring side takes the
acknowledge through a two-flop synchronizer and, at the third ``ring_clk`` edge after the acknowledge rises, lowers
the request, sets ``DONE`` and, for a fetch, loads ``HOLD``. The acknowledge falls at the third ``clk`` edge after the
request falls, and the request is idle again at the third ``ring_clk`` edge after that. ``BUSY`` is set from ``R``
until then. After a drop, ``BUSY`` clears at the first ``ring_clk`` edge after the drop that finds the synchronized
acknowledge low, one edge after the drop at the earliest. A status byte carries the value that ``STATUS`` holds before
the edge at which it leaves, so one that leaves at the edge where the request becomes idle still shows ``BUSY``, and a
read answer carries the value that its register holds before the edge at which the data byte leaves.

The address and data registers of a request and the sample-side capture register of a fetch have no reset, and load
only while their handshake is idle, so that neither reset can change a value that the other side is about to take.

**Write spacing.** A sample-domain write frame that starts at least 8 ``ring_clk`` cycles (ASAP7) or 12 cycles
(SG13G2) after the start of the previous sample-domain frame is never answered ``BUSY``, with range switches at most
every other cycle.

Collisions
----------

Wherever two requests can meet on one register, accumulator or resource, the outcome is fixed as below.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A ring write and a learner update on one entry of the active set at one edge
     - The ring write lands, and that entry's update is dropped. Other entries update as usual.
   * - A range switch and a learner update at one edge
     - The switch is made, and every update due at that edge is dropped.
   * - A range switch and a ring coefficient write at one edge
     - The switch is made. The write is held to the first following edge without a switch and lands where its set
       is then. The acknowledge rises at the landing edge, so ``BUSY`` lasts longer.
   * - A range switch and a ``CTRL`` write that changes ``RUN``, at one edge or a few edges apart
     - The write lands at its own edge and is not held. ``RUN`` follows one edge later, so after a write at edge
       ``L`` that clears it no update is due after ``L + 1``, and after one that sets it none is due before
       ``L + 12``. The switch drops the updates due at its edge as usual.
   * - A ring write to the active set
     - It writes the working set, and the kernel uses the new top 12 bits from the next edge on.
   * - A ring write to a stored set
     - It writes that set's bank slot. The kernel sees it only after a switch to that set.
   * - A fetch and an update or switch at the acting edge
     - The fetch captures the value as it stood before that edge, from the place its set had then.
   * - A sample-domain access while ``rst_n`` is asserted
     - It answers ``IN_RESET`` and starts nothing, from when the ring side sees the reset until it sees the
       release, at most 4 ``ring_clk`` cycles after each edge of ``rst_n``. Within those 4 cycles an access may
       answer either way.
   * - A sample reset while a request is in flight
     - A request that the sample side has not acknowledged is dropped and ``DROPPED`` is set. One that it has
       acknowledged, but whose ``DONE`` is not yet set, either completes or is dropped, depending on whether the
       ring side sees the acknowledge or the reset first. One that has completed (``DONE`` set) only returns to idle
       and never sets ``DROPPED``. A write that a range switch holds after a ring reset is dropped, and neither
       ``DONE`` nor ``DROPPED`` is set, because the ring side no longer has its request up.
   * - A ring reset while a write is in flight
     - A write completes intact when ``ring_rst_n`` falls after the first ``clk`` edge after ``R``, also while a
       range switch holds it, and is dropped when ``ring_rst_n`` falls before that edge. The request and the reset
       pass separate synchronizers, so an edge of ``ring_rst_n`` within one ``clk`` period of that edge can give
       either outcome. A write that is still held when the ring reset ends keeps the ring side busy: sample-domain
       frames answer ``BUSY`` until the write has landed and its acknowledge has been seen low, and ``DONE`` stays
       clear. The request registers are neither reset nor reloaded meanwhile, so the write is never corrupted.
   * - A drop and a write of 1 to ``DROPPED`` at one edge
     - ``DROPPED`` is 1 after that edge, so that no drop goes unreported.
   * - A frame that starts within three ``ring_clk`` cycles after ``ring_rst_n`` rises
     - It is neither forwarded nor executed. The node waits for an idle cycle.
   * - A sample-domain frame while the previous request is in flight
     - It answers ``BUSY`` and is not made. Frames spaced as the register map's write spacing says are never busy.
   * - A clamped learner update and a write of 1 to ``SAT`` landing at one edge
     - ``SAT`` is 1 after that edge. The set wins, so that no clamp goes unreported. A clamped update one edge before
       the write is cleared by it, and one an edge after sets ``SAT`` again.
   * - A write of 1 to ``SAT`` and a range switch at one edge
     - The write lands at its own edge and is not held, and ``SAT`` is 0 after it. The switch drops every update
       due at that edge, so none of them sets ``SAT``.
   * - A ring write to an entry of the active set and a clamped update of that entry at one edge
     - The ring write lands and the entry's update is dropped, so that entry does not set ``SAT``. A clamped update
       of another entry at the same edge still sets it.
   * - A write of 1 to ``SAT`` and a ring write of a coefficient
     - Cannot land at one edge, because one sample-domain request is in flight at a time.
   * - A fetch of ``STATE`` and a clamped update at the acting edge
     - The fetch captures ``SAT`` as it stood before that edge, and a later fetch shows the set flag.
       A centre's update clamps only after a ring write has moved the centre between its sign and its update
       (specification, Saturation flag). No second request can act within those edges, so neither this nor the row
       above can occur for a centre.
   * - A clamped learner update and a write of 1 to ``SAT`` landing at one edge, with ``SAT_HOLD`` set
     - ``SAT`` is 1 after that edge, as without ``SAT_HOLD``, so ``RUN`` is 0 from the next edge and the learner is
       held. A clearing write one edge after the clamp, where the updates already on their way still land, clears
       ``SAT`` unless one of them clamps, and ``RUN`` is 1 again from the edge after it.
   * - A ``CTRL`` write that sets ``SAT_HOLD`` while ``SAT`` is 1
     - ``RUN`` is 0 from the edge after the write lands, as after a write that clears ``LEARN_EN``. The updates due
       at that edge land and none after them. ``SAT`` is left as it is.
   * - A clamped learner update with ``SAT_HOLD`` set and a ``CTRL`` write that clears ``SAT_HOLD`` and keeps the
       three enables, landing at one edge
     - ``SAT`` is 1 after that edge, but the write comes before the hold. ``RUN`` stays 1 and its count does not
       restart, so the updates of the next edges land as with ``SAT_HOLD`` clear.
   * - A clamped learner update and a ``CTRL`` write that sets ``SAT_HOLD`` landing at one edge, with ``SAT`` 0
       before
     - ``SAT`` and ``SAT_HOLD`` are 1 after that edge, so the learner is held as if the bit had been set earlier.
       ``RUN`` is 0 from the next edge. The updates due at that edge land and none after them.
   * - A range switch at the edge at which ``RUN`` falls after a clamp with ``SAT_HOLD`` set
     - The switch is made and drops the updates due at that edge, which would otherwise land. The set that clamped
       goes to its bank slot as the clamp's edge left it, and ``ACT`` names the new set. The learner stays held.
   * - A sample reset with ``SAT_HOLD`` set
     - ``SAT_HOLD`` returns to 0 and ``SAT`` clears, with the rest of the sample domain.
   * - A ring reset with ``SAT_HOLD`` set
     - ``SAT_HOLD`` is kept, as are the other bits of ``CTRL``, and so is ``SAT``. A held learner stays held.
   * - Two valid pairs of one aligned cycle with different tags
     - Cannot occur. Both valid pairs of a cycle carry the range of that cycle.
