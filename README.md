# Blenheim-DXB

Blenheim-DXB is the downlink distribution crossbar of a digital DAS head-end ASIC. It takes sixteen carriers on a 72-bit AXI4-Stream, builds a composite signal for each of sixteen remotes from 56 routes (each a carrier shifted by its own NCO, scaled by a complex gain and added at a fine delay), delays each remote by up to 255 samples and sends the composites on a second 72-bit stream. It runs `clk_core` at 1.0625 GHz in ASAP7 and is built as four hardened slices (`dxb_slice`) under a top (`dxb`), with 36 SRAM macros.

<img src="runs/pictures/dxb.png" width="480" alt="Routed top level: four slices, the band with the delay memories and the monitor keep-out">

| Level | What it is | Release | Commit | Sign-off run | State |
|---|---|---|---|---|---|
| `dxb_slice` | Grade 1 slice, four copies in the top | 1.6, layout of 1.5 | b80c4e9 | r45 | Released |
| `dxb` | Grade 1 top | 1.6 | b80c4e9 | r45; feed fill stage r47 | Released as 1.6; its feed fill stage, which closes six M3 notches that releases 1.5 and 1.6 hold, passes sign-off and is not released |
| `dxb_slice_g2` | Speed grade 2 slice at 1.2 GHz | 2.1 | b80c4e9 | r45 | Released |
| `dxb_g2` | Speed grade 2 top at 1.2 GHz | 2.1 | b80c4e9 | r45 | Released |
| `dxb_lr` | Long-reach derivative DXB-LR, a top around release 1.5's slice | 3.0 | 1ba455c | r40, clean re-run r41 (at 0d435b4); bist stage r46 | Released as 3.0; its bist stage passes sign-off (+1.6 ps) but keeps less than the release margins on `bist_en`, so it is not released |
| `dxb_slice_c` | Compact derivative DXB-C, grade 1's RTL laid out afresh at 70% slice utilization in a smaller top | none yet (4.0 planned) | ec39207 | r43, clean re-run r44 (at f3a0f09), signed off again in r45 | Part 1 closed, outline frozen |
| `dxb_c` | Top of the compact derivative DXB-C, 20.5% smaller than release 1.5's | none yet (4.0 planned) | ec39207 | r43, clean re-run r44 (at f3a0f09), signed off again in r45 | Part 1 closed, outline frozen |

Every level's bist mode times `bist_en` at half the period of `clk_core` at a top's pin and at half the period plus the top's 129.412 ps at a slice's pin (Blenheim-DXB specification, Clocks, modes and reset; Slice interface timing). Releases 1.6 and 2.1 step the cells on its paths one or two thresholds down: 118 in `dxb` (the slice is release 1.5's), 15 in `dxb_slice_g2` and 123 in `dxb_g2`; no cell moves and no wire changes. Releases 2.0 and 3.0 left grade 1 byte for byte as release 1.5, and release 3.0 left grade 2 as released. What each release changed, with the commits and runs of releases 1.0 to 1.4, is in the [Release notes](doc/release_notes.rst), and the runs in [runs/README.rst](runs/README.rst).

## Building and checking a release

The project needs the sign-off command `signoff`, OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`). Synthesis, layout, simulation and equivalence use the team's tools, which [tools/README.rst](tools/README.rst) lists with their versions and the step each one runs. A level is signed off only when `signoff` prints `SIGNOFF PASS` for it. `build/` is a working folder, best made a link to a disk with room for several gigabytes.

`make ci` is the test command, and `.ci/run` calls it. A release is checked from a clean checkout of its commit in three steps:

1. `make signoff`, which runs every step even when one before it failed and fails at the end if any did. `dxb_lr`'s bist stage keeps less than the release margins on `bist_en`, so `lr-own-checks`, `lr-targets` and `handoff-lr` fail on it as listed misses (DXB-LR's open items), and every other step must pass.
2. `signoff run signoff/<level>.toml --release` on each level of the release, which must pass with nothing in `signoff/pending`.
3. `make own-tests handoff-test-sdc handoff-test-activity reports-test`, in which every own check and report generator must fail on its bad inputs.

Sign-off's DRC runs the flow's deck for the kit, which leaves out of rules M1.S.1 to M3.S.1 (18 nm) every gap whose marker touches an edge of 36 nm or shorter, such as a line end or the side of a via pad, and on a large die it reads only some windows (116 of the top's 580, run r47). Releases 1.5 and 1.6 of `dxb` hold twelve such M3 gaps of 14 nm, the notches of six supply feeds, and passed it. Sign-off now passes, so this cannot stand as a row in `signoff/pending`. `make metal-space` stands in: it measures every metal gap of each level's sign-off GDS over the whole die, short edges and notches included, against the smallest spacing of its layer, and fails on release 1.6's top and on a drawn case (`own-test-metal-space-release`, `own-test-metal-space`). It does not judge the wider spacings that the kit asks of short edges.

Sign-off's port check passes a pin that the constraints hold by case analysis, so it cannot show that `bist_en`'s budget in bist is applied (run r45, and again with sign-off 1.6d on `dxb` in run r46). `signoff/pending` keeps this as a `tool:` row, and `make bist-en-timing` stands in: it times `bist_en` on every level's final layout and fails on constraints that hold it again. With that row in `signoff/pending`, step 2 cannot pass, and it was not run for releases 1.6 and 2.1.

| Command | What it does |
|---|---|
| `make ci` | Sign-off's lock, design, bench, coverage and mutant checks and its early check on both levels of each grade and on `dxb_lr`, each grade's slice through placement with its layout check and proved equal to the RTL, DXB-C's placed slice with its layout check and the early check of both DXB-C levels, `dxb_lr`'s reset bench with its bad input, and grade 1's layouts rebuilt to the feed fill with the metal spacing check on both final GDS and its bad inputs |
| `make signoff` | `make release-check`, every level to GDS, then sign-off, own checks, layout targets, SLVT share, release bars and hand-off of grade 1, grade 2, `dxb_lr` and DXB-C in turn, with the bad inputs of the derivatives' checks |
| `make release-check` | Every released start, layout and view of releases 1.0 to 3.0, 1.6 and 2.1, rebuilt and checked against the hashes in `release/` |
| `make bist-en-timing`, `bist-masks` | The paths from `bist_en` on every level's final layout with sign-off's extraction, and the masks that the bist stages changed |
| `make metal-space`, `fill-masks` | Every metal gap of each level's sign-off GDS over the whole die, and the masks that `dxb`'s feed fill changed against release 1.6 |
| `make lr-reset-bench` | The reset bench on `dxb_lr`'s RTL in the simulator (also `dxb_lr`'s extra bench in sign-off) |
| `make handoff`, `handoff-g2`, `handoff-lr` | Each family's hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC, virus activity) in `build/handoff/`, `build/handoff_g2/` and `build/handoff_lr/`, each SDC timed alone and the activity read back |
| `make own-checks`, `leakage`, `clock-latency`, `clock-moves` | Grade 1's own checks, its leakage by level, threshold and unit, the clock arrival at every clock pin, and the clock pins that release 1.5 moved |
| `make rail-survey`, `own-rails`, `feed-ends`, `gds-feeds`, `own-ir-release`, `gds-masks`, `gds-layers` | Grade 1's rail feeds, GDS and IR against release 1.4, and the GDS layers that releases 1.4 and 1.3 changed |
| `make g2-layouts`, `g2-own-checks`, `g2-rail-survey`, `g2-slvt-share`, `g2-targets`, `g2-clock-slew-bar`, `g2-leakage`, `path-families`, `path-families-grade1` | Grade 2's layouts, own checks, feed rule, SLVT share, release bars and leakage, and each path family's worst slack by stage for grade 2 and for release 1.5's stages at 833.333 ps |
| `make lr-layouts`, `lr-own-checks`, `lr-slvt-share`, `lr-own-tests`, `lr-targets`, `lr-clock-slew-bar`, `lr-leakage`, `lr-port-registers`, `lr-vt-memories`, `lr-port-reference` | DXB-LR's layout, own checks, SLVT share, bad inputs and release bars |
| `make c-layouts`, `c-floorplan-trial`, `c-floorplan-ir`, `c-placement-gate`, `c-own-checks`, `c-rail-survey`, `c-slvt-share`, `c-targets`, `c-unit-fill`, `c-path-families`, `c-own-tests`, `picture-c`, `groute-<level>` | DXB-C's layouts, floorplan trial and its IR, checks, targets, path families, bad inputs and pictures, and a placed level's global route |
| `make closure-excerpts`, `worst-paths`, `picture-patch`, `picture-spares`, `picture-lock`, `picture-thresholds`, `picture-feeds`, `picture-lr` | Excerpts and worst paths in `runs/reports/`, pictures in `runs/pictures/` |
| `make synth-<level>`, `<stage>-<level>` | One step of the flow, rerun only when its inputs' content changed |
| `scripts/run_bench.sh` | The testbench's runs in Verilator |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`), design review table, integration notes, release notes (`release_notes.rst`) |
| `rtl/` | SystemVerilog of the common wrappers, the slice, the top and DXB-LR's units (`rtl/lr/`), with file lists `dxb_slice.f`, `dxb.f` and `dxb_lr.f` |
| `release/` | The top's release 1.0 sources and release 1.1's decoder that later releases replaced, with their file lists, the hashes of every release, and release 1.4's IR figures |
| `macros/` | Behavioural models of the four SRAM macros |
| `model/`, `tb/` | Reference model and self-checking testbench, with the test plan in `tb/README.rst` |
| `constraints/` | SDC for each level and mode, and the flow's own SDC |
| `flow/` | Layout scripts, the common stages and each level's setup, floorplan, clock and ECO files (grade 2's and DXB-C's start from grade 1's) |
| `tools/` | Everything that names the team's tools: make includes, synthesis script, equivalence job |
| `scripts/` | Own checks, generators and small tools of the flow |
| `tests/cases/` | Fault patches for sign-off and bad inputs for each own check |
| `signoff/` | Sign-off configurations, locked limits, bump list and pending items |
| `runs/` | Run table, run records, layout pictures and report excerpts |

## Grade 1: dxb_slice and dxb

Figures come from release 1.5's release run r31, with excerpts in `runs/reports/`. Its working run r30 gave the same layouts and views byte for byte and the same figures. Release 1.4's figures, where a row gives them, come from run r29. Release 1.6 (run r45) changes only the top's thresholds on the paths from `bist_en`, and the rows it moved give r45's figures. The feed fill stage after it adds six M3 patches over notches of the top's supply feeds; sign-off passes on it (run r47) with the figures of release 1.6 but the top's setup. The rows that judged each release's own change are in the release notes.

| Target | Limit | dxb_slice | dxb |
|---|---|---|---|
| Setup slack, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, every mode | >= 0, release 1.4 >= +20 ps | +25.3 ps from `bist_en` in bist, +29.8 ps in func (r45) | +34.4 ps on the feed fill stage (r47; +33.7 ps in release 1.6, +42.0 ps in release 1.5) |
| `bist_en` in bist, from the budget at the pin | half the period at the top, 600.0 ps at the slice | setup +20.8 ps at SS, hold +16.2 ps at FF (own timing on sign-off's extraction, r45) | +34.8 and +23.7 ps, the slices' pins reached 564.5 ps after the reference |
| Hold slack, SS and FF, 10 ps uncertainty, every mode | >= 0, release 1.4 >= +9 ps | +9.6 ps | +11.1 ps (removal of `rst_n`, 11.3 ps in release 1.4), +14.2 ps (hold) |
| Flat setup and hold, whole block | >= 0, release 1.4 >= +15 and +9 ps | +25.0 and +11.3 ps | |
| Standard-cell leakage, SS | release 1.4 40% below release 1.3's, release 1.5 unchanged | whole block 889.3 against 1,682.5 uW, 47.1% less (slice 208.3 uW, 46.9% less; release 1.5 879.9 uW) | 56.0 uW, 49.9% less (46.6 uW in release 1.5), r45 |
| Clock skew, register and memory clock pins, whole block | <= 100 ps | 57.6 ps SS, 33.2 ps FF, 18,260 clock pins | |
| Clock transition, every clock-network pin | <= 60 ps | 51.6 ps at SS | 47.8 ps at SS at the top's own cells, 51.6 ps in the slices |
| SLVT share of cells | <= 28% | 4.3% (11.8% in release 1.3) | 1.23% (0.45% in release 1.5, 5.4% in release 1.3), r45 |
| Die area | <= 7,984 and 55,435 um2 | 7,983.4 um2 (126.36 x 63.18 um), 53.99% utilization | 55,434.3 um2 (288.36 x 192.24 um), 72.5% utilization, channels 11.86 to 11.93 um |
| Port budgets, keep-out, pin edges, macros, layers (slice M1-M6, top M1-M7, M8-M9 power), routing | as specified | sign-off `sdc`, DRC and LVS and the layout check pass | the same |
| Spare clusters, every placed cell within reach | slice 25 um, top 40 um, top about 1% | 17 clusters, 187 cells, 15.9 um | 13 clusters, 143 cells (1.17%), 32.5 um, 24 used by the lock |
| Decap in the free sites | largest first, none in the keep-out | 15,678 cells, 92.5% of the free area | 42,640 cells, 98.7%, none in the keep-out |
| Static IR per rail, whole block, 1.25 times virus power | <= 3%, release 1.5 no rise over 0.005% | 1.192% VDD (1.537% in release 1.4), 1.160% VSS, flat analysis | |
| Static IR at clock cells, whole block, 1.25 times virus power | <= 2% | 1.192% VDD, 1.160% VSS (bank 2 buffers), the top's own 1.021% and 0.925% (1.537% and 1.130% in release 1.4), 0.901% and 0.872% by the missing bumps | |
| Static IR per rail, each level at virus power (shares of 2.4%) | slice 0.6%, top 1.8% | 0.176% VDD, 0.219% VSS | 1.066% VDD (1.094% in release 1.4), 1.194% VSS |
| IR at clock cells, each level at virus power (shares of 1.6%) | slice 0.4%, top 1.2% | 0.219% | 0.664% at its own cells (VSS, 1.094% on VDD in release 1.4), 0.779% over the slices' |
| Power under the virus run, TT | release 1.5 not above release 1.4's 18.138, 97.867 and 108.12 mW by 0.1% | 18.138 mW | 97.872 mW with the slices in sign-off and 108.12 mW flat (r45; 97.867 mW in release 1.5) |
| Throughput | >= 28 route-samples per composite sample | 56 | |
| Carrier in to composite out at zero delay | <= 64 cycles | L + 14 = 54, asserted on every output frame | |
| Scan shift, every chain, final netlists | pass | 4 chains, 17 spare flops off them | 20 chains, the lock register on chain 17, 12 unused spare flops off them |
| Memory BIST on the final netlists | pass | gate-level bench passes, a fault planted in each of the 36 memories raises `bist_fail` | gate-level bench passes |
| Configuration lock on the final netlist | pass | | gate-level bench passes |
| Cells placed, without fill, decap and tap cells | whole block about 118,000 and 36 SRAM macros, locked ceilings 52,000 and 28,000 | 23,194, whole block 105,106 (4 x 23,194 + 12,330) and 36 macros | 12,330, the 24 used spares among them |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95% | 96.7%, 95% |

Open items:

* Hold at FF is 9.6 ps in the slice, 14.2 ps at the top and 11.3 ps flat, and the removal of `rst_n` in shift is 11.1 ps, each within 2.7 ps of the +9 ps bar.
* The slice's path from `bist_en`, which its flow constraints never timed, now sets its worst setup: +25.3 ps in sign-off and +20.8 ps in the project's own timing against 600.0 ps at the pin (run r45). The top brings `bist_en` to the slices' pins 564.5 ps after its reference register, inside that budget. The bist stage's own refusals, hold below the margin or an electrical limit broken after the steps, have no bad input of their own; sign-off judges both after it.
* Release 1.4's swaps spent the slice's gain and mixer paths down to the flow's 25 ps margin (sign-off 29.8 ps). The swap order takes each flavour's delay at the middle of its tables, so the leakage saved per ps is an estimate, and the batch check is stricter than the rule (setup at SS, TT and FF, hold at every corner). `vt_final`'s design-wide setup and hold check and the hold, transition and electrical branches of its per-cell check have no bad input of their own.
* The slice's port cells include every flop, since the scan enable reaches them all. Their setup is judged in the flat design, their hold in the slice and the final flat timing.
* The flat setup follows the register nearest the mean arrival, which releases 1.1 to 1.4 moved (27.5, 9.1, 16.8, 21.0 and 28.7 ps, the last at slice 1's `u_mixer.out_q[6]`).
* The memories have typical timing views only, derated by 10%, and estimated power, so every figure that rests on them is an estimate.
* Sign-off's top IR draws each slice's power at its pins' middle (1.194% on VSS, run r29). The project takes the top's share from the flat analysis (0.779% on VDD), as the specification asks (design review row 2.2).
* The hand-off SDCs count port budgets from `u_delay.g_copy[0].g_remote[2].setting[0]` (`-reference_pin`), whose arrival the flow's timer, sign-off and flat timing see differently (integration notes, Timing figures and their correlation).
* Six of release 1.1's 16 `mute_next` clock pins lie up to 0.3 ps after the latest released egress clock pin at FF (run r20).
* Surviving mutants (Top-level testbench, Mutants that survive): slice 13 and 99 and top 20 and 98 in sign-off's draw; slice 28, 10, 12, 96, 100 and 108 (`--seed 2` to `4`, release 1.2's bench) and top 22, 5, 97, 1, 21, 102 and 104 (`--seed 1`, `3` and `4`) in further draws.
* Each memory model plants its faults on one word, so a test broken for other words alone goes unseen.
* The top's spare clusters beside the delay memories spread over up to 12 rows. Clusters 07, 00, 05 and 11 keep three, six, six and five spares after the lock, whose xp33 gates drive up to about 100 um (worst path 80.6 ps, run r27).
* 54 free rail ends of the top and 2 of the slice cannot take a feed without entering a memory's obstruction or moving a wire (`runs/reports/feeds.txt`), the worst 2.51 mV along VSS at 1.25 times the virus power (y = 116.10 um, `clkbuf_leaf_43_u_clock_mux_clk`). 13 rail pieces read over 1 mV between two feeds (up to 1.20 mV), with straps 5.4 um apart. The survey gives the stacks' own drop apart (up to 6.46 mV), and sign-off's figure at a one-ended rail moves by about 1.1 mV with the fill cells (run r25).
* The feed stage checks spacing to other nets, cut spacing, minimum area and blocked cells itself, and the kit's other rules rest on sign-off's routing, DRC and LVS checks (run r31). It did not check a feed's own shapes against each other, so the six feeds whose V3 stands 48 nm off their V2 left 14 nm notches on M3 in releases 1.5 and 1.6, which sign-off's deck passes. The feed fill stage (`flow/common/feed_fill.tcl`) puts one M3 rectangle over each, `make metal-space` finds no gap on any level, `make fill-masks` finds M3 alone changed against release 1.6, and sign-off passes on it (run r47). It is not released: the hand-off (`make handoff`) takes it, and `make release-check` still holds releases 1.5 and 1.6 with their notches. The slice's frozen table compares with release 1.3, and the hash check proves the slice is release 1.4's.
* The kit gives decap no Liberty view, so no IR or noise figure counts its capacitance.
* The lock takes any accepted packet that sets none of the four write flags for a lock write, and a lock write waits out a pending swap (up to 31 frames). Rerouting the lock's clock net moved 101 released clock pins by up to 8.2 ps at SS, all timed again.

## Grade 2: dxb_slice_g2 and dxb_g2

Grade 2 runs `clk_core` at 1.2 GHz (833.333 ps) with release 1.5's function cycle for cycle, laying out `dxb_slice` and `dxb` from synthesis on with its own constraints and limits (Blenheim-DXB specification, Speed grade 2). Figures come from the release run r36, whose layouts equal the working run r35's byte for byte, and the r33 columns give the grade at its freeze. Release 2.1 (run r45) steps 15 cells of the slice and 123 of the top on the paths from `bist_en` to lower thresholds: sign-off's setup, hold, power and IR figures of both levels equal r36's, the SLVT shares are 4.42% and 1.76%, and the whole block's standard cells leak 1,026.4 uW at SS, 43.1% below r33's.

| Target | Release bar | dxb_slice_g2, r33 | dxb_slice_g2, r36 | dxb_g2, r33 | dxb_g2, r36 |
|---|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS`, and `--release` | pass | pass, 29 checks, `--release` passes | pass | pass, 32 checks, `--release` passes |
| Setup slack, SS, every mode | >= +20 ps | +31.9 ps | +28.5 ps | +35.1 ps | +30.3 ps |
| Hold slack, SS, TT and FF, every mode | >= +9 ps | +10.5 ps | +10.8 ps | +10.8 ps | +10.8 ps |
| Flat setup and hold, whole block | >= +15 and +9 ps | +9.9 and +10.7 ps (the flat pick's reference) | +25.0 and +10.7 ps against `u_delay.wave[15]` | | |
| Clock transition, every clock-network pin | <= 55 ps (limit 60 ps) | 52.0 ps | 52.0 ps | 58.5 ps | 49.6 ps at the top's own pins |
| Clock skew through the hierarchy | <= 100 ps | 73.0 ps SS, 32.1 ps FF | 63.8 ps SS, 32.1 ps FF | | |
| Port registers around the mean arrival, func, SS | <= 41.7 ps | 17.2 ps | 17.1 ps | 21.3 ps | 21.7 ps |
| SLVT share | <= 20% | 10.55% | 4.40% | 9.49% | 1.30% |
| Static IR drop, sign-off, virus at 1.2 GHz | <= 0.6% and 1.8% | 0.171% | 0.171% | 1.264% | 1.255% |
| Whole block at 1.25 times the virus power | <= 3% per rail, 2% at clock cells | 1.106% VDD, 1.072% VSS | 1.102% VDD, 1.069% VSS | | |
| Feed rule, clock stage and final | no clock cell beyond the outermost feed, <= 1 mV along | 0.583 mV | 0.600 and 0.583 mV | 0.646 mV | 0.653 and 0.648 mV |
| Standard-cell leakage, SS | whole block >= 30% below r33's 1,804.4 uW | 408.5 uW | 237.0 uW | 170.3 uW | 69.1 uW, whole block 1,017.0 uW, 43.6% less |
| Power, virus at TT | the release run's plus 0.1% | 20.84 mW | 20.70 mW | 112.24 mW | 111.60 mW, whole block 123.60 mW |
| Die area and utilization | goals 8,329 and 57,504 um2 | 8,328.2 um2, 54.0% | unchanged | 57,503.5 um2, 73.0% | unchanged |
| `bist_en` in bist, from the budget at the pin (release 2.1, r45) | 546.1 ps at the slice, half the period at the top | | +66.9 and +20.0 ps | | +55.5 and +38.2 ps, the slices' pins reached 513.8 ps after the reference |
| Scan, spares, layout, BIST, gate-level runs, hand-off | pass | pass | pass | pass | pass |

Open items (run r36):

* Hold is +10.8 ps on both levels, 1.8 ps over the bar. The slice's setup in the flow's timer ends at the swap margin of +25.0 ps (sign-off +28.5 ps), so a later change on the lane paths has little room.
* The named reference `u_delay.wave[15]` gives a flat setup of +25.0 ps, and its neighbour at the mean, `u_delay.wave[16]`, would give +19.5 ps. Sign-off's own sessions still pick at the mean, so sign-off's top figures and the hand-off SDC's can differ.
* The clock fix moved the subtree under `clkbuf_leaf_20_u_clock_mux_clk` (leaf buffers 101 to 104, two clock gates, delay memories 2, 3, 6 and 7's buffers) 14 ps earlier at SS, so the tree is no longer as the clock stage balanced it, though every check passes.
* The clock stage's rail survey takes the virus activity from the final netlist by name and propagates the rest, each slice output at the highest rate of its four copies. It reads about a third more power than sign-off (14.9 against 11.2 mW on the slice), so it errs high.
* The grade 2 top is proved equal to the RTL by sign-off's own check only. CI proves the placed grade 2 slice.

## DXB-LR: dxb_lr

DXB-LR's top delays each remote by 0 to 1023 samples (7.70 us, about 1.5 km of fibre) in eight 2048 x 39 memories around four copies of release 1.5's slice (Blenheim-DXB specification, Long-reach derivative DXB-LR). Its ports differ from release 1.5 in the delay field and the memory test (Blenheim-DXB interface, Differences of dxb_lr). Release 3.0's figures come from the working build r39, which the release run r40 equals byte for byte. Its bist stage passes sign-off (run r46, last column) but keeps less than the release margins on `bist_en`, and `make handoff-lr` stops at its flat timing, so the stage is not released and the hand-off stays release 3.0's, built at commit 0d435b4.

| Target | Bar for release 3.0 | First pass, run r37 | Release 3.0, run r39 | Bist stage, run r46 |
|---|---|---|---|---|
| Sign-off setup, SS, every mode | >= +20 ps | +72.3 ps | +39.0 ps (delay memory addressing) | +1.6 ps (`bist_en` to slice 1's pin, bist), under the bar; func +38.7 ps |
| Sign-off hold, SS, TT and FF, every mode | >= +9 ps | +11.9 ps | +12.5 ps (composite register scan input, FF) | +11.0 ps (composite register D pin, FF) |
| Flat setup and hold, whole block | >= +15 and +9 ps against the named reference | +25.0 and +11.3 ps against the mean pick | +25.0 and +11.3 ps against `u_rounding.g_pair[6].pair[50]` | +2.8 ps (bist, SS), under the bar, and +9.9 ps (FF) |
| Clock transition, every clock-network pin | <= 55 ps (constraints 60 ps) | 51.6 ps | 51.6 ps in the slices, 48.7 ps at the top's own cells, no ECO step-up | 51.6 ps in the slices |
| Clock skew through the hierarchy | <= 100 ps | 47.3 ps SS, 32.5 ps FF | 54.9 ps SS, 42.5 ps FF | 72.7 ps SS, 46.8 ps FF |
| Port registers from the mean arrival, func, SS | <= 47.1 ps | 20.0 ps | 21.9 ps | 41.6 ps (three clock buffers at the composite registers) |
| Composite output registers to their pins | within 30 um, spread reported | 89.7 to 255.9 um, spread 161.6 ps SS | 4.1 to 6.1 um, spread 51.1 ps SS, 20.7 ps FF | 4.1 to 6.1 um, spread 48.6 ps SS, 26.9 ps FF |
| SLVT share | <= 20% | 11.79% | 2.43% | 3.59% |
| Static IR, whole block, 1.25 times virus power | <= 3% per rail, <= 2% at clock cells | 1.005% VDD, 1.041% VSS | 1.006% VDD, 1.042% VSS, top's clock cells 0.785% | 1.006% VDD, 1.042% VSS, top's clock cells 0.785% |
| Static IR, top's share at virus power (sign-off) | <= 1.8% | 0.893% VDD, 0.997% VSS | 0.893% VDD, 0.998% VSS | 0.893% VDD, 0.998% VSS |
| IR at clock cells, virus power | top 1.2%, both levels 1.6% | 0.559%, 0.833% | 0.619%, 0.834% | 0.619%, 0.834% |
| Feed rule, clock stage and final | <= 1 mV along, no clock cell beyond a feed | 0.567 / 0.559 mV | 0.516 / 0.484 mV | 0.516 / 0.484 mV |
| Top's own standard-cell leakage, SS | >= 40% below r37's layout | 294.44 uW (measured on r38's rebuild) | 98.17 uW, 66.7% below | 126.75 uW, 57.0% below |
| Spares and decap | every cell within 40 um of a cluster, share reported | none | 32 clusters, 352 cells (2.25%), 38.2 um, decap in 98.8% of the free sites | as release 3.0 (38.2 um) |
| Power under the virus run, TT | own caps, run r39 + 0.1% | 132.7 mW | 132.77 mW in sign-off, 143.40 mW whole block | 132.81 mW in sign-off, 143.44 mW whole block |
| Die area | locked goal 92,942 um2 | 92,941.8 um2 | 92,941.8 um2, goal met in sign-off | as release 3.0, goal met in sign-off |
| Sign-off | `SIGNOFF PASS`, and `--release` | pass, 32 checks | pass, 32 checks, `--release` in run r40; the bist stage `SIGNOFF OPEN` in r45, 31 checks pass and setup is pending | pass, 32 checks; `--release` not run (not released) |
| `bist_en` in bist, from half the period at the pin | >= 0 | | release 3.0 -309.3 ps (flow's extraction); bist stage -32.8 ps in sign-off, -32.5 ps own timing, hold +56.2 ps (r45) | +1.6 ps in sign-off, +4.0 ps own timing, hold +49.4 ps (r45's stage: -32.8 ps) |
| Scan, memory BIST with dxb_lr's fault runs, lock and mute, final netlist | pass | pass | 20 chains, sign-off's gate-level bench passes all 12 runs | sign-off's gate-level bench passes |
| Hand-off views | SDC read alone, activity read back | none | `make handoff-lr` passes, SAIF within 0.2% of the dump | `make handoff-lr` stops at flat timing |

Timing on memory paths, IR and power rest on the typical-only memory views and the estimate of 6.7 mW per 2048 x 39 memory, so they are estimates.

Open items (runs r39, r40 and r46):

* Hold is +12.5 ps in sign-off (the composite registers' scan path in the strip, at FF) and +11.3 ps flat, within 3.5 ps of the bar.
* The composite clock-to-out spreads 51.1 ps at SS. Its output inverters and buffers stay at SLVT, which costs about 26 uW of the top's leakage at SS, and the hold buffers of the outputs' zero hold budget, one or two a bit, make most of the rest.
* The spares take 2.25% of the top's cells, not about 1%, since 40 um around four memory channels and the strip needs 32 clusters. Two clusters spread over about 30 um in rows crowded by the channels' buffers.
* The hand-off SAIF is held to the dump's power within 0.2%, since the gate-level virus run leaves 4,114 nets unknown (memory words read before written), which a dump and a SAIF give the timer differently.
* With the tree rule, memory 5's clock pin reads 67.9 ps on the clock stage's estimates, over the 60 ps limit, and 45.9 ps at SS when routed. The stage repairs on the estimates.
* The bist stage keeps +1.6 ps of setup on `bist_en` in sign-off and +2.8 ps flat (run r46), under the release margins of +20 and +15 ps, so `lr-targets`, `lr-own-checks` (flat timing in bist at SS) and `handoff-lr` fail on it as listed misses, and the stage is not released. The binding paths run from the south test pin at x = 144 um to slice 1's pin (+1.6 ps), whose chain is two buffers long, and to the composite output registers `tdata[39]` (+1.9 ps) and `tdata[47]` (+2.5 ps), whose clock leaves take no further buffer within the stage's port skew limit. The threshold steps alone left -140.4 ps, sizing with the changed nets routed again -32.8 ps, a new run of the whole flow -44.7 ps (all run r45). Release 3.0's layout needs a chip input delay of about 161 ps on `bist_en`.
* The bist stage's clock buffers take the composite registers 41.6 ps past the mean clock arrival (sign-off's limit 47.1 ps), and its hold buffers leave hold at +11.0 ps in sign-off and +9.9 ps flat, 0.9 ps over the bar. Its limits read the flow's timer, which put the latest register 5.7 and 6.7 ps further from the mean than sign-off on two trials (run r46). Its refusals (a path that keeps missing, no pin off the enable's paths for hold) have no bad input.
* `dxb_lr`'s clock, floorplan, scan stitch and placement stages are copies of the common scripts, which are inputs of released stages.
* The slices' clock arrival is fixed by release 1.5's views, and no rule balances the top's tree to them (skew 54.9 ps, and 72.7 ps on the bist stage, run r46).
* Sign-off's own sessions pick the port reference at the mean, so sign-off's top figures and the hand-off SDC's can differ.
* Each slice's BIST controller meets one fault kind in `dxb_lr`'s fault runs, and the slices' other memories keep their runs at `dxb`.
* The bad inputs of the scan check (the first chained scan enable, the first spare flop) and of the threshold stage (`rebuffer3329`) follow the layout.
* CI runs `dxb_lr`'s function checks and its early check on a netlist made with the release 1.0 slice's slow view. Its layout and equivalence run in `make signoff` alone.
* The locked top bench never lets a reset reach the composite output registers right after they took beat 7, so a lost reset of `m_axis_cmp_tlast` passed all its runs in two states. The reset bench (`tb/dxb_reset_tb.sv`; Top-level testbench, Reset bench) catches it: it is `dxb_lr`'s extra bench in sign-off, which counts it for coverage and mutants but not at a release, and `make lr-reset-bench` runs it in CI with its bad input (run r47). `dxb`, `dxb_g2` and `dxb_c` lay out the same output register under the same top bench: with the same reset removed from `dxb`'s RTL the top bench passed and the reset bench, built for `dxb` by hand, failed (run r47), but it is not yet their extra bench.

## DXB-C: dxb_slice_c and dxb_c

DXB-C is grade 1 for a cost-reduced board: release 1.5's RTL, bench, clock, modes and ports laid out afresh with the slice at 70% utilization and a 1.5:1 top 20.5% smaller than release 1.5's (Blenheim-DXB specification, Compact derivative DXB-C). Delay memories 0 and 1 stand west of the monitor, the slices flush on the north and south edges, and the bump columns are centred, as a floorplan trial and its IR analysis chose (run r42). Part 1 is closed: the first routed pass met every target below in sign-off and froze the outlines (run r43, working build of ec39207), and a clean checkout of f3a0f09 gave the same files and `SIGNOFF PASS` on all seven levels (run r44). Part 2 adds the release margins, threshold stages, caps and hand-off views.

<img src="runs/pictures/dxb_c.png" width="480" alt="Final layout of dxb_c: four slices flush on the north and south edges, delay memories 0 and 1 west of the monitor keep-out and six east of it">

| Target | Limit | dxb_slice_c | dxb_c |
|---|---|---|---|
| Outline | slice 2:1, top 1.5:1, channels <= 12 um | 110.70 x 55.35 um, 6,127.2 um2 | 257.04 x 171.45 um, 44,069.5 um2, channels 11.86 to 11.89 um |
| Utilization, layout check, final layout | slice 70% within one point | 70.4% | |
| Die area | <= 45,456 um2 (18% below 55,434.3) | | 44,069.5 um2, 20.5% below |
| Sign-off | `SIGNOFF PASS` | pass, 27 checks (28 in r44, the recorded figures compared) | pass, 31 checks (32 in r44) |
| Setup and hold, sign-off, every mode | >= 0 (part 2: +20 and +9 ps) | +34.3 and +7.2 ps (r45; hold +8.4 ps in r43, before bist mode timed `bist_en`) | +23.6 and +12.4 ps |
| `bist_en` in bist, from the budget at the pin (r45) | 600.0 ps at the slice, half the period at the top | +37.6 and +7.5 ps | +29.5 and +35.2 ps, the slices' pins reached 578.3 ps after the reference |
| Placed setup at SS, every mode | >= -47.1 ps | +8.2 ps | +45.4 ps |
| Flat setup and hold, whole block | >= 0 | +16.0 and +11.1 ps | |
| SLVT share | <= 20% at the freeze | 10.86% | 4.48% |
| Clock skew and transition | <= 100 and 60 ps | skew 41.9 ps SS, 23.9 ps FF, through the hierarchy | transition 52.1 ps at SS, inside the slices |
| Static IR, whole block, 1.25 times virus power | <= 3% per rail, 2% at clock cells | 1.136% VDD, 1.190% VSS, also at clock cells | top's clock cells 1.084% and 0.996% |
| Shares at virus power, own check | slice 0.6% and 0.4% at clock cells, top 1.8% and 1.2% | 0.134% and 0.156% at clock cells | 0.815% and 0.881% at its clock cells |
| Feed rule, clock stage and final | <= 1 mV, no clock cell beyond a feed | 0.558 and 0.546 mV | 0.601 and 0.585 mV |
| Spares and decap | slice 25 um, top 40 um | 11 clusters, 18.8 um, 84.0% decap | 13 clusters, 28.2 um, 97.7% decap |
| Power, virus at TT, against release 1.5 | reported | 18.25 mW (18.14) | 98.69 mW (97.87) |
| Scan, BIST, gate-level bench, equivalence, coverage, mutants | pass | pass | pass |

Memory timing, IR and power are estimates (typical-only memory views, estimated memory power).

Open items (runs r42 and r43):

* The floorplan trial leaves one track over on one gcell edge at global route, where the rule allows none, and `dxb_c`'s route stage one as well. Detailed routing of both levels has no violation.
* The slice's hold is +7.2 ps, on its path from `bist_en` at FF, which its flow never timed, and +8.4 ps elsewhere, under part 2's +9 ps (run r45). Its lane paths keep 25 to 34 ps in the flow's timer. The top's memory inputs keep 16.0 ps after routing (release 1.5: 95.8 ps), since memories 0 and 1's pin channel (x = 47.7 to 55.8 um) stands about 100 um west of the rounding registers' median (x = 152 um).
* The floorplan IR analysis maps release 1.5's powers by name: 4,746 matched instances are other cells in the trial, and the top's clock-tree power is spread over its units, so its drop at clock buffers may read low.
* CI runs the slice through placement with its layout check and both levels' early sign-off. The function checks are grade 1's, on the same RTL and bench.
