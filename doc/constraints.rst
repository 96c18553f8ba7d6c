.. ============================================================================
.. constraints.rst : clocks, modes, port budgets and exceptions
.. ============================================================================

===================================================
Labuan-AME metadata extractor: timing constraints
===================================================

1 Clocks and modes
==================

Both levels are constrained in three variants that share one common part
each: the flow variant, used by every stage from synthesis to routing, and
one variant for each sign-off mode. Times are in ps and loads in fF, as in
the ASAP7 Liberty. SDC clock names equal the clock port names.

The clocks are given in the following table.

.. table:: Table 1: clocks, in ps

   ============  ==========  ==========  ==============  =============  ======
   Clock         func        scan_shift  Setup uncert.   Hold uncert.   Level
   ============  ==========  ==========  ==============  =============  ======
   core_clk      960         10000       30              8              both
   fabric_clk    4000        10000       120             8              top
   ============  ==========  ==========  ==============  =============  ======

The two clocks are asynchronous to each other. They are not placed in clock
groups, because every path between them keeps a bound (section 4).

The modes hold the test inputs as given in the following table.

.. table:: Table 2: modes

   ============  =========  ===========  ===================================================
   Mode          scan_en    test_mode    Use
   ============  =========  ===========  ===================================================
   func          0          0            Sign-off, functional operation
   scan_shift    1          1            Sign-off, shift through the chains at 100 MHz
   flow          free       free         Synthesis and layout, so that shift paths get hold
                                         repair at the functional clock
   ============  =========  ===========  ===================================================

The following settings are common to every mode of both levels:

* every input, the clock ports included, is driven by BUFx4_ASAP7_75t_R,
  and every output drives 5 fF,
* cell and net delays carry derates of 0.95 early and 1.05 late, and the
  fakeram macros, whose views are typical only, carry 0.90 and 1.10,
* port delays count from the mean clock arrival at the registers (before
  the clock tree this is the ideal clock edge),
* after the clock tree the flow reads the SDC again with the clocks
  propagated, so that the reference register is taken from the built tree.

The engine's timing model is written from the engine SDC without the input
drivers, because write_timing_model would otherwise add the clock port's
driver to every arc of the model.

2 Top-level port budgets
========================

The top's port budgets are those of the specification. The maximum delays
are given in the following table. Every minimum delay is 0.

.. table:: Table 3: top port budgets, maximum delay in ps

   ==============================  ==========  =========  ===========  ==============
   Ports                           Clock       Direction  func         scan_shift
   ==============================  ==========  =========  ===========  ==============
   laneN_tdata to laneN_tvalid     core_clk    in         384          4000
   laneN_tready                    core_clk    out        384          4000
   exp_tdata, exp_tvalid           core_clk    out        432          4000
   exp_tready                      core_clk    in         432          4000
   ahb_* inputs                    fabric_clk  in         2000         4000
   ahb_* outputs                   fabric_clk  out        2000         4000
   scan_en, test_mode              core_clk    in         384          4000
   scan_in[38:0], scan_out[38:0]   core_clk    in, out    384          4000
   scan_in[39], scan_out[39]       fabric_clk  in, out    1600         4000
   core_rst_n                      core_clk    in         0, bounded   0, bounded
   fabric_rst_n                    fabric_clk  in         0, bounded   0, bounded
   ==============================  ==========  =========  ===========  ==============

Scan budgets are 40% of the period of the chain's clock. Chains 0 to 31 are
the engines' own, chains 32 to 38 hold the top's core_clk registers, and
chain 39 holds every fabric_clk register, so that no chain crosses clocks.
The resets are referred to their own clock at 0 ps and are bounded by the
exceptions of section 4.

3 Engine port budgets
=====================

3.1 Paths on the top's side
---------------------------

The engine's budgets follow from the top's floorplan. Each lane is
registered in a slice in the 14 um south strip directly under its engine.
Record beats leave from registers at the engine's north edge and run along
the north strip (44.28 um high around the revised engine, implementation
plan, section 4.3), with
repeaters, to the merger register in the merger column at the east end. The
keyword table and the event counters sit at the west end of the same
strip. Each engine's reset comes from a register of its own in the north
strip above it. The top's test pins for an engine's chains lie on the north
edge straight above the engine, and scan_en and test_mode enter at the
middle of the north edge.

The wire estimates in the following table were timed at SS (0.63 V, 100 C)
with RVT cells, a DFFHQNx2 at each end and BUFx4 repeaters every 80 to
100 um, with the platform's M4 resistance and capacitance from placement.
Each figure runs from the launching clock edge to the capturing register's
D pin, and the capturing register's setup time is listed apart.

.. table:: Table 4: wire estimates at SS, in ps

   ============  ===========  ==========
   Distance      Arrival      Setup
   ============  ===========  ==========
   20 um         93           30
   40 um         111          33
   100 um        163          43
   150 um        244          33
   240 um        346          33
   400 um        505          35
   ============  ===========  ==========

The same 400 um with LVT cells arrives at 386 ps. The figures hold no clock
tree, so each budget adds a 30 ps allowance for the offset between the two
levels' mean clock arrivals, which is the spread that the port registers
are held to at ASAP7, and the 5% late derate.

3.2 Budgets
-----------

Each budget is the top's share of the period, written as the engine's port
delay. The engine keeps the rest of the 960 ps period less the 30 ps setup
uncertainty. The budgets and their derivation are given in the following
table. All minimum delays are 0, and in scan_shift every budget keeps its
fraction of the 10 ns period.

.. table:: Table 5: engine port budgets, maximum delay in ps

   =======================  =====  ===============================================  ==========  ===========  ========
   Engine ports             Dir    Top's path                                       Top's need  Budget       Engine
   =======================  =====  ===============================================  ==========  ===========  ========
   in_tdata to in_tvalid    in     Slice register, up to 40 um                      147         192 (20%)    738
   in_tready                out    20 um, load enable of the slice's 670 flops      about 240   384 (40%)    546
   rec_tdata to rec_tvalid  out    400 um to the merger register, with setup        500         576 (60%)    354
   rec_tready               in     Slice or merger register, up to 400 um           560         576 (60%)    354
   cfg_valid to cfg_data    in     Stage register above the engine, up to 40 um     147         576 (60%)    354
   evt_pulse                out    Up to 400 um to the counters, with setup         500         576 (60%)    354
   core_rst_n               in     Engine's reset registers, up to 100 um           201         384 (40%)    546
   scan_in, scan_out        both   Port budget of 384 and 34 um straight up         456         576 (60%)    354
   scan_en, test_mode       in     Port budget of 384 and up to 200 um              635         672 (70%)    258
   =======================  =====  ===============================================  ==========  ===========  ========

The top's need is the arrival from table 4 times 1.05, plus 30 ps. Where
the engine launches, the launching register's own share (93 ps, the 20 um
figure) is taken off, and the top's capturing register's setup is added.
The in_tready figure is an estimate for a buffer tree of four levels and has not
been timed. The reset budget leaves room for the engine's own reset tree,
and holds the top's register for an engine within about 200 um of its pin.

The budgets hold for the planned outline of about 470 x 236 um, in which no
run along the north strip is longer than about 400 um. With LVT repeaters
the same chain reaches 469 ps over 500 um and 559 ps over 600 um, so
rec_tready and the cfg bus, which are launched at the far end of the strip,
fit in 576 ps up to about 500 um. A larger engine that stretches the strip
further needs a register stage in the strip or new budgets. The top of
run 49 is 699.840 x 349.920 um, and its north strip runs about 600 um from
the merger column to engine 0, where the merger's rec_tready arrived at
-196.8 ps at WC at global route (run 55). Engine 0's record port therefore
passed a register slice in the top, but global placement put the slice's
ready register about 265 um east of the engine, and after the tree and its
repair it reached the engine at -19.6 ps, the merger's rec_tready reached
engine 1 at -70.4 ps and the cfg bus from the table register reached
engines 2 and 3 at -134.3 and -184.4 ps at WC (run 58). Engines 0 and 1
now send their records through a register slice, and the cfg bus passes a
register stage above each engine (implementation plan, section 8.9), so
each long run lies between two top registers. The flow sets the registers
that drive these pins straight above them after global placement. On the
placed top of run 62 rec_tready reaches engines 0 and 1 at +386.3 and +386.1 ps
and the cfg pins of every engine at +376.8 ps or better, at WC with ideal
clocks. The budgets have not been derived again for this outline
(ame_top:slack in the pending list).

Two rules follow for the engine. An input must not reach an output through
logic alone, because the two budgets then sum to more than the period (for
example rec_tready at 576 and in_tready at 384). Every record output, every
evt_pulse bit and every scan_out bit must come from a register next to its
pin, because only 354 ps remain for it. scan_en and test_mode are held
constant in both sign-off modes, and the flow times them against the shift
mode's budget rather than 258 ps (section 4).

4 Exceptions
============

The top has timing exceptions beyond case analysis in both sign-off
modes. Each level has one more in the flow alone, and the top a second.
Neither sign-off mode has a multicycle path, a false path inside one clock
or a clock group. The exceptions are listed in the following table.

.. table:: Table 6: timing exceptions

   =================================================  ======  ==============================================
   Exception                                          Level   Reason
   =================================================  ======  ==============================================
   case analysis, scan_en and test_mode at 0          both    In func mode scan muxes pass functional data
                                                              and test bypasses are off
   case analysis, scan_en and test_mode at 1          both    In scan_shift mode every scan mux passes
                                                              scan_in and test bypasses are on
   max delay 960, ignoring clock latency, from        top     Asynchronous assertion at the reset
   core_rst_n and from fabric_rst_n to the stages             synchronizer, release through its two stages
   of their reset synchronizers
   max delay, ignoring clock latency, from            top     The test bypass of each reset synchronizer
   core_rst_n and from fabric_rst_n, 960 ps in                (below)
   func and 6 ns in scan_shift
   false path for hold from core_rst_n and            top     As above. Removal is not checked at an
   fabric_rst_n                                               asynchronous input
   max delay of the AHB output budget plus 960,       top     fabric_rst_n forces ahb_hreadyout and
   from fabric_rst_n to ahb_hreadyout and ahb_hresp           ahb_hresp idle through one gate, and the
                                                              output delay counts inside the bound
   false path, in the flow only, from the core        top     The path passes the test bypass of the
   reset synchronizer's stages to laneN_tready and            synchronizer and of a regional copy, which
   exp_tvalid                                                 need test_mode at 0 and at 1 (below)
   max delay 960, ignoring clock latency, from        top     Four-phase handshakes with held data and
   core_clk to fabric_clk and back                            two-flop synchronizers (below)
   false path for hold from core_clk to fabric_clk    top     Asynchronous clocks, no hold relation
   and back
   max delay from scan_en and test_mode, in the       both    scan_en changes only at the 10 ns tester
   flow only: 6 ns at the top, 3,672 ps (the input            clock and test_mode is static, so the flow
   delay of 672 ps plus the shift mode's 3 ns) at             takes the shift mode's budget. Hold is
   the engine                                                 still repaired on both
   =================================================  ======  ==============================================

The 960 ps reset bounds end at the synchronizers' stages. In test mode each
reset port also drives its synchronized reset directly (interface
specification, section 7.4), and those paths, for example from core_rst_n
to the lanes' tready, exist only in the scan_shift mode. Every other path
from a reset port is therefore bounded at 6 ns in scan_shift and in the
flow, counted with the output delay as for ahb_hreadyout, and at 960 ps in
func, where no such path exists. The flow's own constraints also bound the
paths from test_mode at 6 ns, as they do for scan_en. With the 960 ps bound
on every path from core_rst_n, the flow read -1,254.7 ps after repair at
the clock tree on the bypass into exp_tvalid (run 49). Both bounds cover
every path from the reset ports, because sign-off requires an asynchronous
input that is cut for hold to carry a maximum delay on all of its paths.

The input delay of each reset port is referred to the register nearest
the mean clock arrival, so once the tree is built the 960 ps bound into a
synchronizer leaves only 960 ps less that arrival for the port, its buffer
and the wire. Every port has a buffer from the placement stage on, and with
it the core reset synchronizer, which stood behind two repeaters 198.5 ps
from its pin on the placed top, missed its bound by 85.1 and 74.3 ps at
global route (run 55). The synchronizer and the gates on its pin's net are
therefore fenced at the pin during global placement (implementation plan,
section 8.9), which leaves 33.1 ps from the pin to the stages. After the
tree and its repair the bound is met with +80.4 ps at WC (run 58).

The core reset reaches its regions through regional copies (implementation
plan, section 3), each of which passes the synchronizer's output in test
mode. The flow leaves ``test_mode`` free, so it also times the
synchronizer's stages through a copy's bypass into ``laneN_tready`` and
``exp_tvalid``. No such path exists in either sign-off mode. The
synchronizer's stages reach its output only with ``test_mode`` at 0, and
the copy passes that output to its port gate only with ``test_mode`` at 1.
Both multiplexers are driven from the same port, so the flow alone cuts
these paths. In func the port gates take the copies' own flops, and in
scan_shift the reset pin.

The crossing bound is one core period, 960 ps. Handshake data is held from
before the request until the acknowledge returns, and the receiving side
samples it only after the request has passed a two-flop synchronizer, that
is after two receiving cycles (1.92 ns in the core domain and 8 ns in the
fabric domain). Bounding every crossing path to 960 ps keeps the skew
between the held data and its request under one core cycle, so the data
has settled when it is sampled in either direction. The same bound holds
the synchronizers' first stages and the reset-state synchronizers, where it
only limits the wire between the domains.

The crossing bounds start at every startpoint of the launching clock, input
ports included, so a core_clk input that reaches a fabric_clk register (for
example scan_en in the flow) has its input delay counted against the
960 ps.

5 Checking the constraints
==========================

Each level's SDCs are read on its synthesized netlist, the top with the
engine's timing model, and must give no warning for a name that matches
nothing, a clean check_setup and no unconstrained endpoint in any mode. The
sign-off command's early run then holds them to the specification's limits
in both modes.

In scan_shift, plain OpenSTA reports the registers behind the engines'
clock gates as unconstrained, because an ICG cell whose SE input is held at
1 passes no rising edge there. The sign-off command times those registers,
so this report is not a gap in the constraints.

6 Flat timing
=============

Sign-off times the top with the engine's Liberty model, so it does not see
paths inside an engine, nor the engine's real clock tree against the top's.
``make flat-timing`` runs ``scripts/flat_timing.sh``, which times the whole
block flat in OpenSTA. The top's netlist is linked with the engine's routed
netlist under u_engine0 to u_engine3, the top's SPEF is read, and then the
engine's SPEF once for each copy with ``read_spef -path``. The top's SPEF
is read first, because OpenSTA clears every network that the top's SPEF
names, including the parts that the engines' SPEF joins at their pins.

Each corner and mode is timed in an OpenSTA session of its own, as given in
the following table. The derates and uncertainties are those of the top's
SDC for the mode.

.. table:: Table 7: flat timing sessions

   ==========  ============  ==========  ==============
   Corner      Liberty       Mode        Checks judged
   ==========  ============  ==========  ==============
   WC          SS, 0.63 V    func        setup, hold
   WC          SS, 0.63 V    scan_shift  setup, hold
   BC          FF            func        hold
   BC          FF            scan_shift  hold
   ==========  ============  ==========  ==============

The SDC is read between two reads of the parasitics. The first read gives
the mean clock arrival its wire delays, and the second makes the SDC's
output loads count. The SDC names only ports, clocks, library cells and,
through the reference pin of its port delays, the clock pin of one
register, so it reads unchanged on the flat netlist. Note that the mean
clock arrival is taken over every register of the flat design, the
engines' included, and in OpenSTA also over the SRAMs' clock pins. Port
paths are therefore referred to another register than in the top's own
sign-off, and can differ from it by the offset between the two means. The
reference pin of each clock is listed in the summary.

The inputs are make variables, given in the following table.

.. table:: Table 8: flat timing variables

   =========================  ====================================  ==============================================
   Variable                   Default                               Use
   =========================  ====================================  ==============================================
   FLAT_ENGINE_NETLIST        build/flow/ame_engine/6_final.v       Engine netlist, without taps and fillers
   FLAT_ENGINE_SPEF           build/flow/ame_engine/6_final.spef    Engine parasitics
   FLAT_TOP_NETLIST           build/flow/ame_top/6_final.v          Top netlist, engines as instances of ame_engine
   FLAT_TOP_SPEF              build/flow/ame_top/6_final.spef       Top parasitics
   FLAT_ENGINE_ODB            empty                                 Engine database, in place of the first two
   FLAT_TOP_ODB               empty                                 Top database, in place of the next two
   FLAT_PARASITICS            extract                               extract, global_routing or placement
   FLAT_ENGINE_PARASITICS     FLAT_PARASITICS                       The same for the engine's database alone
   FLAT_TOP_PARASITICS        FLAT_PARASITICS                       The same for the top's database alone
   FLAT_MAX_UNANNOTATED       10                                    Loaded drivers allowed without full parasitics
   FLAT_CLOCK_TREE_BUILT      1                                     0 for a database before the clock tree
   FLAT_DIR                   build/flat_timing                     Reports, one folder a corner and mode
   =========================  ====================================  ==============================================

A level given as a database gets its netlist and SPEF written by
``scripts/flat_prepare.tcl`` in OpenROAD, again whenever the database or
the kind of parasitics changes. A routed database is extracted with the
platform's rules (rcx_patterns.rules), and a database without routed wires
is refused. A database that is only placed or globally routed must be named
with ``placement`` or ``global_routing`` as its parasitics, and its slack is
then an estimate only.

The run fails, with a FAIL line and a non-zero exit, in the cases below:

* an input file is missing or empty, or a SPEF's ``*DESIGN`` names the
  other level,
* link_design warns, or u_engine0 to u_engine3 are not hierarchical
  instances of the engine's netlist,
* read_spef or read_sdc gives an error or a warning,
* more than FLAT_MAX_UNANNOTATED drivers with a load lack full parasitics
  (drivers without a load, such as clock-tree dummy loads and unused inputs,
  are counted apart),
* an endpoint is unconstrained in func,
* a line of report_parasitic_annotation, check_setup or a session's summary
  can't be parsed, or a session ends without its summary,
* any slack judged in table 7 is negative, either the worst slack
  of the session or that of a path across an engine's boundary.

In scan_shift, OpenSTA leaves the registers behind the engines' clock gates
unconstrained (section 5), and with them every chain segment that they
launch, so those shift paths are not timed by this run.
The number of unconstrained endpoints is given in the summary, and they are
listed in unconstrained.rpt.

Each session writes summary.txt in its folder (for example
build/flat_timing/WC_func). It holds the worst slack and TNS of each check,
the five worst paths into and out of the engines for each check, with their
start and end points, and the annotation and unconstrained counts. The full
paths are in setup.rpt and hold.rpt, and those across the engines' pins in
setup_into_engines.rpt, hold_out_of_engines.rpt and the like. With the
first pass's engine (150,930 cells a copy) and its top, each of the four
sessions took 12 to 14 minutes (run 41).

The run has been seen to fail on four bad inputs: the engine's SPEF given
as the top's (``FLAT_TOP_SPEF``), an engine netlist that does not exist, a
netlist without the module ame_engine (``FLAT_ENGINE_NETLIST``), and a
globally routed database given for extraction (``FLAT_ENGINE_ODB`` with
``FLAT_PARASITICS=extract``). No CI step repeats these four runs, and no run
record holds their logs.
