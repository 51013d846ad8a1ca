r23: release 1.2 from a clean checkout
======================================

A fresh clone of commit 1da3a68, with an empty build folder and a home folder of its own, ran every step of the release of 1.2 in one go, 35 min 54 s in all, on 8 layout threads. The build started from nothing: synthesis of release 1.0's top, of release 1.1's RTL and of the slice, release 1.0's layout of both levels, release 1.1's patch stages and release 1.2's spare stages. The clone stood where sign-off finds the project's lock folder, so the lock check ran and passed on both levels.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make PNR_THREADS=8 signoff``
     - 20 min 32 s
     - exit 0, every step passed
   * - ``make PNR_THREADS=8 handoff``
     - 50 s
     - exit 0
   * - ``make own-tests handoff-test-sdc handoff-test-activity reports-test``
     - 1 min 29 s
     - exit 0, every check failed on its bad input
   * - ``signoff run signoff/dxb_slice.toml --release``
     - 5 min 8 s
     - ``SIGNOFF PASS dxb_slice: 30 passed``
   * - ``signoff run signoff/dxb.toml --release``
     - 6 min 52 s
     - ``SIGNOFF PASS dxb: 33 passed``
   * - ``make clock-moves``, ``make clock-latency``, ``make own-spares``
     - 42 s
     - exit 0
   * - ``make closure-excerpts worst-paths REPORTS_RUN=r23``, ``make picture-patch picture-dxb picture-spares``
     - 21 s
     - exit 0

::

   releases: the slice's views and the top's starts are those of releases 1.0 and 1.1
   SIGNOFF PASS dxb_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dxb: 33 passed; not applicable: antenna
   own checks: all passed
   sign-off: every level and every own check passed

The release runs gave the same verdicts as ``make signoff``, and ``signoff/pending`` holds no row. Sign-off's record check passed on both levels against ``runs/signoff.csv``.

Released starts and spares
--------------------------

``make release-check`` ran first and found every file of ``release/1.0/SHA256SUMS`` and ``release/1.1/SHA256SUMS`` byte for byte equal: the slice's release 1.0 views, now written from its released final stage into ``build/dxb_slice/released``, release 1.0's routed top and release 1.1's routed top, whose DEF has the full hash ``32d353f1d30f61eced879ed83bf453e6eb9ac5c1e6de813c338e3d6523aa9ebe`` of run r20.

Sign-off's frozen check against those starts passed on both levels:

.. list-table::
   :header-rows: 1

   * - Level
     - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - dxb_slice
     - 187
     - 0
     - 0
     - 0
     - 52
   * - dxb
     - 143
     - 0
     - 0
     - 0
     - 38

``make own-spares`` (``runs/reports/spares.txt``):

::

   spares dxb_slice: 17 clusters, 187 cells, 21.3 um2; largest distance 15.9 um (at output1113, cluster 09), limit 25 um
   decap dxb_slice: 15,678 cells, 3,131.9 um2, 92.5% of 3,384.4 um2 free; 12,141 filler cells
   spares dxb: 13 clusters, 143 cells, 16.3 um2; largest distance 32.5 um (at _09913_, cluster 10), limit 40 um; 1.17% of 12,187 cells
   decap dxb: 42,640 cells, 12,175.9 um2, 98.7% of 12,334.8 um2 free; 7,938 filler cells; placement blockages 1, nothing in them

The final DEFs have SHA-256 ``1ae22c6c2e4ad8334fc8a1ae39826ccef2b5fc3d93dc6e786926e2b4e3ba0e88`` (slice) and ``1def69d5aec811e06f119168b1976f7812251632105031dbdc1635cd921db8c0`` (top), the same as runs r21 and r22. The hand-off SDCs of both levels equal release 1.1's, and the slice's LEF and SDCs equal release 1.0's. ``make clock-moves`` gives the released clock pins' moves since release 1.0 within 0.1 ps of run r20's (at most +5.43 ps at SS and +2.84 ps at FF), with the same six ``mute_next`` pins outside their range at FF.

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
     - setup +16.8 ps at SS, hold +11.1 ps at FF
     -
   * - Clock skew, whole block, 18,259 pins
     - 57.6 ps at SS, 33.2 ps at FF
     -
   * - Worst clock transition
     - 51.6 ps at SS
     - 47.8 ps at SS at the top's own cells
   * - Clock arrival, func at SS (min, mean, max)
     - 401.5, 422.1, 459.1 ps, whole block
     -
   * - Cells placed, cell area, utilization
     - 23,194, 3,550.4 um2, 53.99%
     - 12,330, 1,710.7 um2, 72.49%
   * - Power under the virus run, TT
     - 18.29 mW
     - 98.53 mW with the slices; 108.97 mW flat, and the same from the hand-off SAIF
   * - IR drop at virus power, sign-off
     - 0.176% VDD, 0.219% VSS
     - 1.095% VDD, 1.204% VSS
   * - IR drop of the whole block at 1.25 times virus power
     - 1.540% VDD, 1.164% VSS; clock cells by the missing bumps 0.908% and 0.879%
     -
   * - IR drop at clock cells, virus power
     - 0.176% VDD, 0.219% VSS
     - own cells 1.095% and 0.741%; share over the slices 0.783% and 0.712%; both levels 0.957% and 0.931%
   * - SLVT share
     - 11.83%
     - 5.42%
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 96.7%, 95% (survivors 13, 99)
     - 96.7%, 95% (survivors 20, 98)
   * - Scan chains
     - 1000, 1001, 1000, 1001, and 17 spare flops off them
     - 20; own chains 549, 549, 549, 550, and 13 spare flops off them

Memory timing and power rest on the typical-only memory views, so the IR and power figures are estimates. Every figure of sign-off's reports and of the project's own checks equals run r22's. Against run r20, the flat setup slack rose from 9.1 to 16.8 ps, since the new extraction moved the flat timing's reference register (integration notes, Timing figures and their correlation), and sign-off's top analysis reads 1.095% on VDD at the clock buffer of delay memory 5, against 0.938% (README, Open items). Slack, skew, clock transition, power and the whole block's IR drop lie within 0.2 ps, 0.03 mW and 0.01% of r20's, and the cell counts, areas and SLVT shares move with the spares. The excerpts in ``runs/reports/`` are from this run. The drop maps and pictures in ``runs/pictures/``, which this run wrote again, are byte for byte run r22's.

CI's command (``.ci/run`` in a clean clone, with ``env -i PATH=$PATH HOME=``) passed on commit 1da3a68 in 4 min 29 s.
