.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

=====================================
Labuan-AME metadata extractor: review
=====================================

1 Findings
==========

The implementation plan was worked through with concrete cases for area, pin
counts, timing budgets, clocks, power and the design's own hazards. Each
finding that held is listed in the following table with its failing case,
severity, the fix taken into the plan and the test or run that covers it.
Test names are the bench runs of the verification test plan
(``+test=NAME``).

Sections 1 to 4 review the first pass. The engine revision of section 5
replaced several of their fixes: the landing registers of S7 and W3, the
32-beat buffer of D1 and D9, the 12 segment entries of W2 and D2 (9 in the
revision) and the HTTP beats in flight of D3 (none in the revision). The
implementation plan, sections 2 and 8, gives the design as built.

.. table:: Table 1: findings of the plan review

   ====  ==================================================================  ========  ===================================================================  =====================================
   ID    Failing case                                                        Severity  Fix                                                                  Covered by
   ====  ==================================================================  ========  ===================================================================  =====================================
   R1    Back-to-back 33-byte UDP queries need 4 walk steps in 3 cycles,     high      Three DNS walkers take UDP segments in rotation. The rate holds      ``dns``, ``workload``
         so one walker holds the lane at 75%                                           up to 6 steps in a one-beat and 9 in a two-beat query
   R2    A ClientHello split after a beat of short extensions: segment B     high      Each unit selects per-flow state again when it starts a segment,     ``tls``
         selects before A's walker has finished, and starts from old                   and write-back waits until the segment is retired
         offsets
   R3    After a slow PTR query the walker retires four segments in four     high      Write-back buffer sized to the walkers' backlog plus two, all        ``flows``
         cycles while writes get one slot in two, and the buffer overflows             entries searched, ``in_tready`` low while it is full
   R4    A 128-bit record port gives a quarter record a cycle against the    medium    Records of two 192-bit beats, so an engine can fill the export       ``export``
         export's half
   R5    Round robin interleaves chained records of two lanes between        high      No export ``tlast``. Every record carries lane, flow, field,         ``export``
         ``tlast`` marks, and identical engines cannot name their lane                 chain index and last-of-field
   R6    A first segment reads an unwritten word, and a reset in             high      A flow-valid vector in flops, own SRAM models in which a write       ``resets``
         mid-segment lets a middle beat pass as a first beat                           replaces the word, and a discard through the first ``tlast``
   R7    A counter read during core reset hangs the bus, a fabric reset      high      Four-phase handshakes whose idle state is the reset state, each      ``resets``
         after odd table writes makes a false write, a core reset alone                domain's reset state crossed to the other, ERROR during core
         leaves old readback                                                           reset, master table in the core domain
   R8    16 keywords at 32 positions need about 2,000 byte compares, and     medium    Engine outline from the first synthesis, ``KW_COUNT`` set from the   Run 1
         the matcher alone fills the 27,000-cell engine                                cell count, planned size corrected if still off
   R9    East of engine 3 the record buses need more tracks than a 20 um     medium    North strip height derived from its wires (implementation plan,      Top global route without overflow
         strip has on M4 and M6                                                        section 4.3), outline derived again                                  (runs 18, 45 and 49)
   ====  ==================================================================  ========  ===================================================================  =====================================

2 Second review
===============

A second reading of the plan gave the cases below. Each is entered with its
resolution in the design.

.. table:: Table 2: findings of the second review

   ====  ==================================================================  ========  ===================================================================  =====================================
   ID    Failing case                                                        Severity  Fix                                                                  Covered by
   ====  ==================================================================  ========  ===================================================================  =====================================
   S1    TLS segments F1, G1, F2 with the export stalled: the walker's last  high      One write-back entry per segment in arrival order. Each unit         ``tls``
         retired state is G's and F1 is not yet in the buffer, so F2                   stores its part on retiring, later segments search the parts
         starts from state older than F1
   S2    Back-to-back segments of one flow: the second is compared against   high      The sequence is compared when the owning unit starts the segment,    ``flows``
         an expected number that the first has not updated, and after a                against the state it has just selected, and a mismatch takes the
         real gap the walker keeps its own old state                                   initial state
   S3    A 45-beat ClientHello of empty extensions needs eight steps a       medium    The beat buffer's fill is part of the ``in_tready`` conditions,      ``tls``
         beat, and the beat buffer overflows while ``in_tready`` stays high            with room for beats already accepted
   S4    An asynchronous reset assertion lands inside the setup window of    high      Each reset synchronizer's output passes two ordinary flops, and      ``resets``
         synchronous-reset flops, so a request flop keeps a request whose              every synchronous reset comes from the second
         data was cleared
   S5    Both directions of a connection on one flow ID share one context    medium    Each direction has its own flow ID, and ``dir`` only labels          ``flows``
         and one expected sequence                                                     (interface specification, section 4.1)
   S6    A write-back leaves the buffer between a same-flow store read and   high      A write-back entry stays searchable for two cycles after its SRAM    ``flows``
         the buffer search, so the later segment keeps the old data                    write
   S7    A walker that leaves its low beat needs the next one within two     high      The walker port grants from registered requests and delivers a       ``dns``, ``tls``, ``workload``
         cycles, since one-beat queries at six steps leave it no idle                  cycle later. Each walker has a landing register that takes a beat
         cycle. A walker port that takes the request after the pop refills             while both window entries are held and fills the dropped entry in
         in three, and one that counts the pop in the request ties the walk            the next cycle
         loop through the shared grant into every reader's fetch registers
   S8    A TCP or TLS walker that takes the view of its next segment in the  high      A view is used only when it was taken while the walker was idle      ``tls``, ``flows``, ``dns``
         cycle of its own retire reads the state before its write-back                 with a segment queued
         reaches the entry, and a view taken while its queue is empty
         belongs to an older segment
   ====  ==================================================================  ========  ===================================================================  =====================================

3 Write-back buffer change
==========================

The write-back buffer was rebuilt without a capture copy per segment
(implementation plan, sections 2.4 and 2.5). The cases it must handle are
entered in the following table.

.. table:: Table 3: cases of the write-back buffer change

   ====  ==================================================================  ========  ===================================================================  =====================================
   ID    Failing case                                                        Severity  Fix                                                                  Covered by
   ====  ==================================================================  ========  ===================================================================  =====================================
   W1    Flow F sends F1 and F2 back to back. When F2 is looked up, F1 may   high      The buffer is searched at the lookup stage, where one latest         ``flows``, ``tls``, ``dns``,
         still be parsed, retired but not written, or leaving the buffer,              entry per flow is marked, and an entry leaves only in the cycle of   restore latency testbench
         and no entry keeps F1's tail bytes. F2 must start from F1's state             its store write. The builder writes a tail from its window, takes
         and carried bytes in every case                                               it from there for a next segment of the same flow, and reads other
                                                                                       flows' tails from the capture store after any waiting write
   W2    A slow PTR query holds a DNS walker while later segments arrive,    medium    12 entries (9 before the change of table 4), with ``in_tready``      ``flows``, ``workload``, ``table``
         as in R3, and a buffer smaller than the backlog holds                         low while the buffer is full. An entry leaves in the cycle of its
         ``in_tready`` low                                                             store write, not two cycles after it
   W3    Three-beat UDP queries at 12 steps back to back: the walker's       high      A UDP walker fetches the next query's first beat into its landing    ``dns``, ``tls``, ``workload``
         window fills with beats after the name, and the next query's                  register and starts the query in the retire cycle. A TLS walker      (stall figures met after the
         first beat comes only after the retire, three cycles or more a                takes the next views while it walks, takes its own state for a       depth change of table 4)
         query. A TLS walker idles two cycles after every retire, because              segment whose origin it has just retired (the view carries the
         its next view predates its own write-back                                     origin) and reads the handshake type and name length a step early
   ====  ==================================================================  ========  ===================================================================  =====================================

4 Buffer depth change
=====================

On the first pass the beat buffer, the segment entries of the write-back
buffer and the HTTP scanner's hits queue were deepened after the bench's
stall figures (run 34). The cases behind the change are entered in the
following table. D1 to D3 were found by the bench's stall figures. The
review of the change worked D4 to D9 through a probe run outside the bench,
in which every record matched the reference model, and they stay open.

.. table:: Table 4: cases of the buffer depth change

   ====  ==================================================================  ========  ===================================================================  =====================================
   ID    Failing case                                                        Severity  Fix                                                                  Covered by
   ====  ==================================================================  ========  ===================================================================  =====================================
   D1    Four- to six-beat UDP queries at 3n + 3 steps keep each beat        high      32 beats, which holds queries of up to seven beats at the limit;     ``dns``, ``workload``, ``tolerance``
         3n + 12 cycles, so 20 to 26 beats are held against 16                         longer queries at the limit stay open (D9)
   D2    Back-to-back one-beat split ClientHellos at beats plus 8 steps      high      12 segment entries; a long enough sequence at the limit still        ``tls``, ``tolerance``
         fill the 9 segment entries before the beats                                   holds the lane, since that limit has no averaging window
   D3    Seven HTTP segments of three flows in a row (14 beats) fill the     medium    16 HTTP beats in flight, 15 hits entries                             ``workload``, ``tolerance``
         8 HTTP beats in flight that the scanner's queue holds
   D4    DNS over TCP segments of 8 beats holding 128 messages of 12 bytes   high      Open. Table 1 of the interface specification does not count the      ``tolerance``; probe, 918 stall
         or less: no name, so no walk step within table 1, but the walker              message length step as a walk step                                   cycles in 12 segments
         takes one length step a message
   D5    DNS over TCP at one walk step a beat: 8-beat segments of four       high      Open, as D4                                                          ``tolerance``; probe, 43 stall cycles
         64-byte messages of two labels need 12 walker cycles against 9                                                                                     in 11 segments
   D6    One long DNS over TCP message in one-beat segments with 3 walk      high      Open. Each segment costs the walker about 3 cycles against the       ``tolerance``; probe, 24 stall cycles
         steps: the per-segment cost of the walker exceeds the lane's                  lane's 2, which no depth absorbs                                     in 47 segments, 71 in 94
   D7    HTTP, which has no limit, in one-beat segments of 438-byte          high      Open. The scanner needs more than 2 cycles a segment, and the 16     ``tolerance``; probe, 22 stall cycles
         requests over 4 and 8 flows                                                   beats in flight only postpone the stall                              with 4 flows, 50 with 8
   D8    One-beat UDP queries at 6 steps interleaved with a TCP flow of      medium    Open. The UDP rotation still gives the TCP flow's walker every       ``tolerance``; probe, 14 stall cycles
         4-beat segments without steps, each of which alone keeps the                  third query
         lane rate
   D9    Back-to-back eight-beat UDP queries at 27 steps hold a peak of 32   medium    The depth's derivation corrected: 32 beats meet the limit up to      ``tolerance``; probe, 3 stall cycles
         beats, and a peak equal to the depth stalls                                   seven beats                                                          in 24 queries
   ====  ==================================================================  ========  ===================================================================  =====================================

5 Engine revision
=================

The engine revision of the implementation plan (section 8) was read against
the requirements in two steps. A draft of the revision was found to have
dropped the per-segment entries and to promise rates that could not be
checked, which V1 to V5 record. The revised plan and the interface
specification's new table 1 were then read against the requirements alone,
apart from their writing, and concrete cases worked through them showed the
faults E1 to E11. The plan and the specification were fixed for each before
the revision's RTL was written. The following table gives the findings.

.. table:: Table 5: findings on the engine revision

   ====  ==============================================================  ========  ==============================================================  ====================================
   ID    Failing case                                                    Severity  Fix                                                             Covered by
   ====  ==============================================================  ========  ==============================================================  ====================================
   V1    HTTP segment A of flow F ends inside "Ho", B of flow G          high      The per-segment write-back entries are kept (implementation     ``revision``: A, B, C with 1 to 8
         follows, then C of F with "st: www.example.com". The scanner              plan, section 8.4): each unit writes its retired state into     segments of other flows between A
         starts C before the builder retires A, so C would take F's                its segment's entry, and a later segment takes the newest       and C, export idle and held
         state from before A and lose the Host record                              earlier entry of its flow
   V2    A 334-byte ClientHello with 20 extensions ahead of server_name  high      The tolerance is a backlog over elapsed lane cycles with every  ``revision``: that ClientHello
         is far slower than the lane, and a tolerance counted per                  cost counted and idle time credited (implementation plan,       followed by plain payload at full
         segment never credits idle time and leaves out window loads               section 8.6); slots are freed by a free mask; a full buffer is  lane rate, 0 extra stall cycles
         and port waits                                                            an in_tready condition
   V3    256-byte GET requests on four lanes give 8 records in 9 cycles  high      Records keep their own rows in the tolerance, and the           ``workload`` (0 extra stall cycles)
         against the export's one in 2, and two-beat DNS queries on                workload's record density stays below the export rate; stalls   and ``revision``, past the record
         four lanes 4 records in 3 cycles                                          while the export or a record queue is held are reported apart   rate (stall without loss)
   V4    150 ps of slack at synthesis aimed at -48 ps after placement,   medium    +250 ps at synthesis without wires and 0 ps placed              Synthesized-netlist timing and the
         while the first pass lost 566 ps from synthesis to placement              (implementation plan, section 8.7), with the losses measured    placed slack of the revision, in the
                                                                                   on the first placed and routed revision                         run records
   V5    Back-to-back 56-byte EDNS queries with a name from byte 12 to   medium    The builder has a port of its own and the walkers share a       ``revision``: back-to-back two-beat
         byte 40 need 4 reads in 3 lane cycles from one read port                  second one, a read delivered to every window that asked for     EDNS queries whose name crosses byte
                                                                                   the slot (implementation plan, section 8.2)                     32, 0 extra stall cycles
   E1    Three-beat UDP queries of 8 steps every 4 cycles keep each      high      The bound is the largest walker backlog plus twice the          ``tolerance``: every walker at and
         walker's backlog at 12, inside a bound of 12, yet a beat also             engine's record backlog, at most 16 - 8 = 8 beats               past the combined bound
         waits for the builder and about 8 cycles of fixed latency, so             (implementation plan, section 8.6; interface specification,
         28 beats are held against 16                                              table 1)
   E2    One-beat queries of 4 steps every 2 cycles: the hardware needs  high      Segment 3 cycles, window load 6 cycles (3 for the fetch and up  ``tolerance``: one-beat queries of 4
         3 idle cycles a segment (retire decision, registered request,             to 3 behind the other walkers on the shared port),              steps every 2 cycles on one lane
         two-cycle delivery) and 3 for a direct load, against 2                    implementation plan, table 18
         charged, and port waits are charged nowhere, so a walker falls
         one cycle behind a query
   E3    A one-beat TLS continuation at a backlog of 12 followed by      high      With the combined bound of 8 cycles, 8 entries hold one-beat    ``revision``: entry fill with the
         one-beat plain segments every 2 cycles fills the 8 entries,               segments every 2 cycles (implementation plan, section 8.4);     export idle and held
         since an entry also lives through the retire, the builder and             past it the lane stalls without loss
         the store write
   E4    The 256-record FIFO cannot absorb a record rate excess while    high      The block has a row for records ahead of the FIFO (bound 4)     ``revision``: 256-byte requests on
         the export runs, since it fills at the export's own rate; one-            and one for the FIFO's fill (bound 256), interface              four lanes past the bound, stall
         beat HTTP responses on four lanes fill the engines' 4-record              specification, table 1                                          without loss; ``tolerance``: records
         rooms by about cycle 11                                                                                                                   ahead of the FIFO at 4 and 4.5
   E5    An 1,800-byte ClientHello whose walk ends in beat 5: later      high      A finished walk passes every later beat of its segment, and     ``revision``: an 1,800-byte
         beats keep a need bit that no walk clears, so the slots fill              the ingress writes those beats with the unit's need bit clear   ClientHello whose walk ends in beat
         before the last beat and the engine deadlocks; the same for a             (implementation plan, section 8.2)                              5, UDP queries of 17 and 20 beats
         UDP query of 17 beats or more
   E6    A full unit queue needs the next segment's hint, which arrives  medium    Unit queues of 8 segments and an HTTP event queue of 24         Bench: every run's tready checks
         on that beat; the HTTP events have no queue size; an engine-              events, so the entry condition covers them; the reset           after a core reset
         side count of 8 cycles after reset adds to the top's 5 cycles             condition is only the engine's reset, and the top keeps its
         of reset stages                                                           8-cycle bound (implementation plan, section 8.5)
   E7    The 334-byte ClientHello takes 25 steps and 8 window loads,     medium    Count corrected (76 cycles with the costs of table 18); such    The model's backlog figure for each
         far more than the 29 cycles first stated, and every                       traffic is stated to be past the tolerance; a second walker,    ClientHello of the bench
         ClientHello of the workload's range is past the tolerance; a              if needed, takes TLS flows by flow mod 2 (implementation plan,
         second TLS walker cannot shorten one message                              section 8.6)
   E8    The cost of a record has no time; a step that reads across a    medium    A record's cost is added when its deciding byte's beat is       The reference model's tolerance
         beat edge and then jumps loads two beats but one was counted;             accepted; a load is counted for every beat holding a byte a     figures
         the builder row of 2 cycles a record could never bind beside              step reads; the builder row is replaced by twice the record
         the engine's 4 records                                                    backlog in the combined bound
   E9    A DNS over UDP entry of flow F between two TLS segments of F    low       DNS over UDP entries are never marked latest (implementation    ``revision``: TLS, UDP and TLS
         would become the second TLS segment's origin, start a new                 plan, section 8.4)                                              segments of one flow back to back
         stream and lose the server name
   E10   The walk-loop estimate covered only the DNS step; the TLS step  low       The TLS compare works on the registered distance to the limit;  Synthesized-netlist timing of the
         selects up to six bytes and adds and compares 16 and 17 bits,             both loops are reported from the synthesized netlist            revision
         about 530 ps at SS                                                        (implementation plan, section 8.3)
   E11   The planned size table still gave 27,000 cells an engine and    low       Planned size 65,000 an engine and 277,000 for the block, with   Implementation plan, table 1
         125,000 for the block against a 65,000-cell engine budget                 the reason (implementation plan, section 1)
   ====  ==============================================================  ========  ==============================================================  ====================================
