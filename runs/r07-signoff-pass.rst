r07: sign-off of both levels
============================

With the memory straps back at 0.12 um (r06), both levels were built again (``make PNR_THREADS=8 handoff``) and signed off in turn with ``signoff run signoff/<level>.toml --record``, then ``make own-checks``, the layout targets on the final layouts (``DATABASE=build/<level>/final/<level>.odb make check-layout-<level>``) and ``scripts/slvt_share.py`` on the final netlists::

   SIGNOFF PASS dxb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dxb: 31 passed; not applicable: frozen, antenna, record
   ir at clock cells: every figure within its limit
   own checks: all passed
   layout: every check passed            (both levels)

.. list-table::
   :header-rows: 1

   * - Figure
     - dxb_slice
     - dxb
   * - Setup slack, worst mode and corner
     - +35.7 ps
     - +35.8 ps
   * - Hold slack, worst mode and corner
     - +9.6 ps
     - +12.0 ps
   * - Sign-off's clock skew of the level alone / clock slew at TT
     - 39.2 ps / 35.2 ps
     - 46.1 ps / 26.9 ps
   * - Power under the virus run, TT (estimate)
     - 18.05 mW
     - 97.79 mW, slices included
   * - Static drop VDD / VSS (estimate)
     - 0.136% / 0.171% (limit 0.6%)
     - 1.062% / 1.190% (limit 1.8%)
   * - Placed standard cells / cell area
     - 23,006 / 3,517 um2
     - 13,891 / 1,788 um2
   * - Utilization
     - 53.6%
     - 72.6%, slices as macros
   * - SLVT share of the final netlist
     - 11.44%
     - 5.88%
   * - Router and DRC violations
     - 0 / 0
     - 0 / 0
   * - Coverage, lines / branches
     - 98.3% / 97.9%
     - 98.8% / 98.4%
   * - Mutants caught, all / control
     - 93.3% / 85%
     - 96.7% / 90%

The project's own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - Flat timing, both netlists, each slice copy's parasitics by its path
     - setup +24.8 ps at SS, hold +6.4 ps at FF (shift), every mode
     - >= 0
   * - Clock skew across the hierarchy, 18,190 clock pins
     - 73.8 ps at SS, 40.3 ps at FF
     - 100 ps
   * - IR at clock cells, slice / top / top at slice pins / sum
     - 0.171% / 0.840% / 1.190% / 1.362%
     - 0.4% / 1.2% / 1.2% / 1.6%
   * - Scan shift
     - 4 slice chains and 20 top chains shift their patterns
     - every chain
   * - Four-state reset
     - every defined output known for 1,000 edges after the clear
     - no unknown

Left open
---------

* The top's IR analysis draws each slice's power at the middle of its supply pins, and the clock-cell check reads one voltage per slice copy. The specification asks for the slices' local currents (design review row 2.2). The top's margin at slice pins over clock cells is 0.01% (1.190% against 1.2%) under this coarse analysis, so the figure must be read again once the current map is built.
* Hold slack at FF is 6 to 12 ps, and flat hold in shift mode at FF is 6.4 ps.
* Memory timing and power come from typical-only views and the power estimate, so every IR figure above is an estimate.
