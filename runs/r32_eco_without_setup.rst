.. ============================================================================
.. r32_eco_without_setup.rst : timing ECO stage without setup repair
.. ============================================================================

=======================================
r32: Timing ECO Stage Without Setup
=======================================

1. Runs
=======

r31 is ``make gds`` from a clean checkout of f5095e6, the first whole build
with the floorplan stage's tie cells (commit 943a96e). It took 68 minutes to
the GDS, and no sign-off run judged it. r32 repeats only its timing ECO
stage, on the routed database of r31, with setup repair left out of the
stage. Both figures are the stage's own, from openrcx at max RC for ss and
min RC for ff.

2. Cause
========

In r31 the ECO's setup repair started at -1.751 ns, on the packet CRC loop
of ``in_convert``, and ended its 300 iterations at -1.954 ns, after
alternating between removing and inserting the same buffers. Once the nets
that it changed were routed again, setup was -2.761 ns. The worst path then
ran from ``u_link_rx.rx_col_data[48]`` to the clock gate of slot 26, through
an ``or4_4`` whose only load had been given a pin swap. The routed net
carried 0.204 pF before the stage and 0.475 pF after it, with a slew of
2.15 ns.

.. code-block:: text

       1    0.484    2.149    1.502    8.657 ^ u_link_tx._3170_/X (sky130_fd_sc_hd__or4_4)
       2    0.012    0.403    1.387   10.044 v u_link_tx._3171_/Y (sky130_fd_sc_hd__o22ai_4)
                                       -2.761   slack (VIOLATED)

The same stage lost 0.20 ns in r26 and r27 (-1.780 to -1.983 ns), so the
setup repair has not gained on a routed database of this floorplan. Slew,
capacitance and hold repair stay in the stage.

3. Results
==========

The table compares the two runs of the stage on one routed database.

.. table:: Timing ECO stage on the routed database of r31

   ================================= =========== ===========
   Figure                            r31         r32
   ================================= =========== ===========
   Setup repair iterations           300         0
   Setup at ss, before (ns)          -1.751      -1.751
   Setup at ss, after (ns)           -2.761      -1.970
   TNS at ss, after (ns)             -449.2      -185.2
   Hold at ff, after (ns)            +0.034      +0.016
   Slew violations, after            702         733
   Capacitance violations, after     2           1
   Nets with changed pins routed     1,733       1,452
   Router violations at the end      0           0
   ================================= =========== ===========

The worst path of r32 is the CRC loop of ``in_convert``, as before the stage.
Its last net fans out to 43 pins through a ``buf_16``.

.. code-block:: text

   Startpoint: u_in_convert.crc_region[0]$_DFF_PN0_
   Endpoint: u_in_convert.g_packet_crc[3].crc[10]$_DFF_P_
      43    0.402    0.613    0.589   15.898 ^ place24456/X (sky130_fd_sc_hd__buf_16)
                                       -1.970   slack (VIOLATED)

Commit 30dac3d sets ``eco_setup_iterations`` to 0, and the stage then skips
``repair_timing -setup``. r32 was not taken to a GDS or a sign-off run.
