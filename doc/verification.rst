==============================
Lira-OCT Verification Plan
==============================

1. Testbench
============

The top-level testbench ``lira_oct_tb`` places the design once, as ``dut``,
with its full port list, and checks every output against a transaction-level
reference model. Both are written from the Lira-OCT Interface Specification
and do not depend on the RTL's internals. The bench is built by Verilator
(``--binary --timing``) and has one run per plusargs entry of
``design.json``.

The files are listed in the following table.

==================================  ===================================================
File                                Content
==================================  ===================================================
``tb/lira_oct_tb.sv``               clocks, resets, stimulus, monitors and the runs
``model/lira_ref_model.sv``         package ``lira_ref_model``, class ``reference_model``
``sim/macros/*.sv``                 simulation models of the four macro masters
``design.json``                     sources, clocks, resets and the runs
``tests/formal/fence/``             proofs of two fence-unit mutants (section 4.3)
``tests/spec/lira_oct_spec_tb.sv``  directed interface tests (section 3.4)
==================================  ===================================================

Release 1.3 folds release 1.2's RTL, model and bench patches, the tests for
the mutant survivors and the ring-reset arm of the core port (section 3.3)
included, into ``rtl/``, ``model/`` and ``tb/``. The bench and model are those
of the bench commit ``a654c10`` as its patches built them, and sign-off's lock
check compares them on every whole run. Sections 4.1 to 4.3 were taken at
``a654c10`` on that patched copy, which has the same bench, model and RTL.

1.1 Clocks and resets
---------------------

``clk_core`` runs at the period given by ``+period_ns`` (1.25 ns) and
``clk_ring`` at 10 ns, started 3.3 ns later so that the edges of the two
domains never coincide. Both resets are low from time zero, so no output is
judged before a reset has acted. Every run starts with both resets held for
their minimum length of 8 ``clk_ring`` cycles, waits for ``core ready`` in
``STATUS`` and enables every stream with ``ENABLE_ALL``. The bench keeps
``scan_en`` and ``test_mode`` at 0, so only the func mode is simulated.

One test leaves the 10 ns ring period. ring_reset_in_decode_cycle cuts one
ring cycle, from edge 0 to edge 1 of a ring reset, to one core period, so
that a reset launched one ring edge after a request reaches the core one
core cycle after it (section 3.3). Every other ring cycle of every run is
10 ns.

Inputs change just after a falling edge and outputs are sampled at a falling
edge. A transfer is counted when valid and ready are both high at that point,
because the rising edge that follows takes it.

1.2 Stimulus and monitors
-------------------------

The bench contains the parts of the following table.

=====================  ==================================================================
Part                   Behaviour
=====================  ==================================================================
operation source       queue of operations, offered on ``op_in`` whenever it is not empty
acknowledgment source  queue of acknowledgments, offered on ``ack_in`` in the same way
traffic generator      operations on a list of streams, alternating between the pipes
peer                   acknowledges only sequences that have left ``op_out``: cumulative
                       with a lagging selective part, selective only, or odd offsets
                       first and even offsets later
op_out sink            ``op_out_ready`` always high, random at a set rate, or held low
completion receiver    returns its initial credits after the quiet cycles and one
                       credit per completion, or holds them
ring master            one request outstanding, frame by frame, with a timeout
=====================  ==================================================================

Descriptors carry a serial number above the stream field, so every operation
can be recognized on ``op_out``.

2. Reference model
==================

2.1 State and rules
-------------------

The model keeps, for each of the 512 streams, the enable bit, LWM, bitmap,
the operations accepted but not yet seen on ``op_out``, and the
acknowledgments not yet resolved. It applies the checks, merge and retire
rules of the Lira-OCT Interface Specification, section 4, the issue and fence
rules of section 3, the commands of section 8, the credit rule of section 5.2
and the counter clear of section 7.4. The error counters are kept per pipe.
The model also gives the response type (WRITE, READ or ERROR) that the
register map of section 7.1 expects for a request, from its direction,
address, data and the core ready state.

An acknowledgment is resolved when a completion of its stream appears. The
pending acknowledgments of the stream are then applied in order until one
advances the LWM, and that one must produce exactly the completion seen. Acknowledgments that
advance nothing are resolved at the next quiet point, where every
acknowledgment sent has been handled and every completion has left. A quiet
point needs 64 idle cycles and at least 244 cycles after the last
``ack_in`` transfer, because a full buffer region is still being worked off
with nothing visible outside.

2.2 Commands in flight
----------------------

A stream command takes one loop slot at a time that the bench does not see,
so traffic accepted around it may fall on either side (Lira-OCT Interface
Specification, section 10). The model handles this as follows.

* RESET. The ABORT completion marks the slot. Its first sequence must equal
  the model's LWM. Pending acknowledgments that would not have advanced the
  LWM are counted either way, and operations that may have been parked are
  allowed to be missing from ``op_out``, with their sequences skipped.
* ENABLE and DISABLE. The change is fixed at the next quiet point.
  Acknowledgments in flight around it must not leave bits set, and the bench
  holds back the peer of the stream while an enable is in flight.
* ENABLE_ALL. The bench waits until ``cmd busy`` reads 0 and a quiet point has
  passed before it sends traffic, except in enable_all_in_traffic, where the
  command sweeps streams that carry traffic. An enable that leaves a settled
  enable bit as it is does not mark the stream's pending operations as
  possibly discarded.

Counters that such an event may or may not have touched are kept as a range.
Runs that check counters exactly do so only where the range is a single value.

2.3 Counter clears
------------------

The model restarts a counter from zero when the bench starts a write to it,
because the clear falls at an unknown cycle between the request and its WRITE
response. Every operation and acknowledgment records, when it is accepted,
how many clears have started and whether one is still open. An event accepted
before or during the clear of its counter but resolved after the clear started
may have been counted on either side, so it raises only the upper end of the
range. Operations of disabled streams that the issue can still discard after
the clear are added to the upper end in the same way. When a ring reset takes
the request and no WRITE response arrives, the clear may not have been made,
and the upper end then also keeps the old count.

A counter can be read while events are still in flight. The lower end of
``OP_DISABLED`` is then reduced by the operations of disabled streams not yet
settled, and the upper end of the other three counters is raised by the
acknowledgments not yet resolved.

2.4 Checks
----------

The checks made on each output are listed in the following table.

=========================  ==========================================================================
Output                     Check
=========================  ==========================================================================
``op_out_data``            the descriptor is the next one accepted for its stream, the sequence is
                           the next one (or skips only operations that a stream reset dropped),
                           sequence minus offset is a value the stream's LWM has taken, is not
                           below the LWM at acceptance and not below the newest fenced sequence
``op_out_valid``           an offer is never withdrawn or changed until ``op_out_ready`` takes it
``cpl_data``               kind 0 or 1, bits 52:48 zero, range equal to the model's for the stream
                           in the order produced, no completion missing at a quiet point
``cpl_valid``              high only with a credit count above zero at the start of the cycle
``op_in_ready``,           low from the second edge after ``rst_core_n`` is sampled low until the
``ack_in_ready``           initialization ends, and high again within 264 cycles of the release
``ring_out_*``             forwarded frames unchanged two cycles later, responses with the node
                           and address of the request and the type the model expects, zero data
                           in WRITE and ERROR responses
``ERR_p_k``                within the model's range (section 2.3)
``CPL_CREDITS``            equal to the bench's own count after traffic has stopped
``RING_ERRORS``            equal to the frames the bench made malformed since the ring reset
``STATUS``                 ``core ready``, ``cmd busy`` and the node id, reserved bits zero
=========================  ==========================================================================

3. Runs
=======

The runs of the following table are listed in ``design.json`` in this order.
Every run ends with a quiet point, a check of the error counters and of every
operation accepted.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Content
     - Covers
   * - test=workload
     - 128 streams on both pipes in turn, no fence, full rate and prompt credits. A window of 5,000 cycles is measured after 1,500 cycles.
     - R4, R5, throughput
   * - test=latency
     - 24 single acknowledgments of three shapes on streams of both pipes, each alone.
     - latency
   * - test=core_reset
     - Core reset in mid-traffic with both sources offering and credit pulses during the reset. Core registers answer ERROR in reset and initialization. Offers in the first cycle after release, old acknowledgments and operations while every stream is disabled, parked entries with low release points, both resets together, then each of the 512 streams once. Counter writes in reset and initialization (refused_write, section 3.2). STATUS read at the release of a core reset in each phase of a ring cycle (status_at_release, section 3.3).
     - R7, R8, R15, Interface Specification sections 7.4 and 8.2
   * - test=ring_reset
     - Ring reset in mid-traffic with a read in flight and a frame started inside the reset. Register map (the write of 0 to ``ERR_0_0`` is now a clear), forwarding, and short, long and busy-time frames. A command written while ENABLE_ALL is busy, then the same command abandoned by a ring reset while it waits. Ring resets during a clear (ring_reset_during_clear, section 3.2), a ring reset in the decode cycle of a clear (ring_reset_in_decode_cycle) and a command right after one that a ring reset abandoned (section 3.3). ``ring_out_frame`` is watched through every ring reset.
     - R8, Interface Specification sections 6, 7.4, 9.3 and 9.7
   * - test=reset_sweep
     - Core, ring and both resets at the minimum length, each started in 20 positions of a ring access (a read or a STREAM_CMD write), with traffic running into the reset. ``ring_out_frame`` is watched through every ring reset.
     - R7, R8
   * - test=window
     - On each pipe a full window with stall and release, a lagging selective base at 256 outstanding and a retire of 256 at once. Holes in every bitmap bank on 32 streams whose local numbers differ in one bit. Back-to-back acknowledgments on one stream and on streams of one and of both state banks. Retires that stop below stored bits, runs of every length below 16 and into every group, and stored regions over every bit position. Streams of each state bank past sequence 2048, a lagging base at every LWM bit, and retires that wrap past bit 255 and stop at chosen bits (section 3.3).
     - R13, R14
   * - test=errors
     - Stale, duplicate, ahead and out-of-window acknowledgments, the 2^23 boundary, a burst on both pipes, an ahead selective bit in each of the 64 positions for bases at, far above and behind the LWM, and disabled streams. Every counter is checked exactly. Then the clear tests clear_each_counter, clear_with_command_data, read_after_clear and clear_sweep (section 3.2).
     - R9, Interface Specification section 7.4
   * - test=fence
     - On each pipe, twice: 32 fenced operations on 32 streams while the issue runs on, a fenced operation whose predecessor retires while it waits on the full unit, one fence whose followers fill the unit, and releases under op_out backpressure. Then a RESET while a released operation waits on op_out, and mixed fences. A released operation held in the output channel at each of the 32 entries, a stream reset beside a direct operation in the channel at each entry, and the merge at full rate and under one-sided load (section 3.3).
     - R1, R2, R3
   * - test=stream_reset
     - On each pipe a RESET with parked operations, operations in issue and acknowledgments buffered. An offered operation held across a RESET of its stream, DISABLE and ENABLE in mid-traffic, two RESETs in a row and ENABLE_ALL on enabled streams. The two protocol model traces of ``tests/cases/murphi`` as directed cases (section 3.1). ENABLE_ALL in traffic and after DISABLEs (section 3.3).
     - R6, protocol model traces
   * - test=credits
     - Completions held without credits until the buffer and the acknowledgment input fill, then drained. The count raised to 255. Single credits returned at a count of zero (section 3.3).
     - R7
   * - test=random +seed=1
     - Random streams, fences, rates, backpressure, credit gaps, stream resets and stale acknowledgments.
     - all rules
   * - test=random +seed=2
     - The same with another seed.
     - all rules

The figures ``ack_per_kcycle``, ``op_per_kcycle``, ``steady_start_ns`` and
``steady_end_ns`` come from test=workload, whose steady window also gives the
activity for power. ``ack_latency_cycles`` comes from test=latency only and is
counted from the edge of the ``ack_in`` transfer to the first edge at which
``cpl_valid`` is sampled high.

Each run has a watchdog of about three times its length. The tests of
section 3.3 raised those of test=core_reset to 75,000 cycles, test=ring_reset
to 150,000, test=window to 220,000, test=fence to 240,000 and
test=stream_reset to 130,000.

3.1 Protocol model traces
-------------------------

Each counterexample of the protocol models is a directed case of
test=stream_reset on both pipes, as given in the following table.

=========================================  =====================================================
Trace                                      Directed case
=========================================  =====================================================
``messages_reset_stale_release_point``     a released fenced operation held on ``op_out``
                                           through ten RESETs of its stream, each with 28 new
                                           operations, then every operation owed in order
``pipeline_state_read_in_write_cycle``     full-rate operations and acknowledgments on three
                                           streams of one state bank, with six RESETs of one
=========================================  =====================================================

The first trace needs NEXT to move more than a window while the offer is
held. The RTL stops stamping while ``op_out`` holds the offer (the last ABORT
ends at sequence 4 on both pipes), so the case checks the order after the
resets but cannot reach the wrap of the trace.

3.2 Counter clear tests
-----------------------

The tests of the following table check the clear of the Interface
Specification, section 7.4. Events are raised on two streams of each pipe
that carry no other traffic, one enabled and idle, the other disabled.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Test
     - Run
     - Stimulus and check
   * - clear_each_counter
     - test=errors
     - The eight counters are given 3 to 10 events, a different count each,
       and are then cleared one at a time. The write data are 0, all
       ones and six stream commands on the event streams, each of which would
       change later counts if it were carried out. After each clear all eight
       counters are read. The cleared one must read 0 and the other seven must
       be unchanged, and the cleared one must then count 2 to 9 new events
       exactly. Writes of all ones to ``STATUS``, ``RING_ERRORS`` and
       ``CPL_CREDITS`` must leave every counter unchanged.
   * - clear_with_command_data
     - test=errors
     - Stream 5 has 6 operations out on ``op_out`` and not yet acknowledged.
       ``ERR_1_1``, ``ERR_1_2`` and ``ERR_0_0`` are written with the data of a
       RESET of stream 5, a DISABLE of stream 5 and an ENABLE_ALL. ``cmd busy``
       must stay 0 and ``ERR_1_1`` must read 0. Stream 5 must then retire
       from its old LWM and take 4 more operations in sequence, without an
       ABORT completion or a lost operation, and every counter is checked
       exactly.
   * - read_after_clear
     - test=errors
     - ``ERR_0_1`` is given 20 events and cleared, and a read right after the
       WRITE response must return 0. After 20 more events and another clear,
       6 events are sent at once and the counter is read straight away. It must
       read 6 or less then and exactly 6 at the next quiet point.
   * - clear_sweep
     - test=errors, pipe 1 then pipe 0
     - A train of 24 ``OP_DISABLED`` events, one every 3 core cycles, runs
       across a read of ``ERR_p_3`` and then, with the same timing, across a
       clear of it that carries an ENABLE of the disabled stream. The train is
       moved by one core cycle in each of 6 steps. The read gives the events
       before the clear cycle and a read at the next quiet point gives those
       after it. Every step must have events on both sides and may lose at most
       one event, which is the one in the clear cycle. Exactly 2 of the 6 steps
       must lose an event.
   * - refused_write
     - test=core_reset
     - ``ERR_1_2`` is written during the core reset with the data of an ENABLE,
       and ``ERR_0_3`` during the initialization with the data of an
       ENABLE_ALL. Both must be answered with ERROR. The old acknowledgments
       and operations sent next must count as events of disabled streams,
       and every counter is checked exactly.
   * - ring_reset_during_clear
     - test=ring_reset
     - With traffic running, ``ERR_1_1`` is written with the data of a RESET of
       stream 5, which is in the traffic, and a ring reset of minimum length
       starts 0 to 13 ring cycles after the write frame, with a further 0 to 7
       core cycles, in 14 steps. After each reset ``STATUS`` must read core ready
       and not busy, and no response may arrive late. ``ERR_1_1`` must read 0,
       or its old count if no WRITE response was sent. Both outcomes must occur
       among the 14 steps, and a clear after the last reset must be answered
       normally and read 0.

3.3 Tests for mutant survivors
------------------------------

The tests of the following table were written for the survivors of the
default draw and of the ``--seed 7`` draw, and the last three for those of
the fresh draw ``--seed 23`` after it was taken (section 4.3). Each was seen
failing on the mutant or fault of its last column and passing without it.

.. list-table::
   :header-rows: 1
   :widths: 20 12 48 20

   * - Test
     - Run
     - Stimulus and check
     - Seen failing on
   * - offered_entry_sweep
     - test=fence, both pipes
     - A waiting fence and its followers hold the entries below, one more
       each round, while a released fenced operation is held in the pipe's
       output channel at each entry from 0 to 31. A follower that parks behind
       it must leave right after it (follower_behind_offered). After a RESET
       of its stream, a fenced operation of another stream must leave once its
       LWM reaches it (reset_behind_offered).
     - default mutant 94, seed 7 mutant 29
   * - merge_throughput
     - test=fence
     - Traffic spread over both pipes, no fence, ``op_out_ready`` high. At
       least 990 operations per 1,000 cycles must leave.
     - default mutant 107 (943)
   * - merge_one_sided
     - test=fence, both pipes
     - One pipe loaded without a break and ``op_out_ready`` high one cycle in
       four. Direct and released operations of the other pipe must still
       leave within 2,000 cycles (48 to 52 without the mutant).
     - default mutant 107
   * - wrap_retires
     - test=window, both pipes
     - 18 retires whose run wraps past bit 255 and stops at end bits that
       cover every position in a group and every group, bit 142 among them.
       Half retire with one cumulative sequence, the others store the bits
       above the wrap first and close the run with a selective part based
       below bit 255.
     - default mutant 16
   * - lagging_base_sweep
     - test=window, both pipes
     - With a full window the LWM steps once around the bitmap, each step
       acknowledged through a selective base 1 to 63 sequences behind it. The
       bits behind the LWM must stay clear.
     - default mutant 23
   * - state_word_high_bits
     - test=window
     - One stream of each pipe and state bank runs to sequence 2080, with a
       fence every 64 operations, so bits 10 and 11 of NEXT and LWM are stored
       as ones and read back. Each stream is then reset with 5 operations
       outstanding and its ABORT range checked.
     - seed 7 mutant 9
   * - enable_all_in_traffic
     - test=stream_reset
     - ENABLE_ALL during traffic on both pipes loses no operation. Streams 0,
       1, 510 and 511 are disabled, their operations counted as disabled,
       and after a second ENABLE_ALL stamped again.
     - a scratch bench that disabled stream 320 before ENABLE_ALL
   * - credits_from_zero
     - test=credits
     - Credits are held while 40 completions wait, until the count is 0. Single
       credits and runs of 2 to 5 are then returned, and ``cpl_valid`` must be
       high in the cycle after each credit that arrives at a count of zero
       (Interface Specification, section 5.2).
     - seed 7 mutant 6
   * - status_at_release
     - test=core_reset
     - Eight core resets, released in each core cycle of a ring cycle, each
       under a STATUS read whose response samples the first ring edge after
       the release. Core ready and cmd busy must read 0.
     - seed 7 mutant 14 (phase 4)
   * - ring_out_frame watch
     - test=ring_reset, test=reset_sweep
     - ``ring_out_frame`` must be low at every falling ring edge from edge 2 of
       a ring reset to edge R2 of its release (Interface Specification,
       section 9.7).
     - a copy of the RTL without the ring reset of the frame register
   * - ring_reset_in_decode_cycle
     - test=ring_reset
     - Writes to ``ERR_1_1`` with a ring reset 0, 1, 2 and more ring cycles
       after the first byte, first with the normal ring clock and then with
       the cycle from edge 0 to edge 1 of the reset cut to one core period. No
       response may follow the reset, ``STATUS`` must read ready and idle,
       ``ERR_1_1`` must read 0 or its old count with every untouched step
       before every cleared one, and the first cleared step must come exactly
       one step later with the cut cycle (8 and 9).
     - a copy of the RTL without the ``~ring_reset_sync`` term of the clear
   * - wrap_group_starts
     - test=window, both pipes
     - Wrapped retires that stop at bit 0 of groups 1 to 15, each started one
       bit above its stop, checked against the model's RETIRE range.
     - seed 23 mutant 30
   * - direct sweep (reset_beside_direct)
     - test=fence, both pipes
     - At each entry from 0 to 31 a fenced operation parks in the entry that a
       release has just left, a direct operation of another stream is held in
       the output channel, and the parked stream is reset. The parked
       operation must never leave, and the stream's next operation must
       (Interface Specification, section 8.1).
     - seed 23 mutant 15, and a bad sequence that released the parked
       operation before the reset
   * - command_after_abandoned
     - test=ring_reset
     - An ENABLE waiting behind ENABLE_ALL is cut by a ring reset, and a RESET
       of stream 420 is written right after. The ENABLE gets no response, and
       the RESET's ABORT must follow its WRITE response (Interface
       Specification, sections 7.3 and 9.3).
     - seed 23 mutant 9

3.4 Directed interface tests
----------------------------

A second bench, ``lira_oct_spec_tb``, places the design alone and checks
rules of the Interface Specification that the runs of the top-level bench do
not check. It has no reference model, and each test checks the text of its
section. ``make spec-tests`` builds it with Verilator and runs the tests of
the following table, each under a wall-time limit of 120 s. A test passes
only with its PASS line and exit status 0. CI runs the target, and ``make
signoff`` runs it together with ``make spec-tests-mutant``, which applies
seed 7 mutant 108 (section 4.3) to a copy of the sources and passes only
when op_in_depth fails on it with its own verdict.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Test
     - Section
     - Stimulus and check
   * - op_in_depth
     - 3.2
     - A full window on one stream makes its operation wait. Operations are
       offered back to back, with 1, 2 or 3 idle cycles between them, or with
       0 to 4 from a fixed seed. They are of the waiting stream, of another
       stream of its pipe, or end with one of the other pipe. The count
       accepted before ``op_in_ready`` falls must be exactly 9, or 8 when the
       followers are of the waiting stream and arrive after the wait began.
       ``op_in_ready`` must stay high in every cycle until then and low for
       the rest of the wait, nothing may leave ``op_out`` during the wait,
       and the accepted operations must leave in order with consecutive
       sequences after it. With ``op_out_ready`` held low, ``op_in_ready``
       may fall only in the cycle after an accepted offer.
   * - credit_r2
     - 5.2
     - Credit pulses held through the core reset or given at edges R0 to R4
       after its release. ``CPL_CREDITS`` must count the pulses from R2 on.
       The pulses before R3 break the receiver's rule of section 9.5 on
       purpose.
   * - regs_in_reset
     - 7.1
     - Reads and writes of ``STREAM_CMD``, ``CPL_CREDITS`` and the eight
       error counters, and an ``ENABLE_ALL``, during the core reset, and a
       ``STREAM_CMD`` write during initialization. Every access must answer
       ERROR and have no effect.
   * - disable_wait
     - 3.2
     - A DISABLE of a stream whose operation waits on a full window. The
       waiting operation and those of its stream behind it must be
       discarded and counted in ``OP_DISABLED`` without taking a sequence,
       and an operation of another stream behind them must then be stamped.
   * - release_channel
     - 3.3, 8.1
     - A fenced operation released while the output channel is full must
       leave once ``op_out`` opens. A RESET of a stream whose released
       operation waits for room must drop it, and the ABORT must cover it.
   * - busy_window
     - 6.3
     - Ring requests that start inside the busy window must be dropped and
       counted in ``RING_ERRORS``, and those outside it must be answered.
   * - stream_rates
     - 11
     - One stream's operations alone, acknowledgments alone, and both
       together with one acknowledgment for each operation that has left
       ``op_out``. The rates must be 500, 333, and 250 of each per 1,000
       cycles, within 5%.
   * - interrupted_cmd
     - 9.3
     - Stream commands cut by a ring reset at many points. ``STATUS`` must
       read the same whatever the outcome, repeated ENABLE, DISABLE and
       ENABLE_ALL commands must leave the commanded state, and a repeated
       RESET must give its own ABORT.

4. Results
==========

4.1 Runs on the RTL
-------------------

Release 1.3 runs the locked bench on the folded sources. Its sign-off
(run 53, as run 45 before it) gave the bench figures, coverage and default draw of this
section: 666, 999 and 8, 845 of 847 lines and 376 of 379 branches, 30 of 30
mutants and 19 of 20 in control with mutant 104 surviving, whose verdict is
in section 4.3.

The results of sections 4.1 to 4.3 were taken at commit ``a654c10`` on the
patched copy of section 1 with ``signoff run --only
design,bench,coverage,mutants``. The checks gave the results of the
following table.

==========  ============  ======
Check       Items passed  Result
==========  ============  ======
design      14 of 14      pass
bench       16 of 16      pass
coverage    3 of 3        pass
mutants     2 of 2        pass
==========  ============  ======

Every run printed BENCH PASS, with the cycles and simulator CPU time of the
following table (a bench-only run at 1 thread on an otherwise idle machine).

=====================  ======  ===========  ========
Run                    Result  Cycles       CPU time
=====================  ======  ===========  ========
test=workload          pass    10,091       0.22 s
test=latency           pass    5,179        0.08 s
test=core_reset        pass    23,763       0.24 s
test=ring_reset        pass    52,158       0.59 s
test=reset_sweep       pass    83,707       0.73 s
test=window            pass    82,787       0.91 s
test=errors            pass    54,459       0.71 s
test=fence             pass    79,219       0.73 s
test=stream_reset      pass    42,011       0.33 s
test=credits           pass    9,787        0.09 s
test=random +seed=1    pass    14,571       0.13 s
test=random +seed=2    pass    12,899       0.12 s
total                          470,681      4.88 s
=====================  ======  ===========  ========

The tests of section 3.3 lengthened six runs and left test=workload,
test=latency, test=reset_sweep, test=errors and the random runs at their
cycle counts. The CPU time of the same runs varies by up to half between
runs on this machine: three runs at ``a654c10`` took 4.88, 5.66 and 5.72 s,
and the same bench before the last three tests took 3.30 s. Every figure is
far below the specification's 40 s.

The figures are unchanged, as shown in the following table.

======================  ========  ===========
Figure                  Measured  Limit
======================  ========  ===========
ack_per_kcycle          666       660 or more
op_per_kcycle           999       990 or more
ack_latency_cycles      8         11 or less
======================  ========  ===========

4.2 Counter clear tests
-----------------------

The clear tests printed the results of the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Test
     - Printed result
   * - clear_each_counter
     - each error counter cleared alone
   * - read_after_clear
     - ``ERR_0_1`` read 6 right after its clear, with 6 events sent after it
   * - clear_sweep
     - On each pipe, steps 2 and 5 lost one event (the same-cycle case, in
       which the clear won) and the other four steps lost none.
   * - ring_reset_during_clear
     - No step received a response. ``ERR_1_1`` was untouched in steps 0 to 7
       and cleared in steps 8 to 13 (6 cleared, 8 untouched).
   * - ring_reset_in_decode_cycle
     - ``ERR_1_1`` first cleared by a ring reset 8 ring cycles into the write,
       and 9 with the cut ring cycle, whose reset the core saw in the decode
       cycle

Each clear check of release 1.2 was seen failing once on a copy of the RTL
with one of the following faults inserted:

* an event in the cycle of the clear wins over the clear
* the clear is made one cycle late
* the clear acts on the wrong counter index
* the write does not clear
* the write is answered by the ring node, as in release 1.1
* the write is also taken as a stream command
* the write is accepted during initialization
* the ring node is not reset by the ring reset
* the clear lacks its ``~ring_reset_sync`` term (ring_reset_in_decode_cycle)

4.3 Mutants and coverage
------------------------

The ``mutants`` check was run on three draws, before and after the tests of
section 3.3, with the results of the following table. The fresh draw
``--seed 23`` was run once, after the tests for the other two draws were
written, and is given as it came.

==============  ========  ===============  ===============  ===============  ==========
Draw            Class     ``c9d3653``      ``480d6f0``      ``a654c10``      Bar
==============  ========  ===============  ===============  ===============  ==========
default         all       28 of 30         30 of 30         30 of 30         26 (85 %)
default         control   17 of 20         19 of 20         19 of 20         14 (70 %)
``--seed 7``    all       23 of 30         27 of 30         27 of 30         26 (85 %)
``--seed 7``    control   18 of 20         18 of 20         18 of 20         14 (70 %)
``--seed 23``   all       --               26 of 30         29 of 30         26 (85 %)
``--seed 23``   control   --               18 of 20         18 of 20         14 (70 %)
==============  ========  ===============  ===============  ===============  ==========

The ``--seed 23`` figure of the draw is 26 of 30 and 18 of 20, as taken at
``480d6f0``. The figure at ``a654c10`` includes the three tests written for
its survivors afterwards.

In the ``--seed 23`` draw, 3 mutants of the all class and 1 of the control
class were proved to change no output and were redrawn, and 13 were set aside
by the rule for RAM pins and redrawn. The other draws had no proved mutant.
Every survivor of the three draws is listed in the following table. The
verdicts are caught (the test that catches it), allowed (the effect is free
in the specification, with the clause), redundant (with a proof), not
reached (with the reason) and missed (the clause that it breaks, which no
test checks). Three survivors of ``--seed 23`` are caught by
tests written after that draw, which its figure does not count. The written
proofs were not checked by a tool.

.. list-table::
   :header-rows: 1
   :widths: 9 20 27 10 34

   * - Draw, number
     - Module, line
     - Change
     - Verdict
     - Evidence
   * - default 16
     - ``lira_window.sv`` 135, pipe 1
     - bit 0 of the index in ``first_zero`` inverted (``y_zero_all``)
     - caught
     - wrap_retires: ``stream 303 RETIRE 2777..2959, expected 2777..2958``.
       Only a wrapped run ending at bit 142 shows it, about 650 cycles from
       a targeted start.
   * - default 23
     - ``lira_window.sv`` 95, pipe 1
     - ``high_equal[h] && low_less[l]`` inverted in ``below``
       (``low_mask``)
     - caught
     - lagging_base_sweep: ``stream 301: LWM never reached 172``. Bit 171
       of the mask is wrong for LWM bits up to 175, which the old cases at
       bits 0 and 216 missed.
   * - default 94
     - ``lira_fence.sv`` 151, pipe 0
     - the output channel's exception in ``drop`` lost (entry 21)
     - caught
     - offered_entry_sweep with reset_behind_offered: ``stream 124:
       sequence 43 never left op_out``
   * - default 104
     - ``lira_fence.sv`` 146, pipe 1
     - ``!update_reset`` forced to 1 for entry 30 (``distance_next``)
     - allowed
     - ``op_out_data`` has no meaning while ``op_out_valid`` is low
       (Interface Specification, section 2.3). ``make fence-proofs``
       (fence_104, from reset and from zeros, func mode, under the input rules
       of ``lira_issue``) shows every output of the unit equal and
       ``stamped_data`` equal while valid. The only change is
       a word loaded into the empty output register when a core reset meets
       a RESET that cancels entry 30 in the release buffer.
   * - default 107
     - ``lira_op_merge.sv`` 160
     - the merge priority no longer rotates
     - caught
     - merge_throughput: 943 operations per 1,000 cycles against 990, and
       merge_one_sided: ``stream 485: operations of pipe 1 never left
       op_out``. The reason given before (both pipes served at the measured
       rates) was wrong.
   * - seed 7, 3
     - ``lira_fence.sv`` 207, pipe 1
     - reset of ``entry_tail[11]`` lost
     - not reached
     - ``make fence-proofs`` (fence_3, and fence_3_all with the loss on all
       32 entries) shows every output of the unit equal in every cycle from
       any equal start. The proof assumes four input rules that
       ``lira_issue`` is read to keep and that are not proved, so it covers
       the unit and not every input of the block. The stale bit sits only on
       a free entry, and the next insertion sets it.
   * - seed 7, 6
     - ``lira_cpl_writer.sv`` 41
     - ``cpl_credit`` stuck at 0 in ``launch_ok``
     - caught
     - credits_from_zero: ``no completion in the cycle after credit 1 of a
       run of 1, returned at a zero count`` (Interface Specification,
       sections 5.2 and 10)
   * - seed 7, 9
     - ``lira_state_port.sv`` 69, pipe 0
     - ``wdata[34]`` (LWM bit 10) of state bank 0 stuck at 0
     - caught
     - state_word_high_bits: ``operations stalled at round 1151``, then
       ``stream 200 missing RETIRE 1025..1026``
   * - seed 7, 11
     - ``lira_reset_sync.sv`` 22, ring
     - ``~rst_n`` stuck at 1, so the ring reset is held while ``test_mode``
       is 1
     - not reached
     - Shows only with ``test_mode`` = 1, which the bench never drives
       (section 5).
   * - seed 7, 14
     - ``lira_oct.sv`` 87
     - reset value of ``init_all_q`` inverted
     - caught
     - status_at_release: ``STATUS 000000a3 read during initialization, core
       reset released at phase 4`` (Interface Specification, sections 7.2
       and 9.3)
   * - seed 7, 29
     - ``lira_fence.sv`` 189, pipe 1
     - ``entry_released[13]`` stuck at 0 in ``released_now``
     - caught
     - offered_entry_sweep with follower_behind_offered: ``stream 123:
       sequence 67 never left op_out``
   * - seed 7, 30
     - ``lira_ring_node.sv`` 396
     - ring reset of ``ring_out_data`` lost
     - allowed
     - ``ring_out_data`` has no meaning while ``ring_out_frame`` is low, and
       only the frame is given after a ring reset (Interface Specification,
       sections 6.2 and 9.7). Ring traces with and without the mutant differ
       in 8 lines of test=ring_reset and 9 of test=reset_sweep, all with the
       frame low. The ring_out_frame watch checks the stated rule.
   * - seed 7, 102
     - ``lira_window.sv`` 215, pipe 1
     - next ``command_sweep`` stuck at 1 when a command slot starts
     - redundant
     - Proof below. enable_all_in_traffic passes with it, as the proof
       predicts.
   * - seed 7, 108
     - ``lira_op_merge.sv`` 79
     - ``~skid_valid_q & ~skid_load`` stuck at 0 in ``accept_q``
     - caught after the draw
     - op_in_depth of the directed bench (section 3.4), ``make
       spec-tests-mutant``: ``pipe 0 alone, 1 idle cycle: op_in accepted 7
       operations behind a full window before op_in_ready fell, expected
       8``. Six of its eight rounds fail. ``op_in_ready`` falls while the
       skid register is still empty, which breaks the rule that it falls
       once the two-entry input register is full (Interface Specification,
       section 3.2). The locked bench does not check that rule, so the
       ``mutants`` check still counts the mutant as a survivor.
   * - seed 23, 9
     - ``lira_ring_core_port.sv`` 90
     - ``abandon_q`` stuck at 0
     - caught after the draw
     - command_after_abandoned: ``stream 420: LWM never reached 4``, then
       ``stream 420 reset gave no ABORT``. The stray acknowledge of the
       abandoned command answers the next command, which is never carried
       out.
   * - seed 23, 14
     - ``lira_regfile_1r1w.sv`` 23
     - write clock of the acknowledgment buffer's low-half macro inverted
     - redundant
     - Written proof for zero-delay simulation: every write-port input comes
       from a ``clk_core`` flip-flop or a clock gate of it and cannot change
       while the clock is low, so the write at the falling edge stores what
       the rising edge would. A read of the same address at that edge returns
       X in both designs, and only a write before the first reset differs,
       which equals other power-up contents. In silicon it would be a
       half-cycle timing path. All 12 run logs equal those without it.
   * - seed 23, 15
     - ``lira_fence.sv`` 151, pipe 1
     - ``out_from_fence`` stuck at 1 in ``drop`` (entry 13)
     - caught after the draw
     - direct sweep: ``stream 185: sequence 41 never left op_out``. A RESET
       keeps a parked entry whose index equals that of a direct operation in
       the output channel.
   * - seed 23, 30
     - ``lira_window.sv`` 135, pipe 1
     - bit 1 of the index in ``first_zero`` inverted (group 3)
     - caught after the draw
     - wrap_group_starts: ``stream 305 RETIRE 561..818, expected 561..816``.
       Only a wrapped run whose first zero is bit 48 shows it.
   * - seed 23, 91
     - ``lira_ingest.sv`` 98
     - the acknowledgment bypass of pipe 0 never taken
     - allowed
     - Every acknowledgment of pipe 0 goes through the buffer (Lira-OCT
       Block Specification, sections 2.1 and 7.3), and its completion comes
       two cycles later: latency 10 cycles against the limit of 11 and 665
       acknowledgments per 1,000 cycles against 660 (Interface Specification,
       section 11). All 12 runs pass with it.
   * - seed 23, 93
     - ``lira_ingest.sv`` 99
     - the pipe-0 compare of ``read_pipe_q`` stuck false in ``bypass_to``
     - redundant
     - Written proof by induction from reset: while a read of pipe 0 is in
       flight, its claimed count is 4 in the next cycle, so the count term
       already blocks the bypass and the lost guard never decides it. All 12
       run logs equal those without it.

The proof for seed 7 mutant 102 goes by induction over cycles.
``command_sweep`` is read only in the condition of the command slot branch,
which runs only with ``command_pending`` high. Every register of the mutant
equals the original's, and ``command_sweep`` does too while
``command_pending`` is high. Reset and a taken command write both copies
alike. When the sweep goes on, both load 1. When it ends, both clear
``command_pending``, and only then can ``command_sweep`` differ, where
nothing reads it until the next taken command writes it again. So every
output is equal for every input. This proof was written out and not checked
by a tool.

The ``coverage`` check gave the results of the following table over all runs.

========  ============  ========  ====
Measure   Covered       Result    Bar
========  ============  ========  ====
lines     845 of 847    99.764 %  90 %
branches  376 of 379    99.208 %  90 %
========  ============  ========  ====

Before the tests of section 3.3 the same check gave 843 of 847 lines and 374
of 379 branches, as in the release run of release 1.2. The figures of 846 of
850 lines given earlier for release 1.2 came from a development run and not
from the release run. The lines and branches not reached are the default of
the window's command case (two lines and one branch), the ``test_mode`` arm of
``lira_reset_sync`` and the acknowledge wait of the ring node, which section 5
explains. No exclusion is used, since the tool's exclusion by text would also
take out covered points on the same lines. The ring-reset arm of the core
port's decode state is now reached by ring_reset_in_decode_cycle.

4.4 Findings on the RTL
-----------------------

An earlier revision of the RTL cleared ``cmd busy`` before ``ENABLE_ALL`` had
updated every stream. Operations sent after ``cmd busy`` read 0 were
discarded as disabled, so test=workload failed with ``ERR_0_3`` read as 171
against an expected 0, and streams with a local number above about 90 lost
their operations. The revision measured above passes.

In release 1.1, the RTL and the RTL as Yosys reads it (the base of the
mutant runs) passed the same runs, but some completions left one cycle apart
in the two (for example in test=stream_reset, stream 60, RETIRE 19 to 20 at
2,754 ns and at 2,755 ns). Both timings are legal. The cause has not been
analysed.

4.5 Directed interface tests
----------------------------

Run 65 ran ``make spec-tests`` at 4 threads: the eight tests of section 3.4
passed in 92 s, most of it the Verilator build. op_in_depth saw the counts
of the following table, and ``op_in_ready`` stayed high until the count and
low for the rest of each wait.

========================================  ============  ========  ====
Round                                     Followers     Expected  Seen
========================================  ============  ========  ====
pipe 0, back to back                      own stream    9         9
pipe 1 behind pipe 0, back to back        own stream    9         9
pipe 0, 1 idle cycle                      own stream    8         8
pipe 1, 2 idle cycles                     own stream    8         8
pipe 1 behind pipe 0, 3 idle cycles       own stream    8         8
pipe 0 behind pipe 1, 0 to 4 idle cycles  own stream    8         8
stream 2 behind stream 0, 1 idle cycle    other stream  9         9
op_out held, 1 to 4 idle cycles           mixed         --        11
========================================  ============  ========  ====

``make spec-tests-mutant`` in the same run built the bench on a copy of the
sources with seed 7 mutant 108 and saw op_in_depth fail in six rounds: each
round of the table above with idle cycles accepted one operation fewer, and
in the round with ``op_out`` held ``op_in_ready`` fell in a cycle after no
accepted offer.

The first version of op_in_depth offered operations back to back only. It
passed on the design and on the mutant alike (run 63). Rounds with idle
cycles were then added and failed on the design with 8 operations accepted,
where the earlier text of section 3.2 of the Interface Specification gave 9
(run 64). The trace of the issue stages (``make depth-trace``) showed the
waiting operation in I2, the next operation of its stream in the first read
stage, the second read stage empty and the queue full. The first read stage
does not read the state of the stream held in I2 (Block Specification,
section 2.3), so the second stays empty. The input register held two
operations when ``op_in_ready`` fell. Section 3.2 had been written from the
back-to-back case. The depth behind a wait is no requirement of the block,
so the text was corrected to give five in that case, and the RTL was left as
it is. The round with another stream of the same pipe shows the second read
stage in use when the rule allows it.

5. Not covered
==============

The following items are not covered by the runs.

* A wrap of the 24-bit sequence. It needs 2^24 operations on one stream, about
  16.8 million cycles, which is far beyond the run budget. The serial
  arithmetic is covered at the 2^23 boundary (test=errors) and the 8-bit
  bitmap index wraps in every run that passes 256 sequences.
* The shift mode. ``scan_en`` and ``test_mode`` stay at 0, so the bypass arm of
  ``lira_reset_sync`` is not reached and seed 7 mutant 11 survives. In shift
  the final netlist's flip-flops take their scan inputs, so no functional
  check would hold on both the RTL and the netlists, and ``test_mode`` = 1 with
  ``scan_en`` = 0 is no defined mode (Interface Specification, section 2.2).
* The default item of the window's command case (``lira_window.sv`` lines 210
  and 211). The ring node lets a STREAM_CMD cross only with opcode 1 to 4 and
  answers the others with ERROR (Interface Specification, section 7.3), so no
  input reaches it.
* The acknowledge wait of the ring node's CROSS_START state (the else arm at
  ``lira_ring_node.sv`` line 328). The core drops its acknowledge within 3 core
  cycles of the request falling, and the node needs at least 8 ring cycles for
  its response and a new request frame, so the wait needs a core clock more
  than about 4 times slower than the ring clock, which neither mode has.
* The order between streams and between pipes is free and is not checked.
* One stream's rates with acknowledgments offered in every cycle, whatever
  the operations. Section 11 of the Interface Specification gives no figure
  for it. An early version of stream_rates saw 167 operations and 333
  acknowledgments per 1,000 cycles and was not kept as a check.
* A DISABLE or ENABLE whose acknowledgments in flight leave bits set on
  either side of it. ``ENABLE_ALL`` in mid-traffic is covered by
  enable_all_in_traffic.
* A ring reset that the core sees in the decode cycle of a clear, at the
  specified ring period. The request and the ring reset are both launched
  from ``clk_ring`` flops and cross through synchronizers of the same depth,
  so at 10 ns the core sees the reset either before the access starts or at
  least 8 core cycles later. In silicon the two bits can resolve one core
  cycle apart. ring_reset_in_decode_cycle reaches the case only by cutting
  one ring cycle to a core period, which holds in zero-delay simulation and
  rests on the two synchronizers having the same depth.
* A ring reset after the WRITE response of a clear. No step of
  ring_reset_during_clear received a response before its reset.
* The timing of a read against a clear. clear_sweep assumes that a read and a
  clear with the same timing take effect in the same core cycle, and does not
  check this itself.
* Outputs in the first reset after power-up, up to three cycles after
  ``rst_core_n`` is first seen low. The synchronizer starts unknown in a
  gate-level run, so the reset can reach the output registers one edge later
  than the bench assumed for a reset in a run. On the synthesized netlist of
  release 1.2, seed 1 started with ``op_out_valid`` and ``cpl_valid`` high,
  and all twelve runs failed at cycle 2 (run 22) although no register was
  wrong once the reset had acted. The bench now judges nothing in those
  cycles. A reset in mid-run is judged as before.

Gate-level simulation of release 1.2, the ``gatesim`` check of sign-off, runs
every run of section 3 on the synthesized and on the final netlist. On run 22's
database it passed 24 of 24 after that change. With the tests of section 3.3
it passed 24 of 24 on release 1.2's synthesized and final netlists at
``480d6f0`` (run 27) and at ``a654c10`` (run 29), in ``signoff run --only
bench,gatesim,coverage,mutants``.
