005: the slice signed off
=========================

After the figures of run 004 were recorded in ``runs/signoff.csv`` and the last pending row removed, a
whole ``signoff run signoff/kvg_slice.toml`` on commit fa19cce (RTL of b7edbb8) ended in
``SIGNOFF PASS kvg_slice: 28 passed``. Frozen, antenna, rebuilt, levels, goals and faults have nothing to
judge at this level.

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS kvg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=============================== ======================================================
Figure                          Value
=============================== ======================================================
Setup slack (SS, func)          +55.4 ps
Hold slack (FF, func)           +5.7 ps
Clock latency (SS), skew        274 ps, 27.7 ps
Port skew, clock slew (TT)      19.3 ps, 25.8 ps
Static drop                     0.88% (6.1 mV) against 1.0%
Power in the workload window    32.5 mW, 28.1 mW of it in the macros
Cells placed, synthesized       34,795, 27,450
Core                            132.73 x 113.40 um
Coverage, lines and branches    99.2%, 99.2%
Mutants caught                  90% of all, 95% in control logic
=============================== ======================================================

The project's own checks on the slice alone (``make check-flat-slice check-clock-slice`` and the others in
``checks/``) gave setup +55.0 ps and hold +5.8 ps in flat timing, 4.9% hold-cell area, no SLVT cell, and idle
power 1.8% of full load for one slice. The modelled slice latency in the slice's own view (232.6 and 276.1 ps
at SS) lies within 15 ps of its flat value there. All eight placements inside the engine are measured only
once the engine is signed off.
