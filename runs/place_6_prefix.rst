Prefix adders for IHP margin
============================

Run 5 met the placement targets on both kits, but IHP kept under 0.1 ns for the clock tree,
with its worst paths in the final adds of the tail canceller (stage 4) and the baseline tracker
(stage 5). In the IHP mapping these adds came out as ripple chains of about 30 gate levels,
and a prefix adder written as a function was folded back into a ripple by the area script.

The RTL was changed without moving any reading stage, writing edge or the latency:

* tail canceller stage 4: two Kogge-Stone adds side by side, one for ``Y`` and one for the
  rounded ``yi``;
* baseline stage 5: the estimate is split into its whole part and its fraction byte, so the
  residual, ``z`` and the threshold tests are 17 and 18-bit sums with the fraction as a carry;
* optimal filter: the weights are held as Booth digits at R5, stage 6 stops one reduction level
  early, and stage 7 ends in a prefix add;
* crosstalk stage 12: a prefix add.

The prefix levels carry a ``keep`` attribute, so that the area mapping leaves them as written.
A cycle-by-cycle comparison with the RTL of run 5, with random traffic, register writes, core
resets and lane enables, gave no difference at ``LANES`` = 1, 2 and 3.

.. table:: Run 5 and run 6, placed, slow corner, ideal clocks

   =====  ===  ========  ========  ========  ======  ===========
   Kit    Run  WNS       TNS       Hold      Cells   Cell area
   =====  ===  ========  ========  ========  ======  ===========
   ASAP7  5    +89 ps    0         -16 ps    32,672  4,738 um2
   ASAP7  6    +121 ps   0         -16 ps    35,505  5,004 um2
   IHP    5    -0.09 ns  -0.91 ns  -0.22 ns  37,912  566,274 um2
   IHP    6    +0.10 ns  0         -0.21 ns  41,834  609,032 um2
   =====  ===  ========  ========  ========  ======  ===========

The outlines grew with the area: 74.30 by 119.34 um on ASAP7 and 801.6 by 1,285.2 um on IHP,
each at the kit's utilization. Hold is read before hold repair, which the clock-tree stage
does.

The pictures ``asap7_placement.png`` and ``sg13g2_placement.png`` show this run.
