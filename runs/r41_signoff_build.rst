.. ============================================================================
.. r41_signoff_build.rst : sign-off build with clock gates driving directly
.. ============================================================================

=================================================
r41: Sign-off Build with Gates Driving Directly
=================================================

1. Build
========

``make signoff`` was started from a clean clone of commit 0834efe, the
clock stage of trial T1 (``r40_gate_copies.rst``). It stopped twice on the
antenna repair after detailed routing, and the clone was brought forward to
the commit that fixed each stop and built again by ``make``, which reruns
every stage whose inputs changed.

.. table:: Stops and fixes

   ========= ================================= ==================================
   Commit    Stop                              Fix
   ========= ================================= ==================================
   0834efe   Routing stage, first antenna      126a084: rounds with congestion
             round: GRT-0183                   allowed, routed afresh
   126a084   Same stop, same net               1bbb585: no antenna round in the
                                               routing stage
   1bbb585   Timing ECO stage, first antenna   e291ea9: antenna nets reported and
             round: GRT-0183                   left after the ECO's route
   ========= ================================= ==================================

Each stop came inside ``repair_antennas``, after it had placed its diodes,
when its own global route of the repaired nets gave up the wiring rule of
clock trunks and then failed.

.. code-block:: text

   [INFO GRT-0015] Inserted 176 diodes.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_link_west_south_3_branch2
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_link_west_south_3_branch3
   [ERROR GRT-0183] Net net36282: heap underflow during 3D maze routing.

Since 126a084 changed ``common.tcl``, which every stage reads, the build of
that commit ran again from the floorplan. Its floorplan, placed, clock-stage
and global-route databases were byte-identical to those of T1, which had
been built from r40's placed database in another checkout. For e291ea9 the
global route was not run again: only the detailed branch of ``route.tcl``
had changed, so the stage's hash was written anew and its database kept.
The routing, timing ECO, final and ECO stages and both sign-off runs are of
e291ea9. The two sign-off runs were started by hand, the base's while the
ECO revision was still being built, each with its own output folder and 6
cores.

2. Routing and the Timing ECO Stage
===================================

Detailed routing converged in 17 minutes with no violation and left 101
nets over their antenna ratio. The timing ECO stage buffered the 126 inputs
over their ratio, repaired, and routed 1,264 nets with changed pins, 56
trunk nets and 1,498 nets that ended on a gcell line inside a pin.

.. table:: Routed base at ss

   ====================================== ================ ================
   Figure                                 r40 (e172061)    r41 (e291ea9)
   ====================================== ================ ================
   Global route after antennas            -0.874 ns        -0.141 ns
   Routed extraction, before ECO          -1.152 ns, 352   -0.480 ns, 125
   After repair, placement estimates      -0.755 ns, 147   -0.543 ns, 82
   After the timing ECO stage             -0.718 ns, 208   -0.935 ns, 136
   Hold at ff after the ECO stage         +0.044 ns        -0.031 ns
   Slew misses after the ECO stage        416              1,051
   Antenna nets left                      1                52
   Router violations left                 145              0
   ====================================== ================ ================

The gate copies gained 0.67 ns on the routed extraction, but the timing ECO
stage lost 0.46 ns of it, where it gained 0.43 ns in r40. It buffered 126
antenna inputs here against 16, and routed 1,498 nets again for the gcell
lines against 158 for the first pass's worker edges alone.

3. Sign-off
===========

Both sign-off runs end in ``SIGNOFF FAIL``, the base with 25 checks
passed and the ECO revision with 25. DRC with the kit's deck, LVS, routing,
equivalence, the frozen tree, IR drop, the bench, coverage, gate-level
simulation and the SDC pass in both, and the base's mutants pass (27 of 30
with the bench of commit db3f5c7). The items below fail.

.. code-block:: text

   SIGNOFF FAIL srio_bridge (not signed off): 25 passed; failed: antenna, slack, clocks, record; open: electrical
   SIGNOFF FAIL srio_bridge_eco (not signed off): 25 passed; failed: mutants, antenna, slack, clocks, record; open: electrical

.. table:: Sign-off and own checks at ss, r34 against r41

   ===================================== ================= ================= ================= =================
   Figure                                Base r34          Base r41          ECO r34           ECO r41
   ===================================== ================= ================= ================= =================
   Setup, clk_link                       -1.355 ns, 678    -0.940 ns, 133    -5.137 ns, 1,325  -0.974 ns, 170
   Hold at ff                            +0.011 ns         -0.035 ns, 4      +0.008 ns         -0.031 ns, 5
   Slew pins over 0.75 ns                548               1,054             774               1,131
   Clock slew at tt                      186.7 ps, 16      195.7 ps, 7       186.7 ps, 16      195.6 ps, 7
   Port skew, clk_link                   pass              0.510 ns          pass              0.503 ns
   Antenna nets                          0                 52                0                 54
   Insertion (own check)                 3.541 ns          3.820 ns          3.598 ns          3.824 ns
   Skew (own check)                      0.752 ns          1.036 ns          0.806 ns          1.032 ns
   Start decision, retry store           -0.780 ns         +0.942 ns         -0.819 ns         +0.899 ns
   Start decision, outbound store        -0.392 ns         +0.047 ns         -0.440 ns         +0.028 ns
   ===================================== ================= ================= ================= =================

The start decision now meets its reserve to the retry store, and the ECO
revision keeps the base's start decision within 43 ps, with 56 cells added
and a count loop of +4.233 ns at its own registers. The clock tree lost on
the routed database what it had gained at the clock stage: the east
register tap that clocks the PCS input registers reads 2.78 ns against a
mean of 3.32 ns, so skew is 1.036 ns and the port registers' skew misses
by 10 ps. The slew misses are led by ``u_in_convert._287_/B`` and the
antenna diode beside it (1.711 ns) in the base, and by the set pins of the
ECO's count registers (3.269 ns), whose set net the ECO script leaves on
the patch's driver, since it rewires only reset pins. The ECO draw of
mutants catches 25 of 30, with a survivor in the ``eco_hook_or`` of
priority 2. The record check fails because ``runs/signoff.csv`` holds
release 1.0.

The routed base of r41 is drawn in ``r41_routed.png``
(``scripts/layout_picture.py`` on the final DEF); the fill covers the
standard cells, and the placed picture of this placement is
``r38_placed.png``, since placement has not changed since r38.

4. Not Done
===========

The antenna repair after detailed routing is off in both timing ECO stages,
so 52 antenna nets stand. The ``antenna_round`` procedure in ``common.tcl``,
which routes each round afresh, passed on r40's database (section 2 of
``r40_gate_copies.rst``) and is kept for the next attempt, but no stage
calls it. No second build of e291ea9 was made.
