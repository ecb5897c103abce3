ASAP7 hold margin of 10 ps: run 19
==================================

Run 18 signed off ASAP7 with +2.5 ps of hold at FF, on the input ``east_in_amp[17]`` in
``shift``, although the flow repairs hold to 5 ps. The ECO rounds time the rerouted database
from their own extraction, and sign-off read a few ps less. A row of abutted instances timed
flat at the chip's top can also read hold inside a block a few ps worse than the block alone,
so commit 6def446 raised the flow's ASAP7 hold margin to 10 ps.

Run 19 is ``scripts/signoff.sh asap7`` (the ASAP7 half of ``make signoff``, 8 threads) on a
fresh clone of that commit. Synthesis was taken from run 18, since its inputs did not change.
Every later stage ran anew.

The clock tree stage ended with hold +8.7 ps (run 18: +4.8 ps) and setup +94.9 ps. Detailed
routing ended with the same 152 end-of-line markers at the edge keep-out as run 18, which the
ECO rounds reroute. The clock trim read 88.6 ps and swapped 7 cells (73.7 ps). The first ECO
round stopped once with ``DRT-1231`` on ``gen_lane[1].u_lane/u_tail/gen_cell[0].y1[5]``, pin
``SI``, and its second attempt rerouted 3,340 nets around 758 changed cells and ended clean.
The second round read setup +90.2 ps, hold +8.8 ps in ``func`` and +9.7 ps in ``shift``, found
nothing to repair and kept the database.

The sign-off run inside the script failed only its ``record`` check::

   fail cell_area_um2: 5453.4, recorded as 5340.5 (within 107)
   fail wire_length_um: 1.526e+05, recorded as 1.4922e+05 (within 2.98e+03)
   SIGNOFF FAIL frec_asap7 (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``runs/signoff.csv`` still held the figures of run 18. ``signoff run --record`` on the same
final database then gave ``SIGNOFF PASS frec_asap7`` and wrote the figures of run 19.

.. table:: ASAP7, runs 18 and 19

   ===========================  ========================  ========================
   Figure                       Run 18                    Run 19
   ===========================  ========================  ========================
   hold margin of the flow      5 ps                      10 ps
   setup slack, SS              +96.7 ps                  +90.2 ps
   hold slack, FF               +2.5 ps                   +7.1 ps
   hold slack, TT and SS        +9.1, +15.8 ps            +14.1, +21.6 ps
   power, TT, workload          18.40 mW                  18.51 mW
   static IR drop               0.440%                    0.433%
   placed cells                 37,307                    38,856
   cell area                    5,340 um2                 5,453 um2
   utilization, final           63.0%                     64.4%
   wire length                  149,215 um                152,596 um
   insertion, SS/TT/FF          299, 227, 192 ps          302, 228, 192 ps
   skew, SS/TT/FF               72.4, 59.3, 55.0 ps       73.9, 58.7, 54.8 ps
   SLVT share                   145 cells, 0.4%           140 cells, 0.4%
   row check                    within 5.0 ps             within 8.8 ps
   ===========================  ========================  ========================

The worst hold at FF is now the input ``west_in_amp[7]`` in ``shift`` (+7.1 ps), and in
``func`` +8.8 ps on a scan input from the baseline stage into the filter. The worst setup path is the one of run 18, from
``gen_lane[0].u_lane/u_front/r1_select[0]`` to ``gen_lane[0].u_lane/u_tail/r2_pole_sum[8]``.
The margin cost 1,549 more placed cells and 2.1% of cell area. Sign-off DRC drew
36 of 96 windows and judged no marker (11,408 markers in 14 rules that stock blocks break too).
The own checks of the script passed: IR half, scan flush (9 chains, 4,189 flops), targets,
the four-state run and the row check (24 of 24, exchange slack at least 85.9 ps).
