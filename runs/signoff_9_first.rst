First full sign-off, IHP
========================

Run 9 repeated the routing of run 8 on the same clock-tree databases, to the end, and took IHP
through the first ECO stage and the final stage to GDS. Detailed routing of IHP reached no
violation in its third pass, and the antenna rounds added diodes until ``check_antennas`` was
clean. The ECO stage of commit 9e1b18a, timed on one nominal extraction, removed
599 cells that drove nothing (prefix-adder terms that no later level reads), gave
``test_mode`` a port buffer and a fanout tree, and rerouted the changed nets.
``signoff run signoff/frec_sg13g2.toml`` then ran in full in 45 minutes, 39 of them in DRC::

   OPEN  antenna      0 of 1 items passed
         fail nets: 2 nets break an antenna rule: net9264 on Metal4 at fanout9262/A (ratio 224.08,
         at most 200.00), net9235 on Metal3 at fanout9230/A (ratio 231.03, at most 200.00)
   OPEN  electrical   13 of 19 items passed
         fail slew/func/slow_1p08V_125C: 796 pins over; worst gen_lane[0].u_lane/u_xtalk/
         gen_cell[0].couple_east_word[9]$_DFF_P_/RESET_B 3.965 ns (at most 2.507)
   OPEN  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.034693 ns (at least 0), u_regs/bus_addr[5]$_SDFF_PP0_/Q
         to u_weights/rdata[6]$_SDFF_PP0_/D; 2 of 8529 endpoints miss, by 0.03883 ns in all

Every other check passed on its own items: DRC with no violation, LVS, routing (no router
marker, no open or short), grid, IR drop, crossings, equivalence, gate simulation on the final
netlist, structure, clocks, constraints and exceptions. Each of those still failed once on its
pending row, which the run found stale, and ``record`` had no row yet.

.. table:: Run 9, IHP, sign-off figures

   ==============================  =================
   Figure                          Value
   ==============================  =================
   setup slack, func, slow         -0.035 ns
   hold slack, fast                +0.045 ns
   clock latency, slow             2.04 ns
   clock skew (sign-off)           0.22 ns
   port skew                       0.088 ns
   clock pin slew                  61 ps
   power, workload                 78.0 mW
   static IR drop                  0.12% (1.48 mV)
   DRC and router violations       0
   placed cells                    43,191
   cell area, utilization          670,613 um2, 66.3%
   ==============================  =================

The own checks on the same final database passed: the scan flush through nine chains (518 to
519 flops on ``clk``, 42 on ``cfg_clk``), the four-state reset run on the final netlist, the
target script (insertion 2.26, 1.44 and 0.99 ns, skew 0.42, 0.28 and 0.19 ns at slow, typical
and fast, from sign-off's parasitics) and the row check, whose views and flat timing agreed
within 17 ps at every corner on every exchange path.

Causes and fixes
----------------

* Setup. The ECO stage timed the nominal extraction, while sign-off takes the IHP capacitance
  12% up at the slow corner. The extraction now writes one SPEF a corner with that scaling.
* Reset pin slew. Synthesis gives each module one tie cell, and on IHP it holds the reset pin
  of every flop that has no reset, up to 501 pins on one net. ``repair_design`` leaves tie nets
  alone. The ECO stage now splits each tie net by location into groups of at most eight loads,
  each with a tie cell at its centre (562 tie cells in place of 16).
* Antennas. The two nets were new wires of the ``test_mode`` fanout tree. The ECO stage now
  repairs antennas after its detailed route, as the route stage does.

The routing log of this run was overwritten by a mistaken restart of the route stage, which was
stopped within a minute. The routed database itself was not touched. The figures above come
from the sign-off report and the stage logs that remain.
