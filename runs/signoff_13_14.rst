IHP sign-off passed: runs 13 and 14
===================================

Run 13 took the IHP routed database of run 9 through the ECO stage of commit 9620da9, which
also repairs hold under the ``shift`` constraints and names tie cells apart from their nets.
From its own extraction the routed database read setup -0.032 ns, hold +0.038 ns (``scan_en``
free) and hold in ``shift`` +0.053 ns. The stage removed 599 cells that drove nothing, split 16
tie nets over 562 tie cells, buffered ``test_mode`` (57 buffers in 5 nets), resized two cells
for setup, found no hold miss in either mode, and rerouted 5,466 nets around 1,075 changed
cells. Sign-off then read the final netlist without error, and every check that reads it
passed on its items (gate simulation, equivalence, RTL, structure, crossings, power, IR drop).
Setup missed on two endpoints::

   FAIL  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.025298 ns (at least 0),
         gen_lane[0].u_lane/u_tail/r4_cell[1]$_DFF_P_/Q to
         gen_lane[0].u_lane/u_filter/r5_digits[4][11]$_DFF_P_/D; 2 of 8529 endpoints miss

The stage had repaired these endpoints to +0.081 ns from the parasitics before its routing; the
rerouted nets moved them. The path runs through weak drivers on long nets (an ``inv_1`` into
96 fF, a ``buf_1`` into 78 fF). The run was stopped before DRC once this was clear.

The ECO stage now runs twice (commit e8b8e0e): the same scripts, in ``build/KIT/eco2``, on the
first round's database and its own extraction. Run 14 is that second round on the database of
run 13. Its extraction read setup -0.0253 ns, the same as sign-off's -0.025298 ns. It resized
the two drivers, rerouted 25 nets around 3 changed cells in 17 minutes (4 threads), and the
final stage streamed the GDS. ``signoff run --record`` then passed in full::

   SIGNOFF PASS frec_sg13g2: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

.. table:: Run 14, sign-off and own-script figures (IHP)

   ===========================  ============================================
   Figure                       Run 14
   ===========================  ============================================
   setup slack, slow            +0.063 ns (func and shift)
   hold slack, fast             +0.044 ns
   power, typical, workload     78.07 mW (clock 32.6 mW, leakage 0.01 mW)
   static IR drop               0.125% (VSS), 0.120% (VDD); limit 3%
   clock latency (sign-off)     2.04 ns at slow
   port skew (sign-off)         0.086 ns (clk), 0.032 ns (cfg_clk)
   clock pin slew               60 ps
   insertion (own script)       2.26, 1.45 and 0.99 ns at slow, typical, fast
   skew (own script)            0.43, 0.28 and 0.19 ns
   IR half-limit check          0.125% against 1.5%
   scan flush                   9 chains, 4,189 flops
   four-state run               no unknown control output after reset
   row check                    24 of 24 pass; views within 19 ps of flat
   DRC, LVS, routing, antenna   pass (DRC density not checked by sign-off)
   cell area                    674,623 um2 (66.7% of the core)
   ===========================  ============================================

Sign-off read these with its own extraction (``parasitics``) and the 208 power source points a
rail of ``signoff/frec_sg13g2.sources.toml``. The own scripts ran on ``build/sg13g2/final`` of
run 14: ``make scan-flush``, ``scripts/xcheck.sh sg13g2 build/sg13g2/final/frec.v``, ``make
targets`` with sign-off's SPEF, ``make ir-half`` and ``make row-check`` with the views written
from the final database (``VIEWS_FINAL``). Row-check hold slack is 0.545 ns or more at every
corner.
