.. ============================================================================
.. r19_clock_stage.rst : full pass with the smaller clock leaves
.. ============================================================================

========================================
r19: Full Pass with Smaller Clock Leaves
========================================

1. Run
======

This run takes the clock stage of commit 757335f (trial D of
``r18_clock_trials.rst``) through global and detailed routing, the
finishing stage and a whole ``signoff run signoff/srio_bridge.toml --record
-j 12``. Synthesis, floorplan and placement are those of r15, which the
flow rebuilds unchanged (run r16 gave r15's placement and clock-stage
figures exactly). The stages ran one by one in a copy of the repository at
that commit, with other runs on the machine.

2. Global and Detailed Route
============================

.. table:: Link-clock slack at global route (ns)

   ============================ ========== ==========
   Step                         r15        r19
   ============================ ========== ==========
   first global route           -2.262     -2.517
   after repair                 -0.857     -3.180
   after antenna repair         -4.453     -2.631
   ============================ ========== ==========

Repair reached about -0.5 ns in both runs before its buffers were legalized
and their nets routed again. The clock rule went on 104 trunk nets (73 in
r15), since each tap now serves half as many registers, and the first
antenna round added 3,592 diodes (3,643 in r15).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 53461.   first pass
   [INFO DRT-0199]   Number of violations = 1500.    sixth pass
   [INFO DRT-0199]   Number of violations = 5877.    antenna round, 293 diodes
   [INFO DRT-0199]   Number of violations = 2502.    after its five passes

The detailed route took 78 minutes and left 2,502 markers, against 1,739
in r15 and 2,022 in r16. The picture of the routed database before fill is
``r19_routed.png``.

3. Sign-off
===========

.. table:: r16 against r19 (sign-off figures)

   ============================ ============================ ============================
   Check                        r16 (r15 flow)               r19
   ============================ ============================ ============================
   clock slew at tt             245 ps, 4,149 pins over      225 ps, 530 pins over
   slew at ss                   3,737 pins, worst 5.78 ns    3,193 pins, worst 2.57 ns
   capacitance at ss            16 pins                      19 pins
   setup, clk_link at ss        -2.032 ns, 688 endpoints     -2.387 ns, 961 endpoints
   output setup at ss           -0.016 ns, ``scan_out[6]``   -0.041 ns, ``scan_out[6]``
   hold at ff                   +0.041 ns                    +0.030 ns
   antenna                      12 nets                      6 nets
   lvs                          42 shorts                    57 shorts
   routing, shorts between nets 92                           167
   drc                          272 markers in 5 rules       399 markers in 5 rules
   power on the workload        112.2 mW                     121.3 mW
   ============================ ============================ ============================

The smaller leaves took the clock pins over the tt limit from 4,149 to
530. The worst of them is in the slot logic of ``link_tx``, where the
routed clock read three times its placement estimate (225 ps against
70 ps). None of the SRAM clock buffers is over the 0.75 ns slew limit now,
where four were in r15, and ``u_out_store.u_lo/csb1`` fell from 5.78 ns to
0.90 ns. The worst slew pins are now antenna diodes on detoured nets.

The whole run ended in ``SIGNOFF FAIL`` with 22 checks passed. The
workload draws 9 mW more than in r16, in the larger clock tree.

Setup got worse by 0.35 ns. Of the 961 failing endpoints, 747 are slot
registers of ``link_tx`` and 32 are slot clock gates, so the extra leaf
buffers in that region cost the slot logic routing room. The output miss
at ``scan_out[6]`` is the path from the last register of scan chain 6, in
the north band, through twelve buffers to its pin on the south edge.

.. code-block:: text

   fail setup/func/ss_100C_1v60: -2.387 ns (at least 0),
        u_link_rx.rx_col_data[53]$_DFF_PN0_/Q to u_link_tx.g_slot[21].u_gate.u_cell/GATE;
        961 of 27948 endpoints miss, by 449.5 ns in all
   fail slew/func/tt_025C_1v80: 225.48 ps (at most 150),
        u_link_tx.g_slot[13].stored[15]$_DFF_PN0_/CLK; 530 of 13551 pins over

The project's own checks on this database: the scan shift simulation
passes on all eight chains, the floorplan check passes, and the link clock
has 3.284 ns of insertion delay and 0.757 ns of skew at ss on sign-off's
parasitics (0.795 ns in r16).

4. Full Global Route after Repair
=================================

Each repair at global route ends with an incremental route of the nets it
changed, and those nets take the detours. A copy of r19's route stage
routed the whole design again after each repair in place of the
incremental route. The first repair then reached -0.587 ns, and the full
route after it stopped on a clock tap net with the clock rule:

.. code-block:: text

   [ERROR GRT-0183] Net clk_link_middle_east_tree_gates2: heap underflow during 3D maze routing.

The trial is not committed. The same error stopped an antenna repair on a
clock net in r13.
