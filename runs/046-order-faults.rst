046: three functional faults of release 4.2, their tests and the fixes of release 4.3
=====================================================================================

Release 4.2 (commit 7e974fb, layouts of 621690d) had three faults that legal input at the ports reaches. A
FLUSH or CLEAR that waited behind other descriptors let partials sent after it into its set and could stop
the slice and the descriptor link, the response drop window after a reset ended two edges early when no
beat came, and an empty partial after a NaN running maximum set the maximum to -inf. This record gives the
bench's failing cases on release 4.2's RTL, the causes, the fixes, the protocol model and the flow trials
that chose the RTL's form. The clean build of the layout commit is Runs, record 047, and the release runs
are record 048.

The failing cases
-----------------

The bench's run ``order`` (``+test=order``, and ``+case=NAME`` for one case) was written from the
specification and the interface notes, and its cases also end the run ``merge``. On release 4.2's RTL (commit
67a4484, whose RTL is 7e974fb's) with the bench of 9038839, each case alone, at 1.111 ns:

.. code-block:: text

    case pages        two FLUSH(1) behind four pages of slice 1
      slice 1 flush beat 0 is 3f655a79..., but the flush must be the partial of slot 0 copied: 3c7cf9a3...
      flushes behind pages: the engine did not finish within 20000 cycles
      flushes behind pages: 1 flushes written, expected 2                           BENCH FAIL (22 errors)
    case interleaved  PAGE, FLUSH(1) and a partial twelve times on slice 2
      slice 2 flush beat 0 is c1c1555e..., but the flush must be the partial of slot 3 copied: c2a44d5e...
                                                                                    BENCH FAIL (131 errors)
    case ingress      two FLUSH(1) of slice 6 behind eight pages of slice 5 in the ingress
      slice 6 flush beat 0 is 3f655a79..., but the flush must be the partial of slot 0 copied: 3c7cf9a3...
                                                                                    BENCH FAIL (22 errors)
    case clear        CLEAR and FLUSH(1) behind four pages of slice 3
      clear behind pages: the engine did not finish within 20000 cycles
      clear behind pages: 0 flushes written, expected 1                             BENCH FAIL (4 errors)
    case nan          NaN maxima on slices 4, 7 and 5
      slice 4 flush beat 16 is ...47ee48acff800000, but the flush must be ...47ee48ac7fc00000
      slice 7 flush beat 16 is ...47ee48acff800000, but the flush must be ...47ee48ac7fc00000
                                                                                    BENCH FAIL (4 errors)
    case quiet        drop window with no old beat
      the first request after the reset is valid after edge R + 1024, expected R + 1026
                                                                                    BENCH FAIL (1 errors)
    case beat         drop window with an old beat at R + 1024
      the first request after the reset is valid after edge R + 1024, expected R + 2050
      slice 0 kind 0 beat 0 data c43f123e..., expected 3fdc41d7...
        the data is row 15 of table entry 9 (83ddf40e) of slice 0                   BENCH FAIL (18 errors)
    case header       FLUSH(0) and CLEAR around a header of slice 0                 BENCH PASS

Case ``pages`` is the specification's case A (the first flush merged p1 and p2, the second FLUSH(1) waited for
a partial already sent and stopped the slice's queue), ``interleaved`` its long form (twelve rounds of PAGE,
FLUSH(1) and a partial), ``ingress`` case B, ``clear`` case C, ``nan`` both forms of the NaN case (a copied NaN
with FLUSH(2), and a NaN from a merge with FLUSH(3)), and ``quiet`` and ``beat`` the drop window with no beat
and with the old beat of request 0 at edge R + 1024, which landed as row 0 of the new page. ``header`` holds
headers taken one edge before, at and one edge after a FLUSH(0) and a CLEAR, and passed on both RTLs.

Causes and fixes
----------------

FLUSH and CLEAR reached the merge unit's command register only through the in-order ingress and the slice's
in-order queue, where a PAGE waiting for a credit or for the entry register held them without bound, while
the merge unit, with its command register empty, took every partial that arrived. The count of a FLUSH was
therefore applied to what the merge unit had taken when the FLUSH arrived. Release 4.3 orders each slice's
commands and partials as they were taken at the pins (specification, section Descriptors, flush and clear,
with Command order). The top's ``command_order`` takes each FLUSH and CLEAR from the ingress pin register into
a queue of its slice, places it among the slice's headers when the router has sent every header before it
(and, for FLUSH(c), c headers since the last placement), stamps each header with the number of commands placed
before it, and hands placed commands to the ingress, which sends them ahead of its head on a credit that PAGE
and TABLE leave free. The slice keeps FLUSH and CLEAR in a queue apart from its PAGE queue, and the merge unit
takes a partial only when the header's stamp equals the count of commands that have ended.

The drop window's quiet counter stepped at every edge while dropping, from the first edge out of reset, which
still sampled ``fab_rsp_ready`` low, while a dropped beat cleared the counter one edge after it was taken. The
counter now steps only after an edge that sampled ready high, by a registered copy of ready, so a window
without a beat ends at edge R + 1025, as one with a beat at R does.

The merge unit wrote the running maximum at the start of every partial whose maximum was not below the
state's, and a comparison with a NaN is false, so an empty partial's -inf replaced a NaN. Only a partial that
is not empty writes the state now.

The design review of the changed sections (rows FO-1 to FO-7) came before the RTL. It moved one credit of four
to the commands (FO-2), so that a placed command no longer waits behind PAGE descriptors of its slice.

The RTL's form
--------------

The mechanism was built three times, each judged by a flow run of the slice or the engine to the final
database (``make slice-final``, ``make top-final``, no sign-off), in a clone of its own.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Commit
     - Form
     - Flow result
   * - acbedce
     - The command carries its place among the headers (8 bits), the slice keeps a command register and
       eight-bit counts of partials taken and commands entered; the top keeps eight-bit places.
     - The slice's cells at the floorplan grew from 4,562 to 4,611 um2, and the floorplan took the next
       outline, 134.190 x 115.020 um (15,434 um2), over both die-area goals and off the pin map; the
       engine's floorplan stopped on the pin map (``part_data[0]``).
   * - e7d2863
     - The slice counts ended commands modulo 16, takes a partial whose stamp equals that count, and ends a
       command's set once no header of the set is left in the slice; no command register, no place sent.
     - Slice 4,568 um2 at the floorplan, release 4.2's outline at 51.8%; slice setup +37.4 ps at SS, hold
       +5.7 ps at FF (flow). The engine placed 5,793 more cells than release 4.2 and read 86.0% of M4 in two
       spine windows at the middle channel at the routing stage's first global route (85.2% in one window
       in release 4.2); setup +46.7 ps, hold +8.1 ps (flow).
   * - 30ab636
     - Each queued command counts the headers of its slice still in the router (two bits) instead of an
       eight-bit place compared with a count of headers sent.
     - The top's synthesized cells 24,707 (26,323 at e7d2863, 21,557 in release 4.2); spine M4 84.9% at the
       first global route, no window over 85%; engine setup +47.0 ps, hold +7.9 ps (flow).

The protocol model
------------------

``proto/order.m`` follows both links, the top's queues, the ingress, the credits and the slice's queues edge
by edge for two slices (specification, section Protocol models). Its first pass found that one placement a
cycle is enough only because a slice's headers leave the router at least 17 cycles apart: with headers two
cycles apart, FLUSH(1) followed by two CLEAR descriptors taken during the partial's data beats let the next
header land before the second CLEAR. The specification states the timing fact, and ``command_order`` asserts
it. The model's second pass, on the mechanism as built, found the specification's first wording of the
set-complete rule would never end a command when a later header waits in the header register, and the text
now gives the rule that the merge unit has. ``make -C proto`` with 4 threads: ``order`` found no error in
4,993,526 states (72 s), and its six broken variants failed on their checks.

The cases on release 4.3's RTL
------------------------------

With the RTL of 30ab636 and later and the bench of 64a667d, ``+test=order`` passes every case, which the run
``merge`` also ends with (walltime 0.7 s for the cases alone):

.. code-block:: text

    order: two FLUSH(1) behind four pages of slice 1
    order: PAGE, FLUSH(1) and a partial twelve times on slice 2
    order: two FLUSH(1) of slice 6 behind eight pages of slice 5 in the ingress
    order: CLEAR and FLUSH(1) behind four pages of slice 3
    order: twelve FLUSH(1) of slice 0 ahead of their partials, 8 taken before desc_ready fell   (and slices 1 to 7)
    order: HEAD_GROUP write while a FLUSH(1) of slice 6 waits
    order: FLUSH(1) after a CLEAR and 256 partials of slice 3
    order: FLUSH(0) and CLEAR around a header of slice 0
    order: NaN and infinite maxima
    order: drop window with no old beat, first request valid after edge R + 1026
    order: drop window with an old beat at R + 1024, first request valid after edge R + 2050
    bench: 191 descriptors, 576 requests, 8705 response beats (1 after a reset), 10914 write beats (34 pages, 130 flushes), 389 partials, 17 ring flits
    BENCH PASS

The bench's scoreboard and the reference model (``model/kvg_model.py``) place each partial among its slice's
commands at its header in the order of the pins, as the specification now states; the model's self-tests
pass (22 tests) and the nine locked vector files are written again byte for byte. With ``MERGE_LANES = 1``
in a copy of the package, the order cases and the twelve other runs passed on release 4.3's RTL.

The sign-off's source checks with this bench (``--only lock,design,bench,coverage,mutants``) passed at both
levels. Three mutants that survived the first draw on the new logic were answered with better cases, not by
a change of the design or the draw: the queue's stop threshold (the twelve-FLUSH case now runs on every slice),
the merge unit's ``in_place`` held at 1 (the ordering cases), and the NaN test of a partial's maximum inverted
(a negative NaN against a state with a maximum). Survivors left: in the engine, the reset term of a port
buffer clock gate and of a slice's response gate (OR-9 kind) and the soft reset's hold on the ingress's PAGE
and TABLE delivery, which by our reasoning, not by a proof, no port shows, since a descriptor it lets through
during the drain is lost in the reset that follows; in the slice, the two of OR-8.

The new assertions
------------------

Each assertion that release 4.3 adds was seen to fail once on a bad input, with the run ``order`` built from a
copy of the RTL (none of these copies is kept):

.. code-block:: text

    ready ignores the top's queues (stop held low)
      command_order: FLUSH or CLEAR of slice 0 finds its queue full
    the count of headers in the router never counts down
      command_order: count of slice 2's headers in the router out of range
    release 4.3's RTL, with partials of no data beat, so that a slice's headers come closer than the timing fact allows
      command_order: a header of slice 5 is sent before a command placed ahead of it
    the router stamps each header one command short
      merge_ctrl: a header arrives after the command of its set ended

A copy whose set-complete rule reads the header register alone passed the whole run, as the order model's
variant of the same rule had suggested; the buffer and port register terms are margin. A copy whose
placement ignores the count of headers ahead failed the run on flush data (54 errors) but not on an
assertion, since the stamps then agree with the wrong places.
