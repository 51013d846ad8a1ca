r41: release 3.0's records checked from a clean checkout
========================================================

A clean clone of commit 0d435b4, the commit that records release 3.0 after its release run r40, into a new folder with its own empty build folder and ``HOME``: ``make PNR_THREADS=8 signoff``, the hashes of the working build r39, ``sha256sum --check release/3.0/SHA256SUMS``, and ``make own-test-release-start``. It checks the commits after release 3.0's commit 1ba455c: the release check of release 3.0, the tool table, the hand-off's SAIF folder and the documents.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - exit 0: the release check with release 3.0's hashes, ``SIGNOFF PASS`` on all five levels (30, 33, 29, 32 and 32 checks), every own check, release bar and hand-off, every bad input of ``lr-own-tests``; no warning from make
     - 76 min 12 s
   * - The working build's hashes
     - the same 13 files as run r39
     - 0 s
   * - ``release/3.0/SHA256SUMS``
     - the eight files equal
     - 0 s
   * - ``make own-test-release-start``
     - each release list with one hash changed fails, releases 1.0, 1.1, 1.5, 2.0 and 3.0
     - 28 s

The release check built ``dxb_lr`` through its threshold stages and views before any sign-off step, as ``release/3.0/SHA256SUMS`` now asks, and found releases 1.0 to 3.0 equal to their hashes.
