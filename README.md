# Blenheim-DXB

Blenheim-DXB is the downlink distribution crossbar of a digital DAS head-end ASIC. It takes sixteen carriers on a 72-bit AXI4-Stream, builds a composite signal for each of sixteen remotes from 56 routes (each a carrier shifted by its own NCO, scaled by a complex gain and added at a fine delay), delays each remote by up to 255 samples and sends the composites on a second 72-bit stream. It runs at 1.0625 GHz in ASAP7 and is built as four hardened slices (`dxb_slice`) under a top (`dxb`), with 36 SRAM macros.

<img src="runs/pictures/dxb.png" width="480" alt="Routed top level: four slices, the band with the delay memories and the monitor keep-out">

The design is signed off. Release 1.2 adds spare-cell clusters and decap to both levels, placed in the free sites of the released layouts with every released cell in place, so that a later fix can be made in metal alone. From a clean checkout of its commit, `make signoff` gave `SIGNOFF PASS` from the `signoff` command on both levels, the frozen check of every released cell's place and the check of both released starts included, and passed every check of the project's own; `make handoff` passed, and `signoff run --release` passed on both levels, with nothing in `signoff/pending` (run r23, Release 1.2 below). Release 1.2 is commit 1da3a68, signed off in run r23; the commits after it add only that run's record and report excerpts and point the documents at it. Release 1.1 is commit ec551ac, signed off in run r20, and release 1.0 is commit a3ed9ee, signed off in run r12.

The RTL was frozen at commit e9bd79f (Blenheim-DXB specification, RTL freeze), with outlines of 126.36 x 63.18 um for the slice and 288.36 x 192.24 um for the top. Release 1.1 changed the top's RTL as an ECO (commit 724bc71) and kept both outlines, and release 1.2 changed no RTL.

## Targets and results

Figures come from run r23 in `runs/`, the release run of release 1.2 from a clean checkout, whose report excerpts are in `runs/reports/`. Its rehearsal, run r22, gave the same figures. Memory timing and power rest on typical-only views and the power estimate, so IR and power figures are estimates.

| Target | Limit | dxb_slice | dxb |
|---|---|---|---|
| Setup slack, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, every mode | >= 0 | +40.3 ps | +43.4 ps |
| Hold slack, SS and FF, 10 ps uncertainty, every mode | >= 0 | +9.7 ps | +12.5 ps |
| Flat setup and hold across the hierarchy, SS and FF, every mode | >= 0 | +16.8 ps setup, +11.1 ps hold, whole block | |
| Clock skew through the hierarchy, register and memory clock pins | <= 100 ps | 57.6 ps at SS, 33.2 ps at FF, over 18,259 clock pins, whole block | |
| Clock transition at every clock-network pin, SS, TT and FF, every mode | <= 60 ps | 51.6 ps at SS | 47.8 ps at SS at the top's own cells, 51.6 ps inside the slices |
| Port budgets, uncertainty, derates, driver and load | as specified | sign-off `sdc` passes | sign-off `sdc` passes |
| SLVT share of cells | <= 28% | 11.8% | 5.4% |
| Die area | <= 7,984 and 55,435 um2 | 7,983.4 um2 (126.36 x 63.18 um), 53.99% utilization | 55,434.3 um2 (288.36 x 192.24 um), 72.5% utilization, channels 11.86 to 11.93 um |
| Keep-out, pin edges, macro order and orientation, layers | as specified | layout check passes | layout check passes |
| Routing | slice M1-M6, top M1-M7, M8-M9 power | 0 router and 0 DRC violations, LVS passes | 0 router and 0 DRC violations, LVS passes |
| Every released cell in place (release 1.2) | frozen placement, pins, pin order, outline | 187 cells added, 0 removed, 0 resized, 0 moved, 52 nets routed again | 143 cells added, 0 removed, 0 resized, 0 moved, 38 nets routed again |
| Spare clusters, each placed cell within reach | slice 25 um, top 40 um, top about 1% | 17 clusters, 187 cells, 21.3 um2, 15.9 um | 13 clusters, 143 cells (1.17%), 16.3 um2, 32.5 um |
| Decap in the free sites | largest first, none in the keep-out | 15,678 cells, 3,131.9 um2, 92.5% of the free area | 42,640 cells, 12,175.9 um2, 98.7% of the free area, none in the keep-out |
| Static IR drop per rail, whole block, 1.25 times virus power | <= 3% | 1.540% VDD, 1.164% VSS, flat analysis | |
| Static IR drop at clock buffers, gates and the mux, whole block, 1.25 times virus power | <= 2% | 1.540% VDD, 1.164% VSS; 0.908% and 0.879% by the missing bumps | |
| Static IR drop per rail, each level at virus power (shares of 2.4%) | slice 0.6%, top 1.8% | 0.176% VDD, 0.219% VSS | 1.095% VDD, 1.204% VSS |
| IR drop at clock cells, each level at virus power (shares of 1.6%) | slice 0.4%, top 1.2% | 0.219% | 1.095% at its own cells, 0.783% over the slices' |
| Power under the virus run, TT | | 18.29 mW | 98.53 mW, slices included; 108.97 mW in the flat analysis |
| Throughput | >= 28 route-samples per composite sample | 56 | |
| Carrier in to composite out at zero delay | <= 64 cycles | L + 14 = 54, asserted on every output frame | |
| Scan shift through every chain, final netlists | pass | 4 chains pass, 17 spare flops off them | 20 chains pass, 13 spare flops off them |
| Memory BIST on the final netlists | pass | gate-level bench passes, a fault planted in each of the 36 memories, one memory test at a time, raises `bist_fail` | gate-level bench passes |
| Whole block as placed | about 118,000 cells and 36 SRAM macros | 105,106 standard cells (4 x 23,194 + 12,330, without fill, decap and tap cells) and 36 macros | |
| Cells | locked ceilings 52,000 and 28,000 | 23,194 placed | 12,330 placed |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95% | 96.7%, 95% |

The kit gives decap no Liberty view, so no capacitance is claimed for it, and the IR figures do not count it. The whole block holds 12% fewer cells than the estimate. The top's datapath is narrow and most of its storage is in the eight delay memories, so its first synthesis gave 6,560 cells of its own against the estimate of 14,000 (r01), and the slice came to 23,007 against 26,000.

## Release 1.2

Release 1.2 adds spare cells and decap to both levels and changes no RTL, port, pin, outline or scan chain (Blenheim-DXB specification, Spare cells, Decap and fill, Release 1.2 spare stages). A cluster holds one tied cell of each kind that a metal fix is expected to need: a scan flop, a clock gate, a clock buffer, NAND2, NOR2, AOI22, OAI22, XOR2 and an inverter, with its own tie cells, all of the regular threshold in the smallest drive. The slice takes the 17 clusters that fit under its 54% utilization, and the top the 13 that bring every placed cell within 40 um of one. Decap fills the free sites before the detailed route, and filler cells the gaps left. `runs/pictures/dxb_slice_spares.png` and `runs/pictures/dxb_spares.png` mark the clusters and the decap.

The slice's release 1.0 views, which releases 1.0 and 1.1 shipped, stand in a folder of their own for the rebuilt release 1.0 and 1.1 tops. `make signoff` first rebuilds the slice's release 1.0 views, release 1.0's routed top and release 1.1's routed top and checks them against `release/1.0/SHA256SUMS` and `release/1.1/SHA256SUMS`, whose release 1.1 hashes come from run r20, the clean build of commit ec551ac. The spare stages then start from those layouts with every released cell locked. Sign-off's frozen check counts 187 cells added to the slice and 143 to the top, none removed, resized or moved, and 52 and 38 nets routed again. Setup, hold, skew, clock transition and the whole block's IR drop are within 0.2 ps and 0.01% of release 1.1's. The flat setup slack rose to 16.8 ps, because the new extraction moved the flat timing's reference register (integration notes, Timing figures and their correlation). The hand-off SDCs of both levels equal release 1.1's.

Release 1.2 also arms each planted memory fault for one memory test only, so that the four fault runs test every one of the 36 memories alone, slice 2 included, and the memory models share one fault-plant package (test plan, Runs). Sign-off's mutants were drawn four times on each level with this bench (test plan, Mutants that survive). The release run, r23, took `make signoff`, `make handoff`, every own check's bad input and `signoff run signoff/<level>.toml --release` on both levels from a clean checkout of commit 1da3a68, with `SIGNOFF PASS` on both levels (`runs/r23-release-1.2.rst`). The rehearsal r22 on commit d298a92 and the working run r21 have their own records.

## Release 1.1

Release 1.1 (commit ec551ac, run r20) adds remote mute: opcode 4 writes a 16-bit mask that zeroes each muted remote's half of every beat from the output frame after the write's frame, status bytes 6 and 7 carry the mask, and opcodes 5 to 15 are reserved (Blenheim-DXB interface, revision 1.1). Only the top's RTL changed. The slice's RTL, netlist, layout and hand-off views are release 1.0's, and `make signoff` first checks their hashes and those of the top's start against `release/1.0/SHA256SUMS`, written from a rebuild of release 1.0 (run r14).

The top was made as a patch on release 1.0's routed top (Blenheim-DXB specification, Release 1.1 patch). The top's release 1.0 sources stand in `release/1.0/`, and the layout flow rebuilds the routed top from them byte for byte. The patch stages copy in the new synthesis's logic for the 69 new registers, 6 new clock gates and the registers whose input logic changed, place only new cells, join the new flops to the top's own chains and give the new clock gates a leaf buffer of their own beside their released siblings. Repair touches only new cells and the nets that they drive. Sign-off's frozen check counts 498 cells added, 145 released cells removed (each listed with its reason in `signoff/dxb.toml`), none resized or moved, and 1,033 nets routed again. The released clock pins moved by at most 5.4 ps at SS and 2.8 ps at FF (`make clock-moves`). The top's own scan chains grew from 532 flops each to 549, 549, 549 and 550. `runs/pictures/dxb_patch.png` shows the new cells.

Release 1.1 also takes the closure excerpts and the worst paths from the release run by script, explains why the flow's timer, sign-off and the flat timing differ at the top (integration notes, Timing figures and their correlation; run r15), and gives the memory models a fault that the bench plants, which catches the memory-test mutants that release 1.0 left. Its run, r20, took `make signoff`, `make handoff`, every own check's bad input and `signoff run signoff/<level>.toml --release` on both levels from a clean checkout of commit ec551ac, with `SIGNOFF PASS` on both levels (`runs/r20-release-1.1.rst`). A first release run, r18, on commit 74dd35e gave the same figures; the bench then gained a memory-fault run for slice 1 after sign-off's further mutant draws (run r19).

## Release 1.0

Release 1.0 is commit a3ed9ee. It closed the whole block's IR drop with each slice cell at its own current, one clock-path transition limit per level with the trees built to it, the die-area goals at the frozen outlines, hand-off constraints that read without any other file, the virus activity as a hand-off view, and the integration notes. Its run, r12, took `make signoff`, `make handoff` and `signoff run signoff/<level>.toml --release` on both levels from a clean checkout.

## Open items

* Hold slack at FF is 9.7 ps in the slice and 12.5 ps at the top (11.1 ps flat).
* The flat setup slack depends on which register lies nearest the mean clock arrival. Release 1.1's patch moved that register into slice 0 and cut the flat slack from 27.5 to 9.1 ps, and release 1.2's extraction moved it to the top's `u_delay.wave[3]` and raised it to 16.8 ps, with the same path and budget. Sign-off reads +43.4 ps on the same port.
* The memories have typical timing views only. They are derated by 10%, and every figure that rests on them is an estimate.
* Sign-off's own IR analysis of the top draws each slice copy's power at the middle of its supply pins and reads 1.204% on VSS there. The project's check takes the top's share over the slices from the flat analysis instead (0.783% on VDD), as the specification asks (design review row 2.2).
* The hand-off SDCs give port budgets from a register clock pin (`-reference_pin`), and the flow's timer, sign-off and the flat timing take different arrivals there (integration notes, Timing figures and their correlation).
* Six of the 16 `mute_next` clock pins that release 1.1 added lie up to 0.3 ps after the latest released clock pin of the egress at FF (`make clock-moves`, run r20).
* Mutants that no test catches, each with its reason in the test plan (Top-level testbench, Mutants that survive): in sign-off's draw, slice 13 and 99 and top 20 and 98; in the further draws with `--seed 2` to `4`, slice 28, 10, 12, 96, 100 and 108 and top 5, 97, 1, 21, 101 and 103.
* Each memory model holds its planted faults on one word, so a memory test that is broken for other words alone still goes unseen.
* The top's spare clusters in the band beside the delay memories are spread over up to 12 rows, since few sites are free there, and a metal change that uses one of them has longer wires.
* Sign-off's own analysis of the top reads 1.095% on VDD at the clock buffer of delay memory 5, against 0.938% there in release 1.1, with the same power, so the top's margin at its own clock cells fell to 0.105% of the 1.2% share. Only the cells of that 6 um row between two delay memories moved by more than 0.15 mV, and the decap replaced the row's fillers there. The supply wires and vias of the two DEFs are byte for byte the same, and so is the power, so the change lies in how sign-off's analysis joins that row's cells to the rails. It was not traced further. The whole-block analysis reads 1.540% at that buffer in both releases.
* The decap's capacitance is not known, since the kit gives it no Liberty view, and no IR or noise figure counts it.

## Building

The project needs the sign-off command `signoff`, OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (found through `FLOW_HOME`, default `/opt/orfs/flow`). Synthesis, layout, simulation and equivalence use the team's tools, which `tools/README.rst` lists with their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks on both levels, the slice through placement with its layout check, the placed slice proved equal to the RTL, and sign-off's early checks on both levels. `.ci/run` calls it. |
| `make handoff` | Both levels to GDS, with LEF, Liberty per corner, netlist, SPEF, SDC and the virus activity in `build/handoff/`, a check that each SDC read alone times like the constraints it was written from, and a check that the activity read back gives the dump's power |
| `make signoff` | The released starts against their hashes, then everything from the checkout to GDS, the sign-off command on the slice and the top, the project's own checks, the layout targets on the final layouts and the SLVT share |
| `make own-checks` | Scan shift through every chain, four-state reset simulation, flat timing, clock skew, clock transition at every corner, the whole block's IR drop, IR drop at clock cells, and the spare clusters and decap of both levels |
| `make clock-latency` | Clock arrival at every register and memory clock pin, per mode and corner, for the chip's clock tree |
| `make release-check` | The slice's release 1.0 views and the top's release 1.0 and 1.1 starts, rebuilt, against `release/1.0/SHA256SUMS` and `release/1.1/SHA256SUMS`; it runs first in `make signoff` |
| `make clock-moves` | How far the patch moved each released clock pin, and where the new ones lie |
| `make closure-excerpts`, `make worst-paths` | The closure excerpts and the worst paths of a build, written to `runs/reports/` |
| `make picture-patch`, `make picture-spares` | The cells that release 1.1 added to the top, and the spare clusters and decap of release 1.2 on each level |
| `make synth-<level>`, `make <stage>-<level>` | One step of the flow, rerun only when the content of its inputs changed |
| `scripts/run_bench.sh` | The testbench's runs in Verilator |

`build/` is a working folder, best made a link to a disk with room for several gigabytes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`), design review table, integration notes |
| `rtl/` | SystemVerilog of the common wrappers, the slice and the top, with file lists `dxb_slice.f` and `dxb.f` |
| `release/` | The top's release 1.0 sources that release 1.1 replaced, their file list, and the hashes of the release 1.0 and 1.1 starts |
| `macros/` | Behavioural models of the three SRAM macros |
| `model/`, `tb/` | Reference model and self-checking testbench, with the test plan in `tb/README.rst` |
| `constraints/` | SDC for each level and mode, and the flow's own SDC |
| `flow/` | Layout scripts: common stages and each level's setup, floorplan, clock and ECO files |
| `tools/` | Everything that names the team's tools: make includes, synthesis script, equivalence job |
| `scripts/` | Own checks, generators and small tools of the flow |
| `tests/cases/` | Test inputs written for the project: fault patches for sign-off and bad inputs for each own check |
| `signoff/` | Sign-off configurations, locked limits, bump list and pending items |
| `runs/` | Run table, run records, layout pictures and report excerpts |
