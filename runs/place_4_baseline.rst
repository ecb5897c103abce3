Placement with the reworked baseline tracker
============================================

Run 4 took the RTL in which the baseline update of stage 6 is also formed in carry-save form
with the estimate and closed by one add, through the whole flow with ``make -f flow.mk place``.
The settings are those of run 3.

ASAP7 met setup before repair, and repair had nothing left to do::

   worst slack max 92.19
   tns max 0.00

.. table:: ASAP7 worst slack per unit, run 4

   =========  =====================================================  =======
   Unit       Worst endpoint                                         Slack
   =========  =====================================================  =======
   crosstalk  ``gen_lane[0].u_lane/u_xtalk/neighbour_west_sum[23]``  +92 ps
   filter     ``gen_lane[1].u_lane/u_filter/r6_time_sum[24]``        +92 ps
   baseline   ``gen_lane[0].u_lane/u_base/r5_z[9]``                  +132 ps
   tail       ``gen_lane[1].u_lane/u_tail/r2_pole_sum[35]``          +155 ps
   front      ``gen_lane[0].u_lane/u_front/r1_x[11]``                +206 ps
   =========  =====================================================  =======

IHP still misses by 0.5 ns. Its worst paths are in the RTL: the final 28-bit add, rounding and
saturation of the tail canceller (stage 4), the Booth rows and compressor tree of the optimal
filter (stage 6) and the residual of the baseline tracker (stage 5)::

   gen_lane[1].u_lane/u_tail/r4_yi[1]$_DFF_P_/D            5.18    5.68   -0.50 (VIOLATED)
   gen_lane[1].u_lane/u_filter/r6_time_sum[16]$_DFF_P_/D   5.19    5.68   -0.49 (VIOLATED)
   gen_lane[0].u_lane/u_base/r5_z[12]$_DFF_P_/D            5.13    5.54   -0.41 (VIOLATED)
   gen_lane[0].u_lane/u_xtalk/neighbour_east_sum[18]$_DFF_P_/D  5.19  5.24  -0.05 (VIOLATED)

Each needs about one level of logic moved into the stage before or after it, which is an RTL
change. Setup repair found no buffer strings on these paths.

.. table:: Run 4, placed, slow corner, ideal clocks

   =====  ========  ========  ========  ======  ===========  ===================  ==========
   Kit    WNS       TNS       Hold      Cells   Cell area    Outline              Place step
   =====  ========  ========  ========  ======  ===========  ===================  ==========
   ASAP7  +92 ps    0         -16 ps    32,618  4,733 um2    72.58 x 115.56 um    1 min 18 s
   IHP    -0.50 ns  -25.4 ns  -0.14 ns  40,211  591,601 um2  768.00 x 1232.28 um  2 min 26 s
   =====  ========  ========  ========  ======  ===========  ===================  ==========

Both databases hold 4,017 scan flops in eight ``clk`` chains of 496 or 497 and one
``cfg_clk`` chain of 42. The floorplan check passes on IHP. On ASAP7 it fails only the unit
order, because the lane front lies beside the spine north of the tail canceller. No SLVT cell
was used on ASAP7. The pictures ``asap7_placement.png`` and ``sg13g2_placement.png`` show this
run. Clock tree, routing and sign-off were not run.
