r15: why three timers give the top three setup figures
======================================================

On run r14's layouts, which are release 1.0's, the layout flow's timer gives the top 15.7 ps of setup slack at SS in func, sign-off gives 43.0 ps and the project's flat timing 27.5 ps. The slice reads 35.2 ps in the flow and 40.3 ps at sign-off. ``make worst-paths`` wrote each timer's worst setup path at SS and worst hold path at FF (``runs/reports/*_paths.txt``). Every timing ends its worst top path at ``scan_out[6]``, launched from slice 1. The worst path was then timed again by hand, with the flow's timer and with a copy of sign-off's own timing script in a folder of its own, each time with one input taken from the other side: the parasitics file, or a copy of the func constraints that names the other side's reference register.

.. list-table::
   :header-rows: 1

   * - Change from the flow's figure
     - Effect on the top (ps)
   * - Sign-off's parasitics in place of the flow's
     - -4.7
   * - Sign-off's reference register in place of the flow's
     - -7.5
   * - The late arrival at the reference register in place of the early arrival with credit for the shared clock path
     - +39.5

The flow's extraction holds 8.7% more capacitance than sign-off's at the top and 10.8% more at the slice, from the same rules file. At the slice that is the whole difference: the flow's timer on sign-off's parasitics gives 40.2 ps, and sign-off's timer on the flow's 35.3 ps. The integration notes (Timing figures and their correlation) give the table of every combination timed and the figure that an integrator should use.

Not checked: TT, shift mode, and which extraction is nearer the truth. The reasons each timer takes the arrival it takes were read from their reports, not from their sources.
