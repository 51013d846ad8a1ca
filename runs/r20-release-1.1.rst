r20: release 1.1 from a clean checkout, with the bench of 12 runs
=================================================================

A fresh clone of commit ec551ac, with an empty build folder and a home folder of its own, ran every step of the release of 1.1 in one go, 36 min 20 s in all, on 8 layout threads. The build started from nothing: synthesis of release 1.0's top and of the new RTL, release 1.0's layout of both levels, and the patch stages. The clone stood where sign-off finds the project's lock folder, so the lock check ran and passed on both levels.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make PNR_THREADS=8 signoff``
     - 20 min 42 s
     - exit 0, every step passed
   * - ``make PNR_THREADS=8 handoff``
     - 54 s
     - exit 0, every view present, every hand-off SDC timing alike, the activity read back at the dump's power
   * - ``make own-tests handoff-test-sdc handoff-test-activity reports-test``
     - 1 min 28 s
     - exit 0, every check failed on its bad input
   * - ``signoff run signoff/dxb_slice.toml --release``
     - 4 min 46 s
     - ``SIGNOFF PASS dxb_slice: 29 passed``
   * - ``signoff run signoff/dxb.toml --release``
     - 7 min 30 s
     - ``SIGNOFF PASS dxb: 33 passed``
   * - ``make clock-moves``, ``make clock-latency``
     - 45 s
     - exit 0
   * - ``make closure-excerpts worst-paths REPORTS_RUN=r20``, ``make picture-patch picture-dxb``
     - 15 s
     - exit 0

::

   release 1.0: the slice's views and the top's start are those of release 1.0
   frozen_except: signoff/dxb.toml lists every cell that the patch removed, and no other
   SIGNOFF PASS dxb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dxb: 33 passed; not applicable: antenna
   own checks: all passed
   sign-off: every level and every own check passed

The layouts and the design are those of run r18. Since r18 the bench has a twelfth run, a memory fault in bank 2 of slice 1 (run r19), so sign-off's bench check now holds 16 items at the top and 15 in the slice, and its gate-level check 24 on each level. Both release runs gave the same verdicts, and ``signoff/pending`` holds no row. Sign-off's record check passed on both levels against ``runs/signoff.csv``: the slice against the row that run r11 wrote, whose figures r12 and this run repeat to every digit, and the top against the row that run r16 wrote on the working build with the chains' first joins (setup +42.9 ps, 1,697.8 um2 of cells), from which the final layout lies within the check's bounds.

Release 1.0 kept
----------------

``make release-1.0-check`` ran first in ``make signoff`` and found every file of ``release/1.0/SHA256SUMS`` byte for byte equal (``sha256sum --check --strict``): the top's rebuilt release 1.0 start, ``build/dxb/final/dxb.def`` and ``dxb.v``, and the slice's hand-off netlist, GDS, LEF, Liberty and SPEF at SS, TT and FF and SDC of each mode. Run r12 recorded no hashes, so these are the hashes of run r14, a clean rebuild of release 1.0's commit a3ed9ee whose sign-off figures equal r12's (r14's record). The slice's sign-off figures below equal r12's to the digits of ``runs/signoff.csv``.

The patch
---------

Sign-off's frozen check against release 1.0's routed top passed: placement, pins, pin order and outline unchanged but for the 145 removed cells that ``signoff/dxb.toml`` lists, and no listed name unused.

.. list-table::
   :header-rows: 1

   * - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - 498
     - 145
     - 0
     - 0
     - 1,033

The top's final DEF has SHA-256 32d353f1d30f..., the same as r17's and r18's and as the working build's after commit 93aad5e. ``make clock-moves``: the released clock pins moved by at most +5.37 ps at SS and +2.81 ps at FF. At SS every one of the 69 new clock pins lies within the range of its unit's released pins. At FF six new ``mute_next`` pins of the egress lie up to 0.30 ps after that range. The flow's timer gave the patched top +0.21 ps of setup at SS and +12.38 ps of hold at FF on the incremental global route, and +17.56 and +12.77 ps once routed and extracted (``runs/reports/dxb_closure.txt``). ``runs/pictures/dxb_patch.png`` and ``dxb.png``, written again by this run, are byte for byte the committed ones.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - dxb_slice
     - dxb
   * - Setup slack, SS, every mode (sign-off)
     - +40.3 ps
     - +43.4 ps
   * - Hold slack, SS and FF, every mode (sign-off)
     - +9.7 ps
     - +12.45 ps
   * - Flat timing, whole block
     - setup +9.1 ps at SS, hold +11.1 ps at FF
     -
   * - Clock skew, whole block, 18,259 pins
     - 57.8 ps at SS, 33.3 ps at FF
     -
   * - Worst clock transition
     - 51.6 ps at SS
     - 47.8 ps at SS at the top's own cells, 39.4 ps at TT and 35.8 ps at FF at the clock mux in shift
   * - Clock arrival, func at SS (min, mean, max)
     - 401.3, 422.0, 459.0 ps, whole block
     -
   * - Cells placed, cell area, wire
     - 23,007, 3,529.1 um2, 114.7 mm
     - 12,187, 1,694.4 um2, 130.5 mm
   * - Power under the virus run, TT
     - 18.29 mW
     - 98.52 mW with the slices; 108.94 mW flat, and the same from the hand-off SAIF
   * - IR drop at virus power, sign-off
     - 0.175% VDD, 0.219% VSS
     - 1.074% VDD, 1.204% VSS
   * - IR drop of the whole block at 1.25 times virus power
     - 1.540% VDD, 1.164% VSS; clock cells by the missing bumps 0.908% and 0.879%
     -
   * - IR drop at clock cells, virus power
     - 0.175% VDD, 0.219% VSS
     - own cells 0.938% and 0.738%; share over the slices 0.782% and 0.712%; both levels 0.957% and 0.931%
   * - SLVT share
     - 11.93%
     - 5.48%
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 96.7%, 90% (survivors 13, 95, 99)
     - 96.7%, 95% (survivors 20, 98)
   * - Scan chains
     - 1000, 1001, 1000, 1001
     - 20; own chains 549, 549, 549, 550

Memory timing and power rest on the typical-only memory views, so the IR and power figures are estimates. Every figure equals r17's and r18's. The excerpts in ``runs/reports/`` (the closure and worst paths by ``make closure-excerpts worst-paths``, and the sign-off, own-check, IR, clock-latency and activity lines) and the drop maps ``runs/pictures/ir_VDD.png`` and ``ir_VSS.png`` are from this run.

CI's command (``.ci/run`` in a clean clone, with ``env -i PATH=$PATH HOME=``) passed on commit ec551ac in 4 min 17 s.

