Runs
====

Each row is a run that decided something, and its record says what was run,
what it showed and what followed. Slack is setup slack at SS on placement
estimates with ideal clocks, so it is an estimate, and the SRAM paths in it rest
on the fakerams' typical views derated by 10%. A dash marks a figure that the
run did not reach. Area is standard cells, taps and macros, as
``report_design_area`` gives it, and the share of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - `001 <001-first-synthesis.rst>`_
     - slice
     - synthesis
     - 25,158
     - -
     - -
     - -
     - -
     - -
     - 3,649 um\ :sup:`2` of cells
   * - `001 <001-first-synthesis.rst>`_
     - top
     - synthesis
     - 32,346
     - -
     - -
     - -
     - -
     - -
     - 4,169 um\ :sup:`2` of cells
   * - `002 <002-first-placement.rst>`_
     - slice
     - detailed placement
     - 29,497
     - -0.130
     - -34.7
     - -
     - -
     - -
     - 9,287 um\ :sup:`2` (52%)
   * - `002 <002-first-placement.rst>`_
     - top
     - detailed placement
     - 47,520
     - -0.405
     - -133.4
     - -
     - -
     - -
     - 88,089 um\ :sup:`2` (54%)
