# FREC

FREC is a forward-calorimeter pulse reconstruction macro. Each lane takes one 12-bit sample per
core clock cycle from four readout cells interleaved round-robin, subtracts the cell's
pedestal, cancels the shaper's tail, removes a tracked baseline, forms amplitude and
amplitude-times-time with a three-sample optimal filter, and subtracts the crosstalk of the
neighbouring cells, including the edge cells of the abutted instances to the west and east.
One SystemVerilog RTL (top `frec`, `LANES` = 2) is hardened on ASAP7 at 1.06 GHz and on
IHP SG13G2 at 175 MHz.

<img src="runs/sg13g2_layout.png" width="160" alt="IHP routed layout">

Routed IHP layout of run 30, Metal1 to Metal5 (the horizontal Metal5 straps are the supply
pins). `runs/asap7_layout.png` shows ASAP7 run 30 the same way.

## Sign-off

Commit 6781251 is signed off on both levels. Run 30 is `make signoff` on a clean checkout of
commit b77a2d1 with an empty build folder and the locked limits beside the clone
(`runs/signoff_30_port_reset.rst`). It built both levels from the RTL to GDS; both met every
limit and every own check passed. Sign-off's `record` failed on both levels, because the
recorded figures came from run 27, before the design changed (192 excepted endpoints against
196 on both, and IHP setup +0.391 ns against +0.524 ns). `signoff run --record` on both final
databases wrote run 30's figures to `runs/signoff.csv`. Run 31 is `make signoff` on a clean
checkout of 6781251 with a copy of run 30's build folder, so every layout stage was up to date
and sign-off, the own checks and the hand-off ran again. It printed `SIGNOFF PASS frec_asap7`
and `SIGNOFF PASS frec_sg13g2` inside the run, `record` included, and every own check and the
hand-off read-back passed (closing count 28 passed, 0 failed). `signoff run --release` on both
final databases, in a second checkout of 6781251, then gave `SIGNOFF PASS` on both levels with
nothing open. `signoff/pending` is empty. Commits after 6781251 change documents only.

What changed from release 1.1 (causes in `runs/signoff_30_port_reset.rst`):
- The core side of the register handshake takes the register port's synchronized reset, so an
  acknowledge at the port's last edges before its reset carries its access's data. The bench's
  `port_reset` run tests a port reset in each of the two cycles before a read's acknowledge.
- The exchange input buffers stay fixed beside their pins after global placement. The largest
  IHP exchange input in the slow model is 7.2 fF (run 30), below the 10 fF of an exchange output.

## Release 1.1

Release 1.1 is commit 954ae68. Run 28 is `make signoff` on a clean checkout of 954ae68 with an
empty build folder and the locked limits beside the clone, with no file edited after cloning
(`runs/signoff_27_rebuild.rst`). It printed `SIGNOFF PASS frec_asap7` and
`SIGNOFF PASS frec_sg13g2` inside the run, `record` included, against the figures that run 27
recorded. `signoff run --release` on both final databases, in a second checkout of 954ae68,
then gave `SIGNOFF PASS` on both levels with nothing open. The script's closing count was 27
passed and 1 failed: every own check passed on ASAP7, and on IHP every one but the row check,
which found two exchange inputs above the 10 fF of an exchange output in the slow model. Run 27,
on commit 746b839 with the same stages, had taken another course and met every limit and own
check.

What changed from 1.0, and why:
- The synthesized netlist no longer carries the checkout's path. Yosys named the result wires
  of RTL functions after the source file's absolute path, so a clone in another folder placed
  the same logic differently, which is how a rebuild on another machine parted from run 23.
- Each stage prints a fingerprint line (netlist checksum, cells, HPWL, worst setup and hold,
  register latency after the tree), and `make signoff` collects them for comparing builds.
- The ECO's tie check no longer counts antenna diodes as loads; the other machine's IHP ECO had
  stopped on a router's diode beside a full tie net.
- Exchange input and output buffers are placed beside their pins before global placement. The
  largest IHP exchange input fell from 28.3 fF to 9.2 fF in sign-off's slow SPEF, and the row
  check's models-to-flat difference from 0.117 ns to 0.017 ns (ASAP7 5.4 to 1.7 ps).
- Sessions after the tree read the constraints on their own parasitics, as sign-off does, so
  the port budgets count from the same register. The flow had read port slack up to 44 ps away
  from sign-off. The placement and global-route estimates take the corner's capacitance factor
  of the extraction (IHP 1.12 slow, 0.88 fast).
- Each corner's Liberty models and the row check's flat row are built on that corner's SPEF,
  the same files that the hand-off ships, and the row check fails an exchange input above the
  exchange-output load of the constraints (IHP 10 fF, ASAP7 4 fF).
- With these, the ASAP7 routed database met hold and setup at the flow's extraction in runs 27
  and 28, the ECO had nothing to repair and no `DRT-1231` restart happened. The ASAP7 level took
  1 h 49 min in run 27 against 3 h 19 min in run 23.

## Release 1.0

Release 1.0 is commit da7d048. Run 23 is `make signoff` on a clean checkout of da7d048, with the
locked limits beside the clone (`runs/signoff_23_release.rst`). Both levels met every limit in
it, and every own check, the row check, the hand-off and its read-back passed on both. Its
commit does not sign off as it stands: it still lists run 20's `shift` hold row in
`signoff/pending`, so its own `make signoff` fails `slack` on ASAP7, and the record and release
runs of run 23 were made in a checkout with that row removed by hand (the row is gone from
c37c8cf on). On both levels `signoff run --record` and then `signoff run --release` on run 23's
final databases gave `SIGNOFF PASS` with nothing open.

A rebuild of 8cddf58, whose flow equals da7d048's, on another machine of the same kind reached
sign-off on neither level: its IHP ECO stopped on the tie check above, and its ASAP7 ECO was
still rerouting after 6 h 20 min. On this machine the same commit (run 24) signed off IHP inside
the run.

## Targets

Figures come from run 30 (`runs/signoff_30_port_reset.rst`), made by `make signoff` from commit
b77a2d1. Run 31 repeated sign-off and the own checks on the same databases with the same
figures. The table of runs is `runs/runs.rst`. Bench figures come from the `workload` run of the
testbench.

| Target | Limit | ASAP7 | IHP |
| --- | --- | --- | --- |
| Core clock at the slow corner, 5% OCV, sign-off | 0.943 ns / 5.714 ns | setup +89.9 ps; hold +0.9 ps func, +0.9 ps shift | setup +0.391 ns; hold +0.035 ns func, +0.035 ns shift |
| Latency | at most 20 cycles | 13 cycles (bench) | 13 cycles (bench) |
| Lane throughput | 1 result per lane per cycle | 1.000 (bench) | 1.000 (bench) |
| Cells | about 45,000 / 30,000 | 37,628 placed | 43,630 placed |
| Outline, height 1.6 times width, fixed | 60% / 58% utilization; at most 8,868 / 1,030,217 um2 | 73.872 x 117.72 um (8,696 um2), 60.1% at the floorplan | 798.72 x 1,277.64 um (1,020,476 um2), 58.0% at the floorplan |
| Clock insertion delay, every corner | 350 ps / 2.7 ns | 291, 224 and 188 ps at SS, TT, FF | 2.19, 1.40 and 0.96 ns at slow, typical, fast |
| Clock skew, every corner, with the 5% derates (own measure; sign-off's figure) | 80 ps / 0.6 ns | 74.4, 65.6 and 61.5 ps; sign-off 32.5 ps | 0.40, 0.26 and 0.18 ns; sign-off 0.185 ns |
| SLVT share | at most 32% of cells | 0.3% (120 of 37,628 cells) | not applicable |
| Static IR drop, block share | half of 2% / 3% per rail | 0.460% | 0.131% |
| Power at TT on the workload | none | 18.30 mW | 77.71 mW |
| Row check, exchange slack | positive, views within 5% of flat | passes at every corner, within 1.7 ps of 47.2 ps | passes at every corner, within 0.013 ns of 0.286 ns |
| Exchange input load, slow model | at most the exchange-output load, 4 fF / 10 fF | 0.72 fF at most | 7.2 fF at most |
| DRC, LVS, routing | clean | clean (DRC on part of the die, stock-rule markers not judged) | clean |
| Hand-off read back against sign-off | within 2 ps | 33 of 33 lines pass, within 0.1 ps | 33 of 33 lines pass, within 0.4 ps |

The cell counts lie below the planned ASAP7 size and above the IHP one. `LANES` stays at 2:
`LANES` = 3 would put IHP near 63,000 cells. The design is neither padded nor cut to reach a
size.

## Closed and open

Closed since release 1.1:
- An acknowledge in the register port's last two edges before its reset carries its access's
  data (bench `port_reset`).
- The IHP exchange inputs stay below the 10 fF of an exchange output (7.2 fF at most in run 30),
  and the row check passes on both kits.

Closed in release 1.1:
- A rebuild's course can be compared stage by stage (fingerprints), the netlist no longer
  depends on the checkout's folder, and the ECO's tie check passes antenna diodes
  (`tests/cases/tie_diode.tcl`).
- Exchange buffers sit beside their pins before global placement, and the row check fails an
  exchange input above the exchange-output load of its kit (`tests/cases/row_heavy_input.tcl`).
  The models-to-flat difference of the row check fell from 0.117 ns to 0.021 ns on IHP and from
  5.4 to 1.7 ps on ASAP7.
- Each corner's models, SPEF and flat row check use that corner's parasitics.
- The flow reads the port budgets on its parasitics as sign-off does. `make hold-extraction`
  shows its worst port setup and hold within 2 ps of one corner a session at each corner
  (run 30: 1.1 ps on ASAP7, 0.4 ps on IHP). A two-corner session takes one reference register
  for both corners, which OpenSTA cannot split, so the hold margins (5 ps ASAP7, 0.03 ns IHP)
  cover that difference and the check fails beyond 2 ps (`tests/cases/port_heavier_load.tcl`).
- The ASAP7 ECO had nothing to repair in runs 27, 28 and 30, so it routed nothing and never
  restarted.
- Earlier releases closed the fixed outline, each repair in the stage of its cause, measured
  hold margins, `shift` with `scan_en` switching, the withdrawn register request, the stated skew
  measure and the hand-off with its read-back.

Open, none of them a failing check (`signoff/pending` is empty):
- The port check of `make hold-extraction` depends on the course of the build. In run 29 (IHP,
  stopped after that level) the flow read `shift` input hold at the fast corner 4.7 ps above a
  one-corner session, so the check failed, while run 30 read 0.4 ps at most. The IHP hold margin
  of 0.03 ns covers such a difference, and sign-off times each corner alone.
- OpenROAD writes a different database on every run of the floorplan stage (six runs, six
  checksums, identical DEF), because it orders some objects by address, and the course of the
  build parts from there. Runs 27 and 28 of one flow took different courses, and both closed. With address
  randomization off, runs in one folder repeat, but a clone in another folder still parts, so the
  flow does not rely on it. A release run therefore reproduces the recorded figures only within
  the `record` check's tolerances.
- ASAP7 pin access in the ECO is not fixed in the release. A study on a copy of run 27's
  database, with the ECO's repair forced, found that the four pins that lost their access in
  runs 20 and 23 and on the other machine are short M2 bars of scan flops cut a few nm from one
  end by a gcell line with all access points on the other side. A check of such pins and a
  shift of the cells beside them routed that forced round at its first attempt, but it has not
  run through sign-off and is not in the tree. Runs 27, 28 and 30 had nothing to route in the
  ECO.
- ASAP7 hold is thin at sign-off (+0.9 ps at FF in run 30, +1.2 ps in run 28), with the flow's
  5 ps margin spent between the global-route estimate (+4.7 ps in run 30) and the extraction
  (+0.9 ps). The ECO repairs to zero only when the extraction reads a violation.
- The hand-off SDC keeps one resolved `-reference_pin` per clock, so the reading tool must
  support it. The ASAP7 hand-off `shift` constraints leave `test_mode` free, because with it
  held at 1 OpenSTA passes no clock through the kit's clock gate.
- `make signoff` regenerates the committed power-source points before sign-off, so a new outline
  leaves the checkout modified and the hand-off manifest says so (both read `clean` in run 30).
- Two control mutants of the register path survive (`abandon`, `done_sync`): with the
  interface's three low edges after a withdrawal they change nothing at the ports, and with one
  edge the design itself acknowledges the next request wrongly, which the interface forbids
  (`doc/design_review.rst`). The control class stands at its floor, 14 of 20.
- `make lvs` of the stock flow does not run; LVS is sign-off's.

## RTL freeze

The RTL was frozen at commit 84cd32f. One change followed release 1.1: commit 8f7725a gives the
core side of the register handshake the port's synchronized reset (see Sign-off). It was taken
through a new run of both kits from the RTL, not through an ECO, so the tree holds no ECO script
or patch. The terms of the prefix adders that no later level reads, kept through mapping by
their `keep` attribute, are removed by the floorplan stage (1,099 cells on ASAP7 and 599 on IHP
in run 30). Coverage is 100% of lines and branches and runs in CI.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout, and the ASAP7 and IHP SG13G2 kits (`$PDK_ROOT`).

## Use

The test command is `make test`. It compares the locked limits, validates both sign-off
configurations, elaborates the RTL at `LANES` = 1, 2 and 3, runs the four-state reset run,
runs `signoff run --only lock,design,bench,coverage,mutants` on both levels and the testbench
at `LANES` = 1 and 3, and takes both kits through global placement, the floorplan check with
its cases, the ECO's tie-check case and `signoff run --early`. It took 6 minutes on this machine
for commit b77a2d1, beside a running `make signoff`.

`make signoff` builds both levels from the RTL to GDS side by side (8 threads for ASAP7 and
6 for IHP, set by `THREADS_asap7` and `THREADS_sg13g2`), writes the power sources, runs
`signoff run` in full and the project's own checks (IR half, scan flush, targets, four-state
run, row check and its exchange-input case, hold extraction and its port case), builds the
hand-off and reads it back, and prints a line for each, with the fingerprint line of every
stage. Run 30 took 1 h 21 min for IHP and 1 h 52 min for ASAP7, side by side, on another
machine of the same kind as runs 24 to 28.

`make handoff KIT=asap7` (or `KIT=sg13g2`) writes the hand-off views of the final database into
`build/KIT/handoff/`: GDS, LEF abstract, late and early Liberty at each corner, the timing and
the physical netlist, SPEF at each sign-off corner, the `func` and `shift` constraints without
the sign-off helper, and `manifest.txt` with the commit, run and checksum of each file.
`make handoff-check KIT=...` reads them back as the chip would. `doc/integration.rst` says how
each is used.

The flow runs per kit, for example `make -f flow.mk final KIT=asap7` (also `KIT=sg13g2`).
Stages are `synth`, `floorplan`, `grid`, `scan`, `global`, `place`, `cts`, `route`, `eco` and
`final`, each writing its database under `build/KIT/`, then `views` for the LEF and Liberty.
A stage is redone when the content of its inputs changes. `make scan-flush`, `make targets`,
`make ir-half`, `make row-check` and `make hold-extraction` (each with `KIT=...`) run the
project's own checks.
