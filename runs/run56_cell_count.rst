=================================================================
Runs 56 to 58: the placed-cell check against 48,000, and latency
=================================================================

1. Placed-cell check
====================

``scripts/checks/cell_count.py`` compared the placed count with 68,400 at
0.75 to 1.25 times, the figure that run 03's failing count of 68,404 had set.
It now compares with the required about 48,000 at the same band (36,000 to
60,000 cells), and release 1.3's block misses it. The miss is listed in
``signoff/pending`` under ``cell_count``. ``make own-checks`` and ``make ci``
compare their results with that list through
``scripts/checks/listed_misses.py``. A listed miss is open, and any other
failure fails, a listed check that could not run included.

The first attempt at ``33d9084`` ran the check scripts inside a shell with
``-e``, so the first failing script ended the loop. CI at that commit
stopped on the placed count with exit status 2 after 999 s, and the
``make signoff`` started beside it was stopped by hand in routing.
``14669e8`` runs each script's command directly and keeps its log.

The counts of the two databases are given in the following table.

==========================  =========================  ======================
Cells                       Legalized placement        Final database
                            (run 57, ``3_place.odb``)  (run 56, ECO)
==========================  =========================  ======================
synthesized logic           56,753                     56,753
tie cells                   483                        483
port buffers                380                        380
repair buffers              2,715                      2,777
clock tree                  0                          1,695
hold buffers                0                          1,831
placed cells                60,331 (1.257)             63,919 (1.332)
spare cells with ties       1,120                      1,120
==========================  =========================  ======================

The synthesized logic alone is 1.18 times the requirement before any buffer
is added, so the miss comes from the RTL, and most of it from the window and
fence units (Lira-OCT Block Specification, section 7.5).

2. Runs
=======

Run 56 was ``make signoff`` at 10 threads in a fresh clone of ``14669e8``
with an empty build folder, beside runs 57 and 58. It took 6,621 s, and the
make target exited with status 0. The own checks gave the lines below, and
sign-off gave ``SIGNOFF PASS lira_oct: 29 passed; not applicable: lock,
frozen, antenna, levels, faults`` with run 53's figures (setup at SS +22.4
ps, hold at FF +7.9 ps, 9,144 um2, 136.6 mW), the committed views rebuilt
equal (4 of 4) and the record within 2% (21 of 21). The lock check found no
lock beside the clone. ``signoff lock`` in the project gave ``LOCK PASS``.

::

  pass    check-slvt
  open    check-cell-count       listed as cell_count: 63,919 placed cells ...
  pass    check-utilization
  pass    check-reserved-odb
  pass    check-reserved-gds
  pass    check-upper-layers
  pass    check-scan-shift
  pass    check-reset-x
  pass    check-spare-grid
  OPEN own_checks: 8 passed, listed misses check-cell-count

The run is slower than run 53 (4,893 s) because CI and the Verilator build
of run 58 ran beside it.

Run 57 was ``.ci/run`` in a fresh clone of ``14669e8`` with an empty HOME
and ``NUM_CORES=4``, beside run 56. It passed in 1,214 s. The check cases
gave every expected verdict, the placed count of the legalized placement
failed at 60,331 cells and was reported open under ``cell_count``, and the
early sign-off and two-copy check passed.

Run 58 was ``make latency-trace NUM_CORES=1``, the locked bench's
test=latency with a monitor and a behavioural clock gate, built by Verilator
in 415 s. The first four acknowledgments of the test, two on each pipe, gave
the stages of the following table, and the bench printed
``ack_latency_cycles 8``, the worst over the whole test.

====  ==================================================
Edge  Register that shows the acknowledgment
====  ==================================================
+0    ``ack_in`` transfer
+1    input register (``in_valid_q``)
+2    pipe queue, buffer bypassed
+3    window stage A
+4    stage D
+5    stage X
+6    stage Y
+7    window completion register (``cpl_count``)
+8    ``cpl_valid``
====  ==================================================

The Block Specification, section 7.3, and the Interface Specification,
section 11, give 8 cycles from these runs.

3. Not run
==========

No layout run was made for the document changes. The verdicts of the
monitor were read from its log and are not a check.
