Protocol models
===============

The in-flight protocol of the top (lookup, in-flight table, AXI read master,
staging buffer and multicast) and the slices' side of it are checked by two
Murphi models, written before the RTL of those units. ``model/tpc_messages.m``
follows the messages between the slices, the in-flight table, AXI memory and
the multicast. ``model/tpc_lookup.m`` follows the three-stage lookup, the R
register and the multicast register cycle by cycle. Both are at the smallest
size at which requests collide: two slices, two lines, and one in-flight set of
two ways, so every request of the model falls into the same set.

Running the models
------------------

The checker is Rumur (Debian package ``rumur``). ``make model`` runs outside
CI. For each model it generates the checker's C code with deadlock detection
on states without any enabled rule, compiles it with ``gcc -O2 -mcx16``, and
runs it with a limit of 300 s. The clean models run on four threads; the
variants described below run on one, so that each trace is the shortest one
and is the same on every run. Everything is written to ``build/model/``, with
the output and any trace of each run in ``NAME.log``.

The target passes only if both clean models end with ``No error found`` and
every variant ends with its expected counterexample. A missing ``rumur``, a
time-out, a run that ends otherwise, or a variant whose constant is not found
in the model fails the target.

Each clean model checks these properties:

- Ownership. A way is never reallocated while its read is outstanding (which
  includes the cycle in which its last beat is in the R register) or while a
  replay is pending, an ARID is never reused while its burst is outstanding,
  at most one way of a set matches a line, and a line never has two reads
  outstanding at once.
- Data. Every beat that a slice takes carries the line that the slice asked
  for, and a line's error flag at the slice, after both beats, is set exactly
  when the read that supplied the data returned an error on either beat.
- Order. A slice takes beat 0 of a line before beat 1.
- Unexpected messages. A grant for no request, a beat for no waiting line, a
  beat that two lines wait for, an index granted twice, an R beat that its
  entry does not expect, and a second replay for one slice on one entry are
  errors.
- Progress. Every waiting line is owed its next beat by a read that it
  joined, by a queued replay or by the multicast register. This is an
  invariant, so a lost request shows as a trace. From every reachable state, a
  state in which every slice has received every line that it asked for can be
  reached (Rumur's ``liveness``), and no state is without a next state.

The liveness property rules out deadlock and lost requests. It does not rule
out starvation under an unfair schedule, such as memory that never stops
returning beats so that a replay never finds a free cycle.

Message model
-------------

Each slice has a tracker entry for each line (idle, asked, sent back, or
waiting with its entry index, beats taken and error) and an in-order queue of
up to two line requests to the top. The top takes the oldest request of any
slice and, in one step, joins, queues a replay, allocates a way and issues the
AR, or sends the request back. Memory returns the beats of its bursts in any
order between bursts, beat 0 before beat 1 within one, and chooses for each
burst no error, an error on beat 0 or an error on beat 1. A returned beat is
written to staging and multicast to the slices in the entry's mask. A replay
beat goes to one slice from staging. A retained entry can expire at any time,
and the top datapath can sleep once no slice waits and no burst is
outstanding, which stops every retained entry from matching.

Grants and beats reach the slice in the step that sends them. The first
version kept a six-deep in-order queue from the top to each slice; it explored
44,910,499 states in 24 min 40 s, past the limit, and was cut down. The queue
added only orderings that a slice cannot observe, because a slice acts on a
line again only after it has taken that line's last beat, and the path from
the top to a slice keeps its order.

The message model leaves out the cycle timing of the lookup and of the return
path (the lookup model has it), AR back-pressure (memory takes an AR at once),
RREADY held low, resets and the burst count, R beats with an ID that is not
outstanding, header lines, more than two slices, lines and ways, the tracker's
size, the reorder buffer and the layer ports. An error on both beats of a burst
is left out, because it changes nothing after the error on beat 0.

Lookup model
------------

Every register takes its next value at a clock edge from the state before the
edge. Between two edges the inputs can change once each: a slice with an empty
port can raise a request for a line that is idle or was sent back, memory can
hand over one beat of a burst into the R register, and a retained entry can
expire. The model's own choices in a cycle are the arbiter's pick, the victim
way and the replay to send, and every legal value of each is explored.

.. list-table::
   :header-rows: 1

   * - Register
     - What it holds in the model
   * - slice request port
     - one line request for each slice
   * - stage 1
     - the request taken by the arbiter; the set is read at the end of the
       cycle and does not see a write at that edge
   * - stage 2
     - the request and each way's tag compare against the row that was read
   * - stage 3
     - the request and each way's hit after the two bypasses
   * - held allocation
     - way and line allocated in the previous cycle
   * - tags
     - the register file's two tags of the set
   * - entry flops
     - state (free, outstanding, retained), matching, slice mask, beats past
       the R register, error, and for each slice a replay state (none, queued,
       beat 1 owed)
   * - R register
     - one returned beat with its ID, beat number, response and data
   * - multicast register
     - valid, returned or replay, slice mask, index, beat, error, data; the
       slices take the beat, and a returned beat is written to staging, in this
       cycle
   * - grant register
     - one grant for each slice, taken by the slice in this cycle
   * - staging
     - data of both beats of each entry
   * - burst state
     - AR issued, AR taken, data owed, next beat, error pattern

The repeater and slice input registers are one register stage in the model,
for grants and beats alike, since both paths have the same number. The
register file writes the allocated way's tag at the edge that ends stage 3.
The AR is on the port in the next cycle and is taken at the end of it, and
memory can hand over beat 0 at the following edge at the earliest, so beat 0
is in the R register two cycles after the AR at the soonest.

The lookup model leaves out sleep (the message model has it), resets, AR
back-pressure, RREADY held low and the 64-cycle rule that forces it, R beats
with an ID that is not outstanding, and header lines. The 1,024-cycle
retention and the 16-cycle wait after a send-back are any number of cycles.
An early version that chose every input inside the clock rule ran at about
300 states a second and was stopped after 30 minutes. The inputs were moved to
rules of their own between edges, which keeps every behaviour of that version
and lets a slice ask for a line again one cycle sooner.

Results
-------

From one ``make model`` run on this project's machine, with the thread counts
above (3 min 20 s in all, most of it compiling the checkers):

.. list-table::
   :header-rows: 1

   * - Run
     - State size
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages``
     - 120 bits
     - 58,125
     - 272,338
     - 1 s
     - no error
   * - ``lookup``
     - 196 bits
     - 1,448,133
     - 3,979,621
     - 82 s
     - no error

Every case in the table below was reached in the clean runs (number of states
in which it holds):

.. list-table::
   :header-rows: 1

   * - Model
     - Case
     - States
   * - messages
     - a join (two slices in one mask)
     - 2,480
   * - messages
     - a replay queued
     - 51,792
   * - messages
     - a send-back of a full set
     - 23,990
   * - messages
     - a replay queued on an erred entry
     - 9,152
   * - messages
     - a replay queued on an expired entry
     - 31,312
   * - messages
     - beats returned out of order between two bursts
     - 362
   * - messages
     - a send-back while an erred read owes a beat
     - 1,252
   * - lookup
     - two slices ask for one line one cycle apart in the lookup
     - 43,396
   * - lookup
     - two slices ask for one line two cycles apart in the lookup
     - 39,628
   * - lookup
     - a join
     - 78,216
   * - lookup
     - a lookup in stage 3 meets beat 0 of its entry in the R register
     - 14,016
   * - lookup
     - a replay queued on an erred entry
     - 88,684
   * - lookup
     - a send-back
     - 50,432
   * - lookup
     - a send-back while an erred read owes a beat
     - 21,800
   * - lookup
     - a replay between its two beats while a returned beat takes the
       multicast register
     - 66,544

Rules the specification must state
----------------------------------

Writing the models required the following choices. The models hold only with
all of them, so the specification must state each one.

#. The compare stage takes each way's tag from the allocation that stage 3
   makes in the same cycle, else from the allocation of the cycle before
   (the held allocation), else from the row read in stage 1. These are the
   two allocations that the row cannot show. Requests one cycle apart need
   the first, and requests two cycles apart the second. Two requests at the
   arbiter in the same cycle are one cycle apart in the lookup.
#. A bypassed allocation replaces the way's tag in the compare. It does not
   only add a hit, so a request whose row showed its line in a way that has
   since been taken for another line misses that way.
#. A way matches a line only while its tag is equal, the entry is valid and
   it still matches (not expired, not erred, top datapath not slept). An
   expired or erred way keeps its tag, so one line can sit in such a way and in
   a new way at once. At most one way of a set matches a line.
#. A request joins a matching entry only while its read is outstanding, no
   beat of it has passed the R register, and the R register does not hold a
   beat of it in that cycle. Any other matching entry queues a replay, even one
   whose beat 1 is still outstanding.
#. The slice mask is read in the cycle in which a beat is in the R register.
   At the end of that cycle the entry's beat count, error flag and matching
   flag (cleared by an error) are updated, and after beat 1 the entry is no
   longer outstanding. A lookup in stage 3 in that cycle still sees the entry
   as matching and queues a replay, which then carries the error.
#. When no way matches and a way whose tag is equal has erred and still owes a
   beat, the request is sent back with ``gnt_retry``. Without this, a second
   read of the line is issued while the erred one is outstanding.
#. ``ret_error`` of a returned beat is the entry's error flag or the beat's
   own error response, so beat 0 can leave clean and beat 1 with the error. A
   slice sets a line's error from either beat, so it must not drain beat 0 of
   a line to its layer before beat 1 has arrived.
#. A replay is sent only after the entry's beat 1 has been written to staging.
   Its beats carry the entry's error flag and the mask bit of one slice. A
   replay beat reads staging only in a cycle with no staging write of a
   returned beat, and is sent only where the R register is empty in that
   cycle. A replay of another entry, or returned beats, can come between its
   two beats. Its pending state for that slice clears when beat 1 is read.
#. A way can be the victim only when it is free, or retained with no replay
   pending. Any choice between two such ways is safe.
#. An entry that no longer matches is freed once its beat 1 has passed the R
   register and its last queued replay has been read. Expiry and sleep only
   stop matching, and never cancel a queued replay.
#. An allocation gives the entry a mask of the requesting slice alone, no
   error and no replays, and writes the tag at the edge that ends stage 3.
#. A slice has at most one request for a line of one kind in the top, because
   its tracker merges the rest, so an entry never has two replays queued for
   one slice by requests of one kind. The models leave out a line that a slice
   asks for as both a header line and a data line.
#. A slice writes a grant's index into its tracker at the end of the cycle in
   which the grant arrives and matches a beat against the indices written
   before that cycle. Rule 4 makes the first beat for a joining slice arrive at
   least one cycle after its grant.

Counterexamples and their tests
-------------------------------

Each protection in a model has a constant that switches it off. ``make model``
builds a variant for each, named after its model and the constant, with that
constant flipped, and requires the counterexample below. Cycles are counted
from the first request's cycle in stage 1 as cycle 1. Lines X and Y and the way
numbers are the model's. The two slices can be any two different slices of the
block.

.. list-table::
   :header-rows: 1
   :widths: 18 8 16 10 48

   * - Variant
     - Finding
     - Failing check
     - States
     - Trace
   * - ``lookup-BYPASS_FORWARD``
     - R1
     - second read of a line while one is outstanding
     - 349
     - Slices 0 and 1 raise requests for X in the same cycle. Slice 0's is in
       stage 1 in cycle 1, slice 1's in cycle 2. Slice 0's allocates way 0 in
       cycle 3 while slice 1's compares a row without X. Slice 1's allocates
       way 1 in cycle 4 and issues a second AR for X.
   * - ``lookup-BYPASS_HELD``
     - R1
     - second read of a line while one is outstanding
     - 1,010
     - Slice 0's request for X is in stage 1 in cycle 1 and slice 1's in cycle
       3. Slice 0's allocation is written at the edge that ends cycle 3, the
       edge at which slice 1's row is read, so the row is old. Slice 1's
       request allocates way 1 in cycle 5.
   * - ``lookup-BYPASS_REPLACES_TAG``
     - rule 2
     - index granted twice
     - 131,449
     - X is retained in way 0. Slice 1 asks for Y and then X, in stage 1 in
       consecutive cycles. Y takes way 0 as victim in stage 3 while X is in
       stage 2 with a row that shows X in way 0. X keeps that hit, joins Y's
       read and is granted index 0 again, so it would take Y's data.
   * - ``lookup-VICTIM_SKIPS_REPLAYS``
     - R2
     - waiting line is owed its beats
     - 61,058
     - Slice 0's X allocates way 0 in cycle 3. Slice 1's X is in stage 3 in
       cycle 6 with beat 0 in the R register and queues a replay. Beat 1 is in
       the R register in cycle 7. In cycle 8 the multicast register writes beat
       1 to staging, so the replay cannot start, and slice 0's request for Y
       takes way 0 as victim. The replay is lost and slice 1 waits for ever.
   * - ``lookup-JOIN_CHECKS_R_REGISTER``
     - R4
     - waiting line is owed its beats
     - 8,985
     - Slice 0's X allocates way 0 in cycle 3, memory takes the AR at the end
       of cycle 4, and beat 0 is in the R register in cycle 6 while slice 1's X
       is in stage 3. Slice 1 joins after the mask for beat 0 was read, beat 0
       goes to slice 0 only, and slice 1 waits for a beat 0 that never comes.
   * - ``lookup-ERROR_WAITS_FOR_REPLAYS``
     - S3
     - waiting line is owed its beats
     - 18,065
     - As in the previous trace, but beat 0 returns SLVERR in cycle 6: slice 1
       queues a replay because the entry still matches in that cycle. Beat 1
       is in the R register in cycle 7, and the erred entry is freed at the end
       of that cycle with slice 1's replay dropped.
   * - ``lookup-ERRORED_READ_SENDS_BACK``
     - rule 6
     - second read of a line while one is outstanding
     - 9,178
     - Slice 0's X allocates way 0 in cycle 3 and beat 0 returns SLVERR in
       cycle 6. Slice 1's X reaches stage 3 in cycle 7, finds no matching way
       and allocates way 1 while the first read still owes beat 1.
   * - ``messages-ERRORED_READ_SENDS_BACK``
     - rule 6
     - second read of a line while one is outstanding
     - 280
     - The same case as a message sequence: slice 0 reads X, beat 0 returns
       SLVERR, slice 1 asks for X and gets way 1 and a second AR.

Each trace must be reproduced by a directed test of the testbench, with the
scoreboard checking every beat by address and error, and the AXI monitor
checking that no line has two reads outstanding. A slice's layer requests
reach the lookup after the same number of cycles in every slice, so you set a
gap at the lookup by offsetting two layer requests in different idle slices,
and the alignment with beat 0 by the memory latency of the line.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Test
     - Variants
     - Scenario and pass condition
   * - ``+test=joins``
     - BYPASS_FORWARD, BYPASS_HELD
     - Layers in two different slices ask for the same line with their line
       requests 0, 1, 2 and 3 cycles apart, both ways of the set free and with
       the line retained in one way. Exactly one AR for the line at each gap,
       and both layers receive its data.
   * - ``+test=full_sets``
     - BYPASS_REPLACES_TAG
     - Line X retained in one way of a set and line Z outstanding in the
       other. A request for Y of the same set evicts X's way, and a request
       for X from another layer follows 1 and 2 cycles later in the lookup.
       X's request must never take Y's data: it is sent back or reads X
       again.
   * - ``+test=full_sets``
     - VICTIM_SKIPS_REPLAYS
     - Line X's entry has both beats in and a replay queued for slice B that
       cannot start because returned beats of other reads fill the multicast
       every cycle, with the set's other way outstanding. Slice C asks for Y
       of the same set. C is sent back until B's replay has gone, and B
       receives X. Run at memory latencies of 100 and 20 cycles.
   * - ``+test=joins``
     - JOIN_CHECKS_R_REGISTER
     - Slice B's request for X reaches stage 3 from 3 cycles before to 3
       cycles after the cycle in which beat 0 of X is in the R register. B
       receives both beats in order at every offset, and X is read once.
   * - ``+test=errors``
     - ERROR_WAITS_FOR_REPLAYS
     - As the previous sweep, with SLVERR on beat 0, and again with beat 0
       OKAY and SLVERR on beat 1 returned 20 or more cycles later, B asking in
       between. B receives both beats by replay with ``rsp_error`` on both, A's
       layer too, both layers' sticky errors are set, and a later request for
       X reads memory again.
   * - ``+test=errors``
     - ERRORED_READ_SENDS_BACK
     - SLVERR on beat 0 of X and beat 1 held back 20 or more cycles, with
       slice B asking for X in between. B is sent back until the first burst
       has ended, no second AR for X is issued before its RLAST, and B's data
       then comes from a new read without an error.

The tests are those named in the review table of doc/design_review.rst, and
each scenario above is one that the test must contain.

What was not checked
--------------------

Neither model checks the reset behaviour (the burst count through a core
reset, dropped R beats), the idle handshake of the slices, header lines and
the header cache, the tracker's capacity and merge timing, the reorder buffer,
or the layer ports. The models stand for the RTL's rules, not for the RTL: the
RTL is compared with them only through the directed tests above. Starvation of
a replay under a schedule that keeps the multicast busy (the case that the
64-cycle RREADY rule covers) is not checked.
