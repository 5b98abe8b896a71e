003: the engine through placement
=================================

``make top-place`` ran synthesis of ``kvg_top`` with the slices as black boxes timed by the placed slice's
Liberty view, the floorplan, the scan swap, global placement, scan stitching, repair at the slow corner and
detailed placement, on the RTL of commit 6085b6d. The slice views came from the placed slice of about 22:40
(123.12 x 124.20 um), before the slice was reshaped, so the die below is that outline's. Clocks are ideal.

=============================== ===========================================================
Item                            Result
=============================== ===========================================================
Synthesized cells               23,747 (12,001 registers, 81 clock gates)
Die                             611.28 x 305.64 um (2:1), channels 10.368 um, spine 57.24 um
End bays                        43.6 um west, 44.1 um east, almost empty
Scan chains                     5,823 and 5,823 flops (clk), 355 (ring_clk)
Setup WNS, TNS (SS)             +230.4 ps, 0
Hold WNS (ideal clocks)         +11 ps or better
Spine use (route estimate)      M4 77.6%, M6 76.0% in the worst 4 um window, no overflow
Early sign-off                  SIGNOFF PARTIAL, nothing failed
=============================== ===========================================================

The worst paths run from ``fab_req_ready`` through the grant into the request arbiter's queue counters, which
is the ready that DR-1 sends straight into the output register's load enable.

The end bays took 13% of the die, so the slice was reshaped to about 21 um wider than tall (runs/004). With
the new outline the engine comes to about 572 x 286 um. The top was not placed again with it in this run.
