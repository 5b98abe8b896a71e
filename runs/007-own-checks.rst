007: the project's own checks across both levels
================================================

``make checks`` ran after the whole sign-off runs of runs/005 and runs/006 (commit f0b7b22), on their
netlists, parasitics and reports.

============================================== ============================== ==========
Check                                          Result                         Limit
============================================== ============================== ==========
Flat timing, setup, SS, func                   +55.0 ps, outputs +213.5 ps    0 ns
Flat timing, hold                              -4.5 ps at ``wr_data[3]``, FF  0 ns
Clock insertion, flat, every flop and SRAM pin 472.3 to 550.4 ps (SS)         600 ps
Clock skew, flat, core domain                  78.1 ps (SS)                   100 ps
Modelled slice latency against flat            24.7 ps at most, 8 placements  25 ps
SLVT share                                     0% of 326,172 cells            25%
Hold buffers, slice and top                    4.89%, 3.62% of cell area      8%
Idle against full-load power, a slice          1.8% (0.129 against 7.370 mW)  15%
Idle against full-load power, the top          4.1% (standard cells)          15%
Scan shift through every chain, both levels    no bit wrong or unknown        all chains
Static drop as sign-off reads it               2.10% (top), 0.88% (slice)     2.0%, 1.0%
Slice alone, flat setup and hold               +55.0 ps, +5.8 ps              0 ns
============================================== ============================== ==========

.. code-block:: text

    kvg_top FF func hold: WNS -4.5 ps, TNS -27.2 ps, at wr_data[3]
    kvg_top SS insertion: 59262 sinks, 472.3 to 550.4 ps late, earliest 409.8 ps early, 48 macro pins
    kvg_top SS skew: 78.1 ps
    kvg_top SS model u_slice_0: min 242.8 against 218.1 flat, max 286.4 against 287.9 flat

The hold miss sits on the write-stream outputs. The top's own run reads +33.5 ps on those ports, because
sign-off counts port budgets from the mean clock arrival at the top's registers, while the flat run takes
the mean over every register of both levels, slice flops included, which arrive 30 to 40 ps later. Which
reference the flat check should use for the engine's ports is not settled, so the miss stands. Hold buffers on those outputs, as an
ECO on the routed engine, are the next step; it stands in ``signoff/pending`` under ``flat_timing``. The
modelled slice latency lies 24.7 ps above its flat value at the earliest sink, within the 25 ps but with no
margin. ``make checks`` ended ``CHECKS FAIL: check-flat check-ir``, the two misses above, with every other check
passing.
