.. ============================================================================
.. r42_antenna_rounds.rst : antenna rounds back after detailed routing
.. ============================================================================

=================================================
r42: Antenna Rounds after Detailed Routing
=================================================

1. Cause
========

Run r41 left 52 antenna nets in the base and 54 in the ECO revision,
because the antenna repair after detailed routing was off in both stages.
Each time it ran, ``repair_antennas`` placed its diodes and then stopped in
its own global route (GRT-0183) after it had dropped the wiring rule of
clock trunks (GRT-0273). Its slew misses were led by nets that the global
route's repair had given up to 55 diodes: data inputs of the read table's
SRAM and scan flop inputs at the end of long met4 wires. The macro views
give each SRAM input a gate area of 0.06 um2, so such a net stays over its
ratio whatever the number of diodes.

2. Trials on r41's Databases
============================

The trials below ran on r41's routed databases (``5_route.odb`` and the
ECO stage's ``5_3_eco_drt.odb``) with the working tree of commit 7e505e4
plus the change named. Parasitics were extracted with ``extract.tcl`` and
read by a probe that joins each net's SPEF resistors and lists the nets
whose connection points are not joined (outside the repository).

.. table:: Antenna trials

   ===== ==================== ======================================== ================== ==========================
   Trial Database             Rounds                                   Antenna nets       Clock trunk wires after
   ===== ==================== ======================================== ================== ==========================
   A     r41 ``5_route``      Rule off for the whole round, diodes     101, 31, 19, 15    61 rewritten at 0.3 um
   B     r41 ``5_3_eco_drt``  Same as A                                52, 8, 3, 4        66 at 0.3 um, 4 open
   --    r40 ``5_3_eco_drt``  Rule on, diodes (trial of run r40)       43, 13, 0          39 open (0 before)
   F     r41 ``5_3_eco_drt``  Rule on, trunk wires marked ``FIXED``    52, 16 (one round) 39 open
   E     r41 ``5_route``      Rule off for the repair only, ruled      101, 11, 5, 5, 1   Routed afresh each round
                              nets routed afresh, buffers
   ===== ==================== ======================================== ================== ==========================

With the rule off the repair ran through on both databases. The detailed
router, however, writes the standing wires of a net without its rule at the
default width, and with the rule on or with the wires marked ``FIXED`` it
changes a few of their segments, after which openrcx no longer joins the
driver to the loads of 39 trunk nets (``clk_link_link_3_branch5``: the
``Y`` pin of its inverter in one part and its four loads in the other).
Only trunk nets routed afresh in the same pass extract whole, which is why
the timing ECO stage already routed them afresh. Trial E is therefore the flow of commits
3adc881 and 78fcdea: the rule comes off only while ``repair_antennas``
runs, and every net with the rule is routed afresh in each round with the
diodes' nets and the nets on worker edges.

Trial A's rounds stalled on the read table's data inputs, which gained
about ten diodes a round. In trial E each violating macro pin with at
least 1.0 ns of setup slack gets a ``buf_4`` beside it, and so does every
pin whose net also broke the rule in the round before. Round one buffered
37 macro pins and added 147 diodes where trial A added 519. The last net
of trial E was a 460 um wire that had gained a buffer in each round, one
in front of the other, so an antenna buffer's own input now gets diodes,
and the rounds are limited to six.

The same buffer goes in front of macro inputs at the global route. On r41's
clock-stage database 89 macro inputs were buffered, and the repair then
added 7,088 diodes against 9,365, with ``clk_link`` at -0.166 ns (30
endpoints) after it against -0.141 ns (28).

The timing ECO stage on trial E's database (trial E1) stopped in its first
antenna round on EST-0104 (inconsistent parasitics state): the resizer's
buffer insertion found the parasitics of the nets that the detailed route
and the diodes had changed stale. Each round now starts with placement
estimates (commit 78fcdea). With that, the rounds on E1's routed
database took its antenna nets from 31 to 3, 2, 1, 1 and 0 in five rounds,
with two buffers in the first round. From the third round on, each round
fixed its nets with two diodes and its churn of about 810 nets on worker
edges and 62 trunk nets broke one new net.

Routing the trunks afresh is not free. On trial E's database the worst path
(``u_link_tx.replay_onehot[1]`` to ``g_slot[7].stored[9]``) reads -0.947 ns
against -0.480 ns on r41's routing stage, because its launch clock arrives
0.60 ns later: the tap ``clk_link_tap_link_registers4`` takes 1.095 ns
against 0.483 ns on the trunk wires of the first detailed route.

3. Build r42
============

``make signoff`` from a clean clone of 9af137d (the design and flow inputs
of 78fcdea) on 15 cores. Synthesis to global route took 25 minutes, and
global route read -0.166 ns after its antenna round, as in trial E. The
routing stage's detailed route ended with no violation, and its antenna
rounds went 79, 15, 6, 2, 2 and 0 nets. The timing ECO stage read -0.601 ns
(264 endpoints), -0.095 ns of hold at ff and 3,496 slew misses before its
repair; its rounds went 33, 2, 2, 1, 1, 1 and 2 nets and stopped at the
limit of six; after it the stage read -0.607 ns (153 endpoints), +0.061 ns
of hold at ff and 616 slew misses.

The base's sign-off run (``signoff run signoff/srio_bridge.toml``, run once
into its own folder while the ECO revision was built) ends in
``SIGNOFF FAIL`` with 25 checks passed; failed: slack, clocks; open:
antenna, electrical, record.

.. table:: Base sign-off, r42 against r41

   ======================= ======================== ==================================
   Item                    r41 (e291ea9)            r42 (9af137d)
   ======================= ======================== ==================================
   Setup at ss             -0.940 ns, 133 endpoints -0.601 ns, 154 endpoints, 26.1 ns
   Hold at ff              -0.035 ns                +0.060 ns (pass)
   Antenna nets            52                       2 (clock trunk nets)
   Slew misses at ss       1,054, worst 1.711 ns    619, worst 1.72 ns at diodes
   Capacitance misses      0                        1 (retry store dout0[8], 27.64 fF)
   Clock slew at tt        195.7 ps, 7 pins         198.3 ps, 7 pins
   Port skew, clk_link     0.510 ns (miss)          0.465 ns (pass)
   Insertion and skew, own 3.820 and 1.036 ns       3.614 and 0.792 ns
   Start decision, own     +0.942 and +0.047 ns     +0.963 and -0.093 ns
   Power on the workload   --                       137.3 mW
   ======================= ======================== ==================================

Scan shift through all eight chains, the four-state reset check, the
floorplan targets and the bench signatures pass on r42's base, and each
broken case fails as it should.

The ECO revision was not built. Its script stopped three times, each
after the ECO's main detailed route: on ODB-0269 (``Unable to open`` a
garbled name ``to write markers``) in the first antenna round's global
route, whose congestion report name the router had kept from the
incremental global route of the edits; with the name held in a global
variable (commit 352a6f5), on a vector range check in the same global
route after it had reported 286 congested gcells; and with one full global
route in place of the incremental one (981c1a7, reverted), on DRT-0222 (13
tie-cell pins not visited by any guide) in the main detailed route. Before
the rounds its main detailed route had left only the base's two antenna
nets. So the ECO revision's rows keep r41's figures.

4. Not Done
===========

- The ECO revision of r42 and its sign-off run. A next attempt runs the
  antenna rounds in a session of their own, as the routing stage does.
- The two trunk antenna nets: the rounds route every trunk net afresh, so
  a trunk net can break the rule anew in each round.
- The trunk reroute's cost to the link-register tap, the start decision's
  outbound store path (-0.093 ns against its 0.6 ns reserve), the
  remaining setup miss, slew at antenna diodes, clock slew at tt, and
  insertion and skew.
- A second build of this commit, the hand-off views and a release run.

