==================================
Lira-OCT Interface Specification
==================================

1. Design
=========

Lira-OCT orders remote operations and tracks their completion for the 512
streams of one NIC port. An operation enters on the west edge, is stamped with
the next 24-bit sequence number of its stream and leaves on the west edge.
Acknowledgments from the receive parser enter on the east edge and are merged
into a 256-bit window bitmap per stream. Every advance of a stream's low-water
mark (LWM) produces a completion on the south edge, sent against credits. A
fenced operation is held back until every earlier operation of its stream has
been acknowledged. A register ring on the north edge, clocked at 100 MHz,
resets, enables and disables streams, reads the status and reads and clears
the error counters.

The block contains two window pipes (parameter ``PIPES`` = 2). Stream ``s`` is
handled by pipe ``s mod 2`` at local index ``s div 2``. Both pipes work
independently, and each holds the state of its 256 streams.

1.1 Sequence arithmetic
-----------------------

Sequence numbers are 24 bits wide and wrap. Every comparison of sequence
numbers is made by distance from the LWM of the stream, as defined in the
following table. All sums and differences are taken modulo 2^24.

===============  ==========================================================
Term             Definition
===============  ==========================================================
LWM              lowest sequence of the stream not yet acknowledged
NEXT             sequence that the next operation of the stream receives
outstanding      (NEXT - LWM) mod 2^24, from 0 to 256
window           the sequences from LWM up to, but not including, NEXT
d(x)             distance of sequence x from the LWM, (x - LWM) mod 2^24
behind           d(x) >= 2^23
in window        d(x) < outstanding
ahead            a sequence that is neither behind nor in window
===============  ==========================================================

The cumulative sequence of an acknowledgment is an exception to the last row.
It names the first sequence not yet received, so a cumulative sequence equal to
NEXT (d(C) = outstanding) is legal and acknowledges the whole window. It is
ahead only when it is not behind and d(C) > outstanding.

2. Ports
========

2.1 Port list
-------------

The ports are listed in the following table. Pins of the west and east edges
are on M4, and pins of the north and south edges are on M5.

=========================  ===  =====  =====  =====  ========  ================================
Port                       Dir  Width  Edge   Layer  Clock     Budget
=========================  ===  =====  =====  =====  ========  ================================
``clk_core``               in   1      north  M5     clock     period 1.25 ns func, 10 ns shift
``clk_ring``               in   1      north  M5     clock     period 10 ns
``rst_core_n``             in   1      north  M5     none      asynchronous, active low
``rst_ring_n``             in   1      north  M5     none      asynchronous, active low
``scan_en``                in   1      north  M5     none      static in func
``test_mode``              in   1      north  M5     none      static in func
``scan_in[7:0]``           in   8      north  M5     chain     4 ns in shift
``scan_out[7:0]``          out  8      north  M5     chain     4 ns in shift
``op_in_valid``            in   1      west   M4     clk_core  500 ps
``op_in_ready``            out  1      west   M4     clk_core  500 ps
``op_in_data[64:0]``       in   65     west   M4     clk_core  500 ps
``op_out_valid``           out  1      west   M4     clk_core  500 ps
``op_out_ready``           in   1      west   M4     clk_core  500 ps
``op_out_data[95:0]``      out  96     west   M4     clk_core  500 ps
``ack_in_valid``           in   1      east   M4     clk_core  680 ps
``ack_in_ready``           out  1      east   M4     clk_core  680 ps
``ack_in_data[120:0]``     in   121    east   M4     clk_core  680 ps
``cpl_valid``              out  1      south  M5     clk_core  560 ps
``cpl_data[63:0]``         out  64     south  M5     clk_core  560 ps
``cpl_credit``             in   1      south  M5     clk_core  560 ps
``ring_in_data[7:0]``      in   8      north  M5     clk_ring  4 ns
``ring_in_frame``          in   1      north  M5     clk_ring  4 ns
``ring_out_data[7:0]``     out  8      north  M5     clk_ring  4 ns
``ring_out_frame``         out  1      north  M5     clk_ring  4 ns
``ring_node_id[3:0]``      in   4      north  M5     clk_ring  static strap, 4 ns
=========================  ===  =====  =====  =====  ========  ================================

The budget is the part of the clock period that is spent outside the block. An
input arrives at most that long after the rising edge of its clock, and an
output must be valid that long before the next rising edge. The minimum
external delay is zero on every port.

Every output is driven from a register. The two exceptions are ``op_in_ready``
and ``ack_in_ready``, which are a register ANDed with the synchronized reset and
initialization state (section 9.1).

Scan chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6
hold ``clk_core`` flip-flops and chain 7 holds ``clk_ring`` flip-flops. The
chains are stitched after placement, so ``scan_out`` is tied low in the RTL.

2.2 Modes
---------

Two modes are defined, as shown in the following table. Both clocks must run
in both modes. ``scan_en`` and ``test_mode`` must not change during a
functional test.

=====  =========  ===========  ===============  ===============
Mode   scan_en    test_mode    clk_core period  clk_ring period
=====  =========  ===========  ===============  ===============
func   0          0            1.25 ns          10 ns
shift  1          1            10 ns            10 ns
=====  =========  ===========  ===============  ===============

2.3 Handshakes
--------------

On ``op_in``, ``op_out`` and ``ack_in`` a transfer takes place at a rising
edge of ``clk_core`` at which both valid and ready are high. The block does not
require a source to hold an offer that has not been accepted. The block holds
its own offer on ``op_out`` unchanged, and never withdraws it, until
``op_out_ready`` accepts it. Only a core reset removes it. The ready outputs
do not depend on the valid inputs in the same cycle.

``cpl_valid`` has no ready and is high for exactly one cycle per completion.
``cpl_credit`` has no valid and returns one credit for every cycle in which it
is high.

3. Operations
=============

3.1 Operation formats
---------------------

The operation input is laid out as shown in the following table. The stream
number is part of the descriptor.

=========  ==========  ====================================================
Bits       Field       Meaning
=========  ==========  ====================================================
64         fence       operation waits for all earlier operations
63:0       descriptor  passed through unchanged
8:0        stream      stream number, 0 to 511 (descriptor bits 8:0)
=========  ==========  ====================================================

The stamped operation on ``op_out_data`` is laid out as shown in the following
table. The fence bit is not passed on.

=========  =============  =================================================
Bits       Field          Meaning
=========  =============  =================================================
95:88      window offset  sequence - LWM, 0 to 255
87:64      sequence       sequence number given to the operation
63:0       descriptor     ``op_in_data[63:0]`` unchanged
=========  =============  =================================================

The LWM of the window offset is the newest value that the pipe holds when the
operation enters the pipe's output channel. For an operation that goes direct
this is the cycle in which it is stamped, and for a parked operation it is the
cycle in which it is released. The offset is frozen from then on. A testbench
can check that sequence minus offset is a value that the stream's LWM has
taken (zero, the NEXT of a stream reset, or the end of a completion). It is
not older than the end of the stream's last completion sent before the
operation was accepted on ``op_in``, and it is at most the sequence.

The offset is 0 to 255 as long as the peer acknowledges no sequence before its
operation has been accepted on ``op_out``. A fenced operation then always
carries offset 0. If the peer acknowledges early, the field carries bits 7:0
of (sequence - LWM) mod 2^24.

3.2 Stamping
------------

Operations pass an input register of two entries, shared by both pipes, into
the 4-entry operation queue of their stream's pipe. Each pipe takes its
operations in the order accepted on ``op_in``. The steps below are applied to
each operation at the head of the queue.

#. If the stream is disabled, the operation is discarded and ``OP_DISABLED``
   of the pipe is incremented. It receives no sequence, produces no output and
   no completion.
#. The operation waits while the stream has 256 operations outstanding (a
   full window). It also waits while it must park and the pipe's fence unit is
   full. A waiting operation has not yet been stamped.
#. The operation is stamped with sequence NEXT, and NEXT is incremented.
#. It either goes direct to the pipe's output channel or parks in the fence
   unit (section 3.3).

Step 1 is applied again in every cycle of a wait, so a waiting operation whose
stream is disabled is discarded.

A waiting operation holds up every later operation of its pipe. Its pipe holds
six of them (the queue and two read stages) and the input register two more.
The first read stage does not read the state of the stream that the stamp
stage holds, so an operation of the waiting operation's own stream that
reaches that stage after the wait began stays there, and the pipe then holds
five. An operation of the other pipe that is in the input register behind
one of the waiting pipe waits too. ``op_in_ready`` falls once the input
register is full, so both pipes are then held up, because ``op_in`` is one
port. A full window ends when acknowledgments advance the LWM or when the
stream is reset.

3.3 Fence, park and release
---------------------------

A stamped operation parks in the fence unit in either of the following cases:

* its fence bit is set and the LWM is below its sequence (some earlier
  operation of the stream is not yet acknowledged)
* another operation of its stream is still parked

Parked operations of one stream are released in sequence order. A fenced
operation is released when it is the oldest parked operation of its stream
and the LWM has reached its sequence, that is when its sequence is no longer
ahead of the LWM in serial arithmetic. An unfenced follower is released as
soon as every parked operation of its stream ahead of it has been released,
so it needs no compare of its own. A released operation enters the pipe's
output channel as soon as the channel has room.

Note that a follower keeps no sequence of the fenced operation in front of
it. After a stream reset, a follower that parks behind an operation already
in the output channel is therefore released at once and leaves right behind
it, however far NEXT has moved since.

An entry is compared with the stream's current LWM when it is inserted, and
with every later LWM update of its stream. An operation that waits because the
fence unit is full is compared with every LWM update while it waits. When the
LWM reaches its sequence during the wait, it no longer needs to park unless
another operation of its stream is still parked. A parked operation therefore
never misses the acknowledgment that releases it.

Each pipe has 32 fence entries. They hold the fenced operations and the
operations of the same streams queued behind them. 32 fenced operations fit
when no stream has followers. One fenced operation with 31 followers also
fills the unit, and a later operation of any stream of the pipe that must park
then waits (section 3.2).

An operation counts as parked from its insertion until ``op_out`` has accepted
it, including the time during which it is released and offered. A later
operation of the same stream cannot go direct during that time, so it cannot
overtake the parked one.

3.4 Order on op_out
-------------------

The operations of one stream leave ``op_out`` in sequence order, and every
stamped operation leaves except those that a stream reset drops (section 8.1).
Without a stream reset, a stream's sequences on ``op_out`` are therefore
consecutive. The order between different streams is free. A parked operation
holds up no other stream, apart from the waits of section 3.2.

A fenced operation of sequence ``f`` is offered on ``op_out`` only after the
LWM of its stream has reached ``f``. Every earlier sequence of the stream must
therefore have been acknowledged on ``ack_in`` or ended by a stream reset.

4. Acknowledgments
==================

4.1 Acknowledgment format
-------------------------

The acknowledgment input is laid out as shown in the following table.

=========  ==========  ====================================================
Bits       Field       Meaning
=========  ==========  ====================================================
120:112    stream      stream number, 0 to 511
111:88     C           cumulative sequence, the first sequence not received
87:64      base        sequence of selective bit 0
63:0       selective   bit ``i`` acknowledges sequence (base + i) mod 2^24
=========  ==========  ====================================================

The cumulative part acknowledges every sequence below C. A selective bit that
is 0 acknowledges nothing.

4.2 Checks
----------

Acknowledgments are steered to the pipe of their stream and handled in the
order accepted on ``ack_in``. Each pipe handles one acknowledgment every three
cycles. Every acknowledgment sees the result of the one before it, including
one of the same stream immediately ahead of it. Each pipe buffers up to 64
acknowledgments, and ``ack_in_ready`` falls for both pipes while either
buffer is full. The checks of the following table are made in order, and the
first that applies decides. The counters are those of the stream's pipe and
are incremented by one.

====  ======================================  ==============================================  ============
Step  Condition                               Action                                          Counter
====  ======================================  ==============================================  ============
1     stream disabled                         acknowledgment discarded                        ACK_DISABLED
2     C ahead, or a selective bit of 1 ahead  acknowledgment discarded                        ACK_AHEAD
3     C behind                                cumulative part ignored, selective bits merged  ACK_STALE
4     none of the above                       cumulative part and selective bits merged       none
====  ======================================  ==============================================  ============

Selective bits whose sequences are behind are ignored without a count, because
a base that lags the LWM is normal.

4.3 Merge and retire
--------------------

The merge sets one bit of the stream's 256-bit bitmap, at index
``sequence[7:0]``, for every sequence in window that is acknowledged:

* every sequence x with d(x) < d(C), unless C is behind
* every sequence of a selective bit of 1 that is in window

The LWM then advances over the run of set bits that starts at the LWM, up to
the first clear bit or up to NEXT. The bits passed over are cleared. If the
LWM has advanced, one completion of kind RETIRE is produced, with first equal
to the old LWM and end equal to the new LWM. An acknowledgment that sets no
new bit, or that sets bits without advancing the LWM, produces no completion
and counts nothing.

4.4 Example
-----------

The following table follows two acknowledgments on a stream with LWM 100 and
NEXT 110.

=============================  ==================  =========  ====================
Acknowledgment                 Bits set            New LWM    Completion
=============================  ==================  =========  ====================
C 103, base 104, selective 5   100 to 102, 104     103        RETIRE 100 to 103
                               and 106
C 104, base 0, selective 0     103                 105        RETIRE 103 to 105
=============================  ==================  =========  ====================

After the second acknowledgment, bit 106 stays set and the LWM waits at 105.

5. Completions
==============

5.1 Completion format
---------------------

The completion on ``cpl_data`` is laid out as shown in the following table.

=======  ======  ==========================================================
Bits     Field   Meaning
=======  ======  ==========================================================
63:62    kind    0 RETIRE, 1 ABORT (2 and 3 are never sent)
61:53    stream  stream number
52:48    zero    always 0
47:24    first   first sequence of the range (the old LWM)
23:0     end     one past the last sequence of the range
=======  ======  ==========================================================

For RETIRE the end is the new LWM, and the range holds 1 to 256 sequences. For
ABORT the end is the stream's NEXT, and the range holds 0 to 256 sequences.

5.2 Credits
-----------

The block holds an 8-bit credit count, which is zero after a core reset. There
is no register that loads an initial count. The receiver is reset by the same
reset and returns its initial credits as ``cpl_credit`` pulses. The count
follows the rule below, in which ``count(n)`` is its value at the start of
cycle ``n``:

* ``cpl_valid`` can be high in cycle ``n`` only when ``count(n)`` > 0
* ``count(n+1) = count(n) - cpl_valid(n) + cpl_credit(n)``

A credit returned in a cycle can therefore be used from the next cycle. A
completion and a credit pulse in one cycle leave the count unchanged. The
receiver must never hold more than 255 credits outstanding. ``CPL_CREDITS``
reads the count (section 7.1).

Pulses during a core reset are ignored. A pulse is counted from edge R2 on
(section 9.1), but the receiver sends none before edge R3 (section 9.5).

5.3 Order
---------

The completions of one stream are sent in the order in which they are
produced. The order between streams is free. Completions wait in a 64-entry
buffer while no credit is held. When the buffer is full, each pipe stops once
two completions of its own wait, and ``ack_in_ready`` can stay low until
credits are returned. A stream command of a stopped pipe waits too, whatever
its kind.

6. Register ring
================

6.1 Frames
----------

A frame is 6 consecutive ``clk_ring`` cycles in which ``ring_in_frame`` is
high. Frames are separated by at least one cycle with the frame signal low.
The bytes are placed as shown in the following table.

=====  ======================================================================
Byte   Content
=====  ======================================================================
B0     type in bits 7:4, node in bits 3:0
B1     register word address
B2     data bits 7:0
B3     data bits 15:8
B4     data bits 23:16
B5     data bits 31:24
=====  ======================================================================

The frame types are listed in the following table. Data bytes that carry no
data are sent as zero by the node and are ignored when received.

=====  =================  ===================================================
Type   Name               Data bytes
=====  =================  ===================================================
1      WRITE request      write data
2      READ request       ignored
9      WRITE response     zero, sent once the write is done
10     READ response      read data
14     ERROR response     zero
=====  =================  ===================================================

6.2 Node addressing
-------------------

The node address is ``ring_node_id``, which is sampled as static and may change
only during a ring reset. A frame of type 1 or 2 whose node field equals
``ring_node_id`` is a request to this node. The node consumes it, so nothing is
forwarded in its place, and answers with a response frame that carries the
same node and address. The node answers with ERROR for an unmapped address,
for a core register while the core is in reset or initializing, and for a
``STREAM_CMD`` write with an undefined opcode.

Every other frame, including a response addressed to this node and a frame of
an undefined type, is forwarded unchanged whatever its length. A byte that is
on ``ring_in`` in cycle ``n`` is on ``ring_out`` in cycle ``n + 2``.
``ring_out_data`` has no meaning while ``ring_out_frame`` is low.

The ring master keeps at most one request outstanding on the whole ring, so a
response never meets a forwarded frame. The outcome of a forwarded frame that
arrives while the node sends a response is not specified.

6.3 Dropped frames
------------------

The node drops the frames below, sends nothing for them, and increments
``RING_ERRORS`` once for each:

* a request to this node whose length is not 6 cycles
* a frame whose first cycle the node did not see, for example one that is
  already high in the first cycle after a ring reset
* a request to this node whose first cycle comes after the end of the previous
  request and before the last cycle of its response on ``ring_out``

7. Registers
============

7.1 Register map
----------------

The registers are 32 bits wide and are addressed by word, as shown in the
following table. Bits not listed read as zero and are ignored when written.

==============  ==============  ======  ====================================================
Address         Name            Access  Content
==============  ==============  ======  ====================================================
0x00            STATUS          RO      block status (section 7.2)
0x01            STREAM_CMD      WO      stream command (section 7.3)
0x02            RING_ERRORS     RO      [15:0] dropped ring frames, wraps
0x03            CPL_CREDITS     RO      [7:0] completion credit count
0x10 + 4p + k   ERR_p_k         WC      error counter ``k`` of pipe ``p`` (section 7.4)
==============  ==============  ======  ====================================================

Every other address is unmapped. Access WC means that the register reads
normally and that a write of any data clears it. A write to a read-only
register (``STATUS``, ``RING_ERRORS`` or ``CPL_CREDITS``) is answered with a
WRITE response and changes nothing, and a read of ``STREAM_CMD`` returns zero.

``STATUS`` and ``RING_ERRORS`` are held in the ring domain and can be read at
any time. The other registers are core registers, reached over a 4-phase
request and acknowledge crossing that holds address and data stable while the
request is high. Reads of ``CPL_CREDITS`` and of the error counters cross, and
so do two kinds of write: a ``STREAM_CMD`` write with a defined opcode (section
7.3) and a write to an error counter, which clears it (section 7.4). Every
other access is answered by the ring node without reaching the core. While the
core is in reset or initializing, every access to a core register
(``STREAM_CMD``, ``CPL_CREDITS`` and the error counters), a clear, a write to
``CPL_CREDITS`` and a read of ``STREAM_CMD`` included, is answered with ERROR
and has no effect. A read of a core register returns its value at one cycle
between the request and the response, so counters are compared exactly only
after traffic has stopped.

7.2 STATUS
----------

The status bits are given in the following table.

======  ============  ======================================================
Bits    Name          Meaning
======  ============  ======================================================
0       core ready    core out of reset and initialized
1       cmd busy      a stream command is pending or being carried out
7:4     node id       ``ring_node_id``
======  ============  ======================================================

Both status bits cross from the core domain through two-flop synchronizers and
lag it by up to 3 ring cycles. ``cmd busy`` stays set until every stream that
the command names has been updated, including all 512 for ``ENABLE_ALL``.

7.3 STREAM_CMD
--------------

A write to ``STREAM_CMD`` carries the fields of the following table.

======  ======  ============================================================
Bits    Field   Meaning
======  ======  ============================================================
8:0     stream  stream number (ignored by ``ENABLE_ALL``)
18:16   opcode  1 RESET, 2 ENABLE, 3 DISABLE, 4 ENABLE_ALL
======  ======  ============================================================

The WRITE response is sent once the core has taken the command, and
``cmd busy`` shows when it has been carried out. A command written while
another is still busy waits, and its response is delayed until the core takes
it. Commands are carried out in the order written. Opcodes 0, 5, 6 and 7 are
answered with ERROR and do nothing. Section 8 describes the commands.

7.4 Error counters
------------------

Each pipe has four 32-bit error counters, which wrap. They are cleared by a
core reset and, one at a time, by a write. The events are listed in the
following table, in which ``p`` is the pipe of the stream (stream mod 2). Each
event counts one in exactly one counter.

===  ============  =======  ======================================================================
k    Name          Pipe 0   Event
===  ============  =======  ======================================================================
0    ACK_STALE     0x10     acknowledgment of an enabled stream, nothing ahead, with C behind
1    ACK_AHEAD     0x11     acknowledgment of an enabled stream with C or a selective bit of 1 ahead
2    ACK_DISABLED  0x12     acknowledgment of a disabled stream
3    OP_DISABLED   0x13     operation of a disabled stream
===  ============  =======  ======================================================================

The counters of pipe 1 are at 0x14 to 0x17.

A write to ``ERR_p_k`` clears that one counter, whatever its data, and leaves
the other seven unchanged. The clear is made in one ``clk_core`` cycle, the
first after the core has taken the request, and the core acknowledges the
request at the end of that cycle. The WRITE response is sent only after the
acknowledge, so the counter has been cleared before the response leaves the
node. An event of the same counter in the cycle of the clear is lost, because
the clear wins, and events in later cycles count from zero. A read requested
after the WRITE response therefore returns the number of events counted since
the clear. A clear does not wait for a stream command that is still busy.

The data of a clear is never taken as a stream command. For example, a write
of 0x0001_0005 to ``ERR_1_1`` clears that counter and nothing else. Stream 5
is not reset, no ABORT completion is produced and ``cmd busy`` is not set,
although the same data written to ``STREAM_CMD`` would reset stream 5.

A ring reset during a clear ends the access as it ends any other core access
(section 9.3), and the next access after the reset is answered normally. The
counter is left unchanged when the core sees the ring reset in or before the
cycle of the clear, and is cleared when the core sees it later. The ring
master cannot tell the two cases apart, so it reads the counter after the
reset or repeats the write.

In release 1.1 the error counters are read-only and are cleared only by a core
reset.

8. Stream commands
==================

8.1 Commands
------------

Each command on a stream takes one slot of the window loop of the stream's
pipe. Within that slot it acts as described below.

RESET
   The pipe's issue is held for the slot. The LWM is set to NEXT and the
   bitmap is cleared. NEXT and the enable bit are kept. The fence unit drops
   every entry of the stream that has not yet entered the pipe's output
   channel, a released operation that waits for room in it included. An
   operation that is already in the output channel or offered on
   ``op_out`` leaves normally, and can leave after the ABORT completion. One
   completion of kind ABORT is produced with first equal to the old LWM and end
   equal to NEXT, even when the range is empty. Later acknowledgments of the
   old sequences find C behind and count as stale.

ENABLE, DISABLE
   The enable bit of the stream is set or cleared. Nothing else changes. The
   operations of a disabled stream that are already parked stay parked until
   the stream is enabled and acknowledged, or reset.

ENABLE_ALL
   Every stream of every pipe is enabled, with one loop slot for each stream.

An operation that waits in the issue (section 3.2) has not been stamped, so it
is stamped after a RESET with the stream's NEXT. A RESET also ends a
full-window wait.

8.2 Stream state after a core reset
-----------------------------------

After a core reset every stream is disabled, with LWM = NEXT = 0, a clear
bitmap and no parked operation. A stream must be enabled only after the
acknowledgments of its old sequences have drained and its peer has restarted
at sequence 0. Otherwise an old acknowledgment could retire a new operation.
``ENABLE_ALL`` enables every stream at once when the whole NIC starts.

9. Resets
=========

9.1 Core reset
--------------

``rst_core_n`` passes a two-flop synchronizer in the ``clk_core`` domain, which
asserts and releases on a clock edge. Control registers use the synchronized
reset synchronously, and no register has an asynchronous clear. Data
registers under clock gates have no reset. Every valid bit is a reset
register, so every pipeline is cleared at the first edge in reset. The macros
are not cleared by the reset. After release an initialization sequencer clears
every bitmap and stream-state word in 256 cycles.

The following table gives the sequence. Edge 0 is the first rising edge of
``clk_core`` at which ``rst_core_n`` is sampled low, and edge R0 the first at
which it is sampled high again. An edge that falls within the setup and hold
window of the pin can count as either of two adjacent edges.

========  ================================================================
Edge      Event
========  ================================================================
0         the synchronizer first stage samples the reset
1         last edge at which a transfer can be accepted, and the readies fall
2         every control register takes its reset value and the core is in reset
R0        the synchronizer first stage samples the release
R2        registers run, initialization starts, ``cpl_credit`` is counted
R2 + 256  initialization is done and the readies rise in the next cycles
========  ================================================================

A transfer accepted at edge 1 is discarded by the reset, like every other
operation and acknowledgment in flight. ``op_in_ready`` and ``ack_in_ready``
stay low after edge 1 until the initialization has finished. They rise no
later than 264 cycles after edge R0. No port accepts a transfer while the
logic behind it is in reset or initializing.

9.2 Ring reset
--------------

``rst_ring_n`` passes its own synchronizer in the ``clk_ring`` domain, with the
same edges as in section 9.1 counted in ring cycles. The ring node has no
initialization, so it accepts a frame from edge R3 on. A ring reset clears the
node, ``RING_ERRORS`` and any frame in flight through the node.

9.3 Reset of one domain alone
-----------------------------

A reset of one domain alone is legal. The other domain sees it through a
synchronized status bit and abandons any pending handshake.

During a core reset the ring node keeps forwarding frames and answers reads of
``STATUS`` and ``RING_ERRORS``. ``core ready`` reads 0. A core-register access
that is pending when the reset begins, and every later one until the core is
ready, is answered with ERROR. Every effect of a command that the core had
already taken is cleared by the reset.

During a ring reset the core keeps handling traffic. A stream command that the
core has already taken is carried out, and one that it has not yet taken is
abandoned. The outcome of an error-counter clear is given in section 7.4. No
response is sent for a request that the reset interrupts. ``STATUS`` does not
show whether an interrupted stream command was carried out. ENABLE, DISABLE
and ENABLE_ALL can be repeated. A repeated RESET gives a second ABORT
completion, which is empty unless operations of the stream were stamped in
between.

9.4 Minimum reset length
------------------------

Each reset must be held low for at least 8 ``clk_ring`` cycles (80 ns), and
both clocks must run during the reset. The length must cover the longest chain
of synchronizers and handshake steps that the reset must clear, which is
derived in the following table. A synchronizer samples the other domain's
signal from the first edge after the release, so a handshake signal of the
other domain must have returned to idle before the reset domain is released.
Each synchronizer is counted with one cycle of alignment and two flops, and the
steps are counted from the falling edge of the reset pin.

=================================================  ============  ============
Step                                               Core reset    Ring reset
=================================================  ============  ============
synchronizer of the reset domain asserts           3.75 ns       30 ns
status bit crosses to the other domain             30 ns         3.75 ns
other domain drops its request or acknowledge      10 ns         1.25 ns
idle level crosses back before release             3.75 ns       30 ns
total                                              47.5 ns       65 ns
=================================================  ============  ============

Both totals are below 80 ns.

9.5 Quiet cycles
----------------

``ring_in_frame`` and ``cpl_credit`` have no ready, so they must stay low for
3 cycles of their clock after the release of their reset (edges R0, R1 and
R2). The three cycles cover the synchronizer release and one cycle of
alignment. A frame that is already high at edge R2 is dropped (section 6.3).

9.6 Resets in shift mode
------------------------

In shift mode (``test_mode`` = 1) the synchronizer output is bypassed by the
raw reset pin, so both resets act directly.

9.7 State after reset
---------------------

The following table gives the state that each reset leaves.

==================================  ========================  ==========
Item                                Core reset                Ring reset
==================================  ========================  ==========
streams                             disabled, LWM = NEXT = 0  unchanged
bitmaps                             clear                     unchanged
queues, fence unit, buffers         empty                     unchanged
completion credits                  0                         unchanged
error counters                      0                         unchanged
``op_out_valid``, ``cpl_valid``     low                       unchanged
``RING_ERRORS``                     unchanged                 0
``ring_out_frame``                  unchanged                 low
==================================  ========================  ==========

10. Concurrent requests
=======================

The outcome is given below for each case in which two requests meet on one
stream, bank, entry or port.

Acknowledgments of one stream back to back
   Legal at the full rate. The second sees the result of the first through
   forwarding, so the outcome is that of handling them one after the other in
   the order accepted.

Acknowledgments of one pipe on different streams
   Handled in the order accepted, one every three cycles. Streams that share a
   bitmap or stream-state bank do not affect each other.

Acknowledgments of different pipes
   Handled independently. The order of their completions on ``cpl_data`` is
   free.

An acknowledgment and an operation on one stream-state word
   An acknowledgment changes only the LWM and an operation changes only NEXT,
   so both updates are kept. An acknowledgment accepted on ``ack_in`` after the
   operation of sequence x was offered on ``op_out`` is never judged ahead
   because of x. The window offset of an operation takes the LWM before or
   after a concurrent update (section 3.1).

A release and a direct operation of one stream
   The direct operation cannot pass. While an operation of the stream counts
   as parked, a new operation of the stream parks behind it, so the stream's
   operations leave in sequence order.

Two releases in one pipe
   Operations of one stream leave in sequence order. The order between
   streams is free.

A stream command and traffic on the same stream
   The command takes one loop slot, and each acknowledgment and operation of
   the stream is handled wholly before or wholly after it. Traffic accepted
   after ``cmd busy`` has read 0 following the command is handled after it.
   Traffic accepted earlier can fall on either side.

A stream reset and an offered operation
   The offered operation stays on ``op_out`` unchanged until accepted. Its
   sequence lies in the range of the ABORT completion, which can be sent
   before the operation is accepted. Parked operations of the stream that have
   not reached the output channel are dropped.

A stream reset and acknowledgments of the old sequences
   Acknowledgments handled before the slot are merged normally. Those handled
   after it count as stale when C is behind. One whose C equals the NEXT of
   the reset acknowledges nothing and counts nothing.

A credit pulse and a completion in one cycle
   The completion uses a credit from the count at the start of the cycle. The
   pulse adds one credit for the next cycle. With a count of zero the
   completion waits for the next cycle.

Completions of two pipes in one cycle
   One is sent and the other waits. Each stream keeps its order.

Two ring requests
   The ring master keeps one request outstanding. A request to this node that
   arrives while the node is busy is dropped and counted in ``RING_ERRORS``,
   and no response is sent for it.

A ring request and a reset
   See section 9.3.

An error-counter clear and an event of the same counter
   See section 7.4.

11. Performance
===============

The figures of the following table are measured by the testbench. The
throughput runs spread streams evenly over both pipes, with every stream
enabled, no fence, no full window, ``op_out_ready`` high and enough credits.
The latency runs with no other traffic, an enabled stream, a credit held and
an empty completion buffer. Latency is counted in ``clk_core`` cycles from the
edge of the ``ack_in`` transfer to the first edge at which ``cpl_valid`` is
sampled high.

=====================================  =====  ============  ==============================
Figure                                 Ideal  Limit         Reported as
=====================================  =====  ============  ==============================
acknowledgments per 1,000 cycles       667    at least 660  ``bench_ack_per_kcycle``
operations per 1,000 cycles            1,000  at least 990  ``bench_op_per_kcycle``
acknowledgment to completion, cycles   8      at most 11    ``bench_ack_latency_cycles``
=====================================  =====  ============  ==============================

The figures of one stream are lower, because its operations and
acknowledgments share its stream-state word. Together they run at about 250
of each per 1,000 cycles. A burst of one stream's operations alone runs at
about 500 per 1,000 cycles, and its acknowledgments alone at the pipe's 333.
