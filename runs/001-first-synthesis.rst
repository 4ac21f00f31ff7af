001: first synthesis and the tracker size
=========================================

The full RTL of both levels was synthesized at SS with LVT, RVT and SLVT cells
and the committed constraints, from commit 545a202. The slice was built at
seven tracker sizes to set ``TRACKER_ENTRIES``, which must bring the slice
nearest its planned 25,000 cells within 24 to 48 entries.

.. list-table::
   :header-rows: 1

   * - ``TRACKER_ENTRIES``
     - Cells
     - Registers
     - Area with SRAMs (um\ :sup:`2`)
     - SLVT
   * - 24
     - 25,158
     - 7,216
     - 8,403.5
     - 5.2%
   * - 25
     - 25,534
     - 7,288
     - 8,449.2
     - 7.9%
   * - 26
     - 25,712
     - 7,360
     - 8,485.1
     - 7.2%
   * - 28
     - 26,222
     - 7,504
     - 8,560.0
     - 7.5%
   * - 32
     - 27,267
     - 7,792
     - 8,714.4
     - 6.1%
   * - 40
     - 29,435
     - 8,449
     - 9,032.5
     - 8.1%
   * - 48
     - 31,401
     - 9,041
     - 9,367.1
     - 6.6%

Each entry costs about 250 cells and 70 registers. A sweep on an earlier,
uncommitted draft of the slice put 25 entries nearest (24,909 cells), and the
flow was set to 25. The committed RTL is some 300 to 600 cells larger at every
size, so 24 entries, the least that the throughput budget allows, is now
nearest at 25,158 cells, and the flow builds 24.

The top, with the slice as a black box timed by its abstract, has 32,346 cells
of its own (7,442 registers, 4,169 um\ :sup:`2` of cells). That is twice the
planned 15,000 and over the 30,000 that the top's limits name. The four slices
and the top make 133,000 cells against the planned 115,000. Nothing was added
or removed to meet the plan: the sizes in the plan are to be corrected.

Synthesis met 943 ps by its own estimate at every size, with 0 to 5 ps to
spare. SLVT stays under 9% of the cells, against the limit of 35%. The slice at
24 entries has 467 inferred clock gates, and the top only the five root gates
that its RTL places. The notes that synthesis printed for
each size are in ``tools/logs/synth-slice-tracker-sweep.txt``.

Not checked here: the equivalence of these netlists, which run 002 proves on
the placed slice, and timing after layout.
