.. ============================================================================
.. r14_first_pass.rst : first full pass to GDS and the whole sign-off run
.. ============================================================================

=====================================
r14: First Full Pass and Sign-off
=====================================

1. Run
======

The frozen RTL (commit ce38cf6) was taken from synthesis to GDS with the
flow of commit 26e3765 and the setting of variant B of run r13
(``r13_padding.rst``): placement density 0.55, one site of padding each
side of every cell in legalization, one round of timing repair and then
antenna repair at global route, six detailed-route passes and one antenna
round of one pass. Synthesis ran in the checkout; floorplan, placement,
clock tree, global and detailed route ran stage by stage in copies of the
repository, restarting from the database of the stage before. Global
route ran with the route script of commit 1e0031b, whose steps (repair,
one round of timing repair, antenna repair) the list of rounds of commit
0b4c54a repeats in the same order. The finishing stage and the scan and clock checks are
those of commit 9f13f80, which only rename 42 nets apart from the
instances of the same name and fix two checks (section 6). Then one whole
``signoff run signoff/srio_bridge.toml --record -j 8`` judged the final
database, netlist and GDS, and the project's own checks ran on the same
build.

.. code-block:: text

   stage          time     threads
   synthesis       1.5 min   1
   floorplan       0.5 min   4
   placement       5 min     4
   clock tree      3 min     4
   global route   31 min     4
   detailed route 55 min    12
   finish          1.3 min   4
   sign-off       see section 5, -j 8

2. Detailed Route
=================

The route converged faster than r11's (``r11_first_route.rst``), but the
antenna round, with a single pass, left more violations than it found.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 50931.   first pass
   [INFO DRT-0199]   Number of violations = 28028.
   [INFO DRT-0199]   Number of violations = 26596.
   [INFO DRT-0199]   Number of violations = 8235.
   [INFO DRT-0199]   Number of violations = 3810.
   [INFO DRT-0199]   Number of violations = 2068.
   [INFO DRT-0199]   Number of violations = 1251.    last pass
   [INFO DRT-0199]   Number of violations = 3988.    antenna round, 246 diodes
   [INFO DRT-0199]   Number of violations = 2891.    after its one pass

   Viol/Layer        mcon   met1   met2   met3
   Cut Spacing         14      0      0      0
   Metal Spacing        0   1159     86     41
   Short                0   1333    172     86

Of the 2,891 markers, 2,310 lie between x = 1500 and 2000 um and y = 750
and 1000 um: the middle-east region between the inbound store and the
retry store, where the slot logic of ``link_tx`` sits. The picture of the
routed database before fill is ``r14_routed.png``.

3. Timing
=========

Sign-off extracts the routed wires again (max RC at ss, min RC at ff). Its
worst setup path is the one that global route already showed: one
``nor2_8`` in the slot logic drives 436 fF at 2.38 ns of slew through a
detoured net, and the slot clock gate that captures the path is clocked
1.40 ns before the register that launches it.

.. code-block:: text

   fail setup/func/ss_100C_1v60: -2.0366 ns (at least 0),
        u_link_rx.rx_col_data[53]$_DFF_PN0_/Q to u_link_tx.g_slot[28].u_gate.u_cell/GATE;
        680 of 27948 endpoints miss, by 213.1 ns in all
     12  435.6212    2.3832    1.7538   13.3772 ^ _38631_/Y (sky130_fd_sc_hd__nor2_8)
                             13.4448 ^ u_link_tx.g_slot[28].u_gate.u_cell/CLK (clock, capture)
                              2.8396 ^ u_link_rx.rx_col_data[53]$_DFF_PN0_/CLK (clock, launch)

Worst slack by path group at ss in func mode: clk_link -2.037 ns, clk_mesh
+0.011 ns, clk_apb +11.45 ns, asynchronous (recovery) +2.46 ns. Hold passes
at every corner, at +0.041 ns at worst. Static IR drop is 0.63% on VPWR and
0.62% on VGND, fed at the met5 strap ends, and the workload draws 112.2 mW
at tt.

4. Clock Tree
=============

.. code-block:: text

   clock_report: clk_link at ss, 12470 sinks (14 macro clock pins)
   clock_report: earliest     2.336 ns  u_link_rx.check_data\[63\]$_DFF_P_/CLK
   clock_report: mean         2.808 ns
   clock_report: latest       3.132 ns  u_in_convert.g_buffer\[0\].g_entry\[1\].flit\[30\]$_DFF_P_/CLK
   clock_report: insertion   3.132 ns, limit 3.500 ns pass
   clock_report: skew        0.796 ns, limit 0.600 ns FAIL

The skew grew from 0.55 ns on placement estimates (r11) to 0.80 ns on the
routed wires. Sign-off's clock check also finds 4,142 of 13,551 register
clock pins over the 150 ps clock slew allowed at tt (244 ps at worst): the
leaf clusters of up to 40 registers over 120 um are too large for that
limit.

5. Sign-off
===========

The whole run took about 43 minutes on 8 cores and ended in ``SIGNOFF FAIL``:
22 checks passed, 7 failed, and 5 had nothing to judge. Its figures are in
``runs/signoff.csv`` (written with ``--record``).

.. code-block:: text

   PASS  lock, design, size, structure, equiv, bench, coverage, gatesim,
         crossings, grid, placement, power, parasitics, corners, macros, ir,
         rtl, exceptions, constrained, sdc, mutants, goals
   FAIL  antenna      0 of 1 items passed    7 nets, ratio up to 649 (400 allowed)
   FAIL  electrical   7 of 19 items passed   slew: 3,763 pins over 0.75 ns at ss, worst
                                             5.79 ns at u_out_store.u_lo/csb1;
                                             capacitance: 16 pins over at ss, worst 337 fF
   FAIL  slack        44 of 45 items passed  setup/func/ss_100C_1v60 -2.0366 ns, 680 endpoints
   FAIL  clocks       20 of 22 items passed  clock slew at tt 244 ps (150 allowed), 4,142 pins
   FAIL  routing      4 of 12 items passed   met1 spacing 576, met1 shorts 701, met2 shorts 120,
                                             met3 shorts 84, met2 spacing 63, met3 spacing 36,
                                             mcon spacing 7; 320 shorts between nets
   FAIL  lvs          10 of 11 items passed  92 shorts, some of them to VPWR and VGND
   FAIL  drc          3 of 11 items passed   m1.2 432, m2.2 50, m1.1 27, m3.2 21, ct.2 7,
                                             m1.7 7, m3.1 2, m2.7 1
   N/A   rebuilt, frozen, levels, faults, record
   figures: synth_cells=52043 die_area_um2=5.8854e+06 core_area_um2=5.7779e+06
            cell_area_um2=8.2965e+05 wire_length_um=4.5437e+06 power_mw=112.21
            setup_slack_ns=-2.0366 hold_slack_ns=0.040739

The kit's DRC deck found no ``npc.2`` marker: the padding keeps ``and2_0``
from abutting the cells it broke the rule beside in r11. Every other DRC
marker is metal or contact spacing and width, at the router's markers.
The routing, LVS and DRC misses are the unfinished detailed route, the
electrical and slack misses mostly its detours. The seven antenna nets
were left by the single pass of the antenna round.

The project's own checks on the same build:

.. code-block:: text

   make check-scan-final      scan: PASS, 0 misses (8 chains, 13,551 flops)
   make check-scan-case       both broken copies fail (cut, swap)
   make check-reset-x         four_state: PASS, 0 unknown control outputs
   make check-reset-x-case    four_state: FAIL, 4 unknown control outputs (as it must)
   make check-clock-final     insertion 3.132 ns pass, skew 0.796 ns FAIL
   make check-clock-case      fails at limits of 0.1 ns (as it must)
   make check-floorplan       check_floorplan: PASS
   make check-floorplan-case  fails on the PCS pins put north (as it must)
   make ci-signatures         SIGNATURES PASS
   bench figures              bench_nwrite_cycles=35, bench_retry_cycles=4

6. Checks Mended on the Way
===========================

- Yosys refused the first final netlist, because the clock stage gives an
  alignment buffer and its output net one name
  (``clk_link_east_registers1_pad28``). The finishing stage renames such
  nets (``flow/lib/finish.tcl``).
- The scan shift simulation of the routed database failed five chains by
  19 to 51 cycles with zero-delay flops, since a register behind more
  clock-tree buffers took its neighbor's new value in the same edge. With
  the kit's unit delay on flops every chain shifts its full length, and
  both broken copies (a cut and a swapped scan input) still fail.
- The final clock check read no SPEF (its name pattern matched none) and
  counted antenna diodes on clock nets as sinks. It now reads sign-off's
  ``ss_100C_1v60.spef``, fails when that is missing (seen with a missing
  folder), and leaves diodes out.
- A timing ECO on the routed database (``flow/lib/eco.tcl`` with
  ``eco_repair`` set, in a copy) extracted the wires (clk_link -2.037 ns,
  equal to sign-off's) and then stopped in repair on RSZ-0074, with the
  stored guides and with a global route made again alike, on a net whose
  antenna diode the detailed route's antenna round had added:

  .. code-block:: text

     [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place19537/X'
     and net 'net19537' at grid (2087250, 817650): found route to 1 pins, expected 3

  In a further trial in a copy, repair without buffering
  (``-skip_buffering -skip_buffer_removal``, since rebuffering builds its
  trees from the stored guides) took clk_link from -2.04 to -0.41 ns on the
  resizer's estimate, with 246 resized cells. The detailed route of the
  ECO then first stopped on DRT-1010 (non-orthogonal wires on 135 nets
  whose wires begin on an extended point), and with those nets' wires
  destroyed as well, its first pass left 809,790 violations against the
  1,985 that ``drt::check_drc`` reads on the untouched database. The
  incremental detailed route on this database is therefore unsolved, the
  repair branch of the committed stage has not run, and the stage stays
  off in the block's settings.

7. Causes and Next Steps
========================

- The middle-east region holds the slot logic of ``link_tx`` at a local
  density that the router can't serve: it holds 80% of the remaining DRC
  markers, the detours that break timing and slew, and the worst path.
  It needs room of its own in the floorplan or a placement region at a
  lower density.
- The slot clock gates hang on the final trunk stages and are clocked 1.4
  ns before the registers they launch from; their enable paths need that
  time back (useful skew on the gates' final stages, or the gate moved
  below the register tree's first level).
- Antenna repair after detailed routing needs more than one pass.
- Leaf clusters must shrink for the 150 ps clock slew at tt.
