==============================
Lira-OCT Block Specification
==============================

1. Design
=========

Lira-OCT stamps remote operations with per-stream sequence numbers, tracks
their acknowledgments in a 256-sequence window per stream and reports every
advance of the low-water mark (LWM) as a completion. It serves 512 streams of
one 400G NIC port at 800 MHz. What is seen at the ports and registers is
defined in the Lira-OCT Interface Specification.

The block is one signed-off level, ``lira_oct``, built flat with its synthesis
hierarchy kept. The work is split over two window pipes (``PIPES`` = 2).
Stream ``s`` belongs to pipe ``s mod 2`` at local index ``s div 2``, so each
pipe owns 256 streams and all of their memories. The common units steer
traffic into the pipes and merge their outputs. The NIC places the same GDS
twice, both copies in orientation R0, so nothing in the layout depends on the
instance and the ring address comes from the ``ring_node_id`` straps.

1.1 Units
---------

The units are listed in the following table. Each module is in its own file.

=====================  ===================  ===========================================================
Instance               Module               Function
=====================  ===================  ===========================================================
``u_ingest``           ``lira_ingest``      acknowledgment input register, per-pipe buffer regions, pipe queues
``u_op_merge``         ``lira_op_merge``    operation input steering, stamped-operation merge, ``op_out`` register
``u_cpl_writer``       ``lira_cpl_writer``  completion merge, buffer with bypass, credit counter, output register
``u_ring_node``        ``lira_ring_node``   ring protocol and registers, crossings to ``clk_core``
``u_core_reset``       ``lira_reset_sync``  ``rst_core_n`` synchronizer
``u_ring_reset``       ``lira_reset_sync``  ``rst_ring_n`` synchronizer
``g_pipe[p].u_pipe``   ``lira_pipe``        one window pipe, containing the four units below
``u_window``           ``lira_window``      window loop, initialization, stream commands, error counters
``u_issue``            ``lira_issue``       4-entry operation queue, stamping, full-window stall, park decision
``u_fence``            ``lira_fence``       32 parked operations, release points, release arbiter
``u_state_port``       ``lira_state_port``  arbitration and write forwarding on the two stream-state banks
=====================  ===================  ===========================================================

Memories, clock gates and synchronizers are reached only through the wrappers
of the following table.

=====================  ==============================================================
Wrapper                Contents
=====================  ==============================================================
``lira_sram_1rw``      ``fakeram_256x64``
``lira_regfile_1r1w``  ``fakeregfile_128x64``, ``_64x64`` or ``_32x46``, chosen by ``WORDS`` and ``BITS``
``lira_clock_gate``    ``ICGx1_ASAP7_75t_R``, with ``SE`` tied to ``scan_en``
``lira_sync``          two-flop synchronizer for level signals
``lira_reset_sync``    two-flop reset synchronizer with ``test_mode`` bypass
=====================  ==============================================================

2. Pipelines
============

2.1 Acknowledgment path
-----------------------

An accepted acknowledgment is registered and written into the buffer region
of its stream's pipe (address ``pipe * 64 + index``). Each region is a 64-entry
FIFO spread over the two buffer macros, which hold bits 63:0 and 127:64 of the
word. Each cycle the read port serves a region whose 4-entry pipe queue has
room. An acknowledgment whose region is empty, with no read in flight and
room in the pipe queue, passes the buffer and enters the queue directly, two
cycles earlier. Splitting the buffer by pipe avoids the head-of-line blocking
of a single queue. The pipe queue also computes the fields that need no memory:
the selective bitmap placed at its base within 256 bits, and the range ends
of C and of the selective bits.

2.2 Window loop
---------------

Each pipe starts one acknowledgment every three cycles in the four stages of
the following table. Stage A of one acknowledgment overlaps stage Y of the one
before it, so the loop from the write buffer through D, X and Y back to the
write buffer is three cycles long.

=====  =====================================================================
Stage  Work
=====  =====================================================================
A      drive the local stream address to the four bitmap banks and to stream-state bank ``local[0]``
D      take the read data, replace it by the write buffer for the same stream, validate, merge
X      rotate the merged bitmap to the LWM, start the first-zero search
Y      end the search, add the count to the LWM, clear retired bits, load the write buffer
=====  =====================================================================

Validation in D masks every selective bit and range end by its distance from
the LWM and from NEXT, so no bit aliases into the window even when 250 or more
sequences are outstanding. The checks and their order are those of the
Lira-OCT Interface Specification, section 4.

The write buffer is written to the four bitmap banks, and the new LWM to the
stream-state bank, in the cycle after Y. At full rate that is stage D of the
next acknowledgment. Each bitmap bank is therefore read in A, written in D and
idle in X. Stage A is never started in a write cycle, because a bank has a
single port. When the next acknowledgment is for the same stream, its read
data is stale, and D takes the write buffer instead. The completion and the
new LWM leave Y together. The LWM goes to the issue and to the fence unit over
the same register.

Stream commands from the ring take one loop slot each, so the window is the
only writer of the bitmaps and the LWM. A RESET writes zero to the four banks
and NEXT into the LWM, and an ENABLE or DISABLE writes the enable bit under its
write mask.

After a core reset the initialization sequencer clears every bitmap word and
stream-state word, one address per cycle for 256 cycles. It leaves every
stream disabled with LWM = NEXT = 0.

2.3 Issue
---------

Operations pass the two-entry input register of ``lira_op_merge`` (head and
skid), which both pipes share, and are steered by ``descriptor[0]`` to the
4-entry queue of their pipe. The issue has two stages. I1 reads the stream-state word (NEXT, LWM and
enable). It does not read the stream held in I2, whose NEXT write would meet
the read in the same cycle, so an operation of that stream waits in I1's read
register until I2 has let its operation go. I2 takes the newest LWM by forwarding from the window's write buffer in
the bank-write cycle after Y, and the newest NEXT from its own previous stamp. It checks the enable
bit, the full window and the fence unit, then stamps the operation and writes
NEXT under the write mask. Bits 55:48 of the word were planned for the offset
of the newest fenced operation. They are not needed, because a follower is
released by order behind the entry in front of it, so they stay zero.

The issue reads a stream-state bank in any cycle in which the window does not
read it, and writes in any cycle in which the window does not write it. The
window uses one of the two banks in one cycle of three. That leaves the issue
enough slots to stamp one operation per cycle in a burst, and one every two
cycles on average, which is the rate of evenly spread traffic.
``lira_state_port`` refuses the issue a word that the window writes or reads
in the same cycle, because the macro returns undefined data for a read and a
write of one word in one cycle. The issue keeps its own read and write of one
word apart in the same way.

2.4 Fence unit
--------------

Each fence unit holds 32 entries. The descriptor and sequence of an entry
(88 of the 92 bits) are in the two parked-operation macros, and the
stream, order and state of each entry are in flip-flops. A fenced entry
tracks the distance of its sequence from the LWM and is compared with each LWM
update of its stream, and an operation held in I2 because the unit is full is
compared in the same way. A follower is released once the entry in front of
it has been released.
The release arbiter sends the released entries of each stream in sequence
order into the pipe's output channel. An entry is freed only when
``stamped_ready`` accepts its operation, since ``op_merge``'s output register
counts as ``op_out`` for the order of the stream. The protocol models
(section 8) check this order and the absence of deadlock.

A RESET drops every entry of its stream that has not yet entered the output
channel. An operation already in the channel leaves normally.

2.5 Output merge and completions
--------------------------------

``lira_op_merge`` merges the two in-order stamped streams into the ``op_out``
register and holds an offer unchanged until it is accepted. It reports the
acceptance back to the pipe only through ``stamped_ready``.

``lira_cpl_writer`` merges the completions of both pipes into a 64-entry
buffer, which is bypassed when it is empty and a credit is held. It keeps the
8-bit credit count and drives ``cpl_valid`` and ``cpl_data`` from its output
register.

2.6 Ring node
-------------

The ring side of ``lira_ring_node`` runs on ``clk_ring``. It forwards frames
through two registers, parses requests for its own node, and holds
``STATUS`` and ``RING_ERRORS``. Reads of ``CPL_CREDITS`` and of the error
counters, stream commands and writes to the error counters cross to
``clk_core`` over a 4-phase request and acknowledge crossing. Every other
access is answered on the ring side. The error counters count in ``clk_core``
inside each pipe, because two pipes can raise about 5.3 events per ring cycle.

The core side of the crossing, ``lira_ring_core_port``, registers a crossed
request and decodes it in the next cycle. A stream command is then offered to
the pipes that it names. A write to an error counter is never offered as a
command, whatever its data. In the decode cycle it raises a one-cycle clear to
the counter that its address names, unless the synchronized ring reset is high,
and it is then acknowledged like a read. The window applies the clear after the
increments of the same cycle, so the clear wins over an event in that cycle.
The behaviour seen on the ring is given in the Lira-OCT Interface
Specification, section 7.4.

The clear by write was added in release 1.2 as a metal-only change on the
spare cells of release 1.1, and release 1.3 builds it from the RTL.

3. Memories
===========

The block contains 19 macros, listed in the following table. The kit's
fakeregfile models have the wrong ports, so the project keeps its own
simulation model of each master in ``sim/macros/``.

=====================  =====  ======================  ========  =========================================================
Use                    Count  Master                  IR power  Organization
=====================  =====  ======================  ========  =========================================================
window bitmap          8      ``fakeram_256x64``      4 mW      bank q holds bits 64q to 64q+63, address = local stream
stream state           4      ``fakeregfile_128x64``  3 mW      bank = local bit 0, address = local >> 1
parked operations      4      ``fakeregfile_32x46``   1 mW      two halves of 32 entries of 92 bits per pipe
acknowledgment buffer  2      ``fakeregfile_128x64``  3 mW      halves of 128-bit words, 64 entries per pipe
completion buffer      1      ``fakeregfile_64x64``   2 mW      64 entries of 64 bits
=====================  =====  ======================  ========  =========================================================

The stream-state word is laid out as shown in the following table.

=======  ==================
Bits     Field
=======  ==================
23:0     NEXT
47:24    LWM
55:48    zero (planned last fence offset, unused)
56       enable
=======  ==================

The floorplan finds the macros by the instance paths of the following table.

=====================  ===================================================================
Use                    Instance path
=====================  ===================================================================
window bitmap          ``g_pipe[p].u_pipe.u_window.g_bitmap[q].u_bitmap.u_macro``
stream state           ``g_pipe[p].u_pipe.u_state_port.g_state[b].u_state.g_macro.u_macro``
parked operations      ``g_pipe[p].u_pipe.u_fence.g_park[h].u_park.g_macro.u_macro``
acknowledgment buffer  ``u_ingest.g_ack_buf[h].u_ack_buf.g_macro.u_macro``
completion buffer      ``u_cpl_writer.u_cpl_buf.g_macro.u_macro``
=====================  ===================================================================

Every macro reads synchronously, with data valid after the rising edge, and
returns undefined data in a cycle without a read enable. On ``fakeram_256x64``
a cycle with ``ce_in`` low or ``we_in`` high gives undefined read data. A
fakeregfile write mask bit of 1 writes its bit. A read and a write of one
fakeregfile address in one cycle returns undefined data, so the design
forwards. All 30 macro clock pins (8 bitmap clocks and 11 read and write clock
pairs) are on ``clk_core``.

4. Clocks, resets and modes
===========================

The two clocks are asynchronous, as shown in the following table.

============  ==========  ===========  ==========================================
Clock         func        shift        Sinks
============  ==========  ===========  ==========================================
``clk_core``  1.25 ns     10 ns        all datapath registers, all 19 macros
``clk_ring``  10 ns       10 ns        ring side of the ring node
============  ==========  ===========  ==========================================

Only two modes are signed off: func (``scan_en`` = 0, ``test_mode`` = 0) and
shift (``scan_en`` = 1, ``test_mode`` = 1).

Each reset pin passes a ``lira_reset_sync`` in its own domain. The synchronizer
asserts and releases on a clock edge, and control registers use its output
synchronously, so the reset is an ordinary timed path and no register has an
asynchronous clear. No ASAP7 scan flip-flop has an asynchronous reset in any
case. Data registers under clock gates have no reset. Every valid bit is a
reset register, so every pipeline is cleared at the first edge in reset. In
shift the raw pin bypasses the synchronizer. The reset sequences,
minimum lengths and quiet cycles are given in the Lira-OCT Interface
Specification, section 9.

The signals that cross between the domains are listed in the following table.
The control signal of every crossing passes a ``lira_sync``, and the data of a
request or acknowledge is held stable while it is crossing.

============================================  ====  ====  ======================================
Signal                                        From  To    Method
============================================  ====  ====  ======================================
core-register request, address, write data    ring  core  4-phase request, data held stable
core-register acknowledge, read data          core  ring  4-phase acknowledge, data held stable
core ready, command busy                      core  ring  status bits
ring in reset                                 ring  core  status bit
============================================  ====  ====  ======================================

5. Scan and clock gating
========================

Scan is full. Every flip-flop is a scan flip-flop except the 4 of the two
``lira_reset_sync`` instances and the 10 of the two ``lira_sync`` instances. Chains 0 to 6 hold the ``clk_core`` flip-flops, balanced in
length, and chain 7 holds the ``clk_ring`` flip-flops. The chains are
stitched by location after placement by the project's own script, because the
flow's scan insertion does not serve ASAP7. No chain ends on the first stage
of a synchronizer.

``lira_clock_gate`` gates the 256-bit stage registers of the window, the fence
entries and the wide ring registers. Its test enable is ``scan_en``, so every
gated register shifts in shift mode.

6. Floorplan and power grid
===========================

The die is a 3:2 rectangle with its long edges north and south, sized from
52% starting utilization and fixed at RTL freeze. The floorplan follows the
data flow. Operations enter and leave on the west edge and acknowledgments
run from the east edge to the south edge. Pipe 0 fills the north half with its
macros along the north edge, and pipe 1 mirrors it in the south half. The
sizes, macro positions, grid figures and IR calculation are given in the
Lira-OCT Floorplan and Power Grid.

Every third M7 track, at x = 0.016 + 0.192 j um from the die origin, is kept
free for the NIC's host-to-port buses. Every M7 wire of the block, supply
straps included, has minimum width on a free track. Supply enters at M7 feed
points on a 24.960 um grid (130 reserved-track pitches), the two rails offset
by 12.480 um, so every feed lands on free tracks. Each feed is a landing of
about 3 x 3 um. The distribution runs on wide M6 straps and on M5, with M1 and
M2 rails, and the macros are fed over their M4 rails by M5 straps.

The placement rule for the two copies follows from this grid. Both copies are
placed in R0 at x and y that are multiples of 24.960 um on the NIC's feed
grid, and the feeds are given relative to the die origin. Because 24.960 um is
130 x 0.192 um and 520 x 0.048 um, the reserved M7 tracks and the M4 and M5
pin tracks of both copies also lie on the NIC's grids. A looser rule that
allowed any multiple of 0.192 um would let a copy sit at x = 1105 x 0.192 um
(212.16 um, 8.5 feed pitches), where its VDD feeds fall on the NIC's VSS
landings.

7. Budgets
==========

7.1 Logic per stage
-------------------

The setup budget of one ``clk_core`` stage at SS (0.63 V, 100 C) is derived in
the following table. The flip-flop figures are those of ``SDFHx1_ASAP7_75t_R``
in the kit's SS Liberty with a light load, and the 5% derate applies to the
launch path.

======================================================  =========
Item                                                    ps
======================================================  =========
period                                                  1,250
uncertainty                                             -38
setup                                                   -50
launch path allowed, 1,162 / 1.05                       1,107
clock-to-output                                         -100
logic and wire per stage                                1,007
======================================================  =========

The loop stages are estimated against this budget in the following table.
The macro figure comes from a typical-only Liberty, so it carries a 10%
derate and all loop figures are estimates until the layout is timed.

=====  ==========================================================  =========
Stage  Path                                                        ps
=====  ==========================================================  =========
D      bitmap read 218 derated to 240, wire from four banks 80     320
X      rotate fan-out 105, 8 multiplexer levels 440, search 225    770
Y      search 225, add 235                                         460
=====  ==========================================================  =========

Stage D leaves about 680 ps for the forward multiplexer and the merge, and
stage Y about 540 ps for the clear and the write-buffer load. The rotate,
search and add alone need about 1,230 ps, so they are split over X and Y.

7.2 Port budgets
----------------

The time left inside the block for each port group is given in the following
table. An input has the period less uncertainty, external delay and setup
from pin to register, and an output has the period less uncertainty,
external delay and clock-to-output from register to pin. Every port is
registered at the boundary, so these paths hold only wire and buffers.

=============  ========  ===========  ===========
Ports          External  Input path   Output path
=============  ========  ===========  ===========
``op_*``       500 ps    662 ps       612 ps
``ack_*``      680 ps    482 ps       432 ps
``cpl_*``      560 ps    602 ps       552 ps
``ring_*``     4 ns      5,912 ps     5,862 ps
=============  ========  ===========  ===========

7.3 Latency
-----------

The latency from an ``ack_in`` transfer to ``cpl_valid``, with no other
traffic, is given in the following table. It is counted as in the Lira-OCT
Interface Specification, section 11, and its limit is 11 cycles. The
acknowledgment finds its buffer region empty and passes the buffer (section
2.1). One that goes through the buffer takes two cycles more. ``make
latency-trace`` prints the stages of test=latency edge by edge.

===========================================  ======
Step                                         Cycles
===========================================  ======
input register                               1
pipe queue, buffer bypassed                  1
window A, D, X and Y                         4
window completion register                   1
output register, completion buffer bypassed  1
total                                        8
===========================================  ======

7.4 Throughput
--------------

With streams spread evenly, two pipes retire 2/3 acknowledgment and stamp 1
operation per cycle, which is 667 acknowledgments and 1,000 operations per
1,000 cycles, or 533 million and 800 million per second at 800 MHz. The goals
are 660 and 990. The per-pipe buffer regions raise the acknowledgment rate
from an estimated 604 with a single queue to about 664. Without a queue at
issue, window slots refuse I1 and I2 in some cycles and about 900 operations
pass. The 4-entry operation queue raises this to about 999.8.

7.5 Area and utilization
------------------------

7.5.1 Size
~~~~~~~~~~

The requirement is about 48,000 placed cells with two pipes. Placed cells are
the standard cells of the routed database, tie cells, clock-tree cells and
hold buffers included, but not fill, decap, tap and end-cap cells, spare cells
or the macros. ``scripts/checks/cell_count.py`` compares the placed count of
the final database with the requirement, and passes 0.75 to 1.25 times it
(36,000 to 60,000 cells).

The requirement is missed. Release 1.3 places 63,919 cells (run 53), 1.33
times the requirement, and 64,959 with its 1,040 spare cells. The miss is
listed in ``signoff/pending`` under ``cell_count``. Most of it comes from the
RTL. The legalized placement already holds 56,753 synthesized logic cells
(run 57), 1.18 times the requirement, before any clock-tree, hold or repair
buffer, and the window and fence units took 77% of run 03's synthesized cells
(section 7.5.2). Meeting the requirement needs a smaller RTL, a new layout and
a new sign-off.

7.5.2 Synthesis by unit
~~~~~~~~~~~~~~~~~~~~~~~

The following table breaks down the flow's hierarchical synthesis of run 03
(``SYNTH_HIERARCHICAL`` = 1, RTL frozen at commit ``17b9b7f``, netlist
``1_2_yosys.v`` with its ``synth_stat.txt``) by unit. Each row holds the cells
of its module summed over its instances, together with the
``lira_clock_gate`` instances inside the module. Buffers are BUF and HB cells,
and the area is standard-cell area only.

=========================  =========  ======  =====  =======  ===========  ==========
Unit                       Instances  Cells   Flops  Buffers  Clock gates  Area (um2)
=========================  =========  ======  =====  =======  ===========  ==========
``lira_oct`` (top level)   1          13      1      8        0            1.2
``lira_ingest``            1          4,636   1,160  735      9            633.0
``lira_op_merge``          1          1,207   328    72       4            178.1
``lira_cpl_writer``        1          1,518   225    134      1            192.6
``lira_ring_node``         1          607     140    48       2            81.1
``lira_ring_core_port``    1          774     63     85       1            79.4
``lira_sync``              2          27      10     0        0            4.1
``lira_reset_sync``        2          14      4      0        0            1.8
``lira_pipe``              2          0       0      0        0            0.0
``lira_window``            2          30,537  3,584  3,161    8            3,594.2
``lira_issue``             2          4,302   1,128  328      14           617.8
``lira_fence``             2          18,247  2,198  1,613    66           2,344.3
``lira_state_port``        2          1,500   4      180      0            151.4
memory wrappers            19         0       0      0        0            0.0
total                                 63,382  8,845  6,364    105          7,878.9
=========================  =========  ======  =====  =======  ===========  ==========

The two pipes hold 54,586 of the cells (86%), 27,287 in pipe 0 and 27,299 in
pipe 1. The synthesis maps each instance on its own, so the two copies of a
unit differ slightly (``lira_window`` 15,388 and 15,149, ``lira_fence`` 8,998
and 9,249). The window and fence units together take 77% of the block. The 19
macros are inside the memory wrappers and are not counted.

7.5.3 Growth to placement
~~~~~~~~~~~~~~~~~~~~~~~~~

The step from the synthesized netlist to the routed database of run 03
(``6_final.odb``) is given in the following table. The cells were counted by
master type and instance-name prefix in the database of each stage. The scan
swap exchanges 8,823 flip-flops for scan flip-flops one for one and leaves the
count unchanged. The 1,555 tap cells and 3,670 end caps are physical cells
and are not counted, and neither are the fill and decap cells.

=================================================  ================================  =======
Step                                               Stage                             Cells
=================================================  ================================  =======
synthesized standard cells                         synthesis                         63,382
unused cells removed after the scan swap           floorplan                         -148
synthesis buffers removed                          global placement                  -6,360
tie cells, one per load (11 before, 483 after)     floorplan                         +472
port buffers                                       global placement                  +380
repair buffers (slew, capacitance, wire, setup)    global placement to global route  +2,636
clock tree                                         CTS                               +1,629
hold buffers                                       CTS 5,571, global route 842       +6,413
placed cells                                       route                             68,404
=================================================  ================================  =======

The clock tree holds 959 clock buffers, 625 dummy loads, 26 delay buffers and
the 19 macro clock buffers. Of the 5,876 chains of hold buffers, 3,606 end on
a scan input (SI) and the rest on logic inputs.

The flow removes the synthesis buffers and builds its own in placement.
Without them, the 57,018 synthesized logic cells grow by 20% to the placed
count, and hold buffers make up 56% of that growth. Release 1.3 has 1,831
hold buffers where run 03 had 6,413, and places 63,919 cells (section 7.5.1).

7.5.4 Cells without function
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of the three largest units (``lira_window``, ``lira_fence`` and
``lira_ingest``) was read in full for logic built twice, registers that hold
data a macro already holds, and wide multiplexers that a restructure would
remove without changing behaviour. The RTL was not changed, because it is
frozen. Two findings were made.

In ``lira_window`` (30,537 cells, 48% of the block) the first-zero search of
stages X and Y is built twice. One search runs over the merged bitmap and the
other over the same bitmap with the bits below the LWM set (``upper``). The
two agree in every group of 16 bits above the group that holds the LWM, so
only that one group needs the second search. The duplicate costs 80
flip-flops per pipe (``y_full_upper`` and ``y_zero_upper``) and the 16
encoders in front of them. Removing it needs the LWM's group picked by a
16-to-1 multiplexer of 16 bits in stage X, which is the longest stage of the
loop (section 7.1).

In ``lira_fence`` (18,247 cells, 29% of the block) each entry subtracts the
advance from its distance and separately compares the advance with the
distance. Both are the same 9-bit borrow chain, built twice in each of the 64
entries of the two pipes. One chain can serve both only while the advance is
at most 256, which the window guarantees but the fence unit does not check.

Nothing else was found. The 256-bit ``x_bitmap`` of the window, the 88-bit
release buffer of the fence and the 968 queue flip-flops of ``lira_ingest``
hold words that a macro returns for one cycle only (section 3), and the ingest
queues hold words whose buffer entry is already free. The widest multiplexer,
which places the 64 selective bits within 256 bits in stage D of the window,
is needed by the function. Both findings are small against their units.
Neither was removed, and their cells were not counted.

7.5.5 Macros and outline
~~~~~~~~~~~~~~~~~~~~~~~~

The 19 macros take about 7,950 um2, from the LEF sizes of the following
table.

=======================  =====  ================  =========
Master                   Count  Size (um)         Area (um2)
=======================  =====  ================  =========
``fakeram_256x64``       8      16.720 x 42.000   5,618
``fakeregfile_128x64``   6      8.360 x 33.600    1,685
``fakeregfile_64x64``    1      8.360 x 28.000    234
``fakeregfile_32x46``    4      6.080 x 16.800    409
total                    19                       7,946
=======================  =====  ================  =========

The outline follows from the placed standard-cell area at 52% starting
utilization and is derived in the Lira-OCT Floorplan and Power Grid,
section 2.1.

7.6 IR drop and threshold mix
-----------------------------

The static drop must stay within 3% per rail. The IR check runs at the supply
of the typical corner, 0.7 V, so the budget is 21 mV on VDD and 21 mV on VSS,
counted from the M7 feed points. The drop of the NIC's grid up to the feeds is
outside this budget. The calculation includes the V6 cuts under each feed,
because on a sparse feed grid the cuts under one feed can take half of the
budget. It uses the workload's power with the SRAM powers of section 3,
which add up to 56 mW.

SLVT cells must stay at or below 35% of the instances.

7.7 Power
---------

Sign-off reports the power of the sustained workload at the typical corner,
with the activity of the testbench's workload run. Its figure is the sum of
three parts, shown for release 1.0 (run 07) in the following table.

===================================================  ========  ================================================
Part                                                 Power     Source
===================================================  ========  ================================================
standard cells, internal                             9.10 mW   cell Liberty, workload activity
standard cells, switching                            4.64 mW   extracted net capacitance, workload activity
standard cells, leakage                              0.17 mW   cell Liberty, TT
SRAM macros, Liberty                                 67.23 mW  kit's fakeram and fakeregfile tables (2.45 mW
                                                               of it leakage)
SRAM macros, the specification's power of section 3  56.0 mW   added by the sign-off power check
Total                                                137.1 mW
===================================================  ========  ================================================

The two SRAM parts describe the same 19 macros. The kit's fake macros carry
placeholder power tables, and the sign-off check adds the specification's
SRAM powers on top of them, so the macros are counted twice. Of the standard
cells' 13.9 mW, the clock network takes 6.2 mW, combinational cells 3.9 mW and
sequential cells 3.8 mW.

The block's own expectation is therefore about 70 mW (the standard cells plus
the specification's 56 mW of SRAM), about 100 mA per rail. The sign-off figure
is expected at 130 to 145 mW while it counts both SRAM parts, and a change of
the standard cells shows as a change of a few milliwatts within it. The IR
budget of section 7.6 uses the sign-off figure, so it is met with the SRAMs
counted twice.

8. Protocol models
==================

The ordering rules of the window, the fence unit and the stream reset are
model-checked in Murphi under ``model/murphi`` and run by ``make model``
outside CI. The message model holds one stream in full (sequence space 8,
window of 4 with a full window reachable) with a second stream that only
takes fence entries and output slots. The pipeline model follows the window
loop, the issue, the state port and the fence cycle by cycle, with a window
of 2, one fence entry and one-entry queues. Both check ownership, data, order
and deadlock. Their last runs are listed in the following table.

=================  ==========  =======  ========
Model              States      Seconds  Result
=================  ==========  =======  ========
lira_messages.m    496,944     39       no error
lira_pipeline.m    3,065,076   177      no error
=================  ==========  =======  ========

The first versions found two faults that changed the rules. A follower that
kept the release point of the fenced operation in front of it could be held
behind a newer operation after repeated stream resets, so a follower is now
released by order (Interface Specification, section 3.3). An issue read of
a stream-state word in the cycle that the window writes it returned undefined
data, so the state port refuses that access (section 2.3). Both traces are
kept under ``tests/cases/murphi``.

The models leave out the completion credits and buffer, the acknowledgment
buffer, steering between the two pipes, ENABLE and DISABLE in the pipeline
model, the error counters, the ring node, and core reset and initialization.
Two full streams did not finish within five minutes in either model.
