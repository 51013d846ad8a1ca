r34: sign-off's release bars on the grade 2 levels
==================================================

``signoff run signoff/<level>.toml --release`` ran on both grade 2 levels of the working build, whose layouts, netlists, parasitics and views equal run r33's byte for byte (commit 630c54b rebuilt the grade 2 top with the same outputs). Each run had an output folder of its own (``build/signoff/release-<level>``).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - ``dxb_slice_g2``
     - ``SIGNOFF PASS dxb_slice_g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``dxb_g2``
     - ``SIGNOFF PASS dxb_g2: 32 passed; not applicable: frozen, antenna``

Nothing stood in ``signoff/pending``. The release bars pass on the layouts as they stand, but grade 2 is not released: its hand-off views, its integration notes and the project's own release targets with margin belong to its release.
