# Lutetium-TPC

Lutetium-TPC is the tile prefetch coalescer of a phone display processor. It
takes scanline span requests from eight layer pipes, turns them into 64-byte
reads on one 256-bit AXI4 read port, and returns each layer's data in request
order. It is built in ASAP7 for a 1.06 GHz core clock as a top level,
`tpc_top`, and a slice partition, `tpc_slice`, that is hardened once and placed
four times, with 19 SRAMs and a PLL black box.

![Routed top level with its four slices and the PLL placeholder](runs/041-top-signoff.png)

The slice is signed off (`SIGNOFF PASS tpc_slice`, run 040). The top is **not
signed off**: its whole sign-off run misses functional setup by 0.17 ps at one
endpoint, static drop on VSS by 0.07 points (2.07% against 2%, an estimate)
and the routing rules at one flop, where the router left three end-of-line
markers on M2. Its gate simulation failed on slice assertions that commit
64c9be9 corrects, and passes 22 of 22 items when run again on its own. The
timing audit behind the sdc, exceptions, clocks and constrained checks timed
out under load, and the levels check needs the slice run whole again after
that correction. Every other check passes, drc and mutants among them.
The open items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the runs named, recorded in `runs/` up to commit a0cc2b5. Those
that rest on the fakeram SRAM views (typical corner only) or the PLL views are
estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps | slice setup +36 ps (SS), hold +10 ps (FF); top setup -0.2 ps (SS), hold +13.5 ps (FF) (estimate) | sign-off, runs 040 and 041 |
| Scan shift, PLL bypassed | 10 ns | slice and top setup, hold and removal met at every corner (top hold +0.2 ps at FF) | runs 040, 041 |
| Read throughput, eight layers | at least 950 beats per 1,000 cycles | 1,000 (one slice alone 418) | bench run `workload` |
| Outline | 2:1, slices in a row on the south edge | top 575.1 x 287.6 um; slice 133.1 x 143.1 um | doc/floorplan.rst, run 040 |
| Slice utilization | 54% | 54.0% | run 040, `make slice-utilization` |
| Channels between slices | at most 12 um | 10.3 um | `make slice-channels` |
| Routing layers | slice M1-M6, top M1-M7 | met (the layer items of the routing check) | sign-off, runs 040, 041 |
| SLVT share | at most 35% | slice 3.1%, top 11.8%, all 5.6% | `make slvt-share` |
| Core clock skew | at most 100 ps across both levels | 54.2 ps at SS, 42.6 ps at FF over 36,030 registers of both levels | `make clock-skew` |
| Static IR drop | core 3% over both levels (slice 1%, top 2%); PLL 2% | slice 0.56%; top VDD 1.77%, VSS 2.07%; PLL 0.00% (estimate) | runs 040, 041, `make ir-drop` |
| Idle power | at most 15% of full load | 1.81 mW against 50.8 mW, 3.6% (estimate) | `make idle-power` |
| Cells | slice 25,000, top 15,000 planned | slice 25,369, top own 32,346 (synthesized) | run 001, run 040 |
| Mutants | at least 85% of all, 70% of control | slice 26 of 30 and 18 of 20; top 29 of 30 and 18 of 20 | sign-off, run 040; CI at commit 9013ca1 |
| Coverage | at least 90% of lines and branches | slice 100% and 99.7%, top 100% and 99.7% | sign-off, runs 040, 041; CI at commit 9013ca1 |

## Closed and open

Closed:
- Specification, interface specification, design review and the two protocol
  models (`make model`, outside CI), with every protection shown to matter.
- RTL of both levels at full size, with 24 tracker entries, and its bench of
  eleven runs, which pass on the RTL and, at both levels, on the synthesized
  and routed netlists from four start states.
- Both levels placed, clock-tree built, routed and streamed; the top GDS holds
  the four slices and the PLL placeholder. Hand-off views come from
  `make views`.
- Slice sign-off: the whole run passes (`SIGNOFF PASS tpc_slice`, run 040).
- The project's own checks that pass (`make own-checks`): scan shift
  through all 40 chains of the final netlists, four-state outputs after
  reset, core clock skew across both levels, idle power, SLVT share, slice
  utilization and channel widths, and flat timing in shift mode at SS and FF
  and in functional mode at FF.

Open (each with its figure in `signoff/pending`):
- Top functional setup: -0.17 ps at SS on one path from slice 0's reset stage
  through the slice to the arbiter, where a hold buffer of the routed ECO
  adds 31 ps (run 041).
- Top static drop on VSS: 2.07% at the in-flight register file against 2%,
  an estimate on the SRAM views' stated power (run 041).
- Top routing: three end-of-line keep-out markers on M2 at one flop of the
  in-flight table, left by the routed ECO's detailed route (run 041).
- Flat timing of both levels: functional setup -39.6 ps at SS on four
  scan-input paths into slice 3, where the functional bound from the scan_in
  ports reaches into the slice (`make flat-timing`).
- The slice's whole sign-off run again after the assertion correction, for
  the top's levels check, and the top's timing audit (sdc, exceptions, clocks,
  constrained), which timed out under load in run 041.
- The summed static drop over both levels (`make ir-drop`) waits for the top's
  whole sign-off run.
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
