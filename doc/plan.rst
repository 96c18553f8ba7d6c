.. ============================================================================
.. plan.rst : implementation plan, floorplan and clocking
.. ============================================================================

=================================================
Labuan-AME metadata extractor: implementation plan
=================================================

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
   ame_engine           27,000         12 x fakeram7_256x32                             4
   ame_top, own logic   17,000         4 x fakeram_256x128, 4 x ame_engine              1
   Block                125,000        52 SRAM macros
   ===================  =============  ===============================================  ======

The keyword count ``KW_COUNT`` sets the engine's size, since a keyword is
tried at all 32 start positions. It is accepted from 8 to 24 and is set after
the first synthesis to bring the engine nearest 27,000 cells. Throughput does
not depend on it.

The first synthesis gave 178,153 engine cells at ``KW_COUNT`` 16, with the
matcher at 38,022, so ``KW_COUNT`` is set to 8, the count nearest the plan.
The engine stays far above 27,000 cells. The excess lies in the ingress
unit's write-back buffer, which holds a full context and capture copy for
each of 12 segments, in the shared beat buffer's read ports, and in the
walkers' private beat windows, not in the matcher. The planned size is kept,
and the size is listed as open, because reaching it needs a smaller
write-back buffer and beat buffer, which is an architecture change with its
own review.

2 Engine
========

2.1 Units
---------

The engine contains the units below, one module per file.

.. table:: Table 2: engine units

   ===============================  ======================  ====================================================================
   Unit                             Module                  Function
   ===============================  ======================  ====================================================================
   Ingress and restore              ame_ingress             Port register, store read, flow-valid vector, write-back buffer
   Context store                    ame_context_store       256 flows x 128 bits on 4 x fakeram7_256x32
   Capture store                    ame_capture_store       256 flows x 256 bits on 8 x fakeram7_256x32
   Segment aligner                  ame_aligner             Five-stage byte funnel shifter over a two-beat window
   Keyword and delimiter matcher    ame_matcher             ``KW_COUNT`` keywords and 4 delimiters at 32 start positions
   DNS walkers                      ame_dns_walker (3)      Query name labels, one a cycle each
   TLS walker                       ame_tls_walker          ClientHello fields up to server_name, one a cycle
   HTTP scanner                     ame_http_scanner        Method, target, Host value, status code
   Capture and record builder       ame_record_builder      Field bytes to records, chained records, record queue
   Keyword table copy               ame_keyword_table       The engine's copy, written by the ``cfg_`` broadcast
   ===============================  ======================  ====================================================================

Wrappers hide every SRAM (``ame_sram_256x32``, ``ame_sram_256x128``), clock
gate (``ame_clock_gate`` on ICGx1, SE on ``scan_en``), synchronizer
(``ame_sync``) and reset synchronizer (``ame_reset_sync``). Simulation uses the
project's own models of the two macros, in which a write replaces the word,
because the kit's models OR the write data into the old word.

2.2 Store banking
-----------------

Each store is rebanked on fakeram7_256x32 as bit slices of one address, in
place of the withdrawn 256x64. The 256x32 shape was chosen over 128x64 because
every macro of a store then takes the flow ID as its address, so the restore
path needs no bank select and no read multiplexer, and a macro has 75 signal
pins against 138. The bank map is given in the following table.

.. table:: Table 3: bank map

   ==================  =======================  ==========  =============
   Store               Instance                 Macro       Bits
   ==================  =======================  ==========  =============
   Context             u_context_store.u_bank0  256x32      31:0
   Context             u_context_store.u_bank1  256x32      63:32
   Context             u_context_store.u_bank2  256x32      95:64
   Context             u_context_store.u_bank3  256x32      127:96
   Capture             u_capture_store.u_bankB  256x32      32B+31:32B, B = 0 to 7
   FIFO (top)          u_record_fifo.u_bankB           256x128     128B+127:128B, B = 0 to 3
   ==================  =======================  ==========  =============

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

Per-flow state can be newer than the store in the write-back buffer, in a unit
still working on an earlier segment of the flow, and in a unit's input queue.
One write-back entry is allocated per segment in arrival order, each unit
stores its part in it on retiring the segment, and a later segment of the same
flow takes each part from the newest earlier entry that holds it. An entry is
written to the SRAMs only when all its parts are complete, and it stays
searchable for two cycles after that write. The sequence number is compared
when the owning unit starts the segment, against the state just selected.

3 Clocks, resets and modes
==========================

The clocks are listed in the following table. SDC clock names equal the port
names in both modes.

.. table:: Table 5: clocks

   ===========  ==========  ====================  ===========================
   Clock        Period      Uncertainty (setup)   Relation
   ===========  ==========  ====================  ===========================
   core_clk     0.960 ns    30 ps                 Main clock
   fabric_clk   4.0 ns      120 ps                Asynchronous to core_clk
   both, shift  10.0 ns     as above              Tester clocks
   ===========  ==========  ====================  ===========================

Hold uncertainty is 8 ps on every clock. The modes are ``func`` (scan_en and
test_mode at 0) and ``scan_shift`` (both at 1, 100 MHz). Sign-off times setup
at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV derates and a further
10% on the typical-only fakeram views.

Each asynchronous reset enters a reset synchronizer in its own domain, and its
output passes two more flops before it drives any synchronous reset. Every
other flop has a synchronous reset, because ASAP7 scan flops have none. The
engines take a registered copy of the synchronized core reset. The keyword
table's master copy sits in the core domain, and AHB accesses reach it through
a four-phase handshake with held data.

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
clock and test pins on the north edge. Engines route on M1 to M6.

4.2 Top
-------

The top is a 2:1 rectangle with its long edge to the south. From west to east
the four engines stand in one row in lane order, with channels of 10 um, and
the merger column holds the four 256x128 macros as two face-to-face pairs, the
merger and the export slice. A south strip holds each lane's register slice
under its engine, so no lane crosses another engine. A north strip carries the
record buses east to the merger, the configuration broadcast and the event
wires, with the AHB-Lite block, table and counters at its west end. Top
signals route on M1 to M7, with M7 alone over the engines. M8 and M9 carry
power.

4.3 Top back end
----------------

The top is laid out around an abstract of the placed engine and one Liberty
model of it a corner. Its outline follows from the abstract, so it moves
with the engine's size. The height is the south strip, the engine and the
north strip with the core margins, and the width is twice the height. The
engines stand at a pitch of their width plus the channel, snapped to a grid
of 0.432 um that both the sites and the M5 tracks hold, and the merger column
takes what the row leaves at the east end, from 50 to 80 um.

The stages after placement are given in the following table.

.. table:: Table 6: top stages after placement

   ===========  ===================================================================
   Stage        Work
   ===========  ===================================================================
   4_cts        Clock trees; the FIFO macros are taken off the tree builder and
                hung on the nearest leaf of the register tree
   4_repair     Design repair, setup repair at WC, hold repair at WC and BC
   5_grt        Global route, overflow by layer, usage by region
   5_route      Detailed route on M2 to M7, started only without overflow
   5_fill       Filler cells
   6_final      Final database, DEF, netlist, SPEF and routed timing at WC and BC
   ===========  ===================================================================

The engines are macro sinks of the core clock tree, balanced against the
minimum and maximum clock tree paths that their models give. This balance
means something only once the engine has a tree of its own, because a model
written from a database without one shows the whole clock net's load at the
pin. Clock wires are estimated on M5. Hold is repaired to 10 ps, because a
model written with input drivers reads hold up to 25 ps better than flat
timing, and hold buffers may add at most 10% to the instances.

Over the engines the abstracts block M1 to M6, so only M7 passes. Fill uses
filler cells alone, since decaps added after routing can break spacing to the
wires. The GDS is merged in KLayout from the DEF, the cells' GDS and the
engine's GDS once the engine flow has written it. Until then the engines
stay empty cells, and the merge says so. The fakeram macros have no GDS in
the kit. The top's own views are an abstract and one Liberty model a corner,
each written in a session of its own from the final database and its SPEF,
with the input drivers left out of the SDC.

The row check measures each channel between engines and engine 0's distance
from the core's west edge against 12 um, and reports the strips. The clock
report gives the insertion delay and skew of the top's registers, FIFO macros
and engines at WC and BC, each corner in a session of its own. The congestion
report sums the global route's guides by layer over the north and south
strips, each channel, the merger column and the engines, against every track
of the region.

5 Power grid
============

The engine has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6. The top has the same grid in its own regions, sparse M7 straps that join
M8 to the engines' and its own M6, and M8 and M9 straps with its supply pins on
M9. The 3% static drop is shared as 1.5% inside each engine and 1.5% from the
top's pins to the engines' pins. IR analysis assumes 1.5 mW for each 256x32
and 4 mW for each 256x128, each reading every cycle.

6 Timing budgets
================

A core-clock stage has about 750 ps of logic after uncertainty (30 ps), clock
to output and setup of an ASAP7 flop at SS (about 90 ps together) and the 5%
derate (about 45 ps). The walker loop needs about 400 ps at SS for a 32-to-1
byte multiplexer, an 8-bit add and a compare. The SRAM read cycle takes about
240 ps of clock to output plus the wire and the select multiplexer. Port
budgets at the top are 384 ps (lanes in, tready out), 432 ps (export out,
tready in) and 2.0 ns (AHB-Lite), each counted from the mean clock arrival.
Every lane, export and AHB-Lite port is registered at the top's edge. The
engine's own port budgets are derived in the constraints document.
