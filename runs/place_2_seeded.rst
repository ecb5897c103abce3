Seeded placement on the pipelined RTL
=====================================

The second run took the pipelined RTL (carry-save products in the tail canceller, optimal
filter and crosstalk, filter taps read one stage earlier) through synthesis again, with seeded
placement and setup repair in the functional view.

Setup repair first ran with ``scan_en`` free, as the constraints allow for the flow. On IHP
the worst endpoint was then a shift path that exists only in the shift mode::

   0* | ... | -3.282 | -152.5 | -1937.9 | 2723 | u_port/reg_rdata\[5\]$_SDFF_PP0_/SCE

``scan_en`` is timed against ``clk``, and the ``cfg_clk`` flops' scan enables became
``clk`` to ``cfg_clk`` paths. Placement now repairs setup with ``scan_en`` held at 0, which is
the functional mode that sign-off times. Hold of the shift paths is left to the stages after
the clock tree.

ASAP7 then met setup after placement. Its worst path is stage 5 of the baseline tracker, from
the cell index through the baseline select and the residual subtraction::

   gen_lane[1].u_lane/u_tail/r4_cell[0]$_DFF_P_ -> gen_lane[1].u_lane/u_base/r5_z[0]$_DFF_P_/D
   885.536 data arrival time, 885.944 data required time, 0.409 slack (MET)

IHP missed by about 1 ns on the same stage. Its worst path again held a string of 41
single ``rebuffer`` cells (4.2 ns) from setup repair::

   gen_lane[1].u_lane/u_tail/r4_cell[1]$_DFF_P_ -> gen_lane[1].u_lane/u_base/r5_residual[6]$_DFF_P_/D
   6.481 data arrival time, 5.174 data required time, -1.307 slack (VIOLATED)

IHP setup repair was then run without the buffering move (run 3). That run left no buffer
string and halved TNS, and its worst path is the baseline stage
itself, a 4:1 select of the 24-bit estimate followed by a ripple subtraction (46 levels,
6.24 ns against 5.19 ns). The fix proposed for the RTL is to select the estimate one stage
earlier, as was done for the filter taps, so that stage 5 holds only the subtraction, the
threshold compare, rounding and saturation.

.. table:: Placed, slow corner, ideal clocks, scan flops and clock gates in

   ==============  ========  =========  ========  ======  ===========  ===========
   Kit, run        WNS       TNS        Hold      Cells   Cell area    Place stage
   ==============  ========  =========  ========  ======  ===========  ===========
   ASAP7           +0.4 ps   0          -16 ps    33,349  4,757 um2    1 min 19 s
   IHP, buffering  -1.31 ns  -169.9 ns  -0.12 ns  41,245  591,812 um2  7 min 13 s
   IHP, no buffer  -1.04 ns  -78.1 ns   -0.12 ns  40,957  590,963 um2  2 min 41 s
   ==============  ========  =========  ========  ======  ===========  ===========

Cells exclude the 1,280 ASAP7 tap cells. Hold is read with ideal clocks before any hold
repair. The ASAP7 outline is 72.58 by 116.10 um and the IHP outline 763.20 by 1224.72 um.
Both placements pass the floorplan check except the unit order: the lane front sits beside
the spine between the tail canceller and the baseline tracker, because its coefficient banks
load from the write bus and its lane registers feed the tail canceller's products. The
placement pictures are ``asap7_placement.png`` and ``sg13g2_placement.png``.

The ASAP7 cell count fell from about 43,000 after the first synthesis to 33,349 placed with
this RTL, against the planned 45,000. Clock tree, routing and sign-off were not run.
