r33: speed grade 2 from a clean checkout
========================================

Commit 75912f7 was cloned into an empty folder with an empty build folder and a home folder of its own, and every step ran with eight layout threads. Every step exited with 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make PNR_THREADS=8 signoff``
     - 44 min 37 s
     - releases 1.0 to 1.5 equal their hashes; ``SIGNOFF PASS dxb_slice: 30 passed``, ``SIGNOFF PASS dxb: 33 passed``, grade 1's own checks all passed; ``SIGNOFF PASS dxb_slice_g2: 29 passed``, ``SIGNOFF PASS dxb_g2: 32 passed``, grade 2's own checks, layout checks, SLVT share and feed rule all passed
   * - ``make own-tests handoff-test-sdc handoff-test-activity reports-test``
     - 9 min 58 s
     - every check failed on its bad input (95 failure lines), and the good cases passed
   * - ``make path-families path-families-grade1``, ``make g2-leakage``, the grade 2 pictures
     - 57 s
     - the same tables and pictures as the working run r32

Grade 2's synthesis, final layouts, netlists, parasitics, GDS and the slice's views equal those of the working run r32's fifth pass byte for byte (SHA-256 of twelve files), and sign-off's record check on both grade 2 levels found the figures that r32 recorded in ``runs/signoff.csv``. The die-area goals, added after r32's last sign-off, passed on both levels. Grade 1's sign-off verdicts and figures equal run r31's, since its layouts are release 1.5's.

Sign-off's lines and figures of the grade 2 levels are in ``runs/reports/dxb_slice_g2_signoff.txt`` and ``runs/reports/dxb_g2_signoff.txt``, grade 2's own checks in ``runs/reports/g2_own_checks.txt``, the path families in ``runs/reports/g2_path_families.txt`` and the leakage in ``runs/reports/g2_leakage.txt``. The figures are those of run r32's last pass (runs/r32-grade2-first-pass.rst).

After this run, commit 630c54b changed how the grade 2 top names its slice's views. ``make release-check`` passed on it, and the grade 2 top built again from it gave the same layout, netlist, parasitics, GDS and synthesis byte for byte.

Not run here: ``signoff run --release`` (run r34 took it on the grade 2 levels of the working build, which equal this run's), and grade 2's hand-off views, which come with grade 2's release.
