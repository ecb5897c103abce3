Rebuild and release 1.1: runs 24 to 28
======================================

Run 24 is ``make signoff`` on a clean checkout of commit 8cddf58 (release 1.0's flow) on this
machine, at ``/var/cache/frec/run24/frec``. Its IHP level signed off inside the run
(``SIGNOFF PASS frec_sg13g2: 29 passed``); its ASAP7 level was stopped during detailed routing to
free the cores for the changes below. Runs 25 and 26 stopped early (below). Run 27 is
``make signoff`` on a clean checkout of commit 746b839 with an empty build folder and the locked
limits beside the clone. Both levels met every limit, and every own check passed on both. The
ASAP7 sign-off inside the run printed ``SIGNOFF PASS frec_asap7``, and the IHP one failed only
``record``, because its setup slack moved from the recorded 0.169 ns to 0.524 ns::

   fail setup_slack_ns: 0.52436, recorded as 0.16852 (within 0.114)

``signoff run --record`` on each final database, in a second checkout of 746b839 beside the
run's build folder, gave ``SIGNOFF PASS`` on both levels and wrote ``runs/signoff.csv``.

Where a rebuild parts from run 23
---------------------------------

A rebuild of 8cddf58 on another machine of the same kind did not follow run 23. On this machine
three IHP builds of the same commit compare so:

.. table:: IHP builds of one flow

   ==============================  ====================  ====================  ====================
   Figure                          other machine         run 24                same commit, other
                                                                               folder
   ==============================  ====================  ====================  ====================
   global placement ends at        iteration 281,        iteration 281,        iteration 282,
                                   1,109,595 um          1,107,764 um          1,108,865 um
   placement buffers               124 in 98 nets        132 in 107 nets       not run
   tree stage, setup and hold      18 and 70             3 and 70              not run
   endpoints
   setup at global route, before   -0.545, +0.203 ns     -0.35, +0.20 ns       not run
   and after repair
   setup at the routed extraction  -0.084 ns             +0.217 ns             not run
   ==============================  ====================  ====================  ====================

The global stage repeats exactly here at a fixed thread count: rerun twice on run 24's scan
database, once with a build folder name 50 characters longer, it ended both times at iteration
281 with 1,107,764 um. The synthesized netlists of the two checkouts differ only in the
checkout's absolute path (checksums a4f70945 and ece065af with the attributes stripped, equal
once the path is cut). Yosys names the result wires of RTL functions after the source file's
full path (``coupling_product$func$/var/cache/frec/run24/frec/rtl/frec_crosstalk.sv:314$893.$result``,
1,238 such names), and OpenROAD's placement and repair iterate nets in name order, so a clone
in another folder took another course from global placement on. The other machine's raw
checksum (30cd838b) includes its path, so its course is explained by this alone as far as the
records go. A dependence on the processor cannot be excluded from them. The synthesis recipe now
cuts the checkout path from the netlist (commit 7fc86fa), and every stage prints a fingerprint
line that ``make signoff`` collects.

A second cause showed when run 28 (commit 954ae68, below) parted from run 27 at global
placement, with the same synthesized netlist and the same fingerprints up to the scan stage.
OpenROAD's floorplan stage writes a different database on every run: six runs on one netlist
gave six checksums, while the DEF written from two of them was identical, so placement and
connectivity agree and only the internal order of objects differs. With address-space
randomization off (``setarch -R``) three runs in one folder gave one checksum, and a run in a
clone in another folder gave another. The tool orders some objects by their addresses, and that
order reaches global placement: from the two scan databases the first placement iteration reads
5,184,967 and 5,184,851 um, and each database repeats its own figure. A build therefore takes its
own course on any machine, and the flow has to close from whichever course it gets. Runs 27 and
28 are two such courses of one flow.

The other machine's IHP ECO stopped on ``u_weights/_0598__tie_547``, a tie net with its 8 flops
and an antenna diode that the router added. The ECO's tie check counted the diode as a ninth
load. It now leaves antenna cells out, as its port-buffer check does, and
``tests/cases/tie_diode.tcl`` (run by ``make tie-check-case`` in CI on both kits) passes a
diode on a full tie net and fails a ninth flop. Run with the old count, the case fails on the
diode.

Changes
-------

* Path-free netlist and fingerprints (7fc86fa), as above.
* Exchange buffers at their pins (7fc86fa, 1d1055d). Global placement pulled each exchange
  buffer towards its loads. In run 24 the buffer of ``west_in_amp[15]`` (pin at 0.50,
  1,142.0 um) sat at 133, 1,139 um, and its net carried 24.6 fF of wire, 28.3 fF with the
  buffer's pin in sign-off's slow SPEF (16 of 38 exchange inputs over 10 fF). Before global
  placement each exchange input and output buffer is now placed in the free site nearest its
  pin within the strip between the core edge and the lane regions, inputs first, and fixed for
  global placement. The pin nets stay do-not-touch throughout. Run 25 also kept the buffers
  do-not-touch and stopped at the tree's hold repair on both kits
  (``[ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_exchange/east_out_amp\[6\]$_SDFF_PP0_/Q'``,
  after ``insertBufferBeforeLoads: no loads specified``), so the cells are released after global
  placement.
* Constraints on the session's parasitics (7fc86fa). After the tree the port budgets count from
  the register nearest the mean clock arrival. The flow read the constraints before its
  parasitics, so it took that register from zero-wire latencies, while sign-off reads them after
  its extraction. Each session now reads its parasitics, then the constraints, then the
  parasitics again for the port loads. On run 24's IHP database and sign-off's SPEF the old
  order read the worst port slack up to 44 ps away from a one-corner session (slow output setup
  0.8645 against 0.8210 ns, slow output hold 0.3359 against 0.3753 ns).
* Estimates at each corner's scaling (7fc86fa). The flow's extraction, like sign-off, takes IHP
  capacitance 12% up at slow and 12% down at fast, and the placement and global-route estimates
  now take the same factors (``rc_factors``).
* ``make hold-extraction`` compares the worst port setup and hold of the flow's two-corner
  session with one corner a session on sign-off's SPEF (4cd6d7c). A two-corner session still
  takes one register for both corners. Run 24 measured up to 1.95 ps (fast input hold), run 27
  up to 0.8 ps. OpenSTA holds one reference a port, so the flow keeps that difference, and the
  check fails beyond 2 ps or when the hold margin no longer covers it. The case
  ``tests/cases/port_heavier_load.tcl`` fails it.

Results
-------

.. table:: Run 27 against run 23

   ==========================================  ==================  ==================  ==================  ==================
   Figure                                      ASAP7 run 23        ASAP7 run 27        IHP run 23          IHP run 27
   ==========================================  ==================  ==================  ==================  ==================
   setup at the routed extraction, flow        +94.7 ps            +101.9 ps           +0.169 ns           +0.524 ns
   hold at the routed extraction, ``func``     -3.4, -3.4 ps       +1.6, +2.0 ps       +0.008, +0.060 ns   +0.034, +0.048 ns
   and ``shift``
   ECO cells added, ``DRT-1231`` restarts      95, 3               none, 0             none, 0             none, 0
   sign-off setup, hold                        +94.8, +3.7 ps      +101.9, +1.7 ps     +0.169, +0.025 ns   +0.524, +0.033 ns
   placed cells (sign-off's synth count)       37,524              37,084              43,577              41,704
   power at TT on the workload                 18.30 mW            18.16 mW            78.08 mW            77.56 mW
   static IR drop                              0.409%              0.447%              0.129%              0.138%
   insertion, own measure (slow, typ, fast)    307, 233, 197 ps    288, 223, 191 ps    2.21, 1.42, 0.97    2.21, 1.42, 0.97
   skew, own measure; sign-off                 75.5, 60.9, 58.2;   74.6, 65.7, 63.4;   0.39, 0.25, 0.17;   0.42, 0.27, 0.19;
                                               28.5 ps             29.8 ps             0.176 ns            0.197 ns
   row check, models against flat              5.4 of 47.2 ps      1.7 of 47.2 ps      0.117 of 0.286 ns   0.017 of 0.286 ns
   largest exchange input, sign-off slow SPEF  not read            0.76 fF             28.3 fF (run 24)    9.2 fF
   level time, ``make signoff``                3 h 19 min          1 h 49 min          56 min              1 h 19 min
   ==========================================  ==================  ==================  ==================  ==================

The ASAP7 routed database met hold and setup at the flow's extraction, so neither ECO round had
anything to repair and no ECO routing ran. Hold is thin (+1.7 ps at sign-off, FF). The row
check's hold inside each instance, flat against the block alone, agreed exactly on both kits.
On IHP the routed extraction read setup 0.37 ns above the global-route estimate after repair
(+0.15 ns), now that the estimate takes the slow corner's 12% more capacitance. The IHP exchange
inputs now carry at most 5.6 fF of wire (``east_in_amp[1]``, 9.2 fF with the buffer's pin),
none over 10 fF. The row check's models still came from the nominal SPEF in run 27.

The fingerprint lines of run 27 (the ECO line repeats for the second round)::

   sg13g2 synth: netlist 4db62b1539dfd8c9089f2f11e83c348e
   sg13g2 global: netlist 3d046091..., 41125 cells, HPWL 1186049 um, setup -3.1867, hold -0.2088
   sg13g2 place: netlist 86fcb75f..., 41802 cells, HPWL 1324728 um, setup 0.2001, hold -0.2012
   sg13g2 cts: netlist dfb3f151..., 43466 cells, HPWL 1451622 um, setup 0.0375, hold 0.0336, slow insertion 1.9156 skew 0.1749
   sg13g2 route: netlist dbddac3f..., 86294 cells, HPWL 1453530 um, setup 0.1539, hold -0.0096
   sg13g2 eco: netlist dbddac3f..., 86294 cells, HPWL 1453530 um, setup 0.5244, hold 0.0339
   sg13g2 final: netlist dbddac3f..., 86294 cells, HPWL 1453530 um, setup 0.6645, hold 0.0362
   asap7 synth: netlist 0a2e516e07d0bccebec8df66a118b45d
   asap7 global: netlist b82bcf32..., 35717 cells, HPWL 105035 um, setup -995.4284, hold -16.5959
   asap7 place: netlist 0d967b8e..., 35720 cells, HPWL 113145 um, setup 137.5584, hold -16.0881
   asap7 cts: netlist 43b5012d..., 38040 cells, HPWL 124125 um, setup 110.1287, hold 4.8877, slow insertion 199.5559 skew 22.8863
   asap7 route: netlist afb6368f..., 76855 cells, HPWL 125415 um, setup 79.2082, hold 5.0333
   asap7 eco: netlist c5bc4583..., 76855 cells, HPWL 125415 um, setup 101.9388, hold 1.5854
   asap7 final: netlist c5bc4583..., 76855 cells, HPWL 125415 um, setup 101.9388, hold 1.5854

Slacks in a fingerprint are the stage's own reading (estimates up to the route stage, the flow's
extraction after it), and the latency figures are the spread of the register latencies without
derates, not the targets' skew.

Release run: run 28
-------------------

Run 28 is ``make signoff`` on a clean checkout of commit 954ae68, with an empty build folder, the
locked limits beside the clone and ``runs/signoff.csv`` holding run 27's figures. It took its
own course from global placement on (see above), and both sign-off runs inside it passed,
``record`` included, within its tolerances::

   SIGNOFF PASS frec_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS frec_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

One own check failed. On IHP the row check found two exchange inputs above the 10 fF
exchange-output load in the slow model, now built on the slow corner's SPEF::

   FAIL slow exchange input east_in_amp[11]: 10.700 fF in the view, above the exchange output load of 10.000 fF
   FAIL slow exchange input east_in_amp[8]: 10.100 fF in the view, above the exchange output load of 10.000 fF

Their buffers sit beside the pins, but several east inputs share a row, and the wire to the
second and third buffer in a row and its coupling make the rest. In run 27's course the largest
was 9.2 fF. Every other line of the row check passed, models against flat within 0.021 ns.

.. table:: Run 28 against run 27

   ==========================================  ===================  ===================  ===================  ===================
   Figure                                      ASAP7 run 27         ASAP7 run 28         IHP run 27           IHP run 28
   ==========================================  ===================  ===================  ===================  ===================
   setup, hold at the routed extraction        +101.9, +1.6 ps      +101.5, +0.2 ps      +0.524, +0.034 ns    +0.418, +0.037 ns
   ECO cells added                             none                 none                 none                 none
   sign-off setup, hold                        +101.9, +1.7 ps      +101.5, +1.2 ps      +0.524, +0.033 ns    +0.418, +0.037 ns
   power at TT on the workload                 18.16 mW             18.16 mW             77.56 mW             77.78 mW
   static IR drop                              0.447%               0.447%               0.138%               0.133%
   insertion, own measure (slow, typ, fast)    288, 223, 191 ps     288, 224, 192 ps     2.21, 1.42, 0.97 ns  2.18, 1.40, 0.96 ns
   skew, own measure                           74.6, 65.7, 63.4 ps  73.8, 66.3, 64.0 ps  0.42, 0.27, 0.19 ns  0.41, 0.27, 0.18 ns
   skew, sign-off's derated figure             29.8 ps              32.0 ps              0.197 ns             0.182 ns
   row check, models against flat              1.7 ps               1.7 ps               0.017 ns             0.021 ns
   largest exchange input, slow model          0.76 fF              0.80 fF              9.2 fF               10.7 fF (miss)
   worst port slack, flow against one corner   not run              1.0 ps               0.8 ps               0.3 ps
   hand-off read-back, largest difference      1.1 ps               1.1 ps               0.8 ps               0.3 ps
   ==========================================  ===================  ===================  ===================  ===================

Run 27's models came from the nominal SPEF and run 28's from each corner's. The IHP level took
1 h 45 min and the ASAP7 level 2 h 21 min (1 h 36 min to its GDS), side by side with other
sessions on the machine.
``signoff run --release`` on both final databases, in a second checkout of 954ae68, gave
``SIGNOFF PASS`` on both levels with nothing open. On ASAP7 the flow's two-corner session read
the fast exchange-output hold 1.0 ps below a one-corner session (+0.2 against +1.2 ps), the
largest port difference of the run and within the 2 ps that the check allows.

Stopped runs
------------

* Run 25 (commit 7fc86fa) stopped at the tree's hold repair on both kits with ``RSZ-3009``, as
  above.
* Run 26 (commit 1d1055d) was stopped at the tree stage by hand: the fingerprint read the routed
  wire length through ``dbWire getLength``, which returns a pointer in Tcl and would have
  stopped the route stage. The fingerprint leaves the wire length to the router's log (746b839).
* Run 24's ASAP7 level was stopped in detailed routing.

Not run or not judged
---------------------

* The cause of the other machine's course is inferred from the path in its netlist checksum. No
  build of that machine's checkout path was repeated here.
* The ASAP7 ECO's pin access was not exercised by runs 27 and 28, whose ECO had nothing to
  repair. A separate study forced the first ECO round's repair on a copy of run 27's trimmed
  database (80 hold buffers). The four pins that lost their access in runs 20 and 23 and on the
  other machine (``SI`` of the ``z1[15]`` flops, ``D`` of ``r7_amp[14]`` and ``r2_x[7]``) are
  M2 bars of 123 to 152 nm, and in run 24's placement a gcell line at 0.570 um steps cuts each 2
  to 22 nm from one end while every access point lies on the other side. The router's window
  on the short side then holds the pin with no access point. This rests on the geometry and on
  reading the router's code; no run with a live ``DRT-1231`` was replayed. A check for such
  pins with a shift of the cells beside them routed the forced round at its first attempt (0
  violations after about 75 min), but that database went through no extraction or sign-off,
  and the change is not in the release.
