Worst paths by class at sign-off
================================

The sign-off command times Midleton-CAL flat in modes ``func`` and ``shift`` at three corners on each kit, and gives
the worst path of each check (setup, hold, recovery and the output checks) for each mode and corner. We split these
into the classes of path that the constraints treat differently (input to register, register to register, register
to output, the two crossings between ``clk`` and ``ring_clk``, and the reset pins) and found the worst path of each,
to see which unit or interface holds the least margin. The layouts are those of sign-off runs ``closure-asap7``
and ``closure-sg13g2``, which both gave ``SIGNOFF PASS``.

Method
------

For each mode and corner, sign-off lists the worst slack of every endpoint in each path group, with its startpoint,
and reports the five worst paths of each group in full. It does not sort paths by class, so we timed its inputs
again in OpenSTA 3.1.0 (``sta`` with 4 threads): the netlist that sign-off wrote from the routed database, its SPEF
of the corner, the same Liberty files (sign-off's own copy of the sequential library included), and the mode's SDC,
read from the repository root with the clock tree marked as built. As in sign-off, the clocks were propagated, the
analysis used on-chip variation, recovery and gating checks were enabled, and the SPEF was read again after the SDC.
Each class was then searched with ``report_checks -from ... -to ...`` for ``-path_delay max`` and ``min``, with
``-format full_clock_expanded -digits 3`` and the input pins shown, so that wire delay stands apart from cell delay.

* Input to register starts at every input except the two clocks, the two resets and ``scan_en``, and ends at the
  data, scan and clear pins of the registers.
* Register to register launches and captures in one clock, and the worse of ``clk`` and ``ring_clk`` is given.
* Register to output ends at any output port.
* Each crossing launches in one clock and captures in the other.
* Reset paths start at ``rst_n`` or ``ring_rst_n``.

The rerun found 300 class and port-group worst paths over both levels, modes and corners. For 288 of them, sign-off's
own list gives the same endpoint, startpoint and slack to 0.1 ps. The other 12 are setup paths between ``ring_clk``
registers, with more than 9 ns of slack, whose endpoints sign-off lists only with a worse path from a ring input.
Every slack in the tables is therefore sign-off's own figure. The class of each path, the search that found no hold
path across the clocks or from the reset pins, and the lines quoted in the excerpts come from the rerun. All six
excerpt paths also stand, with the same slack, in sign-off's reports of the five worst paths.

Results
-------

Setup and recovery are given at the slow corner and hold at the fast corner, which is where every class has its
worst figure. The typical column gives the worst path of the same class at the typical corner, marked "other path"
where that is a different path. A row for ``func, shift`` holds the same path in both modes, at the same slack on
ASAP7 and within 0.2 ps on SG13G2. The crossings and reset pins are bounded to one sample period with
``-ignore_clock_latency``, so their slack does not depend on the mode, and the bound takes no clock uncertainty.
Hold is cut between the clocks and from the reset pins, and the rerun times no such hold path, so these classes have
setup rows only. Register names leave out the suffix that synthesis appends (``$_DFF_P_`` and the like), and the pin
is named where it is not the data input.

In shift mode the clock gates are open, and sign-off's list holds as many entries as in ``func`` (10,811 on the setup
side and 9,377 on the hold side), so no gated register goes untimed there.

ASAP7
~~~~~

Slack in ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Mode
     - Corner
     - Check
     - Slack
     - Typical
     - Start
     - End
   * - Input to register
     - ``func``
     - SS
     - setup
     - +209.3
     - +280.7
     - ``scan_in[14]``
     - ``g_half[1].g_phase[1].u_kernel.g_product[0].u_tree.g_bit[4].g_sum.value`` (SI)
   * - Input to register
     - ``shift``
     - SS
     - setup
     - +4491.8
     - +4563.2
     - ``scan_in[14]``
     - as above
   * - Register to register
     - ``func``
     - SS
     - setup
     - +28.2
     - +265.8, other path
     - ``u_learner.g_history[1].u_history.code[210]``
     - ``u_learner.g_half[1].g_phase[0].u_lane.increment_magnitude[18]``
   * - Register to register
     - ``shift``
     - SS
     - setup
     - +8866.2
     - +9103.8, other path
     - as above
     - as above
   * - Register to output
     - ``func``
     - SS
     - setup
     - +190.5
     - +270.6
     - ``u_output.out_sample[27]``
     - ``out_p1[11]``
   * - Register to output
     - ``shift``
     - SS
     - setup
     - +4473.0
     - +4546.4, other path
     - ``u_output.out_sample[27]``
     - ``out_p1[11]``
   * - Crossing, ``ring_clk`` to ``clk``
     - ``func, shift``
     - SS
     - setup, 889 ps bound
     - +129.0
     - +364.5
     - ``u_ring_node.request_addr[3]``
     - ``u_sample_regs.capture[13]``
   * - Crossing, ``clk`` to ``ring_clk``
     - ``func, shift``
     - SS
     - setup, 889 ps bound
     - +730.0
     - +787.0
     - ``u_sample_regs.capture[8]``
     - ``u_ring_node.hold[8]``
   * - Reset
     - ``func, shift``
     - SS
     - recovery, 889 ps bound
     - +878.1
     - +882.5
     - ``rst_n``
     - ``u_sample_reset_sync.stage2`` (RESETN)
   * - Input to register
     - ``func, shift``
     - FF
     - hold
     - +11.4
     - +16.8
     - ``ring_in_data[0]``
     - ``u_ring_node.address[0]``
   * - Register to register
     - ``func, shift``
     - FF
     - hold
     - +10.8
     - +18.9, other path
     - ``g_half[1].g_phase[0].u_kernel.g_product[2].product_value[6]``
     - ``g_half[1].g_phase[0].u_kernel.partial_sum[4]`` (SI)
   * - Register to output
     - ``func, shift``
     - FF
     - hold
     - +52.5
     - +71.2
     - ``g_half[1].g_phase[1].u_kernel.g_product[1].u_tree.g_bit[3].g_carry.value``
     - ``scan_out[16]``

* The worst setup path of the level (+28.2 ps) is the learner's increment: a history bit through the sign-selected
  add, seven full adders among 22 gates, into ``increment_magnitude``. The other classes keep far more margin. The
  crossing into ``clk`` has +129.0 ps of its 889 ps bound, and in ``func`` the sample outputs have +190.5 ps, the
  scan inputs +209.3 ps, the dither outputs +219.9 ps and the ADC inputs +302.4 ps (``adc_p1b[3]`` to
  ``u_front.input_code[45]``).
* The worst hold path (+10.8 ps) is a scan hop from one kernel register straight into the scan input of the next,
  with no cell between. The ring input ``ring_in_data[0]`` follows at +11.4 ps and the ADC inputs at +14.7 ps
  (``adc_p1b[0]`` to ``u_front.input_code[42]``), both counted from a minimum input delay of 0.
* The enables of the 195 clock gates are endpoints outside these classes. Sign-off's list gives them +140.8 ps of
  setup (``u_front.align_tag[0]`` to the gate of bank slot 1, SS) and +52.8 ps of hold (the gate of
  ``u_ring_node.stage_mid``, FF).

SG13G2
~~~~~~

Slack in ns.

.. list-table::
   :header-rows: 1

   * - Class
     - Mode
     - Corner
     - Check
     - Slack
     - Typical
     - Start
     - End
   * - Input to register
     - ``func``
     - slow
     - setup
     - +1.325
     - +1.792
     - ``scan_in[11]``
     - ``u_learner.g_slot[0].u_slot.coef[254]`` (SCD)
   * - Input to register
     - ``shift``
     - slow
     - setup
     - +17.559
     - +18.026
     - ``scan_in[11]``
     - as above
   * - Register to register
     - ``func``
     - slow
     - setup
     - +0.431
     - +2.354, other path
     - ``u_learner.set_of_slot[2]``
     - ``u_sample_regs.capture[2]``
   * - Register to register
     - ``shift``
     - slow
     - setup
     - +33.935
     - +35.858, other path
     - ``u_learner.set_of_slot[2]``
     - ``u_sample_regs.capture[2]``
   * - Register to output
     - ``func``
     - slow
     - setup
     - +1.481
     - +1.909
     - ``u_output.out_sample[14]``
     - ``out_p0[14]``
   * - Register to output
     - ``shift``
     - slow
     - setup
     - +17.036
     - +17.741
     - ``u_ring_node.request_data[1]``
     - ``scan_out[0]``
   * - Crossing, ``ring_clk`` to ``clk``
     - ``func, shift``
     - slow
     - setup, 5.46 ns bound
     - +0.484
     - +2.476
     - ``u_ring_node.request_addr[6]``
     - ``u_sample_regs.capture[2]``
   * - Crossing, ``clk`` to ``ring_clk``
     - ``func, shift``
     - slow
     - setup, 5.46 ns bound
     - +4.214
     - +4.714
     - ``u_sample_regs.capture[10]``
     - ``u_ring_node.hold[10]``
   * - Reset
     - ``func, shift``
     - slow
     - recovery, 5.46 ns bound
     - +4.551
     - +4.916
     - ``rst_n``
     - ``u_sample_reset_sync.stage2`` (RESET_B)
   * - Input to register
     - ``func, shift``
     - fast
     - hold
     - +0.076
     - +0.151
     - ``scan_in[18]``
     - ``g_half[1].g_phase[1].u_kernel.g_product[1].u_tree.g_bit[11].g_carry.value`` (SCD)
   * - Register to register
     - ``func, shift``
     - fast
     - hold
     - +0.072
     - +0.135, other path
     - ``u_learner.g_half[0].g_phase[0].u_lane.written``
     - ``u_learner.g_slot[1].u_slot.coef[27]`` (SCD)
   * - Register to output
     - ``func, shift``
     - fast
     - hold
     - +0.140
     - +0.255, other path
     - ``u_front.dither[19]``
     - ``dither_p1b[1]``

* The worst setup path of the level (+0.431 ns) runs from the learner's ``set_of_slot[2]`` through the fetch mux of
  ``u_sample_regs`` into ``capture[2]``. The crossing into ``clk`` ends at the same register through the same two
  gates of that mux (``u_sample_regs._1428_`` and ``_1432_``, 0.68 ns each), at +0.484 ns, so this mux sets both
  figures. At the typical corner the worst path is in the learner instead (``u_sample_regs.cfg_mu[2]`` to
  ``increment_magnitude[3]``).
* In ``func`` the scan inputs have +1.325 ns, the sample outputs +1.481 ns, the ADC inputs +1.757 ns (``adc_valid``
  to ``u_front.input_valid``) and the dither outputs +2.121 ns.
* The worst hold path (+0.072 ns) is again a scan hop, from a learner lane's ``written`` flag into a bank register.
* Sign-off's list gives the clock gate enables +0.536 ns of setup (``u_front.align_tag[1]`` to the gate of the
  learner's centres, slow) and +0.309 ns of hold (the gate of ``u_ring_node.stage_mid``, fast).

Path excerpts
-------------

The lines are from the rerun's reports, with ``...`` where lines are left out. Times are in ps on ASAP7 and in ns
on SG13G2.

ASAP7, ``func``, SS, setup, register to register. The launch clock reaches the history register at 176.0 ps through
the history gate, and the capture clock reaches the lane register 149.4 ps after its edge, so skew takes 26.6 ps.
Cells take 795 ps and wires 2.7 ps, the largest wire 0.7 ps.

.. code-block:: text

      0.837  175.955 ^ u_learner.g_history[1].u_history.code[210]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     68.820  244.776 v u_learner.g_history[1].u_history.code[210]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      ...
     50.103  642.850 ^ u_learner.g_half[1].g_phase[0].u_lane._1935_/CON (FAx1_ASAP7_75t_L)
      ...
     47.931  973.978 v u_learner.g_half[1].g_phase[0].u_lane._2020_/Y (AO222x2_ASAP7_75t_L)
             974.019   data arrival time
      ...
      0.202 1038.402 ^ u_learner.g_half[1].g_phase[0].u_lane.increment_magnitude[18]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
    -27.000 1011.402   clock uncertainty
     10.703 1022.105   clock reconvergence pessimism
    -19.929 1002.175   library setup time
              28.157   slack (MET)

ASAP7, FF, hold, register to register. The capture clock arrives 18.8 ps after the launch clock, and the only delay
on the path is the register's own clock to output.

.. code-block:: text

      0.819   87.018 ^ g_half[1].g_phase[0].u_kernel.g_product[2].product_value[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     36.417  123.435 v g_half[1].g_phase[0].u_kernel.g_product[2].product_value[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      0.125  123.560 v g_half[1].g_phase[0].u_kernel.partial_sum[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
      ...
      5.019  105.804 ^ g_half[1].g_phase[0].u_kernel.partial_sum[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.000  113.804   clock uncertainty
     -8.941  104.863   clock reconvergence pessimism
      7.905  112.768   library hold time
              10.792   slack (MET)

ASAP7, FF, hold, ring input. The input delay counts from the early clock arrival at the capturing register itself
(47.3 ps), while the check takes its late arrival (54.7 ps). The 7.4 ps between them is variation on one clock
path, which this check does not credit back. A hold buffer (``hold1978``) gives 16.2 ps of the path.

.. code-block:: text

      0.000   47.265 v input external delay
      0.825   48.090 v ring_in_data[0] (in)
     10.587   58.678 v input86/Y (BUFx3_ASAP7_75t_SL)
      1.132   59.810 v hold1978/A (BUFx2_ASAP7_75t_R)
     16.191   76.001 v hold1978/Y (BUFx2_ASAP7_75t_R)
      ...
      0.462   54.706 ^ u_ring_node.address[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.000   62.706   clock uncertainty
      0.000   62.706   clock reconvergence pessimism
      2.085   64.791   library hold time
              11.444   slack (MET)

ASAP7, SS, crossing from ``ring_clk`` to ``clk``. The bound ignores clock latency, so the path starts at 0. The gates
on the request address and the fetch mux take most of it, and wires take 27.1 ps, the largest 7.5 ps.

.. code-block:: text

      0.000    0.000 ^ u_ring_node.request_addr[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     68.979   68.979 v u_ring_node.request_addr[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      7.481  109.072 v _2781_/A (AND2x2_ASAP7_75t_SL)
      ...
    113.041  491.557 ^ u_sample_regs._1132_/Y (OA332x1_ASAP7_75t_R)
     79.938  574.687 ^ u_sample_regs._1136_/Y (AND4x1_ASAP7_75t_R)
      ...
             734.492   data arrival time
    889.000  889.000   max_delay
    -25.505  863.495   library setup time
             129.003   slack (MET)

SG13G2, ``func``, slow, setup, register to register. The launch clock arrives at 1.964 ns and the capture clock
1.796 ns after its edge, through the capture registers' gate, so skew takes 0.168 ns. Nine of the 19 gates are
buffers and inverters from timing repair (``rebuffer`` and ``fanout`` cells), and wires take 0.1 ns.

.. code-block:: text

      0.003    1.964 ^ u_learner.set_of_slot[2]$_SDFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
      0.443    2.407 ^ u_learner.set_of_slot[2]$_SDFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
      ...
      0.067    3.165 v _3068_/A (sg13g2_nand2_2)
      ...
      0.675    4.674 ^ u_sample_regs._1428_/Y (sg13g2_a22oi_1)
      0.684    5.368 v u_sample_regs._1432_/Y (sg13g2_nand4_1)
      ...
               6.403   data arrival time
      0.002    7.256 ^ u_sample_regs.capture[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
     -0.164    7.092   clock uncertainty
      0.101    7.193   clock reconvergence pessimism
     -0.359    6.834   library setup time
               0.431   slack (MET)

SG13G2, fast, hold, register to register. The capture clock arrives 0.142 ns after the launch clock, through the bank
slot's gate.

.. code-block:: text

      0.001    0.696 ^ u_learner.g_half[0].g_phase[0].u_lane.written$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      0.137    0.833 v u_learner.g_half[0].g_phase[0].u_lane.written$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)
      0.001    0.834 v u_learner.g_slot[1].u_slot.coef[27]$_SDFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
      ...
      0.002    0.838 ^ u_learner.g_slot[1].u_slot.coef[27]$_SDFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
      0.050    0.888   clock uncertainty
     -0.032    0.856   clock reconvergence pessimism
     -0.094    0.762   library hold time
               0.072   slack (MET)

Not read or not checked
-----------------------

* Of the two runs, only the summary and the timing folders were read. Sign-off's reports of pulse width, skew, slew,
  capacitance and fanout in those folders were not read, nor the reports of any other check.
* Setup at the fast corner and hold at the slow corner were timed in the rerun but are left out of the tables. Every
  class is worse at the corners that are shown.
* The clock gate enables were not among the rerun's classes, and their figures are sign-off's alone.
* The setup paths between ``ring_clk`` registers rest on the rerun alone. None of them sets a row of the tables.
* The rerun read the netlist that sign-off wrote, not its database. The paths agree to 0.1 ps, but the netlist was
  not compared with the database in any other way.
* The rerun script stays in the scratch build folder and is not kept in the repository.
