Lane fronts fenced, buffer strings removed
==========================================

Run 5 used the netlists of run 4 and changed two things in the flow.

The lane fronts are fenced in their boxes at the south edge. Seeded alone, the front of each
ASAP7 lane ended beside the spine, north of the tail canceller, because its coefficient banks
load from the write bus::

   FAIL unit_order: 2 lanes lane 0 u_tail south of the unit before it, lane 1 u_tail south of the unit before it

With a fence (``dbRegion`` with a ``dbGroup`` of the front's cells, kept through the scan
swap) every unit lies in the planned order on both kits. Global placement warns
``GPL-0302 Target density 0.6500 is too low`` for the fences, whose own density is 0.69.
A trial of the fence on ASAP7 alone gave +89 ps, against +92 ps without it.

Setup repair again runs with all its moves, and the strings of single ``rebuffer`` cells that
it leaves are then removed and their paths repaired again without buffering. Removing the 249
string buffers of a scratch IHP run took it from -1.31 ns to -0.51 ns. In run 5 repair left
52 such buffers on IHP::

   buffer strings: 52 buffers
   final |  0 |  17 |  66 |  0 |  18 |  +0.0% |  -0.091 |  -2.0 |  -0.9 |  20 | gen_lane\[0\].u_lane/u_base/r5_z\[0\]$_DFF_P_/D

ASAP7 had none.

.. table:: Run 4 and run 5, placed, slow corner, ideal clocks

   =====  ===  ========  ========  ========  ======  ===========  ==========
   Kit    Run  WNS       TNS       Hold      Cells   Cell area    Unit order
   =====  ===  ========  ========  ========  ======  ===========  ==========
   ASAP7  4    +92 ps    0         -16 ps    32,618  4,733 um2    FAIL
   ASAP7  5    +89 ps    0         -16 ps    32,672  4,738 um2    PASS
   IHP    4    -0.50 ns  -25.4 ns  -0.14 ns  40,211  591,601 um2  PASS
   IHP    5    -0.09 ns  -0.91 ns  -0.22 ns  37,912  566,274 um2  PASS
   =====  ===  ========  ========  ========  ======  ===========  ==========

Both kits now meet the placement targets (-47 ps on ASAP7, -0.29 ns on IHP). The IHP worst
paths remain in stage 5 of the baseline tracker and stage 4 of the tail canceller
(``r5_z[0]`` -0.09 ns, ``r4_yi[7]`` -0.06 ns), with under 0.1 ns to spare for the clock tree.
The ASAP7 worst path is the crosstalk sum ``neighbour_west_sum[22]``. The floorplan check
passes on both placed databases. The pictures of this run, since replaced by those of run 6,
showed the fronts along the south edge. Clock tree, routing and sign-off were not run.
