042: slice sign-off again after the assertion correction
========================================================

Commit 64c9be9 holds the slice's assertions off while its reset pin is low,
after the top's gate simulation failed on them in run 041. Only assertions
read the new input, so the synthesized and routed netlists stay as they were:
the slice was laid out again from synthesis in a second checkout at 8
threads, and its final DEF, netlist and fast-corner timing view came out
byte for byte equal to those of run 040 (sha256 4c7a8f39... for the DEF).

The whole run ``signoff run signoff/tpc_slice.toml -j 4 --record`` was made
on that layout with the RTL of commit 64c9be9, so that the top's levels check
reads a slice run on the RTL that the top now instantiates. It took 47
minutes. Paths that touch the SRAMs, and the power and drop, rest on the
fakerams' typical views and stated power, so those figures are estimates.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    4 of 4 items passed, 200 s
   PASS  slack        36 of 36 items passed, 677 s
   PASS  bench        14 of 14 items passed, 2202 s
   PASS  gatesim      22 of 22 items passed, 2552 s
   PASS  drc          3 of 3 items passed, 2621 s
   PASS  mutants      2 of 2 items passed, 2820 s
   figures: ... setup_slack_ns=0.036135 hold_slack_ns=0.010429 timed_endpoints=40695 ...
   SIGNOFF PASS tpc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals run 040's (setup +36.1 ps at SS, hold +10.4 ps at FF,
power 20.5 mW, an estimate), so ``--record`` left ``runs/signoff.csv``
unchanged. Mutants: 26 of 30, and 18 of 20 in control, as in run 040, with the
same survivors listed there (their line numbers one higher, after the
assertion input that commit 64c9be9 added to each module). The layout picture is run 040's.
