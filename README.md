# FREC

FREC is a forward-calorimeter pulse reconstruction macro. Each lane takes one 12-bit sample per
core clock cycle from four readout cells interleaved round-robin, subtracts the cell's
pedestal, cancels the shaper's tail, removes a tracked baseline, forms amplitude and
amplitude-times-time with a three-sample optimal filter, and subtracts the crosstalk of the
neighbouring cells, including the edge cells of the abutted instances to the west and east.
One SystemVerilog RTL (top `frec`, `LANES` = 2) is hardened on ASAP7 at 1.06 GHz and on
IHP SG13G2 at 175 MHz.

<img src="runs/asap7_placement.png" width="160" alt="ASAP7 placement">

ASAP7 placement of run 6: lane fronts (blue) along the south edge, then tail canceller
(orange), baseline (green), optimal filter (red) and crosstalk (purple) to the north; register
port (pink), register block (brown) and weight sets (cyan) in the spine between the lanes.

The design is not signed off. Both kits are placed within the placement target and have a
first clock tree. Routing (started in run 8), GDS and the full sign-off run are not done yet.

## Targets

Figures of placement come from run 6 (`runs/runs.rst`), made from commit 84cd32f
(`runs/place_6_prefix.rst`); clock-tree figures come from run 7 on the same files
(`runs/cts_7_tree.rst`). Bench figures come from the `workload` run of the testbench
at the same commit.

| Target | Limit | ASAP7 | IHP |
| --- | --- | --- | --- |
| Core clock | 1.06 GHz (0.943 ns) / 175 MHz (5.714 ns) at the slow corner | placed WNS +121 ps, ideal clocks | placed WNS +0.10 ns, ideal clocks |
| Placed timing within 5% of the period | -47 ps / -0.29 ns | met | met |
| Latency | at most 20 cycles | 13 cycles (bench) | 13 cycles (bench) |
| Lane throughput | 1 result per lane per cycle | 1.000 (bench) | 1.000 (bench) |
| Placed cells | about 45,000 / 30,000 | 35,505 plus 1,316 taps | 41,834 |
| Outline, height 1.6 times width | 60% / 58% utilization | 74.30 x 119.34 um at 60.0% | 801.6 x 1,285.2 um at 57.9% |
| Clock insertion delay | 350 ps / 2.7 ns | 322 ps at SS (run 7, placement parasitics) | 2.31 ns at slow (run 7) |
| Clock skew | 80 ps / 0.6 ns | 94 ps at SS, missed (run 7) | 0.42 ns at slow (run 7) |
| SLVT share | at most 32% of cells | 0.3% after the clock tree (run 7) | not applicable |
| Static IR drop, block share | half of 2% / 3% per rail | not measured | not measured |
| Row check, exchange slack | within 5% of the period of flat timing | not built | not built |

The cell counts lie below the planned sizes. `LANES` stays at 2: the first synthesis gave
about 43,000 cells on both kits at `LANES` = 2, and pipelining the arithmetic into carry-save
form and prefix adders brought ASAP7 to about 35,500 placed cells. `LANES` = 3 would put IHP
near 63,000.
The design is neither padded nor cut to reach a size.

## Status

| Item | State |
| --- | --- |
| Specification, interface, review table, integration notes (`doc/`) | written; review rows R1 to R10 and S1 to S4 each name their run |
| Reference model (`model/frec_model.sv`) | bit-exact model of the specification, used by the testbench |
| RTL (`rtl/`) | complete for both kits; elaborates at `LANES` = 1, 2 and 3 |
| Testbench (`tb/frec_tb.sv`) | eleven runs pass on both levels and at `LANES` = 1 and 3 (`tests/run_lanes.sh`) |
| Coverage and mutants | pass on the RTL (sign-off `coverage`, `mutants`) |
| Four-state reset run (`scripts/xcheck.sh`) | passes on the RTL of both kits; not yet run on a final netlist |
| Constraints (`constraints/`) | `func` and `shift` for both kits; the early sign-off passes |
| Flow (`flow.mk`, `flow/`) | synthesis, floorplan, power grid, scan swap and stitching, placement with timing repair, for both kits |
| Floorplan check (`scripts/floorplan_check.tcl`) | passes on both placed databases; its moved-pin case fails as intended |
| Clock tree, routing, GDS, ECO | stages written (`flow/cts.tcl`, `flow/route.tcl`, `flow/final.tcl`); run 7 built the trees of both kits (setup +87 ps and +0.14 ns, hold -0.3 ps and +0.03 ns after repair, placement parasitics); global routing has no overflow on either kit, and detailed routing was stopped unfinished (run 8) |
| Scan flush (`scripts/scan_flush.sh`), targets (`scripts/targets.tcl`) | scan flush passes on both placed databases (chains of 496 to 497 and 42 flops); targets pass on the run 7 databases except ASAP7 skew at SS |
| Full sign-off | not run; every open check is listed in `signoff/pending` |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout, and the ASAP7 and IHP SG13G2 kits (`$PDK_ROOT`).

## Use

The test command is `make test`. It compares the locked limits, validates both sign-off
configurations, elaborates the RTL at `LANES` = 1, 2 and 3, runs the four-state reset run,
runs `signoff run --only lock,design,bench,coverage,mutants` on both levels and the testbench
at `LANES` = 1 and 3, and takes both kits through global placement, the floorplan check and
`signoff run --early`. It takes about 13 minutes on this machine.

The flow runs per kit, for example `make -f flow.mk place KIT=asap7` (also `KIT=sg13g2`).
Stages are `synth`, `floorplan`, `grid`, `scan`, `global`, `place`, `cts`, `route` and `final`,
each writing its database under `build/KIT/`. `make scan-flush KIT=...` and `make targets KIT=...`
run the project's own checks on a database. A stage is redone when the content of its inputs changes.
