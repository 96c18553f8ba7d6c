.. ============================================================================
.. interface.rst : ports, registers, records and parse rules
.. ============================================================================

======================================================
Labuan-AME metadata extractor: interface specification
======================================================

1 Function
==========

The application metadata extractor (AME) takes reassembled TCP and UDP
payload on four 256-bit AXI4-Stream ingress lanes and exports 64-byte metadata
records on one 512-bit AXI4-Stream bus. For each segment it finds keywords and
delimiters, walks DNS query names and TLS ClientHello extensions up to the
server name, scans HTTP request lines, Host headers and status codes, and
copies the field bytes into records. Parse state is kept for every flow of
every lane between segments, so a field may span segments.

Lane ``n`` is served by engine ``n``. The engines are identical and work
independently. The top holds the ingress register slices, the record merger
with its 256-record FIFO, the AHB-Lite register block with the keyword table
and the event counters, and the reset synchronizers.

This document gives what is seen at the ports and registers. Internal
structure is given in the implementation plan.

2 Ports
=======

2.1 Top level
-------------

The top level ``ame_top`` has the ports below. ``N`` is the lane number 0 to
3. Every port is synchronous to the clock named in the last column, except
the two resets.

=====================  =====  ======  ============  ===========================================
Port                   Dir    Width   Clock         Function
=====================  =====  ======  ============  ===========================================
core_clk               in     1       .             Core clock, 960 ps
core_rst_n             in     1       async         Core reset, active low
fabric_clk             in     1       .             AHB-Lite clock, 4.0 ns
fabric_rst_n           in     1       async         Fabric reset, active low
laneN_tdata            in     256     core_clk      Payload bytes, byte ``i`` on bits 8i+7:8i
laneN_tkeep            in     32      core_clk      Byte valid, bit ``i`` for byte ``i``
laneN_tlast            in     1       core_clk      Last beat of a segment
laneN_flow             in     8       core_clk      Flow ID, valid on a segment's first beat
laneN_dir              in     1       core_clk      Direction label, valid on the first beat
laneN_seq              in     32      core_clk      Sequence number of the segment's first byte
laneN_hint             in     3       core_clk      Protocol hint, valid on the first beat
laneN_tvalid           in     1       core_clk      Beat valid
laneN_tready           out    1       core_clk      Beat accepted when high with tvalid
exp_tdata              out    512     core_clk      One record a transfer (section 5)
exp_tvalid             out    1       core_clk      Record valid
exp_tready             in     1       core_clk      Record taken when high with tvalid
ahb_hsel               in     1       fabric_clk    AHB-Lite select
ahb_haddr              in     12      fabric_clk    Byte address
ahb_htrans             in     2       fabric_clk    Transfer type
ahb_hwrite             in     1       fabric_clk    Write when high
ahb_hsize              in     3       fabric_clk    Transfer size, only 2 (word) is accepted
ahb_hwdata             in     32      fabric_clk    Write data
ahb_hready             in     1       fabric_clk    Bus ready in
ahb_hreadyout          out    1       fabric_clk    Slave ready out
ahb_hresp              out    1       fabric_clk    Response, 1 for ERROR
ahb_hrdata             out    32      fabric_clk    Read data
scan_en                in     1       .             Scan shift enable, 0 in function
test_mode              in     1       .             Test mode, 0 in function
scan_in                in     40      .             Scan chain inputs
scan_out               out    40      .             Scan chain outputs
=====================  =====  ======  ============  ===========================================

The scan ports are declared in the RTL, where ``scan_out`` is tied low. The
chains are stitched in the layout: 8 in each engine and 8 at the top, with
chains 8e to 8e+7 in engine ``e`` and chains 32 to 39 at the top.

While ``scan_en`` is high, every clock gate passes the clock, so every
register behind a gate loads in every cycle, or shifts along its chain once
the chains are stitched. After ``scan_en`` has been high, the outputs, the
parse state, the keyword table and the counters are undefined until a core
reset and a fabric reset have followed. ``test_mode`` only switches the reset
synchronizers and the regional copies of the core reset (section 7.4).

2.2 Engine partition
--------------------

The engine ``ame_engine`` has the ports below, all on ``core_clk``. Its reset
is synchronous: the top drives it from a register.

======================  =====  ======  ===============================================
Port                    Dir    Width   Function
======================  =====  ======  ===============================================
core_clk                in     1       Core clock
core_rst_n              in     1       Synchronous reset, active low
in_tdata ... in_tready         335     The ingress lane, as ``laneN_`` at the top
rec_tdata               out    192     Record beat (section 5.3)
rec_tlast               out    1       Second beat of a record
rec_tvalid              out    1       Record beat valid
rec_tready              in     1       Record beat taken
cfg_valid               in     1       Keyword table write
cfg_addr                in     6       Table word address (section 6.2)
cfg_data                in     32      Table word data
evt_pulse               out    8       Event pulses, one cycle each (section 6.4)
scan_en                 in     1       Scan shift enable
test_mode               in     1       Test mode
scan_in                 in     8       Scan chain inputs
scan_out                out    8       Scan chain outputs
======================  =====  ======  ===============================================

The engine does not read ``test_mode``. It has one clock, a synchronous reset
and clock gates whose test enable is ``scan_en``, so it holds no asynchronous
reset, clock mux or other test bypass for the port to switch.

3 Ingress lanes
===============

3.1 Segments and beats
----------------------

A segment is the run of accepted beats from the first beat after a ``tlast``
(or after the discard that follows a core reset, section 7.1) up to and
including the next beat with ``tlast``. The descriptor (``flow``, ``dir``,
``seq``, ``hint``) is taken from the segment's first beat and ignored on the
others.

Every beat but the last has ``tkeep`` all ones. The last beat's ``tkeep`` is
contiguous from bit 0 with at least one bit set. The segment length ``L`` is 32
times the number of beats before the last, plus the ones of the last
``tkeep``. Segment byte ``k`` is byte ``k mod 32`` of beat ``k / 32``. A
segment holds at most 64 beats (2,048 bytes). Other ``tkeep`` patterns and
longer segments are outside this specification.

3.2 Handshake and rate
----------------------

A beat is accepted in a cycle in which ``tvalid`` and ``tready`` are both
high. ``tready`` may be low while ``tvalid`` is low. ``tready`` is low:

* for exactly one cycle after every accepted beat with ``tlast``,
* while the core domain is in reset, and for at most 8 core cycles after
  ``core_rst_n`` is released, so with ``tvalid`` high it is high by the ninth
  core edge at which ``core_rst_n`` is high,
* while the engine's buffers are full.

Buffers fill only past the tolerance of table 1, or when the export is
held. Within it a lane takes one beat a cycle plus one idle cycle a segment,
and the engine adds no other low cycle of ``tready``. Past it the lane
stalls, and no segment, field or record is lost or changed.

The tolerance is counted as backlogs over elapsed lane cycles. A backlog
grows by the cycles or records that the traffic asks for, falls at a fixed
rate every core cycle (idle cycles included) and never goes below zero. Each
of the four walkers has a backlog in cycles. Every DNS over UDP segment, also
one of 12 bytes or less, takes the next of the three DNS walkers in rotation,
starting at walker 0 after a core reset, and a DNS over TCP flow always takes
walker ``flow mod 3``. Every segment given to a walker costs 3, also a DNS
over UDP message of 12 bytes or less and a TLS segment after its walk has
ended. A walk step is one label of a DNS name (the terminating zero label
included), the two-byte message length of DNS over TCP, or one field of the
TLS walk (section 4.4). A compression pointer or a bad label byte that ends a
name is a walk step, and the server_name step also reads the host name length
at ``p + 7``. A window load is counted for each beat, past the first two beats
of its segment, that holds a byte that a step reads. A step's cost is added
when the beat that holds the step's first byte is accepted, a window load's
when its beat is accepted, a segment's when its first beat is accepted, and a
record's when the beat that holds the byte that decides the record (section
4.6) is accepted. The following table gives the backlogs.

.. table:: Table 1: backlogs of the burst tolerance

   ======================  =====================================================  ======================
   Backlog                 Grows by                                               Falls by
   ======================  =====================================================  ======================
   Walker, each of four    1 a walk step, 3 a segment, 6 a window load            1 a cycle
   Engine records (E)      1 a record of the engine                               1/2 a cycle
   Records ahead of FIFO   1 a record of any lane                                 1/2 a cycle
   FIFO fill               1/2 a cycle while records are ahead of the FIFO        1/2 a cycle with
                                                                                  ``exp_tready`` high
   ======================  =====================================================  ======================

An engine keeps the lane rate while, in every cycle, its largest walker
backlog plus twice its record backlog ``E`` is at most 8 beats, the block's
records ahead of the FIFO are at most 4 and the FIFO fill is at most 256.
Once a bound has been passed, the lane rate is promised again from the cycle
after 20 cycles in a row in which every backlog of the engine and of the
block is zero. The wait covers the fixed latency of about 20 cycles between
a record's deciding beat and the export, because the backlogs count a record
from that beat while the record and the beats queued behind it still hold
the engine's beat slots. HTTP segments and segments without a parser hint
add only records. The 8-beat bound is the 16 beats that an engine stores
less about 8 cycles of fixed latency between its port, its units and its
record builder.

4 Flows and parsing
===================

4.1 Flow contexts and streams
-----------------------------

Each lane has 256 flow contexts, one for each ``flow`` value. Flow IDs of
different lanes are unrelated. Each direction of a connection has its own
flow ID, and ``dir`` only labels the records. A stream is the byte sequence of
the segments of one flow context that follow each other without a gap.

A segment continues its flow's stream when all of the following hold:

* the flow context has been written since the last core reset,
* its ``seq`` equals the context's expected sequence number,
* its ``hint`` equals the hint of the stream,
* its ``hint`` is not DNS over UDP.

Otherwise the segment starts a new stream. Parse state returns to its initial
value, a field left open by the old stream is dropped without a record, and the
carried bytes are discarded. A new stream on a flow context that had been
written, for any reason but a DNS over UDP hint, raises event 3.

After every segment other than DNS over UDP, the context holds the expected
sequence number ``seq + L`` (modulo 2^32), the hint, the parse state and the
last three bytes of the stream. DNS over UDP segments neither read nor write
the context.

Stream offsets count from 0 at the stream's first byte. The HTTP scan stops
for the rest of the stream when an offset it needs passes 65,535, and a field
still open then is dropped without a record. A walk stops as soon as a
position that it computes passes 65,535, before the byte there arrives, and a
name open then is dropped. The positions checked are the start of each
segment, the first byte of each DNS message length and of each TLS field, the
position that a label length leads to, and a server name's last byte. A DNS
name's first byte is not checked, so in a segment that starts at or below
offset 65,535 a zero or a byte of 64 or more past that offset still gives a
name of one byte and its record.

Segments of one flow may be in the engine together, back to back. Each is
parsed with the state left by the one before it, exactly as if they had
arrived with long gaps between them.

4.2 Keyword and delimiter matching
----------------------------------

The keyword table (section 6.2) holds ``KW_COUNT`` entries of 4 pattern bytes
with a bit mask and a class, and four delimiter bytes. ``KW_COUNT`` is 8. An
entry whose mask is zero is disabled.

Entry ``k`` matches at stream position ``s`` when positions ``s`` to ``s+3``
all lie in the stream and, for ``j`` from 0 to 3, the byte at ``s+j`` equals
pattern byte ``j`` in every bit where mask byte ``j`` is one. A match that
spans segments is found with the bytes carried from the previous segment. A
match belongs to the beat that holds its last byte. The classes are given in
the following table.

=====  ==================  ===========================================
Class  Name                Use
=====  ==================  ===========================================
0      count               Event 2 only
1      HTTP method         Start of an HTTP request (section 4.5)
2      HTTP Host           Host header name (section 4.5)
3      HTTP status         Start of an HTTP response (section 4.5)
=====  ==================  ===========================================

Delimiter byte 0 is the space role (SP), byte 1 the carriage return (CR),
byte 2 the line feed (LF) and byte 3 the colon. A byte is a delimiter when it
equals that table byte exactly. Software loads 0x20, 0x0D, 0x0A and 0x3A.

Event 2 pulses once for every beat in which one or more enabled class 0
entries match.

4.3 DNS query names
-------------------

With hint 3 (DNS over UDP), every segment is one DNS message. With hint 4 (DNS
over TCP), the stream is a sequence of messages, each behind a two-byte
big-endian length ``M``. Message ``j`` starts at stream offset ``m_j`` with
``m_0 = 0`` and ``m_{j+1} = m_j + 2 + M_j``, and its bytes end before
``m_j + 2 + M_j``. Over UDP the message starts at 0 and ends at ``L``.

The query name starts at message byte 12 (stream offset ``m_j + 14`` over
TCP). A message whose length is 12 bytes or less has no name. The walk starts
with ``p`` at the name's first byte and repeats:

1. If ``p`` is at or past the message end, the name ends at the message's
   last byte and is flagged truncated.
2. Otherwise let ``b`` be the byte at ``p``. If ``b`` is 0, the name ends at
   ``p``.
3. If ``b`` is 64 or more (a compression pointer or a bad label), the name ends
   at ``p`` and is flagged truncated.
4. Otherwise ``p`` becomes ``p + b + 1``.

The field (type 1) is the bytes from the name's first byte to its end, both
included, in wire format with the label lengths. For www.example.com this is
``03 77 77 77 07 65 78 61 6d 70 6c 65 03 63 6f 6d 00``, 17 bytes in 4 walk
steps. Each message gives at most one name.

4.4 TLS server name
-------------------

With hint 2 the stream must start with a TLS handshake record holding a
ClientHello: stream byte 0 is 0x16 and stream byte 5 is 0x01. Otherwise the
stream raises event 7 once, when the mismatch is seen, and gives no record.
Two-byte numbers are big-endian.
The walk reads one field a step:

1. ``p = 43``. The session ID length ``s`` is the byte at 43, and ``p``
   becomes ``44 + s``.
2. The cipher suite length ``c`` is the two bytes at ``p``, and ``p`` becomes
   ``p + 2 + c``.
3. The compression method length ``k`` is the byte at ``p``, and ``p``
   becomes ``p + 1 + k``.
4. The extensions length ``E`` is the two bytes at ``p``. The extensions end
   at ``e = p + 2 + E``, and ``p`` becomes ``p + 2``.
5. While ``p + 4 <= e``, one step reads the type (two bytes at ``p``) and the
   length ``n`` (two bytes at ``p + 2``). Type 0 is server_name: its host name
   length is the two bytes at ``p + 7``, the name starts at ``p + 9``, and the
   walk ends. Any other type moves ``p`` to ``p + 4 + n``.

The field (type 2) is the host name bytes alone. A ClientHello without
server_name gives no record. Only the stream's first ClientHello is parsed.
Record-layer headers inside the ClientHello are not skipped.

4.5 HTTP
--------

With hint 1 the stream is parsed as a request when its first segment has
``dir`` 0, and as a response when it has ``dir`` 1. Only the first request or
response of a stream is parsed.
SP, CR, LF and colon below are the delimiter roles of section 4.2.

Request. An enabled class 1 entry must match at stream offset 0, or the
stream raises event 7 and gives no record. Then:

* the method (field type 3) is the bytes from offset 0 up to the first SP,
  not included,
* the target (field type 4) is the bytes after that SP up to the next SP or
  CR, not included,
* the Host value (field type 5) follows the first Host header after the
  target. A Host header is a match of an enabled class 2 entry at ``s``, after
  the target's end, with LF at ``s - 1`` and the colon at ``s + 4``. The value
  starts at the first byte at or after ``s + 5`` that is not SP, and ends
  before the next CR.

The search for a Host header stops without a record at the end of the header
section, which is the first CR at a position ``s`` with LF at ``s - 1``, after
the target's end.

Response. An enabled class 3 entry must match at stream offset 0, or the
stream raises event 7. The status (field type 6) is the three bytes after the
first SP.

A stream that ends before its fourth byte raises no event 7.

A field of no bytes gives no record.

4.6 Records of a field
----------------------

A field leaves as one or more records of 32 field bytes each, the last one
holding the 1 to 32 bytes that remain, with its last-of-field flag set. The
chain index counts the records of a field from 0 (modulo 64). A record is sent
only once it is known whether it is the field's last, so a field of exactly
32 bytes is one record. A field open at the end of a segment waits, with up to
32 bytes, for the next segment of its stream.

A record is complete when the byte that decides it has arrived. For a record
that is not its field's last, that is the field's next byte, or for a DNS name
or a TLS server name its own last byte once the walk has shown that the name
goes on past it. For a field's last record it is the byte that ends the field:
the terminating label byte of a DNS name (or the message's last byte), the SP
or CR after an HTTP field, and the field's own last byte for a TLS server name
and an HTTP status. An engine sends its records in the order of the segments
that complete them, and within a segment in the order of the fields' first
bytes. Records of different lanes interleave at the export in any order.

5 Records
=========

5.1 Header
----------

Each record carries a 96-bit header, laid out as follows.

======  =====  ==================================================================
Bits    Width  Field
======  =====  ==================================================================
1:0     2      Lane, written by the merger (0 on the engine's port)
9:2     8      Flow ID
10      1      Direction label of the segment that holds the record's last byte
42:11   32     ``seq`` of the segment that holds the record's last byte
46:43   4      Field type (table below)
52:47   6      Chain index
58:53   6      Byte count, 1 to 32
59      1      Last of field
60      1      Truncated, on a DNS name's last record only (section 4.3)
95:61   35     Zero
======  =====  ==================================================================

The field types are given in the following table.

====  ==================
Type  Field
====  ==================
1     DNS query name
2     TLS server name
3     HTTP method
4     HTTP request target
5     HTTP Host value
6     HTTP status code
====  ==================

5.2 Export
----------

``exp_tdata`` bits 95:0 hold the header and bits 351:96 the 32 field bytes,
field byte ``i`` on bits 96+8i+7:96+8i. Bits 415:384 hold the export time
stamp, which is the merger's core cycle count (modulo 2^32) in the cycle the
record entered the FIFO. The count is 0 in the cycle after the fifth core edge
at which ``core_rst_n`` is high. Bytes past the byte count, bits 383:352 and
bits 511:416 are zero. Because the FIFO takes at most one record every 2
cycles, the time stamp grows by 2 or more from each record to the next, modulo
2^32. There is no ``tlast``: each transfer is one record. The consumer joins
the records of a field by lane, flow and field type, in chain order.

While the FIFO holds records and ``exp_tready`` is high, the export gives one
record every 2 cycles on average. After a cycle with ``exp_tready`` low, two
records may leave in consecutive cycles. The FIFO holds 256 records.

5.3 Engine record port
----------------------

An engine sends each record as two beats on ``rec_tdata``. The first beat
holds the header on bits 95:0 and field bytes 0 to 11 on bits 191:96, with
``rec_tlast`` low. The second holds field bytes 12 to 31 on bits 159:0, zero
on bits 191:160, and ``rec_tlast`` high.

6 Registers
===========

6.1 Access
----------

The registers are 32 bits wide, at the byte addresses below, and take only
word transfers (``ahb_hsize`` 2) at word-aligned addresses. A transfer starts
in a cycle with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans`` NONSEQ or SEQ.
Because AHB-Lite aligns a word transfer's address to 4 bytes, ``ahb_haddr``
bits 1:0 are not decoded. NONSEQ and SEQ are served alike, and IDLE and BUSY
start no transfer, so only ``ahb_htrans`` bit 1 is decoded.

Registers in the fabric domain answer with no wait state, except in a transfer
held after a fabric reset (below). Registers in the core domain (the keyword
table, counters and the counter clear) answer after the access has crossed to
the core domain and back, with ``ahb_hreadyout`` low in between. A write has
taken effect in the core domain when its transfer ends, so a read that follows
sees it.

A transfer whose address phase ends at one of the first four fabric edges at
which ``fabric_rst_n`` is high is held until the slave leaves reset, and is
then served as any other. The hold adds up to 4 wait states, 4 when the
address phase ends at the first of those edges and one fewer for each edge
after it.

A transfer ends with a two-cycle ERROR response when:

* ``ahb_hsize`` is not 2,
* it addresses a core-domain register while the core domain is in reset, as
  seen by the fabric domain through its synchronizer (STATUS bit 0).

Other addresses read 0 and ignore writes, with an OKAY response and, like the
fabric-domain registers, no wait state, also during a core reset. Writes to
read-only registers are ignored with OKAY, and a read of COUNT_CLEAR returns 0.

6.2 Register map
----------------

The register map is given in the following table.

===============  ============  ======  ======  ==============================================
Address          Name          Access  Domain  Content
===============  ============  ======  ======  ==============================================
0x000 to 0x0FC   TABLE[w]      RW      core    Keyword table word ``w`` = address / 4
0x100            ID            RO      fabric  0x414D4531
0x104            CONFIG        RO      fabric  Bits 7:0 ``KW_COUNT``, bits 15:8 lanes (4)
0x108            STATUS        RO      fabric  Bit 0 core domain in reset
0x200 to 0x27C   COUNT[e][v]   RO      core    Event ``v`` of engine ``e`` at 0x200 + 32e + 4v
0x280            EXPORTED      RO      core    Records exported
0x300            COUNT_CLEAR   WO      core    Any write clears every counter
===============  ============  ======  ======  ==============================================

The keyword table words are laid out as follows. Words of entries at or above
``KW_COUNT`` and the reserved words read 0 and ignore writes, as do the class
bits of those entries in words 48 and 49.

======  ==========================================================
Word    Content
======  ==========================================================
0-23    Pattern of entry ``w``, pattern byte ``j`` on bits 8j+7:8j
24-47   Mask of entry ``w - 24``, laid out as the pattern
48      Classes of entries 0 to 15, entry ``k`` on bits 2k+1:2k
49      Classes of entries 16 to 23, entry ``k`` on bits 2k-31:2k-32
50      Delimiters, role ``j`` on bits 8j+7:8j
51-63   Reserved
======  ==========================================================

6.3 Table writes during traffic
-------------------------------

A table write reaches the master copy and all four engines in the same core
cycle. A beat that enters an engine's matcher before that cycle is matched
against the old table, and one after it against the new. The order between a
write and beats in flight is free: a segment accepted on any lane between the
start of the write's transfer and 16 core cycles after its end may be parsed
with either table, beat by beat. Records of segments accepted outside that
window follow the table in force.

A beat accepted at a lane before a write's transfer starts may wait in the
block behind a full engine. The write therefore takes effect only once every
lane has passed on the beats that it held when the write's request reached
the core domain, and the transfer's ``ahb_hreadyout`` stays low until then.
While the export is held and an engine is full, a table write waits until
the export moves.

6.4 Events and counters
-----------------------

Each engine pulses the events below, and the top counts each in its own 32-bit
counter, which wraps.

=====  =====================================================================
Event  Counted
=====  =====================================================================
0      A segment accepted (at its last beat)
1      A record sent by the engine
2      A beat with a match of a class 0 entry
3      A new stream on a flow context that had been written (section 4.1)
4      A DNS query name found (at its first record)
5      A TLS server name found (at its first record)
6      An HTTP field found (at its first record)
7      A TLS or HTTP stream that does not start as section 4 requires
=====  =====================================================================

EXPORTED counts records sent on the export. A core reset and a write to
COUNT_CLEAR clear every counter. A counter read returns its value in a core
cycle during the read's transfer.

7 Resets
========

7.1 Core reset
--------------

``core_rst_n`` is asserted asynchronously and released synchronously inside the
block. It must stay low for at least 32 ns (34 core cycles and 8 fabric
cycles), with both clocks running. A core reset clears every flow context (all
flows start new streams), the keyword table in every copy, the counters, the
FIFO and every record in flight. While it lasts, every ``laneN_tready`` and
``exp_tvalid`` is low.

The release passes the reset synchronizer's two flops, a regional copy of the
synchronized reset for each lane, the export, the merger and the registers,
and two more flops in each region. The block's registers therefore leave
reset at the fifth core clock edge at which ``core_rst_n`` is high, and
``laneN_tready`` rises at the earliest after the sixth. The regional copies
add one cycle to the release. They are cleared asynchronously, so they add
nothing to the assertion.

After the release, each lane discards the beats it accepts up to and including
the first one with ``tlast``, because the lane may have been reset in the
middle of a segment. Upstream sends a one-beat flush segment first where it
does not want a segment lost.

A core-domain register access during a core reset ends with ERROR. An access in
flight when the core reset asserts ends either with OKAY or with ERROR, and a
write in flight is either applied completely or not at all, before the table is
cleared.

7.2 Fabric reset
----------------

``fabric_rst_n`` is asserted asynchronously and released synchronously. It must
stay low for at least 32 ns, with both clocks running. A fabric reset returns
the AHB-Lite slave to idle, with ``ahb_hreadyout`` high and ``ahb_hresp`` low,
and leaves the core domain untouched: the table, counters and traffic go on. A
write in flight when the fabric reset asserts is either applied completely or
not at all. The first transfer after the release may start in the first
fabric cycle after ``fabric_rst_n`` rises, and then waits until the slave
leaves reset (section 6.1). A core-domain transfer then also waits, with
``ahb_hreadyout`` low, until the core domain has ended any access that the
reset cut. Outside a reset, ``fabric_clk`` may stop while no transfer is in
progress.

7.3 Both resets
---------------

Both resets may be asserted together, in either order and overlapping. Each
domain leaves reset on its own. Core-domain registers answer ERROR until the
core domain is out of reset as seen by the fabric domain (STATUS bit 0 low).

7.4 Resets in test mode
-----------------------

While ``test_mode`` is high, the output of each reset synchronizer follows
its reset pin (``core_rst_n`` or ``fabric_rst_n``) directly, so the
synchronized resets are controlled from the scan ports during capture. Each
regional copy of the core reset passes the synchronizer's output in the same
way, so it too follows ``core_rst_n``. The flops of the synchronizers and of
the regional copies have an asynchronous reset and are on no chain.
``test_mode`` is low in function, and the resets then behave as sections 7.1
to 7.3 give.
