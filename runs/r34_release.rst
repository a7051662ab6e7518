.. ============================================================================
.. r34_release.rst : make signoff from a clean checkout of 68229c9
.. ============================================================================

=====================================
r34: Release Build and Sign-off
=====================================

1. Run
======

r34 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` in a clean clone of
commit 68229c9, with an empty home folder. It rebuilt both revisions from
the RTL to the GDS (the base through every stage, the ECO revision by its
script on the base's final database), ran both sign-off configurations and
then the project's own checks on both. The whole target ran from 15:58 to
19:04 (3 h 6 min) on 15 cores, from 17:16 on shared with the repeat trials of
section 2.

.. table:: Stage times

   ============================== ===========
   Stage                          Minutes
   ============================== ===========
   Synthesis and floorplan        1
   Placement                      4
   Clock stage                    3
   Global route and repair        21
   Detailed route and antennas    27
   Timing ECO                     18
   Final database and GDS         2
   ECO revision, synthesis        1
   ECO revision, script to GDS    34
   Sign-off run, base             29
   Sign-off run, ECO revision     28
   Own checks                     16
   ============================== ===========

Global routing has no overflow (met1 40%, met2 35%, met3 28%, met4 16% of
the capacity left after the adjustments). After its repair and antenna
round it reads -1.452 ns at ss. The first detailed pass has 44,431
violations; the router converged to none in 14 passes, and three antenna
rounds (2,342, 594 and 519 violations in their first passes) each ended
clean. The timing ECO stage then read, on its own extraction:

.. code-block:: text

   eco: before slow setup  -2.050 ns, hold  -0.400 ns
   eco: before fast setup   3.510 ns, hold  -0.364 ns
   eco: before slew violations 5132, capacitance violations 9
   eco: 1649 nets with changed pins routed again
   eco: after  slow setup  -1.360 ns, hold   0.355 ns
   eco: after  fast setup   3.564 ns, hold   0.024 ns
   eco: after  slew violations 544, capacitance violations 2

2. Repeatability between builds
================================

A second build of the same commit was made to global route in another
clean clone, started two seconds after the release build, with the pinned
thread counts, from a shell whose environment held one more variable. The
two builds' logs and databases were compared stage by stage.

.. table:: Release build against the second build of 68229c9

   ======================== ============================================ =========================
   Stage                    Compared                                     Result
   ======================== ============================================ =========================
   Synthesis                ``1_synth.v``                                identical
   Floorplan                ``2_floorplan.odb``                          identical (MD5)
   Placement                log and ``3_place.odb``                      identical (MD5)
   Clock stage              DEF written from ``4_cts.odb``               one flop mirrored
   Global route and repair  setup at ss after antenna repair             -1.452 against -1.800 ns
   ======================== ============================================ =========================

Floorplan. Before 68229c9 the floorplan stage's databases differed between
builds in 487 bytes, while the DEFs written from them were identical. Three
runs of the stage in one environment gave one database; runs in
environments of different size gave different ones. The cause was the
removal of unloaded inverters and tie cells: their list was sorted as the
text of the object handles, which holds each object's address, so the order
of removal, and with it the order of the database's free entries, followed
the memory layout. Placement from one floorplan database repeats exactly,
at one thread and at four (two runs each); from the two builds' floorplan
databases it parted in iteration 410 of the timing-driven global placement
(HPWL 3.681474e+06 against 3.681475e+06), also with the whole placement
stage on one thread (commit c602721, built and dropped in this run's
session). Run r33 had read this as an effect of the thread count: its two
one-thread builds were made in one environment. 68229c9 removes the cells
in name order; two floorplan runs in environments of different size then
gave one database, and the two builds gave one placed database.

Clock stage. From byte-identical placed databases the two clock stages
build the same tree and make the same repairs. The DEFs differ only in the
orientation of one flop, ``u_in_convert.g_buffer[1].g_entry[1].flit[43]``,
which the mirroring step (``optimize_mirroring``, 1.7% of HPWL) turned in
one build and not in the other (29,785 against 29,786 instances mirrored,
HPWL after 4,379,851.6 against 4,379,851.8 um). Global routing and its
repair then part: -1.452 against -1.800 ns at ss after antenna repair.

Without the mirroring step (commit 6f01d18), two clock stages from the
release build's placed database, run in environments of different size,
gave byte-identical databases (-0.574 ns at ss, against -0.555 ns with the
step), and so did their global routes with repair (-1.703 ns) and their
detailed routes at 12 threads (44,790 violations in the first pass, none
at the end). The timing ECO stage then stopped in both at the same place,
in the antenna repair after its detailed route:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_link_link_3_branch5
   [ERROR GRT-0183] Net net36156: heap underflow during 3D maze routing.

So the step was put back (commit 1de7ff6), and the flow of the release
commit stands: builds of one commit are equal through placement and can
differ from the clock stage on, by about 0.35 ns of global-route slack
here. The ECO script finds the cells and nets that it edits by name.

3. Sign-off, base
=================

``SIGNOFF OPEN`` with 26 checks passed; open are ``slack``, ``clocks`` and
``electrical``, each on its row in ``signoff/pending``. Routing, the kit's DRC deck, LVS, antennas,
hold at every corner, IR drop, power, equivalence, the bench, coverage and
mutants pass.

.. table:: Sign-off of the base against r27

   ================================= =========================== ===========================
   Figure                            r27                         r34
   ================================= =========================== ===========================
   Setup, link clock at ss           -1.987 ns, 382 endpoints    -1.355 ns, 678 endpoints
   Setup TNS                         -152.9 ns                   -243.9 ns
   Setup, mesh and APB clocks at ss  +1.74 and +12.01 ns         +1.80 and +11.99 ns
   Hold, worst corner                +0.042 ns at ff             +0.011 ns at ff
   Slew over the limit at ss         920 pins                    548 pins
   Capacitance over the limit        none                        2 pins at ss
   Clock slew at tt                  208 ps, 29 pins             186.7 ps, 16 pins
   Router markers, DRC, LVS          none, clean, clean          none, clean, clean
   Antenna nets                      none                        none
   Power on the workload             130.3 mW                    130.4 mW
   Static IR drop, worst rail        0.75%                       0.76%
   Mutants, full and control draws   27 of 30, 17 of 20          27 of 30, 17 of 20
   ================================= =========================== ===========================

The worst setup path is the packet CRC loop of ``in_convert``: from
``u_in_convert.crc_region[0]`` to ``u_in_convert.g_packet_crc[3].crc[10]``,
arriving at 15.52 ns against 14.16 ns required. Four ``wire`` buffers in
a row (1.44 ns) carry it towards the CRC registers, and a ``buf_16`` with
28 loads ends it. The worst slews are the select pins of
the reset synchronizers' test-mode muxes in ``reset_control`` (2.45 ns),
behind the buffer of ``test_mode`` (1.62 ns), and the worst capacitance a
placement buffer in ``link_tx`` (213 fF against 199 fF) and the retry
store's ``dout0[8]`` (28.6 fF against its own 27.6 fF).

4. Sign-off, ECO revision
=========================

The ECO script on the base's final database added 119 cells for the
patched logic (3 count, 68 gate, 6 register, 42 register input), 8 count
buffers and 15 antenna diodes, hung the six new registers on the existing
leaf ``clknet_leaf_4_clk_link_link_registers4`` and stitched them after
``u_link_tx.queue_start[6]``. ``make check-eco-cells`` counts 142 cells
added and none removed, resized or moved, against the limit of 300. Its own
extraction read -5.135 ns of setup at ss and +0.021 ns of hold at ff.

``SIGNOFF OPEN`` with 27 checks passed, ``frozen``, ``equiv`` and ``rtl``
among them; open are ``slack``, ``clocks`` and ``electrical``.

.. table:: Sign-off of the ECO revision against r29G

   ================================= =========================== ===========================
   Figure                            r29G                        r34
   ================================= =========================== ===========================
   Setup, link clock at ss           -5.424 ns, 1,261 endpoints  -5.137 ns, 1,325 endpoints
   Setup TNS                         -3,298 ns                   -2,827 ns
   Hold, worst corner                --                          +0.008 ns at ff
   Slew over the limit at ss         1,116 pins                  774 pins
   Capacitance over the limit        4 added gates               3 pins at ss
   Clock slew at tt                  208 ps, 29 pins             186.7 ps, 16 pins
   Router markers, DRC, LVS          none, clean, clean          none, clean, clean
   Mutants, full and control draws   83.3%, passes               93.3% (28 of 30), 85%
   Line and branch coverage          --                          97.1% and 96.0%
   ================================= =========================== ===========================

The worst path is the count loop, from ``u_link_tx.partner_free[4]`` to
``u_link_tx.partner_free[3]``: the count compare, the start decision and
the decrement in one cycle. The worst capacitance among added cells is
``u_link_tx.eco_9175`` (65.4 fF against 52.2 fF).

5. Own checks
=============

``make -k signoff-own signoff-own-eco`` ran after both sign-off runs, on
the final databases with the sign-off runs' slow parasitics. Each broken
input case failed as it must (scan cut and swap, the dropped reset, a
floorplan with the PCS pins on the north edge, an unmatched launch pattern,
301 moved cells).

.. table:: Own checks

   ===================================== ================================ =================
   Check                                 Base                             ECO revision
   ===================================== ================================ =================
   Scan shift, eight chains              pass, 13,552 flops               pass
   Four-state reset                      pass, 0 unknown control outputs  --
   Floorplan targets                     pass                             --
   Port-trace signatures                 pass                             --
   Cells added or moved                  --                               142 of 300, pass
   ``clk_link`` insertion at ss          3.541 ns against 3.5 ns, fail    3.598 ns, fail
   ``clk_link`` skew at ss               0.752 ns against 0.6 ns, fail    0.806 ns, fail
   Start decision to the retry store     -0.780 ns against +0.6 ns, fail  -0.819 ns, fail
   Start decision to the outbound store  -0.392 ns against +0.6 ns, fail  -0.440 ns, fail
   ===================================== ================================ =================

The clock check's earliest sink is ``u_link_tx.g_slot[5].stored[13]``
(2.79 ns) and its latest ``u_link_tx.may_start_acked[1]`` (3.54 ns) in the
base and ``u_link_tx.partner_free[2]`` (3.60 ns) in the ECO revision, whose
new registers hang on an existing leaf 96 um from them.

6. Not done
===========

``make views`` and ``make views-eco`` were run after the target in the same
build and wrote every view of both revisions (GDS, LEF, both netlists, the
three SDC files and the Liberty model and SPEF of each corner, each model
in a session of its own); no tool checked the views further here. No ``signoff run
--release`` was made, since neither revision passes every check.
