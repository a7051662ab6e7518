.. ============================================================================
.. r40_gate_copies.rst : sign-off build of e172061 and clock gate copies
.. ============================================================================

============================================================
r40: Sign-off Build of e172061, Clock Gates Without Trees
============================================================

1. Build
========

``make signoff`` was started from a clean clone of commit e172061, the
design inputs of r39 with a recovery from DRT-1231 in every detailed route.
Every database through global route and the routed extraction before the
timing ECO stage repeated r39's figures (global route -0.874 ns, routed
extraction -1.152 ns at ss, 352 endpoints).

The timing ECO stage stopped on DRT-1231 again, in the third pass of its
first antenna round, at the same pin as in r39. The recovery took the wires
off that pin's net (``net29045``, a reset net of ``link_rx``), routed it
globally and ran the detailed route again in the same session.

.. code-block:: text

   [ERROR DRT-1231] Pin u_link_rx.decode_restart\[0\]$_DFF_PN0_/RESET_B does not have access point
   route: DRT-1231 on u_link_rx.decode_restart\[0\]$_DFF_PN0_/RESET_B, net net29045 routed again (recovery 1)
   [INFO DRT-0199]   Number of violations = 145.      (passes 3 to 64, and the two rounds after)

The router never cleared the 145 violations (130 shorts and 15 spacing
errors between many nets of ``link_tx``), so the router's state after the
error is not fit for a second route in the same session. The stage saved a
database with these shorts and one antenna net, and read -0.718 ns on the
routed extraction after repair (208 endpoints, 416 slew misses). The ECO
revision then stopped in ``flow/srio_bridge/eco.tcl``, because some of the
eight registers that the patch adds have no reset pin and the script read
that pin's net. No sign-off run was made.

2. Antenna Rounds as Fresh Routes
=================================

Every wire end inside a pin on a gcell line can meet a worker edge, because
later passes shift the workers by one to six gcells, while the check before
the ECO's route read only the lines of the first pass. An antenna round now
takes the wires off the diodes' nets and off every net that ends on a gcell
line inside a pin whose access points all lie across it, and routes them
globally and in detail. Run on r40's database after the ECO's detailed
route (``5_3_eco_drt.odb``), it gave the figures below.

.. table:: Antenna rounds on r40's routed ECO database

   ===== ============== =============== ======================
   Round Antenna nets   Nets on edges   Router violations
   ===== ============== =============== ======================
   1     43             1,477           0 after 6 passes
   2     13             954             0
   end   0              --              --
   ===== ============== =============== ======================

3. Clock Gates Without Trees
============================

At the clock stage the slot gates of ``link_tx`` were clocked 1.3 ns before
the registers in ``link_rx`` that launch their enables (2.53 ns against
3.81 ns), because a tree of two levels hung below each gate. The gated trees
also held the latest sinks (4.192 ns), and every other tap was padded to
them. In trial T1 every clock gate over more than nine registers or 80 um
is repeated until each copy drives its registers directly, as the gates
already did that had few registers close together. The trial ran the clock
stage and global route on r40's placed database.

.. table:: Clock stage and global route at ss, r40 against trial T1

   ==================================== ============== ==============
   Figure                               r40            T1
   ==================================== ============== ==============
   Clock gate copies                    485            2,357
   Tree nets                            862            60
   Alignment buffers                    674            539
   Clock stage WNS                      +0.046 ns      +0.088 ns
   Insertion (own check)                4.192 ns       3.754 ns
   Skew (own check)                     0.597 ns       0.614 ns
   Global route after repair round      -0.040 ns      -0.158 ns
   Global route after antenna repair    -0.874 ns      -0.141 ns
   Failing endpoints, TNS               163, -33.9 ns  28, -1.19 ns
   ==================================== ============== ==============

T1's misses at global route are spread over the start decision (a slot
register and ``addr1`` of the outbound store), the packet CRC loop and the
link-release flop into ``tx_flit``, none worse than 0.141 ns. The latest
sinks are now the link region's register taps (3.62 ns before alignment),
and the earliest the slot registers behind their gate copies. The skew is
set by the first alignment buffer, which adds 0.42 ns, so a tap that is
0.40 ns early stays unpadded. T1 was kept (commit 0834efe).

Trial T2 let the alignment take buffers out again where a tap ended late
against a target that had fallen. It took none out, because the link
region's register tap that sets the target was not padded, and it gave T1's
database. It was not kept.

4. ECO Revision on r40's Base
=============================

With the reset fix, the ECO script was run by hand at 4 router threads on
r40's final database, the one with the 145 shorts, to try the ECO on a
routed hook base. It is a trial of the script, not a build of the ECO
revision.

.. code-block:: text

   eco_patch: 12 hook cells, each with one tied pin moved onto the count
   eco_patch: 21068 endpoints compared on 65536 patterns, 485 only in the base (clock-gate copies and new register pins), 0 differ
   eco: 56 cells added, 8 of them registers
   eco: registers on leaf clknet_leaf_25_clk_link_link_registers4 (13 sinks), 99 um from them
   eco: 38 nets with changed pins routed again, 94 nets touched

.. table:: ECO trial on r40's final database at ss

   ===================================== ============ ============
   Figure                                Base         ECO trial
   ===================================== ============ ============
   Setup, clk_link                       -0.662 ns    -0.760 ns
   Start decision from not_blocked       +0.112 ns    +0.067 ns
   Count loop, own registers             --           +4.146 ns
   Hold at ff                            +0.044 ns    +0.045 ns
   ===================================== ============ ============

The ECO replaces only the twelve hook cells and adds 56 cells, its count
loop ends at its own registers with 4.1 ns to spare, and the start decision
loses 45 ps. In r34 the ECO had re-derived the decision's cones and missed
by 5.137 ns.

5. Not Done
===========

The routed and final figures of T1, the ECO revision and the sign-off run
belong to run r41.
