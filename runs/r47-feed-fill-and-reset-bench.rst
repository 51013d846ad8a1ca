r47: the feed fill of dxb and the reset bench of dxb_lr
======================================================

Working build of one machine, new to the project, from the checkout of 0001b88 to the commits that add the reset bench (be0cb4a), the feed fill stage and the metal spacing check (d4cd041). ``make release-check`` rebuilt every stage from committed files before and after ``flow/common/setup.tcl`` and ``scripts/eco/rail_feeds.py`` changed, and found releases 1.0 to 2.1 and 3.0 equal to their hashes both times, release 1.6's top views now in ``build/dxb/release_1.6``. Sign-off is ``signoff`` 1.6d. Timing on memory paths rests on the typical-only memory views.

The lost reset of tlast at dxb_lr's ports
-----------------------------------------

- In a copy of the sources with ``m_axis_cmp_tlast <= 1'b0;`` taken out of ``rtl/lr/dxb_lr_egress.sv`` (``tests/cases/faults/lr_tlast_reset_lost.patch``), sign-off's bench check on ``dxb_lr`` passed all sixteen runs of the locked top bench. The same edit in ``rtl/top/dxb_egress.sv`` passed ``dxb``'s sixteen runs too (``--only design,bench``).
- Cause: no run lets a reset reach the composite output registers right after they took beat 7. The register then keeps ``tlast`` high through the reset, which the bench checks from the fourth edge with ``rst_n`` low, but two states start it at zero and no beat 7 is ever in it at that edge.
- The reset bench (``tb/dxb_reset_tb.sv``) times eleven resets so that beat 7 is seen at edge ``P + 0`` to ``P + 10``. On the RTL of ``dxb_lr`` it passed in Verilator and in the team's simulator, 3,872 edges, 11 resets and 13 whole frames checked (``make lr-reset-bench``). On the patched copy it failed in Verilator with ``tlast 1`` at edge 1306, the fourth edge with ``rst_n`` low of the reset with ``j`` = 3, and in the simulator with ``tlast x`` from power-up and the same line at edge 1306 (``make own-test-lr-reset-bench``). Built for ``dxb`` by hand in Verilator, it passed on ``dxb``'s RTL and failed on the patched ``dxb_egress.sv`` at edge 1306 in the same way.
- A first form of the fix edited the top bench; sign-off's lock check failed on it (``tb/dxb_tb.sv`` is locked), so the case stands as ``dxb_lr``'s extra bench.
- ``signoff run signoff/dxb_lr.toml --only lock,design,bench,coverage,mutants``: all five passed in 2 min 57 s, lines and branches 100%, mutants 96.7% and 90% with survivors 20, 98 and 108 as before.

The M3 notches of dxb
---------------------

``scripts/own/metal_space.py`` on each level's sign-off GDS, every metal layer merged over the whole die, Euclidean, notches included:

.. list-table::
   :header-rows: 1

   * - GDS
     - Gaps under the layer's smallest spacing
   * - ``dxb``, release 1.6 (bist stage)
     - 12 on M3, each 14.0 nm, at x = 174.055 to 174.739 um and y = 94.739 to 116.941 um; none on M1, M2 and M4 to M9
   * - The six other levels' sign-off GDS
     - none
   * - ``dxb``, feed fill stage
     - none

- Each gap lies between the M3 pads of one supply feed's VIA23 array (90 x 34 nm, with the plan's pad) and VIA34 array (80 x 34 nm), 48 nm apart in y and joined by an 18 nm jog: a notch on each side of the jog. Six of release 1.5's 17 feeds have their V3 off their V2 (three of VDD, three of VSS).
- The flow's deck for the kit, run by hand on the drawn case of ``tests/cases/metal_space/make_case.py`` (two such pads, two line ends 14 nm apart and two wires 18 nm apart), gave no marker at all. The metal space check finds the three gaps on it (``make own-test-metal-space``) and the twelve on release 1.6's top (``make own-test-metal-space-release``).
- The feed fill stage drew one M3 rectangle over each feed's facing pads (6 patches, ``rail feeds: 6 of 17 feeds take an M3 patch over a notch, which breaks no rule``), in 23 s on 8 threads. Its own timing equalled the bist stage's in all nine scenes (func SS setup +10.82 ps, FF hold +14.44 ps; ``build/dxb/feed_fill/run.log``). The flow's extraction changed on eleven nets, one of them ``clknet_4_1_0_u_clock_mux_clk``.
- ``make fill-masks``: ``gds masks: PASS, 0 threshold swaps and only M3 drawing differ`` against release 1.6; its bad input, release 1.5's top, failed with ``layer 97/0 SLVT drawing differs`` (``make own-test-fill-masks``).
- ``runs/pictures/dxb_fill_1.6.png`` and ``runs/pictures/dxb_fill.png`` show feed 8 of VDD before and after (``make picture-fill``).

Sign-off
--------

``runs/reports/r47_signoff.txt`` holds the excerpts.

- ``dxb_slice`` (``signoff run signoff/dxb_slice.toml``): ``SIGNOFF PASS``, 30 checks, with run r45's figures (setup +25.3 ps, hold +9.6 ps, 18.138 mW).
- ``dxb`` on the feed fill stage: a first run before the slice's own run on this machine failed ``levels`` (no run had judged the slice's GDS) and ``record`` (power 25.319 mW without the slices' power). After the slice's run: ``SIGNOFF PASS``, 33 checks, setup +34.4 ps (``bist_en`` to slice 0's pin, bist at SS), hold +11.1 ps (removal of ``rst_n``, shift at FF), 97.872 mW, IR 1.194%, frozen 23 items against release 1.5 with M3 left out, DRC with no marker on 116 of the die's 580 windows.
- ``--only slack`` on release 1.6's layout with the same configuration gave setup +33.7 ps and hold +11.1 ps, release 1.6's recorded figures, so the patches moved setup by +0.7 ps. ``--only slack --record`` renewed ``runs/signoff.csv``'s setup of ``dxb``.
- ``--only drc --seed 1``, which draws other windows: passed on the feed fill stage, and passed on release 1.6's top as well (the same configuration with release 1.6's DEF and GDS), which holds the twelve gaps. Which windows the seed drew was not read from its files.

The tool row, tried again
-------------------------

``signoff`` 1.6d, ``--only sdc,slack,clocks,constrained,exceptions`` on ``dxb``'s feed fill with the bist constraints as released (``constraints/released/dxb/bist.sdc``, ``bist_en`` held at 1): every check passed, ``input_delay/bist`` with "holds at 3 corners". The port check still passes a held pin, so the ``tool:`` row stays in ``signoff/pending``.

Grade 1's other steps on the feed fill
--------------------------------------

- ``make own-checks``: every own check of grade 1 passed on the feed fill stage (5 min 51 s).
- ``make check-final-layout-dxb``: every layout check passed. ``make slvt-share``: 1.23% at the top, 4.29% in the slice.
- ``make bist-en-timing``: ``dxb`` +34.82 ps setup at SS and +23.73 ps hold at FF, the slices' pins reached at 564.49 ps, ``dxb_slice`` +20.75 ps and +16.18 ps. The other five levels failed for want of their sign-off parasitics, since no sign-off of them ran on this machine; they were not judged in this run.
- ``make bist-masks``: release 1.6's bist stage against release 1.5, 118 threshold swaps and only the SLVT and LVT drawing layers; grade 2 as in run r45.
- ``make handoff``: the hand-off views of both levels, with ``dxb``'s from the feed fill, each SDC timed alone and the activity read back (5 min 51 s). The feed fill's LEF gains the six patches as supply ports, and its Liberty tables differ from release 1.6's in the last digit of some entries.

CI
--

``.ci/run`` with an empty HOME on a clean clone of b76bba2 passed in 29 min 22 s: sign-off's function and early checks of every level it names, ``dxb_lr``'s reset bench and its bad input, the metal spacing check's drawn case, grade 1's layouts rebuilt to the feed fill with no metal gap on either final GDS, and the twelve M3 gaps of release 1.6's top found. CI on a clean clone of 5e8fb13, whose later commits change only this record, passed in 29 min 55 s. After the feed and feed fill stages came to share ``flow/common/feed_procs.tcl`` (8191183), both ran again: ``make release-check`` passed and the feed fill's DEF, netlist, SPEF and GDS equalled the earlier build byte for byte. CI on a clean clone of 6a6b608, whose later commit changes only this record, passed in 27 min 48 s.
