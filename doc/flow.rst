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
   ``make synth``             ``1_synth.v``,         Yosys synthesis at ss_100C_1v60, flattened, with
                              ``1_synth.stat``       ABC mapping for the 12.0 ns link period
   ``make floorplan``         ``2_floorplan.odb``    Outline, macros, pins, soft blockages, taps, power
                                                     grid and scan flops
   ``make place``             ``3_place.odb``,       Timing-driven global placement, scan chains, port
                              ``3_place.rpt``        buffers, electrical repair and detailed placement
   ``make check-floorplan``                          Floorplan and scan targets on both databases
   ``make cts``               ``4_cts.odb``,         Clock trunks and taps, leaf trees, timing repair at
                              ``4_cts.rpt``          both corners and detailed placement
   ``make grt``               ``5_1_grt.odb``        Clock wiring rule, global route and antenna repair
   ``make route``             ``5_route.odb``        Detailed route and a final antenna check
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
clock gate wrapper can instantiate ``sky130_fd_sc_hd__sdlclkp`` by name.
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

The macros are found by master and instance name and placed in the regions
below. A port's data pins are on the south edge (port 0) and the north edge
(port 1) of a macro in R0.

.. table:: Macro placement

   ================= ============= ===================== ========================================
   Store             Orientation   Place                 Faces
   ================= ============= ===================== ========================================
   ``u_retry_store`` R180 and MY   South-east, halves    Port 0 of both halves faces the 130 um
                                   stacked               channel between them, and the address
                                                         and control pins face the east strip
   ``u_in_store``    MY            Row B, south-west     Port 0 faces the south channel, port 1
                                                         the middle band
   ``u_read_table``  MX            Row A, west           Port 0 faces the north band, port 1 the
                                                         middle band
   ``u_out_store``   MX            Row A, east of the    Port 0 faces the north band, port 1 the
                                   read table            middle band
   ================= ============= ===================== ========================================

Channels that carry a 64-bit store bus are 130 um wide, and the others are at
least 60 um. A macro edge is either flush with the core edge or at least
14 um from it. Rows are cut 4 um around each macro. The retry store channel,
the channel south of row B and the mouth between row A and the retry store
carry soft placement blockages, so global placement keeps logic out of them
while repair can still place buffers there.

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

4. Placement
============

Placement reads the functional SDC with ``scan_en`` left free, so the shift
paths into the scan inputs are timed and get hold repair. Wire parasitics
are estimated from the kit's layer values, with met2 for signals and met3 for
clocks. Signals are limited to met1 to met4.

After global placement the scan flops of each clock are split into vertical
slices, one per chain, and each slice is stitched in bands of 40 um,
alternating in direction. Chains 0 to 5 carry ``clk_link``, chain 6
``clk_mesh`` and chain 7 ``clk_apb``. The port buffer that held ``scan_out``
low is reconnected to the last flop of its chain. A chain never ends on the
first stage of a synchronizer.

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
database before the tree builder runs. Every clock gate of ``clk_link`` is
first moved to the center of its registers. The regions of the floorplan are
then found from the macros, and the middle and north bands, which hold most
of the registers, are cut into parts so that each leaf tree stays shallow.

.. table:: Clock regions

   ================= ====================================================
   Region            Bounds
   ================= ====================================================
   ``middle_west``   West third of the middle band
   ``middle_center`` Center third of the middle band
   ``middle_east``   East third of the middle band, with the space south
                     of it between row B and the retry store
   ``north_west``    West half of the north band
   ``north_east``    East half of the north band
   ``link``          Above the retry store, east of row A
   ``east``          East of the retry store, full height
   ================= ====================================================

Every load of ``clk_link`` goes to the nearest region, and a clock gate
counts at the center of its registers. Each region is reached from a
``clkbuf_16`` root beside the clock pin through its own chain of
``clkinv_16`` stages along the corridors below. The first stage of every
chain stands beside the root, so the root drives only short wires. Every
chain has the same number of stages, one every 900 um or less over the
longest path, and the count is odd so that the final stage in the region
restores the polarity.

.. table:: Trunk corridors

   ================= ====================================================
   Region            Corridor from the clock pin
   ================= ====================================================
   ``middle_west``   West channel, then east along the middle band
   ``north_west``,   West channel, then east along the north band
   ``north_east``
   ``middle_center`` Channel south of row B, then north through the gap
                     between the inbound store halves
   ``middle_east``   Channel south of row B, then north between row B
                     and the retry store
   ``link``          Channel south of row B, then north beside the
                     retry store
   ``east``          Channel south of row B, then east through the
                     retry store channel
   ================= ====================================================

An inverter stage of this kind is about 0.28 ns per 680 um at ss, where a
``clkbuf_16`` took 0.5 to 0.8 ns per stage of 1000 to 1800 um with slews up
to 0.6 ns. The path to the east strip runs through the retry store channel
rather than over the top of the store, which saves about 1200 um.

The final stage is one ``clkinv_16`` for each group of sinks in a region,
placed at the center of the group, so no buffer stands idle between the
trunk and a tree. The groups are listed below.

.. table:: Sink groups in a region

   =============== ==================================================== ===========
   Group           Sinks                                                Tree
   =============== ==================================================== ===========
   ``registers``   Registers on the ungated clock, halved across the    Yes
                   longer side until each part has at most 480
   ``gates``       Clock gates whose registers need no tree of their    Yes
                   own
   ``tree_gates``  Clock gates whose registers have a tree of their     No
                   own
   ``macros``      SRAM clock pins                                      No
   =============== ==================================================== ===========

A gate's registers get a tree of their own when there are more than 32 of
them or when they spread over more than 150 um (half perimeter). Without the
spread rule, 65 of the 395 gates drove registers up to 830 um apart, and one
edge took 1.6 ns at ss, which failed hold by 1.1 ns. ``clk_mesh`` runs from
its pin up the west channel to one group at the center of its registers in
the north band. ``clk_apb`` serves only the west end, so its tree starts at
the pin.

7.2 Leaf trees and alignment
----------------------------

``clock_tree_synthesis`` builds one tree below each group net that has a
tree, and one below each gated net that needs one. Registers are clustered
by up to 40 within 120 um, so that a part of 480 registers needs only one
level of clusters below the tree's own root buffer. Only these nets are
listed to the tree builder, so the trunk is kept as placed. The tree is
built without its own non-default rule, since timing repair can stop on one
(ODB-0445).

The groups of ``clk_link`` are then aligned. The latest sink of each group
is compared with the latest of all groups, and ``clkbuf_4`` buffers are
added ahead of each early group's final stage until the difference is less
than half a buffer delay. The SRAM clock pins are balanced in this way with
the registers, by delaying their branch.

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

Global routing (``ROUTE_STEP=global``) first gives the trunk and every
clock net above the leaves double width (0.6 um) and double spacing (0.6 um)
on met3 and met4. Leaf nets, which reach registers and macro clock pins, keep
the default rule. With the rule on every clock net, the global router found
overflow that it could not remove, and took the rule off one net for each
round of its extra iterations (GRT-0273), which would take hours. Signals
are routed on met1 to met4 and clocks on met3 and met4, so that met5 is left
to the power grid. The router gets up to 100 extra iterations and fails on
any overflow that is left.

The layer adjustments of global routing are lower than those of placement,
as listed below. Row A is a wall of macros across the block, whose SRAMs
block met1 to met4, so every net between the north and middle bands passes
through its two 60 um channels or around its ends. With the adjustments of
placement, 567 gcell edges overflowed after ten extra iterations, nearly all
at row A. With those below, 94 did, and none after the full run.

.. table:: Global route layer adjustments

   ======= ========== ==============
   Layer   Placement  Global route
   ======= ========== ==============
   met1    0.45       0.30
   met2    0.35       0.20
   met3    0.10       0.10
   met4    0.10       0.05
   ======= ========== ==============

Antennas are repaired with ``sky130_fd_sc_hd__diode_2`` in up to five
rounds with a ratio margin of 30%, which leaves room for the longer wires of
detailed routing.

Detailed routing (``ROUTE_STEP=detailed``) restarts from ``5_1_grt.odb`` on
met1 to met4. ``ROUTE_THREADS`` sets its thread count, 4 by default. Antennas
broken by the detailed wires are repaired, and the nets routed again, for up
to three rounds. The stage fails if a net is left unrouted.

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
that corner, and the SRAMs' typical view is used at every corner.

.. table:: Hand-off views

   ============================== ================================================
   File                           Content
   ============================== ================================================
   ``srio_bridge.lef``            Abstract, pins and obstructions on met1 to met5
   ``srio_bridge.v``              Netlist without filler and tap cells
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
