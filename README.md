# Blenheim-DXB

Blenheim-DXB is the downlink distribution crossbar of a digital DAS head-end ASIC. It takes sixteen carriers on a 72-bit AXI4-Stream, builds a composite signal for each of sixteen remotes from 56 routes (each a carrier shifted by its own NCO, scaled by a complex gain and added at a fine delay), delays each remote by up to 255 samples and sends the composites on a second 72-bit stream. It runs at 1.0625 GHz in ASAP7 and is built as four hardened slices (`dxb_slice`) under a top (`dxb`), with 36 SRAM macros.

<img src="runs/pictures/dxb.png" width="480" alt="Routed top level: four slices, the band with the delay memories and the monitor keep-out">

The design is **not signed off**. Both levels are routed with timing met in every mode and corner, but the static IR drop of the slice is over its share of the limit, and the top's has not been measured yet. The open items are listed below and in `signoff/pending`.

The RTL is frozen at commit e9bd79f (doc/plan.rst, RTL freeze), with outlines of 126.36 x 63.18 um for the slice and 288.36 x 192.24 um for the top.

## Targets and results

Figures come from the runs named in `runs/` (r03: first full pass to GDS; r04 and r05: whole sign-off runs of the slice and the top). Memory timing and power rest on typical-only views, so figures that depend on them are estimates.

| Target | Limit | dxb_slice | dxb | Run |
|---|---|---|---|---|
| Setup slack, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, every mode | >= 0 | +31.2 ps | +53.7 ps | r04, r05 |
| Hold slack, SS and FF, 10 ps uncertainty, every mode | >= 0 | +10.4 ps (FF) | +11.9 ps (FF) | r04, r05 |
| Flat setup and hold across the hierarchy, SS and FF | >= 0 | +24.7 ps setup, +11.0 ps hold (whole block) | | r03 |
| Clock skew through the hierarchy | <= 100 ps | 52.7 ps at SS over all 18,174 clock pins | | r03 |
| SLVT share of cells | <= 28% | 11.1% | 6.7% | r03 |
| Outline | slice 2:1 at 54%, top 1.5:1 | 126.36 x 63.18 um, 53.8% | 288.36 x 192.24 um, channels 11.88 um | r03 |
| Routing layers | slice M1-M6, top M1-M7 | met, 0 router and DRC violations | met, 0 router and DRC violations | r04, r05 |
| Static IR drop per rail at virus power (3% at 1.25 times, shared 0.6% slice and 1.8% top) | 0.6% / 1.8% | 1.00% VDD, 1.38% VSS, **over** | not measured | r04 |
| IR drop at clock buffers and gates | 0.4% / 1.2%, sum 1.6% | not measured | not measured | |
| Throughput | >= 28 route-samples per composite sample | 56 | | r05 (bench) |
| Carrier in to composite out at zero delay | <= 64 cycles | L + 14 = 54, asserted on every output frame | | r05 (bench) |
| Scan shift through every chain, final netlists | pass | 4 chains pass | 20 chains pass | r03 (`make own-scan-<level>`) |
| Memory BIST on the final netlists | pass | pass (gate-level bench) | pass (gate-level bench) | r04, r05 |
| Cells, placed standard cells | locked ceilings 52,000 and 28,000 | 23,209 | 12,621 | r03 |
| Coverage, lines and branches | >= 90% | 98.8% and 98.4% on the whole design | | r05 |

## Open items

* Static IR drop of the slice is over 0.6% per rail at the accumulator banks (r04), and the top's drop and the drop at clock cells are not measured. The power grid is being redesigned.
* Sign-off's `levels` check of the top follows the slice's verdict, so the top cannot pass before the slice does.
* The top's IR analysis should load each slice's supply pins with the slice's own local currents. The sign-off command spreads a hardened block's power over its pins, so this is not yet done (design review row 2.2).
* Hold slack at FF is 10 to 12 ps on both levels.

## Building

The project needs the sign-off command `signoff`, OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (found through `FLOW_HOME`, default `/opt/orfs/flow`). Synthesis, layout, simulation and equivalence use the team's tools, which `tools/README.rst` lists with their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench and mutant checks on both levels, the slice through placement with its layout check, the placed slice proved equal to the RTL, and sign-off's early checks on both levels. `.ci/run` calls it. |
| `make handoff` | Both levels to GDS, with LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff/` |
| `make signoff` | Everything from the checkout to GDS, the sign-off command on the slice and the top, then the project's own checks |
| `make own-checks` | Scan shift through every chain, four-state reset simulation, flat timing, clock skew and IR drop at clock cells |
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
