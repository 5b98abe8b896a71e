006: the engine routed and signed off but for its supply drop
=============================================================

``make top-signoff`` took the engine from placement through the hand-placed clock trunk, the column taps
and the trees below them, routing to M7 with delay matching and hold repair on extracted routes, fill, the
final database and a GDS merged with the slice's. The whole sign-off with ``--record`` on commit f0b7b22
(RTL of b7edbb8, the slice of runs/005) ended in ``SIGNOFF OPEN kvg_top: 28 passed; open: ir``. Its figures
are in ``runs/signoff.csv``.

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.1031 % (at most 2), 14.7 mV at u_slice_0 (70.362, 227.157) [open: ...]
            fail drop/VSS: 2.1024 % (at most 2), 14.7 mV at u_slice_3 (501.93, 226.773) [open: ...]
    SIGNOFF OPEN kvg_top (not signed off): 28 passed; open: ir

=============================== ======================================================
Figure                          Value
=============================== ======================================================
Die                             572.4 x 286.2 um (0.164 mm2), 2:1
Setup slack (SS, func)          +124.4 ps
Hold slack (FF, func)           +8.9 ps
Clock latency, skew (top regs)  461 ps, 91 ps
Port skew, clock slew (TT)      81.5 ps, 31.8 ps
Cells, the top alone            23,729 logic, 47,812 placed
Cells, both levels              243,329
Power in the workload window    270 mW
Static drop                     2.10% on each rail, against the top's 2.0% share
Coverage, mutants               99.5% lines, 99.3% branches; 96.7% and 90%
=============================== ======================================================

The first whole run of the routed engine failed four checks. Structure and crossings needed entries in the
configuration (the descriptor's reserved bits, the ring handshake and the data it qualifies). The clock
stage's repair had removed the port buffer of ``part_valid``, and the flow now keeps every port buffer. The
drop read 2.32% on VDD and 2.14% on VSS with one feed point for each bump.

Two feeds of the bump model were tried in whole runs against the top's 2.0%:

============================================== =========== ===========
Feed                                           VDD         VSS
============================================== =========== ===========
one point a bump, 50 um pitch                  2.32%       2.14%
points every 2 um under each 16 um pad         2.10%       2.10%
============================================== =========== ===========

The worst drop sits where each slice's 46 mA enters the middle of its M6 supply strips, inside the slices
farthest from a bump. A third feed, a grid locked to the slices with a bump of each rail 12 um from every
slice centre but only 48 bumps a rail, read 2.45% and 2.40% in a run of its own and was dropped again, so the
committed feed is the one of the table's second row. More metal between the M9 straps and the slices' M6
pins is the next step. The drop stays listed in
``signoff/pending`` with its figure. The project's own checks across both levels are in runs/007.
