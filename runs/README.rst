Runs
====

Each row is a run that decided something, and its record says what was run,
what it showed and what followed. Slack is setup slack at SS on placement
estimates with ideal clocks, so it is an estimate, and the SRAM paths in it rest
on the fakerams' typical views derated by 10%. From the clock tree on, slack is
the worst over SS and FF with the tree's own clocks, and after the detailed
route it rests on extracted wires. A dash marks a figure that the run did not
reach. Area is standard cells, taps and macros, as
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
   * - `010 <010-slice-placed-timing.rst>`_
     - slice
     - detailed placement, setup repaired
     - 30,877
     - 0.066
     - 0
     - -
     - -
     - -
     - 9,431 um\ :sup:`2` (52%)
   * - `011 <011-slice-route.rst>`_
     - slice
     - ECO on the routed database, final views and GDS
     - 36,768 and 50,124 fill
     - 0.012
     - 0
     - 0.012
     - none over capacity after repair
     - 0 router markers
     - 9,978 um\ :sup:`2` (55%)
   * - `012 <012-slice-signoff.rst>`_
     - slice
     - sign-off of the final layout
     - 34,886 placed
     - 0.055
     - 0
     - 0.011
     - -
     - 0 router, 0 DRC markers
     - 9,923 um\ :sup:`2` (55%)
   * - `020 <020-top-placement.rst>`_
     - top
     - detailed placement
     - 47,618
     - 0.008
     - 0
     - -
     - -
     - -
     - 88,596 um\ :sup:`2` (55%)
   * - `021 <021-top-clock-tree.rst>`_
     - top
     - clock tree
     - 50,827
     - -0.062
     - -1.72
     - 0.013
     - -
     - -
     - 88,908 um\ :sup:`2` (55%)
   * - `022 <022-top-route.rst>`_
     - top
     - ECO on the routed database, GDS
     - 68,647
     - 0.000
     - 0
     - 0.010
     - none short of tracks
     - 0 router markers
     - 90,329 um\ :sup:`2` (56%)
   * - `023 <023-top-shift-and-signoff.rst>`_
     - top
     - final database, GDS, sign-off started
     - 70,564
     - 0.000
     - 0
     - 0.009 (shift mode -0.113)
     - none short of tracks
     - 0 router markers
     - 90,434 um\ :sup:`2` (56%)
   * - `030 <030-slice-equivalence.rst>`_
     - slice
     - equivalence of the synthesized, placed and routed netlists
     - 34,886 routed
     - -
     - -
     - -
     - -
     - -
     - -
   * - `040 <040-slice-signoff.rst>`_
     - slice
     - sign-off of the slice laid out at 54%
     - 34,816 placed
     - 0.036
     - 0
     - 0.010
     - -
     - 0 router, 0 DRC markers
     - 9,969 um\ :sup:`2` (54%)
   * - `041 <041-top-signoff.rst>`_
     - top
     - shift-mode clocking, ECO rounds, sign-off
     - 79,754 placed, fill aside
     - 0.008 (sign-off -0.0002)
     - 0
     - 0.021 (shift mode 0.010)
     - none short of tracks
     - 2 router markers at one flop
     - 92,788 um\ :sup:`2` (57%)
   * - `042 <042-slice-signoff-again.rst>`_
     - slice
     - sign-off again on the RTL of commit 64c9be9, same layout
     - 34,816 placed
     - 0.036
     - 0
     - 0.010
     - -
     - 0 router, 0 DRC markers
     - 9,969 um\ :sup:`2` (54%)
   * - `043 <043-top-signoff.rst>`_
     - top
     - register-file straps, hold ECO under both modes, sign-off
     - 83,776 placed, fill aside
     - 0.008 (sign-off -0.0001)
     - 0
     - 0.014 (shift mode -0.004; sign-off -0.011)
     - none short of tracks
     - 0 router markers
     - 93,151 um\ :sup:`2` (58%)
   * - `046 <046-top-signoff.rst>`_
     - slice
     - budgets for req_valid and layerN_rsp_ready, rebuilt, sign-off
     - 34,136 placed
     - 0.011
     - 0
     - 0.010
     - -
     - 0 DRC markers
     - 9,913 um\ :sup:`2` (54%)
   * - `046 <046-top-signoff.rst>`_
     - top
     - setup repair in the ECO under both modes, sign-off
     - 78,114 in the final netlist
     - 0.008 (sign-off -0.0013 at scan_out[28])
     - 0
     - 0.011 (shift mode; sign-off 0.035, shift 0.082)
     - -
     - 0 DRC markers
     - -
   * - `048 <048-top-signoff.rst>`_
     - slice
     - scan_out bound 230 ps, rebuilt, sign-off
     - 34,411 in the final netlist
     - 0.007
     - 0
     - 0.010
     - -
     - 0 DRC markers
     - 9,922 um\ :sup:`2` (54%)
   * - `048 <048-top-signoff.rst>`_
     - top
     - rebuilt on the slice of run 048, sign-off without the timing audit
     - 76,788 in the final netlist
     - 0.004 (sign-off)
     - 0
     - 0.016 (sign-off, shift mode at FF)
     - -
     - 0 DRC markers
     - -
   * - `050 <050-closure.rst>`_
     - slice
     - unchanged layout, rebuilt, sign-off with the new bench
     - 34,411 in the final netlist
     - 0.007
     - 0
     - 0.010
     - -
     - 0 DRC markers
     - 9,922 um\ :sup:`2` (54%)
   * - `050 <050-closure.rst>`_
     - top
     - core_clk_out, rebuilt from a clean checkout, sign-off without the timing audit; the audit's third attempt
     - 76,064 in the final netlist
     - 0.004 (sign-off)
     - 0
     - 0.011 (sign-off, shift mode at FF)
     - -
     - 0 DRC markers
     - -
   * - `051 <051-top-signoff.rst>`_
     - top
     - layouts of run 050, the whole sign-off in one run: SIGNOFF PASS, the timing audit included
     - 76,064 in the final netlist
     - 0.004 (sign-off)
     - 0
     - 0.011 (sign-off, shift mode at FF)
     - -
     - 0 DRC markers
     - -
   * - `052 <052-slice-bench.rst>`_
     - slice
     - layouts of run 050, sign-off with the bench of the slice alone as its extra bench: SIGNOFF PASS, mutants 30 of 30
     - 34,411 in the final netlist
     - 0.007 (sign-off)
     - 0
     - 0.010 (sign-off, FF)
     - -
     - 0 DRC markers
     - 9,922 um\ :sup:`2` (54%)
   * - `053 <053-rebuild-signoff.rst>`_
     - slice
     - rebuilt from a clean checkout on a new machine, same layout; make signoff: SIGNOFF PASS
     - 34,411 in the final netlist
     - 0.007 (sign-off)
     - 0
     - 0.010 (sign-off, FF)
     - -
     - 0 DRC markers
     - 9,922 um\ :sup:`2` (54%)
   * - `053 <053-rebuild-signoff.rst>`_
     - top
     - rebuilt from a clean checkout on a new machine, same layout; make signoff: SIGNOFF PASS, the timing audit included
     - 76,064 in the final netlist
     - 0.004 (sign-off)
     - 0
     - 0.011 (sign-off, shift mode at FF)
     - -
     - 0 DRC markers
     - -
   * - `054 <054-port-mends.rst>`_
     - slice
     - six port mends laid out again; SIGNOFF PASS
     - 26,106 synthesized
     - 0.009 (sign-off)
     - 0
     - 0.011 (sign-off, FF)
     - -
     - 0 DRC markers
     - 9,936 um\ :sup:`2` (53.7%)
   * - `054 <054-port-mends.rst>`_
     - top
     - laid out on the mended slice; every check but the timing audit passes
     - 33,621 synthesized
     - 0.014 (sign-off)
     - 0
     - 0.014 (sign-off, shift mode at FF)
     - -
     - 0 DRC markers
     - -
   * - `055 <055-whole-signoff.rst>`_
     - slice
     - run 054's layout signed off whole with the sleep_owed run; SIGNOFF PASS, 30 of 30 mutants
     - 26,106 synthesized
     - 0.009 (sign-off)
     - 0
     - 0.011 (sign-off, FF)
     - -
     - 0 DRC markers
     - 9,936 um\ :sup:`2` (53.7%)
   * - `055 <055-whole-signoff.rst>`_
     - top
     - run 054's layout signed off whole, the timing audit included; SIGNOFF PASS
     - 33,621 synthesized
     - 0.014 (sign-off)
     - 0
     - 0.014 (sign-off, shift mode at FF)
     - -
     - 0 DRC markers
     - -
