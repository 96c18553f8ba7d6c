.. ============================================================================
.. verification.rst : testbench, runs and what each one checks
.. ============================================================================

=====================================================
Labuan-AME metadata extractor: verification test plan
=====================================================

1 Testbench
===========

The self-checking testbench ``ame_tb`` drives ``ame_top`` (instance ``dut``)
at its ports only. It is written from the interface specification, and its
expected results come from the reference model ``model/ame_model.py``, which
implements the parse rules, records, events and keyword table of that
specification. ``model/make_vectors.py`` builds the traffic of every run,
passes it through the model and writes the vectors in ``tb/vectors``. The
vectors are generated files and are rebuilt with::

    python3 model/make_vectors.py

The testbench is made of the units below, one module per file.

====================  ===============  ============================================================
File                  Module           Function
====================  ===============  ============================================================
tb/ame_tb.sv          ame_tb           Clocks, resets, program sequencer, register procedures
tb/ame_tb_lane.sv     ame_tb_lane      One ingress lane: segments, gaps, holds, handshake checks
tb/ame_tb_export.sv   ame_tb_export    Export sink, record checker, time stamps, expected counters
tb/ame_tb_ahb.sv      ame_tb_ahb       AHB-Lite master with pipelined transfers and response checks
====================  ===============  ============================================================

The vectors hold one library of segments shared by all runs, and a program
and table sets for each run. They are listed in the following table.

===========================  ================================================================
File                         Content
===========================  ================================================================
segments.hex                 Descriptor, payload offset, gap, hold, beat spacing, expected records
                             and events
payload.hex                  Payload bytes of all segments and the bytes that some give past
                             ``tkeep``, 32 bytes a line
records.hex                  Expected records, header and field bytes (352 bits a line)
RUN_program.hex              Steps of run RUN: play, wait, reset, table, counter, export
RUN_tables.hex               Keyword tables that run RUN loads, 64 words each
tolerance.txt                Peak backlogs of table 1 by run, stall window, play and lane
===========================  ================================================================

Segments of plain payload are not stored: the lane driver and the model build
them from the same 32-bit xorshift generator.

2 Checking
==========

2.1 Records
-----------

Each lane driver issues a token for every segment whose first beat it hands
over, outside the discard that follows a core reset. The token carries the
segment's expected records, in the model's order, and its events. The export
checker keeps one token queue a lane and compares every exported record, all
352 bits, against the next expected record of its lane, so records of one
lane must arrive in order while the lanes interleave freely. A record with no
token, a differing record and a token whose records never arrive (after the
traffic has drained) are failures. Bits 383:352 and 511:416 must be zero.

The time stamp on bits 415:384 must grow by 2 or more from record to record,
must be lower than the number of core cycles since the core reset was
released at the port, and must not be more than 16 cycles below the cycle in
which the record's segment was accepted. The 16 cycles allow for the reset
synchronizer inside the block.

A core reset drops every token, since the records of segments accepted before
it may or may not have left. Records that did leave must still match.

2.2 Table writes during traffic
-------------------------------

A segment whose outcome depends on the table carries the records and events
of both tables. The bench notes the core cycle in which a live table write is
queued and the cycle in which its transfer ends. A segment accepted before
the first is checked against the old table, one accepted more than 16 cycles
after the second against the new, and one in between against either, as
the interface specification, section 6.3, allows. The segments of most such phases are
single-beat HTTP requests, each a new stream, so one table applies to each.

Five later phases of the table run instead write a table while streams go
on across beats and segments. For every segment of these phases the
generator asserts that the old and the new table give the same records,
events and stream state, which holds the keyword classes found at every
stream position. Because a match belongs to the beat that holds its last
byte, a table chosen beat by beat within the window gives the same outcome,
so the bench checks only what both tables agree on.

The table run's last phase rewrites one pattern word 28 times in each of
two rounds, with 0 to 5 idle fabric cycles between the pipelined transfers.
A round's traffic lasts about 600 core cycles and its writes about 1,360, so
about the first 12 writes meet segments. The segments have one beat each,
and the generator asserts that both tables give every segment the same
records and events, so the phase is stored with one outcome and a table
chosen beat by beat gives the same counts.

A write may also meet beats that a lane slice accepted before it and holds
behind a full engine, which must still meet the old table. With the write's
wait for the held beats removed from a copy of the RTL (``lanes_clear`` tied
high in ``ame_top``), the last case of the table run fails on every lane:
the request in the slice (flow 189, accepted in cycle 23,784, before the
window opened in cycle 23,819) arrives without its Host record.

2.3 Counters
------------

The bench adds the events of each segment when its records are complete, and
counts exported records itself. A counter check reads all 32 event counters
and EXPORTED after the traffic has drained and compares them exactly. A core
reset and a write to COUNT_CLEAR set the expected values to zero. EXPORTED is
also read during traffic, and its value must lie between the bench's count at
the request (less 4, for the counter's own latency) and at the end of the
transfer.

2.4 Ports
---------

The checks below apply in every run.

=====================================================================  =======================
Check                                                                  Specification section
=====================================================================  =======================
``laneN_tready`` low in the cycle after every accepted ``tlast``       3.2
``laneN_tready`` low at every core edge while ``core_rst_n`` is low    3.2, 7.1
``laneN_tready`` high by the 9th core edge after the core reset ends   3.2
``exp_tvalid`` low at every core edge while ``core_rst_n`` is low      7.1
``exp_tvalid`` and ``exp_tdata`` held while ``exp_tready`` is low      5.2 (AXI4-Stream)
``ahb_hreadyout`` high and ``ahb_hresp`` low outside a data phase      6.1, 7.2
ERROR in two cycles, the first with ``ahb_hreadyout`` low              6.1
Every AHB transfer ends within 2,000 fabric cycles                     6.1
No extra stall cycle in a stall window inside the tolerance            3.2, table 1
=====================================================================  =======================

The lane drivers hold the descriptor on every beat of a segment, or drive
random values on all beats but the first and random bytes past ``tkeep`` in
the random part of the ``export`` run. A segment of the vectors may also
leave idle cycles between its beats and give the bytes past ``tkeep`` of its
last beat, which are no payload (interface specification, section 3.1).
After a core reset each lane finishes the segment it had started, which the
block discards, or sends a one-beat DNS query as a flush segment. No token
is issued for either, so a record from them fails.

Core resets and their releases fall 0.1 ns after a falling core clock edge.
The fabric clock runs 0.13 ns behind, so no reset edge meets a clock edge.

2.5 Burst tolerance
-------------------

The reference model counts the backlogs of the interface specification's
table 1 over
the nominal cycles of each run: the four walkers and the record backlog
``E`` of every engine, and the block's records ahead of the FIFO and FIFO
fill. A lane takes one beat a cycle and one idle cycle a segment from the
moment its segment is queued, after the gap that the vectors give. Each cost
is added in the cycle of the beat that the specification names. Waits for
register transfers are not counted, so every backlog is taken at its
highest. The costs and bounds are held together in the model's
``Tolerance`` constants.

The bounds are checked in every cycle in which a backlog grows, since all of
them fall in between. The following table gives what is bounded.

==========================================  ==========  ======================================
Quantity                                    Bound       Fall
==========================================  ==========  ======================================
Largest walker backlog plus ``2E``          8 beats     1 a cycle for each walker, 1/2 for E
Records ahead of the FIFO                   4 records   1/2 a cycle while the FIFO has room
FIFO fill                                   256         1/2 a cycle with ``exp_tready`` high
==========================================  ==========  ======================================

A stall window opens with the first play after the lanes have drained and
closes at the next wait for the lanes or for idle, or ahead of a reset. The
generator marks a window inside the tolerance when every bound holds in all
its plays and the export is never random. The bench then fails on any extra
stall cycle in that window. A window past the tolerance prints its figure as
``NOTE ingress_extra_stall_cycles``, and its records are checked in full.
One window of the ``revision`` run is held to 0 extra stall cycles although
it is past the tolerance, as the implementation plan, section 8.6, requires.
The generator prints how many windows of each run are inside, and
tolerance.txt gives the peak of every backlog and of the combined figure by
window, play and lane.

A stall cycle counts as held when a record has waited at a held export since
the FIFO last ran empty, or when the export gave a record in each of its last
four two-cycle slots, so that records queue behind its rate. The bench
prints held stall cycles apart from the others.

The lane stall figure of section 4 sums the windows of the workload's
single-lane and mixed phases, and its limit of 0 holds whatever the windows'
marks.

Past the tolerance the specification owes the lane rate again after a run
of cycles in which every backlog is zero, of the length that its section
3.2 gives. The model counts nominal cycles and cannot place that run, so for
a stream of records alone the bench follows ``E`` itself from the beats as
they are taken (step 29 of the program, with the half records that each beat
decides). The lane rate is owed from the start, and again from the cycle
after that many cycles in a row that end with ``E`` at zero, until ``2E``
passes 8. The bench fails on a stall cycle in that time. With a single lane
busy and the export ready the records ahead of the FIFO equal ``E`` and the
FIFO fill stays at zero, so ``E`` stands for every backlog. An engine that
keeps 1/2 record a cycle while its lane is stalled never brings ``E`` to
zero before the stream ends, so the committed stream is checked from its
start up to the pass. The generator asserts from the model that every beat
of the stream decides exactly one record.

The ``tolerance`` run states the combined peak it means to reach in every
play, and the generator stops when the model gives another. A step cost of 2
in place of 1 stops it with ``engine peak 32.0 on lane 0, 8 intended``, a
segment cost of 2 in place of 3 with ``engine peak 7.0``, and a window load
of 2 in place of 6 with ``engine peak 4.0``.

2.6 Scan ports
--------------

The interface specification gives ``scan_en`` and ``test_mode`` as 0 in
function and states what each does when it is high (sections 2.1 and 7.4). The bench
checks the following.

* ``test_mode`` only switches the reset synchronizers and the regional
  copies of the core reset, so with both reset pins high it changes no
  output. Traffic, records, counters and the table
  are checked in full while it is high.
* With ``test_mode`` high each synchronized reset follows its pin without the
  synchronizer's delay. A core and a fabric reset of 32 ns in test mode are
  judged by every port check of section 2.4, which then hold with margin, and
  the table and counters must read back as cleared.
* While ``scan_en`` is high every clock gate passes the clock, so every
  register behind one loads in every cycle. Outputs, parse state, the keyword
  table and the counters are undefined until a core and a fabric reset have
  followed. The bench does not judge the ports in that time, and the RTL's
  assertions are off.
* The four engines are identical. Lanes driven alike from alike states give
  alike records, take alike beats and count alike events after ``scan_en``
  has been high, though not those of the model. This is the bench's reading
  of section 2.1 rather than a rule of the specification.

The last item makes a clock gate whose test enable is cut visible at the
ports, since its engine then no longer matches the others. Every flow context
is first written alike on all lanes, because a register that ``scan_en``
opens may read any of them. Records may wait only for the record rate of
their own engine when ``scan_en`` rises, since the merger serves the engines
in turn and would leave them in different states. With the scan chains
stitched, ``scan_en`` high shifts the top's flops as well, so once ``scan_out``
has shown a chain the bench leaves the lanes uncompared and says so.

``make bench-cut-gate`` builds the bench with tests/cases/icg_test_enable_cut.sv
in place of the kit's clock gate model. The copy cuts the test enable of every
gate whose instance path holds the text of ``CUT_GATE``, by default the first
window entry of DNS walker 0 in engine 1. It runs the ``scan`` run with no
gate cut and then with the cut, and passes only when the first passes and the
second fails. CI runs it.

With one gate cut at a time on the first pass's RTL (32 beat slots, landing
registers), the run failed for 18 of an engine's 193 gates, as the
following table gives by unit. The others pass because a single cycle of
open gates leaves most units in the same state whether or not that one gate
opened. The count has not been measured again on the revised engine, whose
RTL has 184 gates.

===========================================  ======  =====
Clock gates of engine 1                      Caught  Gates
===========================================  ======  =====
DNS walkers, window entries                  6       6
DNS walkers, landing registers               0       3
DNS walkers, event queue entries             0       6
TLS walker, window entries                   1       2
TLS walker, landing register and events      0       3
Record builder, window pair                  2       2
Record builder, records and carried bytes    0       3
Keyword table words                          4       18
Beat buffer slots                            3       32
Ingress flow gates                           2       16
Ingress entries, results, port and store     0       68
HTTP scanner                                 0       33
Matcher hits                                 0       1
Total                                        18      193
===========================================  ======  =====

3 Runs
======

Each run is one set of plusargs, with ``+period_ns=0.96`` added last. Every
run begins with a power-up reset of 100 ns and ends with ``BENCH PASS`` when
all its checks passed, and ``BENCH FAIL`` otherwise. A watchdog ends a run
that outlives its program's time limit. Sign-off takes at most twelve runs,
so some runs play several parts in turn. Between two parts the bench waits
for idle and applies a core and a fabric reset, and each part draws its
traffic from its own seed, so it is played as it would be alone.

The RTL's assertions are switched off until the end of the power-up reset. An
engine's reset passes five flops of the top (the synchronizer's two, its
region's copy and first stage flop, and the engine's reset register) and
one of its own, so in a gate-level run from a random start the engines'
first core edges see their start state with the reset still low.

The runs are listed in the following table, with the findings and cases of
the design review that they cover.

==================  =============================================================  ===============  ========
Plusargs            What is driven and checked                                     Specification    Review
==================  =============================================================  ===============  ========
+test=workload      Mixed traffic on all lanes (DNS over UDP of 2 to 12 steps,     3.2, 4, 5.2,     R1, R4
                    DNS over TCP, TLS, HTTP, plain), back-to-back segments of      6.4
                    one flow, export always ready, played 16 times; one lane of
                    one-beat queries at 6 steps with the others idle; a pile of
                    160 records behind a held export, then released. Prints
                    both figures of section 4, whose stall limit of 0 holds
                    although both measured phases are past table 1.
+test=dns           Back-to-back queries at 6, 9, 12, 15 and 21 steps in 1 to 6    3.2, 4.3, 6.4    R1, R3
                    beats, past table 1, stall reported; IPv6 reverse names and
                    one-beat names of 8 steps, stall reported, no loss; names of
                    1 to 255 bytes, pointers, bad labels, names ending at the
                    message end, messages of 12 bytes or less, a 2,000-byte
                    message; DNS over TCP with lengths and names cut at random
                    places, several flows interleaved, names without a root label
                    that end at the message end after a label of 40 to 63 bytes,
                    a UDP query inside a TCP stream, a gap and a changed hint; a
                    two-beat PTR query of 7 steps followed by one-beat HTTP
                    segments of four flows; names of 70 to 110 bytes, each
                    followed by three one-beat queries, so that every walker
                    holds its next query while its name runs two beats past the
                    window; DNS over TCP streams of all three walkers in pieces
                    of 3 to 40 bytes, each piece followed by one or two new
                    streams. A DNS over TCP name of 2,211 bytes (70 records) in
                    512-byte segments on every lane, counted once in event 4.
                    On every lane a DNS over TCP name whose 55-byte label runs
                    from byte 43 past a 65-byte first segment, with 0xe1 to
                    0xea past ``tkeep`` in lanes 1 to 10 of its last beat.
                    On every lane a DNS over TCP name at 65,414 whose last
                    label length leads past 65,535, with that length byte
                    inside a beat, at a beat's start or at a segment's start
                    and one or two complete records ahead of it.
+test=tls           ClientHellos cut after a beat of five to seven short           4.4, 4.6         R2
                    extensions, B directly behind A and with another flow's
                    segment between; one ClientHello cut at every third byte, and
                    sent in one-byte segments up to its server name; F1, G1, F2,
                    G2 with the export held; a 1,440-byte ClientHello with 327
                    empty extensions ahead of server_name, with queries behind
                    it; names of 1 to 200 bytes, an empty name, no server_name, a
                    bad record type, a bad handshake type, the name past the
                    extensions' end, two ClientHellos in one stream, a
                    continuation after a gap, these with random tvalid gaps; a
                    70-byte name cut at every offset from one byte ahead of it
                    to its last byte on every lane, the first parts sent ahead
                    of all second parts. A 291-byte server name from byte 155
                    past a 305-byte first segment, with 0xe1 to 0xea past
                    ``tkeep`` in lanes 17 to 26 of its last beat and the
                    beats two, three or four cycles apart, on every lane.
+test=http          Requests with every method of the table, targets of 1 to 121   4.2, 4.5, 4.6,   R5
                    bytes, Host headers in any case, after other headers, with     6.4
                    spaces, empty, after the header section, ``Hostname``;
                    responses; a request cut at 23 places; chained fields on two
                    lanes at once on the same flow ID; the two directions of a
                    connection on two flow IDs; count keywords across segment
                    boundaries and across a gap; 64 targets a lane cut with 1 to
                    32 bytes of an open record left and continued after 63 other
                    flows, the tails holding every bit both ways on every byte.
                    Targets of 2,080 and 4,200 bytes (66 and 132 records) in
                    segments of up to 1,460 bytes, counted once each in event 6.
                    A 6,141-byte target and a 3,000-byte Host value continued
                    over full segments of 64 beats, counted once in event 6.
                    Fields open at the end of a full segment: GET targets behind
                    1 to 30 full segments (stream offsets 2,048 to 61,440) cut 2,
                    2 and 600 bytes or 4 bytes further on, POST and DELETE
                    targets cut 5 and 3 + 4 bytes further on, Host values that
                    start 1 to 40 bytes before the end and statuses whose SP is
                    one of the last four bytes of the first or second full
                    segment. Host values carried through one-beat segments of one
                    flow, 2 to 11 idle cycles apart by lane. Targets and Host
                    values of twelve requests a lane whose last byte ends a
                    segment labelled ``dir`` 1, decided in the next segment, so
                    that each record takes the earlier segment's label. Short
                    start part: with one-byte method and status entries, ten
                    responses cut in their first six bytes in a fixed order on
                    fresh flows of every lane; eleven streams whose SP or CR
                    comes among the first four bytes, each with every split of
                    its first six bytes into segments of 1 to 5 bytes and the
                    rest in one more, interleaved by lane.
                    Pieces part, on lane 0: requests cut in an open method,
                    target or Host value, continued by one-beat pieces that leave
                    the field open and then closed, so that every record of the
                    field must arrive with its bytes, chain index, ``seq`` and
                    last-of-field flag: pieces of 1 to 31 bytes with 32 carried
                    bytes or fewer in all and three of each field that pass 32,
                    each between new requests (E at 2), those of odd length with
                    SP, CR, LF and colon past ``tkeep``. Then 16 streams each of
                    a piece right behind the opener that wrote its flow's tail,
                    two pieces of one flow back to back, a piece behind its
                    opener followed by a piece of another flow and by its own
                    closer, a piece that reaches an idle builder, a piece
                    followed at once by its closer, and a piece 4 idle cycles
                    behind its opener. Every window is inside table 1.
+test=flows         Back-to-back 32-byte segments of one flow; a real gap, a       4.1              R2, R6
                    reused flow ID, a changed hint, a sequence number wrapping
                    past 2^32; one-beat and one-byte segments of one flow back to
                    back; every flow ID of a lane first unwritten, then written;
                    a 64-beat segment; DNS over TCP and TLS streams past offset
                    65,535 (a name open at the limit, a message length and an
                    extension past it, segments that start past it); DNS over TCP
                    cut between the two bytes of every message length, also with
                    lengths of 300 bytes and more on all three DNS walkers of
                    every lane. HTTP
                    streams past offset 65,535, played with the other limit
                    streams: a target whose SP is at 65,535, Host values whose CR
                    is at 65,534, 65,535 and 65,536 and a status whose last byte
                    is at 65,536, all in a segment that crosses the limit; Host
                    values open at the end of a segment that crosses the limit
                    or ends at 65,535; a Host header in a segment that starts
                    past it. On every lane, Host values whose CR is at 65,535
                    and 65,536 and statuses that end there, in a segment that
                    crosses the limit in a later beat (beat 1, 20, 41 or 60 by
                    lane), and a status that ends at 65,534 in a segment that
                    crosses it in its first beat.
+test=export        Export part: mixed traffic with exp_tready random at 30% and   3.1, 3.2, 5.2    R4, R5
  +seed=7           75%; 280 one-beat queries at 50%; the same behind a held
                    export, more than the FIFO holds. Random part: mixed traffic
                    with random tvalid gaps, random descriptors on later beats
                    and random bytes past tkeep, export ready at 60%.
+test=resets        Core reset part: first segments of unwritten flows with the    3.1, 6.1, 6.3,   R6, R7,
                    power-up table; a core reset with two lanes held in            7.1, 7.2, 7.3    S4
                    mid-segment and two idle, checks during it (STATUS, ERROR on
                    counters, table and COUNT_CLEAR, ID and unmapped reads), an
                    access in the first fabric cycle after it, table and counters
                    read back as zero; old flows continue as new streams; HTTP
                    with the empty table; a reset at 32 ns in mid-traffic;
                    records held in the FIFO dropped by a reset. Fabric reset
                    part: three table rewrites during traffic, then a fabric
                    reset of 32 ns with an access in the first fabric cycle after
                    it; one more rewrite and a reset of 200 ns; a counter read in
                    the first fabric cycle after a third reset, which a fourth
                    reset cuts two cycles later, ends aborted and is not served
                    after the release; table, traffic and counters untouched. A
                    write of TABLE[7] that waits behind full engines and a held
                    export, cut by a fabric reset, with a write of TABLE[6] and a
                    read behind it, or a read of TABLE[5], armed for the first
                    fabric cycle after the release and the export moving 16
                    fabric cycles later: the write takes effect by the end of its
                    transfer or ends with ERROR, the reads and later reads see
                    the words, and TABLE[7] holds its old or its new value. Sweep
                    part: fabric, core and both resets at 32 ns, asserted at
                    every core cycle across one table write or counter read
                    crossing to the core domain, after random traffic; the core
                    reset also up to 14 core cycles ahead of the transfer; both
                    resets 10 ns apart in either order; the fabric sweep again
                    with writes only and HWDATA dropped as the pin falls; after
                    each: the transfer ends, the first access after the
                    release, the write applied whole or not at all, the table
                    cleared by a core reset.
+test=ahb           Every register, writes to read-only registers, unmapped        6.1, 6.2, 6.4
                    addresses, every hsize but 2 at four addresses, all 64 table
                    words in three patterns written and read back to back, a
                    read behind a write, SEQ transfers, a transfer for another
                    slave with wait states, an IDLE transfer, COUNT_CLEAR.
+test=table         Other delimiters, masks and classes, 16 enabled entries,       4.2, 6.2, 6.3
                    disabled entries; methods and status keywords of one byte,
                    with first segments of 1 to 3 bytes; single-beat requests
                    while the Host entry is disabled and enabled again during
                    traffic, once with the export holding records back; the SP
                    after a method of one or two bytes ahead of the segment that
                    completes the first four bytes; eight counted entries
                    (four random patterns and their complements) met at every
                    lane by near misses with one bit flipped and by one hit a
                    beat. On every lane an 8-beat DNS over TCP segment of 128
                    empty messages holds its walker while one-beat requests
                    behind it fill the engine's 9 segment entries and the lane
                    slice, and the Host entry is disabled 60 cycles in, while
                    the slices hold requests accepted before the write. Live
                    writes from a zero mask, checked where both tables agree:
                    class 0 entries ``keep`` (mask words 29 and 31) enabled
                    while every lane streams 2,048-byte segments of ``z`` at
                    the full rate, and the only method entry, ``GEX`` and a
                    space (word 24), enabled while requests cut after ``GE``
                    arrive. Word 5, a class 0 entry, written from ``keep`` to
                    ``zzzz`` and back 14 times each while every lane sends
                    one-beat pairs whose second segment matches either
                    pattern, twice, with event 2 counted exactly.
+test=tolerance     Tolerance part: one-beat queries in rotation that take DNS     3.2, table 1,    R1, E1,
                    walker 0, 1 or 2 to exactly 6 beats with one record (combined  4.3 to 4.6       E2, E4,
                    8) and to 7 (9), each walker on every lane; ClientHellos                        D1 to D9
                    whose five steps fall in beat 1 and whose server name ends in
                    beat 2 (8) or beat 1 (9); ClientHellos that load beats 9, 17
                    and 25 into an empty TLS walker (8 and 9); one-beat queries
                    of 4 steps every 2 cycles (past); one-beat HTTP segments of 1
                    to 3 records that take E to 4 and 4.5; responses on four
                    lanes at once that take the records ahead of the FIFO to 4
                    and 4.5; 260 and 261 records behind a held export, which fill
                    the FIFO and leave 4 and 5 ahead of it. One lane at a time
                    for the engine rows, from empty backlogs. Rate part: the
                    cases D1 to D9 of the review, each on one lane and marked by
                    the model: four- to six-beat and eight-beat queries at 3n + 3
                    steps, ClientHellos of empty extensions in one-beat segments,
                    HTTP segments of three flows in a row, DNS over TCP of empty
                    messages and of two-label messages, one long DNS over TCP
                    name in 47 and 94 one-beat segments, 438-byte requests in
                    one-beat segments over 4 and 8 flows, one-beat queries
                    between 4-beat DNS over TCP segments; D10, one-beat queries
                    between DNS over TCP segments of 1 to 9 beats, and D11,
                    438-byte requests of two flows in turn in one-beat segments
                    two idle cycles apart. Turns: 439-byte requests of two and
                    three flows in turn in one-beat segments, back to back (one
                    idle cycle, the one after each tlast) and two idle cycles
                    apart, and back to back with a one-beat plain segment behind
                    each; three flows in turn in 40-byte segments back to back.
                    Mixes on lane 0: one-beat requests of a method and a target
                    record, each followed by a one-beat plain segment, 60 times,
                    each segment on a flow of its own; two DNS over TCP streams
                    of walker 0 (flows 3 and 6) in one-byte segments, 3 cycles
                    apart inside a label of 63; a ClientHello cut into pieces of
                    2 and 3 beats that lie inside a cipher suite list of 2,354
                    bytes. Closed turns on lane 1: requests with 371-byte
                    targets of three flows in turn in one-beat segments, each
                    piece followed by a whole one-beat request on a flow of its
                    own and two one-beat plain segments, with E at 3 and 3
                    records ahead of the FIFO. The model places each of these
                    windows inside table 1, so each must take 0 extra stall
                    cycles. Margin part: four bursts on lane 0, each from a core
                    reset, of ClientHellos whose five steps fall in beat 1 with
                    server names of 4 to 40 bytes, back to back with DNS queries
                    of 2 to 4 beats whose one-label name ends in beat 0 and with
                    HTTP segments of 1 to 4 beats. The TLS walker peaks at 7 and
                    the engine at 8, and the beat buffer fills to 15 or 16 of
                    its slots, so each must take 0 extra stall cycles. Stall
                    part, on lane 0: 30 one-beat requests 6 idle cycles apart,
                    then 30 pairs of a new request and a 4-byte segment that
                    continues one of those streams (E at 2); 30 first segments
                    of 50-byte ClientHellos on flows that hold streams, played
                    4 times, one every 6 cycles (TLS walker at 5); both inside
                    table 1. Then a 6,157-byte request whose target decides a
                    record every beat, in 512-byte segments back to back, past
                    table 1 and held by the check of E at zero (section 2.5).
                    Open value part, on lane 0: 60 one-beat requests cut in an
                    open Host value (``Host: x``) 6 idle cycles apart, then 60
                    pairs of a new request and the one byte ``y`` that continues
                    one of those values (E at 2); 120 first segments of 52-byte
                    ClientHellos with an empty extension list on new flows, one
                    every 7 cycles (TLS walker at 6); 60 one-beat requests cut in
                    the Host value search (``Host:`` or ``Host``) 6 idle cycles
                    apart, then 60 pairs of a new request and the one byte (SP or
                    the colon) that continues one of those searches with no value
                    byte (E at 2), and ``x`` CR LF CR LF on each of those flows 6
                    idle cycles apart, whose Host record must arrive; all inside
                    table 1.
                    Walk-leave part, on lane 0: 60 ClientHellos of 147 bytes one
                    every 12 cycles and 60 one every 11, each on a flow of its
                    own and cut after byte 119 into four beats and one, so that
                    the walk leaves the first segment at byte 44 for byte 126
                    (TLS walker at 6, engine at 8); 150 two-beat first segments
                    of hint 2 that start 17 03 03, back to back (TLS walker at
                    3). All three windows are inside table 1.
+test=revision      Revision part: a request of flow F cut inside ``Host``, then   3.2, table 1,    R3, W2,
                    B of flow G and 0 to 7 more segments of other flows, then the  4.1, 4.3, 4.4,   V1 to V5,
                    rest of F's request, on all lanes with the export ready and    4.5, 4.6         E3, E4,
                    held; a 334-byte ClientHello with 20 extensions ahead of                        E5, E9
                    server_name followed by plain payload at the full lane rate,
                    0 extra stall cycles; 256-byte requests on four lanes past
                    the record rate; two-beat queries on four lanes past the
                    records ahead of the FIFO; back-to-back 56-byte EDNS queries
                    whose name runs from byte 12 to byte 40, a lane at a time;
                    1,800-byte ClientHellos whose walk ends in beat 5 and UDP
                    queries of 17 and 20 beats on every lane; TLS, UDP and TLS
                    segments of one flow back to back. Entry part: flows that
                    return after 1 to 8 segments of others, behind an 8-beat DNS
                    over TCP segment of 128 empty messages that holds its walker,
                    with one-beat others that fill the segment entries first and
                    four-beat others that fill the beat buffer first, with the
                    export ready and held. Every Host record must arrive.
                    Requests of eight flows a lane, each cut at random places
                    into 3 to 6 pieces with at least one cut inside its target,
                    interleaved behind and between two such DNS over TCP
                    segments, with the export ready and held.
+test=scan          ``test_mode`` high over mixed traffic, then a core and a       2.1, 2.2, 7.1,
                    fabric reset in test mode with every port check on and table   7.2, 7.4
                    and counters read back as cleared; ``scan_en`` high for 200
                    cycles in mid-traffic, then both resets, with table and
                    counters read back as cleared; every flow context written
                    alike on all lanes, then four lanes driven alike from a core
                    reset with ``scan_en`` high for one cycle between two plays,
                    in mid-traffic, and while one walker at a time walks a
                    2,000-byte name or a ClientHello of 480 extensions, whose
                    records, beats and counters must agree lane by lane (section
                    2.6); mixed traffic again after both resets.
==================  =============================================================  ===============  ========

The cases in the following table close open items of the bench. Each gives
its outcome on the RTL of 2a92eec, or of the commit named, and, where that
failed, the fix.

=========  ===========================================================  ================================================
Run        Case                                                         Outcome on the RTL
=========  ===========================================================  ================================================
http       A target and a Host value continued over full segments of    Fail: event 6 counted again for each segment
           64 beats                                                     that continues the field after a full one (2
                                                                        extra on lane 0, 1 on lane 1), records correct.
                                                                        The beat index after beat 63 wrapped to 0 in
                                                                        the scanner's end place; it is 7 bits wide now,
                                                                        and the case passes
http       Every split of the first six bytes of eleven streams whose   Fail: ``S 250 OK`` cut ``S 2``, ``50`` SP and
           SP or CR comes among the first four bytes (section 8.4)      the rest (lane 0 flow 61) gives status 00 35
                                                                        30 for 32 35 30, and ``S  253`` cut ``S`` SP
                                                                        SP, ``2``, ``5``, ``3`` and the rest (lane 2
                                                                        flow 83) 00 32 35 for 20 32 35. The start
                                                                        place of a response's open field was not
                                                                        written in the check phase; it is now, and the
                                                                        case passes
http       Ten responses cut in their first six bytes on fresh flows,   Fail on every lane: ``S  253`` cut ``S`` SP SP,
           in a fixed order                                             ``25``, ``3`` and the rest (flow 84), its second
                                                                        segment behind one segment of another flow,
                                                                        gives status 00 32 35 for 20 32 35. Passes
                                                                        with the fix above
flows      HTTP fields that end in the segment that crosses offset      Fail: the fields whose deciding byte is past
           65,535, before, at and after the limit; fields open at the   65,535 keep their records: the Host value with
           end of a segment that crosses it or ends at it; a segment    its CR at 65,536 (lane 1 flow 164), the status
           that starts past it                                          ending at 65,536 (lane 3 flow 170) and the Host
                                                                        value behind the target (lane 3 flow 160, from
                                                                        65,552); the others pass
table      A live table write while every lane slice holds a one-beat   Pass; fails on every lane with the wait for
           request behind a full engine of 9 segment entries            the held beats removed (section 2.2)
revision   Requests of eight flows a lane cut at random places, each    Pass, also on a copy of the RTL with 8 segment
           target split, interleaved behind slow segments that fill     entries; no carried byte is lost
           the segment entries, with the export ready and held
http       Targets, Host values and statuses open at the end of a full  Pass at 77a501f. On a copy of the RTL whose beat
           segment of 64 beats, cut so that a count short by 2,048      index after beat 63 wraps at 6 bits, 11 of the
           passes through 0                                             19 streams fail: six targets restart at chain 0
                                                                        without their carried bytes, three Host values
                                                                        lose records, two statuses whose SP is the
                                                                        fourth-last byte of a full segment come out as
                                                                        7 bytes, and event 6 and the record counts
                                                                        differ on every lane (event 6 28 over on
                                                                        lane 2)
tolerance  439-byte requests of two and three flows in turn in          Fail at 77a501f in one window: three flows in
           one-beat segments, back to back and two idle cycles apart,   40-byte segments back to back take 13 extra
           with a plain segment behind each, and of three flows in      stall cycles on lane 1 (2 with a record queue
           40-byte segments, each window inside table 1                 held), with every record and counter correct.
                                                                        The builder took four cycles for each segment of
                                                                        one record (take, record, window move, tail)
                                                                        against three lane cycles. With the tail's high
                                                                        beat loaded beside the record (implementation
                                                                        plan, section 2.7) the window takes 0 at
                                                                        4495b8b. The six one-beat windows pass, and with
                                                                        4 segment entries in a copy of the RTL they take
                                                                        2 to 78
dns        A DNS over TCP name whose 55-byte label runs from byte 43    Fail at d378a38 on every lane: chain 0 leaves
           past a 65-byte first segment (flow 77, 1 byte in its last    with the first segment, seq 1000, bytes 43 to 64
           beat), with 0xe1 to 0xea past ``tkeep`` in lanes 1 to 10     followed by 0xe1 to 0xea, then again with seq
                                                                        1065 and its first 22 bytes zero; events 1 and 4
                                                                        one over on every engine. Passes on a copy of
                                                                        the RTL whose builder issues a record from the
                                                                        beats passed only while the segment is not yet
                                                                        received or holds the record's last byte
tls        A 291-byte server name from byte 155 past a 305-byte first   Fail at d378a38 on every lane for flows 211 and
           segment (17 bytes in its last beat), with 0xe1 to 0xea past  212: chain 4 leaves with the first segment's
           ``tkeep`` in lanes 17 to 26, beats two (flow 210), three     seq, bytes 283 to 304 followed by 0xe1 to 0xea,
           (211) and four (212) cycles apart                            then again with the second segment's seq and its
                                                                        first 22 bytes zero; event 1 two over. Flow 210
                                                                        is right. Passes on the copy of the RTL above
table      Live writes from a zero mask during full-rate traffic: mask  Fail at d378a38: after the four writes
           words 29 and 31 of the class 0 entries ``keep`` during       COUNT[e][2] is 4 over on every engine, one for
           2,048-byte segments of ``z``, and word 24 of the only        each write; lanes 0 to 2 send a method record
           method entry, ``GEX`` and a space, during requests cut       ``GET`` and a target ``/x`` for flow 55, with
           after ``GE``, lanes a cycle apart                            event 7 one short. Passes on a copy of the RTL
                                                                        whose matcher compares the previous beat's last
                                                                        three bytes and the head bytes against the table
                                                                        of the cycle that forms the match. With the
                                                                        first of the two alone the writes during ``z``
                                                                        pass and the requests still fail
tolerance  One-beat requests of a method and a target record, each      Fail at ad3e667: 45 extra stall cycles in window
           followed by a one-beat plain segment, 60 times on lane 0,    77, none with a record queue held, records and
           inside table 1 with E at 2 and 2 records ahead of the FIFO   counters correct. Engine 0 sends its records 2
                                                                        and 3 cycles apart, 2 records in 5 cycles
                                                                        against the 4 lane cycles of a pair.
                                                                        Passes at bee49d3
tolerance  Two DNS over TCP streams of walker 0 in one-byte segments,   Fail at ad3e667: 33 extra stall cycles in window
           3 cycles apart inside a label of 63, the walker at 3         78. DNS walker 0 finishes one segment every 4
                                                                        cycles against 3 lane cycles. Passes at bee49d3
tolerance  A ClientHello cut into 2- and 3-beat pieces that lie inside  Fail at ad3e667: 20 extra stall cycles in window
           its cipher suite list, the TLS walker at 5 and the engine    79. The TLS walker finishes the pieces 4 to 6
           at 7                                                         cycles apart against 3 or 4 lane cycles.
                                                                        Passes at bee49d3
resets     A write of TABLE[7] held by full engines and cut by a        Fail at ad3e667: the write ends OKAY in 137 core
           fabric reset, then a write of TABLE[6] with a read behind    cycles, and the read behind it and a later read
           it in the first fabric cycle after the release               give 00010316 for ab010316. Passes at bee49d3
resets     The same with a read of TABLE[5] as the first transfer       Fail at ad3e667: the read ends OKAY with
           after the release                                            12340000, the old word of TABLE[7], for
                                                                        50545448. Passes at bee49d3
table      Word 5 (class 0) written from ``keep`` to ``zzzz`` and back  Fail at 0112507: COUNT[e][2] is 12 short on
           14 times each, 0 to 5 fabric cycles apart, while every lane  every engine over the two rounds (546 for 558
           sends 300 one-beat segments of flow 170 in pairs: 1 to 3     on engine 0). By reading of the RTL, on a
           bytes of ``keep`` at the end of the first, the rest of it    segment's first beat the matches ending in
           in lanes 0 to 2 and ``zzzz`` ending in lane 7 to 28 in the   lanes 3 and up meet the table at the lookup
           second. Two rounds                                           stage and those ending in lanes 0 to 2 three
                                                                        cycles later, so a write between the two
                                                                        gives neither. Passes at bee49d3
dns        A DNS over TCP name at 65,414 behind a 65,398-byte message   Fail at 0112507 on lanes 0, 1 and 3: chain 1
           whose last label length, at 65,478 (lanes 0 to 2) or 65,519  (lanes 0 and 1) or chain 2 (lane 3) never
           (lane 3), leads past 65,535. First segment of 1,000, 998,    leaves, and COUNT[e][1] is one short there.
           1,990 and 1,000 bytes by lane, then 2,048-byte segments      Lane 2 passes. By reading of the RTL, the
                                                                        walker's drop at the stopping label takes
                                                                        the complete record that the builder has not
                                                                        issued yet. Passes at bee49d3
tolerance  30 pairs on lane 0 of a new one-beat request and a 4-byte    Fail at 0112507: 39 extra stall cycles in window
           segment that continues a parsed request's stream, each       86, none with a record queue held.
           offered in the cycle after the last ``tlast``, E at 2        Passes at bee49d3
tolerance  First segments of 50-byte ClientHellos without extensions,   Fail at 0112507: 71 extra stall cycles in window
           three steps in beat 1, one every 6 cycles on lane 0, 120     87. Passes at bee49d3
           in all, the TLS walker at 5
tolerance  A 6,157-byte request in 12 segments of 512 bytes and one of  Fail at 0112507: 13 stall cycles on lane 0 after
           13, back to back on lane 0, whose target decides a record    ``E`` had run to zero, inside its bound; the
           every beat, past table 1                                     window itself, past table 1, takes 181. With
                                                                        256-byte segments the check gives 0.
                                                                        Passes at bee49d3
tolerance  60 pairs on lane 0 of a new one-beat request and a one-byte  Fail at bee49d3 and at 15c57b4: 99 extra stall
           segment that continues an open Host value, each offered in   cycles in window 90, none with a record queue
           the cycle after the last ``tlast``, E at 2                   held, records and counters correct. By a trace
                                                                        of the builder, the piece decides no record but
                                                                        takes two builder cycles, and the scanner's head
                                                                        follows every second cycle. Passes at 2884992
tolerance  First segments of 52-byte ClientHellos with an empty         Fail at bee49d3: 64 extra stall cycles in window
           extension list, four steps in beat 1, one every 7 cycles on  91, none with a record queue held. By reading of
           lane 0, 120 on new flows, the TLS walker at 6                the RTL, the walker spends a step on the end
                                                                        test of the list. Passes at 15c57b4
tolerance  60 ClientHellos of 147 bytes on lane 0, each on a flow of    Fail at bee49d3: 29 extra stall cycles in window
           its own, cut into bytes 0 to 119 (4 beats) and 120 to 146    95, none with a record queue held, records and
           (one beat), one every 12 cycles. The walk leaves the first   counters correct. By reading of the RTL, the
           segment at byte 44 for byte 126, the TLS walker at 6 and     beat window moves its fetch to the next segment
           the engine at 8                                              only once the head segment is fetched to its
                                                                        end, or at a retire whose next segment is, so
                                                                        the second segment's first beat reaches the
                                                                        walker only after the first segment's retire.
                                                                        Passes at 15c57b4
tolerance  The same ClientHellos one every 11 cycles                    Fail at bee49d3: 88 extra stall cycles in window
                                                                        96, none with a record queue held. Passes at
                                                                        15c57b4
tolerance  150 two-beat first segments of hint 2 on lane 0 that start   Fail at bee49d3: 124 extra stall cycles in
           17 03 03, each offered in the cycle after the last tlast, 3  window 97, none with a record queue held,
           walker cycles in 3 lane cycles                               records and counters correct. The walk ends at
                                                                        byte 0, before the segment is fetched to its
                                                                        end. Passes at 15c57b4
tolerance  60 pairs on lane 0 of a new one-beat request and a one-byte  Fail at bee49d3: 99 extra stall cycles in window
           segment that continues a Host value search with no value     93, none with a record queue held, records and
           byte (SP after ``Host:``, or the colon after ``Host``),      counters correct. Passes at 15c57b4
           each offered in the cycle after the last ``tlast``, E at 2
http       Pieces of 1 to 31 bytes on lane 0 that continue an open      Pass at fb057e7 and d4cea45. Fail at aeb8d5a: 169
           method, target or Host value and leave it open, 32 carried   extra stall cycles in window 14 (6 with a record
           bytes or fewer in all, each between new requests (E at 2),   queue held), records and counters correct
           odd lengths with delimiters past ``tkeep``, and three of
           each field that pass 32; every stream closed
http       16 streams each of a piece right behind the opener that      Pass at fb057e7, d4cea45 and aeb8d5a. On a scratch
           wrote its flow's tail, two pieces of one flow back to back,  copy of the RTL whose passed tail always takes
           a piece behind its opener followed by a piece of another     the capture store's word, the four fail (windows
           flow and its own closer, and a piece followed at once by     17, 19, 21 and 26), and so does the short start
           its closer, each group from an idle lane                     part (window 12). On a copy whose kept tail of
                                                                        the passed flow stays in use, the piece followed
                                                                        by its closer fails (window 26)
http       16 pieces on lane 0 that each reach an idle builder, 6 idle  Fail at fb057e7: in window 25 the first two
           cycles behind the segment ahead, after the openers of their  streams go wrong and the others are right.
           flows                                                        Flow 0 (method ``POST`` and the piece
                                                                        ``z``) loses its method and target records, and
                                                                        flow 2's target ``/Wondmx`` arrives as
                                                                        ``ondmxmx``. COUNT[0][1] and COUNT[0][6] are 2
                                                                        short. Pass at aeb8d5a and at d4cea45
http       16 pieces on lane 0 each 4 idle cycles behind the opener of  Fail at fb057e7: openers lose their records
           its own flow                                                 (``GET`` of flows 2, 8, 14 and 20, the target
                                                                        ``/a`` of flow 4), and new tails take the
                                                                        piece's bytes twice, so ``/lnwPKv`` arrives as
                                                                        ``nwPKvKv`` and ``POSTglihZBJ`` as
                                                                        ``glihZBJhZBJ`` (windows 27 and 28). COUNT[0][1]
                                                                        and COUNT[0][6] are 11 short. Pass at aeb8d5a
                                                                        and at d4cea45
=========  ===========================================================  ================================================

The model's costs for the three mixes were checked by hand against table 1.
Each request adds its two records in beat 0 and a plain segment adds
nothing. Each one-byte DNS over TCP segment adds 3 to walker 0 (flow mod 3),
and 1 more at stream bytes 0 and 14. Each ClientHello piece adds 3, the first
segment 2 steps in its beat 1 and the last segment 3 steps and the server
name's record in its beat 1, with no window load.

The generator asserts the model's costs of the stall part against table 1.
Each short request adds its method and target records in beat 0 and each
continuing 4-byte segment adds nothing. Each ClientHello start adds 3 and
its three steps (bytes 43, 44 and 48) in beat 1, with no record. Every beat
of the long request decides one record, the method's SP in beat 0, and each
target record the byte after it. The model's FIFO fill reads 0.5 in these
windows because it counts a cycle's move into the FIFO before that cycle's
fall, which leaves the bound of 256 far away.

The generator asserts the costs of the walk-leave part in the same way. Each
ClientHello's first segment adds 3 and its two steps (bytes 43 and 44) in
beat 1, and its second segment adds 3, its three steps (bytes 126, 128 and
130) and the server name's record in beat 0, with no window load, so a
ClientHello costs the TLS walker 11 cycles. Each segment that starts ``17 03
03`` adds 3 and nothing else. The model's records and events were checked by
hand for the first two ClientHellos and the first two refused segments: one
record of ``abcdefgh`` with the second segment's label for each ClientHello,
and event 7 once for each refused stream, as sections 4.4 and 5.1 of the
interface specification require. The model was left unchanged.

The walker and record spacings of the open rows were read with probes in a
scratch copy of the bench, which is not committed, because the bench drives
and watches the ports only. On a scratch copy of the RTL whose core side
drops an access that a fabric reset cuts while it waits, both resets cases
pass. That copy is not committed either.

The generator asserts the records and costs of the open value part as well.
Each request cut in its Host value gives its method ``GET`` and target ``/a``
in beat 0 and leaves the value open, and each one-byte piece gives no record
and adds nothing. Each ClientHello start adds 3 and its four steps (bytes 43,
44, 48 and 50) in beat 1, so 7 walker cycles in 7 lane cycles. The list ends
at byte 52, where the loop of the interface specification, section 4.4 step
5, reads no field, and the ClientHello gives no record.
Each request cut in the Host value search gives the same two records, each
piece of the search gives no record and adds nothing, and each closing
segment gives the Host value ``x`` with its own ``seq``, decided by the CR
in beat 0. The model's records and events were checked by hand for the first
four streams, on fresh flow contexts, against sections 4.5 and 5.1 of the
interface specification, and the model was left unchanged.

For the pieces part of the http run the generator works out every record of
each stream from the request's text and its cuts alone, as sections 4.5, 4.6
and 5.1 of the interface specification give them: the field's bytes in
records of 32, the chain index, the last-of-field flag on the last record,
the ``seq`` of the segment that holds the record's last byte and the
segment whose byte decides the record. It asserts that the model gives
exactly these records in play order, and that each new request between the
pieces gives ``GET`` and ``/a``. A piece adds nothing to table 1 unless
it passes 32 carried bytes, when it decides one record, so the pair
around such a piece is given 2 idle cycles more. The model gave the same
records for every stream and was left unchanged.

4 Figures
=========

The workload run prints the two figures below, which sign-off compares with
the goals in the block's limits. Every run also prints ``FIGURE cycles`` with
its length in core cycles.

==========================================  ============================================================
Figure                                      Measurement
==========================================  ============================================================
ingress_extra_stall_cycles                  Cycles with tvalid high and tready low, over all lanes,
                                            less the cycle after each accepted tlast, during the
                                            single-lane and mixed phases (goal 0)
export_cycles_per_record                    Cycles from the first to the last record after a held
                                            export with 160 records is released, over the records
                                            less one (goal 2.0)
==========================================  ============================================================

5 Readings of the specification
===============================

Where the specification leaves room, the model takes the readings below, and
the tests avoid the cases where another reading would give other results.

* A DNS name whose walk jumps past the message end is cut at the message's
  last byte. Tests only end names exactly at the message end.
* The truncated flag is set on the last record of a name. Truncated names in
  the tests fit one record.
* A record is sent as soon as the walk shows that the field goes on past it,
  without waiting for the next byte. This only decides which segment
  completes the record.
* A TLS stream whose byte 0 is not 0x16 raises event 7 as soon as that byte
  arrives. Every TLS test stream has six bytes or more in its first segment.
* Beats discarded after a core reset raise no event.
* When a walk needs an offset past 65,535, the names of the stream that were
  closed before keep their records and an open one is dropped. The open
  name's records that end before the length byte of the label that leads
  past the limit are complete (section 4.6 of the interface specification)
  and are sent. No test field has bytes past that offset, and each step that
  passes it stays inside its message.
* The HTTP scan needs the offset of every byte up to the end of its parse.
  A field closed by a byte at offset 65,535 or below keeps its record, and
  one that the limit finds open is dropped, as is a status whose last byte
  is past 65,535. The tests' fields that the limit finds open have 32 bytes
  or less, so none of their records is decided ahead of it.
* Unmapped addresses answer OKAY also during a core reset. The read value of
  COUNT_CLEAR is not checked.
* A record's costs of table 1 are added in the cycle of the beat that holds
  the byte that completes the record (section 4.6), or of the last beat of
  the segment that sends it when that byte comes later.
* A compression pointer or bad label byte that ends a name is a walk step, as
  a label is.
* A walk enters the beats that hold the bytes it reads: label lengths,
  message lengths, the fields of section 4.4 and the host name length of
  server_name. The name bytes are taken by the record builder and enter no
  walker window.
* Every segment given to a walker costs 3, also a DNS over UDP message of 12
  bytes or less and a TLS segment after the walk has ended.
* A held export is counted by the FIFO fill row of table 1, so a window with
  a held export is inside while the FIFO and the records ahead of it stay
  within their bounds. A window with a random export is past the tolerance,
  since the cycles of its ``exp_tready`` are not known ahead.
* Backlogs fall as fractions of a record, 1/2 a cycle, rather than by whole
  records every second cycle.
* A transfer that starts right after a fabric reset, while the core domain
  still ends an access that the reset cut, may end with ERROR. The bench
  accepts that, and a write that ends so may then have taken effect or not.

6 Own simulations
=================

Sign-off runs no four-state simulation and does not trace scan chains, so the
project runs short simulations of its own in Icarus Verilog
(``iverilog -g2012``), and those of sections 6.4 to 6.6 in Verilator. Each
ends with a PASS or FAIL line and exits non-zero on FAIL or when no verdict
is printed. Each has been seen to fail on a bad input, given below.

6.1 Four-state reset
--------------------

``make four-state`` runs ``scripts/four_state.sh``. It builds the RTL of
``ame_top`` from the file list in design.json, with the macro and clock gate
models of tb/models, and runs ``ame_four_state_tb`` (tb/ame_four_state_tb.sv).
Every register and SRAM word starts unknown. Both clocks run from time zero.
Both resets are held low for the 32 ns minimum of the interface
specification, section 7, and released together 0.1 ns after a falling
core edge, at 32.74 ns, so that 34 core and 8 fabric rising edges fall
inside them.

After the release the inputs stay idle for 300 core cycles. The keyword table
is then written over AHB (GET, Host in any case, HTTP and the standard
delimiters), and each lane gets ten segments: a flush, DNS over UDP and over
TCP, an HTTP request cut inside the Host keyword, a response, a ClientHello, a
stream that is not TLS and plain payload. The export is held for 60 cycles
during the traffic.

The outputs in the following table are sampled at every falling edge of
their clock from the release on and must never be unknown. The first cycle
of each unknown output is printed, and the FAIL line names the first one.

===================================  ===========================================  ======
Level                                Outputs                                      Clock
===================================  ===========================================  ======
``ame_top``                          ``laneN_tready``, ``exp_tvalid``             core
``ame_top``                          ``ahb_hreadyout``, ``ahb_hresp``             fabric
``ame_engine``, all four instances   ``in_tready``, ``rec_tvalid``,               core
                                     ``rec_tlast``, ``evt_pulse``
===================================  ===========================================  ======

The run must also export the 28 records (seven a lane) that the reference
model gives for this traffic and end every register transfer with OKAY, so
that a stalled run cannot pass. It takes about 3 s. Icarus has no concurrent
assertions, so the RTL's assertions are left out of this run. The reset
lengths can be changed with ``FOUR_STATE_ARGS="+core_reset_ns=N
+fabric_reset_ns=N"``. A length of 0 never asserts that reset: with
``+core_reset_ns=0`` the run fails on ``lane0_tready`` in the first core
cycle.

Note that RTL simulation is optimistic where an unknown condition selects an
``if`` branch, so an unknown can be hidden there. A gate-level start from
unknown values is not run. This hid an AHB-Lite slave whose state came up as
HOLD and stayed there through the fabric reset, which sign-off's gate-level
runs from random starts showed.

6.2 Scan shift
--------------

``make scan-shift`` writes the Verilog netlist of the placed engine
(``SCAN_ODB``, by default build/flow/ame_engine/3_place.odb) with OpenROAD's
``write_verilog``, or takes the netlist named by ``SCAN_NETLIST``, and runs
``scripts/scan_shift.sh`` on it. ``scripts/trace_scan_chains.py`` first traces
each chain from ``scan_in[i]`` through the SI and QN pins of the SDFH flops,
and through any buffer or inverter on the way, to ``scan_out[i]``. It fails
on a broken or forked chain and on a scan flop that is on no chain. Its
lengths and inversion counts are the expected values of
``ame_scan_shift_tb`` (tb/ame_scan_shift_tb.sv).

The testbench holds ``scan_en`` and ``test_mode`` high, the reset inactive
and the function inputs low, and clocks ``core_clk`` at 100 MHz. Every chain
is filled with zeros, then given its own 64-bit pseudo-random pattern, then
flushed with zeros, for twice the longest chain plus 64 shifts. Because every
flop starts unknown, the shift after which ``scan_out[i]`` first becomes
known measures the chain's length, which must equal the traced length. From
then on each output bit must equal the bit shifted in one chain length
earlier, inverted when the chain has an odd number of inversions. Every SDFH
inverts, since it has only QN.

The cells are the kit's Verilog models in
``$FLOW_HOME/platforms/asap7/verilog/stdcell``, read where they lie. The kit
gives Verilog for its RVT cells only, so the build copy of the netlist maps
LVT and SLVT cells onto their RVT names, which have the same function. The
SRAMs and the clock gate use the models of tb/models, and the kit's ICG
modules are filtered out as its file is read. Like the kit's cell, the
project's ICG model latches ``ENA | SE`` while the clock is low, so every
clock gate is open in shift.

On the globally placed engine of 82d289f, with 16,694 scan flops in 8
chains, the run took 205 s (run 21). Two bad inputs make it fail: the netlist
tests/cases/scan_flop_without_enable.v, whose chain 5 holds a flop with SE
tied low, and a wrong expected value on the command line, for example
``SCAN_ARGS="+length3=2441"``, which comes ahead of the traced values.
Capture mode and fault coverage are not simulated.

The trace also fails on a chain whose flops are clocked from more than one
clock port, traced back through buffers and clock gates, and on a chain that
ends on the first stage of a synchronizer (``sync.meta`` in the flop's name).

6.3 Top scan shift
------------------

``make scan-shift-top`` does the same for the top's own chains 32 to 39
(implementation plan, section 4.4). It writes the netlist of the placed top
(``SCAN_TOP_ODB``, by default build/flow/ame_top/3_place.odb) or takes the
one named by ``SCAN_TOP_NETLIST``, and runs ``scripts/scan_shift.sh --top``
on it, which traces chains 32 to 39 and runs ``ame_top_scan_shift_tb``
(tb/ame_top_scan_shift_tb.sv). The testbench drives ``core_clk`` and
``fabric_clk`` from one 100 MHz tester clock, holds both resets inactive and
checks each chain as in section 6.2. The engines are hardened blocks, so the
top's netlist holds them as instances of ``ame_engine``, and the testbench
binds them to tb/models/ame_engine_shell.sv, whose outputs are unknown. The
engines' chains 0 to 31 are shifted by the engine's own run of section 6.2.

On the placed top of run 21 all 8 chains pass, in 75 s:

.. code-block:: text

   chain 32: 1232 flops, 1232 inversions, first known after 1232 shifts, 1299 bits checked: PASS
   ...
   chain 38: 1233 flops, 1233 inversions, first known after 1233 shifts, 1298 bits checked: PASS
   chain 39: 103 flops, 103 inversions, first known after 103 shifts, 2428 bits checked: PASS
   SCAN-SHIFT PASS

Two bad inputs make it fail. In tests/cases/top_scan_flop_without_enable.v
chain 36 holds a flop with SE tied low, and the run reports ``SCAN-SHIFT
FAIL: 1 of 8 chains``. In tests/cases/top_scan_chain_across_clocks.v chain
35 holds a flop on ``fabric_clk``, and the trace fails with ``chain 35:
flops on 2 clocks``. CI runs both bad inputs, which need no database. The
run on the placed top is not in CI, because CI builds only the top's
synthesis.

6.4 Lane rate
-------------

``make lane-rate`` runs ``scripts/lane_rate.sh``. It builds the bench in
Verilator from the files of design.json, as sign-off's bench does, and runs
the rate program (``+test=rate``), which is not one of sign-off's twelve
runs. The program plays five windows on lane 0 with the export ready, each of
300 one-beat segments of 16 bytes whose first beats are offered in the cycle
after the last ``tlast``. For each window the bench prints ``NOTE
lane_cycles_per_segment``, the cycles from the first beat of its first
segment to that of its last, over 299. The script fails when the run fails or
a figure is missing.

The figures on the RTL of ad3e667 are given in the following table.

========================  ====================================================  ======
Window                    Segments                                              Cycles
========================  ====================================================  ======
plain                     Hint 0, a new stream each                             2.00
tls_new_flow              Hint 2, a new stream each, byte 0 0x17                2.93
tls_one_flow              Hint 2, one stream, refused at byte 0                 2.93
dns_tcp_one_flow          Hint 4, one stream, inside a message behind its name  3.91
tls_one_flow_in_suites    Hint 2, one ClientHello, inside its cipher suites     2.46
========================  ====================================================  ======

Table 1 charges every TLS and DNS segment 3 walker cycles against the 2 lane
cycles of a one-beat segment, so these four windows are past the tolerance
and print their stall figures as well. The plain window is inside it and is
checked for extra stall cycles as every such window is. The run takes about
1 s after a build of about 40 s at 3 jobs. With the rate program moved away
the run plays nothing, and the script fails with ``LANE-RATE FAIL: 0 of 5
figures``.

6.5 HTTP scanner against its netlist
------------------------------------

``make rtl-lockstep`` runs ``scripts/rtl_lockstep.sh``. It builds the HTTP
scanner's RTL and the scanner's modules of the synthesized engine netlist
side by side in Verilator, with the project's models of the clock gate and
the flops, and drives both alike from reset. Every input bit is free in
every cycle, so the runs also reach states that the engine never gives, such
as a slot count past its 9 entries. Each cycle compares the control outputs,
and the data outputs while their valid is high, since registers without a
reset start apart. Three runs of 500,000 cycles differ in the rate of new
segments and of pops. The check fails on any difference, a missing netlist
or a build error.

It runs beside sign-off's rtl check. That check failed on run 74's
engine, whose synthesis recoded the scanner's head_field one-hot under the
same register names (runs 71 and 72 failed alike on event_valid, and their
netlists were not read for the cause); the RTL keeps that register's
encoding since, and the check passes on a scan-stage netlist of it
(signoff/pending, ``ame_engine:rtl``; run 77). The three runs give no
difference on the synthesized netlists of runs 71 to 74 against their RTL
(bee49d3, 15c57b4, 2884992 and d4cea45). ``make rtl-lockstep-bad-input``
turns every twentieth NAND2 of the scanner's netlist into a NOR2, and the
check then fails in its first cycles (24,169 differences in 20,000 cycles
on d4cea45). With one NAND2 turned, the first of the module, the netlist of
d4cea45 showed no difference in 20,000 cycles, so a single changed gate can
lie where free random inputs do not reach it. Random inputs are no proof,
and no other unit is run this way.

6.6 Lane rate after a pass
--------------------------

``make lane-promise`` runs ``scripts/lane_promise.py``. It measures how many
cycles in a row with every backlog at zero the RTL needs before it keeps the
lane rate again, once a bound of table 1 has been passed. The interface
specification, section 3.2, promises the rate after 20 such cycles, and the
script takes that figure from ``PROMISE_RUN`` in tb/ame_tb_lane.sv, which
step 29 of the bench also uses. It fails when that value cannot be read.

The script writes its own programs and vectors with the reference model's
generator into build/lane_promise. It builds the bench in Verilator at 2
jobs from the files of design.json, with ``ame_lane_promise_tb``
(tb/ame_lane_promise_tb.sv) on top, and runs every case once. The top prints
lane 0's handshake in every cycle with ``tvalid`` high and every record taken
from the export. From the beats as taken and the model's costs of each
segment, the script follows the four walker backlogs, ``E`` and the records
ahead of the FIFO cycle by cycle. The FIFO fill is not followed, because it
stays at zero with one lane busy and the export ready. For a run length N the
lane rate is owed from the start and again after N zero cycles in a row,
until a bound is passed, and any stall cycle in that time counts against N.
The smallest N with no such stall is the figure of the case.

Every case runs on lane 0 with the export ready, as the following table
gives.

================  =====  ==========================================================================
Case              Count  Traffic
================  =====  ==========================================================================
``pad_T_V``       45     HTTP request with a T-byte target and an ``X-Pad`` value of V bytes,
                         in 2048-byte segments (five fixed pairs, 40 drawn with T from 3000 to
                         14,000 and V from 200 to 9000)
``limit_T``       5      HTTP request whose target of 65,600 to 75,000 bytes runs past the
                         offset limit
``random_S``      10     HTTP request with a target of 3000 to 4500 bytes, then about 900
                         cycles of mixed segments on 24 flows, seed S from 1 to 10
``check_gap_G``   3      Step 29 on the fill request, with 12, 24 or 40 idle cycles ahead of
                         its seventh segment
``check_step_1``  1      The same with 1 half record a beat stated where the stream decides 2,
                         so the bench must fail
================  =====  ==========================================================================

The check fails when a case needs a run longer than ``PROMISE_RUN``, when a
traffic case never passes a bound, when a bench run fails (or
``check_step_1`` passes), when a figure is missing or when a build fails. A
second bench is built with ``PROMISE_RUN`` at 0 and runs the four step 29
cases, which it prints without judging them. On it the three gap cases
still pass with no stall cycle owed, so these streams alone do not tell a
run of 20 from one of 0.

On the RTL of 4915899 every bench run ends as expected, and the smallest run
kept by every case is 15 cycles against the specification's 20. The RTL of
d4cea45 gives the same smallest run. The figures
by group are given in the following table.

=========  =====  ==================================================================
Cases      Count  Smallest run, cycles
=========  =====  ==================================================================
pad        45     5 to 15 (13 in 39 cases, 15 in pad_11748_7894 and pad_3575_1055)
limit      5      1 to 11
random     10     1 to 3
check      4      1
=========  =====  ==================================================================

The first record leaves the export 20 cycles after its deciding beat in every
traffic case and 19 cycles after it in the step 29 cases. The run takes about
5 minutes from an empty build folder, nearly all of it in the two builds, and
about 1.5 minutes when Verilator's objects are kept. It is not part of CI.
``make lane-promise-bad-input`` holds the same cases to a run of 8 in
build/lane_promise_bad_input, and the check then names the 48 cases that
need more and fails with ``LANE-PROMISE FAIL: 48 failures, longest run needed
15, run length 8``. Only lane 0 is driven, so a longer run with other lanes
busy or the export held is not excluded.

7 Restore latency
=================

The restore latency inside the engine is measured by its own testbench,
``ame_restore_tb`` in tb/restore, which drives one ``ame_engine`` under the
same simulator with ``make restore-latency``. It sends 410 segments back to
back on random flows and hints, with one flow three times in a row and flows
that return while their write-back is still in the buffer. For every segment
it counts the cycles from the accept edge of its first beat to the first edge
at which its context is ready at the unit views. It reads the ingress's
entry flags from their registers: an entry's valid flag rises at the edge
that allocates it, which also clears its ready flag. It prints each
segment's latency, the number of segments at each latency and ``FIGURE
restore_latency_max``, and fails above 4 cycles (implementation plan, section
2.3), when a segment is never restored, or when the flags are not clear after
reset. Run with ``-GCONTEXT_DELAY=1``, which sees the ready flags a cycle
late, it reports 5 and fails, and CI checks that it does.

``make restore-latency-netlist`` runs the same testbench on the final engine
netlist, or on the one that ``RESTORE_NETLIST`` names, with the kit's Verilog
cell models from the platform copy, LVT and SLVT cells mapped onto their RVT
twins. The SRAM, the clock gate and the scan flop take the project's models
in tb/models. The kit's scan flop drives its output from a primitive as the
clock edge arrives, so without cell delays a flop behind a deeper clock
buffer takes its neighbour's new value: with it, the final engine kept the
segment that a reset discards and stalled after twelve segments. The
project's model changes the output only after every flop has sampled. The
entry flags are read from the flops that synthesis named after them,
through their QN outputs, and the build fails when one is missing. The C++
model is built without optimization, in about 4 minutes on four jobs.

On the final engine of run 40 every one of the 410 segments is restored in
4 cycles, the same figures segment by segment as on the RTL, and the run
ends at the same cycle (1,447). Run with ``RESTORE_ARGS=-GCONTEXT_DELAY=1``
it reports 5 and fails.

8 Coverage
==========

8.1 Bars and state
------------------

Sign-off's coverage check counts all twelve runs together. It requires 90%
of the RTL's lines and of its branches, and 85% toggles of the modules that
have no procedure and no branch (the SRAM wrappers, both stores and the clock
gate). The check starts only when every run passes. It passes at both
levels on adcec6f, whose figures are given in section 9.3, and takes about
2.5 minutes a level.

8.2 Figures
-----------

The figures below are read from the coverage data that the check wrote for
all twelve runs at aa4d594 before it stopped (run 20). They are Verilator's own line
and branch points, with the instances of a module counted as one and the
keyword table's constant function left out, and they are estimates, not
sign-off figures. The engine figures count the engine's modules alone.

===========  ======================  ======================  ======================  ======================
Level        Lines, 82d289f          Branches, 82d289f       Lines, aa4d594          Branches, aa4d594
===========  ======================  ======================  ======================  ======================
ame_top      415 of 430 (96.5%)      558 of 568 (98.2%)      428 of 430 (99.5%)      567 of 568 (99.8%)
ame_engine   361 of 374 (96.5%)      472 of 482 (97.9%)      373 of 374 (99.7%)      481 of 482 (99.8%)
===========  ======================  ======================  ======================  ======================

A toggle build of the same bench and vectors gives every named bit of the
toggle modules high and then low, except the clock gate's ``scan_en``, which
is 0 in function. It is excluded at both
levels, with that reason, in the sign-off configurations. Without the
exclusion the clock gate has 3 of its 4 bits.

8.3 Code not reached
--------------------

The code in the following table is reached by no input that the
specification allows. It is not excluded, because the bars are met without
it.

==================  ==========================================  ================================================
Module              Code                                        Reason
==================  ==========================================  ================================================
ame_ahb_regs        Default arm of the transfer state case      The state register holds only its seven codes
ame_dns_walker      Function ``present``                        Never called
ame_keyword_table   Class word 1 arm of the compare terms       Only entries 0 to 7 exist at ``KW_COUNT`` 8
==================  ==========================================  ================================================

8.4 Tests added for coverage
----------------------------

The lines that the runs did not reach at 82d289f were reached by the tests in
the following table, written from the specification's rules.

==============  ========================================================  ==================================
Run             Test                                                      Reached
==============  ========================================================  ==================================
flows           DNS over TCP and TLS streams past offset 65,535           Offset limit in every walker, the
                                                                          builder's dropped field
flows           DNS over TCP cut between the two bytes of a length        The DNS walker's split length
dns             Names ending at the message end after a long label        DNS walker wait at a far end
tls             ClientHello in one-byte segments, odd cases with gaps     Split fields, empty window wait
table           One-byte method and status entries, short first segments  HTTP scanner's early SP
resets          Core reset up to 14 core cycles ahead of a transfer       ERROR from the core wait state
==============  ========================================================  ==================================

The table run holds only those short first segments whose records the first
pass got right. When the first four bytes of an HTTP stream arrived over more
than one segment with the SP among them, the cases in the following table gave
wrong records. The revised HTTP scanner keeps a stream's bytes as an open field
until its first four bytes are complete (implementation plan, section 2.1),
and a probe outside the bench sent each stream of the table with every split
of its first six bytes and matched the model. The short start part of the
http run sends eleven such streams with every split of their first six bytes
into segments of 1 to 5 bytes, the rest in one more, interleaved by lane.
It first failed on the revised scanner: a status whose first byte lies in a
segment ahead of the one that completes the first four bytes lost that byte
in some orders of the streams on a lane, as in the first pass, because the
open field's start place was not written in the check phase of a response.
With that write the run passes. In the table below each stream is sent as
the first segment given, a one-byte segment and the rest.

=======================================  ============================  ==================================================
Stream and first segment                 Expected                      First pass
=======================================  ============================  ==================================================
``A /...``, ``A`` or ``A`` SP            Method with the first seq     Seq of the segment before the one that completes
                                                                       the first four bytes
``AB /...``, ``AB``                      Method with the first seq     As above
``A  /...``, ``A`` SP or ``A`` SP SP     No target record (empty)      Target record SP ``/...``
``S 250 OK``, ``S`` SP or ``S 2``        Status ``250``                Status 00 35 30, the first byte lost
``S  253``, ``S`` SP or ``S`` SP SP      Status SP ``25``              Status 00 32 35, the first byte lost
=======================================  ============================  ==================================================

9 Mutants
=========

9.1 Figures
-----------

Sign-off's mutant check must see 26 of 30 drawn mutants and 14 of 20 in
control logic caught by the runs, and it too starts only when every run
passes with no mutant on. The draw follows the text of the RTL, so every
check of the same RTL draws the same mutants. On adcec6f it takes about 17
minutes for ``ame_top`` and 9 for ``ame_engine``, and CI runs it at both
levels. The figures below are from
``signoff run signoff/ame_top.toml --only mutants`` on the RTL of 29ad261
(run 34) and with the tests of section 9.2.

===========================  ======================  ======================
Bench                        All modules             Control logic
===========================  ======================  ======================
29ad261                      21 of 30 (70.0%)        17 of 20 (85.0%)
With the tests of 9.2        25 of 30 (83.3%)        20 of 20 (100%)
===========================  ======================  ======================

The check could not try the survivors for changes that no output uses,
because the design is too large for its proof, so every survivor of
section 9.3 counts against the bar.

9.2 Tests added for mutants
---------------------------

The tests in the following table were written from the specification's
rules for the survivors of the first draw. Each covers every lane, bit or
walker of its kind and every engine, since the draw picks those at random.

==========  ==========================================================  ================================
Run         Test                                                        Mutants caught
==========  ==========================================================  ================================
table       Near misses with one bit flipped and single hits of eight   4, 11 (keyword compare of one
            counted entries at every lane                               lane and bit)
http        Target tails of 1 to 32 bytes carried through the capture   18 (capture store write data)
            store, every bit both ways on every byte
dns         Long UDP names, each followed by three one-beat queries     3 (walker window fetch), 96
dns         DNS over TCP pieces of all three walkers among new streams  97 (fresh flag of a unit view)
tls         A 70-byte server name cut at every offset                   104 (field kind in the builder)
table       SP of a short method ahead of the segment that completes    None, see mutant 7 below
            the first four bytes, the target's SP on every lane
==========  ==========================================================  ================================

9.3 Survivors
-------------

The engine's draw on the revised RTL (a5be73a) left 8 of 20 mutants in
control logic alive, against a bar of 14 caught. Cases were added for three
of them, each shown failing its run with the mutant applied by hand to a
copy of the RTL, and the check then caught 15 of 20 (27 of 30 over all
modules). The survivors and their outcome are listed in the following
table. The equivalence reasons come from reading the RTL, not from a proof.

======  =============================================  ==============================================================
Mutant  Change                                         Outcome
======  =============================================  ==============================================================
91      Record builder, same-flow tail compare stuck   Caught by the tolerance run (case D11)
        at 1
93      Beat buffer, last-beat grant lost in one slot  Caught by the tolerance run (case D10) at slots 0 to 3 and 6
                                                       to 14; at slots 4, 5 and 15 no run catches it, and the draw
                                                       does not name the slot
95      Ingress, reset value of later_valid            Open: no cycle differs in any run nor in trial cases of back-
                                                       to-back retires, and no proof that it is equivalent
99      TLS walker, extensions arm of next_end_at      Caught by the tls run (a server_name header in the last four
                                                       bytes of the extensions)
102     HTTP scanner, reset value of seen inverted     Equivalent: seen is read only for a continuing segment whose
                                                       origin this scanner scanned since the core reset, so it is
                                                       already 1
104     DNS walker, read_at bit 6 in the length step   Equivalent: read_at + 1 is formed only in a step that retires,
                                                       and a retire never loads it into read_at
108     TLS walker, begin_after stuck at 1             Equivalent: taken_after is set only by a retire without
                                                       begin_next, after which the walker is idle with that segment
                                                       at its queue head
109     DNS walker, default of read_at_load stuck at   Equivalent: a segment past offset 65,535 retires in its first
        1                                              step, and the read_at it loads reaches no later segment of its
                                                       stream
======  =============================================  ==============================================================

The top's draw catches 27 of 30 and 19 of 20 in control logic (CI on
c153748). The ``scan`` run raises ``scan_en``, which catches a walker
window's clock gate whose test enable is cut.

The RTL of a3731b0 (registered walker decisions, the HTTP scanner stopped
at offset 65,535, the builder's tail issued with its record) draws new
mutants. ``signoff run --only bench,coverage,mutants`` on it caught 28 of 30
and 18 of 20 in control logic at the top, and 27 of 30 and 16 of 20 at the
engine, both within the bars. The survivors in control logic and their
outcome are listed in the following table. Each case was written from the
specification and seen failing its run with the mutant applied by hand to a
scratch copy of the RTL, in the engine that the draw names where it names
one. The equivalence readings come from the RTL, not from a proof.

======  =====  ================================  ===================================================================
Level   Draw   Change                            Outcome
======  =====  ================================  ===================================================================
top     107    HTTP scanner, value_valid stuck   Caught by the http run: Host values carried through one-beat
               at 1 in the value stage's prior   segments of one flow, 2 to 11 idle cycles apart. After a one-beat
               count (engine 0)                  segment the prior count takes the segment's end again in every
                                                 idle cycle, and lane 0 sends the value's second record as chain 4
top     109    HTTP scanner, status_close        Caught by the flows run: statuses that end at 65,534 or 65,535 in
               inverted in the offset-limit cut  a segment that crosses the limit. On lane 2 the one ending at
               of a status (engine 2)            65,535 is cut and lost, and the one ending at 65,536 runs on as
                                                 an open field of 32-byte records
engine  91     HTTP scanner, offset-limit place  Caught by the flows run: Host values and statuses decided at
               compare of the beats after a      65,535 and 65,536 in a segment that crosses the limit in beat 1,
               first beat, ``!start_next[16]``   20, 41 or 60. The limit is then seen in a first beat only, and
               stuck at 0                        the status ending at 65,536 keeps its record on every lane
engine  93     Record builder, same-flow tail    Caught by the tolerance run's turn windows: 23 extra stall cycles
               compare stuck at 1                with two flows back to back, 51 with three, and 12 with three
                                                 flows two idle cycles apart, each inside table 1
engine  96     Ingress, later_valid stuck at 0   Caught by the tolerance run's turn windows: 1 extra stall cycle
               behind its reset branch (mutant   with three flows back to back and a plain segment behind each.
               95 of the earlier draw)           In the cycle after a retire the builder then takes the next
                                                 segment as absent and skips its early read of carried bytes
engine  104    HTTP scanner, reset value of      Equivalent by reading: seen is read only for a segment that
               seen inverted (mutant 102 of the  continues its stream. Such a segment is handed to the scanner only
               earlier draw)                     after the scanner has returned its origin's parse state, and a
                                                 continued stream was written since the core reset, so the origin
                                                 was scanned after the reset and seen is already 1. No run fails
                                                 with it
======  =====  ================================  ===================================================================

With these cases, ``signoff run --only bench,coverage,mutants`` on 98e666c
gives the figures in the following table. The survivors over all modules are
the AHB-Lite slave's held-address load and the core register's settle count
at the top, and a DNS walker's high byte, an SRAM clock pin and the HTTP
scanner's direction of slot 2 at the engine.

==========  ====  ========  ============  ============  ===================  =====================
Level       Runs  Items     Lines         Branches      Mutants, all         Mutants, control
==========  ====  ========  ============  ============  ===================  =====================
ame_top     12    16 of 16  99.6% (2684   98.8% (992    28 of 30             20 of 20
                            of 2696)      of 1004)
ame_engine  12    15 of 15  99.7% (2420   98.8% (870    27 of 30             19 of 20 (104 left)
                            of 2428)      of 881)
==========  ====  ========  ============  ============  ===================  =====================

The tolerance run's window of three flows in 40-byte segments failed on
the RTL of 98e666c and its successors (section 3). The builder's tail load
that fixes it (implementation plan, section 2.7) changes the builder's text,
so the engine's draw on 4495b8b differs from the one above. With every run
passing, that draw caught 26 of 30 and 19 of 20 in control logic. Two of its
survivors were answered with cases, each seen failing its run with the
mutant applied by hand to a scratch copy of the RTL. The engine's survivors
and their outcome are listed in the following table. The equivalence
readings come from the RTL, not from a proof.

======  =================================  ================================================================
Draw    Change                             Outcome
======  =================================  ================================================================
7       DNS walker 2, reset held in the    Caught by the flows run: DNS over TCP lengths of 300 bytes and
        logic of ``high_byte``             more cut between their two bytes on flows 95 to 97 of every lane.
                                           Walker 2 then keeps its power-up high byte, and the names of
                                           flow 95 come out wrong
17      Context store bank 1, macro clock  Open: no run fails with it. The bank's inputs come from flops,
        pin inverted                       so its writes and reads take place half a cycle early, and no
                                           case was found in which that changes a word that the restore
                                           uses
22      HTTP scanner, ``slot_dir[2]``      Caught by the http run: targets and Host values whose last byte
        stuck at 0 in the held direction   ends a segment labelled ``dir`` 1 inside a request, twelve
                                           streams a lane, so that every segment entry holds one. Their
                                           records come out labelled 0
26      Record builder, the TLS walker's   Equivalent by reading: a walker's event queue refills its head
        ``!event_pop`` term of             in the cycle after a pop, so the builder takes a popped walker's
        ``progress_usable`` stuck at 1     progress in that cycle only while none of its events waits, and
                                           it then releases beats and issues records a cycle sooner on
                                           beats that the walk has passed. With the term stuck for all
                                           five units by hand, the http run hangs
103     HTTP scanner, reset value of       Equivalent by reading, as mutant 104 of the earlier draw
        ``seen`` inverted
======  =================================  ================================================================

With these cases, ``signoff run --only bench,coverage,mutants`` on adcec6f
gives the figures in the following table. The top's survivors are the
AHB-Lite slave's held-address load and the core register's settle count, as
on 98e666c.

==========  ====  ========  ============  ============  ===================  =====================
Level       Runs  Items     Lines         Branches      Mutants, all         Mutants, control
==========  ====  ========  ============  ============  ===================  =====================
ame_top     12    16 of 16  99.6% (2710   98.9% (1006   28 of 30             20 of 20
                            of 2722)      of 1017)
ame_engine  12    15 of 15  99.7% (2446   98.9% (884    28 of 30             19 of 20 (103 left)
                            of 2454)      of 894)
==========  ====  ========  ============  ============  ===================  =====================

The engine's draw on efc001d, after the builder's decision logic was
restructured, caught 25 of 30 over all modules, one short of the bar, and 18
of 20 in control logic. Its survivors over all modules and their outcome are
listed in the following table. Three of them, 20, 27 and 28, free a beat
buffer slot a cycle or more late, which costs a ready cycle only when the
buffer is nearly full. ClientHellos back to back with DNS queries or HTTP
segments at the bound of table 1 fill the buffer to 15 or 16 of its slots
with no stall, so the tolerance run's margin part plays four such bursts
(section 3). Each burst was seen failing the tolerance run with its mutant
applied by hand to a scratch copy of the RTL in engine 0, and with the
mutant of sign-off's draw, and passing on the unchanged RTL. The two
survivors in control logic, the HTTP scanner's reset value of ``seen`` and
the TLS walker's ``begin_after``, are equivalent by the readings given above
for the earlier draws. The equivalence readings come from the RTL, not from
a proof.

======  =================================  ================================================================
Draw    Change                             Outcome
======  =================================  ================================================================
14      Context store bank 1, macro clock  Equivalent by reading: the bank's inputs come from flops, so
        pin inverted                       with the pin inverted each access takes place half a cycle
                                           early and the word stands on the read port half a cycle sooner.
                                           A read is made only for a segment's first beat, and the ready
                                           falls for the cycle after every tlast, so two reads are at least
                                           two cycles apart. The restore takes each word at the second
                                           rising edge after its address in either case, before the next
                                           read, and a write leaves the read port as it is. With
                                           ``scan_en`` high the port registers load in every cycle, but no
                                           output is judged then
20      Beat buffer, ``written_before``    Caught by the tolerance run's margin part (first burst): DNS
        of slot 7 stuck at 1               walker 2's quiet finish frees slot 7 with 15 slots held, the
                                           free count misses it for that cycle, and the lane takes 1 extra
                                           stall cycle
23      Record builder, ``!event_pop``     Equivalent by reading, as mutant 26 of the draw on 4495b8b. The
        term of ``progress_usable`` stuck  mutated netlist ties the term of unit 3, the TLS walker. The
        at 1                               builder then takes that walker's progress in the cycle after a
                                           pop of its last queued event, a cycle sooner, and releases beats
                                           and issues records on beats that the walk has passed. The
                                           walker's passed beat never lies past the beat of a name end that
                                           it has yet to report, so no record changes, and an early release
                                           can only raise the ready. Applied by hand, the term differs in
                                           882 cycles of the twelve runs and every run passes
27      Record builder, bit 3 of the       Caught by the tolerance run's margin part (second and third
        index of slot 5 stuck at 1 in the  bursts): a field opens above an earlier beat of its segment in
        open-take release compare          slot 5 (a request's Host value in beat 2 or 3, or a server name
                                           in beat 1), the slot is freed a cycle late with 14 or 15 slots
                                           held, and the lane takes 1 extra stall cycle. The draw's text
                                           names bit 63 of the flattened index, which the mutated netlist
                                           takes from slot 5's index register, since the index array is
                                           unpacked and its slot 0 takes the top bits
28      Beat buffer, DNS walker 2's gap    Caught by the tolerance run's margin part (fourth burst):
        compare of slot 2 stuck at 0       walker 2 finishes a three-beat query whose second beat sits in
                                           slot 2 while the builder still works on the segments ahead of
                                           it. The slot waits 19 cycles for the builder's own release, the
                                           buffer reaches 16 slots, and the lane takes 2 extra stall cycles
======  =================================  ================================================================

With the margin part, ``signoff run --only bench,coverage,mutants`` on
98329c7 gives the figures in the following table. The engine's survivors
over all modules are 14 and 23, both equivalent by the readings above. The
top's survivors are the AHB-Lite slave's held-address load and, in control
logic, a builder's ``field_last`` select in engine 2 and a DNS walker's
``begin_udp`` in engine 0. The last two survive the runs also with the
vectors of 3d1aeec.

==========  ====  ========  ============  ============  ===================  =====================
Level       Runs  Items     Lines         Branches      Mutants, all         Mutants, control
==========  ====  ========  ============  ============  ===================  =====================
ame_top     12    16 of 16  99.6% (2822   99.0% (1040   29 of 30             18 of 20
                            of 2834)      of 1051)
ame_engine  12    15 of 15  99.7% (2525   98.9% (902    28 of 30             18 of 20 (101 and
                            of 2533)      of 912)                            109 left)
==========  ====  ========  ============  ============  ===================  =====================

The builder's decision formed for each unit and the top's configuration
stages and second record slice (RTL of 5b735d5) draw new mutants. In CI on
5b735d5 the engine's draw catches 28 of 30 and 17 of 20 in control logic,
and the top's 27 of 30 and 19 of 20, all within the bars. The survivors are
listed in the following table. Those marked as not analysed have had no
case tried and no reading made.

======  =====  =================================  ==============================================================
Level   Draw   Change                             Outcome
======  =====  =================================  ==============================================================
engine  16     Context store bank 1, macro clock  Equivalent by the reading of mutant 14 above
               pin inverted
engine  27     Record builder, ``!event_pop``     Equivalent by the reading of mutant 23 above
               term of ``progress_usable`` stuck
               at 1
engine  90     Record builder, ``length_wanted``  Equivalent. This decision is selected only for a segment
               stuck at 1 in the decision for a   without a unit, whose unit is set at allocation while
               segment without a unit             ``ready`` is low. Such a segment takes no event, and the reset
                                                  and every retire clear ``active``, so ``was_active`` is 0
                                                  whenever the decision is selected and ``wanted_record`` is 0
                                                  with either ``length_wanted``
engine  105    HTTP scanner, reset value of       Equivalent by the reading of mutant 104 of the draw on
               ``seen`` inverted                  a3731b0
engine  107    Record builder, ``retire_base``    Equivalent. The mutated netlist changes only the arm taken
               stuck at 1 in the decision for a   while ``done`` is set. ``done`` needs an issue or a tail, both
               segment without a unit             of which need ``was_active``, and that is 0 for this decision
                                                  by the reading of draw 90
top     1      Engine 3's builder, reset value    Equivalent. One group's pick resets to both pair registers
               of the window's low pick           instead of pair register 1, and loads ``low_pick_next`` from
                                                  the first cycle after the reset. Until then the low beat
                                                  reaches only the record slots (written while ``ready``), the
                                                  capture store (written while ``capture_pending``) and the
                                                  carried register (loaded from it while ``group_tail_kept``).
                                                  The reset clears all three flags, and they are still 0 in the
                                                  first cycle after it
top     7      AHB-Lite slave, held-address load  Not analysed, a survivor of earlier top draws too
               condition inverted
top     14     Engine 1's builder, one select of  Equivalent. The mutated netlist puts the term in quarter 0's
               the field state's issued quarter   retire copy (``sent`` and bits 11 to 0 of ``wanted_end``), so
               stuck at 0                         at the retire of a segment without a unit that quarter takes
                                                  ``field_step`` instead of ``field_retired``. Both equal
                                                  ``field_state`` there, since such a segment takes no event,
                                                  and the quarter's issue copy is 0 by the reading of engine
                                                  draw 90
top     99     Engine 0's DNS walker, ``taken``   Open, no case tried. The other terms of ``begin_udp`` can hold
               ready term of ``begin_udp`` stuck  with ``taken.ready`` at 0 only 3 cycles after the cycle that
               at 1                               allocates a UDP query's first beat, when ``next_match`` is set
                                                  but ``taken`` was read a cycle before the query's select. That
                                                  needs ``view_segment`` to hold the query's entry a cycle
                                                  before the walker's queue shows it, so it must have been
                                                  loaded from a queue slot (the queue has no reset) that still
                                                  holds that entry from an earlier hand-out or from power-up. If
                                                  the walked segment retires in that cycle, the mutant starts
                                                  the query a cycle before the start from idle. A UDP start
                                                  reads only ``udp`` from the view, so the walk should be the
                                                  same one cycle earlier (not simulated). A case needs that
                                                  timing and a check that sees the shift, such as the tolerance
                                                  run's stall count
======  =====  =================================  ==============================================================

The mends of the name records, the matcher, the register handshake and
the stalls inside table 1 (RTL of e962464) keep the draws of 5b735d5 apart
from one mutant. In a CI run on a clean clone of e962464 the engine's draw
catches 28 of 30 and 16 of 20 in control logic, and the top's 27 of 30 and
19 of 20, all within the bars, with the survivors of the table above. The engine adds mutant 96, the
ingress's ``later_valid`` held at 0 behind its reset branch, which the
tolerance run's turn windows caught before through one extra stall cycle.
The builder now passes over a segment without a unit at the retire before
it, which removes that cycle.

The register is read only in the cycle after a retire and in the first
cycle of a skip, and it matters only when the builder retires again in that
cycle. The read of the next segment's carried bytes is then made at once
only if the capture store is free, which needs a retire before it that left
no tail. In the turn windows each request piece retires with its tail, so
the read waits for the tail's write either way, and the mutant there only
moves retires by one or two cycles with no stall. The closed turns of the
tolerance run were written for it (section 3), and the outcome is given in
the following table.

======  =====  =================================  ==============================================================
Level   Draw   Change                             Outcome
======  =====  =================================  ==============================================================
engine  96     Ingress, ``later_valid`` held at   Caught by the tolerance run's closed turns: 3 extra stall
               0 behind its reset branch          cycles on lane 1 in window 80, inside table 1. The short
                                                  request retires without a tail, the builder passes over the
                                                  first plain segment and retires the second in the next
                                                  cycle, and the next target piece's carried bytes are then
                                                  read a cycle late
======  =====  =================================  ==============================================================

The case was seen failing with the mutant applied by hand to a scratch copy
of the RTL and with the sign-off bench's own mutant 96, and it passes on the
RTL of 1e5adaa. With these vectors, ``signoff run
signoff/ame_engine.toml --only mutants`` catches 28 of 30 and 17 of 20 in
control logic, leaving 90, 105 and 107 in control logic. In a CI run on a
clean clone of e5b7a75 the top's draw catches 27 of 30 and 19 of 20 with
these vectors, and the engine's 28 of 30 and 17 of 20.

The top's mutant 7 inverts the condition ``load_held && rst_n`` of the
AHB-Lite slave's held-data load. In the netlist that sign-off's mutant check
reads from the RTL, the condition selects the next value of each held
register through a multiplexer of its own, and the mutant inverts it only at
the multiplexer of ``held_address``. ``held_write`` and ``held_write_data``
load as the RTL gives. The case below was written for a broader mutant,
applied by hand to a scratch copy of the RTL, which inverts the condition for
all three registers.

With the broader mutant the three registers load in every fabric cycle but
the load cycle. Outside a reset the reload gives the same word, because the
phase registers change only in IDLE and the master holds HWDATA through the
wait states, and the word is complete one cycle before the request rises.
The core takes it in the third core cycle after the request rises, at most
2.88 ns later, before the next fabric edge. The bench's master otherwise
clears HWDATA at its first edge in reset. The mutated word takes that zero
one edge later, when the slave's own reset falls, and a request that rises
at that edge is never started, since the core sees it in the same cycle as
the fall of ``fabric_active``.

A master whose HWDATA flop has an asynchronous reset drops the word as the
pin falls. If the pin falls in the fabric cycle before the request rises,
the slave's reset arrives two edges later, so the request rises and the core
starts the write, and the mutated word has taken the zero at that same edge.
The interface specification, section 7.2, requires such a write to be
applied whole or not at all. The resets run therefore repeats its fabric
sweep with the master in that mode and a write at every point, which adds
6 us of simulated time to the run (77 to 83 us). The outcome for both
mutants is given in the following table.

======  =====  =================================  ==============================================================
Level   Draw   Change                             Outcome
======  =====  =================================  ==============================================================
top     7      AHB-Lite slave, held-data load     Caught by the resets run's second fabric sweep: ``ERROR sweep
               condition inverted for all three   point 13: TABLE[7] is 00000000 after fabric reset, expected
               held registers, by hand            5a5a0000 or c0de000d``. The sweep then takes the zero as the
                                                  old word, so the later points of the window report nothing
top     7      AHB-Lite slave, held-data load     Survived in sign-off's mutant check, where every run passes
               condition inverted for             with it, the resets run included. No input within the clocks
               ``held_address`` only, as          of the interface specification shows it (reading below)
               sign-off's check draws it
======  =====  =================================  ==============================================================

The broader mutant was seen failing with the case, and both levels' benches
pass on the unchanged RTL (16 of 16 and 15 of 15 items). Before the case,
it also failed the resets run with the core clock slowed to 2.0 ns, outside
the clocks of the interface specification, and passed at 1.5 ns. In a CI
run of sign-off's mutant check on a clean clone of f8c77eb, which holds the
case, the top catches 27 of 30 over all modules and 19 of 20 in control
logic, and draw 7 is reported as survived. The case therefore catches the
broader mutant only.

The following reading of the RTL finds no input that shows sign-off's
mutant 7. It is a reading and not a proof. With the load inverted on
``held_address`` alone, the register takes ``phase_address`` at every fabric
edge except the load edge, where it keeps its value. The phase registers
change only in IDLE, or in a fabric reset with an address phase. A transfer
from IDLE takes its address phase one edge before the load or earlier. In
the first case the mutated register keeps the previous address at the load
edge and takes the new one at the next edge, and the request rises one edge
after that, so the address is correct before the core can see the request.
A transfer held through a fabric reset loads at least two edges after its
last address phase, so the register already holds that address at the load.

A fabric reset clears the request at the first edge with the slave in
reset. The address of an address phase in that cycle reaches
``held_address`` one edge later, at the earliest two fabric cycles (8.0 ns)
after ``fabric_reset_n`` falls. The core takes ``held_address`` only at a
start, which needs ``request_sync`` and ``fabric_active`` as sampled two
core edges before, and ``fabric_active`` follows ``fabric_reset_n``. A
start that takes the changed address would need two core cycles longer than
8.0 ns, so a core period above 4.0 ns, against the 960 ps of the interface
specification, section 2.1. Every start obeys the same bound, in a core
reset or out of it.

The bench that CI built on sign-off's mutated netlist was also run alone in
the resets run, with mutant 7 on and with no mutant on (number 150). The
outcome is given in the following table. The slowed clocks are outside the
interface specification and test the reading only. At 9.0 ns the netlist
fails without a mutant too, on a STATUS read during the core reset, so that
pair shows nothing about the mutant.

==========  =========================  ==========================================
Core clock  Netlist                    Resets run
==========  =========================  ==========================================
0.96 ns     mutant 7                   BENCH PASS, 4379 records, 0 errors
5.0 ns      no mutant                  BENCH PASS, 4335 records, 0 errors
5.0 ns      mutant 7                   BENCH PASS, 4335 records, 0 errors
9.0 ns      no mutant                  BENCH FAIL, ``ERROR STATUS during core
                                       reset: read of 108 gave 00000000,
                                       expected 00000001``
9.0 ns      mutant 7                   BENCH FAIL, the same error
==========  =========================  ==========================================

The RTL of c4b470e (the beat window's fetch moved on at a retire, and the
mends of section 9.4) draws at the engine 27 of 30 and 17 of 20 in control
logic, within the bars, as reported by sign-off's mutant check on that
commit. The check was not repeated for the readings below. Two survivors
over all modules were drawn before, and their outcome on this RTL is listed
in the following table. The readings come from the RTL, not from a proof.

======  =================================  ================================================================
Draw    Change                             Outcome
======  =================================  ================================================================
16      Context store bank 1, macro clock  Equivalent by the reading of mutant 14 of the draw on efc001d,
        pin inverted                       read again on c4b470e. The store's select, write enable, address
                                           and write data still come from registers (the port stage and
                                           the write register), a read is still made only for a TCP
                                           segment's first beat, and the ready still falls for the cycle
                                           after every tlast, so two reads lie at least two cycles apart.
                                           Bank 1 holds bits 63 to 32 of the context word (the source hint,
                                           the offset and the low bits of the tail), which reach only the
                                           restore registers, loaded at the end of the read stage. With
                                           ``scan_en`` high these also load at the end of the cycle that
                                           issues a read, where the word differs, but the select stage of
                                           the next cycle is empty, and the read stage loads them again
21      Beat buffer, ``written_before``    Open: no case found, and not equivalent. The mutant drops slot 7
        of slot 7 stuck at 1               from the late free count when a walker's quiet finish frees it
                                           while the builder still holds it, which can cost a ready cycle
                                           only when the early count equals the beats in flight at the
                                           ingress. The margin part's first burst caught it as draw 20 of
                                           98329c7 and no longer reaches that state. See below
======  =================================  ================================================================

For draw 21, variations of the first burst (kinds, sizes, gaps and order
of its segments changed, each from a core reset on lane 0) were played on
scratch builds of the testbench, outside the bench. Of 1,020 variations that
the reference model places inside table 1, 880 were also played with the
mutant applied by hand to all four engines. A probe on a scratch copy of the
RTL showed that the count misses slot 7 at the threshold in use, while a
beat that is not a tlast is taken, in 31 of 140 probed variations. In none
of the 880 did the mutant add a stall cycle, and in two it removed one. Why
the lane does not see the lost ready cycle was not traced.

The same variations show that table 1 does not hold for every mix on
c4b470e (section 9.4). In 29 of the 1,020, all close to the first burst, the
unchanged RTL takes 1 to 4 extra stall cycles on lane 0. None of them is
in the bench.

Among the survivors of that draw over all modules, draw 27 is once more
the builder's ``!event_pop`` term of ``progress_usable`` stuck at 1, and the
mutated netlist again ties the term of unit 3, the TLS walker. Its outcome
is given in the following table. The reading comes from the RTL and is not a
proof.

======  =================================  ================================================================
Draw    Change                             Outcome
======  =================================  ================================================================
27      Record builder, ``!event_pop``     Equivalent by reading. The term matters only in a cycle in which
        term of ``progress_usable`` stuck  the builder retires, pops an event of the TLS walker and moves
        at 1                               to a segment that the walker is walking. The walker's event
                                           queue loads its head at the pop from the entry behind it or from
                                           a push of the same cycle, so in the next cycle its head flag is
                                           set whenever an event waits. The builder takes a unit's progress
                                           only with no event at that head, and in every cycle without a
                                           pop it already takes the progress of the cycle before. The
                                           walker loads ``passed`` from its need beat a cycle after the
                                           step that sets that beat and pushes its events, so the progress
                                           of any cycle covers no event that is not yet queued. With the
                                           term stuck the builder takes the progress of the pop's cycle in
                                           the same way, a cycle sooner. What the progress decides (the
                                           release of walked beats, the beat fetched next and a record that
                                           waits for the walk) then comes a cycle earlier, which should
                                           only remove stall cycles, and the bench fails only on stall
                                           cycles added. Applied by hand to a scratch copy of the RTL,
                                           where it acts in all four engines, the term changes
                                           ``progress_same`` in 199 cycles of the twelve runs (151 of them
                                           with the segment owned and no event at the head), never with a
                                           field active and never in the tolerance run, and every run
                                           passes
======  =================================  ================================================================

The RTL of d4cea45 draws at the engine 27 of 30 and 17 of 20 in control
logic, and at the top 27 of 30 and 19 of 20, as sign-off's mutant check
reported on that commit. Its engine survivors are draws 16, 22, 29, 90,
105 and 107, and those of the top 1, 7, 14 and 99. Draw 22 is the beat
buffer's ``written_before`` of slot 7 stuck at 1 (draw 21 above, open) and
draw 29 the builder's ``!event_pop`` term of ``progress_usable`` stuck at 1
(draw 27 above, equivalent by reading). The other survivors are the draws
of the same numbers on bee49d3. The readings were not repeated on this RTL.

9.4 Windows inside table 1 that stall
-------------------------------------

The cases of the margin part were found by a random search of burst mixes
fitted to the bound of table 1 on the RTL of 3d1aeec, then shortened. The
same search showed that the engine of that RTL stalled in some windows that
the reference model places inside table 1: 5 to 15% of the windows that mix
back-to-back ClientHellos with DNS queries or HTTP segments stalled by 1 to
36 cycles, for example three-beat ClientHellos alternating with three-beat
DNS queries and no idle cycles between them (10 stall cycles, the TLS
walker's queue at 7). That search has not been repeated on the current RTL,
and its windows are not part of the bench.

Three causes of such stalls are held by the mixes of the tolerance run's
rate part (section 3): a plain segment behind each request of two records,
DNS over TCP segments that continue a stream inside a label, and TLS
segments that lie inside a cipher suite list. They took 45, 33 and 20 extra
stall cycles on the RTL of ad3e667 and take none on the current RTL.

The stall part of the tolerance run (section 3) holds three more causes,
each of which passes on the RTL of bee49d3: one-beat segments that continue
a parsed HTTP stream between requests (30 pairs), first segments of
ClientHellos whose walk starts in their second beat (120, one every 6
cycles), and segments of 16 beats whose every beat decides a record, whose
lane must keep the lane rate up to the pass of table 1 and again after a run
of cycles with ``E`` at zero (section 2.5).

The open value part and the walk-leave part of the tolerance run (section
3) hold four more causes. Three of them fail on the RTL of bee49d3 and pass
at 15c57b4.

* A one-byte HTTP piece of the Host value search with no value byte (SP
  after the colon, or the colon itself) took a builder cycle, since the
  scanner reported a segment that leaves the builder nothing only when its
  last beat could hold no Host value. 60 such pieces between new requests
  took 99 extra stall cycles (window 93).
* A ClientHello without server_name spent a step on the end test of its
  extension list (``p + 4 > e``), which table 1 does not count. ClientHellos
  with an empty list, one every 7 cycles, took 64 extra stall cycles in 120
  (window 91). An extension list that ends after other extensions took the
  same step, and no committed case holds that shape.
* The beat window moved its fetch to the next segment only once the head
  segment was fetched to its end, so a TLS walk that leaves its segment
  early waited 3 cycles for the next segment's first beat. ClientHellos
  whose walk leaves a four-beat first segment at byte 44 for byte 126 took
  29 extra stall cycles one every 12 cycles and 88 one every 11 (windows 95
  and 96), and two-beat hint 2 segments refused at byte 0 took 124 back to
  back (window 97). The DNS walkers share the window and were not tried in
  these shapes.

The fourth fails also at 15c57b4. A one-beat HTTP segment that continues an
open field (method, target or Host value) and leaves it open decides no
record, so table 1 counts nothing for it, but its bytes must join the
field's tail in the capture store. It takes the builder two cycles (the take
of its event and the tail), and the scanner's head follows every second
cycle, so a request of two records with such a piece takes 6 builder cycles
against its 4 lane cycles. 60 one-byte pieces of open Host values between
new requests take 99 extra stall cycles (window 90), and scratch probes
outside the bench give the same for open methods and targets and for pieces
of up to 20 bytes.

The RTL of fb057e7 passes such a piece at the retire of the segment ahead
and writes its tail in cycles of its own (implementation plan, sections 2.5
to 2.7), and window 90 takes 0 extra stall cycles there. The pieces part of
the http run (section 3) holds the path's shapes with records checked in
full. Pieces of 1 to 31 bytes between new requests take 0 at fb057e7 and
169 in 102 pairs at aeb8d5a (window 14 of the http run). The shapes that
the model places inside table 1 and that stall at fb057e7 are held there
only from an idle lane, one group at a time. In probes outside the bench,
60 groups on lane 0 of a new one-beat request and two pieces of one flow
back to back take 106 extra stall cycles, and 60 groups of a new request, a
piece of an open Host value and its closer take 106, none with a record
queue held and records and counters correct. The model places both inside
table 1 (E at 2), so both are weaknesses found by a probe, and neither is
in the committed vectors. A piece that reaches an idle builder, or that
comes 4 idle cycles behind its opener, gives wrong records at fb057e7
(section 3), which is a fault of function and not of rate. The scan stage
writes a slot's method and target flags a cycle before the value stage
decides that the segment is a tail alone, so the scanner showed the piece's
open event to an idle builder in that cycle. At d4cea45 such a slot shows
no head before its value stage, and both shapes pass.

In scratch vectors that are not committed, the same pairs take 0 extra
stall cycles on the RTL of bee49d3 with the piece ``X-A: b`` CR LF of
another header on streams parsed up to the request line, and the same
ClientHellos take 0 at one every 8 cycles.

Reading of the RTL and probes outside the bench leave these windows inside
table 1 that may cost a cycle that table 1 does not count, with no case in
the bench:

* Whether a DNS walker's continued segment whose first step lies in its
  second beat waits as the TLS walker's did has not been measured.
* Of 1,020 variations of the margin part's first burst that the model
  places inside table 1, 29 take 1 to 4 extra stall cycles on lane 0 on the
  RTL of c4b470e (section 9.3). The cause has not been traced.

So a pass of the bench does not show that table 1 holds for every mix.

The margin part's bursts sit at the buffer's edge, with catches of 1 and 2
stall cycles, so a change of the engine's timing can lose a catch or make
the engine stall in one of them.

10 Not covered
==============

The top-level testbench cannot see inside the engine, so the restore latency
is measured by the engine's own testbench of section 7, and scan shift and
the four-state start by the simulations of section 6. No simulation shifts
through the engines' chains from the top's pins. Scan capture, fault
coverage and a gate-level start from unknown flops are not simulated. The
four-state run passes also without a fabric reset, since the AHB-Lite outputs
settle once the bus is idle, so it does not show a missing fabric reset.

The following weaknesses were found by reading the RTL and by probes
outside the bench. None has a committed test.

* The walker input stage compares a first beat's carried matches against
  the table of three cycles back, which holds only while table writes lie
  more than three core cycles apart and the broadcast address is stable in
  the cycle before ``cfg_valid``. Both follow from the core registers'
  access sequence, and no assertion checks them.
* The HTTP scanner shows the head after an empty slot no earlier than the
  cycle in which the builder has dropped the HTTP unit of that segment, and
  the builder keeps a unit's progress over the pop of an event that opens a
  field and leaves it open. Both were argued from the RTL and hold in every
  bench run, and no assertion checks them.
* The reference model ends a DNS over TCP name at its message end before it
  applies the offset limit, so a label that leads past both gives a cut
  name with bytes past 65,535 where section 4.1 of the interface
  specification stops the walk. A name whose first byte lies past 65,535
  gives no record in the model. No case reaches either.
* The reference model adds the table 1 cost of a DNS or TLS record that is
  not its field's last at the beat of the field's next byte. Section 4.6 of
  the interface specification decides such a record by its own last byte
  once the walk shows that the name goes on, so where that byte ends a beat
  other than the segment's last, the model counts the cost one beat late.
* A retire can move the record builder onto the head entry while that
  entry still waits for its write-back, and whether the builder can then
  take the entry's old view as finished has not been worked out. The bench
  never reaches the line that holds the builder off in that case.
* The resets run cuts a held table write and a held table read by a fabric
  reset. A COUNT_CLEAR or a counter read cut in the same way is not run,
  because counter values are not defined while the export drains.
* A run whose program file is missing plays nothing and ends with BENCH
  PASS. Only ``make lane-rate`` checks that its figures were printed.
* The twelve runs take 46 to 75 s on this machine, over the 40 s that
  sign-off asks for, which makes gate-level runs and mutants slower.
