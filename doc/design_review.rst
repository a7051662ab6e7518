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
   R8    The ECO could not gate a replay without each medium   The priority of each outstanding packet is   ECO bench runs ``eco_counts`` and
         outstanding packet's priority                         held beside its start address                ``eco_switch`` (run r34)
   R9    The ECO reserve of 0.4 ns was less than one  high     Start condition ends in a 2-input AND;       Met in the base: ``make
         gate at ss                                            reserve 0.6 ns                               check-start-final`` on run r52 gives
                                                                                                            +0.845 ns to the retry store and
                                                                                                            +0.724 ns to the outbound store
                                                                                                            against +0.6 ns. Open in the ECO
                                                                                                            revision (run r51: +0.316 and
                                                                                                            -0.219 ns), and synthesis merges
                                                                                                            the 2-input ANDs into the start logic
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

3. Floorplan Review
===================

The floorplan of ``plan.rst`` section 9 replaced the two macro rows of the
first floorplan. It was reviewed in the same way, by a reviewer who had no
part in it and got only the requirements and the plan. The reviewer worked
the macro pins, channel counts, pin sides, clock trunk and the start
decision's wires through the plan by hand from the SRAM and technology LEF
files. The faults found are listed below with their fix and the run that
covers each. The read table was then moved from mid-height to the
south-west corner (run r23), which the review did not see.

.. table:: Floorplan review findings

   ===== ============================================ ======== ============================================ =================================
   Id    Failing case                                 Severity Fix                                          Cover
   ===== ============================================ ======== ============================================ =================================
   F1    The macro table put every port 1 address     medium   Pins listed in section 9.2. The outbound     Start-decision slack to the
         pin on the port's data edge, but                      store's ``addr1[8:7]`` face the north        outbound store on the routed
         ``addr1[8:7]`` of a 2 kB macro lie on the             channel about 1 mm from the link region,     database (run r24)
         opposite edge, 2.7 mm from the east strip             and the budget names them (F6)
   F2    Drivers within 10 um of the SRAM address     medium   The soft blockages act on global placement   Sign-off electrical check
         pins fall inside soft blockages                       only, so repair places the drivers; the      (``[[timing.macro_pin]]``
                                                               pins stay under ``[[timing.macro_pin]]``     pins), run r24
                                                               at the SDC's 0.75 ns, and the 10 um rule
                                                               is dropped from the plan
   F3    The link region reaches the north-east       medium   None. The insertion delay is measured on     Open. ``make check-clock-final``
         corner, 4.8 mm of wire from the clock                 the routed database instead of taken from    of run r52 gives 3.624 ns of
         pins, beyond the 3.5 ns budget's 4.6 mm               the 4.6 mm budget (section 9.4)              insertion and 0.981 ns of skew
                                                                                                            against 3.5 and 0.6 ns
   F4    Middle channel undercounted (146 nets)       low      159 nets, 56% of the met3 tracks             Global route without overflow
                                                                                                            (run r24)
   F5    Retry channel given as 129.96 um, the        low      Positions to 0.01 um (560.54); trunk added   ``scripts/check_floorplan.py``
         trunk left out of its count, 11 nets west             to the count; the table left mid-height      (130.0 um bus channel)
         of the table where there are 9
   F6    The start-decision budget named only the     low      Budget row names both stores and the         Run r24
         retry store's address                                 outbound ``addr1[8:7]``
   F7    The 60 um channel minimum had no source      low      Stated with the 130 um bus channel rule      ``scripts/check_floorplan.py``
                                                               from the plan's floorplan
   F8    Utilization given as 45.5% where the         low      45.1% by the derivation, 45.7% for the       ``make check-floorplan``
         derivation gives 45.1%                                current netlist at the floorplan stage
   F9    Tag pool given 14,600 and 14,450 cells and   low      14,641 cells and 89 nets, counted on the     Synthesis of run r22
         70 nets, with 46 in the table                         netlist of run r22
   ===== ============================================ ======== ============================================ =================================

The reviewer also worked cases that held: the macros fit without overlap
with the channel widths of section 9.3, every used data edge faces the unit
that the plan gives it apart from F1, the track counts reproduce, the pin
sides match the requirements, three trunk stages of at most 1.3 mm reach
every tap, and the start decision keeps 1.0 to 1.9 ns of margin over a
wire of up to 2.7 mm at 0.40 to 0.56 ns/mm.

4. Start Decision Review
========================

The amendment of ``plan.rst`` section 6 that moves the CRC-5 check ahead of
the PCS input register and holds the replay candidate one-hot was reviewed
by a reviewer who had no part in it and got only the requirements and the
plan. The findings are listed below with the fix and the run that covers
each. The registered ``room`` term of the same section was added after the
review and has not been reviewed.

.. table:: Start decision review findings

   ===== ============================================ ======== ============================================ =================================
   Id    Failing case                                 Severity Fix                                          Cover
   ===== ============================================ ======== ============================================ =================================
   A1    One verdict for a word that can hold two     high     One verdict per 32-bit column; the plan now  Bench signatures (run r35).
         control symbols, and no statement of where            states that a symbol fills bits 23:0 of one  Open: no run sends a bad CRC-5 in
         a symbol lies or whether it spans words               column and never spans two words             column 1 or beside a good symbol
   A2    Verdict not tied to the register's reset     high     Verdict in the same register as the column,  Four-state reset check and bench
         and idle substitution                                 computed from the kind after the idle        signatures (run r35)
                                                               substitution, reset to 0
   A3    Replay candidate could change in the         high     The registered candidate serves only         Bench runs ``retry`` and
         decision cycle                                        waiting packets; a restart in the retry's    ``recovery`` (run r35)
                                                               own cycle keeps the lookup by ackID
   A4    Binary and one-hot slot copies may drift     medium   Both written in one register block from one  One bench pass with an assertion
                                                               next value; the one-hot resets to bit 0      of equality at every edge, not
                                                                                                            kept in the bench (run r35)
   A5    The ECO patch and script assume the old      medium   The patch applies to the new base (with      Open (ECO hook not yet in the
         structure                                             offsets); the start ANDs are still merged    base netlist)
                                                               by synthesis
   A6    RTL change after the freeze without a        medium   Reasons from the timing reports named in     Bench signatures of e15ebf1 held
         report behind it                                      the commit; port trace kept                  (run r35)
   A7    No test for the moved check                  medium   Listed as a bench gap                        Open
   A8    PCS input register, receive register and     medium   One register, ``rx_col_*`` in ``link_rx``,   Plan text
         PCS registers could be read as two stages             named as the register of edge 0
   A9    Input path figure covered only the parity    low      Budget restated with buffer and compare,     PCS input paths at placement
                                                               about 3.5 ns of 6.84 ns                      (run r35)
   A10   Wire to ``addr1[8:7]`` of the outbound store medium   None yet                                     Open
         is about 2.6 mm, not 1 mm
   A11   Placement of the one-hot flops not stated    low      None                                         Open
   ===== ============================================ ======== ============================================ =================================
