r14: release 1.0 rebuilt as the start of release 1.1
====================================================

Release 1.1 is a patch on release 1.0's routed top, and its sign-off must show that the start is release 1.0. Run r12 did not record the hashes of its layouts, so release 1.0 was built again on this machine from a clean worktree of commit a3ed9ee, with an empty build folder:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make PNR_THREADS=8 signoff``
     - 29 min 9 s
     - exit 0, every step passed

::

   SIGNOFF PASS dxb_slice: 28 passed
   SIGNOFF PASS dxb: 31 passed
   own checks: all passed
   sign-off: every level and every own check passed

Every figure of both sign-off reports equals the one that r12 recorded in ``runs/signoff.csv``, to the digits recorded there (setup +40.3 and +43.0 ps, hold +9.7 and +12.4 ps, die areas 7,983.4 and 55,434.3 um2, power 18.29 and 98.43 mW). The layout stages took seconds each on this machine, where r12's took most of 25 minutes, and the sign-off command took the rest.

The hashes of the top's routed DEF and netlist and of every hand-off view of the slice are committed in ``release/1.0/SHA256SUMS`` (``make release-1.0-hashes``). The working tree of release 1.1 rebuilt the same files from ``release/1.0/`` and the unchanged slice sources: the top's synthesized netlist, its routed DEF and netlist, and the slice's netlist, DEF, Liberty, LEF, SPEF and SDC are byte for byte this run's.

The GDS was not. KLayout wrote its time of writing into each GDS, so two builds of one layout differed. From release 1.1 on the GDS is written without time stamps (commit 7df5382), and the slice's GDS built so was compared with this run's shape by shape on all 34 layers, with no difference. Its new hash is the one in ``release/1.0/SHA256SUMS``.
