.. ============================================================================
.. flow.rst : implementation flow stages and outputs
.. ============================================================================

=====================================
srio_bridge Implementation Flow
=====================================

1. Flow
=======

The block is built by a small Tcl flow that drives Yosys and OpenROAD
directly. Generic stage scripts are in ``flow/lib``, and the settings and
floorplan of the block are in ``flow/srio_bridge``. Every stage restarts from
the database of the stage before it and writes its own database into
``build/srio_bridge``. A stage is rebuilt when the content of one of its
committed inputs changes, since make compares a hash of those files and not
their dates.

The stages are run with make from the repository root.

.. table:: Stages

   ========================== ====================== ===================================================
   Command                    Writes                 Work
   ========================== ====================== ===================================================
   ``make synth``             ``1_synth.v``,         Yosys synthesis at ss_100C_1v60 with ABC mapping
                              ``1_synth.stat``       for the 12.0 ns link period, flattened after
                                                     mapping
   ``make floorplan``         ``2_floorplan.odb``    Outline, macros, pins, soft blockages, taps, power
                                                     grid and scan flops
   ``make place``             ``3_place.odb``,       Timing-driven global placement, scan chains, port
                              ``3_place.rpt``        buffers, electrical repair and detailed placement
   ``make check-floorplan``                          Floorplan and scan targets on both databases
   ``make cts``               ``4_cts.odb``,         Clock trunks and taps, leaf trees, timing repair at
                              ``4_cts.rpt``          both corners and detailed placement
                                                     (``4_cts_legal.odb``), then mirroring alone
   ``make grt``               ``5_1_grt.odb``        Clock wiring rule, global route and antenna repair
   ``make route``             ``5_route.odb``        Detailed route and antenna rounds
   ``make eco``               ``5_3_eco.odb``        Timing ECO on extracted wires, antenna rounds
   ``make close``             ``5_4_close.odb``      Closing round: slew repair and setup repair by
                                                     sizing on the ECO stage's extracted wires
   ``make align``             ``5_5_align.odb``      Clock tap alignment and tap-level useful skew
                                                     on the closing round's extracted wires
   ``make final``             ``6_final.odb``,       Filler cells, metal fill, DEF, netlist and the
                              ``6_final.gds``        GDS stream (``make gds`` is the same stage)
   ``make views``             ``handoff/``           LEF abstract, netlist, SDC, and Liberty and SPEF
                                                     for each corner
   ``make check-clock``                              Link clock insertion delay and skew at ss
   ========================== ====================== ===================================================

Each stage also writes a log beside its database.

2. Synthesis
============

The RTL list is taken from ``design.json`` when it exists, and otherwise is
``rtl/srio_pkg.sv`` followed by the other files in ``rtl/``. The kit cells and
the SRAM macros are read from their Liberty files as black boxes, so the
clock gate wrapper can instantiate ``sky130_fd_sc_hd__sdlclkp`` by name, and
the ECO hook wrappers ``sky130_fd_sc_hd__and3_2`` and ``or2b_2``.
The units keep their hierarchy through generic synthesis and mapping, and
the netlist is flattened after mapping. Every cell name therefore starts
with its unit's instance path (``u_link_tx.``, ``u_tag_pool.``), so that
placement, clock and timing reports can be read per unit. Before flattening,
the cells that ABC names privately get public names, since the netlist
writer would otherwise rename them without the path. Kept hierarchy costs
1.1% more cells and 1.4% more cell area than flattening first (run r22).
Before flip-flops are mapped, every register bit is named after the net that
it drives, so equivalence checking can pair the registers of the netlist with
those of the RTL. Flip-flops are mapped only to cells that have a scan twin.

3. Floorplan
============

3.1 Outline
-----------

The core is sized from the synthesized netlist so that standard cells, taps
and macros fill 45% of it. Flip-flops are counted at the size of their scan
twins, and taps are counted as one tap width in every 28 um of free row. The
core has the largest allowed aspect ratio of 1.5, because the macro rows need
the width. The stage prints the derivation, for example:

.. code-block:: text

   outline: cells 432332 um2, macros 1897943 um2, taps 1.64% of free rows
   outline: core 5300407 um2 at 45% gives 2816.12 x 1882.24 um (1.50:1)

3.2 Macros
----------

The macros are found by master and instance name and placed as derived in
``plan.rst`` section 9. A port's data pins are on the south edge (port 0)
and the north edge (port 1) of a macro in R0.

.. table:: Macro placement

   ================= ============= ===================== ========================================
   Store             Orientation   Place                 Faces
   ================= ============= ===================== ========================================
   ``u_retry_store`` R180 and MY   South-east, halves    Port 0 of both halves faces the 130 um
                                   stacked               channel between them, and the address
                                                         and control pins face the east strip
   ``u_in_store``    R180          Lower row of the      Port 0 faces the middle channel, port 1
                                   store block           the south channel
   ``u_out_store``   MX            Upper row of the      Port 0 faces the north channel, port 1
                                   store block           the middle channel
   ``u_read_table``  MX            South-west corner     Port 0 faces north, port 1 the 130 um
                                                         channel along the south edge
   ================= ============= ===================== ========================================

The store block's east edge is 60 um from the retry store, and its rows sit
so that the middle channel (200 um) opens just above the retry store's top
edge. Channels that carry a 64-bit store bus are at least 130 um wide, and
the others at least 60 um. A macro edge is either flush with the core edge
or at least 14 um from it. Rows are cut 4 um around each macro. The middle
channel, the gap between the store halves, the gap beside the retry store
and the retry store channel carry soft placement blockages, so global
placement keeps logic out of them while repair can still place buffers
there.

3.3 Pins
--------

The pins are placed by name on the edges below, on met2 (south and north)
and met3 (east and west). They are placed once at the floorplan and again
after a first global placement.

.. table:: Pin edges

   =========================== =============================================
   Ports                       Edge
   =========================== =============================================
   ``clk_*``, ``rst_*``        South edge, first 60 um from the west corner
   ``scan_*``, ``test_mode``   South edge, west half
   ``pcs_*``                   East
   ``mesh_*``                  North
   ``apb_*``, ``irq``          West
   =========================== =============================================

3.4 Power grid
--------------

The grid has met1 rails, met4 straps running north-south and met5 straps
running east-west, each layer with one strap pair every 120 um. The met4
straps are cut at the macros, and the met5 straps pass over them and join the
met4 sides of the SRAM rings (``vccd1`` and ``vssd1``). The met5 straps
reach the east and west die edges, and the block supply pins ``VPWR`` and
``VGND`` are the last 6.4 um of each strap there.

3.5 Taps and scan
-----------------

Taps (``sky130_fd_sc_hd__tapvpwrvgnd_1``) are placed every 14 um in a
checkerboard. Every flip-flop is then replaced by its scan twin under the
same name, with ``SCE`` on ``scan_en``. Until the chains are stitched, each
scan flop shifts into itself.

Synthesis maps each store wrapper before flattening, so a wrapper port that
the parent ties reaches its macros through a tie cell and an inverter, as
one net across both halves. Such a net has no timing path, so repair leaves
its slew, and antenna rounds pile diodes on it. Each of the 54 constant
macro inputs (write enables, write masks and the retry store's unused read
port) therefore gets a tie cell of its own at the floorplan stage, and the
inverters and tie cells left without loads are removed.

4. Placement
============

Placement reads the functional SDC with ``scan_en`` left free, so the shift
paths into the scan inputs are timed and get hold repair. Wire parasitics
are estimated from the kit's layer values, with met2 for signals and met3 for
clocks. Signals are limited to met1 to met4.

Global placement targets a density of 0.45, with one site of padding each
side of every cell, and legalization keeps one site too. Cells take about a
fifth of the free rows, so the target spreads each unit and leaves room for
routing inside the unit regions (run r23).

After global placement the scan flops of each clock are split into vertical
slices, one per chain, and each slice is stitched in bands of 40 um,
alternating in direction. The flop of each chain nearest its ``scan_out``
pin is then moved to the end of the chain, so the port path in func mode is
short. Chains 0 to 5 carry ``clk_link``, chain 6 ``clk_mesh`` and chain 7
``clk_apb``. The port buffer that held ``scan_out`` low is reconnected to
the last flop of its chain. A chain never ends on the first stage of a
synchronizer.

``scan_en`` and ``test_mode`` each get an input buffer beside their pin.
``test_mode`` is held at 0 by case analysis, so electrical repair runs with
that case lifted. Otherwise its net stays on the one input buffer, and the
bypass mux selects of the reset synchronizers reached 2.45 ns of slew at ss
(run r34); with the tree they read 0.45 ns at placement (run r35).

5. Constraints
==============

The constraints are kept by mode in ``constraints/srio_bridge_func.sdc`` and
``constraints/srio_bridge_shift.sdc``. Port budgets count from the mean clock
arrival, through the ``at_mean_arrival`` procedure installed beside the sign-off
command. Crossings between the three clocks and the reset inputs are bounded
by a 12.0 ns maximum delay with no hold check. The SRAM timing arcs get 10%
derating, because only a typical view exists.

The SRAM Liberty limits address and mask pins to a 0.04 ns transition, which
no cell meets at ss. The flow uses run-time copies of the SRAM views in
``build/srio_bridge/views``: Liberty without that limit, and LEF with a gate
area of 0.06 um2 on each input pin for antenna repair. The SDC's own
transition limit of 0.75 ns holds those pins instead.

6. Floorplan Check
==================

``scripts/check_floorplan.py`` holds the flow settings and both databases to
the floorplan and scan targets. These are utilization at the floorplan of
45% +- 1, an aspect ratio of at most 1.5, channel widths, macro edge gaps,
macro orientation, pin edges and pin layers, and on the placed database the
scan chains (one clock per chain, lengths balanced within 2% in each clock,
every scan flop in a chain, and no chain ending on a synchronizer's first
stage). It exits with 1 on any miss or on a database that can't be read.
``make check-floorplan-case`` runs it on settings in ``tests/cases`` that put
the PCS pins on the north edge, and passes only when the check fails.

7. Clock Tree
=============

7.1 Trunks and taps
-------------------

``flow/srio_bridge/clock.tcl`` builds the clock structure on the placed
database before the tree builder runs. A clock gate of ``clk_link`` over more
than 32 registers, or over registers more than 300 um apart, is first
repeated for each group of at most 16 registers, with the same inputs, so
that every gated tree has one level (334 copies in run r24). Every clock gate
is then moved to the center of its registers. The regions of the floorplan
are found from the macros, and the west region, which holds most of the
mesh-side registers, is cut in two.

.. table:: Clock regions

   ================= ====================================================
   Region            Bounds
   ================= ====================================================
   ``west_south``    West of the store block, south half
   ``west_north``    West of the store block, north half
   ``north``         North channel, above the store block
   ``south``         South channel, below the store block
   ``link``          East of the store block, above the retry store
   ``east``          East of the retry store, full height
   ================= ====================================================

Every load of ``clk_link`` goes to the nearest region, and a clock gate
counts at the center of its registers. Each region is reached from a
``clkbuf_16`` root beside the clock pin through a chain of ``clkinv_16``
stages along the corridors below. The chains that leave the corner along
one corridor (the west strip or the south channel) share their first stage,
which stands beside the root, so the root drives only two inverters. Every
chain has the same number of stages, one every 1300 um or less over the
longest path, and the count is odd so that the final stage in the region
restores the polarity. That gives three stages over corridors of up to
3.81 mm (run r24).

.. table:: Trunk corridors

   ================= ====================================================
   Region            Corridor from the clock pin
   ================= ====================================================
   ``west_south``,   West strip, then east to the tap
   ``west_north``
   ``north``         West strip, then east along the north channel
   ``south``         South channel
   ``link``          South channel, then north in the gap between the
                     store block and the retry store
   ``east``          South channel, the same gap, then east through the
                     retry store channel
   ================= ====================================================

The final stage is one ``clkinv_16`` for each group of sinks in a region,
placed at the center of the group. The last trunk stage of a region is
repeated at its place for every four groups, so that no stage drives more
than four final stages across the region. The groups are listed below.

.. table:: Sink groups in a region

   ================= ================================================== =========== ==========
   Group             Sinks                                              Part size   Tree
   ================= ================================================== =========== ==========
   ``registers``     Registers on the ungated clock                     240         Yes
   ``gates``         Clock gates whose registers need no tree           64          No
   ``spread_gates``  Clock gates with at most 8 registers spread over   16          Below gate
                     more than 80 um
   ``tree_gates``    Clock gates with more than 8 registers             16          Below gate
   ``macros``        SRAM clock pins, each with its own ``clkbuf_8``     2           No
                     just outside the macro edge nearest the pin
   ================= ================================================== =========== ==========

A group is halved across its longer side until each part is no larger than
the size above, and a part of gates until it also spans at most 300 um. A
part that reached from the slot gates to the outbound word gate 1.1 mm away
delayed that gate's registers by 0.7 ns, and the alignment then delayed
every tap by as much (run r22). Without the spread rule, 65 of the 395 gates drove registers
up to 830 um apart, and one edge took 1.6 ns at ss, which failed hold by
1.1 ns. The SRAM clock buffers are needed because the pins of one region lie
up to 2 mm apart, and one inverter driving them gave 0.85 to 0.96 ns of
slew against the macro view's 0.5 ns, and four of them on one final stage
broke the SDC's 0.75 ns at their inputs (run r15). ``clk_mesh`` runs from its
pin up the west strip to one group at the center of its registers in the
north half of the core. ``clk_apb`` serves only the west end, so its tree starts at a
``clkbuf_16`` beside its pin, which keeps the pin within the SDC's slew.

7.2 Leaf trees and alignment
----------------------------

``clock_tree_synthesis`` builds one tree below each register part and below
each gated net that needs one. Registers are clustered by up to 16 within
50 um, and a gate drives at most 8 registers directly, for the 150 ps of
clock slew allowed at tt. Leaves of 40 registers within 120 um and gates
with up to 32 registers gave up to 244 ps on the routed wires of run r15
(``runs/r18_clock_trials.rst``). With the smaller clusters, parts of 240
registers in place of 480 took 0.045 ns off the insertion delay. Parts of
120 with six final stages on a trunk stage took the latest part before
alignment from 3.80 to 3.42 ns in the clock stage's estimate, but after
the timing ECO stage the link region's gate taps, which had no alignment
buffer, came at 3.92 ns and skew at 1.26 ns by the stage's extraction
(run r50), so the flow keeps 240 and four.
Only these nets are listed to the tree builder, so the trunk is kept as
placed. The tree is built without its own non-default rule, since timing
repair can stop on one (ODB-0445).

The tree builder puts a root buffer of its own beside each final stage that
it is given. These buffers only add a level behind a stronger stage, so
they are removed and their loads joined to the final stage's net. A
register that the builder hangs directly on a branch buffer, among leaf
buffers, would be clocked one level early, and gets a ``clkbuf_4`` leaf of
its own.

The builder's clusters can also take in a register placed far from the
rest of its leaf. On r46's placed database ``u_link_rx.store_wr_addr[3]``
sat 440 um from the five other registers of its leaf, at the end of a
515 um leaf wire, and four register leaves spanned 450 to 515 um. A
register farther than ``leaf_reach`` (100 um) from the driver of its leaf
now moves to the nearest leaf of the same tree and depth whose driver lies
within that distance, and where there is none, the strays of a leaf get
``clkbuf_8`` leaves of their own beside them, fed by the net that feeds the
leaf's driver, so that they keep its depth (``rehome_far_registers`` in
``cts.tcl``). On that database 50 registers moved and 93 got 49 leaves of
their own, and the widest register leaf spans 206 um (run r49).

The parts of ``clk_link`` are then aligned. The latest part without added
buffers sets the target, and ``clkbuf_4`` buffers are added ahead of each
early part's final stage, with none allowed to end more than 0.05 ns past
the target. The first buffer ahead of a final stage drives that stage's
large input and takes about 0.42 ns at ss, each further one about 0.23 ns.
Every round measures all parts again, because a buffer also lightens the
trunk stage that feeds its neighbors. The SRAM clock pins are balanced in
this way with the registers. The alignment stage after the closing round
moves taps again on extracted wires (section 8.1).

.. table:: Link clock tree at ss, placement estimates (runs r10 and r11)

   ======================= =========== =========== ==========
   Figure                  r10 tree    r11 tree    Target
   ======================= =========== =========== ==========
   Insertion delay         4.53 ns     3.26 ns     3.5 ns
   Skew                    0.80 ns     0.55 ns     0.6 ns
   Alignment buffers       125         38          --
   ======================= =========== =========== ==========

7.3 Timing repair
-----------------

Port budgets count from the mean clock arrival, which the tree has just
changed. The functional SDC is therefore read again with
``::clock_tree_built`` set to 1, before ``repair_design`` and setup and hold
repair at ss_100C_1v60 and ff_n40C_1v95 with a hold margin of 0.05 ns.
Setting ``SETUP_PASSES`` bounds setup repair, and 0 skips it, which serves
while the RTL still misses by whole periods. Detailed placement follows.

8. Routing
==========

Global routing (``ROUTE_STEP=global``) first gives the clock trunk double
width (0.6 um) and double spacing (0.6 um) on met3 and met4. The rule goes
only on the nets between the trunk stages that the clock stage builds (63
nets in run r24). With the rule also on the 626 nets of the tree builder,
global routing needed 80 extra rounds and 16 minutes to clear its overflow,
and the detours cost about 0.5 ns of ``clk_link`` slack (run r10). With it
on the 225 nets of the trunk and the final stages, whose wires cross the
unit regions, overflow was left after 103 rounds (run r23). Signals are routed on met1 to met4 and clocks on met3 and met4, so
that met5 is left to the power grid. The router gets up to 100 extra rounds
and fails on any overflow that is left.

The layer adjustments of global routing hold met1 and met2 back, so that
long wires move up to met3 and met4. With 0.30 and 0.20 on met1 and met2,
the first pass of detailed routing left 81,877 violations, 43,650 of them
met1 shorts, while met4 carried 8% of its capacity (run r10). With 0.6 and
0.45, overflow was still left after twelve extra rounds. The adjustments
are a setting of the block (``route_adjustment``).

.. table:: Global route layer adjustments

   ======= ========== ==============
   Layer   Placement  Global route
   ======= ========== ==============
   met1    0.45       0.50
   met2    0.35       0.35
   met3    0.10       0.10
   met4    0.10       0.05
   ======= ========== ==============

Timing is then repaired on the global-route parasitics, because the
placement estimate missed long nets on weak drivers (a 2.0 ns slew on one
``a21oi_1`` in run r10). ``repair_design`` runs first, then setup repair of
at most 1500 rounds and hold repair with a margin of 0.05 ns, each followed
by detailed placement and an incremental global route. The bound stops
setup repair from trading the same few endpoints back and forth.

The global router keeps clock nets above the leaves (nets whose loads are
all buffers and inverters) on met3 and met4 when it routes the whole block,
but not when it routes nets again: in the incremental routes after repair,
and in the routes of a routed database against its standing wires. In run
r46 the trunk nets of the link region took up to 1.7 mm of met1 and met2
each in those routes, where the wire has 5.7 times the resistance per
micron of met3. At sign-off the taps behind them were clocked up to
0.35 ns later than the clock stage had aligned them, and taps behind
trunks that kept met3 and met4 up to 0.29 ns earlier: after the one
outlying register (above), the latest sinks (3.98 ns) and the earliest
(3.04 ns) were both in the link region, behind trunks of each kind. The global stage therefore holds the cells of these nets in
place through its repairs, since detailed placement had turned the cells of
533 of the 712 nets and so marked them for routing again, and it puts back
the guides of its first, whole route at the end on every such net whose
pins are unchanged (640 in run r49; the other 72 had gained antenna
diodes). After each route of a routed
database (antenna rounds, timing ECO, closing round and the ECO revision),
the trunks and the other clock nets above the leaves among the rerouted
nets are routed once more with the signal layers raised to the clock
layers, and the other nets of that route get their guides back
(``raise_trunk_guides`` in ``common.tcl``). Guides below met3 are then
pin access alone, single gcells on li1 and met1.

Antennas are repaired with ``sky130_fd_sc_hd__diode_2`` in up to five
rounds with a ratio margin of 30%, which leaves room for the longer wires of
detailed routing. Each macro input over its ratio with at least 1.0 ns of
setup slack (``antenna_buffer_slack``) first gets a ``buf_4`` beside it,
unless it is one of the start decision's store inputs below,
because the macro views give SRAM inputs a gate area of only 0.06 um2 and
the repair piled up to 55 diodes on one such net without meeting the ratio
(1.22 ns of slew at ss, run r41). On r41's clock-stage database this
buffered 89 macro inputs, and the repair then added 7,088 diodes instead
of 9,365.

Detailed routing (``ROUTE_STEP=detailed``) restarts from ``5_1_grt.odb`` on
met1 to met4 with 12 threads (``route_threads`` in the block's setup), a
fixed count because the result can depend on it. It runs to convergence:
the pass limit (``route_passes``) is the router's own default of 64, and the
router stops earlier once no violation is left. Antennas broken by the
detailed wires are then repaired in antenna rounds (``antenna_rounds`` in
``common.tcl``, described with the timing ECO stage below). The
stage fails if a net is left unrouted.

Two builds of one commit give byte-identical databases through synthesis,
the floorplan and placement (run r34, commit 68229c9). The floorplan stage
had removed unloaded cells in the order of their object handles' text,
which holds their addresses, and it now goes by name. The clock stage's
mirroring step (``optimize_mirroring``) turned one flop in one build and
not in the other from identical placed databases, and global routing then
read -1.452 and -1.800 ns (run r34). Without the step the later stages
repeated, but the timing ECO stage stopped with GRT-0183. The step now runs
on its own: the clock stage writes ``4_cts_legal.odb``, and ``mirror.tcl``
reads it in a new process on one thread and writes ``4_cts.odb``. Make runs
every stage under ``setarch -R``, which turns address-space randomization
off, so a step whose order follows object addresses sees the same
addresses in every build. Two clock stages from one placed database then
gave byte-identical databases before and after mirroring (run r35). The
stages after it have not yet been compared between builds with this flow.
The ECO script finds the cells and nets that it edits by name.

The timing ECO stage (``eco.tcl``) runs when ``eco_repair`` is set, as it
is for this block. It extracts both corners with openrcx in a session of its
own, since the extraction rewrites the wires that the router later reads
(DRT-1010). The stage then repairs slew, capacitance and hold (setup
only when ``eco_setup_iterations`` is set) with placement estimates raised to the extracted capacitance
per micron, legalizes only new and resized cells, takes the wires off every
net whose pins changed, off nets that end inside a pin on a gcell line
(DRT-1231, below) and off every net with a non-default rule, whose
rewritten wires openrcx read as open, and routes those nets again globally
and in detail to convergence. Global routing is not started before the repair,
because routes rebuilt from the detailed wires miss pins and stop the
resizer (RSZ-0074).

Antenna repair and detailed routing then follow each other for at most
six rounds (``route_antenna_rounds``), until ``check_antennas`` passes,
after the routing stage's detailed route and after this stage's. Each round
gives a buffer (``antenna_buffer_cell``) to every violating macro pin with
slack to spare and to every pin whose net also broke the rule before the
last round, and diodes to the rest. Pins on clock nets and the start
decision's store inputs (``antenna_keep_pins``: the retry store's port-0
address, select and write enable and the outbound store's port-1 address
and select) get diodes only (``antenna_buffer_allowed`` in
``common.tcl``). In run r46 a buffer on the clock pin of
``u_link_rx.store_wr_addr[3]`` made it the latest sink at 4.19 ns, and one
before ``u_out_store.u_lo/addr1[4]`` led the base's worst setup path. On r41's routed database three rounds of diodes alone took the
antenna nets from 101 to 31, 19 and 15, and 16 of the 19 were data inputs
of the read table's SRAM, long met4 wires to the gate area of 0.06 um2 that
the macro views assume, which gained about ten diodes a round. The repair
allows congestion as the ECO's global route does, since the router
otherwise refuses its guides (DRT-0352). The non-default rule is taken off
every net while the repair runs, because its own global route dropped the
rule from clock trunks and stopped on GRT-0183 in the routing stage and in
this stage of run r41, with congestion allowed or not. The nets with the
rule are then routed afresh in each round with it. A detailed route over
their standing wires left 39 trunk nets open to openrcx (r40's timing ECO
database), and with the rule off it rewrote them at the default width.
Each round starts from placement estimates, which give the slack that
decides on a buffer and keep the resizer from stopping on stale parasitics
(EST-0104). The trials are in ``runs/r42_antenna_rounds.rst``.
In runs r39 and r40 the third pass of an antenna round stopped on DRT-1231
at the reset pin of a net that the round had not touched, because later
passes shift the router's workers by one to six gcells and a wire of that
net ended inside the pin on such a line. A second detailed route in the
same session after that error left 145 shorts (run r40). Each round
(``antenna_round`` in ``common.tcl``) therefore takes the wires off the
diodes' nets and off every net that ends on any gcell line inside a pin
whose access points all lie across it, and routes them globally and in
detail, as the stage's first route does. The stage extracts again and
reports. On the routed database of r24 it met hold, capacitance and
antennas and cut the slew misses from 5,866 to 795, while the worst setup
path lost 0.28 ns on its rerouted buffers (run r25).

A closing round (``eco_close.tcl``, ``make close``) follows on the timing
ECO stage's database. The first round repairs slew on nets that it can only
estimate, and some of its new nets break the limit again once routed. The
closing round extracts the routed database again, repairs slew on those
parasitics, and then repairs setup by sizing cells alone. No buffer is
added or removed for setup and no pin is swapped, because those moves were
routed again with detours and lost 1.0 ns (run r32). Hold is repaired with
the same margin as in the first round. New and resized cells are legalized
with every other cell held, the nets whose pins changed, the ruled nets and
the wires on worker edges are routed again, and the antenna rounds follow
as in the first round. As in an antenna round, the trunks' rule is off for
the global routes and back for the detailed one: with it on, the round's
global route stopped on GRT-0183 at a trunk net of the link region in run
r49, once the trunks kept to met3 and met4. The ECO script routes the
trunks in the same way. In run r46 the closing round took setup at ss from
-0.471 to -0.400 ns and the slew misses from 525 to 195 by the stage's own
extraction (-0.479 to -0.395 ns and 537 to 199 misses at sign-off). A
second round on its database (run r47) took the failing endpoints from 89
to 34, but its worst path went to -0.507 ns and the slew misses to 222. The
``buf_4`` that the antenna repair had put before an SRAM address pin took
0.98 ns once sized and rerouted, and every round routes about 800 nets on
worker edges and the clock trunks again, so the flow keeps one round.

A sizing stage after the closing round, with the ECO revision's sizing in
place (section 12), took the base to -0.218 ns at sign-off (run r48,
commit e60f4f8). The ECO revision built on it then found room for 12 cells
instead of 46 and read -0.486 ns and -0.002 ns of hold at ff by its own
extraction, so the stage was removed again and the base keeps one round.

8.1 Tap alignment
-----------------

The clock stage aligns the taps of ``clk_link`` on placement estimates.
Against sign-off extraction those put single taps of run r49 from 0.42 ns
early to 0.26 ns late: the gate taps behind the link region's branch
``clk_link_link_3_branch7`` were padded by two buffers and ended as the
latest sinks, the retry store's clock tap came 0.40 ns early. The closing
round's own extraction came within 0.01 ns of sign-off at every tap
(standard deviation over 155 taps, mean offset +0.011 ns), against 0.070 ns
for the routing stage's extraction and 0.184 ns for the global route's.

The alignment stage (``flow/lib/align.tcl``, ``make align``, settings in
``flow/srio_bridge/align.tcl``) therefore reads the closing round's
extraction and moves whole taps by one ``clkbuf_4`` at a time, ahead of
their final stage. For each tap it measures the latest and earliest sink at
ss and the worst setup and hold slack of the paths that its sinks (registers,
the clock gates' enables and the SRAM ports on that tap) capture and
launch. The target is 3.45 ns, or the latest tap without a pad buffer if
that is later; the ceiling is the latest sink once every tap has come in
toward the target as far as its paths allow. A tap whose latest sink
comes more than 0.05 ns after the ceiling loses pad buffers, since no
other move lowers it. A tap whose captured paths are worse than 0.75 ns
and worse than its launched paths by more than two buffers gains buffers
while its latest sink stays 0.05 ns before the ceiling; in the opposite
case it loses them while its earliest sink stays within 0.70 ns of the
latest. No move may leave a
launched or captured path below +0.05 ns of setup or 0 ns of hold, with a
buffer taken as 0.40 ns when it is the only one on its tap and 0.25 ns
otherwise, and at ff as 0.45 of that. Hold is then repaired with a margin
of 0.05 ns, the changed nets, the ruled trunks and the nets on worker edges
are routed again as in the closing round, and the stage extracts and
measures again for a second round.

In run r51, on run r49's closing database, the first round moved 16 taps
later by 17 buffers and the second 3 more, each within 0.03 ns of the
expected move, and hold repair added 100 cells. By the stage's extraction
setup at ss went from -0.298 to -0.069 ns, the start decision to the retry
store from +0.125 to +0.533 ns, and hold at ff from +0.072 to +0.086 ns. No tap
came in, and the latest sink stayed at 3.85 ns: the link region's gate taps
that hold it capture the start decision's paths into the slot clock gates'
enables with +0.27 to +0.32 ns, which one buffer less would take below the
guard (``runs/r51_tap_alignment.rst``).

9. Final Database and GDS
=========================

The finishing stage places filler cells (``fill_1`` to ``fill_8``), adds
metal fill from the platform's ``fill.json``, and writes ``6_final.odb``,
its DEF, netlist and SDC. The GDS is streamed from that DEF by ``strm2gds``,
with the cells taken from the PDK's GDS of ``sky130_fd_sc_hd`` and of the SRAM
macros.

The layer map is the kit's KLayout map (``sky130A.map``) with the fill
purpose added. Without it, fill shapes would land on the drawing layers'
numbers with datatype 28. The lines below are added to a copy of the map.

.. table:: Fill layers

   ======= ===========
   Layer   GDS layer
   ======= ===========
   met1    36/28
   met2    41/28
   met3    34/28
   met4    51/28
   met5    59/28
   ======= ===========

10. Hand-off Views
==================

``make views`` writes the views below into ``build/srio_bridge/handoff``.
Each corner runs in an OpenROAD session of its own, because a timing model
written with several corners loaded takes the slow clock-to-output at the
fast corner too. Parasitics are extracted with the PDK's OpenRCX rules for
that corner, and the SRAMs' typical view is used at every corner. The
models are written from a copy of the functional SDC without its
``set_driving_cell`` (``srio_bridge_model.sdc``), because the model would
fold that driver into every input arc and the chip would count it twice.

.. table:: Hand-off views

   ============================== ================================================
   File                           Content
   ============================== ================================================
   ``srio_bridge.gds``            Final layout with fill
   ``srio_bridge.lef``            Abstract, pins and obstructions on met1 to met5
   ``srio_bridge.v``              Netlist without filler and tap cells
   ``srio_bridge_power.v``        The same netlist with ``VPWR`` and ``VGND``
   ``srio_bridge_func.sdc``,      Constraints by mode, as committed
   ``srio_bridge_shift.sdc``
   ``srio_bridge_slow.lib``       Timing model at ss_100C_1v60, max RC
   ``srio_bridge_typical.lib``    Timing model at tt_025C_1v80, nominal RC
   ``srio_bridge_fast.lib``       Timing model at ff_n40C_1v95, min RC
   ``srio_bridge_CORNER.spef``    Extracted parasitics of each corner
   ============================== ================================================

11. Clock Check
===============

``scripts/clock_report.tcl`` measures ``clk_link`` at ss on the tree
database, with placement estimates or a SPEF. It follows the clock from its
pin through buffers and clock gates to every register and SRAM clock pin,
and takes the latest rising arrival at each with the functional SDC and its
derates. The insertion delay is the latest arrival, and the skew is the
latest less the earliest. The check fails above 3.5 ns of insertion delay or
0.6 ns of skew, or when any sink has no arrival. ``make check-clock-case``
runs it with limits of 0.1 ns and passes only when the check fails.

12. ECO Revision
================

The ECO revision is built on the base's final database and never changes
the base's RTL, scripts or database. ``make eco-synth`` applies
``eco/srio_bridge_eco.patch`` to a copy of the RTL and synthesizes it with
the base's own script into ``build/srio_bridge_eco/1_synth.v``, which is the
revision's synthesized netlist. ``make eco-final`` then runs
``flow/srio_bridge/eco.tcl`` on a copy of ``build/srio_bridge/6_final.odb``.

The script lists the base database, and ``scripts/eco_patch.py`` finds the
count registers and their input cones in the ECO netlist, stopping at base
nets of equal value, and moves the tied enable pin of each of the twelve
hook cells of ``link_tx`` (``plan.rst`` section 6) onto its ``count_ok``
register. It checks the patched netlist against the ECO netlist at every
register, clock-gate and macro input on 65,536 random patterns before any
edit. The script then adds the cells under names that start with
``u_link_tx.eco_`` (the registers keep their RTL names), starts the count
registers at the middle of the hook cells and the count gates between their
neighbours, with every base cell locked, hangs the registers on the nearest
ungated ``clk_link`` leaf of ``link_tx`` that clocks no launch register of
the start decision, and stitches them into that leaf's scan chain. The tie
cells that held the enables stay in place without a load, since removing
them would change the base's placement. Only the nets whose pins changed
and the trunk nets are routed again, and the routed database is saved as
``6_eco_route.odb``. ``flow/srio_bridge/eco_finish.tcl`` then runs the antenna
rounds, filler, metal fill and the GDS in a session of its own, because a
global route after the incremental one stopped when both ran in one session.
No clock buffer is added.

The rerouted nets load base gates that were sized for the base's wires. In
run r45 a ``nor2_1`` and a ``nand2_1`` on the path into ``issued[9]`` drove
0.92 and 0.72 ns of slew, and that endpoint went from +0.001 ns in the base
to -1.008 ns. After its antenna rounds, ``eco_finish.tcl`` therefore extracts
the routed revision and repairs setup with a 0.1 ns margin by sizing alone.
A resized cell keeps its place. Its new size is undone where the larger cell
would overlap a neighbour or a macro with the cells' padding, and registers,
clock gates and clock buffers keep their size, so that the frozen placement
and clock tree hold. The nets of the resized cells, the ruled nets and the
wires on worker edges are then routed again, followed by antenna rounds.

The same patch can be found and applied on the base's synthesized netlist
without a routed database (``make -f eco/Makefile.eco eco-patch``, with
``BASE_OUT`` naming the base's build). ``eco/patch_synth.tcl`` then reports
the cell delay of the start decision and of the count loop before and after
the patch, with ideal clocks and no wire.

``make check-eco-cells`` lists both databases with ``scripts/cell_listing.tcl``
and counts added, removed, resized and moved cells with
``scripts/eco_cells.py``, which fails above 300 added or moved cells and on
any line it cannot read. ``signoff/srio_bridge_eco.toml`` includes the same
limits and the settings shared with the base
(``signoff/srio_bridge_common.toml``), names the ECO netlist and database,
and freezes the clock tree and placement of the base database, with the eight
count registers as the only exceptions. ``make signoff`` builds both
revisions and runs both configurations and the own checks of each.
