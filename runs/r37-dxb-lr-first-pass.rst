r37: DXB-LR, first routed pass and freeze
=========================================

The long-reach top ``dxb_lr`` was synthesized against the slow view of release 1.5's slice and laid out on its own floorplan, seven times in all on the working build, each pass judged at placement and after routing in the flow's timer. The code of commit 003de17 gave the last pass, whose layout went through sign-off, the project's own checks and the layout check. Grade 1 and grade 2 stayed as released: ``make release-check`` rebuilt the stages whose inputs had changed on the way (below) and found releases 1.0 to 2.0 equal to their hashes.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Standard-cell area
     - SLVT
     - Estimate at the period
   * - ``dxb`` at 941 ps (run r31)
     - 6,769
     - 1,030.6 um2
     - 0.2%
     - met, 2 ps to spare
   * - ``dxb_lr``, last pass
     - 7,332
     - 1,188.5 um2
     - 0.7%
     - met

The first synthesis, with the write data taken straight from the rounding's pair registers, gave 6,830 cells. The write-data registers of the last pass add 256 flops.

Passes
------

- Pass 1: the write data ran from the pair registers through a half select to the memory pins. At placement the memory inputs of memories 0, 1, 4 and 5, about 350 um from the pair registers, read -277.5 ps on chains of slew buffers, and memories 6 and 7 would have written their odd remote after the next frame's drain had replaced the pair. The write data became a register with the other memory controls, taken at the step before its write, which also made the extra hold registers of memories 6 and 7 unnecessary, so the top shares release 1.5's rounding unit.
- Pass 2: the own chains, cut west to east, left chains 18 and 19 starting and ending 230 to 290 um from their pins in the slice block's middle channel, and ``scan_out[19]`` read -245.1 ps at placement against its half period. The top's own stitch script takes each chain's head and tail next to its pins first and the stripes after: the ends now lie 64 to 90 um from the pins.
- Pass 3: routed with timing met, but the router left 3 M4 spacing faults between memories that stand back to back. Their M4 obstructions are wide metal, whose spacing is 0.072 um against the 0.024 um that the floorplan had used, and the floorplan now reads the wide spacing from the spacing table.
- Pass 4: with the spacing read right, the clock transition at memory 4's clock buffer input was 94.0 ps at SS. Memories 4 and 5 stand east of every register, so their buffers hang on a net one level above the leaves, 59 to 69 um away. Fences that held each memory's controls in its pair's channel and the composite port registers in the east strip were tried at global placement, to give those memories leaves of their own. The legalizer kept clock and repair buffers out of the fences, and the clock transition reached 124.1 ps and setup -394.6 ps after routing, so the fences were taken out again.
- Pass 5: the ECO stage steps up the driver of each clock net with a pin more than 10 ps over the tree's target of 40 ps, one size a round: ``clkbuf_8_12__f`` went from BUFx4 to BUFx12, and the worst pin read 49.5 ps.
- Pass 6: the placement stage's setup at SS read -173.6 ps in the memory inputs (45 endpoints) and -75.0 ps in the addressing, on buffers that the slew repair alone had placed. The top's placement stage repairs setup after the slew repair, and every family of func and bist is positive at placement.
- Pass 7 (last): every check passed.

Last pass
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dxb_lr``
   * - Outline
     - 502.524 x 184.950 um, 2.7171:1 against the stated 2.72:1; die area 92,941.8 um2, core 91,382.6 um2
   * - Utilization, standard cells, taps and macros over the core
     - 67.0% placed, 67.2% on the final layout
   * - Standard cells
     - 7,332 at synthesis, 14,728 on the final layout without taps and fill (ceiling 28,000)
   * - Placed setup at SS, sign-off constraints, worst family
     - func +26.5 ps (ports), bist +26.5 ps
   * - Sign-off
     - ``SIGNOFF PASS``, 31 checks
   * - Setup at SS, every mode
     - +72.3 ps, ``scan_in[14]`` to slice 3's ``scan_in[2]``
   * - Hold at SS and FF, every mode
     - +11.9 ps at FF, a scan path inside the egress
   * - Port registers from the mean clock arrival, SS, func
     - 20.0 ps (limit 47.1 ps)
   * - Flat setup and hold, whole block, every mode
     - +25.0 ps and +11.3 ps
   * - Clock skew through the hierarchy
     - 47.3 ps at SS, 32.5 ps at FF
   * - Clock transition, every clock pin, every mode
     - 51.6 ps at SS, 46.3 ps at TT, 45.8 ps at FF (limit 60)
   * - SLVT share
     - 11.79% (limit 20% until the freeze)
   * - Sign-off IR, top's share at virus power
     - 0.893% VDD, 0.997% VSS (limit 1.8%)
   * - Whole block at 1.25 times the virus power, per rail
     - 1.005% VDD, 1.041% VSS (limit 3%)
   * - IR at clock cells, virus power
     - top's own 0.559% and 0.488% (limit 1.2%), both levels at the slices' clock cells 0.804% and 0.833% (limit 1.6%)
   * - Feed rule
     - worst 0.567 mV after the clock stage and 0.559 mV on the final layout, no clock cell beyond a feed
   * - Power under the virus run at TT
     - 132.7 mW in sign-off, 143.30 mW in the whole-block analysis (estimates: 6.7 mW per 2048 x 39 memory)
   * - Scan shift, 20 chains, final netlists
     - passes, own chains of 647 and 648 flops
   * - Bench, coverage, mutants
     - 12 runs pass, gate-level runs pass; 100% lines and branches; 96.7% and 90% of mutants
   * - DRC, LVS, routing
     - pass; 0 router violations

Figures are from the sign-off run with ``--record`` and from ``make lr-own-checks`` on that layout; the excerpts are in ``runs/reports/dxb_lr_signoff.txt``, ``dxb_lr_own_checks.txt`` and ``dxb_lr_path_families.txt``. Every IR and power figure rests on the memory estimates, and every path through a memory on its typical-only view, so they are estimates.

Freeze
------

The routed pass meets setup and hold in sign-off in every mode and corner with 11.79% SLVT, so the RTL of ``dxb_lr`` and its outline of 502.524 x 184.950 um are frozen at commit 003de17. A later RTL change needs a reason from a report, a review or a failing test. The die-area goal of at most 92,942 um2 is for the locked limits to take.

Shared files and the release check
----------------------------------

The first release check after the own checks had been generalized found the released vt and feed stages running again: a memory LEF had been added to the kit list of ``scripts/own/netlist.py``, which those stages read. The change was taken back before any commit, and the release check rebuilt the stages twice, since their stamps had changed twice, and passed (8 min 48 s). Every later change keeps out of the released stages' inputs, and the derivative's own stage scripts are named per level in ``mk/dxb_lr.mk``.

Not checked here
----------------

- The hand-off views of ``dxb_lr`` (LEF, Liberty per corner, SDC per mode) are not built in this pass.
- The egress port registers stand in the rows above and below the memory row, 85 to 180 um from the composite pins, not in the east strip, and the pair channels hold only the memory clock buffers; both meet timing as placed.
