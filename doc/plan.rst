KV gather and reduction engine
==============================

The engine feeds the attention cores of one LLM decode accelerator die. Software loads a block table into
each slice, which maps the logical pages of a KV head group to pages on the fabric, and then sends page
descriptors. A slice looks the page up, issues sixteen 16-beat reads for the 8 KB page, and lands the beats
in one half of its double-buffered prefetch buffer. When the half is full, write-out streams its 256 rows to
the attention cores while fetch fills the other half. Alongside, partial attention results from the other
three dies arrive on the partial link, and each slice's merge unit folds them into a running output by
online-softmax rescaling. A flush descriptor sends that running output out on the same write stream.

The engine is ``kvg_top``. It holds eight copies of the hardened slice ``kvg_slice`` (``u_slice_0`` to
``u_slice_7``) in two rows of four across a horizontal spine, and the spine holds what the slices share:
descriptor ingress, the read-request arbiter, the response router, the partial router, the write-stream
multiplexer, the register file and the ring node. The core runs at 900 MHz (1.111 ns) at SS, 0.63 V,
100 C, in release 3.0, and at 800 MHz (1.25 ns) in release 2.0 (section Speed grades). The register ring
runs at 100 MHz, asynchronous to the core. Every port, format and register is given in the interface
notes (Interfaces of the KV gather engine), and this document does not repeat them.

Data flow
---------

Slice s sits in column s mod 4, slices 0 to 3 in the upper row from west to east and slices 4 to 7 in the
lower row, which is mirrored so that every slice pin faces the spine. The fabric port is at the west end of
the spine, the write stream at the east end, and the descriptor link, the ring and the partial link meet
the spine at the middle channel between columns 1 and 2.

Let us follow one page. A PAGE descriptor enters at the south pins, passes the ingress and reaches every
member of its head group on the same cycle. Each member looks the logical page up in its block table. The
group's leader, its lowest-numbered member, turns the entry into 16 request words and sends them to the
column request stage above it in the spine. The requests travel west to per-slice queues, where a round-robin
arbiter hands one a cycle to the fabric. The fabric's response beats enter at the west end and travel east
one column a cycle, and each column hands a beat to those of its two slices whose leader matches the tag,
so a page fetched once lands in every member. Each member writes the beat into the row given by its request
and beat counters. After 256 beats the half is full, and write-out asks the write port for a slot for each
row. The port grants slots ahead, one a cycle, and each granted row leaves the slice a fixed time later and
moves east through the column stages to the port's buffer.

A partial takes the other way. It arrives at the north pins as a header and 16 data beats, and the partial
router sends it, by the slice number in its header, to one slice. There the header goes to its own register
and the merge unit prepares the two scale factors (a, b) while its lanes still work on the previous partial.
Each data beat then passes the lanes as a read, scale-and-add, write-back of the running output in the
slice's 64x64 register file. A FLUSH streams that output and its statistics onto the write stream.

Units and pipeline
------------------

.. list-table:: Units of the slice
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - What it does
   * - ``slice_clock``
     - Root clock gate of the slice, and the gates of the payload port registers.
   * - ``slice_desc``
     - Four-entry descriptor queue, in order. PAGE goes to a block-table lookup and TABLE to a block-table
       write. FLUSH and CLEAR wait in a four-entry command queue of their own, whose head is the merge
       unit's command. Every descriptor that leaves either queue returns a credit. While the descriptor queue is
       empty, the port register drives the table directly.
   * - ``block_table``
     - The 256x32 table SRAM, one access a cycle, and the invalidation sweep.
   * - ``fetch_ctrl``
     - Half ownership, the 16 requests of a page (leader), and the 32 beat counters that place landing
       beats (every member).
   * - ``prefetch_buf``
     - Two halves, each a pair of 256x128 SRAMs side by side, with a clock gate per half.
   * - ``writeout``
     - Drains full halves, one row a cycle, and passes the merge unit's flush beats through the same port.
       Asks for a write slot for each beat and sends the queue head on each grant.
   * - ``merge_ctrl``
     - Partial buffer (six beats), header register, factor preparation, the count of ended commands that
       keeps the top's command order, flush, and the 64x64 register file that holds the running output.
   * - ``merge_lane`` x MERGE_LANES
     - ``add(mul(a, x), mul(b, y))`` in FP32, seven register stages, behind a clock gate of its own.
   * - ``merge_exp``
     - exp of the merge factors in nine cycles from four 64-entry tables, and the FP32 multiply (four
       cycles) that forms the two products of the running sum.

.. list-table:: Units of the top
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - What it does
   * - ``reset_pipe``
     - Core reset synchronizer and the pipelined reset tree, one register a column.
   * - ``desc_ingress``
     - Pin register and skid buffer, decode, group lookup, four credits a slice, a dispatch register and
       one register a column. Placed FLUSH and CLEAR descriptors go out ahead of the buffer's head.
   * - ``req_arbiter``, ``req_column``
     - A request stage in each column that forwards its two slices' requests in turn, two-entry queues per
       slice at the west end, a round-robin grant in one cycle, the ``fab_req_`` output register and the
       count of outstanding requests.
   * - ``rsp_router``
     - Root register at the west pins, the drop window after a reset, one register a column eastward and
       the multicast to the group.
   * - ``part_router``
     - Pin register and skid buffer, header decode, six credits a slice, one register a column.
   * - ``command_order``
     - For each slice, a queue of eight FLUSH and CLEAR descriptors, each placed among the slice's partials
       in the order in which both were taken at the pins (section Command order).
   * - ``out_mux``, ``wr_column``
     - A request and a grant register for each slice and one stage register in each column, chained
       eastward. At the port the waiting requests of each slice, the round-robin grant and its delay line,
       the ten-entry port buffer and the ``wr_`` output register (section Write path).
   * - ``reg_file``
     - Registers, soft reset, the core side of the ring crossing, and each slice's leader flag and group
       free halves.
   * - ``ring_node``
     - Ring protocol in ``ring_clk`` and the ring side of the crossing.

Sizes
~~~~~

We first estimated 26,000 cells a slice at two merge lanes and 12,000 at the top, about 220,000 placed
cells for the engine. The first synthesis of the whole slice gave 25,815 cells and 5,391 registers (Runs,
record 001). MERGE_LANES lives in ``kvg_pkg`` and may be 1 or 2. One lane gives 22,769 cells, 3,231 under
the estimate against 1,402 over for two lanes, and a partial would take 128 cycles instead of 64, so
MERGE_LANES is 2, its largest value. The merge unit alone is about 23,000 cells of the slice.

In release 1.x the top came to near twice its estimate, 23,736 cells and 12,001 registers with the slices
as black boxes, and most of those registers were the buffers behind the write and partial credits. The
write-stream multiplexer held 6,748 of them (two write slots of 266 bits for each slice and a two-entry
stage buffer of 269 bits in each column), and the partial router 1,840 (its pin register, skid buffer and
column registers, 258 bits each). Release 2.0's write path (section Write path) holds 4,182 registers
(the port buffer's 2,690, the output register's 270, four stage registers of 269 bits with their valid
bits, and 142 grant, request, count and pointer registers), so the top synthesized to 21,484 cells
and 9,441 registers. Release 3.0 adds the core down flag's two registers (section Speed grades), 21,494
cells by the sign-off's count and 9,443 registers at 1.111 ns.

Placement adds buffers on the long spine nets and at the ports, and the clock and hold steps add the trees,
the delay matching of the top's columns and the hold buffers. At the top, buffers and delay cells are
10,224 of the placed cells after placement and 19,623 at the end in release 2.0, and 9,635 and 22,498 in
release 3.0, whose tighter period takes more repair buffers. The table gives release 1.0's sizes (Runs,
record 010, whose layouts release 1.1 kept but for its ECO), release 2.0's (Runs, record 021) and release
3.0's (Runs, record 024), all with MERGE_LANES = 2. Release 3.1's counts leave out its spares, revision
cells and decaps, which are given apart in section Spare cells and fill (Runs, record 027).

.. list-table:: Sizes in cells
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Level
     - First estimate
     - Synthesized, 1.0, 2.0, 3.0 and 3.1
     - Placed after placement, 1.0, 2.0, 3.0 and 3.1
     - Placed in the final database, 1.0, 2.0, 3.0 and 3.1
   * - Slice
     - 26,000
     - 27,456, 27,628, 27,467 and 27,467
     - 31,027, 30,677, 30,426 and 30,611
     - 34,795, 33,995, 33,738 and 33,749
   * - Top
     - 12,000
     - 23,736, 21,484, 21,494 and 21,528
     - 36,066, 31,716, 31,148 and 31,204
     - 47,775, 41,115, 44,028 and 44,206
   * - Engine
     - 220,000
     - 243,384, 242,508, 241,230 and 241,264
     - 284,282, 277,132, 274,556 and 276,092
     - 326,135, 313,075, 313,932 and 314,198

The engine is still about 43% over the first estimate, because the slice's merge unit and the spine's
repair and hold buffers came out larger than planned, and no limit binds the engine's total.

Synthesized counts are the sign-off's, without buffers and ties. Placed counts are the standard cells in the
flow's ``3_place.odb`` and ``final.odb`` of each level, without tap cells and fill. The engine counts eight slices and the
top. The sign-off's size check allows 1.5 times the cells setting of its limits, which is 52,000 a slice and
24,000 at the top, so 78,000 and 36,000 synthesized cells.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 20 10 44

   * - Instance in the slice
     - Macro
     - Count
     - Use
   * - ``u_buffer.g_half[h].u_low``, ``u_high``
     - ``fakeram_256x128``
     - 4
     - Prefetch half h. A row is 256 bits, bits 127:0 in ``u_low`` and 255:128 in ``u_high``.
   * - ``u_table.u_table``
     - ``fakeram7_256x32``
     - 1
     - Block table, one entry per logical page index.
   * - ``u_merge.u_rf.u_macro``
     - ``fakeregfile_64x64``
     - 1
     - Running output O. Word w holds element 2w in bits 31:0 and element 2w+1 in bits 63:32.

That is six macros a slice and 48 in the engine. Every macro sits behind a wrapper (``kvg_sram_256x128``,
``kvg_sram_256x32``, ``kvg_rf_64x64``). A read at an edge gives its data after that edge, valid until the
next edge that enables the macro, so the logic captures read data only in the cycle right after the read.
The register file returns the old word when one word is read and written in the same cycle. Every macro
holds random data after power-up, which is why the block table is swept and the merge state starts empty.

The two ports of a prefetch half never run in the same cycle. A half is written only while it is FREE or
FILLING and read only while it is DRAINING, so single-port SRAMs are enough. The clock gate of a half opens
only in cycles that access it.

The kit characterizes the three macros at the typical corner only (tt_1.0_25.0). The slice's constraints and
the flat timing check therefore time their arcs at SS and FF from that view, 10% slower late and 10% faster
early, as the sign-off asks of an instance with only a typical view. Every setup and hold margin of the slice
and of the flat timing in this document, of any release or trial, is an estimate on typical-only SRAM views
with a 10% corner derate, and some of the slice's worst setup paths start at the register file's read data in
release 4.3. The engine's own timing takes each slice by its view, whose arcs all start or end at the slice's
pin registers, so its margins pass no macro arc.

Merge arithmetic
----------------

Every value is FP32 and every operation rounds exactly as below, so the reference model (model/) and the
RTL agree bit for bit.

Rounding rules
~~~~~~~~~~~~~~

- An operand whose exponent field is 0 is read as zero of its sign (subnormals are flushed).
- A product or a sum is rounded to 24 significant bits, to nearest with ties to even, with an unbounded
  exponent. Only then is a result below 2^-126 in magnitude replaced by zero of its sign, and a result above
  the largest finite value by infinity of its sign. So ``mul(0x3F7FFFFE, 0x00800001)`` gives ``0x00800000``,
  because it rounds up to 2^-126.
- ``mul(x, y)`` and ``add(x, y)`` are the rounded product and sum. ``sub(x, y)`` is ``add(x, -y)``.
- An exact zero sum is +0, except that (-0) + (-0) is -0. A zero operand of ``add`` returns the other
  operand unchanged.
- A NaN operand gives 0x7FC00000. So do inf x 0 and inf - inf. A NaN never arises from valid inputs.
- ``mul(1.0, x)`` still flushes a subnormal x, so a lane never passes x through when a is 1.0.

Running state and partials
~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice keeps an empty flag, the running maximum m, the running sum l and the running output O[0..127].
Reset, CLEAR and the end of every flush set the empty flag. A partial brings mp, lp and Op[0..127], and is
folded in as follows.

1. If mp is exactly 0xFF800000 (-inf), the partial is empty. Its 16 data beats are consumed, the state does
   not change, and it counts as taken for FLUSH.
2. Otherwise, if the state is empty, m = mp, l = lp and O = Op bit for bit, without reading the register
   file, and the empty flag clears. Subnormals, zeros of both signs and infinities in Op reach the output
   unchanged in this case only. Because nothing is read, old register-file contents (NaN, or X in a
   four-state simulation) never reach a result.
3. Otherwise we compare m with mp as values, with subnormals read as zero and -0 equal to +0. If m >= mp,
   then M = m (its bits unchanged), a = 1.0 exactly and b = exp(sub(mp, m)). Otherwise M = mp,
   a = exp(sub(m, mp)) and b = 1.0 exactly. A comparison with a NaN is false, so when either maximum is
   NaN the partial's maximum wins. The subtraction then gives 0x7FC00000, whose exp is +0.
4. l' = add(mul(a, l), mul(b, lp)), O'[i] = add(mul(a, O[i]), mul(b, Op[i])) for every i, and m' = M.

The factor of the larger maximum is exactly 1, ties included, and the exp argument is never positive. When
the subtraction overflows to -inf, exp returns +0, so no NaN can come from ``-inf - -inf``. On a tie the
state keeps its own bits, so a state with m = -0 keeps -0 after a partial with mp = +0.

For example, with m = 2.0 (0x40000000) and mp = 1.0 (0x3F800000) we get M = 2.0, a = 1.0 and
b = exp(-1.0) = 0x3EBC5AB2, so every element becomes ``add(O[i], mul(0x3EBC5AB2, Op[i]))``.

exp
~~~

exp(x) is defined for x <= 0 and does not read the sign bit of x. It runs in these steps, all in integers.

1. If the exponent field of x is 0 (a zero or a subnormal), return 1.0 (0x3F800000).
2. If the exponent field is 134 or more (abs(x) >= 128, infinity and NaN included), return +0.
3. X = floor(abs(x) * 2^24), by shifting the 24-bit significand and dropping the bits shifted out. X < 2^31.
4. T = floor(X * LOG2E / 2^30) with LOG2E = 1549082005, which is round(log2(e) * 2^30). T is
   abs(x) * log2(e) in units of 2^-24.
5. q = T >> 24 and r = T mod 2^24. If r = 0, then n = -q and f = 0. Otherwise n = -q - 1 and
   f = 2^24 - r. Now x * log2(e) = n + f / 2^24 with 0 <= f < 2^24.
6. Split f into four 6-bit digits, d0 = f[23:18], d1 = f[17:12], d2 = f[11:6] and d3 = f[5:0]. Start with
   P = T_0[d0], then for k = 1, 2, 3 set P = floor((P * T_k[dk] + 2^29) / 2^30). The tables hold
   T_k[j] = round(2^(j / 2^(6(k+1))) * 2^30) for j = 0 to 63, rounded half up from the exact value.
   P ends in [2^30, 0x7FFFFFA6] for every f.
7. Round P to 23 fraction bits, m23 = P[29:7], adding 1 if P[6:0] > 64, or if P[6:0] = 64 and P[7] = 1.
   If that carries out to 2^23, set m23 = 0 and n = n + 1 (this never happens, since P never exceeds
   0x7FFFFFA6). Then E = n + 127. If E <= 0 return +0, else return {0, E[7:0], m23}.

``python3 model/kvg_model.py --constants`` prints all 256 table entries. A few for checking a copy:

========  ==========  ========  ==========
Entry     Value       Entry     Value
========  ==========  ========  ==========
T_0[0]    0x40000000  T_1[1]    0x4002C5D8
T_0[1]    0x40B268FA  T_2[1]    0x40000B17
T_0[32]   0x5A82799A  T_3[1]    0x4000002C
T_0[63]   0x7E9F0606  T_3[63]   0x40000AEB
========  ==========  ========  ==========

As a worked case, take x = -1.0 (0xBF800000). Then X = 0x1000000, T = 0x1715476, q = 1, r = 0x715476,
n = -2 and f = 0x8EAB8A, whose digits are 35, 42, 46 and 10. The product is P = 0x5E2D58EF, so m23 =
0x3C5AB2 and E = 125, and the result is 0x3EBC5AB2.

The model's self-test finds the result within 2.1 units in the last place of the true exp over 200,000
random arguments with a normal result (Reference model and vectors, section Arithmetic). In hardware the exp
takes nine cycles for every argument, and one cycle for the two cases of steps 1 and 2. Step 6 uses three
multiplies on the exp unit's multiplier, which also forms the two products of l'.

Flush output
~~~~~~~~~~~~

A flush sends O[0..127] as 16 beats and then m and l. If the state is empty when the flush starts, it sends
16 beats of +0 and the statistics m = 0xFF800000, l = +0 without reading the register file. The state is
then empty again.

Read protocol
-------------

Tags and beats
~~~~~~~~~~~~~~

A read tag is {leader, half, request}. The leader's number stands for its whole group, since every member
lands the same beats. Beats of one request arrive in order, and beats of different requests may interleave
freely, so every slice keeps a 4-bit beat counter for each of its 32 (half, request) pairs. A beat of
request r in half h lands in row r * 16 + counter, and the counter steps. After 16 beats it is back at 0.
Rows 0 to 127 of a page are K and rows 128 to 255 are V.

Multicast
~~~~~~~~~

The response router's root register at the west pins compares the tag's slice with each slice's leader
and marks every slice of the group. The beat then moves east one column stage a cycle, and a stage loads the
256 data bits only when some slice at or east of it takes the beat. A beat accepted at the pins at edge E
is in the port register of a slice in column c at edge E + c + 2. A slice takes every beat it is given,
so the router has no back-pressure and ``fab_rsp_ready`` is a plain register.

Half ownership
~~~~~~~~~~~~~~

Each half of each slice is FREE, FILLING, FULL or DRAINING.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - From
     - To, and when
   * - FREE
     - FILLING when the leader claims it for a page, or, in a follower, when the first beat for it lands. A
       follower's half fills from the beats alone.
   * - FILLING
     - FULL at the edge that lands its 256th beat. Every beat counter of the half is then back at 0.
   * - FULL
     - DRAINING when write-out starts it. Write-out takes the halves in turn from half 0.
   * - DRAINING
     - FREE when row 255 is loaded into the slice's write output register. The next beat into that half is
       at least 7 edges later.

The leader issues a page into its next half h only when h is FREE in itself and in every member
(``grp_half_free``, an AND over the members' ``stat_half_free`` that the top registers). That input is
stale. The slice's status flop, the top's AND register and the slice's input flop take 3 cycles, and for a
follower the router's column stages add up to 3 more. The protocol is safe only because of this timing
fact: a member's half that has left FREE shows as not free in the leader's ``grp_half_free`` before the
leader's own copy of the same half can be FREE again. The leader's half needs at least 256 cycles to fill
and 256 to drain, so the margin is 512 cycles against a lag of 6. With that, a beat never lands in a half
that some member still drains, the router needs no back-pressure, and a tag is used again only after its
half is free everywhere. A beat that finds its half FULL or DRAINING cannot come from a live request and
is dropped.

Leader and follower
~~~~~~~~~~~~~~~~~~~

Every member looks every PAGE up, so an invalid entry raises the same error in every member. An invalid
entry fetches nothing and leaves the leader's next half where it was. A follower takes the looked-up entry
at once and drops the page, since its half fills from the beats.

The leader keeps a valid entry in its entry register until it can claim the next half, which needs the
half free in the group and a request credit. At the claiming edge the half goes FILLING and request 0 is
loaded into the slice's request register. Requests 1 to 15 follow as request credits return, and the leader
claims no further half until all 16 have been sent, so one page is issued at a time. Then the next half
pointer toggles. While a page waits in the entry register, the next PAGE stays at the head of the queue and
every descriptor behind it waits.

The block-table SRAM has one port and takes one access an edge. The sweep goes first, then the queue head,
then the port register (the bypass, taken only when the queue is empty and the sweep has ended). A PAGE
leaves the queue for its lookup only when the SRAM read stage is empty and the entry register is empty or
emptied at that edge. A TABLE at the queue head may be written while an earlier PAGE waits in the entry
register, because that PAGE's lookup is already done, so the descriptor order holds.

Order
~~~~~

A slice fetches and writes out its pages in descriptor order, alternating halves. Its flushes leave in
descriptor order too. When a page and a flush both wait, write-out lets them take turns, one whole stream
at a time, so neither can hold the other back for more than one page or one flush. The write stream
interleaves slices beat by beat.

Drop window after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

After every core reset the fabric may still return beats of requests issued before it, under tags that the
next pages will use again. The response router takes and drops every beat until a quiet timer reaches
1024 (``FAB_QUIET``), and no request is granted meanwhile. The timer counts only cycles in which
``fab_rsp_ready`` is high. It starts when ready rises after the reset, it restarts at every dropped beat,
and a reset during the window restarts the window.

This needs a promise from the fabric, stated strictly: while ``fab_rsp_ready`` is high and the fabric
holds a beat, it never lets 1024 consecutive cycles pass without a beat. The gap between two beats is then
at most 1024 cycles, that is at most 1023 quiet cycles. A looser "never holds a beat longer than 1024
cycles" leaves one cycle open, and the messages model shows an old beat landing in a new page through it.

A core reset also clears the top's request queues and the ``fab_req_`` output register, so requests
queued but not yet accepted by the fabric are lost. Software sends its pages again after a reset.

Protocol models
~~~~~~~~~~~~~~~

Four Murphi models in ``proto/`` check the read protocol, the write path and the command order, each at
the smallest size at which requests collide. The first two are about reads.
``messages.m`` has a leader and a follower, two halves, pages of 2 requests of 2 beats, a fabric that
returns any outstanding request's next beat, the lagging ``grp_half_free``, and a core reset with requests
outstanding. ``fetch.m`` follows the leader's and the follower's pipelines edge by edge with their queues,
the table port with its bypass and sweep, the request and write credits, and the landing counters. They
check that a half is never issued while a member holds it, that every beat lands in a FILLING half of the
page next in descriptor order for that half in that member, that no beat of a request from before a reset
lands, that the table port is used once an edge, and that the group always returns to idle. The rules of
Half ownership, Leader and follower, and Drop window after a reset are the ones the models needed, and the two
timing facts are what the models fail without.

``make model`` runs all four with rumur, compiled with ``-O2 -mcx16`` and 4 threads, each under a limit of
300 s (output in ``build/proto``). It then runs eighteen broken variants, and each must fail on the check
named in ``proto/Makefile``. The target fails if a model finds an error or does not finish in time, and
if a variant passes or fails on another check. The run at commit c97842f gave these results, in 5 min 9 s for the whole target.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Model
     - Result
     - States
     - Time
   * - ``messages``
     - no error (safety, deadlock, liveness)
     - 9,371,352
     - 158 s
   * - ``fetch``, 4 descriptors
     - no error (safety, liveness)
     - 242,927
     - 27 s
   * - ``fetch``, 5 descriptors (run once)
     - no error
     - 1,284,433
     - 152 s
   * - ``fetch``, 6 descriptors (run once)
     - undecided after 600 s, not a pass
     -
     -

.. list-table:: Broken variants
   :header-rows: 1
   :widths: 16 48 36

   * - Variant
     - Change
     - Fails on
   * - messages 1
     - The leader issues without ``grp_half_free``.
     - half issued while a member holds it
   * - messages 2
     - The quiet timer does not restart at a dropped beat.
     - beat of a request from before the reset lands
   * - messages 3
     - The fabric may stay quiet for the whole window while it holds a beat.
     - beat of a request from before the reset lands
   * - messages 4
     - ``grp_half_free`` may stay stale for any time.
     - half issued while a member holds it
   * - fetch 1
     - The leader claims without ``grp_half_free``.
     - half issued while a member holds it
   * - fetch 2
     - Bypass while the queue is not empty.
     - table port used twice in one cycle
   * - fetch 3
     - A half goes FULL one beat early.
     - beat lands in a half that is not filling
   * - fetch 4
     - Bypass during the sweep.
     - table port used twice in one cycle

The messages model leaves out invalid block-table entries, the soft reset (it waits for no outstanding
request, so no old beat exists), more than one group, the arbiter's round robin, the partial link, the merge
unit, flush streams and the write-stream multiplexer (each member's write-out runs freely). Its descriptor
credits are exact queue room, and its router stages are one beat each, so a follower is at most about one
beat behind the leader. The fetch model has one table entry, a sweep of 2 cycles, a descriptor queue of 2,
4 descriptors a run, at most 2 outstanding requests, ``fab_rsp_ready`` always high and no reset after the
start. The leader's write slots free at once and the follower's at random, the ingress is the slice's port
register itself, and FLUSH, CLEAR and HEAD_GROUP changes are left out.

Write-out frees a half in the fetch model at the edge of its last row's read, a few edges earlier than the
RTL, which frees it when that row reaches the output register, so the model allows the half to be reused
sooner than the design does. Its write slots stand for release 2.0's grants, which the third model
follows in full.

``write.m`` follows the write path of release 2.0 edge by edge. It has two slices in columns 0 and 1, so
column 0's beats pass column 1's stage register, where the two slices can meet, and the loop is as short as
it gets. The spine ends at column 1, so a beat reaches the port buffer 6 edges after its grant (8 with four
columns), and the buffer has 8 entries (10 in the design) to keep the rule that a lone slice gets a grant
every edge. Each slice has write-out as in the RTL with its two-entry queue, the read in flight, the ``room``
rule, the page and flush streams taking turns and the pop on its registered grant. The top has the column
request registers, the waiting counts, the round-robin arbiter, the grant register, the delay line, the
column grant registers, the column stages, the buffer with its promised count, the copy of the grant valid
that frees an unanswered slot and the ``wr_`` output register. ``wr_ready`` is chosen freely every edge.
Beats carry a sequence number modulo 4 from their push into the slice queue, checked against an expected
count per slice at the port. A core reset comes at a free time, the top one edge before the slices and
released four edges after them.

The model checks that no beat is lost, repeated or reordered within a slice, that neither the port buffer
nor a slice queue overflows, that every grant finds its beat, that no two beats meet in a spine stage, that
the promised count never underflows and always covers the buffer, that no slice requests while the top is
in reset, and that the write path can always drain (a liveness property, so a path on which everything
reaches the port exists from every state). It does not check that the drain happens on every path with
``wr_ready`` held high.

Pages have 4 rows (256 in the design) and a flush has 2 beats. Each slice gets one page and one flush, and
the reset comes at most once. With pages and flushes arriving without limit the run passed 12 million states
without finishing in 300 s (also with sequence numbers modulo 2), so the model ends after its work and runs
with deadlock detection off, like ``fetch``. The model leaves out the other six slices, columns 2 and 3, the
second slice of each column, the soft reset, ``group_restart``, the data and the ``wr_last`` of the port,
and the fetch side (halves turn FULL at free times).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Model
     - Result
     - States
     - Time
   * - ``write``, one page and one flush a slice
     - no error (safety, liveness)
     - 250,362
     - 14 s
   * - ``write``, two pages and one flush a slice (run once, sharing the machine with other runs)
     - undecided after 300 s, not a pass
     -
     -
   * - ``write``, free arrivals (run once)
     - undecided after 300 s, not a pass
     -
     -

.. list-table:: Broken variants
   :header-rows: 1
   :widths: 16 48 36

   * - Variant
     - Change
     - Fails on
   * - write 1
     - The arbiter also grants with 8 places promised.
     - port buffer overflows
   * - write 2
     - No delay line, so column 1's grant comes as early as column 0's.
     - two beats meet in a spine stage
   * - write 3
     - A slice asks for a flush beat while the merge unit offers it, before taking it.
     - grant finds no beat
   * - write 4
     - The ``room`` rule with one entry in the queue no longer counts the pop.
     - grant finds no beat

Variant 2 also breaks the promised count one edge later, so it runs on one thread, breadth first, to
report the first error reached. The figures are from ``make model`` with 4 threads, started at commit 8b576d1 (the model at 355d787 differs only in its header comment), which passed in 5 min 23 s for the whole target.

Write path
----------

Every slice writes its pages and flushes to the one ``wr_`` port at the east end of the spine. The port
grants write slots ahead of the beats, and every granted beat travels a fixed number of cycles from
the grant to the port, whatever its column. A slice asks for one slot per beat (``wr_request``) and puts
the beat on its write output register at a fixed time after each grant (``wr_grant``), so the spine has
no back-pressure and the only buffer in the top is a ten-entry buffer at the port. A slice that writes
alone gets a grant every cycle and moves one beat a cycle. The design replaces release 1.x's two write
slots a slice in each column (review finding OR-6).

Grant loop
~~~~~~~~~~

The table follows one beat, with G the edge at which the port's grant register loads for slice s in
column c. Column c takes the beats of slices c and c + 4.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Stage
   * - G
     - Grant register at the port: one slice number and a valid bit.
   * - G + c
     - Grant delay line at the port, stage c (stage 0 is the grant register).
   * - G + c + 1
     - Column c's grant register for the slice, which drives the slice's ``wr_grant`` pin.
   * - G + c + 2
     - The slice's grant input flop. Write-out pops its queue head in the next cycle.
   * - G + c + 3
     - The slice's write output register (``wr_valid`` and the beat).
   * - G + c + 4
     - Column c's stage register.
   * - G + 7
     - Column 3's stage register, after 3 - c further column stages.
   * - G + 8
     - Entry of the port buffer.
   * - G + 9
     - The ``wr_`` output register, at the earliest.

The delay line makes the loop the same for every column. A nearer column's beat needs fewer stages to
reach the port, so its grant waits longer, and the grant for column 0, the farthest, goes straight from the
port to that column's grant register. The port's grant register loads at most once an edge and every
granted beat enters the port buffer exactly 8 edges later, so two beats that share a spine stage would
have had to share a port grant. A stage register therefore simply loads the beat of one of its two slices
or the beat from the west, and no beat can meet another in the spine (column grant registers of different
columns can load on the same edge, for grants made on different edges).

Two grant paths are one cycle long across the spine: the port's grant register to column 0's grant
register, and column 0's request registers to the port's waiting counts, about 450 um each. They are single
bits with a whole cycle, and the layout reports their slack (a stage more would make the loop 9 and the
buffer 11 places).

Port buffer
~~~~~~~~~~~

The port counts the places it has promised: every grant from the edge its grant register loads until its
beat leaves the port buffer for the output register. It keeps two counts, the grants in flight (up at a
grant, down when the slot reaches the buffer) and the beats in the buffer (up at a push, down at a pop), so
the sum can fall by two on one edge. The arbiter grants only while their sum, read from registers, is
below 10. A granted beat reaches the buffer 8 edges after its grant, and with ``wr_ready`` high it
leaves one edge later, so a steady stream holds 9 places (the grants of edges G - 7 to G in flight, the
grant of G - 8 in the buffer), and 10 entries let a grant go out every cycle. The buffer has 10 entries of 269 bits. It can never overflow, because a
beat in flight always has its place, and ``wr_ready`` can stay low for any time: grants stop once 10 places
are promised, and resume as the output register empties the buffer.

The port knows when each slot arrives from an 8-stage copy of its grant valid (the grant register and
seven more flops, all reset with the top), and the slot leaves the in-flight count then, with or without
its beat. Every grant is answered by design, and the RTL asserts that no slot arrives empty, no beat
arrives without a slot and the buffer never overflows.

``wr_ready`` drives the output register's load enable, and through it the buffer's pop, read pointer and
count, as the stage buffer's pop did before. The arbiter reads the promised count from registers only, so
``wr_ready`` never reaches a grant in the same cycle.

Requests and grants
~~~~~~~~~~~~~~~~~~~

A slice asks for a slot for every beat it will send, one request a cycle at most. Write-out asks for the
256 rows of a page one a cycle from the cycle it starts the half, and for a flush beat in the cycle it
takes the beat from the merge unit into its queue. A request reaches the port through the slice's request
output flop and a request register in its column, and the port adds it to the slice's count of waiting
requests (nine bits, since at most 258 can wait). Each cycle the arbiter takes the slice with waiting
requests nearest at or after its round-robin pointer, if fewer than 10 places are promised, loads the grant
register and moves the pointer past that slice. Beats of several slices therefore interleave beat by beat
in slice order, and a lone slice gets a grant every cycle.

A slice must have its beat at the head of its queue when the grant arrives, and it does so by asking only
for beats that are sure to be there. A prefetch-buffer read is issued in one cycle and its row is written
into the queue at the next edge, and a read in flight holds a queue place. Write-out issues the next read
in a cycle when the queue, counting the read in flight and less the pop that its grant flop announces in
that cycle, holds fewer than two rows. With grants at most one a cycle the queue then settles at one row and
one read in flight, and the head is present at every pop, also when grants arrive every cycle after the
queue sat full. A page row is asked for in the same cycle as or before its read, so its grant, at least 7
edges later, finds it queued. A flush beat is asked for only once it is in the queue.

A page's turn ends at the edge at which its last row is written into the queue. Only then can the merge
unit hand write-out a flush beat, and the next half starts only after the previous half's last read has been
issued, so a stream never asks for a beat before every beat of the stream ahead of it has been asked for.
The requests of one slice therefore come in the order in which its beats leave the queue, and at most two
rows of the previous stream and the 256 rows of the current one wait at the port for one slice, 258 in
all, which the nine-bit count holds and the RTL asserts. Write-out pops exactly one beat for every grant,
and the pop sets the same half-done and row logic as before.

Resets
~~~~~~

A core reset and a soft reset clear the whole write path. The top's part (column request, grant and stage
registers, delay lines, the 8-stage copy of the grant valid, counts, buffer and output register) is
reset with the top's units, which enter reset on the same edge as the column reset registers, one edge
before the slices' units, and leave it four cycles after them. The reset's minimum length of 8 cycles
therefore clears every stage of the copy. Beats, requests and grants in flight are lost, and a stream on
the port stops without its ``wr_last``, as the interface notes say. Because the top enters reset first,
no grant ever reaches a slice in reset. The slices leave reset four cycles before the top, but a slice
cannot ask for a slot then: its halves are FREE, its merge state is empty and descriptors come only through
the top's ingress, which is still in reset. The RTL asserts that no slice raises ``wr_request`` between
the slices' release and the top's. Write grants go on during the soft reset's drain until the reset
itself, since the drain waits only for read requests.

Designs compared
~~~~~~~~~~~~~~~~

We compared three ways to let a lone slice write one beat a cycle. Register counts are for the write path
of the top, against 6,748 in release 1.1 (two slots of 266 bits a slice in each column and a two-entry
stage buffer of 269 bits a column).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - Four credits a slice
     - Four slots a column, lent by demand
     - Grants ahead, buffer at the port (chosen)
   * - Registers of the write path
     - about 10,760 (slots 8,512, stages 2,152)
     - about 6,500 (slots 4,256, stages 2,152, demand and lending)
     - about 4,180 (buffer 2,690, output 270, stages 1,080, control about 140)
   * - Top registers against 12,001
     - about 16,300
     - about 12,000
     - about 9,700
   * - Spine wires across each column cut
     - 269 beat, 8 credits
     - 269 beat, 8 credits, 8 demand
     - 270 beat, 8 requests, 8 grants
   * - Boundary paths
     - as release 1.1
     - as release 1.1, plus a demand output
     - ``wr_grant`` from the column's grant register, ``wr_request`` to the column's request register,
       the beat to the column stage register
   * - Hold at FF on boundary paths
     - as release 1.1 (at least +24.3 ps at the ports)
     - as release 1.1
     - the same short flop-to-flop paths inside a column as the credit paths of release 1.1
   * - Lone slice
     - one beat a cycle
     - one beat a cycle, half rate with both slices of a column writing
     - one beat a cycle
   * - Half FULL to its first beat on ``wr_valid``
     - 6 to 9 cycles by column
     - 7 to 10 cycles
     - 13 cycles for every column
   * - Back-pressure along the spine
     - pop from each stage to the next, as release 1.1
     - as release 1.1
     - none

More credits alone would make the top larger still, and lending keeps the register count but adds a
lending rule in each column and still halves a slice whose neighbour writes. Grants ahead make the loop
longer, which costs a few cycles on the first beat of each stream, but the loop is the same for every
slice, the buffer sits once at the port and the spine loses its handshake. We therefore build the third.

``order.m`` follows the rules of section Command order edge by edge at the smallest size at which a
command, its partials and another slice's partial collide. It has both links' pin registers and two-entry
skid buffers with their registered ready, and for each slice the top's count of headers still in the
router, the command queue whose entries count the headers ahead of them, the count of headers since the
last placement, the placement and the N stamped into each header. Placed commands go through the
dispatch register ahead of the ingress head, where a command's copy is dropped, and a PAGE needs two
descriptor credits. Both paths are followed register by register. A header goes from the router to the
column register, the slice's port register and then the header register or the partial buffer. A command
goes from placement to the dispatch register, the column register, the port register and the slice's
command queue, whose head is the merge unit's command. The slice has both credit loops with their owed
credits, the count k of ended commands and the take rule on N = k. The set rule is read as the merge unit
reads it. While the header register holds a header of a later set, every header behind it is later too,
so the buffer and the port register count only while the header register is empty.

Software sends, at free times on both links, up to three FLUSH(c) (c from 0 to 2) or CLEAR descriptors,
two partials and one PAGE to slice 0, and one partial to slice 1, which shares the in-order partial link.
A PAGE leaves its slice at a free time. A command ends at a free time once its set is complete and the
merge unit has no partial in hand, which covers the time a FLUSH streams.

A partial is a header and one data beat (16 in the design), a slice has 2 descriptor credits (4) and 2
partial slots (6), and the top's queue holds 3 commands (8) with ready falling at 1 (6). The router sends
a header at least four cycles after the previous one, which stands for the 16 data beats. That keeps the
ratio of the timing fact in section Command order (the paragraph on placing one command a cycle), since
a queue of three is placed within three cycles. The count since the last placement is held at 2, the
largest c. N and k are four bits wide and start one short of the wrap, and each compare is checked
against the exact difference. A checker computes from the order at the pins the set of every FLUSH and
CLEAR by the rules of section Descriptors, flush and clear. The model checks that every partial the merge
unit takes and every set a command ends with are the ones the pin order gives. It also checks that no
queue, buffer or pin register overflows, that no credit is returned twice, that the count of headers in
the router stays within 0 to 3 and N - k within 0 to 12, that no header reaches the slice after its
command has ended, and that the scripts always end (deadlock detection, with the end of the scripts
starting them again).

The model leaves out the preparation and lane timing, which it folds into free times and a one-cycle
hand-over from the header register, the PAGE path from the port register straight to the table, TABLE
descriptors and head groups, resets, partials of the wrong length and STATUS. Slice 1 sends no command or
PAGE. In the model a partial counts as issued in the cycle its last data beat leaves the buffer, which is
earlier than in the design, so variant 6 may fail only because of that. A trial with the command path two
edges shorter (variant 7, the queue fed straight from the dispatch register) found no error in 5,000,607
states. The set rule watches the port register, which a header reaches two edges after it is sent, and
placement reads a count of headers already sent, so a command placed at once after the last header of
its set still finds that header in the slice. The three cycles of section Command order are therefore a
margin, not a bound that the model reaches. A trial with headers three cycles apart and four partial
slots was not run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Model
     - Result
     - States
     - Time
   * - ``order``
     - no error (safety, deadlock)
     - 4,993,526
     - 72 s
   * - ``order``, command path two edges shorter (variant 7, run once)
     - no error (safety, deadlock)
     - 5,000,607
     - 72 s

.. list-table:: Broken variants
   :header-rows: 1
   :widths: 16 48 36

   * - Variant
     - Change
     - Fails on
   * - order 1
     - The merge unit takes a partial whatever its N.
     - partial merged into a set other than the pin order gives
   * - order 2
     - Placement ignores the count of headers ahead.
     - flush or clear ends with a set other than the pin order gives
   * - order 3
     - Ready ignores the top's queues, and slice 0 gets four commands.
     - command queue in the top overflows
   * - order 4
     - Commands enter the top's queue from the ingress head.
     - partial merged into a set other than the pin order gives
   * - order 5
     - Headers leave the router with no gap, and a slice has four partial slots.
     - partial merged into a set other than the pin order gives
   * - order 6
     - The set rule ignores headers in the partial buffer.
     - flush or clear ends with a set other than the pin order gives

The figures are from ``make model`` with 4 threads from a clean build at commit cf1221e, except variant 7,
which was run once by hand at the same commit. In that run ``messages``, ``fetch`` and ``write`` gave
9,371,352, 242,927 and 250,362 states in 138 s, 15 s and 11 s. The target stopped after 4 min 49 s at
variant messages 3, which failed on "tag reused while its request is outstanding" rather than its own check,
as in the run at commit 64cdf64, because with 4 threads the first error reported can differ from run to
run. The target run again from there passed every remaining variant, messages 3 included, in 4 min 22 s.
The whole target therefore did not pass in one run.

Write path model
~~~~~~~~~~~~~~~~

``proto/write.m`` follows the write path edge by edge at the smallest size at which two slices and a stalled
port collide: two slices in different columns, each with its queue of two, its reads and its request
rule, the grant delay lines, the column stages and the port buffer with its promised count, and
``wr_ready`` chosen freely every cycle. Each slice writes a short page and a flush beat in turn, with
sequence numbers. It checks that no beat is lost, repeated or reordered within a slice, that no buffer or
queue overflows, that every grant finds its beat, and that the write path can always drain. The model's
sizes, what it leaves out and its results are given in section Protocol models.

Descriptors, flush and clear
----------------------------

The ingress takes descriptors in order. It hands a PAGE or TABLE to every member of the group on the same
cycle, and only when every member holds two of its four descriptor credits, so one full member stalls every
later descriptor. Inside a slice the queue is in order too, so a TABLE and a later PAGE of the same entry take
effect in that order. A table write at one edge and a lookup at the next see the new entry.

FLUSH and CLEAR bound the sets of partials that a slice merges, and software can order them against the
partials only at the pins. The engine therefore orders each slice's FLUSH and CLEAR descriptors and
partials as they are taken at the pins, and a partial whose header is taken in the same cycle as a
descriptor, or earlier, comes before it. A partial counts from its header, empty partials included. In that
order:

- FLUSH(c) covers every partial before it that no earlier FLUSH or CLEAR covered. If those are fewer than c,
  it also covers the partials after it that no earlier FLUSH covers, until it holds c in all. Once the last
  word of every partial it covers has entered the lanes, the 17 beats stream out and the state empties.
- FLUSH(0) therefore flushes at once what came before it, and a FLUSH(c) sent after more than c partials of
  its set flushes them all, so software sends FLUSH(c) no later than its c-th partial.
- CLEAR empties the state of the partials before it that no earlier FLUSH covered. The partial being merged
  finishes and its words are written back first. The partials after it that no earlier FLUSH covers wait
  until the state is empty.
- A flush of an empty state sends the empty beats of the Flush output section.

For example, software that sends FLUSH(3) and then four partials to one slice gets the first three merged
and flushed, and the fourth becomes the first partial of the next flush. Software that has FLUSH(1),
FLUSH(1) taken and then sends two partials gets each partial flushed alone, however long PAGE descriptors
of that slice or of other slices hold the two descriptors up inside the ingress or the slice. What counts is
the handshake: ``desc_ready`` can stay low for hundreds of cycles while other slices' descriptors wait, and
a partial taken meanwhile comes before the FLUSH. Software that needs a FLUSH(c) to close a set of c
therefore lets the set's next partial onto the link only after the FLUSH has been taken.

Command order
~~~~~~~~~~~~~

Only the top sees both links' pins, so the top decides where each FLUSH and CLEAR falls among its slice's
partials (``command_order``), and the slice only keeps that order. Both links' pin registers report each beat
in the cycle after its pin edge, so a descriptor and a header taken at the same edge are seen together. For
each slice the top keeps the number of the slice's headers that the partial link has taken but the router
has not yet sent (at most three, in the pin register and the skid buffer), and an eight-entry queue of the
slice's FLUSH and CLEAR descriptors. A FLUSH or CLEAR enters its queue straight from the ingress pin
register, whatever waits ahead of it in the ingress, with its type, its count c and the number of the
slice's headers before it that are still in the router, a header taken in the same cycle included. The
router sends headers in order, so each header sent for the slice counts down every command that still
counts.

The oldest command in the queue that has no place among the partials yet is placed once its count of
headers in the router is zero, that is, once the router has sent every header before it. A FLUSH(c) also
waits until c headers have been sent since the
slice's previous command was placed, which a four-bit count held at 15 gives. Every header sent from the
placing cycle on falls after the command. A slice's commands are placed in order, one a cycle at most. As
the router sends a header it writes into bits [75:72] the number of the slice's commands placed before it
(N, modulo 16, counting one placed in the same cycle). Those bits are ignored at the pins.

Placing one command a cycle is enough only because of a timing fact. A header sent for the slice can make
several commands ready at once, for instance FLUSH(1) followed by two CLEAR descriptors taken while the
partial's data beats still pass, and every one of them must be placed before the slice's next header leaves
the router, or that header would land in front of a command that came before it at the pins. The queue holds
at most eight commands, so such a chain is placed within eight cycles, and a slice's headers leave the
router at least 17 cycles apart, because each is followed by its 16 data beats. The order model found the
trace with headers two cycles apart (section Protocol models), and a simulation assertion stops the
simulation if a header is sent while a command ready behind the one being placed waits. After a partial
with too few data beats the fact no longer holds, like the rest of that slice's results.

Placed commands go to the slice in order through the ingress's dispatch register, one a cycle, round robin
over the slices that hold a descriptor credit. A command goes ahead of the descriptor at the head of the
ingress, which waits a cycle. PAGE and TABLE go to a slice only while it holds two credits or more, so one of
its four credits always stays for FLUSH and CLEAR, and a placed command waits at most for the commands ahead
of it, which leave as the merge unit ends each one. Table loads therefore stream at three descriptors in
five cycles, the credit's round trip. The copy of a FLUSH or CLEAR that went on from the pin register into
the skid buffer is dropped when it reaches the head, and takes no credit. In the slice a FLUSH or CLEAR goes
from the port register into a four-entry command queue of its own, so it never waits behind a PAGE. The
queue's head is the merge unit's command, and it returns its credit when the command ends. If the PAGE
queue frees a slot in the same cycle, the second credit follows a cycle later.

The merge unit counts the commands that have ended (k, modulo 16) and takes the next partial only when the
header's N equals k. A partial placed after a command therefore waits until the command has reached the
merge unit and ended, however long the command took on its way. A command needs no count of its own, since
it reaches the slice at least three cycles after the last header of its set: placing reads the count of
headers sent, and the dispatch, column and port registers and the queue take four edges, against the column
and port registers and the buffer's two for a header. So the set is complete once the header register holds
a header with another N, or, with the header register empty, no header waits in the partial buffer or the
port register. (The order model finds the rule safe with the command path two edges shorter as well, since a
header is in the port register two edges after the router sends it.) A FLUSH then
streams once the last word of the set has issued to the lanes, and a CLEAR empties the state once the lanes
have written back. A simulation assertion stops the simulation if a header arrives after the command of
its set has ended.

Nothing that a placed command waits for depends on the partial link, and a partial waits only for commands
placed before it. A command that is not placed yet waits only for partials of its own slice, in the top's
queue, where it holds no credit and stops no other descriptor. The ingress's ready falls while any slice's
queue holds six commands or more, since three more descriptors can still be taken before ready falls, so a
command taken at the pins always finds its place in the queue. When software has sent many FLUSH
descriptors ahead of their partials, the descriptor link can stall for every slice until those partials
arrive, as a full slice queue could stall it before.

A partial placed after a command waits in its slice's partial buffer until the command has reached the
merge unit and ended, and a FLUSH ends only once write-out has taken its turn, which can follow a whole page
stream. Once the slice's six partial slots are full, the partial link stalls for every slice, as for any
slice with no free slot.

N - k is at most 12 (eight placed commands in the top and four in flight to or queued in the slice), so N
and k are four bits wide and compared modulo 16.

STATUS shows a slice busy while its queue in the top holds a command, so a HEAD_GROUP write that moves the
slice is refused meanwhile. The ingress's own busy bit does not count the queues. A soft reset loses the commands in
the queues with the rest of the work in flight. After a partial with the wrong number of data beats, the
top's and the slice's counts of headers disagree, and the slice's FLUSH and CLEAR may wait until the next
core reset, like its other results.

Merge unit
----------

A partial's header goes straight from the slice's port register to the header register when that is free
and no older header waits, and otherwise through the six-beat partial buffer. The factors are then prepared
in a fixed sequence: the compare of m with mp (1 cycle), the subtraction on the unit's adder (5), the exp
(9), and the hand-over to the lanes (1). So the lanes can start a partial about 16 cycles after its header
arrives. The two products of l' (four cycles each on the exp unit's multiplier) and their sum run after
the lanes have switched to the new partial, while its first words pass the lanes. A skipped or copied
partial needs no factors and is handed over at once.

Each data beat is four register-file words. A word is read, passes a lane's seven stages, and is written
back nine cycles after its read, long before the next partial reads the same word. Back-to-back partials
take 64 cycles each because the next header arrives, with six partial credits, while up to five data beats
of the current partial still wait. The engine testbench's workload run measured 64 cycles a partial
(``merge_cycles``, 91 cycles for one partial and 603 for nine in release 4.3, where each FLUSH reaches the
merge unit through the top's command order, against 85 and 597 before).

A data beat that leaves the buffer and a header that skips it in the same cycle free two slots, but the
credit port carries one pulse a cycle, so the merge unit counts the second credit as owed and sends it in a
following cycle. No credit is ever lost, and the sender ends every run with all six.

A flush starts as soon as the last word of the last taken partial has issued to the lanes, without waiting
for the lanes' write-backs. It reads the words in issue order, at most one a cycle, and each read comes well
after its word's write-back, which a simulation assertion checks. A flush sends about one beat every 7 cycles
(four reads, the read and lane stages, and the handshake with write-out), so the 17 beats take about 120
cycles. CLEAR waits for the write-backs, because a copied partial could follow it at once and race them.

A partial with more or fewer than 16 data beats is an error of the sender. After one, the merge results of
that slice are undefined until the next core reset. A short partial takes the data beats of the partials
after it, so every later merge of that slice is wrong, and a FLUSH or CLEAR may wait for data beats that
never come. The slice's ``stat_busy`` can then stay high, its descriptor queue stops behind the command,
and when the slice stops taking beats the partial link stalls for every slice. The surplus beats of a long
partial are dropped when the merge unit holds no other partial, and are otherwise taken as data of the next
one. The other slices' results stay correct as long as the link moves. A simulation assertion stops the
simulation when ``part_last`` is not on the sixteenth data beat.

Block-table sweep
-----------------

After every core reset, and after an accepted HEAD_GROUP write that sweeps the slice, the block table writes
every entry invalid, one a cycle for 256 cycles. A taken write sweeps every slice in the old or the new group
of a moving slice, whether that slice moves or not. ``stat_ready`` is low meanwhile and STATUS[23:16] shows
it. Descriptors still arrive into the four-entry queue while credits last, but no PAGE or TABLE leaves it
until the sweep ends, so no lookup can see an old entry. FLUSH and CLEAR do not wait for the sweep. A
HEAD_GROUP write is taken only when every slice that it sweeps is idle, so the sweep never meets a page in
flight. Software then reloads the tables of every swept slice.

The sweep pulse of a group change also restarts the fill half and the drain half of every swept slice at
half 0. Without that, a new leader could fill its next half while a member that had drained an odd
number of pages waited on the other half, and the group's first page would never come out.

Register ring
-------------

Ring flits are addressed by hop count, so a node needs no strap. A request whose node field is 0 is for
this node, a request with any other value goes on with the field lowered by one, and responses pass
unchanged. Our node answers a local request in the slot it came in, so it never adds a flit.

A local access crosses to the core by a four-phase handshake. The node raises its request with the address,
write flag and data held steady. The core synchronizes the request with ``kvg_sync``, captures the access,
answers in the next cycle and holds the answer with its acknowledge until it sees the request fall. The
node synchronizes the acknowledge, takes the held answer, drops its request, and starts a new access only
after it has seen the acknowledge low, so a late acknowledge is never taken for the next access. A local
access takes about four ring cycles, and the flits behind it wait in the node meanwhile. The held words are
timed to one core period against the synchronized strobes that qualify them. The answer words are held
without reset, so an answer whose acknowledge got through stays whole even if a core reset follows.

Core down flag
~~~~~~~~~~~~~~

A core held in reset cannot answer, so the node has to learn of the reset from a signal of its own. The
register file keeps a core-down flag, ``ring_down``, in the core domain:

- it is set in every cycle in which the hard-reset register holds the reset, so every pin reset sets it;
- it is cleared only when three things hold at once: the hard reset has ended, the register file's
  registers have left reset three cycles or more before (two cycles after the core side's error answers
  end, so that the flag stays up at least 10 ns after the hard reset in both speed grades), and the node's
  echo of the flag, synchronized into the core domain, is high;
- while it is high, the core side answers every access it takes with the error bit and performs none.

The node synchronizes the flag into ``ring_clk`` (``down_seen``, two flops), delays it by one more ring flop
and sends that flop's output back as the echo, which the register file synchronizes with two ``clk`` flops.
The flag therefore falls only after the node has seen it high, however short the reset was and even if
``ring_clk`` stopped during it. The extra ring flop makes the echo reach the core at least one ring cycle
after a request that the node raised at the edge where ``down_seen`` rose, so the core side takes that
request while the flag is still high and refuses it. The soft reset does not set the flag: the core side is
not reset by it, and answers every access with the error bit, as before.

The node decides at the edge where a local request is at the head of its buffer and its state is idle (edge
1 below, with nothing ahead of it):

- with ``down_seen`` high, it answers with the error bit and read data 0 and sends nothing to the core, so
  the access is never performed;
- with ``down_seen`` and the synchronized acknowledge both low, it raises its request;
- while it waits for the acknowledge, ``down_seen`` high at any edge ends the wait (a level, not an edge):
  the node drops its request and answers with the error bit. An acknowledge seen at the same edge wins,
  because the answer words are held without reset and the core finished the access before the reset reached
  it;
- with no acknowledge and no flag after 256 ring cycles, it answers with the error bit and drops its
  request, for a core that fails to answer for any other reason (a stopped ``clk``, say).

The core side's request synchronizer has no reset. After a hard reset the core side takes a request only
once it has seen the request low, so an access that a reset cut is never done twice, and an answer whose
acknowledge already got through is never overwritten by a second take of the same request. While a local
access waits, the flits behind it wait in the node, as before.

Resets
------

Each reset pin enters through a two-flop ``kvg_sync`` of its own clock, and every flop is reset
synchronously or not at all (the kit's scan flops have no asynchronous reset). Each reset clears its own
domain only, and no port accepts a transfer while the logic behind it is in reset.

The core reset runs from the synchronizer into a hard-reset register, which alone clears the core side of
the ring crossing and the soft-reset sequencer. Then comes the tree root, where the soft reset joins, one
register per column, and the port flop of each slice. The top's own units leave reset four cycles after the
slices, so that no transfer reaches a slice whose units are still in reset. The reset is ORed into the
enable of every clock gate, and the reset, valid and credit flops of the slice ports run on the ungated
clock, so a reset always reaches an idle slice.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Reset
     - In its own clock
     - In the other clock
     - Clocks during the reset
   * - ``rst_n``
     - 8 ``clk`` cycles (10 ns at 800 MHz, 8.9 ns at 900 MHz)
     - 1 ``ring_clk`` period (10 ns)
     - ``ring_clk`` need not run during the reset. The node serves local accesses again only once
       ``ring_clk`` has run two to five cycles after the hard reset ends, since the core down flag falls only
       after the node has seen it.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (80 ns)
     - 64 ``clk`` cycles
     - ``clk`` must run. The core side drops its acknowledge within 6 ``clk`` cycles of the request
       falling.
   * - soft reset
     - exactly 8 ``clk`` cycles at the tree root
     -
     - Started by the RST write, see below.

We derive the core figure from the depth of the reset path, which we read from ``reset_pipe`` and
``kvg_slice``. Two synchronizer flops, the hard-reset register, the tree root, the column register, the
slice's port flop and the first unit flop behind the root gate make seven edges from the pin to the deepest
flop, and the pin's asynchronous edge can miss one more. With the pin low for 8 cycles, there is an edge at
which every register of the tree holds the reset at once, so no transfer between two units can outlive it,
whatever was in flight. The ring figure counts the node's three edges (two synchronizer flops and its reset
register), one for the synchronizer, and a margin of twice that, which also covers the core side's release
of a pending acknowledge. The soft reset holds the root for the same 8 cycles as a pin reset.

Each reset alone and together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone clears the top's units, every slice and the register file. ``desc_ready``,
``part_ready`` and ``fab_rsp_ready`` are low and ``fab_req_valid`` and ``wr_valid`` are low until the top
leaves reset. Afterwards the tables sweep for 256 cycles and the response drop window runs for at least 1024
cycles. The ring keeps running and passes flits for other nodes, and the core down flag (section Core down flag)
answers local accesses with the error bit until it falls. The table gives the outcome of a local access at
each edge of the core reset. Edges are ``ring_clk`` edges, counted from the edge that takes the request at
``ring_in`` (edge 0) with nothing ahead of it in the node and ``ring_out_ready`` high. The decision falls at
edge 1, and "answered at edge n" means the response is in the output register after edge n. A flit that
passes the node is there after edge 2, and a served access after edge 6 or 7.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - The access meets
     - Outcome
   * - ``down_seen`` high at edge 1
     - Answered with the error bit and read data 0 at edge 3. Never performed: no request goes to the core.
       This holds from two ring edges after the flag rises, about 5 ns after ``rst_n`` falls, until
       ``down_seen`` falls after the reset.
   * - ``down_seen`` low at edge 1 while the core is in reset or its flag is high
     - The request goes to the core, which refuses it while its flag is high. ``down_seen`` rises at the
       latest two ring edges after the flag did, ends the wait, and the access is answered with the error
       bit by edge 6. Never performed.
   * - the reset rising while the request to the core is high
     - If the acknowledge reached the node's first synchronizer flop before the reset cleared it, the access
       was performed and is answered normally (edge 6 or 7), and the reset then returns every register that
       it could change to its reset value. Otherwise ``down_seen`` ends the wait and the access is answered
       with the error bit by edge 8. The core may have performed it before the reset reached it, and the
       reset then undoes it. Free: whether the core had performed it.
   * - the first access whose edge 1 sees ``down_seen`` low after the reset
     - Served normally. The flag fell only after the register file had left reset, and the core side is
       armed since the request has been low throughout, so the access is performed once.
   * - the ring reset alone
     - See below: the node's state is lost, the flag and its echo keep running.
   * - both resets together
     - See below.

``down_seen`` falls two to five ring cycles after the hard-reset register releases. The register file leaves
reset 6 ``clk`` cycles after that register, the flag clears 4 cycles later when the echo is already high,
and the node's synchronizer takes one to two ring edges more. After a reset shorter than about 20 ``clk``
cycles, the echo arrives later than that and sets the upper end.

A ring reset alone clears the ring node. ``ring_in_ready`` and ``ring_out_valid`` are low, and up to four
flits held in the node are lost. The core keeps running. An access that already reached the core is done
there once and its answer is lost.

Both resets together clear both domains, in any order of release, and each domain then behaves as after its
own reset. The crossing needs no order between them, because the core side re-arms on a low request and
the node waits for a low acknowledge. The core down flag and its echo pass through synchronizers without
reset, so the flag's handshake runs while ``ring_clk`` runs, with the node in reset or not. A node that
leaves its reset while ``down_seen`` is high answers every local access with the error bit until it falls,
and one that leaves it after the flag has fallen serves accesses at once. A ring reset never holds the
flag up: the echo follows ``down_seen``, which follows the flag whatever the node's reset does.

Soft reset
~~~~~~~~~~

An RST write is answered first. From then on the register file holds back new grants and new descriptors,
waits until every request the fabric has accepted has seen its last beat and the ``fab_req_`` output
register is empty, and then holds the tree root low for exactly 8 cycles. The hold on grants and
descriptors lasts through the reset itself, since a hold released when the fabric went quiet let requests
out a few cycles before the reset reached the arbiter. The answer comes first because draining up to 256
outstanding requests can take over 4,096 cycles, longer than the ring's timeout of 256 ring cycles, so the
write must not wait for it. What a soft reset loses is given in the interface notes, section Soft reset.

After the soft reset, as after a pin reset, the tables sweep and the response drop window runs (section
Drop window after a reset). The partial router drops beats until the first header, so a partial cut by the
reset is never read as a new one.

Clocking and floorplan
----------------------

Clocks
~~~~~~

The ``clk`` pin is at the centre of the south edge on M7. The top's tree is planned as follows and is not
built yet. The trunk runs up the middle channel to the clock root at the centre of the spine, then west and
east along the spine to four column taps. Each tap drives the clock pins of its upper and lower slice with
equal wire and the same buffer, and the top flops of its column through a local tree delayed to match the
slices' own insertion. The top's port registers are balanced among themselves.

In a slice the clock passes the root gate, and a second gate for the merge lanes and for each prefetch
half. The slice's clock tree stage is written, and it handles the SRAMs as follows. The prefetch SRAMs keep
their half gates to themselves. The table SRAM and the register file are taken off the root net while the
tree is built, because the builder would give them a tree of their own that clocks them well ahead of the
flops. Afterwards each joins the register tree one level above the leaf whose driver stands nearest its
clock pins, through a buffer of its own. Clock wires are estimated on M5, where most of the tree is routed,
and hold is repaired to 10 ps past zero at SS and FF, the margin that the engine's flat timing takes from
a slice. No insertion or skew of a tree in the current slice outline has been measured yet, so the table
below is a budget.

.. list-table:: Insertion budget at SS, flat, at the latest sink
   :header-rows: 1
   :widths: 60 40

   * - Part
     - ps
   * - Trunk from the pin to the farthest slice pin (354 um in the first outline, large buffers,
       double-width wire on M6 and M7)
     - 180
   * - Two gate levels in the slice
     - 100
   * - Slice tree
     - 240
   * - Total, against the specification's 600
     - 520

That leaves 80 ps. The skew limit of 100 ps holds across the whole core domain, and each slice's modeled
clock latency must be within 25 ps of its flat value in all eight placements. The ring clock reaches only
the ring node and its chain. In scan shift both clocks run at 100 MHz and ``scan_en`` opens every gate.

Floorplan
~~~~~~~~~

The engine is a 2:1 rectangle. The slice rows stand against the north and south edges with the spine
between them (45.36 um from release 4.0, 57.24 um before). The upper row keeps its orientation and the lower row is mirrored about the x
axis, so every slice's pin edge faces the spine. The fabric pins are on the west edge and the write stream
on the east edge, both across the spine. The partial link comes in on the north edge and the descriptors,
ring, clocks, resets and scan on the south edge, both at the middle channel. The north and south pins reach
the spine over the slices on M7. The fabric end, the centre units and the write-stream end keep their rows
in the spine, the middle channel and the end bays, and the other channels hold no cells.

Every top pin stands at least 0.3 um clear of a slice's outline. A slice's abstract blocks M1 to M6 whole,
and beside it the kit's wide-metal spacing (0.072 um) and a via's landing take about 0.1 um, so the router
cannot leave a pin that lies right at a slice's edge. The floorplan closes 0.3 um either side of every slice
edge to the pin placer, and the routing stage stops on any pin that is nearer. In the placement at commit
290408b the 285 south pins and 260 north signal pins all fit into the middle channel on M5 and M7, and the
nearest stands 0.336 um from a slice edge.

Every signal pin of a slice is on its south edge, on M3 and M5, and its supply pins are its M6 straps. The
four prefetch SRAMs stand against the north edge, away from the spine, in two bit lanes (the low 128 bits of
both halves, and the high 128 bits). The two SRAMs of a lane face each other across a 14 um channel, where
the lane's write data fan out to both and its read data meet in the drain multiplexer. That channel keeps
11.8 um of rows between the keep-outs and about 680 M3 and M5 tracks for the 540 SRAM pins that open into
it. The table SRAM and the register file stand in one column east of the lanes, the register file lower
and nearer the merge lanes. Each lane's response and write-stream pins lie under that lane, control and scan
under the macro column, and the partial link under the merge logic. Slices route on M2 to M6 and the top on
M2 to M7. M8 and M9 carry power only.

Utilization is standard-cell area over core area less macro area, and a slice starts at 52%. We size the
slice from the engine (``flow/outline.tcl``). Four slices of width w, a middle channel, two outer channels
and two end bays must fit in the width of a 2:1 die whose height is two slices of height h and the spine,
so w follows from h (section Area recovery). The macros take 6,203 um2 (four of 16.72 x 84 um, 8.36 x 42 and
8.36 x 28). Release 3.1's synthesized slice has 4,562 um2 of cells, counting flops at their scan-flop area,
so at 52% the core needs 6,203 + 4,562 / 0.52 = 14,976 um2. The flow takes the smallest even number of
rows (so that the mirrored row keeps its rail order) whose core, as wide as the engine allows, holds that
area: 420 rows of 0.27 um (113.40 um) and 132.408 um (2,452 sites), which start at 51.8%. With a 0.54 um
margin the slice outline is 133.488 x 114.48 um.

The top's floorplan takes the die from the slice outline. With two slice rows and a 45.36 um spine the 2:1
die is 548.64 x 274.32 um (0.1505 mm2). The middle channel is 10.368 um, against the 12 um allowed, the
outer channels 1.296 um and the end bays 0.864 um: each is the smallest width of ``flow/outline.tcl`` that
puts the slice origins on the 0.432 um grid of their pin tracks. Release 3.1's engine was 572.4 x 286.2 um,
with a 57.24 um spine, channels of 10.044 um and bays of 3.46 and 3.56 um.

.. list-table:: Outlines
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Slice outline, um
     - Engine die, um
   * - First estimate (3,300 um2 of cells, 122.04 um wide)
     - 122.04 x 102.6
     - 524.88 x 262.44, estimate
   * - First synthesis, 122.04 um wide (placed top)
     - 123.12 x 124.20
     - 611.28 x 305.64, with end bays of 43.6 and 44.1 um
   * - Releases 1.0 to 3.1 (132.732 um wide, routed)
     - 133.81 x 114.48
     - 572.4 x 286.2
   * - Release 4.0 (132.408 um wide; section Area recovery)
     - 133.488 x 114.48
     - 548.64 x 274.32

The second row is what the top's flow placed. Its end bays held rows but almost no cells, about 13% of the
die, which is why the slice was widened.

Placement moves every port buffer to its pin, clamped into the core, and legalization then stacks the port
cells of one edge into the rows beside their pins (Runs, record 020). The south end of the middle channel is
the most crowded, where 271 port cells (77 um of cell width) fill about nine rows of 8.96 um and reach 2.9 um
from the edge. The first cell of each port must stand within 10 um of its pin, ``ring_clk`` aside, counted as
the Manhattan gap between the pin's shape and the cell's outline. That is more than three times this stack,
which leaves room for the channel's own logic in those rows, and far below the 34 to 83 um at which global
placement had left the port buffers from synthesis. The bound holds for ``clk`` as well, whose first cell is
the trunk's first stage, which the clock stage places 1 um from the pin's inner end. The first cell of
``ring_clk`` is the ring tree's root buffer, which the tree builder places among the ring node's registers in
the middle channel. Its wire from the pin is clock wire, timed on the extraction and counted in the ring
clock's port clock latency, so the root only has to stay in the channel below the spine, within 114.48 um of
the pin. The 14 reserved descriptor inputs drive nothing, and they are the only ports without a cell. ``make
check-port-cells`` checks all of this on the routed engine. On release 2.0's layout (Runs, record 021) the
farthest first cell stands 3.9 um from its pin (``part_data[197]``), and the ring clock's root 35.2 um.

Spine tracks by cut
~~~~~~~~~~~~~~~~~~~

The spine buses run east and west on M4 and M6. We count the wires of each bus that pass each cut between
two columns, from the port widths as built. The fabric end is west of column 0, the centre units sit at the
middle channel (cut 1-2, where we count each of their buses once), and the write port is east of column 3.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Bus
     - Cut 0-1
     - Cut 1-2
     - Cut 2-3
   * - Responses (256 data, 5 tag, a valid per slice further east)
     - 267
     - 265
     - 263
   * - Requests westward (34 per column further east) and credits back
     - 108
     - 72
     - 36
   * - Write-stream chain (269 beat bits, valid, pop)
     - 271
     - 271
     - 271
   * - Partials (258 beat bits, a valid and a credit per slice)
     - 262
     - 266
     - 262
   * - Descriptors (42 bits, a valid and a credit per slice)
     - 46
     - 50
     - 46
   * - Slice status and group settings (9 per slice)
     - 18
     - 36
     - 18
   * - Leaders, drop window, soft reset and fabric quiet between centre and west end
     - 27
     - 27
     -
   * - Write counters from the east end
     -
     - 2
     - 2
   * - Resets
     - 2
     - 3
     - 2
   * - Scan (8 per slice, scan enable, two for each of the top's chains that passes the cut)
     - 21
     - 41
     - 21
   * - Total
     - 1,022
     - 1,033
     - 921

Up to release 3.1 the spine was 57.24 um high, which gives 1,192 M4 tracks (0.048 um pitch) and 894 M6
tracks (0.064 um pitch). The M6 power straps take about 130 of those, which leaves about 1,960 tracks, and at 70% routing
efficiency about 1,370 are usable. The busiest cut then uses 75%, under the 85% that we allow a spine
gcell. The centre cut also carries the centre units' own wiring, which is why its margin matters most.

The top's flow checks this with the global router's estimate after placement, window by window along the
spine. With the slice of the first synthesis (123.12 x 124.20 um) the busiest M4 window used 77.6% and the
busiest M6 window 76.0%, and the worst cut 63.0% of M4 and 59.1% of M6 (at x = 283 um). With the earlier
123.12 x 122.04 um slice the figures were 79.5% and 83.7%. No window was over 85% in either run. These rest
on placement with ideal clocks. On the routed engine with the current slice, the global router's use at the
worst window is 83.6% of M4 and 83.4% of M6, counted against all tracks, none over 85%. With the top's core
flops in eight scan chains instead of two, the estimate after placement reads 82.6% of M4 and 83.6% of M6 at
the worst window (placement at commit 290408b), against 82.4% and 83.4% in the placement of Runs, record 006.

That estimate of 70% efficiency proved pessimistic: on release 3.1's routed engine the busiest cut used
59.8% of all M4 tracks and 56.8% of M6, while the worst windows (83.5% and 83.1%) lay at the lower row's pin
edge beside the middle channel. Release 4.0's 45.36 um spine (Area recovery, trial T3b) has 945 M4 and 709
M6 tracks; there the busiest cut used 70.5% of M4 and 67.1% of M6 and the worst window 83.5% and 80.5% at the
routing stage's global route, under the 85% that a window may use. The window bound, counted against all
tracks on the router's report, is what the flow and the trials judge.

Power grid and IR drop
----------------------

A slice has M1 and M2 rails along the rows, M5 straps across the core and over the macros, where they meet
the macros' M4 supply stripes, and M6 straps, which are the slice's supply pins. Both strap layers are on a
5.4 um pitch. The top has rails in its rows, M5 straps in the spine on the same pitch, M6 straps in the
spine on 10.8 um (M6 carries most of the spine's wires and the top draws little current), M7 straps over
the whole engine, and an M8 and M9 mesh on 5.4 um (10.8 um up to release 3.1). Every M7 strap crosses the slices' M6 pins. Each half of
the engine (columns 0 and 1, columns 2 and 3) has its own M7 straps, a thirteenth of its column pitch apart,
with a VSS and a VDD strap 0.53 um either side of every slice's centre line. The drop check draws a slice's
current at the middle of each of its M6 strips, and on the first 10.8 um pitch the nearest strap could lie
5.4 um away, which was over half of the drop (Runs, record 009). Up to release 3.1 all four columns had one
pitch (143.856 / 13 = 11.066 um). Since release 4.0's outer channels are narrower than the middle one, one
pitch can no longer centre a pair on every slice, so the two halves are drawn apart and each stops at its
last pair before the middle channel's centre line, which stays free for the clock trunk. The top's supply
pins are its M9 straps.

The specification allows a static drop of 3% per rail. Since the drops of the two levels add, we give 1.0%
to the inside of a slice and 2.0% to the path from the bumps to the slice pins. The drop is computed with
5 mW per 256x128 SRAM, 2 mW per 256x32 SRAM and 1 mW per 64x64 register file. Our estimate of full-load power
is about 38 mW a slice and 15 mW for the top, about 2.3 W/mm2 over the first outline, which needs bumps on
about a 50 um pitch per rail. The kit's flow gives M8 and M9 no resistance, but the sign-off's drop check
takes 0.401 ohm per square on M7, M8 and M9, 0.38 on M6, 8.2 ohm a cut on V6 and V7 and 6.3 on V8, so every
layer of the top's share is modelled (Runs, record 009).

Budgets
-------

Request latency
~~~~~~~~~~~~~~~

The specification allows seven cycles from the page index at a slice to the read request leaving the
engine, without contention. We count edges after the edge at which the slice's descriptor port register
captures a PAGE, with the queue empty and the table free.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 1
     - The block-table SRAM captures the index, driven straight from the port register.
   * - 2
     - The entry is registered in ``fetch_ctrl`` after the SRAM's clock-to-output.
   * - 3
     - The slice's request output register (leader only).
   * - 4
     - The column request stage in the spine.
   * - 5
     - The request enters its slice's queue at the west end.
   * - 6
     - The arbiter grants and loads the fabric output register, so ``fab_req_valid`` is high.
   * - 7
     - Spare.

Ahead of the slice, the ingress takes four edges from the pin handshake to the slice's port register (pin
register, skid buffer, dispatch register, column register), so a PAGE accepted at the pins at edge A gives
``fab_req_valid`` high after edge A + 10. When both slices of a column send a request in the same cycle,
one waits a cycle in the column stage.

Throughput
~~~~~~~~~~

The fabric port moves one beat a cycle, a page per 256 cycles for the engine, and the write stream moves one
beat a cycle. With sharing, write-out sends a page once per member, so the write stream and not the fabric
bounds a shared group. The engine testbench's workload run, with every slice busy, measured 256.0 cycles a
page at the write port (``page_cycles``) and 6 edges of request latency.

A slice that writes alone gets a grant every cycle (section Write path), so it also moves one beat a cycle
through the whole of a half. Its pages then come at the rate at which it can fill and drain its two
halves, which alternate. Each half spends 512 cycles per round moving beats (256 landing, 256 leaving) and
L cycles more, where L is the sum of two latencies:

- from the half going FREE to its first beat landing again (the slice's status flop, the top's AND
  register, the slice's input flop, the leader's claim and request register, the column request stage,
  the request queue, the arbiter and ``fab_req_`` register, the fabric's latency F, the router's root and
  column registers and the slice's port flop), which is 12 + c + F cycles for a slice in column c,
- from the half going FULL to it being FREE, less 256 (the first request's three edges to the arbiter, the
  grant loop to the slice's output register and the last row), which is 6 + c cycles.

With the two halves overlapped, a lone slice writes a page every 256 + L / 2 cycles, as long as L / 2 is
above the gap between the last grant of one half and the first of the next, which it is. The bench's
fabric answers the lone-slice runs at its shortest latency of 8 cycles, so L is 26 + 2c, at most 32 for
column 3, and a lone slice takes at most 272 cycles a page (``lone_page_cycles``).

A partial merges in 64 cycles on two lanes, since each data beat is four register-file words and the lanes
take one word a cycle (section Merge unit). A flush sends about one beat every 7 cycles. Pages and flushes
of one slice take turns on its write port.

Port reference
~~~~~~~~~~~~~~

Every port budget of either level counts from that level's port reference, the mean clock arrival at the
level's own registers at the corner being timed. These are the registers that the clock triggers on its
rising edge in the level's own netlist, without SRAMs and clock gates, and at the top without anything inside
a slice. Each register counts at the midpoint of its early and late arrival, and the constraints give every
port delay the register nearest that mean as its reference pin. This is the set that the sign-off averages,
because it times each slice by its view, and its port check keeps every register on a port path within 5%
of the period of the mean.

The tree keeps the port registers together, so they alone would give nearly the same mean. At FF the 939
port registers of ``clk`` at the top average 279.8 ps, against 279.5 ps for all 11,646 of the top's
registers (flat timing at commit b9d83d1 on the layout of Runs, record 006). The flat timing across both
levels takes the same reference for the engine's ports and times the paths between the levels with
propagated clocks. A mean over the slice flops as well, which sit behind the slice's own tree, moved the
reference register's clock 28 ps later at FF and took about that much hold margin from the engine's outputs.

Note that a timer checks a port against the reference register's own clock path and not against the mean
itself. For hold at an output, the flat timing takes that register's late arrival less the clock path that
it shares with the launching register, while the sign-off's figures match its early arrival. The two can
therefore read the same port far apart. At ``wr_data[3]`` at FF the flat timing reads +23.5 ps and the top's
sign-off of Runs, record 006 reads +58.1 ps, while against the mean itself plus the hold uncertainty the
output holds by 38 ps.

Slice port budget
~~~~~~~~~~~~~~~~~

One budget serves all eight copies. Every slice port is a flop at the pin, and we give the top 60% of the
period on slice inputs and 70% on slice outputs, counted from the slice's port reference.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Direction
     - Top, ps
     - Slice, ps
     - What uses it
   * - Top register to slice input
     - 750
     - 500
     - Column registers to the slice pins (under 60 um), hold buffers on the slice's input side
   * - Slice output to top register
     - 875
     - 375
     - Credit and status pins to the centre (up to about 260 um in the first outline), request and write
       pins to their column

The top's paths are short because every top register that talks to a slice sits in the slice's column,
except the credit and status paths to the centre. The hard part is hold, since the slice flops sit behind
two gate levels and the top flops near the clock root. Hold buffers therefore go inside the slice on its
input side, sized from the budget's minimum input delay.

The budgets are part of the slice's hand-off and hold for each of its eight placements. The table gives them
by port group as the slice's constraints and its sign-off configuration hold them. In scan shift the same
shares apply to the 10 ns period, 6,000 ps on inputs and 7,000 ps on outputs.

.. list-table:: Slice budget by port group, functional mode
   :header-rows: 1
   :widths: 15 37 11 8 15 14

   * - Group
     - Ports
     - Outside the slice, ps
     - Minimum, ps
     - Driver or load
     - Clock reference
   * - Reset and group settings
     - ``rst_n``, ``cfg_leader``, ``grp_half_free``, ``table_sweep`` in
     - 750 in
     - 0
     - BUFx4_ASAP7_75t_L driver
     - ``clk``, the slice's port reference
   * - Descriptors
     - ``desc_valid``, ``desc_op``, ``desc_index``, ``desc_payload`` in, ``desc_credit`` out
     - 750 in, 875 out
     - 0
     - BUFx4_ASAP7_75t_L driver, 6 fF load
     - ``clk``, the slice's port reference
   * - Responses
     - ``rsp_valid``, ``rsp_half``, ``rsp_request``, ``rsp_data`` in
     - 750 in
     - 0
     - BUFx4_ASAP7_75t_L driver
     - ``clk``, the slice's port reference
   * - Partials
     - ``part_valid``, ``part_first``, ``part_last``, ``part_data`` in, ``part_credit`` out
     - 750 in, 875 out
     - 0
     - BUFx4_ASAP7_75t_L driver, 6 fF load
     - ``clk``, the slice's port reference
   * - Read requests
     - ``req_credit`` in, ``req_valid``, ``req_data`` out
     - 750 in, 875 out
     - 0
     - BUFx4_ASAP7_75t_L driver, 6 fF load
     - ``clk``, the slice's port reference
   * - Write stream
     - ``wr_grant`` in, ``wr_request``, ``wr_valid``, ``wr_kind``, ``wr_beat``, ``wr_last``, ``wr_data`` out
     - 750 in, 875 out
     - 0
     - BUFx4_ASAP7_75t_L driver, 6 fF load
     - ``clk``, the slice's port reference
   * - Status
     - ``stat_half_free``, ``stat_busy``, ``stat_error``, ``stat_ready`` out
     - 875 out
     - 0
     - 6 fF load
     - ``clk``, the slice's port reference
   * - Scan
     - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - 750 in, 875 out
     - 0
     - BUFx4_ASAP7_75t_L driver, 6 fF load
     - ``clk``, the slice's port reference

Slice clock latency
~~~~~~~~~~~~~~~~~~~

The top times each slice by its view, which models the slice's clock latency as its earliest and latest
clock tree path from the ``clk`` pin, each a table over the slew at that pin. The timing model is written
without derates, and the top adds these two paths to its arrival at the pin as they stand, so the views
scale them by the early and late derates (0.95 and 1.05, Runs, record 008). The top's tree balances the
column registers to that latency, and the specification allows each placement's modelled latency to lie
within 25 ps of its flat value. With a sharp edge at the pin the views of the released slice (Runs, record
010) give the following.

.. list-table:: Modelled slice latency at a sharp edge, derated, ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock tree path
     - SS
     - TT
     - FF
   * - Early (minimum)
     - 220.9
     - 162.5
     - 129.0
   * - Late (maximum)
     - 289.9
     - 217.1
     - 175.8

In the engine each placement has its own slew at the pin, 49.0 to 53.0 ps at SS and 35.4 to 38.2 ps at FF, as
the top timed on the views gives it (``checks/slice_pins.tcl``). The flat latency of a placement is the
earliest early and the latest late arrival at its sinks less that arrival at its pin, timed on the routed
netlists and extracted wires of both levels. The clock check (``make check-clock``) compares model and flat
at SS and FF. It does not run at TT, so the flat latency at TT is not measured. The figures are those of
Runs, record 010 (commit 63e4fc1).

.. list-table:: Modelled against flat slice latency by placement, model / flat, ps
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Placement
     - SS early
     - SS late
     - FF early
     - FF late
   * - ``u_slice_0``
     - 228.3 / 225.7
     - 298.0 / 296.9
     - 131.7 / 131.2
     - 178.9 / 179.6
   * - ``u_slice_1``
     - 228.4 / 225.9
     - 298.1 / 297.1
     - 131.8 / 131.2
     - 178.9 / 179.6
   * - ``u_slice_2``
     - 228.3 / 225.8
     - 298.1 / 297.0
     - 131.7 / 131.3
     - 178.9 / 179.7
   * - ``u_slice_3``
     - 228.2 / 225.6
     - 297.9 / 296.7
     - 131.7 / 131.2
     - 178.8 / 179.6
   * - ``u_slice_4``
     - 228.3 / 225.8
     - 298.1 / 296.9
     - 131.7 / 131.2
     - 178.9 / 179.6
   * - ``u_slice_5``
     - 228.4 / 225.8
     - 298.1 / 297.0
     - 131.7 / 131.2
     - 178.9 / 179.6
   * - ``u_slice_6``
     - 228.4 / 225.9
     - 298.1 / 297.1
     - 131.8 / 131.3
     - 179.0 / 179.7
   * - ``u_slice_7``
     - 228.2 / 225.7
     - 297.9 / 296.8
     - 131.7 / 131.2
     - 178.9 / 179.6

The model lies at most 2.6 ps from flat in any placement and corner, against the 25 ps allowed. Before the
views carried the derates, and while the check read the pin's arrival past the slice's input wire, the early
model lay 24.7 ps above flat at SS (Runs, records 007 and 008).

Credits
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Link
     - Credits
     - Loop, cycles
     - Why this depth
   * - Descriptors
     - 4
     - 5
     - The ingress runs ahead of a slice. One of the four credits is kept for FLUSH and CLEAR, so table loads
       stream at three descriptors in five cycles.
   * - Partial beats
     - 6
     - 4
     - DR-3. The next header must reach the merge unit while the lanes still have work. With six beats the
       header arrives when up to five data beats of the current partial wait, about 20 lane cycles, which
       covers the subtraction and the exp, so back-to-back partials take 64 cycles. Two beats left the lanes
       idle for the exp's whole latency.
   * - Requests
     - 2
     - 5
     - A page needs 16 requests in 256 cycles, and two credits give a leader up to two requests per five
       cycles, enough to cover a column stage's turn-taking.
   * - Write slots
     - 10, shared
     - 9
     - The port buffer's places, granted ahead by the port to any slice. A granted beat reaches the buffer
       8 edges after its grant and leaves it one edge later, so 10 places let a grant go out every cycle
       (section Write path).

The loop is the number of cycles from a credit's use to its return to the sender, without contention. For
the write slots it counts from the grant register to the beat leaving the port buffer (G to G + 9). Since
the arbiter reads the promised count from registers, a loop of 9 needs 10 places.

Speed grades
------------

The engine is built in two speed grades from the same RTL, floorplan and outline: 800 MHz (1.25 ns) and
900 MHz (1.111 ns at SS, 0.63 V, 100 C, hold at FF). Release 3.0 is the 900 MHz grade. Release 2.0 stays the
800 MHz reference, built from its own commit. Its core down flag falls two cycles earlier than release
3.0's (section Core down flag below), so a release 3.0 netlist built with ``GRADE=800`` is not release 2.0's,
and release 2.0's figures in this section are of release 2.0's own build.
A layout closed at 1.111 ns also serves 800 MHz, because the delays outside the engine are fixed in ps, every
share inside the engine grows with the period, and hold does not depend on it. The locked limits (a period
of at most 1.25 ns) therefore hold for both grades. The slice's margins in either grade are estimates on
typical-only SRAM views with a 10% corner derate (section Memories).

make takes the grade as ``GRADE`` (900 by default, or 800) and passes its core period in ps to synthesis,
the layout flow, the own checks and the sign-off as ``KVG_PERIOD_PS`` (1111 or 1250). The functional
constraints of both levels read the period from it and from nothing else. The table lists what the grade
changes. The ring clock (100 MHz), scan shift (100 MHz), the uncertainty (40 ps setup, 10 ps hold), the
delays outside the engine, insertion (600 ps) and skew (100 ps), hold buffers (under 8% a level), idle power
(15% of full load), the drop shares (1.0% in a slice, 2.0% at the top), the request latency (7 cycles), the
bench's figures, the floorplan and both outlines are the same in both grades.

.. list-table:: What the grade changes
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 800 MHz
     - 900 MHz
   * - Core period at SS
     - 1,250 ps
     - 1,111 ps
   * - Thresholds
     - LVT, RVT clock gates
     - LVT, RVT clock gates, SLVT in combinational logic (at most 25% of cells)
   * - Top port shares inside the engine
     - see the first table below
     - see the first table below
   * - Slice port budgets, 60% in and 70% out
     - 750 / 500 ps in, 875 / 375 ps out
     - 667 / 444 ps in, 778 / 333 ps out
   * - Macro power for the drop, 256x128 / 256x32 / 64x64
     - 5.0 / 2.0 / 1.0 mW
     - 5.625 / 2.25 / 1.125 mW

Port shares
~~~~~~~~~~~

Each top port group keeps the specification's outside delay in ps. What is left inside the engine is the
period less that delay and the 40 ps setup uncertainty, counted from the port reference (section Port
reference). The last column times release 2.0's routed engine at 1.111 ns (SS, the top's own registers
with each slice by its view, Runs, record 023), so it shows what the new layout must gain.

.. list-table:: Port shares inside the engine, ps
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Group
     - Outside
     - Inside at 800 MHz
     - Inside at 900 MHz
     - Release 2.0's layout at 1.111 ns, worst slack
   * - Descriptors
     - 500
     - 710
     - 571
     - +243.1 (``desc_data`` to the pin register)
   * - Fabric
     - 560
     - 650
     - 511
     - -1.3 (``fab_req_ready`` to the arbiter's output clock gate)
   * - Write stream
     - 625
     - 585
     - 446
     - +14.7 (``wr_ready`` to the output clock gate); outputs +151.2
   * - Partial link
     - 685
     - 525
     - 386
     - +19.4 (``part_valid`` to the pin clock gate); ``part_ready`` +37.6 flat
   * - Scan ports in functional mode, 20% outside
     - 250 / 222
     - 960
     - 849
     - not binding

The ready inputs are the tight ones, because each drives the enable of a clock gate that sits at the top
of its unit's tree. Its clock comes about 180 ps ahead of the port reference at SS, and the RVT gate wants
about 60 ps of setup, so ``fab_req_ready`` has about 270 ps for its wire from the west edge and its logic.
The layout at 1.111 ns keeps the ready inputs' logic short and near the gate, and may take SLVT cells there.
The gates stay RVT cells, as the RTL's wrapper names them.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice's budget keeps its shares, 60% of the period outside on inputs and 70% on outputs, so at
1.111 ns the top has 667 ps to reach a slice input and 778 ps from a slice output, and the slice keeps
444 ps and 333 ps. Every slice port is a flop at the pin, so the slice side needs a clock-to-output or a
setup time and a short wire. The top side holds the column registers (under 60 um from the pins) and the
credit and status paths to the centre (about 260 um). Release 2.0's flat timing at 1.111 ns gave +20.6 ps
between the levels, on a slice's write data into its column's stage register, which the new layout must
raise. The shift mode budgets are unchanged (6,000 and 7,000 ps of 10 ns).

The two one-cycle grant paths along the whole spine (section Grant loop), about 450 um each, have the
period less 40 ps of uncertainty, about 1,000 ps after clock-to-output and setup. The port's grant register
reaches column 0's grant register with a wire and buffers alone. Column 0's request registers feed the
port's waiting counts, whose adders follow the wire, and at 1.111 ns on release 2.0's layout the worst of
those paths has +37.0 ps.

Thresholds
~~~~~~~~~~

Flops, the clock tree and the hold buffers stay LVT, and the clock gates RVT, in both grades. SLVT cells are
given to synthesis and to setup repair for combinational logic only, so they land on the setup-critical
cones: the merge lanes' multipliers and adders, the exp unit, the logic behind the register file's and the
SRAMs' read data, and the ready inputs' paths to their clock gates. They are not wanted on hold-critical
short paths, where a faster cell only costs hold buffers, and the clock tree gets none, because release
2.0's LVT tree measured 445.0 to 525.5 ps of insertion at SS against the 600 ps (Runs, record 021), and a
faster tree would move the slice latency that the top balances.
The share counts the standard cells of a level, fill and taps left out, and the engine's share counts the
top and eight slices. The own cell-mix check (``make check-cells``) fails above 25% for either level and
for the engine. A first layout of the slice at 1.111 ns held 2,984 SLVT cells of 34,092 (8.8%).

SLVT leaks several times more than LVT, so idle power, which is mostly leakage and the clock's root, rises
with the SLVT share faster than full load does. Release 2.0 idled at 1.4% of full load in a slice and 3.8%
at the top (Runs, record 021), so the share has room, but the idle power check (``make check-power``)
measures it on the 900 MHz layout.

Power and drop
~~~~~~~~~~~~~~

Switching and internal power scale with the clock, so the engine's 269.6 mW at TT of release 2.0 becomes
about 303 mW at 900 MHz. The specification's macro figures are full-load figures at 800 MHz, and at 900 MHz
we take 5.625 mW for a 256x128 SRAM, 2.25 mW for a 256x32 SRAM and 1.125 mW for the register file. The
sign-off's drop check keeps the locked 800 MHz macro figures and draws the logic's current at the bench's
clock, which is the grade's, and the leakage of the cells as placed, SLVT included. Since the grid is
linear, the drop with every current scaled by 1.125 is 1.125 times the drop, and the drop with only the
macros scaled lies below that. The own drop report (``make check-ir``) judges 1.125 times the sign-off's
figure against each level's share. That figure counts the logic's scaling twice, since the logic already
draws its 900 MHz current, so it overstates the drop by an eighth of the logic's part. We keep the
conservative figure and give the grid the metal to meet it.

Release 2.0's slice dropped 0.88% and its top 1.63% (VDD). If everything scales, the slice reaches about
0.99% of its 1.0% share and the top about 1.83% of its 2.0%, and the conservative figure reads about 1.04%
for the slice. The slice is the tight one, with its worst node at the register file. Each macro draws its
current from the M5 straps that cross its M4 stripes, and on the 5.4 um pitch only one or two straps of a
rail cross the register file, so the slice's grid gets M5 straps four times as dense over the macros (a
1.35 um pitch).

Core down flag
~~~~~~~~~~~~~~

The interface promises that ``down_seen`` falls two to five ring cycles after the core's hard reset ends
(section Core down flag). The lower end holds only while the flag stays up for at least one ring cycle
(10 ns) after the hard reset, since the node's synchronizer can take the flag's fall within a little more
than one ring cycle. In release 2.0 the flag falls 8 ``clk`` cycles after the hard-reset register releases,
which is exactly 10 ns at 800 MHz and 8.9 ns at 900 MHz, and the bench's reset runs at 1.111 ns see
``down_seen`` low 1.99 ring cycles after the reset. The flag therefore waits until the register file's
registers have been out of reset for three cycles instead of one, which makes 10 cycles, 12.5 ns at
800 MHz and 11.1 ns at 900 MHz. ``down_seen`` then falls at the same ring edge as before or one edge
later, so the node refuses local accesses for at most one ring cycle longer after a reset, and nothing else
changes. This is the one RTL change of the grade, and both grades build from it (Design review, row SG-6).

Spare cells and fill
--------------------

Release 3.1 is release 3.0's function at the same 900 MHz grade, with base layers made for late fixes in
metal alone. Both levels get groups of spare cells, the ID register's revision field is drawn in metal, and
the row fill holds decoupling capacitance. A later fix then changes only wires and vias.

Spare cell groups
~~~~~~~~~~~~~~~~~

The group's mix follows the small fixes this design has needed. Release 1.1's ECO for OR-7 (the core down
flag) added six registers and a few gates of reset logic, and release 3.0's change of that flag (SG-6) two
registers and an AND of their outputs. A usual late fix is of the same kind: a flop or two that delay or hold
a signal, and up to ten gates that qualify an enable, add a term to a condition or repair a polarity.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - SDFHx1 (LVT)
     - 2
     - A register, the chains' own scan flop, so a used spare joins a chain like any other
   * - NAND2x1, NAND3x1, NOR2x1, NOR3x1
     - 4
     - Conditions and enables
   * - AOI21x1, OAI21x1
     - 2
     - An added term in a set or clear condition
   * - AO22x1 with an inverter
     - 1
     - A 2-to-1 mux, since the kit has no mux cell
   * - XOR2x1
     - 1
     - A polarity or a parity
   * - INVx2
     - 2
     - Polarity, and the mux's select
   * - BUFx2, BUFx4
     - 2
     - A repeater or a delay on a repaired net
   * - HB1xp67
     - 2
     - Hold delay on a new short path, such as a used flop's data or a chain's new hop
   * - ICGx1 (RVT)
     - 1
     - A clock gate for a new enable, the cell that the RTL's gates use
   * - TIELOx1
     - 2
     - Holds every input of the group, clock pins too

That is 17 logic cells and two ties, 19 cells in a block of three rows, 3.40 um by 0.81 um. The kit's flops have no reset
pin, so a fix that needs a reset builds it with gates at D, as the RTL's synchronous resets do, and no fix
can add an asynchronously reset register. All logic spares but the clock gate are LVT, the threshold of the
flops and of most repair cells, and the clock gate is the RVT cell of the RTL's gates, so a fix in metal
never needs another threshold implant. A group
stands FIXED, named ``spare_rRcC_KIND`` after its place in the
level's grid (``spare_r2c5_nand2``, ``spare_r2c5_flop0``), and each of its nets starts with ``spare_`` too.

Every input is tied low through the group's tie cells, the flops' and the clock gate's clock pins
included. The clock pins therefore never join a clock net, so the tree builder and hold repair do not see
the spares, and no spare input floats. Outputs stay open. The kit's Liberty gives the tie cell no load
limit, so we set one: each of the two ties drives at most 21 inputs (18 and 21), under the fan-out limit of
24 that repair works to. Repair, the tree, hold repair, routing and fill keep
the groups: they are FIXED, the gates, the ties and their nets are dont_touch, and the flops, which the tree
builder refuses under dont_touch, have no clock net and no load for repair to act on. The groups go in after
the first global placement, whose incremental pass then spreads the logic around them. Placed in the
floorplan they cost the slice 11 to 13 ps of setup at SS in the flow's trials, against 8 ps so. The flow's check for
unclocked registers accepts a register only where its clock pin is on a spare tie net, so a used spare flop
whose clock was forgotten fails it like any other.

The slice's core is 132.4 um by 113.4 um (release 4.0), with the four prefetch SRAMs, the table SRAM and
the register file along its north edge and its logic in the band below them and in the 14 um channels
between the SRAM pairs. The engine's die is 548.64 um by 274.32 um, with the slices in two rows of four, a
45.36 um spine between the rows, a 10.4 um middle channel, outer channels of 1.3 um and bays of 0.9 um at
the west and east ends (release 3.1: 572.4 by 286.2 um, a 57.2 um spine and 10.0 um channels). The top's
registers lie in the spine and the middle channel. The groups stand on a regular grid over each level's
standard-cell area, placed by a script that reads the floorplan (``flow/spares.tcl``): the core and its rows,
the macros, the taps and at the top the slices' blockages. The
distance bound counts from a register's centre to the nearest full group's centre, along the axes, since a
fix's wires run on the routing grid. Each grid point takes the nearest legal place within half a pitch of
it, so a point over an SRAM or a slice finds none and is left out, and a point beside a channel puts its
group into the channel. The long channels need this: the slice's 14 um channels run 84 um up between the
SRAM pairs, and the top's middle channel about 114 um from the spine to the die edge, where registers
of the partial link and the ports stand. The slice's grid has a 16 um pitch. The top's fits its outline: one
column runs up the middle channel and whole pitches of at most 28 um reach to within 4 um of each end, and
two rows lie in the spine, a quarter of its height from each edge. Release 3.1's grid was 28 um by 28.62 um,
phased on the middle channel alone, and on a narrower die it left the spine's ends 25 um from the last
column (Design review, row AR-4). In release 4.0 the pitch is 27.03 um by 22.68 um. The outer channels and
the end bays hold no rows and no registers. The bound is judged on the base layout; after a
fix ``make check-spares`` reports the reach of the groups that are still whole.

.. list-table:: Spares by level (planned, and as built in release 3.1, Runs, record 027)
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Slice
     - Top
   * - Standard cells of release 3.0, placed
     - 33,738
     - 44,028
   * - Share of spare cells, aimed at
     - about 2%
     - about 2%
   * - Distance bound, register to group
     - 30 um
     - 30 um
   * - Grid pitch, release 3.1
     - 16 um
     - 28 um by 28.62 um
   * - Groups and spare cells, release 3.1
     - 45 and 855, 2.53% of 33,749 logic cells
     - 50 and 950, 2.15% of 44,206
   * - Worst register to a whole group, release 3.1
     - 17.3 um
     - 27.8 um

Two percent is the usual share for a block past its last functional change. It gives each level some 45 to 50
groups, so any register finds a group within the bound and a fix of release 1.1's size (six flops) finds its
flops in three neighbouring groups. A larger share would cost area and leakage for fixes that would need a
new base anyway. The spares leak but never switch: at TT they add under 0.1 mW a level.

A used spare flop or clock gate takes its clock from the leaf net of the registers it works with, at a
leaf driver within about 15 um, so its insertion stays within a few ps of its neighbours'. Since a new
register on a short path can miss hold at FF, the group's two hold cells go on its data where the fix's
timing needs them. Every metal fix is then judged like the base: the sign-off's timing in every mode at SS
and FF, flat timing with ``make check-flat``, and insertion and skew with ``make check-clock``.

A used spare flop joins a scan chain by metal, a chain of its own clock domain, between two flops on the
same leaf branch, so no lockup latch is needed. Its SE pin goes from the tie to the scan enable's nearest
buffer net, SI to the QN of the chain's flop before it, and its QN to the SI of the flop after it. The
sign-off's shift mode times the new hop for hold. The kit's scan flop has QN only, so every bit shifted past
a new stage is inverted once more, and the test program must take the chain's new length and polarity from
the ECO's chain list. A used clock gate's SE goes to the scan enable, so the registers behind it shift.
Until a fix uses one, spare flops are on no chain. ``make check-scan`` tells an unused spare flop by its
connections (every input on a spare tie net, QN unloaded), reports how many it left out, and fails a spare
flop that is connected but on no chain.

Revision field
~~~~~~~~~~~~~~

The ID register reads 0x4B5647 in bits 31:8 and the revision in bits 7:0. The revision comes from eight
revision cells (``kvg_revision`` with eight ``kvg_rev_bit``), and synthesis keeps each cell a module of its
own, so its constant reaches the layout as a tie cell rather than folding into the register file's read
logic. The layout draws each bit as a pair, one TIEHIx1 and one TIELOx1 side by side, with the bit's net
joined to the one that the RTL's value names and the other's output open. A fix changes a bit by moving that
net's pin connection from one tie to the other, in metal alone. Such a fix carries a patch of the RTL's
``REVISION`` value in ``eco/``, and its sign-off compares the layout with the patched RTL (the rtl check),
since the synthesis netlist of the base still holds the old value. ``make check-spares`` takes the expected
value from the RTL of the checkout it runs in, the patched copy for a fix. The pairs are FIXED and dont_touch, so
repair cannot buffer or clone their nets, and the fill leaves them in place. The revision changes where a release has
base layers of its own, and a metal fix on a release's base moves it on from that release's value.

.. list-table:: The ID register by release
   :header-rows: 1
   :widths: 30 20 50

   * - Release
     - ID
     - Base layers
   * - 1.0, 1.1, 2.0, 3.0, 3.1, 4.0
     - 0x4B564701
     - Laid out anew in 1.0, 2.0, 3.0, 3.1 and 4.0, and release 1.1 by a fix on 1.0's layout; the revision kept
       its value
   * - 4.1
     - 0x4B564702
     - New, in release 4.0's outline (section Repair after routing)
   * - 4.2
     - 0x4B564702
     - Release 4.1's, rebuilt from the pin maps (section Pin map)
   * - 4.3
     - 0x4B564704
     - New at both levels, for the RTL's command order, drop window and NaN fixes (section Descriptors,
       flush and clear), with the pins of the maps. 0x03 was written by a qualified change list on release
       4.1's base (section Pin map)

Software reads the revision to tell releases 4.1 and 4.2 (0x02) and 4.3 (0x04) from the earlier ones. It can't tell releases 1.0 to 4.0
apart by the ID register, since their revision stayed 0x01, and the integration notes list the value by
release. Synthesis keeps the revision cells through one setting of the synthesis script, which keeps the
module with its ports, and the layout flow fails if the eight pairs are not found.

Decoupling fill
~~~~~~~~~~~~~~~

Fill puts the kit's DECAP cells into every row gap of four sites or more, widest first (DECAPx10, x6, x4,
x2b, x1), and plain fillers into the rest, each of its left neighbour's threshold, at both levels. The decaps therefore lie wherever the placement left room. The places
that draw the largest current steps, the clock roots, the SRAMs' pin edges in the slice and the spine's
repeaters at the top, are dense with cells, so we report how much decap stands within 10 um of each, from
the final layouts (Runs, record 027). The kit's Liberty files have no DECAP cell, so the capacitance and
leakage of each size are measured with the kit's transistor models (``checks/decap_cells.py``, table
``doc/decap_cells.csv``). Neither the sign-off's power check nor its drop check counts them. A DECAPx10 holds 5.4 fF and leaks 0.03 nW at TT (0.05 nW at SS and 100 C),
gate tunnelling alone, so a slice's fill of some 17,600 decaps holds about 43 pF and leaks about 0.2 uW, under
a thousandth of its idle power. ``make decap-report`` gives a level's count, capacitance and leakage and the
decap charge within 10 um of the clock tree's first stages, each SRAM's pin edge and the spine's buffers. The
idle figure and the static drop change by that leakage alone, below their last digit, so ``make check-power``
and ``make check-ir`` do not add it. A decap carries M1 inside its outline where a filler
has none, so a metal fix finds fewer M1 tracks over fill than before.
No dynamic drop analysis is run, so the decaps' effect on supply noise is not measured here.

Sizes and checks
~~~~~~~~~~~~~~~~

Spares, revision cells and decaps are counted apart from the logic in every cell count and in utilization.
The slice starts at 52% utilization of its logic, and from release 4.0 both outlines are those of section
Area recovery, inside the locked outline goals.
The sign-off reads them as follows.

.. list-table:: How the sign-off's checks read the additions
   :header-rows: 1
   :widths: 16 28 28 28

   * - Check
     - Spares
     - Revision cells
     - Decaps
   * - size
     - Not in the synthesis netlist, which the check counts
     - Eight tie cells, which the check leaves aside
     - Not in the synthesis netlist
   * - structure
     - In the final netlist with tied inputs and open outputs; any finding is listed under ``[[allow]]`` by
       the name ``spare_*`` with its reason
     - One tie of each pair has an open output; listed the same way if found
     - Physical cells with supply pins only
   * - equiv, rtl
     - No output depends on a spare, and a spare flop is never clocked, so no compare point reads one
     - Compared as constants against the RTL's revision; a fix that changes it is judged by rtl against the
       patched RTL
     - Not in the netlist
   * - LVS
     - In both the GDS and the final netlist
     - In both
     - In the GDS; the sign-off's export leaves them out with the fill, and the hand-off's LVS netlist holds
       them (``make handoff``)
   * - power
     - Leakage only, from Liberty
     - Leakage only
     - Not counted (no Liberty view); ``make decap-report`` gives their leakage
   * - frozen (a metal-only fix)
     - Connections change, cells and places do not
     - A pin moves from one tie to the other
     - Kept as placed

``make check-spares`` holds the final layouts to this section: every planned group at its place with its whole
mix, FIXED, and of each spare cell whether it is unused (every input on a spare tie net, every output
unloaded, no clock pin on a clock net) or used; every register within the level's bound of a group whose cells
are all unused; and on the engine the eight revision pairs with the RTL's value. On the base every spare
must be unused. After a fix the used ones are listed, not failed, and the reach of the whole groups is
reported.

A metal-only fix is a scripted stage on a copy of the routed database (``make top-metal-eco``): a change list
names the new connections to spare and revision cells, only the touched nets are rerouted, fill and decaps
stay, antennas are checked, and the sign-off's ``[frozen]`` check keeps ``base_layers`` with the changed
metal and via layers named. The router can move neighbouring wires as it routes the touched nets, so the
``[frozen]`` layers are those that the router may use, and ``nets_rerouted`` counts what it did. The kit's
technology LEF has no antenna rules and the library no diode, so the antenna check can only count
violations, and a diode would break the base layers anyway. A slice fix goes through the same stage on the
slice and changes all eight placements at once, since they share one layout. It changes the slice's views,
so the engine's flat timing, its view check and its sign-off run again on the new views.

Area recovery
-------------

Release 3.1 closes at 900 MHz with margin to spare: +45.4 ps of setup in the slice and +39.7 ps in the engine
at 1.111 ns, and +112.7 and +178.7 ps at 1.25 ns (the slice's figures estimates on typical-only SRAM views,
section Memories). Each die holds four engines and shares its area with three other engines (specification,
item Floorplan), so release 4.0 gives the same function at the same grade and with every target of release 3.1
in a smaller outline. The RTL, the bench, the spares, the revision cells and the decap fill stay as they are.
The specification also fixes the slice's start at 52% utilization, and that decides where the area can come
from.

Where the area goes
~~~~~~~~~~~~~~~~~~~

``make area-report`` splits each level's routed layout into regions and sums the rows and the cells of each.
On release 3.1's layouts (clean build of commit 6997eb5, Runs, record 027) it gives the following.

.. list-table:: Release 3.1's engine, 572.4 x 286.2 um
   :header-rows: 1
   :widths: 34 14 10 42

   * - Region
     - um2
     - Share
     - Content
   * - Eight slices (133.81 x 114.48 um each)
     - 122,550
     - 74.8%
     - See the next table
   * - Spine (57.24 um high)
     - 32,764
     - 20.0%
     - 31,599 um2 of rows holding 5,648 um2 of logic (18%), 25,208 um2 of decaps and 107 um2 of spares
   * - Middle channel (10.044 um)
     - 2,300
     - 1.4%
     - 2,043 um2 of rows holding 693 um2 of logic (the north and south port cells) and the clock trunk
   * - Two outer channels (10.044 um)
     - 4,599
     - 2.8%
     - No rows and no cells
   * - End bays (3.456 and 3.564 um)
     - 1,607
     - 1.0%
     - No rows and no cells

.. list-table:: Release 3.1's slice, 133.81 x 114.48 um (15,319 um2)
   :header-rows: 1
   :widths: 34 14 10 42

   * - Part
     - um2
     - Share
     - Content
   * - Macros (four 256x128 SRAMs, the table SRAM and the register file)
     - 6,203
     - 40.5%
     - 
   * - Lanes' channels (two of 14 um by 84 um)
     - 2,353
     - 15.4%
     - 1,977 um2 of rows with 1,154 um2 of logic, and 376 um2 of the SRAMs' halos
   * - Rows of the logic band and beside the macro column
     - 6,334
     - 41.3%
     - 3,905 um2 of logic, 83 um2 of spares, 2,044 um2 of decaps
   * - Other halos without rows
     - 162
     - 1.1%
     - The 1.08 um side and 0.54 um bottom halos outside the lanes' channels
   * - Margin (0.54 um round the core)
     - 267
     - 1.7%
     - 

The slice's rows hold 5,059 um2 of logic cells after placement and repair (61% of the rows) and 113 um2 of
spares, and decaps fill the rest. The slices' macros alone are 30% of the die.

What sets each dimension
~~~~~~~~~~~~~~~~~~~~~~~~

The engine is a 2:1 rectangle of height H and width W = 2H. With slices of w by h, a spine of height s, a
middle channel c_m, two outer channels c_o and end bays b_w and b_e:

    H = 2h + s,   W = 4w + c_m + 2 c_o + b_w + b_e = 2H

So w = h + (2s - c_m - 2 c_o - b_w - b_e) / 4. Because the specification fixes the slice's area at 52%
utilization, its shape follows from s and the channels, and so does the die. Each um taken off the spine or
off the channels and bays makes the slice a little shorter and wider and the die smaller. At release 3.1's
figures (s = 57.24, channels and bays 37.15 um in all) the slice is 19.3 um wider than tall.

- The spine holds the top's buses (section Spine tracks by cut). On release 3.1's routed engine the global
  router's use at the busiest cut is 59.8% of the M4 tracks and 56.8% of the M6 tracks, counted against all
  tracks, and 83.5% and 83.1% at the worst 7 x 7 gcell window. Those windows lie on the lower slice row's
  pin edge beside the middle channel, where the slices' pins open into the spine. The spine's rows are
  only 18% logic, so cells never set its height.
- The slice's height is its 84 um SRAMs against the north edge plus the logic band under them: 113.4 um of
  core in release 3.1, where 418 rows would have met 52% and the flow kept the 420 rows of release 1.0.
- The slice's pin edge holds 889 signal pins, 518 on M3 (0.036 um pitch) and 371 on M5 (0.048 um), which
  use 14% and 13% of the tracks along a 133.8 um edge. It does not set the width.
- The middle channel holds the clock trunk on M7 at its centre line and the north and south port cells in
  its rows (271 port cells, 77 um of cell width, in about nine rows at the south foot). Its 284 south and
  260 north pins take every M5 and M7 track between the slices' edges, less 0.3 um at each (281.5 to
  290.8 um in release 3.1), so it cannot be much narrower than 10 um.
- The outer channels and the end bays hold nothing. They were 10.044 um only because one column pitch served
  all four columns, and the middle channel needed that width.

Candidates
~~~~~~~~~~

Die areas below come from the outline procedure of the flow (``flow/outline.tcl``) at release 3.1's
synthesized cell area (4,562 um2 with flops counted as scan flops, 6,203 um2 of macros).

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Candidate
     - Engine die
     - Risk
   * - A higher start utilization of the slice, with release 3.1's spine and channels
     - 150,503 um2 at 61.5%
     - Not taken: the specification starts the slices at 52%. It would also crowd the lanes' channels and the
       pin edge and add legalization moves on the merge lanes' worst paths, which already lost 12.6 ps to
       the spares.
   * - Outer channels of about 1 um and end bays of about 1 um, the slice reshaped at 52%
     - 157,697 um2 (-3.7%)
     - The M7 straps no longer fit one pitch over both halves of the engine, so each half gets its own
       (section Power grid and IR drop). The slice's logic band shrinks from 29.4 to 26.7 um and its pin edge
       grows by 3 um.
   * - The spine 5.4 um lower (51.84 um), with those channels
     - 154,079 um2 (-5.9%)
     - About 10% more use of the spine's tracks, and shorter wires from the spine to the slices, so less
       hold margin at FF.
   * - The spine 10.8 um lower (46.44 um) and a middle channel of 8 um, with those channels
     - 150,503 um2 (-8.1%)
     - About 23% more use of the spine's tracks. The narrower channel has about 273 places for the 284
       south pins.
   * - The spine 11.9 um lower (45.36 um), with those channels and the middle one at 10 um
     - 150,503 um2 (-8.1%)
     - About 26% more use of the spine's tracks, which would put the busiest cut near 75% of all tracks
       and could put the pin-edge windows over the 85% that a window may use.
   * - Smaller keep-outs or another macro arrangement in the slice
     - None
     - Utilization counts keep-outs as free area, so at 52% they do not change the core. The lanes'
       channel width is set by its 540 SRAM pins.
   * - A slice margin of 0.27 um
     - About 1,200 um2
     - Not taken: rails and vias of the outer rows would stand at the outline.

Trials
~~~~~~

The trials below are the second to fifth candidates, in that order, each from release 3.1's synthesis
netlists. Each is judged at placement and at the routing stage's global route: overflow and the spine's window
use, counted against all tracks, where no 7 x 7 gcell window may pass 85%; setup and hold from the flow's
final reports at SS and FF, estimates on typical-only SRAM views (section Memories); the spares' reach. The
70% routing efficiency of section Spine tracks by cut is a first estimate only, and the router's report
decides. Runs, record 031 keeps the table. The release takes the smallest outline that closes with every
target.

.. list-table::
   :header-rows: 1
   :widths: 8 11 17 15 12 15 22

   * - Trial
     - Spine, um
     - Channels, um
     - Slice, um
     - Rows, start
     - Die, um
     - Result
   * - T1
     - 57.24
     - 1.026 / 10.098 / 1.026
     - 136.78 x 111.78
     - 410, 51.7%
     - 561.60 x 280.80
     - Routed window 83.3% of M4; the slice missed hold at one input register
   * - T2
     - 51.84
     - 1.404 / 10.044 / 1.404
     - 135.11 x 112.86
     - 414, 52.0%
     - 555.12 x 277.56
     - Routed window 83.8%; closes in the flow
   * - T3
     - 46.44
     - 1.134 / 8.046 / 1.134
     - 134.08 x 113.94
     - 418, 51.8%
     - 548.64 x 274.32
     - Stopped in pin placement: 270 places for 284 south pins
   * - T3b
     - 45.36
     - 1.296 / 10.368 / 1.296
     - 133.49 x 114.48
     - 420, 51.8%
     - 548.64 x 274.32
     - Routed window 83.5%, worst cut 70.5%; closes in the flow; chosen

The worst windows stayed at 83 to 84% of M4 in every trial, because they lie at the lower row's pin edge
beside the middle channel, where the wires fan out of the slices' pins, and not on the cuts, whose use rose
as the spine's tracks fell (59.8% at 57.24 um, 64.6% at 51.84 um, 70.5% at 45.36 um). So the spine's height
could follow the cut use, and the pin edge sets the window.

The goal is an engine die of at most 150,700 um2, 8% under release 3.1's, as a goal on ``die_area_um2`` in
the engine's sign-off settings (``signoff/kvg_top.common.toml``), and the slice's own outline, at most
15,282 um2, in the slice's (``signoff/kvg_slice.common.toml``). The locked outline goals (15,319 and 163,821
um2) are upper bounds that a smaller outline meets. T3b meets the goal at a 52% start, and release 4.0
takes its outline: the engine 548.64 x 274.32 um (150,503 um2) and the slice 133.488 x 114.48 um
(15,282 um2), with a spine of 45.36 um, a middle channel of 10.368 um, outer channels of 1.296 um and end
bays of 0.864 um. The slice is 0.32 um narrower than release 3.1's and as tall, and its 420 rows start at
51.8%.

Two faults showed only on the clean build of the chosen outline (Runs, record 032). The drop at the top
read 1.926% on VDD, 2.167% with the macros at 900 MHz, over the 2.0% share: the same 280 mW on a smaller die
reaches fewer bumps (60 and 55 a rail instead of 66 and 60). With the M8 and M9 straps twice as dense it
read 0.961% and 1.062% (review row AR-5). And the engine's metal-only ECO could not change revision bit 1,
because timing-driven placement had given one of its loads a tie of its own; the placement now holds the
revision bits' cells until they are replaced (Runs, record 035).

Every trial keeps the specification's floorplan: a 2:1 rectangle, two rows of four slices across the spine,
the lower row mirrored so every slice pin faces the spine, channels of at most 12 um, fabric pins west, the
partial link north, the write stream east, descriptors and ring south, the slices routed to M6 and the top
to M7, and the slices at 52%.

Repair after routing
--------------------

Release 4.0 repairs the slice's hold on global-route estimates alone: the route stage pads hold paths after
``estimate_parasitics -global_routing``, routes in detail and stops. In trial T1 of section Area recovery
that left the partial link's input register ``part_data_q[119]`` at +10 ps on global routes and at -8.5 ps
at FF after extraction, on the netlist and scripts of the release (Runs, record 031). The register sits on a
clock branch that arrives 45 ps after the mean arrival that its port budget counts from, and the estimate
missed its wire by 20 ps. The engine has repaired hold on extracted wires since release 2.0, because its
estimates of the clock groups came out up to 60 ps off. Release 4.1 gives the slice the same stage, by one
procedure that both levels share, on new base layers of both levels in release 4.0's outline and at the same
900 MHz grade. Its only RTL change is the revision field, 0x02 (section Revision field). Nothing else in the
function changes, and the bench, the locked limits, the outline goals, the spares, the revision cells and the
decaps stay as in release 4.0.

The flow's extraction against the sign-off's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A repair in the flow must leave enough margin to cover how far the flow's extraction and timing read from
the sign-off's. ``make extraction-gap`` times a routed slice in the flow's own session (both corners, the
flow's SPEF) and pairs every endpoint with the sign-off's slack of the same pin and check. On release 4.0's
slice (Runs, record 037) it gives, as the sign-off's slack minus the flow's:

.. list-table:: Release 4.0's slice, the flow against the sign-off, ps
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Endpoints
     - Flow worst
     - Sign-off worst
     - Mean gap
     - Lowest gap
     - Highest gap
   * - Hold at FF, worst 100
     - +5.1
     - +6.4
     - -0.2
     - -2.7
     - +1.3
   * - Hold at FF, under 20 ps (4,465)
     -
     -
     - -0.3
     - -2.8
     - +4.7
   * - Hold at FF, all 12,899
     -
     -
     - +0.1
     - -4.8
     - +16.7
   * - Setup at SS, worst 100
     - +43.3
     - +51.6
     - +11.6
     - +1.0
     - +27.8

Most of it is the extraction: the flow's holds 8.7% more capacitance than the sign-off's, which makes setup
pessimistic and moves hold either way by up to 2.8 ps where it is short. Loading one corner a session, the
port reference register and the cut resistances account for under 0.4 ps on the worst paths (the flow
already writes the sign-off's cut resistances into its database through the kit's RC script). The rest is the
flow's timer, which reads some wide AND-OR arcs faster than the tables, and errs on the safe side.

So the repair ends when the flow's worst hold at SS and FF is at least 3 ps, which covers the 2.8 ps that the
flow read above the sign-off on every endpoint under 20 ps, and it pads the paths that it repairs to 5 ps,
so that the wires it adds can shift a path by 2 ps before that path drops under 3 ps again. Setup at SS keeps
5 ps, as on global routes. The flow never read setup more than 4.9 ps above the sign-off, and only on port
paths with over 150 ps to spare.

The repair
~~~~~~~~~~

After detailed routing each round extracts with the kit's rules, reads the constraints again (the port
budgets count from the mean arrival on the extracted tree) and measures hold at SS and FF, setup at SS and
the pins over their slew, load or fan-out limits. A round that finds hold short or a pin over a limit:

* pads the hold paths to 5 ps with the kit's delay cells and buffers, which only the hold repairs of the clock
  tree stage and the route stage may take, without taking setup under 5 ps;
* mends slew, load and fan-out on the nets that the padding changed;
* resizes cells in place where setup at SS fell under 5 ps, without moving any;
* legalizes, removes the wires of every net of a new, moved or resized cell, and routes those nets, and only
  those, again with the global and the detailed router.

It never touches the clock nets, the macros, the spares and revision cells (FIXED and dont_touch), the
port nets and their port buffers (held for the rounds), other dont_touch cells, or the scan order, which
no repair changes. The port buffers are held because in the first trial of this stage, hold repair resized
the partial link's port buffer ``input3440`` into a delay cell, which then drove its register at 0.40 ns of
slew against the 0.32 ns limit. Delay cells in front of a port buffer would stand at the pin, as the
engine's did in release 3.0 (section Floorplan).

The stage runs at most four repair rounds. It fails if hold at SS or FF is still under 3 ps, or a pin over a
limit, after the fourth, and it fails if setup at SS ends under 5 ps and under what it was before the first
round. It prints each round's worst hold and setup, the nets routed again and the cells added by kind.

Hold on global routes
~~~~~~~~~~~~~~~~~~~~~

Release 4.0's route stage pads hold to 10 ps on global routes. With the repair on extracted wires behind it,
that margin can be less. Each outline below was routed three times from the same clock tree database, with
the global-route margin at 10, 5 and 0 ps and the repair on extracted wires as above (Runs, record 038).
Its slacks are estimates on typical-only SRAM views (section Memories).

.. list-table:: Global-route hold margin, same netlist and tree
   :header-rows: 1
   :widths: 16 10 14 14 14 14 18

   * - Outline
     - Margin
     - Extracted hold, first round
     - Cells added on extracted wires
     - Hold cells
     - Logic cells
     - Final setup SS / hold FF
   * - Release 4.0
     - 10 ps
     - +5.1
     - 0
     - 3,825
     - 34,187
     - +43.3 / +5.1
   * - Release 4.0
     - 5 ps
     - +5.2
     - 0
     - 3,348
     - 33,912
     - +41.0 / +5.2
   * - Release 4.0
     - 0 ps
     - +5.0
     - 0
     - 3,641
     - 34,044
     - +44.0 / +5.0
   * - T1
     - 10 ps
     - -11.9
     - 427
     - 3,917
     - 34,981
     - +38.3 / +9.8
   * - T1
     - 5 ps
     - +0.3
     - 456
     - 3,818
     - 34,884
     - +37.1 / +9.8
   * - T1
     - 0 ps
     - -2.2
     - 511
     - 3,751
     - 34,842
     - +38.0 / +9.8

On both outlines the stage ends with the same hold, and a margin of 0 leaves 140 to 180 fewer hold cells
than 10 ps, although 5 ps on the release's outline came out lower still: the count moves by a few hundred
cells from one route to the next, since the clock tree stage already pads hold to 10 ps and the global
routes decide little. Release 4.1 takes a margin of 0 on global routes, so that repair there only mends what
misses, and the margin is kept on extracted wires, as in the engine.

What the levels share
~~~~~~~~~~~~~~~~~~~~~

``flow/route_repair.tcl`` holds the extraction, the cell snapshots, the routing of changed nets, the port
nets and the rounds, and both route stages source it. Each level keeps its differences where they are used:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Slice
     - Engine
   * - Routing layers
     - M2 to M6
     - M2 to M7
   * - Before the rounds
     - Nothing
     - Delay matching of the clock groups to the slices' views, in rounds of its own
   * - Constraints in the rounds
     - The functional constraints, read again after each extraction
     - A copy with 12 ps of port hold margin (section Floorplan), read once before the rounds
   * - Hold goal and padding
     - 3 ps and 5 ps at SS and FF
     - 0.2 ps and 0.5 ps at SS and FF, beyond the port margin
   * - Setup kept at SS
     - 5 ps
     - 0 ps
   * - Hold on global routes
     - Misses only
     - None

Pin map
-------

Up to release 4.1 both floorplan stages placed their pins with the pin placer inside edge regions, on every
build. The placer weighs wire length and the tightest paths between ports, so any change of the netlist
moves pins: release 4.1's engine changed only by the revision value, and 1,114 of its 1,135 pins moved
along their edges, 5.6 um on average and 32.5 um at most (integration notes, section Outline and pins).
Chip integration routes to a block's LEF and takes a block whose pins stay where its last LEF put them.
From release 4.2 on, each level places its pins from a committed pin map, and a pin moves only when the map
changes, which the integration notes list by release.

What the map holds
~~~~~~~~~~~~~~~~~~

``flow/kvg_slice/pin_map.csv`` and ``flow/kvg_top/pin_map.csv`` hold one row for each signal pin of their
level: the port's name, the edge, the layer, and the centre and size of the pin's one rectangle in microns,
counted from the level's lower left corner. The supply pins are not in it: the power grid draws them (the
slice's M6 straps, the engine's straps and bump rails). Both maps keep release 4.1's pins, the routed
layouts of layout commit 5bf2e8b as the clean build of Runs, record 039 made them: 889 slice pins and 1,133
engine pins (1,135 with the two supplies). Each map's header names the layout that it was written from and
the generator that wrote it. The map is the contract with chip integration for the engine, and with the
engine's floorplan for the slice, whose eight copies take the slice's pins from its LEF.

Placing from the map
~~~~~~~~~~~~~~~~~~~~

The floorplan stage reads the map that ``PIN_MAP`` names (``make`` gives each level its committed map) and
draws every signal port's pin at its row's rectangle in place of the pin placer. Each pin keeps the state
that the placer gave it, placed, or fixed for a pin that the rules put at a given point, so that a layout
rebuilt from its own map has the same DEF. No later stage moves a pin. A port of the netlist without a row,
or a row that names no port, stops the stage, which names them (the first 20 of each). The floorplan also
depends on a stamp of the map's name, so another map builds it again. The stage keeps its pin rules and
checks every pin against them, from the map or from the placer:

- one rectangle, inside the die, touching the edge that its row names, which takes pins, on a layer of that
  edge: the slice's south edge on M3 and M5; the engine's west and east edges on M4 and M6, its north and
  south edges on M5 and M7;
- the pin size of its layer as the pin placer draws it, along the edge by into the die: M3 0.018 x 0.037 um,
  M4 and M5 0.024 x 0.084 um, M6 and M7 0.032 x 0.069 um (``clk`` aside);
- its centre on a track of its layer;
- its centre within the stretch of the edge that its group of ports may use: in the slice, the low bit
  lane's response and write-stream bits under that lane, the high lane's under theirs, control and scan
  under the macro column, the partial link east of it; in the engine, ``fab_*`` on the west edge and
  ``wr_*`` on the east edge across the spine less 1.08 um at either end, ``part_*`` on the north edge and
  ``desc_*``, ``ring_*``, ``rst_n`` and ``scan_*`` on the south edge within the middle channel less its
  closed stretches (x 269.452 to 279.188 um), so that no pin lies over a slice (Design review, row AR-2);
- in the engine, its centre outside the closed stretches, 0.316 um either side of every slice edge that
  meets the die's edge, and no pin within 0.3 um of a slice's outline (section Floorplan);
- at least two tracks of its layer from the next pin of that layer on its edge in the slice, and one in the
  engine, the placer's settings up to release 4.1, and at least the layer's spacing from it;
- at least 0.072 um, the kit's wide-metal spacing, from every shape of the power grid on its layer (the
  middle channel's M7 straps reach the north and south edges);
- the engine's ``clk`` on its fixed place: the M7 track at the middle channel's centre line, 0.032 x 1.0 um
  from the south edge.

Every pin has a stretch or a fixed place; a pin with neither stops the stage. ``clk`` thus stays where the
rule puts it, and it is a row of the map like every other pin, so that the map is the engine's whole pin
list. With ``PIN_MAP=rule`` the stage places the pins with the pin placer as up to release 4.1; only the
trials of a map's change use it, and no release.

Making the map
~~~~~~~~~~~~~~

``flow/pin_map.py`` reads a routed layout's DEF and writes its map: every signal pin with one rectangle on one
edge of the die, in the order of the edges and along each. It stops on a pin with several shapes, a polygon
or a via, a shape off the die's edges, and on any pin keyword other than ``NET``, ``DIRECTION``, ``USE``,
``SPECIAL``, ``PORT``, ``LAYER``, ``PLACED``, ``FIXED`` and ``COVER``, or a ``LAYER`` shape with a rule. ``make
pin-map PIN_MAP_FROM=DIR`` writes both levels' maps from ``DIR/kvg_slice/final.def`` and
``DIR/kvg_top/final.def`` into the build folder, then runs each level's floorplan stage from its new map on
DIR's netlists (and DIR's slice abstract for the engine) in a scratch folder, and copies the maps into
``flow/`` only when both stages pass. A pin that breaks a rule above therefore fails the target, which names
it. The maps of release 4.2 come from one run of it on release 4.1's clean build. ``flow/pin_moves.py``
counts the pins that one map moves against another, for the integration notes.

Besides the floorplan stage, two checks hold the builds to the maps. ``make check-pins``, one of the own checks of ``make
signoff``, compares every signal pin of each level's LEF abstract, routed DEF and GDS (shapes and labels)
with the committed map, and CI runs it on the slice's floorplan. ``make map-ports`` in CI compares both
synthesized netlists' ports with the maps' rows, since CI builds no engine floorplan.

On that build, the floorplan stages from the maps wrote DEFs equal to release 4.1's byte for byte, and the
flow from there to the GDS gave the same netlists, extraction and GDS records as release 4.1, all but the
GDS's dates (Runs, record 042). The GDS writer put the time of writing into the library's header and each
cell's, so two builds of one layout never compared byte for byte. From release 4.2 both GDS writers
(``flow/stream_gds.py``, ``flow/kvg_top/merge_gds.py``) leave the dates out, and the same layout gives the
same bytes. Release 4.1's GDS keeps its dates, so release 4.2's GDS can equal it in every record except
those dates, not byte for byte. Those records hold no layer. ``make compare-build`` compares two builds'
GDS record by record, naming the date records, and their DEF, netlists, extraction and views by line.
Release 4.2 keeps revision 0x02 (section Revision field) only where its netlists equal release 4.1's and
every GDS record but the dates does. Otherwise its base layers are new, and it takes the next revision that
no release and no qualified change list has used: 0x04, since ``eco/revision_03_spine_buffer.txt`` writes
0x03 on release 4.1's base.

Checking the pins
~~~~~~~~~~~~~~~~~

``make check-pins`` (``checks/pin_map_check.py``) holds each level's views to the map that its floorplan
placed from: the abstract (``views/LEVEL.lef``), the routed DEF (``final.def``) and the GDS. In each view
every signal pin must have exactly its row's rectangle on its row's layer, so a pin that a view lacks, a pin
that no row names and a pin moved by a single nanometre all fail the check, which names the pin. The supply
pins are left out, in the LEF and DEF by their use (power or ground) and in the GDS by their labels (VDD and
VSS). In the GDS a pin is the set of pin shapes under the labels of its name. Pin shapes without a label are
not judged there, because the supply straps carry one label each, and ``make check-lef`` already ties every
GDS pin shape to a pin of the LEF. A missing view, a row of the map or a word of the DEF's pin section that
the check does not read, and a GDS pin shape off the nanometre grid fail it.

The check is one of the own checks, so ``make checks`` and ``make signoff`` run it. CI runs it on the
slice's floorplan DEF in ``make slice-check``, where it takes about 2 s. Two targets plant faults and pass
only when each fault fails and is named:

- ``make check-pins-fault``: the engine's ``wr_valid`` moved by one M6 track in a copy of its abstract, and
  a row for a port that does not exist added to a copy of the slice's map;
- ``make pin-map-fault``: the slice's floorplan stage on a copy of its map without the row of ``cfg_leader``,
  and ``make pin-map``, in a build folder of its own, on a copy of the routed slice DEF with ``desc_credit``
  half an M5 track off. It also requires that the maps in ``flow/`` are unchanged afterwards.

Runs, record 043 gives their results on release 4.1's views.

Changing the map
~~~~~~~~~~~~~~~~

A later release that changes the pins changes the map on purpose and lists the change in the integration
notes:

- A new outline: the stretches move with it. The trial builds its floorplans with ``PIN_MAP=rule``, the
  chosen layout is routed and signed off, and ``make pin-map`` takes its pins. The integration notes list
  every pin as moved.
- The pins of one interface (added ports, or a group that moves): the rows of that interface are written
  for it alone and the other rows stay, since a layout placed by rule moves every pin. A renamed port's row
  is renamed in place. The floorplan stage checks the edited map against the rules before anything is
  placed, and the integration notes list the interface's pins. Placing added ports with the pin placer
  around the kept pins is not built.
- The slice's pin edge or order: the slice's map changes; the engine's stays, but its floorplan, routing and
  views follow the new slice abstract. The slice's map moves nothing at the engine's edge.
- The engine's power grid at its edges: the supply pins are the grid's, and the kept signal pins stand
  between its shapes, so a grid change is checked by the grid rule above and its supply pins are listed by
  release in the integration notes.

The engine mirrors its lower row of slices about the x axis. The slice's map is in the slice's own
coordinates, and the engine's floorplan places the abstract, so a lower-row slice's pins stand at the mirror
of its map's places, as in every release before.

What a kept pin can cost
~~~~~~~~~~~~~~~~~~~~~~~~

The placer chose release 4.1's pins for release 4.1's netlist. A later netlist with the same map keeps them
where its own logic may not want them: placement moves each port buffer onto its pin (section Floorplan), so
the buffers follow the map, but the logic behind them may sit farther away. The first cells' distances
therefore show nothing about a kept pin. Runs, record 042 builds a changed netlist of each level once with
the placer and once from the map, and compares the placed and final timing, the spine's worst M4 window and,
by interface, the distance from each pin to its port register through the port buffer and hold cells
(``checks/port_reach.py``).

Release 4.2 keeps the slice's ``part_*`` pins under the window where release 4.1 read 85.2% of M4 at the
routing stage's first global route (section Spine tracks by cut). The slice's map packs 185 of its 260
``part_*`` rows into slice x 108 to 116 um. A release that changes either netlist reads that window at its
first global route, and where it is over 85% it spreads those rows over their stretch (slice x 107.8 to
132.8 um), a change of the slice's map that moves no engine pin. The flow reports the window and does not
fail on it. The fault hunt on this section is Design review, rows PM-1 onwards.

State of the implementation
---------------------------

The RTL is frozen at commit b7edbb8. From there on an RTL change needs a reason from a report, a review or
a failing test.

One RTL change has been made since the freeze, and its reason is a design review of the closure (Design
review, row CR-1). The review found that the top's two core scan chains held 5,823 flops each, four times
the 1,486 of a slice chain, so the top's chains alone set the engine's shift time. We therefore widened
``scan_in`` and ``scan_out`` from 35 to 41 bits. The top's core flops now form eight chains on bits 32, 33
and 35 to 40, cut into strips of equal count along the spine (1,135 and 1,136 flops in release 2.0, Runs, record 021),
and bit 34 keeps the ring chain, so no bit that existed before changed its meaning. The longest chain of the engine is now a
slice chain of 1,489 flops in release 2.0, against 5,823 before. The chain lengths are listed in the integration notes,
section Scan. Runs, records 006 and 007 describe the engine before this change, and records 010 and 011 the
released engine with it.

The second change is the core down flag of release 1.1 (section Core down flag), whose reason is review
finding OR-7. It changed only the ring node and the register file, and release 1.1 made it as a functional
ECO on the routed engine of release 1.0 (``flow/kvg_top/eco.tcl``, Runs, record 013). In release 1.1 its six
new registers were on no scan chain, because the ECO kept every released chain as it was.

The third change is the write path of release 2.0 (section Write path), whose reason is review finding
OR-6. It changes write-out in the slice, the slice's write ports (``wr_request`` and ``wr_grant`` in place
of ``wr_credit``) and the top's write-stream multiplexer and column stages. No other RTL changed. Both
levels are laid out anew from the RTL. The six registers of the core down flag now join the chains like
every other flop, the ring node's three the ring chain and the register file's three a core chain, and no
chain ends on a synchronizer's first stage. Release 3.1 retired that all-layer ECO stage, and later fixes go
through the metal-only stage (section Spare cells and fill).

The fourth change is the 900 MHz grade of release 3.0 (section Speed grades), whose one RTL change holds
the core down flag up two more cycles (Design review, row SG-6). Both levels were laid out anew at
1.111 ns with SLVT in combinational logic and M5 straps four times as dense over the slice's macros (Runs,
record 023).

The fifth change is release 3.1's revision field (section Spare cells and fill), whose reason is that a fix
in metal alone must be able to change the ID register's revision. The register file reads bits 7:0 of ID
from eight revision cells instead of a constant, with the same value 0x01, and nothing else in the RTL
changed. Both levels were laid out anew with spare groups, revision pairs and decoupling fill.

Every slice and flat margin below is an estimate on typical-only SRAM views with a 10% corner derate
(section Memories).

The slice is built to GDS and signed off at 1.111 ns (Runs, record 024). Its whole sign-off passes with
setup +58.0 ps at SS and hold +8.6 ps at FF, a static drop of 0.41% against its 1.0% share, and 5.3% of its
cells SLVT. Its clock tree has the root gate and the port gates at the clock pin and the unit gates below
the root gate, with the table SRAM and the register file buffered onto the register tree, all of LVT
buffers.

The engine is routed with the eight slices and its GDS merged with the slice's. A hand-placed trunk takes
``clk`` from the south pin up the middle channel to the spine centre and along the spine to four column
taps. The port buffers stand on their ports, so that each port's wire inside the engine is short and the
engine's view, which gives a port one lumped pin load, agrees with flat timing (Runs, record 020), and
``make check-port-cells`` holds them there (section Floorplan). From a clean checkout of commit d661fae,
``make signoff`` built both levels at 1.111 ns, both whole sign-offs passed and every own check passed: flat
timing, the clock report by slice and macro, the cell mix, idle power, the scan shift, the drop report with
the macros at 900 MHz, the LEF against the GDS, the engine's views against flat timing and the port cells
(Runs, record 024). The engine's setup at SS is +40.0 ps and its hold at FF +6.8 ps, flat +39.2 ps and
+6.8 ps. Timed at 1.25 ns, the same layouts have +131.2 ps in the slice and +179.0 ps in the engine (Runs,
record 025).

Release 3.1's layouts carry the spare groups, the revision pairs and the decap fill. From a clean checkout of
commit 6997eb5, ``make signoff`` built both levels at 1.111 ns, both whole sign-offs passed and every own
check passed, ``make check-spares`` among them (Runs, record 027). The slice's setup at SS is +45.4 ps and
its hold at FF +5.8 ps, the engine's +39.7 ps and +6.7 ps, and flat +40.0 ps and +5.8 ps. The spares cost
the slice about 13 ps of setup against release 3.0's layout (section Spare cells and fill). The metal-only
ECO stage was qualified on a copy of this engine with the revision set to 0x02 and a spare buffer on a spine
net (Runs, record 028).

Release 4.0 is release 3.1's function and grade in the outline of section Area recovery, with no RTL
change: the engine 548.64 x 274.32 um (150,503 um2) and the slice 133.488 x 114.48 um. From a clean
checkout of commit 8d47e56, ``make signoff`` built both levels at 1.111 ns, both whole sign-offs passed with
both outline goals met, and every own check passed (Runs, record 032). The slice's setup at SS is +51.6 ps
and its hold at FF +6.4 ps, the engine's +30.8 ps and +7.3 ps, and flat +31.5 ps and +6.5 ps; the static
drop is 0.368% in the slice and 0.961% / 1.062% at the top. The metal-only ECO stage was qualified on
release 4.0's engine (Runs, record 035) and slice (Runs, record 034).

Release 4.1 lays both levels out anew in release 4.0's outline with the slice's repair on extracted wires
(section Repair after routing) and the revision at 0x02. From a clean checkout of commit 5bf2e8b, ``make
signoff`` built both levels, both whole sign-offs passed, and every own check passed, ``make check-revision``
among them (Runs, record 039). The slice's setup at SS is +52.2 ps and its hold at FF +6.3 ps, the engine's
+53.0 ps and +6.4 ps, and flat +23.6 ps and +6.4 ps. The slice's repair found nothing to mend on that
outline, and on trial T1's it mended the miss of release 4.0's stage (Runs, record 038). The spine's worst
window read 85.2% of M4 at the routing stage's first global route, over the 85% of section Spine tracks by
cut in one window, and the routes came out clean. ``signoff/pending`` is empty.

Release 4.2 keeps release 4.1's pins in the committed maps of section Pin map, with no change of the RTL.
From a clean checkout of commit 621690d, ``make signoff`` built both levels from the maps, both whole
sign-offs passed, and every own check passed, ``make check-pins`` among them (Runs, record 044). Every DEF,
netlist, extraction and view equals release 4.1's, and the GDS of both levels equals it record by record but
for the dates of writing, so release 4.2 shares release 4.1's base layers and revision 0x02. Release 2.0
stays the 800 MHz reference, and releases 1.0, 1.1, 2.0, 3.0, 3.1, 4.0, 4.1 and 4.2 are rebuilt from their own
commits, as the README says.

Release 4.3 mends three faults of release 4.2's function in the RTL: FLUSH and CLEAR take their place among a
slice's partials in the order of the pins (section Command order), the drop window with no beat ends at edge
R + 1025, and an empty partial no longer writes the running maximum. From a clean checkout of commit f3c061e,
``make signoff`` built both levels on new base layers with revision 0x04 and the pins of the maps, both whole
sign-offs passed, and every own check passed (Runs, record 047). The slice keeps release 4.2's outline at
51.8% utilization, its setup at SS is +49.6 ps and its hold at FF +3.8 ps, the engine's +50.4 ps and +8.0
ps, and flat +47.4 ps and +7.9 ps. The spine's worst window reads 84.9% of M4 at the routing stage's first
global route. In the RTL the scan outputs are tied to 0 and the layout flow stitches the chains.
