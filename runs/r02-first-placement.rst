r02: first placement of both levels
===================================

Both levels were floorplanned, scan-swapped, placed, stitched and legalized from the r01 netlists (``make place-dxb_slice place-dxb``, then ``make timing-dxb_slice timing-dxb``, placement parasitics, ideal clocks, slow corner).

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
   * - dxb_slice func, bist
     - -2.07 ps
     - -2.07 ps
     - -7.63 ps
     - 0.099
   * - dxb func, bist
     - -100.95 ps
     - -404.53 ps
     - -7.36 ps
     - 0.099

The slice outline is 124.2 x 62.1 um at 53.0% utilization after placement. The top outline is 284.04 x 189.27 um.

Diagnosis
---------

Every failing endpoint of the top was a scan output, ``scan_out[0]`` to ``scan_out[15]`` and ``scan_out[19]``. The func and bist constraints time the scan ports against ``clk_core`` at half its period, but the flow's constraints timed them only against ``scan_clk`` at 5 ns, so placement repair never saw the tighter budget. The hold misses are before any clock tree or hold repair and were left to the clock stage.

Fix and result
--------------

The flow's constraints of the top now add the ``clk_core`` budget to the scan ports (commit 676443e). After placing again the top read::

   dxb func: worst slack max -47.96 worst slack min -8.66 tns max -47.96
   dxb shift: worst slack max 3916.07 worst slack min -8.66 tns max 0.00

The one remaining path runs from the egress register ``m_axis_cmp_tdata[22]`` at the east edge, the last flop of chain 19, to the ``scan_out[19]`` pin on the south edge. Chains end wherever the stitcher reached last, so the next change makes each chain end on the flop nearest its output pin.
