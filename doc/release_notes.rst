Blenheim-DXB release notes
==========================

Blenheim-DXB is released level by level. Grade 1, the slice ``dxb_slice`` and the top ``dxb`` at 1.0625 GHz, went through releases 1.0 to 1.5. Release 2.0 added speed grade 2 at 1.2 GHz as levels of its own, and release 3.0 added the long-reach top ``dxb_lr``. Releases 1.6 and 2.1 time ``bist_en`` in bist mode, which every earlier release held constant. Each release was signed off in a release run from a clean checkout of its commit, and ``make release-check`` holds every release to the hashes in ``release/``. The targets, figures and open items of the levels as released are in the README. The compact derivative DXB-C, ``dxb_slice_c`` and ``dxb_c``, is laid out with its outlines frozen (runs r42 and r43) and is not yet released.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
     - Levels changed
     - Change
   * - 2.1
     - b80c4e9
     - r45, working build
     - ``dxb_slice_g2``, ``dxb_g2``
     - Cells on the paths from ``bist_en`` stepped to lower thresholds
   * - 1.6
     - b80c4e9
     - r45, working build
     - ``dxb``
     - Cells on the paths from ``bist_en`` stepped to lower thresholds
   * - 3.0
     - 1ba455c
     - r40, with r41 from a clean checkout of 0d435b4
     - ``dxb_lr`` (new)
     - Long-reach derivative DXB-LR
   * - 2.0
     - fd3a503
     - r36
     - ``dxb_slice_g2``, ``dxb_g2`` (new)
     - Speed grade 2 at 1.2 GHz
   * - 1.5
     - 2ca2e49
     - r31
     - ``dxb``
     - Second feeds to supply rails fed from one end
   * - 1.4
     - 913e8e0
     - r29
     - ``dxb_slice``, ``dxb``
     - Threshold swaps for leakage
   * - 1.3
     - 590eb1a
     - r27
     - ``dxb``
     - Configuration lock as a metal-only revision
   * - 1.2
     - 1da3a68
     - r23
     - ``dxb_slice``, ``dxb``
     - Spare cells and decap
   * - 1.1
     - ec551ac
     - r20
     - ``dxb``
     - Remote mute as a patch of the routed top
   * - 1.0
     - a3ed9ee
     - r12
     - ``dxb_slice``, ``dxb``
     - First release

The feed fill of dxb (not released)
-----------------------------------

Releases 1.5 and 1.6 of ``dxb`` hold six M3 notches. Each feed of release 1.5 whose V3 stands 48 nm off its V2 joins the two via pads by an 18 nm jog, and the pads face each other 14 nm apart on both sides of it, against the kit's 18 nm M3 spacing: twelve gaps at x = 174.1 to 174.7 um, y = 94.7 to 116.9 um, on three VDD and three VSS feeds. The feed stage checked its shapes only against other nets, and sign-off's DRC deck leaves out M3 gaps at edges of 36 nm or shorter, so both passed them.

- A feed fill stage (``flow/common/feed_fill.tcl``) follows release 1.6's bist stage. It reads the feed stage's plan again and puts one M3 rectangle of the feed's own net over each pair of facing pads and the gap between them, after checking it against every other net as the feed stage checks its shapes. No cell, signal wire or via changes. Every scene's setup and hold in the stage's own timing equal the bist stage's; in sign-off the patches' capacitance on eleven nets, one clock net among them, moves setup from +33.7 to +34.4 ps (``bist_en`` to slice 0's pin), and hold (+11.1 ps) and power (97.872 mW) stay (run r47). ``runs/pictures/dxb_fill_1.6.png`` and ``runs/pictures/dxb_fill.png`` show one feed before and after.
- ``make fill-masks`` finds M3 alone changed against release 1.6, ``make metal-space`` finds no metal gap under its layer's spacing on any of the seven levels, over the whole die (release 1.6's top: twelve on M3), and sign-off passes on the stage (run r47).
- The stage is not released; no release run has built it. ``make handoff`` takes it, and ``make release-check`` still holds releases 1.5 and 1.6 as released, notches included. Release 1.6's views of the top now stand in ``build/dxb/release_1.6``.

Releases 1.6 and 2.1: the BIST enable timed
-------------------------------------------

The interface defines the memory test edge by edge with ``clk_core`` running, and a test that ``bist_en`` leaves, even for one edge, starts again, so the pin may change between any two edges; the requirements give the test pins half the period. Every earlier release held ``bist_en`` at 1 in bist mode by case analysis, so no path from it was timed: a fall reaching the March controller's first register group before an edge and its ``check`` register after it could end a test unfinished with ``bist_done`` high and ``bist_fail`` low (Blenheim-DXB design review, row 13.1).

- bist mode now gives ``bist_en`` half the period at each top's pin and half the period plus the 129.412 ps that the top keeps for its port buffer and wire at each slice's pin: 600.0 ps at grade 1 and on DXB-C, 546.1 ps at grade 2. The locked limits hold the tops to 50%, and the hand-off SDCs carry the budget. ``dxb_lr``'s flow constraints give it half the period, as the other levels' do.
- On the released layouts the tops missed the budget by 131.7 ps (``dxb``), 78.7 ps (``dxb_g2``) and 309.3 ps (``dxb_lr``) at SS, since the threshold stages, judged with the pin held, had taken its paths to RVT. ``dxb_c``, whose flow gave it half the period and which has no threshold stage, met it (+26.7 ps).
- A bist stage (``flow/common/bist_eco.tcl``) follows each released top's last stage and grade 2's slice: every cell on a path from ``bist_en`` under the 50 ps port margin steps one threshold down, round by round, in every mode and corner. Release 1.6 steps 118 of ``dxb``'s cells, and release 2.1 15 of ``dxb_slice_g2``'s and 123 of ``dxb_g2``'s. No cell moves and no wire changes: sign-off's frozen table holds logic, placement, pins, their order, the outline and every layer against the stage before, and ``make bist-masks`` finds only the SLVT and LVT drawing layers changed. ``dxb_slice`` is release 1.5's.
- Sign-off passes on all seven levels but ``dxb_lr`` (run r45). ``dxb``'s setup falls from +42.0 to +33.7 ps and the slice's to +25.3 ps, on its own path from ``bist_en``; grade 2's figures equal release 2.0's.
- ``dxb_lr`` has no new release. Its bist stage steps 189 cells and sizes the path, which left ``bist_en`` 32.8 ps short at SS in sign-off (run r45); a new run of its whole flow with the half period gave -44.7 ps, and func setup -78.1 ps. The stage now also shortens the buffer chains to the slices' pins, delays the clock of the composite output registers within sign-off's port skew limit and repairs hold off the paths from ``bist_en`` (``flow/dxb_lr/bist.tcl``), and passes sign-off with +1.6 ps of setup and +11.0 ps of hold (run r46). That is under the release margins of +20 ps in sign-off and +15 ps flat (+2.8 ps), so the stage is not released.
- The released stages keep reading the constraints that they were laid out or judged in (``constraints/released/``), so ``make release-check`` finds releases 1.0 to 3.0 equal to their hashes; ``release/1.6/SHA256SUMS`` and ``release/2.1/SHA256SUMS`` hold the new layouts and views.
- Sign-off's port check passes a pin held by case analysis, so it cannot show that the budget is applied: ``signoff/pending`` holds a tool row, and ``make bist-en-timing`` times ``bist_en`` on every level and fails on constraints that hold it again.

Release 3.0: DXB-LR, the long-reach derivative
----------------------------------------------

Release 3.0 adds DXB-LR, a long-reach derivative with a top of its own, ``dxb_lr``, which delays each remote by up to 1023 samples around four copies of release 1.5's slice. From a clean checkout of commit 1ba455c, ``make signoff`` gave ``SIGNOFF PASS`` on all five levels, every check of the project's own and every release bar of DXB-LR, and ``signoff run --release`` passed on ``dxb_lr`` (run r40).

DXB-LR is a derivative of grade 1 for remotes up to about 1.5 km of fibre away: the same block at 1.0625 GHz with a per-remote delay of 0 to 1023 samples (7.70 us) in eight 2048 x 39 memories, around four copies of release 1.5's slice, which is not laid out again. Its top, ``dxb_lr``, has its own RTL for the units that change (``rtl/lr/``, ``rtl/dxb_lr.f``), constraints (``constraints/dxb_lr/``), settings (``flow/dxb_lr/``, ``mk/dxb_lr*.mk``) and sign-off configuration, and its own outline of 502.524 x 184.950 um (2.72:1), which the specification states with its reason (Blenheim-DXB specification, Long-reach derivative DXB-LR). At the ports it differs from release 1.5 in the delay field, packet bits ``[21:12]``, and in the memory test, whose ``bist_done`` is first sampled high at edge ``b + 20483`` (Blenheim-DXB interface, Differences of dxb_lr). The testbench and model serve it through the define ``DXB_LR``. Its first routed pass, run r37 on commit 003de17, froze its RTL and outline; run r38 rebuilt it from a clean checkout of 8a69d08 byte for byte.

.. image:: ../runs/pictures/dxb_lr.png
   :width: 720px
   :alt: Final layout of dxb_lr: four slices in the west, the band with the top's cells and the monitor keep-out, the eight delay memories in one row, and the composite output registers in the egress strip at the east edge

The picture is drawn from ``dxb_lr``'s last stage, the bist stage of run r46, which changes release 3.0's layout only on the paths from ``bist_en`` and by three clock buffers and 14 hold buffers. ``runs/pictures/dxb_lr_thresholds.png`` shows the cells by threshold and ``runs/pictures/dxb_lr_spares.png`` the spare clusters.

Release 3.0 takes it to the margins of the released levels with the production stages that they have (Blenheim-DXB specification, DXB-LR closure stages): the 74 composite output registers placed by script beside their pins and fixed before the tree, with no placement region; a tree rule for delay memories 4 and 5, which stand east of every register leaf; spares and decap after ``final``; release 1.4's threshold stages with the memory margin on all eight 2048 x 39 memories and the port budgets counted from a named reference register; and its hand-off views (``make handoff-lr``). The RTL and outline did not change. The closure's working build is run r39 on commit 1ba455c, and its release run r40 built the same commit from a clean checkout (``runs/r39-dxb-lr-release-3.0-working.rst``, ``runs/r40-release-3.0.rst``). ``release/3.0/SHA256SUMS`` holds r40's ``dxb_lr`` layout, netlist, parasitics, GDS and views, which ``make release-check`` checks after release 2.0; run r41 built commit 0d435b4, which records the release, from a clean checkout with the same result and equal files (``runs/r41-release-3.0-check.rst``). Grades 1 and 2 stay as released: ``make release-check`` found releases 1.0 to 2.0 equal to their hashes after the shared threshold and leakage scripts changed (design review row 11.1).

``make signoff`` adds the release 3.0 steps of ``dxb_lr`` after both grades: sign-off, the project's own checks, the layout check, the SLVT share, the release targets, the 55 ps clock transition bar, the leakage target, the composite register report, the memory count of the threshold stages, the hand-off and every bad input of these checks (``mk/dxb_lr_checks.mk``, ``mk/dxb_lr_release.mk``, ``mk/dxb_lr_handoff.mk``).

``make handoff-lr`` writes DXB-LR's views to ``build/handoff_lr/`` after flat timing of the whole block, with the SDC, reference-pin and activity checks, and names the release 1.5 slice views by hash. The targets table of release 3.0, against the first pass r37, and its open items are in the README's DXB-LR section.

Release 2.0: speed grade 2
--------------------------

Release 2.0 adds a second speed grade. Grade 2 runs ``clk_core`` at 1.2 GHz (833.333 ps) with release 1.5's function cycle for cycle at every port, for head-ends with faster carriers: up to 149.985 MS/s, where a 150.000 MS/s source must be locked to ``clk_core``'s reference (Blenheim-DXB specification, Speed grade 2). Its levels ``dxb_slice_g2`` and ``dxb_g2`` lay out the modules ``dxb_slice`` and ``dxb`` from synthesis on, with their own constraints (``constraints/<level>_g2/``), settings (``flow/<level>_g2/``, ``mk/grade2.mk``), sign-off configurations and limits. Grade 1 stays release 1.5 byte for byte. Which grade to take, and grade 2's budgets, views and figures, are in the integration notes (Release 2.0).

Grade 2's RTL and outlines were frozen at its first routed pass (runs r32 and r33). Release 2.0 then took it to the release margins: release 1.4's threshold stages after ``spare_final`` on both levels, two fixes that take a lower threshold before the swaps, one named register for the top's port budgets in flat timing and the hand-off, and the grade's hand-off views (Blenheim-DXB specification, Threshold stages and release margins, Port reference). From a clean checkout of commit fd3a503, ``make signoff`` gave ``SIGNOFF PASS`` on all four levels, every check of the project's own and every release bar of grade 2, and ``signoff run --release`` passed on both grade 2 levels (run r36). Figures come from run r36, the release run from a clean checkout of commit fd3a503, whose grade 2 layouts equal those of the working run r35 byte for byte. The README's grade 2 targets table gives them beside the grade at its freeze (r33).

- The threshold stages swapped 4,375 cells of the slice (42.0% less leakage) and 1,710 of the top (59.4% less). Against release 1.5, grade 2's standard cells leak 15.6% more (1,017.0 against 879.9 uW) and the whole block draws 14.3% more power (123.60 against 108.12 mW), the grade's cost (``make g2-leakage``, ``runs/reports/g2_leakage.txt``).
- Flat setup was +9.9 ps at ``scan_out[6]``, launched from the last flop of slice 1's chain 2 and counted from a register of slice 1 that the flat pick took at the mean of the whole block. Against the top's named register it was +6.2 ps, and the scan-out buffers at SLVT took the worst scan output to +26.1 ps. The flat figure is now +25.0 ps, on the lane paths inside the slices.
- The top's clock transition of 58.5 ps came from one leaf net of 61 um with ten loads, whose driver now is LVT: 49.6 ps, with the subtree 14 ps earlier and the skew, sign-off and flat timing judged again.
- With the swaps in, the grade 2 top's synthesis and its stages through ``spare_final`` equal run r33's byte for byte (60 SHA-256 sums, run r36), since they read the slice's views before its swaps (``build/dxb_slice_g2/preswap``).
- Release 2.0 is commit fd3a503, signed off in the release run r36 (``runs/r36-release-2.0.rst``, with the working run in ``runs/r35-release-2.0-working.rst``). The commits after it change no layout, netlist or view: a bad input of grade 1's threshold stage that lacked the slice's list of port cells, which r36's first test run found (1c244cf), a third and a fourth bad input of the port guards (d3f92ff, and ea6233a, which ran on r35's build), the path-family report's timing of ``vt_final`` on its extraction (f30daf5), release 2.0's hashes (132e1d3), the sign-off record (69ab1c4) and the documents. r36's second test run, with these, failed every check on its bad input (115 failure lines).
- ``make handoff-g2`` writes grade 2's views to ``build/handoff_g2/`` after flat timing of the whole block, with the same SDC and activity checks as ``make handoff``. Grade 2 is a new implementation, so it has no mask list against grade 1. ``release/2.0/SHA256SUMS`` holds both levels' final layout, netlist, parasitics, GDS and views from run r36, and ``make release-check`` checks it after release 1.5.

Release 1.5
-----------

Release 1.5 adds second feeds to the top's M1 and M2 rail pieces that were fed from one end (Blenheim-DXB specification, Release 1.5 supply feeds). In release 1.4 the whole block's worst IR figure, 1.537% of VDD at 1.25 times the virus power, stood at the clock buffer of delay memory 5, whose rail in the 6 um strip between delay memories 4 and 5 runs from 168.75 to 174.744 um and is fed by the M5 strap at 169.672 um alone. Nothing that the Blenheim-DXB interface describes changed (revision 1.5), and the feeds are VDD and VSS metal only.

The change is one of VDD and VSS metal alone. No cell is added, removed, resized or moved, no signal wire changes and no function changes. Seventeen rail ends in the strip between delay memories 4 and 5 take a V2 to V4 stack that reaches a strap of their own net on M4, and the whole block's drop at delay memory 5's clock buffer, the worst figure of release 1.4, falls from 10.76 to 5.59 mV at 1.25 times the virus power. No IR figure rises, and every target of release 1.4 is still met. The slice's rail ends that would take a feed all face a memory, so the slice is release 1.4's byte for byte. From a clean checkout of commit 2ca2e49, ``make signoff`` gave ``SIGNOFF PASS`` from the ``signoff`` command on both levels, the frozen and equivalence checks included, and passed every check of the project's own; ``make handoff`` passed, and ``signoff run --release`` passed on both levels, with nothing in ``signoff/pending`` (run r31).

- ``make rail-survey`` (with ``make feed-ends``, which writes the top's list) lists every rail piece of a level's routed DEF with its feeds, its free ends beyond the outermost feeds, the clock cells there and the drop along it, solved at 1.25 times the virus power from the instance powers and layer resistances of sign-off's IR analysis, with M1 and M2 in parallel (27.91 ohm per um) and each feed's stack in series (20.2 ohm for the grid's stack). For the rail of delay memory 5's buffer it gives 3.938 mV from the feed to the buffer at the power of sign-off, against 3.94 mV worked by hand in run r25. On release 1.4's layouts with the IR analysis of run r29, the top has 2,635 pieces and 9,985 feeds, and 71 free ends take a feed (a clock cell wholly beyond the outermost feed, or more than 1 mV along the rail beyond it, where the 6 ends within 0.3 mV under the bar stayed under it by sign-off's pin voltages as well). The slice has 411 pieces, and its 2 selected ends face memories.
- The ``feed`` stage follows the top's ``vt_final``. It places on each selected end the first stack from the end inward that breaks no rule: V2 and V3 on the rail with the grid's M3 pad, an M4 piece up to two M4 pitches above or below the rail to the nearest strap of the rail's own net beyond the end, and a V4 under that strap only, passing under the other net's strap. Each shape is checked against both nets' shapes first, then every signal wire, pin, obstruction and blockage, and against cells that have M2 shapes of their own, which the placement check counts as blocked. 17 ends took a feed, all in the strip between delay memories 4 and 5, with the buffer's VDD and VSS rails among them. 53 ends face a memory whose M1 to M4 obstruction covers every strap of their net within reach, and one (VSS at y = 77.76 um) has no legal place (``runs/reports/feeds.txt``). The stage times every mode at SS, TT and FF again on its own extraction, and no scene moved.
- The slice's ends all face memories, so the slice's layout, netlist, parasitics and views are release 1.4's byte for byte, and only the top changed. ``make release-check`` checks release 1.4's layouts of both levels and the slice's views against ``release/1.4/SHA256SUMS`` after releases 1.0 to 1.3. Sign-off's ``[frozen]`` table on the top keeps the logic, base layers, placement, pins, pin order, outline and every routing and via layer against release 1.4, with VDD and VSS excepted by name: 0 cells changed and 2 nets routed again. Sign-off refuses a frozen start that equals the final layout, so the slice's table stays against release 1.3, and the hash check proves its layout.
- ``make gds-feeds`` compares each level's GDS with release 1.4's cell by cell and fails on a removed shape or cell, a shape or via outside the feed boxes, or a changed cell. In the top cell only V2, M3, V3, M4 and V4 changed, all inside the 17 feed boxes, with 17 new instances of each of the grid's three via cells, and every other cell, the slice cell included, is unchanged. That list is the hand-off's mask list.
- IR before and after, at 1.25 times the virus power in the whole-block analysis and at the virus power in sign-off (runs r29 and r31, ``runs/reports/ir_release.txt``). ``make own-ir-release`` fails if any of the 20 figures rises by more than 0.005% of the supply, and none rose.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Whole block, VDD, every cell
     - 1.537% at delay memory 5's clock buffer
     - 1.192% at slice 0's bank 2 clock buffer
   * - Whole block, delay memory 5's clock buffer, VDD and VSS
     - 10.76 and 7.91 mV
     - 5.59 and 2.36 mV
   * - Whole block, the top's clock cells, VDD and VSS
     - 1.537% and 1.130%
     - 1.021% and 0.925%
   * - Sign-off, top, VDD
     - 1.094% at delay memory 5's clock buffer
     - 1.066% at slice 2's pins
   * - Sign-off, top, delay memory 5's clock buffer, VDD and VSS
     - 7.66 and 5.18 mV
     - 3.82 and 1.88 mV
   * - Clock-cell check, the top's own cells, VDD and VSS
     - 1.094% and 0.740%
     - 0.635% and 0.664%
   * - Every other figure (slice, slice clock cells, missing bumps, VSS per rail)
     -
     - unchanged

- The new shapes couple to the wires near them, so both levels were extracted and timed again. No clock pin of the flat design moved by more than 0.04 ps at SS or 0.02 ps at FF against release 1.4 (``make clock-moves``), and skew, clock transition and the flat timing's figures are release 1.4's. The hand-off SDCs are release 1.4's byte for byte. Sign-off's own choice of the register nearest the mean clock arrival, from which it counts the top's port budgets in shift, moved from ``u_egress.m_axis_cmp_tdata[33]`` to ``u_rounding.g_pair[5].pair[62]``, 0.3 ps earlier, so the removal of ``rst_n`` at the reset synchronizer fell from 11.31 to 11.06 ps.
- The survey of the final layouts (``make own-rails``) finds every end that still takes a feed among those that the stage listed as impossible. ``runs/pictures/dxb_feeds.png`` marks the feeds (filled) and the ends left (outlined), and ``runs/pictures/dxb_strip_1.4.png`` and ``dxb_strip_1.5.png`` show the top of the strip between delay memories 4 and 5 before and after, with VDD rails red, VSS rails blue, the strap pairs outlined and the feeds green.
- The release run, r31, took ``make signoff``, ``make handoff``, every own check's bad input and ``signoff run signoff/<level>.toml --release`` on both levels from a clean checkout of commit 2ca2e49, with ``SIGNOFF PASS`` on both levels (``runs/r31-release-1.5.rst``). The working run r30 has its own record.
- ``vt_final``'s own checks now have bad inputs: a swap under the setup margin, a NAND2x1 turned into a NOR2x1, and a cell moved by one site (``make own-test-vt-final``), and release 1.4's layouts stay byte for byte as released.

These rows of grade 1's targets table judged the change itself (run r31).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - dxb_slice
     - dxb
   * - Supply metal alone (release 1.5)
     - frozen logic, base layers, placement, pins, pin order, outline, every routing and via layer, VDD and VSS excepted
     - release 1.4's layout and views byte for byte
     - 0 cells added, removed, resized or moved, 2 nets routed again (VDD, VSS); GDS differs on V2, M3, V3, M4 and V4 inside the 17 feed boxes alone
   * - Rail pieces with a clock cell fed from both ends, no piece over 1 mV along it at 1.25 times virus power (release 1.5)
     - every free end that can take a feed without moving a wire or cell
     - 2 ends selected, both facing a memory, none fed
     - 71 ends selected, 17 fed, 54 left with their reason (53 face a memory, 1 has no legal place); 13 pieces over 1 mV between two feeds (up to 1.20 mV)
   * - Drop at delay memory 5's clock buffer, whole block, 1.25 times virus power
     - release 1.5: at least 3 mV below release 1.4's 10.76 mV
     - 5.59 mV VDD, 2.36 mV VSS (7.91 mV in release 1.4)
     -

Release 1.5 is commit 2ca2e49, signed off in run r31. The commits after it record that run, let the rail survey print its trace of the memory 5 buffer's rail, and let the feed pictures, the two GDS comparisons, the LEF readers and the survey's reading of sign-off's pin voltages share code with the project's existing scripts in place of copies. After those, the working build gave the same feed DEF, survey tables, GDS reports and pictures as run r31, and the touched checks and their bad inputs passed.

``make release-check`` checks both levels' release 1.5 layouts, netlists, parasitics, GDS and views against ``release/1.5/SHA256SUMS``, and every later release and speed grade must leave them as they are.

Release 1.4
-----------

Release 1.4 recovers leakage on the routed layouts of both levels of release 1.3 by swapping standard cells to higher thresholds (Blenheim-DXB specification, Release 1.4 threshold swaps). The kit's three flavours of a cell share its outline, pins and metal, so no cell moved and no wire or via changed, and nothing that the Blenheim-DXB interface describes changed (revision 1.4). The slice's SLVT share fell from 11.8% to 4.3% and the top's from 5.4% to 0.45%.

Leakage of the standard cells, from ``make leakage``, which fails unless the whole block's falls by 40% at SS, against release 1.3's netlists rebuilt in the same build (run r29). The kit's memory views give only a placeholder leakage, so the memories are left out.

.. list-table::
   :header-rows: 1

   * - Standard cells
     - SS, release 1.3
     - SS, release 1.4
     - Saved
     - TT, release 1.3
     - TT, release 1.4
   * - dxb_slice, one copy
     - 392.65 uW
     - 208.33 uW
     - 46.9%
     - 56.53 uW
     - 26.27 uW
   * - dxb, its own cells
     - 111.87 uW
     - 46.61 uW
     - 58.3%
     - 15.26 uW
     - 4.68 uW
   * - Whole block
     - 1,682.47 uW
     - 879.92 uW
     - 47.7%
     - 241.37 uW
     - 109.76 uW

Power under the virus run at TT, from sign-off's power check (run r29). The release 1.3 figures come from that check on the rebuilt release 1.3 layouts, each in a folder of its own (run r28, whose release 1.3 layouts equal run r27's by their hashes, ``runs/reports/power_release_1.3.txt``). The top counts each slice as macro power, and the whole block's figure is the flat analysis of ``make own-ir-block``.

.. list-table::
   :header-rows: 1

   * - mW
     - dxb_slice, 1.3
     - dxb_slice, 1.4
     - dxb, 1.3
     - dxb, 1.4
   * - Total
     - 18.295
     - 18.138
     - 98.530
     - 97.867
   * - Internal
     - 6.238
     - 6.121
     - 3.268
     - 3.242
   * - Switching
     - 3.614
     - 3.599
     - 2.071
     - 2.068
   * - Leakage
     - 0.043
     - 0.019
     - 0.012
     - 0.004
   * - Clock
     - 1.916
     - 1.913
     - 1.217
     - 1.217
   * - Sequential
     - 4.633
     - 4.560
     - 2.253
     - 2.243
   * - Combinational
     - 3.314
     - 3.234
     - 1.793
     - 1.768
   * - Macro
     - 8.432
     - 8.432
     - 93.265
     - 92.639
   * - Whole block, flat
     -
     -
     - 108.97
     - 108.12

- ``make release-check`` now also checks release 1.3's routed top, with the slice views that it read, against ``release/1.3/SHA256SUMS``, whose hashes equal run r27's build. Release 1.2's slice views stand in ``build/dxb_slice/release_1.2``, which the rebuilt release 1.2 and 1.3 tops, their GDS and the hash checks read. Only the top's release 1.4 stages read the slice's new views.
- Two stages follow each level's release 1.3 layout. ``vt_swap`` swaps in batches of 100, timed in every mode at SS, TT and FF in one session, and keeps a swap only where the worst path through the cell holds +25 ps of setup at SS (+50 ps on a path from or to a memory pin, and at the top between a port and its first register or slice pin), hold and removal hold +9 ps, the nets that it drives stay within 90% of their transition limit, and no limit is broken anywhere. ``vt_final`` writes the layout after the flat judgment below and times every swap once more. Both stages gave the same layouts, byte for byte, when run again.
- The slice took 4,214 swaps (486 SLVT to RVT, 1,263 SLVT to LVT, 2,465 LVT to RVT) and the top 1,128 (472, 140 and 516). Swaps that were undone: in the slice 4,916 for setup and 306 for the memory margin, in the top 78 for setup, 77 for the port margin and 38 for the memory margin. None was undone for hold, transition, capacitance or fanout.
- The slice's 638 swapped cells next to its ports were judged in the flat design under release 1.3's top at SS in every mode. Three, the chain end ``g_lane[0].u_lane.carrier_q[7]`` and two buffers on slice 1's ``scan_out[2]`` path, read -20.5 ps there and got their masters back.
- Sign-off's ``[frozen]`` tables keep the logic, the placement, the pins, their order, the outline and every routing and via layer against release 1.3: 4,214 and 1,128 cells resized, none added, removed or moved, no net routed again. ``make gds-masks``, which fails on any other layer and on a placed cell that moved or changed function, finds only the SLVT (97/0) and LVT (98/0) implant layers changed on both levels, every placed cell in its place with the same function, and the same swap counts. The SPEF holds release 1.3's extraction with the new masters in its cell annotations. At the top nothing else differs, and in the slice 69 lines differ in the sixth digit of a value.
- Flops were swapped too, which lowers their clock pin load. No clock pin of the flat design moved by more than 0.18 ps at SS and 0.15 ps at FF (``make clock-moves`` against release 1.3), the skew is 57.6 and 33.2 ps and the clock transition 51.6 ps, as in release 1.3. The hand-off SDCs equal release 1.3's byte for byte, so their reference pins stay. The flat timing's reference register moved from slice 3's ``u_mixer.qq_high[5]`` to slice 1's ``u_mixer.out_q[6]``, which shares the clock root of slice 1's ``scan_out[2]``, so the flat slack at ``scan_out[6]`` rose from 21.0 to 28.7 ps, and the worst flat path is now inside slice 1's gain stage at +25.0 ps.
- Sign-off's setup slack fell from 40.3 to 29.8 ps in the slice, where the swaps used the slack of the gain and mixer paths down to the margin, and from 42.7 to 42.0 ps at the top. Sign-off's equivalence of each final netlist with the same synthesis and its check against the RTL passed, as did the gate-level runs of the bench on the final netlists.
- The release run, r29, took ``make signoff``, ``make handoff``, every own check's bad input and ``signoff run signoff/<level>.toml --release`` on both levels from a clean checkout of commit 913e8e0, with ``SIGNOFF PASS`` on both levels (``runs/r29-release-1.4.rst``). ``runs/pictures/dxb_slice_thresholds.png`` and ``runs/pictures/dxb_thresholds.png`` show the cells by threshold.
- Most of the SLVT cells left sit on the slice's lanes, 778 of its 995 in the mixers and gain stages, on paths that would drop below the margin. The clock network keeps 27 SLVT cells in each slice and 36 in the top by rule, and they leak 13.4 and 11.3 uW at SS.

This row of grade 1's targets table judged the change itself (run r29, the same in run r31).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - dxb_slice
     - dxb
   * - Threshold swaps alone (release 1.4)
     - frozen logic, placement, pins, pin order, outline, every routing and via layer
     - 4,214 cells resized, 0 added, removed or moved, 0 nets routed again; GDS differs on the SLVT and LVT implants alone
     - 1,128 cells resized, 0 added, removed or moved, 0 nets routed again; GDS differs on the SLVT and LVT implants alone

Release 1.3
-----------

Release 1.3 adds a configuration lock (Blenheim-DXB interface, revision 1.3). The packet check is a 6-bit exclusive OR, so about one corrupted packet in 64 passes it and can rewrite a live route, delay or page. Opcode 5 now locks or unlocks the configuration from ``P[12]``, from the next frame on, and while it is locked route-table writes, delay writes and swaps are rejected with reason 6. Mute writes pass, reset unlocks, and the reserved opcodes are 6 to 15, so a head-end that probed the reject path with opcode 5 must use 6 to 15 (integration notes, Release 1.3).

Only the top's decoder changed, and the change was made as a metal-only revision of release 1.2's routed top (Blenheim-DXB specification, Release 1.3 metal patch). The patch is written by hand in ``flow/dxb/lock_patch.txt``: 85 pin moves that put 16 gates, five wire drivers, the lock register, its clock gate and its clock buffer on 24 spare cells of clusters 00, 05, 07 and 11, move eight released pins to other nets, one of them to join the lock register to chain 17. The ``lock`` stage moves the pins, checks each one's released net and that no cell was added, moved, turned or resized, and routes the touched nets globally, where the patch was first judged. ``lock_final`` routes them in detail, with no antenna repair, since a diode would change the base layers. ``runs/pictures/dxb_lock.png`` shows the used spares and the patched nets.

- ``make release-check`` now checks release 1.2's routed top and slice views, against ``release/1.2/SHA256SUMS`` from run r23, after the starts of releases 1.0 and 1.1. Release 1.1's decoder and file list stand in ``release/1.1/``, and release 1.1's patch is made from their synthesis, which equals release 1.1's netlist byte for byte.
- Sign-off's ``[frozen]`` table keeps the base layers, pins, pin order and outline against release 1.2's routed top: 0 cells added, removed, resized or moved, 55 nets routed again (run r27). ``make gds-layers``, which fails if a placed cell differs, finds M2 to M7 and V1 to V6 changed and every placed cell the same.
- Sign-off's equivalence of the final netlist with the new RTL's synthesis, and its check against the RTL, both passed. The gate-level runs of the bench, which take the lock through reset, scan shift and memory BIST, passed on the final netlist.
- The lock register is clocked through its cluster's clock gate and buffer from the parent net of the decoder's leaves, at 455.8 ps at SS, within the decoder's 430.6 to 476.1 ps. The skew is 57.6 ps at SS and 33.2 ps at FF, as in release 1.2. The rerouted clock net moved 101 released clock pins by 1 to 8.2 ps at SS (``make clock-moves``). Sign-off's setup slack fell from 43.4 to 42.7 ps and its worst hold, the removal of ``rst_n`` at the reset synchronizer in shift at FF, from 13.9 to 11.5 ps, since that synchronizer's clock moved 2.4 ps later.
- The own checks read the patch list: a used spare is a design cell (chained, clocked, in skew and latency) and every other spare keeps the spare rules. The spare report gives used and left per cluster.
- The bench covers the lock in its 12 runs, with 100% of lines and branches. Sign-off's mutant draws 1 to 4 at the top met both rates (test plan, Mutants that survive).
- A first clean release run, r26, failed at the top, since no stage built the new RTL's synthesis that sign-off's equivalence and gate-level checks read once release 1.1's patch took its own sources. ``make signoff`` now builds it, and run r27 passed on the fixed commit (``runs/r27-release-1.3.rst``).

Release 1.3 also traces the rise of sign-off's top IR figure at the clock buffer of delay memory 5 from 0.938% (release 1.1) to 1.095% (release 1.2), by experiment with sign-off's IR check alone on edited copies of release 1.2's top (run r25). The buffer's VDD rail in the 6 um strip between delay memories 4 and 5 is fed from one end only, and the analysis merges every cell's supply pin into its nodes. Release 1.1's fillers, with a supply pin every 0.108 um, pulled the M1 nodes off the M2 nodes, and the vias between them then carried current along the rail as if it had more metal. With the wider decap the nodes line up and the rail reads as M1 and M2 in parallel. Putting release 1.1's fillers back into the two rows of that rail alone restores 0.938%, and removing the spares or the strip's decap changes nothing. A hand calculation of the rail gives 3.94 mV from its feed to the buffer, against 3.96 mV in release 1.2's model and 2.85 mV in release 1.1's, so release 1.2's figure is the faithful one. No released geometry was changed for it.

This row of grade 1's targets table judged the change itself.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - dxb_slice
     - dxb
   * - Metal and vias alone (release 1.3)
     - frozen base layers, pins, pin order, outline
     - unchanged, release 1.2's views byte for byte
     - 0 cells added, removed, resized or moved, 55 nets routed again; GDS differs on M2 to M7 and V1 to V6 alone (r27)

Release 1.2
-----------

Release 1.2 adds spare cells and decap to both levels and changes no RTL, port, pin, outline or scan chain (Blenheim-DXB specification, Spare cells, Decap and fill, Release 1.2 spare stages). A cluster holds one tied cell of each kind that a metal fix is expected to need: a scan flop, a clock gate, a clock buffer, NAND2, NOR2, AOI22, OAI22, XOR2 and an inverter, with its own tie cells, all of the regular threshold in the smallest drive. The slice takes the 17 clusters that fit under its 54% utilization, and the top the 13 that bring every placed cell within 40 um of one. Decap fills the free sites before the detailed route, and filler cells the gaps left. ``runs/pictures/dxb_slice_spares.png`` and ``runs/pictures/dxb_spares.png`` mark the clusters and the decap.

The slice's release 1.0 views, which releases 1.0 and 1.1 shipped, stand in a folder of their own for the rebuilt release 1.0 and 1.1 tops. ``make signoff`` first rebuilds the slice's release 1.0 views, release 1.0's routed top and release 1.1's routed top and checks them against ``release/1.0/SHA256SUMS`` and ``release/1.1/SHA256SUMS``, whose release 1.1 hashes come from run r20, the clean build of commit ec551ac. The spare stages then start from those layouts with every released cell locked. Sign-off's frozen check counts 187 cells added to the slice and 143 to the top, none removed, resized or moved, and 52 and 38 nets routed again. Setup, hold, skew, clock transition and the whole block's IR drop are within 0.2 ps and 0.01% of release 1.1's. The flat setup slack rose to 16.8 ps, because the new extraction moved the flat timing's reference register (integration notes, Timing figures and their correlation). The hand-off SDCs of both levels equal release 1.1's.

Release 1.2 also arms each planted memory fault for one memory test only, so that the four fault runs test every one of the 36 memories alone, slice 2 included, and the memory models share one fault-plant package (test plan, Runs). Sign-off's mutants were drawn four times on each level with this bench (test plan, Mutants that survive). The release run, r23, took ``make signoff``, ``make handoff``, every own check's bad input and ``signoff run signoff/<level>.toml --release`` on both levels from a clean checkout of commit 1da3a68, with ``SIGNOFF PASS`` on both levels (``runs/r23-release-1.2.rst``). The rehearsal r22 on commit d298a92 and the working run r21 have their own records.

This row of grade 1's targets table judged the change itself.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - dxb_slice
     - dxb
   * - Every released cell in place (release 1.2)
     - frozen placement, pins, pin order, outline
     - 187 cells added, 0 removed, 0 resized, 0 moved, 52 nets routed again (r23)
     - 143 cells added, 0 removed, 0 resized, 0 moved, 38 nets routed again (r23)

Release 1.1
-----------

Release 1.1 (commit ec551ac, run r20) adds remote mute: opcode 4 writes a 16-bit mask that zeroes each muted remote's half of every beat from the output frame after the write's frame, status bytes 6 and 7 carry the mask, and opcodes 5 to 15 are reserved (Blenheim-DXB interface, revision 1.1). Only the top's RTL changed. The slice's RTL, netlist, layout and hand-off views are release 1.0's, and ``make signoff`` first checks their hashes and those of the top's start against ``release/1.0/SHA256SUMS``, written from a rebuild of release 1.0 (run r14).

The top was made as a patch on release 1.0's routed top (Blenheim-DXB specification, Release 1.1 patch). The top's release 1.0 sources stand in ``release/1.0/``, and the layout flow rebuilds the routed top from them byte for byte. The patch stages copy in the new synthesis's logic for the 69 new registers, 6 new clock gates and the registers whose input logic changed, place only new cells, join the new flops to the top's own chains and give the new clock gates a leaf buffer of their own beside their released siblings. Repair touches only new cells and the nets that they drive. Sign-off's frozen check counts 498 cells added, 145 released cells removed (each listed with its reason in ``signoff/dxb.toml``), none resized or moved, and 1,033 nets routed again. The released clock pins moved by at most 5.4 ps at SS and 2.8 ps at FF (``make clock-moves``). The top's own scan chains grew from 532 flops each to 549, 549, 549 and 550. ``runs/pictures/dxb_patch.png`` shows the new cells.

Release 1.1 also takes the closure excerpts and the worst paths from the release run by script, explains why the flow's timer, sign-off and the flat timing differ at the top (integration notes, Timing figures and their correlation; run r15), and gives the memory models a fault that the bench plants, which catches the memory-test mutants that release 1.0 left. Its run, r20, took ``make signoff``, ``make handoff``, every own check's bad input and ``signoff run signoff/<level>.toml --release`` on both levels from a clean checkout of commit ec551ac, with ``SIGNOFF PASS`` on both levels (``runs/r20-release-1.1.rst``). A first release run, r18, on commit 74dd35e gave the same figures; the bench then gained a memory-fault run for slice 1 after sign-off's further mutant draws (run r19).

Release 1.0
-----------

Release 1.0 is commit a3ed9ee. It closed the whole block's IR drop with each slice cell at its own current, one clock-path transition limit per level with the trees built to it, the die-area goals at the frozen outlines, hand-off constraints that read without any other file, the virus activity as a hand-off view, and the integration notes. Its run, r12, took ``make signoff``, ``make handoff`` and ``signoff run signoff/<level>.toml --release`` on both levels from a clean checkout.

RTL freeze, outlines and cell counts
------------------------------------

The RTL was frozen at commit e9bd79f (Blenheim-DXB specification, RTL freeze), with outlines of 126.36 x 63.18 um for the slice and 288.36 x 192.24 um for the top. Release 1.1 changed the top's RTL as an ECO (commit 724bc71) and kept both outlines, release 1.2 changed no RTL, release 1.3 changed the top's decoder (commit 500e1a8), and releases 1.4 and 1.5 changed no RTL.

The whole block holds 12% fewer cells than the estimate. The top's datapath is narrow and most of its storage is in the eight delay memories, so its first synthesis gave 6,560 cells of its own against the estimate of 14,000 (r01), and the slice came to 23,007 against 26,000.
