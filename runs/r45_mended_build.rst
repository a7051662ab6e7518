.. ============================================================================
.. r45_mended_build.rst : build of record of the mended RTL, both revisions
.. ============================================================================

=================================================
r45: Build of Record of the Mended RTL
=================================================

1. Build
========

Run r45 is ``make final`` and ``make eco-final`` from a clean clone of
commit 1860bf8, followed by both sign-off runs and ``make -k signoff-own
signoff-own-eco``. The RTL is that of commit 44c5b07, with the eight mends
of the transmitter and the response path. Two inputs differ from run r44:
the antenna rounds keep the wiring rule off through their own global route
(commit 8b43623), and the core outline is held at a new size (commit
1860bf8). The testbench phases added after 1860bf8 change no layout input,
so the databases are those of every later commit up to this record. The
manual rerun of r44's routing step (``r44_mended_layout.rst`` section 3)
ended after six antenna rounds with one antenna net left, and r44 went no
further.

The r06 outline gave 46.1% on the mended netlist by the count of ``make
check-floorplan``, which the floorplan check of the CI run of a13cc98
failed (45 +- 1 points). The netlist's own 45% outline would give a die of
6.02 mm2 against the die-area limit of 5.9 mm2, so the held outline is the
largest core at or under 1.5:1 whose die keeps to that limit
(``doc/plan.rst`` section 12.1).

.. table:: Outline of run r45 against run r44

   ============================== ================== ==================
   Item                           r44 (r06 outline)  r45
   ============================== ================== ==================
   Core                           2942.16 x 1963.84  2944.00 x 1969.28
   Die area                       5,885,422 um2      5,899,073 um2
   Utilization at the floorplan   46.1%              46.0%
   (``make check-floorplan``)
   ============================== ================== ==================

2. Stages
=========

The stages ran at 4 threads and detailed routing at 12, from 10:37 to
12:59 for the base and to 13:21 for the ECO revision.

.. table:: Link clock by stage, base (flow's own timing at ss)

   ================================ ============ ===========
   Stage                            WNS (ns)     Failing
   ================================ ============ ===========
   Placement                        +0.445       0
   Clock stage                      +0.069       0
   Global route, after its repair   -0.085       9
   Global route, after antennas     -0.433       131
   Timing ECO stage, before repair  -0.806       126
   Timing ECO stage, after repair   -0.444       51
   Final, after antenna rounds      -0.471       139
   ================================ ============ ===========

Global route had no overflow (met1 40.6% used, met2 35.1%). Detailed
routing ended with no violation, and its antenna rounds went 142, 32, 20, 9
and 1 diodes, with no net left:

.. code-block:: text

   route round 1: 3 antenna buffers, 142 diodes, 1649 nets on worker edges and 66 ruled nets routed again
   route round 5: 0 antenna buffers, 1 diodes, 923 nets on worker edges and 67 ruled nets routed again
   route: 5 antenna rounds, 0 antenna nets left

The timing ECO stage's rounds went 98, 30, 16, 4 and 3 diodes, also with no
net left. No GRT-0183 stop occurred in either stage. The ECO revision added
57 cells, and its own session's single antenna round added 5 diodes:

.. code-block:: text

   eco: after  slow setup  -1.008 ns, hold   0.297 ns
   eco: after  fast setup   3.379 ns, hold   0.056 ns
   eco: after  start decision from not_blocked, setup   0.922 ns

3. Sign-off
===========

The base run ends in ``SIGNOFF FAIL`` with 24 checks passed. Its two fails
are pending rows under which nothing failed any more (the antenna nets and
the capacitance items), which were then removed. DRC, LVS, routing,
antennas, hold at every corner, IR drop, equivalence, gate simulation, the
bench and coverage pass. The ECO run ends in ``SIGNOFF FAIL`` with 26
checks passed, ``frozen`` included. Its fails are the capacitance row, under
which nothing failed any more and which was removed, and the mutant draw,
which had no pending row and now has one.

.. table:: Sign-off figures of run r45

   ============================ ================================= =================================
   Item                         Base                              ECO revision
   ============================ ================================= =================================
   Setup at ss                  -0.479 ns, 147 of 31,719          -1.008 ns, 165 of 31,735
                                endpoints, 17.1 ns in all         endpoints, 24.8 ns in all
   Hold (worst corner)          +0.020 ns at ff                   +0.060 ns at ff
   Slew over 0.75 ns            537 pins at ss, 16 at tt          561 pins at ss, 19 at tt
   Capacitance                  none over                         none over
   Clock slew at tt             211.0 ps on 16 of 14,192 pins     211 ps on 16 of 14,200 pins
   Antenna, DRC, LVS            clean                             clean
   Port skew                    0.279 ns                          0.279 ns
   Power on the workload        139.9 mW                          140.1 mW
   IR drop                      0.77%                             0.77%
   Mutants, full draw           22 of 30 (bench of 1860bf8)       23 of 30 (bench of 1860bf8)
   ============================ ================================= =================================

Both runs were made again on the same databases from a checkout of commit
9904561, which carries the edited pending rows and the bench with the
phases ``errors_free_tags``, ``tags_held`` and ``replays_refused``. The
base then ends in ``SIGNOFF OPEN`` with 25 checks passed (open: mutants at
25 of 30, slack, clocks, electrical and record), and the ECO revision in
``SIGNOFF OPEN`` with 26 checks passed (open: mutants at 24 of 30, slack,
clocks, electrical and record). A first attempt to run both at once was stopped by the
kernel's out-of-memory kill of the ECO run, so the ECO run was repeated
alone.

The base's worst path is the known class of the start decision to the slot
clock gates: ``u_link_rx.rx_col_data[48]`` through the decision logic of
``link_tx`` to the enable of ``g_slot[3].u_gate``, whose clock arrives
0.39 ns before the launch clock. The ECO revision's worst path ends at
``u_link_tx.issued[9]``, which had +0.001 ns in the base (from
``held_count[1]``). In the ECO revision it starts at
``rx_col_data[50]``, whose flop drives 36.6 fF with 1.00 ns of
clock-to-output, and passes a ``nor2_1`` at 0.92 ns of slew and a
``nand2_1`` into the D pin at 0.72 ns, which costs 0.90 ns of setup time.
The ECO script repairs only its own cells, and the base cells on that path
were not resized. The cause of the slower wires was not isolated in this
run.

The mutant figures above come from the bench of commit 1860bf8. The phases
added since (``errors_free_tags``, ``tags_held`` and ``replays_refused``)
raise the base's full draw to 25 of 30 (the CI run's ``signoff run --only``
on commit 076b55f), against the bar of 26.

4. Own Checks
=============

The project's own checks ran on both final databases after the sign-off
runs (``make -k signoff-own signoff-own-eco``). Each broken-input case
failed as it should.

.. table:: Own checks of run r45

   ============================== ================================ ================================
   Check                          Base                             ECO revision
   ============================== ================================ ================================
   Scan shift, eight chains       pass, 14,192 flops               pass, 14,200 flops
   Four-state reset               pass                             --
   Floorplan targets              pass (46.0%)                     --
   Bench signatures               pass (22.0 s of runs)            --
   ``clk_link`` insertion, skew   4.180 ns, 1.087 ns (fail)        4.171 ns, 0.968 ns (fail)
   Start decision, retry store    -0.123 ns (fail)                 -0.148 ns (fail)
   Start decision, outbound store -0.461 ns (fail)                 -0.496 ns (fail)
   ECO cells added or moved       --                               62, none moved (pass)
   ============================== ================================ ================================

The clock tree is later than r42's (insertion 3.614 ns, skew 0.792 ns).
The earliest sink is a ``link_tx`` queue register at 3.093 ns and the latest
``u_link_rx.store_wr_addr[3]`` at 4.180 ns. The start decision lost about
1.1 ns to the retry store and 0.37 ns to the outbound store against r42.
Neither was analysed further in this run.

5. Open
=======

Setup in both revisions, slew, clock slew at tt, clock insertion and skew,
the start decision and the mutant draws stay in ``signoff/pending`` with
the figures above. No second build of 1860bf8 was
made, so the spread between builds is not known for this outline.
