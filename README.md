# Lutetium-TPC

Lutetium-TPC is the tile prefetch coalescer of a phone display processor. It
takes scanline span requests from eight layer pipes, turns them into 64-byte
reads on one 256-bit AXI4 read port, and returns each layer's data in request
order. It is built in ASAP7 for a 1.06 GHz core clock as a top level,
`tpc_top`, and a slice partition, `tpc_slice`, that is hardened once and placed
four times, with 19 SRAMs and a PLL black box.

![Routed top level with its four slices and the PLL placeholder](runs/046-top-signoff.png)

The slice is signed off (`SIGNOFF PASS tpc_slice`, run 046, with the port
budgets of commit 51c1296). The top is **not signed off**. In its whole
sign-off run (run 046) one timing item misses: functional setup at SS by
1.3 ps on one scan output, scan_out[28], from slice 3 through the top's
repeaters, read through the slice's timing view; flat timing of both levels
meets it. Functional setup and shift-mode hold, which missed in run 043, now
pass. Every other check that reported passes, drc and mutants among them, but
the timing audit behind sdc, exceptions, clocks and constrained, and levels
after it, had not reported when run 046 was recorded, so there is no verdict
of a whole top run yet. The open items are listed below and in
`signoff/pending`.

## Targets and results

Figures come from the runs named, recorded in `runs/`, on the layouts that
commit 92c07c4 builds (run 046) unless a row names another. Those
that rest on the fakeram SRAM views (typical corner only) or the PLL views are
estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps | slice setup +11.4 ps (SS), hold +9.6 ps (FF); top register paths met (functional hold +35.2 ps at FF), scan_out[28] -1.3 ps at SS; flat across both levels setup +8.6 ps, hold +9.7 ps (estimate) | sign-off, run 046; `make flat-timing` |
| Scan shift, PLL bypassed | 10 ns | slice met at every corner; top hold +82.2 ps at FF; flat across both levels hold +0.5 ps at FF | run 046; `make flat-timing` |
| Read throughput, eight layers | at least 950 beats per 1,000 cycles | 1,000 (one slice alone 418) | bench run `workload` |
| Outline | 2:1, slices in a row on the south edge | top 575.1 x 287.6 um; slice 133.1 x 143.1 um | doc/floorplan.rst, run 040 |
| Slice utilization | 54% | 53.7% | run 046, `make slice-utilization` |
| Channels between slices | at most 12 um | 10.3 um | `make slice-channels` |
| Routing layers | slice M1-M6, top M1-M7 | met (the layer items of the routing check) | sign-off, runs 042, 043 |
| SLVT share | at most 35% | slice 3.6%, top 10.6%, all 6.1% | run 046, `make slvt-share` |
| Core clock skew | at most 100 ps across both levels | 85.7 ps at SS, 33.2 ps at FF over 36,030 registers of both levels | run 046, `make clock-skew` |
| Static IR drop | core 3% over both levels (slice 1%, top 2%); PLL 2% | slice 0.42% (run 046); top VDD 1.29%, VSS 1.51%; summed over both levels VDD 1.85%, VSS 2.04%; PLL 0.00% (estimate; top and sum from run 043, the top's ir check passes in run 046) | runs 043, 046, `make ir-drop` |
| Idle power | at most 15% of full load | 1.85 mW against 50.6 mW, 3.6% (estimate) | run 046, `make idle-power` |
| Cells | slice 25,000, top 15,000 planned | slice 25,369, top own 32,346 (synthesized) | run 001, run 040 |
| Mutants | at least 85% of all, 70% of control | slice 26 of 30 and 18 of 20 (run 042); top passes with one survivor over all and one in control (run 046) | sign-off, runs 042, 046; CI at commit 2764410 |
| Coverage | at least 90% of lines and branches | slice 100% and 99.7%, top 100% and 99.7% | sign-off, runs 042, 043; CI at commit 2764410 |

## Closed and open

Closed:
- Specification, interface specification, design review and the two protocol
  models (`make model`, outside CI), with every protection shown to matter.
- RTL of both levels at full size, with 24 tracker entries, and its bench of
  eleven runs, which pass on the RTL and, at both levels, on the synthesized
  and routed netlists from four start states.
- Both levels placed, clock-tree built, routed and streamed; the top GDS holds
  the four slices and the PLL placeholder. Hand-off views come from
  `make views`. A clean build lays the top out on the routed slice's views.
- Slice sign-off: the whole run passes (`SIGNOFF PASS tpc_slice`, run 046,
  on the layout that commit 92c07c4 builds; before, runs 040 and 042).
- Top functional setup of register paths and shift-mode hold, which missed
  in run 043 (run 046).
- CI (`.ci/run`, the README's test command) passes 9 of 9 steps in a fresh
  clone with an empty HOME, at commits 69ec9d7, 2764410 and 92c07c4.
- The top's static drop (VDD 1.29%, VSS 1.51% against 2%, an estimate) and
  its routing rules, which missed in run 041.
- The project's own checks (`make own-checks`): scan shift through all 40
  chains of the final netlists, four-state outputs after reset, flat timing
  of both levels in both modes at SS and FF, core clock skew across both
  levels, static drop summed over both levels (VDD 1.85%, VSS 2.04%
  against 3%, an estimate), idle power, SLVT share, slice utilization and channel
  widths.

Open (each with its figure in `signoff/pending`):
- Top functional setup at SS on one scan output: -1.3 ps on scan_out[28] from
  slice 3 (run 046); the next is +10.0 ps, the flow's extraction reads +9.5 ps
  and flat timing meets it. The next change is the ECO's setup margin on the
  port paths from the slices' scan outputs.
- The top's timing audit (sdc, exceptions, clocks, constrained) and levels:
  undecided, not reported when run 046 was recorded, 2 h 45 min into the
  whole run with six times the tools' time; past its time-out in runs 041
  and 043.
- The AXI and layer ports are timed against a core clock that does not leave
  the block (doc/integration.rst).
- Four slice mutants survive, listed with the test that would catch each in
  run 040.

## RTL freeze

The RTL is frozen at commit f248df2. A later RTL change needs a reason from a
sign-off report, a review finding or a failing test, named in its commit. One
change has come since: commit 64c9be9 holds the slice's assertions off while
its reset pin is low, because the top's gate simulation failed on them
(run 041). Only assertions read the new inputs, so the netlists are unchanged.

## Documents

- `doc/specification.rst`: the design, with its clocking and sizes.
- `doc/interface.rst`: ports, registers and behaviour, to verify from.
- `doc/floorplan.rst`: floorplan, outlines, power grid, scan chains and
  shift-mode clocking, derived.
- `doc/budgets.rst`: the slice port budgets.
- `doc/pll.rst`: the PLL views.
- `doc/models.rst`: the protocol models and what they settled.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/integration.rst`: hand-off views and integration notes.
- `runs/`: the run table and records.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools listed with their versions and steps in
`tools/README.rst`.

## Build and test

    make ci             # what CI runs, also .ci/run
    make signoff        # both levels from a clean checkout, the sign-off
                        # command at each, then the project's own checks
    make final-slice    # the slice to its final views
    make gds-top        # the top to its merged GDS
    make views          # hand-off views of both levels in build/handoff
    make own-checks     # the project's own checks on the final databases
    make model          # the protocol models, outside CI
