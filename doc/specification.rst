Midleton-CAL specification
==========================

Midleton-CAL is the background mismatch calibrator of a split, two-phase time-interleaved 14-bit ADC. Each phase of
the converter is built from two half converters that sample the same input with opposite dither. The block aligns
the four code streams, corrects each half with a gain term and a short FIR, averages the two halves of each phase into
a 16-bit sample, and learns the corrections in the background by sign-LMS on the difference of the corrected halves.
Configuration and coefficients are reached over an 8-bit daisy-chained register ring on its own clock.

One RTL is hardened as a flat block without macros, at three levels. The third is a speed grade of the ASAP7
block for a faster grade of the oscilloscope SoC (2.5 GS/s a channel), at the same outline and pins, so that the
two ASAP7 levels are interchangeable in the SoC:

.. list-table::
   :header-rows: 1

   * - Level
     - Kit
     - Sample clock
     - Planned size
   * - ``midleton_cal_asap7``
     - ASAP7
     - 1.125 GHz (889 ps)
     - about 23,500 placed cells (45,000 before the ``TAPS`` trial)
   * - ``midleton_cal_sg13g2``
     - IHP SG13G2
     - 183 MHz (5.46 ns)
     - about 30,000 placed cells
   * - ``midleton_cal_asap7_fast``
     - ASAP7
     - 1.25 GHz (800 ps)
     - as ``midleton_cal_asap7``

The four half converters are ``p0a``, ``p0b``, ``p1a`` and ``p1b``. Half a is ``p0a`` and ``p1a``, half b is
``p0b`` and ``p1b``. A half's stream is its codes in time order (p0, p1, p0, ...), two samples per cycle.
The size parameter ``TAPS`` (package ``cal_pkg``) sets the bandwidth taps per kernel lane. It is 2, the value of 1 to 4 whose placed cell counts on the two kits lie nearest the planned sizes in summed relative error (run record "TAPS trial"). The block therefore has twelve multipliers: two halves, two lanes each, a gain term and two taps a lane. Placed cells at ``TAPS`` 1 to 4 were 18,047, 23,401, 29,821 and 34,774 on ASAP7 and 23,336, 32,886, 41,024 and 49,161 on SG13G2. One value cannot meet both planned sizes, so the planned size of the ASAP7 level is corrected to about 23,500 placed cells, and SG13G2 keeps about 30,000 (about 34,000 routed on the frozen outline).

The grade keeps every limit of the released ASAP7 level but the sample clock. Its setup uncertainty is 3% of the
period (24 ps), its port budgets are the same shares of the period (320 ps for the ADC and dither ports, 400 ps for
the sample outputs), and its crossings and reset pins are bounded to one period. Its latency is the released
level's 8 cycles. Its workload power may be at most 15.5 mW, which is release 2.0's energy per sample on ASAP7
(13.34 mW at 2.25 GS/s, 5.93 pJ) at 2.5 GS/s and about 5% more.

The RTL is frozen at ``TAPS`` 2, together with the outline given under Floorplan. A later change to the RTL needs a
reason from a sign-off report, a design review entry or a failing test, and is recorded in the design review table.

Ports and registers
-------------------

The ports, the register ring, the register map and the outcome of every access that meets another are given in the
interface document (sections Ports, Register ring, Register map and Collisions). This document gives the function
behind them.

Number formats and rounding
---------------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Unit
   * - Code ``c``
     - 14-bit two's complement, -8192 to 8191
     - code LSB
   * - Dither ``d``
     - 6-bit two's complement, -31 to +31
     - code LSB
   * - Dither-removed code ``x = c - d``
     - 15-bit two's complement
     - code LSB
   * - Coefficient (gain ``g`` or tap ``t``)
     - 12-bit two's complement
     - 2^-15
   * - Working accumulator and bank word
     - 24-bit two's complement; a coefficient is bits 23 to 12
     - 2^-27
   * - Kernel output ``y``
     - 17-bit two's complement, saturated
     - 1/8 code LSB
   * - Output sample
     - 16-bit two's complement, saturated
     - 1/4 code LSB
   * - Error ``e = ya - yb``
     - 18-bit two's complement
     - 1/8 code LSB
   * - Error centre ``o``
     - 24-bit two's complement
     - 1/512 code LSB

``rnd(v, k)`` rounds ``v / 2^k`` to the nearest integer with ties away from zero:
``rnd(v, k) = sign(v) * floor((|v| + 2^(k-1)) / 2^k)`` for ``k > 0``, and ``rnd(v, 0) = v``.
``satN(v)`` clamps ``v`` to the range of an N-bit two's complement number.
``sign(v)`` is +1, 0 or -1.

Cycle numbering
---------------

Edge ``t`` is a rising edge of ``clk``. A register's value "at t" is its value after edge ``t``, held until edge
``t+1``. The input registers capture the ports at every edge. The aligned cycle ``u`` is the cycle whose codes the
input registers capture at edge ``u``; it carries the aligned samples ``n = 2u`` (lane 0) and ``n = 2u + 1``
(lane 1). Configuration fields are named as in the interface document's register map and read "at t" like any register.

Dither
------

Each phase ``p`` has a 23-bit Fibonacci LFSR with the polynomial x^23 + x^18 + 1. One step shifts the state left by
one bit and inserts ``s[22] xor s[17]`` as bit 0. The LFSR takes six steps at every edge and never stops, dither
enabled or not. Its reset state is 23'h000001 for phase 0 and 23'h2AAAAA for phase 1. The dither code of a state is
its bits 5 to 0 read as a signed number, with -32 replaced by 0.

The dither output register of phase ``p`` loads at edge ``t`` the dither code of the LFSR state at ``t`` when
``DITHER_EN`` is 1 at ``t-1``, and zero otherwise. Its value at ``t`` is ``D_p(t)``. ``dither_p*a`` drives
``D_p`` and ``dither_p*b`` drives ``-D_p``. In reset all dither ports drive zero.

The dither latency ``L_h`` of half ``h`` is the number of cycles from the edge that changes the dither port to the edge
that registers the code converted with it, 1 to 8. A code of half ``h`` and phase ``p`` captured at edge ``t`` carries
``d = D_p(t - L_h)`` for half a and ``d = -D_p(t - L_h)`` for half b, with ``L_h`` taken from ``DLAT`` at ``t``.
Each half has its own latency, because its codes may reach the block in a different cycle.

Alignment
---------

``DELAY`` is a signed delay ``k`` of half b against half a, in samples of the stream, with an effect clamped to -2 to
+2. Half a is delayed by ``ka = max(-k, 0)`` samples and half b by ``kb = max(k, 0)``. Stream sample ``m`` of half
``h`` is its phase ``m mod 2`` code captured at edge ``floor(m / 2)``, with that cycle's ``adc_valid`` as its valid
bit ``v`` and ``adc_range`` as its tag. The aligned sample ``n`` of half ``h`` is stream sample ``n - k_h``, with its
code ``c_h(n)``, dither ``d_h(n)``, valid bit ``v_h(n)`` and tag. ``k`` is taken from ``DELAY`` at edge ``u`` for
the aligned cycle ``u``. A code therefore waits at most one extra cycle, and the later code of every pair is captured
at edge ``u``.

Pair ``n`` is valid (``P(n)``) when ``v_a(n)`` and ``v_b(n)`` are set and both tags are equal; its tag ``T(n)`` is
that tag. Both valid pairs of one aligned cycle always carry the range of cycle ``u``.

``out_valid`` is set for the aligned cycle ``u`` only when ``P(2u)`` and ``P(2u+1)`` are both set. A burst of ``N``
valid cycles at a delay ``k`` gives ``N - ceil(|k| / 2)`` valid output cycles (``N`` at ``k = 0``, ``N - 1`` at
``|k| = 1`` or ``2``).

Correction kernels
------------------

Each half has a kernel with one lane per phase, and lane ``p`` of half ``h`` has its own gain ``g`` and taps
``t[0]`` to ``t[TAPS-1]``. Tap ``i`` acts on the neighbour at stream offset ``off[i]``, with ``off = (-1, +1, -2,
+2)``. A neighbour ``m = n + off[i]`` is ``x_h(m) = c_h(m) - d_h(m)`` when ``v_h(m)`` is set and zero otherwise,
whatever its tag. Neighbours are taken in cycle order, so the +1 neighbour of lane 1 comes from the next aligned cycle.

With ``CORR_EN`` at edge ``u`` set::

    y_h(n) = sat17( 8 c + rnd(g c, 12) + sum over i of rnd(t[i] x_h(n + off[i]), 12) - 8 d )

and with it clear, ``y_h(n) = sat17(8 c - 8 d)``, where ``c = c_h(n)`` and ``d = d_h(n)``. The gain term acts on the
code with its dither still in it, and the dither is removed after it. This gives the learner an absolute gain
reference (the error holds a term in ``d`` whenever the corrected gains are not both one).

The coefficients used for the aligned cycle ``u`` are the tap registers at ``u + 2``.

Output stage
------------

For each phase ``p`` and ``n = 2u + p``::

    out_p = sat16( rnd(ya(n) + yb(n), 2) )
    e(n)  = ya(n) - yb(n)

``out_valid``, ``out_p0`` and ``out_p1`` are registered at edge ``u + 8``. The output registers load only with
``out_valid`` set and otherwise hold their value. The latency from the edge that captures the later code of a pair to
``out_valid`` is therefore 8 cycles in every register setting, and the earlier code has been in the block for at most
9 cycles.

Pair ``n`` is clipped when either of its raw codes is -8192 or 8191, when a valid neighbour code ``c_h(n + off[i])``
that a tap of either half reads is -8192 or 8191, or when either ``y`` saturated. A clipped pair never updates the
learner, because a clipped half leaves an error that drives both gains the same way, and a clipped neighbour drags
the sum of the two halves' taps, which nothing else holds.

Learner
-------

The working set ``W`` holds the coefficients of the active range set as 24-bit accumulators, together with one error
centre per phase. Each half keeps a history of the last 16 samples of its aligned stream for the regressors.

``RUN`` is a register that loads ``CORR_EN and LEARN_EN and DITHER_EN and not (SAT_HOLD and SAT)`` at every edge.
The learner runs only with all three enables set, because with correction off its loop is open and with dither off it
has no gain reference. ``SAT_HOLD`` stops it at a clamp (section Saturation hold).

For a valid pair ``n`` of phase ``p`` and aligned cycle ``u``, the learner forms the sign::

    s = sign( 64 e(n) - o_p )

with the centre ``o_p`` as it stands in ``W`` at ``u + 6``. At edge ``u + 10`` it updates every entry below for which
all of these hold:

* ``P(n)`` is set and the pair is not clipped.
* ``RUN`` is 1 at every edge from ``u - 1`` to ``u + 9``.
* ``T(n)`` equals the active set ``ACT`` at ``u + 6``, whose centre the sign was taken against, and at ``u + 9``,
  and edge ``u + 10`` is not a range switch.
* The entry's regressor sample, where it has one, has its valid bit set and carries the tag ``T(n)``.
* No ring write to the same entry of ``W`` lands at edge ``u + 10``.

.. list-table::
   :header-rows: 1

   * - Entry
     - Regressor ``r``
     - Update at ``u + 10``
   * - gain of lane ``p``, half a
     - ``c_a(n)``
     - ``sat24(w - s rnd(r, MU))``
   * - tap ``i`` of lane ``p``, half a
     - ``x_a(n + off[i])``
     - ``sat24(w - s rnd(r, MU))``
   * - gain of lane ``p``, half b
     - ``c_b(n)``
     - ``sat24(w + s rnd(r, MU))``
   * - tap ``i`` of lane ``p``, half b
     - ``x_b(n + off[i])``
     - ``sat24(w + s rnd(r, MU))``
   * - centre ``o_p``
     - none
     - ``sat24(w + 16 s)``

``MU`` is taken at ``u + 8``. The increment rounds to nearest with ties away from zero, because a floor would bias
the loop whenever ``s`` has a nonzero mean. The centre tracks the median of the error, so that an offset between the
halves does not fix the sign and stop the gain from learning. Converter noise is in both the error and the gain regressor, so the gains settle low by about ``(sa^2 + sb^2) / (4 E[d^2])`` of full gain, where ``sa`` and ``sb`` are the halves' noise in code LSB, quantization (1/12 LSB squared) included, (about 17 coefficient LSB, or 0.05%, at 0.5 LSB rms noise). The absolute gain is pinned only by the dither and converges in a few million samples at ``MU`` = 2.

The tap registers copy the top 12 bits of every coefficient of ``W`` one cycle later: the tap register at ``t``
holds bits 23 to 12 of ``W`` at ``t - 1``, except at a range switch. Every write of ``W`` (update, ring write or
switch) therefore reaches the kernel, whether the learner runs or not.

With ``RUN`` clear the learner stops its history, sign, increments and updates. Range switches and ring writes still
load ``W``, and the kernel keeps correcting with the frozen coefficients.

Saturation flag
~~~~~~~~~~~~~~~

``SAT`` (bit 5 of ``STATE``) tells the firmware that the learner has driven a coefficient to the limit of its
accumulator. The converter's mismatch is then beyond what the kernels can correct, and the channel can be marked as
out of calibration range. The flag was added after release 1.2 as an ECO on the routed layouts (run record "Saturation
flag ECO").

* ``SAT`` is set at edge ``u + 10`` when an update of an entry of ``W`` (gain, tap or centre) lands at that edge and
  its unclamped result lies outside -2^23 to 2^23 - 1, so that ``sat24`` clamps it. An update whose result is
  exactly -2^23 or 2^23 - 1 does not set it.
* An update that is dropped by any condition of the list above does not set it. A ring write of a coefficient and a
  range switch never set it, even when the word that they load lies on a limit.
* A centre steps by 16 towards ``64 e``, which lies between -8,388,544 and 8,388,544, so learning alone never takes it
  past a limit.
  A centre update is clamped only after a ring write has moved the centre between its sign (``u + 6``) and its
  update.
* A ring write to ``STATE`` with bit 5 set clears ``SAT`` at the edge at which the write lands. A write with bit 5
  clear leaves it. The other bits of ``STATE`` are read-only and ignore the write.
* When a clamped update and a clearing write land at one edge, ``SAT`` is 1 after that edge, so that no clamp goes
  unreported.
* A sample reset clears ``SAT``. A ring reset alone leaves it.

The overflow of an update comes at the end of the accumulator's add, the path that sets the ASAP7 clock. Each entry's
clamp is therefore registered beside its accumulator at the update edge, and ``SAT`` is the OR of these 14 clamp
registers and a held flag, which takes them in one edge later and which a clearing write clears. The flag is seen
from the clamp's own edge on, as above.

A clearing write is a sample-domain write like a write to ``CTRL``. It is answered ``OK``, ``BUSY`` or
``IN_RESET`` in the same way and is never held by a range switch. The outcome of each request that can meet it is
in the interface document (section Collisions).

Saturation hold
~~~~~~~~~~~~~~~

``SAT_HOLD`` (bit 3 of ``CTRL``) stops the learner at the first clamp, so that the firmware can read ``SAT`` and the
coefficients as the clamp left them. It is a bit of ``CTRL`` like the three enables, written, read back and reset
with them, and it acts on the learner through ``RUN`` (section Learner). With ``SAT_HOLD`` clear the block behaves
exactly as in release 2.3. Its history is in the run record "Saturation hold ECO".

We call ``c`` the edge at which a clamped update lands and sets ``SAT`` (``c = u + 10`` of its pair), with
``SAT_HOLD`` set and ``SAT`` 0 before. ``SAT`` is seen from ``c`` on, so:

* ``RUN`` is 0 from ``c + 1``, and the count of consecutive ``RUN`` edges that the update window needs restarts there.
* Every update due at ``c`` lands, the clamped one included. The updates due at ``c + 1`` land too, because ``RUN``
  was 1 at every edge up to ``c``. A clamp among them keeps ``SAT`` at 1.
* Every update due from ``c + 2`` on is dropped, because its window holds edge ``c + 1``.

``W`` therefore stands from ``c + 1`` on and the tap registers from ``c + 2``. The coefficients that the firmware
reads carry the updates of ``c + 1`` as well, at most one more for each entry of the active set than the clamp's edge
left. While held, the learner stops as with ``RUN`` clear (section Learner), and ``STATE`` reads ``SAT`` 1 and
``RUN`` 0.

A held learner runs again after a write that lands in the sample domain at an edge ``L`` from ``c + 1`` on
(interface document, Handshake timing) and is one of these:

* a clearing write to ``STATE`` bit 5, unless a clamp lands at ``L`` and keeps ``SAT`` at 1
* a write of ``CTRL`` with bit 3 clear, which leaves ``SAT`` as it is

``RUN`` is then 1 from ``L + 1``, the count starts again at ``L + 1``, and the first update lands at ``L + 12`` (pair
``u = L + 2``). The history is not cleared. It stands still while ``RUN`` is 0, keeps its samples and valid bits, and
can shift again from ``L + 2``. The first update that can land reads its regressors from cycles ``L + 1`` to
``L + 3``, so no sample from before ``L + 1`` reaches an update. A clearing write at ``c + 1`` clears the clamp of
``c``, and the learner runs again by the same rule unless an update that lands at ``c + 1`` clamps.

A write of ``CTRL`` with bit 3 clear and the three enables set that lands at ``c`` itself comes before the hold.
``RUN`` stays 1 and its count does not restart, so the updates of ``c + 1``, ``c + 2`` and later land as with
``SAT_HOLD`` clear. ``SAT`` is 1 from ``c`` as usual.

A write of ``CTRL`` that sets bit 3 while ``SAT`` is already 1, or at the edge at which a clamp sets it, stops the
learner as a write that clears ``LEARN_EN`` does. ``RUN`` is 0 from ``L + 1``, the updates due at ``L + 1`` land,
and none after them.

Range sets and banks
--------------------

There are four coefficient sets, one per range tag, each of ``4 (1 + TAPS)`` coefficients and two centres. The set
named by ``ACT`` is in ``W``. The other three are in three bank slots, and a map gives the slot of each stored set.
After reset ``ACT`` is 0, set ``s`` is in slot ``s - 1``, and every word is zero.

At edge ``u + 2`` a range switch takes place when ``P(2u)`` or ``P(2u+1)`` is set with a tag ``T`` other than ``ACT``
at ``u + 1``. At that edge ``W`` loads the slot of set ``T``, that slot loads ``W``, the map gives that slot to the
old active set, ``ACT`` becomes ``T``, and the tap registers load the top bits of set ``T`` directly, so that the
samples of cycle ``u`` are corrected with their own set. A learner update due at a switch edge is dropped.

A ring write to a coefficient or centre lands at an edge without a switch. If its edge is a switch edge it is held
and lands at the first following edge without one, in the place that its set has then. A write to the active set
writes ``W`` (and reaches the tap register one cycle later), and a write to a stored set writes its slot. When a ring
write and a learner update meet on one entry at one edge, the ring write wins and that entry's update is dropped.

Resets
------

Each reset asserts asynchronously in its reset synchronizer and deasserts through two flops of its own clock. The sample domain's registers act for the first time at the third ``clk`` edge after ``rst_n`` rises (the first active edge), so the LFSR state after the k-th active edge is the reset state advanced by 6k steps. Every
other flop is reset synchronously or has no reset, so the clocks must run during a reset. Every clock gate enable is
forced on while its domain's reset is asserted, except the gates of the held request and fetch capture registers (interface document, Register map), so that
the synchronous reset reaches every gated register. Each reset is also synchronized into the other domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears the sample domain: pipeline, ``out_valid`` and outputs, dither ports and LFSRs, configuration, ``W``,
       the banks, the tap registers, ``ACT``, ``SAT`` and the map. The ring keeps forwarding frames. Sample-domain accesses
       answer ``IN_RESET`` from when the ring side sees the reset until it sees the release, at most 4 ``ring_clk``
       cycles after each edge of ``rst_n``. A request that has not completed (``DONE`` not yet set) is dropped and
       ``DROPPED`` is set, unless its acknowledge reaches the ring side first, in which case it completes. A write
       that a range switch still holds after a ring reset is dropped, and neither ``DONE`` nor ``DROPPED`` is set,
       because the ring side no longer has its request up. A request that has completed only finishes its return to
       idle. Nothing is captured from the ADC ports while the reset is asserted.
   * - ``ring_rst_n`` alone
     - Clears the ring node: framing, ``STAGE``, ``HOLD``, ``STATUS`` (all but ``SAMPLE_RESET``) and the ring side
       of the handshake. The ring outputs are idle during the reset. Correction and learning go on with their
       configuration. A write completes intact when ``ring_rst_n`` falls after the first ``clk`` edge after ``R``
       (interface document, Handshake timing), also while a range switch holds it, and is dropped when
       ``ring_rst_n`` falls before that edge. The request and the reset pass separate synchronizers, so an edge of
       ``ring_rst_n`` within one ``clk`` period of that edge can give either outcome. The write is never corrupted.
   * - both
     - Both of the above, and the sample reset drops a write that a range switch holds. This is the power-on reset.

The minimum length of each reset is 4 ``ring_clk`` cycles (80 ns). The reset synchronizer of the ring domain needs two
``ring_clk`` edges, and the handshake logic of the ring side needs one more edge to drop a request and raise
``SAMPLE_RESET``. The cross-domain synchronizer of the other reset needs two edges of the slower clock and one edge of
margin for its asynchronous phase. The sample domain needs at least three ``clk`` edges of forced-on gates (90 ASAP7
and 14 SG13G2 cycles fit into 80 ns). A write that a range switch still holds when a ring reset ends keeps the request
registers only if the ring side sees its acknowledge before its first edge out of the reset. At 5.46 ns, with each
synchronizer one edge late, the acknowledge rises at most 21.8 ns after ``ring_rst_n`` falls and is seen at most 81.8
ns after it, and the ring node's first edge out of a reset of 80 ns comes at least 120 ns after it.

Clocks and scan
---------------

``clk`` and ``ring_clk`` are asynchronous. Every crossing is a two-flop synchronizer on a single bit (request,
acknowledge, reset state) or data held stable by a handshake. In scan shift mode both clocks run at the shift rate
(100 MHz ASAP7, 25 MHz SG13G2) and ``scan_en`` is high. Every flop except those of the reset synchronizers and the
spare flops (section Spare cells) is on a scan chain, chains hold one clock domain and at most 400 flops, and no chain
ends on a synchronizer's first stage. The chains are stitched by location after global placement, in bands from
south to north. On ASAP7 each chain then takes the flops of one clock leaf in a row once the tree is built, so that
few scan hops cross between leaves.

Latency table
-------------

For the aligned cycle ``u``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Contents
   * - ``u``
     - input
     - codes, valid, range tag; always clocked
   * - ``u + 1``
     - alignment
     - aligned ``c``, ``d``, valid and tag per half and lane; ``x = c - d``
   * - ``u + 2``
     - operands, range switch
     - gain operand and neighbours; tap registers for cycle ``u``
   * - ``u + 3``, ``u + 4``
     - multiply
     - products
   * - ``u + 5``
     - round
     - rounded products
   * - ``u + 6``
     - kernel sum
     - ``y`` per half and lane
   * - ``u + 7``
     - pair
     - averages, error sign ``s``
   * - ``u + 8``
     - output
     - ``out_p0``, ``out_p1``, ``out_valid``; ``MU`` sampled for the increments
   * - ``u + 9``
     - increment
     - ``s rnd(r, MU)`` per entry
   * - ``u + 10``
     - update
     - ``W``
   * - ``u + 11``
     - tap copy
     - tap registers

Clock gating and power
----------------------

The input registers, the dither generators, the dither store and the dither output registers run on the free clock,
so that the first valid code after an idle spell is always captured. Every later register group has its own clock
gate: each pipeline stage of each kernel lane, each lane's operand and tap registers, each half's history, each
lane's accumulators, each bank slot, the output registers and the ring registers. Gate enables are registered one
cycle ahead from the previous stage's valid bit, and a unit-level gate stops the whole data path once it has held no
valid sample for its pipeline depth. Multiplier operands are held by their gates whenever the product is unused (no
valid sample, correction off, or an invalid neighbour).

Power is judged at the typical corner from three bench runs on the routed netlist: full load (``test=workload``),
learner frozen with correction running (``test=frozen``) and idle (``test=idle``). Idle must stay at or below 15% and
frozen at or below 70% of full load, and at least 90% of the flops must sit behind a clock gate.

Floorplan
---------

Data flows from the south edge, where the converter's codes and dither ports sit, to the north edge, where the
corrected samples leave. The ring node has a strip in the middle of the west edge, beside its pins, and the scan ports
sit on the east edge. The core is cut into bands from south to north (input and alignment, histories and operands,
accumulators, bank slots and tap registers, multipliers, kernel sums and the output stage) and into slices by half
converter in the pin order ``p0a``, ``p1a``, ``p0b``, ``p1b``. The sample-side register block sits in the bank band,
beside the words that the coefficient read selects, because in the west strip the read's inputs (1,728 bits at
``TAPS`` = 3, when this was seen, and 1,344 at 2) overflowed global routing (run record "Congestion at the west
strip").

The outline is a rectangle of 1.5:1, sized for 62% utilization from the cell area of a routed layout after scan,
ties, the clock tree and all repair. It was sized twice, because a tighter core needs less repair: first from the
trial layout at ``TAPS`` 2 (run record "Outline for TAPS 2"), and then from the routed layouts on that outline, which
filled 61.0% and 60.4% of it (run record "Outline at RTL freeze"). The outline below is fixed from RTL freeze on.

.. list-table::
   :header-rows: 1

   * - Kit
     - Core
     - Die
     - Signal layers
     - Grid
   * - ASAP7
     - 96.012 um x 63.99 um (1,778 sites, 237 rows)
     - 97.092 um x 65.07 um
     - M1 to M7
     - rails on M1 and M2, M8 straps between rails, M9 strap pairs every 7.56 um as supply pins
   * - SG13G2
     - 1175.52 um x 782.46 um (2,449 sites, 207 rows)
     - 1195.68 um x 805.14 um
     - Metal1 to Metal5
     - rails on Metal1, straps on Metal5 and 1.64 um TopMetal1 straps as supply pins; no TopMetal2

The rails are fed from the top straps through via stacks, because the straps on the layer below run along the rails
and would feed only the rails under them. Each stack is three cuts wide on ASAP7 and two on SG13G2 and sits on the
routing tracks, so that it closes few signal tracks. Stacks as wide as the straps took a fifth of the vertical
tracks on ASAP7 and left global routing over its adjusted capacity across the strap columns (run record
"Global-route overflow"). In the bank band, and on SG13G2 also in the accumulator bands, each rail keeps a stack under
every other strap pair only, alternating from rail to rail, because those bands draw little current and their wires
run short of tracks beside the stacks. The rails on the edges of those bands also feed the channels and keep every
stack (run record "Release 3.0").

Every band is a placement region, and all of them are sized for one density: the one at which the bands and the
channels between them (two rows on SG13G2, five on ASAP7) fill the core's height, 72 to 73% on both kits. Global
placement aims at the same density, so that each band is filled evenly. The bank band's slot registers send their
wires to the bands on both sides of it, and the coefficient read gathers their words, so its cells keep free sites
on each side (one on SG13G2, two on ASAP7, and three for the cells of the sample-side register block, whose fetch
multiplexer takes the read's results), which count as their area and give the band its rows. Cells of no region
(port buffers, repair and scan enable buffers, glue between units) take the channels between bands, and a cell that
repair or the clock tree adds joins the region of the cells that it drives (run records "Global-route overflow" and
"Area and power recovery").

The coefficient read selects lane by lane. Each lane's twelve words (its working accumulators and its words in the
three bank slots) are selected into a lane result, and the eight centre words into a centre result. Only then are
the four lane results and the centre result combined by an OR and taken by the fetch multiplexer in front of the
fetch capture register (``capture``). The entry and set hits are one-hot, so the OR gives the addressed word. The
first gates of the read therefore take the words of one lane only, and their wires stay within that lane's part of
the band. Only the five results cross it. The lane and centre results are wires with the ``keep`` attribute, so that
synthesis holds this order, and they carry the complements, which ASAP7's scan flops give without an inverter per
word. Their names do not survive synthesis, so ``make check-read-lanes`` traces the fetch register's input cone in
each synthesized netlist and fails where a gate takes part of a lane beside another lane. Up to release 2.4, synthesis flattened the read into one AND-OR of all 56 words, whose
first-level gates combined words of lanes placed far apart. Their wires ran along the band and left global-route
edges one track over capacity on some placements (run record "Spare cells in the base layers", section Global
routing on other placements).

On ASAP7, synthesis and repair are offered all three thresholds at the slow corner and choose each cell's by slack,
so LVT and SLVT go only to the paths that need them. The layout of run ``r20-asap7`` is 78.4% RVT, 12.1% LVT and
9.5% SLVT at +52 ps of setup slack at the slow corner, against the specification's cap of 25% SLVT. The design
review's plan of LVT as the main threshold (DR-17) was for a kernel sum that no longer sets the period at ``TAPS``
2.

Ties on reset pins
------------------

Every SG13G2 flop has an asynchronous reset pin (``RESET_B``), and a flop without a reset has that pin tied high.
A tie (``sg13g2_tiehi``) serves at most eight such pins of one placement region, within 80 um in x and y, and the
routed wire of its net is at most 15 um for every pin that it serves (120 um at eight pins). The pins are grouped
at global placement on a spanning-tree estimate of 12 um a pin, which leaves room for the router's detours and
most moves of detailed placement. After the clock tree's hold repair every tie net whose estimate has grown over
the bound is split again. Where the rows about a load are full, legalization can keep its tie beyond the bound, and
such a net then gets one tie against each load, in the load's row on the side of its reset pin. The routed length
of every tie net is measured on the final layout against the bound (run records "Tie wire on SG13G2 reset pins" and
"Release 3.1").

The bound keeps a coupled dip on these nets well away from the point where a register resets. A neighbouring
wire that falls couples charge onto the tie net. The tie cannot hold the net against such an edge, because its
output transistor (a PMOS of 1.155 um by 0.13 um in the kit's netlist, about the pull-up of ``sg13g2_inv_1``) has
an effective resistance of about 2.5, 4.0 and 6.2 kOhm at the fast, typical and slow corners. We estimate this from
the rise delay of ``sg13g2_inv_1`` in the kit's Liberty (1.76, 2.76 and 4.32 ns/pF), divided by ln 2. With eight
pins on 120 um of wire the net holds about 65 fF, so the tie's time constant is 170 to 410 ps, against falling
edges of 17 to 60 ps at the outputs of the registers beside it (``sg13g2_sdfrbpq_1``, fast corner). The dip is
then close to the charge-sharing limit, and we take that limit::

   dip / VDD = c_c L / (c_w L + n C_pin)

where ``L`` is the routed length, ``n`` the number of tied pins, ``c_c`` the coupling per um to wires that fall
together, ``c_w`` all the capacitance per um and ``C_pin`` the reset pin's capacitance. The pins' own
capacitance holds the net, so the dip depends on the wire per pin, ``L / n``, and the bound is set per pin. The
figures are:

* ``C_pin`` is 4.83 fF, the least of the scan flops at any corner (Liberty, ``sg13g2_sdfrbpq_1`` at the slow
  corner).
* ``c_c`` is 0.12 fF/um, a wire on Metal2 or Metal3 with one neighbour at the minimum spacing of 0.21 um along its
  whole length (the kit's extraction rules give 0.118 fF/um on both layers). The routed tie nets of release 2.0
  had 0.063 fF/um of coupling on average, and 0.144 fF/um at the 99th percentile of the nets over 50 um (run
  ``r20-sg13g2``, the flow's extraction).
* ``c_w`` is 0.21 fF/um, that coupling and 0.09 fF/um to the substrate and the layers above and below (the median
  of the same nets).

We require the dip to stay within 25% of the supply, half the distance to the switching point of the gates that
the reset pin drives, which we take as mid-supply. That gives at most 0.25 C_pin / (c_c - 0.25 c_w), or 17.9 um,
of wire per pin. At the bound of
15 um the dip is 23% of the supply, and 24% with the 12% of extra capacitance at which sign-off extracts the slow
corner. The following are estimates, and what the model leaves out:

* The tie's resistance is inferred from an inverter of the same pull-up width. The switching point of the reset
  pins is not given in the Liberty and is taken as mid-supply.
* Every coupled neighbour is taken to fall at once, with a step edge. The tie takes back up to a sixth of the dip
  within a 60 ps edge, which is not counted.
* A net coupled more closely than ``c_c`` along its whole length dips further. At the 0.17 fF/um of the most
  closely coupled tie net of release 2.0 it would reach 31% at the bound.
* The dip lasts about one time constant of the tie (170 to 410 ps), so no filtering by the register is counted
  on. No noise analysis is run.

Release 2.0 shared its ties within 80 um with no bound on their wire. Its tie nets reached 191 um, and 33 of its
584 were over the bound, up to 31.4 um of wire per pin (run ``r20-sg13g2``). The layout of run ``ties-sg13g2`` has
835 ties, and its longest tie net is 107.5 um, with at most 14.4 um of wire per pin.

Spare cells
-----------

The base layers hold eleven groups of spare cells, so that a change to the logic can be made in the metal layers
alone once the base layers are committed. The flow creates the groups after global placement, each as a row of
cells in a placement region, which it joins, or in the channel above one. Every group of a kit is the same:

.. list-table::
   :header-rows: 1

   * - Role
     - Count
     - ASAP7 cell
     - Area (um2)
     - SG13G2 cell
     - Area (um2)
   * - flop
     - 1
     - ``SDFHx1_ASAP7_75t_R``
     - 0.365
     - ``sg13g2_sdfrbpq_1``
     - 63.50
   * - inverter
     - 5 (ASAP7), 3 (SG13G2)
     - ``INVx1_ASAP7_75t_L``
     - 0.044
     - ``sg13g2_inv_1``
     - 5.44
   * - nand
     - 2
     - ``NAND2x1_ASAP7_75t_L``
     - 0.087
     - ``sg13g2_nand2_1``
     - 7.26
   * - nor
     - 2
     - ``NOR2x1_ASAP7_75t_L``
     - 0.087
     - ``sg13g2_nor2_1``
     - 7.26
   * - aoi
     - 1
     - ``AOI21x1_ASAP7_75t_L``
     - 0.117
     - ``sg13g2_a21oi_1``
     - 9.07
   * - oai
     - 1
     - ``OAI21x1_ASAP7_75t_L``
     - 0.117
     - ``sg13g2_o21ai_1``
     - 9.07
   * - mux
     - 1
     - ``AO22x1_ASAP7_75t_L``
     - 0.131
     - ``sg13g2_mux2_1``
     - 18.14
   * - xor
     - 1
     - ``XOR2x1_ASAP7_75t_L``
     - 0.175
     - ``sg13g2_xor2_1``
     - 14.52
   * - buffer
     - 1
     - ``BUFx8_ASAP7_75t_L``
     - 0.175
     - ``sg13g2_buf_8``
     - 23.59
   * - diode
     - 1 (SG13G2)
     - none
     -
     - ``sg13g2_antennanp``
     - 5.44

Areas are the cells' LEF sizes. The flop is the scan flop of the ring registers and the learner's control. On
ASAP7 it has no reset pin, because the design resets synchronously, and only the inverted output ``QN``. The ASAP7
library has no two-input multiplexer, so an AO22 with its select and the select's complement stands for one. The
ASAP7 gates are LVT, so that a gate added to a sample path costs little delay, and the flop is RVT like most of the
design's registers. The SG13G2 diode takes the antenna of a rerouted net, since a change in metal cannot place one.

Every input of a spare cell is tied low, the clock pin and the scan enable included. The one exception is
``RESET_B`` of the SG13G2 flop, which is tied high on the bounded tie nets of the section Ties on reset pins. The tie
sharing groups tied pins by place, so the pins of a group share ties of their own, and the SG13G2 reset pins share
ties with the design's flops nearby. Outputs are left open. The spare flop is on no scan chain and off the clock
tree, so it draws no clock power and the tree is built as without it. Every spare cell is kept from repair, which
would otherwise give each tied pin of a free cell a tie of its own. Cells are named ``spare_<site>_<role>_<n>``
(for example ``spare_kernel_p0a_nand_2``).

Group contents
~~~~~~~~~~~~~~

The group is sized for the largest change that we expect, a new ring-writable control bit with its read-back, which
gates an existing enable. Counted in full on ASAP7, it takes the flop and ten gates:

* the write enable, the decode hit AND the write strobe (a NAND2 and an inverter, which give the multiplexer its
  select in both polarities)
* the bit's hold or load select in front of its flop (the AO22), with an inverter that turns ``QN`` into the held
  value
* the synchronous reset, a NOR2 of the reset and the inverted next value (with an inverter)
* the read-back into the OR of the read data (an AOI21 and an inverter)
* the gate on the existing enable (a NAND2 and an inverter)

That is five inverters, two NAND2, one NOR2, the AOI21 and the AO22, and the group keeps the XOR, the buffer, a
NOR2 and the OAI21 free. On SG13G2 the flop has ``Q`` and the multiplexer takes the NAND2's output as its select
with its inputs swapped, so the same change takes three inverters, and the group carries three.

The new bit is a sample-domain register beside ``CTRL``, clocked by ``clk`` and written through the existing
handshake, so it needs no synchronizer. Where it gates a clock gate's enable, the gate goes on an input of the
enable's logic ahead of the term that forces the gate on during reset, or the bit resets to 1, because a gate
closed during reset would keep its registers from their synchronous reset (section Resets).

The other changes that we expect invert or gate one bit of a data path or a control, near the learner's update and
gate enables, in a kernel lane or in the output stage, and take one or two gates. The XOR inverts a bit under
control, the NOR2 and the OAI21 give the other polarity, and the buffer drives the detour of a long net.

Sites
~~~~~

Each group stands in one placement region, at its centre or in its top rows, or in the channel above it:

.. list-table::
   :header-rows: 1

   * - Site
     - Region
     - Change it serves
   * - ``ring``
     - ``ring`` (west strip), centre
     - a change in the ring node, on ``ring_clk``
   * - ``sample_regs``
     - ``banks``, at 0.175 of its width and 0.78 of its height (SG13G2) or in the channel above (ASAP7)
     - a new ring-writable bit beside ``CTRL``, its decode and read-back
   * - ``learner_p0a``, ``learner_p1a``, ``learner_p0b``, ``learner_p1b``
     - ``accumulators_p0a`` to ``accumulators_p1b``, centre
     - each lane's coefficient update and its gate enables
   * - ``kernel_p0a``, ``kernel_p1a``, ``kernel_p0b``, ``kernel_p1b``
     - ``kernel_p0a`` to ``kernel_p1b``, centre
     - each kernel lane
   * - ``output``
     - ``output``, centre
     - the output stage

``CTRL`` and its clock gate are placed in the west half of the bank band, as are the capture and acknowledge
registers of the handshake. On ASAP7, whose channels are five rows tall, the ``sample_regs`` group stands in the
channel above the band.

On SG13G2 the kit's x1 gates cannot drive a new bit's read-back and its gate into ``RUN`` over a few hundred um in
time (in the ECO of release 2.4 they were 240 to 680 um from the group and missed setup, run record "Saturation hold
ECO"). The group therefore stands at a point of the band given as shares of its width and height, among the cells
that a new ``CTRL`` bit changes: ``CTRL`` and its clock gate, the gate where the enables form ``RUN``'s request, and
the fetch register's last gate of the next bit. The placer puts ``CTRL``, its gate and the request gate in the band's
top rows a sixth of the way from its west end, and the fetch gate lower and further east. The point (0.175 and 0.78)
is the one whose largest distance to these cells is least on this placement (105 um), and it must be chosen again
when a new netlist places them elsewhere (run record "Release 3.1"). ``make check-spares`` reports the distance of
each of these points to the nearest complete group on every level, and fails on SG13G2 where one is beyond the x1
reach (``spare_control_reach`` in the kit's settings).

Reach of a group
~~~~~~~~~~~~~~~~

A change made in metal routes a signal from the point where it changes out to a group and back, so its detour is
twice the distance ``d`` from the register to the group, counted in x plus y. We bound ``d`` by the wire that the
group's buffer can drive at the level's period. The wire may add at most 5% of the period at the slow corner to the
buffer's delay with no wire (44.5 ps at 889 ps, 40 ps at 800 ps and 273 ps at 5.46 ns), and the slew at the far end
must stay within the limit to which repair holds every net, the Liberty limit less 10%. The spare gate's own delay
is not counted, because it is the same wherever its group stands.

The 5% is a choice. In the release 2.2 layouts 99.7% of the endpoints of ``clk`` on both ASAP7 levels and 99.9% on
SG13G2 have more setup slack than that, and 95% to 97% have 10% of the period. The endpoints that cannot take 5%
are mostly the learner's increment registers on ASAP7 (all 13 at 889 ps and 9 of 12 at 800 ps) and three capture
registers of the sample side on SG13G2. These figures count the data, clock gate, reset and port endpoints of
``clk`` (4,671 per level) without the scan inputs. They come from the router's timer on sign-off's slow corner
extraction of runs ``r22-asap7``, ``r22-asap7_fast`` and ``r22-sg13g2`` with the functional constraints, whose worst
slack agrees with sign-off's.

The length comes from the router's timer (``scripts/spare_reach.tcl``, with ``KIT=sg13g2 PERIOD_NS=5.46`` for
SG13G2, ``PERIOD_NS=0.800`` for the grade, and ``DRIVER=inverter`` for a spare inverter as the driver)::

   KIT=asap7 PERIOD_NS=0.889 openroad -no_init -exit scripts/spare_reach.tcl

The script builds a block of an input port, the driver and one spare inverter as the load, placed a length ``L``
from the driver along a row. It estimates the wire from the kit's RC values as the flow does, applies the
constraints' late derate of 5%, and bisects ``L``. The input slew is the median slew at the cell inputs of the
release 2.2 layouts at the slow corner, 68 ps on ASAP7 and 169 ps on SG13G2.

.. list-table::
   :header-rows: 1

   * - Level, driver
     - Driver with no wire
     - Driver and wire at ``L``
     - Detour ``L``
     - Reach ``d``
     - Far-end slew (limit)
   * - ASAP7 at 889 ps, ``BUFx8``
     - 44.4 ps
     - 88.9 ps
     - 120.3 um
     - 60.2 um
     - 112.8 ps (288 ps)
   * - ASAP7 at 800 ps, ``BUFx8``
     - 44.4 ps
     - 84.4 ps
     - 112.5 um
     - 56.2 um
     - 100.8 ps (288 ps)
   * - SG13G2 at 5.46 ns, ``sg13g2_buf_8``
     - 176.2 ps
     - 449.2 ps
     - 1,148.5 um
     - 574.2 um
     - 405.4 ps (2,259 ps)
   * - ASAP7 at 889 ps, ``INVx1``
     - 18.3 ps
     - 62.8 ps
     - 33.9 um
     - 17.0 um
     - 91.0 ps (288 ps)
   * - ASAP7 at 800 ps, ``INVx1``
     - 18.3 ps
     - 58.3 ps
     - 29.9 um
     - 14.9 um
     - 82.6 ps (288 ps)
   * - SG13G2 at 5.46 ns, ``sg13g2_inv_1``
     - 86.0 ps
     - 359.0 ps
     - 274.8 um
     - 137.4 um
     - 326.8 ps (2,259 ps)

The buffer's reach is the kit's ``spare_reach`` in the flow's settings, and ``make check-spares`` holds every
register of the final layout to it. On the layouts of release 2.3 the farthest register is 28.1 um from its group on ASAP7, 28.4 um on the grade and 341.0 um on SG13G2, all of them bank slot registers (runs ``r23-asap7``, ``r23-asap7_fast`` and ``r23-sg13g2``). A corner of the
core lies 80 um from its centre on ASAP7 and 979 um on SG13G2, so one group at the centre would not serve the whole
core on either kit, and the count of eleven comes from the changes above.

Most legs of a change are driven by an x1 cell, the design's own driver on the way out and a spare gate on the way
back, and such a leg reaches much less far (the ``INVx1`` and ``sg13g2_inv_1`` rows). A change whose detour is
longer than that puts the group's buffer on its longest leg, and a change with two such legs takes the buffer of a
second group or a path with more slack. On the same layouts 73% of the registers lie within the x1 reach on ASAP7, 61% on the grade and 42% on SG13G2. Bringing every register within the x1 reach would take two to three
times the groups, for which the 62% leaves no room on the grade or on SG13G2. The bound also leaves out the 12% of
extra capacitance at which sign-off extracts the SG13G2 slow corner.

Cost
~~~~

One group takes 1.648 um2 on ASAP7 and 188.7 um2 on SG13G2. The eleven groups take 18.1 um2 on both ASAP7 levels,
0.29% of the core, and 2,075.7 um2 on SG13G2, 0.23%. Their tied pins took 45 to 47 more ties on ASAP7 (about 2 um2), where
the design had almost none, and 11 more on SG13G2, whose reset pins already had ties nearby. The leakage of the eleven groups
at the typical corner is about 162 nW on ASAP7 and 27 nW on SG13G2, beside 13.15 mW and 61.75 mW of full load (runs
``r22-asap7`` and ``r22-sg13g2``). Each cell's figure is the Liberty's leakage state with its inputs as tied, and
the flop's the mean over its stored value (ASAP7 TT Liberty files, SG13G2 ``typ_1p20V_25C``).

By sign-off's figure, which counts the taps, the layouts with the spares fill 61.09% of the core on ASAP7, 61.77% on
the grade and 61.92% on SG13G2, against 60.99%, 61.60% and 61.49% without them in release 2.2. The rest of the
change is repair and the clock tree on a new placement, which moved the cell area by up to half a percent of the
core between runs with the same groups (run record "Spare cells in the base layers").

Using a group
~~~~~~~~~~~~~

A change in metal takes cells from the nearest complete group:

* The ties of the inputs that it uses are cut, and the inputs and outputs are connected in metal. The ties stay in
  place.
* A spare flop takes the clock of the registers whose function it extends (for the new control bit, the gated clock
  of ``CTRL``), on a leaf with a free load (eight at most on SG13G2). The free-running leaves stand 158 to 288 um from
  the SG13G2 groups, so a flop joined to one would be clocked late by up to 95 ps.
* The flop joins the nearest chain in metal: its scan input takes the chain's previous scan output, the next flop's
  scan input takes the spare's output, and the chain list and the hand-off's scan view follow. Its scan enable takes
  a leaf of the ``scan_en`` tree with a free load. On SG13G2 most leaves are at the fanout limit of eight, so the
  group's buffer is put on a trunk net of the tree as a new leaf.
* On SG13G2 a rerouted net that breaks the antenna rule takes the group's diode.
* Every name starts with ``spare_``, so that the change script and the comparison against the frozen layout find
  the spare cells and tell them from the design's own. ``make check-spares`` then needs the list of the cells that
  the change used.

Clock tree
----------

``clk`` enters at the middle of the south edge and ``ring_clk`` on the west edge, where it drives only the ring node.
The tree is built through the clock gates and balances the registers on port paths (input, dither output and sample
output registers) against the gated registers, within 5% of the period or 30 ps (ASAP7) and 2% or 300 ps (SG13G2) of
the mean arrival, since the port budgets count from that mean. The tree's buffers and the moved clock gates stand
inside the placement regions, beside their registers, and not in the channels. On SG13G2 the registers of ``clk``
then spread 196 ps at the slow corner after routing (run ``r20-sg13g2``), within 5% of the period (run record
"SG13G2 clock tree built beside its registers"). The leaf clusters are driven by ``BUFx2`` (ASAP7) and ``sg13g2_buf_2``, which hold the
slew at the registers' clock pins to 49 ps (ASAP7) and 86 ps (SG13G2) at the typical corner.
