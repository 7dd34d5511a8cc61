First whole sign-off of both levels
===================================

We ran the sign-off command in full on both routed levels at ``TAPS`` 2. The first run (``full-*``) stopped every
check that reads the netlist written from the layout, because Yosys refused it::

    rtl run error yosys exited with 1: .../layout/final.v:124388: ERROR: Failed to detect width for identifier
    \scan_out_0_buffer!

The flow had given port buffers, the ``scan_en`` tree and shared tie cells the same name as their output nets. The
same clash left 156 (ASAP7) and 1,317 (SG13G2) loaded nets without parasitics. The ASAP7 deck also found 1,742
markers of ``M7.W.2`` (maximum M7 width 640 nm) at the power grid's via stacks under the 0.8 um M9 straps. Both were
fixed in the flow (run records "Net names" and "ASAP7 M7 width"), and both levels were rebuilt and run again
(``final-*`` with ``--record``, then ``pass-*``). SG13G2's DRC, LVS and antenna checks passed at the first run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7 first
     - ASAP7 last
     - SG13G2 first
     - SG13G2 last
   * - Verdict
     - FAIL
     - PASS
     - FAIL
     - PASS
   * - Setup slack, slow corner (ns)
     - +0.016
     - +0.032
     - +0.098
     - +0.051
   * - Hold slack, fast corner (ns)
     - +0.005
     - +0.007
     - +0.011
     - +0.063
   * - Netlist checks (rtl, equiv, structure, crossings, gatesim)
     - not run
     - pass
     - not run
     - pass
   * - Nets without parasitics
     - 156
     - 0
     - 1,317
     - 0
   * - DRC markers judged
     - 1,742
     - 0
     - 0
     - 0
   * - Power on the workload, typical corner (mW)
     - not run
     - 14.27
     - not run
     - 64.02
   * - Static drop, worst rail
     - not run
     - 0.46%
     - not run
     - 0.22%

Lines of the last ASAP7 run::

    PASS  equiv        5 of 5 items passed
    PASS  rtl          5 of 5 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS midleton_cal_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

and of the last SG13G2 run::

    PASS  drc          3 of 3 items passed
    PASS  lvs          8 of 8 items passed
    SIGNOFF PASS midleton_cal_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Not checked by the command and left to the project's own scripts: the scan chains, the reset from unknown state,
the load points of power, the gated share, the SLVT share and TopMetal2. ASAP7 has no LVS deck, so its LVS traced
metal and vias to the cells' pins without extracting devices, and its DRC ran on 36 of the die's 70 windows.
