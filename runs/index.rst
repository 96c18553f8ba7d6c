.. ============================================================================
.. index.rst : table of runs and their records
.. ============================================================================

==============================
Labuan-AME metadata extractor: runs
==============================

1 Table of runs
===============

The runs that decided something are listed in the following table. Slack is
at SS (WC libraries) with 5% OCV and the clock uncertainty, with ideal clocks
before the clock tree. A dash means the stage did not produce the figure.

.. table:: Table 1: runs

   ===  ==========  ======================  ===========  =======  =======  ====  ========  ===  ============  ===============================
   Run  Level       Stage reached           Source       WNS ps   TNS ns   Hold  Overflow  DRC  Cell area um2 Note
   ===  ==========  ======================  ===========  =======  =======  ====  ========  ===  ============  ===============================
   1    ame_engine  synthesis               after        .        .        .     .         .    22,399        KW_COUNT 16, 178,153 cells
                                            6e2a61b
   2    ame_engine  floorplan, grid, scan   after        .        .        .     .         .    26,612        Outline 162.4 x 335.3 um
                                            6e2a61b                                                           (instances, after scan swap)
   3    ame_top     global route            after        .        .        .     0         .    4,977 own     Engine abstracts of the first
                                            6e2a61b                                                           estimate; timing not judged
   4    ame_engine  global placement,       b8e3b4f      .        .        .     .         .    19,809        KW_COUNT 8, 161,789 cells;
                    quick (CI)                                                                                placed without repair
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
