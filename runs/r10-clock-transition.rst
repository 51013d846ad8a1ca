r10: clock transition held to 60 ps
===================================

Each mode's constraints at both levels now hold every pin of the clock network to 60 ps (Blenheim-DXB specification, Clock transition). Timed against them with the new own check, the layouts of r07, which this run started from, failed at SS on the slice and so on the top, whose check reads the slice copies flat. The slice had 25 pins over the limit in every mode::

   clock slew dxb_slice func SS: 4417 pins (350 buffer, 54 gate, 11 memory, 4002 register), worst 76.0 ps at u_accum_u_bank0_u_ram_clock1412/Y, limit 60.0 ps, FAIL: 25 pins over the limit
   clock slew dxb func SS: 20344 pins (1824 buffer, 324 gate, 52 memory, 2 mux, 18138 register, 4 slice), worst 76.0 ps at u_slice0/u_accum_u_bank0_u_ram_clock1412/Y, limit 60.0 ps, FAIL: 100 pins over the limit

Two causes lay behind them, both in the memory clock buffers that the clock stage adds once the tree stands.

- Each register file has two clock pins of 25 fF, and one BUFx12f drove both. The four buffers' outputs read 74.6 to 76.0 ps at SS.
- Each memory buffer hangs on the net one level above the leaf nearest its memory, so that the memory is clocked with the registers around it. The tree builder sized those nets for 50 ps without the memory buffers, which add up to 2.2 fF of pin each and a wire up to the memory row. The worst, ``clknet_leaf_3_clk``, is driven by a BUFx12 over 71 um to 18 loads, two of them memory buffers, and reached 64.6 ps at its far pins. Two more such nets reached 61.0 and 58.8 ps.

The slice's memory buffer is now a BUFx24, which drives the 50 fF at 51.6 ps, and its tree is built to 40 ps, which leaves room for the memory buffers on the nets above the leaves. The tree has 173 buffers where it had 168. The top's tree is unchanged apart from the 45 ps limit that its clock stage alone set, which is gone. Its layout was built again on the slice's new views.

.. list-table:: Worst clock transition over every mode, own-clock-slew
   :header-rows: 1

   * - Level
     - Corner
     - r07 layouts (ps)
     - r10 (ps)
   * - dxb_slice
     - SS
     - 76.0
     - 51.6
   * - dxb_slice
     - TT
     - 50.2
     - 36.9
   * - dxb_slice
     - FF
     - 43.3
     - 30.7
   * - dxb, own cells
     - SS
     - 51.8
     - 47.8
   * - dxb, own cells
     - TT
     - 39.0
     - 39.2
   * - dxb, own cells
     - FF
     - 33.4
     - 35.7

The top's worst pin at TT and FF is now input B1 of the clock mux in shift, 47.0 ps at SS where it read 40.0, on the scan_clk wire of the rebuilt top. That wire's delay hardly changes with the corner.

.. list-table:: Final layouts in the flow's timing (make timing-LEVEL TIMING_STAGE=final), worst slack in ps
   :header-rows: 1

   * - Level
     - Mode
     - Setup SS, r07 layouts
     - Setup SS, r10
     - Hold FF, r07 layouts
     - Hold FF, r10
   * - dxb_slice
     - func and bist
     - +28.0
     - +35.2
     - +10.2
     - +11.1
   * - dxb_slice
     - shift
     - +4607
     - +4633
     - +10.2
     - +11.1
   * - dxb
     - func
     - +24.9
     - +15.7
     - +12.5
     - +12.8
   * - dxb
     - bist
     - +25.0
     - +15.7
     - +12.5
     - +12.8
   * - dxb
     - shift
     - +3826
     - +3503
     - +12.5
     - +12.8

Hold at SS is +30.2 ps on the slice and +34.4 ps on the top. The top's setup fell because of a scan output of the slice. In the rebuilt slice, repair put the flop that ends chain 2 behind a buffer (``rebuffer1620``), so ``scan_out[2]`` settles 453.5 ps after the clock edge instead of 392.1 ps, and the top's func path from ``u_slice1`` to ``scan_out[6]`` became its worst. Timed flat, which does not go through the slice's view, the top has +27.5 ps of setup at SS and +11.1 ps of hold at FF in func, against +24.8 and +7.5 ps in r07 (its own checks, func mode, in the excerpt committed with r07). The skew across the hierarchy is 57.7 ps at SS, from 73.8 ps.

Sign-off's slack, electrical and clock checks passed on the new slice (``--only slack,electrical,clocks``)::

   PASS  electrical   19 of 19 items passed, 68 s
   PASS  slack        54 of 54 items passed, 68 s
   PASS  clocks       15 of 15 items passed, 152 s
   figures: period_ns=0.94118 setup_slack_ns=0.040257 hold_slack_ns=0.009702

Its clock check reads 28.0 ps at TT at ``u_accum.forward_sum[33]$_DFF_P_/CLK``, where the own check reads 28.65 ps at the same pin. Setup slack is +40.3 ps and hold slack +9.7 ps, against +35.7 and +9.6 ps in r07.

The layout checks passed on the placed and final layouts of both levels, and the hand-off views were built. Not run: a whole sign-off of either level, so the top's sign-off timing, IR drop (the slice's memory buffers are now larger cells), power and the ``record`` figures in ``runs/signoff.csv`` are still r07's, and the own IR check at clock cells, which reads those runs.
