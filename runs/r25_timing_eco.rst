.. ============================================================================
.. r25_timing_eco.rst : timing ECO stage on the routed database of r24
.. ============================================================================

=====================================
r25: Timing ECO Stage on r24
=====================================

1. Run
======

r25 ran the timing ECO stage (``flow/lib/eco.tcl``) and the final stage of
commit 6c94b72 on the routed database of r24, in a copy of the repository
with the flow's pinned thread counts. The stage extracts the routed wires
with openrcx in a session of its own, repairs slew, capacitance, setup and
hold on those parasitics, legalizes the new and resized cells with every
other cell locked, routes the changed nets again and repeats antenna repair
and detailed routing until ``check_antennas`` passes. The figures are the
stage's own, from openrcx at max RC for ss and min RC for ff. No sign-off run
judged this database. The clean build of the same commit (r26) does.

2. Failures and Fixes
=====================

The first two attempts stopped in the antenna rounds after the ECO's
detailed route.

.. table:: Stops in the antenna rounds

   ============ ================================================ ==============================================
   Message      Cause                                            Fix
   ============ ================================================ ==============================================
   GRT-0183     The antenna repair's incremental global route    The wiring rule is taken off the trunk nets
                hit a heap underflow with the trunks' wiring     once they are routed, ahead of the antenna
                rule in place                                    rounds
   DRT-0352     The antenna repair routed its nets without       ``repair_antennas -allow_congestion``, as
                congestion allowed, so the guides through the    the ECO's own global route
                overflow that the ECO's global route leaves
                were marked congested and refused
   ============ ================================================ ==============================================

The routing stage of r24 had left 9 nets over their antenna ratio, each
with diodes already, and the antenna repair skips a net that has one
(GRT-0243). The stage now puts a buffer beside each violating input before
its repair, so that the long wire ends on the buffer.

3. Results
==========

The repair found 515 slew violations (344 cells resized, 280 buffers in 512
nets), 364 setup endpoints and 443 hold endpoints (141 hold buffers). On its
own estimates the link clock reached -0.227 ns before routing. 1,737 nets
with changed pins, the 63 trunk nets and 145 nets with wire ends on a worker
edge were routed again. The first detailed pass left 15,014 violations and
the route reached none after eight passes. Two antenna rounds found 50 and 2
nets (145 and 2 diodes) and the third check was clean. The stage took 17
minutes.

.. table:: Routed database before and after the stage

   ================================ ===================== =====================
   Figure                           Before (r24 routed)   After
   ================================ ===================== =====================
   Setup, link clock at ss          -2.299 ns             -2.583 ns
   Failing endpoints, TNS           617, -356.9 ns        402, -234.2 ns
   Hold at ss                       +0.009 ns             +0.386 ns
   Hold at ff                       -0.148 ns             +0.073 ns
   Slew over the limit at ss        5,866 pins            795 pins
   Capacitance over the limit       8 pins                0
   Antenna nets                     9                     0
   Router markers                   0                     0
   ================================ ===================== =====================

Hold, capacitance and antennas are met, and TNS and the slew count fell by
a third and by seven eighths. The worst path lost 0.28 ns. It runs from
``u_in_convert.crc_region[1]`` in the south region to the packet CRC
registers behind their gate in the north band, and the buffers that the
repair put on it were routed with wire delays of 1.0 to 2.3 ns, far above
the estimate of 1.6 times met2 per micron that the repair used.

.. code-block:: text

     4    0.469    0.112    0.317    5.890 v wire37680/X (sky130_fd_sc_hd__buf_16)
     5    0.145    0.185    2.258    8.148 v place32260/X (sky130_fd_sc_hd__buf_16)
     4    0.128    0.118    0.980   16.747 v rebuffer37318/X (sky130_fd_sc_hd__buf_16)
                                   -2.583   slack (VIOLATED)

Of the 795 slew misses, 418 are antenna diodes. The worst are the ``web0``
pins of both stores (4.22 ns at the outbound store): each is one net from a
``clkinv_1`` in the store wrapper to both halves, about 750 um apart, which
carries 50 diodes from the antenna rounds, and the repair left it.

4. Not Run
==========

No sign-off run, DRC deck or LVS judged this database. The ``web0`` nets and
the diode piles on long nets were not repaired. The CRC path's placement
across the store block, which sets the worst slack, is unchanged.
