# FREC

FREC is a forward-calorimeter pulse reconstruction macro. Each lane takes one 12-bit sample per
core clock cycle from four readout cells interleaved round-robin, subtracts the cell's
pedestal, cancels the shaper's tail, removes a tracked baseline, forms amplitude and
amplitude-times-time with a three-sample optimal filter, and subtracts the crosstalk of the
neighbouring cells, including the edge cells of the abutted instances to the west and east.
One SystemVerilog RTL (top `frec`, `LANES` = 2) is hardened on ASAP7 at 1.06 GHz and on
IHP SG13G2 at 175 MHz.

<img src="runs/sg13g2_layout.png" width="160" alt="IHP routed layout">

Routed IHP layout of run 20, Metal1 to Metal5 (the horizontal Metal5 straps are the supply
pins). `runs/asap7_layout.png` shows ASAP7 run 20 the same way.

## Release 1.0

Release 1.0 is not named: ASAP7 is not signed off. Run 20 is `make signoff` on a clean checkout
of commit 550ce8e, with the locked limits beside the clone. It is the first run with the fixed
outline, each repair in the stage of its cause, `scan_en` timed in `shift`, and the hand-off.

- IHP is signed off at 550ce8e. The sign-off inside the script failed only `record`, which
  still held run 18's figures. `signoff run --record` and then `signoff run --release` on that
  final database gave `SIGNOFF PASS frec_sg13g2` with nothing open, and every own check, the
  hand-off and its read-back passed.
- ASAP7 misses hold in `shift` by 40 ps at SS (-34 ps at FF), on paths from `scan_en`, with its
  budget on `cfg_clk`, to the scan enables of registers behind clock gates. With `test_mode`
  held at 1, the flow's timer passes no clock through the ASAP7 clock gate, whose `GCLK` arc has
  a `when` condition, so the flow never saw these paths. Sign-off times them. The miss stands in
  `signoff/pending`, and the hand-off read-back fails on the same paths. Every other check
  passed. Commit bcba68b repairs `shift` hold with `test_mode` free in the tree, route and ECO
  stages, where a session of the flow reads the same -40 ps. It needs another ASAP7 run, which
  had not ended when this README was written.

## Targets

Figures come from run 20 (`runs/signoff_20_release.rst`), made by `make signoff` from commit
550ce8e; the table of runs is `runs/runs.rst`. Bench figures come from the `workload` run of the
testbench.

| Target | Limit | ASAP7 | IHP |
| --- | --- | --- | --- |
| Core clock at the slow corner, 5% OCV, sign-off | 0.943 ns / 5.714 ns | setup +94.1 ps; hold +0.7 ps in func, **-40.0 ps in shift (not met)** | setup +0.021 ns, hold +0.017 ns, func and shift |
| Latency | at most 20 cycles | 13 cycles (bench) | 13 cycles (bench) |
| Lane throughput | 1 result per lane per cycle | 1.000 (bench) | 1.000 (bench) |
| Cells | about 45,000 / 30,000 | 37,510 placed | 43,640 placed |
| Outline, height 1.6 times width, fixed | 60% / 58% utilization; at most 8,868 / 1,030,217 um2 | 73.872 x 117.72 um (8,696 um2), 60.0% at the floorplan | 798.72 x 1,277.64 um (1,020,476 um2), 58.0% at the floorplan |
| Clock insertion delay, every corner | 350 ps / 2.7 ns | 304, 233 and 196 ps at SS, TT, FF | 2.33, 1.49 and 1.01 ns at slow, typical, fast |
| Clock skew, every corner (own measure; sign-off's derated figure) | 80 ps / 0.6 ns | 74.7, 62.2 and 57.7 ps; sign-off 25.7 ps | 0.49, 0.32 and 0.22 ns; sign-off 0.284 ns |
| SLVT share | at most 32% of cells | 0.3% | not applicable |
| Static IR drop, block share | half of 2% / 3% per rail | 0.408% | 0.132% |
| Power at TT on the workload | none | 18.30 mW | 78.06 mW |
| Row check, exchange slack | positive, views within 5% of flat | passes at every corner, within 5.6 ps of 47.2 ps | passes at every corner, within 62 ps of 286 ps |
| DRC, LVS, routing | clean | clean (DRC on 36 of 96 windows, stock-rule markers not judged) | clean |
| Hand-off read back against sign-off | within 2 ps (10 ps ASAP7 shift hold) | 30 of 33 lines pass; shift hold fails (the paths above) | 33 of 33 lines pass, within 1.2 ps |

The cell counts lie below the planned ASAP7 size and above the IHP one. `LANES` stays at 2:
`LANES` = 3 would put IHP near 63,000 cells. The design is neither padded nor cut to reach a
size.

## Closed and open

Closed in this release:
- The outline is fixed in the kit settings at the size that the netlist after the dead-logic
  sweep needs, within the locked outline goal, and the floorplan check fails on any other die.
- Each class of repair is made in the stage of its cause: dead logic after synthesis, the
  `test_mode` and `scan_en` trees and tie cells at placement, setup and hold (both modes) with
  measured margins at the tree and at global route. The ECO stops on a class that belongs
  earlier. In run 20 both IHP ECO rounds found nothing to repair, and the ASAP7 rounds added 90 hold buffers, because hold at the global-route estimate read 7 ps better than the extraction.
- The hold margins rest on measurements (`make hold-extraction`, the row check's hold inside
  each instance), recorded in `runs/signoff_20_release.rst`.
- `shift` times `scan_en` switching on both clocks, so shift and capture are timed at 20 ns.
- The interface defines a withdrawn register request, and the `withdraw` bench run covers it.
- The skew measure is stated in the specification, and sign-off's derated figure stands beside it.
- `make handoff` builds the hand-off views and `make handoff-check` reads them back.

Open:
- ASAP7 hold in `shift` (above), in `signoff/pending`. Release 1.0 waits for it.
- The ASAP7 ECO round restarted three times on pins without access (`DRT-1231`) beside its 90
  hold buffers. Hold repair at global route with the estimate's measured error would leave
  the ECO nothing to do.
- The port budgets count from the register nearest the mean clock arrival over the corners
  that a session loads. The flow loads two and sign-off one, so their hold at the exchange
  ports differs by a few ps (IHP run 20: +0.027 ns in the flow, +0.017 ns at sign-off).
- The hand-off SDC keeps one resolved `-reference_pin` per clock, so the reading tool must
  support it. Sign-off's ASAP7 library copies drop the clock-gate `when` conditions, so the
  ASAP7 shift-hold read-back is held to 10 ps.
- `make signoff` regenerates the committed power-source points before sign-off, so a new outline
  leaves the checkout modified and the hand-off manifest says so. Its closing count also
  counts report lines that it echoes after a failed step.
- Two control mutants of the register path survive (`abandon`, `done_sync`): with the
  interface's three low edges after a withdrawal they change nothing at the ports, and with one
  edge the design itself acknowledges the next request wrongly, which the interface forbids
  (`doc/design_review.rst`). The control class stands at its floor, 14 of 20.
- `make lvs` of the stock flow does not run; LVS is sign-off's.

## RTL freeze

The RTL is frozen at commit 84cd32f. The routed runs called for no RTL change. The terms of the
prefix adders that no later level reads, kept through mapping by their `keep` attribute, are
removed by the floorplan stage (1,099 cells on ASAP7 and 599 on IHP in run 20). Coverage is 100%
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
its cases and `signoff run --early`. It took 7 minutes on this machine for commit 8bf2182.

`make signoff` builds both levels from the RTL to GDS side by side (8 threads for ASAP7 and
6 for IHP, set by `THREADS_asap7` and `THREADS_sg13g2`), writes the power sources, runs
`signoff run` in full and the project's own checks (IR half, scan flush, targets, four-state
run, row check, hold extraction), builds the hand-off and reads it back, and prints a line for
each. Run 20 took 1 h 25 min for IHP and about 4 hours for ASAP7, side by side, most of the ASAP7 time in detailed routing and four ECO attempts.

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
