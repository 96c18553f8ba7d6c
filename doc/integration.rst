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
It is built on ASAP7 as a hard block ``ame_top`` of 736.560 x 368.280 um,
which holds four copies of the hardened engine partition ``ame_engine`` of
152.928 x 315.900 um, one for each lane, and four fakeram_256x128 macros for
the record FIFO (implementation plan, sections 1 and 7).

Both levels are handed off from their final databases. ``make handoff``
writes the views of the top into build/handoff/ame_top and those of the
engine into build/handoff/ame_engine. The chip integrates the top. The
engine's views are those the top was closed on, and serve flat timing and
analysis inside the top.

The block is not signed off. The final databases come from a dirty pass,
with one detailed-route iteration in the engine and two in the top, and the
misses are listed in section 9.

2 Pins
======

2.1 Pin file
------------

``make handoff`` writes a pin file for each level from its final database,
ame_top_pins.txt and ame_engine_pins.txt. Each line gives the edge, the
position of the pin's centre along that edge in um, the layer, the direction
and the pin name, west to east on the south and north edges. The top's pins
are 0.024 um wide and 0.240 um deep, on the die boundary.

The top has 2,026 signal pins, 1,854 on the south edge and 172 on the north
edge, and none on the west and east edges. The lanes and the export leave
south, and the AHB-Lite bus, clocks, resets and test pins north
(implementation plan, section 4.2). The engine has 597, its lane's 335 on
the south edge and the other 262 on the north edge (implementation plan,
section 4.1).

2.2 South edge
--------------

Each lane lies under its own engine. Its ports follow each other in the
order tdata, tkeep, tlast, flow, dir, seq, hint, tvalid and tready, each bus
from bit 0 up, and lanes 1 to 3 repeat lane 0's layout at the engine pitch
of 163.296 um. The export lies under the merger column, with exp_tdata from
bit 0 up on M3 and M5 in turn, then exp_tvalid and exp_tready. The order
from west to east is given in the following table.

.. table:: Table 1: south edge pins, west to east

   ======================  ====  ==========  ==========  ==========
   Ports                   Pins  From (um)   To (um)     Layer
   ======================  ====  ==========  ==========  ==========
   lane0_tdata[255:0]      256   6.396       121.260     M5
   lane0_tkeep[31:0]       32    121.740     135.708     M5
   lane0_tlast             1     136.140     136.140     M5
   lane0_flow[7:0]         8     136.572     139.740     M5
   lane0_dir               1     140.220     140.220     M5
   lane0_seq[31:0]         32    140.652     154.620     M5
   lane0_hint[2:0]         3     155.052     155.964     M5
   lane0_tvalid            1     156.396     156.396     M5
   lane0_tready            1     156.876     156.876     M5
   Lane 1, as lane 0       335   169.692     320.172     M5
   Lane 2, as lane 0       335   332.988     483.468     M5
   Lane 3, as lane 0       335   496.284     646.764     M5
   exp_tdata[511:0]        512   659.100     730.092     M3, M5
   exp_tvalid              1     730.341     730.341     M3
   exp_tready              1     730.380     730.380     M5
   ======================  ====  ==========  ==========  ==========

2.3 North edge
--------------

The AHB-Lite bus and its clock and reset stand at the west end, over the
register block. Each engine's eight chains leave straight up from the
engine's own scan pins, so their pins lie above the engine. The core clock,
the core reset, the shared test controls and the top's own chains 32 to 39
stand at the middle of the edge. Every north pin is on M5. The order from
west to east is given in the following table.

.. table:: Table 2: north edge pins, west to east

   ===================================================  ====  ==========  ==========
   Ports                                                Pins  From (um)   To (um)
   ===================================================  ====  ==========  ==========
   fabric_clk, fabric_rst_n                             2     6.684       7.740
   ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0]           15    8.748       23.196
   ahb_hwrite, ahb_hsize[2:0]                           4     24.252      27.324
   ahb_hwdata[31:0]                                     32    28.380      60.348
   ahb_hready, ahb_hreadyout, ahb_hresp                 3     61.356      63.420
   ahb_hrdata[31:0]                                     32    64.476      96.444
   scan_in[7:0], then scan_out[7:0] (engine 0)          16    142.668     150.588
   scan_in[15:8], then scan_out[15:8] (engine 1)        16    305.964     313.884
   core_clk, core_rst_n, scan_en, test_mode             4     358.764     361.740
   scan_in[c], scan_out[c] in pairs, c = 32 to 39       16    362.748     377.772
   scan_in[23:16], then scan_out[23:16] (engine 2)      16    469.260     477.180
   scan_in[31:24], then scan_out[31:24] (engine 3)      16    632.556     640.476
   ===================================================  ====  ==========  ==========

3 Clocks and resets
===================

The block has two clocks, which are asynchronous to each other. SDC clock
names equal the port names. Both run at the 10 ns tester period in scan
shift. The clocks are given in the following table (timing constraints,
section 1).

.. table:: Table 3: clocks

   ===========  =============  ===========  ==============  =============
   Clock        func period    scan_shift   Setup uncert.   Hold uncert.
   ===========  =============  ===========  ==============  =============
   core_clk     960 ps         10 ns        30 ps           8 ps
   fabric_clk   4.0 ns         10 ns        120 ps          8 ps
   ===========  =============  ===========  ==============  =============

Each reset is active low, asserted asynchronously and released
synchronously inside the block through a reset synchronizer in its own
domain (implementation plan, section 3). The resets and their minimum
lengths are given in the following table (interface specification,
section 7).

.. table:: Table 4: resets

   =============  ===========  ===============================================  ======================================
   Reset          Domain       Minimum low time                                 Clears
   =============  ===========  ===============================================  ======================================
   core_rst_n     core_clk     32 ns (34 core cycles and 8 fabric cycles),      Flow contexts, keyword table, counters,
                               with both clocks running                         FIFO and records in flight
   fabric_rst_n   fabric_clk   32 ns, with both clocks running                  AHB-Lite slave, back to idle
   =============  ===========  ===============================================  ======================================

While the core domain is in reset every laneN_tready and exp_tvalid is low,
and tready stays low for at most 8 core cycles after the release. Each lane
then discards the beats it accepts up to and including the first one with
tlast, so upstream sends a one-beat flush segment first where no segment
may be lost. Core-domain registers answer ERROR until the fabric domain sees
the core domain out of reset in STATUS bit 0. The first AHB-Lite transfer
after a fabric reset may start in the first fabric cycle after the release.
The resets may be asserted together, in either order (interface
specification, sections 3.2 and 7).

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

.. table:: Table 5: top port budgets, maximum delay in ps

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

Both resets are bounded to 960 ps from the pin, ignoring clock latency, and
fabric_rst_n to ahb_hreadyout and ahb_hresp to the AHB-Lite output budget
plus 960 ps (timing constraints, section 4). In the hand-off SDC each budget
names the register of its clock nearest the mean arrival as its reference
pin, u_ingress3.skid_beat[93]$_DFF_P_/CLK for core_clk and
u_ahb_regs.held_address[6]$_DFFE_PP_/CLK for fabric_clk in both modes.

4.2 Engine
----------

The engine's budgets are the top's share of the core period, written as the
engine's port delays. They are given in the following table for func, and
in scan_shift every budget keeps its fraction of the 10 ns period (timing
constraints, section 3.2).

.. table:: Table 6: engine port budgets, maximum delay in ps

   =======================  =====  ===========
   Engine ports             Dir    func
   =======================  =====  ===========
   in_tdata to in_tvalid    in     192 (20%)
   in_tready                out    384 (40%)
   rec_tdata to rec_tvalid  out    576 (60%)
   rec_tready               in     576 (60%)
   cfg_valid to cfg_data    in     576 (60%)
   evt_pulse                out    576 (60%)
   core_rst_n               in     384 (40%)
   scan_in, scan_out        both   576 (60%)
   scan_en, test_mode       in     672 (70%)
   =======================  =====  ===========

5 Views and corners
===================

Each timing model is written in an OpenROAD session of its own with one
corner loaded, because with several corners loaded the fast model takes the
slow corner's clock-to-output. The corners are those of the ASAP7 platform,
as given in the following table.

.. table:: Table 7: corners

   ======  =======  =======  ===========
   Corner  Process  Supply   Temperature
   ======  =======  =======  ===========
   WC      SS       0.63 V   100 C
   TC      TT       0.70 V   25 C
   BC      FF       0.77 V   0 C
   ======  =======  =======  ===========

``make handoff`` writes the files below into each level's folder, where
LEVEL is ame_top or ame_engine. They are given in the following table.

.. table:: Table 8: hand-off views of each level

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

The engine's abstract and its WC and BC models are copies of the views that
every top stage from the floorplan to the final database read. The hand-off
checks them by content against the digests that those 14 stages recorded,
and stops when one differs. The engine's TC model is written from the same
final database and SPEF. The top's models are timed with the engine's model
of the same corner, and the top's own views are written by the top's view
script, so the WC and BC models and the abstract equal the top's flow views
byte for byte.

Each SPEF is extracted by OpenROAD's extract_parasitics in a session of its
own with the platform's rules (rcx_patterns.rules). These rules hold one
process model, so the three files of a level carry the same parasitics, and
each equals the SPEF of the level's final stage but for its date line.

The SDC of each mode is written by OpenROAD on the final database and its
SPEF at WC, from the flow's mode constraints, with every value resolved.
The fakeram macros have no GDS in the kit. In the engine's GDS the
fakeram7_256x32 cells hold the pins of their abstract, and in the top's GDS
the fakeram_256x128 cells are empty (engine back end, section 3, and
implementation plan, section 4.3).

The bank maps are generated by scripts/bank_map_flat.py from the final
netlists, which the reports state, and fail on any word bit without a macro
pin. They trace every bit of the three stores to its macro, as the following
table shows.

.. table:: Table 9: bank maps of the final netlists

   ==============  ======================  ======  ===============================================
   Store           Macro                   Macros  Bits traced
   ==============  ======================  ======  ===============================================
   Context         fakeram7_256x32         4       128 of 128 written and read, through 84 buffers
   Capture         fakeram7_256x32         8       256 of 256 written and read, through 258 buffers
   Record FIFO     fakeram_256x128         4       512 of 512 written, 128 of them tied low, and
                                                   512 of 512 read, through 799 buffers
   ==============  ======================  ======  ===============================================

The engine's context restore latency, measured by the engine's own
testbench on the final netlist, is 4 cycles for each of 410 segments
(verification test plan, section 7). Every netlist and abstract of the
hand-off is searched for the withdrawn 256x64 macro, which none names. The
hand-off ends with SHA256SUMS, the digest of every file.

6 Power
=======

Each level has one supply net, VDD, and one ground net, VSS, at 0.7 V. The
top is fed on M9, and each engine on M6 from the top's M7 straps. Signals of
the top route on M2 to M7, with M7 alone over the engines, and M8 and M9
carry power (implementation plan, sections 4.2 and 5). The supply pins are
given in the following table, as the abstracts give them.

.. table:: Table 10: supply pins

   ==========  =====  ==============  ==========  ==========  =========  =============
   Level       Layer  Direction       VDD straps  VSS straps  Width      Pitch a net
   ==========  =====  ==============  ==========  ==========  =========  =============
   ame_top     M9     north to south  34          34          1.600 um   21.6 um
   ame_engine  M6     west to east    58          59          0.288 um   5.4 um
   ==========  =====  ==============  ==========  ==========  =========  =============

The 3% static drop is shared as 1.5% (10.5 mV) inside each engine and 1.5%
from the top's pins to the engines' pins. The project's own check feeds the
top from bumps of 16 um on the M9 straps at a pitch of 43.2 um, VDD and VSS
in a checkerboard, and each engine at the crossings of the top's M7 straps
with its M6 pins (implementation plan, sections 5 and 5.1). Neither level
meets its share, as the following table shows.

.. table:: Table 11: static drop against the 1.5% share

   ==========  ===================================  ======  ======  =====
   Level       Check                                VDD     VSS     Run
   ==========  ===================================  ======  ======  =====
   ame_engine  Own check, default activity          1.64%   1.70%   40
   ame_top     Own check, bumps at 43.2 um          6.16%   5.84%   41
   ame_top     Sign-off, supplies ideal at M9 pins  2.81%   2.61%   41
   ==========  ===================================  ======  ======  =====

7 Scan
======

The block has 40 scan chains on their own pins, shifted at the 10 ns tester
period with scan_en and test_mode high. Chains 8e to 8e+7 run through
engine e, and the top's own flops form chains 32 to 39, none of which
crosses clocks (implementation plan, section 4.4). The chains of the final
netlists of the first pass (the engine of run 40 and the top of run 41) are
given in the following table, as scripts/trace_scan_chains.py traces them.

.. table:: Table 12: scan chains of the final netlists

   ==========  ==========  ==========  ================================
   Chains      Where       Clock       Flops a chain
   ==========  ==========  ==========  ================================
   0 to 31     engine e    core_clk    2,973, and 2,974 on chain 8e+7
   32 to 38    top         core_clk    1,232 or 1,233
   39          top         fabric_clk  105
   ==========  ==========  ==========  ================================

Every scan flop is an SDFH cell, whose only output is QN, so each flop
inverts the data it passes on. A pattern leaves a chain of odd length
inverted. scan_en selects the scan input of every scan flop and is the test
enable of each engine's clock gates (184 on the RTL of a3731b0). test_mode reaches only the
engines' test_mode pins, which nothing inside reads. The four flops of the
two reset synchronizers keep their asynchronous reset and stay off the
chains. Scan capture and fault coverage have not been simulated
(verification test plan, section 10).

8 Clock-domain crossings
========================

The engines have one clock and no crossing. At the top, core_clk and
fabric_clk meet only in the register access path and in the reset status,
as the following table gives (implementation plan, section 3).

.. table:: Table 13: crossings between core_clk and fabric_clk

   ========================================  ============  ==========================================================
   Signals                                   Scheme        Handling
   ========================================  ============  ==========================================================
   core_rst_n, fabric_rst_n                  Reset         Asserted at the pin, released by a two-flop reset
                                                           synchronizer in its own domain, two more flops before
                                                           any synchronous reset
   Registered reset of each domain           Synchronizer  Held low at least 32 ns, enters the other domain through
                                                           a two-flop synchronizer
   Access request and acknowledge            Synchronizer  Four-phase handshake, each side holding its level until
                                                           the other's answer has passed a two-flop synchronizer
   Held address, write flag and write data   Qualified     Loaded while request and acknowledge are low, taken when
                                                           the synchronized request starts an access
   Core read data                            Qualified     Loaded a core cycle before acknowledge rises, taken when
                                                           the synchronized acknowledge ends the transfer
   ========================================  ============  ==========================================================

Every path between the clocks is bounded to 960 ps ignoring clock latency,
and hold is not checked across them (timing constraints, section 4).
Sign-off's crossing check passes on the engine of run 40 and on the top of
run 41.

9 Open items
============

The open items below are those of the pending list (signoff/pending) at the
commit of this document, each with its latest figure and the run that gave
it (runs, section 2). Top figures rest on trial views of the revised
engine.

.. table:: Table 14: open items

   ========================  ===========================================================================
   Item                      Figure
   ========================  ===========================================================================
   ame_engine:size           117,018 cells at synthesis, 1.0598e+05 by sign-off's size count, against
                             at most 81,000 (run 57)
   ame_engine:slack          Register to register -444.1 ps placed at SS, the record builder's
                             one-cycle decision (run 57); sign-off setup -1,043.5 ps and hold
                             -82.7 ps at FF on the first pass (run 40)
   ame_engine:electrical     Slew over 0.32 ns on 2,402 pins at SS, worst 1.80 ns, on the first pass
                             (run 40)
   ame_engine:clocks         Clock slew 123.5 ps against 60 ps, flop skew 143.0 ps and insertion
                             623.9 ps against 48 and 480 ps, on the first pass (run 40)
   ame_engine:routing        84,088 router-rule violations after iteration 0 of the revised engine's
                             route, most on M2 and M3 (run 56, stopped)
   ame_engine:drc            17 rules that stock blocks keep broken on 103 of 512 windows on the
                             first pass (run 40)
   ame_engine:lvs            3,806 shorts on the first pass (run 40)
   ame_top:slack             WC setup -184.4 ps after the tree and hold repair, the configuration bus
                             into engines 3 and 2 (run 58); sign-off setup -511.3 ps and hold
                             -58.8 ps at SS (run 52)
   ame_top:electrical        Slew over 0.32 ns on 231 pins at SS, worst 13.58 ns behind one tie cell,
                             and 132 ports without a buffer (run 52); tie and port buffers are in the
                             flow since, not yet read by sign-off
   top_clock_balance         Port register skew 40.3 ps and clock slew 48.1 ps pass (run 52), open
                             until read on final engine views
   ame_top:ir                Sign-off static drop 2.81% VDD and 2.61% VSS against 1.5% (run 41)
   ir_drop                   Own check 0.94% VDD and 1.02% VSS on the placed top (run 45), not yet on
                             a final top. Engine 1.64% and 1.70% (run 40)
   ame_top:routing           0 router violations on the top of run 51, not yet read by sign-off
   ame_top:drc               46,498 markers in 24 rules that stock blocks keep (run 41)
   ame_top:lvs               53 shorts (run 41)
   ame_top:levels            The engine's own sign-off fails
   flat_timing               41 failures, WC func setup -2,987.8 ps, hold -592.6 ps (runs 40 and 41)
   utilization_channels      Engine 52.9% and channels 10.368 um, both met, open until checked on a
                             final engine
   scan_reset_control        Test bypass of the reset synchronizers and their regional copies in the
                             RTL; sign-off's crossings check and a scan capture run on a laid-out top
                             have not run
   ========================  ===========================================================================
