.. ============================================================================
.. r28_placement_trials.rst : tie cells and the CRC loop at placement
.. ============================================================================

=====================================
r28: Tie Cells and the CRC Loop
=====================================

1. Runs
=======

Two trials ran from the synthesized netlist of r24 in copies of the working
tree after commit e301689, each through placement, the clock stage and
global routing, with the flow's pinned thread counts. Both were judged at
global route against the clean build of r26, whose stages up to there equal
those of e301689.

.. table:: Trials

   ===== ======================================================================
   Trial Change
   ===== ======================================================================
   A     Every constant macro input gets a tie cell of its own at the floorplan
         stage, and the inverters and tie cells left without loads are removed
   B     A, and the 256 registers of the packet CRC loop of ``in_convert``
         (``crc_*`` and ``g_packet_crc``) held in an array in the south channel,
         below the gap of the inbound store, during global placement
   ===== ======================================================================

2. Tie Cells
============

Synthesis maps each store wrapper before flattening, so a wrapper port that
the parent ties reaches its macros through a tie cell and a ``clkinv_1``, as
one net across both halves. The floorplan stage found 54 constant macro
inputs and removed 55 cells. The worst of them, ``web0`` of the outbound
store, had reached 4.22 ns of slew with 50 diodes in r25, because a constant
net has no timing path for repair to act on.

3. CRC Loop
===========

In r25 the worst path closed the running CRC of ``in_convert`` across the
outbound store row: its registers lay from the south channel to the north
band. Trial B kept them in an array of 257 x 171 um while global placement
placed their logic, and then freed them. A placement fence was tried first
and made the placer diverge (GPL-0305) at both 0.40 and 0.25 of cell area in
the fence, and the scan flop swap lost the held places until it kept them.

The loop itself then closed locally (its registers within y 330 to 500 um),
but the 1,084 flit buffer registers that it writes followed it south and
spread from y 68 to 1,972 um. The worst path moved to the buffer read and the
mesh port's ready into ``tx_flit``, on a 0.77 pF net, and the antenna repair
took the link clock to -4.25 ns.

.. code-block:: text

    12    0.772    0.179    0.370   16.034 v place22477/X (sky130_fd_sc_hd__buf_12)
                   2.897    1.531   17.564 v u_in_convert.tx_flit[36]$_DFF_PN0_/D
                                   -4.252   slack (VIOLATED)

4. Results
==========

The table gives the link clock on global-route parasitics at ss.

.. table:: Link clock at global route

   ======================= ================ ================ ================
   Step                    r26              A                B
   ======================= ================ ================ ================
   Placement               -0.105 ns        -1.850 ns        -0.270 ns
   Clock stage             +0.052 ns        -0.586 ns        +0.019 ns
   First global route      -2.531 ns        -2.923 ns        -5.405 ns
   After repair            -1.027 ns        -1.675 ns        -1.309 ns
   After antenna repair    -1.460 ns        -1.662 ns        -4.252 ns
   ======================= ================ ================ ================

In trial A the worst path at placement was again the CRC loop, from
``crc_region[0]`` to ``g_packet_crc[2].crc[10]`` (-1.850 ns): the 55 removed
cells changed the placement enough to move the loop, as random placements
of one netlist would. Its global route ended 0.20 ns behind r26, with the
same paths. Trial B is not kept. Trial A is kept for the cause that it
removes, and the next whole build gives its routed figures. The CRC loop
stays the block's most sensitive path to placement.
