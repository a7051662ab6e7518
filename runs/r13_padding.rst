.. ============================================================================
.. r13_padding.rst : cell padding trials, repair order at global route
.. ============================================================================

=====================================
r13: Cell Padding and Repair Order
=====================================

1. Run
======

Run r11 routed slowly in dense islands of logic (``r11_first_route.rst``),
and run r12 showed that a lower placement density overflowed global route
in the channels. These trials keep the density at 0.55 and add padding:
``gpl_padding`` sites each side of every cell in global placement, and
``cell_padding`` sites in each legalization (``set_cell_padding`` in
``flow/lib/common.tcl``). All start from one synthesis and one floorplan of
the frozen RTL made with the flow of commit 0b4c54a, and ran at 4 threads
each, side by side, in copies of the repository with only the settings
named below changed. Variant B is the setting of commit 0b4c54a and was
carried on to the first full pass (``r14_first_pass.rst``).

2. Placement and Clock Tree
===========================

Local density is the standard-cell area (taps left out) in 50 um squares
of the clocked database, over the squares that hold cells.

.. table:: Variants, placement to global route

   ======= ====== ====== ========== ========== ========== ========== =============
   Variant gpl    dpl    WNS place  WNS clock  Density    Density    GR overflow
           pad    pad    (ns)       (ns)       p1         max        (edges)
   ======= ====== ====== ========== ========== ========== ========== =============
   C       0      0      -0.186     +0.056     0.76       0.84       0
   B       0      1      -0.207     +0.088     0.74       0.85       0
   A       1      1      -0.200     +0.009     0.68       0.78       63
   D       2      1      --         --         --         --         165
   E       3      2      --         --         --         --         not finished
   ======= ====== ====== ========== ========== ========== ========== =============

Variant C repeats the settings of r11 and gave the same placement and
clock-stage slack as r11 (+0.056 ns, hold +0.050 ns). Padding in
legalization alone (B) keeps the global placement, and so its local
density, and leaves two free sites between neighbors. Padding in global
placement (A, D) spreads the islands, and global route then overflowed. All
63 overflowing edges of A lie between x = 524 and 545 um and y = 1138 and
1504 um, at the east edge of the read table, where port 1's address pins
are, and 18 of them have no capacity at all. D still had 165 after 100
extra rounds, and E was stopped in its extra rounds.

3. Repair at Global Route
=========================

With this machine's OpenROAD, antenna repair at a ratio margin of 30 found
about 1,300 violations and added some 5,500 diodes and 330 jumpers in five
rounds, where r11 had added 84 diodes and 36 jumpers.

.. code-block:: text

   clock          wns_ns       tns_ns    failing
   clk_link       -2.149     -658.138       1198    C, routed, before repair
   clk_link       -1.420      -33.322        179    C, after timing repair
   clk_link       -1.414      -35.638        215    C, after antenna repair
   clk_link       -2.262     -689.800       1213    B, routed, before repair
   clk_link       -0.857     -102.881        513    B, after timing repair
   clk_link       -4.453     -237.144        552    B, after antenna repair

In every variant the slack after a repair was far worse than the repair's
own last figure (-0.17 ns in C), once the repair's buffers were legalized
and their nets routed again. The worst paths run through nets of a few
loads within 150 to 300 um that the incremental route sent on detours of
1.5 to 5 mm through the crowded middle-east region: a ``nor2_8`` in the slot
logic of ``link_tx`` drove 0.35 pF at 1.9 ns of slew in C and 0.85 pF at
4.6 ns in B.

Three changes of the repair were tried on B's placement, with a clock stage
that also put the SRAM clock pins two to a final stage and gave ``clk_apb``
a root buffer beside its port (B2 to B4; that clock stage met the SDC's
0.75 ns slew at the SRAM clock buffers and the ``clk_apb`` port, and left
clk_link at -0.133 ns after the clock stage; it is not committed):

.. table:: Repair order trials

   ======= ========================================== =====================================
   Trial   Order                                      Result
   ======= ========================================== =====================================
   B2      two rounds of repair, then antennas        -1.194 ns after round 1, -7.684 after
                                                      round 2, -7.776 after antennas
   B3      antennas first, then repair                stopped: GRT-0183, heap underflow on
                                                      ``clk_link_middle_east_spread_gates1``
   B4      one round, antennas, a second round        -1.194 after round 1, -1.228 after
                                                      antennas, then stopped: EST-0104
   ======= ========================================== =====================================

.. code-block:: text

   [ERROR GRT-0183] Net clk_link_middle_east_spread_gates1: heap underflow during 3D maze routing.
   [ERROR EST-0104] inconsistent parasitics state

The flow keeps one round of repair followed by antenna repair, the order
of r11, now written as a list of rounds in the block's settings.

4. Detailed Route
=================

On B's globally routed database, the first detailed-route pass took 7.8
minutes on 12 threads (13.6 in r11) and left 50,931 violations (57,204 in
r11), still mostly met1 shorts and spacing. This run was stopped in its
second pass so that the route could be bounded (section 5).

5. Decisions
============

- ``cell_padding`` 1 and ``gpl_padding`` 0 (commit 0b4c54a).
- Detailed routing stops after six passes and one antenna round of one
  pass (commit 26e3765), so that it always ends in a database and leaves
  time for the whole sign-off run. The violations it leaves are listed by
  sign-off.
- The SRAM clock grouping and the ``clk_apb`` root buffer wait for a run
  whose repair at global route is sound; the four SRAM clock buffers of the
  middle-west region and the ``clk_apb`` port stay over the SDC's slew
  limit until then.
- The crowding of the middle-east region, which makes the incremental route
  detour, needs the floorplan's or the placement's attention: the local
  density there, not the overall utilization, is what the router meets.
