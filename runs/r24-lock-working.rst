r24: the configuration lock as a metal patch, through sign-off
===============================================================

The lock patch was first built and judged on the working build, then taken through ``make signoff`` at commit 8ef273f, with nothing uncommitted. The build then held every stage of both levels, rebuilt from nothing but synthesis after ``flow/common/setup.tcl`` changed, so ``make release-check`` compared freshly built starts: release 1.0's, release 1.1's and release 1.2's all equal to their hashes. Release 1.1's patch was made from the synthesis of ``release/1.1/``, whose netlist equals, byte for byte, the one that release 1.1's RTL gave.

Judging the mapping at global route
-----------------------------------

Each mapping of the patch list was taken through the ``lock`` stage alone (about 3 s) and timed on the global route with the flow's constraints at SS and FF. Without the patch the same timing reads -2.2 ps at SS, from the slices' scan and BIST inputs, against +17.5 ps on the extracted release 1.2 layout.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Worst patched setup, SS (ps)
     - Where, and why
   * - Gates in the nearest cluster of each kind
     - -39.0
     - ``record_reason[2]``: the refusal ran from cluster 11 to 00, with xp33 stages of 190 and 161 ps on the long wires. Hold -0.6 ps at FF on the new scan link.
   * - Refusal and reason gates in 00 and 07, no drivers
     - -268.9
     - ``record_reason[1]``: a NAND2xp33 in 00 drove 42 um to 07 in 274 ps, and the OAI22 in 07 drove back in 195 ps
   * - Drivers on the long wires (clock buffers, XORs with one input low)
     - -138.4
     - the lock register's clock gate enable: 103 um from 11 to 05 and 68 um from 05 to 07, 257 and 247 ps, and 118 ps of gate setup from the slow edge. The data paths were +7.0 ps and better
   * - Enable's last gates beside the clock gate, in 07
     - +10.5
     - ``record_accepted``, its NOR in 07 fed across 42 um
   * - The accepted flag's NOR in 00, reason bit 2's NAND in 07
     - +79.4
     - every patched path; the block's worst became -9.6 ps at global route, at ``u_slice0/scan_in[0]`` and the slices' ``bist_en``, launched below the rerouted clock net

Detailed route
--------------

The first ``lock_final`` routed with one violation after each of the first two passes and none after the third, and found no antenna violation. It failed the slew limit of 320 ps on four nets: the lock register's data at 497.9 ps, from a NOR in cluster 05 across 70 um, and the route and opcode terms of cluster 05 at 335 to 338 ps. The data's NOR moved to cluster 07, and cluster 05's clock buffer and XOR now drive its two terms back to the decoder. No net is over a limit since.

The lock register's clock then came from the parent net of the leaf beside cluster 07, ``clknet_5_2__f_u_clock_mux_clk``. ``make own-skew`` failed at SS with 111.0 ps against 100 ps: the register's clock arrived at 325.5 ps early and 370.9 ps late, ahead of every other register, and sign-off's skew figure rose from 56.7 to 108.3 ps. The clock gate now takes the parent net of the decoder's leaves, ``clknet_6_6__f_u_clock_mux_clk``, 27 um away, and the cluster's clock buffer follows it, which also gives the new scan link its hold margin without a buffer of its own. The register's clock then arrives at 455.8 ps at SS, within the decoder's 430.6 to 476.1 ps, and the skew is 57.6 ps, as in release 1.2.

The final patch uses 24 spares and moves 85 pins on 55 nets. The flow's timer read, on the extracted layout (``build/dxb/lock_final/run.log``):

::

   SS setup: worst slack 18.27 tns 0.00
   FF hold: worst slack 12.77 tns 0.00
   patched path: spare_07_flop0/D setup 544.0 hold 66.7
   patched path: spare_07_flop0/SI setup 772.1 hold 16.0
   patched path: spare_07_gate0/ENA setup 290.2 hold 161.5
   patched path: u_decoder.record_accepted$_DFF_P_/D setup 202.5 hold 93.8
   patched path: u_decoder.record_reason[1]$_DFF_P_/D setup 80.6 hold 56.8
   clock: spare_07_flop0 at 471.6 ps, released registers within 20 um at 458.9 to 465.2 ps (128)
   clock: the decoder's 156 registers at 446.3 to 491.8 ps

Sign-off
--------

A partial sign-off of the first detailed route (the logic, layout and timing checks, without the bench) passed the frozen, equivalence and RTL checks at once. Its levels check failed, since that build held no whole run of the slice. ``make signoff`` on the final build then gave:

::

   releases: the slice's views and the top's starts are those of releases 1.0, 1.1 and 1.2
   SIGNOFF PASS dxb_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dxb: 33 passed; not applicable: antenna
   own checks: all passed
   sign-off: every level and every own check passed

.. list-table::
   :header-rows: 1

   * - Figure, top
     - Run r23 (release 1.2)
     - Run r24
   * - Setup slack, SS (sign-off)
     - +43.4 ps at ``scan_in[0]``
     - +42.7 ps at ``scan_in[0]``
   * - Worst hold or removal, FF (sign-off)
     - +12.5 ps
     - +11.5 ps, removal of ``rst_n`` in shift
   * - Frozen: cells added, removed, resized, moved; nets routed again
     - 143, 0, 0, 0; 38 (against release 1.1)
     - 0, 0, 0, 0; 55 (against release 1.2)
   * - Skew, SS and FF (own)
     - 57.6 and 33.2 ps over 18,259 pins
     - 57.6 and 33.2 ps over 18,260 pins
   * - Flat setup and hold
     - +16.8 and +11.1 ps
     - +21.0 and +11.1 ps
   * - IR at the top's own clock cells, VDD
     - 1.095%
     - 1.096%
   * - Power, TT
     - 98.53 mW
     - 98.53 mW
   * - Wire length
     - 130.6 mm
     - 132.0 mm

``make clock-moves`` on the same build gave ``SS: 18259 released clock pins, 101 moved by more than 1.0 ps, the most by +8.21 ps at u_delay.u_mem1.u_ram/clk`` and ``FF: ... the most by +4.01 ps``. The moved pins lie under the rerouted clock net: 74 of the decoder, 13 of the broadcast, 7 of the ingress, 4 of the delay memories and 3 of the reset logic. The reset synchronizer's clock moved 2.4 ps later at FF, which took the removal slack of ``rst_n`` from 13.9 to 11.5 ps. ``make gds-layers`` found M2 to M7 and V1 to V6 changed and the 68,851 placed cells the same.

The hand-off SDCs changed their reference pin from ``u_decoder.g_byte[1].control[0]`` to ``u_delay.g_copy[0].g_remote[2].setting[0]``, and ``make handoff`` found each to time as the mode's own constraints. The top's LEF and every slice view are release 1.2's byte for byte.

The bench's lock cases ran in sign-off's gate-level runs of both netlists, and ``signoff run signoff/dxb.toml --only gatesim`` had passed 24 of 24 on the final layout before ``make signoff``. The own checks' new bad inputs all failed as they must, and so did the GDS layer comparison on a copy with one cell moved by a site. That comparison first ran in the viewer's batch mode, which exits with 0 on a message-carrying ``SystemExit``, and so passed the moved cell. It runs as a plain script now.

Not rerun: the slice's further mutant draws with the new bench, since the slice's RTL did not change.
