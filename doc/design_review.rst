.. ============================================================================
.. design_review.rst : review findings on the plan and their cover
.. ============================================================================

=====================================
srio_bridge Design Review
=====================================

1. Scope
========

The plan was reviewed before any design work, against the requirements only,
by reviewers who had no part in it. They worked concrete cases through the
plan and reported only faults they could show. A second reading of the plan
added six more cases (S1 to S6), each checked against the design as built. Every fix below is in the specification
(``plan.rst``, ``interface.rst`` and ``units.rst``), and no requirement was
eased.

2. Findings
===========

The table below gives each failing case, its severity, the fix, and the test
or run that covers it. Bench runs are named ``test=NAME`` (``testbench.rst``).

.. table:: Review findings

   ===== ============================================ ======== ============================================ =================================
   Id    Failing case                                 Severity Fix                                          Cover
   ===== ============================================ ======== ============================================ =================================
   R1    Stores and link queue first-come for all     high     VC n carries priority n, a response takes    ``test=full`` (deadlock case),
         packets: a RESPONSE waits behind retried              its request's priority plus one, a region    message model
         NWRITEs on both sides, so two partners                and a queue per priority, highest priority
         deadlock                                              first
   R2    ``in_convert`` kept one VC busy, so inbound  high     Up to one packet per priority region at a    ``test=workload`` (inbound rate)
         ran at about half rate                                time, flits interleaved
   R3    A packet cut off by packet-retry left an     high     Retry-store writes stop where the replay     ``test=retry``, pipeline model
         incomplete copy in the retry store                    read starts; the packet is withdrawn and
                                                               resent from the outbound store
   R4    The NWRITE figure rested on an unstated PCS  medium   ``nwrite_cycles`` is the block's own rate    ``test=workload``
         assumption                                            with ``pcs_tx_ready`` high; paced and mesh
                                                               figures reported beside it; skid register
   R5    A link reset left a mesh packet open on its  high     Packet-open flag per output VC kept through  ``test=reset_link``
         output VC                                             the reset, closed by a bad-CRC tail before
                                                               the next head; kept enables gated by
                                                               ``link_active``
   R6    Responses owed before a link reset, or late, high     Tag states free, outstanding and stale; a    ``test=tags``, ``test=reset_link``
         reached the wrong requester                           response is forwarded only for an
                                                               outstanding tag; pool cleared only at a
                                                               power-up reset
   R7    The CSR toggle handshake repeated or         high     Four-phase level handshake reset to 0 on     ``test=reset_link``,
         invented an access after a one-sided reset            both sides; an overtaken access ends with    ``test=reset_apb``
                                                               ``apb_pslverr``
   R8    The ECO could not gate a replay without each medium   The priority of each outstanding packet is   ECO revision run (not yet built)
         outstanding packet's priority                         held beside its start address
   R9    The ECO reserve of 0.4 ns was less than one  high     Start condition ends in a 2-input AND;       Start-decision slack, run r05 (+0.87
         gate at ss                                            reserve 0.6 ns                               ns to the retry store, +0.32 ns to the
                                                                                                            outbound store); sign-off run r14
                                                                                                            times it on routed wires, where
                                                                                                            clk_link misses by 2.04 ns (its start-
                                                                                                            decision paths not read out)
   R10   The retry-store channel had to carry a       medium   Store-bus channels at least 130 um, holding  ``scripts/check_floorplan.py`` (channel
         130-net bus in 60 um                                  only the store's drivers                     widths); no global-route overflow in
                                                                                                            runs r10, r11 and r14
   R11   SRAM address pins' 0.04 ns slew limit is     high     A strong driver within 10 um of each pin;    Sign-off electrical check of run r14
         unreachable by buffers at ss                          remaining pins under                         (152 listed SRAM pins held to 0.75 ns;
                                                               ``[[timing.macro_pin]]``                     the check fails on detoured nets,
                                                                                                            worst an SRAM ``csb1`` at 5.79 ns),
                                                                                                            ``scripts/check_floorplan.py``
   S1    Retried priority 0 packets fill the retry    high     Retry store split into a region per          ``test=full`` (deadlock case),
         store and the window, so a priority 1                 priority; a priority p packet starts only    message model
         response never starts                                 while fewer than 28 + p are outstanding
   S2    A replay right after a whole new packet      high     A replay read starts only after the last     ``test=retry`` (replay after a
         collides with that packet's last retry-store          retry-store write of a whole packet          whole packet), pipeline model
         write
   S3    A tag is reissued while its timed-out NREAD  high     A stale tag's release ages only after the    ``test=tags``
         is still queued, so a read gets another               NREAD is acknowledged or deleted by a link
         read's data                                           reset
   S4    After a link reset alone, the ackIDs no      high     Expected inbound ackID kept through a link   ``test=reset_link``, message model
         longer match the partner's                            reset; link-request/input-status first,
                                                               next ackID from the link-response
   S5    Asynchronous assertion of ``rst_link_n``     high     Staged link reset: ``link_active`` falls at  ``test=reset_link`` (several phases);
         corrupts kept pointers and tags                       an edge, the logic is reset an edge later    zero-delay simulation cannot show
                                                                                                            the hazard itself
   S6    Reads outstanding at a link reset never get  high     Every outstanding tag is expired at the      ``test=reset_link``
         a response or an error                                reset and gets its error response
   ===== ============================================ ======== ============================================ =================================
