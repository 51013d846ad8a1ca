r44: make signoff from a clean checkout with DXB-C
==================================================

A clean clone of commit f3a0f09 (DXB-C's levels, checks and recorded figures, before the documents), with an empty build folder and HOME, ran ``make PNR_THREADS=8 signoff`` to exit 0 in 96 min 52 s, with no warning from make. The release check found releases 1.0 to 3.0 equal to their hashes, every released level passed as released, and DXB-C's two levels followed:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
   * - ``dxb_slice``
     - ``SIGNOFF PASS``, 30 checks
   * - ``dxb``
     - ``SIGNOFF PASS``, 33 checks
   * - ``dxb_slice_g2``
     - ``SIGNOFF PASS``, 29 checks
   * - ``dxb_g2``
     - ``SIGNOFF PASS``, 32 checks
   * - ``dxb_lr``
     - ``SIGNOFF PASS``, 32 checks
   * - ``dxb_slice_c``
     - ``SIGNOFF PASS``, 28 checks, its recorded figures compared
   * - ``dxb_c``
     - ``SIGNOFF PASS``, 32 checks

Every own check, grade 2 and DXB-LR release bar and hand-off passed, and so did every DXB-C step: the layout checks, the placement gate, the own checks, the feed rule, the SLVT share, the target table, the floorplan trial's IR, the path families and the bad inputs of DXB-C's checks. DXB-C's final DEF, netlist, SPEF and GDS of both levels, the slice's LEF and Liberty views at SS, TT and FF, and the bump list equal the working build of run r43 byte for byte. ``make own-tests handoff-test-sdc handoff-test-activity reports-test`` then passed in 12 min 1 s, with 117 bad inputs failing as they must and none passing.

The commits after f3a0f09 add the documents, the tools table, comments in both DXB-C sign-off configurations and the trial's fill by unit as a step of its own, whose output and bad inputs were run on the working build. CI on a clean clone (``env -u HOME .ci/run``) passed on 8ed5278 in 13 min 48 s, while this run used the same machine, and on a50e13c, which holds every change after f3a0f09 but comments and documents, in 13 min 21 s.
