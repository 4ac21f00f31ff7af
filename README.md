# Lutetium-TPC

Lutetium-TPC is the tile prefetch coalescer of a phone display processor. It
takes scanline span requests from eight layer pipes, turns them into 64-byte
reads on one 256-bit AXI4 read port, and returns each layer's data in request
order. It is built in ASAP7 for a 1.06 GHz core clock as a top level,
`tpc_top`, and a slice partition, `tpc_slice`, that is hardened once and placed
four times, with 19 SRAMs and a PLL black box.

![Routed top level with its four slices and the PLL placeholder](runs/048-top-signoff.png)

The slice is signed off (`SIGNOFF PASS tpc_slice`, run 048, on the layout
that commit 647bbf4 builds). The top is **not signed off**: in run 048 every
check of its sign-off passes except the four that share the timing audit
(sdc, exceptions, clocks, constrained), which were not run, since the audit
does not end within a working session at this size (`signoff/pending`, rows
starting with 'tool:'). The project's own `make top-constraints` stands in
for part of them and passes. The top's figures were recorded in a second run
of the same checks with `--record`. The open items are listed below and in
`signoff/pending`.

## Targets and results

Figures come from run 048, recorded in `runs/`, on the layouts that commit
647bbf4 builds, unless a row names another run. Those that rest on the
fakeram SRAM views (typical corner only) or the PLL views are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps | slice setup +7.2 ps (SS), hold +10.2 ps (FF); top setup +4.3 ps (SS), scan outputs +14.3 ps (SS), hold +22.9 ps (FF); flat across both levels setup +5.7 ps, hold +9.8 ps (estimate) | sign-off, run 048; `make flat-timing` |
| Scan shift, PLL bypassed | 10 ns | slice met at every corner; top hold +15.6 ps at FF; flat across both levels hold +19.8 ps at FF | run 048; `make flat-timing` |
| Read throughput, eight layers | at least 950 beats per 1,000 cycles | 1,000 (one slice alone 418) | bench run `workload`, run 048 |
| Outline | 2:1, slices in a row on the south edge | top 575.1 x 287.6 um; slice 133.1 x 143.1 um | doc/floorplan.rst, run 040 |
| Slice utilization | 54% | 53.7% | `make slice-utilization` |
| Channels between slices | at most 12 um | 10.3 um | `make slice-channels` |
| Routing layers | slice M1-M6, top M1-M7 | met (the layer items of the routing check) | sign-off, run 048 |
| SLVT share | at most 35% | slice 4.0%, top 9.8%, all 6.1% | `make slvt-share` |
| Core clock skew | at most 100 ps across both levels | 66.4 ps at SS, 35.1 ps at FF over 36,030 registers of both levels | `make clock-skew` |
| Static IR drop | core 3% over both levels (slice 1%, top 2%); PLL 2% | slice 0.42%; top VDD 1.66%, VSS 1.53%; summed over both levels VDD 2.08%, VSS 1.92%; PLL 0.00% (estimate) | sign-off, run 048; `make ir-drop` |
| Idle power | at most 15% of full load | 1.81 mW against 49.8 mW, 3.6% (estimate) | `make idle-power` |
| Cells | slice 25,000, top 15,000 planned | slice 25,354, top own 32,597 (synthesized, buffers and ties aside) | sign-off size check, run 048 |
| Mutants | at least 85% of all, 70% of control | slice 26 of 30 and 18 of 20; top 29 of 30 and 18 of 20 | sign-off, run 048 |
| Coverage | at least 90% of lines and branches | slice 100% and 99.7%, top 100% and 99.7% | sign-off, run 048 |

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
- Slice sign-off: the whole run passes (`SIGNOFF PASS tpc_slice`, run 048;
  before, runs 040, 042 and 046).
- Top: every sign-off check outside the timing audit passes in run 048, drc,
  lvs, slack, mutants, gatesim and levels among them. The scan output that
  missed functional setup in run 046 (scan_out[28], -1.3 ps) passes, since
  the slice's scan_out bound now counts the slice's own clock insertion
  (doc/budgets.rst).
- CI (`.ci/run`, the README's test command) passes 9 of 9 steps in a fresh
  clone with an empty HOME, at commits 69ec9d7, 2764410, 92c07c4, 81b570c and
  2ec33fe.
- The project's own checks (`make own-checks`), all passing in run 048: scan
  shift through all 40 chains of the final netlists, four-state outputs
  after reset, flat timing of both levels in both modes at SS and FF, core
  clock skew across both levels, static drop summed over both levels, idle
  power, SLVT share, slice utilization, channel widths and the top's
  constraints against the limits.

Open (each with its figure in `signoff/pending`):
- The top's timing audit (sdc, exceptions, clocks, constrained): 'tool:'
  rows. The audit times each of the top's 2,681 port bits in turn, one mode
  after the other in one thread; in run 048 it had read 388 bits of its
  first functional sweep after 35 minutes, and its second sweep took about
  17 s a bit in run 046, so it does not end within a working session and has
  never reported at this size. `make top-constraints` stands in: clock
  periods, uncertainties and propagation, registers with one clock, port
  budgets, drivers and loads against the limits, each exception's reason,
  named ends and matched paths, and ports without delays, in both modes. It
  leaves out unconstrained register endpoints, derates, budgets counted
  from the tree, clock slew, and settings that help the layout. In shift
  mode the open timer passes no clock edge through the five root clock gates
  (slices and datapath), whose test enable is held at 1, so it leaves their
  registers untimed and lists them as unconstrained; sign-off times them,
  and its slack check passes in shift mode.
- A weakness of the own flat timing, found in run 048: for the same reason,
  in shift mode it times only the registers outside those five clock gates.
  Shift-mode timing of the slices and the datapath rests on the sign-off's
  slack checks at both levels. There is therefore no
  whole-run verdict of the top, and `make signoff`, which runs the command
  whole, does not end within a session; `make signoff-session` runs every
  other check.
- Surviving mutants without a test that catches them: at the top,
  `tpc_reset_sync.sv:12` (the fabric power-up flag's second stage never
  reset; a second fabric reset after the flag has risen would catch it),
  `tpc_inflight.sv:221` (`complete[129]` stuck at 0; a run with more than
  129 reads in flight) and `tpc_slice_ctrl.sv:157` (layer 1's `push`
  inverted in slice 1's `span_header_base`; compressed spans whose header
  bases differ); in the slice, the four listed in run 040.
- The AXI and layer ports are timed against a core clock that does not leave
  the block (doc/integration.rst).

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
                        # command whole at each, then the project's own checks
    make signoff-session  # the same without the top's timing audit, which
                        # does not end within a working session
    make final-slice    # the slice to its final views
    make gds-top        # the top to its merged GDS
    make views          # hand-off views of both levels in build/handoff
    make own-checks     # the project's own checks on the final databases
    make model          # the protocol models, outside CI
