.. ============================================================================
.. r26_clean_signoff.rst : make signoff from a clean checkout of e301689
.. ============================================================================

=====================================
r26: Clean Build and Sign-off
=====================================

1. Run
======

r26 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
e301689, with an empty home folder, on the store-block floorplan with the
timing ECO stage on. It rebuilt every stage from the RTL to the GDS, ran the
whole sign-off configuration and then the project's own checks. It took
1 h 52 min on 15 cores shared with trial runs.

.. table:: Stage times

   ============================ ===========
   Stage                        Minutes
   ============================ ===========
   Synthesis and floorplan      1
   Placement                    4
   Clock stage                  2
   Global route and repair      18
   Detailed route and antennas  27
   Timing ECO                   20
   Final database and GDS       1
   Sign-off run                 31
   Own checks                   8
   ============================ ===========

The synthesized netlist equals that of r24 byte for byte, and placement and
the clock stage print the same figures. The first global route reads
-2.531 ns against -2.536 ns in r24, because r24 was routed from the placed
database of the r23F trial, made in a working tree before commit 4728185.
From there the two builds differ (global route -1.460 against -1.517 ns
after antenna repair, 44,246 against 43,672 violations in the first detailed
pass). The routing stage converged in 27 passes and its antenna rounds left
10 nets, which the ECO stage buffered.

2. Timing ECO
=============

The ECO stage found 529 slew violations (282 buffers in 524 nets), 333 setup
and 412 hold endpoints (131 hold buffers). Its routed result, read by its
own extraction, moved the link clock from -1.780 to -1.922 ns, met hold and
capacitance, and left 895 slew misses. Two antenna rounds found 44 and 1
nets, and the third check was clean.

3. Sign-off
===========

The run ends in ``SIGNOFF FAIL`` with 23 checks passed. Antennas and hold
now pass, so their rows in ``signoff/pending`` fail as stale.

.. table:: Sign-off against r24

   ================================= =========================== ===========================
   Figure                            r24                         r26
   ================================= =========================== ===========================
   Setup, link clock at ss           -2.363 ns, 616 endpoints    -1.926 ns, 369 endpoints
   Setup TNS                         -364.1 ns                   -140 ns
   Hold, worst corner                -0.184 ns at tt             +0.039 ns at ff
   Slew over the limit at ss         5,878 pins                  903 pins
   Capacitance                       8 pins                      none
   Clock slew at tt                  205 ps, 19 pins             208 ps, 29 pins
   Antenna nets                      9                           none
   Router markers                    none                        10, met3 spacing
   DRC, kit's deck                   none                        11, m3.2
   LVS                               clean                       clean
   Power on the workload             130.0 mW                    130.4 mW
   Static IR drop, worst rail        0.75%                       0.75%
   ================================= =========================== ===========================

The worst setup path runs from the control-symbol register
``u_link_rx.rx_col_data[16]`` to the slot gate ``u_link_tx.g_slot[30]``.
The worst slews are the ``web0`` pins of the inbound store (3.58 ns), the
constant nets that the floorplan stage of commit 943a96e ties at each pin.

The ten router markers and eleven DRC markers are met3 spacing errors within
single clock trunk nets (``clk_link_link_3_branch7``,
``clk_link_south_3_branch6`` and three more). The ECO stage took the wiring
rule off the trunk nets before its antenna rounds, so segments that those
rounds routed again met the wide trunk wires at the default width. Run r27
keeps the rule.

4. Own Checks
=============

.. table:: Own checks on the final database

   ================================ ================================================
   Check                            Result
   ================================ ================================================
   Scan shift, eight chains         pass, 13,552 flops
   Floorplan targets                pass
   Signatures of the bench          pass
   Link clock insertion at ss       3.827 ns against 3.5 ns, fail (r24: 4.163 ns)
   Link clock skew at ss            0.650 ns against 0.6 ns, fail (r24: 0.999 ns)
   Start decision, ECO reserve      -0.500 ns to the retry store, -0.383 ns to the
                                    outbound store, against +0.6 ns, fail
   ================================ ================================================

Each case check failed on its broken input as it should. The start decision
lost 0.36 ns against r24. Its paths run from the control-symbol registers in
the east strip to the retry store's ``addr0`` and the outbound store's
``addr1``, and the cause of the loss was not traced.
