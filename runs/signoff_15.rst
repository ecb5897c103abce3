ASAP7 with the ECO stage: run 15
================================

Run 15 rebuilt the ASAP7 clock tree from the run 6 placement with the clock-tree stage at
commit 22e8e44 (pads named apart from their nets), routed it with the route stage of commit
eb9c450 (65 passes, 1 h 48 min on 8 threads, the last 152 markers end-of-line markers against
the edge keep-out obstruction, as in run 10), and took it through the ECO stage of commits
9620da9 and e8b8e0e and the final stage of commit c09e678.

From its extraction the routed database read setup +86.96 ps, hold +1.7 ps (``scan_en`` free)
and hold in ``shift`` -12.94 ps. The first ECO round removed 1,077 cells that drove nothing,
buffered ``test_mode``, inserted 108 hold buffers under the ``func`` constraints and 79 under
the ``shift`` constraints, and rerouted 2,232 nets around 390 changed cells. Its detailed route
stopped once in the first pass with ``DRT-1231`` on ``u_weights/gen_word[8].word[1]$_DFF_P_/SI``;
the stage took out the wires of that cell's four nets and ran the router again in the same
session, which then ended after 65 passes with 2,185 markers (986 metal spacing, 407 shorts,
366 end-of-line keep-out, 323 recheck, 103 others) and did not converge further. The second
round found no timing miss (setup +86.23 ps, hold +2.39 ps, ``shift`` hold +5.38 ps) and kept
the database. ``signoff run --record`` then gave::

   SIGNOFF FAIL frec_asap7 (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure,
   crossings, power, ir, parasitics, slack; open: electrical

Every failure but ``electrical`` is a pending row of run 12 that no longer fails ("nothing
fails under the pending row ... remove the row"): the netlist-reading checks, parasitics and
slack pass on their own items now. ``electrical`` still misses the slew limit on ``test_mode``::

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 146 pins over; worst gen_lane[1].u_lane/u_xtalk/u_sum_gate/u_icg/SE
         0.7735 ns (at most 0.32)

The ECO stage gave ``test_mode`` a port buffer and ran ``repair_design`` while the new nets had
no parasitics, so it saw two slew misses and added one buffer; 146 clock-gate ``SE`` pins hang
on two long nets. The second round runs ``repair_design`` only for ports without a buffer.
Sign-off DRC drew 36 of the die's 96 windows and judged no marker (11,277 markers lie in 15
rules that stock blocks break too); routing and LVS pass. The router's 2,185 markers are not
judged by sign-off in the windows drawn, and stand as an open item.

.. table:: Run 15, sign-off and own-script figures (ASAP7)

   ===========================  ============================================
   Figure                       Run 15
   ===========================  ============================================
   setup slack, SS              +86.2 ps (func and shift)
   hold slack                   +2.4 ps
   power, TT, workload          18.62 mW
   static IR drop               0.445% (VDD), 0.426% (VSS); limit 2%
   clock latency (sign-off)     259 ps at SS
   clock skew (sign-off)        34 ps
   port skew (sign-off)         15 to 18 ps (limit 47 ps)
   clock pin slew               27 ps
   insertion (own script)       322, 247 and 206 ps at SS, TT, FF
   skew (own script)            90.2 ps at SS, missed; 71.7 and 65.5 ps
   SLVT share                   115 of 37,478 cells, 0.3%
   IR half-limit check          0.445% against 1%
   scan flush                   9 chains, 4,189 flops
   four-state run               no unknown control output after reset
   row check                    24 of 24 pass; views within 4.1 ps of flat
   cell area                    5,357 um2 (63.2% of the core)
   ===========================  ============================================

The target script reads skew over both clock edges with the OCV derates: the falling edge
spreads from 230.9 ps (early) to 321.3 ps (late) at SS, the rising edge from 223.5 to 302.4 ps
(79.0 ps). The latest sinks all hang below the stage-2 clock gates of ``u_tail`` in both lanes,
behind pads that the clock-tree stage placed from placement parasitics. An estimate that takes
out the pads on the latest branch one by one makes it worse (92 ps after one), since whole
subtrees then become the earliest; the branches need finer padding with routed parasitics.

The own scripts ran on ``build/asap7/final`` of run 15: ``make scan-flush``, ``scripts/xcheck.sh
asap7 build/asap7/final/frec.v``, ``make targets`` with sign-off's SPEF, ``make ir-half`` and
``make row-check`` with the views written from the final database (``VIEWS_FINAL``). Row-check
hold slack is 76 ps or more at every corner.
