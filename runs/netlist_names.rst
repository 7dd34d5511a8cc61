Names shared by cells and nets
==============================

The first full sign-off of both routed layouts (run ``main_T2``) could not read the final netlist, so every check
that starts from it stopped: rtl, structure, crossings, equiv, the gate-level bench on the final netlist, power and
ir. Parasitics also failed at every corner.

.. code-block:: text

   final.v:124388: ERROR: Failed to detect width for identifier \scan_out_0_buffer!
   156 of 24771 loaded nets have no or partial parasitics (unrouted or open?): scan_in_0_buffer, ...

Cause
-----

Three steps of the flow gave the net that a new cell drives the cell's own name: the scan port buffers
(``scan_in_0_buffer``), the ``scan_en`` tree (``scan_enable_2_7``) and the shared tie cells (``tie_l_hi_12``).
Verilog allows one name for one object in a module, and the parasitics of such a net were not matched to it.

Fix
---

A net that the flow makes now takes the name of its port (``scan_in[0]``) or of its driving cell with ``_net``
(``scan_enable_2_7_net``, ``tie_h_1_net``, ``scan_in_0_buffer_net``). The scan input's original port net, which
stitching had left in the database without connections, is removed before the port gets its buffer.

A first rebuild named the port nets ``scan_in_0_net`` and so on. The netlist then read, but sign-off's netlist,
written again from the DEF, lost the connection from each scan input to its buffer. The structure check found 20
unread inputs and 20 undriven buffer inputs, so the port nets now take the port's own name, as every other port net
does, and the netlist needs no ``assign``.

Every stage's check file now counts the names that a cell and a net share, ``make check`` fails on any, and the
final stage stops before it writes the netlist. On the routed layouts of ``main_T2`` the count was 156 on ASAP7 and
1,342 on SG13G2 (tie cells 2 and 764, ``scan_en`` buffers 114 and 538, scan port buffers 40 each).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7 before
     - ASAP7 after
     - SG13G2 before
     - SG13G2 after
   * - Names of a cell and a net
     - 156
     - 0
     - 1,342
     - 0
   * - Netlist read by Yosys
     - fails
     - reads
     - fails
     - reads
   * - Loaded nets without parasitics, each corner
     - 156
     - 0 of 24,941
     - 1,317
     - 0 of 33,516
   * - Structure check
     - not run
     - all items pass
     - not run
     - all items pass
   * - Sign-off setup slack at the slow corner (ns)
     - +0.016
     - +0.032
     - +0.098
     - +0.051
   * - Sign-off hold slack (ns)
     - +0.005
     - +0.007
     - +0.011
     - +0.063

The figures after the fix are from runs ``names_m7_T2`` (ASAP7, which also has the narrower M9 straps of run record
"M7 width at the ASAP7 grid stacks") and ``names_T2`` (SG13G2). The final netlists were read in Yosys with the
cells' Liberty files as black boxes (``hierarchy -check``), and the DEF was written out to Verilog again with OpenROAD
and read, as sign-off does.

What is open
------------

Sign-off was run with ``--only placement,routing,slack,clocks,electrical,parasitics,structure``. Every item passed
except the pending rows of structure and parasitics, which now have nothing to hold. The rtl, crossings, equiv,
gate-level, power and ir checks were not run on the new netlists. On SG13G2 the rebuild moved the placement, and the
setup margin at sign-off fell from 0.098 to 0.051 ns.
