.. ============================================================================
.. r37_routed_build.rst : routed build H, floorplan and clock trials
.. ============================================================================

=====================================
r37: Routed Build and Layout Trials
=====================================

1. Runs
=======

r37 takes build H of r35 (the design inputs of c37c587) through detailed
routing, the timing ECO stage and the final stage with the flow of
44149c5, each stage started by hand with the flow's pinned thread counts
and address-space randomization off. Its final database was judged by the
timing group of sign-off (``signoff run --only timing``) and by the
project's own clock and start-decision checks on the slow parasitics of
that run. It is not a ``make signoff`` build, and no other group of
sign-off was run on it. Two layout trials started from H's netlist: F1, a
floorplan with the retry store in the north-east corner, and I1, a clock
stage with branch levels. Neither was kept.

2. Build H Routed
=================

The detailed route repeated r35's exactly: 49,355 violations in the first
pass and none after 15 passes (93 minutes at 12 threads). The three
antenna rounds found 130, 25 and 13 nets, and 13 nets were still open
after the last round, so the routing stage saved a database with antenna
violations. The timing ECO stage read the extracted wires as below.

.. code-block:: text

   eco: before slow setup  -2.144 ns, hold  -1.217 ns
   eco: before slew violations 5925, capacitance violations 6
   eco: after  slow setup  -1.625 ns, hold   0.341 ns
   eco: after  fast setup   3.471 ns, hold   0.007 ns
   eco: after  slew violations 703, capacitance violations 1

Global route had read -1.266 ns after its antenna round, so the loss to
the routed extraction was 0.88 ns before the timing ECO stage and 0.36 ns
after it. The table compares the final database with the release build.

.. table:: Final database at ss against r34

   ================================== ================ ================
   Figure                             r34 (68229c9)    r37 (c37c587)
   ================================== ================ ================
   Setup, link clock (sign-off)       -1.355 ns        -1.630 ns
   Failing endpoints, total           678, -243.9 ns   566, -208.8 ns
   Hold at ff (sign-off)              +0.006 ns        -0.001 ns
   Start decision, retry store        -0.780 ns        -0.174 ns
   Start decision, outbound store     -0.392 ns        -0.013 ns
   Insertion, ``clk_link``            3.541 ns         3.869 ns
   Skew, ``clk_link``                 0.752 ns         0.644 ns
   Slew over 0.75 ns at ss            548 pins         729 pins
   Clock slew at tt over 150 ps       16 pins          none
   ================================== ================ ================

The start decision gained 0.6 ns to the retry store and 0.38 ns to the
outbound store, and the test_mode selects are no longer among the slew
misses. The worst slews are now antenna diodes (1.81 ns at
``ANTENNA_7468/DIODE``), and the capacitance miss is the retry store's
``dout0[7]`` (29.75 fF against 27.56 fF). The one hold miss is a scan path
inside ``g_queue[3]`` by 1 ps.

The worst setup path runs from ``held_count`` through the queue-head test
to ``head_words``. Its last 0.93 ns are five hold buffers in a row at the
endpoint, which the timing ECO stage added on the extracted wires:

.. code-block:: text

     1    3.0778    0.1956    0.3567   15.2230 v u_link_tx._9084_/Y (sky130_fd_sc_hd__o221ai_1)
     1    3.5238    0.0455    0.2496   15.4726 v hold38126/X (sky130_fd_sc_hd__clkbuf_2)
     ...
     1    2.8942    0.0415    0.1715   16.1782 v hold37868/X (sky130_fd_sc_hd__clkbuf_2)
                                        -1.6296   slack (VIOLATED)

Hold repair on a setup-critical endpoint is the next thing to remove; the
path's logic is 12.6 ns in 30 levels, so the queue-head test also needs
a restructuring of the start decision. The next four paths end at copies of the slot
clock gates.

Global route's reload of H's database had given the clock branch nets of
the link region long met2 guides and a launch clock 1.3 ns late at
``clk_link_link_registers4_pad324`` (1.65 ns for one pad buffer). The routed
extraction gives that buffer 0.50 ns, so the late clock was an artefact of
the estimate on the reloaded guides and not a fault of the routed tree.

3. Floorplan Trial F1
=====================

F1 moved the retry store to the north-east corner (halves at y 986.76 and
1,533.30 um), lowered the store block by 190 um so that the middle channel
ends at the retry store's foot and opens into the link region below it,
put the PCS pins on the south half of the east edge, and ran the link and
east trunks along the south channel only. South channel 370 um, north
channel 561 um. The floorplan check passed, and the placed picture is
``r37_floorplan_trial.png``.

.. table:: F1 against H at placement and the clock stage

   ================================== ============= =============
   Figure                             H             F1
   ================================== ============= =============
   Placement WNS, link clock          -0.558 ns     -0.370 ns
   Placement TNS                      -0.8 ns       -2.2 ns
   Start decision to retry store      +0.781 ns     +1.632 ns
   Start decision to outbound store   +0.553 ns     +1.303 ns
   Clock stage WNS                    +0.030 ns     -0.070 ns
   Insertion, clock stage             4.055 ns      3.958 ns
   Skew, clock stage                  0.582 ns      0.583 ns
   Link trunk length to its tap       3,604 um      2,984 um
   ================================== ============= =============

The start decision gained 0.85 and 0.75 ns at placement, but insertion
gained only 0.1 ns, because the latest taps moved to the north channel,
which now holds ``g_queue`` of ``link_tx`` (1,088 registers) beside
``out_convert``. Global routing did not clear its overflow: it was stopped
after 251 extra rounds in 2 h 44 min, before it wrote a congestion report,
so the crowded place was not found. F1 was not kept, and the design
review's F3 stays open.

4. Clock Trial I1
=================

I1 put the last trunk stage of each region at the region's center and hung
the final stages on two levels of ``clkbuf_16`` branch buffers, each at the
center of its share, in place of up to 16 copies of the last stage at one
point. Every tap came later: the link region's register taps before
alignment moved from 3.30 to 3.64 ns, because each branch level costs
0.45 to 0.50 ns at ss, more than the 0.37 ns that the shorter nets saved.
The clock stage read 4.205 ns of insertion and 0.509 ns of skew. I1 was not
kept.

5. Not Done
===========

No ``make signoff`` of a commit was run, so no figure here is a sign-off of
record, and the ECO revision was not built on H. The groups of sign-off
other than timing (function, logic, layout, decks) were not run on H.
