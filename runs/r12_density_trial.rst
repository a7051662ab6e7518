.. ============================================================================
.. r12_density_trial.rst : placement density 0.40 against 0.55
.. ============================================================================

=====================================
r12: Placement Density Trial
=====================================

1. Run
======

Run r11 left the logic in dense islands at a placement density of 0.55, and
its detailed route converged slowly on met1 shorts inside them
(``r11_first_route.rst``). This trial repeats placement and the clock stage
of commit 89f71d1 from the same floorplan database with ``place_density``
at 0.40 in a copy of ``flow/srio_bridge/setup.tcl``. Nothing else changed,
and the setting is not committed.

2. Results
==========

The islands spread over more of the free rows, and placement timing did
not get worse. The link clock tree grew by 0.29 ns of insertion delay,
because its registers lie further apart, and now misses its target by
0.045 ns. Global route then failed with overflow in the west channel.

.. code-block:: text

   clock          wns_ns       tns_ns    failing       placement, density 0.40
   clk_link       -0.208       -0.208          1
   clk_mesh        0.578        0.000          0
   clock_report: insertion   3.545 ns, limit 3.500 ns FAIL
   clock_report: skew        0.595 ns, limit 0.600 ns pass

.. table:: Density 0.55 (r09 and r11) against 0.40

   ============================= ========== ==========
   Figure                        0.55       0.40
   ============================= ========== ==========
   WNS link, placement           -0.186     -0.208
   TNS link, placement           -5.48      -0.21
   WNS mesh, placement           +0.335     +0.578
   WNS link, clock stage         +0.056     +0.035
   Hold, clock stage             +0.050     +0.038
   Insertion delay at ss         3.26 ns    3.55 ns
   Skew at ss                    0.55 ns    0.60 ns
   ============================= ========== ==========

Global route of the trial, with the clock rule on 85 trunk nets, failed
after its 100 extra rounds with 45 gcell edges still over capacity
(GRT-0116). All of them lie between x = 500 and 750 um and y = 1000 and
1750 um, where the west channel carries three ``clk_link`` trunk paths and
the ``clk_mesh`` trunk past the west end of row A, and where the lower
density had spread logic into the channel.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met3            735454        190610           25.92%             3 /  0 / 20
   met4            515367         57464           11.15%             0 /  2 / 14
   Total          2544493        652241           25.63%             4 /  3 / 45

Detailed routing was not tried. A lower density therefore needs the west
channel kept free of logic, for example by a soft placement blockage, before
its effect on detailed routing can be measured.
