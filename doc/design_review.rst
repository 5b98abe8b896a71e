Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and worked only from the
requirements and the plan. Each row below is a fault that they could show with a concrete case, the fix that
went into the specification, and the test or run that covers it. Rows DR-1 to DR-10 come from that review.
Rows SR-1 to SR-5 come from a second reading of the plan, rows OR-1 onwards from our own review of the
specification while it was written, and rows CR-1 onwards from a design review of the closure. Rows ER-1
to ER-4 come from a fault hunt on the release 1.1 change (the core down flag, OR-7), worked cycle by cycle
from the requirements and the changed sections alone, before the RTL was changed. Rows WR-1 onwards come
from the same kind of fault hunt on the write path of release 2.0 (OR-6), before its RTL was written. Rows
SG-1 to SG-5 come from a fault hunt on the 900 MHz speed grade's budgets (specification, section Speed
grades), worked from the requirements and the changed sections alone, before the grade's layout, and row
SG-6 is the grade's one RTL change, which the bench's reset runs at 1.111 ns showed. Rows SP-1 to SP-8 come
from a fault hunt on the plan of release 3.1's spare cells, revision cells and decoupling fill
(specification, section Spare cells and fill), worked from the requirements and that section alone, before
the layout. Rows AR-1 to AR-6 come from a fault hunt on release 4.0's area recovery (specification,
section Area recovery and the sections it changes), worked from the requirements and those sections alone,
before the release's layout. The trials of Runs, record 031 confirmed AR-2 to AR-4 and showed that the
windows of AR-1 did not grow as the spine was lowered. Rows PM-1 onwards come from a fault hunt on release
4.2's pin map (specification, section Pin map), worked from the requirements, that section and its code,
before the release's layouts. Row PM-11 records a case that the hunt was asked to look at and found no
fault in. Rows FO-1 to FO-4 come from a fault hunt on release 4.3's command order (specification, section
Descriptors, flush and clear, with Command order), worked from the requirements, the specification and the
interface notes alone, before the RTL was changed, and rows FO-5 to FO-7 record cases that it worked
through and found no fault in. Test names
are the bench's runs (``+test=NAME``); a run that does not pass yet is listed in ``tb/pending``.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Every top port registered at the pin, ready included. When ``wr_ready`` drops for one cycle the
       output register has already loaded the next beat, so a beat is lost or repeated. The same holds on
       ``fab_req_`` (a repeated tag returns 32 beats), on ``ring_out_`` and on every slice output.
     - The ready input of an output interface also drives the load enable of its output register. Slice
       ports use credits, so every slice port is a plain flop.
     - ``stalls`` (random single-cycle ready and valid drops on every port and ``wr_ready`` held low for 16 to
       80 cycles, scoreboards count every beat, request and flit once); ``workload`` reports ``page_cycles``.
   * - DR-2
     - medium
     - ``{slice, kind[1:0], beat}`` needs 13 bits in a 12-bit ``wr_tag``, so slice 5 row 200 arrives as
       another slice or as a K row.
     - Kind is one bit (page or merge). K or V follows from the row.
     - ``stalls`` and ``workload`` check every ``wr_tag`` field against the reference model.
   * - DR-3
     - medium
     - With the header taking a lane cycle and (a, b) computed after it, back-to-back partials take 66 to
       68 cycles instead of 64.
     - Header register, two-beat input buffer, and (a, b) of the next partial computed while the lanes
       finish the current one.
     - ``merge`` (eight back-to-back partials into one slice), figure ``merge_cycles``.
   * - DR-4
     - medium
     - An empty partial into an empty state computes exp(-inf - -inf) = NaN, and a first partial after
       reset multiplies old register-file contents (NaN or X) by zero.
     - The factor of the larger maximum is exactly one, ties included. exp returns +0 below its underflow
       point. An empty partial is skipped, and an empty flag makes the first partial write without a read.
     - ``merge`` (CLEAR, empty partial, real partial, exp arguments from -87 to -104 and -inf), ``resets``
       (first partial after reset).
   * - DR-5
     - high
     - A core reset in mid-page. The fabric still returns beats of the old page under the same tags into
       the next page, and the partial link resumes mid-partial so that a data beat is decoded as a header.
     - The response router drops beats after a core reset until the fabric has been quiet for its stated
       maximum hold time. The soft reset first lets outstanding responses land. ``part_first`` marks
       headers and the partial router drops beats until one arrives.
     - ``resets`` (``rst_n`` and soft reset in mid-page with many requests outstanding, reset in
       mid-partial).
   * - DR-6
     - high
     - A synchronous reset behind a closed root clock gate never reaches an idle slice, which keeps old
       merge state and unknown half states.
     - The reset is ORed into every gate enable for the domain's reset depth. The reset, valid and credit
       flops of the slice ports sit ahead of the root gate.
     - Four-state simulation from all-X with every slice idle (no control output unknown after reset);
       ``resets`` (reset during a merge).
   * - DR-7
     - medium
     - The soft reset clears the core side of the ring handshake that carries it, so the RST write returns
       an error or the core resets twice.
     - The core side of the crossing and the soft-reset counter are reset by ``rst_n`` only. The RST write
       is answered first, then the reset runs for exactly its length. Core-register accesses during the
       soft reset are answered at once with the error bit.
     - ``ring`` (RST write with the ring clock's phase stepped, a second access in each ring cycle of the
       reset).
   * - DR-8
     - medium
     - The insertion estimate left out a second gate level in the slice, took the root gate too fast and
       the trunk too short. The latest sink can reach 586 ps against the 600 ps limit.
     - Insertion budget of 520 ps at SS at the latest sink. Port registers are balanced among themselves.
     - Flat clock report (Runs, record 007): insertion 472 to 550 ps and skew 78.1 ps at SS at every flop
       and SRAM pin. Flat timing to every output port at SS: worst +213.5 ps (``part_ready``).
   * - DR-9
     - medium
     - At the cut between columns 0 and 1 the spine needs more wires than it has tracks.
     - Requests narrowed to 32 bits with a column request stage, slice rows close to the north and south
       edges, and a track table for every cut.
     - Global route of the routed engine: worst spine window 83.6% of M4 and 83.4% of M6, no overflow;
       ``workload`` figure ``request_latency`` 6.
   * - DR-10
     - medium
     - A head-group change under traffic, or an invalid entry in a shared group, strands a page in some
       members or raises the error in the leader alone.
     - A HEAD_GROUP write is refused with the ring's error bit unless the groups involved and the
       descriptor ingress are idle. Followers look each page up too.
     - ``errors`` (group write under traffic), ``sharing`` (invalid entry in a shared group).
   * - SR-1
     - high
     - An idle slice has its root clock gate closed. A partial header, a PAGE descriptor or a credit
       reaches its pins with valid, and the registered valid opens the gate only for the next edge, when the
       payload has already left the pins. The slice takes stale data and write-out can hang on lost credits.
     - The reset, valid and credit flops of every slice port run on the ungated clock, and each payload
       port register has its own clock gate, enabled by the pin's valid, ahead of the root gate.
     - ``idle_wake`` (an idle slice takes a header, a descriptor and a credit at 14 offsets after it goes
       idle).
   * - SR-2
     - high
     - After a core reset with 256 requests outstanding the fabric still holds about 3,000 beats. A drop
       window of one fixed length lets the rest land in new pages under reused tags.
     - The drop window restarts at every dropped beat and ends only after 1024 cycles without a beat. The
       specification states that the fabric never goes quiet for 1024 cycles while it holds a beat.
     - ``resets`` (32 to 61 requests open at ``rst_n``, old beats returned at gaps just under 1024
       cycles); the message model with a window that does not restart fails.
   * - SR-3
     - medium
     - FLUSH and CLEAR travel on the descriptor link and partials on their own link, so a FLUSH can overtake
       a late partial of the same set or a partial of the next set can be merged and then erased.
     - FLUSH carries the number of partials to wait for, then streams and clears the state in one step.
       Partials beyond that number wait in the buffer until the flush ends.
     - ``merge`` (late partial behind its FLUSH, partials past the count).
   * - SR-4
     - medium
     - A FLUSH of a state that no partial has reached streams old or random register-file contents, NaN
       included.
     - An empty state flushes sixteen beats of +0 and a statistics beat of m = -inf and l = +0 without
       reading the register file.
     - ``merge`` (flush of an empty state, after CLEAR and after only empty partials).
   * - SR-5
     - medium
     - Block-table valid bits are random after power-up, and differ between members of a group, so a
       never-written entry can fetch from a random address or hang a follower.
     - After every core reset and every accepted head-group change each affected slice writes all 256
       entries invalid before it takes a descriptor. Software reloads the tables.
     - ``sweep`` (PAGE of never-written entries after reset and in groups of two, group change, reload).
   * - OR-1
     - medium
     - A follower whose descriptor queue is held up (a FLUSH waiting for its count) looks a PAGE up late,
       while the leader has already fetched into the group's next half, so the follower's half state
       would not follow its beats.
     - A follower's half goes FILLING at its first beat and FULL at its 256th, whatever its descriptor queue
       holds. Only the leader claims halves.
     - ``sharing``; the fetch pipeline model.
   * - OR-2
     - medium
     - Two partial credits let the next header reach the merge unit only a few cycles before the lanes
       finish, and the bit-serial exp took up to 24 more, so back-to-back partials took about 77 cycles.
     - Six partial credits, exp by four 64-entry tables (nine cycles), a partial's second freed credit sent
       one cycle later instead of lost, and a flush that starts once the last word has issued.
     - ``workload`` figure ``merge_cycles`` (64).
   * - OR-3
     - medium
     - After a head-group change the new leader fills its next half while a member that has drained an odd
       number of pages waits on the other half, so the group's first page never comes out.
     - The sweep pulse of a group change also sets every affected slice's fill and drain half to 0.
     - ``sharing``, ``sweep``.
   * - OR-4
     - medium
     - The soft reset released its hold on grants once the fabric was quiet, a few cycles before the reset
       reached the arbiter, so requests went out into the reset.
     - The hold lasts until the reset itself.
     - ``resets`` (soft reset under traffic).
   * - OR-5
     - low
     - A flush waited behind page write-out for as long as pages kept arriving.
     - Pages and flushes take turns on a slice's write port.
     - ``workload`` (flushes during page traffic), and ``turns`` (every column of slices, and each slice
       writing alone with page ends on either cycle parity).
   * - OR-6
     - low
     - With two write credits and a four-cycle credit loop a slice writes at most one beat every two
       cycles, so a slice writing alone takes 512 cycles a page. The engine's rate is not affected when two or
       more slices write.
     - Fixed in release 2.0 by the write path of the specification (section Write path): the write port
       grants slots ahead of the beats from one ten-entry buffer, so a lone slice gets a grant every cycle,
       and the top holds fewer registers than before.
     - ``turns`` (each slice writing pages alone, ``lone_page_cycles`` against the plan's bound).
   * - OR-7
     - low
     - The ring node holds its slot while a local access crosses to the core, so a core held in reset stalls
       the whole ring for up to its 256-cycle timeout on each access.
     - Fixed in release 1.1 by the core down flag (specification, section Core down flag): a local access
       while the core is in reset is answered with the error bit within three ring edges, and never
       performed. The timeout stays for a core that fails to answer for any other reason.
     - ``ring`` and ``resets`` (accesses around every edge of the core reset, answer latency against the
       bound, flits for other nodes passing meanwhile).
   * - OR-8
     - low
     - Three mutants of the slice survive every bench run, because no port can see them. Bits 30 to 27 of
       a block-table entry are reserved and fetch keeps only bits 31 and 26 to 0, so a stuck write-data bit
       there changes only the table SRAM's contents. A root clock gate held open only adds clock edges while
       the slice is idle. The flops under it then reload their own value, except the merge unit's lane and
       write-back stage registers, which shift words that are read only behind their valid bits, and those
       are low while the slice is idle. The response payload gate with its reset term inverted (enable
       ``rsp_valid | rst_n``) opens in every cycle out of reset and, in reset, only on a beat. The payload
       registers are read only while the registered valid beside them is high, which needs a beat on the
       pins out of reset at the edge before, and both enables open the gate for that beat.
     - None in the design. The first shows only in the table SRAM's contents, the other two only in clock
       power, which the project's idle power check measures for the root gate (1.8% of full load for one
       slice, runs/005).
     - Listed here as a weakness of the bench.
   * - CR-1
     - medium
     - The top's two core scan chains hold 5,823 flops each against 1,486 in every slice chain, so the
       engine's shift time is set by the top and is four times what balanced chains need.
     - After the RTL freeze, ``scan_in`` and ``scan_out`` widened to 41 bits. The top's core flops form eight
       chains stitched by place along the spine, on bits 32, 33 and 35 to 40, and bit 34 keeps the ring chain.
     - The project's scan shift check on the placed engine at commit 290408b: all 41 chains shift without a
       wrong or unknown bit, the top's core chains hold 1,455 to 1,456 flops and the longest chain is a
       slice's 1,487. The routed engine is not checked yet.
   * - ER-1
     - high
     - A pin reset of 7 to 12 ``clk`` cycles. The node reads ``down_seen`` low at the edge where it rises
       and sends a write W to the core. The core is out of reset, takes and performs W, and the flag clears
       as the echo arrives. One ring edge later the waiting node sees ``down_seen`` high, drops its request
       and answers W with the error bit. W was performed after the reset and is reported as failed, so
       software's retry does it twice. A stopped ``ring_clk`` during the reset gives the same case at any
       reset length, from the synchronizers' stale contents.
     - While the flag is high the core side answers every access with the error bit and performs none. The
       echo is taken one ring flop after ``down_seen``, so it reaches the core at least one ring cycle after
       any request raised at the edge where ``down_seen`` rose, and that request is refused.
     - ``resets`` (minimum-length core resets with a local write sent at every ring phase; the write is
       either answered without error and done once, or answered with the error bit and not done).
   * - ER-2
     - medium
     - "``down_seen`` rising ends the wait" built as an edge detector, checked only while waiting. With the
       request raised at the very edge where ``down_seen`` rises, the wait never sees the edge, the core
       never arms because it never saw the request low, and the ring stalls for the whole timeout.
     - The text says a level: ``down_seen`` high at any edge ends the wait.
     - ``resets`` (accesses taken in each ring cycle around the reset's rise, every one answered within
       eight edges).
   * - ER-3
     - medium
     - The plan did not say whether the hard reset clears the core side's request synchronizer. If it
       does, the core re-arms after a short reset, takes the same request again and rewrites the held
       answer 1 ns before the node reads it, so the node can take a torn answer for an access whose
       acknowledge got through.
     - The request synchronizer has no reset, and the core side arms only on a low request, so an answer
       whose acknowledge got through is never rewritten.
     - ``resets`` (core resets while a read's acknowledge is crossing; the read is answered with its
       register's value or with the error bit, never with other data).
   * - ER-4
     - low
     - The sections disagreed on windows and counts: "within three ring edges during a reset" was false for
       the two ring edges before the node sees the flag, one row keyed the outcome to the edge that takes
       the request and the rule to the edge at the head, the time until ``down_seen`` falls counted a reset
       tree that the register file does not have, and one sentence had flits passing a waiting access.
     - One decision edge (edge 1, request at the head), the flag's clear time derived once from the
       register file's reset depth (two to five ring cycles), and flits behind a waiting access wait.
     - ``resets`` (latency of every refused access against its edge count).
   * - ER-5
     - low
     - Two mutants outside the judged draws survived every run in probe draws of the mutant check (seeds 2
       and 3) on the release 1.1 bench: the register file's hard-reset edge detector inverted (the
       ``hard_rst_n_prev`` register of ``reg_file.sv``), which only changes the data of an answer that already
       carries the error bit, and the arbiter's hold with the pending soft reset stuck at 0 (``kvg_top.sv``).
     - None in the design. The first cannot be seen at any port, since the data of an error answer has no
       meaning. For the second, the ``resets`` run now holds read requests back while an RST write is answered
       and fails on any request offered after the answer until the soft reset ends.
     - ``resets`` catches the second in the simulator (seeds 1 and 2: 144 and 136 errors on the mutant, a pass
       on the design). The first stays listed.
   * - OR-9
     - low
     - The mutant check of release 2.0 leaves two survivors at each level (28 of 30 caught, 20 of 20 control
       mutants). Three are the mutants of OR-8. The new one is the reset term of a port buffer entry's
       clock gate enable stuck at 0 (``wr_buffer.sv``), which only takes away clock edges in reset from
       entries that have no reset and are read only behind the buffer's count.
     - None in the design.
     - Listed here as a weakness of the bench.
   * - WR-1
     - medium
     - The plan said reads keep the two-entry queue full. At one pop a cycle it holds one row and one read
       in flight, and with a read rule taken from registers alone the third of three grants on consecutive
       edges after the queue sat full finds it empty. What a slice does with such a grant was not said.
     - The plan states the read rule: a read is issued when the queue, counting the read in flight and
       less the pop that the grant flop announces, holds fewer than two rows, and its row is written at the
       next edge. Every grant is answered, and the RTL asserts that a grant never finds the queue empty and
       that no slot reaches the port empty.
     - ``stalls`` (``wr_ready`` low for 1 to 12, 20, 40 and 300 cycles on both cycle parities with one, two
       and eight slices writing; a lone slice's page shows no gap after a 300-cycle hold), with the RTL's
       protocol checks in every run.
   * - WR-2
     - high
     - The end of a stream's turn was not defined. Ended at the read of row 255, a flush beat could take the
       queue place of row 255 in flight and leave ahead of it. Ended at the last request, the next half's
       256 requests could join the first half's while the port was full, and the nine-bit waiting count
       could wrap to 0 and never grant the slice again.
     - A page's turn ends when its last row is written into the queue, the next half starts only after the
       previous half's last read, and a read in flight holds a queue place. At most 258 requests wait for
       a slice, which the RTL asserts.
     - ``turns`` (a flush reaching the port 0 to 12 cycles after row 255 with ``wr_ready`` low 0 to 3
       cycles, 52 cases, and row 255 and flush beat 0 granted on consecutive edges) and ``stalls``
       (``wr_ready`` low for 600 cycles while one slice holds every place of the port and another fills
       both its halves).
   * - WR-3
     - low
     - Lesser faults of wording and counting: the credit table gave the write loop as 10 cycles (it is 9),
       "exactly one grant register loads per edge" is false for the column registers, the promised count
       must be able to fall by two on one edge, the interface timed the first beat from events that the
       ports do not show, the soft reset's losses left out the output register and FULL halves not yet
       started, and the two one-cycle paths along the whole spine had no figure.
     - Each corrected in the plan and the interface notes. The two long paths are reported by the layout.
     - The RTL's protocol checks (every run), and the engine's sign-off for the long paths.
   * - SG-1
     - medium
     - The own drop figure at 900 MHz was to be 1.125 times the sign-off's. The sign-off already draws the
       logic's current at the bench's 1.111 ns clock, so the figure counts the logic's scaling twice. With
       the logic near 40% of a slice's drop, release 2.0's slice grid would read about 1.04% against its
       1.0% share while its true drop at 900 MHz is at most 0.99%.
     - The plan states that the figure is conservative by an eighth of the logic's part and keeps it. The
       slice's grid gets M5 straps four times as dense over the macros, where the worst node is, so that the
       conservative figure meets the share.
     - ``make check-ir`` on the 900 MHz layouts: slice at most 0.46%, top at most 1.90% (Runs, record 024).
   * - SG-2
     - low
     - The plan argued that idle power stays within 15% because full load rises by 12.5%. Leakage rises
       with the SLVT share by more than that once SLVT leaks over 2.4 times as much as LVT, so the ratio
       grows.
     - The argument is removed. Idle power is measured on the 900 MHz layout.
     - ``make check-power`` on the 900 MHz layouts: 1.7% for a slice, 4.1% for the top (Runs, record 024).
   * - SG-3
     - low
     - The plan called the 800 MHz grade release 2.0, but both grades build from the changed RTL (row SG-6),
       so a ``GRADE=800`` netlist is not release 2.0's and cannot be proven equal to it.
     - Release 2.0 stays the 800 MHz reference from its own commit. The 900 MHz layout's timing at 1.25 ns
       is reported separately, and release 2.0's figures are named as its own build's.
     - The 900 MHz layouts timed at 1.25 ns (Runs, record 025).
   * - SG-4
     - low
     - The plan said that the node refuses accesses for two more core cycles after a reset. The flag falls
       2.2 to 2.5 ns later, so ``down_seen`` falls at the same ring edge or one later. The minimum length of
       ``rst_n`` was given as 8 cycles (10 ns), which is 8.9 ns at 900 MHz.
     - Reworded: at most one ring cycle longer; the minimum length gives both grades' ns.
     - ``resets`` at 1.111 ns.
   * - SG-5
     - low
     - The plan said that the LVT tree already meets the 600 ps of insertion, while its section Clocks still
       gives only a budget.
     - The plan cites release 2.0's measured insertion, 445.0 to 525.5 ps at SS (Runs, record 021).
     - ``make check-clock`` on the 900 MHz layouts: 448.6 to 532.1 ps at SS (Runs, record 024).
   * - SG-6
     - medium
     - At 1.111 ns the core down flag falls 8 ``clk`` cycles (8.9 ns) after the hard-reset register
       releases, less than one ring cycle, so ``down_seen`` can fall within two ring cycles of the hard
       reset and an access is served where the interface promises the error bit. The bench's ``resets`` runs
       at 1.111 ns saw ``down_seen`` low 1.99 and 1.97 ring cycles after the reset.
     - RTL: the flag waits until the register file's registers have been out of reset for three cycles, 10
       cycles after the hard reset (11.1 ns at 900 MHz, 12.5 ns at 800 MHz). Specification, sections Core
       down flag and Speed grades.
     - ``resets`` with both seeds at 1.111 ns (``down_seen`` low from 2.13 ring cycles) and at 1.25 ns (from
       2.26).
   * - SP-1
     - high
     - A uniform grid of some 55 groups at the top puts no column inside a 10 um port channel, so a
       partial-link register 80 um up a channel is over 80 um from any group. In the slice the channels
       between the SRAM pairs run 84 um deep, and a register at a channel's north end is some 80 um from a
       group in the band below.
     - Each grid point takes the nearest legal place within half a pitch, so points beside a channel put
       their groups into it; the engine's grid is phased so that one column runs up the middle channel and
       two rows lie in the spine, and every register is measured against the bound. The end bays hold no
       registers and get none. Specification, section Spare cell groups.
     - ``make check-spares``: worst register distance a level (Runs, record 027).
   * - SP-2
     - high
     - A fix that uses a spare flop on a short spine-to-slice path hangs its clock pin on some leaf without
       balancing and has no delay cell for hold, which the requirements name as the failing case at FF.
     - A used flop or clock gate takes its clock from the leaf net of the registers it works with, within
       about 15 um of the leaf driver; each group gets two HB1xp67 hold cells; every metal fix is judged by
       the sign-off's timing in every mode, ``make check-flat`` and ``make check-clock``.
     - The metal-only ECO stage's qualification, timed by the sign-off (Runs, record 028).
   * - SP-3
     - medium
     - A used spare clock gate keeps SE tied low, so in shift mode its registers get no clock and the chain
       breaks. A used flop stitched between any two flops may cross a clock domain without a lockup latch.
     - A used gate's SE goes to the scan enable. A used flop joins a chain of its own domain between two
       flops of the same leaf branch; the shift mode times the new hop.
     - The sign-off's shift mode and ``make check-scan`` on the slice's qualification fix, which stitches a
       spare flop into chain 1 (Runs, record 030).
   * - SP-4
     - medium
     - A metal fix that sets the revision to 0x02 fails the equivalence check and ``make check-spares``,
       since both compare with an RTL and a synthesis netlist that still hold 0x01.
     - The fix carries a patch of ``REVISION`` in ``eco/``, its sign-off runs the rtl check against the
       patched RTL, and ``make check-spares`` reads the value from the RTL of its checkout. The reviewer's
       wish for a release 3.1 value of its own is not taken: the release keeps the ID value 0x4B564701, so
       software can't tell 3.1 from 3.0 by it, which the integration notes say.
     - The metal-only ECO stage's qualification with the revision at 0x02 (Runs, record 028).
   * - SP-5
     - medium
     - The first fix that uses a spare makes ``make check-spares`` fail by design (an input off its tie, a
       loaded output). Checks that accept spares by name would also pass a used spare flop whose clock was
       forgotten, and ``check-scan`` would count a used flop off the chain as an idle spare.
     - Unused and used spares are told apart by their connections, not by name: the flow's unclocked check
       accepts only clock pins on spare tie nets, ``check-scan`` fails a connected spare off the chains, and
       ``check-spares`` lists used spares and reports the reach of the whole groups.
     - ``make check-spares`` and ``make check-scan`` on the base (Runs, record 027); the planted fault of
       ``check-spares``.
   * - SP-6
     - low
     - The kit's Liberty gives the tie cell no load limit, so "as many pins as the limit allows" allowed one
       tie for every input of a group.
     - Each of the two ties of a group drives at most 21 inputs, under the fan-out limit of 24 that repair
       works to, and ``make check-spares`` fails a tie over 24.
     - ``make check-spares`` (Runs, record 027).
   * - SP-7
     - low
     - A slice fix changes the slice's views, but the plan did not say that the engine is timed again.
     - The engine's flat timing, view check and sign-off run again on the new slice views.
     - The engine's timing group, ``make check-flat`` and ``make check-view`` around the views of the
       slice's qualification fix (Runs, record 030).
   * - SP-8
     - low
     - The plan said that the stage checks antennas and reroutes only the touched nets. The kit's LEF has no
       antenna rules, and the router can move neighbouring wires.
     - The plan says what the antenna check can show, and the ``[frozen]`` layers are those that the router
       may use, with ``nets_rerouted`` counted.
     - The qualification's frozen and antenna checks (Runs, record 028).
   * - AR-1
     - high
     - The spine's worst 7 x 7 gcell window used 83.5% of M4 at release 3.1's 57.24 um. Scaled by track
       count alone, a 51.84 um spine reads 92% and a 46.44 um spine 103%, over the 85% that a window may
       use, and the plan's own cut estimate at 70% routing efficiency puts the centre cut at 83% and 93%.
       The new section quoted the router's cut use against all tracks beside that estimate on usable ones.
     - The 85% bound is the global router's use of all tracks in a 7 x 7 gcell window on the routed flow's
       global route, as the flow reports it; the 70% estimate of section Spine tracks by cut is only a first
       guess. Each trial is judged on that report at placement and after the routing stage's global
       route, and a trial over 85% in any window is dropped. The hot windows lie at the lower row's pin
       edge beside the middle channel, where the use did not follow the spine's height in the trials.
     - Spine window report of each trial (Runs, record 031).
   * - AR-2
     - high
     - T3's middle channel of 8.046 um leaves 7.45 um for the 285 south pins on M5 and M7 after the 0.3 um
       clearance, about 273 places. The new section also said that the pins could lie over the slices,
       which breaks the clearance rule and the 10 um first-cell bound. T3's floorplan stopped in pin
       placement with 284 pins for 270 places.
     - The middle channel stays at 10 um and every north and south pin inside it. The goal's trial lowers
       the spine further instead (T3b, 45.36 um). The section's pin statement is corrected.
     - T3's pin placement failure and T3b (Runs, record 031); ``make check-port-cells``.
   * - AR-3
     - high
     - With M7 straps drawn for each half of the engine, the nearest strap lies 8 to 9 um from the middle
       channel's centre line, inside the slices, so the channel's rows (port cells, trunk buffers, the ring
       clock's root) have no M7 over them. In T1's first floorplan the grid generator filled the gap with
       a pair of its own on the channel's centre line, the clock trunk's track.
     - One M7 pair stands half a pitch either side of the middle channel's centre line, as in release 3.1,
       besides the pairs of each half.
     - T1's floorplan (M7 strap list), the routing stage, the sign-off's grid and drop checks.
   * - AR-4
     - medium
     - The top's spare grid was phased on the middle channel alone with a 28 um column pitch, so on a
       narrower die the last column stands 22 to 26 um from the spine's ends, and a register there is up
       to 37.5 um from a group (T2's placement: every row site within 40.9 um, against 30).
     - The engine's grid fits its outline: whole column pitches of at most 28 um from the middle channel to
       within 4 um of each end, and rows a quarter of the spine's height from its edges.
     - Spare coverage of each trial's placement and ``make check-spares`` (Runs, record 031).
   * - AR-5
     - medium
     - The top's drop share was not re-derived for a smaller die with the same power: 4 to 9% more power
       density at the same bump pitch, against a margin of 0.2 points (1.686% of the 1.897% bound with the
       macros at 900 MHz).
     - The chosen outline is timed and its drop checked through the sign-off's ir and power checks before
       the release run, and the section gives the drop of the chosen outline.
     - ``signoff run --only power,ir`` on the chosen trial and the release's sign-off (Runs, records 031
       and 032).
   * - AR-6
     - low
     - Trials judged only at placement with ideal clocks cannot show hold at FF on the shorter spine paths,
       the clock tree or the slice's model gap. The slice table double-counted 376 um2 of halo in the lanes'
       channels; the 0.27 um margin saves about 1,200 um2, not 1,000; several sections still gave release
       3.1's die, the 114.48 um ring clock bound and the spare grid's 28.62 um rows.
     - Each trial also runs the top through routing and the flow's final timing (hold at FF included); the
       chosen one gets the whole sign-off and the own checks. The tables and stale figures are corrected,
       and the ring clock bound follows the slice's height.
     - Runs, record 031; ``make check-clock``, ``make check-flat`` on the release build.
   * - PM-1
     - high
     - The floorplan's make rule depends on the map file but not on ``PIN_MAP``, and nothing compares a built
       layout's pins with the committed map. After ``make top-floorplan TOP_PIN_MAP=rule``, or a floorplan
       from an edited map, the same target with the committed map finds ``2_floorplan.odb`` up to date (a
       floorplan built from an edited map read as up to date both for the committed map and for ``rule``),
       so that build's LEF carries the trial's pins, and every check passes, since placer pins keep the rules
       too.
     - A stamp of each level's map name is a prerequisite of its floorplan, beside the map file itself, so
       another map or ``rule`` builds the floorplan again. ``make check-pins``, one of the own checks of ``make
       signoff``, compares every signal pin of each level's LEF, routed DEF and GDS with the committed map.
       ``flow/pin_moves.py`` counts the pins that a new map moves against the committed one.
     - ``make check-pins`` in the release build (Runs, record 044) and its planted faults (Runs, record 043).
   * - PM-2
     - high
     - The slice's map keeps 185 of its 260 ``part_*`` pins within slice x 108 to 116 um, packed at the least
       distance. In column 1 of the upper row that is engine x 243.6 to 251.6 um, where release 4.1's worst
       spine window read 85.2% of M4 (x 247.4, y 154.5 um, Runs, record 039), over the 85% bound. With every
       pin kept, a later engine netlist that adds spine wiring there, or a slice netlist that adds partial-link
       logic, can only raise that window, and nothing fails on it. The placement and routing stages only
       report it, and ``make pin-map`` runs the floorplan stages alone.
     - Not fixed in release 4.2, whose aim is release 4.1's layouts: spreading the ``part_*`` rows moves slice
       pins and makes both layouts new. The section says that the maps keep that window over the bound, and
       that a release that changes either netlist reads the window at the routing stage's first global route
       and, over 85%, spreads the slice's ``part_*`` rows over their stretch (slice x 107.8 to 132.8 um), a
       slice map change that moves no engine pin. The flow still only reports the window. Listed as open in
       the README.
     - The routing stage's spine report in each release record (Runs, record 044); the trials of Runs, record
       042 (85.2% with the pin placer, 85.5% from the map, on a changed engine netlist).
   * - PM-3
     - medium
     - Placement moves every port buffer onto its pin, and ``make check-port-cells`` measures the nearest cell
       on the port's net, which is that buffer. The 10 um bound and the first cells' distances that the section
       compares therefore pass whatever the logic behind the buffers does. On release 4.1's final DEF the first
       cells stand within 4.41 um, while the port registers stand up to 64.4 um (``fab_rsp_last``), 81.8 um
       (``part_data[217]``) and 71.9 um (``desc_data[42]``) from their pins, Manhattan from the pin's centre to
       the register's origin. ``fab_rsp_data[181]``, the lowest port hold, is 61.9 um away behind hold cells. A
       later netlist on the same map can move those registers anywhere and no figure shows it.
     - The comparison of kept and placed pins gives, by interface, the distance from each pin to its port
       register through the port buffer and the hold cells (``checks/port_reach.py``, mean and largest). The
       section says that the buffers' distance is set by placement and shows nothing about a kept pin.
       ``make check-port-cells`` keeps its first-cell bound alone.
     - Runs, record 042 (changed netlists of both levels, pin placer against map).
   * - PM-4
     - medium
     - The engine's floorplan stage, run on release 4.1's netlist and slice abstract with an edited map,
       passed three bad rows. ``ring_in_data[34]`` stood on M5 at x 249.996 um of the south edge, inside
       ``u_slice_5``, whose abstract blocks M5. ``desc_data[29]`` stood on M7 at x 278.928 um, on the grid's
       M7 strap from 278.704 to 279.248 um, which reaches the south edge. ``part_data[116]`` was 0.3 um wide,
       across ``part_data[135]`` and ``part_data[22]``. The north and south stretches (30 and 36 um from the
       middle channel's centre line) reach over the slices, against row AR-2's fix, and no rule reads the
       grid's shapes, a pin's size or the row's edge. A pin over a slice also puts its port buffer inside the
       slice, and legalization must then move it up to about 31 um to the channel's rows, past the 10 um
       bound. Each shows only at routing,
       in DRC and LVS, or in ``make check-port-cells``.
     - The north and south stretches are the middle channel less its closed stretches (x 269.452 to
       279.188 um). No pin shape comes within its layer's spacing of a grid shape on that layer, no two pin
       shapes of a layer overlap, each row has its layer's pin size (M3 0.018 x 0.037, M4 0.084 x 0.024, M5
       0.024 x 0.084, M6 0.069 x 0.032 and M7 0.032 x 0.069 um, ``clk`` at its fixed size), and a row's edge
       is the edge that its rectangle touches.
     - The floorplan stage seen to fail on an edited map with each of these rows and to pass on the committed
       maps (Runs, record 042).
   * - PM-5
     - medium
     - The section lets release 4.2 share release 4.1's base layers, but release 4.2's final DEFs differ from
       release 4.1's in the status of 1,132 engine and 889 slice pins (fixed against placed). Their SHA-256 is
       then not the one in the headers of the committed ``[frozen]`` sections of
       ``eco/revision_03_spine_buffer.txt`` and ``eco/slice_spare_flop_41.txt``, the default lists, so ``make
       top-metal-eco`` and ``make slice-metal-eco`` on release 4.2's build stop at the section's comparison. A
       fix qualified on the shared base can't be applied to release 4.2's database as it stands.
     - The floorplan stage gives each pin the state that the pin placer gave it (placed, and fixed for the
       engine's ``clk``), so that a layout rebuilt from its own map has release 4.1's DEF byte for byte, and the
       ``[frozen]`` sections qualified on release 4.1 stand for release 4.2's build.
     - ``make compare-build`` of release 4.2's build against release 4.1's, and the SHA-256 of both final DEFs
       against the sections' headers (Runs, record 044).
   * - PM-6
     - medium
     - Where release 4.2's GDS differs from release 4.1's in a record other than the dates, the section moves
       the revision on. From 0x02 that is 0x03, the value that the fix qualified on release 4.1's base writes
       (``eco/revision_03_spine_buffer.txt``, Runs, record 041), so a fixed release 4.1 part and a release 4.2
       part on new base layers would read the same ID. The revision is also a value of the RTL, so it must be
       chosen before the layout, not from a comparison of the GDS after it, and no target in the repository
       makes that comparison.
     - A release on new base layers takes the next revision that no release and no qualified change list has
       used (0x04 while ``revision_03_spine_buffer.txt`` stands for release 4.1). Release 4.2 keeps 0x02 only
       where its netlists equal release 4.1's. ``make compare-build`` compares both levels' GDS with another
       build's record by record, naming the date records, and the DEF, netlists, extraction and views by line.
     - ``make check-revision`` and ``make compare-build`` on release 4.2's build (Runs, record 044).
   * - PM-7
     - medium
     - A new ``desc_`` bit stops the engine's floorplan, as it should, but only in ``make signoff``, since CI
       builds the engine's netlist without a floorplan. The section then takes the interface's rows from a
       layout placed by rule, but ``PIN_MAP=rule`` places all the engine's pins anew (1,114 of 1,135 moved
       for a new revision value in release 4.1). Its rows would move all 67 descriptor pins, and they would
       land on tracks that the kept ``ring_*``, ``rst_n`` and ``scan_*`` rows of the same stretch hold, which
       the least-distance rule fails. A renamed port gives a row without a port and a port without a row, and
       the section does not say that the row is renamed in place.
     - CI compares both synthesized netlists' ports with the maps' rows (``make map-ports``). The section says
       that a renamed port's row is renamed in place, and that rows for added ports are written for their
       interface alone and checked by the floorplan's rules. The placing of added ports around the kept pins
       by the pin placer is not built.
     - ``make map-ports`` in CI, seen to fail on a map without one port and with a row for a port that does
       not exist (Runs, record 042).
   * - PM-8
     - low
     - ``flow/pin_map.py`` is said to stop on any line of the pin section that it does not read, but it skips
       a ``LAYER`` shape with ``SPACING`` or ``DESIGNRULEWIDTH`` and ignores ``PROPERTY`` and other keywords. On
       a test DEF, a pin with an M5 shape and a second M5 shape with ``SPACING``, and a pin with a
       ``DESIGNRULEWIDTH`` shape beside its M3 shape, each gave a row of one rectangle and no error.
     - The generator stops on any keyword of a pin other than ``NET``, ``DIRECTION``, ``USE``, ``SPECIAL``,
       ``PORT``, ``LAYER`` (with ``MASK``), ``PLACED``, ``FIXED`` and ``COVER``, and on a port whose ``LAYER``
       count differs from the rectangles read.
     - The generator seen to fail on that DEF and to give the committed maps from release 4.1's DEFs (Runs,
       record 042).
   * - PM-9
     - low
     - The section and the integration notes say that a pin moves only by a change of the map, but the supply
       pins come from the grid and move with ``flow/kvg_top/pdn.tcl``, and the table of engine pins moved by
       release counts no supply pin. The kept signal pins also fit only between the grid's shapes. The middle
       channel's M7 pins lie between the straps at x 269.392 to 269.936 um and 278.704 to 279.248 um, so a
       change of the grid, such as row AR-3's pair, can put a strap on kept pins.
     - The integration notes list the supply pins' changes by release, from the LEF's ``VDD`` and ``VSS``
       ports, and the section counts a change of the grid at the edges as a change of the map, checked by
       PM-4's rule against the grid.
     - The floorplan stage's grid rule (PM-4) on every build; ``make compare-build`` (the LEFs equal release
       4.1's) in Runs, record 044.
   * - PM-10
     - low
     - "None" in the table of engine pins moved reads as an unchanged engine, but a changed netlist on a kept
       map still moves the port clock latency and the views. From release 4.0 to 4.1, a new revision value
       alone, ``clk`` moved 1.3 ps and ``ring_clk`` 2.2 ps at FF. The ``fab_`` inputs hold by +12.9 ps at FF,
       just the 12 ps that the route stage keeps for the chip's balance to that latency, so a chip that keeps
       release 4.1's balance and views loses that shift. The kept pin itself costs the engine no hold, because
       the route stage repairs every port to 12 ps again.
     - The integration notes say that each release's port clock latency and views apply where no pin moved,
       and the table gives the latency's shift beside the pins moved.
     - ``make port-latency`` on each release's layout (Runs, record 044 for release 4.2).
   * - PM-11
     - none
     - A lower-row slice is mirrored about the x axis, while the slice's map is in the slice's own
       coordinates, so a kept slice pin could land off the engine's tracks or on the wrong side. On release
       4.1's build the slice's LEF holds every one of the 889 map rows, and a lower-row slice (MX, written FS
       in the DEF) keeps each pin's x and mirrors its y: ``rsp_data[7]`` stands at x 17.577 um, y 159.8585 um in
       the upper row and y 114.4615 um in the lower. The slice origins sit on the 0.432 um grid of the pin
       tracks, so the pins stay on the engine's tracks. No fault.
     - None. The engine's floorplan places the abstract as before, and the slice's map moves nothing at the
       engine's edge.
     - ``make check-pins`` on the slice's LEF (Runs, record 044); the engine's sign-off routing, drc and lvs,
       which trace every slice pin in all eight placements (Runs, record 044).
   * - FO-1
     - high
     - ``desc_ready`` falls for the work of any slice, so a FLUSH can be taken long after software offered
       it. Slice 1 holds four PAGEs and a fifth of its group waits at the ingress head for a half, TABLEs
       fill the skid buffer and ready falls. FLUSH(1), FLUSH(1) for slice 0 wait at the pins while p1 and p2
       of slice 0 are taken. Hundreds of cycles later the first FLUSH is taken with P = 2 and flushes p1 and
       p2 together, against the section's second example, which promised each partial flushed alone.
     - The rule stays the pin order of the handshakes, which the specification states. The example now
       speaks of FLUSH descriptors that have been taken, and the section says that ``desc_ready`` can stay
       low for other slices' work, so software that needs a FLUSH(c) to close a set of c lets the set's next
       partial onto the link only after the FLUSH has been taken.
     - The order cases of run ``merge`` (``+test=order`` alone): FLUSH descriptors held up after their handshake, in the ingress and in the slice
   * - FO-2
     - medium
     - A placed command waited for a descriptor credit, which PAGE descriptors of its slice could hold for a
       whole page stream. With four PAGEs queued in slice 0, its FLUSH(1) is placed at n = 1 and waits in
       the top until a half is free. p2 of the next set (N = 1) fills slice 0's six slots meanwhile, and the
       partial link stalls for all eight slices for two page streams and the flush.
     - PAGE and TABLE go to a slice only while it holds two credits, so one of the four always stays for
       FLUSH and CLEAR, and a placed command waits at most for the commands ahead of it. Table loads stream
       at three descriptors in five cycles.
     - The order cases of run ``merge``: case A, FLUSH descriptors behind four PAGEs of their slice
   * - FO-3
     - low
     - The test that a FLUSH(c) has seen c headers since the previous placement was written as a
       difference of 8-bit counts. After a CLEAR, 256 partials and then FLUSH(1) would wait for a 257th
       header and take it into the set.
     - The count of headers sent since the slice's last placement is four bits, held at 15, and compared
       with c (section Command order).
     - The order cases of run ``merge`` (256 partials after a CLEAR, then FLUSH(1))
   * - FO-4
     - low
     - The documents left open whether a FLUSH or CLEAR waiting in the top keeps a HEAD_GROUP write that
       moves its slice from being taken, so two RTLs could differ and the bench could not tell.
     - A waiting command sets its slice's STATUS busy bit and leaves the ingress's bit alone. A slice is
       idle only with that bit low, so the write is refused meanwhile (interface notes, section Registers).
     - The order cases of run ``merge`` (HEAD_GROUP write while a FLUSH waits)
   * - FO-5
     - none
     - The placement rule gives n = max(P, n_prev + c), with c = 0 for a CLEAR. FLUSH(1), FLUSH(1), p1, p2
       give n = 1 and 2. p0, CLEAR, FLUSH(1), p1 give n = 1 and 2, so the CLEAR erases p0 and p1 is flushed
       alone. FLUSH(2), CLEAR, p1, p2 give n = 2 and 2. Three FLUSH(0) in a row give one flush and two empty
       flushes, and a header taken at the same edge as a command is counted in P and comes first. No fault.
     - None. The placement leaves out a header that the router sends in the placing cycle, as the section
       says.
     - The order cases of run ``merge`` (cases A, B and C, commands around a header); model ``order``
   * - FO-6
     - none
     - Can the two links wait for each other? Slice 0 holds six FLUSH(1) in the top waiting for their
       partials, so ``desc_ready`` is low. Those partials wait behind q0 of slice 1, placed after a CLEAR of
       slice 1 that waits for a credit held by four PAGEs waiting for a half. The half frees through fetch and
       write-out alone, the CLEAR goes ahead of the ingress head, q0 moves and the FLUSH descriptors are
       placed. A placed command waits only for a credit and for partials already sent. No fault.
     - None, while the fabric answers, ``wr_ready`` rises at some time and every partial has 16 data beats.
     - Model ``order`` (deadlock)
   * - FO-7
     - none
     - Ready falls at six commands in a slice's queue, with three descriptors still to come. With five
       queued, commands taken at edges E, E + 1 and E + 2 enter at E + 1 to E + 3, the ready flop loaded at
       E + 2 reads six, and the queue peaks at eight. A threshold of seven would reach nine. No fault.
     - None. A command enters its queue from the pin register, so the skid buffer adds nothing.
     - Model ``order``
