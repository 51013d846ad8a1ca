Blenheim-DXB integration notes
==============================

Blenheim-DXB is delivered as one hard macro, ``dxb``, with its four slices and 36 memories inside. A head-end chip places two copies, one for each group of 16 remotes. These notes cover what the chip needs to place, connect, time and test it. The behaviour at the ports is in the Blenheim-DXB interface document. Release 1.5 (commit 2ca2e49) adds second feeds to supply rails of the top that were fed from one end (Release 1.5 below). It is signed off in run r31, its release run, and its figures come from that run. Release 1.4 (commit 913e8e0), which swaps standard cells to higher thresholds to save leakage, was signed off in run r29, release 1.3 (commit 590eb1a), which adds a configuration lock made from spare cells by metal alone, in run r27, release 1.2 (commit 1da3a68), which adds spare cells and decap, in run r23, release 1.1 (commit ec551ac), which adds remote mute, in run r20, and release 1.0 (commit a3ed9ee) in run r12. Release 2.0 adds a second speed grade at 1.2 GHz, signed off in its release run r36 (Release 2.0 below), and grade 1 stays release 1.5 byte for byte. Release 3.0 adds DXB-LR, a long-reach top ``dxb_lr`` of its own, signed off in its release run r40 (Release 3.0: DXB-LR below); ``dxb`` and both grades stay as released. Releases 1.6 and 2.1 time ``bist_en`` in bist mode and step the cells on its paths to lower thresholds (Releases 1.6 and 2.1 below).

Releases 1.6 and 2.1: the BIST enable timed
-------------------------------------------

``bist_en`` may change between any two edges of ``clk_core``, within 50% of the period (Clocks, modes and reset), and bist mode now times it with that budget, which the hand-off SDCs carry (Port budgets). Releases 1.5 and 2.0 held it constant in every signed-off mode, so no path from it was timed, and their threshold stages had taken those paths to RVT: with the budget their tops missed by 131.7 and 78.7 ps at SS (own timing on the flow's extraction, run r45).

- Release 1.6 steps 118 of ``dxb``'s cells on paths from ``bist_en`` one or two thresholds down (RVT to LVT 22, RVT to SLVT 96). The slice is release 1.5's.
- Release 2.1 steps 15 cells of ``dxb_slice_g2`` and 123 of ``dxb_g2`` in the same way.

No cell moves and no wire changes. Against releases 1.5 and 2.0 only the SLVT and LVT drawing layers differ (``make bist-masks``, run r45). Ports, pin places, outline, bumps, function, scan chains and test sequences are unchanged.

Releases 1.5 and 1.6 of ``dxb`` hold six M3 notches of 14 nm, against the kit's 18 nm, where a supply feed's V3 stands off its V2 (x = 174.1 to 174.7 um, y = 94.7 to 116.9 um). A feed fill stage closes them with one M3 rectangle of VDD or VSS over each feed's facing pads, changing no cell, signal wire, via or pin. The patches add capacitance to eleven nets, one clock net among them, and sign-off's setup moves from +33.7 to +34.4 ps (``bist_en`` to slice 0's pin), with hold at +11.1 ps and power at 97.872 mW as before (release notes, The feed fill of dxb; run r47). It is not released. ``make handoff`` now writes ``dxb``'s views from it; a chip that takes release 1.6's GDS takes the notches with it.

``dxb_lr`` has no new release. Its bist stage meets half the period on ``bist_en`` in sign-off with +1.6 ps at SS, from the south test pins to slice 1's pin, and +2.8 ps in flat timing (run r46), after it steps 189 cells, shortens the buffer chains to the slices' pins, delays the clock of the composite output registers 250 um east and repairs hold off those paths. That is under the release margins, +20 ps in sign-off and +15 ps flat, and ``make handoff-lr`` times the block flat before it writes a view and stops there, so the hand-off of ``dxb_lr`` stays release 3.0's, which ``make handoff-lr`` writes at commit 0d435b4. On release 3.0's layout a chip meets the block's timing only if it drives ``bist_en`` with about 161 ps of input delay against the reference register (309.3 ps short of 470.6 ps on the flow's extraction, run r45).

Release 3.0: DXB-LR
-------------------

DXB-LR is the long-reach derivative of grade 1, for remotes up to about 1.5 km of fibre away. Its top, ``dxb_lr``, delays each remote by 0 to 1023 samples (7.70 us at 132.8 MS/s), where ``dxb`` gives 0 to 255 samples (1.92 us, about 380 m). It runs ``clk_core`` at 1.0625 GHz around four copies of release 1.5's slice, which is not laid out again (Blenheim-DXB specification, Long-reach derivative DXB-LR). These notes are revision 3.0 and apply to release 3.0 of ``dxb_lr``, signed off in run r40 from a clean checkout; its working build, run r39, gave the same layout byte for byte. Where a figure below names run r39, the release run gave the same.

Choosing dxb or dxb_lr
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * -
     - ``dxb`` (release 1.5)
     - ``dxb_lr`` (release 3.0)
   * - Delay per remote
     - 0 to 255 samples, 1.92 us, about 380 m of fibre
     - 0 to 1023 samples, 7.70 us, about 1.5 km
   * - Delay field of the delay write
     - ``P[19:12]``
     - ``P[21:12]``
   * - Memory test, ``bist_done`` first sampled high at
     - edge ``b + 2563``
     - edge ``b + 20483``
   * - Outline
     - 288.36 x 192.24 um (1.5:1), 55,434.3 um2
     - 502.524 x 184.950 um (2.72:1), 92,941.8 um2
   * - Clock, reset and test pins
     - north edge, middle
     - south edge, slice block's middle channel, about x = 144 um
   * - Virus power at TT, sign-off / whole block (estimates)
     - 97.867 / 108.12 mW (run r31)
     - 132.77 / 143.40 mW (run r39), 35.7% / 32.6% more
   * - Standard-cell leakage at SS, whole block / top's own cells
     - 879.9 / 46.6 uW (run r31)
     - 931.5 / 98.2 uW (run r39)
   * - Composite clock-to-out spread across the bus, SS / FF
     - not specified by release 1.5
     - 51.1 / 20.7 ps (run r39)

A chip takes ``dxb_lr`` only where a remote lies beyond ``dxb``'s 255 samples. It needs a slot of its own, its clock and reset brought to the south edge, and a controller that sends the delay in 10 bits and waits for the longer memory test.

Changes for the chip
~~~~~~~~~~~~~~~~~~~~

``dxb_lr`` has the ports of ``dxb`` with the same names, widths, directions and order. Its function is release 1.5's cycle for cycle except at two ports (Blenheim-DXB interface, Differences of dxb_lr), and a head-end controller built for grade 1 must be checked against both:

.. list-table::
   :header-rows: 1

   * - Port behaviour
     - ``dxb`` and ``dxb_g2``
     - ``dxb_lr``
     - What the controller must do
   * - Delay write (opcode 2)
     - Delay in ``P[19:12]``, ``P[21:20]`` ignored
     - Delay in ``P[21:12]``, 0 to 1023 samples
     - Send the delay in 10 bits and keep ``P[21:20]`` clear for delays under 256
   * - ``bist_done`` after ``bist_en`` rises
     - First sampled high at edge ``b + 2563``, first sampled low at edge ``f + 2``
     - First sampled high at edge ``b + 20483``, first sampled low at edge ``f + 2``
     - Wait at least 20,483 cycles before it treats the memory test as hung. ``bist_en`` is taken from edge 5 after ``rst_n`` rises, and a ``bist_en`` that is high earlier counts as ``b`` = 5

A controller that sets ``P[21:20]`` in a delay write, for example with filler bits, gets a delay 256, 512 or 768 samples longer than it meant. One that times the memory test out earlier, as the grade 1 testbench does at 3,000 cycles, reports a good block as failed. After reset, beats are taken from edge 260 as at grade 1, and a remote sends zero while the frame number since reset is below its delay.

Outline and pins
~~~~~~~~~~~~~~~~

DXB-LR does not fit ``dxb``'s slot. Its outline is 502.524 x 184.950 um (2.72:1, 92,941.8 um2), against 288.36 x 192.24 um (1.5:1) for ``dxb``, because its eight 2048 x 39 delay memories stand upright in one row east of the slices and their 166.6 um height sets the die's.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge on ``dxb_lr``
   * - ``s_axis_car_*``
     - West, within the band between the slice rows
   * - ``m_axis_cmp_*``
     - East, from y = 21.1 to 105.5 um
   * - ``clk_core``, ``rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``bist_en``, ``bist_done``, ``bist_fail``
     - South, in the slice block's middle channel at about x = 144 um

On ``dxb`` the clock and reset enter at the middle of the north edge, so a chip that takes ``dxb_lr`` must bring them to the south edge. The monitor keep-out stands at one third of the width and half the height, and the bumps follow ``dxb``'s 50 um grid on M9 with the four around the monitor left out. The bump list is ``signoff/dxb_lr.bumps.toml``, 36 bumps. The LEF in the hand-off gives the pins' exact places.

Budgets and the reference register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are ``dxb``'s: 375 ps of input delay on the carrier inputs and 470 ps of output delay on the composite outputs, each counted from the clock edge at the reference register, half the period on the test pins and the BIST outputs in func and bist, and half the period on ``bist_en`` in bist. In ``dxb_lr``'s hand-off SDCs every budget counts from one register's clock pin, ``u_rounding.g_pair[6].pair[50]$_DFF_P_/CLK`` (``constraints/dxb_lr/port_reference.tcl``), the top's register nearest the mean clock arrival of its own registers at SS in func on the layout after the spares (Blenheim-DXB specification, Port reference). At SS in func its clock arrives 531.61 ps after ``clk_core`` at the pin, +0.02 ps from the mean of the top's 2,601 registers and +9.19 ps from that of all 18,637 registers of the block; at FF 290.24 ps, +1.74 and +8.06 ps (run r39). The chip's clock tree should balance ``clk_core`` at the pin against that arrival. Sign-off counts its own budgets from the register nearest the mean, and the hand-off SDC gives the same slack as the mode's own constraints at SS and FF in every mode (run r39). The port registers lie within 21.9 ps of the mean arrival at SS, against 47.1 ps.

Composite outputs
~~~~~~~~~~~~~~~~~

Each ``m_axis_cmp_*`` bit leaves its own register, which stands 4.1 to 6.1 um from its pin with its output inverter and buffers between them, all at SLVT. The clock-to-out at the pin, from ``clk_core``'s edge at its pin with the clock tree's latency, spans the bus as below (func, ``make lr-port-registers``, run r39). The serializers that take the composite should budget for the spread.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest bit
     - Latest bit
     - Spread
   * - SS, late arrival
     - 695.3 ps
     - 746.4 ps
     - 51.1 ps
   * - FF, early arrival
     - 331.7 ps
     - 352.4 ps
     - 20.7 ps

The first pass, with the registers 90 to 256 um from their pins, spread 161.6 ps at SS and 73.3 ps at FF.

Timing, power, leakage and IR
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dxb_lr``, run r39
   * - Setup and hold in sign-off, every mode, SS, TT and FF
     - +39.0 ps (delay memory addressing, SS) and +12.5 ps (composite register scan input, FF)
   * - Flat setup and hold, whole block, against the reference register
     - +25.0 ps and +11.3 ps
   * - Clock skew through the hierarchy, SS and FF
     - 54.9 ps and 42.5 ps
   * - Clock transition, every clock-network pin
     - 51.6 ps at SS inside the slices; 48.7 ps at the top's own cells
   * - Power under the virus run, TT
     - 132.77 mW in sign-off, 143.40 mW for the whole block, estimates with 6.7 mW per 2048 x 39 memory
   * - Standard-cell leakage at SS
     - 98.17 uW of the top's own cells, 66.7% below the first pass; 931.47 uW for the whole block
   * - Static IR drop, whole block at 1.25 times the virus power
     - 1.006% VDD, 1.042% VSS; 0.785% and 0.590% at the top's own clock cells (estimates)
   * - Static IR drop, top's share at the virus power, sign-off
     - 0.893% VDD, 0.998% VSS (estimates)
   * - Rail pieces with a clock cell
     - 0.484 mV along at most, none fed from one end
   * - Standard cells of the top
     - 15,977 on the final layout, 2.43% SLVT, 352 of them spares in 32 clusters

Views
~~~~~

``make handoff-lr`` writes ``build/handoff_lr/``: ``dxb_lr``'s GDS with release 1.5's slice layout merged in, its LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, an SDC for each mode that reads alone, and the virus activity as a SAIF for the top and for each slice copy, all in ``dxb_lr/``. The slice's files that the views take are release 1.5's, copied into ``dxb_slice/`` and named with their hashes in ``slice_views.sha256``; ``make release-check`` holds them to release 1.5's list. DXB-LR is a new top with masks of its own, so it carries no list of the masks that changed against ``dxb``.

Flat timing of the whole block against the release's bars runs before the views are written, and two checks read them back. Each hand-off SDC, read alone with the hand-off netlist, Liberty and SPEF, gives the slack of the mode's own constraints at SS and FF to 0.01 ps and names the reference register. The SAIF, read alone, annotates every pin and gives the dump's power within 0.2%: 143.18 against 143.40 mW. ``dxb_lr`` does not clear its delay memories, so in the gate-level virus run 4,114 nets carry unknown values for 75% of the window, which the timer reads from a dump and from a SAIF differently; with those values taken as 0, both give 143.37 mW (run r39).

Release 2.0
-----------

Release 2.0 is revision 2.0 of the interface and adds a second speed grade, with ``clk_core`` at 1.2 GHz (833.333 ps), beside grade 1 at 1.0625 GHz. Both grades are the same RTL (release 1.5's, commit 2ca2e49) with the same function, ports, latency and throughput, so all that the interface document states in cycles of ``clk_core`` holds for both. Grade 2 is laid out afresh as the levels ``dxb_slice_g2`` and ``dxb_g2``, whose modules are named ``dxb_slice`` and ``dxb`` as at grade 1. Grade 1's views are release 1.5's, and ``make release-check`` holds them to ``release/1.5/SHA256SUMS`` and grade 2's to ``release/2.0/SHA256SUMS``.

Choosing a grade
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - 
     - Grade 1 (release 1.5)
     - Grade 2 (release 2.0)
   * - ``clk_core``
     - 1.0625 GHz (941.2 ps)
     - 1.2 GHz (833.333 ps)
   * - Carrier rate, each carrier
     - up to 132.8 MS/s
     - up to 149.985 MS/s; 150.000 MS/s only locked to the reference of ``clk_core``
   * - Outline
     - 288.36 x 192.24 um
     - 293.76 x 195.75 um, pins on the same edges in the same order
   * - Virus power at TT, whole block (with the memory estimates)
     - 108.12 mW (run r31)
     - 123.60 mW (run r36)
   * - Standard-cell leakage at SS, whole block
     - 879.9 uW (run r31)
     - 1,017.0 uW (run r36)
   * - Hand-off folder
     - ``build/handoff``
     - ``build/handoff_g2``

A chip that needs carriers above 132.8 MS/s takes grade 2. At 150.000 MS/s the eight beats of each sample fill every cycle of the 1.2 GHz clock, and the stream has no backpressure, so a source 1 ppm fast of ``clk_core`` loses a frame about every 6.7 ms. A 150.000 MS/s source must therefore be locked to the reference of ``clk_core``. Otherwise grade 1 costs about 13% less power.

Port budgets of grade 2
~~~~~~~~~~~~~~~~~~~~~~~

The budgets are the same absolute figures as at grade 1, so less of the cycle is left inside the block:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget, as delay outside the block
     - Left inside at 833.333 ps
   * - ``s_axis_car_*``
     - 375 ps input delay in func and bist
     - 458.3 ps
   * - ``m_axis_cmp_*``
     - 470 ps output delay in func and bist
     - 363.3 ps
   * - ``scan_in``, ``scan_out``
     - 50% of ``scan_clk`` in shift, 50% of ``clk_core`` (416.7 ps) in func and bist
     -
   * - ``scan_en``
     - 50% of ``scan_clk`` in shift
     -
   * - ``bist_en``
     - 50% of ``clk_core`` input delay in bist (416.7 ps)
     - 416.7 ps
   * - ``bist_done``, ``bist_fail``
     - 50% of ``clk_core`` in bist (416.7 ps)
     -

Grade 2's hand-off SDCs count every port budget from one named register, ``u_delay.wave[15]$_DFF_P_/CLK``, in every mode (in shift it takes ``scan_clk`` through the clock mux). It is the top's register nearest the mean clock arrival of the top's own registers at SS in func on the layout at grade 2's freeze, and it stays named (Blenheim-DXB specification, Port reference). At SS on the final layout it lies +0.35 ps from the mean of the top's 2,208 registers and +13.42 ps from the mean of all 18,244 registers of the block. Grade 1's SDCs keep the register nearest the mean (Port budgets). The chip's timing of the whole block from the hand-off SDC and the flat timing below use the same register.

Grade 2 figures
~~~~~~~~~~~~~~~

All from the release run r36, a clean checkout of commit fd3a503, with sign-off at 833.333 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dxb_slice_g2``
     - ``dxb_g2``
     - Release bar
   * - Sign-off setup at SS, worst mode
     - +28.5 ps
     - +30.3 ps
     - +20 ps
   * - Sign-off hold, worst corner (FF), every mode
     - +10.8 ps
     - +10.8 ps
     - +9 ps
   * - Flat setup and hold of the whole block, SS and FF, every mode
     - +25.0 and +10.7 ps
     -
     - +15 and +9 ps
   * - Clock transition, worst pin, SS
     - 52.0 ps
     - 49.6 ps (the top's own pins)
     - 55 ps
   * - Clock skew through the hierarchy, SS and FF
     - 63.8 and 32.1 ps
     -
     - 100 ps
   * - SLVT share of standard cells
     - 4.40%
     - 1.30%
     - 20%
   * - Sign-off IR, worst rail, at virus power
     - 0.171%
     - 1.255%
     - 0.6% and 1.8%
   * - Whole-block IR at 1.25 times the virus power, VDD and VSS
     - 1.102% and 1.069%
     -
     - 3%
   * - Virus power at TT
     - 20.70 mW
     - 111.60 mW
     - 20.718 and 111.709 mW
   * - Standard-cell leakage at SS
     - 237.0 uW
     - 69.1 uW
     - whole block at most 1,263 uW

The whole block draws 123.60 mW at TT under the virus run at 1.2 GHz, 14.3% more than grade 1's 108.12 mW, with the memories at the estimates of 1.355 mW per 32 x 46 and 2.824 mW per 256 x 64 (Power and IR drop). The threshold stages took the standard cells' leakage at SS from 1,804.4 to 1,017.0 uW (43.6% less), which is 15.6% over grade 1's 879.9 uW. The memories' power rests on estimates, and every figure built on it is an estimate.

The rails meet the feed rule: no rail piece that carries a clock cell has one beyond its outermost feed, and none drops more than 0.65 mV along it at 1.25 times the virus power (0.583 mV in the slice and 0.648 mV in the top on the final layouts, 0.600 and 0.653 mV after the clock stage).

Views of grade 2
~~~~~~~~~~~~~~~~

``make handoff-g2`` builds grade 2's views into ``build/handoff_g2/<level>/`` from the final layouts, after flat timing of the whole block on both final netlists has met +15 and +9 ps. The files are those of Hand-off views, named by level (``dxb_g2.gds``, ``dxb_g2.lef``, ``dxb_g2_SS.lib`` and so on, and ``dxb_slice_g2`` beside them), with the virus activity at 833.333 ps in ``dxb_g2_virus.saif`` and ``dxb_slice_g2_virus_u_slice<n>.saif``. The LEF's macro and the Liberty's cell are named ``dxb`` and ``dxb_slice``, as at grade 1, so a chip instantiates one grade or the other under the same names. ``make handoff-g2`` times each SDC alone at SS and FF, fails unless its worst setup and hold equal those of the mode's own constraints on the final layout, and reads the SAIF back for the whole block's power (123.60 mW, as the dump gives).

Grade 2 is a new implementation, so every mask layer is its own and no list of changed layers against grade 1 comes with it.

Release 1.5
-----------

Release 1.5 is revision 1.5, with no interface change: the ports, pin places, outline, bumps, supply pins, function, scan chains, test sequences, cells and signal wires are release 1.4's. Seventeen M1 and M2 rail pieces of the top that were fed from one end gained a second feed at their free end: a V2 and V3 stack on the rail, an M4 piece to the nearest strap of the rail's own net beyond the end, under the other net's strap, and a V4 under its own strap (Blenheim-DXB specification, Release 1.5 supply feeds). The slice did not change. ``make signoff`` checks release 1.4's layouts of both levels and the slice's views against ``release/1.4/SHA256SUMS`` before the feed stage.

The survey of release 1.4's layouts (``make rail-survey``, with the IR analysis of run r29, ``runs/reports/rail_survey.txt``) at 1.25 times the virus power. Each row is a free end beyond a piece's outermost feed with a clock cell wholly beyond that feed, the ends with the most drop along the rail first, per level and net. The drop along the rail is each pin's drop less that at its nearest feed, and the drop from the strap adds the feed stack's. The top has 71 such ends and the slice 2.

.. list-table::
   :header-rows: 1

   * - Level, net
     - Rail (y, x in um)
     - End, free length
     - Along the rail
     - From the strap
     - Release 1.5
   * - ``dxb`` VDD
     - 116.91, 168.75 to 174.74
     - east, 5.07 um
     - 4.93 mV
     - 5.88 mV
     - fed (delay memory 5's clock buffer)
   * - ``dxb`` VDD
     - 115.83, 216.05 to 222.05
     - east, 3.78 um
     - 2.40 mV
     - 3.01 mV
     - faces delay memory 3
   * - ``dxb`` VDD
     - 94.77, 168.75 to 174.74
     - east, 5.07 um
     - 2.23 mV
     - 2.61 mV
     - fed
   * - ``dxb`` VDD
     - 76.41, 216.05 to 222.05
     - east, 3.78 um
     - 1.94 mV
     - 2.43 mV
     - faces delay memory 3
   * - ``dxb`` VDD
     - 78.03, 168.75 to 174.74
     - east, 5.07 um
     - 1.34 mV
     - 1.88 mV
     - fed
   * - ``dxb`` VSS
     - 117.18, 168.75 to 174.74
     - east, 5.26 um
     - 4.94 mV
     - 6.46 mV
     - fed (delay memory 5's clock buffer)
   * - ``dxb`` VSS
     - 116.10, 216.05 to 222.05
     - east, 3.97 um
     - 2.51 mV
     - 3.17 mV
     - faces delay memory 3
   * - ``dxb`` VSS
     - 95.04, 168.75 to 174.74
     - east, 5.26 um
     - 2.32 mV
     - 2.71 mV
     - fed
   * - ``dxb`` VSS
     - 76.68, 216.05 to 222.05
     - east, 3.97 um
     - 2.06 mV
     - 2.55 mV
     - faces delay memory 3
   * - ``dxb`` VSS
     - 77.76, 168.75 to 174.74
     - east, 5.26 um
     - 1.54 mV
     - 2.08 mV
     - no legal place on M3
   * - ``dxb_slice`` VDD
     - 46.17, 80.62 to 92.45
     - west, 2.11 um
     - 1.01 mV
     - 1.52 mV
     - faces bank 0
   * - ``dxb_slice`` VSS
     - 45.90, 80.62 to 92.45
     - west, 1.92 um
     - 0.95 mV
     - 1.47 mV
     - faces bank 0

Of the top's 71 ends, 17 took a feed, 53 face a memory whose obstruction covers every strap of their net within reach, and one has no legal place. The survey of the final layouts finds every end that still takes a feed among those 54. Thirteen pieces of the top are over 1 mV along the rail between two feeds (up to 1.20 mV), which a feed at a free end does not change.

IR drop before and after, in percent of the supply of 0.7 V (``runs/reports/ir_release.txt``). The whole-block analysis is at 1.25 times the virus power and sign-off at the virus power. Every other figure of both levels and of the whole block is release 1.4's, and none rose.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run r29)
     - Release 1.5 (run r31)
   * - Whole block, VDD, every cell
     - 1.537, at delay memory 5's clock buffer
     - 1.192, at slice 0's bank 2 clock buffer
   * - Whole block, the top's clock cells, VDD
     - 1.537
     - 1.021, at ``clkbuf_leaf_28_u_clock_mux_clk`` between two feeds
   * - Whole block, the top's clock cells, VSS
     - 1.130
     - 0.925, at ``clkbuf_leaf_43_u_clock_mux_clk`` facing delay memory 3
   * - Whole block, delay memory 5's clock buffer, VDD and VSS
     - 10.76 and 7.91 mV
     - 5.59 and 2.36 mV
   * - Sign-off, ``dxb``, VDD
     - 1.094
     - 1.066, at slice 2's pins
   * - Sign-off, ``dxb``, VSS
     - 1.194
     - 1.194
   * - Sign-off, ``dxb_slice``, VDD and VSS
     - 0.176 and 0.219
     - 0.176 and 0.219
   * - Clock-cell check, the top's own cells, VDD and VSS
     - 1.094 and 0.740
     - 0.635 and 0.664

The drop maps of the whole-block analysis are ``runs/pictures/ir_VDD.png`` and ``ir_VSS.png``.

The mask list of release 1.5 (``make gds-feeds``, ``build/handoff/<level>/<level>_masks.txt``): in the top cell V2, M3, V3, M4 and V4 changed, inside the 17 feed boxes alone, with 17 new placements of each of the grid's via cells ``VIA23_1_3_36_36``, ``VIA34_1_2_58_52`` and ``VIA45_1_2_58_58``. The slice cell and every other cell are unchanged, and the slice's own GDS has no change.

The views that changed, with their hashes (run r31, equal to run r30's):

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``dxb.gds``
     - ``86dd8f120ee3b3dd0f426a6653e1a79074e78bfec3a5756a17c3de2123fbd3d6``
   * - ``dxb.lef``
     - ``c67b52ffbbc7c631cfa8e92186c75236c9bed7e5b8e95f6538d0c2da224c5648``
   * - ``dxb_SS.lib``
     - ``282b1802ca18dcd6452b1ed8312adf15a25f9695e62f021d6e5fc411fd865b94``
   * - ``dxb_TT.lib``
     - ``b9ea46b887e33f54a8a2147dcc3daa6bab900817e67ad7d833276d6f2f796641``
   * - ``dxb_FF.lib``
     - ``d387e0a7f020e7a7cc64d6f608198a785f4509408b4985f741439d0bc98add64``
   * - ``dxb_<corner>.spef``
     - ``027ad97ca78a8266e97cea28a9474c449f3e02417f906e42109b4784119461ac``

Unchanged, byte for byte against release 1.4: every view of the slice, the top's netlist, the six hand-off SDCs, whose reference pins therefore stay (Port budgets), and the virus activity of both levels. The LEF's VDD and VSS pins list the feeds' shapes among their ports, inside the block, and every other shape of the LEF is release 1.4's. The Liberty views' arcs differ from release 1.4's by at most 0.02 ps at SS and 0.01 ps at TT and FF, from the new extraction.

The new shapes add coupling to the wires near them. No register or memory clock pin of the flat design moved by more than 0.04 ps at SS or 0.02 ps at FF against release 1.4 (``make clock-moves``, run r31), and skew, clock transition, latency and the flat timing's figures are release 1.4's. Sign-off counts the top's port budgets from the register nearest the mean clock arrival, which moved in shift from ``u_egress.m_axis_cmp_tdata[33]`` to ``u_rounding.g_pair[5].pair[62]``, 0.3 ps earlier, so its removal slack of ``rst_n`` fell from 11.31 to 11.06 ps. The hand-off SDCs name their own reference pins and are unchanged.

Release 1.4
-----------

Release 1.4 is revision 1.4, with no interface change: the ports, pin places, outline, bumps, supply pins, function, scan chains and test sequences are release 1.3's. Standard cells of both levels' routed layouts of release 1.3 were swapped to higher thresholds (Blenheim-DXB specification, Release 1.4 threshold swaps). The kit's flavours of a cell share its outline, pins and metal, so no cell moved and no wire changed. ``make signoff`` checks release 1.3's routed top and the slice views that it read against ``release/1.3/SHA256SUMS`` before the swap stages.

Leakage of the standard cells at SS 0.63 V 100 C and at TT, from ``make leakage`` in run r29 (``runs/reports/leakage.txt``), in uW. The memories are left out, since the kit's views give only a placeholder.

.. list-table::
   :header-rows: 1

   * - Standard cells
     - SS, release 1.3
     - SS, release 1.4
     - Saved at SS
     - TT, release 1.3
     - TT, release 1.4
   * - ``dxb_slice``, one copy
     - 392.65
     - 208.33
     - 46.9%
     - 56.53
     - 26.27
   * - ``dxb``, its own cells
     - 111.87
     - 46.61
     - 58.3%
     - 15.26
     - 4.68
   * - Whole block
     - 1,682.47
     - 879.92
     - 47.7%
     - 241.37
     - 109.76

Power under the virus run at TT, from sign-off's power check, in mW. Release 1.4's figures come from run r29, and release 1.3's from that check run again on the rebuilt release 1.3 layouts in run r28, and the whole block's from the flat analysis (Power and IR drop). The top counts each slice as macro power.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dxb_slice``, 1.3
     - ``dxb_slice``, 1.4
     - ``dxb``, 1.3
     - ``dxb``, 1.4
   * - Total
     - 18.295
     - 18.138
     - 98.530
     - 97.867
   * - Leakage
     - 0.043
     - 0.019
     - 0.012
     - 0.004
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
   * - Macro (memories; at the top also the slices)
     - 8.432
     - 8.432
     - 93.265
     - 92.639
   * - Whole block, flat
     -
     -
     - 108.97
     - 108.12

The slice's SLVT share fell from 11.8% to 4.3% and the top's from 5.4% to 0.45%. The mask list, the layers of the GDS that differ from release 1.3's, is the same on both levels (``make gds-masks``, ``build/handoff/<level>/<level>_masks.txt``). Every placed cell of both levels, the slice's inside the top included, keeps its place and orientation and a master of the same function.

.. list-table::
   :header-rows: 1

   * - Layer (GDS number)
     - Slice, area that differs
     - Top with its slices, area that differs
   * - SLVT implant (97/0)
     - 210.2 um2 in 1,749 shapes
     - 900.1 um2 in 7,608 shapes
   * - LVT implant (98/0)
     - 448.6 um2 in 3,728 shapes
     - 1,868.2 um2 in 15,569 shapes

The views that changed, with their hashes (run r29, equal to run r28's). The SPEF of each level holds release 1.3's extraction with the new masters in its cell annotations.

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``dxb_slice.gds``
     - ``8dbb2fba881ffcaa962bc8056b17c4138d1e4e0c5b2e04dc09fcbe7fdf05a3f3``
   * - ``dxb_slice.v``
     - ``7dbb78dcc333b182e405847f1a857ce95af99dbc4831a521a75189cb31108d4e``
   * - ``dxb_slice_SS.lib``
     - ``4909e52d43d40d5984b8f357646bbd255385836858be70332968751c0d381105``
   * - ``dxb_slice_TT.lib``
     - ``5c70c2367578a21fcacb611ccdf33a3a71af56bf2862338f00f8e1cd86de1dc4``
   * - ``dxb_slice_FF.lib``
     - ``d9e2df6ad1900876e94004e3bff8e92370d49a7d58b92a3e820c8c1713ff1bb1``
   * - ``dxb_slice_<corner>.spef``
     - ``33d4cc7c2c70c0d23c2fb7c60e6b5d3a6f2765b7af40e5fbeadd5e6c14b288e4``
   * - ``dxb.gds``
     - ``94bd3741a706b7ee491103814f51d4f36819be2aa0cd9bf485a9f13711bb7634``
   * - ``dxb.v``
     - ``3fea35a4d9c89889efd3992de989b1139e332bc9d85458f7ed2f8b1d56e6e2da``
   * - ``dxb_SS.lib``
     - ``19753f9ba4a49da8913a21ee408008f894b88e27a0a5cb24e48895f2557f574e``
   * - ``dxb_TT.lib``
     - ``b0d68281f17d42cdc33c8af6c79f75dde6bf5216311515c9862b55e5ec76b67b``
   * - ``dxb_FF.lib``
     - ``cb3297217a57f2543362bc5964554a0ce4db6ba7dd04dd76a098c9e43ccd97c9``
   * - ``dxb_<corner>.spef``
     - ``d08dac3c2b8415538088ae5e1a3cc6f4e9a587ad089780cfd8ec4b44fef7faff``

Unchanged, byte for byte against release 1.3: both LEFs, the six hand-off SDCs, whose reference pins therefore stay (Port budgets), and the virus activity of both levels.

Flops were swapped as well, and a flop of a higher threshold loads its clock pin a little less. No register or memory clock pin of the flat design moved by more than 0.18 ps at SS or 0.15 ps at FF against release 1.3 (``make clock-moves``, run r29). The skew and clock transition figures are release 1.3's, and the mean clock latency of each mode and corner is within 0.1 ps of it (``make clock-latency``). The flat timing's own reference register moved from slice 3's ``g_lane[1].u_lane.u_mixer.qq_high[5]`` to slice 1's ``g_lane[1].u_lane.u_mixer.out_q[6]`` (Timing figures and their correlation).

Release 1.3
-----------

Release 1.3 changes the top alone, and only on its metal and via layers. Every cell of release 1.2's top, fill and decap included, keeps its master and place (Blenheim-DXB specification, Release 1.3 metal patch). The ports, pin places, outline, bumps and supply pins are release 1.0's, and the slice's views are release 1.2's, byte for byte. ``make signoff`` checks them, with release 1.2's routed top, against ``release/1.2/SHA256SUMS`` before anything else.

For the chip, the change is in the packets (Blenheim-DXB interface, revision 1.3):

- Opcode 5 is the lock write. ``P[12]`` set locks the configuration and clear unlocks it. It applies from the packet of the next frame on.
- While locked, route-table writes, delay writes and swaps are rejected with reason 6. Mute writes and lock writes are accepted.
- Opcode 5 has left the reserved set that release 1.1's notes offered for probing the reject path. A probe with opcode 5 now locks or unlocks the configuration silently, so probes must use opcodes 6 to 15.
- The configuration is unlocked after reset. Scan and the memory BIST must be followed by a reset, as before, and that reset unlocks it. No status bit shows the lock.

The GDS differs from release 1.2's on these layers alone, from ``make gds-layers`` in run r27 (``build/handoff/dxb/dxb_gds_layers.txt``). Every placed cell and every cell's layout is the same.

.. list-table::
   :header-rows: 1

   * - Layer (GDS number)
     - Shapes and vias added
     - Removed
   * - M2 (20/0)
     - 123
     - 90
   * - V1 (21/0)
     - 92
     - 67
   * - V2 (25/0)
     - 173
     - 119
   * - M3 (30/0)
     - 122
     - 59
   * - V3 (35/0)
     - 95
     - 27
   * - M4 (40/0)
     - 75
     - 18
   * - V4 (45/0)
     - 67
     - 7
   * - M5 (50/0)
     - 136
     - 10
   * - V5 (55/0)
     - 69
     - 4
   * - M6 (60/0)
     - 77
     - 2
   * - V6 (65/0)
     - 87
     - 0
   * - M7 (70/0)
     - 43
     - 0

The lock is made from 24 spare cells in four of the top's 13 clusters. The patch list (``flow/dxb/lock_patch.txt``) names each one with its function. The spares left serve a later change.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Used
     - Left
   * - 00
     - 5: ``aoi0``, ``clkbuf0``, ``nand0``, ``nor0``, ``oai0``
     - 6
   * - 05
     - 5: ``clkbuf0``, ``inv0``, ``nand0``, ``oai0``, ``xor0``
     - 6
   * - 07
     - 8: ``aoi0``, ``clkbuf0``, ``flop0``, ``gate0``, ``nand0``, ``nor0``, ``oai0``, ``xor0``
     - 3
   * - 11
     - 6: ``aoi0``, ``clkbuf0``, ``nand0``, ``nor0``, ``oai0``, ``xor0``
     - 5
   * - the other nine
     - none
     - 11 each

Of each kind, 12 flops, 12 clock gates, 9 clock buffers, 9 NAND2, 10 NOR2, 10 AOI22, 9 OAI22, 10 XOR2, 12 inverters and every tie cell are left (``make own-spares`` in run r27). The lock register, ``spare_07_flop0``, is a design register now. It is clocked through ``spare_07_gate0`` and ``spare_07_clkbuf0`` from the parent net of the decoder's clock leaves, and its clock arrives at 455.8 ps at SS, within the 430.6 to 476.1 ps of the decoder's registers (``make clock-moves``, run r27). It joins chain 17 between ``u_rounding.g_pair[0].pair[12]`` and ``pair[14]``, so chain 17 holds 550 flops and no longer inverts (Test). Every other spare keeps its inputs tied and its output open.

The top's views of release 1.3 replace release 1.2's, except its LEF, which is the same byte for byte. The slice's views are release 1.2's. The new hashes (run r27) are:

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - GDS (``dxb.gds``)
     - ``0736c714d137f9db9994230e14e715f303ea970e155d4fa188ccdec750297067``
   * - Netlist (``dxb.v``)
     - ``b62c479328ec9dc07e0a4b1b8045234baeaf10e887e85e5d09ee302c6c67bbe0``
   * - Liberty, SS (``dxb_SS.lib``)
     - ``41a9dca112bccc2c23db8b89a01839bd357eb1ca84ee5801b7f851d499cbfa22``
   * - Liberty, TT (``dxb_TT.lib``)
     - ``fd255d779059daf87ce9e3915bcccea7f46619051dd188a94392587ffd4f511b``
   * - Liberty, FF (``dxb_FF.lib``)
     - ``f8661821ad3e348acd3b70d90b354a720633a6a3e7a03f7336480aeb41836e14``
   * - SPEF, every corner (``dxb_<corner>.spef``)
     - ``5c92700699f74018f9b4a639a627fe53d4969da26965d5859e32ebe9535270b7``
   * - SDC, func (``dxb_func.sdc``)
     - ``054d25ea3a93008f1ca62f21f724c71f87fcd535205337f3222f081860065a96``
   * - SDC, shift (``dxb_shift.sdc``)
     - ``4ee9b0817745b6424e054eae2ca252f0b6ff08fa5539b231965b3de42da93872``
   * - SDC, bist (``dxb_bist.sdc``)
     - ``e9dda78ddeee516b3250f5f5ea9fe3abb4590ce3c90f81ba132585cf9822bb97``
   * - Virus activity (``dxb_virus.saif``)
     - ``5d9b825ddd59925c7cd9b837705df4ee70b16cfc5930edfca0118d913380401d``

The SDCs changed only in their reference pin. The lock register and the moved clock pins moved the mean clock arrival, and the register nearest it is now ``u_delay.g_copy[0].g_remote[2].setting[0]$_DFF_P_/CLK`` in place of ``u_decoder.g_byte[1].control[0]$_DFF_P_/CLK`` (Port budgets). The router rerouted the clock net that feeds the lock register's clock gate, so 101 released register and memory clock pins below it arrive 1 to 8.2 ps later at SS and up to 4.0 ps later at FF, the delay memories 0 and 1 the most.

Release 1.2
-----------

Release 1.2 adds spare cells and decap to both levels and changes no function, port, pin, outline, bump or supply pin. Every released cell of both levels keeps its place and size (Blenheim-DXB specification, Release 1.2 spare stages). The scan chains are those of release 1.1, with the same lengths and inversions (Test).

Both levels hold clusters of spare cells for a later metal-only change. A cluster holds one each of ``SDFHx1``, ``ICGx1``, ``BUFx2``, ``NAND2xp33``, ``NOR2xp33``, ``AOI22xp33``, ``OAI22xp33``, ``XOR2xp5`` and ``INVxp33``, all of the regular threshold, with its own ``TIEHIx1`` and ``TIELOx1``. Every spare input is tied within its cluster, the flops' and clock gates' clocks included, and no spare output is loaded. The spare flops are on no chain and are no sinks of the clock tree. Spare instances are named ``spare_<NN>_<kind><k>``, and their tie nets ``spare_<NN>_low`` and ``spare_<NN>_high``.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Largest distance from a placed cell to a cluster
     - Decap cells
   * - ``dxb_slice``
     - 17
     - 187 (21.3 um2)
     - 15.9 um (limit 25 um)
     - 15,678 (3,131.9 um2, 92.5% of the free area)
   * - ``dxb``
     - 13
     - 143 (16.3 um2, 1.17% of the placed cells)
     - 32.5 um (limit 40 um)
     - 42,640 (12,175.9 um2, 98.7% of the free area)

The figures are from ``make own-spares`` in run r23, and ``runs/pictures/dxb_slice_spares.png`` and ``runs/pictures/dxb_spares.png`` show where the clusters stand. The kit gives decap no Liberty view, so the decap is not counted as capacitance anywhere in these notes.

A metal change maps each new gate onto the nearest free spare of its kind and takes the spare's inputs off its tie nets. A new register uses a spare flop, clocked through its cluster's ``BUFx2`` from the parent net of the leaf that clocks its neighbours, and joins the nearest chain link by metal. The chain lengths in Test then change, and the release's notes give the new ones.

The slice's GDS, netlist, Liberty and SPEF of release 1.2 are new, with timing from the new extraction. Its LEF and its three hand-off SDCs are release 1.0's, byte for byte. The new views' SHA-256 hashes (run r23) are:

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - GDS (``dxb_slice.gds``)
     - ``19c61831f1a753840354a5a272f8f551d3a13bb9b7208c108d88e95a0c18f521``
   * - Netlist (``dxb_slice.v``)
     - ``21c463ab70dc0fd0bab629aae2b90ed7e77d20c63c03c6dbb5c7c55ab3615fc6``
   * - Liberty, SS (``dxb_slice_SS.lib``)
     - ``72d5d3e4d17284631c86beb1b667b756345c5292d5c34ccf173d2a6eada0e94f``
   * - Liberty, TT (``dxb_slice_TT.lib``)
     - ``c3c96b0a0f4ba8deb3e03f604b2dfa226d8c4fd67437eea360d933614b3bf7e1``
   * - Liberty, FF (``dxb_slice_FF.lib``)
     - ``bd563be4f32ab03601e4054edd07d3c58095fe9c79d567d43ba4f9fde017df2b``
   * - SPEF, every corner (``dxb_slice_<corner>.spef``)
     - ``78a1203d0763de19db8fca9e45381605004f454ac29e68694a4d6328115fd199``

The top's hand-off SDCs equal release 1.1's as well, so every port budget of both levels counts from the same reference register as in release 1.1. The spare flops have no clock and take no part in that choice. The flat timing's reference register moved with the new extraction (Timing figures and their correlation).

Release 1.1
-----------

Release 1.1 changes the top alone. Its views replace release 1.0's top views, and the slice's views are release 1.0's, byte for byte: ``make signoff`` checks their hashes against ``release/1.0/SHA256SUMS`` before anything else. The slice's GDS is written without a time stamp from this release on, with the same shapes.

For the chip, the change is in the packets and the status bytes (Blenheim-DXB interface, revision 1.1):

- Opcode 4 is the mute write, with the mask in ``P[27:12]``, and opcodes 5 to 15 are reserved (reject reason 2). A head-end that sent opcode 4 as a test of the reject path must now use one of 5 to 15, and from release 1.3 on one of 6 to 15.
- A muted remote's half of each beat is zero from the output frame after the write's frame. The mask is outside the pages, and swaps do not change it.
- Status bytes 6 and 7, zero in release 1.0, carry the mask of each output frame.
- The mask is zero after reset, and memory BIST is unchanged.

The top's own scan chains hold 69 more flops, the mask and mute registers (Test). The top's ports, pin places, outline, bumps and supply pins are those of release 1.0, and so is every released cell's place: the release was made as a patch on release 1.0's routed top (Blenheim-DXB specification, Release 1.1 patch). The top's timing views and hand-off SDCs are written again from the patched layout. Their port budgets count from the register nearest the mean clock arrival, which the 69 new registers moved (Port budgets).

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff/<level>/`` from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``dxb.gds``
     - Slice GDS merged in. The kit's SRAM abstracts have no layout, so the memories are empty cells
   * - Abstract
     - ``dxb.lef``
     - Signal pins on M4 (west and east edges) and M5 (north and south edges), supply shapes on M1 to M9
   * - Timing
     - ``dxb_SS.lib``, ``dxb_TT.lib``, ``dxb_FF.lib``
     - One session per corner, from the layout flow's constraints (test controls free, so the arcs of every mode are present) without a port driver
   * - Netlist
     - ``dxb.v``
     - With scan stitched, slices as instances of ``dxb_slice``
   * - Parasitics
     - ``dxb.spef``
     - ASAP7 has one set of extraction rules
   * - Constraints
     - ``dxb_func.sdc``, ``dxb_shift.sdc``, ``dxb_bist.sdc``
     - Written from the final layout after each mode's constraints are read, with every value a number
   * - Switching activity
     - ``dxb_virus.saif``
     - The virus window of the testbench on both final netlists, 1,920 cycles of 942 ps (see Power and IR drop)
   * - Changed layers
     - ``dxb_gds_layers.txt``
     - The GDS layers that differ from release 1.2's, with the shapes added and removed on each (Release 1.3)

The corners are SS (0.63 V, 100 C), TT and FF, and the modes are func, shift and bist. The slice's own views sit beside them under ``build/handoff/dxb_slice/``, for flat timing of the whole block, with the activity of each slice copy in ``dxb_slice_virus_u_slice<n>.saif``.

Each SDC reads in a timer with the netlist, Liberty and SPEF alone. A port budget counts from the clock arrival at one register clock pin, the one nearest the mean arrival, which the file names with ``-reference_pin``. ``make handoff`` times each file alone at SS and FF and fails unless its worst setup and hold slack equal those of the mode's own constraints on the final layout.

Placement and power
-------------------

The macro is 288.36 x 192.24 um. The carrier stream enters on the west edge, the composite stream leaves on the east edge, ``clk_core`` and ``rst_n`` are at the middle of the north edge, and the test pins are on the south edge with ``scan_clk`` at its middle. Port names, widths and directions are in the interface document (Blenheim-DXB interface, Ports of dxb). Signals use M1 to M7, with pins on M4 at the west and east edges and on M5 at the north and south edges. M8 and M9 carry only power.

The supply pins are ``VDD`` and ``VSS``. The LEF gives their shapes on every layer from M1 to M9, and the chip connects to the M9 straps under its bumps.

VDD and VSS bumps sit on a 50 um checkerboard on M9, phased so that the process and thermal monitor's centre is the centre of one grid square. The 24 x 24 um monitor keep-out is centred at one third of the width from the west edge and at mid-height. It has no cells and no M1 to M4 inside it. The four bump sites around the monitor are left out, so each rail has ten bumps. The chip's bump plan must put its bumps on these sites. The list is in ``signoff/dxb.bumps.toml``.

Clocks, modes and reset
-----------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_en``
     - Clock
   * - Functional
     - 0
     - 0
     - 0
     - ``clk_core``, 1.0625 GHz
   * - Scan shift
     - 1
     - 1 while shifting
     - 0
     - ``scan_clk``, up to 100 MHz
   * - Memory BIST
     - 0
     - 0
     - 1
     - ``clk_core``

The constraints of every mode hold each pin of the clock network to a transition of 60 ps at every corner (Blenheim-DXB specification, Clock transition), and the chip's clocks are assumed to reach ``clk_core`` and ``scan_clk`` through a BUFx2 as the other inputs do.

The chip's clock tree must balance against the block's own insertion delay. The table gives the arrival of the rising clock edge, from ``clk_core`` (or ``scan_clk`` in shift) at the block's pin to every register and memory clock pin of both levels, midway between early and late (``make clock-latency`` in run r27). The lock register is among them, and the unused spare flops, whose clocks are tied, are not.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Clock pins
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - func, bist
     - SS
     - 18,260
     - 401.6
     - 422.2
     - 459.2
   * - shift
     - SS
     - 18,260
     - 414.9
     - 435.5
     - 472.5
   * - func, bist
     - TT
     - 18,260
     - 279.4
     - 298.7
     - 321.3
   * - shift
     - TT
     - 18,260
     - 289.8
     - 309.1
     - 331.7
   * - func, bist
     - FF
     - 18,260
     - 209.7
     - 228.0
     - 242.9
   * - shift
     - FF
     - 18,260
     - 217.5
     - 235.9
     - 250.8

``test_mode`` is static and must not change while a clock runs. ``bist_en`` may change between any two edges of ``clk_core``, within 50% of the period. ``rst_n`` may assert at any time. It is synchronized inside, so its release needs no timing from the chip, and it must stay low for at least 4 cycles of ``clk_core``. After the release the block clears its memories and takes beats from the 260th edge on.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget, as delay outside the block
     - Reference
   * - ``s_axis_car_*``
     - 375 ps input delay
     - mean clock arrival at the registers
   * - ``m_axis_cmp_*``
     - 470 ps output delay
     - mean clock arrival at the registers
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - 50% of ``scan_clk`` in shift, 50% of ``clk_core`` in the other modes
     -
   * - ``bist_en``
     - 50% of ``clk_core`` input delay in bist
     - mean clock arrival at the registers
   * - ``bist_done``, ``bist_fail``
     - 50% of ``clk_core``
     -

Every port is buffered inside the block. The budgets assume a BUFx2 driver and a 10 fF load.

Test
----

The top has 20 scan chains at its pins, shifted by ``scan_clk`` with ``test_mode`` and ``scan_en`` high. Chain ``4s + c`` runs through chain ``c`` of slice ``s``, and chains 16 to 19 hold the top's own flops. ASAP7's scan flop has an inverting output, so a chain with an odd number of flops inverts the pattern. The lengths and inversions below were traced from the final netlist by ``make own-scan-dxb`` (run r27), which also shifted a pattern through every chain. Release 1.1 put 17 or 18 new flops into each of chains 16 to 19, which held 532 flops each in release 1.0, and release 1.2 changed no chain. Release 1.3 put the lock register into chain 17, which grew from 549 to 550 flops and no longer inverts. The unused spare flops of both levels are on no chain, with their scan pins tied.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Inverts
   * - 0, 2, 4, 6, 8, 10, 12, 14
     - 1,000
     - no
   * - 1, 3, 5, 7, 9, 11, 13, 15
     - 1,001
     - yes
   * - 16, 18
     - 549
     - yes
   * - 17, 19
     - 550
     - no

For the memory test, raise ``bist_en`` with ``rst_n`` high and the scan controls low. If ``b`` is the first rising edge that samples ``bist_en`` high, ``bist_done`` is first sampled high at edge ``b + 2563`` with ``bist_fail`` valid, and both stay until ``bist_en`` falls. If ``f`` is the first edge that samples ``bist_en`` low, ``bist_done`` is first sampled low at edge ``f + 2``. ``bist_en`` is taken from edge 5 after ``rst_n`` rises, and a ``bist_en`` that is high earlier counts as ``b`` = 5. Reset the block before functional use, since the test overwrites every memory.

Power and IR drop
-----------------

The power virus is the testbench run ``test=virus`` (seed 7, at the sign-off period of 0.941176 ns) on both final netlists. The simulator makes each half period a whole number of ps, so its clock runs at 942 ps. The window runs from the first clock edge after every route is enabled, at 1,020.657 ns, to the first edge after 240 frames: 1,808.64 ns, or 1,920 cycles. ``make handoff`` writes the window's activity as SAIF for the whole block (instance path ``dxb_tb/dut``) and for each slice copy (``dxb_tb/dut/u_slice<n>``), converted from the simulator's dump. It then reads the whole-block file back into the timer with the final netlists and parasitics and fails unless it annotates every pin and gives the dump's power (108.12 mW at TT in run r31). Sign-off's power check runs the same test, seed and period itself.

The specification allows 3% of static drop per rail and 2% at any clock buffer, clock gate or the clock mux, at 1.25 times the virus power. It shares these between the levels: 1.8% for the top and 0.6% for a slice per rail, and at clock cells 1.2% for the top and 0.4% for a slice, at the virus power. ``make own-ir-block`` analyses the whole block flat, with each slice copy's cells drawing their own current where they stand and the bumps as the only sources (Blenheim-DXB specification, Power grid and IR drop).

.. list-table::
   :header-rows: 1

   * - Figure, run r31
     - Limit
     - VDD
     - VSS
   * - Whole block, every cell and memory, 1.25 times virus power
     - 3%
     - 1.192%
     - 1.160%
   * - Whole block, clock cells, 1.25 times virus power
     - 2%
     - 1.192%
     - 1.160%
   * - Top alone (sign-off), virus power
     - 1.8%
     - 1.066%
     - 1.194%
   * - Slice alone (sign-off), virus power
     - 0.6%
     - 0.176%
     - 0.219%

Power under the virus run at TT is 108.1 mW for the whole block from the flat analysis (run r31), memories at their estimate included. The unused spare cells add only their leakage, and the decap, which has no Liberty view, adds nothing to any of these figures.

Limits of these views
---------------------

The memories have typical timing views only. Their timing is derated by 10% at every corner, and every figure that rests on them, IR drop and power included, is an estimate. Memory power for IR is the specification's estimate of 1.2 mW per 32 x 46 and 2.5 mW per 256 x 64 memory. The IR analyses are static and resistive, and the platform gives M8 and M9 no resistance, so they take M7's sheet resistance.

The hand-off SDCs are proved with the layout flow's timer only. Another timer can take another clock arrival at a ``-reference_pin`` and so report other port slacks, as sign-off's does (Timing figures and their correlation).

Timing figures and their correlation
------------------------------------

Three timings of the same layouts give three setup figures for the top at SS in func. The layout flow gives 15.7 ps (the route, eco and final stage logs, and the hand-off SDC check), sign-off gives 43.0 ps, and ``make own-flat-timing`` gives 27.5 ps, all in run r14. For the slice the flow gives 35.2 ps and sign-off 40.3 ps. We compared them path by path (``make worst-paths``, run r14) and then timed the worst path again by hand with the parasitics and the reference register of the other side (run r15, on the layouts of run r14). Sign-off's own timing script was rerun for that in a folder of its own, with only its parasitics file or its constraints file replaced.

Every timing ends its worst top path at the same port. It runs from slice 1's clock to ``scan_out[6]``, whose output delay is half the period, 470.6 ps, counted from the clock arrival at a reference register. The slice's worst path is the same register pair in both timings, in lane 1's mixer. Derates and uncertainty are the same everywhere, since all read the same func constraints. The slice's timing view and its netlist with parasitics also agree. From the top's clock leaf to the slice's ``scan_out[2]`` the view gives 417.2 ps and the flat netlist 416.5 ps. The table gives the top's setup slack for each combination that we timed.

.. list-table::
   :header-rows: 1

   * - Timer
     - Parasitics
     - Reference register
     - ``scan_out[6]`` (ps)
     - Worst (ps)
   * - Layout flow
     - Flow's
     - Flow's
     - 15.7
     - 15.7
   * - Layout flow
     - Sign-off's
     - Flow's
     - 11.0
     - 11.0
   * - Layout flow
     - Flow's
     - Sign-off's
     - 8.7
     - 8.7
   * - Layout flow
     - Sign-off's
     - Sign-off's
     - 3.5
     - 3.5
   * - Sign-off
     - Sign-off's
     - Sign-off's
     - 43.0
     - 43.0
   * - Sign-off
     - Sign-off's
     - Flow's
     - 54.6
     - 33.1
   * - Sign-off
     - Flow's
     - Flow's
     - 59.4
     - 35.8

The flow's reference register is ``u_decoder.g_byte[0].control[0]$_DFF_P_/CLK`` and sign-off's is ``u_rounding.g_pair[0].pair[32]$_DFF_P_/CLK``. Where the worst path is not ``scan_out[6]``, it is the input ``scan_in[0]`` into slice 0. The 27.3 ps between the flow and sign-off at the top come from three causes, taken here one at a time from the flow's figure, in the order of the table:

- The parasitics, -4.7 ps. The flow's extraction and sign-off's use the same rules file, but the flow's holds 8.7% more capacitance at the top and 10.8% more at the slice, and 1 to 2% less resistance. At the slice this is the whole difference. The flow's timer on sign-off's parasitics gives 40.2 ps, and sign-off's timer on the flow's gives 35.3 ps.
- The reference register, -7.5 ps. Each timer picks the register nearest the mean arrival itself. The flow picks its register with SS and FF loaded and before the extracted parasitics are read, and sign-off at SS alone after reading its own, so the two picks differ.
- The arrival taken at the reference register, +39.5 ps. For an output delay the layout flow's timer takes the register's early arrival and credits the clock path that it shares with the launching slice, while sign-off's timer takes the late arrival without credit. On sign-off's parasitics and register this is 388.3 ps plus 16.3 ps against 444.4 ps, where sign-off records that register's mean arrival as 416.3 ps. Input delays are counted from the late arrival in both timers, and there the two agree within 0.5 ps.

The flat timing uses the flow's timer and extraction, so it counts the output budget from an early arrival as well. Its reference register is taken over both levels' registers and lies in slice 1 itself (``u_slice1/g_lane[0].u_lane.u_nco.cosine[14]$_DFF_P_/CLK``). That register shares slice 1's clock root with the launching register, so the credit grows from 16.4 ps to 33.6 ps, and the slack from 15.7 ps to 27.5 ps. In release 1.4 the flops' swaps put the register nearest the mean arrival in slice 1 again, at ``u_slice1/g_lane[1].u_lane.u_mixer.out_q[6]$_DFF_P_/CLK``, and the flat slack at ``scan_out[6]`` is 28.7 ps (run r28), where release 1.3, with slice 3's ``u_mixer.qq_high[5]``, read 21.0 ps.

Hold at FF correlates more closely. The top reads 12.8 ps in the flow and 12.4 ps at sign-off on the same scan link, and the flow's timer gives 12.4 ps on sign-off's parasitics. The slice reads 11.1 ps in the flow and 9.7 ps at sign-off, whose worst path is the input ``cfg_data[30]``. The flow's timer counts that input from ``u_route_table.u_mem2.u_ram/clk``, a memory clock pin that sign-off leaves out of the registers, and gives 13.5 ps there. The slice's hand-off SDC names the same pin.

We recommend that integration take the layout flow's figures, 15.7 ps for the top and 35.2 ps for the slice at SS:

- They are the lowest of the three, so a margin taken from them holds in the other two.
- They count an output budget from the early arrival of the reference register, as a capturing clock is taken, and sign-off counts it from the late arrival, 28 ps after the mean arrival that the budget is defined from.
- The hand-off SDC reproduces them in the layout flow's timer.

A timer that reads the hand-off files and takes the late arrival at a ``-reference_pin``, as sign-off's does, reports 35.8 ps for the top, and 59.4 ps at ``scan_out[6]``, 43.7 ps more than the flow. Internal paths agree between timers once both read the same parasitics file.

Not compared were the TT corner, the shift mode and why each timer takes the arrival that it does, which was seen in their reports only. Neither extraction has been measured against a reference.

On release 1.1's layouts (run r20) the flow gives the top 17.6 ps, sign-off 43.4 ps and the flat timing 9.1 ps. The flow's and sign-off's worst paths are the same as before at ``scan_out[6]``, and sign-off's worst is now the input ``scan_in[0]`` into slice 0 at 43.4 ps, with ``scan_out[6]`` at 43.8 ps. The flat figure fell because the 69 new registers moved the mean clock arrival, and with it the flat timing's reference register, from a register in slice 1 to one in slice 0 (``u_slice0/g_lane[1].u_lane.u_nco.g_phase[5].phase_value[6]``), which shares only the top's clock tree with the launching register in slice 1. The credit for the shared clock path fell from 33.6 ps to 16.4 ps, and the path itself is release 1.0's.

On release 1.2's layouts (run r23) the flow gives the top 17.5 ps, sign-off 43.4 ps and the flat timing 16.8 ps, at the same port and on the same path. The new extraction of both levels, with the spares' tie nets, the nets routed again beside them and the decap in place of fill, made every register clock pin of the flat design 0.05 to 0.27 ps later and the mean arrival 0.12 ps later (``make own-skew`` in runs r20 and r23). The register nearest the mean then changed from ``u_slice0/g_lane[1].u_lane.u_nco.g_phase[5].phase_value[6]``, now 0.06 ps off it, to the top's ``u_delay.wave[3]``, 0.01 ps off it. That register shares more of the top's clock tree with the launching register, so the credit for the shared clock path rose from 16.4 ps to 22.8 ps, and the flat slack from 9.1 ps to 16.8 ps. The hand-off SDCs and the levels' own constraints keep release 1.1's reference pins, so no port budget moved. A choice among registers that lie within hundredths of a picosecond of the mean can move again with any new extraction, by about as much as it moved here.

On release 1.3's layouts (run r27) the flow gives the top 18.3 ps, sign-off 42.7 ps at ``scan_in[0]`` into slice 0 (44.4 ps at ``scan_out[6]``) and the flat timing 21.0 ps, at the same port and on the same path. The lock register and the clock pins that moved with the rerouted clock net moved the mean clock arrival. The flat timing's reference register changed from ``u_delay.wave[3]`` to ``u_slice3/g_lane[1].u_lane.u_mixer.qq_high[5]``, whose clock path shares more of the top's tree with the launching register in slice 1, so the credit rose from 22.8 ps to 27.5 ps. The hand-off SDCs count the port budgets from ``u_delay.g_copy[0].g_remote[2].setting[0]$_DFF_P_/CLK`` now, in place of ``u_decoder.g_byte[1].control[0]$_DFF_P_/CLK``, and ``make handoff`` found each of them to time as the mode's own constraints do.
