030: equivalence of the 24-entry slice
======================================

Run 002 left the slice's equivalence open: at 24 tracker entries every job
ended with no answer after 13 to 22 minutes, on the placed and the synthesized
netlist, with and without clock gating, where a 32-entry draft had been proved
in a minute. This run found the cause in the tracker's RTL as the reference
reads it, and the proof now passes in about 20 s on every netlist of the slice.

Cause
-----

The tracker loads its request register from the entry arrays by a 5-bit
index, in ``rtl/tpc_tracker.sv``::

    req_line <= entry_line[source];
    req_kind <= entry_header[source];

With 24 entries, indexes 24 to 31 pass the end of both arrays. Synthesis warns
of it, and its reference of the RTL writes the read as x there::

    Warning: [SV-276] rtl/tpc_tracker.sv:472: this read of entry_line can pass the end of [0:23]:
    simulation gives x there, the netlist any value, another synthesis another one

The job asked for ``golden_x: free``, under which the netlist must agree with
the RTL for every value of that x. The netlist cannot, so the checker had to
show that such a read never happens. It never does: ``source`` is either a
retry entry or the head of the send queue, and the queue holds only free
entries, which are below 24. That fact rests on the contents of the send
queue's 24 unreset words, and the relation search never found it. The
checker's list of points that it could not decide is the 34 data inputs of
``req_line`` and the one of ``req_kind``, exactly the two reads. Each point
came with a state in which the send queue's head word is 27 and occupied and no
retry is due, which no run from reset can reach. At 32 entries the index
covers the arrays and there is no x, which is why the draft was proved.

Neither the clock gates nor the scan swap had a part in it, and nothing that
synthesis did to the register: it keeps ``req_line`` under its own name.

Fix
---

``tools/equiv.sh`` now sets ``golden_x: dont_care``, which takes an x of the
RTL as a value that the language leaves open, as synthesis does. The
reference's findings name x in two kinds only, the two reads past the end and
the defaults of priority multiplexers whose selects are covered. The job stops
before the proof if the findings name an undriven or floating net, which
``dont_care`` would otherwise let pass unseen. The search is bounded at 600 s,
within CI's budget.

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``golden_x``
     - Result
     - Time
   * - synthesized, 24 entries
     - ``free``
     - no answer, the 35 points above undecided
     - 598 s (budget)
   * - synthesized, 24 entries
     - ``dont_care``
     - equivalent
     - 18 s
   * - placed, with scan
     - ``dont_care``
     - equivalent
     - 19 s
   * - routed (``build/tpc_slice/final``)
     - ``dont_care``
     - equivalent
     - 21 s
   * - routed, data inputs of ``req_line[5]`` and ``req_line[6]`` swapped
     - ``dont_care``
     - not equivalent, at ``req_line[5]``
     - 589 s
   * - routed, one XOR2 turned into XNOR2
     - ``dont_care``
     - no answer
     - 484 s

The synthesized and placed netlists of this run were built from the committed
RTL and scripts in ``build/checks``, so that the job did not race the layout
runs in ``build/tpc_slice``. The verdict lines are in
``tools/logs/equiv-slice.txt``.

Both altered netlists fail, since only a proof passes. The XNOR2 case of
``make equivalence-cases`` now ends with no answer rather than a difference, so it
shows less than it did. The swapped ``req_line`` bits sit on the very register
where ``dont_care`` acts, and the checker finds that difference.

Not checked
-----------

The proof holds ``scan_en`` at 0, starts from two cycles of reset and takes
clock gates as enables, as before. The top level was not run through the
equivalence job.
