Release run: run 20
===================

Run 20 is ``make signoff`` on a clean checkout of commit 550ce8e, with an empty build folder and
the locked limits beside the clone, so that ``lock`` ran on both levels. It is the first run in
which each class of repair is made in the stage of its cause, the outline is fixed in the kit
settings, ``shift`` times ``scan_en`` switching, and ``make signoff`` builds and reads back the
hand-off. Both levels started at 03:01 side by side (8 threads ASAP7, 6 IHP). The IHP level
ended at 04:26 and the ASAP7 level at about 07:00, after four attempts of its first ECO round.
IHP is signed off. ASAP7 misses hold in ``shift`` by 40 ps on scan-enable paths that the flow
never timed, see below, and stands in ``signoff/pending``.

Changes since runs 18 and 19
----------------------------

* The floorplan stage removes the logic cells that drive nothing right after synthesis (1,099
  on ASAP7, 599 on IHP), and then their drivers, before the cell area sizes the core. Registers
  stay, because the scan chains read them: a first attempt that also removed the unread
  ``bus_wdata[15:12]`` registers left ``reg_wdata[15:12]`` unread, and the ECO stopped on them.
* The die is fixed in the kit settings at the outline that this netlist needs (73.872 x
  117.72 um on ASAP7, 798.72 x 1,277.64 um on IHP), and the floorplan check fails on any other
  die (wider-die case).
* Global placement buffers ``test_mode`` with ``insert_buffer``, placement builds the
  ``scan_en`` and ``test_mode`` trees with both nets free of case analysis, and splits each tie
  net over tie cells of at most eight loads beside them.
* The tree and route stages repair hold in ``func`` and in ``shift``, and setup with a margin
  (ASAP7 5 ps, IHP 0.2 ns) taken from the shift of the worst slack from the tree stage to the
  routed extraction in runs 18 and 19. The ASAP7 hold margin fell from 10 to 5 ps, from the hold
  measurements below.
* The ECO stops on a cell that drives nothing, a tie net over eight loads or an input port
  without a buffer. The route stage takes the edge keep-out obstruction out once the wires are
  checked against it, since an ECO that finds nothing to repair now keeps the routed database.

Each repair by class
--------------------

.. table:: First ECO round by class

   ==========================================  ==================  ==================  ==================  ==================
   Class                                       ASAP7 run 19        ASAP7 run 20        IHP run 18          IHP run 20
   ==========================================  ==================  ==================  ==================  ==================
   cells that drive nothing, removed           1,077               none (1,099 at      599                 none (599 at the
                                                                   the floorplan)                          floorplan)
   ``test_mode`` port buffer added             yes                 no (at placement)   yes                 no (at placement)
   pins over slew or capacitance               146                 0                   1,137               0
   tie nets split                              4 nets              none                16 nets, 562 ties   none (16 nets,
                                                                                                           562 ties at
                                                                                                           placement)
   setup at the routed extraction              +92.0 ps            +94.1 ps            -0.032 ns           +0.021 ns
   hold, ``func`` and ``shift``                +6.8, -12.2 ps      -2.2, +7.4 ps       +0.038, +0.053 ns   +0.027, +0.048 ns
   cells added, resized, moved                 758 changed         90, 0, 196          1,075 changed       none
   nets rerouted                               3,340               1,142 to 1,153      5,466               none
   ``DRT-1231`` restarts                       1                   3                   0                   0
   ==========================================  ==================  ==================  ==================  ==================

IHP now routes with every figure met at the flow's extraction, and both ECO rounds keep the
routed database as it is. ASAP7 leaves 90 hold buffers to the ECO. Hold at the global-route
estimate read +5.0 ps in ``func`` and the extraction -2.2 ps, on scan inputs of the filter, so
the 5 ps margin at global route is spent by the estimate's error. The 196 moved cells are
neighbours that legalization shifts for the new buffers. The router then stopped three times
with ``DRT-1231`` (no access point) on pins beside them: ``SI`` of
``gen_lane[1].u_lane/u_filter/gen_cell[3].z1[15]`` and ``gen_cell[1].z1[15]``, and ``D`` of
``u_filter/r7_amp[14]``. Each restart reroutes the named cell's nets too and cost 12 to 25
minutes. The fourth attempt routed clean. The second round read setup +94.1 ps and hold
+0.7 ps in ``func`` and +7.4 ps in ``shift`` and kept the database.

The script printed these lines for its own steps: on ASAP7, ``layout``, ``sources``, ``ir-half``,
``scan-flush``, ``targets``, ``xcheck``, ``row-check``, ``hold-extraction``, ``handoff`` and
``handoff-check-case`` passed, ``signoff`` and ``handoff-check`` failed; on IHP every step
passed but ``signoff`` (``record`` alone). Its closing count, 35 passed and 9 failed, also counts
the report lines that it echoes after a failed step, so it overstates both.

Sign-off, IHP
-------------

The sign-off run inside the script passed 28 checks and failed only ``record``, because
``runs/signoff.csv`` held the figures of run 18::

   fail exceptions: 15, recorded as 16 (within 0.02)
   fail timed_endpoints: 21547, recorded as 17358 (within 347)
   SIGNOFF FAIL frec_sg13g2 (not signed off): 28 passed; failed: record; not applicable: frozen, macros, rebuilt, levels, faults

``shift`` no longer holds ``scan_en`` by case analysis, which removes one exception and adds
the 4,189 scan-enable pins to the timed endpoints. ``signoff run --record`` on the same final
database, in a second checkout of 550ce8e whose ``signoff/frec_sg13g2.sources.toml`` was the one
that the script had generated, gave ``SIGNOFF PASS frec_sg13g2`` and wrote the figures. A first
attempt from the committed sources file failed ``ir``, because its points lay on the straps of
the old outline. ``signoff run --release`` then gave::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS frec_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

.. table:: IHP, runs 18 and 20

   ===========================  ========================  ========================
   Figure                       Run 18                    Run 20
   ===========================  ========================  ========================
   die                          801.6 x 1,285.2 um        798.72 x 1,277.64 um
   setup slack, slow            +0.041 ns                 +0.021 ns
   hold slack, fast             +0.044 ns                 +0.017 ns
   placed cells                 43,746                    43,640
   cell area                    674,639 um2               675,218 um2
   utilization, final           66.7%                     67.4%
   wire length                  1,610,275 um              1,604,894 um
   power, TT, workload          78.07 mW                  78.06 mW
   static IR drop               0.125%                    0.132%
   insertion, slow/typ/fast     2.26, 1.45, 0.99 ns       2.33, 1.49, 1.01 ns
   skew, slow/typ/fast          0.43, 0.29, 0.19 ns       0.49, 0.32, 0.22 ns
   sign-off's derated skew      0.226 ns                  0.284 ns
   router violations, DRC       0, 0                      0, 0
   ===========================  ========================  ========================

The worst hold at the fast corner is now on the exchange outputs (``west_out_amp[16]``, output
hold, +0.017 ns), where the flow read +0.027 ns: the port budgets' reference pin of the flow's
two-corner session and sign-off's one-corner session differ, as measured below. The own checks
passed: IR half, scan flush (9 chains of 518, 518, 519, 518, 518, 519, 518, 519 and 42, 4,189
flops), targets, the four-state run, the row check (33 of 33 lines, exchange slack from the
views within 62 ps of flat against 286 ps, hold inside each instance equal to the block alone
at every corner), the hold extraction (the flow's and sign-off's fast-corner SPEF give the same
hold on the 20 worst endpoints of both modes), the hand-off, its read-back (33 of 33 lines, worst
setup and hold within 1.2 ps of sign-off) and its renamed-port case.

Sign-off, ASAP7
---------------

The sign-off run inside the script failed ``slack`` and ``record``::

   fail hold/shift/SS: -0.039997 ns (at least 0), scan_en to u_regs/bus_wdata[1]$_SDFF_PP0_/SE; 15 of 12716 endpoints miss, by 0.1943 ns in all
   fail hold/shift/TT: -0.038363 ns (at least 0), scan_en to u_regs/bus_wdata[1]$_SDFF_PP0_/SE; 27 of 12716 endpoints miss, by 0.2604 ns in all
   fail hold/shift/FF: -0.033892 ns (at least 0), scan_en to u_regs/bus_wdata[1]$_SDFF_PP0_/SE; 40 of 12716 endpoints miss, by 0.3746 ns in all
   SIGNOFF FAIL frec_asap7 (not signed off): 26 passed; failed: slack, record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The failing paths start at ``scan_en`` with the budget on ``cfg_clk`` that ``shift`` now gives it,
whose registers are clocked about 120 ps before those of ``clk`` (mean arrival 131 against
254 ps at SS), and end on the scan enables of
``clk`` registers behind clock gates (``u_regs/bus_wdata``, the tail-canceller coefficients). The
flow read +7.4 ps for ``shift`` and never repaired them: with ``test_mode`` held at 1, the
``GCLK`` arc of ``ICGx1_ASAP7_75t_R`` has a ``when`` condition under which OpenSTA passes no
clock, so every register behind a gate is untimed in the flow's ``shift`` sessions. A session
with the flow's libraries on the final database reports the path to
``u_regs/bus_wdata[1]$_SDFF_PP0_/SE`` as unconstrained. Sign-off times with copies of the
sequential libraries without that condition. Before run 20, ``shift`` held ``scan_en`` at 1, so
these paths did not exist, and the scan-enable paths from ``clk`` were repaired in ``func``, where
the gates pass the clock. IHP's gate has no such condition. The fix is for the flow to time
``shift`` as sign-off does, with ``test_mode`` free of case analysis during its hold repair or
with library copies of its own, and it needs another ASAP7 run.

``signoff run --record`` on the same database wrote run 20's ASAP7 figures (verdict FAIL on
``slack`` alone), and the miss stands in ``signoff/pending``. With that row, ``signoff run`` gave::

   SIGNOFF OPEN frec_asap7 (not signed off): 27 passed; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, faults

A session with the flow's libraries and ``test_mode`` free of case analysis reads -40.5 ps on
``u_regs/bus_wdata[1]$_SDFF_PP0_/SE``, against -40.0 ps at sign-off, so commit bcba68b times
``shift`` that way in the tree, route and ECO stages. Every own check passed:

.. table:: ASAP7, runs 19 and 20

   ===========================  ========================  ========================
   Figure                       Run 19                    Run 20
   ===========================  ========================  ========================
   die                          74.30 x 119.34 um         73.872 x 117.72 um
   setup slack, SS              +90.2 ps                  +94.1 ps
   hold slack, FF, ``func``     +8.8 ps                   +0.7 ps
   hold slack, ``shift``        +7.1 ps                   -40.0 ps (SS), -33.9 ps (FF)
   placed cells                 38,856                    37,510
   cell area                    5,453 um2                 5,356 um2
   utilization, final           64.4%                     64.5%
   wire length                  152,596 um                147,761 um
   power, TT, workload          18.51 mW                  18.30 mW
   static IR drop               0.433%                    0.408%
   insertion, SS/TT/FF          302, 228, 192 ps          304, 233, 196 ps
   skew, SS/TT/FF               73.9, 58.7, 54.8 ps       74.7, 62.2, 57.7 ps
   sign-off's derated skew      26.9 ps                   25.7 ps
   SLVT share                   140 cells, 0.4%           127 cells, 0.3%
   row check                    within 8.8 ps             within 5.6 ps of 47.2 ps
   ===========================  ========================  ========================

The own checks of the script passed on ASAP7: IR half, scan flush (9 chains, 4,189 flops),
targets, the four-state run, the row check (33 of 33 lines, hold inside each instance equal to
the block alone), the hold extraction (the flow's and sign-off's FF extraction equal on the 20
worst endpoints of both modes), the hand-off and its renamed-port case. The hand-off read-back
failed 3 of its 33 lines, on ``shift`` hold at each corner (+25.5, +14.1 and +7.4 ps from the
hand-off against -40.0, -38.4 and -33.9 ps at sign-off), the same untimed paths seen from the
other side. Sign-off DRC drew 36 of 96 windows and judged no
marker (11,418 markers in 14 rules that stock blocks break too).

Hold margin
-----------

On the final databases of runs 19 and 18, ``make hold-extraction`` gave the same hold at FF from
the flow's extraction as from sign-off's on every ASAP7 endpoint, and within 3.6 ps on IHP. The
row check read hold inside each instance of the flat row equal to the block alone at every
corner. The remaining gap is the port budgets' reference pin: the flow loads two corners and
sign-off one, so each picks another register near the mean arrival, which moved exchange-input
hold by 3.4 ps on ASAP7 and exchange-output hold by 29 ps on IHP (10 ps in run 20). ASAP7 now
repairs 5 ps and IHP keeps 0.03 ns.

Worst endpoints
---------------

Sign-off's five worst setup endpoints at the slow corner and hold endpoints at the fast corner,
in each mode (slack, check, endpoint, startpoint). ASAP7's worst hold in ``shift`` is at SS
(-40.0 ps, the same path as at FF)::

   ASAP7
   == func SS setup
   +94.1 ps  setup        gen_lane[1].u_lane/u_xtalk/neighbour_west_sum[9]$_DFF_P_/D  <-  gen_lane[0].u_lane/u_xtalk/gen_slot[2].cell_value[0]$_DFF_P_/QN
   +100.1 ps  setup        gen_lane[1].u_lane/u_xtalk/neighbour_west_sum[11]$_DFF_P_/D  <-  gen_lane[0].u_lane/u_xtalk/gen_slot[2].cell_value[0]$_DFF_P_/QN
   +105.3 ps  setup        gen_lane[1].u_lane/u_xtalk/neighbour_west_sum[6]$_DFF_P_/D  <-  gen_lane[0].u_lane/u_xtalk/gen_slot[2].cell_value[0]$_DFF_P_/QN
   +113.4 ps  setup        gen_lane[0].u_lane/u_tail/r2_zero_sum[18]$_DFF_P_/D  <-  gen_lane[0].u_lane/u_front/r1_select[0]$_DFF_P_/QN
   +113.7 ps  setup        gen_lane[0].u_lane/u_tail/r2_zero_sum[24]$_DFF_P_/D  <-  gen_lane[0].u_lane/u_front/r1_select[0]$_DFF_P_/QN
   == func FF hold
   +0.7 ps  hold         gen_lane[1].u_lane/u_filter/r5_z1[10]$_DFF_P_/SI  <-  gen_lane[1].u_lane/u_filter/gen_cell[0].z1[0]$_DFF_P_/QN
   +0.9 ps  hold         gen_lane[1].u_lane/u_filter/r5_digits[3][6]$_DFF_P_/SI  <-  gen_lane[1].u_lane/u_base/r5_z[12]$_DFF_P_/QN
   +1.4 ps  hold         gen_lane[1].u_lane/u_filter/r5_z2[11]$_DFF_P_/SI  <-  gen_lane[1].u_lane/u_filter/gen_cell[0].z2[4]$_DFF_P_/QN
   +1.6 ps  hold         gen_lane[1].u_lane/u_filter/r5_z1[11]$_DFF_P_/SI  <-  gen_lane[1].u_lane/u_filter/gen_cell[3].z1[11]$_DFF_P_/QN
   +2.2 ps  hold         gen_lane[1].u_lane/u_filter/r5_z1[0]$_DFF_P_/D  <-  gen_lane[1].u_lane/u_filter/gen_cell[3].z1[0]$_DFF_P_/QN
   == shift SS setup
   +793.1 ps  setup        u_regs/bus_write$_SDFF_PP0_/D  <-  u_port/port_write$_SDFF_PP0_/QN
   +793.1 ps  setup        u_regs/bus_read$_SDFF_PP0_/D  <-  u_port/port_write$_SDFF_PP0_/QN
   +805.8 ps  setup        u_port/reg_rdata[1]$_SDFF_PP0_/D  <-  u_regs/read_hold[1]$_SDFF_PP0_/QN
   +806.9 ps  setup        u_port/reg_rdata[7]$_SDFF_PP0_/D  <-  u_regs/read_hold[7]$_SDFF_PP0_/QN
   +807.8 ps  setup        u_port/reg_rdata[3]$_SDFF_PP0_/D  <-  u_regs/read_hold[3]$_SDFF_PP0_/QN
   == shift FF hold
   -33.9 ps  hold         u_regs/bus_wdata[1]$_SDFF_PP0_/SE  <-  scan_en
   -33.2 ps  hold         u_regs/bus_wdata[2]$_SDFF_PP0_/SE  <-  scan_en
   -33.1 ps  hold         u_regs/bus_wdata[5]$_SDFF_PP0_/SE  <-  scan_en
   -33.1 ps  hold         u_regs/bus_wdata[3]$_SDFF_PP0_/SE  <-  scan_en
   -15.6 ps  hold         gen_lane[1].u_lane/u_tail/gen_cell[0].tail_p[9]$_DFF_P_/SE  <-  scan_en

   IHP
   == func slow_1p08V_125C setup
   +0.0214 ns  setup        u_weights/rdata[2]$_SDFF_PP0_/D  <-  u_regs/bus_addr[5]$_SDFF_PP0_/Q
   +0.1757 ns  setup        u_weights/rdata[6]$_SDFF_PP0_/D  <-  u_regs/bus_addr[1]$_SDFF_PP0_/Q
   +0.2092 ns  setup        gen_lane[0].u_lane/u_filter/r6_row[5][9]$_DFF_P_/D  <-  gen_lane[0].u_lane/u_filter/r5_digits[3][3]$_DFF_P_/Q
   +0.2480 ns  setup        gen_lane[0].u_lane/u_filter/r5_digits[1][11]$_DFF_P_/D  <-  gen_lane[0].u_lane/u_tail/r4_cell[0]$_DFF_P_/Q
   +0.2819 ns  setup        gen_lane[0].u_lane/u_filter/r6_row[4][11]$_DFF_P_/D  <-  gen_lane[0].u_lane/u_base/r5_z[8]$_DFF_P_/Q
   == func fast_1p32V_m40C hold
   +0.0165 ns  output hold  west_out_amp[16]  <-  u_exchange/west_out_amp[16]$_SDFF_PP0_/Q
   +0.0169 ns  output hold  west_out_amp[11]  <-  u_exchange/west_out_amp[11]$_SDFF_PP0_/Q
   +0.0210 ns  output hold  west_out_amp[7]  <-  u_exchange/west_out_amp[7]$_SDFF_PP0_/Q
   +0.0232 ns  output hold  west_out_amp[4]  <-  u_exchange/west_out_amp[4]$_SDFF_PP0_/Q
   +0.0246 ns  output hold  east_out_amp[4]  <-  u_exchange/east_out_amp[4]$_SDFF_PP0_/Q
   == shift slow_1p08V_125C setup
   +4.3749 ns  setup        gen_lane[1].u_lane/u_xtalk/sum_time[12]$_DFF_P_/SCE  <-  scan_en
   +4.3749 ns  setup        gen_lane[1].u_lane/u_xtalk/sum_time[13]$_DFF_P_/SCE  <-  scan_en
   +4.3751 ns  setup        gen_lane[1].u_lane/u_xtalk/sum_time[16]$_DFF_P_/SCE  <-  scan_en
   +4.3775 ns  setup        gen_lane[1].u_lane/u_xtalk/sum_time[10]$_DFF_P_/SCE  <-  scan_en
   +4.3775 ns  setup        gen_lane[1].u_lane/u_xtalk/sum_time[11]$_DFF_P_/SCE  <-  scan_en
   == shift fast_1p32V_m40C hold
   +0.0478 ns  hold         gen_lane[1].u_lane/u_tail/gen_cell[0].x1[6]$_DFF_P_/SCD  <-  gen_lane[1].u_lane/u_tail/r3_x[4]$_DFF_P_/Q
   +0.0527 ns  hold         gen_lane[1].u_lane/u_tail/gen_cell[0].x1[3]$_DFF_P_/SCD  <-  gen_lane[1].u_lane/u_tail/r3_x[2]$_DFF_P_/Q
   +0.0542 ns  hold         gen_lane[1].u_lane/u_front/r0_sample[5]$_DFF_P_/SCD  <-  gen_lane[1].u_lane/u_tail/r3_x[0]$_DFF_P_/Q
   +0.0559 ns  hold         u_port/port_wdata[8]$_SDFF_PP0_/SCD  <-  scan_in[8]
   +0.0574 ns  hold         gen_lane[1].u_lane/u_tail/gen_cell[2].x1[8]$_DFF_P_/SCD  <-  gen_lane[1].u_lane/u_tail/r3_x[11]$_DFF_P_/Q

Not run or not judged
---------------------

Sign-off's ``drc`` left density unchecked, and in the IHP release run the kit's extra rules, as
it notes. The hand-off manifests read "modified" for the tree, because the script regenerates
the committed ``signoff/frec_sg13g2.sources.toml`` from the new outline before sign-off. The
Liberty views are judged by the row check only. No ASAP7 run has yet timed ``shift`` hold behind
the clock gates in the flow.
