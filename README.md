# FREC

FREC is a forward-calorimeter pulse reconstruction macro. Each lane takes one 12-bit sample per
core clock cycle from four readout cells interleaved round-robin, subtracts the cell's
pedestal, cancels the shaper's tail, removes a tracked baseline, forms amplitude and
amplitude-times-time with a three-sample optimal filter, and subtracts the crosstalk of the
neighbouring cells, including the edge cells of the abutted instances to the west and east.
One SystemVerilog RTL (top `frec`, `LANES` = 2) is hardened on ASAP7 at 1.06 GHz and on
IHP SG13G2 at 175 MHz.

<img src="runs/sg13g2_layout.png" width="160" alt="IHP routed layout">

Routed IHP layout of run 23, Metal1 to Metal5 (the horizontal Metal5 straps are the supply
pins). `runs/asap7_layout.png` shows ASAP7 run 23 the same way.

## Release 1.1 candidate

The flow at 954ae68 is the candidate for release 1.1. Run 27, `make signoff` on a clean
checkout of 746b839 with an empty build folder (`runs/signoff_27_rebuild.rst`), met every limit
and passed every own check on both levels. ASAP7 printed `SIGNOFF PASS frec_asap7` inside the
run. IHP failed only `record`, whose recorded setup slack was run 23's. `signoff run --record` on
both final databases passed and wrote `runs/signoff.csv`. Run 28, `make signoff` on a clean
checkout of 954ae68 with these figures recorded, is the release run and had not ended when this
was written.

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
- With these, the ASAP7 routed database met hold and setup at the flow's extraction, the ECO had
  nothing to repair and no `DRT-1231` restart happened. The ASAP7 level took 1 h 49 min against
  3 h 19 min in run 23.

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

Figures come from run 27 (`runs/signoff_27_rebuild.rst`), made by `make signoff` from a clean
checkout of commit 746b839, whose stages equal the candidate's; the table of runs is
`runs/runs.rst`. Bench figures come from the `workload` run of the testbench.

| Target | Limit | ASAP7 | IHP |
| --- | --- | --- | --- |
| Core clock at the slow corner, 5% OCV, sign-off | 0.943 ns / 5.714 ns | setup +101.9 ps; hold +1.7 ps, func and shift | setup +0.524 ns, hold +0.033 ns, func and shift |
| Latency | at most 20 cycles | 13 cycles (bench) | 13 cycles (bench) |
| Lane throughput | 1 result per lane per cycle | 1.000 (bench) | 1.000 (bench) |
| Cells | about 45,000 / 30,000 | 37,416 placed | 43,620 placed |
| Outline, height 1.6 times width, fixed | 60% / 58% utilization; at most 8,868 / 1,030,217 um2 | 73.872 x 117.72 um (8,696 um2), 60.1% at the floorplan | 798.72 x 1,277.64 um (1,020,476 um2), 58.0% at the floorplan |
| Clock insertion delay, every corner | 350 ps / 2.7 ns | 288, 223 and 191 ps at SS, TT, FF | 2.21, 1.42 and 0.97 ns at slow, typical, fast |
| Clock skew, every corner (own measure; sign-off's derated figure) | 80 ps / 0.6 ns | 74.6, 65.7 and 63.4 ps; sign-off 29.8 ps | 0.42, 0.27 and 0.19 ns; sign-off 0.197 ns |
| SLVT share | at most 32% of cells | 0.3% | not applicable |
| Static IR drop, block share | half of 2% / 3% per rail | 0.447% | 0.138% |
| Power at TT on the workload | none | 18.16 mW | 77.56 mW |
| Row check, exchange slack | positive, views within 5% of flat | passes at every corner, within 1.7 ps of 47.2 ps | passes at every corner, within 0.017 ns of 0.286 ns |
| Exchange input load, slow corner | at most the exchange-output load, 4 fF / 10 fF | 0.76 fF at most | 9.2 fF at most |
| DRC, LVS, routing | clean | clean (DRC on part of the die, stock-rule markers not judged) | clean |
| Hand-off read back against sign-off | within 2 ps | 33 of 33 lines pass, within 1.1 ps | 33 of 33 lines pass, within 0.8 ps |

The cell counts lie below the planned ASAP7 size and above the IHP one. `LANES` stays at 2:
`LANES` = 3 would put IHP near 63,000 cells. The design is neither padded nor cut to reach a
size.

## Closed and open

Closed for release 1.1:
- A rebuild's course can be compared stage by stage (fingerprints), the netlist no longer
  depends on the checkout's folder, and the ECO's tie check passes antenna diodes
  (`tests/cases/tie_diode.tcl`).
- Exchange buffers sit beside their pins, and no exchange input presents more than the
  exchange-output load of its kit in the slow model; the row check fails one that does
  (`tests/cases/row_heavy_input.tcl`).
- Each corner's models, SPEF and flat row check use that corner's parasitics.
- The flow reads the port budgets on its parasitics as sign-off does. `make hold-extraction`
  shows its worst port setup and hold within 2 ps of one corner a session at each corner (IHP
  run 24: 1.95 ps at most, run 27: 0.8 ps). A two-corner session takes one reference register for
  both corners, which OpenSTA cannot split, so the hold margins (5 ps ASAP7, 0.03 ns IHP) cover
  that difference and the check fails if they stop doing so (`tests/cases/port_heavier_load.tcl`).
- The ASAP7 ECO had nothing to repair in run 27, so it routed nothing and restarted never.
- Earlier releases closed the fixed outline, each repair in the stage of its cause, measured
  hold margins, `shift` with `scan_en` switching, the withdrawn register request, the stated skew
  measure and the hand-off with its read-back.

Open:
- OpenROAD writes a different database on every run of the floorplan stage (six runs, six
  checksums, identical DEF), because it orders some objects by address, and the course of the
  build parts from there. Runs 27 and 28 of one flow took different courses. With address
  randomization off, runs in one folder repeat, but a clone in another folder still parts, so the
  flow does not rely on it. A release run therefore reproduces the recorded figures only within
  the `record` check's tolerances.
- The cause of the ASAP7 ECO's `DRT-1231` restarts of runs 20 and 23 was not found, and no check
  lists pins without access before ECO routing. In run 27 the ECO had nothing to route.
- ASAP7 hold is thin at sign-off (+1.7 ps at FF in run 27), with the flow's 5 ps margin spent
  between the global-route estimate (+5.0 ps) and the extraction (+1.6 ps).
- The hand-off SDC keeps one resolved `-reference_pin` per clock, so the reading tool must
  support it. The ASAP7 hand-off `shift` constraints leave `test_mode` free, because with it
  held at 1 OpenSTA passes no clock through the kit's clock gate.
- `make signoff` regenerates the committed power-source points before sign-off, so a new outline
  leaves the checkout modified and the hand-off manifest says so (both read `clean` in run 27).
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
its cases, the ECO's tie-check case and `signoff run --early`. It took 7 minutes on this machine for commit 8bf2182.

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
