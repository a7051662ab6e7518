.. ============================================================================
.. r16_clean_signoff.rst : make signoff from a clean checkout
.. ============================================================================

=======================================
r16: make signoff from a Clean Checkout
=======================================

1. Run
======

``make signoff`` ran in one piece in a fresh clone of commit 9d79c35 with an
empty ``build/``. It synthesized the frozen RTL, built every stage to the
GDS, ran ``signoff run signoff/srio_bridge.toml`` and then the project's own
checks. Other runs shared the machine for most of the time.

.. table:: Stage end times

   ========================== ======= ==========
   Step                       End     Duration
   ========================== ======= ==========
   synthesis                  09:54   2 min
   placement                  10:01   7 min
   clock tree                 10:05   4 min
   global route               10:39   34 min
   detailed route             11:54   75 min
   ECO (pass-through), finish 11:57   3 min
   sign-off run               12:48   51 min
   own checks                 13:04   16 min
   ========================== ======= ==========

The target ended with an error, as it must while sign-off and the skew
check fail. Every step ran, and each result below comes from it.

2. Results
==========

Global route gave r15's slack to the last digit (-2.262, -0.857 and -4.453
ns after each step). Detailed routing did not repeat r15's counts, from
the first pass on (50,945 against 50,931 violations), and ended with 2,022
router markers against 1,739.

.. code-block:: text

   SIGNOFF FAIL srio_bridge (not signed off): 23 passed; failed: slack;
   open: routing, antenna, drc, lvs, clocks, electrical
   fail output_setup/func/ss_100C_1v60: -0.016176 ns (at least 0),
        u_mesh_port.in_flit[25]$_DFF_P_/Q to scan_out[6]; 1 of 173 endpoints miss
   fail setup/func/ss_100C_1v60: -2.0316 ns, 688 of 27948 endpoints miss
   fail nets: 12 nets break an antenna rule
   fail shorts: 42 shorts
   fail rule/m1.2: 238, rule/m1.1: 16, rule/m2.2: 11, rule/ct.2: 4, rule/m1.7: 3

.. table:: r15 against r16

   ==================== ============================= =============================
   Check                r15                           r16
   ==================== ============================= =============================
   setup at ss          -2.037 ns, 681 endpoints      -2.032 ns, 688 endpoints
   output setup at ss   pass                          -0.016 ns at ``scan_out[6]``
   antenna              7 nets                        12 nets
   lvs                  36 shorts                     42 shorts
   drc                  211 markers                   272 markers
   slew at ss           3,747 pins                    3,737 pins
   clock slew at tt     244 ps, 4,134 pins            245 ps, 4,149 pins
   ==================== ============================= =============================

The output miss is new. Its path runs from the last register of scan chain
6 to the port in func mode, where the port is timed against its output
budget, and it passed by 0.009 ns in r15. The own checks gave the
figures of r15: the scan shift simulation passes on all eight chains, the
four-state reset check, the floorplan check and the signatures pass, and
each of their cases fails. Link-clock skew is 0.795 ns against 0.6 ns, with
3.131 ns of insertion delay.
