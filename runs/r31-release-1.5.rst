r31: release 1.5 from a clean checkout
======================================

Commit 2ca2e49 was cloned into an empty folder with an empty build folder and a home folder of its own, and every release step ran with eight layout threads. Every step exited with 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make PNR_THREADS=8 signoff``
     - 26 min 34 s
     - releases 1.0 to 1.4 equal their hashes; ``SIGNOFF PASS dxb_slice: 30 passed``, ``SIGNOFF PASS dxb: 33 passed``; own checks all passed
   * - ``make PNR_THREADS=8 handoff``
     - 40 s
     - the hand-off SDCs timed alone, the activity read back and both mask lists written
   * - ``make own-tests handoff-test-sdc handoff-test-activity reports-test``
     - 9 min 46 s
     - every check failed on its bad input (89 failure lines), and the good cases of the GDS and feed checks passed
   * - ``signoff run signoff/dxb_slice.toml --release``
     - 5 min 22 s
     - ``SIGNOFF PASS dxb_slice``, nothing pending
   * - ``signoff run signoff/dxb.toml --release``
     - 7 min 50 s
     - ``SIGNOFF PASS dxb``, nothing pending
   * - ``make clock-moves clock-latency own-spares``
     - 41 s
     - no clock pin moved by more than 0.04 ps against release 1.4
   * - ``make closure-excerpts worst-paths``, the pictures (``picture-feeds`` among them), ``make gds-layers``, ``make leakage``, ``make gds-masks``
     - 4 min 13 s
     - leakage and the threshold masks as in release 1.4
   * - ``make rail-survey`` with run r29's sign-off folders
     - 53 s
     - the top's list of free ends equal to ``flow/dxb/feed_ends.tsv``

The feed stage wrote the same DEF as in the working run r30 (SHA-256 ``2a8df736...``), and every layout, netlist, SPEF, GDS and hand-off view of both levels equals r30's byte for byte. The slice's hand-off views, the top's netlist, the six hand-off SDCs and the virus activity equal release 1.4's from run r29. The feed stage's lines and list are in ``runs/reports/feeds.txt``, the surveys in ``runs/reports/rail_survey.txt``, the IR comparison in ``runs/reports/ir_release.txt``, the GDS comparison and mask lists in ``runs/reports/gds_feeds.txt`` and sign-off's lines in ``runs/reports/<level>_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - dxb_slice
     - dxb
   * - Setup slack at SS, sign-off
     - +29.8 ps
     - +42.0 ps at ``scan_in[0]`` into slice 0
   * - Worst hold or removal at FF, sign-off
     - +9.6 ps
     - +11.1 ps, removal of ``rst_n`` in shift (11.3 ps in release 1.4)
   * - Frozen: resized; added, removed, moved; nets routed again
     - 4,214; 0; 0 against release 1.3 (the layout is release 1.4's)
     - 0; 0; 2 (VDD, VSS) against release 1.4
   * - IR drop per rail, sign-off
     - 0.176% VDD, 0.219% VSS
     - 1.066% VDD (1.094% in release 1.4), 1.194% VSS
   * - Whole block at 1.25 times the virus power
     - 1.192% VDD (1.537%), 1.160% VSS; 5.59 mV at delay memory 5's clock buffer (10.76 mV)
     -
   * - Power under the virus run at TT
     - 18.138 mW
     - 97.867 mW; 108.12 mW flat

The flat timing gave +25.0 ps of setup and +11.3 ps of hold, the skew 57.6 ps at SS and 33.2 ps at FF, and the clock transition 51.6 ps, all as in release 1.4, against the release's targets of +15 ps, +9 ps, 100 ps and 60 ps. ``make own-ir-release`` found none of the 20 IR figures above release 1.4's. The survey of the final layouts found every free end that still takes a feed among the 54 of the top that the feed stage listed as impossible, and the slice's two ends facing bank 0.

Unchecked here: the feed stage's own rule check covers spacing, cut spacing, minimum area and the placement check's blocked cells, and the kit's other rules on the new shapes rest on sign-off's routing, DRC and LVS checks, which passed.
