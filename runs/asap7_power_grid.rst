ASAP7 power grid
================

The ASAP7 grid had rails on M1 and M2, M9 straps of 1.6 um with each net's straps 24 um apart, and M8 straps of
0.08 um along the rows that join the M9 straps. The rails are fed by via stacks from M2 to M9 wherever a strap of
their net crosses them.

Spacing of the M8 straps
------------------------

The first detailed route (``TAPS`` 3) ended with 832 markers after seven rounds, all on the supply nets: 728 cut
spacing markers on V8 and 104 spacing markers on M8.

.. code-block:: text

   violation type: Cut Spacing
       srcs: net:VDD
       bbox = (15.7790, 7.3100) - (15.8190, 7.3650) on Layer V8

The M8 straps were meant to lie midway between two rails, but their offset put each one 0.095 um above a rail
and 0.175 um below the next. Their V8 cuts (7.365 to 7.405 um) then stood 0.055 um from the cuts of the rail's
stack (7.27 to 7.31 um), where the rule asks for 0.057 um. An offset of 4.185 um puts every M8 strap midway
between two rails, and the next route ended with no marker.

Static drop
-----------

The flow's final stage now estimates the drop at the typical corner with the timer's default activity (0.1
transitions a cycle), fed from every M9 strap, since these are the block's supply pins. The first estimate, on
the routed ``TAPS`` 3 layout at 43 to 44 mW, was far over the limit of 2%:

.. list-table::
   :header-rows: 1

   * - M9 straps
     - VDD drop
     - VSS drop
     - Worst place
   * - each net every 24 um, 1.6 um wide
     - 11.1% (77.7 mV)
     - 4.5%
     - east edge, 19 um beyond the last VDD strap
   * - pairs of both nets every 10.8 um, 0.8 um wide
     - 1.78%
     - 1.57%
     - kernels band
   * - pairs every 7.56 um, 0.8 um wide
     - 1.10%
     - 1.32%
     - kernels band
   * - the same, ``TAPS`` 2 on its own outline (``main_T2``, 36 mW)
     - 0.90%
     - 1.03%
     - not read

Nearly all of the drop is along the thin rails between two stacks, so it falls with the square of the strap
pitch, and a rail end beyond the last strap of its net drops as much as a span twice as long between two straps.
The pairs now start the same distance inside both edges of the core, and the pitch is 7.56 um (14 rows). The
stacks under the straps take about a fifth of the vertical tracks of M3, M5 and M7, and the routes still closed
with no marker.

What is not checked: the estimate rests on a default activity, not on the bench's workload, which sign-off uses
and which may draw more power in the multipliers. Sign-off's ``ir`` check was not run.

The M9 straps were later narrowed to 0.64 um, because the stacks under 0.8 um straps left M7 pads wider than the
kit allows (run record "M7 width at the ASAP7 grid stacks").
