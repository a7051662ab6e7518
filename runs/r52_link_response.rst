.. ============================================================================
.. r52_link_response.rst : link-response mend, new layout from synthesis
.. ============================================================================

==================================================
r52: Link-Response Mend, New Layout from Synthesis
==================================================

1. Build
========

Run r52 is ``make final`` of commit df628f9 in a clean clone, built from
synthesis with no database reused, then ``make gds``, ``make eco-final``,
the base's sign-off run with ``--record`` and its own checks, on the bench
and signatures of commit 07f002a. The sign-off run was still in its DRC
check when this record was written, so ``runs/signoff.csv`` does not yet
hold its figures. Its layout
inputs differ from run r51's (addfa39) only in ``rtl/link_tx.sv`` and the
ECO patch, which carries the same change at its new line numbers. The flow,
the constraints and the settings of every stage are r51's.

2. RTL Mend
===========

A link-response was taken only when its ackID fell among the packets counted
in ``sent_count``. After a link-response that answered an earlier
link-request, the packets waiting to be sent again were not counted, so the
partner's answer to the latest link-request, which reported them as
received, was refused, and link-request followed link-request until a
reset. The packets left by such a link-response were also given new ackIDs
in priority order, and the partner's later packet-retry, packet-accepted and
link-response, which name their first ackIDs, then retired the wrong packet:
one write was delivered twice and another lost.

``link_tx`` now takes any ackID from ``window_base`` to the end of the held
run, and counts link-requests sent less link-responses received
(``requests_owed``, two bits, saturating). A link-response taken with more
than one link-request unanswered sets ``in_order``: the packets it leaves
keep their ackIDs and are sent again in ackID order, a packet-retry restarts
them in the same order, and no new packet starts while one of them waits,
until the held run is empty. With one link-request unanswered nothing
changes. Section 6.2 of ``doc/interface.rst`` states the rule.

.. table:: Phases of the ``recovery`` run added for the mend

   ============================= ====================== ======================
   Phase                         link_tx of 2318290     link_tx of df628f9
   ============================= ====================== ======================
   ``recovery_stale``            249 link-requests, no  pass
                                 packet in 1500 cycles
   ``recovery_stale_resent``     249 link-requests, no  pass
                                 packet in 1500 cycles
   ``recovery_stale_renumbered`` one write twice, one   pass
                                 lost
   ``recovery_single``           pass                   pass
   ============================= ====================== ======================

The link-response change alone, with the ackIDs renumbered as before, still
fails ``recovery_stale_renumbered``. ``recovery_single`` was added for the
mutant that sets ``response_unsure`` to 1, which the first draw left alive;
it fails on that mutant. Every recorded line of both signature files is
unchanged on the mended RTL, and the four new lines were recorded on it.
The ECO revision's ``recovery`` run passes them too. A copy of the RTL with
``FLIT_DEPTH`` 6 set in ``rtl/srio_bridge.sv`` passes the ``recovery`` run
with the mend; that copy was built by hand and is not part of CI. The
mutant draws of ``signoff run --only mutants`` on 07f002a's bench catch 26
of 30 and 18 of 20.

3. Layout
=========

Synthesis gave 61,017 cells (61,071 in run r51). Every stage ran as in r51,
with the figures below from each stage's own log (setup at ss by the
stage's extraction).

.. table:: Stage figures, run r52

   ====================== ================ ============ ===================
   Stage                  Setup at ss      Hold at ff   Slew, capacitance
   ====================== ================ ============ ===================
   Clock tree (estimate)  +0.086 ns        -0.007 ns    --
   Global route           -0.367 ns        +0.036 ns    --
   Timing ECO, before     -0.751 ns        -0.117 ns    4282, 7
   Timing ECO, after      -0.860 ns        +0.043 ns    198, 1
   Closing round          -0.168 ns        +0.058 ns    127, 0
   Alignment              -0.275 ns        +0.016 ns    135, 0
   ====================== ================ ============ ===================

Global routing had no overflow and detailed routing ended with no
violations. The alignment stage read a latest sink of 3.610 ns and an
earliest of 2.626 ns on the closing round's extraction, 0.21 ns earlier and
0.46 ns earlier than r51's at the same point. No tap came in, since the
latest sink was already the ceiling; the stage gave 38 taps one pad buffer
each over two rounds (26 and 13), all useful-skew moves to taps whose sinks
capture worse paths than they launch, and hold repair added 236 cells. It
ended with the latest sink at 3.599 ns, the earliest at 2.636 ns and skew
0.963 ns. The stage pads a tap only where its sinks capture worse paths
than they launch, and never for skew alone, so the early taps stayed early.

4. Sign-off, Base
=================

``SIGNOFF FAIL`` (the kit's DRC deck had not reported when this record was written). Hold at ff misses by 0.004 ns on 2 endpoints and
clock slew at tt by 36 ps on 38 clock pins (worst
``u_tag_pool.tag_busy[101]/CLK``), which no pending row covered when the
run started; setup and slew stay open under
their rows, and the capacitance row had nothing left to cover.

.. code-block:: text

   fail hold/func/ff_n40C_1v95: -0.004118 ns (at least 0), u_link_tx.g_queue[0].g_entry[8].stored[12]$_DFF_PN0_/Q
        to u_link_tx.g_queue[0].g_entry[9].stored[11]$_DFF_PN0_/SCD; 2 of 31690 endpoints miss
   fail setup/func/ss_100C_1v60: -0.29535 ns (at least 0), u_link_tx.replay_onehot[15]$_DFF_PN0_/Q
        to u_link_tx.sequence_active$_DFFE_PN0P_/D; 14 of 31752 endpoints miss, by 0.9298 ns in all
   fail slew/func/ss_100C_1v60: 135 pins over; worst u_link_tx._14562_/A 1.634 ns (at most 0.75)
   fail slew/func/tt_025C_1v80: 8 pins over; worst u_link_tx._14583_/B 1.115 ns (at most 0.75)
   fail slew/func/ff_n40C_1v95: 7 pins over; worst u_link_tx._14583_/B 0.7774 ns (at most 0.75)

.. table:: Base, run r51 against run r52

   ============================== ========================== ==========================
   Figure                         r51 (before the mend)      r52
   ============================== ========================== ==========================
   Setup at ss                    -0.072 ns, 4 endpoints     -0.295 ns, 14 endpoints
   Hold at ff                     +0.077 ns                  -0.004 ns, 2 endpoints
   Slew misses at ss, tt, ff      169, 0, 0                  135, 8, 7
   Capacitance misses             1                          0
   Clock slew at tt               125.3 ps                   186.0 ps, 38 pins over
   Insertion, skew at ss (own)    3.876, 0.765 ns            3.624, 0.981 ns
   Start decision, retry store    +0.521 ns                  +0.845 ns
   Start decision, outbound store -0.040 ns                  +0.724 ns
   ============================== ========================== ==========================

The pins over the slew limit at tt and ff are inputs of ``link_tx`` cells
driven by one net, which has not yet been examined. The hold miss is on a
scan shift path inside ``link_tx``'s descriptor queue.

5. Own Checks and Bounds
========================

.. code-block:: text

   clock_report: latest       3.624 ns  u_link_tx.waiting_count\[5\]$_DFF_PN0_/CLK
   clock_report: insertion   3.624 ns, limit 3.614 ns FAIL
   clock_report: skew        0.981 ns, limit 0.792 ns FAIL
   start_decision: retry    pass, slack 0.845 ns against a reserve of 0.600 ns at u_retry_store.u_lo/addr0[6]
   start_decision: outbound pass, slack 0.724 ns against a reserve of 0.600 ns at u_out_store.u_lo/addr1[2]

Scan shift through all eight chains on the final database passes (14,195
flops, 0 misses), and its cut and swapped chains fail as they should. The
four-state reset check, the floorplan targets, the bench signatures and
the broken inputs of the clock and start-decision checks were still running
when this record was written.

6. ECO Revision
===============

``make eco-final`` placed and routed the patch on r52's base (56 cells
added, 8 of them registers, the count registers on the leaf
``clknet_4_6__leaf_clk_link_link_registers4``), then stopped in
``flow/srio_bridge/eco_finish.tcl``:

.. code-block:: text

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.289 |     -424.0 |       -0.8 |     45 | u_link_tx.sequence_active$_DFFE_PN0P_/D
   Signal 11 received
   Segmentation fault

OpenROAD stopped in the first iteration of the sizing in place, at
-0.289 ns by the revision's own extraction. The crash has not been
examined or repeated, so the ECO revision has no final database and no
sign-off run on the mended RTL, and its figures in the README and the
pending rows are still run r51's.

7. Not Run
==========

The ECO revision's sign-off run and its own checks, for the reason above.
No hold ECO was run on the base's final database. Neither the stages after
placement nor the ECO crash were repeated in a second build.
