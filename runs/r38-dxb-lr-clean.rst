r38: DXB-LR from a clean checkout
=================================

A clean clone of commit 8a69d08, with an empty build folder and a HOME of its own, ran ``make PNR_THREADS=8 signoff`` with exit code 0 in 73 min 55 s. The release check found releases 1.0 to 2.0 equal to their hashes, every level of both grades was built from the checkout and gave ``SIGNOFF PASS`` as in run r36, and ``dxb_lr`` followed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff-dxb_lr``
     - ``SIGNOFF PASS dxb_lr: 32 passed``, the record check now among them
   * - ``lr-own-checks``
     - every check passes, with run r37's figures
   * - ``check-final-layout-dxb_lr``
     - every check passes
   * - ``lr-slvt-share``
     - 11.79%
   * - ``lr-own-tests``
     - every bad input fails as it must
   * - DXB-LR's synthesis, placed DEF, final DEF, netlist, SPEF and GDS
     - equal to run r37's working build byte for byte (six SHA-256 sums)

After it, in the same checkout, ``make own-tests handoff-test-sdc handoff-test-activity reports-test`` passed in 11 min 44 s: every released own check and report generator failed on its bad inputs as it must, after the own checks' generalization for ``dxb_lr``.

So every DXB-LR figure of run r37 holds for the checkout. The excerpts in ``runs/reports/dxb_lr_*.txt`` are this run's. The later commits add a bad input of the layout check's ``dxb_lr`` targets (``own-test-lr-layout``, which fails as it must on release 1.5's top), the equivalence target of the placed top, tool notes and comments, and change no layout input.
