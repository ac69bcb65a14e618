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

================================  ===================================================
File                              Content
================================  ===================================================
``tb/lira_oct_tb.sv``             clocks, resets, stimulus, monitors and the runs
``model/lira_ref_model.sv``       package ``lira_ref_model``, class ``reference_model``
``sim/macros/*.sv``               simulation models of the four macro masters
``design.json``                   sources, clocks, resets and the runs
``eco/error_clear_rtl.patch``     RTL change of release 1.2 (error-counter clear)
``eco/error_clear_bench.patch``   testbench and model change of release 1.2
================================  ===================================================

The release 1.1 sources are kept unchanged. The build applies both patches to
a copy of them, and the release 1.2 results of section 4 are taken on that
copy.

1.1 Clocks and resets
---------------------

``clk_core`` runs at the period given by ``+period_ns`` (1.25 ns) and
``clk_ring`` at 10 ns, started 3.3 ns later so that the edges of the two
domains never coincide. Both resets are low from time zero, so no output is
judged before a reset has acted. Every run starts with both resets held for
their minimum length of 8 ``clk_ring`` cycles, waits for ``core ready`` in
``STATUS`` and enables every stream with ``ENABLE_ALL``. The bench keeps
``scan_en`` and ``test_mode`` at 0, so only the func mode is simulated.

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
  passed before it sends traffic.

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
     - Core reset in mid-traffic with both sources offering and credit pulses during the reset. Core registers answer ERROR in reset and initialization. Offers in the first cycle after release, old acknowledgments and operations while every stream is disabled, parked entries with low release points, both resets together, then each of the 512 streams once. Counter writes in reset and initialization (refused_write, section 3.2).
     - R7, R8, R15, Interface Specification sections 7.4 and 8.2
   * - test=ring_reset
     - Ring reset in mid-traffic with a read in flight and a frame started inside the reset. Register map (the write of 0 to ``ERR_0_0`` is now a clear), forwarding, and short, long and busy-time frames. A command written while ENABLE_ALL is busy, then the same command abandoned by a ring reset while it waits. Ring resets during a clear (ring_reset_during_clear, section 3.2).
     - R8, Interface Specification sections 6, 7.4 and 9.3
   * - test=reset_sweep
     - Core, ring and both resets at the minimum length, each started in 20 positions of a ring access (a read or a STREAM_CMD write), with traffic running into the reset.
     - R7, R8
   * - test=window
     - On each pipe a full window with stall and release, a lagging selective base at 256 outstanding and a retire of 256 at once. Holes in every bitmap bank on 32 streams whose local numbers differ in one bit. Back-to-back acknowledgments on one stream and on streams of one and of both state banks. Retires that stop below stored bits, runs of every length below 16 and into every group, and stored regions over every bit position.
     - R13, R14
   * - test=errors
     - Stale, duplicate, ahead and out-of-window acknowledgments, the 2^23 boundary, a burst on both pipes, an ahead selective bit in each of the 64 positions for bases at, far above and behind the LWM, and disabled streams. Every counter is checked exactly. Then the clear tests clear_each_counter, clear_with_command_data, read_after_clear and clear_sweep (section 3.2).
     - R9, Interface Specification section 7.4
   * - test=fence
     - On each pipe, twice: 32 fenced operations on 32 streams while the issue runs on, a fenced operation whose predecessor retires while it waits on the full unit, one fence whose followers fill the unit, and releases under op_out backpressure. Then a RESET while a released operation waits on op_out, and mixed fences.
     - R1, R2, R3
   * - test=stream_reset
     - On each pipe a RESET with parked operations, operations in issue and acknowledgments buffered. An offered operation held across a RESET of its stream, DISABLE and ENABLE in mid-traffic, two RESETs in a row and ENABLE_ALL on enabled streams. The two protocol model traces of ``tests/cases/murphi`` as directed cases (section 3.1).
     - R6, protocol model traces
   * - test=credits
     - Completions held without credits until the buffer and the acknowledgment input fill, then drained. The count raised to 255.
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

The watchdogs of test=errors and test=ring_reset were raised for the clear
tests, from 30,000 to 160,000 cycles and from 50,000 to 100,000 cycles.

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

4. Results
==========

4.1 Runs on the RTL
-------------------

The results of sections 4.1 to 4.3 were taken on the release 1.2 RTL (the
patched copy of section 1) with
``signoff run --only design,bench,coverage,mutants``. The checks gave the
results of the following table.

==========  ============  ======
Check       Items passed  Result
==========  ============  ======
design      14 of 14      pass
bench       16 of 16      pass
coverage    3 of 3        pass
mutants     2 of 2        pass
==========  ============  ======

Every run printed BENCH PASS, with the cycles and simulator CPU time of the
following table.

=====================  ======  ===========  ========
Run                    Result  Cycles       CPU time
=====================  ======  ===========  ========
test=workload          pass    10,091       0.10 s
test=latency           pass    5,179        0.03 s
test=core_reset        pass    18,227       0.23 s
test=ring_reset        pass    33,307       0.30 s
test=reset_sweep       pass    83,707       0.57 s
test=window            pass    40,083       0.37 s
test=errors            pass    54,459       0.38 s
test=fence             pass    19,451       0.28 s
test=stream_reset      pass    34,043       0.26 s
test=credits           pass    9,131        0.07 s
test=random +seed=1    pass    14,571       0.14 s
test=random +seed=2    pass    12,899       0.13 s
total                          335,148      2.86 s
=====================  ======  ===========  ========

The clear tests lengthened test=errors from 11,963 to 54,459 cycles and
test=ring_reset from 15,563 to 33,307 cycles. Every other run takes the same
number of cycles as in release 1.1. All runs together took 2.86 s, against
3.3 s in release 1.1.

The figures are unchanged from release 1.1, as shown in the following table.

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

Each new check was seen failing once on a copy of the RTL with one of the
following faults inserted:

* an event in the cycle of the clear wins over the clear
* the clear is made one cycle late
* the clear acts on the wrong counter index
* the write does not clear
* the write is answered by the ring node, as in release 1.1
* the write is also taken as a stream command
* the write is accepted during initialization
* the ring node is not reset by the ring reset

4.3 Mutants and coverage
------------------------

The ``mutants`` check (default draw) gave the results of the following table.
No mutant was proved equivalent.

========  ========  ========  ===========
Class     Caught    Result    Bar
========  ========  ========  ===========
all       28 of 30  93.333 %  85 % (26)
control   17 of 20  85 %      70 % (14)
========  ========  ========  ===========

The one mutant of the draw in the new logic forces the ``~error_address`` term
of the decode state to 1, which makes a counter write a command.
test=ring_reset catches it. The survivors are all in release 1.1 logic and are
listed in the following table with the reason why no run catches them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - ``lira_window.sv`` first-zero index constant in ``y_zero_all``
       of pipe 1
     - The index is used only when a run wraps past bit 255, and the mutant
       changes one end position of such a run. Reaching every end position
       takes one window of sequences each, about 65,000 sequences on one
       stream, which is beyond the run budget.
   * - ``lira_window.sv`` decode term in ``low_mask`` of pipe 1
     - Not reached by the stored-region and lagging-base cases. Not analysed
       further.
   * - ``lira_fence.sv`` exception of the offered entry in ``drop``
     - The RESET of test=fence while a released operation waits on ``op_out``
       does not expose it. Not analysed further.
   * - ``lira_op_merge.sv`` rotation of the output priority
     - The order between the pipes is free, and a fixed priority still serves
       both pipes at the measured rates.
   * - ``lira_fence.sv`` reset term of ``distance_next`` in pipe 1
     - Not analysed further. A RESET drops the entries whose distance the
       term guards, apart from one already in the output channel.

A second draw with ``--seed 7`` was run once and is not part of sign-off. It
left 7 of the 30 mutants of the all class alive (23 caught, below the bar of
26) and 1 of the control class. Every survivor of that draw is in release 1.1
logic, in the fence unit, ``lira_cpl_writer``, ``lira_state_port``,
``lira_reset_sync``, ``init_all_q``, the ring node's reset of
``ring_out_data`` and ``lira_op_merge``. The new-logic mutant of that draw was
caught.

The ``coverage`` check gave the results of the following table over all runs.

========  ============  ========  ====
Measure   Covered       Result    Bar
========  ============  ========  ====
lines     846 of 850    99.529 %  90 %
branches  374 of 379    98.681 %  90 %
========  ============  ========  ====

The four lines not reached are the ring-reset arm of the decode state in
``lira_ring_core_port.sv`` (lines 117 and 118, see section 5) and the default
of a case in the window. The five branches not reached are the shift-mode
bypass of the reset synchronizer, one arm of the completion buffer read, the
same ring-reset arm of the core port, one state of the ring node's
acknowledge wait and the default of the case in the window.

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

5. Not covered
==============

The following items are not covered by the runs.

* A wrap of the 24-bit sequence. It needs 2^24 operations on one stream, about
  16.8 million cycles, which is far beyond the run budget. The serial
  arithmetic is covered at the 2^23 boundary (test=errors) and the 8-bit
  bitmap index wraps in every run that passes 256 sequences.
* The shift mode. ``scan_en`` and ``test_mode`` stay at 0.
* The order between streams and between pipes is free and is not checked.
* ``ENABLE_ALL`` in mid-traffic, and a DISABLE or ENABLE whose
  acknowledgments in flight leave bits set on either side of it.
* A ring reset that the core sees in the decode cycle of a clear. This case
  cannot be reached in simulation. The request and the ring reset are both
  launched from ``clk_ring`` flops and cross through the same two-flop
  synchronizer, so the core sees the reset either before the access starts or
  at least 8 core cycles later. The lines that handle the case stay uncovered
  (section 4.3). Removing the ``~ring_reset_sync`` term of the clear would not
  be caught by the bench. The equivalence check of the synthesized netlist
  against the RTL is the only check of that term, and it shows only that the
  netlist keeps it.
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
database it passed 24 of 24 after that change.
