r35: grade 2's threshold stages and release margins, working build
===================================================================

Working run on the build of run r33 (speed grade 2 at its freeze), in three passes of ``make g2-layouts``, then sign-off and every grade 2 check on the final layouts. ``make release-check`` passed twice on the changed shared scripts (threshold stages, flat timing, hand-off SDC), with releases 1.0 to 1.5 equal to their hashes.

Flat setup
----------

The flat check took its reference register at the mean clock arrival of the whole block, a register of slice 1 (``u_mixer.qi_low[12]``), and ``scan_out[6]`` read +9.9 ps in func at SS. The path starts at the last flop of slice 1's chain 2, whose clock arrives at 445.9 ps at SS, and crosses the top to the south test pins in about 160 ps through five SLVT buffers. Its required time held 34.8 ps of reconvergence credit, since the reference shared slice 1's tree with the launch.

Against the top's own register nearest the top's mean (``u_delay.wave[15]``, now named in ``constraints/dxb_g2/port_reference.tcl``) the credit is 16.2 ps, and the same path read +6.2 ps, ``scan_out[4]`` +8.2 ps and ``scan_out[7]`` +18.0 ps. The chain ends and the top's route are fixed with the freeze, so the fix is in the two buffers between each slice scan output and its last flop, which go to SLVT before the swaps (``vt_fast_output_ports``):

.. list-table::
   :header-rows: 1

   * - Trial, flat func SS against ``u_delay.wave[15]``
     - ``scan_out[4]``
     - ``scan_out[6]``
     - ``scan_out[7]``
   * - As frozen
     - +8.2 ps
     - +6.2 ps
     - +18.0 ps
   * - Chain-end flops RVT to LVT
     - +48.3 ps
     - +41.1 ps
     - +53.6 ps
   * - The two buffers of each chain to SLVT (taken)
     - +26.1 ps
     - +28.0 ps
     - +41.6 ps

The flops were left as they are, since they are functional registers whose hold would move with them.

Clock transition
----------------

The top's 58.5 ps at delay memory 7's clock buffer input sat on ``clknet_leaf_20_u_clock_mux_clk``, 61.1 um of wire with ten loads (four leaf buffers, two clock gates and the clock buffers of delay memories 2, 3, 6 and 7), driven by a BUFx8 at RVT. Memories 6 and 7's buffers stand 40 um east of it. Trials on the routed top:

.. list-table::
   :header-rows: 1

   * - Driver
     - Memory 7 buffer input, SS
     - Arrival there, SS
   * - BUFx8, RVT (as built)
     - 58.5 ps
     - 444.9 ps
   * - BUFx8, LVT (taken)
     - 49.6 ps
     - 430.7 ps
   * - BUFx8, SLVT
     - 44.8 ps
     - 421.8 ps

The worst setup and hold of every scene did not move with the LVT driver. The top's threshold stage steps such a driver down until its net is under 50 ps (``vt_clock_slew_target``), and only this one is.

Threshold stages
----------------

The first pass failed at the slice's ``vt_final``: "655 swapped port cells of dxb_slice have no flat judgment". The judgment list had been set before the mode list existed, so it was empty, and the new guard caught it. The second pass failed at the top's ``vt_final`` with 270 port cells under their 50 ps margin: ``vt_swap`` had counted the port budgets from ``u_delay.wave[15]``, its pick at the mean of the start, and ``vt_final`` picked ``u_bist.u_ctrl.check`` on the swapped layout, which left ``m_axis_cmp_tdata[38]`` 22 ps less setup (756.4 against 778.4 ps required). The top's threshold stages now count from the named register as well. The third pass passed:

.. list-table::
   :header-rows: 1

   * - 
     - ``dxb_slice_g2``
     - ``dxb_g2``
   * - Fixes before the swaps
     - 8 buffers to SLVT
     - 1 clock driver to LVT
   * - Cells swapped
     - 4,375 (426 SLVT to RVT, 1,116 SLVT to LVT, 2,833 LVT to RVT)
     - 1,710 (620 LVT to RVT, 797 SLVT to RVT, 293 SLVT to LVT)
   * - Flow's timer, setup and hold, start and end
     - +26.44 / +10.71 to +25.01 / +10.70 ps
     - +25.39 / +11.61 to +25.08 / +11.61 ps
   * - Flat judgment of the slice's port cells
     - 655 cells, worst +25.0 ps
     -
   * - Leakage at SS in the stage's count
     - 409.1 to 237.0 uW, 42.1% less
     - 170.4 to 69.1 uW, 59.4% less

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r33
     - r35
   * - Sign-off setup, slice and top
     - +31.9 and +35.1 ps
     - +28.5 and +30.3 ps
   * - Sign-off hold, slice and top
     - +10.5 and +10.8 ps
     - +10.8 and +10.8 ps
   * - Flat setup and hold
     - +9.9 and +10.7 ps
     - +25.0 and +10.7 ps
   * - Clock transition, slice and the top's own pins
     - 52.0 and 58.5 ps
     - 52.0 and 49.6 ps
   * - Skew, SS and FF
     - 73.0 and 32.1 ps
     - 63.8 and 32.1 ps
   * - SLVT share, slice and top
     - 10.55% and 9.49%
     - 4.40% and 1.30%
   * - Whole block at 1.25 times the virus power, VDD and VSS
     - 1.106% and 1.072%
     - 1.102% and 1.069%
   * - Virus power, slice, top and whole block
     - 20.84, 112.24 and 124.4 mW
     - 20.70, 111.60 and 123.60 mW
   * - Standard-cell leakage at SS, whole block
     - 1,804.4 uW
     - 1,017.0 uW

With the swaps in, the grade 2 top's synthesis, each stage's database and DEF through ``spare_final``, its netlist and parasitics, and the slice's views before the swaps equal run r33's byte for byte (60 SHA-256 sums). Sign-off passed on both levels (29 and 32 checks), and every grade 2 check, the release bars, the hand-off views with their checks, and the new bad inputs passed (``own-test-vt-final-g2``, ``own-test-equiv-g2``, ``own-test-flat-reference``, ``own-test-clock-slew-bar``, ``own-test-g2-targets``, ``own-test-feed-rule``). A trial reference at ``u_delay.wave[16]``, the next register at the top's mean, gave +19.5 ps flat.

Not judged here: the figures of a clean checkout, which the release run r36 gives.
