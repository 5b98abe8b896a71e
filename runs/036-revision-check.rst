036: an own check of the revision bits' loads
=============================================

On the first release 4.0 engine (14b7531) placement gave one of the two pins by which ``_30383_`` loads
revision bit 1 a tie cell of its own. The whole sign-off and every own check passed, because the value stayed
0x01 and ``make check-spares`` only looks at the revision pairs, and the fault showed only when the metal-only
ECO's qualification moved the bit to 0x02 (runs/035). ``make check-revision`` (``checks/revision.tcl``) now
compares each bit's load pins in the routed engine with synthesis. It stands in ``CHECKS`` after
``check-spares``, so ``make checks`` and ``make signoff`` run it.

The check
---------

For each of the eight bits we follow the net on ``q`` of ``u_reg_file.u_revision.g_bit[K].u_cell`` in the
synthesized netlist through any buffers (BUF or HB cells) to its final load pins. In the routed engine we take
the one cell of the pair ``revision_hi_K`` / ``revision_lo_K`` whose output reaches other pins, follow that
net through any buffers that the layout put in, and require exactly the same set of instance/pin names. The
driving cell must be the tie of the value that the register file gives ``kvg_revision``. The inputs are
those of the other checks:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Source
   * - Routed engine
     - ``CHECK_TOP_DIR/layout/final.def``, the sign-off run's DEF, as ``check-spares`` reads it
   * - Synthesized netlist
     - ``CHECK_TOP_SYNTH``, by default ``BUILD/kvg_top/synth.v``, the sign-off's synth file
   * - Revision value
     - ``rtl/reg_file.sv``, or ``CHECK_REVISION_RTL`` (else ``CHECK_SPARES_RTL``) for a metal fix's patched copy

The check fails on a missing input, a statement or pin connection of the synthesized top module that it
can't read (``assign`` statements included), a pin without a cell view, a second driver on a bit's net, and a
pair with no tie or both ties driving. The synthesized netlist is read by the check itself. On release 4.0's
netlist it found the same 83,039 pin connections of 21,555 instances as ``checks/netlist.py``.

``make check-revision-fault`` is the planted fault. It copies the routed DEF into ``CHECK_BUILD``, moves the
last load pin of bit 1 (``REVISION_FAULT_BIT``) onto a new tie cell of the bit's own value placed on the
load (``tests/faults/revision_load_on_tie.py``), runs the check on the copy and passes only if the check fails
and names that pin.

Runs
----

Every run used the scripts of commit a73595b, with ``THREADS=4``, and read release 4.0's clean build of
8d47e56 (runs/032) in place, with ``CHECK_BUILD`` pointing at a scratch folder. Nothing was written into the
build. The passing case takes release 4.0's register file (``git show e84a002:rtl/reg_file.sv``) through
``CHECK_REVISION_RTL``, since the checkout now gives revision 0x02.

.. code-block:: text

    make check-revision BUILD=RELEASE_40_BUILD CHECK_BUILD=SCRATCH CHECK_REVISION_RTL=REG_FILE_40

    kvg_top revision bit 0: _11962_ on revision_hi_0 (RTL 1), 1 of 1 synthesized loads, 0 others: _30376_/B1
    kvg_top revision bit 1: _11963_ on revision_lo_1 (RTL 0), 2 of 2 synthesized loads, 0 others: _30383_/A2 _30383_/A3
    kvg_top revision bit 2: _11964_ on revision_lo_2 (RTL 0), 1 of 1 synthesized loads, 0 others: _30389_/A
    ...
    kvg_top revision bit 7: _11969_ on revision_lo_7 (RTL 0), 1 of 1 synthesized loads, 0 others: _30422_/A
    kvg_top revision: 0x01 drawn, 0x01 in REG_FILE_40, 9 load pins in synthesis
    check-revision: PASS

Each session takes about a second.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Layout
     - Register file
     - Result
   * - Release 4.0's engine
     - 0x01 (e84a002)
     - PASS: eight bits, 9 load pins as synthesized
   * - Release 4.0's engine
     - 0x02 (checkout)
     - FAIL: ``revision bit 0 is driven by revision_hi_0, the RTL gives 0``, and bit 1 the same way; loads as
       synthesized
   * - Release 4.0's engine, ``make check-revision-fault``
     - 0x01
     - FAIL as planted, the target passes: ``revision bit 1: _30383_/A3 loads the bit in synthesis and sits on
       _30383__1_net, driven by _30383__1/L (TIELOx1_ASAP7_75t_L)``
   * - An engine built before the fix of 8d47e56, with the fault of runs/035 (its synthesized netlist equal
       byte for byte to release 4.0's)
     - 0x01
     - FAIL: ``revision bit 1: _30383_/A3 loads the bit in synthesis and sits on net1, driven by _30383__1/L
       (TIELOx1_ASAP7_75t_L)``
   * - The metal-only ECO of runs/035 on release 4.0's engine (its sign-off DEF)
     - 0x02 (the ECO's patched copy, through ``CHECK_SPARES_RTL``)
     - PASS: ``0x02 drawn``, bit 0 on ``revision_lo_0``, bit 1 on ``revision_hi_1`` with both ``_30383_``
       pins; with 0x01 it fails on bits 0 and 1
   * - Release 4.0's engine with ``_30389_/A`` moved from bit 2's net to bit 1's (a hand edit of a copy)
     - 0x01
     - FAIL: ``_30389_/A loads the bit in the layout and not in synthesis`` (bit 1); bit 2 has no tie driving
       a net, and its load ``sits on _11963_, driven by revision_lo_1/L``
   * - Release 4.0's engine with a BUFx2 on bit 1 in the layout and on bit 2 in synthesis (hand edits of copies)
     - 0x01
     - PASS, bit 1 ``through layout_buffer``, both with their synthesized loads

With a missing synthesized netlist, DEF or register file, with one pin connection of ``_30383_`` written
without parentheses, and with an added ``assign`` statement, the check failed, for instance ``FAIL: cannot
read the connections of _30383_ in ...``.

``check-spares`` now shares the reading of the revision value. On release 4.0's layouts it passed with release
4.0's register file (``kvg_top revision: 0x01 drawn in eight pairs``) and failed on bits 0 and 1 with the
checkout's, as before. ``make checks CHECKS="check-spares check-revision"`` on a copy of the two DEFs, the
slice's LEF and the synthesized netlist ran both and passed them, with ``check-inputs`` failing on the files
that the copy left out.

Not checked
-----------

The check has not run in a whole ``make checks`` or ``make signoff`` from a clean checkout, nor on a layout
drawn with revision 0x02 from the RTL. The planted fault is a make target and not one of the sign-off
configuration's faults, so the release runs do not plant it. The check compares names, so a load that the
layout renamed or cloned fails it even where the logic is the same, and a bit whose load is a slice's bus pin
is judged only where a concatenation names each bit. It judges the eight bits of the engine only; the slice
has no revision cells.
