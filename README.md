# Blenheim-DXB

Blenheim-DXB is the downlink distribution crossbar of a digital DAS head-end ASIC. It takes sixteen carriers on a 72-bit AXI4-Stream, builds a composite signal for each of sixteen remotes from 56 routes (each a carrier shifted by its own NCO, scaled by a complex gain and added at a fine delay), delays each remote by up to 255 samples and sends the composites on a second 72-bit stream. It runs at 1.0625 GHz in ASAP7 and is built as four hardened slices (`dxb_slice`) under a top (`dxb`), with 36 SRAM macros.

<img src="runs/pictures/dxb.png" width="480" alt="Routed top level: four slices, the band with the delay memories and the monitor keep-out">

Both levels pass sign-off (`SIGNOFF PASS` from the `signoff` command) and the project's own checks, in run r07, and `make signoff` from a clean checkout gave the same verdicts and figures (r08). One rule of the specification is not yet checked, so the design is not declared signed off: the top's IR analysis must load each slice's supply pins with the slice's own local currents, and it spreads them instead (see Open items and `signoff/pending`).

The RTL is frozen at commit e9bd79f (doc/plan.rst, RTL freeze), with outlines of 126.36 x 63.18 um for the slice and 288.36 x 192.24 um for the top.

## Targets and results

Figures come from run r07 in `runs/` (whole sign-off of both levels and the own checks on the same layouts) unless another run is named. Memory timing and power rest on typical-only views and the power estimate, so IR and power figures are estimates.

| Target | Limit | dxb_slice | dxb |
|---|---|---|---|
| Setup slack, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, every mode | >= 0 | +35.7 ps | +35.8 ps |
| Hold slack, SS and FF, 10 ps uncertainty, every mode | >= 0 | +9.6 ps | +12.0 ps |
| Flat setup and hold across the hierarchy, SS and FF, every mode | >= 0 | +24.8 ps setup, +6.4 ps hold, whole block | |
| Clock skew through the hierarchy | <= 100 ps | 73.8 ps at SS over 18,190 clock pins, whole block | |
| Clock transition at every clock-network pin, SS, TT and FF, every mode | <= 60 ps | 51.6 ps at SS (r10) | 47.8 ps at SS at the top's own cells, 51.6 ps inside the slices (r10) |
| Port budgets, uncertainty, derates, driver and load | as specified | sign-off `sdc` passes | sign-off `sdc` passes |
| SLVT share of cells | <= 28% | 11.4% | 5.9% |
| Outline | slice 2:1 at 54%, top 1.5:1 with channels <= 12 um | 126.36 x 63.18 um, 53.6% | 288.36 x 192.24 um, channels 11.86 to 11.93 um |
| Keep-out, pin edges, macro order and orientation, layers | as specified | layout check passes | layout check passes |
| Routing | slice M1-M6, top M1-M7, M8-M9 power | 0 router and 0 DRC violations, LVS passes | 0 router and 0 DRC violations, LVS passes |
| Static IR drop per rail at virus power (3% at 1.25 times, shared) | slice 0.6%, top 1.8% | 0.136% VDD, 0.171% VSS | 1.062% VDD, 1.190% VSS |
| IR drop at clock buffers and gates | slice 0.4%, top 1.2%, sum 1.6% | 0.171% | 0.840% own, 1.190% at slice pins, sum 1.362% |
| Power under the virus run, TT | | 18.05 mW | 97.79 mW, slices included |
| Throughput | >= 28 route-samples per composite sample | 56 | |
| Carrier in to composite out at zero delay | <= 64 cycles | L + 14 = 54, asserted on every output frame | |
| Scan shift through every chain, final netlists | pass | 4 chains pass | 20 chains pass |
| Memory BIST on the final netlists | pass | gate-level bench passes | gate-level bench passes |
| Cells | locked ceilings 52,000 and 28,000 | 23,006 placed | 13,891 placed |
| Coverage, lines and branches | >= 90% | 98.3%, 97.9% | 98.8%, 98.4% |
| Mutants caught, all and control | >= 85%, >= 70% | 93.3%, 85% | 96.7%, 90% |

## Open items

* The top's IR analysis (sign-off's and the project's clock-cell check) draws each slice's whole power at the middle of its supply pins, where the specification asks for the slices' local currents. Under that analysis the top reads 1.190% at slice pins over clock cells against 1.2%, so the margin must be measured again once the current map exists (design review row 2.2).
* Hold slack at FF is 6 to 12 ps on both levels.
* Run r10 rebuilt both layouts with the slice's clock tree at 40 ps and BUFx24 memory clock buffers. The sign-off figures above are r07's, on the layouts before it. On the new slice, sign-off's slack, electrical and clock checks passed when run alone (r10). A whole run of both levels is still to come, with `runs/signoff.csv` updated from it.
* The memories have typical timing views only. They are derated by 10%, and every figure that rests on them is an estimate.

## Building

The project needs the sign-off command `signoff`, OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (found through `FLOW_HOME`, default `/opt/orfs/flow`). Synthesis, layout, simulation and equivalence use the team's tools, which `tools/README.rst` lists with their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks on both levels, the slice through placement with its layout check, the placed slice proved equal to the RTL, and sign-off's early checks on both levels. `.ci/run` calls it. |
| `make handoff` | Both levels to GDS, with LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff/`, and a check that each SDC read alone times like the constraints it was written from |
| `make signoff` | Everything from the checkout to GDS, the sign-off command on the slice and the top, then the project's own checks, the layout targets on the final layouts and the SLVT share |
| `make own-checks` | Scan shift through every chain, four-state reset simulation, flat timing, clock skew, clock transition at every corner and IR drop at clock cells |
| `make synth-<level>`, `make <stage>-<level>` | One step of the flow, rerun only when the content of its inputs changed |
| `scripts/run_bench.sh` | The testbench's runs in Verilator |

`build/` is a working folder, best made a link to a disk with room for several gigabytes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`), design review table, integration notes |
| `rtl/` | SystemVerilog of the common wrappers, the slice and the top, with file lists `dxb_slice.f` and `dxb.f` |
| `macros/` | Behavioural models of the three SRAM macros |
| `model/`, `tb/` | Reference model and self-checking testbench, with the test plan in `tb/README.rst` |
| `constraints/` | SDC for each level and mode, and the flow's own SDC |
| `flow/` | Layout scripts: common stages and each level's setup, floorplan, clock and ECO files |
| `tools/` | Everything that names the team's tools: make includes, synthesis script, equivalence job |
| `scripts/` | Own checks, generators and small tools of the flow |
| `signoff/` | Sign-off configurations, locked limits, bump list and pending items |
| `runs/` | Run table, run records, layout pictures and report excerpts |
