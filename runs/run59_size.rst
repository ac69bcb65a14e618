=====================================================================
Runs 59 to 61: the locked size setting of 48,000 on release 1.3
=====================================================================

1. Size check
=============

The locked limits file sets ``cells = 48000``, about 48,000 placed cells
with two pipes. Sign-off takes it as the planned size and passes the
synthesized netlist at up to 1.5 times it, 72,000 cells, buffers and ties
aside. The block, its RTL and its layout are release 1.3's (commit
``203dfcc``); only the limits file and documents changed.

Run 59 was ``signoff run signoff/lira_oct.toml --only size -j 4`` at commit
``7151c7c``, in the clone of run 56, on that run's synthesized netlist
(``1_2_yosys.v``, built from an empty build folder at ``14669e8``, whose
RTL is ``203dfcc``'s). It gave:

::

  PASS  size         2 of 2 items passed, 38 s
  figures: synth_cells=63241

  mapped  pass  0 cell types with no Liberty and no [[macro]] entry
  cells   pass  56881 cells (at most 72000), buffers and ties aside; 48000 planned

The 63,241 synthesized cells of the record equal those of
``runs/signoff.csv``; 56,881 of them are counted against the bar once
buffers and ties are set aside. The size check compares the synthesized
netlist only. The placed cells are compared with 48,000 by
``scripts/checks/cell_count.py`` at 0.75 to 1.25 times, and release 1.3's
63,919 miss that band (``runs/run56_cell_count.rst``).

2. Sign-off and CI
==================

Run 60 was ``signoff run signoff/lira_oct.toml -j 10`` at ``7151c7c`` in
the same clone, on run 56's build (release 1.3's block), with the locked
limits of that commit. It took 1,336 s and gave ``SIGNOFF PASS lira_oct: 29
passed; not applicable: lock, frozen, antenna, levels, faults``. The size
check gave the two items of run 59 again, and the record check found every
figure within 2% of ``runs/signoff.csv`` (21 of 21): setup at SS +22.4 ps,
hold at FF +7.9 ps, 9,144 um2, 136.62 mW, 63,241 synthesized cells. The
lock check found no lock beside the clone; ``signoff lock`` in the project
gives ``LOCK PASS`` with the new limits file.

Run 61 was ``.ci/run`` in a fresh clone of ``7151c7c`` with an empty HOME
and ``NUM_CORES=4``, beside run 60. It passed in 1,409 s. The check cases
gave every expected verdict, the legalized placement's count failed at
60,331 cells (1.257) and was reported open under ``cell_count``, and the
early sign-off and the two-copy check passed.

3. Not run
==========

No layout run was made: the limits file and documents changed, and the
block did not. The own checks of the final database were not run again;
run 56 gave them at ``14669e8`` on the same database, with the placed-cell
count missed as listed.
