001: first synthesis of the slice, and the number of merge lanes
================================================================

The first synthesis of the whole slice ran on the RTL of commit 5be9b9d (the merge unit of c94ad05), at
1.25 ns with the slow-corner libraries, with two merge lanes. It gave 25,815 cells, 5,391 registers and
9,896 um2 including the 6,203 um2 of the six SRAMs.

The lanes are the largest unit, so we compared both settings on the same later RTL (about commit 6085b6d):

============== ======== ========== ============== =========================
MERGE_LANES     cells    registers  area (um2)     distance from 26,000 cells
============== ======== ========== ============== =========================
2               27,402   5,946      10,210         1,402 over
1               22,769   5,301      9,563          3,231 under
============== ======== ========== ============== =========================

Two lanes come nearer the specification's 26,000 cells a slice, and one lane could not meet the merge rate
anyway (128 cycles a partial against 64), so ``MERGE_LANES`` stays at 2. The one-lane netlist was built in a
scratch copy of the package and is not kept.
