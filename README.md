# Labuan-AME application metadata extractor

The application metadata extractor (AME) of a packet broker chip takes
reassembled TCP and UDP payload on four 256-bit AXI4-Stream lanes, walks DNS
query names, TLS ClientHellos up to the server name and HTTP request lines,
Host headers and status codes, and exports 64-byte metadata records on one
512-bit AXI4-Stream bus. Parse state is kept for 256 flows a lane in SRAM. It
is built on ASAP7 for a 960 ps core clock (1.042 GHz) and a 4 ns AHB-Lite
fabric clock, as four hardened engine partitions (`ame_engine`, 12 x
fakeram7_256x32 each) under a top (`ame_top`, 4 x fakeram_256x128). The
withdrawn 256x64 macro is used nowhere.

![Engine partition after global route: twelve SRAM macros in facing pairs along the long edges](runs/ame_engine_grt.png)

The picture is the engine after global route (run 17 in runs/index.rst,
RTL of 040b162): 136.5 x 283.5 um, the twelve fakeram7_256x32 in facing
pairs along both long edges, context pairs to the south.

## Status

The design is **not signed off**. The RTL is frozen at 871e407 (plan,
section 7), with the engine's die at 152.928 x 315.900 um and the top's at
734.400 x 367.200 um (run 45; 736.560 x 368.280 um at the freeze). Run 40
is the first full pass of the frozen RTL to GDS at both levels, dirty on purpose: it was made on a new machine from the
committed sources (scripts of 9fd66c2). The engine's global route keeps 498
overflow, its detailed route ran one iteration and left 170,847 violations
(69 minutes, 47.7 GB), and neither level repairs after global route; the
engine has its final database, GDS and hand-off views from that route. In
run 41 the top was laid out again on those final engine views, with the same
dirty-pass bounds: global route keeps 502 overflow in the north strip, two
router iterations leave 2,290 violations there, and the final database and
GDS hold the final engine's GDS. A whole `signoff run` was made on the
engine in both modes (run 40, SIGNOFF FAIL) and on the top of run 41 in both
modes (section 2.39 of runs/index.rst, SIGNOFF FAIL with 18 checks passed);
every miss is in `signoff/pending`. Until 3593068 the top's GDS drew every
kit cell twice, so sign-off found the engine unlike its library, and KLayout's
DEF reader dropped four wire ends (fixed in 9dfb566); on the GDS merged
again, every lvs item of the top passes but the 53 shorts of the dirty
route.
The engine does not route cleanly because of its size and the beat buffer's
wiring (section 2.38 of runs/index.rst), which needs an architecture change.
On an earlier RTL the engine was taken through its final database, views
and a whole `signoff run` (run 22, SIGNOFF FAIL) and the top was routed
around those views (run 23).

Every bench run passes (run 34): the beat buffer holds 32 beats, the
write-back buffer 12 segments and the HTTP scanner 16 beats in flight, which
took the stall figure from 219 to 0. Coverage passes at both levels and the
engine's mutants pass; the top's draw catches 25 of 30, one short. A review
of the change found six rate cases outside the bench that still stall the
lane; they are listed. The deeper buffers made the engine 137,482 cells and
congested: before its rip-up, global route finds 78,630 overflow over the
beat buffer, matcher and record builder (run 39). The engine's placed
register-to-register slack is -716 ps and -602 ps after its clock tree
(run 40), against -48 ps. Runs 44 and 45 laid the top out again through global route
(dirty pass, no detailed route): the north strip's height is derived from
its 851 wires, the FIFO macros stand in one column with their pins facing
the merger, which global placement keeps in the merger column, and the
channels between engines hold no rows. Global route has no overflow, no
write data net leaves the merger column and the merger's paths into the
FIFO macros meet setup at global route (+309 ps, -2,825 ps in run 41). The
top's grid was sized again (M5 to M9), and the own static IR check reads
0.94% VDD and 1.02% VSS on the placed top of run 45 (6.16% and 5.84% on run
41's final top). The register clock tree now sets the top's worst paths:
its arrivals spread 1,055 ps, and the export ports miss by 1.2 to 1.5 ns at
global route; with each FIFO macro on its write data registers' leaf (run
44) their hold into the macros is -60 ps, from -1,125 ps. The gate-level
bench now passes on the engine's synthesized and final netlists and on the
top's (run 40). Every miss stands in
`signoff/pending` with its figure.

The following table gives the targets against what was measured, with the run
and commit of each figure. Runs are recorded in `runs/index.rst`.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench, 12 runs on RTL | all pass | 12 of 12 pass | `signoff run --only lock,design,bench`, 29ad261 (run 34) | met |
| Ingress extra stall cycles (workload) | 0 | 0, and 0 in the dns and tls runs, with 32 buffer beats, 12 segment entries and 16 HTTP beats in flight (219, 58 and 40 before); six rate cases outside the bench still stall (review, table 4, D4 to D9) | bench, 29ad261 (run 34) | met in the bench, cases listed |
| Export cycles per record | 2.0 | 2.000 | bench, RTL of 040b162 | met, at the limit |
| Context restore latency | 4 cycles | 4 cycles, every segment of 410 (`make restore-latency`) | RTL of 040b162 | met |
| KW_COUNT | 8 to 24, nearest 27,000 cells | 8 | run 1, f7a7558 | set |
| Engine cells (sign-off size check) | at most 81,000 without buffers (1.5 x 54,000) | 137,482 with buffers and ties in the frozen RTL (SLVT 31.8%); 114,993 before the buffer depth change | run 39, 871e407 RTL; run 31 | open |
| Top own cells | 17,000 planned, at most 51,000 (1.5 x 34,000) | 36,026 instances in the top's netlist, of them 4 engines, 4 FIFO macros and 3,156 buffers and ties | `make synth-top`, RTL of 040b162 | within the ceiling, twice the plan |
| Engine setup, netlist without wires | 0 ps | WNS -150.3 ps in the DNS walkers; -144.7 ps at 29ad261, -429 ps in run 15 | `make synth-timing-engine`, e0d27bf (run 36) | open |
| Placed WNS, engine | -48 ps or better | -716.2 ps register to register after placement, -601.8 ps after the clock tree, -846.4 ps at global route without repair (run 40); -747.3 and -592.3 ps in run 39 | run 40, RTL 871e407, scripts 9fd66c2 | open |
| Routed engine setup, SS with OCV and SPEF | 0 ps | sign-off: WNS -1,043.5 ps at SS (8,632 of 48,247 endpoints, beat buffer select into a DNS walker window), hold -75.6 ps at SS and -82.7 ps at FF on scan inputs in a beat buffer slot, on a route of one iteration without repair after global route | run 40, 9fd66c2 | open |
| Engine clock tree (own check) | skew 48 ps, insertion 480 ps, SRAMs within 48 ps of the flops | on the final database of run 40: flop skew 143.0 ps, insertion 623.9 ps, SRAMs 25.5 ps from the flops' mean (met); after the tree, on placement estimates, flops 460.2 to 531.7 ps (spread 71.5 ps) | run 40, 9fd66c2 | open |
| Engine global route | no overflow | 498 overflow after 15 rip-up iterations (M5 457, 49.75%) with M3 and M4 derated 15% and M5 and M6 10%; with 25% on every layer 78,630 before the rip-up (run 39) and not converging, over the beat buffer, matcher and record builder | run 40, 9fd66c2; run 39 | open |
| Engine detailed route | clean | 170,847 violations after one iteration (69 min, peak 47.7 GB), with the free sites empty (170,290 in run 39 with decap and filler placed first); the dirty pass's final database, GDS and views come from it; on the 16-beat engine 0 violations after 17 iterations (run 22) | run 40, 9fd66c2 | open |
| Engine outline at 53% | derived | die 152.928 x 315.900 um, core 150.768 x 313.740 um at 52.9%; 58% after placement, 61% after the clock tree | run 39, RTL freeze (plan, section 7) | derived |
| Top outline, 2:1 | derived | die 734.400 x 367.200 um around the frozen engine, north strip 35.10 um from its 851 wires, engine row 646.920 um with channels of 10.368 um, merger column 71.320 um (736.560 x 368.280 um at the RTL freeze) | run 45, 6e02203 (plan, section 4.3) | derived |
| Top global route (R9) | no overflow | 0 overflow at 14.40% of the resources, channels under 2% (run 45); 4,623 in run 44 in the channel between engines 2 and 3, 502 in run 41 in the north strip over engine 3 | run 45, 6e02203 | met at global route |
| Top timing, routed around the final engine views | -48 ps or better | setup -1,382 ps at WC (merger into the FIFO macros over long wires), hold -424 ps at BC; after repair and before global route -160 ps and -54 ps | run 23, 88ffc10 | open |
| Top timing after repair on extracted wires, trial engine views | -48 ps or better | setup -4,368 ps at WC (-3,212 ps before the repair, merger into the FIFO macros), hold -317 ps at WC and -280 ps at BC (-412 and -402 ps before) | run 32, 449b206 | open |
| Top timing, final database of the first pass, trial views | -48 ps or better | WC setup -2,392.4 ps, hold -393.3 ps; BC setup -1,998.6 ps, hold -387.1 ps, with no repair after global route (dirty pass) and 2,160 router violations; registers' clock skew 544.8 ps at WC (`make report-clock-top`) | run 40, 9fd66c2 | open |
| Top timing, final database on the final engine views | -48 ps or better | WC setup -2,987.8 ps (record FIFO write slot into the merger's write data, a 2,887 ps gate on the dirty route), hold -385.9 ps; BC setup -2,599.0 ps, hold -419.3 ps, with no repair after global route (dirty pass) and 2,290 router violations; registers' clock skew 701.5 ps at WC (`make report-clock-top`) | run 41, 9fd66c2 scripts | open |
| Top timing at global route, final engine views | -48 ps or better | WC setup -1,105.1 ps (export slice into exp_tdata), hold -1,376.5 ps (exp_tready into the export slice), BC hold -1,240.7 ps, set by the register tree (arrivals spread 1,055.0 ps); merger into the FIFO macros setup +309.2 ps, hold -1,125.0 ps (dirty pass); run 46 with each FIFO macro on its write data registers' leaf: WC setup -1,195.1 ps, hold -1,464.5 ps, into the FIFO macros setup +45.2 ps, hold -60.1 ps | runs 45 (6e02203) and 46 | open |
| Top timing at global route, trial views of the 32-beat engine | -48 ps or better | setup -4,282.5 ps at WC before repair (merger write data to the FIFO macros over a 1 mm detour), -477.7 ps after slew and setup repair on the routes and the changed nets' second route (engine 3's record handshake); hold -534.7 ps at WC, -467.1 ps at BC | runs 37 and 38, 7d6ca1d | open |
| Top detailed route | clean | 2,290 violations after two iterations (37 min, peak 16.4 GB), 795 of them at x 480 to 560 um in the north strip (dirty pass); 0 router violations in 35 min on run 23's top, whose global route had no overflow | run 41, 9fd66c2 scripts; run 23, 88ffc10 | open |
| SLVT share | 32% of cells | 24.2% of 150,918 cells on the final engine database (`make check-slvt-engine`) | run 40, 9fd66c2 | met |
| Static IR drop (own check, default activity) | 1.5% of 0.7 V a level | engine 1.64% VDD, 1.70% VSS on its final database (1.47% and 1.42% on a placed engine of the builder change); top 0.94% VDD, 1.02% VSS on the placed top of run 45 with the grid of b6dc208 (6.16% and 5.84% on the final top of run 41), not yet read on a final top | `make check-ir-engine`, run 40; `make check-ir-top IR_TOP_ODB=build/flow/ame_top/3_place.odb`, run 45, 6e02203 | open (engine; top met when placed) |
| Coverage, all runs together | 90% of lines and branches, 85% toggles | top 99.7% of lines, 99.3% of branches; engine 99.9% and 99.6% | `signoff run --only coverage`, 871e407 | met |
| Mutants caught | 26 of 30, 14 of 20 in control logic | engine 29 of 30 and 15 of 20 (met); top 25 of 30 (open, one short) and 20 of 20 | `signoff run --only mutants`, 871e407 | open at the top |
| Gate-level bench, engine netlist | all runs, all starts | every run from every start on the synthesized and final netlists, and on the top's | `signoff run` gatesim of both levels, run 40, 9fd66c2 | met |
| Early sign-off, both levels | PARTIAL | PARTIAL (placement, sdc, constrained, exceptions pass) | CI, 0faad96 | met |
| Floorplan targets (own check) | all | all held on the globally placed engine | CI, 0faad96 | met |
| Control outputs after reset, four-state RTL (own check) | never unknown | none unknown in 1,125 core and 270 fabric cycles | `make four-state`, CI at 0faad96 | met |
| Scan shift through 8 engine chains (own check) | all chains | 8 of 8 pass on the final engine (2,973 or 2,974 flops a chain) | `make scan-shift` on the final engine of run 40, 9fd66c2 | met |
| Scan shift through the top's 8 own chains (own check) | all chains | 8 of 8 pass (chains 32 to 39, 1,232 or 1,233 flops on core_clk, 105 on fabric_clk) on the final tops of runs 40 and 41 | `make scan-shift-top`, runs 40 and 41, 9fd66c2 scripts | met |
| Flat timing, top with its four engines (own check) | no negative slack | engine of run 40 with the top of run 41 (41 failures): WC func setup -2,987.8 ps (record FIFO into the merger), hold -592.6 ps (exp_tready into the export slice); WC scan_shift setup +29.9 ps, hold -516.8 ps; BC func hold -547.6 ps; across the engines' edges setup -458.2 ps in, hold -432.3 ps out at BC. Run 40's databases: WC setup -2,392.4 ps, hold -480.6 ps (42 failures) | `make flat-timing`, runs 40 and 41, 9fd66c2 scripts | open |
| Whole `signoff run`, engine | SIGNOFF PASS | SIGNOFF FAIL (run 40): 17 checks pass (lock, structure, bench, design, coverage, equiv, mutants, placement, rtl, grid, macros, parasitics, corners, crossings, exceptions, constrained, sdc); gatesim, power and ir pass their items and failed only on pending rows that had nothing left to hold (removed); routing (127,491 violations) and lvs (3,806 shorts) fail and are listed; size, drc, slack, clocks, electrical and record open (runs/index.rst, table 40). Run 22: SIGNOFF FAIL | run 40, 9fd66c2; run 22, d315fc7 | open |
| Whole `signoff run`, top | SIGNOFF PASS | SIGNOFF FAIL (run 41, on the final engine views): 18 checks pass (lock, size, equiv, structure, design, bench, coverage, gatesim, rtl, placement, crossings, grid, parasitics, corners, constrained, exceptions, sdc, power); macros, goals and record pass their items and failed only on pending rows (removed); routing fails (39,418 router-rule violations, listed); mutants (25 of 30), slack (setup -2,987.8 ps, hold -419.3 ps), electrical, clocks (port register skew 431.5 ps), ir (2.81% and 2.61%), drc (46,504 markers), lvs and levels open. lvs: the run's GDS drew every kit cell twice; on a GDS merged by the fixed script (3593068) every lvs item passes but 53 shorts from the dirty route, on the GDS merged again at 9dfb566 (runs/index.rst, table 41). Run 40: no verdict (stopped); run 23: SIGNOFF FAIL | run 41, 9fd66c2 scripts; 9dfb566 for the traced lvs | open |
| No 256x64 in netlists and LEFs | none | none (`make check-no-256x64`) | CI, 0faad96 | met |

## Building and testing

The test command is

    make ci

which runs `scripts/ci.sh`: the project's own checks on their bad inputs
(each must fail), the four-state simulation, the restore latency testbench,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
engine's technology set-up, synthesis and stages through global placement with the 256x64,
floorplan and scan shift checks, synthesis of the top, and `signoff run
--early` on both levels. It ends with a line of passed and failed steps. CI
places the engine without the timing-driven and routability passes
(`PLACE_QUICK=1`). A failing bench run that is listed in `signoff/pending`
leaves the verdict OPEN, which passes. The function checks run beside the
engine flow. The bad inputs include a flat netlist with one FIFO write bit
cut from its macro (bank map) and a block with its straps cut (static IR
drop). On clean clones of 8c2e55d and 8e26b40 the whole run gave `22 passed, 0 failed`
in 25 and 30 minutes beside flat timing and sign-off runs on the same machine (41
minutes on 1617951 beside both levels' sign-off runs, 22 minutes alone at
8034b52), with the top's mutants open (25 of 30) and listed. Later commits
change documents and the pending list only.

Other targets:

| Target | Does |
|---|---|
| `make platform` | Run-time copy of the ASAP7 platform in build/platform without the 256x64 macro |
| `make synth-engine`, `make place-engine` | Engine synthesis (ORFS) and own stages through detailed placement |
| `make synth-top`, `make place-top`, `make cts-top`, `make groute-top` | Top synthesis, scan insertion and placement, clock tree with repair at WC and BC, and global route around the engine views |
| `make route-top`, `make eco-top`, `make final-top` | Top detailed route, repair on the extracted wires with the changes routed again, fill, final database, DEF, netlist, SPEF, GDS and the top's own views. `TOP_CTS_SCRIPT=flow/ame_top/cts_regions.tcl` selects the trial region clock trees of run 29 |
| `make check-channels-top`, `make report-clock-top`, `make report-congestion-top` | Engine row against the plan, clock insertion delay and skew by sink group, global route usage by region |
| `make vectors` | Regenerates the bench's vectors from the reference model |
| `make restore-latency` | Restore latency of every segment, from the engine's own testbench in tb/restore |
| `make check-no-256x64`, `make check-floorplan-engine` | Own checks |
| `make four-state` | Four-state reset simulation of the RTL in Icarus (verification plan, section 6.1) |
| `make scan-shift` | Shift through the placed engine's scan chains in Icarus (verification plan, section 6.2) |
| `make scan-shift-top` | Shift through the placed top's own chains 32 to 39 in Icarus (verification plan, section 6.3) |
| `make cts-engine`, `make groute-engine`, `make route-engine`, `make final-engine` | Engine clock tree, global route, detailed route, and final database with SPEF and GDS (doc/engine_backend.rst) |
| `make views-engine` | Engine abstract, Liberty at WC, BC and TC, netlist, SPEF and SDC in build/flow/ame_engine/views |
| `make bank-map-engine` | Which SRAM instance holds which bits of the context and capture words |
| `make bank-map-top` | Which FIFO macro pins carry which bits of the record FIFO's write and read words, traced through the top's flat netlist |
| `make bank-map-top-bad-input` | FIFO bank map on a netlist with one write bit tied off, which must fail |
| `make check-slvt-engine`, `make check-utilization-engine`, `make check-clock-engine` | Own back-end checks |
| `make check-channels-bad-input` | Row check on its bad input, which must fail |
| `make check-ir-engine`, `make check-ir-top` | Static IR drop of each level against its 1.5% share of 0.7 V, at OpenSTA's default activity, fed where the level is fed (implementation plan, section 5.1) |
| `make check-ir-bad-input` | IR check on a flop block whose M5 straps are cut, which must fail on its measured drop |
| `make flat-timing` | Top and four engines timed flat in OpenSTA from both levels' netlists and SPEF (timing constraints, section 6) |
| `make signoff` | Both levels from the committed sources to GDS and hand-off views, then `signoff run` on each level and the own checks (`scripts/signoff.sh`, summary in build/signoff_all/summary.txt); hours long and outside CI. Variables given on its command line reach every step, so the dirty pass of runs 40 and 41 is `make signoff REPAIR_TNS=0 REPAIR_PASSES=10 GRT_ALLOW_CONGESTION=1 GRT_ITERATIONS=15 GRT_SKIP_REPAIR=1 ROUTE_ITERATIONS=0 ROUTE_SKIP_ANTENNAS=1 TOP_DIRTY_PASS=1 TOP_ROUTE_ITERATIONS=1`. It has not yet been run in one piece: its steps were run one by one in runs 40 and 41 (about 5 hours of layout at both levels and about 5 hours of sign-off runs and own checks, one after the other), and in runs 22 and 23 before |

Every stage reruns when the content of its inputs changes, not their dates.
`build/` may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3. Only SIGNOFF PASS counts as
signed off.

## Layout of the repository

| Folder | Holds |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | Testbench, macro and clock-gate models, generated vectors |
| model/ | Reference model and vector generator |
| doc/ | Specification (interface.rst), plan, constraints, verification plan, review table |
| flow/ | SDC by mode, ORFS settings, own OpenROAD stages of both levels |
| signoff/ | Locked limits, sign-off configurations, pending list |
| scripts/ | Platform copy, stamps, checks, CI |
| runs/ | Table of runs, run records, layout pictures |
| tests/cases/ | Inputs the project's own checks are shown failing on |
