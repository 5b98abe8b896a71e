002: the slice through placement
================================

``make slice-ci`` on commit da4bbe7 (RTL of 6085b6d) ran synthesis, the floorplan with the scan-flop swap,
global placement, scan stitching, repair at the slow corner and detailed placement, then the equivalence
check, the floorplan and scan target check and the early sign-off. Clocks are ideal, so slack is an
estimate until the clock tree exists.

=============================== =======================================================
Item                            Result
=============================== =======================================================
Synthesized cells               27,285 (5,946 registers), 10,220 um2 with the macros
Core                            122.04 x 123.12 um, 456 rows
Utilization                     51.8% at the floorplan, 54.7% after repair
Setup WNS, TNS (SS)             +34.4 ps, 0
Hold WNS (ideal clocks)         +5.4 ps
Scan chains                     4 chains of 1,486 to 1,487 flops, scan_en to 5,953 pins
Equivalence to the RTL          equivalent (11 s)
Floorplan and scan targets      all met
Early sign-off                  SIGNOFF PARTIAL, nothing failed
=============================== =======================================================

The worst path runs from the register file's read data through the first stage of a lane's multiplier:

.. code-block:: text

    u_merge.u_rf.u_macro/rdata_out[42] (fakeregfile_64x64)   239.8
    ... eleven full adders of the partial-product tree ...
    u_merge.g_lane[1].u_lane.u_mul_old.s1_middle[31]        slack 34.4 (MET)

The slice is 123.12 um tall against the plan's 102.6 um, because the standard-cell area came out at about
4,600 um2 against the plan's 3,300. The width stays at 122.04 um, and the top's floorplan uses the new
height. Hold repair, the clock tree and routing were not run.
