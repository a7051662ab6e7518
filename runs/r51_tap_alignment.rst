.. ============================================================================
.. r51_tap_alignment.rst : clock tap alignment on the routed database
.. ============================================================================

===============================================
r51: Clock Tap Alignment on the Routed Database
===============================================

1. Build
========

Run r51 is the build of record of the layout inputs of commit addfa39
(the ECO revision's are a65d1f9's). Through the closing round those inputs
are run r49's (2643aff): the commits since add the alignment stage
(``flow/lib/align.tcl``, ``flow/srio_bridge/align.tcl``), point the
finishing stage at its database and change documents. The run was made in
a clean clone into which run r49's databases through the closing round were
copied; their hash files, written again from the clone's inputs, came out
equal to r49's, so ``make final`` started at the alignment stage. ``make
eco-final``, both sign-off runs with ``--record`` and ``make -k signoff-own
signoff-own-eco`` followed.

2. Alignment Stage
==================

The clock stage aligns the taps of ``clk_link`` on placement estimates. On
run r49 those put single taps from 0.42 ns early to 0.26 ns late against
sign-off extraction, while the closing round's own extraction came within
0.01 ns of it at every tap:

.. table:: Latest sink of each of the 155 taps, sign-off extraction less another estimate (run r49)

   ================================== ========== ============
   Estimate                           Mean       Std. dev.
   ================================== ========== ============
   Clock stage, placement             -0.168 ns  0.112 ns
   Global route                       -0.137 ns  0.184 ns
   Routing stage, own extraction      +0.040 ns  0.070 ns
   Closing round, own extraction      +0.011 ns  0.010 ns
   ================================== ========== ============

The stage (``doc/flow.rst`` section 8.1) reads the closing round's
extraction and moves whole taps by one ``clkbuf_4`` pad buffer at a time,
within guards on the setup and hold slack of the paths that each tap's
sinks launch and capture, then repairs hold, routes again and measures
again for a second round. Its log on r49's closing database:

.. code-block:: text

   align: round1 155 taps, latest sink 3.824 ns, earliest 3.091 ns, skew 0.733 ns
   align: round 1 target 3.669 ns (block 3.450 ns), earliest allowed 3.124 ns
   align: round 1 latest sink once the late taps are in 3.818 ns
   align: round 1, 16 taps moved, 0 pad buffers removed, 17 added
   align: round 1, 85 cells added by hold repair
   align: round2 155 taps, latest sink 3.847 ns, earliest 3.090 ns, skew 0.757 ns
   align: round 2, 3 taps moved, 0 pad buffers removed, 3 added
   align: round 2, 15 cells added by hold repair
   align: after  155 taps, latest sink 3.852 ns, earliest 3.091 ns, skew 0.762 ns
   align: after slow setup  -0.069 ns, hold   0.362 ns
   align: after fast setup   3.411 ns, hold   0.086 ns
   align: after slew violations 168, capacitance violations 1

Every move was a useful-skew move to a tap whose sinks capture worse paths
than they launch. Each came within 0.03 ns of the 0.25 ns expected for one
buffer, and the taps that did not move kept their latest sink within
0.02 ns, save the link region's gate taps, which the rerouted trunks moved
by up to +0.03 ns. Among them:

.. table:: Taps moved, by the stage's extraction (setup slack of the paths captured)

   =========================== ======= ==================== ====================
   Tap                         Buffers Latest sink          Captured setup
   =========================== ======= ==================== ====================
   ``east_gates15``            2 to 3  3.382 to 3.611 ns    -0.298 to -0.069 ns
   ``east_gates16``            3 to 4  3.495 to 3.737 ns    +0.059 to +0.290 ns
   ``link_gates13``            1 to 2  3.501 to 3.686 ns    +0.021 to +0.188 ns
   ``east_gates14``            3 to 4  3.410 to 3.646 ns    +0.085 to +0.298 ns
   ``west_south_registers1``   6 to 7  3.401 to 3.636 ns    +0.088 to +0.300 ns
   ``south_macros3``           3 to 5  3.241 to 3.686 ns    +0.138 to +0.533 ns
   ``south_macros4``           3 to 4  3.507 to 3.738 ns    +0.413 to +0.616 ns
   =========================== ======= ==================== ====================

``east_gates15`` clocks the slot gate ``g_slot[15]`` whose enable was the
base's worst path, and ``south_macros3`` the retry store's port 0, the end
of the start decision's worst path. No tap came in. The latest sinks, below
the link region's gate taps ``link_gates14`` and ``link_gates16``, capture
the start decision's paths into the slot gates' enables with +0.27 and
+0.32 ns, and one buffer less would take those below the guard; so the
ceiling stayed at 3.818 ns and insertion was not reduced.

3. Sign-off, Base
=================

``SIGNOFF OPEN``, 27 checks passed; open: ``slack``, ``electrical``, each
only under its pending rows.

.. table:: Base, run r49 against run r51

   ============================== ========================== ==========================
   Figure                         r49                        r51
   ============================== ========================== ==========================
   Setup at ss                    -0.315 ns, 18 endpoints,   -0.072 ns, 4 endpoints,
                                  1.171 ns in all            0.221 ns in all
   Hold at ff                     +0.065 ns                  +0.077 ns
   Slew misses at ss, tt          178, 0                     169, 0
   Capacitance misses             1                          1 (the same pin)
   Clock slew at tt               125.3 ps                   125.3 ps
   Insertion, skew at ss (own)    3.849, 0.739 ns            3.876, 0.765 ns
   Start decision, retry store    +0.125 ns                  +0.521 ns
   Start decision, outbound store -0.040 ns                  -0.040 ns
   Mesh and APB clock setup       +1.88, +11.94 ns           +1.88, +11.94 ns
   Power on the workload          140.2 mW                   140.3 mW
   ============================== ========================== ==========================

The worst path is still the start decision from
``u_link_tx.window_base[2]`` into the enable of ``g_slot[15]``'s gate,
whose tap the stage moved 0.23 ns later. At sign-off, against r49, the
latest sink of each tap moved by +0.180 to +0.251 ns on the 18 taps given
one buffer and by +0.445 ns on ``south_macros3``. The link region's taps
that did not move changed by -0.084 to +0.027 ns with the stage's rerouted
trunks; ``link_gates16`` and ``link_gates14``, which hold the latest
sinks, by +0.027 ns.

4. Sign-off, ECO Revision
=========================

``SIGNOFF OPEN``, 28 checks passed; open: ``slack``, ``electrical``, each
only under its pending rows. ``frozen`` passes with no change to the clock
tree or the placement: 64 cells added (57 of the patch and 7 antenna
diodes), 16 base cells resized in place, none moved or removed.

.. table:: ECO revision, run r49 against run r51

   ============================== ========================== ==========================
   Figure                         r49                        r51
   ============================== ========================== ==========================
   Setup at ss                    -0.432 ns, 32 endpoints,   -0.562 ns, 28 endpoints,
                                  3.032 ns in all            4.881 ns in all
   Hold at ff                     +0.084 ns                  +0.082 ns
   Slew misses at ss, tt          197, 0                     223, 0
   Clock slew at tt               136.8 ps                   132.8 ps
   Insertion, skew at ss (own)    3.778, 0.675 ns            3.860, 0.751 ns
   Start decision, retry store    -0.064 ns                  +0.316 ns
   Start decision, outbound store -0.202 ns                  -0.219 ns
   Base cells resized in place    29 (25 undone)             16 (13 undone)
   ============================== ========================== ==========================

The worst path is still the count loop from ``u_link_rx.rx_col_data[50]``
into ``u_link_tx.issued[9]``. Its launch and capture clocks are within
0.02 ns of r49's, and its data takes 0.15 ns more. Before its sizing in
place the revision read -0.772 ns by its own extraction (-0.777 ns in
r49), and -0.560 ns after it: the sizing found room for 16 cells against
29.

5. Own Checks and Bounds
========================

.. code-block:: text

   base: insertion   3.876 ns, limit 3.614 ns FAIL
   base: skew        0.765 ns, limit 0.792 ns pass
   base: retry    FAIL, slack 0.521 ns against a reserve of 0.600 ns
   base: outbound pass, slack -0.040 ns against a reserve of -0.093 ns
   eco:  insertion   3.860 ns, limit 3.598 ns FAIL
   eco:  skew        0.751 ns, limit 0.806 ns pass
   eco:  retry    FAIL, slack 0.316 ns against a reserve of 0.600 ns
   eco:  outbound FAIL, slack -0.219 ns against a reserve of -0.130 ns

Scan shift through all eight chains on both final databases, the
four-state reset check, the floorplan targets, the bench signatures and
the ECO cell count (64 of 300) pass. The broken inputs of the scan,
four-state, clock, start-decision, floorplan and cell-count checks failed
in the same runs, as they should.

6. Trials Not Kept
==================

Run r50 (commit d0b8768) built the clock stage from r49's placed database
with register parts of 120 in place of 240 and six final stages on each
trunk stage in place of four. Clock-stage trials on that database, by the
stage's placement estimates:

.. table:: Clock-stage trials on r49's placed database

   ============ ========== ============ ====== ========== ================ ===============
   Trial        Registers  Final stages Gates  Taps       Latest tap,      Latest tap,
                per part   per stage    per    (pads)     before padding   aligned
                                        part
   ============ ========== ============ ====== ========== ================ ===============
   r49          240        4            64     157 (481)  3.801 ns         3.765 ns
   1            120        4            64     183 (481)  3.632 ns         3.622 ns
   3            80         4            64     203 (626)  3.685 ns         3.725 ns
   4            120        4            32     220 (461)  3.581 ns         3.618 ns
   5 (r50)      120        6            64     183 (447)  3.422 ns         3.461 ns
   6            120        8            64     183 (461)  3.422 ns         3.461 ns
   7            240        6            64     157 (500)  3.735 ns         3.635 ns
   ============ ========== ============ ====== ========== ================ ===============

Run r50 was stopped in its closing round. After the timing ECO stage its
own extraction gave:

.. code-block:: text

   eco: after  slow setup  -1.040 ns, hold   0.049 ns      (r49: -0.494 ns)
   eco: after  fast setup   3.315 ns, hold  -0.151 ns      (r49: -0.007 ns)
   clock_report: earliest     2.663 ns, mean 3.106 ns, latest 3.921 ns, skew 1.258 ns

The mean sink came 0.3 ns earlier than in r49, but the link region's gate
taps ``link_gates14``, ``link_gates16``, ``link_gates18`` and
``link_gates19`` and the register tap ``link_registers7``, which the clock
stage had estimated as its latest taps and so left without a pad buffer,
came at 3.63 to 3.92 ns. The worst path ran from ``replay_onehot[4]``,
clocked at 3.869 ns, into ``issued[5]``, clocked at 2.724 ns. The
alignment stage can't bring in a tap without a pad buffer, so the clock
stage went back to r49's settings (commit c3f218f).

On r49's closing database, the stage as first written, with useful-skew
moves kept before the target (3.669 ns) and late taps brought in to the
target, took setup to -0.072 ns and the retry start decision to +0.340 ns
by its own extraction, with hold at +0.060 ns at ff; ``south_macros3``
could take only one buffer. With useful skew allowed up to the ceiling
(commit f47aa6e), the second round of the first attempt at r51 brought six
of the first round's taps back in, since the target had moved to 3.636 ns;
that attempt was stopped. Commit addfa39 brings in only taps past the
ceiling.

A fallback in the ECO revision's sizing in place, to the strongest size of
a cell's family that fits where the chosen one does not, was run on r49's
base and changed nothing: none of the 25 undone sizings had a smaller size
that fitted. It was not committed.

7. Open
=======

- Insertion misses its target and the bounds before the mends in both
  revisions (3.876 and 3.860 ns). The latest sinks hang below
  ``link_gates16`` and ``link_gates14``, which the alignment stage can't
  bring in without taking the slot gates' enable paths below its guard.
- The start decision to the retry store misses the reserve in both
  revisions (+0.521 and +0.316 ns), and to the outbound store the ECO
  revision's bound (-0.219 against -0.130 ns).
- The ECO revision's setup lost 0.130 ns against r49 and 0.334 ns against
  r46, and its slew misses rose from 197 to 223.
- The capacitance miss at ``u_retry_store.u_hi/dout0[7]``, setup and slew,
  as ``signoff/pending`` gives them.
