.. ============================================================================
.. r43_eco_session.rst : ECO revision with its antenna rounds apart
.. ============================================================================

==================================================
r43: ECO Revision with its Antenna Rounds Apart
==================================================

1. Cause and Fix
================

In run r42 the ECO revision stopped three times after the main detailed
route of ``flow/srio_bridge/eco.tcl``, each time in the global route of the
first antenna round: on ODB-0269 with a garbled congestion-report name, on a
vector range check once the name was held in a variable, and on DRT-0222
when a full global route replaced the incremental one. The routing stage's
antenna rounds, which start in a session of their own from a saved
database, never stopped so.

Commit 2539c0d ends ``eco.tcl`` after the main detailed route, which now
saves ``6_eco_route.odb``, and moves the antenna rounds, filler, metal fill,
GDS and final timing into ``flow/srio_bridge/eco_finish.tcl``, a second
OpenROAD session that ``make eco-final`` runs after the first. The timing
procedures shared by both sessions are in ``eco_timing.tcl``.

2. Build r43
============

Run r43 is ``make eco-final`` and ``signoff run signoff/srio_bridge_eco.toml``
in a clean clone of commit e4f5f22, whose base inputs equal those of r42
(commit 9af137d). Its base stages were rebuilt in the same clone and gave
r42's figures again (routed extraction -0.601 ns, the timing ECO stage
-0.607 ns, 2 antenna nets left). The clone had no lock folder beside it, so
the sign-off run's ``lock`` check reads N/A.

.. code-block:: text

   eco_patch: 56 cells added: 8 register, 48 register input
   eco: 38 nets with changed pins routed again, 94 nets touched
   eco round 1: 0 antenna buffers, 4 diodes, 784 nets on worker edges and 61 ruled nets routed again
   eco: 1 antenna rounds, 0 antenna nets left
   eco: after  slow setup  -0.753 ns, hold   0.364 ns
   eco: after  fast setup   3.535 ns, hold   0.004 ns

The sign-off run ended SIGNOFF FAIL with 25 checks passed. Antenna, hold at
ff and the port registers' skew pass, and their pending rows were removed,
which is what failed ``antenna``, ``slack`` and ``clocks`` besides the misses
below.

.. table:: ECO revision, r41 against r43

   ============================== =============================== ===============================
   Item                           r41 (commit e291ea9)            r43
   ============================== =============================== ===============================
   Setup at ss                    -0.974 ns, 170 endpoints        -0.754 ns, 142 of 30,430
   Worst path                     the base's                      u_link_rx.rx_col_data[48] to
                                                                  u_link_tx.sequence_left[1]
   Hold at ff                     -0.031 ns                       +0.005 ns
   Antenna nets                   54                              0
   Slew at ss                     1,131 pins, worst 3.269 ns      747 pins, worst 1.72 ns
   Capacitance                    1 pin                           1 pin, eco_13306/Y 80.5 fF
   Clock slew at tt               195.6 ps, 7 pins                198.5 ps, 7 pins
   Cells added (own count)        56                              60 (4 of them diodes)
   Insertion and skew (own)       3.824 and 1.032 ns              3.925 and 1.077 ns
   Start decision (own)           +0.899 and +0.028 ns            +0.905 and -0.130 ns
   Power on the workload          --                              137.5 mW
   ============================== =============================== ===============================

Mutants, coverage, equivalence, ``frozen``, DRC and LVS pass. The own checks
ran as ``make -k signoff-own-eco`` in the same clone. Scan shift passes
through all eight chains. The latest clock pin is a slot register of
``link_tx`` at 3.925 ns against 3.614 ns in the base, so the trunk nets that
the ECO script routes afresh came out longer than the base's.

3. Not Done
===========

r43 is the ECO revision of the RTL before the mends of commits fdfdaa0 to
44c5b07. The layout of the mended RTL is run r44 (``r44_mended_layout.rst``).
