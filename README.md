# Lutetium-TPC

Lutetium-TPC is the tile prefetch coalescer of a phone display processor. It
takes scanline span requests from eight layer pipes, turns them into 64-byte
reads on one 256-bit AXI4 read port, and returns each layer's data in request
order. It is built in ASAP7 for a 1.06 GHz core clock as a top level,
`tpc_top`, and a slice partition, `tpc_slice`, that is hardened once and placed
four times, with 19 SRAMs and a PLL black box.

![Routed top level with its four slices and the PLL placeholder](runs/043-top-signoff.png)

The slice is signed off (`SIGNOFF PASS tpc_slice`, runs 040 and 042). The top
is **not signed off**. In its whole sign-off run (run 043) two timing items
miss: functional setup by 0.11 ps at one endpoint at SS, and shift-mode hold
by 10.8 ps at FF on three paths from the layer response-ready inputs into
the slices, as the slice's timing view reads them. Flat timing of both
levels on the same layouts meets both (setup +8.0 ps, shift hold +12.5 ps).
The routing rules and the static drop, which missed in run 041, now pass
(`--only routing,ir` on the same layout; the whole run failed them only on
their stale pending rows), and so does drc in a run of its own. The timing
audit behind the sdc, exceptions, clocks and constrained checks ran past its
time-out again, after about 2,100 of the top's 2,813 pins; it now has six
times the tools' time. Mutants pass in the whole run. When run 043 was
recorded the whole run was still running its drc, macros, audit and levels
checks, so there is no verdict of a whole top run yet.
The open items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the runs named, recorded in `runs/`, on the layouts of commit
69ec9d7 (runs 042 and 043) unless a row names another. Those
that rest on the fakeram SRAM views (typical corner only) or the PLL views are
estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps | slice setup +36 ps (SS), hold +10 ps (FF); top setup -0.11 ps (SS), hold +2.9 ps (FF); flat across both levels setup +8.0 ps, hold +10.7 ps (estimate) | sign-off, runs 042 and 043; `make flat-timing` |
| Scan shift, PLL bypassed | 10 ns | slice met at every corner; top hold -10.8 ps at FF on three response-ready inputs through the slice's view, met elsewhere; flat across both levels hold +12.5 ps at FF | runs 042, 043; `make flat-timing` |
| Read throughput, eight layers | at least 950 beats per 1,000 cycles | 1,000 (one slice alone 418) | bench run `workload` |
| Outline | 2:1, slices in a row on the south edge | top 575.1 x 287.6 um; slice 133.1 x 143.1 um | doc/floorplan.rst, run 040 |
| Slice utilization | 54% | 54.0% | run 040, `make slice-utilization` |
| Channels between slices | at most 12 um | 10.3 um | `make slice-channels` |
| Routing layers | slice M1-M6, top M1-M7 | met (the layer items of the routing check) | sign-off, runs 042, 043 |
| SLVT share | at most 35% | slice 3.1%, top 9.7%, all 5.4% | `make slvt-share` |
| Core clock skew | at most 100 ps across both levels | 69.2 ps at SS, 33.5 ps at FF over 36,030 registers of both levels | `make clock-skew` |
| Static IR drop | core 3% over both levels (slice 1%, top 2%); PLL 2% | slice 0.56%; top VDD 1.29%, VSS 1.51%; summed over both levels VDD 1.85%, VSS 2.04%; PLL 0.00% (estimate) | runs 042, 043, `make ir-drop` |
| Idle power | at most 15% of full load | 1.85 mW against 51.1 mW, 3.6% (estimate) | `make idle-power` |
| Cells | slice 25,000, top 15,000 planned | slice 25,369, top own 32,346 (synthesized) | run 001, run 040 |
| Mutants | at least 85% of all, 70% of control | slice 26 of 30 and 18 of 20; top 29 of 30 and 18 of 20 | sign-off, runs 042 and 043; CI at commit 2764410 |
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
- Slice sign-off: the whole run passes (`SIGNOFF PASS tpc_slice`, run 042 on
  the RTL after commit 64c9be9, the same layout and figures as run 040).
- CI (`.ci/run`, the README's test command) passes 9 of 9 steps in a fresh
  clone with an empty HOME, at commits 69ec9d7 and 2764410.
- The top's static drop (VDD 1.29%, VSS 1.51% against 2%, an estimate) and
  its routing rules, which missed in run 041.
- The project's own checks (`make own-checks`): scan shift through all 40
  chains of the final netlists, four-state outputs after reset, flat timing
  of both levels in both modes at SS and FF, core clock skew across both
  levels, static drop summed over both levels (VDD 1.85%, VSS 2.04%
  against 3%, an estimate), idle power, SLVT share, slice utilization and channel
  widths.

Open (each with its figure in `signoff/pending`):
- Top functional setup: -0.11 ps at SS on one path from slice 0's reset stage
  through the slice to the arbiter, behind three hold buffers at the
  capturing pin (run 043). The flow's extraction and flat timing read +8.0 ps.
- Top shift-mode hold: -10.8 ps at FF on three paths from the layer
  response-ready inputs into the slices, through the slice's timing view,
  whose hold time at that pin is 78 ps; functional setup binds on the same
  paths, and flat timing of both levels meets them by +12.5 ps (run 043).
  The next change is hold room inside the slice at those inputs.
- The top's timing audit (sdc, exceptions, clocks, constrained): undecided,
  past its time-out in runs 041 and 043. A run with six times the tools'
  time had started when run 043 was recorded.
- A whole top run that ends: run 043's drc, macros, audit and levels had not
  reported when it was recorded. Its drc passes in a run of its own, and
  levels reads the slice's run 042 on the same RTL.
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
