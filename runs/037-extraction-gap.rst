037: the flow's extraction against the sign-off's on release 4.0's slice
========================================================================

The slice's route stage repairs hold on global-route estimates only. In trial T1 of runs/031 that left an
input register of the partial link at +10 ps, which the extraction then put at -8.5 ps at FF. Release 4.1 adds
a hold repair on extracted wires after detailed routing, at FF, with setup held at SS. Its margins have to
cover how far the flow's own extraction and timing session lies from the sign-off's, and we measured that
endpoint by endpoint on release 4.0's slice.

What was run
------------

``make extraction-gap`` with the scripts of commit c6addfe and ``CHECK_THREADS=4``, on release 4.0's clean
build (layouts of 8d47e56, the slice's ``final.def`` 3095df2c...) and its sign-off run:

.. code-block:: text

   make extraction-gap EXTRACTION_GAP_SLICE=BUILD/kvg_slice EXTRACTION_GAP_SIGNOFF=BUILD/signoff/kvg_slice

``checks/extraction_gap.tcl`` loads the slice's ``final.odb`` as the flow's late stages do
(``flow/kvg_slice/corners.tcl``, SS and FF in one session), reads the flow's ``final.spef`` and the
constraints in the order of ``flow/final.tcl``, and writes the worst path of every endpoint at both corners.
``checks/extraction_gap.py`` pairs each endpoint with the sign-off's slack of the same pin and check in
functional mode (``timing/func/FF`` and ``SS``), and prints the gap (the sign-off's slack minus the flow's)
on each side's worst 100 hold endpoints at FF and setup endpoints at SS. The margin is the flow slack that
would have kept the sign-off's at 0 or more on all of them. The session takes 5 s.

The flow's session lifts the case analysis on ``scan_en``, so it also times the 5,961 scan enable pins,
which the sign-off's functional constraints hold at 0. Those are set apart. Every other endpoint, 12,899 for
each check, must be on both sides. The check also fails unless the sign-off's ``layout/final.def`` is the
slice's ``final.def`` (comment lines aside) and every timed cell has the same name and master on both sides.

Results
-------

.. list-table:: Gap, sign-off minus flow, in ps (flow session as released)
   :header-rows: 1

   * - Check
     - Worst 100 of
     - Flow worst
     - Sign-off worst
     - Mean gap
     - Min gap
     - Max gap
     - Margin
   * - hold, FF
     - flow
     - +5.1
     - +6.4
     - -0.2
     - -2.7
     - +1.3
     - 2.7
   * - hold, FF
     - sign-off
     - +5.1
     - +6.4
     - -0.3
     - -2.7
     - +1.3
     - 2.7
   * - setup, SS
     - flow
     - +43.3
     - +51.6
     - +11.6
     - +1.0
     - +27.8
     - -1.0
   * - setup, SS
     - sign-off
     - +43.3
     - +51.6
     - +8.5
     - +1.0
     - +25.5
     - -1.0

.. code-block:: text

   hold at FF, the sign-off's worst:
     desc_payload_q[31]$_DFF_P_/SI                            flow     5.1  sign-off     6.4  gap   +1.3
     u_desc.queue[3][8]$_DFFE_PP_/SI                          flow     6.9  sign-off     7.4  gap   +0.6
     u_desc.queue[1][18]$_DFFE_PP_/SI                         flow     7.1  sign-off     7.5  gap   +0.4
     rsp_data_q[129]$_DFF_P_/D                                flow    10.1  sign-off     7.8  gap   -2.3
     u_desc.queue[1][31]$_DFFE_PP_/SI                         flow     7.4  sign-off     7.8  gap   +0.4
   setup at SS, the flow's worst:
     u_merge.u_exp.result[29]$_DFFE_PP_/D                     flow    43.3  sign-off    51.6  gap   +8.3
     u_merge.u_exp.low_product[36]$_DFFE_PP_/D                flow    47.3  sign-off    53.8  gap   +6.5
     u_merge.u_exp.low_product[31]$_DFFE_PP_/D                flow    47.4  sign-off    54.0  gap   +6.6
     u_merge.u_exp.result[28]$_DFFE_PP_/D                     flow    47.6  sign-off    56.0  gap   +8.4
     u_merge.u_exp.low_product[35]$_DFFE_PP_/D                flow    48.3  sign-off    54.5  gap   +6.1
   hold at FF, all 12899 endpoints that both time: mean gap +0.1 ps, from -4.8 to +16.7 ps
   setup at SS, all 12899 endpoints that both time: mean gap +5.6 ps, from -4.9 to +37.1 ps

For setup the flow is the more pessimistic side on every endpoint within 150 ps of slack (gap +0.2 ps or
more), by 11.6 ps on average over its worst 100. Among the flow's 100 worst setup endpoints, before they are
set apart, 59 are scan enable pins (from +51.1 ps), which the sign-off does not time. For hold the two sides
agree on average, but the flow is optimistic by up to 2.7 ps on the worst 100, 2.8 ps on the 4,465 endpoints
under 20 ps and 4.8 ps on any endpoint. The optimistic ones are D pins fed from ports and the register file's
write data: ``u_merge.lane_y`` down to -4.8 ps (65.9 ps in the flow, 61.2 ps in the sign-off),
``u_merge.u_rf.u_macro/wdata_in`` -4.6 ps, ``part_data_q`` -4.4 ps and ``rsp_data_q`` -3.9 ps.

Cause
-----

We changed one thing at a time through the session settings of ``checks/extraction_gap.tcl`` (``GAP_*``),
each as a run of the same check. A one-corner setting runs once for FF and once for SS, and the compare script
takes both sessions' files.

.. list-table:: Each setting against the sign-off, in ps (margins on the flow's worst 100)
   :header-rows: 1

   * - Session
     - Hold FF margin
     - Hold, lowest gap of all
     - Setup SS margin
     - Setup, mean gap
     - Setup, lowest gap of all
   * - as released
     - 2.7
     - -4.8
     - -1.0
     - +11.6
     - -4.9
   * - the sign-off's SPEF (``GAP_SPEF``)
     - 0.1
     - -0.9
     - 0.3
     - +6.1
     - -0.8
   * - one corner a session (``GAP_CORNERS``)
     - 2.5
     - -4.8
     - -0.6
     - +11.5
     - -5.3
   * - one corner, the sign-off's port reference register (``GAP_REFERENCE``)
     - 2.6
     - -4.8
     - -0.5
     - +11.7
     - -5.4
   * - one corner, the sign-off's SPEF and reference register
     - 0.1
     - -0.9
     - 0.1
     - +5.5
     - -0.8
   * - the sign-off's cut resistances, extracted anew (``GAP_CUTS``)
     - 2.7
     - -4.8
     - -1.0
     - +11.6
     - -4.9
   * - no cut resistance, as the technology LEF gives, extracted anew
     - 3.0
     - -7.1
     - 5.1
     - +8.6
     - -16.6

Holding ``scan_en`` at 0, reading the SPEF for each corner by name, reading it again after the constraints,
and reading the constraints once, after the SPEF, moved no endpoint's slack by 0.01 ps or more. Holding
``scan_en`` only removes the scan enable pins.

Split endpoint by endpoint on the released session's sets, the gap is the extraction's part (the sign-off's
SPEF in the flow's session), the part of the session and port reference (one corner a session with the
sign-off's reference register, on the same SPEF), and the rest, which is the timer's:

.. list-table:: Parts of the gap, mean / lowest / highest, in ps
   :header-rows: 1

   * - Endpoints
     - Total
     - Extraction
     - Session and reference
     - Timer
   * - hold FF, flow's worst 100
     - -0.2 / -2.7 / +1.3
     - -0.2 / -2.6 / +1.4
     - 0.0 / 0.0 / 0.0
     - 0.0 / -0.1 / 0.0
   * - hold FF, flow slack under 20 ps (4,465)
     - -0.3 / -2.8 / +4.7
     - -0.3 / -2.8 / +1.4
     - 0.0 / 0.0 / 0.0
     - 0.0 / -0.8 / +4.9
   * - hold FF, all 12,899
     - +0.1 / -4.8 / +16.7
     - -0.6 / -5.2 / +4.5
     - 0.0 / 0.0 / +0.1
     - +0.7 / -0.9 / +17.3
   * - setup SS, flow's worst 100
     - +11.6 / +1.0 / +27.8
     - +6.8 / +1.0 / +14.3
     - +0.1 / -0.2 / +12.5
     - +4.6 / -0.1 / +22.3
   * - setup SS, sign-off's worst 100
     - +8.5 / +1.0 / +25.5
     - +6.8 / +1.0 / +14.3
     - 0.0 / -0.2 / 0.0
     - +1.8 / -0.1 / +22.3
   * - setup SS, all 12,899
     - +5.6 / -4.9 / +37.1
     - +4.4 / -4.7 / +18.0
     - 0.0 / -7.1 / +12.6
     - +1.1 / -0.8 / +34.5

Extraction. The flow's extraction of the slice holds 44.61 pF over all nets against the sign-off's 41.04 pF,
8.7% more (30.85 pF to ground and 13.76 pF of coupling, against 18.75 and 22.29 pF), with a median of 9.6%
more a net. Its resistance is 1.8% lower. More capacitance slows every stage, so setup comes out pessimistic,
while for hold the slower data paths count in the flow's favour where they outweigh the clock paths. The
extraction accounts for the whole hold gap on the worst endpoints and for about 7 ps of the setup gap.

Session and constraints. Loading one corner a session moves none of the worst 100 endpoints by more than
0.4 ps, and no endpoint but the output ports by more than 0.5 ps. The output budgets count from a register
clock pin that the sign-off's port reference script, which the constraints source, picks near the mean
arrival at every loaded corner, so the register depends on the corners loaded. Put in the place of the flow's
own, the sign-off's register moves the output ports by at most 0.1 ps for hold and by -7.1 to +12.6 ps for
setup, where the flow reads 58.6 ps or more. Derates and clock propagation are the same on both sides. Both
read the same constraints (5% OCV, 10% on the SRAM arcs), that script propagates the clocks in the flow's
session as in the sign-off's (the check fails on an ideal clock), and both credit reconvergence (-12.50 and
-12.48 ps on the path below).

Timer. With the sign-off's SPEF and reference register the flow's timer still reads up to 17.3 ps less hold
and 34.5 ps less setup, and never more than 0.9 ps more. Output ports (+7.9 to +17.3 ps of hold) and paths
through the wide AND-OR cells carry it. On ``u_merge.u_exp.factor[0]$_DFFE_PP_/D`` the flow's timer gives
40.6 ps of hold, while a diagnostic session in OpenROAD's timer on the sign-off's layout and SPEF gives 56.9 ps,
the sign-off's own figure. The difference sits in two AO332x1 cells, whose A2-to-Y fall the flow's timer
reads as 13.5 and 13.9 ps against 21.4 and 22.3 ps. The kit's tables for that arc (18 conditions and the
default) give 23.0 to 31.6 ps at the path's slew and load, 21.8 to 30.0 ps after the 0.95 early derate, and
no less than 15.8 ps after it even at the tables' lightest load, so the flow's timer reads the arc faster than
any of them. That errs on the safe side for both checks and costs only padding. We did not trace it further.

Cut resistances
---------------

.. list-table:: Resistance of one cut, in ohms
   :header-rows: 1

   * - Cut layer
     - Technology LEF
     - Kit's RC script (``set_layer_rc -via``)
     - Sign-off's extraction script
     - Flow's database at the final extraction
   * - V1, V2, V3
     - none
     - 1.72E-02
     - 17.2
     - 17.2
   * - V4, V5
     - none
     - 1.18E-02
     - 11.8
     - 11.8
   * - V6, V7
     - none
     - 8.20E-03
     - 8.2
     - 8.2
   * - V8
     - none
     - 6.30E-03
     - 6.3
     - 6.3
   * - V9
     - none
     - not set
     - 6.3
     - 0

The technology LEF gives no cut layer a resistance, and the sign-off sets them on its database before it
extracts. The flow already has the same values. The kit's RC script, which ``flow/corners.tcl`` sources after
the Liberty files, gives them in the Liberty files' unit of kilohms and writes them into the database. Only
V9 differs, and the slice has no cut above V5. Setting the sign-off's values, V9 included, and extracting
anew moved no endpoint by more than 0.01 ps. With no cut resistance at all the flow would have read 3.0 ps
too much hold and 5.1 ps too much setup on its worst endpoints (16.6 ps at most on any endpoint). The flow needs no
change for the cuts.

Note that a session which sources the kit's RC script before any Liberty file takes the same numbers as
ohms, and every via then gets 0.0172 ohm (seen in a session without Liberty files). Every stage of the flow
reads the Liberty files first.

Margins for the repair on extracted wires
-----------------------------------------

Hold at FF: 5 ps in the flow. A repair leaves the endpoints it fixes at its margin, so the margin has to cover
the gap of any endpoint that may end there, and those cannot be told apart beforehand. On release 4.0 the
sign-off reads up to 2.7 ps less than the flow on the worst 100, 2.8 ps on every endpoint under 20 ps, and
4.8 ps at most on any endpoint. 5 ps covers the worst of these. The lowest gaps are on the merge lanes'
``lane_y`` registers, the register file's write data and the input registers of the partial link and the
fabric responses, the class of T1's -8.5 ps register. On release 4.0 the flow's worst hold at FF is +5.1 ps, so the repair would add nothing there.

Setup at SS: 5 ps, as the route stage's repair already takes. The flow reads less setup than the sign-off on
every endpoint within 150 ps of slack, but up to 4.9 ps more on 132 endpoints with 158 ps or more, most of
all on the partial link's input registers (``part_data_q``). Hold padding lands on such port paths, and 5 ps
keeps them covered when it eats into their setup.

Both margins rest on one layout. A layout whose critical paths run through other cells, or an outline with
other wire lengths, can move the extraction's part.

Seen failing
------------

.. code-block:: text

   # release 3.1's sign-off run against release 4.0's slice
   FAIL: .../clean31/signoff/kvg_slice/layout/final.def is not .../clean42/kvg_slice/final.def, so the sign-off run is of another layout
   FAIL: the sign-off's FF run times another netlist: 6330 of its 34610 cells are missing in the flow's or of another master (_29858_, _29859_, _29860_), and 2564 of the flow's 35048 are not in it (_29892_, _30173_, _30623_)
   extraction_gap: FAIL (3 misses)
   # the copy of release 4.0's slice after the metal-only ECO of runs/034 (same cells, 7 nets routed again)
   FAIL: .../clean42/signoff/kvg_slice/layout/final.def is not .../kvg_slice_metal_eco/final.def, so the sign-off run is of another layout
   # a copy of the sign-off run without the row of desc_payload_q[31]$_DFF_P_/SI at FF
   FAIL: hold at FF: the sign-off has no hold slack at desc_payload_q[31]$_DFF_P_/SI
   # no slice folder, and no sign-off run
   FAIL: missing build/nothing/final.odb
   FAIL: missing build/signoff/kvg_slice/timing/func/FF/sta.tsv

Each ended with ``extraction_gap: FAIL`` and make's exit status 2.

Not measured
------------

* One layout only, release 4.0's slice. The engine's extraction, which its route stage uses for its own hold
  rounds, was not compared with the engine's sign-off.
* Functional mode at FF and SS only: no TT, no shift mode, no hold at SS.
* The scan enable pins have no sign-off slack to compare with, since both of the sign-off's modes hold
  ``scan_en``.
* The sign-off reads its own copies of the sequential Liberty files, whose clock-gate output arcs have no
  condition. The flow's session was not run on those copies.
* The timer's part was traced on one path only, and the flow's extraction was not tried with other options.
* No repair on extracted wires was run, so the margins above are not yet seen holding on a layout.
