.. ============================================================================
.. r11_first_route.rst : link clock tree to targets, first detailed route
.. ============================================================================

=====================================
r11: Clock Tree and First Route
=====================================

1. Run
======

The clock stage of commit 7c7f3bc and the routing stages of commit 89f71d1
were run on the r09 placement (the RTL of ce38cf6). Each stage restarted
from the database of the one before.

2. Clock Tree
=============

The tree of r10 spent 2.3 to 2.7 ns in the trunk. Its ``clkbuf_16`` root
drove seven inverters (0.29 pF) in 0.55 ns with a 0.45 ns slew, every path
had five stages of 0.25 to 0.37 ns, and the tree builder put a root buffer
of its own beside each final stage. Clock gates hung in groups of up to 53
on one final inverter over 1 mm (0.50 ns slew), the SRAM clock pins of a
region on one inverter across 2 mm (0.85 to 0.96 ns slew), and the
alignment overshot its target by up to 0.27 ns.

The trunk now shares its first stage per corridor and has three stages,
the builder's root buffers are removed, gates hang on final stages in parts
of 16 to 64, each SRAM clock pin has its own ``clkbuf_8``, and alignment
measures every part again after each round (``doc/flow.rst`` section 7).

.. code-block:: text

   clock_report: clk_link at ss, 12470 sinks (14 macro clock pins)
   clock_report: insertion   3.255 ns, limit 3.500 ns pass
   clock_report: skew        0.545 ns, limit 0.600 ns pass

.. table:: Clock stage, before and after

   ============================ ========= =========
   Figure                       r10       r11
   ============================ ========= =========
   Insertion delay at ss        4.53 ns   3.26 ns
   Skew at ss                   0.80 ns   0.55 ns
   Alignment buffers            125       38
   WNS link after repair        +0.071    +0.056
   Hold after repair            +0.039    +0.050
   ============================ ========= =========

3. Global Route
===============

With the clock rule on the 73 trunk nets and adjustments of 0.5, 0.35, 0.1
and 0.05 on met1 to met4, global routing ended with no overflow in about
6 minutes. The slack on routed wires was again far below the placement
estimate, and repair recovered most of it. Antenna repair then added 84
diodes and 36 jumpers, which cost about 0.24 ns.

.. code-block:: text

   clock          wns_ns       tns_ns    failing
   clk_link       -2.149     -658.138       1198    routed, before repair
   clk_link       -0.419      -25.689        186    after repair
   clk_link       -0.655      -75.724        476    after antenna repair
   clk_mesh       -0.055       -0.055          1
   worst slack min 0.055

The worst path after antenna repair runs from ``u_link_tx.replay_slot`` to
the slot table. One ``nand2_4`` on it drives 0.34 pF with a 1.44 ns slew,
and its capture register is clocked 0.31 ns before the launch register, as
registers behind the slot clock gates are.

4. Detailed Route
=================

The first pass at 12 threads took 13.6 minutes and left 57,204 violations,
against 81,877 with the adjustments of r10. Most are met1 shorts and
spacing.

.. code-block:: text

   Viol/Layer         li1   mcon   met1    via   met2   met3   via3   met4
   Metal Spacing        0      0  13044      0   1437   1098      0    274
   Short                0     15  23877     70   3519   4251      3    608
   [INFO DRT-0199]   Number of violations = 57204.   pass 0
   [INFO DRT-0199]   Number of violations = 35573.   pass 1
   [INFO DRT-0199]   Number of violations = 34030.   pass 2
   [INFO DRT-0199]   Number of violations = 13300.   pass 3
   [INFO DRT-0199]   Number of violations = 6545.    pass 4
   [INFO DRT-0199]   Number of violations = 3925.    pass 5
   [INFO DRT-0199]   Number of violations = 2548.    pass 6
   [INFO DRT-0199]   Number of violations = 2063.    pass 7
   [INFO DRT-0199]   Number of violations = 1437.    pass 8
   [INFO DRT-0199]   Number of violations = 1202.    pass 9

Each pass took 13 to 24 minutes, and the last ones gained little while
their threads sat mostly idle (60 minutes of processor time in 19 minutes
on 12 threads). The route was stopped after pass 9, 2 hours and 45 minutes in,
so there is no routed database, no GDS and no sign-off run from r11.

5. Diagnosis
============

The picture of the globally routed database (``r11_global_route.png``) shows
the logic packed into dense islands at the placement density of 0.55, while
much of the north-east and east stays empty. The standard cells, with taps
and buffers, take about 0.89 mm2 of about 3.9 mm2 of free rows, so the
islands hold most of the met1 demand in a quarter of the area. They are
the likely place of the met1 shorts, but the router's marker positions were
not read, because its report is written only when the route ends.

The kit's KLayout deck was run once, through ``signoff run --only drc`` and
``--only lvs``, on the r10 database after global route, with fill and a GDS
but without detailed wires. The deck took 49 minutes and Magic's extraction
26 minutes. The deck found 8 ``npc.2`` markers, each where an ``and2_0``
abuts an ``o21ai_0`` or a ``buf_1``. The flow keeps only ``conb_1`` apart
from its neighbors so far. LVS found only the opens of the missing wires.

6. Not Done
===========

Detailed routing, antenna repair on detailed wires, the finishing stage,
the GDS, the sign-off run and the project's checks on the final database
were not reached. A lower placement density and padding for ``and2_0`` are
the next changes (run r12).
