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

   ==================== ====================== ===================================================
   Command              Writes                 Work
   ==================== ====================== ===================================================
   ``make synth``       ``1_synth.v``,         Yosys synthesis at ss_100C_1v60, flattened, with
                        ``1_synth.stat``       ABC mapping for the 12.0 ns link period
   ``make floorplan``   ``2_floorplan.odb``    Outline, macros, pins, soft blockages, taps, power
                                               grid and scan flops
   ``make place``       ``3_place.odb``,       Timing-driven global placement, scan chains, port
                        ``3_place.rpt``        buffers, electrical repair and detailed placement
   ``make check-floorplan``                    Floorplan and scan targets on both databases
   ==================== ====================== ===================================================

Each stage also writes a log beside its database. The clock tree, routing and
the GDS are not part of the flow yet.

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
