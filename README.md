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

## Release 1.0

Release 1.0 is commit da7d048, signed off on both kits. Run 23 is `make signoff` on a clean
checkout of da7d048, with the locked limits beside the clone (`runs/signoff_23_release.rst`).
Both levels meet every limit in it, and every own check, the row check, the hand-off and its
read-back passed on both.

- IHP: the sign-off inside the script failed only `record`, which held run 20's figures.
  `signoff run --record` and then `signoff run --release` on that final database gave
  `SIGNOFF PASS frec_sg13g2` with nothing open. Read-back within 0.7 ps.
- ASAP7: hold in `shift` is met (+3.7 ps; run 20 missed it by 40 ps). The sign-off inside the
  script failed `record` and `slack`, the latter only because the `signoff/pending` row of run
  20's miss had nothing left to cover ("remove the row"). With the row removed,
  `signoff run --record` and then `signoff run --release` on that final database gave
  `SIGNOFF PASS frec_asap7` with nothing open. Read-back 33 of 33 lines within 1.7 ps.

Later commits change the documents, `runs/`, `signoff/pending` and the closing count of
`scripts/signoff.sh` (a843efb), none of the design, constraints or flow stages. The release
commit itself still lists run 20's `shift` hold row in `signoff/pending`; it is removed at
c37c8cf, which is the state that the record and release runs used.

## Targets

Figures come from run 23 (`runs/signoff_23_release.rst`), made by `make signoff` from commit
da7d048; the table of runs is `runs/runs.rst`. Bench figures come from the `workload` run of the
testbench.

| Target | Limit | ASAP7 | IHP |
| --- | --- | --- | --- |
| Core clock at the slow corner, 5% OCV, sign-off | 0.943 ns / 5.714 ns | setup +94.8 ps; hold +3.7 ps, func and shift | setup +0.169 ns, hold +0.025 ns, func and shift |
| Latency | at most 20 cycles | 13 cycles (bench) | 13 cycles (bench) |
| Lane throughput | 1 result per lane per cycle | 1.000 (bench) | 1.000 (bench) |
| Cells | about 45,000 / 30,000 | 37,524 placed | 43,577 placed |
| Outline, height 1.6 times width, fixed | 60% / 58% utilization; at most 8,868 / 1,030,217 um2 | 73.872 x 117.72 um (8,696 um2), 60.0% at the floorplan | 798.72 x 1,277.64 um (1,020,476 um2), 58.0% at the floorplan |
| Clock insertion delay, every corner | 350 ps / 2.7 ns | 307, 233 and 197 ps at SS, TT, FF | 2.21, 1.42 and 0.97 ns at slow, typical, fast |
| Clock skew, every corner (own measure; sign-off's derated figure) | 80 ps / 0.6 ns | 75.5, 60.9 and 58.2 ps; sign-off 28.5 ps | 0.39, 0.25 and 0.17 ns; sign-off 0.176 ns |
| SLVT share | at most 32% of cells | 0.3% | not applicable |
| Static IR drop, block share | half of 2% / 3% per rail | 0.409% | 0.129% |
| Power at TT on the workload | none | 18.30 mW | 78.08 mW |
| Row check, exchange slack | positive, views within 5% of flat | passes at every corner, within 5.4 ps of 47.2 ps | passes at every corner, within 0.117 ns of 0.286 ns |
| DRC, LVS, routing | clean | clean (DRC on part of the die, stock-rule markers not judged) | clean |
| Hand-off read back against sign-off | within 2 ps | 33 of 33 lines pass, within 1.7 ps | 33 of 33 lines pass, within 0.7 ps |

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
  earlier. In run 23 both IHP ECO rounds found nothing to repair, and the ASAP7 rounds added 95 hold-buffer cells, because hold at the global-route estimate read about 8 ps better than the extraction.
- The hold margins rest on measurements (`make hold-extraction`, the row check's hold inside
  each instance), recorded in `runs/signoff_20_release.rst`.
- `shift` times `scan_en` switching on both clocks, so shift and capture are timed at 20 ns.
- The interface defines a withdrawn register request, and the `withdraw` bench run covers it.
- The skew measure is stated in the specification, and sign-off's derated figure stands beside it.
- `make handoff` builds the hand-off views and `make handoff-check` reads them back.

Open:
- The ASAP7 ECO round restarted three times on the same pins without access (`DRT-1231`)
  beside its 95 hold-buffer cells, in runs 20 and 23. Repairing hold at global route to the
  estimate's measured error (13 ps) inserted 2,211 buffers instead (run 22), so the ECO keeps
  this work.
- The port budgets count from the register nearest the mean clock arrival over the corners
  that a session loads. The flow loads two and sign-off one, so their hold at the exchange
  ports differs by a few ps (IHP run 23: +0.008 ns in the flow, +0.025 ns at sign-off).
- The hand-off SDC keeps one resolved `-reference_pin` per clock, so the reading tool must
  support it. The ASAP7 hand-off `shift` constraints leave `test_mode` free, because with it
  held at 1 OpenSTA passes no clock through the kit's clock gate.
- `make signoff` regenerates the committed power-source points before sign-off, so a new outline
  leaves the checkout modified and the hand-off manifest says so (both read `clean` in run 23).
  Run 23's closing count (26 passed, 6 failed) counts report lines that the script echoed
  after a failed step; commit a843efb indents them.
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
its cases and `signoff run --early`. It took 7 minutes on this machine for commit 8bf2182.

`make signoff` builds both levels from the RTL to GDS side by side (8 threads for ASAP7 and
6 for IHP, set by `THREADS_asap7` and `THREADS_sg13g2`), writes the power sources, runs
`signoff run` in full and the project's own checks (IR half, scan flush, targets, four-state
run, row check, hold extraction), builds the hand-off and reads it back, and prints a line for
each. Run 23 took 56 min for IHP and 3 h 19 min for ASAP7, side by side, most of the ASAP7 time in detailed routing and four ECO attempts.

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
