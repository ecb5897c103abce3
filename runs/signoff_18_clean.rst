Full rebuild from a clean checkout: run 18
==========================================

Run 18 is ``make signoff`` on a fresh clone of commit 85e19b7, with an empty ``build``
folder. It built both levels side by side from the RTL, ASAP7 on 8 threads and IHP on 6,
through synthesis, floorplan, power grid, scan, placement, clock tree, routing, both ECO rounds
and the final stage, wrote the hand-off views and the power sources, ran ``signoff run`` in
full and then the project's own checks. It printed::

   PASS layout-asap7
   PASS sources-asap7
   PASS signoff-asap7
   SIGNOFF PASS frec_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS ir-half-asap7
   PASS scan-flush-asap7
   PASS targets-asap7
   PASS xcheck-asap7
   PASS row-check-asap7
   PASS layout-sg13g2
   PASS sources-sg13g2
   PASS signoff-sg13g2
   SIGNOFF PASS frec_sg13g2: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   PASS ir-half-sg13g2
   PASS scan-flush-sg13g2
   PASS targets-sg13g2
   PASS xcheck-sg13g2
   PASS row-check-sg13g2
   16 passed, 0 failed

The clone had no locked limits beside it when the IHP sign-off started, so ``lock`` had nothing
to compare there. The limits were placed beside the clone before the ASAP7 sign-off, and
``signoff run --record`` was then repeated on both final databases, which gave ``SIGNOFF PASS``
with ``lock`` passed and wrote ``runs/signoff.csv``. The power sources that the run wrote equal
the committed ones.

Stage times
-----------

The whole run took 2 h 0 min. Times are from the logs' write times.

.. table:: Stage times, run 18

   ==========================  =========  =========
   Stage                       ASAP7      IHP
   ==========================  =========  =========
   synthesis                   2 min      1 min
   floorplan to placement      4 min      2 min
   clock tree                  3 min      1 min
   routing                     46 min     29 min
   ECO, two rounds             47 min     31 min
   final stage and views       3 min      2 min
   sign-off                    9 min      17 min
   own checks                  6 min      4 min
   ==========================  =========  =========

Each ran beside the other level's steps, so 14 of the 15 cores were busy for most of it.

ECO rounds
----------

On ASAP7 the clock trim read 90.6 ps at SS and swapped 11 tree cells from LVT to SLVT (73.4
ps). The first round removed 1,077 dead cells, buffered ``test_mode`` (146 pins over their
limit), repaired hold (routed database: hold +0.9 ps in ``func``, -14.1 ps in ``shift``) and
rerouted 2,751 nets around 574 changed cells. The router ended clean in its first attempt
(``DRT-1231`` did not occur). The second round trimmed one more cell (74.1 to 72.4 ps), found no
violation and kept the database.

On IHP the first round removed 599 dead cells, buffered ``test_mode``, split 16 tie nets over 562
tie cells, repaired setup (routed: -0.032 ns) and hold, and rerouted 5,466 nets around 1,075
changed cells. The second round read -0.028 ns of setup from its own extraction, changed 3
cells, rerouted 27 nets and ended clean.

Sign-off figures
----------------

.. table:: Run 17 against run 18

   ===========================  ========================  ========================
   Figure                       Run 17                    Run 18
   ===========================  ========================  ========================
   ASAP7 setup slack, SS        +86.9 ps                  +96.7 ps
   ASAP7 hold slack, FF         +2.4 ps                   +2.5 ps
   ASAP7 power, TT, workload    18.64 mW                  18.40 mW
   ASAP7 static IR drop         0.445%                    0.440%
   ASAP7 insertion, SS/TT/FF    306, 237, 201 ps          299, 227, 192 ps
   ASAP7 skew, SS/TT/FF         73.9, 65.0, 61.6 ps       72.4, 59.3, 55.0 ps
   ASAP7 SLVT share             122 cells, 0.3%           145 of 37,307 cells, 0.4%
   ASAP7 placed cells           37,446                    37,307
   ASAP7 row check              within 4.4 ps             within 5.0 ps
   IHP setup slack, slow        +0.002 ns                 +0.041 ns
   IHP hold slack, fast         +0.044 ns                 +0.044 ns
   IHP power, typical           78.07 mW                  78.07 mW
   IHP static IR drop           0.125%                    0.125%
   IHP insertion, slow          2.26 ns                   2.26 ns
   IHP skew, slow               0.43 ns                   0.43 ns
   IHP placed cells             43,744                    43,746
   IHP row check                within 17 ps              within 19 ps
   ===========================  ========================  ========================

The ASAP7 worst setup path runs from ``gen_lane[0].u_lane/u_front/r1_select[0]`` to
``gen_lane[0].u_lane/u_tail/r2_pole_sum[8]``. Its worst hold, +2.5 ps at FF in ``shift``, is
the input ``east_in_amp[17]`` into ``u_exchange/east_in_amp_q[17]``, and in ``func`` +3.4 ps
inside the crosstalk stage. The IHP worst setup path runs from
``gen_lane[0].u_lane/u_tail/r4_cell[1]`` to ``gen_lane[0].u_lane/u_filter/r5_digits[4][11]``, as
in run 17, now with +0.041 ns. Sign-off DRC on ASAP7 drew 36 of the die's 96 windows and judged
no marker (11,132 markers lie in 15 rules that stock blocks break too). The exchange paths of
the row check keep at least 71.6 ps (ASAP7, FF hold) and 0.537 ns (IHP, fast hold) of slack.

The run does not repeat run 17 exactly. Run 17 took routed databases that earlier runs had
built stage by stage, at thread counts that were not recorded, and a stage repeats exactly only
at a fixed count. ``make signoff`` now fixes the counts, so run 18 is the reference for later
rebuilds.
