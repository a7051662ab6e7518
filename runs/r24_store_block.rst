.. ============================================================================
.. r24_store_block.rst : store-block floorplan routed and signed off
.. ============================================================================

======================================
r24: Store-Block Floorplan to Sign-off
======================================

1. Run
======

r24 takes the floorplan kept in r23 (trial F) through the clock stage,
global and detailed routing, the final stage and a whole sign-off run. The
stages after placement ran with the flow of commit 4728185, in a copy of the
repository, from the placed database of r23F, which the same flow rebuilds
exactly (section 4). Detailed routing ran to convergence. The bench in that
copy was the one of commit 45d5e0d, so the mutant figures of this run are
those of the earlier bench. The run was made on a machine shared with other
jobs, with the flow's pinned thread counts.

.. image:: r24_placed.png

The placed cells are drawn by unit (``scripts/unit_picture.py``):
``link_tx`` red, ``link_rx`` orange, ``tag_pool`` blue, ``in_convert``
green, ``out_convert`` purple, ``mesh_port`` cyan and ``csr_apb`` brown.
``link_tx`` lies in the link region between the outbound store's east side,
the retry store and the PCS edge, and the mesh-side units lie west, north and
south of the store block.

2. Route
========

The clock stage made 334 clock gate copies and three trunk stages over
corridors of up to 3.81 mm. Global routing ended with no overflow, with the
wiring rule on 63 trunk nets. Its repair took the link
clock from -2.536 to -0.746 ns, and the antenna repair that followed (1,402
violations) lost 0.77 ns of it again.

.. code-block:: text

   clock          wns_ns       tns_ns    failing
   clk_link       -2.536    -1191.212       1419     first global route
   clk_link       -0.746      -46.449        235     after repair
   clk_link       -1.517     -132.781        389     after antenna repair

The first detailed pass left 43,672 violations, against 53,461 in r19, and
the route reached none after 13 passes in 27 minutes. A first pass of tens
of thousands of violations shows that the flow's layer adjustments still
overstate the capacity, against the few thousand that adjustments borne out
by the router would give, but the route converges. The three
antenna rounds found 122, 20 and 13 nets and added 524, 195 and 129 diodes,
each detailed route after them ended with no violation, and 9 nets were
left. The stage took 43 minutes.

.. image:: r24_routed.png

3. Sign-off
===========

The whole sign-off run ends in ``SIGNOFF FAIL``. The table compares it with
r19, the last whole run on the earlier floorplan.

.. table:: Sign-off against r19

   ================================= =========================== ===========================
   Figure                            r19                         r24
   ================================= =========================== ===========================
   Setup, link clock at ss           -2.387 ns, 961 endpoints    -2.363 ns, 616 endpoints
   Setup TNS                         -449.5 ns                   -364.1 ns
   ``scan_out[6]`` output budget     -0.041 ns                   met
   Hold, worst corner                +0.030 ns                   -0.184 ns at tt, 38 endpoints
                                                                 at ff
   Clock slew at tt                  225 ps, 530 pins            205 ps, 19 pins
   Slew over 0.75 ns at ss           3,193 pins                  5,878 pins, 3,923 of them
                                                                 antenna diodes
   Capacitance at ss                 19 pins                     8 pins
   Router markers                    2,502                       none
   DRC, kit's deck                   399 markers in 5 rules      none
   LVS                               57 shorts                   clean
   Antenna nets                      6                           9
   Link clock insertion, skew        3.284 ns, 0.757 ns          4.163 ns, 0.999 ns
   Power on the workload             121.3 mW                    130.0 mW
   Static IR drop, VPWR and VGND     0.68%, 0.65%                0.71%, 0.75%
   ================================= =========================== ===========================

22 checks pass. ``routing``, ``drc`` and ``lvs`` fail only on their rows in
``signoff/pending``, which described r19's misses: the command reports that
nothing fails under them, and ``slack`` says the same of the row for
``scan_out[6]``. The insertion delay and skew come from
``scripts/clock_report.tcl`` on sign-off's extracted parasitics, and the
scan shift simulation and the floorplan check pass on this run's databases.

The worst setup paths now end in the packet CRC registers of
``in_convert`` (124 of the failing endpoints at global route), whose 32
registers lie on both sides of the inbound store's south channel, and in
the slot registers of ``link_tx`` (144). The worst starts at
``u_in_convert.crc_region[1]`` and reaches 0.52 pF of wire through one
``buf_16`` on its way to the four engines.

The hold misses are scan shift hops between slot registers of
``link_tx`` (``g_slot[8].stored[19]`` to ``g_slot[7].stored[22]/SCD``),
whose gates are clocked differently on the routed wires than their
estimate. The clock is late in the link region: the latest sink is a slot
register at 4.163 ns, and the earliest a PCS receive register at 3.164 ns.
The slot gates drive 26 registers each through a tree of their own, which
the gate copies of this run do not split.

Most slew misses are antenna diodes on long nets, and the largest are the
``web0`` pins of the outbound store (4.4 ns), a net from ``out_convert``
that reaches both halves' west sides. The nine antenna nets are met4 wires
into ``din0`` of the read table, which now lies at the south-west corner,
1 mm from ``out_convert`` in the north channel.

The start decision's slack on the routed database at ss, with sign-off's
extracted parasitics, is -0.140 ns to the retry store's address and
controls (``u_retry_store.u_lo/addr0[7]``) and -0.112 ns to the outbound
store's read address (``u_out_store.u_lo/addr1[0]``), so the 0.6 ns ECO
reserve is not kept.

4. Repeatability
================

Each stage was built twice from one input at the pinned thread counts and
the results compared as DEF. Synthesis and the floorplan and placement
stages repeated exactly (r22's flow), the clock stage repeated exactly
(r23A's flow), and the global route stage repeated exactly, timing repair
and antenna diodes included (this run's flow, reported slack equal to the
last digit). The detailed route stage of this run, repeated from its global
route database at 12 threads, gave the same violation count after every
pass and an identical DEF, wires included. Every stage of the flow thus
repeats at its thread count. r15 and r16, whose detailed routes differed,
were built from different copies and commits, so their inputs to the
detailed router need not have been equal, although their global routes
reported the same figures.

5. Clock Trial
==============

After the run, the clock stage was built once more on the placed database of
r24 with every clock gate over more than 9 registers repeated for each 8, so
that no gate drives a tree. It made 780 gate copies and 810 alignment
buffers (334 and 569 in r24), and the latest sink on placement estimates
moved from 3.81 to 4.08 ns, because the latest tap is a part of 220 ungated
link-region registers, not a gated one. Splitting the gates further does
not shorten the tree. The trial is not kept.

6. Not done
===========

- The timing ECO stage stays off; the routed database passed through.
- Gates over the slot registers are not split, and the slot writes still
  end the start decision's cycle.
- The hand-off views were not built from this database.
