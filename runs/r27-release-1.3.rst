r27: release 1.3 from a clean checkout
======================================

A fresh clone of commit 590eb1a, with an empty build folder and a home folder of its own, ran every step of the release of 1.3 in one go, 35 min 32 s in all, on 8 layout threads. The build started from nothing: synthesis of release 1.0's top, of release 1.1's top sources, of the slice and of the top's current RTL, release 1.0's layout of both levels, release 1.1's patch stages, release 1.2's spare stages and release 1.3's metal patch. The clone stood where sign-off finds the project's lock folder, so the lock check ran and passed on both levels.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make PNR_THREADS=8 signoff``
     - 19 min 20 s
     - exit 0, every step passed
   * - ``make PNR_THREADS=8 handoff``
     - 43 s
     - exit 0
   * - ``make own-tests handoff-test-sdc handoff-test-activity reports-test``
     - 1 min 41 s
     - exit 0, every check failed on its bad input
   * - ``signoff run signoff/dxb_slice.toml --release``
     - 5 min 25 s
     - ``SIGNOFF PASS dxb_slice: 30 passed``
   * - ``signoff run signoff/dxb.toml --release``
     - 7 min 12 s
     - ``SIGNOFF PASS dxb: 33 passed``
   * - ``make clock-moves``, ``make clock-latency``, ``make own-spares``
     - 43 s
     - exit 0
   * - ``make closure-excerpts worst-paths REPORTS_RUN=r27``, ``make picture-patch picture-dxb picture-spares picture-lock``, ``make gds-layers``
     - 28 s
     - exit 0

::

   releases: the slice's views and the top's starts are those of releases 1.0, 1.1 and 1.2
   SIGNOFF PASS dxb_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dxb: 33 passed; not applicable: antenna
   own checks: all passed
   sign-off: every level and every own check passed

The release runs gave the same verdicts as ``make signoff``, and ``signoff/pending`` holds no row. Sign-off's record check passed on both levels against ``runs/signoff.csv``, which holds the top's figures of run r24.

Every figure of both sign-off reports equals run r24's, the working build's, except the RTL simulation time, and so does every line of the own checks. Every hand-off view of the top, the list of changed GDS layers included, is byte for byte run r24's, and every view of the slice is release 1.2's. The figures of the README, the integration notes and the design review are therefore this run's. The excerpts in ``runs/reports/`` are from this run, ``dxb_lock.txt`` (the patch's stage and clock lines) and ``dxb_gds_layers.txt`` among them, and so are the drop maps and the pictures in ``runs/pictures/``. The top's picture shows the clock nets, so the lock's clock net and the rerouted parent net changed it.

Released starts and the metal patch
-----------------------------------

``make release-check`` ran first and found every file of ``release/1.0/SHA256SUMS``, ``release/1.1/SHA256SUMS`` and ``release/1.2/SHA256SUMS`` byte for byte equal. Release 1.1's patch was made from the synthesis of ``release/1.1/``, and release 1.2's routed top, with DEF hash ``1def69d5aec811e06f119168b1976f7812251632105031dbdc1635cd921db8c0`` from run r23, was rebuilt from it.

Sign-off's frozen check of the top against that start passed with 0 cells added, removed, resized or moved and 55 nets routed again. ``make gds-layers`` found the 68,851 placed cells and every cell below the top the same, and M2 to M7 and V1 to V6 changed. The equivalence check of the final netlist with the synthesis of the current RTL, and the RTL check, passed. The slice's frozen check against its release 1.0 layout passed as in release 1.2.

What was not run
----------------

The slice's further mutant draws (``--seed 2`` to ``4``) were not taken with release 1.3's bench, since the slice's RTL did not change. The top's draws with ``--seed 1`` to ``4`` are from the working build (run r24), on the same RTL and bench.
