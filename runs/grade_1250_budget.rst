Timing budget of the 1.25 GHz grade on the release 2.0 layout
=============================================================

Before any layout run at 800 ps, we timed the routed ASAP7 layout of release 2.0 (final DEF md5 ``2a364a25``, sign-off
run ``r20-asap7``) with the constraints of the grade: ``constraints/asap7_fast/func.sdc``, with the sample clock at
800 ps, 24 ps of setup uncertainty, and the port budgets and crossing bounds as shares of the new period. The layout
was copied into the grade's build folder and sign-off was run with ``--only slack,clocks,sdc,constrained`` (run
``budget-r20-fast``). Its slow-corner SPEF was then read into ``scripts/timing_budget.tcl`` (OpenSTA 3.1.0, 4
threads, the slow Liberty files of ``flow/asap7/settings.tcl``, clocks propagated), which sorts the failing endpoints
by unit and by class of path and splits the worst path of each unit.

Sign-off's verdict on the layout as it stands::

  fail setup/func/SS: -0.03416 ns (at least 0), u_learner.g_history[1].u_history.code[168]$_DFF_P_/QN to
       u_learner.g_half[1].g_phase[1].u_lane.increment_magnitude[15]$_DFF_P_/D; 30 of 9325 endpoints miss,
       by 0.4623 ns in all
  pass output_setup/func/SS: 0.15141 ns
  pass hold/func/FF: 0.011041 ns

The ring-to-fetch crossing, now bounded to 800 ps, keeps +58 ps (``request_addr`` to ``capture``), and the clocks,
SDC and constraint checks pass.

Failing endpoints
-----------------

All 30 failing endpoints lie in the learner. Slack in ps, with the next 71 endpoints within 25 ps of zero in the
last column.

.. list-table::
   :header-rows: 1

   * - Unit
     - Class (start register to end register)
     - Failing
     - WNS
     - TNS
     - 0 to +25 ps
   * - learner lane 1.1
     - history ``code`` to ``increment_magnitude``
     - 10
     - -34.2
     - -228.5
     - 0
   * - learner lane 1.1
     - history ``dither`` to ``increment_magnitude``
     - 4
     - -24.5
     - -57.4
     - 9
   * - learner lane 1.0
     - history ``dither`` to ``increment_magnitude``
     - 1
     - -16.7
     - -16.7
     - 11
   * - learner lane 0.1
     - ``increment_negative`` to accumulator ``word``
     - 12
     - -18.9
     - -141.0
     - 13
   * - learner lane 0.1
     - history ``code`` to ``increment_magnitude``
     - 1
     - -5.5
     - -5.5
     - 13
   * - learner
     - kernel sum ``y`` to error ``sign_negative``
     - 2
     - -7.4
     - -13.1
     - 2

Near zero there are also the kernel lanes' multiplier trees (12 endpoints between +0.7 and +21 ps, tap register to
partial-product sum) and lane 0.0's increments.

Worst path of each failing unit
-------------------------------

At the slow corner, in ps. Launch and capture are the clock arrivals at the two registers, and the cells and wires
add up the data path after the launch register's clock-to-output.

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack
     - Launch clock
     - Capture clock
     - Clock to Q
     - Cells
     - Levels
     - Wires
     - Setup
   * - lane 1.1, increment
     - -34.2
     - 183.4
     - 146.7
     - 75.2
     - 684.9
     - 24
     - 4.3
     - 15.3
   * - lane 0.1, accumulator
     - -18.9
     - 188.2
     - 147.8
     - 107.1
     - 614.5
     - 17
     - 4.8
     - 34.3
   * - lane 1.0, increment
     - -16.7
     - 179.2
     - 147.1
     - 69.1
     - 691.3
     - 26
     - 4.6
     - 12.4
   * - learner, error sign
     - -7.4
     - 177.1
     - 151.4
     - 72.0
     - 656.5
     - 18
     - 5.6
     - 29.8

What the budget shows
---------------------

* The paths are logic, not wire. Wires are 4 to 6 ps of each path, and the cells 615 to 691 ps over 17 to 26
  levels. The worst class is the increment, where the regressor read from the history is shifted by ``MU`` and
  rounded, not the accumulator's add. The add (``increment_negative`` to ``word``) fails only in lane 0.1, where
  synthesis at 889 ps had built it as a ripple of full adders.
* Every failing path launches 26 to 40 ps after it captures. The launching registers (history, increment, kernel sum)
  sit behind a unit gate and a fine gate, the capturing ones behind one gate, and the 5% derate on 150 to 190 ps of
  insertion accounts for a further 16 ps, of which reconvergence gives back 6. The accumulator's own loop (``word``
  to ``word``) has its full period and is not among the failures. A tree that clocked the increment and sign
  registers later would lend the increment paths time that the paths behind them (increment to ``word``, four
  endpoints within 25 ps) would then lose.
* The SLVT share of the layout is 9.5% against the cap of 25%, and 2,202 SLVT cells were placed by repair at 889 ps,
  so repair has room.

Plan
----

1. The flow alone at 800 ps: synthesis maps the increment, the add and the error sign for the shorter period, and
   setup repair takes SLVT where the slack needs it. This is judged at placement and after the tree.
2. If that misses: a placement and tree plan for the learner lanes, with the lanes kept beside their history, and the
   sign and increment registers clocked from the same tree level as the registers that they feed.
3. Only with a path report that shows the logic itself over the period: a change to the RTL at the path's cause
   (for example the rounding of the increment split over the stage before it), at the same latency of 8 cycles.

The first step closed the grade (run record "Closure of the 1.25 GHz grade").
