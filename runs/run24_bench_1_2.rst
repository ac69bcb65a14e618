=========================================
Runs 24 to 30: bench of release 1.2
=========================================

1. Draws before the tests, run 24
=================================

Run 24 took the mutant check of release 1.2's bench at ``c9d3653`` on two
draws, with the commands below, from the project's root after ``make
eco-rtl``.

::

   signoff run signoff/lira_oct_eco.toml --only design,bench,coverage,mutants
   signoff run signoff/lira_oct_eco.toml --only design,bench,coverage,mutants --seed 7

The default draw gave 28 of 30 in the all class and 17 of 20 in control, as
in run 23. The ``--seed 7`` draw, whose folder from the earlier run had not
been kept, was run again and gave the same 23 of 30, with 18 of 20 in
control (the earlier record named one control survivor; the draw has two,
102 and 108).

::

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
   note: survivor 3 (all): rtl/lira_fence.sv:207: ... rst stuck at 0 ... entry_tail

2. Metal-only stage on the RTL patch alone, run 25
==================================================

The metal-only stage listed every patch of ``eco/`` as its input, so a bench
patch would have rerun it. At ``55a6519`` it depends on the RTL patch and
its own scripts only. Run 25 was ``make metal-eco NUM_CORES=10`` in a
checkout of ``55a6519`` on a copy of run 23's build folder. Every base stage
was up to date by content, the changed input list reran the stage in
1,076 s, and ``scripts/base_digest.tcl`` on the new ``metal/6_final.odb``
gave the digest of runs 22 and 23.

::

   BASE_DIGEST 3aed54995a75d881a1f04190943c957a04e116383bd2a139f45a0f3866864300
   base_compare: 56 rows equal

The final netlist was byte for byte run 23's. At ``480d6f0``, with the bench
patch added, ``make metal-eco`` and ``make eco-synth`` printed ``up to
date``.

3. Draws after the tests, runs 26 and 28
========================================

The tests of the Lira-OCT Verification Plan, section 3.3, were written for
the 14 survivors of run 24 and landed at ``480d6f0``. Run 26 took the same
two draws, then the fresh draw ``--seed 23`` once, at that commit. Three
tests for the survivors of ``--seed 23`` then landed at ``a654c10``, and run 28
took the three draws again there.

=============  =======  ==========  ==========  ==========
Draw           Class    Run 24      Run 26      Run 28
=============  =======  ==========  ==========  ==========
default        all      28 of 30    30 of 30    30 of 30
default        control  17 of 20    19 of 20    19 of 20
``--seed 7``   all      23 of 30    27 of 30    27 of 30
``--seed 7``   control  18 of 20    18 of 20    18 of 20
``--seed 23``  all      --          26 of 30    29 of 30
``--seed 23``  control  --          18 of 20    18 of 20
=============  =======  ==========  ==========  ==========

The ``--seed 23`` figure of the draw is run 26's. Run 28's counts the three
tests written after it.

::

   PASS  mutants      2 of 2 items passed, 355 s
           note: survivor 14 (all): .../rtl/lira_regfile_1r1w.sv:23: ... inverted at pin wclk of u_ingest.g_ack_buf[0]...
           note: survivor 91 (control): .../rtl/lira_ingest.sv:98: ... in the logic of u_ingest.bypass_to
           note: survivor 93 (control): .../rtl/lira_ingest.sv:99: ... in the logic of u_ingest.bypass_to

Coverage went from 843 of 847 lines and 374 of 379 branches to 845 of 847 and
376 of 379. The ring-reset arm of the core port's decode state is reached.
The bench figures stayed at 666, 999 and 8. Bench-only runs at ``a654c10``
took 4.88, 5.66 and 5.72 s of simulator CPU time for all 12 runs on an idle
machine; the same runs vary by up to half between repeats here.
``make fence-proofs`` on the files of ``480d6f0``, which ``a654c10`` keeps,
proved fence mutants 3 and 104 against the original unit in 15 to 22 min
each, and its control mutant failed the miter at step 6.

4. Partial sign-off, runs 27 and 29
===================================

Run 29 was the following command at ``a654c10``, in a checkout on a copy of
run 23's build folder after ``make eco-rtl``, at 6 threads. It took 8 min
11 s. Run 27 was the same at ``480d6f0`` and passed the same four checks in
7 min 20 s.

::

   signoff run signoff/lira_oct_eco.toml --only bench,gatesim,coverage,mutants --record

::

   PASS  bench        16 of 16 items passed, 89 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  gatesim      24 of 24 items passed, 402 s
   PASS  mutants      2 of 2 items passed, 489 s
   N/A   record       6 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL lira_oct (not signed off): 4 passed; not applicable: record; ...

Every run passed on release 1.2's synthesized netlist and on its final
netlist, from three random starts and from all ones. The six bench figures
were written with the values already in ``runs/signoff.csv``, so the file did
not change.

5. CI, run 30
=============

Run 30 was ``.ci/run`` in a fresh clone of ``a654c10`` with an empty HOME
and ``CI=true``, on an otherwise idle machine. It ran ``make ci NUM_CORES=4``
and passed with exit status 0 in 1,081 s (18 min 1 s; 36 min 28 s of user
time). The mutant check took 176 s at the machine's cores, and the flow
stages 177, 81, 280 and 105 s from synthesis to legalized placement, after
which the floorplan check passed and its moved-pin case failed as it must.
``signoff run --early`` on the placed database and the two-copy integration
check with its failing placements passed. Release 1.1's CI took 1,187 s.

6. Not checked
==============

The ``--seed 23`` figure stands as it came in run 26. The short ring cycle
of ring_reset_in_decode_cycle lies outside the specified ring period and
stands in for two synchronizer bits that resolve one core cycle apart. The
proofs of the fence mutants assume input rules of ``lira_issue`` that are
not proved, and the proofs for seed 7 mutant 102 and ``--seed 23`` mutants 14
and 93 are written out and not checked by a tool. Shift mode is not
simulated.
