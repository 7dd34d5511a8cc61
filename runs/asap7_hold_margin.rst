Hold of the ASAP7 levels at sign-off
====================================

Design review R5-2 keeps 10 ps of hold inside an ASAP7 block at sign-off, because the chip's timing of four placed
copies reads hold inside a block a few ps worse than the block alone, and the chip cannot repair a path inside a
placed copy. Release 2.1's grade (run ``r21-asap7_fast``) read +9.0 ps at the fast corner, on one scan path inside
the block. The routed repair of both ASAP7 levels now keeps 12 ps, and sign-off reads +11.6 ps on the grade and
+12.1 ps on the released level.

Cause
-----

The flow's routed repair kept exactly 10 ps, and sign-off reads hold up to 1.8 ps below the flow's final figure
(run record "Flow timing against sign-off, endpoint by endpoint"). On the grade two endpoints fell below 10 ps at
sign-off, both scan inputs of the sample-side capture register, in ``func`` and in ``shift`` at the fast corner
(``timing/func/FF/sta.tsv`` of run ``r21-asap7_fast``):

.. code-block:: text

   slack min hold 0 0.008958 u_sample_regs.capture[3]$_DFF_P_/SI  u_learner.g_slot[0].u_slot.coef[47]$_SDFFE_PP0P_/QN
   slack min hold 0 0.009989 u_sample_regs.capture[23]$_DFF_P_/SI u_sample_regs.capture[8]$_DFF_P_/QN

The released level read +11.8 ps, above the margin by chance of its layout rather than by construction.

Fix
---

The measured gap sets the margin. Routed repair on both ASAP7 levels keeps 10 ps plus the 1.8 ps gap, rounded up
to 12 ps (``flow/asap7/eco.tcl``). The earlier stages keep 10 ps, because routed repair acts last and sees the
routed parasitics. Placement, the tree and global routing are unchanged, and global routing leaves the same edges
over the adjusted capacity (1 on ASAP7 and 3 on the grade, as in release 2.1).

On the grade the routed repair found 39 endpoints under the margin, inserted 199 hold buffers and resized 9 cells,
which took the flow's worst hold from 9.9 to 12.2 ps and left its worst setup at 27.3 ps.

Cell count
----------

The routed repair inserted 199 hold buffers on the grade, and the grade's layout has 80 cells more than release
2.1's. The difference is the buffers that release 2.1's own routed repair had already inserted at 10 ps. Both
repairs start from the same globally routed database, since placement, the tree and global routing are unchanged.
We ran the grade's route stage again on release 2.2's ``global_route.odb`` with the routed hold margin set back to
10 ps (scratch copy of the flow, not committed). It found one endpoint under the margin, inserted 119 hold buffers
and ended with 23,576 cells, release 2.1's count, at 10.1 ps of hold and 27.3 ps of setup in the flow's figures.
At 12 ps the same repair found 39 endpoints and inserted 199 buffers.

The 12 ps margin therefore cost 80 buffers beyond release 2.1's 119, and 199 in all.

Results
-------

Sign-off runs ``h12-asap7`` and ``h12-fast`` (placement, parasitics, corners, slack, clocks, electrical, routing
and power only) against release 2.1's whole runs:

.. list-table::
   :header-rows: 1

   * - Level
     - Hold, worst corner
     - Setup
     - Cells
     - Cell area
     - Workload power
   * - ``midleton_cal_asap7``, release 2.1
     - +11.8 ps
     - +33.0 ps
     - 23,168
     - 3,719.0 um2
     - 13.14 mW
   * - ``midleton_cal_asap7``, routed hold margin 12 ps
     - +12.1 ps
     - +33.0 ps
     - 23,220
     - 3,722.8 um2
     - 13.15 mW
   * - ``midleton_cal_asap7_fast``, release 2.1
     - +9.0 ps
     - +33.0 ps
     - 23,576
     - 3,754.3 um2
     - 14.77 mW
   * - ``midleton_cal_asap7_fast``, routed hold margin 12 ps
     - +11.6 ps
     - +33.0 ps
     - 23,656
     - 3,760.3 um2
     - 14.79 mW

Sign-off read the grade's hold 0.6 ps and the released level's 0.1 ps below the flow's final figures (12.2 and
12.1 ps), inside the measured gap. The power figures of these partial runs use the bench's activity of the runs
before. The whole runs with ``--record`` of release 2.2 give the final figures (``runs/signoff.csv``).
