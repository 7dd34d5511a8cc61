SG13G2 setup after routing
==========================

The first detailed route on SG13G2 (``TAPS`` 3) missed setup at the slow corner by 0.174 ns by the flow's own
extraction, on the coefficient read into the capture register. The flow then gained a repair on extracted wires
after detailed routing, which routes each round of changes again. It met setup with 0.044 ns in hand.

Sign-off's first run on that layout (``slack``, ``electrical``, ``clocks``, ``placement`` and ``routing``) then
failed setup:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.45058 ns (at least 0), u_ring_node.request_data[13]$_DFF_P_/Q to
        u_learner.g_slot[2].u_slot.coef[61]$_SDFFE_PP0P_/D; 19 of 11119 endpoints miss, by 3.259 ns in all

The failing paths are the ring's write data, bounded to one sample period as a crossing, on its way to every bank
slot across the core, and the coefficient read into ``u_sample_regs.capture``. Both are long wires driven by
small repair buffers (0.15 to 0.21 pF each at the slowest). Sign-off extracts the slow corner with 12% more
capacitance than the extraction rules give, and the fast corner with 12% less, where the flow had timed every
corner at the rules' nominal values. On these paths that cost 0.37 to 0.55 ns.

The final stage of the flow now reads its extraction scaled in the same way for the slow and fast scenes, so that
its figures can be held against sign-off's, and the repair after routing keeps 0.6 ns of setup slack in hand by
the nominal extraction.

.. list-table:: Slow-corner setup, ``TAPS`` 3
   :header-rows: 1

   * - Layout
     - Flow, nominal (ns)
     - Flow, scaled (ns)
     - Sign-off (ns)
   * - routed, repair kept no margin
     - +0.101
     - -0.346
     - -0.451
   * - routed, repair kept 0.6 ns
     - not read
     - +0.362
     - +0.329
   * - ``TAPS`` 2 on its own outline (``main_T2``), repair kept 0.6 ns
     - +0.356
     - +0.104
     - +0.098

Hold at the fast corner read +0.068 ns in the flow and +0.067 ns in sign-off before the change, and +0.081 and
+0.058 ns after it. The same run also showed ``scan_in[0]`` reaching its first flop with no buffer, since repair
had taken the buffer out; scan port buffers are now held, and the next run passed the electrical check.

At ``TAPS`` 2 the repair after routing stopped at 0.356 ns by the nominal extraction, short of its 0.6 ns, since
its second round gained too little and was taken back. Sign-off then read +0.098 ns of setup and +0.011 ns of hold
at the fast corner, on the ADC inputs into the input registers, where the flow read +0.034 ns. Both pass, and the
hold figure leaves little room.
