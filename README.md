# Blenheim-DXB

Blenheim-DXB is the downlink distribution crossbar of a digital DAS head-end ASIC. It takes sixteen carriers on a 72-bit AXI4-Stream, builds a composite signal for each of sixteen remotes from 56 routes (each a carrier shifted by its own NCO, scaled by a complex gain and added at a fine delay), delays each remote by up to 255 samples and sends the composites on a second 72-bit stream. It runs at 1.0625 GHz in ASAP7 and is built as four hardened slices (`dxb_slice`) under a top (`dxb`), with 36 SRAM macros.

<img src="runs/pictures/dxb.png" width="480" alt="Routed top level: four slices, the band with the delay memories and the monitor keep-out">

The design is signed off. Release 1.0 is commit a3ed9ee: from a clean checkout of it, `make signoff` gave `SIGNOFF PASS` from the `signoff` command on both levels and passed every check of the project's own, the whole block's static IR drop and the clock transition included, and `signoff run --release` passed on both levels, with nothing in `signoff/pending` (run r12). The checks mended after the release gave the same verdicts and figures from a clean checkout of 3472415 (run r13).

The RTL is frozen at commit e9bd79f (Blenheim-DXB specification, RTL freeze), with outlines of 126.36 x 63.18 um for the slice and 288.36 x 192.24 um for the top.

## Targets and results

Figures come from run r12 in `runs/`, the release run from a clean checkout of a3ed9ee, whose report excerpts are in `runs/reports/`. Memory timing and power rest on typical-only views and the power estimate, so IR and power figures are estimates.

| Target | Limit | dxb_slice | dxb |
|---|---|---|---|
| Setup slack, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, every mode | >= 0 | +40.3 ps | +43.0 ps |
| Hold slack, SS and FF, 10 ps uncertainty, every mode | >= 0 | +9.7 ps | +12.4 ps |
| Flat setup and hold across the hierarchy, SS and FF, every mode | >= 0 | +27.5 ps setup, +11.1 ps hold, whole block | |
| Clock skew through the hierarchy, register and memory clock pins | <= 100 ps | 57.7 ps at SS, 33.2 ps at FF, over 18,190 clock pins, whole block | |
| Clock transition at every clock-network pin, SS, TT and FF, every mode | <= 60 ps | 51.6 ps at SS | 47.8 ps at SS at the top's own cells, 51.6 ps inside the slices |
| Port budgets, uncertainty, derates, driver and load | as specified | sign-off `sdc` passes | sign-off `sdc` passes |
| SLVT share of cells | <= 28% | 11.9% | 5.4% |
| Die area | <= 7,984 and 55,435 um2 | 7,983.4 um2 (126.36 x 63.18 um), 53.7% utilization | 55,434.3 um2 (288.36 x 192.24 um), 72.4% utilization, channels 11.86 to 11.93 um |
| Keep-out, pin edges, macro order and orientation, layers | as specified | layout check passes | layout check passes |
| Routing | slice M1-M6, top M1-M7, M8-M9 power | 0 router and 0 DRC violations, LVS passes | 0 router and 0 DRC violations, LVS passes |
| Static IR drop per rail, whole block, 1.25 times virus power | <= 3% | 1.537% VDD, 1.163% VSS, flat analysis | |
| Static IR drop at clock buffers, gates and the mux, whole block, 1.25 times virus power | <= 2% | 1.537% VDD, 1.163% VSS; 0.907% and 0.879% by the missing bumps | |
| Static IR drop per rail, each level at virus power (shares of 2.4%) | slice 0.6%, top 1.8% | 0.175% VDD, 0.219% VSS | 1.074% VDD, 1.204% VSS |
| IR drop at clock cells, each level at virus power (shares of 1.6%) | slice 0.4%, top 1.2% | 0.219% | 0.936% at its own cells, 0.782% over the slices' |
| Power under the virus run, TT | | 18.29 mW | 98.43 mW, slices included; 108.8 mW in the flat analysis |
| Throughput | >= 28 route-samples per composite sample | 56 | |
| Carrier in to composite out at zero delay | <= 64 cycles | L + 14 = 54, asserted on every output frame | |
| Scan shift through every chain, final netlists | pass | 4 chains pass | 20 chains pass |
| Memory BIST on the final netlists | pass | gate-level bench passes | gate-level bench passes |
| Whole block as placed | about 118,000 cells and 36 SRAM macros | 103,862 standard cells (4 x 23,007 + 11,834, without fill and tap cells) and 36 macros | |
| Cells | locked ceilings 52,000 and 28,000 | 23,007 placed | 11,834 placed |
| Coverage, lines and branches | >= 90% | 98.3%, 97.9% | 98.8%, 98.4% |
| Mutants caught, all and control | >= 85%, >= 70% | 93.3%, 85% | 96.7%, 90% |

The whole block holds 12% fewer cells than the estimate. The top's datapath is narrow and most of its storage is in the eight delay memories, so its first synthesis gave 6,560 cells of its own against the estimate of 14,000 (r01), and the slice came to 23,007 against 26,000.

## Release 1.0

Release 1.0 is commit a3ed9ee. It closes the whole block's IR drop with each slice cell at its own current, one clock-path transition limit per level with the trees built to it, the die-area goals at the frozen outlines, hand-off constraints that read without any other file, the virus activity as a hand-off view, and the integration notes. Its run, r12, took `make signoff`, `make handoff` and `signoff run signoff/<level>.toml --release` on both levels from a clean checkout, and every figure above was compared with it. What stays open is listed below.

## Open items

* Hold slack at FF is 9.7 ps in the slice and 12.4 ps at the top (11.1 ps flat).
* The memories have typical timing views only. They are derated by 10%, and every figure that rests on them is an estimate.
* Sign-off's own IR analysis of the top draws each slice copy's power at the middle of its supply pins and reads 1.204% on VSS there. The project's check takes the top's share over the slices from the flat analysis instead (0.782%), as the specification asks (design review row 2.2).
* The hand-off SDCs give port budgets from a register clock pin (`-reference_pin`) and are proved with the layout flow's timer only. Another timer may take another arrival at that pin (integration notes, Limits of these views).
* Mutants that no test catches: 2 of 30 and 3 of 20 control mutants in the slice, 1 of 30 and 2 of 20 at the top, each with its reason in the test plan (Top-level testbench, Mutants that survive). A test is still owed for some of them.

## Building

The project needs the sign-off command `signoff`, OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (found through `FLOW_HOME`, default `/opt/orfs/flow`). Synthesis, layout, simulation and equivalence use the team's tools, which `tools/README.rst` lists with their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks on both levels, the slice through placement with its layout check, the placed slice proved equal to the RTL, and sign-off's early checks on both levels. `.ci/run` calls it. |
| `make handoff` | Both levels to GDS, with LEF, Liberty per corner, netlist, SPEF, SDC and the virus activity in `build/handoff/`, a check that each SDC read alone times like the constraints it was written from, and a check that the activity read back gives the dump's power |
| `make signoff` | Everything from the checkout to GDS, the sign-off command on the slice and the top, then the project's own checks, the layout targets on the final layouts and the SLVT share |
| `make own-checks` | Scan shift through every chain, four-state reset simulation, flat timing, clock skew, clock transition at every corner, the whole block's IR drop and IR drop at clock cells |
| `make clock-latency` | Clock arrival at every register and memory clock pin, per mode and corner, for the chip's clock tree |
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
| `tests/cases/` | Test inputs written for the project: fault patches for sign-off and bad inputs for each own check |
| `signoff/` | Sign-off configurations, locked limits, bump list and pending items |
| `runs/` | Run table, run records, layout pictures and report excerpts |
