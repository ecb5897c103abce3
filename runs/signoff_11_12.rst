Second IHP sign-off and first ASAP7 sign-off
============================================

Run 11 took the IHP routed database of run 9 through the ECO stage of commit 12108f6 (per-corner
extraction with sign-off's capacitance scaling, tie nets split into 562 tie cells, antenna
repair after the ECO route, edge keep-out lifted and checked) and the final stage, then ran
``signoff run --record``. The three misses of run 9 are gone: antenna, electrical and slack pass
on their items, with setup +0.085 ns at slow and hold +0.045 ns at fast. DRC, LVS, routing,
clocks, constraints, exceptions and the bench pass. The new tie cells carry the names of their
nets, which Yosys refuses when sign-off reads the final netlist::

   ERROR rtl          0 of 1 items passed
         error run: yosys exited with 1: .../layout/final.v:46563: ERROR: Cannot add cell
         `\gen_lane[0].u_lane/_078__tie_0' because a signal with the same name was already created

Every check that reads the final netlist (gate simulation, equivalence, structure, crossings,
power, IR drop) stopped there, and the SPEF lost the 551 tie nets. The ECO stage now names tie
cells apart from their nets, which needs the ECO stage again.

Run 12 streamed out the ASAP7 routed database of run 10 without the ECO stage, by running
``flow/final.tcl`` on ``routed.odb`` directly, because the ECO stage stopped twice: first with
``DRT-1231`` on a scan flop's ``SI`` pin beside a changed cell, then, with a free site kept
beside each new cell, with a crash of the detailed placer in its padding check. The padding was
taken out again. Sign-off then ran in full::

   OPEN  slack        33 of 36 items passed
         fail hold/shift/FF: -0.013349 ns (at least 0), west_in_amp[10] to
         u_exchange/west_in_amp_q[10]$_SDFF_PP0_/D; 38 of 8527 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 152 pins over; worst gen_lane[1].u_lane/u_xtalk/u_sum_gate/u_icg/SE
         0.7418 ns (at most 0.32)

The hold misses are the exchange inputs in shift, where the input minimum is 0, and the slew
misses are ``test_mode`` without the buffer tree that the ECO stage builds. The clock-tree pads
of ``flow/balance.tcl`` share names with their nets, so the same Yosys error stopped the checks
that read the final netlist, and 70 pad nets lost their parasitics. ``flow/balance.tcl`` now
names them apart, which needs the clock-tree stage again. DRC judged no marker (11,290 markers
lie in 15 rules that stock ASAP7 blocks break too), and routing, LVS (metal traced to the cell
pins), clocks, constraints and exceptions pass.

.. table:: Runs 11 and 12, sign-off and target-script figures

   ===========================  ==================  ==================
   Figure                       ASAP7, run 12       IHP, run 11
   ===========================  ==================  ==================
   setup slack, slow            +86.7 ps            +0.085 ns
   hold slack, fast             -13.3 ps (shift)    +0.045 ns
   clock latency (sign-off)     259 ps              2.04 ns
   clock skew (sign-off)        33 ps               0.22 ns
   port skew                    18 ps               0.087 ns
   clock pin slew               25 ps               62 ps
   insertion, slow (script)     321 ps              2.26 ns
   skew, slow (script)          90.2 ps             0.43 ns
   skew, typical and fast       70.7 ps, 64.5 ps    0.29 ns, 0.19 ns
   DRC and router markers       0 judged, 0         0, 0
   placed cells                 38,366              43,742
   utilization                  64.1%               66.7%
   ===========================  ==================  ==================

The target script read the ASAP7 skew at SS from sign-off's SPEF, in which the 70 pad nets have
no parasitics, so 90.2 ps is not a fair reading of the padded tree. It still misses 80 ps. The
IHP row check passes at every corner on run 11 (views and flat within 17 ps). The scan flush
does not build on the ASAP7 netlist of run 12, since Verilator refuses instances named like
nets, and was not run on run 11.
