# FREC

FREC is a forward-calorimeter pulse reconstruction macro. Each lane takes one 12-bit sample per
core clock cycle from four readout cells interleaved round-robin, subtracts the cell's
pedestal, cancels the shaper's tail, removes a tracked baseline, forms amplitude and
amplitude-times-time with a three-sample optimal filter, and subtracts the crosstalk of the
neighbouring cells, including the edge cells of the abutted instances to the west and east.
One SystemVerilog RTL (top `frec`, `LANES` = 2 by default) is hardened on ASAP7 at 1.06 GHz and
on IHP SG13G2 at 175 MHz.

The design is not signed off. No layout exists yet, so this page has no layout picture.

## Status

| Item | State |
| --- | --- |
| Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`) | written |
| Integration notes (`doc/integration.rst`) | started: row rules, exchange budget, power feed; strap pitch not yet fixed |
| RTL (`rtl/`) | written for both kits; elaborates at `LANES` = 1, 2 and 3; not yet simulated against the model |
| Reference model (`model/frec_model.sv`) | written, not yet run against the RTL |
| Testbench | not in yet |
| Constraints (`constraints/`) | ASAP7 `func` drafted; ASAP7 `shift` and both IHP modes not written |
| Flow (`flow/`) | ORFS synthesis settings drafted for both kits; no project stage has run on the RTL |
| Sign-off | no check beyond `lock` has been run; every open item is listed in `signoff/pending` |

## Targets

| Target | Limit | Measured |
| --- | --- | --- |
| Core clock, ASAP7 | 1.06 GHz at SS | not measured |
| Core clock, IHP | 175 MHz at slow | not measured |
| Latency | at most 20 cycles | 13 by construction (specification), not measured |
| Lane throughput | 1 result per cycle | not measured |
| Clock insertion delay | 350 ps / 2.7 ns | not measured |
| Clock skew | 80 ps / 0.6 ns | not measured |
| SLVT share, ASAP7 | at most 32% | not measured |
| Static IR drop | 2% / 3% per rail | not measured |
| Cells | about 45,000 / 30,000 placed | not measured |

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, and the ASAP7 and IHP SG13G2 kits
(`$PDK_ROOT`).

## Tests

The test command is `make test`. It compares the locked limits (`signoff lock`), validates both
sign-off configurations, and elaborates the RTL for both kits at `LANES` = 1, 2 and 3 with
`scripts/elaborate.sh`. The testbench, mutants and the flow through global placement are not
part of it yet, because they are not built.
