Runs
====

Every figure is at the slow corner with 5% OCV and the setup uncertainty of the constraints.
Placed runs have ideal clocks and are read after setup repair and detailed placement, with hold
before any hold repair. Run 7 has the built tree, propagated clocks and placement parasitics,
and its hold is read after hold repair. Overflow is the share of global placement tiles over
capacity at the end of routability-driven placement. Run 8 gives global-route figures, with
overflow as the global router's, and the router's violation count after its last finished pass
in the DRC column. Run 9 gives the figures of the full sign-off run on the final IHP database
(DRC as sign-off counts it, hold at the fast corner). Run 10 gives the ASAP7 routed database
timed from its extraction before the ECO stage, with the router's markers after its last pass,
all of them end-of-line markers between the west and east pin wires and the edge keep-out
obstruction. Runs 11 and 12 are full sign-off runs like run 9, run 12 without the ECO stage.
Run 13 is the first ECO round of commit 9620da9 on the IHP routed database of run 9, with a
sign-off run stopped before DRC; run 14 is the second ECO round on it (commit e8b8e0e) and a
full sign-off run, which passed. Cells of runs 13 and 14 are counted without fill, decap
and tap cells. Run 15 is the ASAP7 level rebuilt from the clock tree through both ECO rounds
and a full sign-off run; its DRC column gives sign-off's judged markers, then the ECO router's
markers, and its cells come from the target script. Run 16 took both routed databases into the ECO stage of commit 2a3fe00 (clock trim,
electrical repair from placement estimates, a fresh session after ``DRT-1231``); its IHP run
passed sign-off and its ASAP7 run was stopped in the second round, so the table gives neither.
Run 17 repeats it with the ECO stage of commit 0170781. Run 18 is ``make signoff`` on a clean
checkout of commit 85e19b7, every stage from synthesis to the full sign-off run; its DRC column
is like run 15's. Run 19 is the ASAP7 half of it on commit 6def446 (hold margin 10 ps), with
synthesis taken from run 18. Run 20 is ``make signoff`` on a clean checkout of commit 550ce8e,
with the outline fixed and each repair in the stage of its cause; both rows give the full
sign-off run, and the ASAP7 hold is the ``shift`` miss at SS. Run 23 is ``make signoff`` on a
clean checkout of commit da7d048, with ``shift`` repaired with ``test_mode`` free; run 22, on
commit 06e2530, was stopped at global route. Run 24 is ``make signoff`` on a clean checkout of
commit 8cddf58 on a new machine, whose ASAP7 level was stopped in detailed routing; run 25
(commit 7fc86fa) stopped at the tree on both kits and run 26 was stopped by hand at the tree;
run 27 is ``make signoff`` on a clean checkout of commit 746b839, and run 28, the release run of
1.1, on one of commit 954ae68. Run 29 is ``make signoff`` on a clean checkout of commit 263dce8,
stopped after its IHP level, run 30 one on commit b77a2d1 with an empty build folder, and run 31
one on commit 6781251 with a copy of run 30's build folder, which ran sign-off and the own checks
again on run 30's databases.
The overflow of run 1 was not kept.

.. table:: Runs

   ===  =====  ===================  ======  ========  =========  ========  ========  ==================  ===========  ======
   Run  Kit    RTL                  Stage   WNS       TNS        Hold      Overflow  DRC                 Cell area    Cells
   ===  =====  ===================  ======  ========  =========  ========  ========  ==================  ===========  ======
   1    ASAP7  first landing        placed  -112 ps   -17.2 ns   -12 ps    --        --                  6,420 um2    52,758
   1    IHP    first landing        placed  -2.02 ns  -491.8 ns  -0.21 ns  --        --                  729,108 um2  57,015
   2    ASAP7  carry-save products  placed  +0.4 ps   0          -16 ps    0.00%     --                  4,757 um2    33,349
   2    IHP    carry-save products  placed  -1.31 ns  -169.9 ns  -0.12 ns  0.57%     --                  591,812 um2  41,245
   3    IHP    carry-save products  placed  -1.04 ns  -78.1 ns   -0.12 ns  0.57%     --                  590,963 um2  40,957
   4    ASAP7  carry-save baseline  placed  +92 ps    0          -16 ps    0.00%     --                  4,733 um2    32,618
   4    IHP    carry-save baseline  placed  -0.50 ns  -25.4 ns   -0.14 ns  0.59%     --                  591,601 um2  40,211
   5    ASAP7  carry-save baseline  placed  +89 ps    0          -16 ps    0.00%     --                  4,738 um2    32,672
   5    IHP    carry-save baseline  placed  -0.09 ns  -0.91 ns   -0.22 ns  0.01%     --                  566,274 um2  37,912
   6    ASAP7  prefix adders        placed  +121 ps   0          -16 ps    --        --                  5,004 um2    35,505
   6    IHP    prefix adders        placed  +0.10 ns  0          -0.21 ns  --        --                  609,032 um2  41,834
   7    ASAP7  prefix adders        cts     +87 ps    0          -0.3 ps   --        --                  5,387 um2    37,995
   7    IHP    prefix adders        cts     +0.14 ns  0          +0.03 ns  --        --                  673,017 um2  43,531
   8    ASAP7  prefix adders        groute  +57 ps    0          +4.9 ps   0         946 after pass 1    --           --
   8    IHP    prefix adders        groute  0.00 ns   --         --        0         8,364 after pass 0  --           --
   9    IHP    prefix adders        final   -35 ps    -0.04 ns   +45 ps    0         0                   670,613 um2  43,191
   10   ASAP7  prefix adders        routed  +86.7 ps  0          +1.7 ps   0         152 at the edge     5,468 um2    --
   11   IHP    prefix adders        final   +85 ps    0          +45 ps    0         0                   674,612 um2  43,742
   12   ASAP7  prefix adders        final   +86.7 ps  0          -13.3 ps  0         0                   5,430 um2    38,366
   13   IHP    prefix adders        final   -25 ps    -0.03 ns   --        0         --                  --           43,743
   14   IHP    prefix adders        final   +63 ps    0          +44 ps    0         0                   674,623 um2  43,743
   15   ASAP7  prefix adders        final   +86.2 ps  0          +2.4 ps   0         0; ECO 2,185        5,357 um2    37,478
   17   IHP    prefix adders        final   +2 ps     0          +44 ps    0         0                   674,625 um2  43,744
   17   ASAP7  prefix adders        final   +86.9 ps  0          +2.4 ps   0         0; ECO 0            5,356 um2    37,446
   18   IHP    prefix adders        final   +41 ps    0          +44 ps    0         0                   674,639 um2  43,746
   18   ASAP7  prefix adders        final   +96.7 ps  0          +2.5 ps   0         0; ECO 0            5,340 um2    37,307
   19   ASAP7  prefix adders        final   +90.2 ps  0          +7.1 ps   0         0; ECO 0            5,453 um2    38,856
   20   IHP    prefix adders        final   +21 ps    0          +17 ps    0         0                   675,218 um2  43,640
   20   ASAP7  prefix adders        final   +94.1 ps  0          -40.0 ps  0         0; ECO 0            5,356 um2    37,510
   23   IHP    prefix adders        final   +169 ps   0          +25 ps    0         0                   674,699 um2  43,577
   23   ASAP7  prefix adders        final   +94.8 ps  0          +3.7 ps   0         0; ECO 0            5,357 um2    37,524
   24   IHP    prefix adders        final   +217 ps   0          +34 ps    0         0                   674,780 um2  43,614
   25   IHP    prefix adders        cts     --        --         --        --        --                  --           --
   25   ASAP7  prefix adders        cts     --        --         --        --        --                  --           --
   27   IHP    prefix adders        final   +524 ps   0          +33 ps    0         0                   674,770 um2  43,620
   27   ASAP7  prefix adders        final   +102 ps   0          +1.7 ps   0         0; ECO 0            5,346 um2    37,416
   28   IHP    prefix adders        final   +418 ps   0          +37 ps    0         0                   674,841 um2  43,617
   28   ASAP7  prefix adders        final   +102 ps   0          +1.2 ps   0         0; ECO 0            5,346 um2    37,416
   29   IHP    port reset           final   +364 ps   0          +21 ps    0         0                   675,253 um2  43,657
   30   IHP    port reset           final   +391 ps   0          +35 ps    0         0                   674,741 um2  43,630
   30   ASAP7  port reset           final   +89.9 ps  0          +0.9 ps   0         0; ECO 0            5,365 um2    37,628
   ===  =====  ===================  ======  ========  =========  ========  ========  ==================  ===========  ======

Run 5 was made from the files of commit 510817a, runs 6 to 8 from those of commit 84cd32f,
runs 9 and 10 from the stage scripts that their records name, and
the earlier runs from working trees between the first landing and commit 510817a. Run 3 differs
from run 2 only in the setup repair moves of IHP (no buffering). Run 5 differs from run 4 in
the fenced lane fronts and the removal of buffer strings after setup repair. ASAP7 cells
exclude the tap cells (1,606 in run 1, 1,280 in run 2, 1,274 in runs 4 and 5). The IHP cell
count of run 1 was taken before setup repair, which added 365 buffers.

Records: ``place_1_fences.rst`` (runs 1), ``place_2_seeded.rst`` (runs 2 and 3),
``place_4_baseline.rst`` (runs 4), ``place_5_front_fence.rst`` (runs 5), ``place_6_prefix.rst``
(runs 6), ``cts_7_tree.rst`` (runs 7), ``route_8_first.rst`` (runs 8, stopped in detailed routing), ``scan_shared_tie.rst`` (scan chain stitching) and
``ci_flow.rst`` (the CI flow), ``signoff_9_first.rst`` (runs 9), ``route_10_padded.rst`` (runs 10) and
``signoff_11_12.rst`` (runs 11 and 12), ``signoff_13_14.rst`` (runs 13 and 14), ``signoff_15.rst`` (run 15), ``signoff_16_17.rst``
(runs 16 and 17), ``signoff_18_clean.rst`` (run 18), ``signoff_19_hold.rst`` (run 19) and
``signoff_20_release.rst`` (run 20), ``signoff_23_release.rst`` (runs 22 and 23) and
``signoff_27_rebuild.rst`` (runs 24 to 28) and ``signoff_30_port_reset.rst`` (runs 29 to 31).
