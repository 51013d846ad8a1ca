r46: dxb_lr's bist stage meets sign-off on bist_en
==================================================

Working build of one machine, from the checkout of a859867 (run r45's build) to commit c45a38e, whose files make every layout below. Only ``dxb_lr``'s bist stage changed layout; the bist stages of ``dxb``, ``dxb_slice_g2`` and ``dxb_g2`` ran again on the new ``flow/common/bist_eco.tcl`` and ``make release-check`` found releases 1.0 to 2.1 and 3.0 equal to their hashes. Flow figures are the stage's own timer with its own extraction; sign-off figures are ``signoff run`` with its own extraction. Timing on memory paths rests on the typical-only memory views.

The tool row, tried again
-------------------------

``signoff`` 1.6d, ``--only sdc,slack,clocks,constrained,exceptions`` on ``dxb``'s final layout with the bist constraints kept as released (``constraints/released/dxb/bist.sdc``, ``bist_en`` held at 1): every check passed, ``input_delay/bist`` with "holds at 3 corners" and "0 inputs have no set_input_delay". The port check still passes a held pin, so the ``tool:`` row stays in ``signoff/pending``.

What limited run r45's stage
----------------------------

On run r45's bist layout of ``dxb_lr``, with sign-off's extraction and the flow's timer:

- The paths from ``bist_en`` to the composite output registers missed by up to 32.5 ps at SS in bist (``tdata[68]``, ``tdata[47]``), through the pin's buffers, the enable logic (OR2, INV, AND2, INV), a three-level buffer tree to the 74 registers and each register's NOR2. The registers hang on five leaves (104 to 108); leaves 105 to 108 lie under one branch (``clkbuf_6_8_0``) that clocks nothing else, and leaf 104 shares its parent with leaves 101 to 103. Their clock arrived 541 to 561 ps after the pin at SS, the outputs to the pins kept 239 to 257 ps of setup slack at SS, and hold at the D pins kept 28.0 ps at least at FF.
- The paths to the slices' ``bist_en`` pins missed too: -17.6 ps (slice 0), -16.8 ps (slice 3), -12.8 ps (slice 1). The pin stands at x = 146.4 um on the south edge; its chain runs 62 um north between slices 2 and 3 to a junction buffer, and then west through a BUFx3 and two more buffers to slice 0, and east through the buffer that also drives the enable logic and two more to slices 1 and 3, one of them 1.5 um from slice 3's pin.
- Timing repair on that layout, with the composite registers delayed, left the slices at -14.2 ps; with buffer removal allowed among its moves, -14.1 ps.

Trials of the stage
-------------------

Each trial reran the stage from release 3.0's layout (about 70 s on 8 threads); sign-off ran only its timing checks where noted.

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow, worst from ``bist_en``
     - Sign-off
     - What it showed
   * - Chains shortened (two buffers out, the east slices fed from the junction), two clock buffers per branch, then ``repair_timing -hold``
     - +0.6 ps
     -
     - The hold repair put three BUFx2 (76 ps) on the D pin of ``tdata[11]``, which the path from ``bist_en`` shares
   * - Hold repaired at the last pin off the paths from ``bist_en``, the buffer before slice 0's pin out too, two clock buffers per branch
     - +1.8 ps
     - setup +3.0 ps; port skew 62.1 ps, over 47.1 ps
     - Sign-off holds port registers within 5% of the period of the mean clock arrival
   * - The east slices' buffer taken out as well
     - -65.1 ps
     -
     - The junction then drives 134 um of wire unbuffered; dropped
   * - A clock buffer ahead of a slice's clock pin
     - refused
     -
     - Paths from slice 0's outputs to ``scan_out`` in func read -78.4 ps; dropped
   * - BUFx4 then BUFx12 ahead of both branches
     - +1.8 ps
     - setup +3.1 ps, hold +9.8 ps; port skew 60.2 ps
     - BUFx12 adds about as much as BUFx4
   * - One clock buffer, then smaller sizes down the single-child chain, under a limit of 42 ps from the mean of the registers that any input but the clocks reaches or that reach an output
     - -4.2 ps
     - setup -11.3 ps; port skew 39.7 ps
     - Too little delay on leaves 105 to 108
   * - The composite registers' D-pin buffers out and their NOR2 moved beside the register
     - -207.5 ps
     -
     - The NOR2's inputs then cross up to 440 um unbuffered; dropped
   * - Top-first steps over every clock buffer of the branches, the same mean, limit 33 ps
     - +1.8 ps
     - setup +1.6 ps; port skew 41.6 ps
     - Passes, on a limit set from one trial
   * - The same steps, limit 44 ps from the mean of the 148 registers that the carrier inputs reach or that reach the composite outputs
     - +1.8 ps
     - setup not negative; port skew 54.1 ps
     - That mean moves with the composite registers, and sign-off's (0.5284 to 0.5292 ns in every trial) does not
   * - The same steps, limit 47 ps from the mean of all 2,661 clocked registers
     - +1.8 ps
     - setup -3.9 ps; port skew 36.9 ps (flow read 43.6)
     - 
   * - The same, limit 50 ps (kept)
     - +1.8 ps
     - setup +1.6 ps, hold +11.0 ps; port skew 41.6 ps (flow read 47.3)
     - 

The stage as kept
-----------------

``flow/dxb_lr/bist.tcl``, called from ``flow/common/bist_eco.tcl`` before and after its timing repair (``build/dxb_lr/bist/run.log``):

- Threshold steps: 189 cells in two rounds, worst from ``bist_en`` -313.3, then -160.1 and -140.4 ps, as in run r45.
- Chains: ``rebuffer1``'s input moved to the junction, ``rebuffer5857``, ``rebuffer9`` and ``rebuffer7`` taken out.
- Timing repair at a 20 ps margin, then the clock: a BUFx4 (RVT) ahead of ``clkbuf_6_8_0``, a BUFx4 (RVT) ahead of ``clkbuf_leaf_104`` and a BUFx4 (SLVT) ahead of ``clkbuf_7_9_0``. Flow's worst to the composite registers by leaf: 105 +13.6, 106 +12.1, 107 +12.5, 108 +45.5, 104 +4.5 ps; the latest register 47.3 ps after the mean of the 2,661 clocked registers.
- Timing repair again, and hold: 14 BUFx2 (RVT) at the last input pins off the paths from ``bist_en``, in two rounds (39 and 3 endpoints under 9 ps).
- Result: worst from ``bist_en`` +1.79 ps, setup at SS +1.79, TT +107.96, FF +160.27 ps; hold at SS +37.47, TT +20.39, FF +9.99 ps.

Rebuilt from the same files, the stage gave the same DEF, netlist, SPEF, GDS and views byte for byte. A clean checkout of 8464d01 in a folder of its own (``make -j2 PNR_THREADS=4 release-check``, then ``lr-layouts abstract-dxb_lr``) passed ``make release-check`` and gave ``dxb_lr``'s bist stage DEF, netlist, SPEF, GDS and views equal to this build's. CI (``env -u HOME .ci/run``) on a clean clone of 8464d01 passed in 29 min 2 s.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/dxb_lr.toml --record``: ``SIGNOFF PASS``, 32 checks (``runs/reports/r46_signoff.txt``). Setup +1.6 ps in bist at SS, ``bist_en`` to ``u_slice1``; then ``tdata[39]`` +1.9 ps, ``tdata[47]`` +2.5 ps, ``tdata[32]`` +4.2 ps; func +38.7 ps. Hold +11.0 ps at FF (``beat[0]`` to ``tdata[0]``). Port skew 41.6 ps at ``tvalid`` against 47.1 ps. Frozen table: logic, pins, their order and the outline as release 3.0's. Power 132.81 mW, cell area 2,172.6 um2, IR 0.893% VDD and 0.998% VSS. The pending row for ``dxb_lr``'s setup was taken out, since sign-off asks for that once nothing fails under it.

The DXB-LR steps of ``make signoff`` and ``make bist-en-timing`` on this build (``make -k``):

- ``check-final-layout-dxb_lr``, ``lr-slvt-share`` (3.59%), ``lr-clock-slew-bar`` (51.63 ps), ``lr-leakage`` (126.75 uW at SS, 57.0% below run r37's layout), ``lr-port-registers`` (4.12 to 6.08 um, clock-to-out spread 48.6 ps at SS and 26.9 ps at FF), ``lr-vt-memories`` and ``lr-own-tests`` (every check failed on its bad input) passed.
- ``bist-en-timing`` passed on every level; ``dxb_lr`` +4.02 ps at SS, hold +49.35 ps at FF, the slices' pins at 565.48 ps against 600.00 ps.
- In ``lr-own-checks`` every check passed but flat timing: bist at SS +2.8 ps against the release bar of +15 ps; func +25.0 ps, hold +9.9 ps at FF. Clock skew across the hierarchy 72.7 ps at SS, 46.8 ps at FF (limit 100 ps). Block IR 1.006% VDD and 1.042% VSS.
- ``lr-targets`` failed: setup +1.6 ps under the release bar of +20 ps; hold +11.0 ps and power 132.81 mW (block 143.44 mW) within their bars.
- ``handoff-lr`` stopped at its flat timing, so no hand-off of the stage was written.

Shared pieces of the stage scripts
----------------------------------

After the layouts above, the pieces that the bist stage repeated became procedures: the bist stage's SPEF of a repaired layout is the one extracted after its repair (commit 037196d), and ``setup.tcl`` serves its prelude, ``masters_by_name`` and ``legalize_changed`` the legalization that ``eco.tcl`` also uses, ``fill_masters`` the decap and filler list that ``spare.tcl`` also uses, and ``flow/dxb_g2/setup.tcl`` picks the slice views in one step (commit 721b7cc). Every stage of every level ran again (``make -j2 PNR_THREADS=8 release-check``, 23 min 33 s, then ``make -j3 PNR_THREADS=5 handoff memory-views synth-dxb g2-layouts lr-layouts c-layouts abstract-dxb_lr``, 6 min 26 s): ``make release-check`` passed on releases 1.0 to 3.0, and the 272 DEF, netlist, SPEF, GDS, LEF and Liberty files of every level's stages equalled the build before the change byte for byte. The sign-off figures above therefore hold for the files that the final commit makes. CI on a clean clone of 8f103c6, after this change, passed in 29 min 5 s.

Open
----

- The stage keeps less than the release margins on ``bist_en`` and is not released. The pin's place sets the slices' paths, and the port skew limit the composite registers'.
- The stage's limits read the flow's timer, which put the latest composite register 5.7 and 6.7 ps further from the mean than sign-off did in the last two trials.
- The stage's refusals (a path from ``bist_en`` with no pin off it for hold, too many hold rounds, a named buffer missing) have no bad input.
- ``signoff run --release`` was not run: the tool row stands in ``signoff/pending``.
- No clean-checkout ``make signoff`` ran: its steps run one at a time and take longer than the session.
- ``dxb_lr``'s clock, floorplan, scan stitch and placement stages stay copies of the common scripts, and the bist stage's write-out repeats ``vt_final.tcl``'s.
