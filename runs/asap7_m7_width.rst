M7 width at the ASAP7 grid stacks
=================================

Sign-off's DRC of the routed ASAP7 layout (run ``main_T2``) found 1,742 markers of rule M7.W.2 in the 36 windows
that it checked, all at the power grid's via stacks. Stock blocks have none of this rule.

.. code-block:: text

   1742 of 'Max. horizontal width of M7 : 640nm' at (42.09, 28.35) in midleton_cal, (40.69, 28.62) ...

Cause
-----

The rails are fed from the M9 straps by stacks from M2 to M9, with cuts at a pitch of 0.114 um. Under a strap of
0.8 um the stack takes seven cuts in a row, and the M7 pad that joins V6 to V7 is 716 nm wide. M7 is a vertical
layer, and the kit allows at most 640 nm across it. The kit also forbids an M7 width that is an exact multiple of
64 nm (M7.W.3), so a pad of exactly 640 nm would fail too.

Fix
---

The M9 straps are now 0.64 um wide, with the same 0.6 um between the two nets of a pair and the same 7.56 um pitch.
The stacks take six cuts, and their M7 pads are 602 nm wide. The outer pairs are still placed the same distance
inside both edges of the core.

Results
-------

We ran the sections of the flow's KLayout deck from M3 to V9 on the whole final GDS, before and after.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``main_T2``)
     - After (``names_m7_T2``)
   * - M9 strap width (um)
     - 0.80
     - 0.64
   * - Widest M7 shape (nm)
     - 716
     - 602
   * - M7.W.2 markers, whole die
     - 3,120
     - 0
   * - Static drop, VDD and VSS (flow's estimate)
     - 0.90%, 1.03%
     - 0.93%, 1.10%
   * - Router's DRC markers
     - 0
     - 0
   * - Sign-off setup slack at SS (ns)
     - +0.016
     - +0.032

The other rules that fired are the same before and after, all of them rules that stock blocks also break: M5.W.2
(3,120, the M5 pads of the same stacks, now 594 nm wide instead of 708), M8.W.3 (6,240), M8.S.7 and M8.S.8 (1,150
each), M4.S.3 to M4.S.5, M5.S.5, M9.S.8 and V2 to V7 AUX.2. Their counts fell slightly or stayed the same.

What is open
------------

The deck's sections below M3 (the front end, M1, M2 and V1) were not run, because the change leaves the rails and
the cells alone. Sign-off's own drc and ir checks were not run again. The drop is the flow's estimate at the
timer's default activity, not sign-off's from the bench's workload.
