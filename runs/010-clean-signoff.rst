010: both levels signed off from a clean checkout
=================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 63e4fc1 with an empty
``build/``. It rebuilt the slice from synthesis to GDS and its views, ran the slice's whole sign-off, rebuilt
the engine from synthesis to the merged GDS, ran the engine's whole sign-off, wrote the engine's views and
then ran every own check. The clone stood outside the project's usual folder, so the ``lock`` check had no
locked copy to compare with and reads N/A in both runs. The same commit's lock check passed in CI, which ran
beside it (``bash .ci/run`` with an empty HOME, 17 min 34 s on 8 threads while the sign-off shared the
machine). ``--record`` wrote the figures of both levels into ``runs/signoff.csv``, which is the only file
that the run changed in the clone, so the clock reports call the checkout one "with local changes".

The run took in the changes since runs/005 to 009: the engine's eight core scan chains (CR-1), the M7 pair over
every slice centre (runs/009), the slice views with derated clock tree paths (runs/008), the row pair taken off
the engine's north and south edges, and the route stage's hold repair to 12 ps beyond every port budget.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS kvg_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS kvg_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

    kvg_top
    PASS  ir           2 of 2 items passed, 874 s
            pass drop/VDD 1.6359 % (at most 2), 11.5 mV at u_slice_1 (214.218, 227.157)
            pass drop/VSS 1.5261 % (at most 2), 10.7 mV at u_slice_3 (501.93, 226.773)
    PASS  drc          3 of 3 items passed, 2319 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 8 s

=============================== ======================== ======================== ====================
Figure                          Slice (runs/005)         Slice (this run)         Engine (this run)
=============================== ======================== ======================== ====================
Setup slack, SS                 +55.4 ps                 +55.4 ps                 +127.9 ps
Hold slack, FF                  +5.7 ps                  +5.7 ps                  +8.2 ps
Clock latency, skew             274 ps, 27.7 ps          274 ps, 27.7 ps          465 ps, 104.6 ps
Port skew, clock slew (TT)      19.3 ps, 25.8 ps         19.3 ps, 25.8 ps         84.2 ps, 30.1 ps
Synthesized, placed cells       27,456, 34,795           27,456, 34,795           23,736, 47,775
Power in the workload window    32.5 mW                  32.5 mW                  269.9 mW
Static drop                     0.88%                    0.88%                    1.64% VDD, 1.53% VSS
=============================== ======================== ======================== ====================

The slice came out identical to runs/005, its DEF byte for byte. The engine's worst hold in its own run is an
internal scan path (``u_reg_file.hard_rst_n_prev`` to ``u_reg_file.ring_rdata[24]``, +8.2 ps at FF); every
port holds by at least +34.7 ps at FF in that run. Its clock skew is counted by the sign-off over the top's own
registers together with the slice pins, and the flat skew is in the clock report below.

Drop by layer
-------------

``checks/ir_split.py`` on this run's ir report, at the worst node of each rail, against the routed engine of
runs/006 (VDD at ``u_slice_0``, VSS at ``u_slice_3``):

=========== ============ =========== ============ ===========
Layer       VDD, 006     VDD, 010    VSS, 006     VSS, 010
=========== ============ =========== ============ ===========
M6          8.81 mV      4.46 mV     8.37 mV      3.04 mV
M7          1.26 mV      1.06 mV     0.86 mV      1.18 mV
M8          3.52 mV      4.90 mV     2.62 mV      3.44 mV
M9          0.75 mV      0.66 mV     2.54 mV      2.58 mV
Vias        0.52 mV      0.54 mV     0.6 mV       0.74 mV
Drop        14.7 mV      11.45 mV    14.7 mV      10.68 mV
=========== ============ =========== ============ ===========

Own checks
----------

Excerpts of the log of ``make checks``, which ran after both sign-offs on the same build. The clock reports
of both corners are committed as ``runs/010-clock-report-SS.txt`` and ``runs/010-clock-report-FF.txt``,
copied unchanged from the run.

.. code-block:: text

    == check-flat      flat_timing of kvg_top: PASS
      FF func reference clk: 282.8 ps, mean of 11646 registers; 951 port registers from 273.1 to 294.0 ps
      SS func setup: WNS 55.0 ps, at u_slice_2/u_merge.u_exp.scaled[30]$_DFFE_PP_/D
      FF func hold: WNS 6.9 ps, at u_slice_4/u_merge.g_lane[1].u_lane.u_mul_old.s1_nan$_DFF_P_/SI
      FF func ports wr_ outputs (270): setup 408.4 ps at wr_data[29], hold 26.4 ps at wr_data[150]
      FF func ports ring_ inputs (66): hold 24.2 ps at u_ring_node.u_skid.pin_data[33]$_DFF_P_/D
      FF func between the levels hold: 20.8 ps
    == check-clock     clock_report of kvg_top: PASS
      SS insertion 477.9 to 552.5 ps late, skew 74.6 ps; FF 290.5 to 350.6 ps, skew 60.1 ps
      SS model u_slice_3: min 228.2 against 225.6 flat, max 297.9 against 296.7 flat (the largest gap, 2.6 ps)
    == check-cells     cell_mix: PASS
      kvg_slice hold buffers 4.89%, kvg_top hold buffers 4.22%, engine SLVT 0 of 326135 cells
    == check-power     idle_power: PASS
      kvg_slice idle against full load: 1.8%; kvg_top idle against full load: 4.1% (limit 15%)
    == check-scan      scan_shift: PASS
      41 engine chains and 4 slice chains, 0 wrong, 0 unknown; the top's core chains 1,455 or 1,456 flops
    == check-slew      clock_slew: PASS (no clock-path slew limit in the constraints)
    == check-ir        ir_report: PASS (slice 0.878%, top 1.636%)
    == check-lef       lef_gds: PASS (both levels)
    SIGNOFF AND CHECKS PASS
    real 83m53.956s

What was not run
----------------

The sign-off's lock check could not compare in the clone (see above). The engine's Liberty view is checked
against nothing, and the hand-off netlist is the flow's own, with fill and tap cells, not the export that the
sign-off proved equal to the RTL.
