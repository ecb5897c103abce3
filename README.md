# FREC

FREC is a forward-calorimeter pulse reconstruction macro. Each lane takes one 12-bit sample per
core clock cycle from four readout cells interleaved round-robin, subtracts the cell's
pedestal, cancels the shaper's tail, removes a tracked baseline, forms amplitude and
amplitude-times-time with a three-sample optimal filter, and subtracts the crosstalk of the
neighbouring cells, including the edge cells of the abutted instances to the west and east.
One SystemVerilog RTL (top `frec`, `LANES` = 2) is hardened on ASAP7 at 1.06 GHz and on
IHP SG13G2 at 175 MHz.

<img src="runs/sg13g2_layout.png" width="160" alt="IHP routed layout">

Routed IHP layout of run 28, Metal1 to Metal5 (the horizontal Metal5 straps are the supply
pins). `runs/asap7_layout.png` shows ASAP7 run 28 the same way.

## Release 1.1

Release 1.1 is commit 954ae68. Run 28 is `make signoff` on a clean checkout of 954ae68 with an
empty build folder and the locked limits beside the clone, with no file edited after cloning
(`runs/signoff_27_rebuild.rst`). It printed `SIGNOFF PASS frec_asap7` and
`SIGNOFF PASS frec_sg13g2` inside the run, `record` included, against the figures that run 27
recorded. `signoff run --release` on both final databases, in a second checkout of 954ae68,
then gave `SIGNOFF PASS` on both levels with nothing open. The script's closing count was 27
passed and 1 failed: every own check passed on ASAP7, and on IHP every one but the row check,
which found two exchange inputs above the 10 fF of an exchange output in the slow model (listed
under Open). Run 27, on commit 746b839 with the same stages, had taken another course and met
every limit and own check. Later commits change documents and `runs/` only.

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

Figures come from run 28 (`runs/signoff_27_rebuild.rst`), made by `make signoff` from commit
954ae68; the table of runs is `runs/runs.rst`. Bench figures come from the `workload` run of the
testbench.

| Target | Limit | ASAP7 | IHP |
| --- | --- | --- | --- |
| Core clock at the slow corner, 5% OCV, sign-off | 0.943 ns / 5.714 ns | setup +101.5 ps; hold +1.2 ps func, +1.3 ps shift | setup +0.418 ns; hold +0.037 ns func, +0.042 ns shift |
| Latency | at most 20 cycles | 13 cycles (bench) | 13 cycles (bench) |
| Lane throughput | 1 result per lane per cycle | 1.000 (bench) | 1.000 (bench) |
| Cells | about 45,000 / 30,000 | 37,416 placed | 43,617 placed |
| Outline, height 1.6 times width, fixed | 60% / 58% utilization; at most 8,868 / 1,030,217 um2 | 73.872 x 117.72 um (8,696 um2), 60.1% at the floorplan | 798.72 x 1,277.64 um (1,020,476 um2), 58.0% at the floorplan |
| Clock insertion delay, every corner | 350 ps / 2.7 ns | 288, 224 and 192 ps at SS, TT, FF | 2.18, 1.40 and 0.96 ns at slow, typical, fast |
| Clock skew, every corner (own measure; sign-off's derated figure) | 80 ps / 0.6 ns | 73.8, 66.3 and 64.0 ps; sign-off 32.0 ps | 0.41, 0.27 and 0.18 ns; sign-off 0.182 ns |
| SLVT share | at most 32% of cells | 0.4% | not applicable |
| Static IR drop, block share | half of 2% / 3% per rail | 0.447% | 0.133% |
| Power at TT on the workload | none | 18.16 mW | 77.78 mW |
| Row check, exchange slack | positive, views within 5% of flat | passes at every corner, within 1.7 ps of 47.2 ps | passes at every corner, within 0.021 ns of 0.286 ns |
| Exchange input load, slow model | at most the exchange-output load, 4 fF / 10 fF | 0.80 fF at most | missed: 10.7 and 10.1 fF on two pins, the rest below 10 fF |
| DRC, LVS, routing | clean | clean (DRC on part of the die, stock-rule markers not judged) | clean |
| Hand-off read back against sign-off | within 2 ps | 33 of 33 lines pass, within 1.1 ps | 33 of 33 lines pass, within 0.3 ps |

The cell counts lie below the planned ASAP7 size and above the IHP one. `LANES` stays at 2:
`LANES` = 3 would put IHP near 63,000 cells. The design is neither padded nor cut to reach a
size.

## Closed and open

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
  shows its worst port setup and hold within 2 ps of one corner a session at each corner (IHP
  run 24: 1.95 ps at most, run 27: 0.8 ps, run 28: 0.3 ps on IHP and 1.0 ps on ASAP7). A two-corner session takes one reference register for
  both corners, which OpenSTA cannot split, so the hold margins (5 ps ASAP7, 0.03 ns IHP) cover
  that difference and the check fails if they stop doing so (`tests/cases/port_heavier_load.tcl`).
- The ASAP7 ECO had nothing to repair in runs 27 and 28, so it routed nothing and never
  restarted.
- Earlier releases closed the fixed outline, each repair in the stage of its cause, measured
  hold margins, `shift` with `scan_en` switching, the withdrawn register request, the stated skew
  measure and the hand-off with its read-back.

Open:
- IHP exchange input load: in run 28 two exchange inputs present more than the 10 fF that the
  constraints put on an exchange output, `east_in_amp[11]` with 10.7 fF and `east_in_amp[8]`
  with 10.1 fF in the slow model, so the row check failed on them (run 27: 9.2 fF at most).
  Their buffers sit beside the pins, but several east buffers share a row and the wire to the
  farther ones and its coupling add the rest.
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
  run through sign-off and is not in the release. Runs 27 and 28 had nothing to route in the
  ECO.
- ASAP7 hold is thin at sign-off (+1.2 ps at FF in run 28, +1.7 ps in run 27), with the flow's
  5 ps margin spent between the global-route estimate (+5.0 ps) and the extraction (+0.2 ps in
  run 28). The ECO repairs to zero only when the extraction reads a violation.
- The hand-off SDC keeps one resolved `-reference_pin` per clock, so the reading tool must
  support it. The ASAP7 hand-off `shift` constraints leave `test_mode` free, because with it
  held at 1 OpenSTA passes no clock through the kit's clock gate.
- `make signoff` regenerates the committed power-source points before sign-off, so a new outline
  leaves the checkout modified and the hand-off manifest says so (both read `clean` in run 28).
- Two control mutants of the register path survive (`abandon`, `done_sync`): with the
  interface's three low edges after a withdrawal they change nothing at the ports, and with one
  edge the design itself acknowledges the next request wrongly, which the interface forbids
  (`doc/design_review.rst`). The control class stands at its floor, 14 of 20.
- `make lvs` of the stock flow does not run; LVS is sign-off's.

## RTL freeze

The RTL is frozen at commit 84cd32f. The routed runs called for no RTL change. The terms of the
prefix adders that no later level reads, kept through mapping by their `keep` attribute, are
removed by the floorplan stage (1,099 cells on ASAP7 and 599 on IHP in runs 20 and 23). Coverage is 100%
of lines and branches and runs in CI.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout, and the ASAP7 and IHP SG13G2 kits (`$PDK_ROOT`).

## Use

The test command is `make test`. It compares the locked limits, validates both sign-off
configurations, elaborates the RTL at `LANES` = 1, 2 and 3, runs the four-state reset run,
runs `signoff run --only lock,design,bench,coverage,mutants` on both levels and the testbench
at `LANES` = 1 and 3, and takes both kits through global placement, the floorplan check with
its cases, the ECO's tie-check case and `signoff run --early`. It took 14 minutes on this machine for commit aae34a6, beside a running `make signoff`.

`make signoff` builds both levels from the RTL to GDS side by side (8 threads for ASAP7 and
6 for IHP, set by `THREADS_asap7` and `THREADS_sg13g2`), writes the power sources, runs
`signoff run` in full and the project's own checks (IR half, scan flush, targets, four-state
run, row check and its exchange-input case, hold extraction and its port case), builds the
hand-off and reads it back, and prints a line for
each, with the fingerprint line of every stage. Run 27 took 1 h 19 min for IHP and 1 h 49 min
for ASAP7, side by side (run 23: 56 min and 3 h 19 min, most of the ASAP7 time in four ECO
attempts).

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
