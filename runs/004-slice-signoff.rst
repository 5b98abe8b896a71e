004: the slice routed and signed off, twice
============================================

``make slice-signoff`` took the slice from placement through the clock tree, hold and setup repair, global
and detailed routing to M6, fill, the GDS and the views, and ran the whole sign-off. Each run took about
14 minutes on 8 threads.

The first run used the earlier floorplan (core 122.04 um wide). It failed four checks:

=========================== ====================================================================
Item                        Cause and fix
=========================== ====================================================================
structure:unread_input      ``part_last`` is read only by an assertion; allowed with that reason
ir:drop/VDD 1.15%           one M5 strap fed the register file's supply stripes; the new outline
                            puts two across it
mutants:all 73.3%           the bench lacked rounding-tie, zero-sign, huge-value and turn tests;
                            added (``merge_stream.hex``, flush between pages)
record:run                  no row in ``runs/signoff.csv`` yet
=========================== ====================================================================

Before it, detailed routing found no access point on any macro pin (1,347 pins), because the macros stood
off the M4 track pitch of 0.048 um. The floorplan now snaps every macro onto it.

The second run used the current floorplan (core 132.73 x 113.40 um) and found no layout or timing failure:

=============================== ======================================================
Item                            Result
=============================== ======================================================
Setup WNS (SS, func)            +55.4 ps
Hold WNS                        FF +5.7 ps (input port path), SS +15.4 ps
Clock insertion (SS, mean)      274 ps, skew 27.7 ps, port skew 19.3 ps
Hold cells                      4.9% of cell area
Router violations, antennas     0, 0 (the kit has no antenna rules)
DRC, LVS                        0 (beyond the kit's stock markers), pass
Static drop                     0.88% against the slice's 1.0%
Power (workload window)         32.5 mW
=============================== ======================================================

Hold at FF is the thinnest margin and sits on an input port path. Flat timing across both levels may take
4 to 6 ps of it, which the project's flat timing script must show.
