# Lutetium-TPC

Lutetium-TPC is the tile prefetch coalescer of a phone display processor. It
takes scanline span requests from eight layer pipes, turns them into 64-byte
reads on one 256-bit AXI4 read port, and returns each layer's data in request
order. It is built in ASAP7 for a 1.06 GHz core clock as a top level,
`tpc_top`, and a slice partition, `tpc_slice`, that is hardened once and placed
four times, with 19 SRAMs and a PLL black box.

![Routed top level with its four slices and the PLL placeholder](runs/022-top-route.png)

The block is **not signed off**. Both levels are routed to GDS with every
layout, timing and power check of the slice passing; the open items are listed
below and in `signoff/pending`.

## Targets and results

Figures come from the runs named, recorded in `runs/` up to commit e9f1189;
those that rest on the fakeram SRAM views (typical corner only) or the PLL
views are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps | slice setup +55 ps (SS), hold +11 ps (FF); top functional setup +119 ps (SS), hold +58 ps (FF) in the sign-off's timing, on netlists that predate the last reset change (estimate) | sign-off of the slice, run 012; top run 023 |
| Scan shift, PLL bypassed | 10 ns | slice setup and hold met; top shift hold misses by 99 ps at the fabric-to-core crossings, removal by 30 ps | runs 012, 023 |
| Read throughput, eight layers | at least 950 beats per 1,000 cycles | 1,000 (one slice alone 418) | bench run `workload` |
| Outline | 2:1, slices in a row on the south edge | 575.1 x 287.6 um | run 002, doc/floorplan.rst |
| Slice utilization | 54% | 55.2% | sign-off of the slice, run 012 |
| Channels between slices | at most 12 um | 10.2 um | doc/floorplan.rst |
| Routing layers | slice M1-M6, top M1-M7 | met (routing check of the slice) | run 012 |
| SLVT share | at most 35% | 4 to 8% | runs 001, 002 |
| Core clock skew | at most 100 ps across both levels | slice 18.8 ps; top registers balanced to the slices within 15 ps (the cross-level script is not run yet) | runs 012, 021 |
| Static IR drop | core 1% slice, 2% top; PLL 2% | slice 0.33% (estimate) | run 012 |
| Idle power | at most 15% of full load | not measured yet | |
| Cells | slice 25,000, top 15,000 planned | slice 25,158, top own 32,346 (synthesized) | run 001 |

## Closed and open

Closed:
- Specification, interface specification, design review and the two protocol
  models (`make model`, outside CI), with every protection shown to matter.
- RTL of both levels at full size, with 24 tracker entries. The testbench's
  eleven runs pass on the RTL in Verilator as the sign-off runs them;
  coverage is 99.0% of lines and 98.7% of branches, and 27 of 30 mutants over
  all modules and 18 of 20 in control logic are caught at the top.
- Both levels placed, clock-tree built, routed and streamed; the top GDS holds
  the four slices and the PLL placeholder.
- Slice sign-off: every layout, timing, clock, power, drop, DRC and LVS check
  passes, and its gate simulation passes from every start state.
- The slice's netlists are proved equal to its RTL in CI.

Open (each with its figure in `signoff/pending`):
- Mutants at the slice: 24 of 30 caught in run 012, against 26. The
  survivors and the test that would catch each are in runs/012.
- The slice's inferred clock gates have their test enable tied low by
  synthesis, so `test_mode` is unread and shift through gated flops is not
  assured; the scan swap step must tie them to `test_mode`.
- Slice utilization is 55.2% against 54%.
- Top shift-mode hold (99 ps) and removal (30 ps) at the crossings and reset
  pins, and the top's structure and crossing entries of the sign-off settings.
- The top's netlists predate the change that clears the partition reset
  stages with the lock level, so the top must be synthesized and laid out
  again; its whole sign-off run has not completed.
- Flat timing, cross-level skew, summed IR drop and idle power have scripts
  (`make own-checks`) that have not been run on final databases of both
  levels.
- The AXI and layer ports are timed against a core clock that does not leave
  the block (doc/integration.rst).

RTL freeze has not been declared.

## Documents

- `doc/specification.rst`: the design, with its clocking and sizes.
- `doc/interface.rst`: ports, registers and behaviour, to verify from.
- `doc/floorplan.rst`: floorplan, power grid and scan chains, derived.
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

    make ci             # what CI runs
    make final-slice    # the slice to its final views
    make final-top      # the top to its merged GDS
    make model          # the protocol models, outside CI
