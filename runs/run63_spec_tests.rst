=====================================================================
Runs 62 to 67: document status and the directed interface tests
=====================================================================

1. Documents and CI
===================

Commits ``cd3051d`` and ``418a40c`` changed documents and comments only:
releases 1.0 to 1.2 are no longer called signed off, and the hand-off
database is called the release database. Run 62 was ``.ci/run`` in a fresh
clone of ``418a40c`` with an empty HOME and ``NUM_CORES=4``. It passed in
1,445 s, with every check case at its expected verdict and the legalized
placement's count open at 60,331 cells under ``cell_count``.

2. First directed bench
=======================

The directed bench of ``tests/spec/`` was written from the Interface
Specification without the RTL. Its first version offered operations back to
back only in op_in_depth. Run 63 built it with Verilator at 4 threads on the
working tree of ``418a40c`` and ran the eight tests: all passed. The same
build with seed 7 mutant 108 applied to ``lira_op_merge.sv`` passed all eight
as well, so the test did not catch the mutant.

::

  SPEC PASS op_in_depth
  SPEC PASS credit_r2
  ...
  SPEC PASS interrupted_cmd

The mutant lowers ``op_in_ready`` only when the head of the input register
waits and no offer is taken in that cycle, which back-to-back offers never
give.

3. Rounds with idle cycles
==========================

Run 64 added rounds with 1, 2 and 3 idle cycles between offers and one with
0 to 4 from a fixed seed. They failed on the design:

::

  SPEC FAIL op_in_depth: cycle 4510: pipe 0 alone, 1 idle cycle: op_in
  accepted 8 operations behind a full window before op_in_ready fell,
  expected 9 (and 3 more)

A trace of the issue stages (``make depth-trace``, sampled before each
``clk_core`` edge) showed where the ninth place went:

::

  cycle 4110 ... valid 1 ready 1 head 1 skid 0 | pipe 0 queue 4 read 1 fetch 0 stamp 1
  cycle 4111 ... valid 0 ready 0 head 1 skid 1 | pipe 0 queue 4 read 1 fetch 0 stamp 1

The waiting operation sits in I2 (``stamp``), the next operation of its
stream in the first read stage (``read``), the second read stage
(``fetch``) is empty and the queue is full. The first read stage does not
read the stream held in I2, whose NEXT write would meet the read. In the
back-to-back rounds the follower reaches the second read stage in the same
cycle as the waiting operation enters I2, and the count is 9. The input
register held two operations when ``op_in_ready`` fell in every round.

Section 3.2 of the Interface Specification had been written from the
back-to-back case. The depth behind a wait is no requirement of the block,
so the section now gives five in that case, Block Specification 2.3 states
the read rule, and the RTL is unchanged. op_in_depth now expects the count
that the corrected text gives for each round and has a round with another
stream of the same pipe, which must reach 9.

4. Final bench and the mutant
=============================

Run 65 ran ``make spec-tests``, ``make spec-tests-mutant`` and ``make
depth-trace`` at 4 threads on the tree of ``a0752eb``. The eight tests passed
in 92 s, 1 min 27 s of it the Verilator build. The counts were:

========================================  ========  ====
Round                                     Expected  Seen
========================================  ========  ====
pipe 0, back to back                      9         9
pipe 1 behind pipe 0, back to back        9         9
pipe 0, 1 idle cycle                      8         8
pipe 1, 2 idle cycles                     8         8
pipe 1 behind pipe 0, 3 idle cycles       8         8
pipe 0 behind pipe 1, 0 to 4 idle cycles  8         8
stream 2 behind stream 0, 1 idle cycle    9         9
op_out held, 1 to 4 idle cycles           --        11
========================================  ========  ====

In the stream 2 round the trace shows ``fetch 1`` when ``op_in_ready``
fell. With mutant 108 the target reported:

::

  caught mutant 108: SPEC FAIL op_in_depth: cycle 4509: pipe 0 alone, 1 idle
  cycle: op_in accepted 7 operations behind a full window before op_in_ready
  fell, expected 8 (and 5 more)

The six failing rounds are the five with idle cycles and the round with
``op_out`` held, where ``op_in_ready`` fell after a cycle with no accepted
offer. With the mutant's line replaced by an equivalent rewrite
(``~skid_load & ~skid_valid_q``) in a scratch copy, the target failed as it
must: ``mutant 108 not caught: exit status 0, verdict 'SPEC PASS
op_in_depth'``.

The other seven tests cover items of the Interface Specification that had
been written from observations and not simulated here: the credit count
from R2 (5.2), ERROR for every core register in reset (7.1), DISABLE during
a wait (3.2), the released operation and the channel (3.3, 8.1), the busy
window (6.3), one stream's rates (11) and the interrupted command (9.3).
Each passed.

5. CI and make signoff
======================

Run 66 was ``.ci/run`` in a fresh clone of ``a0752eb`` with an empty HOME and
``NUM_CORES=4``. It passed in 1,306 s, with the eight ``SPEC PASS`` lines
after the check cases.

Run 67 was ``make signoff`` at 10 threads in a fresh clone of ``a0752eb``
with an empty build folder, beside run 66. It took 6,784 s (route 2,918 s)
and exited with status 0:

::

  caught mutant 108: SPEC FAIL op_in_depth: cycle 4509: pipe 0 alone, 1 idle
  cycle: ...
  OPEN own_checks: 8 passed, listed misses check-cell-count
  SIGNOFF PASS lira_oct: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The block was rebuilt with run 53's figures: setup at SS +22.4 ps, hold at FF
+7.9 ps, 9,144 um2 of cells, 136.62 mW and 63,241 synthesized cells. The
committed views were rebuilt equal (4 of 4), and the record check passed
21 of 21. The placed-cell count missed at 63,919 cells (1.332), as listed.
The lock check found no lock beside the clone.

6. Not checked
==============

The round with ``op_out`` held checks no count, because the specification
gives no depth for the output channel. stream_rates ties each
acknowledgment to an operation that has left; with acknowledgments offered
in every cycle, an early version of the test saw 167 operations and 333
acknowledgments per 1,000 cycles, for which section 11 gives no figure. The
mutant case is not part of CI; ``make signoff`` runs it.
