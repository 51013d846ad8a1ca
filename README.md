# Blenheim-DXB

Blenheim-DXB is the downlink distribution crossbar of a digital DAS head-end ASIC. It takes sixteen carriers on a 72-bit AXI4-Stream, builds a composite signal for each of sixteen remotes from 56 routes (each a carrier shifted by its own NCO, scaled by a complex gain and added at a fine delay), delays each remote by up to 255 samples and sends the composites on a second 72-bit stream. It runs at 1.0625 GHz in ASAP7 and is built as four hardened slices (`dxb_slice`) under a top (`dxb`), with 36 SRAM macros.

<img src="runs/pictures/dxb.png" width="480" alt="Routed top level: four slices, the band with the delay memories and the monitor keep-out">

Release 3.0 adds DXB-LR, a long-reach derivative with a top of its own, `dxb_lr`, which delays each remote by up to 1023 samples around four copies of release 1.5's slice: from a clean checkout of commit 1ba455c, `make signoff` gave `SIGNOFF PASS` on all five levels, every check of the project's own and every release bar of DXB-LR, and `signoff run --release` passed on `dxb_lr` (run r40, Release 3.0 below). The design is signed off in two speed grades. Release 2.0 adds grade 2, at 1.2 GHz, as levels `dxb_slice_g2` and `dxb_g2` of their own: from a clean checkout of commit fd3a503, `make signoff` gave `SIGNOFF PASS` on all four levels, every check of the project's own and every release bar of grade 2, and `signoff run --release` passed on both grade 2 levels (run r36, Release 2.0 below). Grade 1 is release 1.5 byte for byte. Release 1.5 adds second feeds to supply rails of the top that were fed from one end, as a change of VDD and VSS metal alone: no cell is added, removed, resized or moved, no signal wire changes and no function changes. Seventeen rail ends in the strip between delay memories 4 and 5 take a V2 to V4 stack that reaches a strap of their own net on M4, and the whole block's drop at delay memory 5's clock buffer, the worst figure of release 1.4, falls from 10.76 to 5.59 mV at 1.25 times the virus power. No IR figure rises, and every target of release 1.4 is still met. The slice's rail ends that would take a feed all face a memory, so the slice is release 1.4's byte for byte. From a clean checkout of commit 2ca2e49, `make signoff` gave `SIGNOFF PASS` from the `signoff` command on both levels, the frozen and equivalence checks included, and passed every check of the project's own; `make handoff` passed, and `signoff run --release` passed on both levels, with nothing in `signoff/pending` (run r31, Release 1.5 below). Release 1.5 is commit 2ca2e49, signed off in run r31. The commits after it record that run, let the rail survey print its trace of the memory 5 buffer's rail, and let the feed pictures, the two GDS comparisons, the LEF readers and the survey's reading of sign-off's pin voltages share code with the project's existing scripts in place of copies. After those, the working build gave the same feed DEF, survey tables, GDS reports and pictures as run r31, and the touched checks and their bad inputs passed. Release 1.4 is commit 913e8e0, signed off in run r29, release 1.3 is commit 590eb1a, signed off in run r27, release 1.2 is commit 1da3a68, signed off in run r23, release 1.1 is commit ec551ac, signed off in run r20, and release 1.0 is commit a3ed9ee, signed off in run r12.

The RTL was frozen at commit e9bd79f (Blenheim-DXB specification, RTL freeze), with outlines of 126.36 x 63.18 um for the slice and 288.36 x 192.24 um for the top. Release 1.1 changed the top's RTL as an ECO (commit 724bc71) and kept both outlines, release 1.2 changed no RTL, release 1.3 changed the top's decoder (commit 500e1a8), and releases 1.4 and 1.5 changed no RTL.

## Targets and results, grade 1

Figures come from run r31 in `runs/`, the release run of release 1.5 from a clean checkout, whose report excerpts are in `runs/reports/`. Its working run, r30, gave the same layouts and hand-off views byte for byte and the same figures. Release 1.4's figures, where a row gives them, come from run r29. Memory timing and power rest on typical-only views and the power estimate, so IR and power figures are estimates.

| Target | Limit | dxb_slice | dxb |
|---|---|---|---|
| Setup slack, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, every mode | >= 0; release 1.4 >= +20 ps | +29.8 ps | +42.0 ps |
| Hold slack, SS and FF, 10 ps uncertainty, every mode | >= 0; release 1.4 >= +9 ps | +9.6 ps | +11.1 ps (removal of `rst_n`; 11.3 ps in release 1.4), +14.2 ps (hold) |
| Flat setup and hold across the hierarchy, SS and FF, every mode | >= 0; release 1.4 >= +15 ps and +9 ps | +25.0 ps setup, +11.3 ps hold, whole block | |
| Standard-cell leakage at SS 0.63 V 100 C, whole block | release 1.4: 40% below release 1.3's; release 1.5 unchanged | 879.9 uW against 1,682.5 uW, 47.7% less (slice 208.3 uW, 46.9% less) | 46.6 uW, 58.3% less |
| Clock skew through the hierarchy, register and memory clock pins | <= 100 ps | 57.6 ps at SS, 33.2 ps at FF, over 18,260 clock pins, whole block | |
| Clock transition at every clock-network pin, SS, TT and FF, every mode | <= 60 ps | 51.6 ps at SS | 47.8 ps at SS at the top's own cells, 51.6 ps inside the slices |
| Port budgets, uncertainty, derates, driver and load | as specified | sign-off `sdc` passes | sign-off `sdc` passes |
| SLVT share of cells | <= 28% | 4.3% (11.8% in release 1.3) | 0.45% (5.4% in release 1.3) |
| Die area | <= 7,984 and 55,435 um2 | 7,983.4 um2 (126.36 x 63.18 um), 53.99% utilization | 55,434.3 um2 (288.36 x 192.24 um), 72.5% utilization, channels 11.86 to 11.93 um |
| Keep-out, pin edges, macro order and orientation, layers | as specified | layout check passes | layout check passes |
| Routing | slice M1-M6, top M1-M7, M8-M9 power | 0 router and 0 DRC violations, LVS passes | 0 router and 0 DRC violations, LVS passes |
| Every released cell in place (release 1.2) | frozen placement, pins, pin order, outline | 187 cells added, 0 removed, 0 resized, 0 moved, 52 nets routed again (r23) | 143 cells added, 0 removed, 0 resized, 0 moved, 38 nets routed again (r23) |
| Metal and vias alone (release 1.3) | frozen base layers, pins, pin order, outline | unchanged, release 1.2's views byte for byte | 0 cells added, removed, resized or moved, 55 nets routed again; GDS differs on M2 to M7 and V1 to V6 alone (r27) |
| Supply metal alone (release 1.5) | frozen logic, base layers, placement, pins, pin order, outline, every routing and via layer, VDD and VSS excepted | release 1.4's layout and views byte for byte | 0 cells added, removed, resized or moved, 2 nets routed again (VDD, VSS); GDS differs on V2, M3, V3, M4 and V4 inside the 17 feed boxes alone |
| Rail pieces with a clock cell fed from both ends, no piece over 1 mV along it at 1.25 times virus power (release 1.5) | every free end that can take a feed without moving a wire or cell | 2 ends selected, both facing a memory, none fed | 71 ends selected, 17 fed, 54 left with their reason (53 face a memory, 1 has no legal place); 13 pieces over 1 mV between two feeds (up to 1.20 mV) |
| Threshold swaps alone (release 1.4) | frozen logic, placement, pins, pin order, outline, every routing and via layer | 4,214 cells resized, 0 added, removed or moved, 0 nets routed again; GDS differs on the SLVT and LVT implants alone | 1,128 cells resized, 0 added, removed or moved, 0 nets routed again; GDS differs on the SLVT and LVT implants alone |
| Spare clusters, each placed cell within reach | slice 25 um, top 40 um, top about 1% | 17 clusters, 187 cells, 21.3 um2, 15.9 um | 13 clusters, 143 cells (1.17%), 16.3 um2, 32.5 um; 24 used by the lock, 119 left |
| Decap in the free sites | largest first, none in the keep-out | 15,678 cells, 3,131.9 um2, 92.5% of the free area | 42,640 cells, 12,175.9 um2, 98.7% of the free area, none in the keep-out |
| Static IR drop per rail, whole block, 1.25 times virus power | <= 3%; release 1.5: none above release 1.4's by 0.005% | 1.192% VDD (1.537% in release 1.4), 1.160% VSS, flat analysis | |
| Static IR drop at clock buffers, gates and the mux, whole block, 1.25 times virus power | <= 2% | 1.192% VDD, 1.160% VSS (the slices' bank 2 buffers); the top's own 1.021% and 0.925% (1.537% and 1.130% in release 1.4); 0.901% and 0.872% by the missing bumps | |
| Drop at delay memory 5's clock buffer, whole block, 1.25 times virus power | release 1.5: at least 3 mV below release 1.4's 10.76 mV | 5.59 mV VDD, 2.36 mV VSS (7.91 mV in release 1.4) | |
| Static IR drop per rail, each level at virus power (shares of 2.4%) | slice 0.6%, top 1.8% | 0.176% VDD, 0.219% VSS | 1.066% VDD (1.094% in release 1.4), 1.194% VSS |
| IR drop at clock cells, each level at virus power (shares of 1.6%) | slice 0.4%, top 1.2% | 0.219% | 0.664% at its own cells (VSS; 1.094% on VDD in release 1.4), 0.779% over the slices' |
| Power under the virus run, TT | release 1.5: not above release 1.4's 18.138, 97.867 and 108.12 mW by 0.1% | 18.138 mW | 97.867 mW, slices included; 108.12 mW in the flat analysis |
| Throughput | >= 28 route-samples per composite sample | 56 | |
| Carrier in to composite out at zero delay | <= 64 cycles | L + 14 = 54, asserted on every output frame | |
| Scan shift through every chain, final netlists | pass | 4 chains pass, 17 spare flops off them | 20 chains pass, the lock register on chain 17, 12 unused spare flops off them |
| Memory BIST on the final netlists | pass | gate-level bench passes, a fault planted in each of the 36 memories, one memory test at a time, raises `bist_fail` | gate-level bench passes |
| Configuration lock on the final netlist | pass | | gate-level bench passes: reason 6, mute while locked, and the lock cleared by the reset after reset, scan shift and memory BIST |
| Whole block as placed | about 118,000 cells and 36 SRAM macros | 105,106 standard cells (4 x 23,194 + 12,330, without fill, decap and tap cells) and 36 macros | |
| Cells | locked ceilings 52,000 and 28,000 | 23,194 placed | 12,330 placed, the 24 used spares among them |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95% | 96.7%, 95% |

The kit gives decap no Liberty view, so no capacitance is claimed for it, and the IR figures do not count it. The whole block holds 12% fewer cells than the estimate. The top's datapath is narrow and most of its storage is in the eight delay memories, so its first synthesis gave 6,560 cells of its own against the estimate of 14,000 (r01), and the slice came to 23,007 against 26,000.

## Release 3.0: DXB-LR, the long-reach derivative

DXB-LR is a derivative of grade 1 for remotes up to about 1.5 km of fibre away: the same block at 1.0625 GHz with a per-remote delay of 0 to 1023 samples (7.70 us) in eight 2048 x 39 memories, around four copies of release 1.5's slice, which is not laid out again. Its top, `dxb_lr`, has its own RTL for the units that change (`rtl/lr/`, `rtl/dxb_lr.f`), constraints (`constraints/dxb_lr/`), settings (`flow/dxb_lr/`, `mk/dxb_lr*.mk`) and sign-off configuration, and its own outline of 502.524 x 184.950 um (2.72:1), which the specification states with its reason (Blenheim-DXB specification, Long-reach derivative DXB-LR). At the ports it differs from release 1.5 in the delay field, packet bits `[21:12]`, and in the memory test, whose `bist_done` rises at edge `b + 20483` (Blenheim-DXB interface, Differences of dxb_lr). The testbench and model serve it through the define `DXB_LR`. Its first routed pass, run r37 on commit 003de17, froze its RTL and outline; run r38 rebuilt it from a clean checkout of 8a69d08 byte for byte.

<img src="runs/pictures/dxb_lr.png" width="720" alt="Final layout of dxb_lr: four slices in the west, the band with the top's cells and the monitor keep-out, the eight delay memories in one row, and the composite output registers in the egress strip at the east edge">

`runs/pictures/dxb_lr_thresholds.png` shows the cells by threshold and `runs/pictures/dxb_lr_spares.png` the spare clusters.

Release 3.0 takes it to the margins of the released levels with the production stages that they have (Blenheim-DXB specification, DXB-LR closure stages): the 74 composite output registers placed by script beside their pins and fixed before the tree, with no placement region; a tree rule for delay memories 4 and 5, which stand east of every register leaf; spares and decap after `final`; release 1.4's threshold stages with the memory margin on all eight 2048 x 39 memories and the port budgets counted from a named reference register; and its hand-off views (`make handoff-lr`). The RTL and outline did not change. The closure's working build is run r39 on commit 1ba455c, and its release run r40 built the same commit from a clean checkout (`runs/r39-dxb-lr-release-3.0-working.rst`, `runs/r40-release-3.0.rst`). `release/3.0/SHA256SUMS` holds r40's `dxb_lr` layout, netlist, parasitics, GDS and views, which `make release-check` checks after release 2.0; run r41 built commit 0d435b4, which records the release, from a clean checkout with the same result and equal files (`runs/r41-release-3.0-check.rst`). Grades 1 and 2 stay as released: `make release-check` found releases 1.0 to 2.0 equal to their hashes after the shared threshold and leakage scripts changed (design review row 11.1).

| Target | Bar for release 3.0 | First pass, run r37 | Release 3.0, run r39 |
|---|---|---|---|
| Sign-off setup, SS, every mode | >= +20 ps | +72.3 ps | +39.0 ps (delay memory addressing) |
| Sign-off hold, SS, TT and FF, every mode | >= +9 ps | +11.9 ps | +12.5 ps (composite register scan input, FF) |
| Flat setup and hold, whole block, SS and FF, every mode | >= +15 and +9 ps against the named reference | +25.0 and +11.3 ps against the mean pick | +25.0 and +11.3 ps against `u_rounding.g_pair[6].pair[50]` |
| Clock transition, every clock-network pin, SS, TT and FF | <= 55 ps (constraints 60 ps) | 51.6 ps | 51.6 ps inside the slices, 48.7 ps at the top's own cells; no ECO step-up |
| Clock skew through the hierarchy | <= 100 ps | 47.3 ps SS, 32.5 ps FF | 54.9 ps SS, 42.5 ps FF |
| Port registers from the mean arrival, func, SS | <= 47.1 ps | 20.0 ps | 21.9 ps |
| Composite output registers to their pins | within 30 um; spread reported | 89.7 to 255.9 um; spread 161.6 ps SS, 73.3 ps FF | 4.1 to 6.1 um; spread 51.1 ps SS, 20.7 ps FF |
| SLVT share | <= 20% | 11.79% | 2.43% |
| Static IR, whole block, 1.25 times virus power | <= 3% per rail, <= 2% at clock cells | 1.005% VDD, 1.041% VSS | 1.006% VDD, 1.042% VSS; clock cells 1.006% (slice's), 0.785% (top's) |
| Static IR, top's share at virus power (sign-off) | <= 1.8% | 0.893% VDD, 0.997% VSS | 0.893% VDD, 0.998% VSS |
| IR at clock cells, virus power | top 1.2%, both levels 1.6% | 0.559%, 0.833% | 0.619%, 0.834% |
| Feed rule, clock stage and final | <= 1 mV along, no clock cell beyond a feed | 0.567 / 0.559 mV | 0.516 / 0.484 mV |
| Top's own standard-cell leakage, SS | >= 40% below r37's layout | 294.44 uW (measured in run r39 on r38's rebuild) | 98.17 uW, 66.7% below; 61.3% below the same build's `spare_final` |
| Spares and decap | every cell within 40 um of a cluster; share reported | none | 32 clusters, 352 cells (2.25%), 38.2 um; 75,403 decap cells, 98.8% of the free sites |
| Power under the virus run, TT | own caps: run r39 + 0.1% | 132.7 mW | 132.77 mW in sign-off, 143.40 mW whole block (35.7% and 32.6% over release 1.5's top) |
| Die area | locked goal 92,942 um2 | 92,941.8 um2 | 92,941.8 um2, goal met in sign-off |
| Sign-off | `SIGNOFF PASS`, and `--release` | pass, 32 checks | pass, 32 checks; `--release` in run r40 |
| Scan shift, memory BIST with dxb_lr's fault runs, lock and mute on the final netlist | pass | pass | 20 chains, 32 spare flops off them; sign-off's gate-level bench passes all 12 runs on the final netlist |
| Hand-off views | SDC read alone, activity read back | none | `make handoff-lr` passes; SAIF within 0.2% of the dump (143.18 against 143.40 mW) |

Memory timing and power rest on the typical-only memory views and the power estimate of 6.7 mW per 2048 x 39, so timing on memory paths, IR and power figures are estimates. `make signoff` adds the release 3.0 steps of `dxb_lr` after both grades: sign-off, the project's own checks, the layout check, the SLVT share, the release targets, the 55 ps clock transition bar, the leakage target, the composite register report, the memory count of the threshold stages, the hand-off and every bad input of these checks (`mk/dxb_lr_checks.mk`, `mk/dxb_lr_release.mk`, `mk/dxb_lr_handoff.mk`).

## Release 2.0: speed grade 2

Release 2.0 adds a second speed grade. Grade 2 runs `clk_core` at 1.2 GHz (833.333 ps) with release 1.5's function cycle for cycle at every port, for head-ends with faster carriers: up to 149.985 MS/s, where a 150.000 MS/s source must be locked to `clk_core`'s reference (Blenheim-DXB specification, Speed grade 2). Its levels `dxb_slice_g2` and `dxb_g2` lay out the modules `dxb_slice` and `dxb` from synthesis on, with their own constraints (`constraints/<level>_g2/`), settings (`flow/<level>_g2/`, `mk/grade2.mk`), sign-off configurations and limits. Grade 1 stays release 1.5 byte for byte. Which grade to take, and grade 2's budgets, views and figures, are in the integration notes (Release 2.0).

Grade 2's RTL and outlines were frozen at its first routed pass (runs r32 and r33). Release 2.0 then took it to the release margins: release 1.4's threshold stages after `spare_final` on both levels, two fixes that take a lower threshold before the swaps, one named register for the top's port budgets in flat timing and the hand-off, and the grade's hand-off views (Blenheim-DXB specification, Threshold stages and release margins, Port reference). Figures come from run r36, the release run from a clean checkout of commit fd3a503, whose grade 2 layouts equal those of the working run r35 byte for byte; the "r33" column is the grade at its freeze.

| Target | Release bar | dxb_slice_g2, r33 | dxb_slice_g2, r36 | dxb_g2, r33 | dxb_g2, r36 |
|---|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS`, and `--release` | pass | pass, 29 checks; `--release` passes | pass | pass, 32 checks; `--release` passes |
| Setup slack, SS, every mode | >= +20 ps | +31.9 ps | +28.5 ps | +35.1 ps | +30.3 ps |
| Hold slack, SS, TT and FF, every mode | >= +9 ps | +10.5 ps | +10.8 ps | +10.8 ps | +10.8 ps |
| Flat setup and hold, whole block, SS and FF, every mode | >= +15 and +9 ps | +9.9 and +10.7 ps (the flat pick's reference) | +25.0 and +10.7 ps against `u_delay.wave[15]` | | |
| Clock transition, every clock-network pin, SS, TT and FF | <= 55 ps (limit 60 ps) | 52.0 ps | 52.0 ps | 58.5 ps | 49.6 ps at the top's own pins |
| Clock skew through the hierarchy | <= 100 ps | 73.0 ps SS, 32.1 ps FF | 63.8 ps SS, 32.1 ps FF | | |
| Port registers around the mean clock arrival, func, SS | <= 41.7 ps | 17.2 ps | 17.1 ps | 21.3 ps | 21.7 ps |
| SLVT share | <= 20% | 10.55% | 4.40% | 9.49% | 1.30% |
| Static IR drop, sign-off, virus at 1.2 GHz | <= 0.6% and 1.8% | 0.171% | 0.171% | 1.264% | 1.255% |
| Whole block at 1.25 times the virus power | <= 3% per rail, 2% at clock cells | 1.106% VDD, 1.072% VSS | 1.102% VDD, 1.069% VSS | | |
| Feed rule, clock stage and final | no clock cell beyond the outermost feed, <= 1 mV along | 0.583 mV | 0.600 and 0.583 mV | 0.646 mV | 0.653 and 0.648 mV |
| Standard-cell leakage, SS | whole block >= 30% below r33's 1,804.4 uW | 408.5 uW | 237.0 uW | 170.3 uW | 69.1 uW; whole block 1,017.0 uW, 43.6% less |
| Power, virus at TT | the release run's plus 0.1% | 20.84 mW | 20.70 mW | 112.24 mW | 111.60 mW; whole block 123.60 mW |
| Die area and utilization | goals 8,329 and 57,504 um2 | 8,328.2 um2, 54.0% | unchanged | 57,503.5 um2, 73.0% | unchanged |
| Scan shift, spares, layout targets, BIST and gate-level runs, hand-off SDC and activity checks | pass | pass | pass | pass | pass |

- The threshold stages swapped 4,375 cells of the slice (42.0% less leakage) and 1,710 of the top (59.4% less). Against release 1.5, grade 2's standard cells leak 15.6% more (1,017.0 against 879.9 uW) and the whole block draws 14.3% more power (123.60 against 108.12 mW), the grade's cost (`make g2-leakage`, `runs/reports/g2_leakage.txt`).
- Flat setup was +9.9 ps at `scan_out[6]`, launched from the last flop of slice 1's chain 2 and counted from a register of slice 1 that the flat pick took at the mean of the whole block. Against the top's named register it was +6.2 ps, and the scan-out buffers at SLVT took the worst scan output to +26.1 ps. The flat figure is now +25.0 ps, on the lane paths inside the slices.
- The top's clock transition of 58.5 ps came from one leaf net of 61 um with ten loads, whose driver now is LVT: 49.6 ps, with the subtree 14 ps earlier and the skew, sign-off and flat timing judged again.
- With the swaps in, the grade 2 top's synthesis and its stages through `spare_final` equal run r33's byte for byte (60 SHA-256 sums, run r36), since they read the slice's views before its swaps (`build/dxb_slice_g2/preswap`).
- Release 2.0 is commit fd3a503, signed off in the release run r36 (`runs/r36-release-2.0.rst`, with the working run in `runs/r35-release-2.0-working.rst`). The commits after it change no layout, netlist or view: a bad input of grade 1's threshold stage that lacked the slice's list of port cells, which r36's first test run found (1c244cf), a third and a fourth bad input of the port guards (d3f92ff, and ea6233a, which ran on r35's build), the path-family report's timing of `vt_final` on its extraction (f30daf5), release 2.0's hashes (132e1d3), the sign-off record (69ab1c4) and the documents. r36's second test run, with these, failed every check on its bad input (115 failure lines).
- `make handoff-g2` writes grade 2's views to `build/handoff_g2/`. Grade 2 is a new implementation, so it has no mask list against grade 1. `release/2.0/SHA256SUMS` holds both levels' final layout, netlist, parasitics, GDS and views from run r36, and `make release-check` checks it after release 1.5.

## Release 1.5

Release 1.5 adds second feeds to the top's M1 and M2 rail pieces that were fed from one end (Blenheim-DXB specification, Release 1.5 supply feeds). In release 1.4 the whole block's worst IR figure, 1.537% of VDD at 1.25 times the virus power, stood at the clock buffer of delay memory 5, whose rail in the 6 um strip between delay memories 4 and 5 runs from 168.75 to 174.744 um and is fed by the M5 strap at 169.672 um alone. Nothing that the Blenheim-DXB interface describes changed (revision 1.5), and the feeds are VDD and VSS metal only.

- `make rail-survey` lists every rail piece of a level's routed DEF with its feeds, its free ends beyond the outermost feeds, the clock cells there and the drop along it, solved at 1.25 times the virus power from the instance powers and layer resistances of sign-off's IR analysis, with M1 and M2 in parallel (27.91 ohm per um) and each feed's stack in series (20.2 ohm for the grid's stack). For the rail of delay memory 5's buffer it gives 3.938 mV from the feed to the buffer at the power of sign-off, against 3.94 mV worked by hand in run r25. On release 1.4's layouts with the IR analysis of run r29, the top has 2,635 pieces and 9,985 feeds, and 71 free ends take a feed (a clock cell wholly beyond the outermost feed, or more than 1 mV along the rail beyond it, where the 6 ends within 0.3 mV under the bar stayed under it by sign-off's pin voltages as well). The slice has 411 pieces, and its 2 selected ends face memories.
- The `feed` stage follows the top's `vt_final`. It places on each selected end the first stack from the end inward that breaks no rule: V2 and V3 on the rail with the grid's M3 pad, an M4 piece up to two M4 pitches above or below the rail to the nearest strap of the rail's own net beyond the end, and a V4 under that strap only, passing under the other net's strap. Each shape is checked against both nets' shapes first, then every signal wire, pin, obstruction and blockage, and against cells that have M2 shapes of their own, which the placement check counts as blocked. 17 ends took a feed, all in the strip between delay memories 4 and 5, with the buffer's VDD and VSS rails among them. 53 ends face a memory whose M1 to M4 obstruction covers every strap of their net within reach, and one (VSS at y = 77.76 um) has no legal place (`runs/reports/feeds.txt`). The stage times every mode at SS, TT and FF again on its own extraction, and no scene moved.
- The slice's ends all face memories, so the slice's layout, netlist, parasitics and views are release 1.4's byte for byte, and only the top changed. `make release-check` checks release 1.4's layouts of both levels and the slice's views against `release/1.4/SHA256SUMS` after releases 1.0 to 1.3. Sign-off's `[frozen]` table on the top keeps the logic, base layers, placement, pins, pin order, outline and every routing and via layer against release 1.4, with VDD and VSS excepted by name: 0 cells changed and 2 nets routed again. Sign-off refuses a frozen start that equals the final layout, so the slice's table stays against release 1.3, and the hash check proves its layout.
- `make gds-feeds` compares each level's GDS with release 1.4's cell by cell. In the top cell only V2, M3, V3, M4 and V4 changed, all inside the 17 feed boxes, with 17 new instances of each of the grid's three via cells, and every other cell, the slice cell included, is unchanged. That list is the hand-off's mask list.
- IR before and after, at 1.25 times the virus power in the whole-block analysis and at the virus power in sign-off (runs r29 and r31, `runs/reports/ir_release.txt`). `make own-ir-release` fails if any of the 20 figures rises by more than 0.005% of the supply, and none rose.

| Figure | Release 1.4 | Release 1.5 |
|---|---|---|
| Whole block, VDD, every cell | 1.537% at delay memory 5's clock buffer | 1.192% at slice 0's bank 2 clock buffer |
| Whole block, delay memory 5's clock buffer, VDD and VSS | 10.76 and 7.91 mV | 5.59 and 2.36 mV |
| Whole block, the top's clock cells, VDD and VSS | 1.537% and 1.130% | 1.021% and 0.925% |
| Sign-off, top, VDD | 1.094% at delay memory 5's clock buffer | 1.066% at slice 2's pins |
| Sign-off, top, delay memory 5's clock buffer, VDD and VSS | 7.66 and 5.18 mV | 3.82 and 1.88 mV |
| Clock-cell check, the top's own cells, VDD and VSS | 1.094% and 0.740% | 0.635% and 0.664% |
| Every other figure (slice, slice clock cells, missing bumps, VSS per rail) | | unchanged |

- The new shapes couple to the wires near them, so both levels were extracted and timed again. No clock pin of the flat design moved by more than 0.04 ps at SS or 0.02 ps at FF against release 1.4 (`make clock-moves`), and skew, clock transition and the flat timing's figures are release 1.4's. The hand-off SDCs are release 1.4's byte for byte. Sign-off's own choice of the register nearest the mean clock arrival, from which it counts the top's port budgets in shift, moved from `u_egress.m_axis_cmp_tdata[33]` to `u_rounding.g_pair[5].pair[62]`, 0.3 ps earlier, so the removal of `rst_n` at the reset synchronizer fell from 11.31 to 11.06 ps.
- The survey of the final layouts (`make own-rails`) finds every end that still takes a feed among those that the stage listed as impossible. `runs/pictures/dxb_feeds.png` marks the feeds (filled) and the ends left (outlined), and `runs/pictures/dxb_strip_1.4.png` and `dxb_strip_1.5.png` show the top of the strip between delay memories 4 and 5 before and after, with VDD rails red, VSS rails blue, the strap pairs outlined and the feeds green.
- The release run, r31, took `make signoff`, `make handoff`, every own check's bad input and `signoff run signoff/<level>.toml --release` on both levels from a clean checkout of commit 2ca2e49, with `SIGNOFF PASS` on both levels (`runs/r31-release-1.5.rst`). The working run r30 has its own record.
- `vt_final`'s own checks now have bad inputs: a swap under the setup margin, a NAND2x1 turned into a NOR2x1, and a cell moved by one site (`make own-test-vt-final`), and release 1.4's layouts stay byte for byte as released.

## Release 1.4

Release 1.4 recovers leakage on the routed layouts of both levels of release 1.3 by swapping standard cells to higher thresholds (Blenheim-DXB specification, Release 1.4 threshold swaps). The kit's three flavours of a cell share its outline, pins and metal, so no cell moved and no wire or via changed, and nothing that the Blenheim-DXB interface describes changed (revision 1.4). The slice's SLVT share fell from 11.8% to 4.3% and the top's from 5.4% to 0.45%.

Leakage of the standard cells, from `make leakage` against release 1.3's netlists rebuilt in the same build (run r29). The kit's memory views give only a placeholder leakage, so the memories are left out.

| Standard cells | SS, release 1.3 | SS, release 1.4 | Saved | TT, release 1.3 | TT, release 1.4 |
|---|---|---|---|---|---|
| dxb_slice, one copy | 392.65 uW | 208.33 uW | 46.9% | 56.53 uW | 26.27 uW |
| dxb, its own cells | 111.87 uW | 46.61 uW | 58.3% | 15.26 uW | 4.68 uW |
| Whole block | 1,682.47 uW | 879.92 uW | 47.7% | 241.37 uW | 109.76 uW |

Power under the virus run at TT, from sign-off's power check (run r29). The release 1.3 figures come from that check on the rebuilt release 1.3 layouts, each in a folder of its own (run r28, whose release 1.3 layouts equal run r27's by their hashes, `runs/reports/power_release_1.3.txt`). The top counts each slice as macro power, and the whole block's figure is the flat analysis of `make own-ir-block`.

| mW | dxb_slice, 1.3 | dxb_slice, 1.4 | dxb, 1.3 | dxb, 1.4 |
|---|---|---|---|---|
| Total | 18.295 | 18.138 | 98.530 | 97.867 |
| Internal | 6.238 | 6.121 | 3.268 | 3.242 |
| Switching | 3.614 | 3.599 | 2.071 | 2.068 |
| Leakage | 0.043 | 0.019 | 0.012 | 0.004 |
| Clock | 1.916 | 1.913 | 1.217 | 1.217 |
| Sequential | 4.633 | 4.560 | 2.253 | 2.243 |
| Combinational | 3.314 | 3.234 | 1.793 | 1.768 |
| Macro | 8.432 | 8.432 | 93.265 | 92.639 |
| Whole block, flat | | | 108.97 | 108.12 |

- `make release-check` now also checks release 1.3's routed top, with the slice views that it read, against `release/1.3/SHA256SUMS`, whose hashes equal run r27's build. Release 1.2's slice views stand in `build/dxb_slice/release_1.2`, which the rebuilt release 1.2 and 1.3 tops, their GDS and the hash checks read. Only the top's release 1.4 stages read the slice's new views.
- Two stages follow each level's release 1.3 layout. `vt_swap` swaps in batches of 100, timed in every mode at SS, TT and FF in one session, and keeps a swap only where the worst path through the cell holds +25 ps of setup at SS (+50 ps on a path from or to a memory pin, and at the top between a port and its first register or slice pin), hold and removal hold +9 ps, the nets that it drives stay within 90% of their transition limit, and no limit is broken anywhere. `vt_final` writes the layout after the flat judgment below and times every swap once more. Both stages gave the same layouts, byte for byte, when run again.
- The slice took 4,214 swaps (486 SLVT to RVT, 1,263 SLVT to LVT, 2,465 LVT to RVT) and the top 1,128 (472, 140 and 516). Swaps that were undone: in the slice 4,916 for setup and 306 for the memory margin, in the top 78 for setup, 77 for the port margin and 38 for the memory margin. None was undone for hold, transition, capacitance or fanout.
- The slice's 638 swapped cells next to its ports were judged in the flat design under release 1.3's top at SS in every mode. Three, the chain end `g_lane[0].u_lane.carrier_q[7]` and two buffers on slice 1's `scan_out[2]` path, read -20.5 ps there and got their masters back.
- Sign-off's `[frozen]` tables keep the logic, the placement, the pins, their order, the outline and every routing and via layer against release 1.3: 4,214 and 1,128 cells resized, none added, removed or moved, no net routed again. `make gds-masks` finds only the SLVT (97/0) and LVT (98/0) implant layers changed on both levels, every placed cell in its place with the same function, and the same swap counts. The SPEF holds release 1.3's extraction with the new masters in its cell annotations. At the top nothing else differs, and in the slice 69 lines differ in the sixth digit of a value.
- Flops were swapped too, which lowers their clock pin load. No clock pin of the flat design moved by more than 0.18 ps at SS and 0.15 ps at FF (`make clock-moves` against release 1.3), the skew is 57.6 and 33.2 ps and the clock transition 51.6 ps, as in release 1.3. The hand-off SDCs equal release 1.3's byte for byte, so their reference pins stay. The flat timing's reference register moved from slice 3's `u_mixer.qq_high[5]` to slice 1's `u_mixer.out_q[6]`, which shares the clock root of slice 1's `scan_out[2]`, so the flat slack at `scan_out[6]` rose from 21.0 to 28.7 ps, and the worst flat path is now inside slice 1's gain stage at +25.0 ps.
- Sign-off's setup slack fell from 40.3 to 29.8 ps in the slice, where the swaps used the slack of the gain and mixer paths down to the margin, and from 42.7 to 42.0 ps at the top. Sign-off's equivalence of each final netlist with the same synthesis and its check against the RTL passed, as did the gate-level runs of the bench on the final netlists.
- The release run, r29, took `make signoff`, `make handoff`, every own check's bad input and `signoff run signoff/<level>.toml --release` on both levels from a clean checkout of commit 913e8e0, with `SIGNOFF PASS` on both levels (`runs/r29-release-1.4.rst`). `runs/pictures/dxb_slice_thresholds.png` and `runs/pictures/dxb_thresholds.png` show the cells by threshold.
- Most of the SLVT cells left sit on the slice's lanes, 778 of its 995 in the mixers and gain stages, on paths that would drop below the margin. The clock network keeps 27 SLVT cells in each slice and 36 in the top by rule, and they leak 13.4 and 11.3 uW at SS.

## Release 1.3

Release 1.3 adds a configuration lock (Blenheim-DXB interface, revision 1.3). The packet check is a 6-bit exclusive OR, so about one corrupted packet in 64 passes it and can rewrite a live route, delay or page. Opcode 5 now locks or unlocks the configuration from `P[12]`, from the next frame on, and while it is locked route-table writes, delay writes and swaps are rejected with reason 6. Mute writes pass, reset unlocks, and the reserved opcodes are 6 to 15, so a head-end that probed the reject path with opcode 5 must use 6 to 15 (integration notes, Release 1.3).

Only the top's decoder changed, and the change was made as a metal-only revision of release 1.2's routed top (Blenheim-DXB specification, Release 1.3 metal patch). The patch is written by hand in `flow/dxb/lock_patch.txt`: 85 pin moves that put 16 gates, five wire drivers, the lock register, its clock gate and its clock buffer on 24 spare cells of clusters 00, 05, 07 and 11, move eight released pins to other nets, one of them to join the lock register to chain 17. The `lock` stage moves the pins, checks each one's released net and that no cell was added, moved, turned or resized, and routes the touched nets globally, where the patch was first judged. `lock_final` routes them in detail, with no antenna repair, since a diode would change the base layers. `runs/pictures/dxb_lock.png` shows the used spares and the patched nets.

- `make release-check` now checks release 1.2's routed top and slice views, against `release/1.2/SHA256SUMS` from run r23, after the starts of releases 1.0 and 1.1. Release 1.1's decoder and file list stand in `release/1.1/`, and release 1.1's patch is made from their synthesis, which equals release 1.1's netlist byte for byte.
- Sign-off's `[frozen]` table keeps the base layers, pins, pin order and outline against release 1.2's routed top: 0 cells added, removed, resized or moved, 55 nets routed again (run r27). `make gds-layers` finds M2 to M7 and V1 to V6 changed and every placed cell the same.
- Sign-off's equivalence of the final netlist with the new RTL's synthesis, and its check against the RTL, both passed. The gate-level runs of the bench, which take the lock through reset, scan shift and memory BIST, passed on the final netlist.
- The lock register is clocked through its cluster's clock gate and buffer from the parent net of the decoder's leaves, at 455.8 ps at SS, within the decoder's 430.6 to 476.1 ps. The skew is 57.6 ps at SS and 33.2 ps at FF, as in release 1.2. The rerouted clock net moved 101 released clock pins by 1 to 8.2 ps at SS (`make clock-moves`). Sign-off's setup slack fell from 43.4 to 42.7 ps and its worst hold, the removal of `rst_n` at the reset synchronizer in shift at FF, from 13.9 to 11.5 ps, since that synchronizer's clock moved 2.4 ps later.
- The own checks read the patch list: a used spare is a design cell (chained, clocked, in skew and latency) and every other spare keeps the spare rules. The spare report gives used and left per cluster.
- The bench covers the lock in its 12 runs, with 100% of lines and branches. Sign-off's mutant draws 1 to 4 at the top met both rates (test plan, Mutants that survive).
- A first clean release run, r26, failed at the top, since no stage built the new RTL's synthesis that sign-off's equivalence and gate-level checks read once release 1.1's patch took its own sources. `make signoff` now builds it, and run r27 passed on the fixed commit (`runs/r27-release-1.3.rst`).

Release 1.3 also traces the rise of sign-off's top IR figure at the clock buffer of delay memory 5 from 0.938% (release 1.1) to 1.095% (release 1.2), by experiment with sign-off's IR check alone on edited copies of release 1.2's top (run r25). The buffer's VDD rail in the 6 um strip between delay memories 4 and 5 is fed from one end only, and the analysis merges every cell's supply pin into its nodes. Release 1.1's fillers, with a supply pin every 0.108 um, pulled the M1 nodes off the M2 nodes, and the vias between them then carried current along the rail as if it had more metal. With the wider decap the nodes line up and the rail reads as M1 and M2 in parallel. Putting release 1.1's fillers back into the two rows of that rail alone restores 0.938%, and removing the spares or the strip's decap changes nothing. A hand calculation of the rail gives 3.94 mV from its feed to the buffer, against 3.96 mV in release 1.2's model and 2.85 mV in release 1.1's, so release 1.2's figure is the faithful one. No released geometry was changed for it.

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

DXB-LR (runs r39 and r40):

* Hold is +12.5 ps in sign-off (the composite registers' own scan path in the strip, at FF) and flat hold +11.3 ps, within 3.5 ps of the +9 ps bar.
* The composite clock-to-out spreads 51.1 ps across the bus at SS. The output inverters and buffers stay at SLVT through the threshold stages, which costs about 26 uW of the top's leakage at SS; the hold buffers that the outputs' zero hold budget needs, one or two a bit, make most of the rest.
* The spares take 2.25% of the top's cells where about 1% was expected, since 40 um around four memory channels and the strip needs 32 clusters. The legalizer spread two clusters over about 30 um, in rows crowded by the channels' buffers.
* The hand-off SAIF of `dxb_lr` is held to the dump's power within 0.2%, not to the printed digit as for both grades, since the gate-level virus run carries unknown values on 4,114 nets (delay memory words read before they are written) and the timer reads X from a dump and from a SAIF differently.
* The tree rule puts the buffers of memories 4 and 5 midway to their leaf's driver. On the clock stage's placement estimates memory 5's clock pin reads 67.9 ps, over the 60 ps limit, which the routed layout brings to 45.9 ps at SS; the stage repairs on the estimates.
* The flow gives the static BIST enable a quarter period, where the other test pins have half; sign-off holds it constant in every mode and times no path from it.
* `dxb_lr`'s clock, floorplan, scan stitch, global and detailed placement stages run scripts of its own, copies of the common ones with their changes, since the common ones are inputs of released stages.
* The slices' clock arrival is fixed by release 1.5's views, and the whole block's skew is 54.9 ps; the top's tree is not balanced to the slices by any rule of its own.
* The flat setup depends on which register counts the port budgets, and sign-off's own sessions still pick at the mean, so sign-off's top figures and the hand-off SDC's can differ.
* Each slice's BIST controller meets one fault kind in `dxb_lr`'s fault runs; the slices' other memories keep their recorded runs at `dxb`.
* The bad inputs of the scan check edit the final netlist's text (the first chained scan enable, the first spare flop), so they follow the netlist's order, and the threshold stage's bad input names `rebuffer3329`, so both follow the layout.
* CI runs `dxb_lr`'s function checks and its early check on a netlist synthesized with the release 1.0 slice's slow view, which it leaves in `build/dxb_lr/synth`; its layout and equivalence run in `make signoff` alone.

Grade 2 (run r36):

* Hold slack is +10.8 ps on both levels, 1.8 ps over the +9 ps bar, and the slice's setup in the flow's timer ends at +25.0 ps after the swaps, the swap margin itself (sign-off +28.5 ps), so a later change on the lane paths has little room.
* The flat setup figure depends on which register counts the port budgets. The named register `u_delay.wave[15]` gives +25.0 ps; its neighbour at the mean, `u_delay.wave[16]`, would give +19.5 ps. The register is named by rule and kept, and sign-off's own sessions still pick at the mean, so sign-off's top figures and the hand-off SDC's can differ.
* The clock fix moved the subtree under `clkbuf_leaf_20_u_clock_mux_clk` (leaf buffers 101 to 104, two clock gates and the clock buffers of delay memories 2, 3, 6 and 7) 14 ps earlier at SS. Skew, hold, sign-off and flat timing were judged again and pass, but the tree is no longer built as the clock stage balanced it.
* The clock stage's rail survey takes the virus window's activity by name and function from the final netlist and lets the timer propagate the rest, and each slice output takes the highest rate of its four copies. It reads about a third more standard-cell power than sign-off's final analysis (14.9 against 11.2 mW on the slice), so it errs high. Pieces near the bar would still be judged by the final layout's pin voltages, and none came near.
* The grade 2 top is proved equal to the RTL by sign-off's own check only; CI proves the placed grade 2 slice.

Grade 1:

* Hold slack at FF is 9.6 ps in the slice and 14.2 ps at the top (11.3 ps flat), and the removal of `rst_n` at the top's reset synchronizer in shift at FF is 11.1 ps, each within 2.7 ps of the +9 ps that releases 1.4 and 1.5 keep.
* Release 1.4's swaps used the slack of the slice's gain and mixer paths down to the flow's margin of 25 ps, where sign-off reads 29.8 ps, so a later change on those paths has little room.
* The swap order takes each flavour's delay at the middle of its Liberty tables, not at the cell's own load and slew, so the order is an estimate of the leakage saved per ps. The batch check over all scenes judges setup at TT and FF as well as SS and hold at every corner, which is stricter than the rule.
* Of `vt_final`'s own checks, the design-wide setup and hold check and the hold, transition and electrical branches of the per-cell check have no bad input of their own; the swap under the margin trips both the per-cell and the design-wide setup check.
* The slice's port cells include every flop, since the scan enable reaches them all. They are judged in the flat design like the cells on functional port paths, and the flat judgment takes setup alone; hold is judged in the slice and in the final flat timing.
* The flat setup slack depends on which register lies nearest the mean clock arrival. Release 1.1's patch moved that register into slice 0 and cut the flat slack from 27.5 to 9.1 ps, release 1.2's extraction moved it to the top's `u_delay.wave[3]` (16.8 ps), release 1.3's lock register and clock moves to slice 3's `u_mixer.qq_high[5]` (21.0 ps), and release 1.4's flop swaps to slice 1's `u_mixer.out_q[6]` (28.7 ps at `scan_out[6]`), with the same path and budget.
* The memories have typical timing views only. They are derated by 10%, and every figure that rests on them is an estimate.
* Sign-off's own IR analysis of the top draws each slice copy's power at the middle of its supply pins and reads 1.194% on VSS there (run r29). The project's check takes the top's share over the slices from the flat analysis instead (0.779% on VDD), as the specification asks (design review row 2.2).
* The hand-off SDCs give port budgets from a register clock pin (`-reference_pin`), and the flow's timer, sign-off and the flat timing take different arrivals there (integration notes, Timing figures and their correlation). Release 1.3 moved the hand-off SDCs' reference pin to `u_delay.g_copy[0].g_remote[2].setting[0]`.
* Six of the 16 `mute_next` clock pins that release 1.1 added lie up to 0.3 ps after the latest released clock pin of the egress at FF (`make clock-moves`, run r20).
* Mutants that no test catches, each with its reason in the test plan (Top-level testbench, Mutants that survive): in sign-off's draw, slice 13 and 99 and top 20 and 98; in the further draws, slice 28, 10, 12, 96, 100 and 108 (`--seed 2` to `4`, release 1.2's bench), and top 22 (`--seed 1`), 5 and 97 (`--seed 3`) and 1, 21, 102 and 104 (`--seed 4`). The slice's further draws were not taken again with release 1.3's bench, since the slice's RTL did not change.
* Each memory model holds its planted faults on one word, so a memory test that is broken for other words alone still goes unseen.
* The top's spare clusters in the band beside the delay memories are spread over up to 12 rows, since few sites are free there, and a metal change that uses one of them has longer wires.
* 54 free rail ends of the top and 2 of the slice still take a feed by the rule and cannot have one without entering a memory's M1 to M4 obstruction or moving a wire (`runs/reports/feeds.txt`). The most drop along the rail among them is 2.51 mV on VSS at the east end of the strip between delay memories 2 and 3 (y = 116.10 um, clock buffer `clkbuf_leaf_43_u_clock_mux_clk`), at 1.25 times the virus power. A later floorplan must keep a strap pair of each net in every halo gap that a rail ends in (Blenheim-DXB specification, Floorplan). A feed through a memory's own M4 supply pins was not tried, since the kit's memories have no layout.
* 13 rail pieces of the top are over 1 mV along the rail between two feeds (up to 1.20 mV), where clock leaf buffers draw about 24 uA each at 1.25 times the virus power between straps 5.4 um apart. A second feed at a free end does not help them, and the release adds none there.
* The survey's drop along a rail leaves out the stacks' own drop, which it gives beside it (up to 6.46 mV from the strap on release 1.4's worst rail), and its model has a node at each cell's middle. Sign-off's figure at a one-ended rail's far end moves by about 1.1 mV with the kind of fill cells on the rail (run r25).
* The feed stage's own rule check covers spacing to other shapes, cut spacing and minimum area, and the placement check's blocked cells. The kit's other rules on the new shapes are judged by sign-off's routing, DRC and LVS checks alone, which passed on the top (run r31).
* The slice's sign-off frozen table compares with release 1.3, since sign-off takes no frozen start that equals the final layout. The hash check proves that the slice is release 1.4's.
* The decap's capacitance is not known, since the kit gives it no Liberty view, and no IR or noise figure counts it.
* The lock takes any accepted packet that sets none of the four write flags for a lock write. An opcode added later without a flag of its own would therefore write the lock.
* A lock write is rejected while a swap is pending, so after a swap that had to wait, a controller can wait up to 31 frames before it can lock.
* The lock register's clock net was rerouted by the router, which moved 101 released clock pins of the decoder, broadcast, ingress, delay memories and reset logic by up to 8.2 ps at SS. Every path was timed again, and the skew and transition are within their limits.
* The patch's gates are xp33 cells that drive wires of up to about 100 um between the four clusters. The worst patched path, into bit 1 of the reason, has 80.6 ps of setup slack at SS in the flow's timer (run r27), and the spares left in the four clusters beside the decoder are three in cluster 07, six in 00, six in 05 and five in 11.

## Building

The project needs the sign-off command `signoff`, OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (found through `FLOW_HOME`, default `/opt/orfs/flow`). Synthesis, layout, simulation and equivalence use the team's tools, which `tools/README.rst` lists with their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks on both levels of each grade, each grade's slice through placement with its layout check, each grade's placed slice proved equal to the RTL, and sign-off's early checks on all four levels, then the same function checks of `dxb_lr` and its early check on its synthesized netlist. `.ci/run` calls it. |
| `make handoff` | Both levels to GDS, with LEF, Liberty per corner, netlist, SPEF, SDC and the virus activity in `build/handoff/`, a check that each SDC read alone times like the constraints it was written from, and a check that the activity read back gives the dump's power |
| `make signoff` | The released starts against their hashes, then everything from the checkout to GDS, the sign-off command on the slice and the top, the project's own checks, the layout targets on the final layouts and the SLVT share, the same for speed grade 2's two levels, and the same for DXB-LR's top with its release bars and hand-off |
| `make own-checks` | Scan shift through every chain, four-state reset simulation, flat timing, clock skew, clock transition at every corner, the whole block's IR drop, IR drop at clock cells, the spare clusters and decap of both levels, the leakage against release 1.3's, sign-off's slack and power against the release's own targets, the rail survey of the final layouts, the GDS against release 1.4's and every IR figure against release 1.4's |
| `make leakage` | The standard cells' leakage at SS and TT, per level and for the whole block, by threshold and by unit, against release 1.3's; it fails unless the whole block's falls by 40% at SS |
| `make clock-latency` | Clock arrival at every register and memory clock pin, per mode and corner, for the chip's clock tree |
| `make g2-layouts`, `make path-families`, `make path-families-grade1` | Speed grade 2's levels through their threshold stages to GDS with their views, and the worst slack of each path family by stage, for grade 2 and for release 1.5's stages at 833.333 ps |
| `make g2-own-checks`, `make g2-rail-survey`, `make g2-slvt-share`, `make g2-targets`, `make g2-clock-slew-bar`, `make g2-leakage` | Grade 2's own checks (scan shift, spares, flat timing against +15 and +9 ps, skew, clock transition, whole-block and clock-cell IR at 1.2 GHz), the feed rule on its clock-stage and final layouts with the clock stage's own power, its SLVT share against 20%, sign-off's setup, hold and power against its release targets, every clock pin against 55 ps, and its leakage against the layouts before the swaps (at least 30% less) and against release 1.5's |
| `make lr-layouts`, `make lr-own-checks`, `make lr-slvt-share`, `make lr-own-tests` | DXB-LR's top through its threshold stages to GDS, its own checks (scan shift, spares, flat timing against the named reference at +15 and +9 ps, skew, clock transition, whole-block and clock-cell IR, feed rule), its SLVT share against 20%, and the bad inputs of its checks |
| `make lr-targets`, `make lr-clock-slew-bar`, `make lr-leakage`, `make lr-port-registers`, `make lr-vt-memories`, `make lr-port-reference` | DXB-LR's release bars: sign-off's setup, hold and power against its targets, every clock pin against 55 ps, the top's own leakage at least 40% below run r37's (and against `spare_final`), the composite output registers within 30 um of their pins with the clock-to-out spread, the eight memories under the swap stage's memory margin, and the reference register's pick |
| `make handoff-lr` | DXB-LR's views in `build/handoff_lr/`, after flat timing of the whole block, with the SDC, reference-pin and activity checks and the release 1.5 slice views named by hash |
| `make picture-lr` | DXB-LR's layout, its cells by threshold and its spare clusters |
| `make handoff-g2` | Grade 2's views of both levels in `build/handoff_g2/`, after flat timing of the whole block, with the same SDC and activity checks as `make handoff` |
| `make release-check` | The slice's release 1.0 and 1.2 views, the top's release 1.0 to 1.3 starts, both levels' release 1.4 layouts with the slice's views, both levels' release 1.5 layouts, netlists, parasitics, GDS and views, and the same of both grade 2 levels, rebuilt, against `release/1.0/SHA256SUMS` to `release/1.5/SHA256SUMS` and `release/2.0/SHA256SUMS`; it runs first in `make signoff` |
| `make clock-moves` | How far release 1.5's feeds moved each clock pin of the flat design against release 1.4 |
| `make rail-survey`, `make own-rails` | Every rail piece of release 1.4's layouts with its feeds and the drop along it, with the free ends that take a feed (`make feed-ends` writes the top's list), and the same survey on the final layouts against the ends that the feed stage could not feed |
| `make gds-feeds` | Each level's GDS against release 1.4's, cell by cell, failing on a removed shape or cell, a shape or via outside the feed boxes or a changed cell; `make handoff` copies its list of changed layers as the mask list |
| `make own-ir-release` | Every IR figure of both levels and the whole block against release 1.4's, failing on a rise of more than 0.005% of the supply |
| `make gds-masks` | The GDS layers of each level's release 1.4 layout that differ from release 1.3's, failing on any layer but the threshold implants and on a placed cell that moved or changed function |
| `make gds-layers` | The GDS layers of release 1.3's top that differ from release 1.2's, failing if a placed cell differs |
| `make closure-excerpts`, `make worst-paths` | The closure excerpts and the worst paths of a build, written to `runs/reports/` |
| `make picture-patch`, `make picture-spares`, `make picture-lock`, `make picture-thresholds`, `make picture-feeds` | The cells that release 1.1 added to the top, the spare clusters and decap of release 1.2 on each level, the spares and wires of release 1.3's lock, each level's cells coloured by threshold after release 1.4, and release 1.5's feeds on each level with the strip between delay memories 4 and 5 before and after |
| `make synth-<level>`, `make <stage>-<level>` | One step of the flow, rerun only when the content of its inputs changed |
| `scripts/run_bench.sh` | The testbench's runs in Verilator |

`build/` is a working folder, best made a link to a disk with room for several gigabytes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`), design review table, integration notes |
| `rtl/` | SystemVerilog of the common wrappers, the slice, the top and DXB-LR's units (`rtl/lr/`), with file lists `dxb_slice.f`, `dxb.f` and `dxb_lr.f` |
| `release/` | The top's release 1.0 sources that release 1.1 replaced and release 1.1's decoder that release 1.3 replaced, their file lists, the hashes of the release 1.0 to 1.4 starts, of release 1.5, of release 2.0's grade 2 and of release 3.0's `dxb_lr`, and release 1.4's IR figures |
| `macros/` | Behavioural models of the four SRAM macros |
| `model/`, `tb/` | Reference model and self-checking testbench, with the test plan in `tb/README.rst` |
| `constraints/` | SDC for each level and mode, and the flow's own SDC, for both speed grades |
| `flow/` | Layout scripts: common stages and each level's setup, floorplan, clock and ECO files; a grade 2 level's files start from its grade 1 level's |
| `tools/` | Everything that names the team's tools: make includes, synthesis script, equivalence job |
| `scripts/` | Own checks, generators and small tools of the flow |
| `tests/cases/` | Test inputs written for the project: fault patches for sign-off and bad inputs for each own check |
| `signoff/` | Sign-off configurations, locked limits, bump list and pending items |
| `runs/` | Run table, run records, layout pictures and report excerpts |
