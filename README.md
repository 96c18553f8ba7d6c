# Labuan-AME application metadata extractor

**Not signed off.** Neither level passes its whole `signoff run`, and `make
signoff` has not run in one piece. The RTL of d4cea45 mends every fault
found in the laid-out design so far, each with a bench case that failed
before its mend: DNS and TLS name records that took bytes past `tkeep`,
matches of neither table during a keyword-table write, a register access
lost after a fabric reset, event 2 of a first beat during a table write, a
record slot lost at each start of a segment that fills the beat buffer, a
complete DNS name record lost at the offset limit, and stalls inside the
burst tolerance from one-beat HTTP segments that continue a parsed stream,
a Host value search or an open field, the TLS walker's wait for a segment's
second beat or for the next segment after a walk that leaves its segment
early, and the end test of a TLS extension list. The bench passes every run
at both levels, and coverage and mutants meet their bars. Two shapes found
by probes still stall inside the tolerance (verification plan, section
9.4, pending row tolerance_mix). Sign-off's rtl check fails on the laid-out engine
because synthesis recoded the HTTP scanner's head_field one-hot under the
same register names; the RTL of fe01dc7 keeps its encoding (its only
change against d4cea45), and the check passes on a scan-stage netlist of
it (run 77; pending row `ame_engine:rtl` until an engine of it is laid
out). The engine of this RTL was
laid out to GDS as a dirty pass (run 74: one detailed-route iteration with
106,584 violations) and its `signoff run` ends SIGNOFF OPEN: 20 checks
pass (gatesim 24 of 24 runs among them), and size, rtl (the recoded register),
slack (-543.5 ps at SS), electrical, routing, drc and lvs are open
(runs/074_engine_signoff.txt). The top's RTL is unchanged, its
last finished layout (run 70) rests on run 69's engine and has no sign-off
verdict; run 75 lays the top out on run 74's final views: global route
with no overflow, detailed route with no violation, and its repair on
extracted wires routed again with none; the final top is at -453.4 ps
WC on one path (ingress 0 into the fenced register block) and -74.5 ps on
the next, and no sign-off run has read it yet. No ECO or metal-change
script exists for any earlier layout. Open at both levels besides: the lane
rate of one-beat TLS and DNS over TCP segments, 2.93 and 2.94 lane cycles a
segment against the requirements' 2 (`make lane-rate`, pending row
lane_rate). Every miss stands in `signoff/pending` with its figure.

The application metadata extractor (AME) of a packet broker chip takes
reassembled TCP and UDP payload on four 256-bit AXI4-Stream lanes, walks DNS
query names, TLS ClientHellos up to the server name and HTTP request lines,
Host headers and status codes, and exports 64-byte metadata records on one
512-bit AXI4-Stream bus. Parse state is kept for 256 flows a lane in SRAM.
It is built on ASAP7 for a 960 ps core clock (1.042 GHz) and a 4 ns
AHB-Lite fabric clock, as four hardened engine partitions (`ame_engine`, 12 x
fakeram7_256x32 each) under a top (`ame_top`, 4 x fakeram_256x128). The
withdrawn 256x64 macro is used nowhere.

![Top with its four engines, final database of run 75](runs/ame_top_final_run75.png)

The picture is the final top of run 75 (flow of 939950a on the final views
of run 74's engine, drawn by flow/ame_top/image.tcl and scaled to 600
pixels wide): the four engines in a row in lane order, the north and south
strips with the register block at the west end of the north strip, the
merger column with the FIFO macros at the east end, die 706.320 x 353.160
um. Run 70's top is runs/ame_top_final_run70.png; the final engine of run
74 is runs/ame_engine_final_run74.png (runs 71 and 69 are
runs/ame_engine_final_run71.png and runs/ame_engine_final_run69.png).

## Targets and results

The following table gives each target against its measured figure, with the
run (runs/index.rst) and the commit it comes from. Top figures of run 75
rest on the final views of run 74's engine, those of run 70 on run 69's,
those of earlier runs on trial views.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench on RTL | all runs pass | 12 of 12 runs at both levels | sign-off bench on d4cea45 (`--only design,bench,coverage,mutants`) | met |
| Ingress extra stall cycles, workload | 0 | 0 | sign-off bench on d4cea45 | met |
| Lane rate, one-beat segments (requirements: one beat a cycle plus one idle cycle a segment) | 2.00 lane cycles a segment | hint 0 2.00; TLS 2.93; DNS over TCP 2.94; TLS inside a cipher suite list 2.00 | `make lane-rate`, CI run on fe01dc7 | open |
| Export cycles per record | 2.0 | 1.994 | sign-off bench on d4cea45 | met |
| Lane rate owed again after a pass of table 1 (interface specification, section 3.2) | after 20 cycles with every backlog at zero | every case keeps it after 15 | `make lane-promise`, d4cea45 | met |
| Coverage, lines and branches | 90% | top 99.5%, 99.0%; engine 99.6%, 98.9% | sign-off coverage on d4cea45 | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 27, 19; engine 27, 17 | sign-off mutants on d4cea45 | met |
| Context restore latency | 4 cycles | 4 (RTL); 4 (first-pass netlist) | `make restore-latency`, CI run on fe01dc7; run 40 | met |
| Four-state reset simulation | no unknown control output | none | `make four-state`, CI run on fe01dc7 | met |
| Engine cells, sign-off size count | at most 81,000 | 1.1673e+05 (1.1406e+05 in run 71) | run 74 sign-off, d4cea45 | open |
| Engine cells, synthesis | 65,000 budget | 128,847 (125,919 in run 71) | run 74, d4cea45 | open |
| SLVT share, engine | at most 32% | 24.9% of 141,399 cells (`make check-slvt-engine` on 6_final) | run 74, d4cea45 | met |
| Engine setup, netlist without wires | +250 ps | +90.0 ps | run 54, 44ed856 | open |
| Engine placed WNS, register to register | 0 ps | -624.1 ps (-593.9 ps in run 71) | run 74, d4cea45 | open |
| Engine global route overflow | 0 | 0 | run 74, d4cea45 | met |
| Engine setup at global route, register to register | 0 ps | -468.3 ps (all endpoints -474.5 ps; hold +11.5 WC, -10.3 BC) | run 74, d4cea45 | open |
| Engine detailed route | 0 violations | 106,584 after one iteration (103,384 in run 71) | run 74, d4cea45 | open |
| Engine setup at SS, sign-off | 0 ps | -543.5 ps (TT -262.1 ps, FF -93.4 ps; run 71 -515.3 ps) | run 74, d4cea45 | open |
| Engine hold at SS and FF, sign-off | 0 ps | -1.9 ps, -8.5 ps (TT -4.2 ps) | run 74, d4cea45 | open |
| Engine utilization | 53% | 52.9% (`make check-utilization-engine` on 2_scan) | run 74, d4cea45 | met |
| Engine clock skew, insertion | 48 ps, 480 ps | 132.5 ps, 530.0 ps (`make check-clock-engine`; 58.1 ps and 529.5 ps in run 71); sign-off's clocks check passed on runs 71 and 74 | run 74, d4cea45 | open |
| Static IR drop, engine | 1.5% a rail | 2.26% VDD, 2.56% VSS (`make check-ir-engine`, 221 mW at default activity); sign-off's ir check passed on runs 71 and 74 with ideal supplies at the M6 pins | run 74, d4cea45 | open |
| Top channels | at most 12 um | 10.368 um, west edge 4.104 um (`make check-channels-top` on 6_final) | run 75, 939950a | met |
| Top global route overflow | 0 | 0 (31 before the register block's fence) | run 75, 939950a | met |
| Top setup, WC, after the tree and hold repair | 0 ps | -109.0 ps (hold +10.1 WC, +6.5 BC) | run 75, 939950a | open |
| Top setup, WC, placed, ideal clocks | 0 ps | -56.6 ps | run 75, 939950a | open |
| Top setup, WC, at global route | 0 ps | -113.8 ps after its repair (the engines' input ports) | run 75, 939950a | open |
| Top setup and hold, final database (flow's figures, extracted wires) | 0 ps | WC setup -453.4 ps on one path (-74.5 ps on the next), hold +2.9 ps; BC setup -143.2 ps, hold -1.1 ps | run 75, 939950a | open |
| Top hold, WC and BC, at global route | 0 ps | -30.5 ps, -6.3 ps (left to the repair on extracted wires) | run 75, 939950a | open |
| Top detailed route | 0 violations | 0 after 7 iterations, 0 antenna violations | run 75, 939950a | met |
| Top setup at SS, sign-off | 0 ps | -1,014.1 ps (TT -811.7 ps, FF -641.4 ps; recovery -75.8 ps) | run 70, 7b08894 | open |
| Top hold at SS and FF, sign-off | 0 ps | met at SS, -3.7 ps at FF | run 70, 7b08894 | open |
| Top port register skew, sign-off | 48 ps | 40.3 ps (not judged on run 70) | run 52, 0c7326a | met on trial views |
| Top clock slew, sign-off | 60 ps | 48.1 ps (not judged on run 70) | run 52, 0c7326a | met on trial views |
| Top slew, sign-off | 0.32 ns | 333 pins over at SS, worst 3.25 ns | run 70, 7b08894 | open |
| Static IR drop, top | 1.5% a rail | 1.06% VDD, 1.25% VSS (`make check-ir-top` on 6_final, 998 mW with run 74's engine power) | run 75, 939950a | met |
| Flat timing | no negative slack | setup -1,014.1 ps, hold -62.6 ps (16 failures) | runs 69 and 70, `make flat-timing` on 7b08894 | open |
| Gate-level bench, engine | all runs | 24 of 24 (sign-off gatesim on the synthesized and final netlists) | run 74, d4cea45 | met |
| HTTP scanner netlist against RTL, from reset (beside sign-off's rtl check) | no difference | none in 1.5 million cycles on the netlists of runs 71 to 74; fails with every twentieth NAND2 turned into a NOR2 | `make rtl-lockstep`, CI run on fe01dc7 | met |
| Sign-off's rtl check, engine | pass | fails on run 74's final netlist (head_field recoded one-hot by synthesis); 7 of 7 items on the scan-stage netlist of the RTL that keeps its encoding | run 74, d4cea45; run 77, fe01dc7 | open until an engine of it is laid out |
| Scan shift, engine and top chains | 8 and 8 | 8 and 8 | runs 71 (bee49d3) and 70 (7b08894) | met |
| No 256x64 in netlists and LEFs | none | none | CI, 0faad96 | met |
| Whole `signoff run`, engine | SIGNOFF PASS | SIGNOFF OPEN: 20 passed; open size, rtl (the recoded register), routing, drc, lvs, slack, electrical (runs/074_engine_signoff.txt) | run 74, d4cea45 | open |
| Whole `signoff run`, top | SIGNOFF PASS | no verdict on run 70: two runs ended before their routing check did (after 100 and 116 minutes); macros, crossings and ir pass, slack, electrical, lvs and drc open; no top laid out on run 71's engine | run 70, 7b08894 | open |
| `make signoff` in one piece | both levels pass | not run | . | open |

## Building and testing

The test command is

    make ci

which runs `scripts/ci.sh`: the project's own checks on their bad inputs
(each must fail), the four-state simulation, the restore latency testbench,
the lane rate measurement,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
engine's platform copy, synthesis and stages through global placement with
the HTTP scanner's lockstep against the synthesized netlist and the 256x64,
floorplan and scan checks, synthesis of the top, and `signoff run --early`
on both levels. It ends with a line of passed and failed steps. A failing
check that is listed in `signoff/pending` leaves the verdict OPEN, which
passes. On a clean clone of fe01dc7 it gave `27 passed, 0 failed` in 39
minutes, beside run 75's repair route of the top (and on 0ace243 in 36
minutes); later commits change documents and pending rows only.

Other targets:

| Target | Does |
|---|---|
| `make platform` | Run-time copy of the ASAP7 platform in build/platform without the 256x64 macro |
| `make synth-engine`, `make place-engine` | Engine synthesis (ORFS) and own stages through detailed placement |
| `make synth-top`, `make place-top`, `make cts-top`, `make groute-top` | Top synthesis, scan insertion and placement, clock tree with repair at WC and BC, and global route around the engine views |
| `make route-top`, `make eco-top`, `make final-top` | Top detailed route, repair on the extracted wires with the changes routed again, fill, final database, DEF, netlist, SPEF, GDS and the top's own views. The clock tree is the region trees of run 49; `TOP_CTS_SCRIPT=flow/ame_top/cts.tcl` selects the stock tree builder |
| `make check-channels-top`, `make report-clock-top`, `make report-congestion-top` | Engine row against the plan, clock insertion delay and skew by sink group, global route usage by region |
| `make vectors` | Regenerates the bench's vectors from the reference model |
| `make restore-latency` | Restore latency of every segment, from the engine's own testbench in tb/restore |
| `make lane-rate` | Lane cycles per one-beat segment by kind, from the bench's rate program (`RATE_TEST` names another program, which must fail) |
| `make rtl-lockstep`, `make rtl-lockstep-bad-input` | The HTTP scanner's RTL and its synthesized netlist in lockstep from reset on free random inputs (verification plan, section 6.5); the bad input turns every twentieth NAND2 of the netlist into a NOR2 and must fail |
| `make lane-promise`, `make lane-promise-bad-input` | Run of zero backlogs after which the RTL keeps the lane rate past table 1, held to the bench's `PROMISE_RUN` (verification plan, section 6.6); the bad input holds it to 8 and must fail |
| `make restore-latency-netlist` | The same testbench on the final engine netlist with the kit's cell models (`RESTORE_NETLIST` names another); fails above 4 cycles |
| `make check-no-256x64`, `make check-floorplan-engine` | Own checks |
| `make four-state` | Four-state reset simulation of the RTL in Icarus (verification plan, section 6.1) |
| `make bench-cut-gate` | The scan run with and without one clock gate's test enable cut; passes when only the cut build fails (verification plan, section 2.6) |
| `make scan-shift` | Shift through the placed engine's scan chains in Icarus (verification plan, section 6.2) |
| `make scan-shift-top` | Shift through the placed top's own chains 32 to 39 in Icarus (verification plan, section 6.3) |
| `make cts-engine`, `make groute-engine`, `make route-engine`, `make final-engine` | Engine clock tree, global route, detailed route, and final database with SPEF and GDS (doc/engine_backend.rst) |
| `make views-engine` | Engine abstract, Liberty at WC, BC and TC, netlist, SPEF and SDC in build/flow/ame_engine/views |
| `make handoff` | Both levels from their final databases into build/handoff: GDS, abstract, Liberty and SPEF at WC, TC and BC, netlist, SDC of func and scan_shift, pin file and bank map (integration datasheet); reads the databases without rebuilding them |
| `make check-no-256x64-handoff` | 256x64 check on every netlist and abstract of the hand-off, run by `make handoff` |
| `make bank-map-engine` | Which SRAM instance holds which bits of the context and capture words |
| `make bank-map-top` | Which FIFO macro pins carry which bits of the record FIFO's write and read words, traced through the top's flat netlist |
| `make bank-map-top-bad-input` | FIFO bank map on a netlist with one write bit tied off, which must fail |
| `make check-slvt-engine`, `make check-utilization-engine`, `make check-clock-engine` | Own back-end checks |
| `make check-channels-bad-input` | Row check on its bad input, which must fail |
| `make check-ir-engine`, `make check-ir-top` | Static IR drop of each level against its 1.5% share of 0.7 V, at OpenSTA's default activity, fed where the level is fed (implementation plan, section 5.1) |
| `make check-ir-bad-input` | IR check on a flop block whose M5 straps are cut, which must fail on its measured drop |
| `make flat-timing` | Top and four engines timed flat in OpenSTA from both levels' netlists and SPEF (timing constraints, section 6) |
| `make signoff` | Both levels from the committed sources to GDS and hand-off views, then `signoff run` on each level and the own checks (`scripts/signoff.sh`, summary in build/signoff_all/summary.txt); hours long and outside CI. Variables on its command line reach every step; the dirty pass of runs 40 and 41 was `make signoff REPAIR_TNS=0 REPAIR_PASSES=10 GRT_ALLOW_CONGESTION=1 GRT_ITERATIONS=15 GRT_SKIP_REPAIR=1 ROUTE_ITERATIONS=0 ROUTE_SKIP_ANTENNAS=1 TOP_DIRTY_PASS=1 TOP_ROUTE_ITERATIONS=1`, run step by step |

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
| tb/ | Testbench, macro, clock-gate and scan-flop models, generated vectors |
| model/ | Reference model and vector generator |
| doc/ | Specification (interface.rst), plan, constraints, verification plan, review table, integration datasheet |
| flow/ | SDC by mode, ORFS settings, own OpenROAD stages of both levels |
| signoff/ | Locked limits, sign-off configurations, pending list |
| scripts/ | Platform copy, stamps, checks, CI |
| runs/ | Table of runs, run records, layout pictures |
| tests/cases/ | Inputs the project's own checks are shown failing on |
