Blenheim-DXB design review
==========================

Before the RTL was written, the specification was reviewed by readers who had only the requirements and the specification. They worked concrete cases through it and reported faults with their failing case. The specification was fixed as each row states. A second set of cases was raised later by reading the specification and the requirements. Its rows are marked 2.n.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Route 6 writes at R+7, so frame n's zero-delay slot could only be drained in the free cycle of frame n+1. An idle gap or a dropped frame after frame n would then delay output frame n, and a paused stream would hold it.
     - Serious
     - Frame n's slot is drained at R+7 in frame n's own free cycle, with route 6's sum taken from the forward register. Drain, rounding, delay write and egress all run at fixed offsets from frame n's last beat.
     - Latency check on every output frame in every run; test=framing (gaps inside and between frames, dropped frame, long pause)
   * - 2
     - The clear and route 6 both need a bank's one write port at R+7 when route 6 targets that bank, so one of the writes is lost.
     - Serious
     - The clear is written at R+8. No route can read that slot then, since that would need a fine delay of 31.
     - test=normal and test=delays (fine delay 0 on the last route of a frame); mutants on the clear timing
   * - 3
     - An idle cycle inside a frame, which AXI4-Stream allows, made the frame fail the framing check, losing one sample of every carrier about every 10 us.
     - Serious
     - Beats are counted on tvalid and gaps are allowed anywhere. Only tlast off the eighth beat is a framing error. L counts from the last beat and L + 14 is at most 64.
     - test=normal (random gaps inside frames); test=framing
   * - 4
     - A swap that shortens a fine delay from 24 to 0 puts 14 contributions into one slot. At 14 x 2^19 the 23-bit slot wraps, giving a full-scale sign flip for 24 samples.
     - Serious
     - The product is scaled to at most 262,136 so that 14 contributions cannot wrap, and swaps are at least 32 frames apart, with the decoder holding an early one back.
     - test=delays (swap from 24 to 0 at full scale and maximum gain; back-to-back swap requests)
   * - 5
     - Reset left the banks and both route pages as they were. A reset in mid-traffic sent old partial sums as valid samples, and from a random power-up state random routes were active.
     - Serious
     - A clear sequence after reset zeroes every bank slot, every route-table word of both pages and every delay word. No beat is taken until it ends.
     - test=reset (mid-traffic, minimum length, first beat at edge 260); gate-level runs from random start states
   * - 6
     - Port registers on scan_en and test_mode in the slice put those registers into the scan chains, so every chain of every slice was corrupted by the first 0 shifted through them.
     - Serious
     - clk, scan_en, test_mode, bist_en and the scan ports of the slice are not registered.
     - Scan shift simulation through every chain on both final netlists
   * - 7
     - At a clock cell, 1.8% of drop in the top at a slice pin plus 0.6% in the slice is 2.4% at virus power, against 1.6% allowed (2% at 1.25 times).
     - Serious
     - Clock cells get their own split: at most 1.2% in the top (its own clock cells and slice pins above clock cells) and 0.4% in a slice. A project script adds both levels' drops for every clock cell. The rail limits stay at 1.8% and 0.6%.
     - Own IR check at clock cells on the final runs of both levels
   * - 8
     - A slice outline sized from the synthesized area leaves no room for the 8 to 24% growth to the final layout, giving 58 to 65% utilization instead of 54%.
     - Serious
     - The outline is sized from the expected final area and corrected after the first full pass.
     - Own floorplan check (utilization on the final layout); die area fixed at RTL freeze
   * - 9
     - Bump sites whose pad crossed the edge were dropped, removing a whole column and leaving the east strip without bumps.
     - Serious
     - Every site whose centre is inside the outline is a bump, and the outline is set so that every 20 um pad lies inside it.
     - Own check of the bump list against the outline and the keep-out; the IR run's source list
   * - 10
     - scan_en was held by case analysis in every mode, so its 50% budget timed nothing, and sign-off rejects an inserted enable that is constant in every mode.
     - Serious
     - scan_en is free in shift mode and timed at 50% of scan_clk. Case analysis holds test_mode and bist_en only.
     - Sign-off timing in shift mode (sdc, constrained, slack)
   * - 11
     - The locked cell counts are twice the estimates (52,000 a slice, 28,000 the top) and with the 1.5 ratio allow 78,000 cells a slice.
     - Minor
     - No change. The counts are estimates, not targets. A design off them has its planned size corrected, never padded or cut. The ceiling stops bloat, LANES is chosen nearest 26,000 and the die area is fixed at freeze.
     - Cell counts per level at each synthesis, in runs/
   * - 12
     - Delay memories in slice order put slice 1's pair 90 to 124 um from its drain pins.
     - Minor
     - The row is ordered by x as memories 0, 1, 4, 5, 2, 3, 6, 7.
     - Floorplan picture; top placement timing
   * - 13
     - With seven routes scaled to fit 23 bits, rounding never saturates and one full-scale route leaves at about -24 dBFS. Fine delays of 25 to 31 would hit the slot being drained.
     - Minor
     - The gain is 2.14 with unity at 0x4000 and the sum keeps the output's LSB, so one full-scale route at unity gain reaches full scale and larger sums saturate. The decoder rejects fine delays above 24.
     - test=delays (single route at full scale, saturation, fine delay 25 rejected); test=virus
   * - 2.1
     - Writes sent while an early swap is held back went to the shadow page that was about to go live, so a mixture of two tables and two sets of delays went live.
     - Serious
     - While a swap is pending every packet other than a no-operation is rejected with reason 5 and counted, and the status bytes report the pending swap and the frames left.
     - test=delays (a write or swap in every frame of the wait, checked against the model)
   * - 2.2
     - The top's IR analysis had no defined current map for the slices. Spreading a slice's power evenly over its pins moves multiplier current toward the good bumps, away from the missing ones, so the top's checks read low.
     - Serious
     - The hierarchy is analysed flat, with slices 2 and 3 mirrored as they stand (Blenheim-DXB specification, Power grid and IR drop).
     - ``make own-ir-block`` analyses the whole block flat, every slice cell at its own current. Run r11, at 1.25 times the virus power: 1.537% on VDD and 1.163% on VSS at worst (limit 3%), the same at clock cells (limit 2%), and 0.907% and 0.879% at the clock cells within 25 um of the four missing bumps. For those cells the per-level analyses added up to 1.475% and 1.651%, so the flat analysis found more margin there, not less, and the grid was left as it was. The project's clock-cell check takes the top's share over the slices from this analysis.

Review of the release 1.1 change
--------------------------------

The change for release 1.1, remote mute, was reviewed as it was first proposed, with opcode 4 writing a shadow mask that went live at the next swap. One reviewer worked cases through the proposal against the requirement and the release 1.0 design. The change was fixed as each row states. Its rows are marked 3.n.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 3.1
     - A mask that goes live only at a swap forces a swap to mute one remote. After the swap at G = 50 the shadow page holds the routes from before frame 50, so a mute write in frame 200 and a swap in frame 201 (F = 202) send all sixteen remotes back to those routes and delays and restart every NCO phase. The next swap for any reason unmutes the remote.
     - Serious
     - The mask has one copy, which swaps do not switch. A mute write accepted in frame n applies from output frame n + 1.
     - test=mute (mute and unmute without a swap, masks held through three swaps, the routes and NCO phases of the unmuted remotes checked against the model in every sample)
   * - 3.2
     - Stored by the decoder about 4 cycles after frame n's last beat, the new mask reaches the egress while output frames n - 4 to n - 1 are still being sent (L = 40, frames 8 cycles apart). Those frames lose remote 0's samples and report the new mask.
     - Serious
     - The mute write travels with its frame's record through the frame queue, as the delay writes do, and the egress uses it from output frame n + 1. The change reaches the frame queue as well as the decoder, the egress and the status bytes.
     - test=mute (back-to-back frames with mute writes in consecutive frames, a mute write in each of frames F to F + 5 of a swap and in every frame of a pending swap), every output beat and status byte checked against the model
   * - 3.3
     - The release 1.0 bench sends opcodes 4 to 15 and expects reject reason 2, and its model has no mask. With only the RTL changed the bench fails, and mutants in the new gating and status multiplexer survive.
     - Serious
     - The interface, the specification, the model and the bench change with the RTL. The reserved opcodes are 5 to 15.
     - The bench on the RTL and on both final netlists, and sign-off's coverage and mutant checks with the new logic, see runs r19 and r20
   * - 3.4
     - New flops tied to the clock root are clocked a whole insertion delay early (about 400 ps at SS), which gives a skew above 100 ps and hold misses from the decoder. Tied to an existing leaf by the egress, they slow its edge past 60 ps and move the latency at the 72 output port flops (470 ps budget), on paths that an ECO repairing only the touched logic would not time again.
     - Serious
     - A scripted clock ECO adds a leaf buffer or clock gate whose latency matches its neighbours. Every path whose clock or load moved is timed and repaired, and skew and clock transition are measured again at every corner and mode.
     - The project's skew and clock transition checks, and sign-off's slack, clocks and electrical checks, on the layout after the ECO, see run r20

Review of the release 1.2 change
--------------------------------

The change for release 1.2, spare cells and decap on the released layouts, was reviewed as it was first proposed: clusters of about 20 cells at about 1.5% of each level's cells, spare flops clocked from the nearest leaf net and left off the chains, decap added after routing, and the released hashes checked first. One reviewer worked cases through the proposal against the requirement and release 1.1 as landed. The change was fixed as each row states. Its rows are marked 4.n.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 4.1
     - The top's stages read one folder of slice views. Once the slice ends with a spare stage, the rebuilt release 1.0 and 1.1 tops are timed and repaired against release 1.2's slice Liberty, and the release 1.0 hash check of the slice's views fails. Run r20 recorded only a prefix of the release 1.1 top's DEF hash.
     - Serious
     - The released slice views are written from the slice's released final stage into a folder of their own, which the top's synthesis, the rebuilt release 1.0 and 1.1 tops and the hash check read. Release 1.2's views come from the new stage. The full hashes of the release 1.1 start come from run r20, a clean build of the release 1.1 commit.
     - ``make signoff`` from a clean checkout, which checks both released starts by SHA-256 (``make release-check``) before the spare stages, see runs r22 and r23. ``make own-tests`` shows the check failing on a changed hash of each release.
   * - 4.2
     - The slice's layout check holds cells, taps and macros within 48 to 54% of the core. Release 1.0 left 53.72%, about 22 um2. 350 spares in x1 sizes add about 50 um2 (54.4%), and even 1% of the cells in the smallest sizes adds about 26 um2 (54.05%).
     - Serious
     - The slice's cluster count is derived from the room under 54%, in small drives (17 clusters, 21.32 um2). The top, which has no utilization target, takes about 1% (13 clusters, 1.17%).
     - The layout check on the final slice and the project's spare check (count, area, spread), see runs r22 and r23
   * - 4.3
     - Spare scan flops on no chain fail the project's scan check, which fails on any scan flop that no chain passes.
     - Serious
     - Spare flops stay off the chains with every input tied. The scan check names them as spares, fails when a spare's clock is not tied or a spare is on a chain, and still fails on any other unchained scan flop. A used spare is stitched in by metal in release 1.3.
     - The scan check on both final netlists, see runs r22 and r23, and its bad inputs in ``make own-tests`` (an unchained scan flop that is no spare, a spare with a clock, a spare on a chain)
   * - 4.4
     - Spare flops clocked from leaf nets add about 158 register clock pins. The port budgets' reference register is picked at the mean clock arrival over all register clock pins. In release 1.1, 69 new registers moved it and cut the flat setup slack from 27.5 to 9.1 ps. A similar move could take more than the 9.1 ps left, with nothing released repairable, and would move the hand-off reference pins.
     - Serious
     - Every spare input is tied, the flops' clock pins included. In release 1.3 a used spare flop is clocked through its cluster's clock buffer from a leaf's parent net. The reference registers stay those of release 1.1.
     - Flat timing, skew and clock transition on the final layouts, and the hand-off SDCs, whose reference pins equal release 1.1's, see runs r22 and r23
   * - 4.5
     - With faults planted in several memories of one run, a mutant that breaks slice 2's memory test survives, because another slice's fault raises the shared ``bist_fail``. The bench cannot look inside the design.
     - Serious
     - One faulty memory per memory test: a fault is armed for one test only, with a reset between tests, so that one run tests several memories one at a time within the 12 runs.
     - The bench's fault runs, with each slice's memories faulted alone, and sign-off's mutant draws on both levels, see the test plan (Top-level testbench, Runs) and run r21

Three minor findings were taken up as well. Decap goes in before the stage's detailed route, since the kit's decap cells obstruct the first metal. The fault-plant code of the memory models is one shared piece, and the inert-fault patch and the models' lists change with it. The top's clock, reset and test pins lie about 64 um from the band, so the 40 um rule is checked at the cells beside them too, and clusters stand near both ends of the middle channel (26 um from the west end's cells).

Review of the release 1.3 change
--------------------------------

The change for release 1.3, a configuration lock made by metal alone on the released top, was reviewed as it was first proposed: opcode 5 as a lock write, reject reason 6 for route-table writes, delay writes and swaps while locked, the lock register on a spare flop clocked from the decoder's decision clock or from a leaf's parent net through the cluster's clock buffer, the new decoder in the RTL tree, and the project's checks unchanged. One reviewer worked cases through the proposal against the requirement and release 1.2 as landed. The change was fixed as each row states. Its rows are marked 5.n.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 5.1
     - A spare flop has no reset pin. Clocked by the decision clock, which reset holds off, a lock set before a reset, or left by scan or the memory BIST, survives it, and the first route-table write after the clear is rejected with reason 6 where the interface says that the block comes out of reset unlocked.
     - Serious
     - The lock register has a synchronous clear on a clock that runs in reset: cluster 07's spare clock gate on the parent net of the decoder's leaves, enabled by reset or by an accepted lock write, with the data gated by reset. The accepted lock write is taken from the decision registers a cycle after the decision (accepted, with no write flag set), apart from the check's cone. The gate's test enable joins the scan enable tree that the top's clock gates use.
     - The bench's runs ``test=reset`` (lock then reset, and lock, scan shift, reset) and ``test=bist`` (lock, memory BIST, reset), each followed by an accepted route-table write, on the RTL and in sign-off's gate-level runs of the final netlist, see runs r24 and r27
   * - 5.2
     - Release 1.1's patch stage reads the top's current synthesis. With the new decoder in the RTL tree, the rebuilt release 1.1 top gains the lock's logic, its hash check fails, and release 1.2's start is no longer release 1.2.
     - Serious
     - Release 1.1's decoder and the top's file list stand in ``release/1.1/``, and release 1.1's patch is made from their synthesis, which equals the netlist of release 1.1's RTL byte for byte. The new RTL's synthesis serves only sign-off's equivalence check and the hand-written patch.
     - ``make release-check``, first in ``make signoff``: the starts of releases 1.0, 1.1 and 1.2 rebuilt from a clean checkout equal their hashes (``release/1.2/SHA256SUMS`` from run r23), see runs r24 and r27
   * - 5.3
     - The project's checks know spares by name. On the patched top the scan check fails on a spare flop in a chain, the spare check fails on spare inputs off the tie nets and on loaded outputs, and the flat timing skips the spare flop, so the skew and latency figures leave out the only new clock sink.
     - Serious
     - The committed patch list names the used spares. The scan, spare, layout, flat timing, skew, latency and IR clock-cell checks read it. A used spare is a design cell (chained, clocked, counted in skew and latency), and the other spares keep the spare rules. The spare report gives used and left per cluster.
     - Each check on the final top, and the bad inputs ``own-test-metal-scan`` (a used spare flop off its chain), ``own-test-metal-spares`` (an unused spare with an open input, and a list line that the netlist does not hold) and ``own-test-metal-skew`` (a used spare flop without a clock), see runs r24 and r27
   * - 5.4
     - Release 1.1's integration notes tell a head-end to probe the reject path with any of opcodes 5 to 15, and the bench sends opcode 5 as reserved. Under revision 1.3 such a probe with ``P[12]`` clear unlocks a locked configuration, and with ``P[12]`` set locks it, silently.
     - Serious
     - Revision 1.3 of the interface and the integration notes say that opcode 5 has left the reserved set and that probes use 6 to 15. The bench's reserved cases start at 6, and random packets and the model include the lock write.
     - The bench runs, with reserved opcodes 6 to 15 rejected with reason 2 and opcode 5 accepted, and sign-off's mutant draws with seeds 1 to 4 on the top, see the test plan (Top-level testbench, Mutants that survive)

Five minor findings were taken up as well. The lock register joins chain 17, one of the top's chains of 549 flops, so that the four stay within one flop of each other, and the chain's inversion changes with its length. The link lies between two rounding registers beside cluster 07, where the hold slack of the new scan paths is at least 16 ps at FF (run r24). The router also touches neighbouring nets, so every mode and corner was timed again. The gates were counted against the four clusters nearest the decoder before any was mapped. The lock and opcode terms enter the reason and flag logic ahead of the check compare, which settles last. No cell is added, so the cell counts, SLVT shares, utilization, die area and IR drop are unchanged to first order.

Review of the release 1.4 change
--------------------------------

The change for release 1.4, leakage recovery by threshold swaps on the routed layouts of both levels, was reviewed as it was first proposed: swaps of SLVT and LVT cells toward RVT wherever the flow's timer kept +25 ps of setup at SS, +50 ps at memory pins, the slice first with its own constraints and then the top, no clock cell touched, setup checked per batch and the rest after the release, and release 1.3's GDS layer comparison as the mask list. One reviewer worked cases through the proposal against the requirements and release 1.3 as landed. The change was fixed as each row states. Its rows are marked 6.n.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 6.1
     - The top's worst setup path leaves slice 1 at its ``scan_out[2]`` (chain end ``g_lane[0].u_lane.carrier_q[7]`` and three buffers) for the top's ``scan_out[6]``, at +21.0 ps flat, while the slice's own SDC gives that output about 225 ps of slack. The slice's swap order takes those cells early, two or three swaps take the flat and top slack below target, and the slice's views are written before the top can see it. The same holds for ``scan_in[0]`` and the carrier, configuration and drain ports.
     - Serious
     - Slice cells between a port and its first or last register, the registers included, are judged once more in the flat design, with the swapped slice netlist and parasitics under release 1.3's top, at SS in every mode, against +25 ps, before the slice's final stage. A cell that misses is given back its master there, and the views are written from that stage.
     - The flat judgment of the slice's ``vt_swap`` stage under release 1.3's top (``build/dxb_slice/vt_swap/flat_<mode>.tsv``), then ``make own-flat-timing`` with the +15 ps setup and +9 ps hold targets and sign-off's timing of both levels, see runs r28 and r29
   * - 6.2
     - The top's spare and lock stages, its GDS merge and release 1.2's hash check read the slice's current views. Once the slice ends with the release 1.4 stage, the release check fails on the slice's SS Liberty, the rebuilt 1.2 and 1.3 tops are merged with and timed against the new slice, and sign-off's top configuration still names release 1.2's slice GDS.
     - Serious
     - Release 1.2's slice views (GDS, netlist, SPEF, LEF, Liberty per corner and SDCs) are kept in ``build/dxb_slice/release_1.2``, which the rebuilt 1.2 and 1.3 tops, their GDS merge and the hash checks read. Only the top's threshold stages read the slice's release 1.4 views, and sign-off's top configuration names them. ``release/1.3/SHA256SUMS`` lists release 1.3's routed top and the kept slice views.
     - ``make release-check``, first in ``make signoff``: releases 1.0 to 1.3 rebuilt from a clean checkout equal their hashes before the release 1.4 stages, see runs r28 and r29
   * - 6.3
     - Flip-flops leak the most (SDFHx1 at SS: 161.6, 25.3 and 3.7 nW in SLVT, LVT and RVT) and are not excluded, but their clock pin load changes with the threshold. Swaps move register clock arrivals and the mean arrival from which the SDCs and the flat timing take their reference register. The flat target, the hand-off SDCs and a hold target of "at least release 1.3's" can fail with no swapped cell on the path.
     - Serious
     - Flop swaps are treated as a clock change: ``make clock-moves`` against release 1.3, skew, latency and clock transition measured again, and the reference registers of the SDCs and the flat timing kept or their move explained. Hold and removal at FF in every mode are in the per-batch rule, and the hold target is the limit plus a margin, at least +9 ps at every level and flat.
     - ``make clock-moves`` against release 1.3, ``make own-skew``, ``make clock-latency``, ``make own-flat-timing`` and sign-off's slack at FF in every mode, see runs r28 and r29
   * - 6.4
     - The per-batch undo tests setup only, and the cells with most slack come first: scan enable, test mode, BIST enable, the reset tree and long buffered wires. At SS a BUFx2 reaches the 320 ps transition limit at about 44 fF in RVT against 63 fF in SLVT, so a swap with hundreds of ps of slack fails sign-off's electrical check.
     - Serious
     - Transition (at most 90% of the driver's limit on every net that a swapped cell drives), capacitance and fanout at every corner and mode are in the per-batch rule, and a swap that breaks them is undone. The stages report the undone swaps by reason.
     - Sign-off's electrical check on both levels and the stages' own lines of undone swaps by reason, see runs r28 and r29
   * - 6.5
     - Release 1.3's GDS layer comparison identifies placed cells by name and compares only the top cell's own shapes. Every swap, every master newly used and the changed slice make it fail, and ``make handoff`` with it, while the implant shapes inside the cells are never compared. It runs on the top only, against release 1.2.
     - Serious
     - A comparison on both levels against release 1.3's GDS (``scripts/eco/gds_masks.py``), flattened by layer, with each placed instance's place and orientation compared at every level of the hierarchy and its master taken without the threshold suffix. Only the threshold implant layers may differ, and that list is the hand-off's mask list.
     - ``make gds-masks`` on both final layouts and its bad inputs ``own-test-gds-masks`` (a moved cell in the slice and in the top's slice, a NAND2x1 turned into a NOR2x1, a second top cell, a missing file), see runs r28 and r29

Three minor findings were taken up as well. Each level may give up about 20 ps of setup slack under the release's targets, more than sign-off's record check allows against ``runs/signoff.csv``, so the figures are recorded again before the release run. Release 1.3's power breakdown was not kept, so sign-off's power check was run again on the rebuilt release 1.3 layouts, where the slices count as macro power at the top. The locked pending list lets rows stand while working, and the release has none.

Review of the release 1.5 change
--------------------------------

The change for release 1.5, second feeds for supply rails fed from one end, was reviewed as it was first proposed: a survey of every M1 and M2 rail piece with its feeds and the drop along it, a second feed (V2 to V4 stacks with M3 and M4 pads, or a short M5 piece joined to an existing strap) for every piece with a clock cell beyond its outermost feed or more than 1 mV along it at 1.25 times the virus power, sign-off's frozen table with the layers that the stage draws nothing on, and a GDS comparison flattened by layer against release 1.4. One reviewer worked cases through the proposal against the requirements and release 1.4 as landed. The change was fixed as each row states. Its rows are marked 7.n.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 7.1
     - The core M5 straps come in pairs, VSS 0.192 um west of VDD, every 5.4 um. The strap at 175.07 um beyond the end (174.744 um) of the rail of delay memory 5's clock buffer is the core's next VDD strap, and the VSS strap at 174.82 to 174.94 um lies between. A short M5 piece from it to the VDD rail's end crosses VSS, a short that sign-off's routing and LVS checks reject, and the same holds at every free end that faces a pair with the other net nearer. A bare stack of default vias also leaves M3 and M4 pads below the minimum area.
     - Serious
     - A feed reaches a strap of its own net on M4, under the nearer strap of the other net, with V4 only under its own strap. The stacks are the grid's own, with its M3 pad, and every pad meets its layer's minimum area. The stage checks every new shape against both nets' shapes first, then every signal wire, pin, obstruction and blockage, before it writes, and stops on a plan that breaks a rule.
     - Sign-off's routing, DRC and LVS checks on both levels, and the stage's check refusing a feed drawn across the VSS strap and a V4 under it (``make own-test-feeds``), see runs r30 and r31
   * - 7.2
     - Sign-off's frozen check counts a via on its bottom metal, its cut and its top metal. Every new M2 to M3 via counts on M2 and every M4 to M5 via on M5, so listing the layers that the stage draws nothing on either fails at every stack or leaves M2 to M5 unjudged, where a signal wire could move. ``nets_rerouted`` counts VDD and VSS, so a correct build reads 2, not 0.
     - Serious
     - The top's ``[frozen]`` table keeps the logic, the base layers, the placement, the pins, their order, the outline and every routing and via layer, and excepts VDD and VSS by name with its reason, so every signal wire stays judged. The top reads 0 cells added, removed, resized or moved and 2 nets routed again, the supplies. The slice takes no feed, and sign-off refuses a frozen start that equals the final layout (``frozen.start is the final layout itself``, run r30), so the slice's table stays against release 1.3 and its layout is proved to be release 1.4's by hash.
     - Sign-off's frozen check on the top, and ``make release-check`` with the slice's table against release 1.3, see runs r30 and r31. The check took the exception, so no own stand-in was needed.
   * - 7.3
     - The top's GDS holds four slice copies, two of them mirrored, so a flattened comparison sees every slice feed as an added shape outside the top stage's boxes. Each new DEF via is written as an instance of a via cell, so an instance comparison reports every via as an added instance. The top stages stream with the slice's last-stage GDS, so a rebuilt release 1.4 top stops matching its hash and the slice's additions vanish from the top's comparison.
     - Serious
     - ``scripts/eco/gds_feeds.py`` compares cell by cell: the slice cell against the slice's feed boxes in its own coordinates, the top cell against the top's, with new via instances allowed only inside the boxes and nothing removed, and every other cell unchanged. The slice takes no feed, so its layout and views stay release 1.4's, which the rebuilt release 1.4 top and the release 1.5 top both read. ``release/1.4/SHA256SUMS`` lists both levels' release 1.4 DEF, netlist, SPEF and GDS and the slice's views.
     - ``make gds-feeds`` on both final layouts and its bad inputs ``own-test-gds-feeds`` (shapes and vias outside the boxes, a removed shape, label and via, a moved or re-mastered cell in the slice and in the top's slice cell, a changed library cell, bad box files and streams), and ``make release-check``, first in ``make signoff``, see runs r30 and r31
   * - 7.4
     - The selection bar (1 mV at 1.25 times the virus power) and the survey table (at the virus power) are on different bases, so a piece at 0.8 to 1.0 mV in the table is left unfed. The hand model (M1 and M2 in parallel, about 28 ohm per um) leaves out the feed stack (about 46 ohm for single cuts, worth 1.7 um of rail), and sign-off's figure at a one-ended rail's far end moves about 1.1 mV with the fill on it, so the model and sign-off can rank pieces near the bar differently.
     - Serious
     - The survey's table and bar are both at 1.25 times the virus power, each stack's vias (the grid's stack is 20.2 ohm) and any M3 or M4 between them are in series in the model, and an end within 0.3 mV under the bar is judged by sign-off's pin voltages, scaled to the same power. The bar applies to the drop along the rail, each pin's drop less that at its nearest feed, so the stacks set how the current splits between feeds. The table also gives each piece's drop from the strap with the stack. The model's drop from the feed to delay memory 5's clock buffer at the power of sign-off is 3.938 mV, against 3.94 mV worked by hand in run r25.
     - ``make rail-survey`` on release 1.4's layouts (run r30) and its bad inputs ``own-test-rails`` (a rail piece without a feed, a DEF without special nets, a rail point cut in half, and release 1.4's top against the feed stage's list), and ``make own-rails`` on the final layouts, see runs r30 and r31

One minor finding was taken up as well. A target that no IR figure rises can fail by one rounding step (about 7 uV) where a strap gains load, so it reads that no figure rises by more than 0.005% of the supply, and any that rises is named with its cause. ``make own-ir-release`` compares all 20 IR figures with release 1.4's at the precision that each report prints, names each that rises, and fails on a rise over 0.005% (its bad input lowers one of release 1.4's figures).

Review of the release 2.0 change
--------------------------------

The change for release 2.0, a second speed grade, was reviewed as it was first proposed: both levels implemented afresh at 833.333 ps as ``dxb_slice_g2`` and ``dxb_g2`` with release 1.5's function cycle for cycle, four levers of timing closure judged at placement with SLVT up to 28%, the RTL and the outlines frozen after the first full pass whether or not it was clean, carriers at 150 MS/s, and release 1.5's feed rule built into the floorplan. One reviewer worked cases through the proposal against the requirements and release 1.5 as landed. The change was fixed as each row states. Its rows are marked 8.n.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 8.1
     - The first lever, synthesis for the new period, changes the synthesis script, whose hash is in every synthesis stamp, release 1.0's start and release 1.1's synthesis among them. The feed rule and the moved chain ends change floorplan and scan scripts that grade 1 shares, and in run r28 one change to the shared flow rebuilt every stage of both levels. New levels in the level list would also enter release 1.4's list, the mask and feed comparisons, the rail survey and the clock moves. ``make release-check`` runs first in ``make signoff``, so any such drift stops the run before either grade is judged, and release 1.5 had no hash list to hold it to.
     - Serious
     - ``release/1.5/SHA256SUMS`` holds both levels' DEF, netlist, SPEF and GDS and their views from run r31's clean build of commit 2ca2e49, and ``make release-check`` checks it after releases 1.0 to 1.4 before any grade 2 commit lands. Grade 2's settings, stage lists, synthesis settings and floorplan changes stand in files and level-keyed variables of its own, and the release lists and comparisons name grade 1's levels alone. A change to a shared script, the synthesis script or the Makefile lands only after ``make release-check`` passes on it.
     - ``make release-check`` (releases 1.0 to 1.5), first in every ``make signoff`` and in the release run of release 2.0, and its bad input with a changed release 1.5 hash (``own-test-release-start``)
   * - 8.2
     - Placed timing does not predict the tree. In run r31 the slice went from -22.5 ps placed to +31.5 ps after the clock stage's repair, and the top from +21.0 to -40.3 ps, and sign-off's worst slice path carries 32.9 ps of skew against it. Memory clock pins, clock-gate enables and the ports' reference at the mean clock arrival exist only after the clock stage, so a lever or a decision to restructure taken at placement can pass the 5% gate and then lose 60 ps at the tree.
     - Serious
     - Placed setup within 5% of the period stays the first gate. Every lever and the decision to restructure are judged on the clock stage's repaired timing and confirmed by the first routed pass in sign-off, and the memory, clock-gate, port and BIST paths are listed from the clock stage.
     - The trial's run record, with placed, post-tree and routed sign-off slack per path family and each lever's gain (``make path-families``, against release 1.5's stages timed at 833.333 ps by ``make path-families-grade1``), see runs r32 and r33. Synthesis for the new period was the only lever used: the slice's gain and mixer first stage went from -130.3, -76.3 and -72.6 ps (release 1.5's stages, placed, after the tree and routed) to -9.1, +28.5 and +26.9 ps, and the top's ports read -23.2, -3.3 and +8.0 ps in the flow's timer against +35.1 ps in sign-off.
   * - 8.3
     - The proposal could spend SLVT up to 28% to reach the 5% gate, then freeze the RTL and take the outlines as die-area goals after a first pass that was not clean. Closure would still have to find the remaining slack and the gap between the flow's timer and sign-off with only sizing and buffering left, while the cells grow 8 to 24% by the final layout inside a fixed outline. Release 1.0 was frozen only after run r03 met timing in every mode and corner.
     - Serious
     - Grade 2's RTL and outlines are frozen only after a routed pass meets setup and hold in sign-off in every mode and corner with SLVT at or below 20% per level, and the die-area goals are taken from that pass.
     - The routed pass's sign-off timing in every mode and corner and its SLVT share per level, recorded before the freeze, see runs r32 and r33: ``SIGNOFF PASS`` on both levels, setup +31.9 and +35.1 ps at SS and hold +10.5 and +10.8 ps at FF in func and bist (shift hold +10.5 and +10.8 ps), SLVT 10.55% and 9.49% (``make g2-slvt-share`` holds them to 20%)
   * - 8.4
     - At 1.2 GHz a clock leaf buffer draws about 27 uA at 1.25 times the virus power, against 24 uA at 1.0625 GHz. The 13 rail pieces of release 1.5's top that read up to 1.20 mV between two feeds 5.4 um apart would read about 1.36 mV, and every piece now over 0.89 mV would cross the 1 mV rule. A second feed at a free end does not help these pieces.
     - Serious
     - The top's core straps on M5 and M6 stand every 2.7 um and the slice's every 2.16 um, every row piece ends at a strap pair from the first floorplan, and each memory's clock buffer stands whole beside a strap (Blenheim-DXB specification, Speed grade 2). The rail survey runs after the clock stage and on the final layouts, and the straps are judged for timing and routing at global route.
     - ``make g2-rail-survey`` on grade 2's clock-stage database and final layouts, with no clock-carrying piece fed from one end and none over 1 mV along it at 1.25 times the virus power, and its bad inputs in ``own-test-feed-rule``, see runs r32 and r33: worst 0.583 mV in the slice and 0.646 mV in the top after the clock stage and on the final layouts, with no clock cell beyond any piece's outermost feed. At grade 1's 2.7 um the slice read 1.078 mV, and the slice's straps now stand every 2.16 um
   * - 8.5
     - Eight beats of 150 MS/s make 1,200.0 M beats a second against a 1,200.0 MHz clock, so the stream never idles, where grade 1 keeps 94 ppm of idle beats (132.8 MS/s against 1062.5 MHz / 8). The stream has no backpressure, so a source 1 ppm fast of ``clk_core`` loses a frame about every 6.7 ms.
     - Serious
     - Grade 2 serves carriers up to 149.985 MS/s, which is ``clk_core`` / 8 less grade 1's 94 ppm, and a 150.000 MS/s source must be locked to the reference of ``clk_core``. The specification and the integration notes both state it.
     - The bench's long runs with idle cycles at grade 1's rate, unchanged, since the testbench is locked, and the specification's rate table (Speed grade 2)

Four minor findings were taken up as well. Sign-off's clock check holds the top's port registers within 5% of the period of the mean clock arrival, 41.7 ps at 833.333 ps, where release 1.5's top reads 36.9 ps, so grade 2's top tree is built to that window, and it reads 21.3 ps at SS in func (run r32). The figures behind the proposal were corrected from run r31's reports. The slice's worst path takes 834.5 ps from the launch clock pin to its endpoint in sign-off (830.2 ps in the flow's timer). Chain 6 at ``scan_out[6]`` reads +19.9 ps in the flow's timer and +46.7 ps in sign-off against 470.6 ps, which would be about -34 and -7 ps against 416.7 ps. Chain 0 at slice 0's ``scan_in[0]`` would read about -12 ps in sign-off. ``bist_done`` and ``bist_fail`` are held to 50% of ``clk_core`` in bist, not of the scan clock. Grade 2's limits stood in the lock from the start, so sign-off's lock check failed until they were copied into ``signoff/``.

The budgets that the reviewer recomputed close, and the trial confirmed them (run r32): the whole block reads 1.106% on VDD at 1.25 times the virus power, every port budget is met in sign-off, and the outlines held. At 1.2 GHz dynamic power scales by 1.129, which takes the whole block's drop from 1.192% to about 1.35% at 1.25 times the virus power, against 3% per rail and 2% at clock cells. The composite output leaves 363 ps and the carrier input 458 ps from the clock edge. Hold does not depend on the period. The slice's outline grows with its final area at 54%, and the top's outline follows the slices, the band and the channels of at most 12 um.

Review of release 2.0's closure
-------------------------------

Grade 2's closure was reviewed as it was first proposed, after the grade had landed at its freeze (runs r32 to r34): grade 1's release bars, release 1.4's threshold stages run on the grade 2 layouts for 30% less leakage, then hand-off views and release 2.0. One reviewer worked the proposal through against the requirements, the rows above and the grade as landed. The change was fixed as each row states. Its rows are marked 9.n.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 9.1
     - The grade 2 top is synthesized against the grade 2 slice's slow view, and its floorplan stamp hashes the slice's views, which are written from the slice's last stage. Once that stage is the slice's threshold stage, the top would be synthesized and laid out again, and the top that closure had fixed would be gone. A flat judgment of the slice that read the grade 2 top would close a cycle in make, and sign-off's slice macro still named ``spare_final``'s GDS while the merged top followed the last stage.
     - Serious
     - The grade 2 slice's views before its swaps stand in ``build/dxb_slice_g2/preswap``, which the top's synthesis, its stages through ``spare_final`` and the slice's flat judgment read. Only the top's threshold stages, its GDS merge, sign-off's slice macro and the hand-off read the swapped slice's views, and sign-off's slice macro names the GDS that the top merges (``build/dxb_slice_g2/vt_final``).
     - The release run r36 from a clean checkout: the grade 2 top's synthesis, each stage's database and DEF through ``spare_final``, their netlists and parasitics and the slice's views before the swaps equal run r33's byte for byte (60 SHA-256 sums), and ``make signoff`` ran without a cycle
   * - 9.2
     - The threshold stages keyed their port guards on the level's name: the top's 50 ps port margin held only where the level is ``dxb``, the slice's port-cell list was written only for ``dxb_slice``, and the flat judgment was defined for ``dxb_slice`` alone under release 1.3's top. On the grade 2 levels both guards would drop silently, and ``vt_final`` would pass with an empty judgment.
     - Serious
     - Both guards follow the module that a level lays out. The grade 2 slice is judged under the grade 2 top before its swaps, with grade 2's top constraints and the port reference of row 9.3. ``vt_final`` fails where a flat-judged level's swapped port cells have no judgment in a file given, and where a level's port cells have neither guard. The scripts landed after ``make release-check`` passed on them (run r35).
     - ``own-test-vt-final-g2``: the grade 2 slice's ``vt_final`` with no judgment fails on its 655 swapped port cells, with a judgment of one port cell it fails on the first cell missing, and the grade 2 top's fails with the port margin taken off its module (run r36) and with a composite output buffer (``rebuffer67``) swapped from LVT to RVT, which keeps +37.2 ps, over the setup margin but under the port margin. Release 1.5's threshold scripts, keyed on the level's name, pass that input on the grade 2 top with no port margin at all (run r35). ``make release-check`` in runs r35 and r36. The grade 2 top's threshold stages give 8,229 cells a wider margin, 2,857 of them port cells outside the memory cones (run r35)
   * - 9.3
     - Flat port budgets counted from the register nearest the mean clock arrival, and candidates lie within hundredths of a ps of each other. The swap session fixes its budgets at its start and the final check picks again, so a flat figure reached before the swaps could fall after them, and a new clock buffer for the transition fix moves the pick the same way. Balancing the top's insertion to the slices' would move sign-off's top-only reference by about 23 ps.
     - Serious
     - Flat timing, the hand-off SDCs and the top's threshold stages count the top's port budgets from one register, ``u_delay.wave[15]$_DFF_P_/CLK``, the top's register nearest the mean arrival of the top's own registers at SS in func at the freeze, named in ``constraints/dxb_g2/port_reference.tcl`` and kept (Blenheim-DXB specification, Port reference). The flat setup was closed against it by putting the slice's scan-out buffers at SLVT, not by a looser budget or an exception. The tree was left as it was. The one clock driver that the transition fix changed lies outside the reference's branch, and the fix was judged in flat and sign-off terms. Flat timing runs on both swapped netlists before the hand-off views are written and stops them under +15 ps. No swap needed undoing: the slice's port cells keep +25 ps in the flat judgment and the top's +50 ps against the same register.
     - Flat timing of the whole block on the final netlists in every mode at SS and FF against +15 and +9 ps (``make g2-own-checks``, and again first in ``make handoff-g2``), with the reference named and its arrival against both means in each record: +25.0 and +10.7 ps, the reference +0.35 ps from the top's mean at SS (run r36). Its bad input ``own-test-flat-reference`` names a register that the top lacks

Three minor findings were taken up as well. Grade 1's release targets carry grade 1's power caps, which grade 2 fails at 1.2 GHz, so ``make g2-targets`` holds grade 2 to its own caps, its release run's figures plus 0.1% (20.718, 111.709 and 123.72 mW), reported as 14% over release 1.5. The 55 ps bar on clock transition has a check of its own, apart from the constraints' 60 ps limit (``make g2-clock-slew-bar``), and its bad input with grade 2's top at 58.48 ps at SS fails (``own-test-clock-slew-bar``). The 30% leakage target could have met the three-attempt rule, since most of the slice's leakage sat in the lane cones close to the 25 ps swap margin. The first attempt, release 1.4's rule as it stands, saved 43.6% of the whole block's standard-cell leakage at SS (1,804.4 to 1,017.0 uW, run r36), so no other attempt was needed.

Review of the long-reach derivative DXB-LR
------------------------------------------

The long-reach derivative DXB-LR was reviewed as it was first proposed: a top ``dxb_lr`` around release 1.5's slices, eight 2048 x 39 delay memories cleared after reset, the delay width, the memory and the clear length as parameters of release 1.5's units, an outline of 503 x 185 um, and a grade 1 controller said to work unchanged. The change was fixed as each row states. Its rows are marked 10.n. No run of the derivative has been made yet, so the last column names the check that must cover each row.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 10.1
     - The proposal said that a grade 1 controller works unchanged, but it moved two port edges. The clear of 2,048 words moved the first beat taken from edge 260 to about edge 2,052, and the longer memory test moved ``bist_done`` from ``b + 2563`` to about ``b + 20483``. A controller that starts its stream at edge 260 loses about 224 frames with no count or status, and its frame numbers in status byte 0 are off by 224. A BIST sequencer with the bench's limit of 3,000 cycles reports a hung test. Release 1.5 also ignores the delay write's bits outside ``[19:12]``, and the released bench sends a delay packet with all ones, which on DXB-LR sets a delay of 1,023.
     - Serious
     - The delay memories are not cleared. A frame counter forces a remote's sample to zero while ``n < D``, so beats are taken from edge 260. The interface and the integration notes list the longer memory test and the ``[21:20]`` field as the derivative's two differences at the ports.
     - The ``dxb_lr`` bench runs against the model: the first beat at edge 260, delays of 0, 1, 255, 256 and 1023, a swap from a short to a long delay before frame 1023, a delay write with bits ``[21:20]`` set, and ``bist_done`` at its stated edge (``test=long_delays``, ``test=bist`` and the four fault runs, on the RTL and both netlists, run r37)
   * - 10.2
     - Only the delay width, the memory and the clear length were to be parameters. The BIST length (2,562 edges) and limit (3,000) in the model's package, the watchdog of 80,000 cycles and the twelve fixed runs stayed as they were, so the BIST runs stop at 3,000 cycles. With the length corrected a fault run takes about 246,000 cycles, and the 36 faulted tests about 1.1 M cycles a bench pass against about 176,000 now, repeated in gate-level simulation and once for each mutant in CI.
     - Serious
     - The BIST length and limit, the watchdog and the fault runs are parameters. The fault runs of ``dxb_lr`` plant faults in the eight 2048 x 39 memories and in one memory of each slice, two or more a run. The run table's cycle counts are published before the bench lands.
     - The test plan's run table for ``dxb_lr``, 513,148 cycles over its 12 runs; sign-off's bench, gate-level and mutant checks of ``dxb_lr`` pass within their time-outs (run r37), and CI runs them
   * - 10.3
     - Release 1.0's file list reads the package, the BIST controller, the delay unit and the rounding from the working tree, and the synthesis stamp hashes every file that synthesis reads, so parameterizing them synthesizes every released level again. The list of changed units was short as well. The frame queue carries the delay in 8 bits and builds the mute mask around it, the egress takes the odd remote from the upper half of a 64-bit read, the rounding holds one 64-bit pair word, and the BIST controller walks 256 words. A delay of 1,000 would reach the delay unit as 232.
     - Serious
     - ``dxb_lr`` has its own package and its own file for every unit that changes and shares the units that do not. No file on a release list is edited.
     - ``make release-check`` (releases 1.0 to 2.0) in every ``make signoff``, with no released level built again, and ``test=long_delays`` with a delay of 1,000 through the whole path (run r37)
   * - 10.4
     - The requirements give the top a 1.5:1 rectangle. The proposal's outline is 503 x 185 um (2.72:1) and calls that ratio ``dxb``'s, while the layout check holds a top to 1.5:1 within 0.5%. The memories cannot be turned, since their pins are on M4.
     - Serious
     - 1.5:1 is ``dxb``'s slot in the released head-end. DXB-LR states its own outline as its requirement, with the reason (Blenheim-DXB specification, Long-reach derivative DXB-LR). The layout check holds ``dxb_lr`` to its stated ratio within 0.5% and to every other rule of the top.
     - The layout check on ``dxb_lr``'s final layout against its ratio (2.7171:1 against 2.72:1), channels, keep-out, edges and layers (run r37); the die-area goal of the frozen outline, 92,942 um2, for the locked limits

Three minor findings were taken up as well. The memory power estimate was corrected from 6.0 to 6.7 mW per 2048 x 39 memory. The released floorplan puts the clock, reset and test pins at half the die's width, which on DXB-LR lies over slices 1 and 3, so they stand at the slice block's middle channel. With the reads at fixed steps, memories 6 and 7 cannot write at steps ``k`` and ``k + 1`` as the others do, since the next frame's drain overwrites their pair register first, so the specification gives each memory's four steps with back-to-back frames.

Review of DXB-LR's closure
--------------------------

DXB-LR's closure was reviewed as it was first proposed, after the derivative had landed at its freeze (runs r37 and r38): the composite output registers moved into the east strip by a placement region, the tree rebuilt near memories 4 and 5, spares and decap after ``final`` as grade 2 has them, release 1.4's threshold stages for 40% less leakage of the top's own cells than r37's, hand-off views and release 3.0. The change was fixed as each row states. Its rows are marked 11.n. Run r39 is the working build of the closure, run r40 its release run from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 11.1
     - The threshold stages found the memories by a master-name pattern for ``fakeram_`` and ``fakeregfile_``, which ``fakeram7_2048x39`` does not match, so on ``dxb_lr`` no memory pin would take the 50 ps memory margin, with nothing to say so. The leakage script's memory pattern stopped on the same master, and the top's port margin named ``dxb`` alone.
     - Serious
     - One pattern matches every kit memory that the project uses (``fakeram_``, ``fakeregfile_`` and ``fakeram7_``) in the threshold stages and the leakage script, and the port margin names ``dxb`` and ``dxb_lr``, in one change of those stage inputs, which landed after ``make release-check`` passed on it: grade 1's and grade 2's threshold stages ran again and every release equalled its hashes (run r39).
     - ``make lr-vt-memories``: the swap log counts all eight 2048 x 39 memories under the memory margin, 4,414 cells on their paths (run r39). ``own-test-vt-final-lr``: a swap log that counts no memory fails, and ``vt_final`` given ``rebuffer3329``, a buffer into memory 1's write data, swapped SLVT to RVT fails at +32.7 ps, under the memory margin. The leakage report of ``dxb_lr`` runs to its end; the script before the change stopped on the 2048 x 39 memories (run r39)
   * - 11.2
     - ``dxb_lr``'s mode constraints took every port budget from the register at the mean clock arrival. The threshold stages read the constraints again at their start, flop swaps change clock-pin loads, and the register move, the tree change and the spares all move the mean, so each stage, sign-off and the hand-off SDC could pick another register, as grade 2's pick moved between ``vt_swap`` and ``vt_final`` (row 9.3).
     - Serious
     - ``constraints/dxb_lr/port_reference.tcl`` names ``u_rounding.g_pair[6].pair[50]$_DFF_P_/CLK``, the top's register nearest the mean arrival of its own registers at SS in func on ``spare_final`` (row 9.3's rule, ``make lr-port-reference``). The three mode constraints take it when a session sets it: the threshold stages, flat timing and the hand-off SDC. Sign-off keeps its own pick.
     - Flat timing of the whole block against the named register in every mode at SS and FF: +25.0 and +11.3 ps, the reference +0.02 ps from the mean of the top's 2,601 registers and +9.19 ps from that of all 18,637 at SS (run r39). ``own-test-lr-flat-reference`` fails on a register that the top lacks; ``make lr-handoff-reference`` finds the pin in every mode's hand-off SDC
   * - 11.3
     - A placement region that holds only the output registers is the mechanism that failed in r37: the fences kept the clock and repair buffers out, and the clock transition reached 124 ps and setup -394.6 ps. A region in the 9 um strip would push out the port buffers, the strip's leaf buffer, hold buffers, spares and decap.
     - Serious
     - No region. Global placement starts with the 74 composite output registers placed by script in the strip row nearest each pin, a gap left east of each, and fixed; the placement stage puts each register's inverter and buffers into that gap and fixes them after legalizing (``flow/dxb_lr/port_registers.tcl``). The rest of the strip holds the leaf buffers, hold buffers, spares and decap. Release 3.0's stages give ``bist_en`` a quarter period in the flow, not half, since that path alone read -395.5 ps at global placement once the registers stood 250 um from the pin; bist mode times it at half the period (row 13.1).
     - ``make lr-port-registers`` on the final layout at SS and FF, per bit, held to 30 um: 4.12 to 6.08 um from register to pin (89.71 to 255.92 um on r37's layout), clock-to-out spread 51.1 ps at SS and 20.7 ps at FF (161.6 and 73.3 ps), clock transition at the registers 32.5 ps at SS from five strip leaves, a spare cell within 29.8 um of every register (run r39); its bad input, the layout before placement, fails
   * - 11.4
     - "40% below r37's leakage" rested on a figure that no report held, and r37's final netlist cannot be rebuilt from the release commit once the registers and the tree change.
     - Serious
     - The top's own standard-cell leakage of r37's layout was measured with the mended script on run r38's clean build of 8a69d08, which equals r37 by its hashes: 294.44 uW at SS, SLVT 248.43 uW, committed with its run (``runs/reports/dxb_lr_leakage_r37.txt``, run r39). ``make lr-leakage`` holds ``vt_final`` to at least 40% below it and reports it against the same build's ``spare_final``, by threshold and unit.
     - ``make lr-leakage``: 98.17 uW at SS, 66.7% below r37's layout and 61.3% below the same build's ``spare_final`` (253.40 uW), runs r39 and r40; ``own-test-lr-leakage`` holds ``spare_final`` to the same target and fails at 13.9%

Three minor findings were taken up as well. Sign-off's configuration of ``dxb_lr`` names ``vt_final``'s DEF and GDS, and the recorded figures were taken again on that layout before the release run (``signoff run --record``, run r39: setup +39.0 ps, hold +12.5 ps, cell area 2,165.7 um2). The clock stage hangs each memory's clock buffer on the net one level above the nearest register leaf, and moving the output registers east did not change that net's level for memories 4 and 5, whose clock pins stand at the north end of the memory row (y = 173.9 um) while the composite pins stand in the south half of the east edge (y = 21.1 to 105.5 um). ``dxb_lr`` has a clock stage of its own with a tree rule: a memory whose nearest register leaf lies over 20 um from its clock pins gets its buffer midway between that leaf's driver and its pins, on the same net, and every net that takes memory buffers has its driver sized for them at the clock stage. The ECO stage's driver step-up then finds nothing to do, and memories 4 and 5's buffer inputs read 46.0 and 45.8 ps at SS (51.15 ps in r37 after the step-up). About 1% spares and every cell within 40 um of a cluster could not both hold over four memory channels and the strip; the distance governs, and the share is reported: 32 clusters of 352 cells, 2.25% of the top's cells, every cell within 38.2 um (run r39).

Review of the compact derivative DXB-C
--------------------------------------

DXB-C was reviewed as it was first proposed: ``dxb_slice_c`` and ``dxb_c``, release 1.5's RTL, bench and clock laid out afresh, the slice 2:1 at 70% utilization in place of 54%, a 1.5:1 top around it with channels of at most 12 um, the delay memories in one row east of the monitor, grade 1's stages and settings, IR judged at the first full pass, every release 1.5 figure of merit kept, and no area goal locked before the freeze. The change was fixed as each row states. Its rows are marked 12.n. Run r42 is the floorplan trial and run r43 the first full pass, which met every target of part 1 and froze the outlines.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 12.1
     - With the released top's floorplan terms a 110.7 x 55.35 um slice leaves about 23 um east of the keep-out for four memory channels, at most 5.8 um each, where the released floorplan needs 8.1 um and stops. A facing pair brings 128 read-data pins into each channel, the band has 6.1 um of rows above and below the memories, and memory 7 stands at the core's east edge beside the composite pins.
     - Serious
     - The specification derives the outline, band, rows and channels from the floorplan's own terms (Compact derivative DXB-C). A trial placed release 1.5's top netlist in the new outline around the new slice's abstract with the grid in place and routed it globally: all eight memories east overflowed on 34 gcell edges in the strips below them; memories 0 and 1 west of the keep-out with 8.1 um channels left one track over on one edge; with the slices also flush on the north and south edges (2.16 um more band), one track. The last is DXB-C's floorplan. Rows in the channels are removed, and the floorplan stops on a channel or band under its figures.
     - The trial's record, outline, band, rows, channels, global-route usage and overflow per layer and fill by unit (run r42). DXB-C's own top after placement: no overflow; after the tree: one track over on one edge; detailed routing of both levels with no violation; the layout check on both final layouts (run r43). One track of overflow remains in the trial and is listed as open.
   * - 12.2
     - Rail current per um follows row fill, which rises from 51.6% to about 70%. At grade 1's 2.7 um the slice's worst pieces would read about 1.2 to 1.3 mV against the 1 mV rule, and the pitch fixes the M5 and M6 tracks before pin escape is judged.
     - Serious
     - Rows end at strap pairs from the first floorplan: the slice's straps every 2.16 um, the top's every 2.7 um. The strap tracks stand in the layouts that the trial and both levels route globally.
     - ``make c-rail-survey``: no clock cell beyond its piece's outermost feed, worst piece 0.558 mV after the clock stage and 0.546 mV on the final slice, 0.601 and 0.585 mV on the top, at 1.25 times the virus power (run r43); global-route usage per layer with the grid in place (runs r42 and r43)
   * - 12.3
     - "Every release 1.5 figure of merit stands" takes in release 1.5's change bars, which a new layout cannot meet, and leaves the derivative without targets of its own.
     - Serious
     - DXB-C has its own target table (Targets of DXB-C), and the specification lists the release 1.5 rows that do not carry over and why. The 70% is DXB-C's own requirement with its reason, and the layout check keeps ``dxb_slice`` and ``dxb_slice_g2`` at 54%.
     - ``make c-targets`` (sign-off's setup and hold in every mode, the die area, the slice's utilization) and its bad inputs; ``own-test-c-layout-utilization``: release 1.5's slice fails DXB-C's 70% at 54.0%; the released levels' layout checks print the same lines before and after the change (run r43)
   * - 12.4
     - The bump grid anchored on the monitor leaves 46 um between the last column and the east edge, over slices 1 and 3's banks, and IR would first be judged at the first full pass, when only the outline or grid metal could mend it.
     - Serious
     - The flat whole-block IR analysis ran on the floorplan trial with release 1.5's instance powers at their new places, for both grids, before the slice outline was fixed (``make c-floorplan-ir``). The columns are centred across the die, both margins 28.52 um.
     - Floorplan-stage analysis at 1.25 times the virus power: centred 1.056% VDD and 1.087% VSS, anchored on the monitor 1.141% and 1.107% (run r42). On the first full pass: 1.136% and 1.190% on every cell, the same at clock cells, top's share at its clock cells 0.815% and 0.881%, slice's 0.134% and 0.156% (run r43)
   * - 12.5
     - With no die-area goal locked before the freeze, a fallback outline of 49,100 um2 (11% below release 1.5) would pass every lock check and sign-off and become the goal, and nothing locked would hold the 18% bar.
     - Serious
     - ``dxb_c``'s locked limits take a die-area goal of at most 45,456 um2 now. The slice's 70% is held by the project's layout check, since sign-off's utilization counts the bounding box.
     - Sign-off's goals check on ``dxb_c``: 44,069.5 um2; the layout check on ``dxb_slice_c``: 70.4% on the final layout, within 69% to 71% (run r43)

Six minor findings were taken up as well. Grade 1's placement density of 0.62 lies below the 67% that the slice's movable cells fill in its trimmed rows, so global placement takes its density from those rows, the cells' share plus 0.10 and never below 0.62 (0.766 on the slice, run r43). The floorplan script stops on a channel or band under its figures rather than shrinking the channels. Spares enter at a stage of their own after ``final``, once every cell is placed, and no repair follows them: 11 clusters on the slice within 18.8 um of every cell and 13 on the top within 28.2 um (run r43). The clock-cell shares are part of the targets and of ``make c-own-checks``. The slice's outline is whole rows, 201 rows of 0.27 um. The locked bench's pending row stays ``*``, and the released levels stay guarded by their hashes in ``make release-check``. A seventh, that part 2's threshold stages take grade 2's form and judge the slice's port cells under DXB-C's own top before its swaps, stands for part 2.

Review of the BIST enable's timing
----------------------------------

The requirements give the test pins 50% of the period, and the interface defines the memory test edge by edge with ``clk_core`` running: a test that ``bist_en`` leaves, even for one edge, starts again. Every level's bist constraints held ``bist_en`` at 1 by case analysis.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 13.1
     - ``bist_en`` reaches the March controllers and the valid registers unsynchronized, and no signed-off mode timed a path from it. A fall that reaches the controller's first register group before an edge and its ``check`` register after it sets ``done`` with the test unfinished, so ``bist_done`` rises with memories untested and ``bist_fail`` low. The released threshold stages, judged with the pin held, had taken its paths to RVT.
     - Serious
     - bist mode times ``bist_en`` at half the period at each top and at half the period plus the top's 129.412 ps at each slice's pin; the limits hold the tops to 50%. The released tops and grade 2's slice take a bist stage that steps the cells on its paths to lower thresholds, and ``dxb_lr``'s stage then sizes them, shortens the chains to its slices' pins and delays the composite registers' clock (releases 1.6 and 2.1; ``dxb_lr``'s stage is not released). Sign-off's port check passes the held pin, so ``make bist-en-timing`` shows that every level times it.
     - Sign-off of all seven levels (run r45), ``dxb_lr``'s bist stage at +1.6 ps after its own edits, under the release margin (run r46); ``make bist-en-timing`` and its bad inputs (runs r45 and r46)
