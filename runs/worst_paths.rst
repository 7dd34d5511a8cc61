Worst paths by class at sign-off
================================

The sign-off command times Midleton-CAL flat in modes ``func`` and ``shift`` at three corners on each kit, and gives
the worst path of each check (setup, hold, recovery and the output checks) for each mode and corner. We split these
into the classes of path that the constraints treat differently (input to register, register to register, register
to output, the two crossings between ``clk`` and ``ring_clk``, and the reset pins) and found the worst path of each,
to see which unit or interface holds the least margin. The layouts are those of release 1.2, from sign-off runs
``stack3-asap7`` and ``route-sg13g2``, which both gave ``SIGNOFF PASS``.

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
path across the clocks or from the reset pins, and the lines quoted in the excerpts come from the rerun. Six of the
seven excerpt paths also stand, with the same slack, in sign-off's reports of the five worst paths. The ADC input's
hold path on ASAP7 is not among them, because the five worst hold paths of ``clk`` are all tighter, so its slack
rests on sign-off's list alone.

Results
-------

Setup and recovery are given at the slow corner and hold at the fast corner, which is where every class has its
worst figure. The typical column gives the worst path of the same class at the typical corner, marked "other path"
where that is a different path. A row for ``func, shift`` holds the same path in both modes, at the same slack on
ASAP7 and within 0.3 ps on SG13G2. The crossings and reset pins are bounded to one sample period with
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
     - +218.8
     - +285.6
     - ``scan_in[5]``
     - ``u_learner.g_history[1].u_history.code[163]`` (SI)
   * - Input to register
     - ``shift``
     - SS
     - setup
     - +4501.3
     - +4568.1
     - ``scan_in[5]``
     - as above
   * - Register to register
     - ``func``
     - SS
     - setup
     - +23.7
     - +276.1, other path
     - ``g_half[0].g_phase[0].u_kernel.g_product[1].u_tree.top_digit_negative``
     - ``g_half[0].g_phase[0].u_kernel.g_product[1].product_value[13]``
   * - Register to register
     - ``shift``
     - SS
     - setup
     - +8861.7
     - +9114.1, other path
     - as above
     - as above
   * - Register to output
     - ``func``
     - SS
     - setup
     - +190.9
     - +272.1
     - ``u_output.out_sample[5]``
     - ``out_p0[5]``
   * - Register to output
     - ``shift``
     - SS
     - setup
     - +4454.1
     - +4529.7
     - ``u_ring_node.request_addr[0]``
     - ``scan_out[0]``
   * - Crossing, ``ring_clk`` to ``clk``
     - ``func, shift``
     - SS
     - setup, 889 ps bound
     - +104.0
     - +350.5
     - ``u_ring_node.request_addr[2]``
     - ``u_sample_regs.capture[23]``
   * - Crossing, ``clk`` to ``ring_clk``
     - ``func, shift``
     - SS
     - setup, 889 ps bound
     - +733.1
     - +788.5
     - ``u_sample_regs.capture[18]``
     - ``u_ring_node.hold[18]``
   * - Reset
     - ``func, shift``
     - SS
     - recovery, 889 ps bound
     - +873.2
     - +880.1
     - ``rst_n``
     - ``u_sample_reset_sync.stage2`` (RESETN)
   * - Input to register
     - ``func, shift``
     - FF
     - hold
     - +11.4
     - +17.5, other path
     - ``adc_p1a[12]``
     - ``u_front.input_code[26]``
   * - Register to register
     - ``func, shift``
     - FF
     - hold
     - +10.1
     - +15.8
     - ``g_half[1].g_phase[1].u_kernel.y[3]``
     - ``g_half[1].g_phase[1].u_kernel.y[2]`` (SI)
   * - Register to output
     - ``func, shift``
     - FF
     - hold
     - +51.9
     - +74.0
     - ``g_half[1].g_phase[1].u_kernel.g_product[1].u_tree.g_bit[6].g_carry.value``
     - ``scan_out[18]``

* The worst setup path of the level (+23.7 ps) is the final add of a kernel multiplier: the sign of the tree's top
  digit (``top_digit_negative``) through its merge with the correction row and the carry of the add, seven full
  adders among 15 gates, into the rounded ``product_value[13]``. The learner follows closely, with its accumulator
  add at +24.9 ps (``increment_negative[1]`` to ``word[41]`` of lane ``g_half[1].g_phase[0]``) and its increment at
  +35.4 ps. At the typical corner the learner's increment is the worst path of the class. The other classes keep far
  more margin. The crossing into ``clk`` has +104.0 ps of its 889 ps bound, and in ``func`` the sample outputs have
  +190.9 ps, the scan inputs +218.8 ps, the dither outputs +233.2 ps and the ADC inputs +314.6 ps (``adc_p0b[10]``
  to ``u_front.input_code[38]``).
* The worst hold path (+10.1 ps) is a scan hop from one kernel register straight into the scan input of the next,
  with no cell between. The ADC inputs follow at +11.4 ps and the ring input ``ring_in_data[7]`` at +11.8 ps (to
  ``u_ring_node.address[7]``), both counted from a minimum input delay of 0.
* The enables of the 91 clock gates are endpoints outside these classes. Sign-off's list gives them +116.1 ps of
  setup (``u_front.align_tag[4]`` to the gate of the learner's centres, SS) and +53.6 ps of hold (``partial_valid``
  to the gate of kernel ``g_half[0].g_phase[0]``, FF).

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
     - +1.274
     - +1.764
     - ``scan_in[13]``
     - ``u_learner.g_slot[2].u_slot.centre[2]`` (SCD)
   * - Input to register
     - ``shift``
     - slow
     - setup
     - +17.508
     - +17.998
     - ``scan_in[13]``
     - as above
   * - Register to register
     - ``func``
     - slow
     - setup
     - +0.350
     - +2.326, other path
     - ``u_learner.set_of_slot[3]``
     - ``u_sample_regs.capture[8]``
   * - Register to register
     - ``shift``
     - slow
     - setup
     - +33.855
     - +35.830, other path
     - ``u_learner.set_of_slot[3]``
     - ``u_sample_regs.capture[8]``
   * - Register to output
     - ``func``
     - slow
     - setup
     - +1.426
     - +1.889
     - ``u_output.out_sample[9]``
     - ``out_p0[9]``
   * - Register to output
     - ``shift``
     - slow
     - setup
     - +17.452
     - +17.986
     - ``u_ring_node.hold[10]``
     - ``scan_out[0]``
   * - Crossing, ``ring_clk`` to ``clk``
     - ``func, shift``
     - slow
     - setup, 5.46 ns bound
     - +0.330
     - +2.429, other path
     - ``u_ring_node.request_data[20]``
     - ``u_learner.g_half[0].g_phase[1].u_lane.word[20]``
   * - Crossing, ``clk`` to ``ring_clk``
     - ``func, shift``
     - slow
     - setup, 5.46 ns bound
     - +4.087
     - +4.639
     - ``u_sample_regs.capture[22]``
     - ``u_ring_node.hold[22]``
   * - Reset
     - ``func, shift``
     - slow
     - recovery, 5.46 ns bound
     - +4.096
     - +4.635
     - ``rst_n``
     - ``u_sample_reset_sync.stage2`` (RESET_B)
   * - Input to register
     - ``func, shift``
     - fast
     - hold
     - +0.080
     - +0.157
     - ``ring_in_data[6]``
     - ``u_ring_node.address[6]``
   * - Register to register
     - ``func, shift``
     - fast
     - hold
     - +0.071
     - +0.132
     - ``u_ring_reset_sync.stage1``
     - ``u_ring_reset_sync.stage2``
   * - Register to output
     - ``func, shift``
     - fast
     - hold
     - +0.107
     - +0.211
     - ``u_front.dither[23]``
     - ``dither_p1b[5]``

* The worst setup path of the level (+0.330 ns) is the crossing from ``ring_clk`` into ``clk`` that carries a ring
  write into a learner lane's working accumulator (``request_data[20]`` to ``word[20]``). Ten of its 13 gates are
  buffers and inverters from timing repair. At the typical corner the worst crossing is another write of the same
  kind (``request_data[18]`` to ``word[42]`` of lane ``g_half[0].g_phase[0]``).
* Within ``clk`` the worst path (+0.350 ns) runs from the learner's ``set_of_slot[3]`` through the fetch mux of
  ``u_sample_regs`` into ``capture[8]``, and the mux's last three gates (``u_sample_regs._1697_``, ``_1701_`` and
  ``_1729_``) take 2.21 ns of it. Sign-off's list gives the ring's read crossing into the same register (from
  ``u_ring_node.request_addr[3]``) +0.373 ns. At the typical corner the worst path within ``clk`` is in the learner
  instead (``u_sample_regs.cfg_mu[0]`` to ``increment_magnitude[4]``).
* In ``func`` the scan inputs have +1.274 ns, the sample outputs +1.426 ns, the ADC inputs +1.756 ns
  (``adc_p1a[10]`` to ``u_front.input_code[24]``) and the dither outputs +1.860 ns.
* The worst hold path (+0.071 ns) is the hop between the two stages of the ring clock's reset synchronizer, and the
  same hop in the sample clock's synchronizer follows at +0.072 ns. The worst input is the ring input
  ``ring_in_data[6]`` at +0.080 ns.
* Sign-off's list gives the clock gate enables +0.565 ns of setup (``u_front.align_tag[0]`` to the gate of bank
  slot 2, slow) and +0.312 ns of hold (the gate of the operand registers of multiplier
  ``g_half[1].g_phase[0].u_kernel.g_product[1]``, fast).

Path excerpts
-------------

The lines are from the rerun's reports, with ``...`` where lines are left out. Times are in ps on ASAP7 and in ns
on SG13G2.

ASAP7, ``func``, SS, setup, register to register. The launch clock reaches the tree register at 179.9 ps through
the datapath gate and the tree's own gate, and the capture clock reaches the product register 150.7 ps after its
edge through the datapath gate and the product gate, so skew takes 29.3 ps. Cells take 806 ps and wires 1.6 ps, the
largest wire 0.4 ps.

.. code-block:: text

      0.699  179.924 ^ g_half[0].g_phase[0].u_kernel.g_product[1].u_tree.top_digit_negative$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    103.939  283.863 v g_half[0].g_phase[0].u_kernel.g_product[1].u_tree.top_digit_negative$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      ...
     82.827  366.849 ^ g_half[0].g_phase[0].u_kernel._1270_/CON (FAx1_ASAP7_75t_R)
      ...
     64.146  987.682 v g_half[0].g_phase[0].u_kernel._1368_/Y (XNOR2x2_ASAP7_75t_R)
      0.016  987.698 v g_half[0].g_phase[0].u_kernel.g_product[1].product_value[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
             987.698   data arrival time
      ...
      0.660 1039.652 ^ g_half[0].g_phase[0].u_kernel.g_product[1].product_value[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -27.000 1012.652   clock uncertainty
     18.658 1031.310   clock reconvergence pessimism
    -19.909 1011.401   library setup time
      ...
              23.703   slack (MET)

ASAP7, FF, hold, register to register. Both registers take their clock from the kernel's gate, and the capture clock
arrives 17.4 ps after the launch clock, of which reconvergence pessimism gives back 16.8 ps. The only delay on the
path is the register's own clock to output.

.. code-block:: text

      1.826   87.980 ^ g_half[1].g_phase[1].u_kernel.y[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
     25.237  113.217 v g_half[1].g_phase[1].u_kernel.y[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
      0.070  113.287 v g_half[1].g_phase[1].u_kernel.y[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
      ...
      2.422  105.366 ^ g_half[1].g_phase[1].u_kernel.y[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.000  113.366   clock uncertainty
    -16.791   96.576   clock reconvergence pessimism
      6.643  103.218   library hold time
      ...
              10.069   slack (MET)

ASAP7, FF, hold, ADC input. The input delay counts from the early clock arrival at the reference register of the
port budgets (the register nearest the mean arrival, here a kernel operand register, at 86.9 ps), while the check
takes the late arrival at the capturing register (103.0 ps), which hangs on another branch of the tree without a
gate. The 16.0 ps between them counts against hold, and a path from a port gets no reconvergence pessimism back. Two
hold buffers (``hold1694`` and ``hold1695``) give 27.8 ps of the path.

.. code-block:: text

      0.586   86.929 ^ g_half[0].g_phase[1].u_kernel.g_product[1].operand[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.000   86.929 v input external delay
      1.839   88.767 v adc_p1a[12] (in)
      ...
      9.604   98.372 v input58/Y (BUFx3_ASAP7_75t_SL)
      0.516   98.888 v hold1694/A (BUFx2_ASAP7_75t_R)
     11.799  110.687 v hold1694/Y (BUFx2_ASAP7_75t_R)
      ...
     15.996  126.706 v hold1695/Y (BUFx4_ASAP7_75t_R)
      0.021  126.727 v u_front.input_code[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      ...
      1.218  102.953 ^ u_front.input_code[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.000  110.953   clock uncertainty
      0.000  110.953   clock reconvergence pessimism
      4.361  115.314   library hold time
      ...
              11.413   slack (MET)

ASAP7, SS, crossing from ``ring_clk`` to ``clk``. The bound ignores clock latency, so the path starts at 0. The
gates on the request address and the fetch mux take most of it, and wires take 19.9 ps, the largest 3.9 ps.

.. code-block:: text

      0.000    0.000 ^ u_ring_node.request_addr[2]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
     70.489   70.489 v u_ring_node.request_addr[2]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
      ...
      3.862  377.743 ^ u_sample_regs._1372_/C1 (OA332x1_ASAP7_75t_R)
    122.135  499.878 ^ u_sample_regs._1372_/Y (OA332x1_ASAP7_75t_R)
      ...
             747.354   data arrival time
      ...
    889.000  889.000   max_delay
    -37.602  851.398   library setup time
      ...
             104.044   slack (MET)

SG13G2, ``func``, slow, setup, register to register. The launch clock arrives at 1.898 ns and the capture clock
1.743 ns after its edge, through the capture registers' gate, so skew takes 0.155 ns. Six of the 12 gates are
buffers and inverters from timing repair (``rebuffer`` and ``fanout`` cells), and wires take 0.1 ns.

.. code-block:: text

      0.001    1.898 ^ u_learner.set_of_slot[3]$_SDFFE_PP1P_/CLK (sg13g2_sdfrbpq_2)
      0.514    2.412 v u_learner.set_of_slot[3]$_SDFFE_PP1P_/Q (sg13g2_sdfrbpq_2)
      ...
      0.822    4.940 ^ u_sample_regs._1697_/Y (sg13g2_a22oi_1)
      0.012    4.953 ^ u_sample_regs._1701_/A (sg13g2_nand4_1)
      0.616    5.568 v u_sample_regs._1701_/Y (sg13g2_nand4_1)
      0.002    5.570 v u_sample_regs._1729_/C (sg13g2_or4_2)
      0.771    6.341 v u_sample_regs._1729_/X (sg13g2_or4_2)
      0.029    6.370 v u_sample_regs.capture[8]$_DFF_P_/D (sg13g2_sdfrbpq_1)
               6.370   data arrival time
      ...
      0.001    7.203 ^ u_sample_regs.capture[8]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     -0.164    7.039   clock uncertainty
      0.112    7.151   clock reconvergence pessimism
     -0.430    6.721   library setup time
      ...
               0.350   slack (MET)

SG13G2, slow, crossing from ``ring_clk`` to ``clk``. The path starts at 0, as on ASAP7. The ten repair cells take
3.57 ns, the slowest of them (``rebuffer5423``, an ``inv_1``) 0.85 ns. The lane's three gates before the register
take 0.58 ns and wires 0.17 ns.

.. code-block:: text

      0.000    0.000 ^ u_ring_node.request_data[20]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
      0.458    0.458 v u_ring_node.request_data[20]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
      ...
      0.596    3.113 ^ rebuffer5415/X (sg13g2_buf_2)
      ...
      0.852    4.182 ^ rebuffer5423/Y (sg13g2_inv_1)
      ...
      0.293    4.496 v u_learner.g_half[0].g_phase[1].u_lane._1918_/Y (sg13g2_o21ai_1)
      ...
      0.113    4.779 v u_learner.g_half[0].g_phase[1].u_lane._1920_/Y (sg13g2_nand2_1)
      0.000    4.779 v u_learner.g_half[0].g_phase[1].u_lane.word[20]$_SDFFE_PP0P_/D (sg13g2_sdfrbpq_1)
               4.779   data arrival time
      ...
      5.460    5.460   max_delay
     -0.351    5.109   library setup time
      ...
               0.330   slack (MET)

SG13G2, fast, hold, register to register. The two stages of the synchronizer hang on the same leaf buffer, so the
0.037 ns between the early launch clock and the late capture clock comes back in full as reconvergence pessimism.
The only delay on the path is the first stage's clock to output.

.. code-block:: text

      0.001    0.352 ^ u_ring_reset_sync.stage1$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
      0.101    0.453 v u_ring_reset_sync.stage1$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
      0.000    0.453 v u_ring_reset_sync.stage2$_DFF_PN0_/D (sg13g2_dfrbpq_1)
               0.453   data arrival time
      ...
      0.001    0.389 ^ u_ring_reset_sync.stage2$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
      0.050    0.439   clock uncertainty
     -0.037    0.403   clock reconvergence pessimism
     -0.021    0.382   library hold time
      ...
               0.071   slack (MET)

Not read or not checked
-----------------------

* Of the two runs, only the summary and the timing folders were read, and the netlist for its count of clock gates.
  Sign-off's reports of pulse width, skew, slew, capacitance and fanout in those folders were not read, nor the
  reports of any other check.
* Setup at the fast corner and hold at the slow corner were timed in the rerun but are left out of the tables. Every
  class is worse at the corners that are shown.
* The clock gate enables were not among the rerun's classes, and their figures are sign-off's alone.
* The setup paths between ``ring_clk`` registers rest on the rerun alone. None of them sets a row of the tables.
* The rerun read the netlist that sign-off wrote, not its database. The paths agree to 0.1 ps, but the netlist was
  not compared with the database in any other way.
* The rerun script stays in the scratch build folder and is not kept in the repository.
