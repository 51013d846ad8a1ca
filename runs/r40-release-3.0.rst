r40: release 3.0, DXB-LR, from a clean checkout
===============================================

The release run of release 3.0: a clean clone of commit 1ba455c into a new folder with its own empty build folder and ``HOME``, then, one after the other, ``make PNR_THREADS=8 signoff``, ``signoff run signoff/dxb_lr.toml --release --out build/signoff/dxb_lr.release``, the hashes of the working build r39 checked against this build, ``make path-families`` of ``dxb_lr`` through ``vt_final``, ``make lr-port-registers``, and ``make own-tests handoff-test-sdc handoff-test-activity reports-test``.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - exit 0: the release check, all five levels, every own check, every release bar of grade 2 and of DXB-LR, both hand-offs of grade 2 and DXB-LR
     - 78 min 39 s
   * - ``signoff run signoff/dxb_lr.toml --release``
     - ``SIGNOFF PASS dxb_lr: 32 passed; not applicable: frozen, antenna``
     - 8 min 42 s
   * - The working build's hashes
     - 13 files equal run r39's: ``dxb_lr``'s ``vt_final`` DEF, netlist, SPEF and GDS, its LEF and Liberty at SS, TT and FF, the three hand-off SDCs, the virus SAIF and the ``spare_final`` DEF
     - 1 s
   * - Path families of ``dxb_lr``, place to ``vt_final``
     - every family positive at every stage in func and bist
     - 10 s
   * - Composite output registers
     - 4.12 to 6.08 um; spread 51.1 ps at SS, 20.7 ps at FF
     - 1 s
   * - Own tests, hand-off and report tests
     - exit 0: 116 lines of a check failing on its bad input as it must, none passing on one; every report generator failed on its bad inputs
     - 11 min 55 s

Release check and released levels
---------------------------------

The release check rebuilt every released start and layout from the checkout and found releases 1.0 to 2.0 equal to their hashes. ``dxb_slice`` and ``dxb`` gave ``SIGNOFF PASS`` with 30 and 33 checks, ``dxb_slice_g2`` and ``dxb_g2`` with 29 and 32, and grade 1's and grade 2's own checks, release bars and hand-offs passed as in runs r31 and r36.

DXB-LR
------

``SIGNOFF PASS`` with 32 checks in ``make signoff`` and again with ``--release``, nothing pending. Its figures equal run r39's, whose record gives them with the before-and-after tables (``runs/r39-dxb-lr-release-3.0-working.rst``): setup +39.0 ps and hold +12.5 ps in sign-off, flat +25.0 and +11.3 ps against ``u_rounding.g_pair[6].pair[50]``, 51.6 ps of clock transition (55 ps bar), 54.9 ps of skew, 21.9 ps of port-register spread, 2.43% SLVT, 1.042% of drop on the worst rail of the whole block at 1.25 times the virus power, 0.484 mV along the worst clock-carrying rail piece, 132.77 and 143.40 mW under the virus run at TT, the top's own leakage 98.17 uW at SS (66.7% below run r37's layout), 32 spare clusters within 38.2 um of every cell, and the composite registers 4.1 to 6.1 um from their pins. Every bad input of ``lr-own-tests`` failed as it must.

``release/3.0/SHA256SUMS`` holds the eight files of this build that release 3.0 hands off: ``dxb_lr``'s ``vt_final`` DEF, netlist, SPEF and GDS and its LEF and Liberty at SS, TT and FF. ``make release-check`` checks them after release 2.0 (commit after this run), and its bad input with one of those hashes changed fails (``own-test-release-start`` on the working build, after the run, with the bad inputs of releases 1.0, 1.1, 1.5 and 2.0).

Excerpts: ``runs/reports/dxb_lr_signoff.txt`` (the sign-off lines of both runs), ``dxb_lr_own_checks.txt`` (own checks, release bars, hand-off and bad inputs), ``dxb_lr_path_families.txt``, ``dxb_lr_leakage.txt`` and ``dxb_lr_port_registers.txt`` (every bit, before and after).

Found on the way
----------------

- The hand-off's sub-make for the SDC check gave the grade 1 hand-off folder's name to ``build/handoff_lr``, where grade 1's rule for the slice copies' SAIFs then named the same files as ``dxb_lr``'s rule, and make warned of the overridden recipe. The files it wrote were ``dxb_lr``'s, and the check passed. After the run the slice copies' SAIFs of ``dxb_lr`` moved to ``build/handoff_lr/dxb_lr/``; ``make handoff-lr`` on the working build then passed without a warning, with the same SDC and activity figures.
