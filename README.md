# Lutetium-TPC

Lutetium-TPC is the tile prefetch coalescer of a phone display processor. It
takes scanline span requests from eight layer pipes, turns them into 64-byte
reads on one 256-bit AXI4 read port, and returns each layer's data in request
order. It is built in ASAP7 for a 1.06 GHz core clock as a top level,
`tpc_top`, and a slice partition, `tpc_slice`, that is hardened once and placed
four times, with 19 SRAMs and a PLL black box. The core clock leaves the block
on `core_clk_out`, from which the neighbours build their trees.

![Routed top level with its four slices and the PLL placeholder](runs/054-port-mends.png)

The layouts that this README describes are those that a clean checkout of
commit 09bdc3a builds (run 054); run 055 signed them off whole:
`SIGNOFF PASS tpc_slice` and `SIGNOFF PASS tpc_top`.

## Targets and results

Figures come from runs 054 and 055 (`runs/054-port-mends.rst`,
`runs/055-whole-signoff.rst`), on those layouts.
Those that rest on the fakeram SRAM views (typical corner only) or the PLL
views are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps | slice setup +9.4 ps (SS), hold +11.0 ps (FF); top setup +13.5 ps (SS), hold +14.5 ps (FF, shift mode); flat across both levels setup +10.6 ps, hold +11.4 ps (estimate) | sign-off; `make flat-timing` |
| Scan shift, PLL bypassed | 10 ns | slice and top met at every corner; flat across both levels, every register timed, hold +11.4 ps at FF | sign-off; `make flat-timing` |
| Read throughput, eight layers | at least 950 beats per 1,000 cycles | 1,000 (one slice alone 418) | bench run `workload` |
| Outline | 2:1, slices in a row on the south edge; goals 165,500 and 19,100 um2 | top 575.1 x 287.55 um (165,370 um2); slice 133.434 x 143.1 um (19,094 um2) | sign-off goals |
| Slice utilization | 54% | 53.7% | `make slice-utilization` |
| Channels between slices | at most 12 um | 10.4 um | `make slice-channels` |
| Routing layers | slice M1-M6, top M1-M7 | met (the layer items of the routing check) | sign-off |
| SLVT share | at most 35% | slice 5.0%, top 7.7%, all 6.0% | `make slvt-share` |
| Core clock skew | at most 100 ps across both levels | 56.5 ps at SS, 32.7 ps at FF over 36,161 registers of both levels | `make clock-skew` |
| Static IR drop | core 3% over both levels (slice 1%, top 2%); PLL 2% | slice VDD 0.39%, VSS 0.39%; top VDD 1.65%, VSS 1.53%; summed VDD 2.04%, VSS 1.93% (run 055); PLL 0.0003% at its M9 pins (estimate) | sign-off; `make ir-drop` |
| Idle power | at most 15% of full load | 1.774 mW against 49.386 mW, 3.6% (estimate) | `make idle-power` |
| Cells | planned 25,000 a slice and 15,000 of the top's own, corrected to 25,363 and 32,681 (doc/specification.rst, by unit) | slice 26,106, top own 33,590 (synthesized, buffers and ties aside) | sign-off size check |
| Mutants | at least 85% of all, 70% of control | slice 30 of 30 and 20 of 20 with both benches (run 055); top 30 of 30 and 20 of 20 | sign-off |
| Coverage | at least 90% of lines and branches | slice 100% and 100% with both benches; top 99.7% and 99.7% | sign-off |
| Top's constraints | the sign-off's timing audit | 13 exceptions over 370 endpoints, none unconstrained; port skew at the core clock's port registers 34.8 ps (at most 47.15) (run 055) | sign-off |

## Release 1.0

Release 1.0 is commit b5a6998 (tag `release-1.0`). Its layouts are those
that a clean checkout of commit 520aee7 builds, since the later commits
change only the bench, scripts and documents. Its sign-off:

- `tpc_slice`: SIGNOFF PASS (run 050).
- `tpc_top`: SIGNOFF PASS (run 051, from a clean checkout of commit 70e3aa6,
  whose constraints, RTL and bench equal the release's). At the release,
  run 050 had passed every check outside the timing audit, which had not
  reported; run 051 ran the whole sign-off in one run on the same layouts.
- The project's own checks: 11 of 11 pass (run 050).

`doc/integration.rst` is the integrator's guide, with the figures of runs 054 and 055.
Release 1.0 predates the six port mends in the RTL of the layouts above, so
its views are not those that this README describes.

## Closed and open

Closed:
- Specification, interface specification, design review (with the core clock
  output's own review, C1 to C4) and the two protocol models (`make model`,
  outside CI).
- RTL of both levels at full size, with 24 tracker entries, and its bench of
  twelve runs, which clocks its AXI and layer agents from `core_clk_out` and
  passes on the RTL and on the synthesized and routed netlists at both
  levels.
- The core clock output: in the RTL, the layout (west edge, beside
  `ref_clk`, one clock buffer ahead of the trunk), both modes' SDC (a
  generated clock with no output delay) and the bench. `make clock-insertion`
  gives the insertion that the neighbours' trees must track;
  `make top-liberty-arcs` lists the arcs of the top's Liberty, which hold none
  for the core-clock ports, so those are handed over as netlist, SPEF and SDC.
- Both levels placed, clock-tree built, routed and streamed; the top GDS holds
  the four slices and the PLL placeholder. `make views` builds the hand-off
  views from a clean checkout.
- Slice sign-off: `SIGNOFF PASS tpc_slice` (run 055), with the slice
  bench's `sleep_owed` run, which catches every mutant.
- Top sign-off: `SIGNOFF PASS tpc_top` (run 055), the timing audit (sdc,
  exceptions, clocks, constrained) included. The whole run takes about 4 h
  17 min at `-j 8`, the audit's two modes side by side.
- Nothing stands in `signoff/pending`; the locked limits are copied
  unchanged.
- The project's own checks (`make own-checks`), all 11 passing (run 055): scan
  shift through all 40 chains of the final netlists, four-state outputs after
  reset, flat timing of both levels in both modes at SS and FF with every
  register timed, core clock skew across both levels, static drop summed over
  both levels, idle power, SLVT share, slice utilization, channel widths and
  the top's constraints against the limits, unconstrained endpoints included.
  Each fails on its bad input (`make own-check-cases`).
- Tests for three of run 050's survivors, each from a rule now in the
  specification (run 051, whose RTL the line numbers name): `power_up` checks that the core clock stops within
  two `fab_clk` edges and one core period of a power-up, which catches
  `tpc_reset_sync.sv:12`; `joins` checks that, when both layers of a slice
  ask for a header lookup in one cycle, the layer not granted last goes
  first, which catches `tpc_header_cache.sv:96` twice.
- A bench of the slice alone (`tb/tpc_slice_tb.sv`, `make bench-slice`),
  driven at the slice's pins as the specification's "Slice ports" section
  states them, which sign-off runs as the slice's extra bench (run 052). It
  catches the four slice mutants that the top's ports cannot reach (lines of
  run 052's RTL):
  `tpc_shift_queue.sv:44` (24 requests waiting for grants),
  `tpc_tracker.sv:176` and `tpc_header_cache.sv:117` (a reset of one low
  cycle) and `tpc_slice_ctrl.sv:105` (descriptor words 6 and 7).
- CI (`.ci/run`, the README's test command) passes 10 of 10 steps in a
  fresh clone with an empty HOME at commit 53096ee (about 14 minutes).

Open:
- The top's bench does not reach the idle controller's decline path
  (`tpc_idle.sv:132` to `135`), since a slice that is owed lines is not
  asked to sleep; coverage stays at 99.7%.
- The PLL rail's drop covers only the PLL's M9 pins; its inner grid is not in
  its abstract (doc/floorplan.rst).
- The insertion from `core_clk_out` to the port registers is 633 to 647 ps
  at SS and 346 to 358 ps at FF, mostly in cells; the residual between the
  neighbours' trees and the block's is the parent's to close
  (doc/integration.rst).

## RTL freeze

The RTL is frozen at commit f248df2. A later RTL change needs a reason from a
sign-off report, a review finding or a failing test, named in its commit.
Changes since: commit 64c9be9 holds the slice's assertions off while its reset
pin is low, because the top's gate simulation failed on them (run 041);
commit 69c7a24 adds the core clock output for review case S2
(doc/design_review.rst); and six mends of defects seen at the ports, each
with a bench test that fails without it (run 054): commits 7382e11 (AHB
transfers after a fabric reset), 0034535 (header lines installed after a
descriptor load), eb65713 (sleep requests while lines are owed), 6dc8cf5 (the
burst count and unknown IDs), 842a024 (ARVALID through a core reset or loss
of lock) and d68616f (unknown-ID beats while asleep).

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
    make bench-slice    # the bench of the slice alone
    make signoff        # both levels from a clean checkout, the sign-off
                        # command whole at each, then the project's own checks
                        # (about four hours at the top, THREADS of 2 or more)
    make signoff-session  # the same without the top's timing audit
    make final-slice    # the slice to its final views
    make gds-top        # the top to its merged GDS
    make views          # hand-off views of both levels in build/handoff
    make own-checks     # the project's own checks on the final databases
    make own-check-cases  # each own check on its bad input
    make clock-insertion  # core_clk_out to the port registers, SS, TT, FF
    make top-liberty-arcs # the arcs of the top's Liberty
    make slice-port-slack # flat slack through every slice pin
    make search-pace    # the timer's pace on the audit's kind of search
    make handoff-cases unit-sizes-cases search-pace-case
                        # the hand-off, size and pace scripts on bad inputs
    make model          # the protocol models, outside CI
