031: outline trials for release 4.0's area recovery
===================================================

Release 4.0 shrinks the engine's outline at the slices' 52% start (plan, section Area recovery). Each trial
started from release 3.1's synthesis netlists of both levels (the clean build of runs/027) and ran the
flow's own stages with the outline set from the environment, on the scripts of commit 30727d9 but for the
trials' outline values:

.. code-block:: text

   make -o BUILD/kvg_slice/synth.v BUILD=BUILD THREADS=4 slice-final OUTLINE_SPINE=S OUTLINE_MIDDLE_CHANNEL=M \
        OUTLINE_OUTER_CHANNEL=1.0 OUTLINE_END_BAY=0.5
   signoff run signoff/kvg_slice.toml -D build=BUILD -D period_ps=1111 --only timing --out BUILD/signoff/kvg_slice
   make ... slice-views top-place top-final      (the top's synthesis netlist kept with -o)

The slice's views are written on that timing run's extraction, as in the flow. T3b's views target found the
timing run's report older than the slice's GDS and ran the slice's whole sign-off instead (PASS, 30
passed). Figures are the flow's own reports: the spine's window use of the global router after
placement (``spine_congestion.txt``) and at the routing stage's global route (``route_spine.txt``), both
counted against all tracks, and the final reports at SS and FF on the flow's extraction.

.. list-table::
   :header-rows: 1
   :widths: 9 10 14 13 13 12 12 17

   * - Trial
     - Spine, um
     - Channels, um
     - Slice, um
     - Die, um2
     - Placed window M4 / M6, %
     - Routed window M4 / M6, % (worst cut)
     - Flow's final setup SS / hold FF, ps: slice; top
   * - 3.1
     - 57.24
     - 10.044 (all)
     - 133.81 x 114.48
     - 163,821
     - 80.2 / 81.2
     - 83.5 / 83.1 (59.8)
     - +40.9 / +5.9; +41.3 / +6.9
   * - T1
     - 57.24
     - 1.026 / 10.098 / 1.026
     - 136.78 x 111.78
     - 157,697
     - 77.3 / 74.9
     - 83.3 / 80.0 (60.7)
     - +38.5 / -8.5; +39.8 / +4.0
   * - T2
     - 51.84
     - 1.404 / 10.044 / 1.404
     - 135.11 x 112.86
     - 154,079
     - 79.3 / 79.5
     - 83.8 / 82.7 (64.6)
     - +33.2 / +7.4; +47.1 / +7.5
   * - T3
     - 46.44
     - 1.134 / 8.046 / 1.134
     - 134.08 x 113.94
     - 150,503
     - stopped in pin placement
     - 
     - +42.7 / +8.4; not built
   * - T3b
     - 45.36
     - 1.296 / 10.368 / 1.296
     - 133.49 x 114.48
     - 150,503
     - 77.8 / 77.6
     - 83.5 / 80.5 (70.5)
     - +43.3 / +5.1; +76.2 / +10.2

What each trial showed
----------------------

T1 takes the outer channels and the end bays, which hold nothing, down to about 1 um, and reshapes the slice
to fill the 2:1 die at 52%. Its first floorplan drew M7 straps for each half of the engine and none over
the middle channel, and the grid generator then put a pair of its own on the channel's centre line, the
clock trunk's track (review row AR-3). One pair half a pitch either side of the centre line, as in release
3.1, took its place. The slice met setup but missed hold at the partial link's input register
``part_data_q[119]`` by 8.5 ps at FF and 11.3 ps at SS in the sign-off's timing run: its gated branch reaches
the register 45 ps after the mean arrival that the port budget counts from, and the routing stage's repair
on global-route wires left it at +10 ps, 20 ps more than the extraction gave. T2 and T3b, from the same
netlist and scripts, had no such miss. It shows that the slice's hold repair at the routing stage rests on
an estimate that can be 20 ps off at an input register of a late branch.

T2 lowers the spine by one M6 strap pitch and a half (5.4 um). The worst cut rose from 59.8% to 64.6%, about
as the track count fell (10%), but the worst windows did not: they lie at the lower row's pin edge and beside
the middle channel, where the wires fan out of the slices' pins, and they stayed at 83 to 84%. Its placement
showed the top's spare grid reaching only 40.9 um at the spine's ends, since the columns were phased on the
middle alone (review row AR-4); with the grid fitted to the outline every row site lay within 27.2 um of a
group.

T3 goes for the goal with a 46.44 um spine and an 8 um middle channel, and stopped in pin placement: the 284
south pins had 270 places on M5 and M7 between the slices' edges (review row AR-2). T3b keeps the middle
channel at 10 um and lowers the spine to 45.36 um instead, which gives the same die. The worst cut rose to
70.5% of M4, the worst window to 83.5%, under the 85% bound and no higher than release 3.1's. Setup at the top
was better than release 3.1's (+76.2 ps): the engine is 23.8 um narrower and 11.9 um lower, so the spine's
longest paths are shorter. Every row site lay within 25.3 um of a spare group.

T3b meets the goal (150,503 um2 against 150,700, -8.1%) at a 51.8% start, so the release takes its outline.
Its slice's whole sign-off passed (30 passed, setup +51.6 ps at SS, hold +6.4 ps at FF). The drop of T3b's
engine is in the release's sign-off (runs/032); its power and drop checks on the trial's layout first
failed because the [power] table still held release 3.1's bump positions, which ``bump_sources.py`` wrote
anew from T3b's routed DEF.

Not run on the trials: the engine's flat timing, its view check, the clock report and the cell mix. Those
run on the release's clean build.
