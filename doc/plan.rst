.. ============================================================================
.. plan.rst : implementation plan, floorplan and clocking
.. ============================================================================

==================================================
Labuan-AME metadata extractor: implementation plan
==================================================

1 Design
========

The application metadata extractor (AME) takes reassembled TCP and UDP
payload on four 256-bit AXI4-Stream lanes and exports 64-byte metadata records
on one 512-bit AXI4-Stream bus, as the interface specification gives. It is
built on ASAP7 for a core clock of 960 ps (781.25 MHz times 4/3, quoted as
1.042 GHz) and a fabric clock of 4.0 ns. The 256x64 SRAM was withdrawn, so
every per-flow store is banked on fakeram7_256x32.

The block has two levels. The engine partition ``ame_engine`` is hardened once
and placed four times (``u_engine0`` to ``u_engine3``, one per lane). The top
``ame_top`` holds the ingress register slices, the record merger with its FIFO,
the AHB-Lite register block with the keyword table and counters, and the reset
synchronizers.

The planned size is given in the following table.

.. table:: Table 1: planned size

   ===================  =============  ===============================================  ======
   Level                Planned cells  Macros                                           Copies
   ===================  =============  ===============================================  ======
   ame_engine           65,000         12 x fakeram7_256x32                             4
   ame_top, own logic   17,000         4 x fakeram_256x128, 4 x ame_engine              1
   Block                277,000        52 SRAM macros
   ===================  =============  ===============================================  ======

The keyword count ``KW_COUNT`` sets the engine's size, since a keyword is
tried at all 32 start positions. It is accepted from 8 to 24, and throughput
does not depend on it. The first synthesis gave 178,153 engine cells at
``KW_COUNT`` 16, with the matcher at 38,022, against a first plan of 27,000
cells (run 1), so ``KW_COUNT`` is set to 8.

The planned size of 65,000 cells an engine and 277,000 for the block comes
from the engine revision of section 8, because the matcher alone takes
about 17,000 cells at 8 keywords. Sign-off's size check keeps its own limit
of 54,000 cells for the engine with a ceiling of 81,000 (1.5 times that
limit), counted with buffers and ties aside. The engine of run 67 has
124,890 cells at synthesis and 1.1298e+05 by sign-off's count, so the size
is open (section 8.1).

2 Engine
========

2.1 Units
---------

The engine contains the units below, one module per file. The counts in
parentheses are the instances in one engine's RTL.

.. table:: Table 2: engine units

   ===============================  ========================  ====================================================================
   Unit                             Module                    Function
   ===============================  ========================  ====================================================================
   Ingress and restore              ame_ingress               Port register, store read, flow-valid vector, write-back buffer
   Context store                    ame_context_store         256 flows x 128 bits on 4 x fakeram7_256x32
   Capture store                    ame_capture_store         256 flows x 256 bits on 8 x fakeram7_256x32, the builder's own
   Segment aligner                  ame_aligner               Five-stage byte funnel shifter over a two-beat window
   Aligner row                      ame_shift_row (5)         One row of the funnel, keeping only the bytes later rows reach
   Keyword and delimiter matcher    ame_matcher               ``KW_COUNT`` keywords and 4 delimiters at 32 start positions
   Lane compare                     ame_lane_match (41)       One byte against the table, for 32 beat lanes and 9 held bytes
   Beat buffer                      ame_beat_buffer           16 slots freed by need bits, a builder port and a walker port
   DNS walkers                      ame_dns_walker (3)        Query name labels, one a cycle each
   TLS walker                       ame_tls_walker            ClientHello fields up to server_name, one a cycle
   Walker window                    ame_beat_window (4)       Segment queue, beat fetch and two-beat window of a walker
   Late select                      ame_late_select (12)      View and entry flags of a walker window, chosen by pop and retire
   Late pick                        ame_late_pick (20)        Pick between two values formed ahead, by a late term
   Register copy                    ame_register_copy (107)   Copy of a register that synthesis must not merge with its twins
   Walker event queue               ame_walker_events (4)     Field events of a walker, four entries
   HTTP scanner                     ame_http_scanner          Method, target, Host value, status code
   Capture and record builder       ame_record_builder        Field bytes to records, chained records, record queue
   Keyword table copy               ame_keyword_table         The engine's copy, written by the ``cfg_`` broadcast
   ===============================  ========================  ====================================================================

Wrappers hide every SRAM (``ame_sram_256x32``, ``ame_sram_256x128``), clock
gate (``ame_clock_gate`` on ICGx1, SE on ``scan_en``), synchronizer
(``ame_sync``) and reset synchronizer (``ame_reset_sync``). Simulation uses the
project's own models of the two macros, in which a write replaces the word,
because the kit's models OR the write data into the old word.

The keyword table copy gives the matcher two terms for every pattern bit,
must-be-one (pattern and mask) and must-be-zero (inverted pattern and mask),
and a select for each class. A masked bit test in a lane compare unit is then
one AND-OR term of the lane bit and its inverse. Every match is formed from
compares against the table of one cycle, so that a table write between two
beats cannot mix two tables in one match. For a match that ends in lanes 0 to
2, the matcher holds the previous beat's last three bytes and compares them
with the current table. A match across a segment start compares the carried
bytes and the first three bytes of the segment's first beat together at the
walker input stage, three cycles after the beat's other lanes, and that
compare uses the table of the beat's lookup cycle. For the three cycles after
a write the table copy holds the old class selects and the written entry's
old terms, and the matcher compares that entry's old terms in a compare unit
of its own. The matcher also forms the HTTP scanner's Host header
candidates (a colon after a Host name with LF before the name) and header ends
(CR after LF). A beat that continues a segment takes the previous beat's flags
for its first lanes, and the scanner completes those lanes of a segment's
first beat from the stream's history.

The HTTP scanner takes the matcher's flags of every HTTP beat at a fixed
distance behind the lookup stage, one beat a cycle whatever the content, and
holds no beat beyond its pipeline registers. The flags wait three cycles in
plain registers, until the segment's view is valid, and the first SP of each
beat is found in the last of them. The scan stage then checks the first four
bytes and finds the method, the target and the Host header's colon in the
beat, and the value stage a cycle later finds the Host value. Every search is
a masked pick of the first set lane from a thermometer of the lanes at or past
its start. Each stage keeps its own part of the stream's state, and the parse
state leaves a cycle after the value stage's last beat, from registers alone.
The view is registered without further logic a cycle before the first beat
is scanned, together with the check of the first four bytes for both modes.
The scan stage also registers the beat's index and its field slot, one-hot,
with the flags, and the entry selects and the slot writes take copies of
the first-beat flag and of the view flag of their own, so the fan-out of
those flags stays off the field places. The entry state of a segment that
takes its view is decoded as the view is registered, so the scan stage
picks it with one select.
The result of an origin scanned just before has not reached the origin's
entry then, so a segment whose origin is the last segment scanned takes the
scan stage's registers instead, which still hold that segment's end state. A
segment without an origin names its own entry, which may be the reused entry
of the last segment scanned, and takes its view. At 9 segment entries the
scanner synthesized to 7,322 cells (run 47) against the 4,000 of table 17
(section 8.1), and the offset limit of the interface specification, section
4.1, added about 800 more (run 50). Of its flops, 768 hold the field slots
and about 520 the flags of the three waiting beats.

Events are kept in three field slots for each segment entry (method or status,
target and Host value), so no traffic can overfill them. The scan stage writes
the first two and the value stage the third and the segment's end. A field
that opens and closes in one segment gives one event, and a field that spans
beats gives its open and its close as two. The head event is registered from
the slot under the read pointer, and a pop leaves one cycle without a head, so
the builder's pop only enables registers. A segment that ends with no event
in its slot, such as one after the header section or a piece of the headers
ahead of the Host header, gives the builder nothing. Its slot is marked
empty at the value stage of its last beat, and the segment entry is reported
to the ingress and the beat buffer in the next cycle. A last beat in which
the Host value starts, or that lies inside an open Host value, counts as an
event. The test takes the value stage's start search but not its close
search, because a close or a cut needs an open value. A piece of the Host
value search that holds no value byte, such as a run of SP or a Host header
that ends at its colon, therefore gives the builder nothing. A piece inside
an open field is an event, because the builder carries its bytes to the
capture store, except a tail alone. That is a one-beat segment that
continues an open method, target or Host value and leaves it open, with the
field's carried bytes and its own 32 or fewer, so that it holds no record.
Its slot is marked empty as well, and the report flags it, so that the beat
buffer keeps its beat for the builder's tail write (section 2.7). The scan
stage writes the method and target flags a cycle ahead of the value stage's
tail test, so the slot of a one-beat segment that continues an open method or
target without closing it shows no head until its value stage has passed. An
idle builder would otherwise take the open of a tail alone. The head
never shows an empty slot. The read pointer passes it,
and the last pop of the slot ahead passes both slots when the one behind is
already empty, so the next head is not delayed by the empty slot. The builder
frees beats by the scanner's progress while no event is at its head, so
progress is shown two cycles after the value stage, when the beat's events
have reached the head, only while a segment is scanned and not in the cycle
after a pop.

While a stream's first four bytes are incomplete, its bytes are kept as an open
field, so that the builder carries them, and the state keeps the SP and CR
flags, the segment starts and the direction labels of stream bytes 0 to 2. The
segment that completes the four bytes gives the method, target or status from
those bytes with the right labels, or event 7 without a record.

A segment that starts at stream offset 65,536 or later takes the done phase
at its view. In the segment that holds offset 65,535 the lanes past it are
masked, from a limit worked out a stage ahead of the scan for the beat that
enters it, and a segment that goes on past that offset stops the parse in
the beat that holds it. The ingress registers at select whether a segment's
first beat holds the offset, and in which lane, and the scanner takes that
with the beat in the next cycle, where the unit view comes too late for the
compare. A field still open there is cut: its close carries the place of
offset 65,535 with the drop flag, and the builder sends only the field's
records whose deciding byte lies at or before it, none of them as the last.
A status whose three bytes do not all lie at or before the offset is cut the
same way and gives no record.

Events 4 to 6 are taken from the header beat of a record with chain index 0
on the record port. A field of more than 64 records (2,048 bytes) would
therefore count again at every 64th record.

2.2 Store banking
-----------------

Each store is rebanked on fakeram7_256x32 as bit slices of one address, in
place of the withdrawn 256x64. The 256x32 shape was chosen over 128x64 because
every macro of a store then takes the flow ID as its address, so the restore
path needs no bank select and no read multiplexer, and a macro has 75 signal
pins against 138. The bank map is given in the following table.

.. table:: Table 3: bank map

   ==================  =======================  ==========  =========================
   Store               Instance                 Macro       Bits
   ==================  =======================  ==========  =========================
   Context             u_context_store.u_bank0  256x32      31:0
   Context             u_context_store.u_bank1  256x32      63:32
   Context             u_context_store.u_bank2  256x32      95:64
   Context             u_context_store.u_bank3  256x32      127:96
   Capture             u_capture_store.u_bankB  256x32      32B+31:32B, B = 0 to 7
   FIFO (top)          u_record_fifo.u_bankB    256x128     128B+127:128B, B = 0 to 3
   ==================  =======================  ==========  =========================

2.3 Restore pipeline
--------------------

A segment's context reaches the walkers within 4 cycles of its descriptor at
the engine port, with one SRAM read cycle, as the following table gives.

.. table:: Table 4: restore pipeline

   =====  ============  ===================================================================
   Cycle  Stage         Work
   =====  ============  ===================================================================
   0      Port          Beat and descriptor registered
   1      Lookup        Flow ID drives both stores' address and the flow-valid vector
   2      Read          SRAM read data registered
   3      Select        Store data, or the initial state of an unwritten flow, merged with
                        the write-back buffer
   4      Walker input  Context valid at the walkers, scanner and builder
   =====  ============  ===================================================================

The context store has one port. Reads of the lookup stage take it first, and
a write-back waits in its own register for the next free cycle. Since
``in_tready`` is low in the cycle after every ``tlast``, a read comes at most
every second cycle.

2.4 Write-back buffer
---------------------

Per-flow state can be newer than the store, in the write-back buffer or in a
unit still working on an earlier segment of the flow. The buffer holds one
entry per segment in arrival order. An entry holds the descriptor, the
length and last three bytes, the start offset chosen at select and a 52-bit
parse state. It holds no capture bytes, which only the builder uses
(section 2.5). The fields of an entry are given in the following table.

.. table:: Table 5: write-back buffer entry

   ===================  ======  =====================  ==========================================
   Field                Bits    Written at             Used by
   ===================  ======  =====================  ==========================================
   Descriptor, slot     52      Lookup                 Views, write-back, buffer search
   Origin               4       Lookup                 Views, origin's result
   Length, received     13      Last beat              Builder view, write-back, next segment
   Tail bytes           24      Read stage of the      Write-back, carried match bytes
                                last beat, or select
                                below three bytes
   Start, fresh, ready  19      Select                 Views, write-back
   Parse state          52      Read stage, results    Unit view, next segment, write-back
   Latest, waiting,     4       Lookup, result,        Buffer search, origin's result, release
   stated, built                build
   ===================  ======  =====================  ==========================================

The buffer is searched once a segment, at the lookup stage, in the same
cycle as the store read. Only the newest entry of each flow is marked
latest, so the search compares the flow ID of the marked entries and finds
one entry at most. The new segment takes that entry as its origin and clears
its mark. A segment without an origin is its own origin and takes the
store's word, or the write register's while that holds the flow's newest
state (below).

Every segment keeps its own parse state. At the read stage it is restored
from the store, or copied from the origin's entry or the write register. A
result is registered on arrival with a one-hot entry select and written a
cycle later. A segment whose origin is taken by the same unit and has not
yet had its result waits for it. The origin's result is written into both
entries, and it takes priority over the copy in the same cycle. The origin
is therefore never held for its successor. A unit view reads the parse state
of its own segment, and a view of the cycle before the write takes the
registered result of the origin directly. An entry is stated once its own
result is written, or at allocation for a UDP segment or a segment without a
unit, which return none.

The expected sequence number and the next stream offset are not stored.
They are added from the sequence number, start and length by one adder pair
behind a single entry read port, which serves the read stage of a segment
with an origin and the write-back load. The read stage has priority, and a
write-back load in the same cycle waits one cycle. The expected sequence
number and the hint are compared with the new descriptor at the read stage,
so only the match, the offset and the tail are registered for select.

Every unit view is an AND-OR select over the entries, decoded from the
unit's segment number. The builder's view of the segment that its next
retire moves to is selected in the same way. The view of the segment being
built is not selected. It is a register of the builder, which takes the
other view at a retire, and the ingress applies the writes to its entry as
they are made, with an allocation seen from the read stage a cycle late, so
it equals a select of the entry in every cycle. Both values are formed ahead
of the builder's register, and the builder's retire picks between them in a
select module of its own, so the pick stays at the last gate of the
builder's loop and no path runs from the retire into the ingress's views.

A segment is written back when the builder has retired it, or passed it at
the retire before (section 2.7), and its entry is stated, in build order, one
at a time. Its entry leaves at the write-back
load, into a write register that holds the flow, expected sequence number,
hint, offset, tail and parse state until the store write is made. The write
register is searched beside the entries until then, as the flow's newest
state while no newer segment of the flow has taken it. A UDP entry leaves
without a write. The entry count that ``in_tready`` uses counts the head
entry free at the builder's retire, a cycle before its load, when nothing
can hold that load, because no segment of the flow reads the entry port in
the next cycle and the write register is free.

The earlier buffers had the walkers' backlog plus two entries (review,
section 1, finding R3), kept a written entry searchable for two more cycles
(review, section 2, finding S6), and held an origin until its successor was
built. The buffer has 9 entries. With the first-pass units and 32 beats,
9 entries keep the stall figures of 12 entries (0 extra stall cycles in the
workload run, tls unchanged), and 8 entries leave 2 extra stall cycles in
the workload run, where 8 segments of lane 0 wait for the builder's records
(run 42). The ``table`` run's lost HTTP Host record of run 5 was no fault of
the buffer (section 8.4).

The hazards and their handling are given in the following table.

.. table:: Table 6: write-back buffer hazards

   ===============================================  ==============================================================
   Case                                             Handling
   ===============================================  ==============================================================
   Segment of flow F looked up in the cycle of      The segment finds the entry, and reads it at its read stage,
   F's last entry's write-back load                 before the slot can be allocated again
   Segment of flow F looked up while F's store      The segment finds the write register, whose values replace
   write waits in the write register                the store's stale word at the read stage
   Origin's result arrives in the new segment's     The result is written into both entries, and takes priority
   read stage, or later                             over the copy from the origin
   Unit starts in the cycle its origin's result is  The view takes the registered result instead of the entry
   being written
   Origin and new segment taken by different units  Not continuing, since the hint differs. The new segment does
                                                    not wait for the origin's result and starts fresh
   Write-back load in the cycle of a read-stage     The load waits a cycle, since the read stage has priority on
   access to the entry read port                    the entry read port
   Entry counted free at the retire, before its     Counted only when the load cannot wait. A segment taken on
   load                                             that count is allocated a cycle after the load
   ===============================================  ==============================================================

2.5 Carried bytes
-----------------

An open field's last bytes at the end of a segment (the tail, up to 32
bytes) are the only capture data. The ingress keeps the last three bytes of
each segment for matches across the segment start. They are picked from the
last beat by a one-hot last lane and written to the entry at the read stage
of that beat. A segment under three bytes takes them at select, together
with the carried bytes of its flow. Both writes share one input, since
``in_tready`` is low for a cycle after every ``tlast`` and the two never
fall in one cycle.

The builder writes a tail to the capture store in the cycle after its
retire, from its two-beat window, which keeps the tail until it loads a
beat. While it builds a segment, the builder reads the capture word of the
next segment's flow in every cycle that the store is free, so the read of
the retire cycle serves the next segment at once. The macro's output is
valid for one cycle after a read only, so the word is taken into the
window's carried register as low beat -1, unless the window still keeps a
tail. A next segment of the same flow as the tail takes the tail from the
window instead, since its read came before the write. A segment that wants
beat -1 without it reads its flow again. The tail of a segment passed as a
tail alone is written in a cycle of its own after the passing retire
(section 2.7).

2.6 Beat buffer and walkers
---------------------------

Each beat of a segment that a walker or the HTTP scanner parses is written at
the lookup stage into the lowest free slot of the beat buffer, which holds 16
beats. Beats of segments without a parser hint are not written, since only
the matcher reads them, at the lookup stage. Each slot sits behind its own
clock gate and keeps the beat with its tag (segment entry and beat index) and
two need bits, one for the segment's unit and one for the record builder. A
slot whose bits are both clear is free in the next cycle, so the free mask,
not arrival order, decides which slots are reused. ``in_tready`` is taken
from a registered count of free slots that counts the beat at the lookup
stage and the beat just accepted. The count takes a slot whose builder
release is registered as free, because that release clears the need bit in
the next cycle. A walker's finish comes from a register placed with the
walker, across the engine, so the slots it frees count as one at most, added
at the three thresholds behind the count of the other slots. Counting every
slot that a finish frees stalls no bench run less. A walker's gap is zero
while it is between fields, so both walkers' gap ports carry the finish gap
in the retire cycle, and the count takes a finish's builder releases from
that cycle's registered gap compare, leaving out a slot written in that
cycle. The window's gap port is selected by a copy of the finish flag of its
own. The ingress registers the beat's segment entry at the port, so the slot
writes and their clock gates start from registers and not from the first-beat
flag.

The builder reads the buffer through its own port, by tag. The four walkers
share a second port. A walker asks for a beat by segment entry and beat
index, each slot compares its tag with every request, and the port grants one
slot a cycle in round robin. The grant and the one-hot select are registered,
and the beat is delivered to every window that asked for that slot in the
next cycle, together with the grant. Each window has its own register of the
granted slot's beat index, byte count and last flag, loaded in the grant
cycle, so its view logic starts from flops and not from the 16-slot select.
Neither port has an adder ahead of its select, which is an AND-OR multiplexer
over 16 slots.

A window learns of its grant only when the beat arrives, and in that cycle
its request register still holds the tag that was granted. The port leaves a
reader out of the round in the cycle after its grant, so a window takes at
most one beat every two cycles, and no window's request reaches another
window's registers within a cycle. An empty window therefore fills its second
entry a cycle later than with a combinational grant.

The need bits are cleared as the following table gives.

.. table:: Table 7: beat buffer need bits

   ============  ==========================================================================
   Bit           Cleared when
   ============  ==========================================================================
   Unit          The beat is delivered to the unit's window, which keeps its own copy, or
                 the walk moves past the beat, or the walk finishes its segment before the
                 last beat, which clears the bit of every later beat of that segment
                 (review, section 5, finding E5)
   Builder       The builder's free mask, registered in the buffer, releases the beat in the
                 cycle after the builder's decision, or a walker declares that the beat
                 holds no field byte. The beat of a tail alone is kept out of the free
                 mask's held slots and is freed by the builder's lent read of it
   ============  ==========================================================================

Each walker keeps a window of two beats and no other copy of a beat. A walker
asks for the next beat of its segment queue while an entry is free, so the
request is formed from registers alone, and a walk that moves past every beat
already fetched jumps straight to the beat of its position. Once the head
segment is fetched to its end, the next segment's first beats go into the
free entries, so a short query's successor is at hand at the retire. A fetch
ahead that has filled every free entry also asks in the retire cycle, through
one gate on a registered flag and the retire, because the retire frees the
head's entries before the grant arrives. A retire whose next segment is
already fetched to its end moves the fetch on to the segment after it. The
next segment's second beat is therefore delivered in the cycle after the
retire, in time for the second step of a walk that starts at the retire, such
as the step at byte 43 of a ClientHello after its record check. A retire that
leaves the head before it is fetched to its end, because the walk ends or its
position lies past the segment end, asks for the next segment's first beat in
the retire cycle. The ask goes to the read port through one multiplexer
selected by the retire and two registered flags, while the fetch registers
still name the head, so the beat is in the window two cycles after the retire.
Because a window is granted at most one beat every two cycles, the new head's
second beat is then asked for a cycle after its first arrives. A walk that
ends in its first step, such as a TLS segment that is no handshake record,
therefore leaves the next retire's ask free, and such two-beat segments take 3
walker cycles each. The second beat arrives in the same cycle as it would
without the ask, three cycles after the first. The buffer also gives each
window the end of one segment, registered from the tags of the slot that holds
the segment's last beat. A window asks for its head's end until it is known
and then for the next segment's, which the head
takes at the retire. A walk whose position lies past every byte of a segment
therefore finishes the segment without fetching its beats, and the fetch
moves on to the next segment once the need beat lies past the reported last
beat. The window keeps the flag of an end seen in an entry apart, since the
TLS walker saves a field that continues into the next segment from the
present bytes, and does so only when they run up to the segment end or when
the field lies past an end known from the tags. There is no landing register
and no early mode. The queue's head, next and later flags are registered from
its next pointers, so a walker decides a segment start from flops. A DNS
walker registers the compare of the view's segment with the queue's head and
next segments of the next cycle, so a start is decided from registered flags
and the view's own, and the queue's fill flags do not reach the walk
registers or the byte select's copies. The TLS walker's need beat is a
register loaded beside its positions. The DNS walker registers its need beat
from the walk registers, so it follows the position a cycle late, and a
retire clears it because the window and the buffer apply it to the next
segment at once. A late need beat is never past the true one, so it only
delays pops, skips and releases by a cycle. The DNS between flag is decoded
from the phase register.

The registered grant and the late DNS need beat add no stall cycle inside the
tolerance, and the workload run keeps 0 extra stall cycles at 1.994 export
cycles a record. Past the tolerance they add up to 118 stall cycles a run,
the tolerance run's going from 2,517 to 2,636 (run 54). Registering the TLS
walker's need beat the same way added 849 stall cycles to the tls run, so it
is not done.

The walk takes one field a cycle. The following table gives what is done in
the step and what is kept out of it.

.. table:: Table 8: walker step

   ==============  ==========================================================================
   Part            Work
   ==============  ==========================================================================
   Window view     Beat bases, segment end, end of the present bytes, valid flags and entry
                   roles, registered from the window's next state
   Step            Byte at the current position from the 64 bytes of the window, compared with
                   the distances to the limit, the message end and the next beat, which are
                   formed from registers beside the multiplexer, and the next position. The
                   DNS byte select takes the position's low bits from twelve copies of them,
                   and the TLS byte select from one copy for about 20 multiplexers of
                   each shifter step
   Pop, retire     Registered decisions of the next cycle. The pop drops the low beat once
                   the registered need beat lies past it and it is not the segment's last.
                   The retire follows the finishing step from a register, takes no step,
                   and drives the segment queue, fetch pointer, beats passed and the state
                   write-back to the ingress from registers
   Field events    Written in every cycle into the free entry of a four-entry queue. The
                   write pointer, count and head flag are formed for both values of the
                   push, which picks them at the last gate
   Segment start   From a view registered a cycle earlier and tagged with its segment. A UDP
                   query and a TCP segment of a new stream start in the cycle of the previous
                   retire, a TLS segment in that cycle or the next, and a TCP segment that
                   continues a stream in the cycle after the retire, or from a view taken once
                   the walker is idle
   ==============  ==========================================================================

A DNS walker reads a two-byte TCP message length in one step and the first
label of the name in the next. A TLS walker reads up to four field bytes a
step, and its low beat is popped in the next cycle when the next field
starts past it. Its first step also checks the handshake type at stream
byte 5, and the step of the server_name extension also reads the host name
length at ``p + 7``, whenever those bytes are in the window. A ClientHello
then takes its walk steps of the interface specification's table 1 plus
three cycles:
the record check, the step that finishes the segment without moving and the
retire. A ClientHello without server_name finishes in the step that finds
the end of its extension list, and that end test takes no cycle of its own.

The step that finishes a segment leaves the state to be saved in the walk
registers, a TLS walker its saved position in the read position, and the
retire takes the write-back from them a cycle later. No path therefore runs
from the byte select to the ingress, the segment queue or the window's
registers. A UDP query starts in the retire cycle and takes its first step
in the next. A TLS walker takes the view of its next segment while it walks
the current one, and after a retire the view of the segment after that. A
DNS walker moves its view to the next segment in the cycle that starts a
segment, so the view is at hand when a segment walked in one cycle retires.
The unit view carries the segment's origin, so a continuing segment whose
origin is the segment just retired takes the state from the walker, which
the view does not yet hold. A TLS walker takes it from its walk registers. A
DNS walker compares the origin in the retire cycle and takes the state in
the next cycle from a register that copies the saved state. The count of
beats passed, which the builder uses to release beats and issue records,
takes a pop one cycle late, and the builder registers it once more (section
2.7). Both delays only hold the builder back. A DNS segment that continues a
name starts with the name unopened at a restored position, which can lie
past beats that hold the name. While the builder holds no open field it
releases every beat below the beats passed, so the window passes no beat
until the walker has pushed the name's first event. The TLS walker needs no
such hold, because its need beat stays on the name's first beat until the
name is opened.

Each walker's field events wait in a queue of four entries, and the builder's
record queue holds four records. With two records the workload run stalled
the lane for 3 cycles (run 47), where a 13-beat DNS over TCP segment arrived
behind beats that the builder still held while its records waited for the
merger.

The event push stays in the step. Taking it into the queue a cycle later,
with room counted against the event in flight, delays every field event by
a cycle, and the workload run then stalled the lane for 1 cycle in its
second window with a record queue held, with the TLS walker's events alone
delayed as well as with all four.

2.7 Record builder
------------------

The record builder takes at most one field event a cycle from the unit that
owns the segment in build, and in the same cycle may issue a record or a
carried tail, load a beat into its window, release a beat and retire the
segment. The event is the late input of that cycle. Its work is therefore
prepared from the builder's registers and formed for each unit from that
unit's head event, and the unit select only picks among the results. Each
event queue keeps its head in a register of its own, which follows the entry
under the read pointer and the write into it, so the event starts at a flop
rather than behind the pointer's fan-out. The following table gives the
parts of the cycle.

.. table:: Table 9: record builder cycle

   ==============  ==========================================================================
   Part            Work
   ==============  ==========================================================================
   Record bounds   Each end a field can have (the kept last byte, each unit's event's last
                   byte, the segment end, the beats passed by the unit or its events) is
                   compared with the registered position and with two registers loaded
                   beside it, the position plus 32 and the wanted end (plus 31 for a DNS or
                   TLS field, else plus 32). Beats passed are compared with the beat of the
                   wanted end, and once the segment is received the wanted end must also lie
                   below the segment end, because a walker's need beat can lie past the
                   last beat. A closed field with 32 bytes or fewer left is measured by the
                   low bits of its byte count, and it needs the high beat when bit 5 of its
                   last byte differs from the position's. The results give, for each unit,
                   the issue, the byte count, the last record of the field and the need for
                   the high beat
   Window fetch    The window's beats are compared with the first beat of each operation
                   (opened field, tail, record) before the operation is chosen. Each
                   operation's load is formed from these compares, and the choice and
                   the cycle's issue only pick and gate it
   Beat release    The builder compares each slot's tag with its release limits and sends a
                   free mask of 16 bits, which the beat buffer registers and applies to the
                   slots' builder need bits in the next cycle
   Builder port    Read by tag (segment entry and beat index) registered in the previous
                   cycle. Each slot compares its tag, and the one-hot hit selects the data
   Window load     Each window register has one source, so the cycle's load decision only
                   enables the clocks and sets the roles of the registers
   Retire          Formed for each unit and picked by the one-hot unit in 11 copies. Each
                   copy selects one group of next-state values that were formed with and
                   without a retire
   ==============  ==========================================================================

A field opened in a cycle issues no record in that cycle, because every
bound is taken against the registered position. Its first beat is loaded in
the opening cycle, or the tail's beats if the event also finishes the segment
short of a record. A record loads its high beat whenever its first byte is
not beat aligned, before its bytes are known to reach it.

A close that comes with the drop flag cuts the field at the close's last
byte: a record issues only while that byte lies 32 or more bytes past the
position, no record is the field's last and no tail is written. The HTTP
scanner cuts a field this way at the offset limit. A DNS walker cuts a name
this way at the label length whose step passes the limit, so the records
that end below that byte still leave. A continued name that is not yet
opened is opened by the same event, for its carried bytes.

A record that leaves only a tail in a finished segment issues the tail in
the same cycle and retires the segment, when the tail's beats stay in the
window once the record's low beat is dropped: the high beat becomes the low
one, as in a load from the high beat. A one-beat segment that continues a
field then takes two builder cycles, the take of its event and the record
with its tail, which is the lane's rate. With the tail in a cycle of its own
and the window's move before it, such a segment took four cycles, and two
HTTP flows in turn in one-beat segments filled the 9 segment entries.

The window holds the beats from the buffer in a pair of registers and the
carried bytes, read from the store or forwarded from a kept tail, in a
third, the carried register. A beat from the buffer is written into the
pair register that does not hold the high beat. A high beat taken as the
low one keeps its register, and the two registers of the pair swap roles.
Each 64-bit group of the window has its own registered copies of the flag
for the high register of the pair and of a one-hot select of the low beat
(pair register 0, pair register 1 or the carried register), so the aligner's
inputs are one AND-OR level from flops. Each group also has its own copy of
the kept tail flag, which chooses the carried register's source between a
kept tail and the capture store.

A tail may need the beat behind the high one as well. In a two-beat segment
that continues a field with one record, the carried bytes and beat 0 give
the record, and beats 0 and 1 the tail. While the low beat is the carried
bytes, the pair register that does not hold the high beat lies outside the
window, so it takes the port's beat whenever the port names the tail's high
beat, without waiting for the issue. The tail leaves only at the retire,
when every beat of the segment is in the buffer, so the port's hit is not
checked, which keeps the buffer's tag compare out of the retire. An
assertion checks the hit at every such tail. The record then issues the tail
and retires the segment in its own cycle, and the high beat and the port's
beat become the low and high ones. Such a segment takes two builder cycles,
and one with two records takes four (take, record, window move, record with
tail). Each is two cycles a record, the cost that table 1 of the interface
specification gives. A builder that has caught up with the HTTP scanner may
take the segment's open and finish as two events, and the segment then takes
up to five cycles. That happens only when no segment was waiting for the
builder, so the cycles come out of its idle time. Without the load the
window's move and the tail took two cycles more, and three HTTP flows in
turn in 40-byte segments needed four builder cycles for every three lane
cycles, which stalled the lane for 13 cycles inside table 1.

The beat index of the builder port is chosen a cycle before the load, from
that cycle's work. While a field is open it names the beat behind the one
just loaded or held, which is the next record's high beat after a record.
Once the field is done it names the head event's first beat, or the unit's
present beat while no event is queued. A continued field names beat 0,
because its low beat comes from the carried bytes, and beat 1 once beat 0 is
loaded beside them, so that the port holds the tail's high beat in the
record's cycle. A retire names the first beat of the event that heads the
next segment's unit in the following cycle. Each event queue gives the first
beat of the event behind its head as well as the head itself, so the beat is
that of the head event, or of the event behind it when the retire cycle pops
the same unit. An event pushed in the retire cycle is not at hand, and beat 0
is named instead. A load whose beat was not named waits a cycle and names it.
With these guesses the workload run has no extra stall cycles and the export
keeps its rate of one record in 2 cycles.

Each candidate index is counted before the late choice among them, so no
adder follows that choice. The port's paths run from flops through the tag
compare and the AND-OR multiplexer to the window's registers in every cycle.
The port compares the slots' tags with a copy of the segment register of its
own, because the ingress's views pull the builder's segment register away
from the beat buffer.

The cycle's decision is formed once for each of the five units from that
unit's own head event and valid flag, and once more for a segment without a
unit. Each of the six forms takes the event's flags, compares its last byte
with the position and the position plus 32 and its beats passed with the
wanted end's beat, and gives the record's issue, the tail's issue, the end
of the field, the retire, the record's byte count and its byte mask. It also
gives the first beat of a field that the event opens, that beat's compares
with the window's tags and the test for a tail loaded at the opening. A
one-hot copy of the unit select, with a sixth bit for a segment without a
unit, picks among the six results at the end of the cycle, so no unit select
stands ahead of the compares. The start fields and the rest of the event are
still selected by the unit, since they feed only the next field state, the
beat release, the port's index and the record's data. The units' tail tests
at an opening take the segment length from a register copy of their own, so
their compares stay off the view register.

The builder's view is a register of the builder, loaded with the next
segment's view at a retire and otherwise with its own value as the ingress
updates it (section 2.4), so the builder's cycle starts at flops beside its
logic. Its unit is also kept one-hot in registers of its own. Three copies
select the event's flags, its start fields and the rest of the event, and
two copies with the bit for no unit pick the decisions and the record's
byte count and mask. Every unit but the HTTP scanner is a DNS or TLS
walker, so a register beside the unit holds the event's kind class, and a
register beside the field's kind holds the class of the open field. The
terms that start the cycle (ready, owned, the enable of the event take and
the unit's copies) have registers of their own, loaded through a small pick
from the ingress's values and the builder's next state. That pick has its
own copy of the retire, so the view's wide pick and its select tree stay
off these paths. The state registers' enable has its own copy of ready. The
unit of the segment after the one in build is kept one-hot in the ingress
for the index named at a retire. The ingress keeps the registered retire
(``moved``) only for the write-back, the skip below and the view of the
segment after next.

A segment without a unit has no beats in the buffer and no events, so the
builder passes over it. The builder keeps the segment that its next retire
moves to in a target register, picked by the retire like its segment
register. Without a retire the target is the segment after the one in
build, or the one after that when the ingress finds the segment in between
received, selected and without a unit, and neither of the two is the head
entry, which is then built and waits for its write-back. After a retire it
is the segment after the new one. The ingress selects the next view and
unit by the target register, and the units' progress is compared with it,
so the skip adds no gate to these paths, and the segment registers take the
target without an adder. At a retire that skips, the ingress marks both
entries built. A one-beat HTTP request with two records and a one-beat
segment without a hint in turn thus take the builder 4 cycles a pair, the
lane's rate, where the segment without a hint took a fifth cycle of its own
and stalled the lane once in every 4 cycles.

An HTTP segment that the scanner reports empty is passed over the same way.
The ingress shows its entry without a unit from the cycle after the report,
and the builder's own view drops the unit in that cycle, before the
scanner's next slot can show a head. The beat buffer clears the builder need
bits of the entry's beats at the report. A one-beat HTTP request with two
records and a one-beat segment that continues a parsed stream in turn thus
take the builder 4 cycles a pair, the lane's rate.

A segment that the scanner reports as a tail alone (section 2.1) is passed
over in the same way, skipped at the retire before it or retired at once
while it is in build, and its tail is written afterwards in cycles that need
no take or record. The new tail is the aligner's output over the flow's
capture word as the low beat and the segment's beat as the high one, shifted
by the segment's length. The word and the beat are held in two registers of
their own, each behind a clock gate enabled from a registered flag, and each
aligner input group selects them by a registered copy of the write flag. The
window's registers and clock gates are therefore left as they were, and the
retire gains only the picks of the port's tag registers. The cycles after
the passing retire R are used as follows.

* R+1: the capture store reads the flow's word. When the window's tail of
  the retire is written in R+1, the word is that tail if it is the flow's,
  and is otherwise read a cycle later. The port's tag registers are loaded
  with the segment's entry and beat 0.
* R+2: the word is registered. The port lends this cycle to the segment's
  beat, which is registered and freed, and the builder's own loads from the
  port wait a cycle.
* R+3: the aligner forms the tail from the two registers and the capture
  store writes it. No record issues and no kept tail is moved in this cycle.

No segment retires while a tail is pending, so no other tail is written and
no later segment reads the flow before the write. A read of the flow made at
the passing retire for the next segment is dropped, and a kept tail of the
flow in the window is not used from the pass and is given up at the write. A
segment of the flow in build takes the new tail from the aligner as its
carried bytes in the write cycle, as it would take a store read. A one-beat
HTTP request with two records and a tail alone in turn thus take the builder
4 cycles a pair, the lane's rate, because R+2 falls on the next request's
first record, which needs no port read, and R+3 on the take of its target.
With the piece's event taken instead, the pair took 6 builder cycles and the
lane stalled. The ingress does not skip a tail alone behind another one in
build, so two in a row take the builder about as many cycles as two one-beat
segments with events.

The view, the terms that start the cycle, the field state, the window's
tags, the builder port's index, the segment registers and the free mask are
each formed with and without a retire and picked by it in select modules of
their own, so the retire is the last gate ahead of their registers. The
field state's quarters that hold the position, its bounds and the record
count are also formed with and without the record's issue, and three issue
picks of their own select them beside the retire. The retire is picked from
the six decisions in 11 copies, one for the pick of the terms that start the
cycle, one for each quarter of the view's pick and of the field state's
pick, one for the rest of the builder and one for its ports. A record and a
wanted tail never meet in one cycle, which an assertion checks, so an issue
that ends the field leaves no tail waiting. The record queue's free slot at
the write pointer takes the cycle's record whenever the segment is ready,
and the issue only moves the pointer, so the slots' clock gates are enabled
from registers.

The units' progress (valid flag, segment and beats passed) is taken into
registers of the builder a cycle late. It is compared ahead of them with the
segment that the builder will hold in the next cycle and picked by that
segment's unit, with the retire's pick at the last gate. A unit popped in a
cycle shows no progress in the next, because the HTTP scanner's queue has no
head in the cycle after a pop. Progress therefore releases beats and issues
the records of an open field a cycle later than the unit reports it.

A popped head that opens a field and leaves it open (no close, drop or
finish) is the exception, and its unit's progress for the segment in build
is kept. The HTTP scanner puts a close of that field below the beats passed
into the same event as the open, and a walker's queue refills its head in
the cycle of the pop, so no event of those beats is missed. A field
continued from the previous segment then issues its first record in the
cycle after its open, and a segment of 16 beats that fills the beat buffer
keeps one record in 2 cycles across its start. Without the kept progress
that record waited two more cycles, and an HTTP target in 512-byte segments
took 34 cycles for every 16 records. The kept flag is formed from the head
event's registered flags, beside the pop, and adds no gate to the take.

The free mask comes from the end of the builder's cycle, behind its issue
and retire, and the beat buffer registers it before the need bits, so a
beat that the builder releases is free two cycles after the decision. A slot
that a walker frees in the meantime may be written again, and the write
takes precedence over the registered release. The buffer's count of free
slots for ``in_tready`` takes the registered release as free, so the lane
sees a released beat's slot a cycle after the decision, as it did before the
mask was registered. The count's slot term gains one input from a flop,
beside the walkers' finishes that already end that path.

With the walkers' registered grant and late DNS need beat, the release
counted only from the need bits left 1 extra stall cycle in the workload
run's second window. The builder held 14 beats behind a full record queue,
and the buffer reported 2 free slots while its registered mask already held
2 more, so ready fell for a cycle with a beat at the lookup stage and one
accepted. With the registered release counted, the workload run keeps 0
extra stall cycles, every window of the testbench inside the tolerance of
table 1 of the interface specification keeps none, and the export keeps its
rate of one record in 2 cycles.

3 Clocks, resets and modes
==========================

The clocks are listed in the following table. SDC clock names equal the port
names in both modes.

.. table:: Table 10: clocks

   ===========  ==========  ====================  ===========================
   Clock        Period      Uncertainty (setup)   Relation
   ===========  ==========  ====================  ===========================
   core_clk     0.960 ns    30 ps                 Main clock
   fabric_clk   4.0 ns      120 ps                Asynchronous to core_clk
   both, shift  10.0 ns     as above              Tester clocks
   ===========  ==========  ====================  ===========================

Hold uncertainty is 8 ps on every clock. The modes are ``func`` (scan_en and
test_mode at 0) and ``scan_shift`` (both at 1, 100 MHz). Sign-off times setup
at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV derates, and with
10% in place of 5% on the typical-only fakeram views.

Each asynchronous reset enters a reset synchronizer in its own domain. The
fabric reset's output passes two more flops before it drives any synchronous
reset. The core reset is spread as a tree. Its synchronizer stands at the
``core_rst_n`` pin and clears a regional copy for each lane slice, the export
slice, the merger with the record FIFO, and the core registers, and each copy
passes two more flops in its region before it drives any synchronous reset.
A copy is cleared asynchronously and released on the edge after the
synchronizer, so the tree adds one cycle to the release and none to the
assertion. Every reset wire across the die then runs from one flop to the
next without logic between, so it has a cycle of its own. The lanes' ``tready``
and ``exp_tvalid`` are forced low from their region's copy. Every flop other
than those of the synchronizers and the copies has a synchronous reset,
because ASAP7 scan flops have none. Each engine has a reset register of its
own, which takes the first stage flop of its lane's region, so the engines
and the top leave reset on the same edge. Synthesis flattens the top and
merges flops with the same inputs, which left one reset register for all
four engines, so the copies, their stage flops and the engines' registers
are kept. The keyword
table's master copy sits in the core domain, and AHB accesses reach it through
a four-phase handshake with held data. When a fabric reset cuts a request
before its acknowledge, the core raises the acknowledge at once and holds it
until the access has ended, so the next request waits for that access. An
address phase that arrives while the fabric reset is being released is held
and served after the release. The hold outlives a low synchronizer output
only in the two cycles after its address phase, so a hold that a new fabric
reset meets, or a state that comes up as HOLD at power-up, returns to idle
during the reset.

4 Floorplan
===========

4.1 Engine
----------

Beats enter at the engine's south edge and flow north. The outline follows from
the first synthesis at 53% utilization (cells with scan flops plus macros, over
the core), with room for the hold buffers that each SRAM input needs. The
twelve macros stand in mirrored face-to-face pairs (MY and R0) that share one
pin channel, in one column of three pairs along each long edge. The context
pairs are the southern ones, next to the port register and restore logic, and
the capture pairs lie north of them next to the record builder. The lane pins
are on the south edge in the lane's order, and the record, configuration,
clock and test pins on the north edge. Engine signals route on M2 to M6.

4.2 Top
-------

The top is a 2:1 rectangle with its long edge to the south. From west to east
the four engines stand in one row in lane order, with channels of 10 um, and
the merger column at the east end holds the merger and the export slice with
the four 256x128 macros in one column against its east side, their pin edges
facing west to the merger. A south strip holds each lane's register slice
under its engine, so no lane crosses another engine. A north strip carries the
record buses east to the merger, the configuration broadcast and the event
wires, with the AHB-Lite block, table and counters at its west end. The
broadcast is registered again above each engine, and engines 0 and 1, the
farthest from the merger, send their records through a register slice
(section 8.9). Top
signals route on M2 to M7, with M7 alone over the engines. M8 and M9 carry
power.

4.3 Top back end
----------------

The top is laid out around an abstract of the engine and one Liberty model
of it a corner. Its outline follows from the abstract, so it moves with the
engine's size. The height is the south strip, the engine and the north
strip with the core margins, or the column of FIFO macros described below
with its halos where that is taller, and the width is twice the height. The
engines stand at a pitch of their width plus the 10 um channel, snapped to
a grid of 0.432 um that both the sites and the M5 tracks hold, and the
merger column takes what the row leaves at the east end, from 50 to 100 um.

The revised engine's abstract is 139.536 x 289.440 um (the clock-tree
database of run 47). It is shorter than the FIFO column of four 84.0 um
macros at an 86.40 um pitch (347.52 um with halos and the column's grid),
so the column sets the die's height of 349.92 um and the width of
699.84 um. The north strip takes the height above the engine row, 44.28 um.
The engines stand at a pitch of 149.904 um with channels of 10.368 um, and
the merger column is 90.33 um wide (run 49).

The north strip is at least as high as its wires need. Over engine 3 it carries side
by side the four record ports of 195 wires (192 data bits, last, valid and
ready), the configuration broadcast of 39 wires and the four engines' 8 event
wires, 851 wires in all, each counted by the floorplan stage from the
engine's abstract. They run along M4 and M6, and M2 is left to the strip's
own cells and their pins. Global route derates every layer by 25%, and the
grid's M6 straps (two of 0.544 um with 0.096 um between them every 5.4 um,
section 5) take 23.7% of M6, as the following table shows.

.. table:: Table 11: north strip tracks

   =====  ========  ==============  ============  ===============
   Layer  Pitch um  Tracks per um   After 25%     After straps
   =====  ========  ==============  ============  ===============
   M4     0.048     20.8            15.6          15.6
   M6     0.064     15.6            11.7          8.9
   Sum                                            24.6
   =====  ========  ==============  ============  ===============

The strip thus needs 851 / 24.6 = 34.6 um. Around the revised engine it has
44.28 um, since the FIFO column sets the height. Around the first pass's
engine (315.90 um high) the wires set it, at 35.10 um once the die's height
was snapped to a row pair, for a die of 734.400 x 367.200 um (run 45).

The FIFO macros stand in one column against the merger column's east side,
bank 0 to the south, each turned so that its pin edge faces west, with the
two macro halos between neighbours (a pitch of 86.40 um). The merger, the
record FIFO's control and the export slice take the 72.5 um west of them, so
the write data run from the merger's register east into the pins, and the
read data leave from the same edge. Left free, the placer spread the
merger's pipeline along the north strip towards the engines, and the write
data reached the macros over a 1 mm detour (run 37). Global placement
therefore keeps these three blocks in a fence over the merger column. Only
registers keep their module's name in the flat netlist, so the fence takes
their registers by name and the gates of their input cones by connectivity,
each gate only while every load it drives is inside the fence, a FIFO macro
or an export port (4,215 registers and 10,941 gates, 2,553 um2, run 44). The
fence is removed after global placement, since repair and clock buffers
join no group and the legalizer would push them out of it. Detailed placement then checks that every write data net keeps
all its cells in the column.

No cell stands in the channels between engines, which carry only the
supply straps: the macro stage cuts every row narrower than the widest
channel allowed (12 um), which also drops the slivers beside engine 0 and
east of the FIFO column. Repair set long-wire repeaters on straight lines
between the engines' record pins and the merger's input registers, partly
over engine 3, and legalization moved 297 of them, with clock tree buffers,
into the channel between engines 2 and 3. Their nets ran 20 um down the
channel and back, and global route overflowed 4,623 times there (run 44).
Without the channels a cell set over an engine can lie up to half the
engine's height from a legal site, so legalization may move a cell up to
600 um.

The stages after placement are given in the following table.

.. table:: Table 12: top stages after placement

   ===========  ===================================================================
   Stage        Work
   ===========  ===================================================================
   4_cts        Region clock trees on a placed trunk, balanced at WC and BC
   4_repair     Design repair, setup repair at WC, hold repair at WC and BC
   5_grt        Global route, overflow by layer, usage by region; slew,
                capacitance and setup repaired on the global-route parasitics
                and the changed nets routed again
   5_route      Detailed route on M2 to M7, started only without overflow
   5_eco        Repair on the extracted wires, the changed nets routed again
   5_fill       Filler cells
   6_final      Final database, DEF, netlist, SPEF, routed timing at WC and BC,
                GDS and the top's own views
   ===========  ===================================================================

The engine row blocks the middle of the die, so the core clock's registers
fall into six regions: the north and south strips, each split at the clock
port, and the merger column, split at half the die's height. The engines'
pins and the FIFO macros are taken off the clock net. A trunk of BUFx12f at
most 80 um apart runs from a root at the clock port along the north strip
and down the merger column, and each region, each FIFO macro and the
engines (through an H from the root) get a tap of their own. The tree
builder then builds each region's tree from its tap, and BUFx4 delay
buffers ahead of the early taps bring every group to the same mean arrival
at WC and BC. An engine's pin is balanced against its port registers'
latency, which the script holds as 565 ps at WC and 392 ps at BC, the
count-weighted mean of the revised engine's input and output registers
(the clock-tree database of run 47). These two figures must follow the
engine. The stock tree builder (``cts.tcl``, with the FIFO macros hung on
the leaf that clocks most of their write data registers) spread the
registers' arrivals over 636 ps on the placement of run 49, against 42.4 ps
with the region trees.

Clock wires are estimated on M5. Hold is repaired to 10 ps, because a model
written with input drivers reads hold up to 25 ps better than flat timing,
with the kit's hold buffers (HB1xp67 to HB4xp67), which give a lane input's
60 to 75 ps in one cell. Hold buffers may add at most 10% to the instances
after the tree and 2% in the repair on extracted wires. Run 55 met hold at
WC and BC after the tree with 3,641 of them.

Over the engines the abstracts block M1 to M6, so only M7 passes. Fill uses
filler cells alone, since decaps added after routing can break spacing to the
wires. The GDS is merged in KLayout (``scripts/merge_gds.py``, as at the
engine) from the DEF, the cells' GDS and the engine's GDS, which holds its
own copies of the kit cells: a cell read again replaces the earlier copy,
since adding its shapes to it drew every kit cell twice and made the
engine's cell differ from its library (run 41). A path that ends in a
segment shorter than its half width and without extension loses its last
point before KLayout reads the DEF, since KLayout's reader joins such a path
and drops the end that the database's segment before it covers with its
extension (four wire ends of run 41's top). The engine's GDS must exist,
and a cell without layout stops the merge. The fakeram macros have no GDS in
the kit and stay empty cells. The top's own views are an abstract and one
Liberty model a corner, each written in a session of its own from the final
database and its SPEF, with the input drivers left out of the SDC.

The row check measures each channel between engines and engine 0's distance
from the core's west edge against 12 um, and reports the strips. The clock
report gives the insertion delay and skew of the top's registers, FIFO macros
and engines at WC and BC, each corner in a session of its own. The congestion
report sums the global route's guides by layer over the north and south
strips, each channel, the merger column and the engines, against every track
of the region.

4.4 Top scan
------------

Each level has its own chains on its own pins. The engines keep their 8
chains each, stitched in the engine's layout, and ``scan_in[8e+7:8e]`` and
``scan_out[8e+7:8e]`` of the top are wired to the pins of engine ``e`` in
the RTL. Their pins on the top's north edge stand straight above the engine's
own. The top's own flops form chains 32 to 39. The engines' chains are not
concatenated into the top's, because on the first pass an engine chain held
2,973 or 2,974 flops (run 40) and a top core chain 1,232 or 1,233 (run 41),
so a joined chain would lengthen the shift by about 40%. ``scan_en`` and
``test_mode`` are shared by the top and all four engines.

In the engine the flops are cut into 8 vertical strips of equal count after
global placement. Within a strip the flops of each clock gate stay
together, so that a chain passes between gated subtrees about once a gate.
The gates whose flops centre in the strip's west half come first, north to
south, then those of the east half, south to north, and each gate's flops
are walked by nearest neighbour from the chain's last flop. The beat
buffer's slot gates each drive flops spread over most of the core, so the
links still add about 15% to the placed wire (run 40).

Scan is added in the layout, as in the engine. After the power grid the
stage ``2_scan`` rebuilds every DFFHQN flop as its SDFH twin with ``SE`` on
``scan_en``. The four flops of the two reset synchronizers and the seven
regional copies of the core reset keep their asynchronous reset and stay off
the chains, since no ASAP7 scan flop has a reset. The top has no clock
gates. The stage fails on any other register without a scan twin and on a
clock gate whose ``SE`` is not ``scan_en``.

The chains are stitched in ``3_gpl`` after global placement. No chain
crosses clocks. Each clock gets its share of the 8 chains in proportion to
its flops, rounded down but at least one, and chains left over go to the
largest remainders. Within a clock the flops are cut into vertical strips of
equal count, one a chain, and each chain runs south down the west half of
its strip and back north up the east half, so both ends lie near the test
pins at the middle of the north edge. A chain whose last flop would be the
first stage of a synchronizer ends on the flop before it. The stitching
stage fails when the split differs from the one that the settings and the
SDC give, which is 7 chains on ``core_clk`` and chain 39 on ``fabric_clk``.

The chains of the first pass's final top are given in the following table,
as the shift simulation traced them (run 41). The top around the revised
engine has not been traced.

.. table:: Table 13: top scan chains

   ======  ==========  ======================================
   Chains  Clock       Flops a chain
   ======  ==========  ======================================
   32-38   core_clk    1,232 or 1,233
   39      fabric_clk  105 (a share under one chain, raised to 1)
   ======  ==========  ======================================

``scan_en`` drives about 8,700 scan enables (run 21) and the four engines'
pins, and changes only at the 10 ns tester clock. The flow's constraints therefore bound
it to 6 ns from the port in place of one core period. That is the 10 ns
shift period less the shift mode's 4 ns input delay. Hold is still repaired
on it.

5 Power grid
============

The engine has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6. The top has the same grid in its own regions, M7 straps that join M8 to
the engines' and its own M6, and M8 and M9 straps with its supply pins on M9.
Each channel between engines holds at least one M7 strap of each net.

The top's grid keeps the 1.08 um halo beside the engines and the FIFO macros,
but only one row pair of 0.54 um above and below them. A rail on the edge of
the grid's keep-out gets no via stack, so with the full halo the outer rail
of the row next to each engine would meet M5 only in the channels, about
160 um apart. Every rail of the strips, channels and merger column thus meets
an M5 strap at least every 5.4 um, and no strap below M7 lies over an engine.

The 3% static drop is shared as 1.5% inside each engine and 1.5% from the
top's pins to the engines' pins. IR analysis assumes 1.5 mW for each 256x32
and 4 mW for each 256x128, each reading every cycle.

The top's share is set by M7 to M9 and, in the strips, by M5 and M6, sized
as the following table gives. Each strap of the table is one net's, with
the other net's strap beside it at the spacing given.

.. table:: Table 14: top straps

   =====  ==========  =====================  =============  ================================
   Layer  Direction   Width, spacing, pitch  Run 41         Use
   =====  ==========  =====================  =============  ================================
   M5     vertical    0.120, 0.072, 2.7 um   0.120 at 5.4   Rails to M6 in the top's regions
   M6     horizontal  0.544, 0.096, 5.4 um   0.288 at 5.4   Lowest pair a row pair above the
                                                            engines' keep-out
   M7     vertical    0.544, 0.256, 10.8 um  0.544 at 21.6  Engines' M6 pins to M8, 13% of
                                                            M7's tracks
   M8     horizontal  2.000, 1.000, 6.0 um   1.600 at 21.6  At M8's maximum width
   M9     vertical    4.400, 1.000, 10.8 um  1.600 at 21.6  Supply pins under the bumps
   =====  ==========  =====================  =============  ================================

Most of run 41's drop (6.16%) was spreading in M8 and M9 around each bump.
The first pass's engine draws 233 mW at default activity (run 40), 333 mA a
net over its 153 x 316 um, or 6.9 uA a um2, and a bump of one net feeds 2 x 43.2 x 43.2 = 3,732 um2 of it, 26 mA.
M8 and M9 act as a sheet of the strap's resistance times the pitch over the
width: M9 at 0.356 ohm a square, 1.6 um every 21.6 um, is 4.8 ohm a square
along the straps, and M8 4.5 ohm across them. Current I spreading in a sheet
of R ohm a square from a pad of radius r to the edge of a share of radius R
drops about I R / 2 pi x (ln(R / r) - 1/2), here 26 mA x 4.1 / 2 pi x 1.65
= 28 mV (R 34.5 um, r about 4 um). M9 at 4.4 um every 10.8 um gives 0.87 ohm a square and M8
at 2.0 um every 6.0 um 1.01, with M7 in parallel to M9, which brings the
estimate under 5 mV. M8 at 6.0 um also shortens each M7 run between its
straps, whose drop grows with the square of the run, to 0.3 mV, and M7 at
10.8 um halves the current in each via stack onto the engines' M6 pins. The
crossings at 21.6 um, where the engine's own check is fed, remain among
them. Loaded with the engines alone, the first of these grids (M8 at 7.2 um
and M9 at 4.0 um) read 0.79% on VDD and 0.91% on VSS (run 44).

The strips hold the top's own logic on its own rails, M5 and M6, and the
bumps stop 43 um short of the north edge, so the north strip is fed from
one side. With the first grid on run 44's placement the drop peaked at
2.21% (15.5 mV) in the strip above engine 0, whose rows there hung on M5
stubs below the first M6 strap 5.6 um up. M5 at 2.7 um doubles the via
stacks from the rails, M6 at 0.544 um doubles the cuts to M5 and M7, and the
lowest M6 pair now lies a row pair above the engines' keep-out. With the
grid of table 14 the placed top of run 45 reads 0.94% on VDD and 1.02% on
VSS. The drop of a final top with this grid has not been read.

5.1 Static IR check
-------------------

``make check-ir-engine`` and ``make check-ir-top`` hold each level's worst
static drop on VDD and on VSS to its share of 1.5% of 0.7 V, which is
10.5 mV. Both run flow/common/check_ir.tcl in OpenROAD on the level's final
database, or on the database that ``IR_ENGINE_ODB`` or ``IR_TOP_ODB`` names,
and ``IR_LIMIT_PCT`` sets another share. The check fails with a FAIL line and
a non-zero exit when a drop is over the limit. It also fails when the
analysis stops, when the IR report of a net is missing, or when one of its
lines does not read as a number.

The load is the power that OpenSTA gives every cell and macro at TT, with
placement estimates of the wires. The activity is OpenSTA's default. Every
input toggles 0.1 times a period of the fastest clock with a duty of one
half, and this is propagated through the logic and the registers, while
each clock toggles at its SDC period. The SRAM and FIFO macros draw what
their Liberty views give, about 2.9 mW each at the core clock. That is more
than the 1.5 mW assumed above for a 256x32 and less than the 4 mW for a
256x128. M8 and M9 have no resistance in the platform, so the check gives
them the extraction rules' values, as the top's grid stage does.

Each level is fed as it is fed in the chip, as the following table shows.

.. table:: Table 15: supply points of the IR check

   ==========  ==================================================  =======  ================
   Level       Supply points                                       Pitch    Size
   ==========  ==================================================  =======  ================
   ame_engine  Crossings of the top's M7 straps with each M6 pin   21.6 um  0.544 um square
   ame_top     Bumps on the M9 straps, VDD and VSS in a            43.2 um  16 um pad
               checkerboard, each on the nearest strap of its net
   ==========  ==================================================  =======  ================

The engines enter the top as abstracts whose timing models carry no power.
Each engine therefore draws the total power from the engine's own check
(build/flow/ame_engine/reports/ir_drop.rpt, or ``IR_ENGINE_MW`` in mW),
spread evenly over the points where the top's M7 straps cross its M6 pins.
These are the points that the engine's check is fed at, so the two shares
meet there. Without this step the analysis would draw each engine's current
at the middle of its pins, and the pins' own drop would be counted twice.

The report in each level's reports/ir_drop.rpt gives the supply points, the
power, the worst drop of each net and its share. The supply points and the
voltage at every cell terminal are written beside it, and the log names the
cell terminal with the worst voltage. ``make check-ir-bad-input`` builds a
block of 3,840 flops on the engine's grid in which all but the west pair of
M5 straps are cut (tests/cases/ir_cut_straps.tcl), and CI requires the check
to fail on that block's measured drop. With its straps the same block
passes.

The check stands in for a static figure until sign-off's ir check can run,
which loads the grid with the activity of the workload run on the final
netlist. It does not cover dynamic drop, current density, the package and
the bumps' own resistance, the effect of the drop on timing, or a
difference in power between the four engines. It also does not see the
engine's grid from the top, because each engine is a set of current sinks
at its pins there.

6 Timing budgets
================

A core-clock stage has about 750 ps of logic after uncertainty (30 ps), clock
to output and setup of an ASAP7 flop at SS (about 90 ps together) and the 5%
derate (about 45 ps). The walker loop needs about 400 ps at SS for a 64-to-1
byte multiplexer, an 8-bit add and a compare. The SRAM read cycle takes about
240 ps of clock to output plus the wire and the select multiplexer. Every
lane, export and AHB-Lite port is registered at the top's edge. The port
budgets of both levels, counted from the mean clock arrival, are given and
derived in the timing constraints, sections 2 and 3.

7 RTL freeze
============

The RTL was frozen at 871e407 for the first full pass (runs 39 to 41). The
freeze was lifted for the engine revision of section 8, because the first
pass left the engine at 124,960 cells by sign-off's size count against at
most 81,000 (run 40), its global route at 78,630 overflow before rip-up
(run 39), and its placed register-to-register slack at -716.2 ps (run 40).
The top's RTL changes only where the engine's ports change or a listed fault
needs it. Every RTL change names its reason from a report, a review or a
failing test in its commit.

The outlines of the first pass are given in the following table. The
engine's core held the first synthesis at 53% (cells with scan flops plus
macros), and the top is twice as wide as it is high around four engines of
that outline. Both were derived again from the revised engine's synthesis
(section 8.8).

.. table:: Table 16: outlines of the first pass

   ==========  ===================  ===================  =====================================
   Level       Die (um)             Core (um)            Source
   ==========  ===================  ===================  =====================================
   ame_engine  152.928 x 315.900    150.768 x 313.740    137,482 cells, 47,237 um2 core at 53%
   ame_top     736.560 x 368.280    734.400 x 366.120    Engine row 646.920 um, merger 73.480 um
   ==========  ===================  ===================  =====================================

Both come from the floorplan stage of run 39 (``make place-engine`` and
``make place-top`` at c114663).

8 Engine revision
=================

Most of the first pass's cells held or selected beats, to absorb the rate
limits of the first table 1 of the interface specification: the 32-beat
buffer (27,641 cells at synthesis), four walkers with two-entry rings and
landing registers (35,105 cells for the three DNS walkers, 15,987 for the TLS
walker), the HTTP scanner with 16 beats in flight (10,597) and the ingress
with 12 segment entries (18,562), all in run 39. The revision kept every
unit, both stores and their bank map, the 4-cycle restore, the ports and
their names, the record format and rate, three DNS walkers and ``KW_COUNT``
8. It changed how many beats are stored and how they are selected, and it
restated the rate promise as a burst tolerance that the testbench checks.

The revision is built. Its RTL was merged in steps (runs 42, 47, 50, 54 and
57), and sections 2 and 3 describe it. This section gives its budgets and
the reasons for its structure, each with its outcome.

8.1 Cell budget
---------------

The budget is counted as sign-off's size check counts, with buffers and tie
cells aside, at ``KW_COUNT`` 8. The matcher alone takes about 17,000 cells at
8 keywords, so the planned engine size of section 1 is 65,000 cells. The
total must not pass 81,000 (1.5 times the 54,000 limit). Units may trade
within the total, and each trade is recorded in the run records with its
reason. The following table gives the budget against the first pass and the
revised engine's first full synthesis, both with buffers and ties in.

.. table:: Table 17: engine cell budget by unit

   ======================================  ===============  =============  ======
   Unit                                    First pass (39)  Revision (47)  Budget
   ======================================  ===============  =============  ======
   Matcher and keyword table copy                   18,656         18,620  19,000
   Ingress, restore and write-back buffer           18,562         16,261   8,000
   Beat buffer with two read ports                  27,641         16,323  12,000
   DNS walkers with windows (3)                     35,105         31,076   9,000
   TLS walker with window                           15,987         11,602   3,000
   HTTP scanner                                     10,597          7,322   4,000
   Aligner and record builder                       10,880         13,184   8,000
   Remainder (clock gates, glue)                        54              .   2,000
   Engine                                          137,482        114,430  65,000
   ======================================  ===============  =============  ======

The revision stays far over its budget. The engine of run 67 has 124,890
cells at synthesis and 1.1298e+05 by sign-off's count, against the ceiling
of 81,000 (run 61: 120,490 and 1.0908e+05, before the mends of the name
records, the matcher and the stalls inside table 1). Each walker's walk logic (about 5,500 mapped cells with its step
decisions, byte selects and compares) and its window, the ingress's unit
views and result writes (about 3,200) and the builder's four-record queue
(about 2,000) hold it there (runs 47 and 48). Other mappings of the netlist
give 109,857 to 157,926 cells (run 48), so the mapping is not the cause, and
the size stays open as an architecture limit. No second TLS walker was
added, since the workload run keeps 0 extra stall cycles with one (run 47).

8.2 Beat buffer
---------------

The beat buffer holds at most 16 beats, against the first pass's 32. Each
slot holds the 256 data bits, the byte count, the last flag and a tag
(segment entry and beat index in the segment), and sits behind its own clock
gate. Beats of a segment without a walker or scanner that reads the buffer
(hint none) are not written, because only the matcher reads them, and it
takes them from the lookup stage. The two read ports, the walkers' grant and
the need bits are given in section 2.6. Every read is an AND-OR select of 16
slots from flops, and a walker's beat reaches its window two cycles after
the request is registered. Each walker names one segment whose end the
buffer returns, from the tags of the slot that holds its last beat, a cycle
later.

A slot is freed as soon as no unit can still need its beat. Each slot keeps
one need bit for the unit of its segment and one for the builder. A walker
clears the need bit of a beat when its walk passes the beat or retires the
segment, the HTTP scanner when it has scanned the beat, and the builder when
its capture position passes the beat or its segment has no open field and
no queued event that starts in the beat. A walker that finishes its walk
before the segment's last beat passes every later beat of that segment at
once: it clears the unit need bit of those beats in the buffer, and the
ingress writes the segment's later beats with that bit clear, so a long
segment never holds slots for a finished walk. A slot with both bits clear is
free in the next cycle. The free mask, not arrival order, therefore decides
which slots are reused.

8.3 Windows and the walk loop
-----------------------------

A walker keeps only a two-beat window (low and high beat), and the builder
keeps its own two-beat window and the carried bytes. There are no landing
registers, rings or copies of beats beyond these. When the walk passes the
low beat, the high beat becomes the low one and the beat after it is
requested at once, so a sequential walk meets its next beat without a wait.
A step whose next position lies past the window requests the beat that holds
that position directly, skipping the beats between.

Inside the one-cycle loop are only the byte select at the current position
from the 64 bytes of the window, the add of the length byte to the position
and the compare of the result with the window's end and with the segment and
field limits. Window loads, pops, the retire and the write-back are
registered decisions taken in the next cycle. The event push stays in the
step and moves only the event queue's pointers (section 2.6). The DNS
walker's need beat, which drives the pop and the buffer's release, is
registered from the walk registers a cycle after the step. The byte select's
fan-out starts from copies of the position's low bits, one for each group of
eight bytes of the window and four for the pick among the groups, one for
each nibble of the two bytes read. Each copy is an instance of its own,
because Yosys merges equal flops of one module. The grouped select maps to
about 1,000 cells more in each DNS walker than a byte shifter driven by the
position register alone. The TLS walker keeps its six-step shifter and takes
each step's select from copies of its bit, one for about 20 multiplexers (46
copies), and the top step's copies are turned by the ring flip at the point
of use. The loop is estimated at 400 ps at SS (a 64-to-1 byte multiplexer of
6 levels with its select fan-out, about 200 ps, an 8-bit add, about 90 ps,
and a compare, about 40 ps, between flops of about 70 ps of clock to output
and setup), against about 750 ps available in a stage (section 6). The TLS
step is longer: it selects up to six bytes, adds a 16-bit length
(``p + 4 + n``) and compares 17-bit results, about 530 ps at SS. Its reach,
inside and extension-end tests therefore work on the distances from the
position to the window's bounds and to the extension end, formed from the
registers beside the select and compared with constants, and the count of
field bytes fetched reaches them from a copy of its own. Both loops' paths
are reported from the synthesized netlist in every run record of the
revision.

The HTTP scanner takes one beat a cycle from the matcher's flags at a fixed
distance behind the lookup stage. It reads no beat from the buffer, keeps no
beats in flight beyond its pipeline registers, and its rate does not depend
on content. The field bytes that it finds are captured by the builder from
the buffer.

8.4 Segment entries
-------------------

The write-back buffer keeps 9 segment entries, allocated in arrival order at
each first beat. An entry holds the descriptor, the parse state and
the carried bytes only. A DNS over UDP segment neither reads nor writes its
flow's context, so its entry is never marked latest and is never the origin
of a later segment. Each unit writes its retired state into its segment's
entry, and a later segment of the flow takes the newest earlier entry of its
flow as its origin (section 2.4). An entry is released at its write-back
load, and the write register stands in for it until the store write.

The lost HTTP Host record of the table run with 8 entries (runs 5 and 8)
came from the full path outside the buffer. A beat accepted two cycles
before a keyword-table write's transfer waited 31 cycles in its lane's
register slice while the engine held ``in_tready`` low with all entries
held, and reached the matcher after the write, so it was matched against the
new table. A table write now waits in the core registers until every lane
slice has passed on the beats it held when the write's request arrived, and
two cycles more for their carried bytes at the walker input stage. The mark
that starts each slice's count and the slices' clear state cross the die, so
each is registered at its far end (section 8.9).

An entry lives from the segment's lookup to its write-back load, about 8
cycles of fixed latency plus the backlog ahead of it, so 8 entries hold
one-beat segments, one every two lane cycles, within the combined bound of 8
cycles of section 8.6. With the first-pass units, 8 entries left 2 extra
stall cycles in the workload run and 9 left none (section 2.4), so the RTL
keeps 9. Eight entries have not been tried again on the revised units. Each
unit's segment queue and the HTTP scanner's event queue are sized to what the entries can
hold (3 events a segment), so neither needs a condition of its own.

8.5 Ingress ready
-----------------

``in_tready`` is low in a cycle when any of the following holds, and is
otherwise high:

* the cycle follows an accepted beat with ``tlast``,
* the engine's logic is in reset,
* the beat buffer has no free slot for the next beat, counting the beats
  between the port and the lookup stage and taking the builder's registered
  releases as free,
* the next beat is a first beat and all segment entries are held.

The entry count takes the builder's retire of the head entry a cycle before
its release (section 2.4), and the retire picks the registered values in a
select module of its own, behind which the beat buffer's room is applied.

Each condition is taken from registers. The idle cycle after ``tlast`` makes
the next first beat known from a register, and beats in flight are counted
conservatively. The top keeps each lane's ``tready`` low for at most 8 cycles
after ``core_rst_n`` is released, as the interface specification gives. A
full record queue holds the builder, whose beats then fill the buffer, so
record back-pressure reaches the lane through the third condition. The
testbench reports stall cycles during which the export or a record queue is
held apart from the others.

8.6 Burst tolerance
-------------------

The lane rate is promised as a burst tolerance, which the interface
specification states in its table 1 and the reference model computes for
every test. For each walker a backlog is counted over elapsed lane cycles. It
grows by every cycle that the walker needs and falls by one every lane cycle,
idle cycles included, never below zero. The cycles are counted from the
hardware of sections 8.2 and 8.3, as the following table gives.

.. table:: Table 18: walker cycles counted in the backlog

   ==============  ======  ==================================================================
   Work            Cycles  Reason
   ==============  ======  ==================================================================
   Walk step       1       The one-cycle loop
   Segment         3       Retire decided a cycle after the last step, request registered,
                           beat in the window two cycles later
   Window load     6       The same 3 cycles, and up to 3 cycles behind the other walkers'
                           requests on the shared port
   ==============  ======  ==================================================================

A window load is counted for each beat, past the first two of its segment,
that holds a byte a step reads, so a step that reads across a beat edge and
then jumps counts two. UDP queries are given to the three DNS walkers in
rotation and a DNS over TCP flow to walker ``flow mod 3``, as in the first
pass, so each walker's backlog follows from the traffic alone.

A beat is held from its lookup stage until its unit has passed it and the
builder, which builds segments in arrival order because each lane's records
leave in order, has passed it too. At one beat a cycle the beats held are
therefore at least the largest walker backlog, plus the builder's backlog,
plus about 8 cycles of fixed latency (4 from the port to the walker input, 1
for the retire, 2 for the builder's capture and 1 for the free). A beat that
the builder releases takes a second cycle for the free (section 2.7), but the
ready count takes it as free after the first, so the bound is unchanged. The
builder's backlog is two cycles for each record waiting in the engine. A one-
or two-beat HTTP segment that continues a field takes the builder two cycles
for each of its records, the take of its event included (section 2.7), so the
record row also bounds the builder's time for such segments. A segment
without a unit that is received when the segment ahead of it retires takes
no builder cycle (section 2.7). The lane rate
therefore holds while the largest walker backlog plus twice the engine's
record backlog stays within ``D = 16 - 8 = 8`` beats. The same bound keeps
the 8 segment entries sufficient (section 8.4).

Records keep the first pass's row: at most one record every two cycles for
each engine and for the block. An engine's record backlog grows by one for
each record, when the beat that holds the record's deciding byte is accepted,
and falls by one every two cycles. The record FIFO takes at most one record
every two cycles, which equals the export rate, so its 256 records absorb only
a held export. The block therefore has two record rows: records ahead of the
FIFO, which grow by one for each record of any lane and fall by one every two
cycles while the FIFO has room, bounded by 4; and the FIFO's fill, which
grows by that drain and falls by one every two cycles in which
``exp_tready`` is high, bounded by 256. Past any bound the lane may stall, and
nothing is lost or changed.

Typical ClientHellos are past the tolerance. A 334-byte ClientHello with 20
extensions ahead of server_name (session ID and cipher suites of 32 bytes
each) takes 25 walk steps, 8 window loads into beats 2 to 9 and the segment,
76 cycles in its 11 lane cycles, and a 250-byte ClientHello with 8
extensions about 52 cycles in 9. The lane stalls behind such a ClientHello
once the segments after it fill the 8 entries or their beats fill the slots,
so one followed by plain payload in long segments keeps the lane rate, and one
followed by one-beat segments of other flows stalls. The workload run of
the verification test plan mixes ClientHellos with other traffic at full
lane rate, and its limit stays 0 extra stall cycles. A second TLS walker
would not shorten one message's walk. It is added only if the workload
stalls because one TLS walker is still busy with an earlier ClientHello when
the next arrives, and TLS flows then go to walker ``flow mod 2``.

8.7 Timing budget
-----------------

Sign-off needs 0 ps or better at SS on the extracted netlist, so the budget
runs back from there, as the following table gives.

.. table:: Table 19: register-to-register slack budget at SS

   ====================================================  =============
   Stage                                                 Worst slack
   ====================================================  =============
   Synthesized netlist without wires                     +250 ps
   Placement (ideal clocks, OCV and uncertainty in)      0 ps
   Sign-off (extracted wires, propagated clocks, OCV)    0 ps
   ====================================================  =============

The loss from synthesis to placement and from placement to sign-off is
measured on the first placed and routed revision, and the synthesis margin
is raised if the loss is larger. The first pass lost 566 ps from synthesis
to placement, most of it on the 32-way selects of the beat buffer, which the
16-slot registered select removes. A read of the beat buffer selects among
at most 16 slots from registers.

The revision lost 613 ps from synthesis to placement in its first full
placement (run 47). No revised engine has been routed to the end (run 60
stopped its detailed route after iteration 1 with 27,254 violations), so
the loss from placement to sign-off is not measured. The engine of run 67
places at -353.2 ps register to register and reaches -286.6 ps at global
route with bounded repair, and the netlist without wires last read +90.0 ps
(run 54), so the budget of table 19 is not met at any stage. At global
route its worst endpoints are clock gate enables (-424.3 ps), whose gates
are clocked 255 ps ahead of the registers that launch their enables.

The first placement of the revised RTL missed setup by about 500 ps. Its
worst classes ran through the record builder, whose window and record queue
lie in the north of the engine, from registers placed 100 to 170 um south of
them: the walkers' progress flags and the builder's state through its issue
and retire into the beat buffer's need bits, and the builder's view, then a
register of the ingress, through the event take into the window's clock
gates and the record queue. The builder now holds its view, unit select,
the units' progress and the terms that start its cycle in registers of its
own, the beat buffer registers the free mask, and the builder port compares
its tags with a copy of the segment register of its own (section 2.7). The
following table gives the worst placed class into each group of endpoints
that the builder drives, each from one placement of the same flow on the
builder's branch before its merge. The merged RTL placed at -372.1 ps
register to register (run 54).

.. table:: Table 20: worst placed classes from the record builder at SS

   ================================================  ========  ========
   Endpoints                                         Before    After
   ================================================  ========  ========
   Beat buffer's need bits, registered free mask     -496.8    -300.7
   Builder's state registers                         -471.4    -356.8
   Ingress's view, ready and entry count             -427.3    -319.6
   Record queue                                      -386.7    -250.7
   Window's clock gates                              -340.7    -404.9
   Carried bytes, clock gate and flag                -271.8    -334.5
   ================================================  ========  ========

No class from the ingress or from a walker into the builder is worse than
-150 ps after the change. On the synthesized netlist without wires the
builder's worst class is +105.6 ps, from its unit select to the window's
clock gates, against +92.1 ps from the ingress's unit select into
``in_tready`` before, so the builder is still short of the +250 ps of table
19. What remains is the builder's own cycle of about 20 gate levels, from
its registers through the event take, the record bounds and the issue to the
window's clock gates, with its logic spread between the walkers' event
queues and its data path. The added registers cost 270 cells at synthesis
and 240 by sign-off's count (104,223 against 103,983).

The walkers' loops missed placement by 230 to 330 ps in run 54, each
through a term that reached the loop from far away or through a wide
fan-out: the DNS window's fill flags and head segment through the segment
start into the byte select's copies, the TLS position's top bit through the
ring flip and a buffer tree of about 320 loads, the HTTP scanner's
first-beat flag through the beat index into the field places, the ingress's
first-beat flag through the beat's segment into the beat buffer's slot
writes and clock gates, and a DNS window's finish flag through the gap
compare and the free count into ``in_tready``. Each of these terms now
starts from registers (sections 2.1, 2.6 and 8.3), every walker keeps its
step rate, and every bench figure and stall count is unchanged. The
following table gives the worst placed class into each group of endpoints,
in run 54 and on the walkers' branch (2a6a72d, whose whole engine placed at
-413.5 ps in run 57), with the range over four placements of the branch's
steps, of which the last is 2a6a72d.

.. table:: Table 21: worst placed walker classes at SS

   ===========================================  ========  ==========  ====================
   Endpoints                                    Run 54    2a6a72d     Four placements
   ===========================================  ========  ==========  ====================
   DNS walk registers and byte select copies    -328.1    -297.0      -156.7 to -379.1
   ``in_tready`` from a walker's finish         -313.0    above -150  -270.7 to above -150
   TLS need beat, name and end positions        -323.8    -337.3      -243.2 to -337.3
   HTTP field places and slot flags             -247.0    above -150  -296.7 to above -150
   Beat buffer's need bits and clock gates      -233.2    above -150  above -150
   ===========================================  ========  ==========  ====================

The starts of run 54 no longer begin these classes, apart from the TLS
position, whose loop still runs through the byte select. What remains is
each loop's own length, and placement moves it by more than 200 ps. The DNS
class is the walk loop itself, from a group copy through the byte select and
the step back to the copies, which are placed beside the window's bytes and
are reached through about 150 ps of wire buffers (-191.1 ps in run 54). The
TLS class runs from the ring flip through the select and the 19-bit add into
the need beat. The worst HTTP class is the view into the decoded entry
registers (-173.7 ps). The reset register's fan-out reaches the DNS walk
registers at -413.5 ps on the revised RTL (-367.1 ps to above -150 ps in the
other placements), which sets the engine's register-to-register figure
there. The engine's reset is therefore registered once for each unit (11
copies, one for each walker, all loaded from the reset port in the same
cycle), so each unit's reset tree starts beside its loads and every unit
leaves reset on the same edge as before. The changes cost 440 cells at synthesis (117,634 against 117,194) and
529 by sign-off's count (106,599 against 106,070).

The builder's own cycle is restructured as section 2.7 describes. The
event's kind class and the open field's class come from registers, the
position plus 32 and the wanted end are registers, a closed field's high
beat is taken from bit 5, the unit select has three copies, the retire picks
its next states at the last gate, the window's low beat is picked by a
registered one-hot in each group and the record slots' clock gates are
enabled from registers. The bench's figures are unchanged cycle for cycle.
The following table gives the engine before and after the restructure, both
synthesized and placed at four threads with the same flow.

.. table:: Table 22: engine before and after the builder's restructure

   ===============================================  ==========  ==========
   Figure                                           Before      After
   ===============================================  ==========  ==========
   Cells at synthesis                               117,114     116,664
   Record builder cells at synthesis                13,741      13,279
   Endpoints under +200 ps, netlist without wires   608         555
   Builder's worst class, netlist without wires     +79.5 ps    +59.8 ps
   Placed, register to register                     -413.2 ps   -428.0 ps
   Placed, total negative slack                     -459.9 ns   -555.0 ns
   ===============================================  ==========  ==========

The placed figure does not move beyond the spread of one netlist's
placements. The beat buffer's registered release (-363.2 to -288.8 ps), the
window's clock gates (-289.9 to -194.0 ps) and the carried flag (-393.5 to
-273.5 ps) improve, while the builder's cycle itself still ends at about
-430 ps in ready, owned, the take enable and the view, now from the position
bounds through the issue and the retire's pick. The view's pick and the
field state's pick each end behind a buffer tree of about 300 ps after the
retire, and the decision logic between them is spread over the builder's
area.

A select module stands only at the end of a path, where its output goes to
registers, a port, the capture flags or the select of another pick.
Synthesis keeps each module apart and times a select module's output from
the start of the cycle, so logic behind a select module inside a path is
built as if that signal came early. Copies of the record's issue made that
way placed the retire's issue term seven gates behind them, and the engine
placed at -555.6 to -781.7 ps. Comparing only each unit's bounds ahead of
the unit select, with the decision behind it, placed no better than
comparing the selected event.

The builder's decision is therefore formed whole for each unit and picked
at the end of the cycle, as section 2.7 describes. The form was reached in
four steps, each checked cycle for cycle against the builder of run 57 by a
miter of the two modules from reset, and each synthesized and placed at
four threads with the same flow. The first formed the decision for each
unit and gave the cycle's flags a pick of their own. The second formed the
opened field's window terms for each unit, chose each unit's byte mask
after its subtract, gave each carried group its own kept tail flag and
split the field state's pick in quarters, but took the length for every
bound from one register copy, which placed worse. The third formed each
operation's window load before the choice and kept a length copy for the
units' opening tests only. The fourth takes the record's issue into the
field state's pick at the last gate. The following table gives the placed
endpoints of run 57's builder classes, worst slack in ps at WC with the
endpoint count in brackets.

.. table:: Table 23: builder endpoints before and after the decision for each unit

   =================================  ==============  ==============  =============  ==============  ==============
   Endpoints                          Run 57          Step 1          Step 2         Step 3          Step 4
   =================================  ==============  ==============  =============  ==============  ==============
   Owned, ready and the take enable   -444.1          -103.0          -232.0         -153.6          -183.8
   View                               -403.3 (58)     -180.1 (58)     -302.5 (58)    -195.7 (58)     -221.5 (58)
   Record slots                       -327.9 (1008)   -226.0 (1084)   -100.7 (952)   -128.5 (1018)   -165.7 (1000)
   Beat buffer's release              -262.8 (16)     -153.7 (16)     -275.9 (16)    -134.9 (16)     -87.6 (16)
   Window's low select                -264.2 (12)     -342.3 (12)     -472.7 (12)    -192.5 (12)     -134.6 (12)
   Position and its bounds            -321.9 (42)     -233.2 (42)     -268.1 (42)    -338.6 (42)     -88.1 (42)
   Builder's worst endpoint           -444.1          -342.3          -472.7         -338.6          -308.1
   Engine, register to register       -444.1          -342.3          -472.7         -454.0          -402.1
   Cells at synthesis                 117,018         118,319         119,828        120,149         120,490
   Record builder cells               .               14,562          16,020         16,256          16,719
   =================================  ==============  ==============  =============  ==============  ==============

The builder no longer sets the engine's figure. Its worst endpoint after the
fourth step is the units' progress flag (-308.1 ps), which like the flags
(-183.8 ps) now ends behind the ingress's next unit and view, from the
builder's segment register through the ingress, rather than behind the
retire. The view still ends behind the retire, which reaches it at about 800
ps and then drives a quarter of the view pick through about 280 ps of
buffers. The engine's figure is the DNS walk loop, which ranged from -310.3
to -454.0 ps over these five placements of an unchanged walker. The four
steps cost 3,472 cells at synthesis, 1,301 of them in the first.

8.8 Floorplans
--------------

The engine's outline is derived again at 53% from the revised synthesis, with
the macros placed as in section 4.1. For the engine of run 47 the core came
to 137.376 x 287.280 um and the abstract to 139.536 x 289.440 um. The top's
outline follows the revised engine at 2:1, with channels of at most 12 um,
and came to 699.840 x 349.920 um (section 4.3, run 49).

At the top, the first pass's causes are fixed in the floorplan and the
clock plan. The FIFO macros stand beside the merger with their pins facing
it, so the write data never leave the merger column. The north strip's
height covers its wires, and global route ends without overflow (runs 45
and 49). The region trees balance the top's registers against the engines'
port registers (section 4.3). The top's grid is sized for its 1.5% share
with sources at the bump pitch (section 5).

8.9 Top paths across the die
----------------------------

At global route the top around trial views of the revised engine missed
setup on paths that cross the die in one cycle with logic at one end (run
55). The synchronized core reset drove ``exp_tvalid`` and the lanes'
``tready`` through one gate from the synchronizer, and one register, shared
by synthesis with the engines' reset, drove every synchronous reset of the
top. The table mark ran from the core registers at the west end of the north
strip into each lane's count, the lanes' clear state ran back into the
settle count, and the merger's ``rec_tready`` ran about 600 um to engine 0.
The 960 ps bound from ``core_rst_n`` into its synchronizer also missed, since
the port's buffer and its wire lie on it.

Each of these paths now has a register added on its way, so that its long
wire shares a cycle with at most a gate:

* The core reset is spread through regional copies (section 3), and each
  port gate takes the copy of its own region.
* The core registers register the table mark and each lane slice registers
  it again before its count. The core registers also register the lanes'
  clear state. A table write whose lanes hold no beat takes effect 3 cycles
  later than before.
* Engine 0's record port passes a register slice in the top
  (``ame_record_stage``, 193 bits), which keeps record order and one beat a
  cycle. Engines 1 to 3 lie within about 450 um of the merger column and
  keep their direct port.
* The core reset synchronizer and the gates on its pin's net are held in a
  16 x 5.4 um fence at the ``core_rst_n`` pin during global placement.

The following table gives the worst WC setup slack of each class on the
placed top (``3_place``, placement estimates, ideal clocks, before any
timing repair), from the flow of cd56a1c and of this revision (cc24bf1, run
58) on the same trial views at 4 threads.

.. table:: Table 24: worst placed classes across the die, WC setup in ps

   =====================================================  ==========  ==========
   Class                                                  cd56a1c     cc24bf1
   =====================================================  ==========  ==========
   Core reset into ``exp_tvalid``                         -706.2      +32.9
   Core reset into ``lane3_tready``                       -592.9      +180.2
   Core reset into ``lane0_tready`` to ``lane2_tready``   -435.0      +198.8
   Synchronizer into the regional copies                  .           +160.4
   Reset registers into their loads                       -270.1      +222.8
   Table mark into ingress 3's count                      -89.2       +477.6
   Settle count                                           -328.7      +197.0
   Lanes' clear state into the core registers             .           +381.2
   ``rec_tready`` into engine 0                           -219.2      +134.7
   ``rec_tready`` into engine 1                           +53.0       +56.1
   ``core_rst_n`` into the synchronizer, arrival          198.5       33.1
   Configuration into engine 3                            -309.7      -386.7
   Configuration into engine 2                            -260.5      -337.0
   Whole top, WNS                                         -706.2      -386.7
   Whole top, TNS                                         -8,527.0    -4,647.5
   =====================================================  ==========  ==========

Every class that the changes address meets on the placed top (run 58). Before them
the reset came from one register whose loads covered the die, and the
synchronizer stood 198.5 ps from its pin behind two repeaters. Hold at BC
is -4.7 ps at placement (-9.1 ps before), on the merger's write into the
FIFO macros.

The configuration bus from the table register at the west end into engines
2 and 3 is now the worst class. It is not changed here, and it is 77 ps
worse than on the placement before.

The revision was taken on through the clock tree, its repair and global
route with the same views and threads (run 58). The following table gives
the flow's own figures by stage against run 55, which is the flow of
cd56a1c.

.. table:: Table 25: the top by stage, setup / hold in ps

   ==========  ==========================  ==========================
   Stage       Run 55                      cc24bf1
   ==========  ==========================  ==========================
   3_place     -706.2 (SS)                 -386.7 (SS)
   4_cts       WC -707.5 / -60.2           WC -639.7 / -71.0
               BC -258.5 / -83.1           BC -12.5 / -86.0
   4_repair    WC -351.4 / +11.5           WC -184.4 / +10.5
               BC -173.3 / +7.1            BC +225.7 / +5.9
               (3,641 hold buffers)        (3,582 hold buffers)
   5_grt       WC -297.1 / +6.6            WC -104.2 / not read
               BC -107.5 / -11.4           (before its repair)
   ==========  ==========================  ==========================

Global route found no overflow (13.10% of the resources). On its
parasitics, before the repair of that stage, setup at WC was -104.2 ps (TNS
-7,347.5 ps, 140 endpoints), worst into engine 0's ``cfg_addr[1]``, against
-297.1 ps for run 55 after its repair. The repair was stopped before it
finished, so no class was read on the globally routed top, and hold there
is not known.

After the tree and its repair (``4_repair``, placement estimates,
propagated clocks) the core reset reaches ``exp_tvalid`` at +41.1 ps and the
lanes' ``tready`` at +188.1 ps or better, ``core_rst_n`` meets its bound into
the synchronizer with +80.4 ps, the synchronizer reaches the copies at
+110.0 ps and the settle count is at +41.5 ps, all at WC. Four classes miss
there:

* the configuration bus into engines 3 and 2, -184.4 and -134.3 ps,
* ``rec_tready`` into engine 1 from the merger, -70.4 ps,
* the reset of the core registers' table mark register, -31.6 ps,
* ``rec_tready`` into engine 0 from its record slice, -19.6 ps. Global
  placement put the slice's ready register at x = 408.9 um, about 265 um
  east of the engine's east edge, rather than at its record pins.

None of these is fixed in this revision.

The next revision (run 62) takes each of them at its cause:

* The configuration broadcast passes a register stage above each engine
  (``ame_config_stage``, 39 bits), and the four stages are kept apart
  through synthesis. A table write's access waits one cycle more before
  its acknowledge, and the master copy takes the word on the same edge as
  the engines' copies, so a write still reaches every copy in one cycle
  and before its transfer ends. The settle count is unchanged, since the
  stage only delays the write further behind the beats that the count
  waits for. A table write takes effect one cycle later than in run 58.
* Engine 1's record port passes a record slice like engine 0's. In each
  slice the engine's ready has a register of its own without reset, with
  the engine's pin as its only load, and the beat registers' enables take
  a copy of the slice's valid flag, whose own register stands at the
  merger.
* The core registers' table mark register has no reset. In reset a mark
  can only follow a waiting request, and it sets lane counts that nothing
  reads before the access's own mark takes them again.
* After global placement the flow sets each stage register that drives an
  engine pin, and each slice's ready register, straight above its pin for
  the legalizer. Fences of about 100 um2 at the pins made global placement
  diverge.

The following table gives the worst WC setup slack of each class on the
placed top (``3_place``, placement estimates, ideal clocks), for run 58
and run 62, both read by the same class script on the same trial views.

.. table:: Table 26: placed classes before and after the stages, WC setup in ps

   =====================================================  ==========  ==========
   Class                                                  Run 58      Run 62
   =====================================================  ==========  ==========
   Configuration into engine 3                            -386.7      +378.4
   Configuration into engine 2                            -337.0      +378.1
   Configuration into engines 0 and 1                     -189.0      +376.8
   Core registers into the configuration stages           .           +58.0
   ``rec_tready`` into engine 0                           +134.7      +386.3
   ``rec_tready`` into engine 1                           +56.1       +386.1
   ``rec_tready`` into engines 2 and 3                    +237.5      +249.4
   Merger into the record slices                          .           +198.7
   Into the table mark register                           +160.8      +27.6
   Table mark into ingress 3's mark                       +477.6      +476.4
   Settle count                                           +197.0      +293.4
   Core reset into ``exp_tvalid``                         +32.9       +134.1
   Whole top, WNS                                         -386.7      +27.6
   Whole top, TNS                                         -4,647.5    0.0
   =====================================================  ==========  ==========

The placed top of run 62 meets setup at WC with ideal clocks. Every class
into the engines' configuration and ``rec_tready`` pins has +376 ps or
more, and the registers that drive them stand within 2.1 um of their pins.
The slimmest classes are the table mark register's own input (+27.6 ps)
and the run from the table register to engine 3's stage (+58.0 ps), whose
600 um now has a cycle of its own. The clock tree and its repair were not
run on this placement, so the figures after the tree are those of run 58.

