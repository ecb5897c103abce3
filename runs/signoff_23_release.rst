Release run: run 23
===================

Run 23 is ``make signoff`` on a clean checkout of commit da7d048, with an empty build folder and
the locked limits beside the clone, so that ``lock`` ran on both levels. Both levels started at
07:45 side by side (8 threads ASAP7, 6 IHP). The IHP level ended at 08:41 and the ASAP7 level at
11:04, after four attempts of its first ECO round. Both levels met every limit. IHP is signed off: its sign-off failed only
``record``, and ``signoff run --record`` and ``--release`` on its final database then passed. On
ASAP7, hold in ``shift`` is met at +3.7 ps, and its sign-off failed ``slack`` only because the
``signoff/pending`` row of run 20's miss had nothing left to cover (``remove the row``), and
``record``. With the row removed, ``signoff run --record`` and then ``signoff run --release``
on its final database, in a second checkout of da7d048, gave ``SIGNOFF PASS frec_asap7`` with
nothing open::

   SIGNOFF PASS frec_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Changes since run 20
--------------------

* The tree, route and ECO stages repair and read ``shift`` with ``test_mode`` free of case
  analysis (commit bcba68b). Held at 1, it left the ASAP7 clock gate passing no clock in
  OpenSTA, whose ``GCLK`` arc has a ``when`` condition, so the flow never timed the registers
  behind the gates in ``shift``, and sign-off found hold at -40.0 ps there in run 20.
* The ASAP7 hand-off ``shift`` constraints leave ``test_mode`` free for the same reason, and the
  read-back holds every session to sign-off within 2 ps. Read so from run 20's final database,
  ``shift`` hold agreed with sign-off within 0.4 ps at each corner, where with ``test_mode`` at
  1 it had differed by up to 65.5 ps.
* The route stage takes its hold margin from ``route_hold_margin``, equal to the hold margin on
  both kits. Run 22 repaired ASAP7 to 13 ps at global route, the 5 ps margin plus the 7.3 ps by
  which the global-route estimate had read hold better than the extraction in run 20. It found
  2,228 endpoints below 13 ps and inserted 2,211 hold buffers, against the 62 that the ECO
  inserted in run 20, and was stopped there.

Each repair by class
--------------------

.. table:: First ECO round by class

   ==========================================  ==================  ==================  ==================  ==================
   Class                                       ASAP7 run 20        ASAP7 run 23        IHP run 20          IHP run 23
   ==========================================  ==================  ==================  ==================  ==================
   cells that drive nothing, removed           none (1,099 at      none (1,099 at      none (599 at the    none (599 at the
                                               the floorplan)      the floorplan)      floorplan)          floorplan)
   ``test_mode`` port buffer added             no (at placement)   no (at placement)   no (at placement)   no (at placement)
   pins over slew or capacitance               0                   0                   0                   0
   tie nets split                              none                none                none                none
   setup at the routed extraction              +94.1 ps            +94.7 ps            +0.021 ns           +0.169 ns
   hold, ``func`` and ``shift``                -2.2, +7.4 ps       -3.4, -3.4 ps       +0.027, +0.048 ns   +0.008, +0.060 ns
   cells added, resized, moved                 90, 0, 196          95, 0, 188          none                none
   nets rerouted                               1,142 to 1,153      1,157 to 1,167            none                none
   ``DRT-1231`` restarts                       3                   3        0                   0
   ==========================================  ==================  ==================  ==================  ==================

ASAP7 leaves 95 hold-buffer cells to the ECO, as in run 20: the global-route estimate read hold
at +5.0 ps after its repair (151 buffers), and the extraction -3.4 ps in both modes, now the
same endpoints in ``func`` and ``shift``. The router stopped three times with ``DRT-1231`` (no
access point) on the same pins as in run 20 (``SI`` of ``gen_lane[1].u_lane/u_filter/gen_cell[3].z1[15]``
and ``gen_cell[1].z1[15]``, ``D`` of ``u_filter/r7_amp[14]``), and the fourth attempt routed
clean. The second round read setup +94.8 ps and hold +3.6 ps in ``func`` and +3.7 ps in
``shift`` and kept the database. IHP needed no ECO.

Sign-off, IHP
-------------

The sign-off run inside the script passed 28 checks and failed only ``record``, because setup had
moved from the recorded +0.021 ns of run 20::

   fail setup_slack_ns: 0.16852, recorded as 0.021438 (within 0.114)
   SIGNOFF FAIL frec_sg13g2 (not signed off): 28 passed; failed: record; not applicable: frozen, macros, rebuilt, levels, faults

``signoff run --record`` on the same final database, in a second checkout of da7d048, gave
``SIGNOFF PASS frec_sg13g2`` and wrote the figures. ``signoff run --release`` then gave::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS frec_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

.. table:: IHP, runs 20 and 23

   ===========================  ========================  ========================
   Figure                       Run 20                    Run 23
   ===========================  ========================  ========================
   die                          798.72 x 1,277.64 um      798.72 x 1,277.64 um
   setup slack, slow            +0.021 ns                 +0.169 ns
   hold slack, fast             +0.017 ns                 +0.025 ns
   hold slack, ``shift``        +0.048 ns                 +0.060 ns
   placed cells                 43,640                    43,577
   cell area                    675,218 um2               674,699 um2
   utilization, final           67.4%                     67.3%
   wire length                  1,604,894 um              1,600,954 um
   power, TT, workload          78.06 mW                  78.08 mW
   static IR drop               0.132%                    0.129%
   insertion, slow/typ/fast     2.33, 1.49, 1.01 ns       2.21, 1.42, 0.97 ns
   skew, slow/typ/fast          0.49, 0.32, 0.22 ns       0.39, 0.25, 0.17 ns
   sign-off's derated skew      0.284 ns                  0.176 ns
   router violations, DRC       0, 0                      0, 0
   ===========================  ========================  ========================

The tree stage repaired ``shift`` hold with ``test_mode`` free, which changed its buffers, and
the tree that followed came out with less skew. At global route the setup repair took the
estimate from -0.43 ns to +0.19 ns, and the routed extraction read +0.169 ns. The worst hold at
the fast corner is on the exchange outputs (``east_out_amp[17]``, output hold, +0.025 ns), where
the flow read +0.008 ns: the port budgets' reference pin of the flow's two-corner session and
sign-off's one-corner session differ, now in the other direction. Both ECO rounds kept the
routed database as it was. The own checks passed: IR half, scan flush (9 chains, 4,189 flops),
targets, the four-state run, the row check (33 of 33 lines, exchange slack from the views within
0.117 ns of flat against 0.286 ns, hold inside each instance equal to the block alone at every
corner), the hold extraction (the flow's and sign-off's fast-corner SPEF give the same hold on
the 20 worst endpoints of both modes), the hand-off, its read-back (33 of 33 lines, worst setup
and hold within 0.7 ps of sign-off) and its renamed-port case. Both manifests read ``clean``:
the power sources that the script writes before sign-off equal the committed ones.

Sign-off, ASAP7
---------------

The sign-off run inside the script failed ``slack`` and ``record``, and no timing limit::

   fail pending/hold/shift/*: nothing fails under the pending row frec_asap7:slack:hold/shift/*: remove the row
   fail hold_slack_ns: 0.003739, recorded as -0.039997 (within 0.0189)
   SIGNOFF FAIL frec_asap7 (not signed off): 26 passed; failed: slack, record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The row is removed from ``signoff/pending``. Every own check of the script passed: IR half,
scan flush (9 chains, 4,189 flops), targets, the four-state run, the row check (33 of 33 lines,
exchange slack from the views within 5.4 ps of flat against 47.2 ps, hold inside each instance
equal to the block alone), the hold extraction, the hand-off, its read-back (33 of 33 lines,
within 1.7 ps of sign-off, ``shift`` hold included) and its renamed-port case.

.. table:: ASAP7, runs 20 and 23

   ===========================  ========================  ========================
   Figure                       Run 20                    Run 23
   ===========================  ========================  ========================
   setup slack, SS              +94.1 ps                  +94.8 ps
   hold slack, FF, ``func``     +0.7 ps                   +3.7 ps
   hold slack, ``shift``        -40.0 ps (SS)             +3.7 ps (FF)
   placed cells                 37,510                    37,524
   cell area                    5,356 um2                 5,357 um2
   utilization, final           64.5%                     64.5%
   wire length                  147,761 um                147,762 um
   power, TT, workload          18.30 mW                  18.30 mW
   static IR drop               0.408%                    0.409%
   insertion, SS/TT/FF          304, 233, 196 ps          307, 233, 197 ps
   skew, SS/TT/FF               74.7, 62.2, 57.7 ps       75.5, 60.9, 58.2 ps
   sign-off's derated skew      25.7 ps                   28.5 ps
   SLVT share                   127 cells, 0.3%           124 cells, 0.3%
   row check                    within 5.6 ps             within 5.4 ps of 47.2 ps
   ===========================  ========================  ========================

Sign-off DRC judged no marker (11,473 markers in rules that stock blocks break too).

Worst endpoints
---------------

Sign-off's five worst setup endpoints at the slow corner and hold endpoints at the fast corner,
in each mode (slack, check, endpoint, startpoint)::

   ASAP7
   == func SS setup
   +94.8 ps  setup        gen_lane[1].u_lane/u_xtalk/neighbour_west_sum[9]$_DFF_P_/D  <-  gen_lane[0].u_lane/u_xtalk/gen_slot[2].cell_value[0]$_DFF_P_/QN
   +102.5 ps  setup        gen_lane[1].u_lane/u_xtalk/neighbour_west_sum[11]$_DFF_P_/D  <-  gen_lane[0].u_lane/u_xtalk/gen_slot[2].cell_value[0]$_DFF_P_/QN
   +106.6 ps  setup        gen_lane[1].u_lane/u_xtalk/neighbour_west_sum[6]$_DFF_P_/D  <-  gen_lane[0].u_lane/u_xtalk/gen_slot[2].cell_value[0]$_DFF_P_/QN
   +110.1 ps  setup        gen_lane[0].u_lane/u_tail/r2_zero_sum[24]$_DFF_P_/D  <-  gen_lane[0].u_lane/u_front/r1_select[3]$_DFF_P_/QN
   +112.0 ps  setup        gen_lane[0].u_lane/u_tail/r2_zero_sum[18]$_DFF_P_/D  <-  gen_lane[0].u_lane/u_front/r1_select[3]$_DFF_P_/QN
   == func FF hold
   +3.7 ps  hold         gen_lane[0].u_lane/u_tail/gen_cell[1].tail_p[5]$_DFF_P_/SI  <-  gen_lane[0].u_lane/u_tail/r2_x[7]$_DFF_P_/QN
   +4.0 ps  hold         u_regs/tree_rdata[9]$_SDFF_PP0_/SI  <-  u_regs/read_hold[0]$_SDFF_PP0_/QN
   +4.2 ps  hold         u_regs/own_rdata[9]$_SDFF_PP0_/SI  <-  u_regs/read_hold[5]$_SDFF_PP0_/QN
   +4.3 ps  hold         gen_lane[1].u_lane/u_tail/r2_valid$_SDFF_PP0_/SI  <-  gen_lane[1].u_lane/u_base/gen_cell[3].base_thresh[4]$_DFF_P_/QN
   +4.3 ps  hold         gen_lane[0].u_lane/u_filter/r5_digits[3][10]$_DFF_P_/SI  <-  gen_lane[0].u_lane/u_xtalk/couple_west[1]$_DFF_P_/QN
   == shift SS setup
   +790.2 ps  setup        u_regs/bus_write$_SDFF_PP0_/D  <-  u_port/port_write$_SDFF_PP0_/QN
   +790.3 ps  setup        u_regs/bus_read$_SDFF_PP0_/D  <-  u_port/port_write$_SDFF_PP0_/QN
   +806.5 ps  setup        u_port/reg_rdata[7]$_SDFF_PP0_/D  <-  u_regs/read_hold[7]$_SDFF_PP0_/QN
   +807.2 ps  setup        u_port/reg_rdata[5]$_SDFF_PP0_/D  <-  u_regs/read_hold[5]$_SDFF_PP0_/QN
   +807.5 ps  setup        u_port/reg_rdata[1]$_SDFF_PP0_/D  <-  u_regs/read_hold[1]$_SDFF_PP0_/QN
   == shift FF hold
   +3.7 ps  hold         gen_lane[0].u_lane/u_tail/gen_cell[1].tail_p[5]$_DFF_P_/SI  <-  gen_lane[0].u_lane/u_tail/r2_x[7]$_DFF_P_/QN
   +4.0 ps  hold         u_regs/tree_rdata[9]$_SDFF_PP0_/SI  <-  u_regs/read_hold[0]$_SDFF_PP0_/QN
   +4.2 ps  hold         u_regs/own_rdata[9]$_SDFF_PP0_/SI  <-  u_regs/read_hold[5]$_SDFF_PP0_/QN
   +4.3 ps  hold         gen_lane[1].u_lane/u_tail/r2_valid$_SDFF_PP0_/SI  <-  gen_lane[1].u_lane/u_base/gen_cell[3].base_thresh[4]$_DFF_P_/QN
   +4.3 ps  hold         gen_lane[0].u_lane/u_filter/r5_digits[3][10]$_DFF_P_/SI  <-  gen_lane[0].u_lane/u_xtalk/couple_west[1]$_DFF_P_/QN

   IHP
   == func slow_1p08V_125C setup
   +0.1685 ns  setup        gen_lane[0].u_lane/rdata[3]$_SDFF_PP0_/D  <-  u_regs/bus_addr[0]$_SDFF_PP0_/Q
   +0.1699 ns  setup        gen_lane[0].u_lane/u_filter/r6_row[5][9]$_DFF_P_/D  <-  gen_lane[0].u_lane/u_filter/r5_digits[3][3]$_DFF_P_/Q
   +0.1746 ns  setup        u_weights/rdata[5]$_SDFF_PP0_/D  <-  u_regs/bus_addr[3]$_SDFF_PP0_/Q
   +0.2228 ns  setup        gen_lane[0].u_lane/rdata[5]$_SDFF_PP0_/D  <-  u_regs/bus_addr[0]$_SDFF_PP0_/Q
   +0.2431 ns  setup        u_weights/rdata[4]$_SDFF_PP0_/D  <-  u_regs/bus_addr[3]$_SDFF_PP0_/Q
   == func fast_1p32V_m40C hold
   +0.0248 ns  output hold  east_out_amp[17]  <-  u_exchange/east_out_amp[17]$_SDFF_PP0_/Q
   +0.0275 ns  output hold  east_out_amp[10]  <-  u_exchange/east_out_amp[10]$_SDFF_PP0_/Q
   +0.0305 ns  output hold  east_out_amp[12]  <-  u_exchange/east_out_amp[12]$_SDFF_PP0_/Q
   +0.0307 ns  output hold  east_out_amp[2]  <-  u_exchange/east_out_amp[2]$_SDFF_PP0_/Q
   +0.0307 ns  output hold  east_out_amp[3]  <-  u_exchange/east_out_amp[3]$_SDFF_PP0_/Q
   == shift slow_1p08V_125C setup
   +4.6545 ns  setup        u_regs/bus_addr[4]$_SDFF_PP0_/D  <-  u_port/port_addr[4]$_SDFF_PP0_/Q
   +4.6667 ns  setup        u_port/reg_rdata[12]$_SDFF_PP0_/D  <-  u_regs/read_hold[12]$_SDFF_PP0_/Q
   +4.6836 ns  setup        u_regs/bus_addr[6]$_SDFF_PP0_/D  <-  u_port/port_addr[6]$_SDFF_PP0_/Q
   +4.6963 ns  setup        u_regs/bus_addr[5]$_SDFF_PP0_/D  <-  u_port/port_addr[5]$_SDFF_PP0_/Q
   +4.7192 ns  setup        u_port/reg_rdata[2]$_SDFF_PP0_/D  <-  u_regs/read_hold[2]$_SDFF_PP0_/Q
   == shift fast_1p32V_m40C hold
   +0.0598 ns  hold         gen_lane[1].u_lane/u_filter/r7_valid$_SDFF_PP0_/SCD  <-  gen_lane[1].u_lane/u_xtalk/couple_west[2]$_DFF_P_/Q
   +0.0598 ns  hold         u_port/port_wdata[6]$_SDFF_PP0_/SCD  <-  scan_in[8]
   +0.0608 ns  hold         u_exchange/west_in_amp_q[13]$_SDFF_PP0_/D  <-  west_in_amp[13]
   +0.0649 ns  hold         u_core_reset/sync_n$_DFF_PN0_/D  <-  u_core_reset/meta_n$_DFF_PN0_/Q
   +0.0693 ns  hold         u_exchange/east_in_amp_q[14]$_SDFF_PP0_/D  <-  east_in_amp[14]

Not run or not judged
---------------------

Sign-off's ``drc`` left density unchecked, and in the IHP release run the kit's extra rules, as
it notes. The Liberty views are judged by the row check only. The IHP exchange inputs present up
to 40.3 fF (``west_in_amp[15]`` in the slow model), 12 of 38 above the 10 fF that the
constraints put on an exchange output.
