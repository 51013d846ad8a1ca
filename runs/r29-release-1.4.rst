r29: release 1.4 from a clean checkout
======================================

Commit 913e8e0 was cloned into an empty folder with an empty build folder and a home folder of its own, and every release step ran with eight layout threads. Every step exited with 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make PNR_THREADS=8 signoff``
     - 31 min 14 s
     - releases 1.0 to 1.3 equal their hashes; ``SIGNOFF PASS dxb_slice: 30 passed``, ``SIGNOFF PASS dxb: 33 passed``; own checks all passed
   * - ``make PNR_THREADS=8 handoff``
     - 39 s
     - the hand-off SDCs timed alone and the activity read back
   * - ``make own-tests handoff-test-sdc handoff-test-activity reports-test``
     - 5 min 18 s
     - every check failed on its bad input (61 failure lines)
   * - ``signoff run signoff/dxb_slice.toml --release``
     - 5 min 9 s
     - ``SIGNOFF PASS dxb_slice``, nothing pending
   * - ``signoff run signoff/dxb.toml --release``
     - 7 min 23 s
     - ``SIGNOFF PASS dxb``, nothing pending
   * - ``make clock-moves clock-latency own-spares``
     - 40 s
     - no clock pin moved by more than 0.18 ps against release 1.3
   * - ``make closure-excerpts worst-paths``, the pictures, ``make gds-layers``, ``make leakage``
     - 50 s
     - 47.7% less standard-cell leakage for the whole block at SS

Every layout, netlist, SPEF, GDS and hand-off view of both levels equals run r28's byte for byte, and so does every figure of sign-off's two reports but the simulation times. The stages' lines, the flat judgment and the clock moves are in ``runs/reports/vt_swaps.txt``, the leakage in ``runs/reports/leakage.txt``, the mask lists in ``runs/reports/gds_masks.txt`` and sign-off's lines in ``runs/reports/<level>_signoff.txt``.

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
     - +11.3 ps, removal of ``rst_n`` in shift
   * - Frozen: resized; added, removed, moved; nets routed again
     - 4,214; 0; 0
     - 1,128; 0; 0
   * - Standard-cell leakage at SS
     - 208.33 uW (392.65 uW in release 1.3)
     - 46.61 uW (111.87 uW)
   * - Power under the virus run at TT
     - 18.14 mW
     - 97.87 mW; 108.12 mW flat
   * - SLVT share
     - 4.29%
     - 0.45%

The flat timing gave +25.0 ps of setup and +11.3 ps of hold, the skew 57.6 ps at SS and 33.2 ps at FF, and the clock transition 51.6 ps, against the release's targets of +15 ps, +9 ps, 100 ps and 60 ps.
