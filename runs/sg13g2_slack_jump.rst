SG13G2 setup slack across the outline change
============================================

Sign-off read +0.051 ns of setup slack at the slow corner on the SG13G2 layout of the first outline at ``TAPS`` 2
(``pass_T2``), and +0.375 ns on the frozen outline (``freeze_T2``). The outline change (commit 326e869) was taken to
be the only difference, and the jump was left untraced in the record "Outline at RTL freeze". We rebuilt the earlier
layouts and read the flow's stage logs and reports of all three.

Runs
----

Each rebuild ran ``make KIT=sg13g2 THREADS=4 final`` in a clean checkout, and sign-off's ``slack`` check then ran on
its final layout.

* ``aaeae10``: the RTL of ``pass_T2`` on the first outline. It gave the recorded cell count, cell area and flow
  slack of ``pass_T2`` exactly (33,429 cells, 570,792.1 um2, +0.0896 ns), and sign-off read +0.0508 ns.
* ``ed98a78``: the same outline and flow, with the learner's change of that commit (a pair of another set than the
  active one gives no sign). Synthesis gives 29,126 cells against 29,084, and the same netlist as the frozen
  layout.
* ``freeze``: the layout of sign-off run ``freeze-sg13g2`` (commit 9a1caae, frozen outline, input port buffers kept
  from repair).

Cause
-----

The outline did not cause the jump. On the first outline the learner's change alone gives +0.374 ns at sign-off,
as much as the frozen outline. What moved is how many rounds the repair after routing kept.

The repair works on the extraction at the rules' nominal capacitance and aims at 0.6 ns of setup slack. It keeps a
round that gains enough, undoes the first round that does not, and stops there. Once it is within 2% of the period
(0.109 ns) of its aim, it keeps rounds of small gains too. In ``aaeae10`` the first round ended at 0.375 ns, the
second gained 8 ps on ``u_front.align_x[41]`` for 0.4% of area and was undone, and the repair stopped 0.225 ns
short. In ``ed98a78`` the second round gained 0.17 ns with 580 buffers, and in ``freeze`` the second and third
gained 0.09 and 0.16 ns, the third with 550 buffers, so each was kept.

.. list-table:: Worst setup slack of the routed repair, in ns, by round (the flow's extraction)
   :header-rows: 1

   * - Run
     - Routed
     - Round 1
     - Round 2
     - Round 3
     - Round 4
   * - ``aaeae10``
     - -0.271
     - 0.375, kept
     - undone
     -
     -
   * - ``ed98a78``
     - 0.044
     - 0.426, kept
     - 0.595, kept
     - undone
     -
   * - ``freeze``
     -
     -
     - 0.390, kept
     - 0.551, kept
     - undone

A round that is undone leaves no stale figure. The route stage extracts the layout again after the repair, and its
figure is that of the last round kept (0.375 and 0.376 ns in ``aaeae10``, whose cell area returns from the undone
round's 572,960 um2 to 570,792 um2).

The route stage's figure ranks paths on the nominal extraction. Its worst path in ``aaeae10`` is
``u_sample_regs.cfg_dlat_b[1]`` to ``u_front.align_x[41]`` at +0.376 ns, while the final stage, on the extraction
scaled by 1.12, puts ``u_ring_node.request_addr[4]`` to ``u_sample_regs.capture[15]`` first at +0.090 ns.
Sign-off reads that path at +0.069 ns, and its worst, ``u_sample_regs.cfg_mu[2]`` to an ``increment_magnitude``
register of the learner, at +0.051 ns, where the final stage had +0.122 ns.

Results
-------

Setup slack in mode ``func`` at the slow corner, in ns. Global route is timed on estimated wires, route on the
nominal extraction, final on the extraction scaled as sign-off scales it.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``aaeae10``, first outline
     - ``ed98a78``, first outline
     - ``freeze``, frozen outline
   * - Clock tree
     - +0.296
     - +0.291
     - +0.280
   * - Global route
     - +0.250
     - +0.197
     - +0.246
   * - Detailed route, before repair
     - -0.271
     - +0.044
     - +0.056
   * - Route, after repair
     - +0.376
     - +0.596
     - +0.552
   * - Final
     - +0.090
     - +0.385
     - +0.388
   * - Sign-off
     - +0.051
     - +0.374
     - +0.375
   * - Repair rounds kept
     - 1 of 2
     - 2 of 3
     - 3 of 4
   * - Placed cells
     - 33,429
     - 34,395
     - 34,008
   * - Hold at the fast corner, final / sign-off
     - +0.061 / +0.063
     - +0.052 / +0.065
     - +0.088 / +0.087

Which figure to rely on
-----------------------

* Global route and clock tree figures do not foretell the routed result. They lay within 0.06 ns of each other in
  all three runs, which then ended 0.32 ns apart.
* The route figure is the repair's own view on nominal wires. It read 0.18 to 0.33 ns above sign-off here, and
  its worst path need not be sign-off's.
* The final figure lay within 0.04 ns of sign-off in all three runs (0.039, 0.011 and 0.013 ns above it), though
  not always on the same path. It is the flow's figure to judge a layout by, with that much held back. On a later
  layout (run ``grid-sg13g2``, before global routes lost their timing weights) it read +0.367 ns against sign-off's
  +0.199 ns, whose worst path is a ring write-data crossing from ``u_ring_node.request_data[18]`` to a lane word,
  4.9 ns long through a chain of repair inverters. The next layout (run ``route-sg13g2``) read +0.364 against
  +0.330 ns on the same kind of path. The 0.17 ns gap was not traced, so 0.2 ns is the safer margin to hold back.
* Sign-off's figure is the one of record. A change anywhere upstream, even a few gates of RTL, can move it by
  0.3 ns through the number of repair rounds kept, so a slack gain between two runs says nothing about the change
  between them until the rounds are compared.

Not traced
----------

* Why the learner's change moved the first routed slack from -0.271 to +0.044 ns was not traced. It changes
  synthesis by 42 cells and so the whole placement.
* The frozen outline was not built with the RTL of ``aaeae10``, and ``ed98a78`` was not built without the port
  buffer change of commit ead3550.
* The frozen layout was built with 8 threads and the rebuilds with 4. The rebuild of ``aaeae10`` matched the
  recorded ``pass_T2`` exactly, but the effect of the thread count on the other two was not checked.
* Sign-off ran only its ``slack`` check on the rebuilds.
