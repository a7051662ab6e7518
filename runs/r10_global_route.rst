.. ============================================================================
.. r10_global_route.rst : first tree and global route of the r09 placement
.. ============================================================================

=====================================
r10: Global Route with Clock Rules
=====================================

1. Run
======

The clock stage of commit a85045a was run on the r09 placement, followed by
global route. The tree missed both clock targets (4.53 ns of insertion and
0.80 ns of skew at ss), but the stage's own repair closed setup and hold on
placement estimates.

.. code-block:: text

   clock          wns_ns       tns_ns    failing
   clk_link        0.071        0.000          0
   clk_mesh        0.172        0.000          0
   worst slack min 0.039

Global route then ran with the clock wiring rule (double width and spacing
on met3 and met4) on all 626 clock nets that reach no register or macro.
It started with overflow, needed 80 extra rounds and 16 minutes to clear
it, and the slack on routed wires was far below the placement estimate.

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:16:16
   clock          wns_ns       tns_ns    failing
   clk_link       -1.872     -572.558       1136
   clk_mesh       -0.596       -0.596          1

2. Diagnosis
============

A second global route of the same database without the rule finished in
2.5 minutes with no overflow, at -1.39 ns on ``clk_link``. The rule on the
tree builder's nets therefore cost both the run time and about 0.5 ns of
detours. The remaining gap to the placement estimate came from nets that
the estimate had not seen as long. The worst path ends in ``link_tx`` with
one ``a21oi_1`` driving 0.062 pF at a 2.0 ns slew, and with 0.54 ns of skew
between its launch and capture registers.

.. code-block:: text

   _51928_/Y (sky130_fd_sc_hd__a21oi_1)   cap 0.062  slew 2.020  delay 1.675
   clock network delay (launch)   4.408
   clock network delay (capture)  3.865

3. Changes
==========

``flow/lib/route.tcl`` now puts the clock rule only on the trunk nets that
the clock stage builds (66 nets on this tree), and repairs on global-route
parasitics before the antenna repair: ``repair_design``, then setup and hold
repair, each followed by detailed placement and an incremental global route.
The GDS stream in ``flow/lib/finish.tcl`` reads the SRAM LEF copies by
absolute path.

4. Results
==========

The table compares the two global routes of this database. Repair added 387
buffers for slew and capacitance and 154 for setup, and antenna repair left
8 nets over the ratio.

.. table:: Before and after

   ============================ ============ ================
   Figure                       All 626 nets Trunk and repair
   ============================ ============ ================
   Global route time            16 min       3 min
   Overflow at the end          0            0
   WNS link after repair        --           -0.136
   TNS link after repair        --           -0.58
   WNS mesh after repair        --           +0.039
   Hold (ff) after repair       --           -0.008
   Antenna nets left            --           8
   ============================ ============ ================

The clock targets were not met by this tree. The tree of r11 replaces it.
