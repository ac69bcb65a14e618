======================
Lira-OCT Design Review
======================

1. Architecture
===============

The architecture of Lira-OCT was reviewed against its requirements before
design work began, by working concrete cases through it. Each finding below
is a case that failed, with the fix that the design now carries. The last
column names the testbench run (``test=`` plusarg), model check or flow run
that covers the case.

The findings on the architecture are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With the fence unit full, fenced operation F (sequence 100) reads LWM 99
       and waits in I2. The acknowledgment of 99 arrives during the wait, so
       F parks after its only wake-up and the pipe deadlocks.
     - high
     - Entries are compared with the forwarded LWM at insertion and with every
       later update, and a waiting operation with every update while it waits.
       Issue forwarding and the fence share one LWM register.
     - bench run test=fence, pipeline model deadlock check
   * - R2
     - A released parked operation frees its entry, a later operation of the
       same stream goes direct, and with ``op_out_ready`` low the output
       arbiter sends the later one first.
     - high
     - An entry counts as parked until ``op_out`` has accepted its operation.
     - bench run test=fence, pipeline model order check
   * - R3
     - One fenced operation and its 31 followers fill the 32 entries, so a
       fenced operation of another stream stalls the pipe and ``op_in``.
     - medium
     - None in the design, because stream order needs the followers parked.
       The interface specification states that the entries hold fenced
       operations and their followers, and that the issue then waits.
     - bench run test=fence
   * - R4
     - A single acknowledgment queue feeding both pipe queues blocks at its
       head when one pipe is full, giving about 604 acknowledgments per 1,000
       cycles against 667.
     - high
     - The acknowledgment buffer is split into one 64-entry region per pipe,
       and the read port serves a region whose pipe queue has room (about 664).
     - bench run test=workload (``bench_ack_per_kcycle``)
   * - R5
     - Without a queue at issue, window slots refuse I1 and I2 in some cycles
       and ``op_in`` delivers about 0.90 operations per cycle.
     - medium
     - A 4-entry operation queue per pipe after steering (about 0.9998).
     - bench run test=workload (``bench_op_per_kcycle``)
   * - R6
     - Stream 5 has LWM 1000, NEXT 1040 and a parked fence at 1030. A reset to
       NEXT releases the parked operations after the reset and loses 40
       completions. A reset to 0 races an operation in I1 and I2 and strands
       the parked entries.
     - high
     - The reset holds the issue for its slot, sets LWM to NEXT, clears the
       bitmap, drops the stream's fence entries and sends one ABORT completion
       for the old window. Later old acknowledgments count as stale.
     - bench run test=stream_reset, message model
   * - R7
     - After a core reset alone, reloading an initial credit count
       double-counts credits for completions the receiver still holds, zero
       with an idle receiver deadlocks, and pulses during reset are lost.
     - high
     - The count is zero after a core reset and the receiver, reset by the
       same reset, returns its credits as pulses after 3 quiet cycles.
     - bench run test=credits
   * - R8
     - ``op_in_ready`` is still high on the edge after ``rst_core_n`` falls and
       the operation is lost. A ring frame that starts in the first cycle
       after ring reset loses its first bytes.
     - high
     - The readies are ANDed with the synchronized reset and initialization
       state. ``ring_in`` and ``cpl_credit`` need 3 quiet cycles, and the
       node drops a frame whose start it did not see.
     - bench runs test=core_reset and test=ring_reset
   * - R9
     - Two pipes can raise two errors every three core cycles, about 5.3 per
       ring cycle, which a ring-clocked counter loses.
     - medium
     - The counters count in ``clk_core`` in each pipe and are read over the
       core-register crossing.
     - bench run test=errors
   * - R10
     - A larger SRAM lead and SRAM feeds from the register tree alone were
       tried for fewer hold buffers.
     - low
     - Not kept. A 40 ps lead (run 38, with runs of eight) cut the SRAM class
       to 229 but raised the functional chains between clock gates from 442
       to 601, a cause not traced, for 1,524 in all against 1,537 (run 37).
       Feeds from the register tree alone (run 39) left 978 on SRAM inputs.
     - runs 38, 39
   * - R11
     - Feeds on a 25 um grid drift against the 0.192 um reserved M7 pattern
       (25 / 0.192 = 130.2), so at most half land on their rail. Each usable
       feed carries 6.5 mA or more, and its V6 cuts alone take about 11 mV of
       the 21 mV budget.
     - high
     - Feed pitch 24.960 um (130 track pitches), rails offset by 12.480 um,
       each feed a 3 x 3 um landing over several M7 wires, V6 cuts included in
       the calculation.
     - grid calculation in Lira-OCT Floorplan and Power Grid, sign-off ir
   * - R12
     - A copy mirrored about its vertical axis has its M5 tracks 8 nm off the
       NIC's 0.048 um grid.
     - medium
     - Both copies are placed in R0, on the placement grid of S6.
     - integration check with two copies of the LEF abstract
   * - R13
     - The write-back of the bitmap was not tied to a stage, and at full rate
       it could fall on the next acknowledgment's read (stage A) of the
       single-port bank.
     - high
     - The write takes the cycle after Y, which is stage D of the next
       acknowledgment, and stage A never starts in a write cycle.
     - bench run test=window, pipeline model bank port check
   * - R14
     - Near a full window, selective bits with a lagging base alias onto the
       far end of the window.
     - low
     - Selective bits and range ends are masked by their distance from the
       LWM and NEXT.
     - bench run test=window (250 or more outstanding)
   * - R15
     - Clock-gated registers keep stale valid bits through a synchronous
       reset.
     - low
     - Every valid bit is a reset register, so every pipeline is cleared at
       the first edge in reset. Data registers under clock gates have no
       reset.
     - four-state reset simulation, bench run test=core_reset
   * - R16
     - Hold buffers on about 1,800 driven fakeram inputs can push the cell
       count and area above the estimate.
     - low
     - Checked at trial synthesis and first placement.
     - placed cell count in the run record
   * - R17
     - At ``PIPES`` = 3 the floorplan has no room for a third row.
     - low
     - None needed at ``PIPES`` = 2. The floorplan is redrawn if trial
       synthesis calls for 3.
     - none

2. Interface and reset changes
==============================

A second review of the plan, made by reading the plan and the requirements,
gave the cases in the following table. Each was checked against the design as
it stands, and the fix was made in the specification, the reference model
and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The initial completion credits had two sources, a ring register and
       the receiver's pulses, so the count after reset was not defined.
     - high
     - The initial-credit register is removed. The count starts at zero and
       only ``cpl_credit`` pulses add to it.
     - bench run test=credits
   * - S2
     - After a core reset every stream restarts at sequence 0, so an
       acknowledgment still in flight from before the reset completes a new
       operation.
     - high
     - Streams start disabled, and acknowledgments and operations of a
       disabled stream are discarded and counted. A stream is enabled only
       after its old acknowledgments have drained and its peer has restarted
       at 0. ``ENABLE_ALL`` enables every stream.
     - bench run test=core_reset, message model
   * - S3
     - The synchronizer asserted the reset asynchronously into registers that
       sample it synchronously. The assertion was an untimed path, so
       registers could take the reset in different cycles.
     - high
     - The synchronizer asserts and releases on a clock edge, and the reset
       is an ordinary timed synchronous path.
     - four-state reset simulation, bench runs test=core_reset and
       test=ring_reset, sign-off timing
   * - S4
     - The meaning of the cumulative sequence was not defined, so a stream
       could retire one sequence too many or too few.
     - high
     - The cumulative sequence is the first sequence not received, and
       selective bit i acknowledges base + i. The receive parser's own format
       was not available, so this is not yet confirmed against it.
     - bench run test=window
   * - S5
     - The window offset of an operation waiting on ``op_out`` followed the
       LWM, and a stream reset could withdraw the offer, so an offered
       transfer changed before it was accepted.
     - medium
     - The offset is computed when the operation enters the pipe's output
       channel and is frozen. An offer is never withdrawn, a stream reset
       leaves it, and it can leave after the ABORT completion.
     - bench runs test=stream_reset and test=fence
   * - S6
     - With copies at any multiple of 0.192 um, a second copy at x = 1105 x
       0.192 um (212.16 um) sits 8.5 feed pitches from the first, so its VDD
       feeds land on the NIC's VSS landings.
     - high
     - Feeds are given relative to the die origin, and both copies are placed
       in R0 at x and y multiples of the 24.960 um feed pitch.
     - integration check with two copies (not built yet), sign-off ir

3. Physical closure
===================

The first full pass (run 03) was read check by check against the sign-off
figures, and each miss was traced to a fault in the floorplan or the flow.
The cases are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The outline took the 7,850 um2 of the first synthesis, before the
       scan swap and without taps and end caps. The frozen RTL then placed
       16,408 um2 with the macros in a core of 30,397 um2, a start of
       53.98% against 52 +- 1%.
     - medium
     - The outline is derived from the 8,462 um2 of cells placed at the
       start (scan flops and taps included): die 219.840 x 147.216 um.
     - own utilization check, run 05 (52.02%)
   * - P2
     - Feed columns alternated VDD and VSS every 12.48 um, so the west edge
       had a VDD column 8 um in and VSS only at 20.5 um. The four park
       macros at the west edge (5.4 mW each as the sign-off check counts
       them) drew their VSS current 16 um along M6, and VSS dropped 35.5 mV
       (5.07%) against 17.1 mV on VDD.
     - high
     - Landings on a 12.48 um checkerboard, so every column and row holds
       both rails and each rail keeps a 24.96 um period. M6 pairs every
       4.16 um, so that every row lands on a strap of each rail.
     - sign-off ir, run 05 (VSS 2.78%, VDD 2.48%)
   * - P3
     - The flow's last timing repair ran on global-route parasitics, and the
       final report, with its metrics skipped, never timed the extracted
       layout. One fence clock-gate enable missed setup by 0.6 ps at
       sign-off.
     - medium
     - Setup repair keeps a 20 ps margin, and the final report times each
       corner on its own SPEF annotation. Run 05 still lost 80 ps from
       global to detailed route on the window loop, and the ECO moves the
       cells of failing setup paths to SLVT, which moves no wire.
     - sign-off slack, run 05 with its ECO (run 07)
   * - P4
     - repair_design worked to the bare 320 ps slew limit on estimated
       wires, and 39 pins read up to 345 ps at SS after extraction. On the
       flow's own view of that layout the 43 pins over lie on nine nets.
       Seven are long wires (22 to 71 um) from weak drivers:
       scan flops (SDFHx1, the only size), HB4xp67 hold buffers, an OR3x1
       and an INVx1. One is a BUFx3 with 24 loads over 74 um.
     - medium
     - Slew and capacitance margins of 20% (3 pins left in run 05), and
       the ECO moves the driver of each net over the limit to SLVT.
     - sign-off electrical, run 07
   * - P5
     - The scan chains are stitched after the flow buffers its ports, so
       six scan ports met a flop with no buffer.
     - low
     - The stitching script puts a buffer (dont_touch) on every scan port
       after the chains are joined.
     - sign-off electrical port_buffers, runs 05 and 07
   * - P6
     - The flow's constraints left the reset inputs without a hold check,
       so the path from ``rst_ring_n`` through the test bypass into the core
       port synchronizer missed shift hold by 139.5 ps.
     - high
     - The flow's constraints keep the reset pins' hold check, so the flow
       repairs it before routing.
     - sign-off slack hold/shift, runs 05 and 07
   * - P7
     - Fast-corner hold came to +2.5 ps at sign-off from a 10 ps flow
       margin, less than the 4 to 6 ps that hold inside a block loses at the
       top.
     - medium
     - Hold margin of 20 ps in the flow. Sign-off still read only +1.0 ps
       at FF in run 05, so the flow's two-corner view of hold is not a
       reliable margin. Not met as stated; listed in the README.
     - sign-off slack hold/func/FF, runs 05 and 07
   * - P8
     - The ECO's incremental detailed route stopped at DRT-1231 on pins of
       untouched nets beside moved cells, and the retry rerouted only the
       last pin named.
     - medium
     - Retrying with the named nets did not converge (runs 06 and 07), and a
       full reroute left 2,557 violations. The ECO now fixes setup and slew
       by swapping cells to the SLVT flavour of the same cell, which keeps
       every pin, locks those cells, keeps clock wires and leaves the
       incremental global route open, so no wire moves. New cells still
       take the incremental route with its retries.
     - runs 06 and 07

4. Release 1.1
==============

Release 1.0 was read for what kept it from taking a metal-only fix and what
its hold buffers cost. The cases are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Q1
     - Release 1.0 has no spare cells, so a late functional fix needs new
       base layers.
     - high
     - 40 groups of 21 RVT spare cells and two tie cells on an 8 x 5 grid,
       inserted after global placement and fixed after legalization, with
       the rules of a metal-only change in the Lira-OCT Implementation Flow,
       section 7.
     - ``make check-spare-grid`` and its failing cases, runs 11 and 12
   * - Q2
     - 10,749 hold buffers, 15% of the placed cells. The scan chains ran
       across clock-gate domains and leaf branches, so 5,760 hold-buffer
       chains ended on a scan input.
     - medium
     - The chains are regrouped by clock leaf net after the tree is built
       (leaf changes 6,222 to 999). The 999 crossings that remain take hold
       buffers from the repair. No lock-up latch is used.
     - runs 08 and 09, ``runs/hold_buffers_1_0.rst``
   * - Q3
     - The flow's 20 ps hold margin gave +1.0 ps at FF at sign-off. The views
       before routing read the worst hold paths 19 to 22 ps better than
       sign-off, the ECO read the SDC before the SPEF (-24.4 ps), and the
       flow's extraction rules gave 6.4% more capacitance than sign-off's.
     - high
     - Extraction with the kit's rules, SPEF before SDC in the ECO, hold
       margin of 10 ps in the flow, and hold closed to 6 ps in the ECO on
       the extracted view. The ECO swaps no cell with less than 10 ps of
       hold to SLVT.
     - ``runs/correlation_1_0.rst``, runs 11 and 12
   * - Q4
     - The SRAMs are clocked about 20 ps after the registers that launch
       into them, which costs 2,252 hold buffers on macro inputs.
     - low
     - Feeding the macro clock buffers two levels above the leaf left hold
       at the bitmap inputs unrepaired (run 10). Not changed.
     - run 10
   * - Q5
     - A new abstract would carry the new M7 wires as obstructions, which
       the NIC's top would have to take again.
     - medium
     - Signals route on M2 to M6, and the abstract writes release 1.0's M7
       obstructions as a fixed envelope, stopping when a block M7 shape
       lies outside it. The comparison with the 1.0 abstract fails on a
       moved pin.
     - ``make views-compare views-compare-bad views-envelope-bad``, runs 11
       and 12
   * - Q6
     - Pipe 1's error counters sit at the north-east corner, above pipe 0's
       rows. No region holds any unit, and the counters are drawn to the
       ring node's read multiplexer and the ring pins on the north edge.
       Their chain links cost 97 hold-buffer chains (111 buffers) in 1.0.
     - low
     - Not changed. The cost is small, and a fence would need room that the
       pipes' channels do not leave.
     - ``runs/hold_buffers_1_0.rst``, section 5
   * - Q7
     - The specification expected 80 to 100 mW, but sign-off reports
       137.1 mW, because it adds the specification's 56 mW of SRAM power to
       the kit's placeholder SRAM power of 67.2 mW.
     - low
     - The specification's power section gives the breakdown and the
       corrected expectation.
     - Lira-OCT Block Specification, section 7.7
   * - Q8
     - The first full pass of the 1.1 flow (run 11) failed sign-off's clock
       check. Sink clustering left two registers 30 um from their leaf
       buffer, routed on M2 and M3 with 66.2 ps of clock slew at TT (60 ps
       allowed), and the operation merge's gated ``skid_clk`` branch put
       port registers 65.8 ps before the mean (62.5 ps allowed).
     - high
     - Registers more than 20 um from their leaf buffer get a buffer of
       their own after CTS, port registers excepted, and the ECO moves the
       clock cells of port registers more than 45 ps off the mean to a
       slower or faster flavour. A reroute of the leaf net in an ECO was
       tried and stopped at DRT-1231.
     - runs 11 to 14
   * - Q9
     - Run 13's routed block has one net in pipe 0's window (72 loads,
       140 um of wire, BUFx10 SLVT driver) at 338 to 357 ps of slew against
       320 ps at every corner. The flow's repair before routing, on
       estimated wires with 20% of slew margin, did not see it, and the ECO
       cannot mend a slew that the wire sets.
     - high
     - The net read 1.45 to 1.53 times its global-route slew once
       extracted, other nets near the limit 1.1 to 1.3 times. A resize to
       BUFx16f left 29 of 30 pins over. The ECO's first session now splits
       a net that the driver swap leaves over the limit, the farther half of
       its loads on a new BUFx10 at their centre, and routes it
       incrementally (run 17: one attempt, worst slew after it 286.8 ps).
     - runs 13, 14, 17 and 18, sign-off electrical
   * - Q10
     - A fanout limit of 48 in the flow's constraints, tried for Q9,
       placed the block anew, and one mid-level net of pipe 0's ``y_clk``
       tree was routed 182 um for a box of 64 um. Its delay went from
       47 ps after CTS to 167 ps at global route, and hold into the
       registers behind it from +25.9 to -113.4 ps; repair ended at
       -73.2 ps.
     - high
     - The limit was taken out again and run 13's placement kept. The flow
       has no check that compares a clock net's routed length with its
       estimate after global routing, so another placement change can bring
       the same failure back; it shows only as hold at global route.
     - runs 15 and 16

5. Release 1.2
==============

The error-counter clear of release 1.2 was worked through as cases before it
was mapped onto release 1.1's spare cells. The cases are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Every write that crossed to the core was taken as a stream command,
       so a clear with the data 0x0001_0005 would reset stream 5.
     - high
     - The core port's decode takes a write to an error counter as a clear
       and acknowledges it like a read. The command branch needs the write
       flag and an address outside 0x10 to 0x17.
     - ``clear_with_command_data`` (``test=errors``), equiv and gatesim
   * - C2
     - An event of a counter in the cycle of its clear could be counted on
       top of the zero.
     - medium
     - The clear drives the counter's reset pin, which forces the next state
       to zero whatever the event does, so the clear wins.
     - ``clear_sweep`` (``test=errors``, the same-cycle case met twice a
       pipe), ``eco/derive_patch.py`` check
   * - C3
     - A clear during core reset or initialization could reach a counter
       that the initialization is about to clear, or be lost silently.
     - medium
     - The ring node lets a clear cross only with the synchronized core
       ready, as for every core register, and answers ERROR otherwise.
     - ``refused_write`` (``test=core_reset``)
   * - C4
     - A ring reset during a clear could leave the crossing half-way or the
       counter cleared without a response.
     - medium
     - The clear follows the crossing of any other core access. It is
       skipped when the core sees the ring reset in its decode cycle, and the
       master repeats the write or reads the counter after the reset. The
       decode-cycle case is reached only with one ring cycle cut to a core
       period (case B7).
     - ``ring_reset_during_clear``, ``ring_reset_in_decode_cycle``
       (``test=ring_reset``), equiv and rtl
   * - C5
     - A rebuilt base that differs from release 1.1 in any cell, wire or
       via would turn the metal-only change into a new layout.
     - high
     - ``make base-digest`` compares a content digest of the rebuilt base
       with the one recorded from a clean build of release 1.1, and stops
       the change on any difference. A copy with one cell moved fails it.
     - runs 19, 22 and 23, ``make base-digest-bad``
   * - C6
     - The change could add, move, resize or swap the flavour of a cell, or
       touch V6 and M7, which the NIC's top relies on.
     - high
     - The change only connects spare cells and existing pins.
       ``eco/metal_eco.tcl`` stops when any cell differs from the base, and
       sign-off's frozen check keeps the base layers, placement, clock tree,
       pins and outline and the layers V6 and M7.
     - sign-off frozen, runs 20 to 23
   * - C7
     - The first mapping (run 20) put four strobes in spare groups 30 to
       44 um from their drivers, and one pipe's decode net read 336 ps of
       slew at SS against 320 ps.
     - medium
     - Drivers are mapped first, strobes beside them within 24 um, the pipe
       decode nets on x2 OR cells, and counters take AND-type drivers when
       the near groups run out of NOR-type cells.
     - runs 20 and 21, sign-off electrical

6. Bench of release 1.2
=======================

The survivors of three mutant draws on release 1.2's bench were worked
through as cases (Lira-OCT Verification Plan, section 4.3). No case found a fault in
the RTL. The cases in which the bench could not see a stated rule are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - An entry held in a pipe's output channel could be dropped by a RESET
       of its stream, or forget its release, and the bench did not see it.
       No run held a released operation in the channel at more than a few
       entries, or parked followers behind it.
     - medium
     - A sweep holds a released operation in the channel at each of the 32
       entries, with a follower behind it and with a RESET of its stream.
     - offered_entry_sweep (``test=fence``)
   * - B2
     - The window's first-zero search over a wrapped run, and one term of
       its bound mask, were reached only at a few positions, so a wrong end
       bit or a wrong mask bit left no trace.
     - medium
     - Wrapped retires stop at end bits that cover every position in a group
       and every group, and a lagging base is swept over every LWM bit.
     - wrap_retires, lagging_base_sweep (``test=window``)
   * - B3
     - A merge that always served pipe 0 first passed every run. It gives
       943 operations per 1,000 cycles in the workload and starves pipe 1
       under one-sided load, so the Verification Plan's reason for the
       survivor was wrong.
     - medium
     - The bench checks the rate of the Interface Specification, section 11,
       in a run of its own traffic and that the other pipe's operations leave
       under one-sided load.
     - merge_throughput, merge_one_sided (``test=fence``)
   * - B4
     - A credit returned at a count of zero could be used one cycle late.
     - low
     - Single credits are returned at a count of zero, and ``cpl_valid`` must
       follow in the next cycle.
     - credits_from_zero (``test=credits``)
   * - B5
     - Bits 10 and 11 of LWM and NEXT were never stored as ones, because no
       stream passed sequence 2048 between resets.
     - medium
     - One stream of each pipe and state bank runs to sequence 2080 and is
       then reset, so the ABORT range reads the stored values back.
     - state_word_high_bits (``test=window``)
   * - B6
     - STATUS read at the release of a core reset could show core ready and
       cmd busy during initialization for one cycle.
     - low
     - The release is stepped over the eight core cycles of a ring cycle
       under a STATUS read.
     - status_at_release (``test=core_reset``)
   * - B7
     - The ring reset in the decode cycle of a clear (case C4) was not
       reached, so the ``~ring_reset_sync`` term of the clear rested on
       equivalence alone.
     - medium
     - One ring cycle of the reset is cut to a core period, so the reset
       reaches the core one cycle after the request. A copy without the term
       fails.
     - ring_reset_in_decode_cycle (``test=ring_reset``)
   * - B8
     - ``ring_out_frame`` was not checked during a ring reset.
     - low
     - A monitor checks it low from edge 2 of each ring reset to edge R2 of
       the release.
     - ``test=ring_reset``, ``test=reset_sweep``
   * - B9
     - A RESET could keep a parked entry whose index equals that of a direct
       operation held in the output channel, and the bench did not see it.
     - medium
     - A sweep parks an operation at each entry beside a direct operation in
       the channel and resets its stream.
     - direct sweep (``test=fence``)
   * - B10
     - The acknowledge of a command that a ring reset abandoned could answer
       the next command, which would then never be carried out. No run wrote
       a command right after an abandoned one.
     - medium
     - A RESET is written right after an abandoned ENABLE, and its ABORT must
       follow its WRITE response.
     - command_after_abandoned (``test=ring_reset``)

7. Release 1.3
==============

Release 1.3 rebuilds the base with release 1.2's RTL to recover area and
power from the clock and hold work of release 1.1. Each finding of that work
was written up as a case, and the cases are given in the following table.
Runs 31 to 39 are CTS trials on one placement of the folded RTL, and their
hold buffers are counted at CTS by ``make report-hold-buffers``.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Every SRAM was clocked after the registers that launch into it, up to
       70 ps at FF, because its clock buffer hung one level above the
       nearest ungated leaf. An SRAM input needs 50 ps of hold, and 2,061 of
       the 3,109 hold buffers at CTS sat on SRAM inputs (run 31).
     - high
     - Each SRAM clock buffer is fed from the nearest ungated-tree net whose
       arrival leads the mean launch arrival by 30 to 50 ps at FF, with the
       delay of the new wire measured and the feed moved again when late.
     - runs 32, 34, 36 to 40, 42 and 45
   * - R2
     - An earlier SRAM clock takes setup from the paths into the SRAM
       inputs.
     - medium
     - Setup into the SRAM inputs was read at SS for every trial. It kept at
       least 169 ps at CTS (run 36), and the paths out of the SRAMs gained.
     - ``scripts/report_clock_tree.tcl``, sign-off slack
   * - R3
     - The string of delay buffers in front of the register tree made the
       ungated registers arrive 24 ps after the gated ones at FF (run 42), so the
       SRAM feeds had no early net near most macros.
     - medium
     - Delay buffers are taken out of the string while the ungated mean
       stays more than 5 ps after the gated mean. The hold buffers on SRAM
       inputs fell from 452 to 360 at CTS (runs 34 to 36). The median skew of the
       hold chains between ungated and gated registers fell from 35.3 to
       5.0 ps, but their count did not (263 and 274), since the spread of
       both trees is unchanged.
     - runs 36, 40, 42 and 45
   * - R4
     - The tree builder's options for the gate tree (macro clustering of 8
       within 40 um, ``-balance_levels``) and ``-delay_buffer_derate`` were
       expected to shorten the strings.
     - low
     - Not kept. Clustering and balanced levels raised the hold buffers
       between clock gates from 725 to 1,054 (run 33), and the derate left the
       tree unchanged (run 35).
     - runs 33 and 35
   * - R5
     - A scan link into a leaf group whose clock arrives later needs a hold
       buffer in shift, and the groups followed the chain's U order alone.
     - low
     - Within each run of eight groups the groups go in falling order of
       arrival. The hold buffers on scan links at CTS fell from 497 to 445
       with runs of four and to 319 with runs of eight (runs 36, 37 and 39),
       for 4.8% more scan distance in run 42. The links between runs still
       cross in either direction.
     - runs 37, 39 and 42
   * - R6
     - A clock net routed far longer than CTS estimated (run 16, 182 um for
       a 64 um pin box) was found only after hold repair had failed.
     - high
     - ``flow/hooks/clock_routes.tcl`` records each clock net's Steiner
       length at CTS and stops global routing, before repair, on a net
       routed over 2.0 times and 60 um over its estimate. A copy with one
       leaf buffer moved 100 um fails it.
     - ``make check-clock-routes-bad``, runs 40, 42 and 45
   * - R7
     - The stage hashes held the absolute path of the platform copy and of
       the build folder, so a checkout at another path reran every stage.
     - low
     - Paths inside the project enter the hash relative to its root, in the
       inputs and in the command.
     - run 46, a second checkout on run 42's build folder
   * - R8
     - Release 1.2's change took every NOR-type, AND2 and OR2 cell of the
       four spare groups beside the core port and the counters.
     - medium
     - Each group holds a third NOR2 and a second AND2, OR2, AOI21 and
       OAI21 (Implementation Flow, section 7.2).
     - ``make check-spare-grid``
   * - R9
     - The metal-only stage and its check were written for the error-counter
       clear and a digest of release 1.1's base.
     - low
     - The stage takes any patch on the base of ``make eco``, sign-off's
       frozen check takes that base as its start, and a patch that resizes a
       base cell must be refused.
     - ``make metal-eco-bad``; run 47's one-gate change did not route (R17)
   * - R10
     - A larger SRAM lead, longer runs of chain groups and SRAM feeds from
       the register tree alone were tried for fewer hold buffers.
     - low
     - Not kept. A 40 ps lead with runs of eight (run 38) cut the SRAM and
       scan classes to 229 and 360 but raised the functional ones between
       clock gates from 442 to 601, a cause not traced, for 1,524 in all
       against 1,537 (run 37). Feeds from the register tree alone (run 39) left
       978 on SRAM inputs.
     - runs 38, 39
   * - R11
     - The stage after global routing bars the fractional-drive cells
       again, so its hold repair used BUFx2, often two or three on a path:
       709 endpoints took 1,202 buffers (run 40).
     - medium
     - The hold buffers are released there as in the clock-tree stage. On
       run 40's CTS database the stage then added 756 HB4 and ended at
       -5.4 ps against -7.8 ps (run 41).
     - runs 41, 42 and 45
   * - R12
     - The ECO's hold swaps judge each cell by the setup slack at its own
       output, so several swaps on one path took setup at SS from +21.0 to
       +12.9 ps, under the 20 ps target (run 40).
     - high
     - Setup paths are swapped again after the hold swaps, every cell with
       under 10 ps of hold kept.
     - runs 43 and 45
   * - R13
     - The clock-tree and hold-buffer reports estimated parasitics before
       the clocks were defined, so clock nets took the signal wire RC and
       the gated trees read 16 ps early at global route.
     - medium
     - The reports read the constraints before an estimate, and a SPEF
       before the constraints, as the ECO does.
     - ``scripts/report_clock_tree.tcl``, ``make report-hold-buffers``
   * - R14
     - The ECO swapped flavours with the incremental global route open, and
       closing it dropped the wires of every swapped cell's nets, which the
       router then rebuilt across the die.
     - medium
     - Swaps are made with the route closed. On release 1.2's base the nets
       changed outside the ECO's lists fell from 1,032 to 505. Of these, 487
       also changed when the database was routed with no edit, from the
       router's reroute of the clock nets with non-default rules on M1 and
       M2; that cause is R17.
     - ``make report-eco-wires``, runs 43 and 45
   * - R15
     - The flow's repairs and the ECO's setup swaps left 11,065 SLVT cells on
       the new base, over release 1.2's 10,089, with their leakage.
     - medium
     - The ECO moves every SLVT cell with more than 60 ps of setup at its
       output back to LVT and restores those on paths under the setup
       target and on nets over the slew limit: 1,289 SLVT cells remain, and
       setup at SS stays above 20 ps.
     - runs 42 and 45
   * - R16
     - A stage whose command is a list of steps joined by ``&&`` wrote its
       stamp when a step failed, because the shell's ``-e`` does not act on
       a list (run 47's metal-only stage).
     - high
     - The stage macro fails the stage and writes no stamp when its command
       fails. The stages of run 45 all succeeded, so none of its results
       rest on this.
     - run 47, a scratch Makefile with the macro
   * - R17
     - On run 42's base the metal-only stage's detailed route stopped at
       1,023 violations, nearly all Metal Spacing between clock nets and
       VDD on M1 and M2, which a session that reads the routed database
       reports even with no edit. The nets are the 224 that CTS gave a
       non-default rule: on run 42's ``5_2_route.odb`` with no edit, the
       router's first pass had 386 violations at 70% of the die with the
       rules and none without them.
     - high
     - The ECO and metal-only sessions take the rule off every net that
       they leave alone for the route and put it back after it
       (``flow/eco/route_rules.tcl``). Run 51: the one-gate change routed
       clean after two attempts, and 4 nets changed wires, with one new
       net and no clock net; run 55 did the same on the release base.
     - runs 47, 51 and 55, probes of run 42's ``5_2_route.odb``
   * - R18
     - Around pipe 0's window SRAMs the global router joined branch nets of
       the window's w_clk and y_clk trees, 130 to 160 um long, in long
       serial runs, and their wire delay at FF rose from 34 to 83 ps over
       the placement estimate that CTS balanced. The window's registers
       came 34 ps later than after CTS against 17 ps for the rest of the
       die, and about 250 of the 610 hold buffers added at global route
       sat between the window's x_clk, y_clk and w_clk registers (run 42).
       The clock-route check passed, because the routes were at most 1.5
       times their estimated length.
     - medium
     - At global route, a clock net whose routed wire delay runs more than
       15 ps over the estimate recorded after CTS has its loads more than
       10 ps late moved onto a new BUFx16f at their centroid, before the
       repair (``flow/hooks/clock_split.tcl``). On run 42's CTS database,
       7 nets were split, the gated registers' spread at FF after global
       route fell from 105.5 to 80.9 ps, and hold buffers at global route
       came to 1,831 against 2,082 (run 50).
     - runs 50 and 52
   * - R19
     - Buffers made in the database directly (``dbInst_create``) in the
       global-route stage stopped the repair after it with EST-0104
       (inconsistent parasitics state), and ``insert_buffer`` crashed
       (SIGFPE in the detailed placer's ``pointOffMacro``) in a session
       where the detailed placer had not yet run.
     - low
     - The split inserts its buffers with ``insert_buffer`` after one
       ``detailed_placement``, which moves no cell of the legal CTS
       placement.
     - runs 50 and 52
   * - R20
     - With the rules taken off for the route, the router wrote 119 of the
       untouched clock nets back with their segments marked TAPER in the
       DEF, with the same geometry; sign-off's frozen check counts
       ``nets_rerouted`` 227 on runs 51 and 55, where the project's wire
       comparison finds 4 changed nets and one new net.
     - low
     - Open. The masks are those of the base on every untouched net, and
       the frozen check passes, but the count does not say which nets
       changed.
     - runs 51 and 55
