012: sign-off of the routed slice
=================================

The sign-off command was run whole on the final slice of run 011
(``signoff run signoff/tpc_slice.toml -j 8 --record``), and its figures are
in ``runs/signoff.csv``. The verdict is SIGNOFF FAIL: every check of the
layout, its timing and its power passes, and four checks of the design and
its bench fail. Paths that touch the SRAMs, and the power and drop, rest on
the fakerams' typical views and stated power, so those figures are estimates.

What the first run found
------------------------

An earlier whole run, on the layout before the scan fixes of run 011, failed
three layout checks as well:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        33 of 36 items passed
            fail hold/shift/SS: -0.051962 ns (at least 0), scan_in[6] to u_tracker.grant_index_q[7]$_DFF_P_/SI; 9 of 23703 endpoints miss
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 67.082 ps (at most 60), u_header_cache.header_valid[38]$_SDFFE_PP0P_/CLK; 45 of 7370 pins over

A buffer at the ``scan_en`` pin, the ECO round under the ``shift``
constraints and a clock buffer of its own for each SRAM (run 011) cleared all
three. An early run had also failed ``sdc``, since the port limits ask for an
early output budget of at most -40 ps on every port and the layer outputs had
-30 ps, and ``scan_out`` in ``shift`` had 0 ps. Both constraint files now use
-40 ps there, which is the tighter hold check.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, ``func`` (ps)
     - +55.1
     - +108.6
     - +134.1
   * - Hold slack, ``func`` and ``shift`` (ps)
     - +25.0
     - +19.1
     - +10.8
   * - Register clock arrival, the insertion delay (ps)
     - 289.8
     - 208.9
     - 163.5

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock skew, port register skew
     - 18.8 ps, 10.7 ps
   * - Clock pin slew (limit 60 ps at TT)
     - 25.9 ps
   * - Router markers, DRC markers (stock rules aside)
     - 0, 0
   * - Wire, vias
     - 271,551 um, 328,469
   * - Utilization, cell area
     - 55.2%, 5,045 um\ :sup:`2`
   * - Power at TT (estimate), of it the SRAMs
     - 20.7 mW, 15.1 mW
   * - Static drop (estimate)
     - 2.3 mV (0.33%, limit 1%)

The top balances its slice clock pins to the register clock arrival above.

Misses
------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - ``structure``
     - 5 unread inputs
     - ``layer0_req_row[1:0]`` and ``layer1_req_row[1:0]`` lie below the
       tile size and ``test_mode`` is not used inside the slice. The
       configuration lists no ``[[allow]]`` entry for them.
   * - ``gatesim``
     - 0 of 20 runs pass
     - The synthesized and the routed netlist fail alike, and only from two
       of the four start states (seed 1 and all ones; seeds 2 and 3 pass).
       Every layer's ``req_ready`` stays 0 and no read beat arrives in 4,000
       cycles, and ``bypass`` from all ones trips the top's reset assertion
       at 6 ns. ``equiv`` and ``rtl`` pass on both netlists, so the layout is
       not the cause.
   * - ``mutants``
     - 80% caught (24 of 30), 85% wanted
     - Survivors lie in the header cache's lookup grant, the tracker's grant
       queue, the reorder queue and slot counters, and the control's
       configuration load.
   * - ``bench``
     - 13 of 14 items
     - The bench's pending row ``tpc_*:bench:run/test=lock_loss`` also names
       the slice, under which the lock-loss run passes.

The command refuses a second list of open items beside ``tb/pending``, so
these rows are not yet in a pending list, and the verdict stays FAIL rather
than OPEN until they are added to the bench's list:

::

    tpc_slice:structure:unread_input    5 inputs are read by nothing: layer0_req_row[1:0] and layer1_req_row[1:0], below the tile size, and test_mode; the configuration has no [[allow]] entry for them
    tpc_slice:gatesim:*    0 of 20 runs pass; the synthesized and the routed netlist fail alike, only from seed1 and all ones (seeds 2 and 3 pass); equiv and rtl pass on both
    tpc_slice:mutants:all    80% caught (24 of 30), against at least 85%

Not run: a second whole sign-off after these rows are placed, and the
equivalence check of ``make ci`` on the routed netlist, which stays with the
equivalence job.
