# Lutetium-TPC

Lutetium-TPC is the tile prefetch coalescer of a phone display processor. It
takes scanline span requests from eight layer pipes, turns them into 64-byte
reads on one 256-bit AXI4 read port, and returns each layer's data in request
order. It is built in ASAP7 for a 1.06 GHz core clock as a top level,
`tpc_top`, and a slice partition, `tpc_slice`, that is hardened once and placed
four times, with 19 SRAMs and a PLL black box.

The layout picture and the table of targets against results are added with the
first placed run.

## Status

Work in progress: the specification, the RTL, the testbench and the flow are
being built. Nothing is signed off.

## Documents

- `doc/specification.rst`: the design, with its clocking.
- `doc/interface.rst`: ports, registers and behaviour, to verify from.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools listed in `tools/README.rst`.

## Test

    make ci
