.. ============================================================================
.. r27_trunk_rule.rst : timing ECO stage with the trunk rule kept
.. ============================================================================

=====================================
r27: Timing ECO with the Trunk Rule
=====================================

1. Run
======

r26 failed the routing check and the kit's DRC deck on 10 and 11 met3
spacing errors, each within one clock trunk net. Its timing ECO stage had
taken the trunks' wiring rule off before the antenna rounds, because an
earlier antenna repair had stopped on GRT-0183 with the rule in place. With
the rule gone, segments that the antenna rounds routed again joined the
0.6 um trunk wires at the default width.

r27 ran the ECO stage and the final stage again on the routed database of
r26, with the rule kept, in a copy of the working tree that became the
commit that records this run. The antenna repair now allows congestion
(``repair_antennas -allow_congestion``), and GRT-0183 did not recur. A
whole sign-off run followed, with ``--record``.

2. Results
==========

The stage ran as in r26: 1,717 nets with changed pins, 63 trunk nets and
144 nets on worker edges routed again, two antenna rounds, and a clean third
check. Its own extraction read -1.983 ns for the link clock after routing,
against -1.922 ns in r26.

.. table:: Sign-off of r26 and r27

   ================================= =========================== ===========================
   Figure                            r26                         r27
   ================================= =========================== ===========================
   Setup, link clock at ss           -1.926 ns, 369 endpoints    -1.987 ns, 382 endpoints
   Setup TNS                         -140 ns                     -152.9 ns
   Hold, worst corner                +0.039 ns at ff             +0.042 ns at ff
   Slew over the limit at ss         903 pins                    920 pins
   Clock slew at tt                  208 ps, 29 pins             208 ps, 29 pins
   Router markers                    10, met3 spacing            none
   DRC, kit's deck                   11, m3.2                    none
   LVS                               clean                       clean
   Antenna nets                      none                        none
   Power on the workload             130.4 mW                    130.3 mW
   Static IR drop, worst rail        0.75%                       0.75%
   ================================= =========================== ===========================

The run ends in ``SIGNOFF FAIL`` with 25 checks passed. Besides setup, it
fails only on the stale pending rows of antennas and hold, which the commit
that records it removes. Clock slew and slew stay open on their rows.

.. code-block:: text

   FAIL  slack        44 of 46 items passed, 475 s
           fail setup/func/ss_100C_1v60: -1.9874 ns (at least 0), u_link_rx.rx_col_data[16]$_DFF_PN0_/Q
                to u_link_tx.g_slot[30].u_gate.u_cell/GATE; 382 of 28285 endpoints miss, by 152.9 ns in all
   PASS  routing      6 of 6 items passed, 754 s
   PASS  drc          3 of 3 items passed, 1442 s

3. Not Run
==========

The floorplan stage's tie cells (commit 943a96e) are not in this database,
which was routed before them, so the ``web0`` slews of 3.58 ns stand. No
whole build from a clean checkout has been made of the commit that records
this run.
