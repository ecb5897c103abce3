# FREC

FREC is a forward-calorimeter pulse reconstruction macro. Each lane takes one 12-bit sample per
core clock cycle from four readout cells interleaved round-robin, subtracts the cell's
pedestal, cancels the shaper's tail, removes a tracked baseline, forms amplitude and
amplitude-times-time with a three-sample optimal filter, and subtracts the crosstalk of the
neighbouring cells, including the edge cells of the abutted instances to the west and east.
One SystemVerilog RTL (top `frec`, `LANES` = 2) is hardened on ASAP7 at 1.06 GHz and on
IHP SG13G2 at 175 MHz.

<img src="runs/sg13g2_layout.png" width="160" alt="IHP routed layout">

Routed IHP layout of run 18, Metal1 to Metal5 (the horizontal Metal5 straps are the supply
pins). `runs/asap7_layout.png` shows ASAP7 run 19 the same way.

Both levels are signed off. Run 18 is `make signoff` on a clean checkout of commit 85e19b7.
It built both levels from the RTL to GDS, ECO rounds included, and `signoff run` in full, in
`func` and `shift`, gave `SIGNOFF PASS frec_asap7` and `SIGNOFF PASS frec_sg13g2`. The
project's own checks passed on both final databases (scan flush, four-state run, row check,
clock insertion and skew, outline and utilization, SLVT share, IR drop within half of its
limit). Run 18 left only +2.5 ps of ASAP7 hold at FF, so commit 6def446 raised the ASAP7 hold
margin of the flow to 10 ps. Run 19 rebuilt ASAP7 on a fresh checkout of that commit with the
ASAP7 half of `make signoff`, from run 18's synthesis (whose inputs did not change) to the own
checks. It gave `SIGNOFF PASS frec_asap7` (hold +7.1 ps) once its figures were recorded, and
every own check passed. `signoff/pending` is empty.

## Targets

IHP figures come from run 18 (`runs/signoff_18_clean.rst`), made by `make signoff` from
commit 85e19b7, and ASAP7 figures from run 19 (`runs/signoff_19_hold.rst`), made from commit
6def446; the table of runs is `runs/runs.rst`. The RTL, constraints and stage scripts of both
commits are those of HEAD for the level that each run gives. All runs since run 6 were made
from the RTL of commit 84cd32f, which is the frozen RTL. Bench figures come from the
`workload` run of the testbench.

| Target | Limit | ASAP7 | IHP |
| --- | --- | --- | --- |
| Core clock at the slow corner, 5% OCV, sign-off | 0.943 ns / 5.714 ns | setup +90.2 ps, hold +7.1 ps, func and shift (run 19) | setup +0.041 ns, hold +0.044 ns, func and shift (run 18) |
| Latency | at most 20 cycles | 13 cycles (bench) | 13 cycles (bench) |
| Lane throughput | 1 result per lane per cycle | 1.000 (bench) | 1.000 (bench) |
| Cells | about 45,000 / 30,000 | 38,856 placed | 43,746 placed |
| Outline, height 1.6 times width | 60% / 58% utilization | 74.30 x 119.34 um at 60.0% | 801.6 x 1,285.2 um at 57.9% |
| Clock insertion delay, every corner | 350 ps / 2.7 ns | 302, 228 and 192 ps at SS, TT, FF | 2.26, 1.45 and 0.99 ns |
| Clock skew, every corner | 80 ps / 0.6 ns | 73.9, 58.7 and 54.8 ps | 0.43, 0.29 and 0.19 ns |
| SLVT share | at most 32% of cells | 0.4% | not applicable |
| Static IR drop, block share | half of 2% / 3% per rail | 0.433% | 0.125% |
| Row check, exchange slack | positive, views within 5% of flat | passes at every corner, within 8.8 ps | passes at every corner, within 19 ps |
| DRC, LVS, routing | clean | clean; ECO route ended without markers | clean |

The cell counts lie below the planned ASAP7 size and above the IHP one. `LANES` stays at 2:
`LANES` = 3 would put IHP near 63,000 cells. The design is neither padded nor cut to reach a
size.

## RTL freeze

The RTL is frozen at commit 84cd32f. The routed runs called for no RTL change: the terms of
the prefix adders that no later level reads, kept by their `keep` attribute, are removed as
dead logic by the ECO stage (599 cells on IHP in run 18 and 1,077 on ASAP7 in runs 18 and 19). The outline at 60% and 58%
utilization is 74.30 x 119.34 um (8,867 um2) on ASAP7 and 801.6 x 1,285.2 um (1.030 mm2) on
IHP. Later RTL changes need a reason from a report, a review or a failing test. Coverage is
100% of lines and branches and runs in CI.

## Status

| Item | State |
| --- | --- |
| Specification, interface, review table, integration notes (`doc/`) | written; the integration notes give chip straps, exchange budget and the hand-off views |
| Reference model (`model/frec_model.sv`) | bit-exact model of the specification, used by the testbench |
| RTL (`rtl/`) | frozen; elaborates at `LANES` = 1, 2 and 3 |
| Testbench (`tb/frec_tb.sv`) | eleven runs pass on both levels and at `LANES` = 1 and 3, and on the final netlists of runs 18 and 19 (sign-off `gatesim`); the `registers` run reads every field bit back both high and low |
| Coverage and mutants | pass on the RTL in CI (sign-off `coverage`, `mutants`); in runs 18 and 19 the `control` class caught 14 of 20 on both levels, at its floor of 70%, and the `all` class 29 of 30. By reading the RTL against the specification, five survivors change nothing at the ports (a clock-gate enable forced on where every gated register also has its own load condition, and the count of the register block, which ends its access on the same edge). Two (`abandon` in the register block, `done_sync` in the register port) show only when a request is withdrawn before `reg_ack`, whose outcome the interface leaves undefined, or at a `cfg_clk` far above its 50 MHz, so no bench check was added for them |
| Four-state reset run (`scripts/xcheck.sh`) | passes on the RTL of both kits and on the final netlists of runs 18 and 19; for ASAP7 netlists the script copies the kit's RVT models under the LVT and SLVT cell names, since the kit ships RVT models only |
| Constraints (`constraints/`) | `func` and `shift` for both kits; sign-off `sdc`, `constrained`, `exceptions` and `clocks` pass on both kits |
| Flow (`flow.mk`, `flow/`) | synthesis, floorplan, power grid, scan, placement, clock tree with padding of early branches, routing, ECO, final stream-out, views |
| ECO stage (`flow/eco.tcl`) | trims clock skew by swapping tree cells between threshold flavours (`flow/clock_trim.tcl`, ASAP7 only), removes dead logic, buffers `test_mode`, splits tie nets, repairs slew and capacitance (from the extraction, then from placement estimates), setup and hold (hold in `func` with `scan_en` free and in `shift`) from per-corner extraction, reroutes the changed nets and repairs antennas; runs twice, the second round on the first one's database; when the router finds a pin without access (DRT-1231) it starts the round again in a fresh session with that cell's nets rerouted too |
| Hand-off views (`flow/views.tcl`) | LEF abstract and late and early Liberty at each corner, each corner in a session of its own |
| Row check (`scripts/row_check.tcl`) | passes on both levels of run 18 and on ASAP7 run 19; its shifted-output case fails as intended |
| Scan flush, targets, IR half | pass on both levels of run 18 and on ASAP7 run 19 (nine chains, 4,189 flops each) |
| Full sign-off | both levels signed off by run 18 (`make signoff` from a clean checkout, 16 of 16 lines passed), ASAP7 again by run 19 with the 10 ps hold margin; `runs/signoff.csv` holds the figures of IHP run 18 and ASAP7 run 19, written by `signoff run --record` on their final databases |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout, and the ASAP7 and IHP SG13G2 kits (`$PDK_ROOT`).

## Use

The test command is `make test`. It compares the locked limits, validates both sign-off
configurations, elaborates the RTL at `LANES` = 1, 2 and 3, runs the four-state reset run,
runs `signoff run --only lock,design,bench,coverage,mutants` on both levels and the testbench
at `LANES` = 1 and 3, and takes both kits through global placement, the floorplan check and
`signoff run --early`. It took 7 minutes on this machine for commit 27d8b9a.

The flow runs per kit, for example `make -f flow.mk final KIT=asap7` (also `KIT=sg13g2`).
Stages are `synth`, `floorplan`, `grid`, `scan`, `global`, `place`, `cts`, `route`, `eco` and
`final`, each writing its database under `build/KIT/`, then `views` for the LEF and Liberty.
The `eco` stage runs its scripts twice, the second time in `build/KIT/eco2` on the first
round's database and its own extraction. Each round extracts the routed database, trims the
clock skew in a session with the slow corner alone, and then repairs and reroutes.
A stage is redone when the content of its inputs changes. `make scan-flush`, `make targets`,
`make ir-half` and `make row-check` (each with `KIT=...`) run the project's own checks.

`make signoff` builds both levels from the RTL to GDS side by side (8 threads for ASAP7 and
6 for IHP, set by `THREADS_asap7` and `THREADS_sg13g2`), writes the power sources, runs
`signoff run` in full and the project's own checks, and prints a line for each. On this
machine run 18 took 2 hours for both levels, most of it in detailed routing and the ECO
rounds, and run 19 (ASAP7 alone) 2 h 30 min.
