.. ============================================================================
.. index.rst : table of runs and their records
.. ============================================================================

===================================
Labuan-AME metadata extractor: runs
===================================

1 Table of runs
===============

The runs that decided something are listed in the following table. Slack is
at SS (WC libraries) with 5% OCV and the clock uncertainty, with ideal clocks
before the clock tree. A dash means the stage did not produce the figure.

.. table:: Table 1: runs

   ===  ==========  ======================  ===========  =======  =======  ====  ========  ===  ============  ===============================
   Run  Level       Stage reached           Source       WNS ps   TNS ns   Hold  Overflow  DRC  Area um2      Note
   ===  ==========  ======================  ===========  =======  =======  ====  ========  ===  ============  ===============================
   1    ame_engine  synthesis               after        .        .        .     .         .    22,399        KW_COUNT 16, 178,153 cells
                                            6e2a61b
   2    ame_engine  floorplan, grid, scan   after        .        .        .     .         .    26,612        Outline 162.4 x 335.3 um
                                            6e2a61b                                                           (instances, after scan swap)
   3    ame_top     global route            after        .        .        .     0         .    4,977 own     Engine abstracts of the first
                                            6e2a61b                                                           estimate; timing not judged
   4    ame_engine  global placement,       b8e3b4f      .        .        .     .         .    19,809        KW_COUNT 8, 161,789 cells;
                    quick (CI)                                                                                placed without repair
   5    ame_engine  synthesis               not kept     .        .        .     .         .    .             8 write-back entries, 142,051
                                                                                                              cells; table run lost a record
   6    ame_engine  detailed placement      2828ae8      -3,466   -42,953  .     .         .    26,907        Worst path in u_record_builder
   7    ame_engine  synthesis, netlist      768a0a8      -1,242   -6,019   .     .         .    19,809        Every unit but the matcher
                    timing without wires                                                                      misses by 0.8 to 1.2 ns
   8    ame_engine  synthesis, netlist      0156067      -926     -2,095   .     .         .    17,384        140,931 cells; write-back
                    timing without wires                                                                      buffer without capture copies
   9    ame_engine  synthesis, netlist      5050dc9      -890     -2,103   .     .         .    16,994        137,156 cells; write-back
                    timing without wires                                                                      buffer of 10 entries
   10   ame_engine  synthesis, netlist      b927d7f      -804     -476     .     .         .    15,583        123,665 cells; units reworked
                    timing without wires                                                                      for size and timing
   11   ame_engine  detailed placement      b927d7f      -2,747   -22,594  .     .         .    22,270        Reg to reg -2,434 ps through
                                                                                                              the builder; 56% utilization
   12   ame_engine  synthesis, netlist      0980b0d      -491     -245     .     .         .    15,666        124,182 cells; record builder
                    timing without wires                                                                      bounds and beat release
   13   ame_engine  synthesis, netlist      a534203      -841     -482     .     .         .    14,348        108,493 cells; ingress 14,991,
                    timing without wires                                                                      write-back buffer of 9 entries
   14   ame_engine  global route; detailed  b927d7f      -2,413   -21,661  fail  0         .    23,159        Repair bounded; detailed route
                    route stopped                                                                             killed at 39 GB, 80% of pass 0
   15   ame_engine  synthesis, netlist      040b162      -429     -210     .     .         .    14,417        108,946 cells, 99,091 without
                    timing without wires                                                                      buffers; SLVT 32.6%
   16   ame_engine  detailed placement      040b162      -2,490   -21,919  .     .         .    20,869        Reg to reg -1,995 ps; 55%
                                            RTL                                                               utilization
   17   ame_engine  global route; detailed  040b162      -2,201   -20,854  fail  0         .    21,650        Detailed route stopped at 28 GB,
                    route stopped           RTL                                                               30% of pass 0
   18   ame_top     global route            d40e874      -2,475   -101     fail  0         .    166,633 die   Engines of run 17; worst setup
                                            scripts                                                           is scan_en into the engines
   20   ame_engine  RTL bench               d5d8a6e      .        .        .     .         .    .             Stall figures 215, 58, 40;
                                            (stalls)                                                          not synthesized
   ===  ==========  ======================  ===========  =======  =======  ====  ========  ===  ============  ===============================

"After 6e2a61b" means the working tree between commits 6e2a61b and 7bb795d,
whose RTL was then committed with further fixes in 7bb795d.

2 Records
=========

2.1 Run 1: first synthesis of the engine
----------------------------------------

The engine was synthesized through ORFS (Yosys, hierarchical, WC libraries,
LVT, RVT and SLVT cells) at ``KW_COUNT`` 16. It came to 178,153 cells and
22,399 um2, against 27,000 cells planned. The count by unit is in
``001_engine_synth_units.txt``. Its main lines are these:

.. code-block:: text

   u_ingress          ame_ingress          55504   6918   6359.10
   u_matcher          ame_matcher          38022    226   5346.94
   u_beat_buffer      ame_beat_buffer      20396   4429   2911.19
   u_http_scanner     ame_http_scanner     13500   1871   1614.53
   u_record_builder   ame_record_builder   10171   1429   1257.42
   total              ame_engine          178153  20154  22399.02
   SLVT cells 41050 of 178153 (23.0%)

The matcher scales with ``KW_COUNT`` (about 2,400 cells an entry), so the
lowest accepted count, 8, brings the engine nearest the plan, at about
159,000 cells by that rate. ``KW_COUNT`` was set to 8 in f7a7558. The engine
still stands at about six times the plan. Most of the excess lies in the
write-back buffer of the ingress unit (12 segment entries, each holding the
128-bit context and 256-bit capture parts, all searched), the 16-beat shared
beat buffer with four read ports, and the walkers' private beat windows. The
size is open in ``signoff/pending``. Its fix is a smaller write-back buffer
that holds the capture part once a flow rather than once a segment, and a
beat buffer read through the aligner instead of a port a unit. That is an
architecture change and needs the same review as the plan.

2.2 Run 2: engine floorplan at 53%
----------------------------------

The floorplan stage derived the outline from the synthesized area, the scan
flop swap and room for five hold buffers on each of the 504 SRAM inputs:

.. code-block:: text

   standard cells, scan flops counted    23862.1 um2
   hold buffers,  504 SRAM inputs x 5      183.7 um2
   12 macros                              4213.4 um2
   core at 53% utilization              53319.4 um2
   core   160.272 x 333.180 um, 52.9% utilization

Timing-driven global placement of this netlist had not finished after more
than an hour on 8 threads, and no placed timing of the engine is recorded.
CI therefore places without the timing-driven passes.

2.3 Run 3: top global-route trial
---------------------------------

The top was synthesized with the engines as black boxes and placed around
engine abstracts of the first-estimate size (87.3 x 184.1 um), with a timing
model that stood in for the engine's. The outline derived from them was
473.0 x 236.5 um. Global routing of the top's own nets found no overflow:

.. code-block:: text

   M2   1231294   185277   15.05%   0 / 0 / 0
   M4   1186659   144983   12.22%   0 / 0 / 0
   M6    805776    83594   10.37%   0 / 0 / 0
   M7    839180     8719    1.04%   0 / 0 / 0

The north strip carried the record buses on M2 to M6 without overflow, which
is the case of review finding R9, but only for engines of the estimated size.
Its slack was not judged, because the engine's timing model was a stand-in.
The picture ``ame_top_grt.png`` is of this run. With the real engine of run 2
the top grows to about twice the width, and the run must be repeated.

2.4 Run 4: engine at KW_COUNT 8 in the CI flow
----------------------------------------------

The CI trial on a clean clone of b8e3b4f synthesized the engine at
``KW_COUNT`` 8 in 11 minutes and placed it without the timing-driven passes:

.. code-block:: text

   u_ingress          ame_ingress          54746   6918   6315.74
   u_matcher          ame_matcher          19937    202   2833.70
   u_beat_buffer      ame_beat_buffer      23527   4429   2993.07
   total              ame_engine          161789  19586   19809.16
   SLVT cells 35277 of 161789 (21.8%)
   core   152.496 x 317.520 um, 52.9% utilization

The matcher halved as expected, and the engine's outline shrank to
154.7 x 319.7 um. This placement runs no repair, so its slack (WNS of
-120 ns on the unbuffered scan_en net) is no figure of the design. The
floorplan check held every target on it: 12 macros in facing pairs with
keep-outs, 53% utilization, lane pins in port order on the south edge, no
signal pin above M6, and 8 chains holding all 19,518 scan flops.

2.5 Run 5: write-back buffer of 8 entries (not kept)
----------------------------------------------------

The write-back buffer was cut from 12 to 8 segment entries to reduce the
ingress unit, which brought the engine from about 162,000 to 142,051 cells in
a synthesis of the engine alone. The bench on RTL then gave:

.. code-block:: text

   fail run/test=table: BENCH FAIL, after: ERROR export: segment 1827 record 2
        expected lane 1 flow 70 dir 0 seq 9bb10c68 type 5 chain 0 bytes 2 last 1
   fail run/test=workload: ERROR 545 extra stall cycles within the rate limits

The ``table`` run, which passes with 12 entries, lost an HTTP Host record, and
the workload's stalls rose from 479 to 545 cycles. The change was not kept.
Why a smaller buffer loses a record, rather than only stalling, is not yet
known: it points at a hazard in the buffer-full path that 12 entries hide,
and it is listed as open.

2.6 Run 6: engine through detailed placement
--------------------------------------------

With the RTL and scripts of 2828ae8, ``make place-engine`` took the engine
from synthesis through timing-driven global placement (synthesis buffers
removed first, one virtual timing pass, about 9 minutes), repair_design and
detailed placement, in about 37 minutes on 8 threads. Placed utilization is
56%, and the floorplan check passed all 16 items. Slack at SS with 5% OCV
and the uncertainty, ideal clocks:

.. code-block:: text

   3_place timing at SS with OCV: WNS -3466.0 ps, TNS -42953455.9 ps
   register to register WNS  -3466.0 ps
   input to register    WNS  -2736.2 ps
   register to output   WNS    -10.6 ps

The worst path runs inside ``u_record_builder`` from ``build_segment`` to
``high_index``, about 60 stages and 4.7 ns of arrival, so the builder's
segment selection needs pipelining in the RTL. repair_design also strings
BUFx16f chains on high-fanout nets. A fanout limit of 24, tried once and not
kept, improved input-to-register slack to -614 ps but worsened
register-to-register slack to -3,808 ps.

2.7 Run 7: setup paths of the synthesized engine by unit
--------------------------------------------------------

Run 6 showed the record builder's worst path, but not how widely the RTL
misses the clock. ``make synth-timing-engine`` times the synthesized
netlist at SS with 5% OCV and the uncertainty, without wires, and counts the
failing endpoints by unit. On the RTL of 768a0a8 (161,789 cells):

.. code-block:: text

   unit                           worst_ps    failing
   g_dns[0].u_dns_walker           -1040.8        961
   u_beat_buffer                    -994.6         41
   u_capture_store                 -1111.7        264
   u_http_scanner                   -785.5        380
   u_ingress                        -888.8       4005
   u_matcher                         -85.9         19
   u_record_builder                -1242.0       1215
   u_tls_walker                     -917.1        969
   tns max -6019471.00

Every unit but the matcher misses by 0.8 to 1.2 ns before any wire, so the
miss is in the structure of the whole engine and not in one path. The sign-off
size check on the same netlist counts 144,830 cells without buffers and ties,
against at most 81,000. Both are taken up together: each unit is pipelined
and reduced to a budget of cells, with every endpoint at +150 ps or better at
this stage.

2.8 Run 8: write-back buffer without capture copies
---------------------------------------------------

The ingress unit's write-back buffer was rebuilt (implementation plan,
sections 2.4 and 2.5). Its entries no longer hold a 256-bit capture part each,
the capture store became the record builder's own, the buffer is searched at
the lookup stage, a unit view reads one entry, and the builder's view, the
unit results and the store writes are registered. The engine was synthesized
with ``make synth-engine`` and its netlist timed without wires with ``make
synth-timing-engine``, against the figures of the CI trial on b8e3b4f. Cells
by unit are given in the following table.

.. table:: Table 2: cells of run 8 against the CI trial

   ==================  ========  =======  ============================
   Unit                b8e3b4f   0156067  Change
   ==================  ========  =======  ============================
   u_ingress           54,746    33,593   capture copies and views
   u_record_builder    10,044    10,825   capture store port, window
   u_beat_buffer       23,527    23,039   unchanged RTL
   Engine              161,789   140,931
   ==================  ========  =======  ============================

The worst setup slack by unit is given in the following table. The capture
and context stores no longer appear: their inputs come from registers, and
every one of them has 150 ps or more.

.. table:: Table 3: worst slack of run 8, netlist without wires

   ==================  ============  ============  ===========================
   Unit                b8e3b4f, ps   0156067, ps   Failing endpoints, 0156067
   ==================  ============  ============  ===========================
   u_record_builder    -1,242        -926          1,216
   u_ingress           -889          -385          278
   u_capture_store     -1,112        150 or more   0
   u_context_store     -1,112        150 or more   0
   ==================  ============  ============  ===========================

Every failing ingress endpoint is a register that takes a unit's output as it
arrives: the parse state results of the walkers and scanner, the HTTP
scanner's release in the ready and count registers, and the builder's retire.
The logic of those paths lies in the units. The builder's worst path runs
from the HTTP scanner's event queue through the builder's field arithmetic
(about 1 ns) and the beat buffer's builder port (about 0.4 ns) back into the
builder's window registers:

.. code-block:: text

   Startpoint: u_http_scanner/_21567_
   Endpoint: u_record_builder/high_index[3]$_DFFE_PP_
   -925.8 slack (VIOLATED)

The builder takes one event, issues or loads, and may retire in one cycle. A
trial in which its operation used the field as registered, one cycle after
each event, passed every record but raised the workload's stall figure from
476 to between 1,332 and 1,552 cycles, and was not kept. The builder's timing
needs a structure that keeps one event a cycle.

The bench gave 9 of 12 runs passing, and the listed runs fail only on their
stall figures: workload 476 (was 479), dns 69, tls 100. The same 12 runs with
``+seed=1`` to 6 and 8 to 13 and assertions on fail only on those figures.
These seeds found a lost DNS record in the dns run (segment 647 on lane 2),
where a carried word replaced a tail the builder still kept, which 852e55d
fixes. 0156067 also stops a unit's result from reaching a built entry whose
origin entry was reused, a case no run had reached. ``make restore-latency``
gave ``FIGURE restore_latency_max 4`` over 410 segments. The buffer was also
tried with 8 entries: the ``table`` run then lost the same HTTP Host record as
run 5, so that hazard is probably not in the buffer itself. The engine was not
placed in this run.

2.9 Run 9: write-back buffer of 10 entries
------------------------------------------

The rebuilt buffer releases an entry in the cycle of its store write, and
with 10 entries every bench run gave the results and stall figures of 12
(workload 476, dns 69, tls 100), also with ``+seed=1`` to 6 and 8 to 13 and
assertions on, so 5050dc9 sets 10. The same synthesis and netlist timing as
run 8 gave the figures below:

.. code-block:: text

   u_ingress          ame_ingress          29999   3316   3436.33
   u_record_builder   ame_record_builder   11017   1446   1328.79
   total              ame_engine          137156  16001  16994.07
   u_ingress          worst -384.7 ps, 279 failing endpoints
   u_record_builder   worst -870.4 ps, 1216 failing endpoints

The capture and context stores again have 150 ps or more at every input.
The failing endpoints of the ingress unit are the same registers as in run
7, which take the units' outputs as they arrive. Engine WNS is -889.6 ps, in
a DNS walker.

2.10 Runs 10 and 11: the reworked units together
------------------------------------------------

The ingress, matcher and scanner, and walker changes were merged in b927d7f
and the engine synthesized and placed with ``make place-engine``. Cells and
slack without wires, by unit:

.. table:: Table 4: reworked engine against run 7

   ==================  ============  ============  ==============  ==============
   Unit                Cells run 7   Cells run 10  Worst ps run 7  Worst ps run 10
   ==================  ============  ============  ==============  ==============
   Ingress             54,746        29,991        -889            -278
   Beat buffer         23,527        14,155        -995            -534
   DNS walker (each)   9,633         about 10,200  -1,041          -77
   TLS walker          9,504         11,376        -917            -182
   HTTP scanner        13,466        7,497         -786            above 0
   Matcher             19,937        17,030        -86             above 0
   Record builder      10,044        12,404        -1,242          -804
   Engine              161,789       123,665       -1,242          -804
   ==================  ============  ============  ==============  ==============

TNS fell from -6,019 ns to -476 ns, and the sign-off size check now counts
112,330 cells without buffers and ties, against at most 81,000. The SLVT
share at synthesis rose to 30.9%, near the 32% limit. The bench gave the
results of before, with fewer stalls (workload 437, dns 68, tls 96), and the
restore latency testbench gave a maximum of 4 cycles over 410 segments.

Placed (run 11), the worst register path runs from ``built_valid`` in the
ingress through the record builder's field arithmetic and the beat buffer's
builder port to the builder's ``low_data``, with two fanouts of 35 to 60:

.. code-block:: text

   3_place timing at SS with OCV: WNS -2747.4 ps, TNS -22593914.9 ps
     register to register WNS  -2433.9 ps
     input to register    WNS  -2747.4 ps
     register to output   WNS    -55.2 ps
   Design area 22270 um^2 56% utilization.

The input-to-register figure is ``scan_en``, which the flow leaves free and
which reaches every scan flop before any buffering. The record builder is the
next unit to restructure, so that the late event signals select among results
made a cycle ahead.

2.11 Run 12: record builder bounds and beat release
---------------------------------------------------

On b927d7f the engine's worst setup path ran from the units' event queues
through the record builder's field arithmetic and the beat buffer's builder
port into the builder's window registers. The builder's release limit and
its retire reached the buffer's occupancy registers late as well. The builder
now compares each end a field can have with thresholds formed from its
position register, so the taken event only selects among the results
(implementation plan, section 2.7). The beat buffer registers its oldest beat
index, the builder decides a release from that index, and the builder port
selects a slot by its distance from the segment's first slot. The builder
keeps one field event a cycle.

Both netlists were made with ``make synth-engine synth-timing-engine``. Cells
by unit are given in the following table.

.. table:: Table 5: cells of run 12

   ==================  ========  ========  ==========================================
   Unit                b927d7f   0980b0d   Change
   ==================  ========  ========  ==========================================
   u_record_builder    12,404    11,610    bounds by compare, closed fields by 6 bits
   u_beat_buffer       14,155    15,059    slot distances, registered oldest index
   u_tls_walker        11,376    11,783    unchanged RTL
   Engine              123,665   124,182
   ==================  ========  ========  ==========================================

The worst setup slack by unit, without wires, is given in the following
table with the failing endpoints of each unit.

.. table:: Table 6: worst slack of run 12, netlist without wires

   ==================  ============  ============  =========  =========
   Unit                b927d7f, ps   0980b0d, ps   Failing    Failing
                                                   b927d7f    0980b0d
   ==================  ============  ============  =========  =========
   u_record_builder    -804          -491          1,208      848
   u_beat_buffer       -534          -205          37         43
   u_ingress           -278          -43           1          1
   u_tls_walker        -182          -110          56         28
   g_dns[0]            -77           -77           16         16
   ==================  ============  ============  =========  =========

The builder's remaining misses are its window loads (low and high beat, their
indices, valid bits and clock gate, 522 endpoints at -427 to -491 ps) and the
registers that take a new field (position, byte counts, record queue) at up
to -63 ps. The window path still runs from the ingress's view select through
the event multiplexer, the opened field's first beat and the fetch decision
into the buffer's builder port:

.. code-block:: text

   Startpoint: u_ingress/built_valid$_SDFF_PP0_
   Endpoint: u_record_builder/high_index[0]$_DFFE_PP_
   -490.9 slack (VIOLATED)

The buffer's misses are its occupancy registers, reached through the builder's
retire and release. The walker misses start at the walkers' own read
registers and do not pass the builder.

The bench gave 9 of 12 runs passing, with the listed runs failing only on
their stall figures, which fell for workload (437 to 429) and dns (68 to 62)
and stayed at 96 for tls. The export ran at 2.000 cycles a record, and
every record matched the reference model. The same 12 runs with ``+seed=1``
to 3 and assertions on also failed only on those figures. The gain comes from loading
a record's high beat before its bytes are known to reach it.

Three trials were not kept because they exceeded the builder's budget of
12,404 cells. Comparing every unit's head event with the window before the
unit select, with a fetch plan for each operation, gave -301 ps in the
builder and +21 ps in the buffer at 13,641 cells. Selecting the fields that
only reach registers apart from the others gave -393 ps and -56 ps at 12,462
cells, and the same with a six-bit chain index gave -405 ps and -128 ps at
12,585 cells. The synthesized cell count moves by several hundred cells
between such small changes, so the budget was judged on the full engine
synthesis only. The engine was not placed in this run.


2.12 Run 13: ingress unit without wide selects
----------------------------------------------

The ingress unit was reduced from 29,991 to 14,991 cells, against a goal of
15,000. Its cells were traced to the registers they feed. The five unit
views took 7,236 cells, the per-entry parse state writes 3,868, the
write-back load 2,469, the older entry's fields 1,639, the two builder views
2,094 and the tail select about 1,850, at up to 20 cells a selected bit.
The rebuilt unit uses
AND-OR selects over one-hot entry lines, reads the origin's parse state in
the unit views instead of copying it, shares one entry read port and adder
pair between the read stage and the write-back, lets the builder's current
view follow its entry, and takes the tail from a two-word window
(implementation plan, section 2.4). The buffer has 9 entries. Cells by unit
from ``make synth-engine`` are given in the following table.

.. table:: Table 7: cells of run 13 against b927d7f

   ==================  ========  =======  ===============================
   Unit                b927d7f   a534203  Change
   ==================  ========  =======  ===============================
   u_ingress           29,991    14,991   ingress rebuilt, 9 entries
   u_record_builder    12,404    12,068   unchanged RTL but the count
   u_matcher           17,030    17,019   unchanged RTL
   u_beat_buffer       14,155    14,097   unchanged RTL
   u_http_scanner      7,497     7,337    unchanged RTL
   u_tls_walker        11,376    11,466   unchanged RTL
   Engine              123,665   108,493
   ==================  ========  =======  ===============================

Without buffers and ties the engine has 98,818 cells (112,334 on b927d7f)
and the ingress 13,340. The counts of units whose own RTL did not change
moved by up to 336 cells, and in trial syntheses of this work the ingress
itself moved by about 450 cells for changes of a few gates, so the margin
to 15,000 is within that spread. The worst setup slack by unit from ``make
synth-timing-engine`` is given in the following table.

.. table:: Table 8: worst slack of run 13, netlist without wires

   =====================  ============  ============  ===================
   Unit                   b927d7f, ps   a534203, ps   Failing endpoints
   =====================  ============  ============  ===================
   u_record_builder       -804.3        -841.2        1,208 to 1,214
   u_beat_buffer          -533.9        -490.0        37 to 37
   u_ingress              -277.9        -265.3        1 to 1
   u_tls_walker           -181.8        -38.6         56 to 18
   g_dns[0].u_dns_walker  -76.7         -51.2         16 to 21
   =====================  ============  ============  ===================

The one failing ingress endpoint is still the registered retire, at the end
of the builder's retire loop. The ingress part of that loop was shortened
from 262 ps to 218 ps by taking the reset gate out of the register. Every
other ingress endpoint has 220 ps or more. The engine's worst path starts at
the same register and runs through the builder:

.. code-block:: text

   Startpoint: u_ingress/moved$_DFF_P_
   Endpoint: u_record_builder/high_index[5]$_DFFE_PP_
   218.3 ^ u_ingress/_14813_/Y (OA21x2_ASAP7_75t_R)
   -841.2 slack (VIOLATED)

The builder's part of these paths grew by 50 to 65 ps with its own netlist,
so bits 53, 54, 56 and 57 of ``stored`` in both records now fail by 1 to
20 ps, although their ingress part is 16 ps shorter than before. The DNS walkers'
newly failing endpoints lie inside the walkers' windows and do not pass
through the ingress.

The bench gave 9 of 12 runs passing, with the listed runs failing only on
their stall figures: workload 437, dns 68, tls 96, as on b927d7f. The same
runs with assertions on and the random run at ``+seed=1`` to 6 and 8 to 13
pass or fail alike. With 10 and with 9 entries every result and figure was
the same. ``make restore-latency`` gave ``FIGURE restore_latency_max 4``
over 410 segments, also with assertions on. ``make four-state`` does not
compile in Icarus, because of constructs in the beat window, matcher and HTTP
scanner, so the reset behaviour of the ingress without the reset on its
retire register was checked only in the bench's core reset and reset sweep
runs. The engine was not placed in this run.

2.13 Run 14: engine clock tree, global route and detailed route
----------------------------------------------------------------

The placed engine of run 11 (RTL of b927d7f) was taken through the clock
tree and global route with ``make groute-engine`` and the bounded repair of a
trial (``REPAIR_TNS=0 REPAIR_PASSES=10 HOLD_BUFFER_PERCENT=0.3``: one failing
endpoint repaired for setup and at most 0.3% hold buffers), since full repair
on a netlist that misses by 2.4 ns would take hours and change nothing that
the RTL does not. The tree put the SRAM pairs on the register tree:

.. code-block:: text

   Clock arrival (ps)              min     mean      max   spread
   flops, late (16981)           407.5    449.2    489.7     82.2
   SRAMs, late (12)              472.6    484.2    495.3     22.8
   flops, early (16981)          226.9    253.5    287.8     60.9

Global route found no overflow (37.9% of the resources used on M1 to M6,
1,307,656 um of wire). Slack after it, with 398 hold buffers at the cap and
9,408 hold endpoints still failing, most of them scan inputs and ``scan_en``:

.. code-block:: text

   5_grt timing at SS with OCV: WNS -2413.4 ps, TNS -21660791.5 ps
     register to register WNS  -2413.4 ps
     input to register    WNS  -2262.5 ps

Detailed routing on 8 threads was killed by the system when the machine ran
out of memory, 28 minutes into the first pass:

.. code-block:: text

   Completing 70% with 25737 violations.
   elapsed time = 00:25:46, memory = 35897.23 (MB).
   Completing 80% with 37654 violations.
   elapsed time = 00:28:28, memory = 39182.96 (MB).

An earlier trial of the 161,789-cell netlist reached 31 GB at 20% of the
same pass. The router's memory grows with the routed share and not with the
thread count, at about 0.3 MB a cell, so the engine must come down in size
before it can be routed on this 47 GB machine beside other work. No routed
database, SPEF, GDS or hand-off view of the engine exists yet, and the top's
views of the engine are written from the globally routed database
(``make early-views-engine``), on estimated wires.

2.14 Runs 15 and 16: the merged RTL through placement
-----------------------------------------------------

The record builder and the smaller ingress were merged onto the reworked
units, so the RTL of 040b162 holds all of them (later commits change only
scripts, documents and the bench). ``make synth-engine synth-timing-engine``
gave 108,946 cells, 99,091 of them without buffers and ties by the sign-off
size check, against at most 81,000:

.. code-block:: text

   u_beat_buffer        ame_beat_buffer         14462
   u_http_scanner       ame_http_scanner         7438
   u_ingress            ame_ingress             14888
   u_matcher            ame_matcher             17006
   u_record_builder     ame_record_builder      12211
   u_tls_walker         ame_tls_walker          11609
   total                ame_engine             108946
   SLVT cells 35516 of 108946 (32.6%)

   unit                           worst_ps    failing
   g_dns[0].u_dns_walker             -56.7         20
   u_beat_buffer                    -106.1         43
   u_record_builder                 -428.7        522
   u_tls_walker                      -61.5         14
   tns max -209712.50

The record builder's window loads are the one group still far from the
clock, and the SLVT share at synthesis has passed the 32% limit, which is
judged on the final database. Placed with ``make place-engine`` (run 16):

.. code-block:: text

   3_place timing at SS with OCV: WNS -2489.9 ps, TNS -21918542.3 ps
     register to register WNS  -1995.4 ps
     input to register    WNS  -2489.9 ps
     register to output   WNS     -6.3 ps
   Design area 20869 um^2 55% utilization.

As in run 11, the input figure is ``scan_en`` before any buffering, and the
register paths grow by about 1.5 ns from the netlist without wires, through
fanouts of 35 to 60 on the builder's event and window selects.

2.15 Run 17: the merged engine through global route
---------------------------------------------------

The engine of run 16 was taken through the clock tree and global route with
the bounded repair of run 14. Global route found no overflow (36.4% of the
resources used) and inserted 352 hold buffers at the cap:

.. code-block:: text

   Total          4484488       1629959           36.35%             0 /  0 /  0
   5_grt timing at SS with OCV: WNS -2200.9 ps, TNS -20853636.8 ps
     register to register WNS  -2200.9 ps
     input to register    WNS  -2052.0 ps

Detailed routing was started again and stopped by hand before the machine ran
out of memory, since its memory grew by about 3 GB for each tenth of the
first pass:

.. code-block:: text

   Completing 30% with 12093 violations.
   elapsed time = 00:05:34, memory = 27600.70 (MB).

The views that the top reads were written from this globally routed database
(``make early-views-engine``). The project's SLVT check on the same database
counted 29,312 SLVT cells of 111,370 (26.3%), against 32.6% at synthesis, since
repair and the tree add LVT and RVT cells.

2.16 Run 18: the top around the engine of run 17
------------------------------------------------

The top was placed, given its clock tree and routed globally around the
engine's views written from the globally routed engine of run 17 (abstract
and one Liberty model a corner, each in a session of its own), with the RTL
of 040b162 and the top's scripts of d40e874. Hold repair ran with the trial
cap of 10% buffers, which it reached. The outline was derived from the
engine's abstract and the strips:

.. code-block:: text

   engine              136.512 x  283.500 um, from its abstract
   height              335.880 um = 14.040 + 283.500 + 36.180 + 2 x 1.08 margin
   width               671.760 um = 2 x height
   engine row          581.256 um = 4.10 edge + 4 x 136.512 + 3 x 10.368 channels
   merger column        74.344 um, 592.336 to 666.680, after a 10.00 um channel

Global route found no overflow on any layer. M7 alone runs over the engines
and carries 0.4% of its resources:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1870635        253215           13.54%             0 /  0 /  0
   M3             2337057        277957           11.89%             0 /  0 /  0
   M4             1793266        191782           10.69%             0 /  0 /  0
   M5             1767320         99915            5.65%             0 /  0 /  0
   M6             1208204        110656            9.16%             0 /  0 /  0
   M7             1250104          5137            0.41%             0 /  0 /  0
   Total         10226586        938662            9.18%             0 /  0 /  0

This is review finding R9 with the engine at its present size: the four
record buses reach the merger across the 36 um north strip without overflow.
The demand in the north strip against all its tracks
(``make report-congestion-top``, the router's track adjustment not taken off):

.. code-block:: text

   region         layer     demand_um    tracks_um    usage
   north strip    M2           160985       541369    29.7%
   north strip    M3            67104       580038    11.6%
   north strip    M4            99182       435173    22.8%
   north strip    M5            13622       435028     3.1%
   north strip    M6            54805       326091    16.8%
   over engines   M7              331      2418822     0.0%

The top's own register paths met setup after placement (+352 ps register to
register, +908 ps input to register, -144 ps register to output). After
global route the worst setup paths end at the engines' ``scan_en`` pins,
whose requirement in the engine's model comes from the engine's unbuffered
``scan_en`` net (sign-off holds ``scan_en`` at 0 in func mode), and hold
misses by up to 446 ps into the engines' lane inputs:

.. code-block:: text

   5_grt timing at WC with OCV: setup WNS -2474.5 ps, TNS -101444.4 ps, hold WNS -428.3 ps
   5_grt timing at BC with OCV: setup WNS -1638.2 ps, TNS -7297.5 ps, hold WNS -446.0 ps

The hold misses at the engines' inputs follow from the engine's clock
insertion delay (about 450 ps at its flops, run 17) against the top's lane
slices, and are the next work for the top's tree. Detailed routing of the top
was not started. The picture ``ame_top_run18.png`` is of this run.

2.17 Run 19: whole sign-off runs of both levels
-----------------------------------------------

``signoff run signoff/ame_engine.toml --record`` and the same for
``ame_top`` were run on the RTL of 040b162 and the builds of runs 15 to 18,
so that every remaining problem is listed. Neither level has a final
database, so every layout, timing and equivalence check ends with an error
that names the missing file, and the top's timing checks also miss the
engine's views from a final database:

.. code-block:: text

   ame_engine: SIGNOFF FAIL: 2 passed; failed: coverage, mutants, equiv, rtl,
     structure, crossings, placement, macros, grid, routing, antenna, power, ir,
     drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
     exceptions; open: bench, gatesim, size
     error run: files.odb: there is no file build/flow/ame_engine/6_final.odb
   ame_top: SIGNOFF FAIL: 2 passed; failed: coverage, mutants, gatesim, equiv, ...
     error run: corner SS: there is no file build/flow/ame_engine/views/ame_engine_slow.lib

Of the checks that could run, lock and design pass; bench, size and the
engine's gate-level runs are open with their causes listed; coverage and
mutants refuse to start while the workload run fails. The figures went to
runs/signoff.csv. No check was waived.

After run 19, concurrent assertions in the top's record FIFO and merger were
given a disable that also sees the core reset synchronizer and both stage
flops (26cdab4), and the bench asserts both resets by an edge just after time
zero. From the all-ones start those assertions had fired on the first clock
edges, before the reset reached them. ``signoff run signoff/ame_engine.toml
--only gatesim`` on the netlist of run 15 then passed 9 of its 13 items: every
bench run from three random starts and from all ones, except workload, dns and
tls, which fail on their stall figures as on RTL, and the final netlist, which
does not exist yet.

2.18 Run 20: walker start and refill cycles
-------------------------------------------

This run was made on the stalls branch at d5d8a6e. A private trace of the dns
and tls runs showed where the walkers lose cycles while ``in_tready`` is low.
Every name step takes one cycle. A DNS walker on a three- or four-beat UDP
query held the query's later beats in its window and fetched the next query's
first beat only after the retire, three to four cycles later with the walker
port's round robin. A TLS walker idled two cycles after every retire, spent
one step on the record check and one on the host name length, and took 19
cycles for a split ClientHello of 10 walk steps.

The fix is in the walkers and their windows (implementation plan, section
2.6). A UDP walker fetches the next query's first beat early, and a TLS walker
starts its next segment in or right after the retire cycle. The unit view
gained the origin segment (``unit_view_t`` and one line of ``ame_ingress``).
A split ClientHello now takes 14 cycles. The bench gave:

.. code-block:: text

   run        before (040b162)           after (d5d8a6e)
   workload   429  BENCH FAIL            215 (79 0 72 64)  BENCH FAIL
   dns         62  (18 0 4 40)            58 (15 0 3 40)   BENCH FAIL
   tls         96  (24 24 24 24)          40 (10 10 10 10) BENCH FAIL
   other 9    BENCH PASS                 BENCH PASS

The ingress limit was then raised in a private copy with a deeper buffer.
The dns run passes from 26 beats, as table 8 of the plan predicts. The tls
run keeps 1 stall cycle a lane at any depth, on the 9 write-back entries.
The workload run keeps 48 cycles on lane 2, on the HTTP scanner's 8-beat
credit, and 5 on lane 3. The buffer was therefore not deepened.

``make four-state`` and ``make restore-latency`` (4 cycles) pass. Engine
synthesis, netlist timing, the gate-level runs and mutants were not run, so
the size and timing effect of the change is not measured.

