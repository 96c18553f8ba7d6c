.. ============================================================================
.. engine_backend.rst : engine flow from clock tree to hand-off views
.. ============================================================================

=================================================
Labuan-AME metadata extractor: engine back end
=================================================

1 Flow
======

The engine's back end continues from the detailed-placed database through
clock tree, routing and extraction to the views that the top reads. Each stage
is a plain OpenROAD script in flow/ame_engine, opens the previous stage's
database and saves its own, and reruns when the content of its inputs changes.
Setup is repaired at WC and hold at WC and BC, with the derates that the SDC
sets. Settings from the clock tree onwards are kept apart from the placement
settings, so that changing them leaves placement untouched.

The stages are listed in the following table.

.. table:: Table 1: stages

   ==========  ====================  ==============================================
   Stage       Script                Work
   ==========  ====================  ==============================================
   4_cts       clock_tree.tcl        Tree, SRAM clock pins, setup and hold repair
   5_grt       global_route.tcl      Global route, repair on routed wires, antennas
   5_route     detail_route.tcl      Detailed route, antennas
   6_final     final.tcl             Fill, database, DEF, netlist, SPEF, final timing
   6_final     scripts/merge_gds.py  GDS streamed by KLayout
   ==========  ====================  ==============================================

2 Clock tree
============

The tree is built from BUFx12f and BUFx16f under a BUFx24 root, all LVT, with
the platform's double-spacing rule on the root nets. Clock wires are estimated
on M5 (19 ohm/um), since the platform's default of 51 ohm/um overstates the
insertion delay.

The tree builder puts macros on a tree of their own, which clocks them well
ahead of the flops. The SRAM clock pins are therefore taken off the clock net
before the tree is built. Afterwards each facing pair of SRAMs gets a
BUFx12f of its own in its pin channel, fed from the net above the nearest
leaf buffer that clocks flops under the same clock. That buffer stands at the
depth of a leaf buffer, so the pair is clocked with the flops around it. A
pin hung straight on a leaf net tens of microns away was clocked up to 60 ps
late.

The tree builder also treats the clock gates as macros. They are put on
a tree of their own with the core_clk root, and the registers that no gate
drives on a second tree below it. The builder then pads branches of the
gates' tree, and the root of the register tree, with BUFx24 delay buffers
(delaybuf_*), to bring each side to the latest gated subtree. The padding
is set by whole branches of up to four gates, so the gated subtrees are left
up to 100 ps apart at WC (run 28).

Each subtree is therefore padded again after the SRAM pins are hung on. The
latest mean arrival of each group of flops on one leaf net is taken as the
target, and every clock cell (buffer or gate) whose latest group below it is
early by a whole delay cell gets BUFx2 cells in series at its input. Padding
goes in at the highest cell that lags, so that few cells are added, and the
rounds end when no cell lags by a whole cell. The delay of a BUFx2 ahead of
a tree buffer is about 31 ps at SS, and is measured after each round.

The padding is judged on placement estimates. Each of the beat buffer's
slot subtrees spreads over about 200 um under one level-1 buffer. On
global-route estimates the far leaves of such a subtree arrive up to 180 ps
after its driver, which the placement estimate does not show, so those
subtrees end up the latest and the padding around them falls short (run 28).

The SDC is then read again with the built tree, so that port budgets count
from the mean arrival at the registers, and setup and hold are repaired.

The repair settings are given in the following table.

.. table:: Table 2: repair settings

   =========================  =========  ===========================================
   Setting                    Value      Reason
   =========================  =========  ===========================================
   Setup margin               0 ps       Uncertainty and derates are in the SDC
   Hold margin                5 ps       Block hold reads 4 to 6 ps worse flat
   Hold buffers               20%        Of the cell count, at most
   Slew margin                25%        Extracted slew at SS reads up to 1.33
                                         times the global-route estimate
   Capacitance margin         10%        Of the Liberty limit
   =========================  =========  ===========================================

Every port that switches gets a buffer in detailed placement (buffer_ports),
so that each input meets one buffer and each output is driven by one. The
slew and capacitance margins apply there and at global route. Hold repair
also sees the shift paths into the scan-in pins, because the flow SDC
leaves ``scan_en`` free.

Trial runs on a netlist that is far from timing can bound the flow from
make's command line with the variables in the following table. The flow
leaves all of them empty.

.. table:: Table 3: trial-run variables

   ======================  =================================================================
   Variable                Effect
   ======================  =================================================================
   REPAIR_TNS              Setup repair limited to this percentage of failing endpoints
   REPAIR_PASSES           Setup repair passes on each endpoint
   HOLD_BUFFER_PERCENT     Cap on the hold buffers, at which hold repair stops
   ROUTE_ITERATIONS        Index of detailed route's last iteration (1 gives two), its
                           violations left in the router's report
   ROUTE_SKIP_ANTENNAS     1 skips the antenna rounds after detailed route
   GRT_ITERATIONS          Rip-up of global route bounded
   GRT_ALLOW_CONGESTION    1 keeps the overflow of global route
   GRT_SKIP_REPAIR         1 skips the repair and antenna steps of the global route stage
   TOP_DIRTY_PASS          1 at the top treats global route in the same way, starts detailed
                           route with overflow, ends it with violations and keeps the routed
                           database without the repair on extracted wires
   TOP_ROUTE_ITERATIONS    Detailed route of the top bounded, ROUTE_ITERATIONS when not given
   ======================  =================================================================

Either of the two setup repair bounds also skips the last gasp, which visits
every failing endpoint again. A first pass through a congested engine may
skip the repair and antenna steps after global route, because their
incremental routes take long with overflow left. The top's own route bound
lets one make call hold the engine to one bound and the top to another.

3 Routing and final
===================

Signals route on M2 to M6 and clocks on M4 to M6. M1 carries only cell pins
and rails, and nothing is routed above M6, which the top keeps for its own
grid. Global routing reduces M2's capacity by 25%, as placement assumed,
M3 and M4 by 15% and M5 and M6 by 10%, since with 25% on every layer the
32-beat engine's rip-up did not converge (run 39). It stops on overflow, and
detailed routing starts only from a global route without it. On the
global-route parasitics, design repair runs before and again after setup and
hold repair, since timing repair resizes and buffers without the slew
margin.

The free sites stay empty through detailed routing, and the final stage
fills them with filler cells alone, which have no metal, as the top does.
Decap placed after routing can break spacing to the wires, so the engine has
none. The router's memory and violations do not depend on it: run 39, with
174,502 decap and filler cells placed before the router, and run 40, with
the sites empty, both left about 170,000 violations after the first
iteration at a peak of 46 to 48 GB. The database, DEF and netlist
are written before extraction, which drops the router's patches.
Parasitics are extracted with the platform's rules (rcx_patterns.rules) into
one SPEF, which both corners read.

The GDS is streamed from the final DEF with the platform's layer map. The
standard cells come from the platform's GDS. The platform has no GDS of
fakeram7_256x32, so its cells keep the pins of its LEF and stand as black
boxes. In that LEF, 19 signal pins of each macro (rd_out, wd_in and addr_in
bits, and we_in) end 24 nm from the end of an M4 supply bar, against the
40 nm of rule M4.S.2. The GDS therefore has 228 such places inside
the twelve macros, whatever the routing, grid or fill around them.

4 Hand-off views
================

Each view is written from the final database in a session of its own, and
each timing model with one corner loaded, because with several corners loaded
the fast model takes the slow corner's clock-to-output. The models are
written from an SDC without input drivers (ame_engine_view.sdc), because
write_timing_model adds the clock port's driving cell to every arc.

The views in build/flow/ame_engine/views are listed in the following table.

.. table:: Table 4: hand-off views

   ======================  ======  =================================================
   File                    Corner  Content
   ======================  ======  =================================================
   ame_engine.lef                  Abstract, occupied layers blocked
   ame_engine_slow.lib     WC      Timing model, SS at 0.63 V and 100 C
   ame_engine_fast.lib     BC      Timing model, FF
   ame_engine_typical.lib  TC      Timing model, TT
   ame_engine.v                    Final netlist without physical-only cells
   ame_engine.spef                 Extracted parasitics
   ame_engine.sdc          WC      Flow constraints with the tree built
   ======================  ======  =================================================

``make early-views-engine`` writes the abstract, the three models and the SDC
of the globally routed database into views_5_grt, on estimated wires, so that
the top can start before the engine is routed. The top's clock tree must then
allow for a later change of the engine's clock latency.

``make bank-map-engine`` writes reports/bank_map.rpt, which names the macro
instance that holds each bit range of the context and capture words. It is
traced through the synthesized netlist's hierarchy, and fails if a word bit
has no macro.

``make bank-map-top`` writes the same map for the top's record FIFO into
build/flow/ame_top/reports/bank_map.rpt. The top's netlist is flat, so each
pin of the four fakeram_256x128 macros is traced through buffers and
inverters to the nets of the FIFO's write and read words. Pins tied off for
the word's constant bits count only where the word holds that constant. The
map fails on a word bit without a macro pin, a net it cannot trace and a
netlist statement it cannot parse, and ``make bank-map-top-bad-input`` shows
it failing on a write bit tied off at its macro. The same script reads
OpenROAD's final netlists, in which the engine's flattened names join the
hierarchy with slashes, so the hand-off maps every store from them.

5 Checks
========

Three checks that sign-off does not make are run by make targets, with their
limits in check_limits.tcl. A limit can also be set on make's command line.
The checks are given in the following table.

.. table:: Table 5: back-end checks

   ===========================  ==============  ===================  ===================
   Target                       Database        Limit                Command-line limit
   ===========================  ==============  ===================  ===================
   check-slvt-engine            6_final         SLVT at most 32%     SLVT_LIMIT
   check-utilization-engine     2_scan          53% within 3 points  UTILIZATION_MARGIN
   check-clock-engine           6_final         See below            See below
   ===========================  ==============  ===================  ===================

The SLVT share counts logic cells and leaves out macros, taps, decap and
filler. Utilization counts cells, taps and macros over the core, on the last
floorplan stage, where scan flops and taps are in and hold buffers are not.

The clock check times the database with both corners and reports the
insertion delay at the flops and at each SRAM clock pin, late at WC and early
at BC. The final database is timed on its SPEF, the globally routed one
(``CLOCK_ODB=build/flow/ame_engine/5_grt.odb``) on global-route estimates,
and earlier ones on placement estimates. Spread and offset are held to 5% of
the period, as sign-off holds the registers on port paths, and insertion
delay to half the period. The limits are given in the following table.

.. table:: Table 6: clock limits

   ============================================  ======  ===================
   Figure                                        Limit   Command-line limit
   ============================================  ======  ===================
   Spread of flop arrivals, either corner        48 ps   CLOCK_SKEW_LIMIT
   SRAM arrival from the flops' mean             48 ps   SRAM_OFFSET_LIMIT
   Latest insertion delay                        480 ps  INSERTION_LIMIT
   ============================================  ======  ===================

6 Status
========

The revised engine of run 57 (RTL of af06ef5, 117,018 cells at synthesis)
has reached global route without overflow, at 40.28% of the resources with
M2 at 51.6% and M3 at 58.3%. With setup repair bounded it reads -343.6 ps
register to register at SS, and hold +5.3 ps at WC and -8.8 ps at BC, with
88 slew violations. After its tree the flops arrive 433.3 to 495.8 ps late
on placement estimates, 62.5 ps apart, against the limits of table 6. The
revised engine's first detailed route (run 56, RTL of 44ed856) left 84,088
violations after iteration 0, most on M2 and M3, at a peak of 40.0 GB, and
was stopped. No revised engine has a final database, GDS or hand-off views.

The only final database is that of the first pass of the frozen RTL
(137,482 cells at synthesis), a dirty pass with setup repair bounded,
global route kept with 498 overflow and one detailed-route iteration (run
40). Its router left 170,847 violations at a peak of 47.7 GB, and the final
database misses setup by 1,043.5 ps at SS. The final stage, the GDS, the
views and the checks of section 5 ran on that pass. Utilization and the
SLVT share pass. The clock check fails, because the flops' arrivals spread
by 143.0 ps and the latest insertion delay is 623.9 ps. The SRAMs are
clocked within 25.5 ps of the flops' mean. An earlier netlist (RTL of
040b162) routed in 17 iterations with 0 violations at a peak of 41.9 GB
(run 22).
