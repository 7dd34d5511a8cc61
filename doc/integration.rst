Integration notes
=================

These notes are for the chip that instantiates ``midleton_cal``. The ports and registers are given in the interface
document, and the function in the specification.

Views
-----

``make handoff KIT=asap7`` (or ``KIT=sg13g2``) writes the block's views into ``build/KIT/handoff/``: the GDS, an
abstract LEF, Liberty timing views at the slow, typical and fast corners, the final netlist, SPEF at each corner and
the SDC of each mode. Each Liberty view is written in a session with only its own corner loaded, so the fast view
carries the fast clock-to-output delays. The views cover the functional mode.

Supplies
--------

The supply pins are the straps of the top grid layer: M9 on ASAP7 and TopMetal1 on SG13G2. Every routing layer up to
that layer is blocked over the outline. On SG13G2 TopMetal2 is left to the chip, and the chip's TopMetal2 lines must
keep the kit's wide-line spacing among themselves. The static drop of the block alone is judged against the whole
limit (2% on ASAP7, 3% on SG13G2), with the straps taken as ideal feed points along their whole length. A chip grid
that feeds the straps through bumps or a ring adds its own drop, so the chip must share the limit between its grid
and the block.

Clocks and resets
-----------------

``clk`` enters at the middle of the south edge and ``ring_clk`` on the west edge. The two clocks are asynchronous,
and both must run while either reset is asserted, because every flop but those of the reset synchronizers is reset
synchronously. Each reset must be held for at least 80 ns (4 ``ring_clk`` cycles). The port budgets of the block
(40% of the period at the ADC and dither ports, 50% at the sample outputs, 9 ns at the ring ports) count from the mean
clock arrival at the port registers, whose insertion delay the Liberty views carry.

Register ring
-------------

The ring master must send at least three idle cycles after ``ring_rst_n`` rises before the first frame, and leave at
least one idle cycle between frames. A sample-domain write is never answered ``BUSY`` when it starts at least 8
``ring_clk`` cycles (ASAP7) or 12 cycles (SG13G2) after the previous sample-domain frame. A sample-domain read takes
two frames: the first starts a fetch, the second collects ``HOLD_LO`` (and ``HOLD_MID`` and ``HOLD_HI`` for a
coefficient) once ``STATUS.DONE`` is set.

Bring-up
--------

After reset the block averages the dither-free halves with correction, learning and dither off and every
coefficient zero. A typical start writes ``DLAT`` and ``DELAY`` for the converter, sets ``MU`` (2 to 4 for a fast
start, larger for a quiet steady state), and then sets ``CORR_EN``, ``DITHER_EN`` and ``LEARN_EN`` together. The
absolute gain settles in a few million samples at ``MU`` = 2. Coefficients learned for one range set can be read back
and written again after a reset, since every set is reachable through the register map.

Scan
----

There are 20 scan chains: ``scan_in[0]`` and ``scan_out[0]`` carry the ``ring_clk`` chain, the others the ``clk``
chains, each of at most 400 flops. ``scan_en`` is also the test enable of every clock gate. In shift mode both clocks
run at the shift rate (100 MHz on ASAP7, 25 MHz on SG13G2). The four reset synchronizer flops are not on a chain.
On ASAP7 the scan flops have only an inverted output, so a chain of odd length delivers the inverse of what was
shifted in; the chain list of the flow gives each chain's length and polarity.
