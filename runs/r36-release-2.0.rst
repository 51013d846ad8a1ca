r36: release 2.0 from a clean checkout
======================================

Commit fd3a503 was cloned into an empty folder with an empty build folder and a home folder of its own, and every step ran with eight layout threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make PNR_THREADS=8 signoff``
     - 54 min 57 s
     - releases 1.0 to 1.5 equal their hashes; ``SIGNOFF PASS dxb_slice: 30 passed``, ``SIGNOFF PASS dxb: 33 passed`` and grade 1's own checks, all as in run r31; ``SIGNOFF PASS dxb_slice_g2: 29 passed``, ``SIGNOFF PASS dxb_g2: 32 passed``; grade 2's own checks, layout checks, SLVT share, feed rule, release targets, 55 ps clock transition bar, leakage (43.6% less) and hand-off views with their checks all passed
   * - ``signoff run signoff/dxb_slice_g2.toml --release``, own output folder
     - 5 min 29 s
     - ``SIGNOFF PASS dxb_slice_g2: 29 passed``, nothing pending
   * - ``signoff run signoff/dxb_g2.toml --release``, own output folder
     - 7 min 38 s
     - ``SIGNOFF PASS dxb_g2: 32 passed``, nothing pending
   * - ``sha256sum --check`` of run r33's grade 2 top synthesis, stages through ``spare_final`` and the slice's views before the swaps
     - 2 s
     - 58 of 60 equal and the two ``spare_final`` GDS files absent, since the final stage is now ``vt_final`` and nothing asks for them; built afterwards (29 s), all 60 equal
   * - ``make own-tests handoff-test-sdc handoff-test-activity reports-test``
     - 10 min 13 s
     - failed: grade 1's ``own-test-vt-final`` stopped on a missing file (below), and make stopped there
   * - the same after pulling commit 1c244cf
     - 11 min 12 s
     - every check failed on its bad input (115 failure lines), and the good cases passed
   * - ``make path-families`` after pulling commit f30daf5, ``make g2-leakage``, the grade 2 pictures
     - 1 min 16 s
     - the tables in ``runs/reports/g2_path_families.txt`` and ``g2_leakage.txt``, and pictures equal to those of the working run r35

The final layouts, netlists, parasitics, GDS and views of both grade 2 levels (16 files) equal those of the working run r35 byte for byte, and ``release/2.0/SHA256SUMS`` holds their hashes. ``make release-check`` with release 2.0 passed on r35's working build, and ``own-test-release-start`` fails on a changed release 2.0 hash. Grade 1's sign-off figures equal run r31's, since its layouts are release 1.5's.

The first test run found a fault of the test, not of the design. ``vt_final`` now reads the slice's list of swapped port cells for a level judged in the flat design, and grade 1's ``own-test-vt-final`` copied its inputs into case folders without that list, so its first case failed on the missing file instead of on its edit. Commit 1c244cf copies the list, and all three cases fail on their edits again. Its own make call stopped the step, so the hand-off and report tests ran only in the second run. The first path-family run took placement estimates at ``vt_final`` (the lane families read 9.3 ps); commit f30daf5 times that stage on its own extraction (25.0 ps). Neither commit changes a layout, netlist or view.

.. list-table::
   :header-rows: 1

   * - Grade 2, before and after release 2.0's closure
     - r33 (freeze)
     - r36
   * - Sign-off setup at SS, slice and top
     - +31.9 and +35.1 ps
     - +28.5 and +30.3 ps
   * - Sign-off hold, slice and top
     - +10.5 and +10.8 ps
     - +10.8 and +10.8 ps
   * - Flat setup and hold, whole block
     - +9.9 and +10.7 ps
     - +25.0 and +10.7 ps, against ``u_delay.wave[15]``, +0.35 ps from the top's mean at SS
   * - Clock transition, worst pin at SS, slice and the top's own
     - 52.0 and 58.5 ps
     - 52.0 and 49.6 ps
   * - Skew through the hierarchy, SS and FF
     - 73.0 and 32.1 ps
     - 63.8 and 32.1 ps
   * - SLVT share, slice and top
     - 10.55% and 9.49%
     - 4.40% and 1.30%
   * - Sign-off IR, slice and top
     - 0.171% and 1.264%
     - 0.171% and 1.255%
   * - Whole block at 1.25 times the virus power, VDD and VSS
     - 1.106% and 1.072%
     - 1.102% and 1.069%
   * - Feed rule, worst along a rail, slice and top (clock stage, final)
     - 0.583 and 0.646 mV (final)
     - 0.600 and 0.583 mV, 0.653 and 0.648 mV
   * - Virus power at TT, slice, top and whole block
     - 20.84, 112.24 and 124.4 mW
     - 20.70, 111.60 and 123.60 mW
   * - Standard-cell leakage at SS, slice, top and whole block
     - 408.5, 170.3 and 1,804.4 uW
     - 237.0, 69.1 and 1,017.0 uW (43.6% less)

Sign-off's lines and figures of the grade 2 levels are in ``runs/reports/dxb_slice_g2_signoff.txt`` and ``runs/reports/dxb_g2_signoff.txt``, grade 2's own checks with the threshold stages' lines in ``runs/reports/g2_own_checks.txt``, the path families in ``runs/reports/g2_path_families.txt`` and the leakage in ``runs/reports/g2_leakage.txt``. Sign-off's record of the grade 2 levels was renewed for slack and power on r35's build, which equals this run's.

The second test run, with the commits up to 1c244cf, includes the bad inputs added after fd3a503: the third of the port guards (a judgment of one port cell, commit d3f92ff) and the changed release 2.0 hash, besides the equivalence proof's, the flat reference's and the other grade 2 checks' own. Release 2.0's hashes (commit 132e1d3) came from this run's build after its sign-off steps had passed.
