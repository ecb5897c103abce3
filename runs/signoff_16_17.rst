ECO stage with clock trim and electrical repair: runs 16 and 17
=================================================================

Both runs start from the routed databases that runs 14 (IHP, route stage of run 9) and 15
(ASAP7) took into the ECO stage, so the clock-tree and route stages are unchanged. Run 16 used
the ECO stage of commit 2a3fe00, run 17 that of commit 0170781. Both commits add three things
to the stage of run 15.

- A clock trim (``flow/clock_trim.tcl``) in a session with the slow corner alone, ahead of each
  ECO round. It swaps clk tree cells between the threshold flavours of one footprint while the
  skew, read as the target script reads it, stands over 74 ps. IHP has one flavour, so the step
  only reports the skew there.
- Slew and capacitance counted with ``scan_en`` and ``test_mode`` free, so that a miss alone
  starts a repair round, and repaired with ``repair_design`` from placement estimates. Run 17
  repairs from the extraction first.
- On ``DRT-1231`` in ECO routing the session lists the cell and stops with status 3, and the
  stage starts the round again in a fresh session, with that cell's nets rerouted as well.

Run 16
------

On the ASAP7 routed database the trim read 90.4 ps and swapped eight cells, which took the skew
to 75.5 ps::

   clock trim: clkbuf_2_1__f_clk BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL, skew 90.4 -> 86.4
   clock trim: clkbuf_leaf_27_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL, skew 85.2 -> 81.2
   clock trim: gen_lane[1].u_lane/u_tail/u_stage2_gate/u_icg ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_L, skew 79.4 -> 78.5
   clock trim: delaybuf_6_clk BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL, skew 78.5 -> 75.5
   clock trim: 8 cells swapped, skew 75.5 at the slow corner

The first ECO round stopped in its first router pass with ``DRT-1231`` on
``u_weights/gen_word[8].word[1]$_DFF_P_/SI``, as in run 15. The second attempt, in a fresh
session with that cell's four nets rerouted too, ended clean after five passes (2,830, 927,
869, 6 and 0 markers). In the second round the extraction showed 38 pins at up to 340 ps against
320 ps, all loads of one placement buffer in ``gen_lane[1].u_lane/u_xtalk`` (``place809``,
BUFx10 with 122 loads). The placement estimate showed none of them, so ``repair_design`` changed
nothing. The run was stopped there. A trial on that database showed that ``repair_design`` from
the extraction clears the 38 pins with one buffer, which commit 0170781 does.

The IHP level of run 16 went through both rounds (first round clean after six router passes,
second round with nothing to repair) and gave ``SIGNOFF PASS frec_sg13g2`` (setup +0.044 ns,
hold +0.044 ns). Run 17 replaces it.

Run 17, IHP
-----------

The first round found the port ``test_mode`` unbuffered and 1,137 pins over a limit from the
extraction (the tie nets and ``test_mode``). Tie splitting, the port buffer and
``repair_design`` (57 buffers in 5 nets) cleared them. The round rerouted 5,466 nets around
1,075 changed cells, and the router ended clean. The second round read setup -0.053 ns on one
endpoint, resized one cell and rerouted 7 nets. ``signoff run --record`` then gave::

   SIGNOFF PASS frec_sg13g2: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The worst setup path runs from ``gen_lane[0].u_lane/u_tail/r4_cell[1]`` to
``gen_lane[0].u_lane/u_filter/r5_digits[1][8]`` with +0.0018 ns, which leaves little margin.
The own scripts ran on ``build/sg13g2/final``: ``make scan-flush`` (9 chains, 4,189 flops),
``scripts/xcheck.sh``, ``make targets`` with sign-off's SPEF, ``make ir-half`` and ``make
row-check`` with views from the final database.

.. table:: IHP, runs 14 and 17

   ===========================  ====================  ====================
   Figure                       Run 14                Run 17
   ===========================  ====================  ====================
   setup slack, slow            +0.063 ns             +0.002 ns
   hold slack, fast             +0.044 ns             +0.044 ns
   power, typical, workload     78.07 mW              78.07 mW
   static IR drop               0.125%                0.125%
   insertion (own script)       2.26 ns at slow       2.26 ns at slow
   skew (own script)            0.43 ns at slow       0.43 ns at slow
   row check                    24 of 24, 19 ps       24 of 24, 17 ps
   placed cells                 43,743                43,744
   router markers after ECO     0                     0
   ===========================  ====================  ====================

Run 17, ASAP7
-------------

The trim gave the same eight swaps as in run 16 (90.4 to 75.5 ps). The first ECO round counted
184 pins over a limit from the extraction: the 146 clock-gate ``SE`` pins on ``test_mode``,
which had no port buffer, and the 38 loads of ``place809``. ``repair_design`` from the extraction
added one buffer on two nets, and from the placement estimate one more resize and three buffers
on the ``test_mode`` tree. Hold repair added 68 buffers under the ``func`` constraints and 76
under ``shift``. The first attempt stopped again with ``DRT-1231`` on the same ``SI`` pin, after
one pass. The second attempt rerouted 2,154 nets around 364 changed cells and ended clean after
five passes (2,920, 939, 874, 6 and 0 markers), 1 h 45 min on 8 threads with sign-off of the
IHP level running beside it. The second round trimmed two more cells (74.6 to 73.9 ps), found
no pin over a limit and no timing miss (setup +86.93 ps, hold +2.43 ps, ``shift`` hold +5.40
ps), and kept the database. ``signoff run --record`` then gave::

   SIGNOFF PASS frec_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Sign-off DRC drew 36 of the die's 96 windows and judged no marker (11,310 markers lie in 15
rules that stock blocks break too). The worst setup path runs from
``gen_lane[0].u_lane/u_xtalk/gen_slot[2].cell_value[0]`` to
``gen_lane[0].u_lane/u_xtalk/neighbour_west_carry[14]`` with +86.9 ps. The own scripts ran on
``build/asap7/final`` as for IHP. The scan flush first failed to build, because its bench held
a model of the RVT clock gate only; the LVT and SLVT flavours that the trim places were added
to it, and it then passed.

.. table:: ASAP7, runs 15 and 17

   ===========================  ========================  ========================
   Figure                       Run 15                    Run 17
   ===========================  ========================  ========================
   sign-off verdict             FAIL, ``test_mode`` slew    PASS
   setup slack, SS              +86.2 ps                  +86.9 ps
   hold slack, FF               +2.4 ps                   +2.4 ps
   power, TT, workload          18.62 mW                  18.64 mW
   static IR drop               0.445%                    0.445%
   insertion (own script)       322, 247, 206 ps          306, 237, 201 ps
   skew (own script)            90.2, 71.7, 65.5 ps       73.9, 65.0, 61.6 ps
   SLVT share                   115 cells, 0.3%           122 of 37,446 cells, 0.3%
   row check                    24 of 24, 4.1 ps          24 of 24, 4.4 ps
   ECO router markers           2,185                     0
   ===========================  ========================  ========================

Insertion and skew are given at SS, TT and FF. The hold slack of +2.4 ps at FF is small, and
the exchange hold of the row check is 73 ps or more at every corner.
