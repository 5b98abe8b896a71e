Interfaces of the KV gather engine
==================================

The engine (``kvg_top``) sits between the die fabric and the attention cores. Descriptors come in from the
south, read requests leave and tagged responses come back on the west edge, partial attention results
arrive from the die-to-die adapter in the north, and pages and merge results leave on the write stream in
the east. Software reaches the registers over a daisy-chained ring that runs on its own clock. Inside, eight
copies of the hardened slice (``kvg_slice``, instances ``u_slice_0`` to ``u_slice_7``) do the work, and
this document also gives the slice's ports, since they are the budgeted boundary of the hierarchy.

Every data interface of ``kvg_top`` is valid/ready. A beat moves on a rising edge of its clock at which
both valid and ready are high, and a sender keeps valid and its payload steady until then. Between the top
and a slice there is no ready. On the descriptor, partial and request links the receiver returns a credit
pulse (high for one cycle) for every slot it frees, the sender's counter starts full after reset and the
receiver's buffer starts empty. On the write stream the slice asks for a slot for each beat
(``wr_request``) and the top grants slots (``wr_grant``), and the slice sends one beat, at a fixed time,
for every grant.

Ports of kvg_top
----------------

Each port is registered at the pin. The three ready inputs of output interfaces (``fab_req_ready``,
``wr_ready``, ``ring_out_ready``) are the only pins that also reach logic directly, namely the load enable
of their own output register, so a beat refused for a cycle is neither lost nor sent twice. The ready
outputs are flops and are decided a cycle ahead, with a two-entry buffer behind each input register.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 9 61

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900 MHz (1.111 ns) in release 3.0 and 800 MHz (1.25 ns) in release 2.0. Scan shift runs it at
       100 MHz.
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 100 MHz (10 ns), asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Synchronized inside. Minimum length in the plan, section Resets.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low. Synchronized inside. Minimum length in the plan, section Resets.
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable. Held low in functional mode.
   * - ``scan_in``
     - in
     - 41
     - clk, ring_clk
     - Chain inputs. Bit 4s+k is chain k of slice s (wired through to the slice), bits 32, 33 and 35 to 40
       are the top's eight core chains, bit 34 is the top's ring chain (``ring_clk``).
   * - ``scan_out``
     - out
     - 41
     - clk, ring_clk
     - Chain outputs, numbered as ``scan_in``.
   * - ``desc_valid``
     - in
     - 1
     - clk
     - A descriptor is offered.
   * - ``desc_data``
     - in
     - 64
     - clk
     - Descriptor (format below).
   * - ``desc_ready``
     - out
     - 1
     - clk
     - The engine takes a descriptor. Low in reset and from an accepted RST write until the soft reset
       ends.
   * - ``fab_req_valid``
     - out
     - 1
     - clk
     - A read request of 512 bytes (16 beats) is offered.
   * - ``fab_req_addr``
     - out
     - 40
     - clk
     - Byte address of the request.
   * - ``fab_req_tag``
     - out
     - 8
     - clk
     - Read tag, returned with every beat of the response.
   * - ``fab_req_ready``
     - in
     - 1
     - clk
     - The fabric takes the request.
   * - ``fab_rsp_valid``
     - in
     - 1
     - clk
     - A response beat is offered.
   * - ``fab_rsp_data``
     - in
     - 256
     - clk
     - Response beat.
   * - ``fab_rsp_tag``
     - in
     - 8
     - clk
     - Tag of the request the beat belongs to.
   * - ``fab_rsp_last``
     - in
     - 1
     - clk
     - Marks the sixteenth beat of a request.
   * - ``fab_rsp_ready``
     - out
     - 1
     - clk
     - Low in core reset, high at every other time. The engine never pushes back on responses.
   * - ``part_valid``
     - in
     - 1
     - clk
     - A partial-result beat is offered.
   * - ``part_data``
     - in
     - 256
     - clk
     - Header or data beat of a partial.
   * - ``part_first``
     - in
     - 1
     - clk
     - Marks the header beat.
   * - ``part_last``
     - in
     - 1
     - clk
     - Marks the sixteenth data beat.
   * - ``part_ready``
     - out
     - 1
     - clk
     - The engine takes a beat. Low in core reset.
   * - ``wr_valid``
     - out
     - 1
     - clk
     - A write-stream beat is offered.
   * - ``wr_data``
     - out
     - 256
     - clk
     - Page row or merge output beat.
   * - ``wr_tag``
     - out
     - 12
     - clk
     - Slice, kind and beat number (format below).
   * - ``wr_last``
     - out
     - 1
     - clk
     - Marks the last beat of a page (row 255) or of a flush (beat 16).
   * - ``wr_ready``
     - in
     - 1
     - clk
     - The attention cores take the beat.
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - A flit arrives from upstream.
   * - ``ring_in_data``
     - in
     - 64
     - ring_clk
     - Ring flit (format below).
   * - ``ring_in_ready``
     - out
     - 1
     - ring_clk
     - The node takes a flit. Low in ring reset.
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - A flit goes downstream.
   * - ``ring_out_data``
     - out
     - 64
     - ring_clk
     - Ring flit.
   * - ``ring_out_ready``
     - in
     - 1
     - ring_clk
     - Downstream takes the flit.

Ports of kvg_slice
------------------

Every slice port is a flop inside the slice, and every port runs on ``clk``. The top drives
``rst_n`` from its reset tree, so it is already synchronous. The slice ports carry no ready. A leader sends
requests only while it holds request credits, and a slice takes every response beat it is given.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, ungated. The slice gates it internally.
   * - ``rst_n``
     - in
     - 1
     - Synchronous core reset, active low.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - Four scan chains.
   * - ``cfg_leader``
     - in
     - 1
     - Level. This slice is the leader of its head group and issues the group's reads.
   * - ``grp_half_free``
     - in
     - 2
     - Level. Bit h is high when half h is FREE in every member of the group. Registered in the top and
       a few cycles stale.
   * - ``table_sweep``
     - in
     - 1
     - Pulse. Write every block-table entry invalid (after an accepted head-group change).
   * - ``desc_valid``
     - in
     - 1
     - A descriptor arrives.
   * - ``desc_op``
     - in
     - 2
     - 0 PAGE, 1 TABLE, 2 FLUSH, 3 CLEAR.
   * - ``desc_index``
     - in
     - 8
     - Table entry number of a TABLE. Ignored for FLUSH and CLEAR.
   * - ``desc_payload``
     - in
     - 32
     - Logical page index in [7:0] (PAGE), entry value (TABLE). Ignored for FLUSH and CLEAR.
   * - ``desc_credit``
     - out
     - 1
     - Pulse. One of the 4 descriptor slots is free again.
   * - ``rsp_valid``
     - in
     - 1
     - A response beat for this slice's group.
   * - ``rsp_half``
     - in
     - 1
     - Half field of the beat's tag.
   * - ``rsp_request``
     - in
     - 4
     - Request field of the beat's tag.
   * - ``rsp_data``
     - in
     - 256
     - Response beat.
   * - ``part_valid``
     - in
     - 1
     - A partial beat for this slice.
   * - ``part_first``, ``part_last``
     - in
     - 1, 1
     - Header beat, sixteenth data beat.
   * - ``part_data``
     - in
     - 256
     - Partial beat. In a header, bits [75:72] carry the number of the slice's FLUSH and CLEAR descriptors
       that the top placed before the partial (N, modulo 16, specification, section Command order).
   * - ``part_credit``
     - out
     - 1
     - Pulse. One of the 6 partial-beat slots is free again.
   * - ``req_valid``
     - out
     - 1
     - One read request (leaders only).
   * - ``req_data``
     - out
     - 32
     - Request word (format below).
   * - ``req_credit``
     - in
     - 1
     - Pulse. One of the 2 slots of the top's request queue for this slice is free again.
   * - ``wr_request``
     - out
     - 1
     - Pulse. The slice asks for one write slot. It asks once for every beat it will send, in order.
   * - ``wr_grant``
     - in
     - 1
     - Pulse. One slot is granted. The slice takes it in its input flop and its write output register holds
       the queue head after the next edge (``wr_valid`` high two edges after the pin).
   * - ``wr_valid``
     - out
     - 1
     - One write-stream beat, only in answer to a grant.
   * - ``wr_kind``
     - out
     - 1
     - 0 page, 1 merge.
   * - ``wr_beat``
     - out
     - 8
     - Row 0 to 255 (page) or beat 0 to 16 (flush).
   * - ``wr_last``
     - out
     - 1
     - Last beat of the page or flush.
   * - ``wr_data``
     - out
     - 256
     - Beat data.
   * - ``stat_half_free``
     - out
     - 2
     - Level. Bit h is high while half h is FREE. Both high after reset.
   * - ``stat_busy``
     - out
     - 1
     - Level. The descriptor queue, fetch or write-out holds work, or the merge unit a partial, a command
       or a flush. A sweep alone does not set it.
   * - ``stat_error``
     - out
     - 1
     - Pulse. A PAGE looked up an invalid block-table entry.
   * - ``stat_ready``
     - out
     - 1
     - Level. No block-table sweep is running. Low after reset for the first sweep.

Formats
-------

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [63:60]
     - op
     - 1 PAGE, 2 TABLE, 3 FLUSH, 4 CLEAR. Any other value is a bad descriptor.
   * - [59:57]
     - group
     - Head group of a PAGE or TABLE.
   * - [56:51]
     - reserved
     - Write 0. Ignored.
   * - [50:48]
     - slice
     - Slice of a FLUSH or CLEAR.
   * - [47:40]
     - index
     - Block-table entry of a TABLE.
   * - [39:32]
     - reserved
     - Write 0. Ignored.
   * - [31:0]
     - payload
     - PAGE: logical page index in [7:0], [31:8] must be 0. TABLE: the new entry. FLUSH: the number of
       partials to wait for in [3:0], [31:4] ignored. CLEAR: ignored.

A field that the op does not use is ignored.

A PAGE or TABLE goes to every member of its group, so every member holds the same table and steps through
the same pages. A FLUSH or CLEAR goes to one slice. A bad descriptor (unknown op, a PAGE or TABLE for a
group with no member, a PAGE with a nonzero payload[31:8]) is dropped and sets ERROR[8].

Block-table entry
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [31]
     - valid
     - The entry maps a page. A PAGE of an invalid entry fetches nothing and sets ERROR[s] in every member.
   * - [30:27]
     - reserved
     - Ignored.
   * - [26:25]
     - die
     -
   * - [24:21]
     - tile
     -
   * - [20:0]
     - ppage
     - Physical page.

Every entry of a slice is invalid after a core reset and after an accepted HEAD_GROUP write that sweeps the
slice (see Registers).

Read request and response
~~~~~~~~~~~~~~~~~~~~~~~~~

A page is 8 KB, fetched as 16 requests of 512 bytes, and a request returns 16 beats of 32 bytes.

.. list-table::
   :header-rows: 1
   :widths: 22 15 63

   * - Word
     - Bits
     - Field
   * - ``fab_req_addr``
     - [39:38]
     - die
   * -
     - [37:34]
     - tile
   * -
     - [33:13]
     - ppage
   * -
     - [12:9]
     - request r, 0 to 15
   * -
     - [8:0]
     - 0
   * - ``fab_req_tag``, ``fab_rsp_tag``
     - [7:5]
     - leader slice of the group
   * -
     - [4]
     - half
   * -
     - [3:0]
     - request r
   * - ``req_data`` (slice)
     - [31:30]
     - die
   * -
     - [29:26]
     - tile
   * -
     - [25:5]
     - ppage
   * -
     - [4]
     - half
   * -
     - [3:0]
     - request r

The fabric returns the 16 beats of one request in order, with ``fab_rsp_last`` on the sixteenth. Beats of
different requests may interleave in any way, and requests may complete in any order. A beat of request r
lands in row r * 16 + b of its half, where b counts the beats of that request so far. A tag is used again
only after its half is FREE in every member, so a tag never names two live requests.

After every core reset the engine takes and drops response beats, and holds back new requests, until no beat
has arrived for 1024 consecutive cycles of ``clk`` with ``fab_rsp_ready`` high. The count starts when
``fab_rsp_ready`` rises after the reset and starts again at every dropped beat, and a reset during the
window starts the window again. With a beat taken at edge E and no other after it, the window ends at edge
E + 1025, and the first new request can be valid after edge E + 1026. With no beat at all after the
reset, the window ends as if a beat had been taken at edge R, after which ``fab_rsp_ready`` is high: at edge
R + 1025, with the first new request valid after edge R + 1026. STATUS[10] shows the window.

The fabric must promise the following. While ``fab_rsp_ready`` is high and the fabric holds a response
beat, it never lets 1024 consecutive cycles pass without offering a beat, so two beats are at most 1024
cycles apart (at most 1023 quiet cycles between them). Read requests that the engine had queued but the
fabric had not accepted are lost at a core reset, and software sends those pages again.

Partial result
~~~~~~~~~~~~~~

A partial is a header beat (``part_first``) followed by exactly 16 data beats, the last with ``part_last``.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Beat
     - Bits
     - Field
   * - header
     - [31:0]
     - mp, the partial's running maximum (FP32)
   * -
     - [63:32]
     - lp, the partial's running sum (FP32)
   * -
     - [66:64]
     - slice that merges it
   * -
     - [255:67]
     - ignored
   * - data beat b
     - [32k+31:32k]
     - element 8b + k of Op (FP32), k = 0 to 7

A partial with ``mp`` = -inf (0xFF800000) is empty and is skipped. The engine drops every beat outside a
partial, that is before the first header after a core reset and between a ``part_last`` and the next
header. A partial with more or fewer than 16 data beats is an error of the sender, and the merge results
of that slice are undefined until the next core reset. A short partial takes the data beats of the
partials after it, and the slice may then wait for data beats that never come. Its STATUS busy bit can stay
set, its FLUSH, CLEAR and later descriptors can wait until the next core reset, and once its six partial
slots are full the partial link stalls for every slice. The surplus beats of a long partial are dropped
when the slice holds no other partial, and otherwise become data of the next one.

Write stream
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits of ``wr_tag``
     - Field
     - Meaning
   * - [11:9]
     - slice
     - Slice that sends the beat.
   * - [8]
     - kind
     - 0 page, 1 merge output.
   * - [7:0]
     - beat
     - Page: row 0 to 255. Merge: beat 0 to 16.

A page is sent as rows 0 to 255 in order, with ``wr_last`` on row 255. Rows 0 to 127 hold K and rows 128
to 255 hold V, and row r is beat r mod 16 of request r / 16, exactly as the fabric delivered it. A flush
sends beats 0 to 15 with the running output O in the element layout of a partial data beat, then beat 16
with the statistics (m in [31:0], l in [63:32], 0 above), and ``wr_last`` on beat 16. The arithmetic is in
the plan, section Merge arithmetic.

The attention cores see each slice's beats in its own order: whole pages and whole flushes, each in beat
order, a page and a waiting flush of one slice taking turns. Beats of different slices interleave, and
between two beats of one slice any number of other slices' beats can come. A slice that writes alone sends
one beat a cycle for the whole of a page while ``wr_ready`` is high. A stream's first beat is on
``wr_valid`` at the earliest 13 cycles after the slice starts the stream, since the slice first asks the
port for a slot. ``wr_ready`` may stay low for any number of cycles and may toggle on every cycle, and the
engine neither drops nor repeats a beat. After a core or soft reset the first beat at the port belongs to a
stream that started after the reset, beat 0 of a page or of a flush.

Ring flit
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [63:62]
     - op
     - 0 read request, 1 write request, 2 read response, 3 write response.
   * - [61:56]
     - node
     - Hops to go. A request with node 0 is for this node.
   * - [55:44]
     - address
     - Register byte address.
   * - [43]
     - error
     - Set in a response when the access failed.
   * - [42:32]
     - reserved
     - Passed unchanged.
   * - [31:0]
     - data
     - Write data, or read data in a read response.

A request with node 0 is answered in place. The node turns it into its response (op 0 to 2, or 1 to 3),
fills in the error bit and, for a read, the data, and sends it downstream in the same slot. A write response
carries the written data back. A request with any other node value goes downstream with node lowered by
one, and a response passes unchanged. The node never creates a flit, so the ring cannot deadlock. While a
local access crosses to the core, the flits behind it wait in the node.

While the core is held in reset, and until two to five ring cycles after it leaves reset, the node answers a
local access with the error bit (read data 0) without passing it to the core: three ``ring_clk`` edges after
the edge that takes it at ``ring_in``, with nothing ahead of it and ``ring_out_ready`` high. In the first two
ring edges after a reset begins the node may not see it yet. An access that it passes to the core then, or
that is crossing when the reset begins, is answered within eight such edges: normally if the core had
answered it, and with the error bit otherwise. The specification (sections Core down flag and Each reset
alone and together) gives every case. If the core has not answered a local access after 256 cycles of
``ring_clk`` for any other reason, the node answers it with the error bit (read data 0) and drops its
request to the core.

Registers
---------

The registers are in the core domain, 32 bits wide, at 12-bit byte addresses. Reads of an address that is
not listed, or not a multiple of 4, return 0 with the error bit. Writes there are ignored with the error
bit.

.. list-table::
   :header-rows: 1
   :widths: 9 13 8 13 57

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - RST
     - W
     - 0
     - A write of 0x0000000A starts a soft reset of the core domain and is answered without error. Any
       other value is answered with the error bit and does nothing. Reads return 0 without error. (IPIF-DMA
       Controller notes, section Software Reset Register.)
   * - 0x004
     - ID
     - R
     - 0x4B564704
     - Identification. Bits [31:8] read 0x4B5647, and bits [7:0] are the revision, which is drawn in metal so
       that a fix in metal alone can change it. It reads 0x04 in release 4.3, 0x02 in releases 4.1 and 4.2
       and 0x01 in every release up to 4.0.
   * - 0x008
     - HEAD_GROUP
     - R/W
     - 0x00FAC688
     - Bits [3s+2:3s] give the head group of slice s (reset: slice s in group s). Bits [31:24] read 0 and
       are ignored. See below for when a write is taken.
   * - 0x00C
     - STATUS
     - R
     -
     - [7:0] slice s busy (its ``stat_busy``, or a FLUSH or CLEAR of it waiting in the top), [8] descriptor
       ingress busy, [9] soft reset in progress, [10] response drop
       window active, [23:16] block table of slice s ready (no sweep running). Other bits 0. A merge state
       with no partial, command or flush in progress does not count, and a HEAD_GROUP write leaves it
       unchanged. A follower counts a page from its first beat, so its bit can be low
       between its lookup of the PAGE and that beat while the leader's requests are out.
   * - 0x010
     - ERROR
     - R/W1C
     - 0
     - [7:0] slice s looked up an invalid block-table entry, [8] bad descriptor dropped, [9] HEAD_GROUP
       write refused. Sticky. Writing 1 clears a bit, and an event in the same cycle as the clear wins.
   * - 0x014
     - PAGES
     - R
     - 0
     - Pages written out, counted at the ``wr_last`` handshake of kind 0. Wraps at 2^32.
   * - 0x018
     - FLUSHES
     - R
     - 0
     - Flushes written out, counted at the ``wr_last`` handshake of kind 1. Wraps at 2^32.

Writes to ID, STATUS, PAGES and FLUSHES are answered with the error bit and change nothing. The data of any
response with the error bit set has no meaning. The group leader is the lowest-numbered member. A slice is
idle when its STATUS busy bit is low (its ``stat_busy``, and no FLUSH or CLEAR of it waiting in the top)
and all four of its descriptor credits are home.

A HEAD_GROUP write is taken only if the descriptor ingress is idle and every slice of the old and the new
group of each slice that moves is idle. Otherwise it is answered with the error bit, sets ERROR[9] and changes
nothing. A taken write sweeps the block table of every slice in the old or the new group of a moving slice
invalid, whether that slice moves or not, and starts each such slice's next fill and next drain at half 0.
Software then reloads the tables of every swept slice. A write of the current value is taken whenever the
ingress is idle, and sweeps nothing.

Soft reset
~~~~~~~~~~

A write of 0x0000000A to RST is answered first. If the core raises its acknowledge of the write at edge A,
``desc_ready`` is low from edge A + 1 until the top leaves reset, so no descriptor is taken after edge A.
From edge A the engine grants no read request. It waits until every request the fabric has accepted has seen
its ``fab_rsp_last`` and the ``fab_req_`` output register is empty, and then resets the core domain for
exactly 8 cycles at the root of the reset tree, keeping grants and descriptors held through the reset. The
ring node and the core side of the ring crossing are not reset. From the RST write until the core
registers have left reset, every ring access is answered at once with the error bit and has no effect, a
second RST write included. After the soft reset the engine behaves as after ``rst_n``. Tables are swept
and the response drop window runs.

A soft reset loses whatever work has not been done when the reset reaches the slices:

- up to three descriptors that the ingress took before edge A but had not handed on, one in its pin
  register and two in its skid buffer, which are never delivered, and the FLUSH and CLEAR descriptors
  that wait in the top for their place or for a credit,
- descriptors in the ingress's dispatch and column registers and in the slices' queues (at most four a
  slice, the slice's descriptor credits), which reach their slice but are lost if it has not carried them
  out by then,
- read requests queued in the top and not yet accepted by the fabric, and with them their pages,
- partial beats in flight, partials being merged and the running merge state of every slice,
- a page or flush stream that is on the write port, which stops without its ``wr_last``, with the beat in
  the ``wr_`` output register, up to ten beats in the port buffer and the beats in flight along the spine,
- every FULL half whose write-out had not started.

The reset also sweeps every block table and empties every merge state. Software therefore reloads the
tables, and sends again every page, and every set of partials with its FLUSH, whose ``wr_last`` it had not
seen before the reset. In the testbench's soft reset under descriptor traffic (run ``resets``, seeds 1 and
2), 23 descriptors were taken before the answer, 20 flushes were written before the reset and 3 were lost.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource, or says that the
order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - TABLE and PAGE of one entry in one group
     - They take effect in descriptor order in every member. A PAGE sent after a TABLE of its entry
       fetches from the new entry, and one sent before fetches from the old entry.
   * - Two TABLE of one entry
     - The later one stays.
   * - Descriptors of different groups
     - The ingress is in order. A PAGE or TABLE waits until every slice it goes to holds two credits (one
       always stays for FLUSH and CLEAR), and every later descriptor waits behind it, whatever its group.
   * - PAGE while the next half of the leader is not free in the whole group
     - The PAGE waits, and the slice's later PAGE and TABLE descriptors wait behind it.
   * - Beats of two requests for one half
     - Their order is free. Each request lands by its own beat counter, so every interleaving fills the
       half the same way.
   * - A beat for a half that is FULL or DRAINING in a slice
     - That slice drops it. It cannot come from a live request.
   * - A beat whose tag names a slice that is not a leader
     - Taken at the pin and dropped.
   * - Responses during the drop window after a core reset
     - Taken and dropped.
   * - Pages and flushes of one slice on the write stream
     - Pages leave in descriptor order and flushes in descriptor order, but a flush and a page are not
       ordered against each other. A slice sends one whole stream at a time, and when a page and a flush
       both wait they take turns.
   * - Beats of different slices on the write stream
     - They interleave beat by beat, round robin over the slices that have beats waiting. The tag names
       the slice. A slice that writes alone sends one beat a cycle while ``wr_ready`` is high.
   * - ``wr_ready`` low for any number of cycles
     - Nothing is lost or repeated. The beat on the port waits, up to ten more wait in the port buffer
       and the slices hold the rest. When ``wr_ready`` rises the stream continues in the same order.
   * - Group members writing the same page
     - Each member sends its own copy, under its own slice number, and the copies interleave beat by beat
       like any other streams.
   * - FLUSH(c) and partials of its slice
     - Ordered as taken at the pins, a partial whose header is taken in the same cycle as the FLUSH or
       earlier coming first. The flush takes every partial before it that no earlier FLUSH or CLEAR took,
       and if those are fewer than c, the partials after it that no earlier FLUSH takes, up to c in all.
       Partials after those wait until the flush has streamed. A FLUSH(c) sent after more than c
       partials of its set flushes them all.
   * - FLUSH(0)
     - Flushes the partials before it, at once.
   * - CLEAR and partials of its slice
     - In the same order, the CLEAR empties the state of the partials before it that no earlier FLUSH
       took. The partial being merged finishes first. The partials after it that no earlier FLUSH takes
       wait until the state is empty.
   * - FLUSH or CLEAR held up in the ingress or behind a PAGE of its slice
     - The order of the pins holds. The command waits in the top, and the partials after it wait in their
       slice until it arrives.
   * - FLUSH of an empty state
     - Sends 16 beats of +0 and the statistics m = 0xFF800000, l = +0.
   * - Partials for a slice with no free partial slot
     - The partial link stalls for every slice until the slot frees.
   * - HEAD_GROUP write under traffic
     - Refused (see Registers).
   * - HEAD_GROUP write and a descriptor sent at about the same time
     - Order free. Either the descriptor makes the ingress busy and the write is refused, or the write is
       taken and the descriptor is decoded with the new groups, or the descriptor is carried out with the
       old groups before the write reaches the core, the write is then taken, and its sweep clears what a
       TABLE wrote.
   * - PAGE or TABLE for a group with no member
     - Dropped, ERROR[8] set.
   * - Invalid-entry error and an ERROR clear in the same cycle
     - The error bit stays set.
   * - Descriptors during a block-table sweep
     - They are taken into the slice's queues while credits last. PAGE and TABLE wait for the sweep to end,
       and FLUSH and CLEAR, which do not use the table, do not wait for it.
   * - Descriptors in flight when an RST write is answered
     - Lost unless carried out before the reset reaches their slice (see Soft reset).
   * - Two ring accesses during a soft reset
     - The RST write is answered without error. Every access after it, until the core registers leave
       reset, is answered with the error bit and has no effect.
   * - Ring access during a core reset
     - Answered with the error bit within eight ring edges, and within three once the node sees the reset,
       two ring edges after it begins. Only an access that was crossing when the reset began can have been
       performed: it is answered normally if its acknowledge got through, and with the error bit otherwise.
       It is never done twice, and the reset undoes every register write made before it.
   * - Ring access in the first core cycles after a reset
     - Answered by the node with the error bit until its synchronized copy of the core down flag falls,
       two to five ring cycles after the core's hard reset ends and only once the core registers have left
       reset. The first access after that is served normally.
   * - Ring reset during an access
     - The node loses the flits it holds (at most four). An access that already reached the core is done
       there once, and its answer is lost. The node starts its next access only after the core has dropped
       the previous acknowledge.
