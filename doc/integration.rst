.. ============================================================================
.. integration.rst : integration datasheet of the hand-off views
.. ============================================================================

=====================================================
Labuan-AME metadata extractor: integration datasheet
=====================================================

1 Design
========

The application metadata extractor (AME) takes reassembled TCP and UDP
payload on four 256-bit AXI4-Stream lanes and exports 64-byte metadata
records on one 512-bit AXI4-Stream bus (interface specification, section 1).
It is built on ASAP7 as a hard block ``ame_top``, which holds four copies of
the hardened engine partition ``ame_engine``, one for each lane, and four
fakeram_256x128 macros for the record FIFO. The top's outline follows from
the engine's abstract (implementation plan, section 4.3). Around the trial
views of the revised engine, whose abstract is 139.536 x 289.440 um (the
clock-tree database of run 47), the top is 699.840 x 349.920 um (runs 49 to
58).

Both levels are handed off from their final databases. ``make handoff``
writes the views of the top into build/handoff/ame_top and those of the
engine into build/handoff/ame_engine. The chip integrates the top. The
engine's views are those the top was closed on, and they serve flat timing
and analysis inside the top.

The block is not signed off. The engine's final database is that of run 69
(RTL of e962464, one detailed-route iteration and no repair after the
route), and the top's final database (run 70) was laid out on that engine's
hand-off views, so the two levels pair; neither passes its sign-off run, and
``make handoff`` has not been run on them. The open items are listed in
section 9.

2 Pins
======

2.1 Pin file
------------

``make handoff`` writes a pin file for each level from its final database,
ame_top_pins.txt and ame_engine_pins.txt. Each line gives the edge, the
position of the pin's centre along that edge in um, the layer, the direction
and the pin name. Positions count from the west end of the south and north
edges and from the south end of the west and east edges. The lines are
sorted by edge (south, west, north, east) and then by position. Every signal
pin is 0.024 um wide and 0.240 um deep, on the die boundary.

The top has 2,026 signal pins, 1,854 on the south edge and 172 on the north
edge, and none on the west and east edges. The lanes and the export leave
south, and the AHB-Lite bus, clocks, resets and test pins north
(implementation plan, section 4.2). The engine has 597, its lane's 335 on
the south edge and the other 262 on the north edge (implementation plan,
section 4.1).

The pin stage spreads each group of pins evenly over the free tracks of its
layers within a span. The spans of sections 2.2 and 2.3 follow from the
pin script and the floorplan of runs 49 to 58: the engines stand at
x = 5.184 um with a pitch of 149.904 um and a width of 139.536 um, and the
merger column runs from 604.432 to 694.760 um. A lane's span keeps 1.0 um
clear of its engine's edges and the export's of the column's edges. The
AHB-Lite span runs from 1.0 um inside engine 0's west edge over 60% of its
width, and the middle span 10 um either side of the die's middle. No run
record holds a pin file of this floorplan, so the exact positions are those
of the pin file that the hand-off writes.

2.2 South edge
--------------

Each lane lies under its own engine, so no lane crosses another engine. Its
ports follow each other in the order tdata, tkeep, tlast, flow, dir, seq,
hint, tvalid and tready, each bus from bit 0 up, all on M5. The export lies
under the merger column, exp_tdata from bit 0 up, then exp_tvalid and
exp_tready, on M3 and M5 in turn from one pin to the next, so exp_tvalid is
on M3 and exp_tready on M5. The groups from west to east are given in the
following table.

.. table:: Table 1: south edge of the top, west to east

   ===========================================  ====  ==========  ==========  ==========
   Ports                                        Pins  From (um)   To (um)     Layer
   ===========================================  ====  ==========  ==========  ==========
   lane0_tdata[255:0] to lane0_tready           335   6.184       143.720     M5
   lane1_tdata[255:0] to lane1_tready           335   156.088     293.624     M5
   lane2_tdata[255:0] to lane2_tready           335   305.992     443.528     M5
   lane3_tdata[255:0] to lane3_tready           335   455.896     593.432     M5
   exp_tdata[511:0], exp_tvalid, exp_tready     514   605.432     693.760     M3, M5
   ===========================================  ====  ==========  ==========  ==========

2.3 North edge
--------------

The AHB-Lite bus and its clock and reset stand at the west end, over the
register block and the west part of engine 0. Each engine's eight chains
leave straight up from the engine's own scan pins, which are the last 16
pins of its north edge, near its east end. The core clock, the core reset,
the shared test controls and the top's own chains 32 to 39 stand at the
middle of the edge. Every north pin is on M5. The groups from west to east
are given in the following table.

.. table:: Table 2: north edge of the top, west to east

   ================  ==================================================  ====  ===========================
   Group             Ports                                               Pins  Span (um)
   ================  ==================================================  ====  ===========================
   AHB-Lite          fabric_clk, fabric_rst_n, ahb_hsel,                 88    6.184 to 88.906
                     ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite,
                     ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready,
                     ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0]
   Engine 0 chains   scan_in[7:0], then scan_out[7:0]                    16    Above engine 0's scan pins
   Engine 1 chains   scan_in[15:8], then scan_out[15:8]                  16    Above engine 1's scan pins
   Middle            core_clk, core_rst_n, scan_en, test_mode, then      20    339.920 to 359.920
                     scan_in[c] and scan_out[c] in pairs, c = 32 to 39
   Engine 2 chains   scan_in[23:16], then scan_out[23:16]                16    Above engine 2's scan pins
   Engine 3 chains   scan_in[31:24], then scan_out[31:24]                16    Above engine 3's scan pins
   ================  ==================================================  ====  ===========================

2.4 Engine edges
----------------

The engine's pins are spread evenly over the M5 tracks of each edge, 2.0 um
clear of each corner, in the order of the following table, each bus from
bit 0 up and west to east.

.. table:: Table 3: engine pin order, west to east

   ======  ====================================================================  ====
   Edge    Ports                                                                 Pins
   ======  ====================================================================  ====
   South   in_tdata, in_tkeep, in_tlast, in_flow, in_dir, in_seq, in_hint,       335
           in_tvalid, in_tready
   North   rec_tdata, rec_tlast, rec_tvalid, rec_tready, cfg_valid, cfg_addr,    262
           cfg_data, evt_pulse, core_clk, core_rst_n, scan_en, test_mode,
           scan_in, scan_out
   ======  ====================================================================  ====

3 Clocks and resets
===================

The block has two clocks, which are asynchronous to each other. SDC clock
names equal the port names. Both run at the 10 ns tester period in scan
shift. The clocks are given in the following table (timing constraints,
section 1).

.. table:: Table 4: clocks

   ===========  =============  ===========  ==============  =============
   Clock        func period    scan_shift   Setup uncert.   Hold uncert.
   ===========  =============  ===========  ==============  =============
   core_clk     960 ps         10 ns        30 ps           8 ps
   fabric_clk   4.0 ns         10 ns        120 ps          8 ps
   ===========  =============  ===========  ==============  =============

Each reset is active low, asserted asynchronously and released
synchronously inside the block through a reset synchronizer in its own
domain (implementation plan, section 3). The resets and their minimum low
times are given in the following table (interface specification, section
7).

.. table:: Table 5: resets

   =============  ===========  ===============================================  ======================================
   Reset          Domain       Minimum low time                                 Clears
   =============  ===========  ===============================================  ======================================
   core_rst_n     core_clk     32 ns (34 core cycles and 8 fabric cycles),      Flow contexts, keyword table, counters,
                               with both clocks running                         FIFO and records in flight
   fabric_rst_n   fabric_clk   32 ns, with both clocks running                  AHB-Lite slave, back to idle
   =============  ===========  ===============================================  ======================================

The core reset's release passes the synchronizer's two flops, a regional
copy for each lane slice, the export slice, the merger and the core
registers, and two more flops in each region. The block's registers
therefore leave reset at the fifth core edge at which core_rst_n is high.
Each engine's reset register takes the first of its lane region's two
flops, so the engines leave reset on the same edge as the top. The fabric
reset passes its synchronizer and two more flops.

While the core domain is in reset every laneN_tready and exp_tvalid is low.
After the release laneN_tready rises at the earliest after the sixth core
edge and stays low for at most 8 core cycles, so with tvalid high it is high
by the ninth core edge at which core_rst_n is high. Each lane then discards
the beats it accepts up to and including the first one with tlast, so
upstream sends a one-beat flush segment first where no segment may be lost.
Core-domain registers answer ERROR until the fabric domain sees the core
domain out of reset in STATUS bit 0. The first AHB-Lite transfer after a
fabric reset may start in the first fabric cycle after the release, and then
waits until the slave leaves reset. The wait adds up to 4 wait states to a
transfer whose address phase ends at one of the first four fabric edges at
which fabric_rst_n is high, and a core-domain transfer also waits until the
core domain has ended any access that the reset cut. The resets may be
asserted together, in either order (interface specification, sections 3.2,
6.1 and 7). In test mode each synchronizer and each regional copy passes its
reset pin through (section 7).

4 Port budgets
==============

4.1 Top
-------

Every lane, export and AHB-Lite port is registered at the top's edge. Each
budget is the time the chip may take outside the block, counted from the
mean clock arrival at the block's registers, and every minimum delay is 0.
Every input is driven by a BUFx4_ASAP7_75t_R and every output drives 5 fF.
The maximum delays by interface and mode are given in the following table
(timing constraints, section 2).

.. table:: Table 6: top port budgets, maximum delay in ps

   ==============================  ==========  =========  ============  ============
   Ports                           Clock       Direction  func          scan_shift
   ==============================  ==========  =========  ============  ============
   laneN_tdata to laneN_tvalid     core_clk    in         384           4000
   laneN_tready                    core_clk    out        384           4000
   exp_tdata, exp_tvalid           core_clk    out        432           4000
   exp_tready                      core_clk    in         432           4000
   ahb_* inputs                    fabric_clk  in         2000          4000
   ahb_* outputs                   fabric_clk  out        2000          4000
   scan_en, test_mode              core_clk    in         384           4000
   scan_in[38:0], scan_out[38:0]   core_clk    in, out    384           4000
   scan_in[39], scan_out[39]       fabric_clk  in, out    1600          4000
   core_rst_n                      core_clk    in         0, bounded    0, bounded
   fabric_rst_n                    fabric_clk  in         0, bounded    0, bounded
   ==============================  ==========  =========  ============  ============

Each reset port is bounded to 960 ps, ignoring clock latency, into the
stages of its synchronizer. Every other path from a reset port passes a test
bypass and is bounded to 960 ps in func and 6 ns in scan_shift.
fabric_rst_n also forces ahb_hreadyout and ahb_hresp idle through one gate,
and that path is bounded to the AHB-Lite output budget plus 960 ps (timing
constraints, section 4). In the hand-off SDC each budget names as its
reference pin the clock pin of the register of its clock nearest the mean
arrival, found at WC on the final database and its SPEF.

4.2 Engine
----------

The engine's budgets are the top's share of the core period, written as the
engine's port delays, and every minimum delay is 0 (timing constraints,
section 3.2). They are given in the following table.

.. table:: Table 7: engine port budgets, maximum delay in ps

   =======================  =====  ===========  ===========
   Engine ports             Dir    func         scan_shift
   =======================  =====  ===========  ===========
   in_tdata to in_tvalid    in     192 (20%)    2000
   in_tready                out    384 (40%)    4000
   rec_tdata to rec_tvalid  out    576 (60%)    6000
   rec_tready               in     576 (60%)    6000
   cfg_valid to cfg_data    in     576 (60%)    6000
   evt_pulse                out    576 (60%)    6000
   core_rst_n               in     384 (40%)    4000
   scan_in, scan_out        both   576 (60%)    6000
   scan_en, test_mode       in     672 (70%)    7000
   =======================  =====  ===========  ===========

5 Views and corners
===================

Each timing model is written in an OpenROAD session of its own with one
corner loaded, because with several corners loaded the fast model takes the
slow corner's clock-to-output. The corners are those of the ASAP7 platform,
as given in the following table.

.. table:: Table 8: corners

   ======  =======  =======  ===========
   Corner  Process  Supply   Temperature
   ======  =======  =======  ===========
   WC      SS       0.63 V   100 C
   TC      TT       0.70 V   25 C
   BC      FF       0.77 V   0 C
   ======  =======  =======  ===========

``make handoff`` writes the files of the following table into each level's
folder, where LEVEL is ame_top or ame_engine.

.. table:: Table 9: hand-off views of each level

   ==========================  ==========  =============================================================
   File                        Corner      Content
   ==========================  ==========  =============================================================
   LEVEL.gds                               Routed layout, the top with the engine's GDS in its cells
   LEVEL.lef                               Abstract, occupied layers blocked
   LEVEL_WC.lib                WC          Timing model
   LEVEL_TC.lib                TC          Timing model
   LEVEL_BC.lib                BC          Timing model
   LEVEL.v                                 Final netlist without taps, end caps and fillers
   LEVEL_WC.spef               WC          Parasitics extracted from the final database
   LEVEL_TC.spef               TC          Parasitics extracted from the final database
   LEVEL_BC.spef               BC          Parasitics extracted from the final database
   LEVEL_func.sdc              WC          Constraints of the func mode
   LEVEL_scan_shift.sdc        WC          Constraints of the scan_shift mode
   LEVEL_pins.txt                          Pin file (section 2.1)
   bank_map.rpt                            SRAM bank map, generated from the final netlist
   ==========================  ==========  =============================================================

The engine's abstract and its WC and BC models go out only as the top read
them. The hand-off compares each with the digests that the top's stages
recorded, and it stops when a view differs or when the top's final stage
did not read it. A hand-off therefore needs a top laid out on the final
engine's views. The engine's TC model is written from the same final
database and SPEF. The top's models are timed with the engine's model of
the same corner and are written by the top's own view script.

Each SPEF is extracted by OpenROAD's extract_parasitics in a session of its
own with the platform's rules (rcx_patterns.rules). These rules hold one
process model, so the three files of a level carry the same parasitics.

The SDC of each mode is written by OpenROAD on the final database and its
SPEF at WC, from the flow's mode constraints, with every value resolved.
The fakeram macros have no GDS in the kit. In the engine's GDS the
fakeram7_256x32 cells hold the pins of their abstract, and in the top's GDS
the fakeram_256x128 cells are empty (engine back end, section 3, and
implementation plan, section 4.3).

The bank maps are generated by scripts/bank_map_flat.py from the final
netlists, which the reports name, and fail on any word bit without a macro
pin. They trace every bit of the three stores to its macro, as the
following table shows.

.. table:: Table 10: bank maps of the final netlists

   ==============  ======================  ======  ===============================================
   Store           Macro                   Macros  Bits traced
   ==============  ======================  ======  ===============================================
   Context         fakeram7_256x32         4       128 written and read
   Capture         fakeram7_256x32         8       256 written and read
   Record FIFO     fakeram_256x128         4       512 written and read, of which the 128 bits
                                                   that the record format sets to zero (383:352
                                                   and 511:416) are written as constants
   ==============  ======================  ======  ===============================================

Both maps passed on the first pass's final databases, the engine's of run
40 and the top's of runs 39 and 40. The engine's context restore latency,
measured by the engine's own testbench on the first pass's final netlist,
is 4 cycles for each of 410 segments (verification test plan, section 7).
Every netlist and abstract of the hand-off is searched for the withdrawn
256x64 macro, which must name none. The hand-off ends with SHA256SUMS, the
digest of every file.

6 Power
=======

Each level has one supply net, VDD, and one ground net, VSS, at 0.7 V. The
top is fed on M9, and each engine on its M6 pins from the top's M7 straps,
which cross them every 10.8 um. Signals of the top route on M2 to M7, with
M7 alone over the engines, and M8 and M9 carry power (implementation plan,
sections 4.2 and 5). The supply pins are given in the following table, from
the grid settings of each level.

.. table:: Table 11: supply pins

   ==========  =====  ==============  =========  ==========================  =============
   Level       Layer  Direction       Width      Spacing to the other net    Pitch a net
   ==========  =====  ==============  =========  ==========================  =============
   ame_top     M9     north to south  4.400 um   1.000 um                    10.8 um
   ame_engine  M6     west to east    0.288 um   0.096 um                    5.4 um
   ==========  =====  ==============  =========  ==========================  =============

The 3% static drop is shared as 1.5% (10.5 mV) inside each engine and 1.5%
from the top's pins to the engines' pins. The project's own check feeds the
top from bumps of 16 um on the M9 straps at a pitch of 43.2 um, VDD and VSS
in a checkerboard, and each engine at the crossings of the top's M7 straps
with its M6 pins (implementation plan, sections 5 and 5.1). The drops
measured so far are given in the following table. No run has read the drop
of the revised engine or of the top around it.

.. table:: Table 12: static drop against the 1.5% share

   ==========  ======================================================  ======  ======  =====
   Level       Check and database                                      VDD     VSS     Run
   ==========  ======================================================  ======  ======  =====
   ame_engine  Own check, final engine of the first pass               1.64%   1.70%   40
   ame_top     Own check, placed top with the present grid             0.94%   1.02%   45
   ame_top     Own check, final top of the first pass, earlier grid    6.16%   5.84%   41
   ame_top     Sign-off, the same top, supplies ideal at the M9 pins   2.81%   2.61%   41
   ==========  ======================================================  ======  ======  =====

7 Scan
======

The block has 40 scan chains on their own pins, shifted at the 10 ns tester
period with scan_en and test_mode high. Chains 8e to 8e+7 run through
engine e, and the top's own flops form chains 32 to 38 on core_clk and
chain 39 on fabric_clk, so no chain crosses clocks (implementation plan,
section 4.4). No chain ends on the first stage of a two-flop synchronizer.
The chains of the first pass's final netlists are given in the following
table, as scripts/trace_scan_chains.py traced them. The revised engine and
the top around it have not been traced.

.. table:: Table 13: scan chains of the first pass's final netlists

   ==========  ==========  ==========  ================  =====
   Chains      Where       Clock       Flops a chain     Run
   ==========  ==========  ==========  ================  =====
   0 to 31     engine e    core_clk    2,973 or 2,974    40
   32 to 38    top         core_clk    1,232 or 1,233    41
   39          top         fabric_clk  105               41
   ==========  ==========  ==========  ================  =====

Every scan flop is an SDFH cell, whose only output is QN, so each flop
inverts the data it passes on, and a pattern leaves a chain of odd length
inverted. scan_en selects the scan input of every scan flop and is the test
enable of every clock gate in the engines. The top has no clock gates.

test_mode switches the two reset synchronizers and the seven regional
copies of the core reset, each of which then passes its reset pin through,
so the synchronized resets follow the reset pins during capture (interface
specification, section 7.4). It also reaches the engines' test_mode pins,
which nothing inside reads. The four flops of the synchronizers and the
seven flops of the regional copies keep their asynchronous reset and stay
off the chains. Scan capture and fault coverage have not been simulated
(verification test plan, section 10).

8 Clock-domain crossings
========================

The engines have one clock and no crossing. At the top, core_clk and
fabric_clk meet only in the register access path and in the reset status,
as the following table gives (implementation plan, section 3).

.. table:: Table 14: crossings between core_clk and fabric_clk

   ========================================  ============  ==========================================================
   Signals                                   Scheme        Handling
   ========================================  ============  ==========================================================
   core_rst_n, fabric_rst_n                  Reset         Asserted at the pin, released by a two-flop reset
                                                           synchronizer in its own domain, two more flops before
                                                           any synchronous reset
   Registered reset of each domain           Synchronizer  Held low at least 32 ns, enters the other domain through
                                                           a two-flop synchronizer
   Access request and acknowledge            Synchronizer  Four-phase handshake, each side holding its level until
                                                           the other's answer has passed a two-flop synchronizer.
                                                           An access that a fabric reset cuts holds acknowledge
                                                           high until it ends
   Held address, write flag and write data   Qualified     Loaded while request and acknowledge are low, taken when
                                                           the synchronized request starts an access
   Core read data                            Qualified     Loaded a core cycle before acknowledge rises, taken when
                                                           the synchronized acknowledge ends the transfer
   ========================================  ============  ==========================================================

Every path between the clocks is bounded to 960 ps ignoring clock latency,
and hold is not checked across them (timing constraints, section 4).
Sign-off's crossing check passes on the engine of run 69 and on the top of
run 70, which holds the regional reset copies, their test bypass and the
crossing entry of the core reset state at u_register_reset.rst_n. No scan
capture run on a laid-out top has run (scan_reset_control in section 9).

9 Open items
============

The open items below are those of the pending list at the commit of this
document, each with its latest figure and the run that gave it. Top figures
of run 70 rest on the final views of run 69's engine. They are given in the
following table.

.. table:: Table 15: open items

   ========================  ===========================================================================
   Item                      Figure
   ========================  ===========================================================================
   ame_engine:size           128,847 cells at synthesis, 1.1673e+05 by sign-off's size count, against
                             at most 81,000 (run 74)
   ame_engine:slack          Sign-off setup -543.5 ps at SS, -262.1 ps at TT and -93.4 ps at FF, hold
                             -8.5 ps at FF, after one router iteration and no repair after global
                             route (run 74)
   ame_engine:electrical     Slew over 0.32 ns on 131 pins at SS, worst 0.44 ns (run 74)
   ame_engine:routing        106,584 router violations after one router iteration (run 74)
   ame_engine:drc            Markers in 16 rules that stock blocks keep on 93 of 465 windows
                             (run 74)
   ame_engine:lvs            3,677 shorts (run 74)
   ame_engine:rtl            Sign-off's rtl check fails on run 74's netlist, where synthesis recoded
                             the HTTP scanner's head_field; it passes on a scan-stage netlist of
                             the RTL that keeps that encoding (run 77)
   ame_top:slack             Sign-off setup -1,014.1 ps at SS on long nets left without repair,
                             recovery -75.8 ps, hold -3.7 ps at FF (run 70)
   ame_top:electrical        Slew over 0.32 ns on 333 pins at SS, worst 3.25 ns (run 70)
   top_clock_balance         Sign-off's clocks check had not ended on the final top of run 70; it
                             passed on the top of run 52 (trial views)
   ir_drop                   Own check: engine 2.26% VDD and 2.56% VSS against 1.5% (run 74); top
                             0.88% and 1.03%, met (run 70)
   ame_top:routing           9,829 router violations after three iterations (run 70); run 75 on
                             run 74's views routed with none, and no sign-off run has read it
   ame_top:drc               Markers in 22 rules that stock blocks keep on 490 of 2,450 windows
                             (run 70)
   ame_top:lvs               451 shorts (run 70)
   ame_top:levels            The engine's own sign-off has no pass (run 74)
   flat_timing               16 failures, WC func setup -1,014.1 ps and hold -62.6 ps (runs 69 and 70)
   tolerance_mix             Two shapes that probes outside the bench place inside table 1 of the
                             interface specification stall there: two one-byte pieces of one flow
                             back to back, and a piece followed by its closer, 106 extra stall
                             cycles in 60 groups each (verification plan, section 9.4)
   lane_rate                 One-beat TLS and DNS over TCP segments take 2.93 and 2.94 lane cycles
                             a segment against the requirements' 2 (make lane-rate, d4cea45)
   scan_reset_control        Test bypass of the reset synchronizers; sign-off's crossings check
                             passes on the final top (run 70), and a scan capture run on a laid-out
                             top has not run
   ========================  ===========================================================================

The channels of the top of run 70 are 10.368 um (the engine pitch of
154.224 um less the engine's 143.856 um of run 69, ``make
check-channels-top``). The floorplan of run 75 follows the engine of run
74, 145.584 x 301.86 um, at a pitch of 155.952 um, with its channels at
10.368 um again. The
clock balance of its region trees rests on the port register latency of the
final engine's views (implementation plan, section 4.3).
