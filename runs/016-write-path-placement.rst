016: release 2.0, the new write path at placement
================================================

Release 2.0 replaces the two write slots a slice in each column with grants from the write port and one
ten-entry buffer at the east end (specification, section Write path). Before routing we compared the
engine's placement with release 1.1's, whose top placement is release 1.0's, since 1.1 changed the
routed engine by ECO only. Both were placed by the same ``flow/kvg_top/place.tcl`` with the same density
and floorplan. Release 1.1's figures come from the release build of runs/014 (the rebuilt release 1.0 engine
in ``build/release-1.0``), release 2.0's from the working build at commit ec30b06, with the slice of that
commit laid out anew (slice setup +54.8 ps at SS and hold +5.8 ps at FF in the flow's final report).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After placement
     - Release 1.1
     - Release 2.0
   * - Top registers (synthesis)
     - 12,001
     - 9,441
   * - Top cells (synthesis)
     - 23,754
     - 21,485
   * - Standard cells placed, without taps
     - 36,066
     - 31,717
   * - Buffers and delay cells placed
     - 12,320
     - 10,232
   * - Of those in the spine (y 114.48 to 171.72 um)
     - 11,471
     - 9,413
   * - Cell area, utilization of the free sites
     - 129,170 um2, 79%
     - 128,043 um2, 78%
   * - Worst setup slack, ideal clocks
     - +181.5 ps (``fab_req_ready`` to a request queue)
     - +167.2 ps (promised count to a waiting count)
   * - Spine M4 use, mean and worst window
     - 41.1%, 80.0%
     - 35.6%, 79.3%
   * - Spine M6 use, mean and worst window
     - 40.8%, 81.6%
     - 35.9%, 83.4%
   * - Worst cut across the spine, M4 / M6
     - 64.7% / 62.5% at x = 235.4 um
     - 52.2% / 51.1% at x = 279.3 um
   * - Windows over 85%
     - 0
     - 0

The windows are 7 x 7 global-routing cells over the spine (``reports/spine_congestion.txt``). The spine's
mean use fell by about 5 points on both layers, since the chain of 269-bit stages now carries one beat a
column instead of two two-entry buffers a column and two slots a slice. The worst window moved to the middle
channel at x = 279.3 um, where the descriptor, ring and partial links meet the spine, and is 1.8 points higher
on M6 there. That channel was not changed. The port buffer sits as one block at the east end next to the
``wr_`` pins (picture ``016-top-place.png``, made by ``make top-picture`` from ``build/kvg_top/3_place.odb``),
and the column stages near their slices' write pins.

The worst path is the arbiter's: the promised count (``in_flight``) through the room test into the grant
and the waiting count. In the first synthesis of this RTL the arbiter's round robin began at a binary
pointer and reached the waiting counts through a rotate, a priority search and a nine-bit subtract, which
synthesis timed at -142 ps. The ready bits are now registered beside the counts, the pointer is a mask, and
both next counts are formed ahead of the grant, so synthesis reads +96.8 ps for the whole top and the
arbiter is at +167.2 ps after placement.

Not judged here: the two one-cycle grant paths along the whole spine (the port's grant register to column
0's grant register, column 0's request registers to the waiting counts) are not among the 20 worst paths
after placement. Their slack at the final database is given with the route's figures.
