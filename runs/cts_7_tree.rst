First clock trees
=================

Run 7 built the clock tree on the placed databases of run 6 with ``flow/cts.tcl``: the stock
tree builder from the southwest ``clk`` pin, through the clock gates, on the upper routing
layers (M4 to M6 on ASAP7 with clock wires estimated on M5, Metal3 to Metal5 on IHP), then the
constraints read again with the tree built, setup repair with ``scan_en`` at 0 and hold repair
at the slow and fast corners with ``scan_en`` free. Parasitics are estimated from placement.

The slow-corner latency report of ASAP7, with the 5% derates::

   225.03         network latency gen_lane[1].u_lane/u_tail/r2_pole_sum[32]$_DFF_P_/CLK
           314.07 network latency gen_lane[1].u_lane/u_front/r1_select[0]$_DFF_P_/CLK
   225.03  314.07 latency
            89.04 skew

The falling edge gives 227.92 to 322.00 ps and 94.08 ps. The report of IHP::

   1.89    2.31 latency
           0.42 skew

.. table:: Run 7, clock tree, placement parasitics

   =====  ======  ===============  =======  ========  ========  ============  ======  ===========
   Kit    Corner  Insertion        Skew     Setup     Hold      Hold buffers  Cells   Cell area
   =====  ======  ===============  =======  ========  ========  ============  ======  ===========
   ASAP7  slow    225 to 322 ps    94 ps    +87 ps    -0.3 ps   190           37,995  5,387 um2
   ASAP7  fast    133 to 198 ps    61 ps    --        --        --            --      --
   IHP    slow    1.89 to 2.31 ns  0.42 ns  +0.14 ns  +0.03 ns  83            43,531  673,017 um2
   IHP    fast    0.82 to 1.03 ns  0.21 ns  --        --        --            --      --
   =====  ======  ===============  =======  ========  ========  ============  ======  ===========

Insertion delay is within 350 ps and 2.7 ns. IHP skew is within 0.6 ns. ASAP7 skew at the slow
corner is 94 ps (89 ps on the rising edge) against 80 ps, and the tree is the next thing to mend there: the latest sinks
are the lane-front select registers near the south edge and the earliest the tail canceller's
sum registers, so the gated branches of the lane fronts are the place to start. The hold
figure is the worst after repair, before routing.

The project's target script (``make targets``) read the same databases, one corner a session,
with parasitics estimated from placement::

   FAIL skew_SS: 94.080 ps against 80
   PASS skew_TT: 69.200 ps against 80
   PASS skew_FF: 60.730 ps against 80
   PASS slvt_share: 115 of 37995 cells, 0.3% against 32%
   PASS insertion_slow_1p08V_125C: 2.310 ns against 2.7 over both edges, parasitics estimated from placement
   PASS skew_slow_1p08V_125C: 0.420 ns against 0.6

At the typical corner ASAP7 has 238 ps of insertion and IHP 1.49 ns. Routing of run 7 was started on both kits and
had not finished when this record was written.
