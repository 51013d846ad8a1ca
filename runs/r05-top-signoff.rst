r05: first whole sign-off of the top
====================================

``signoff run signoff/dxb.toml`` on the r03 layout of the top, with the r03 slice inside, passed 27 checks, among them slack in every mode at every corner, clocks, electrical, routing, DRC, LVS, gate-level simulation, equivalence with the RTL, coverage (98.8% of lines, 98.4% of branches) and mutants (96.7% of all, 90% of control). It failed five::

   FAIL  crossings    4 of 6 items passed
           fail unlisted/func: 3 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_tree.rst_root (clk_core).
   ERROR power        error run: power.macro_mw: fakeram_32x46 must be a macro of the layout, with a power above zero
   ERROR ir           (the same)
   FAIL  levels       fail dxb_slice: build/signoff/dxb_slice/report.json says FAIL
   ERROR record       runs/signoff.csv has no row for dxb

Diagnosis and fixes
-------------------

* The reset synchronizer asserts through its set pin at once, and the root register of the reset tree samples that assertion, so the checker found ``rst_n`` reaching a register outside the synchronizer. The release reaches the root only through both stages. Both crossings are now listed in the configuration with their reasons, for the func and bist modes. In shift mode ``test_mode`` bypasses the synchronizer and ``rst_n`` is timed as a synchronous input.
* The route-table and bank memories stand inside the slices, so their power estimate belongs to the slice's own run. The top now lists only its delay memories.
* ``levels`` follows the slice's IR failure (r04).
* The record is written by the next whole run with ``--record``.

Figures of this run: setup slack +53.7 ps at SS, hold slack +11.9 ps at FF, clock slew 26.9 ps at the typical corner, the sign-off command's clock skew of the top alone 43.0 ps, 0 router violations, 0 DRC violations, 12,621 placed cells, 72.4% utilization.
