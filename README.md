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

![Placed top with the four engine partitions](runs/ame_top_grt.png)

The picture is the top's global-route trial (run 3 in runs/index.rst),
placed around engine abstracts of the first-estimate size; the real engine
is twice as wide (run 2).

## Status

The design is **not signed off**. The RTL of both levels, the testbench and
reference model, the constraints by mode and the flow through placement exist
at full size. No level has been routed, and no whole `signoff run` has been
made. What is closed and what is open is listed below; every miss stands in
`signoff/pending`.

The following table gives the targets against what was measured, with the run
and commit of each figure. Runs are recorded in `runs/index.rst`.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench, 12 runs on RTL | all pass | 9 of 12 pass | CI trial, b8e3b4f | open: 3 runs stall the lane (signoff/pending) |
| Ingress extra stall cycles (workload) | 0 | 479 | CI trial, b8e3b4f | open |
| Export cycles per record | 2.0 | 1.994 | CI trial, b8e3b4f | met |
| KW_COUNT | 8 to 24, nearest 27,000 cells | 8 | run 1, f7a7558 | set |
| Engine cells | 27,000 planned, 54,000 ceiling | 178,153 at KW_COUNT 16; 161,789 at 8; 108,493 with the rebuilt ingress and 9 write-back entries | runs 1, 4 and 13, a534203 for run 13 | open: four times the plan |
| Top own cells | 17,000 planned | 16,988 (typical cells, engines as black boxes, before the time stamp) | top RTL check, 1f1c612 | near plan |
| Engine outline at 53% | derived | 154.7 x 319.7 um die, 52.9% | run 4, b8e3b4f | derived; follows the size |
| Top outline, 2:1 | derived | 473.0 x 236.5 um on first-estimate engines | run 3, tree after 6e2a61b | to be derived again from the real engine |
| Top global-route overflow | 0 | 0 on M2 to M7 | run 3, tree after 6e2a61b | met on the trial only |
| Placed WNS, engine | -48 ps or better | -3,466 ps (TNS -42,953 ns), worst path inside u_record_builder | run 6, 2828ae8 scripts and RTL | open: needs RTL pipelining |
| Placed WNS, top | -48 ps or better | not measured around the real engine | | open |
| SLVT share | 32% of cells | 21.8% of synthesized engine cells | run 4, b8e3b4f | met at synthesis |
| Early sign-off, both levels | PARTIAL | PARTIAL (placement, sdc, constrained, exceptions pass) | CI trial, b8e3b4f | met |
| Floorplan targets (own check) | all | all held on the placed engine | CI trial, 93946e8 check on b8e3b4f database | met |
| Control outputs after reset, four-state RTL (own check) | never unknown | none unknown in 1,125 core and 270 fabric cycles | `make four-state`, RTL of 768a0a8 | met |
| Scan shift through 8 engine chains (own check) | all chains | 8 of 8 pass, 2,439 to 2,440 flops a chain | `make scan-shift`, placed engine of the RTL of 768a0a8 | met |
| Flat timing, top with its four engines (own check) | no negative slack | WC func setup WNS -10,054 ps, hold WNS -10,142 ps, BC func hold WNS -6,469 ps, on estimated parasitics; the top's tree puts 377 delay buffers ahead of its registers | `make flat-timing` on the globally routed databases of both back-end trials, d33aae8 scripts | open: not run on routed databases |
| Setup, hold, routing, DRC, LVS, IR, power | signoff | not run | | open |
| Context restore latency | 4 cycles | 4 cycles, every segment of 410 (`make restore-latency`) | run 8, 0156067 | met |
| No 256x64 in netlists and LEFs | none | none (`make check-no-256x64`) | CI | met |

## Building and testing

The test command is

    make ci

which runs `scripts/ci.sh`: `signoff run --only lock,design,bench` on both
levels, the engine's technology set-up, synthesis and stages through global
placement with their checks, the 256x64 check, the floorplan check, synthesis
of the top, and `signoff run --early` on both levels. It ends with a line of
passed and failed steps. CI places the engine without the timing-driven and
routability passes (`PLACE_QUICK=1`), which take over an hour at the engine's
present size. A failing bench run that is listed in `signoff/pending` leaves the
verdict OPEN, which passes. On a clean clone of 1d2980f the whole run gave
`10 passed, 0 failed` in about 30 minutes, most of it the engine's
synthesis (11 minutes) and the early sign-off runs.

Other targets:

| Target | Does |
|---|---|
| `make platform` | Run-time copy of the ASAP7 platform in build/platform without the 256x64 macro |
| `make synth-engine`, `make place-engine` | Engine synthesis (ORFS) and own stages through detailed placement |
| `make synth-top`, `make place-top`, `make cts-top`, `make groute-top` | Top synthesis, placement, clock tree with repair at WC and BC, and global route around the engine views |
| `make route-top`, `make final-top` | Top detailed route, fill, final database, DEF, netlist, SPEF, GDS and the top's own views |
| `make check-channels-top`, `make report-clock-top`, `make report-congestion-top` | Engine row against the plan, clock insertion delay and skew by sink group, global route usage by region |
| `make vectors` | Regenerates the bench's vectors from the reference model |
| `make restore-latency` | Restore latency of every segment, from the engine's own testbench in tb/restore |
| `make check-no-256x64`, `make check-floorplan-engine` | Own checks |
| `make four-state` | Four-state reset simulation of the RTL in Icarus (verification plan, section 6.1) |
| `make scan-shift` | Shift through the placed engine's scan chains in Icarus (verification plan, section 6.2) |
| `make cts-engine`, `make groute-engine`, `make route-engine`, `make final-engine` | Engine clock tree, global route, detailed route, and final database with SPEF and GDS (doc/engine_backend.rst) |
| `make views-engine` | Engine abstract, Liberty at WC, BC and TC, netlist, SPEF and SDC in build/flow/ame_engine/views |
| `make bank-map-engine` | Which SRAM instance holds which bits of the context and capture words |
| `make check-slvt-engine`, `make check-utilization-engine`, `make check-clock-engine` | Own back-end checks |
| `make check-channels-bad-input` | Row check on its bad input, which must fail |
| `make flat-timing` | Top and four engines timed flat in OpenSTA from both levels' netlists and SPEF (timing constraints, section 6) |

Every stage reruns when the content of its inputs changes, not their dates.
`build/` may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
Yosys with `read_slang`, Verilator and Python 3. Only SIGNOFF PASS counts as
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
