r03: first full pass of both levels to GDS
==========================================

Both levels were taken from the r02 floorplans through clock trees, routing, the ECO stage, fill and GDS (``make PNR_THREADS=8 handoff picture-dxb_slice picture-dxb``, 3 min 10 s for both levels). Report lines are in ``runs/reports/dxb_slice_closure.txt`` and ``runs/reports/dxb_closure.txt``.

Changes that this pass needed
-----------------------------

* Chains ended wherever the stitcher stopped, so the top's chain 19 ran from an egress flop at the east edge to its pin on the south edge (r02). Each chain now starts on the flop nearest its ``scan_in`` pin and ends on the flop nearest its ``scan_out`` pin, which took the top's placed setup slack from -48 ps to +26 ps.
* The early sign-off check failed ``car_valid`` and ``cfg_valid`` for a missing port buffer. Every port now gets a buffer before repair.
* The tree builder put the SRAMs on a tree of their own. Their clock pins are now taken off before the tree is built and each SRAM is hung on the nearest register leaf after it, at 2 to 17 um.
* The top's clock mux is fixed on the band's centre line, 22 um from the middle of the four slice clock pins, so that the top's tree starts where the slices' roots meet.
* Back-to-back delay memories broke the M4 spacing, which left two router violations. The pairs now keep the spacing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - dxb_slice
     - dxb
   * - Setup WNS, SS, func and bist (extracted)
     - +24.7 ps
     - +44.5 ps
   * - Hold WNS, SS / FF
     - +29.3 / +11.0 ps
     - +37.6 / +12.5 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - Global route overflow
     - 0 (usage 22%)
     - 0 (usage 7%)
   * - Router violations
     - 0
     - 0
   * - Standard cells, area
     - 23,209, 3,537 um2
     - 12,621, 1,682 um2
   * - Die
     - 126.36 x 63.18 um
     - 288.36 x 192.24 um
   * - Utilization
     - 53.8%
     - 72.4% (slices counted as macros)
   * - SLVT share
     - 11.1%
     - 6.7%
   * - Clock skew at SS over the level's own clock pins, flat (own check)
     - 39.7 ps
     - 42.5 ps

Flat timing of both final netlists, with each slice copy's parasitics read under its instance, gave 24.7 ps of setup slack and 29.3 ps of hold slack at SS and 11.0 ps of hold slack at FF, and a skew of 52.7 ps at SS over all 18,190 register and memory clock pins (``make own-flat-timing own-skew``, pins counted again in r09). The worst paths are inside the slices.

Left open
---------

* The slice's clock slew reads 60.5 ps at one clock gate at SS. Sign-off judges clock slew at the typical corner, where it is 34.4 ps.
* Hold margins at FF are 11 to 12 ps on both levels.
* ASAP7 has one set of extraction rules, so the three SPEF files are one extraction.
