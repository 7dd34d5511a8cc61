Reach of the timing exceptions
==============================

The common constraints of both kits hold six path exceptions: a bound of one sample period from ``rst_n`` and
``ring_rst_n``, with their hold cut, and a bound of one sample period in each direction between ``clk`` and
``ring_clk``, with hold cut between the two clocks. Sign-off counts eight exceptions, these six and the case
analysis of each mode's file, and reports 5,736 of 18,770 endpoints as excepted (runs ``freeze-asap7`` and
``freeze-sg13g2``). We measured what each exception reaches, because a bound from a reset pin could travel through
the clear arc of a synchronizer flop into the synchronous reset of every register, and a loose bound or a cut hold
there would hide paths inside one clock.

Method
------

``checks/exception_reach.tcl`` runs in OpenSTA on a final netlist and its slow-corner parasitics, once for each
mode's constraints. It records every exception as the constraints set it, then finds the endpoints of the paths on
its points: for a bound in the setup search with the bound in place, for a hold exception in the hold search once
it is lifted. For each clock it takes the worst setup and hold slack from every register of that clock to every
register and clock gate enable of the same clock, with all exceptions and again with none. The check fails if any
of these paths falls under a bound, if any slack or endpoint differs between the two, if a register has two clocks,
or if an endpoint is unconstrained. It also reports how far each exception would reach in a timer that times through
the flops' asynchronous clear arcs.

OpenSTA passes no clock through an ASAP7 clock gate whose test input is held at 1, which leaves 6,630 endpoints
untimed in shift mode. The script sets those test inputs to 0 instead, on both kits, so that every register is
clocked.

It ran on the freeze layouts of both kits (the layouts of sign-off runs ``freeze-asap7`` and ``freeze-sg13g2``,
built at commit 9a1caae), in both modes::

   KIT_DIR=flow/asap7 REACH_NETLIST=final.v REACH_SPEF=final.spef REACH_SDC=constraints/asap7/func.sdc \
     REACH_REPORT=asap7_func.txt sta -no_init -exit -threads 4 checks/exception_reach.tcl

SG13G2 read ``final_slow.spef``, the extraction scaled as sign-off takes its slow corner.

Results
-------

Every exception reaches the same number of endpoints in both modes and on both kits, 1,434 in all.

.. list-table::
   :header-rows: 1

   * - Exception
     - Endpoints
     - Endpoints with clear arcs timed
     - Examples
   * - ``set_max_delay`` from ``rst_n ring_rst_n``
     - 4
     - 2,022
     - ``u_sample_reset_sync.stage1$_DFF_PN0_/RESETN``, ``u_ring_reset_sync.stage2$_DFF_PN0_/RESETN``
   * - ``set_false_path -hold`` from ``rst_n ring_rst_n``
     - 0 (4 on the same points in the setup search)
     - 2,022
     - as above
   * - ``set_max_delay`` from ``clk`` to ``ring_clk``
     - 26
     - 26
     - ``u_ring_node.hold[0]$_DFF_P_/D``, ``u_ring_node.u_acknowledge_sync.stage1$_DFF_P_/D``
   * - ``set_max_delay`` from ``ring_clk`` to ``clk``
     - 1,404
     - 1,404
     - ``u_learner.centre[0]$_SDFFE_PP0P_/D``, ``u_learner.g_slot[0].u_slot.coef[0]$_SDFFE_PP0P_/D``,
       ``u_sample_regs.capture[0]$_DFF_P_/D``
   * - ``set_false_path -hold`` from ``clk`` to ``ring_clk``
     - 26
     - 26
     - as the bound
   * - ``set_false_path -hold`` from ``ring_clk`` to ``clk``
     - 1,404
     - 1,404
     - as the bound

On SG13G2 the reset pins end at ``RESET_B``. The counts are those before and after this record, since the
constraints were left as they are (see Decision).

* The reset bound ends at the clear pins of the four reset synchronizer flops, which is what its written reason
  names. OpenSTA times through a flop's preset and clear arcs only when asked, and neither the flow nor sign-off
  asks. Where they are timed, the bound goes on through the synchronizers into the synchronous resets of 2,022
  endpoints (1,559 of them register inputs in the learner) and meets there with +0.166 ns on ASAP7 and +0.495 ns
  on SG13G2.
* The hold exception on the reset pins cuts no hold path that the timer would time, because the pins carry no
  input delay, so there is no early arrival on them. Sign-off wants each bounded input's hold cut, so it stays.
* From ``ring_clk`` to ``clk`` the bound reaches the registers that a ring write or fetch loads (1,344 bits of
  ``W``, the bank slots and the centres, 24 capture bits, 16 configuration bits and the 4 ``written`` flags), the
  enables of the 13 clock gates in front of them, ``acknowledge``, and the first stages of the request and
  reset-state synchronizers. From ``clk`` to ``ring_clk`` it reaches the 24 ``hold`` bits and the two
  synchronizers. A listing of the same ASAP7 searches by register, from each ring start point, shows that the raw
  request and the ring's reset state reach only their synchronizers. The script does not keep this listing.
* No path inside one clock is excepted. From ``clk`` to ``clk`` the script compares 8,990 endpoints, from
  ``ring_clk`` to ``ring_clk`` 215, in setup and hold.

Sign-off's figure of 5,736 excepted endpoints is four times 1,434, as if each mode's endpoints were counted once
for setup and once for hold.

.. code-block:: text

   exception 1, common.sdc:57: set_max_delay -ignore_clock_latency -from ring_rst_n rst_n
     setup search: 4 endpoints, such as u_ring_reset_sync.stage1$_DFF_PN0_/RESETN, ...
     setup search with clear arcs timed: 2022 endpoints, worst slack 0.166 ns
   clk to clk, setup: 8990 endpoints, 0 under a bound, 0 changed by the exceptions
   ring_clk to ring_clk, hold: 215 endpoints, 0 under a bound, 0 changed by the exceptions
   PASS exception reach, func: exceptions reach 4, 0, 26, 1404, 26, 1404 endpoints, none a path within one clock

Decision
--------

The constraints are unchanged. Each exception reaches what its reason names. Narrowing the reset bound to the
synchronizers' clear pins would change nothing in this timer, and would leave the assertion through the clear arcs
without any bound in a timer that times them, where the present bound holds it to one sample period and meets. The
release is timed as an ordinary ``clk`` or ``ring_clk`` path from the second synchronizer stage, and the comparison
above shows that the exceptions change none of those paths.

Sign-off's ``sdc``, ``constrained`` and ``exceptions`` checks pass on the same layouts with these constraints::

   PASS  constrained  19 of 19 items passed, 245 s
   PASS  exceptions   3 of 3 items passed, 245 s
   PASS  sdc          23 of 23 items passed, 245 s
   figures: timed_endpoints=18770 exceptions=8 excepted_endpoints=5736 max_delays_ns=0.889

SG13G2 gave the same items and figures, with ``max_delays_ns=5.46``.

A failing input
---------------

The check was run on two copies of the ASAP7 constraints, each with one line added to ``common.sdc``, in mode
``func``. Both fail, with exit status 1.

.. code-block:: text

   set_max_delay 889 -ignore_clock_latency -from [get_clocks clk]
   clk to clk, setup: 8990 endpoints, 8990 under a bound, 8990 changed by the exceptions
   FAIL setup paths from clk to clk fall under a bound, such as u_learner.g_half[1].g_phase[1].u_lane.word[17]$_SDFFE_PP0P_/D
   FAIL the exceptions change setup paths from clk to clk, such as g_half[0].g_phase[0].u_kernel.clip$_DFF_P_/D
   FAIL exception reach, func: 2 failures

   set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks ring_clk]
   ring_clk to ring_clk, hold: 215 endpoints, 0 under a bound, 215 changed by the exceptions
   FAIL the exceptions change hold paths from ring_clk to ring_clk, such as u_ring_node.access_ring$_DFF_P_/D
   FAIL exception reach, func: 1 failures

Not checked
-----------

* Only the slow corner was read. Reach does not depend on the corner, and no slack of the fast or typical corner
  was compared.
* In shift mode the clock gates' test inputs were set to 0 so that OpenSTA clocks the gated registers. The gates'
  enables were then timed in shift as in ``func``.
* Paths from ports and to ports are outside the comparison inside one clock. The reset and crossing exceptions
  start at ports or at a clock, so they cannot take a path between registers of one clock, but a future
  exception on a port is not covered.
* How sign-off counts its excepted endpoints was not traced. The match with four times 1,434 is arithmetic, not a
  reading of its method.
* When this section was written, the script was not yet run by ``make`` or CI. ``make check-exceptions`` and
  ``make signoff`` run it now, and CI does not.

Same-clock comparison without pessimism removal
-----------------------------------------------

One ``make signoff`` in a clean clone of commit 4958f3d failed this check on the ASAP7 release 1.2 layout in shift
mode, and four later runs of ``make KIT=asap7 check-exceptions`` on the same layout passed::

   clk to clk, setup: 8990 endpoints, 0 under a bound, 1 changed by the exceptions
   FAIL the exceptions change setup paths from clk to clk, such as u_front.align_x[50]$_DFF_P_/D
   FAIL exception reach, shift: 1 failures

We ran the script directly on that layout, as the Makefile does, with the reports under a scratch folder. In 15 runs
at 8 threads it failed once, at 14 bits of ``g_half[1].g_phase[0].u_kernel.g_product[1].product_value``. A copy of
the script then repeated the same-clock searches six times in one process, three times with the exceptions and
three times without them, and printed every endpoint's slack and startpoint to full precision. At 8 threads, 5 of
72 searches in 12 runs gave a different worst slack at one of the two places seen to fail, with or without the
exceptions:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Usual worst path, slack
     - Other path, slack
   * - ``u_front.align_x[50]$_DFF_P_/D``
     - from ``u_sample_regs.cfg_dlat_b[0]``, 9116.00390625 ps
     - from ``u_sample_regs.cfg_dlat_b[1]``, 9116.001953125 ps
   * - ``...g_product[1].product_value[0]$_DFF_P_/D``
     - from ``u_tree.g_bit[5].g_carry.value``, 9191.859375 ps
     - from ``u_tree.g_bit[5].g_sum.value``, 9191.8681640625 ps

Both paths to ``align_x[50]`` part from the capture clock's path at ``clkbuf_0_clk`` and get the same 6.5964 ps of
clock reconvergence pessimism removal (CRPR). The one from ``cfg_dlat_b[1]`` arrives 0.0015 ps later (703.3433 against
703.3418 ps), so the usual search drops the worse of the two. At the product bits the other path is the better one,
by 0.007 to 0.009 ps. The check compares slacks to within 1e-6 ps, so a change in either of the two searches that it
compares fails it. At 1 and 4 threads, 48 and 60 searches gave the usual figures every time.

With CRPR on, OpenSTA's search keeps an arrival for each launching clock pin and prunes those that it finds cannot
be the worst. Which of the two nearly equal paths it reported changed from one search to the next at 8 threads. The
exceptions play no part in it. The script now turns CRPR off before its first search. Each endpoint's worst slack
then comes from its latest arrival (earliest for hold) against one required time, so the search order cannot change
it. CRPR credits back the spread of the shared clock path, which no exception changes, and the comparison still
takes the worst path of every endpoint with and without the exceptions. Its slacks are more pessimistic by the
credit (``align_x[50]`` now has 9109.4053 ps, from ``cfg_dlat_b[1]``). The comparison keeps its 1e-6 ps, with no
tolerance added. The reach counts and the worst slacks with clear arcs timed are the same as before at the printed
precision, and the report's first line now says that CRPR is off. In 20 runs of the six-search copy at 8 threads
with CRPR off, all 120 searches gave the same slack and startpoint at every endpoint.

The fixed script ran on the release 1.2 layouts of both kits, in both modes, at 8 and at 4 threads. The reports carry
no date, and their MD5 sums were compared as written.

.. list-table::
   :header-rows: 1

   * - Kit, mode
     - Before, 8 threads
     - After, 8 threads
     - After, 4 threads
     - Report MD5 after
   * - ASAP7, shift
     - 15 runs, 1 failed
     - 20 runs, none failed
     - 5 runs, none failed
     - ``071e2f32``, in all 25
   * - ASAP7, func
     - 10 runs, none failed
     - 5 runs, none failed
     - 5 runs, none failed
     - ``78b1f225``, in all 10
   * - SG13G2, shift
     - not run
     - 5 runs, none failed
     - 5 runs, none failed
     - ``bf2618bb``, in all 10
   * - SG13G2, func
     - not run
     - 5 runs, none failed
     - 5 runs, none failed
     - ``60597e6e``, in all 10

The check still fails on a bad input. We ran it on two copies of the ASAP7 constraints, each with one line added to
``common.sdc``, at 8 threads. Both failed, with exit status 1.

.. code-block:: text

   set_multicycle_path 2 -setup -from [get_cells {u_sample_regs.cfg_dlat_b[*]$_SDFF_PP0_}] \
     -to [get_cells {u_front.align_x[*]$_DFF_P_}]
   clk to clk, setup: 8990 endpoints, 0 under a bound, 30 changed by the exceptions
   clk to clk, hold: 8990 endpoints, 0 under a bound, 30 changed by the exceptions
   FAIL the exceptions change setup paths from clk to clk, such as u_front.align_x[30]$_DFF_P_/D
   FAIL the exceptions change hold paths from clk to clk, such as u_front.align_x[30]$_DFF_P_/D
   FAIL exception reach, shift: 2 failures

   set_false_path -from [get_cells {u_sample_regs.cfg_dlat_b[*]$_SDFF_PP0_}] \
     -to [get_cells {u_front.align_x[*]$_DFF_P_}]
   clk to clk, setup: 8990 endpoints, 0 under a bound, 30 changed by the exceptions
   clk to clk, hold: 8990 endpoints, 0 under a bound, 0 changed by the exceptions
   FAIL the exceptions change setup paths from clk to clk, such as u_front.align_x[30]$_DFF_P_/D
   FAIL exception reach, func: 1 failures

The false path changes no hold figure, because no worst hold path to these bits starts at ``cfg_dlat_b``. Its
setup change alone fails the check.

Not checked:

* The race itself was not traced in OpenSTA. We saw it only at 8 threads on ASAP7 in shift mode. SG13G2 was not run
  before the fix, and the runs at 1 and 4 threads and in func mode are too few to show that it cannot happen there.
* The comparison looks at the worst path of each endpoint only. An exception on a path that is not the latest (or
  earliest) arrival at its endpoint changes nothing that the check compares, with CRPR on or off.
* ``make check-exceptions`` itself was not run after the fix, to leave the build folders as they are. Each run used
  the recipe's variables and arguments, with the report in a scratch folder.
