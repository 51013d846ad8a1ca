r28: release 1.4's threshold swaps, through sign-off
=====================================================

The swap stages were built and judged on the working build, then taken through ``make signoff`` at commit 1b0fedd with only the documents uncommitted. Every stage of both levels was rebuilt, since ``flow/common/procs.tcl`` and ``flow/common/setup.tcl`` changed, and ``make release-check`` found releases 1.0 to 1.3 equal to their hashes. Release 1.3's routed top and views equal run r27's byte for byte, so ``release/1.3/SHA256SUMS`` was written from r27's build.

Release 1.3 measured again
--------------------------

Before any swap, sign-off's power check ran on the rebuilt release 1.3 layouts of both levels, each with an ``--out`` of its own: 18.295 mW for the slice and 98.530 mW for the top at TT under the virus run, of which 0.043 and 0.012 mW leakage. ``make leakage`` gives 392.65 uW for a slice's standard cells at SS and 111.87 uW for the top's, 1,682.47 uW for the whole block, of which the SLVT cells give 1,192.13 uW (71%) while they are 11% of the cells. The swaps therefore take the SLVT cells first: an SLVT INVx1 leaks 30.7 nW at SS, an LVT one 4.8 nW and an RVT one 0.7 nW.

First runs
----------

- The first ``vt_swap`` of the slice found 1,901 cells on memory paths and 802 next to its ports. The cone walk took instance names from the database, which escapes brackets, and looked them up under the timer's names, so 3,997 cells with brackets in their names, most of the lanes, were left out of both cones. The walk now converts the names and stops on a cell that the timer lacks: 2,501 and 4,799 cells.
- The first top ran with the setup margin of 25 ps next to its ports. Sign-off's top setup fell from 42.7 to 24.6 ps at ``scan_in[0]`` into slice 0, where three buffers had gone from SLVT to LVT. The flow's timer, which counts input budgets from another reference register, had given their worst path just over 25 ps. Top cells between a port and its first register or slice pin now take the 50 ps margin of the memory paths, and sign-off reads 42.0 ps there.
- The constraint check's new line parser stopped the top's views on a tagged message of the estimator among the setup check's lines. Tagged messages of other steps are now passed over; an untagged line that it does not know still fails.

Stages
------

From ``build/<level>/vt_swap/run.log`` and ``vt_final/run.log``:

::

   dxb_slice: vt start: setup 35.19 ps, hold 9.48 ps, leakage 392650.5 nW
   dxb_slice: vt swaps: 486 SL to R, 1265 SL to L, 2466 L to R; undone 4916 setup, 306 memory setup
   dxb_slice: flat judgment: func and bist -20.5 ps at 3 of 638 port cells, shift 3416.3 ps
   dxb_slice: vt check: 4214 swapped cells keep every margin
   dxb_slice: vt leakage at SS: 392650.5 nW before, 208327.6 nW after, 46.9% less
   dxb: vt start: setup 10.81 ps, hold 12.16 ps, leakage 111870.1 nW
   dxb: vt swaps: 516 L to R, 472 SL to R, 140 SL to L; undone 78 setup, 77 port setup, 38 memory setup
   dxb: vt check: 1128 swapped cells keep every margin
   dxb: vt leakage at SS: 111870.1 nW before, 46614.5 nW after, 58.3% less

The three cells that the flat judgment gave back are slice 1's chain end ``g_lane[0].u_lane.carrier_q[7]`` and the two buffers after it to ``scan_out[2]``, the path of the top's ``scan_out[6]``. The top's start reads 10.81 ps in the session of every mode, at ``scan_out[6]`` in func, where release 1.3's ``lock_final`` read 18.27 ps with the flow's own constraints, since each mode's reference register is taken with all three corners loaded. The swaps keep the design's worst setup and hold at or above their starts. No swap was undone for hold, transition, capacitance or fanout. Run a second time, both stages of both levels wrote the same DEF, netlist and SPEF byte for byte.

Sign-off
--------

::

   releases: the slice's views and the top's starts are those of releases 1.0, 1.1, 1.2 and 1.3
   gds masks: PASS, 4214 threshold swaps and only SLVT drawing, LVT drawing differ
   gds masks: PASS, 5342 threshold swaps and only SLVT drawing, LVT drawing differ
   SIGNOFF PASS dxb_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dxb: 33 passed; not applicable: antenna
   saved at SS: dxb_slice 46.9%, dxb 58.3%, block 47.7%
   targets: every figure within the release's targets
   own checks: all passed
   sign-off: every level and every own check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r27)
     - Release 1.4 (r28)
   * - Setup slack at SS, sign-off, slice and top
     - +40.3 ps, +42.7 ps
     - +29.8 ps, +42.0 ps
   * - Worst hold or removal at FF, sign-off, slice and top
     - +9.7 ps, +11.5 ps
     - +9.6 ps, +11.3 ps
   * - Flat setup and hold
     - +21.0 ps, +11.1 ps
     - +25.0 ps, +11.3 ps
   * - Skew at SS and FF, clock transition at SS
     - 57.6 ps, 33.2 ps, 51.6 ps
     - 57.6 ps, 33.2 ps, 51.6 ps
   * - Standard-cell leakage at SS, whole block
     - 1,682.47 uW
     - 879.92 uW
   * - Power at TT, slice, top and flat
     - 18.29, 98.53, 108.97 mW
     - 18.14, 97.87, 108.12 mW
   * - Whole-block IR drop, VDD and VSS, 1.25 times virus power
     - 1.540%, 1.164%
     - 1.537%, 1.160%
   * - SLVT share, slice and top
     - 11.8%, 5.4%
     - 4.3%, 0.45%
   * - Frozen: cells resized, slice and top; cells added, removed or moved; nets routed again
     - (against release 1.2)
     - 4,214 and 1,128; 0; 0

``make clock-moves`` against release 1.3 found no clock pin moved by more than 0.18 ps at SS and 0.15 ps at FF. The hand-off SDCs and LEFs equal release 1.3's. A flat session that wrote its constraints back found the flat timing's reference register moved from ``u_slice3/g_lane[1].u_lane.u_mixer.qq_high[5]`` to ``u_slice1/g_lane[1].u_lane.u_mixer.out_q[6]``, and ``scan_out[6]`` at 28.7 ps in place of 21.0 ps. Sign-off's record of the moved figures was then taken again with ``--only slack,power --record``.

Not run here: sign-off's ``--release`` runs, the hand-off SDC and activity bad inputs and the pictures, which are left to the release run.
