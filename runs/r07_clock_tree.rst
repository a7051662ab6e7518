.. ============================================================================
.. r07_clock_tree.rst : link clock tree on the r05 placement
.. ============================================================================

=====================================
r07: Link Clock Tree
=====================================

1. Run
======

The clock stage was run on the placed database of r05 (outline 2945.38 by
1963.84 um) at 4 threads, first with the committed trunk and then with the
one described in ``doc/flow.rst`` section 7. Both were measured with
``scripts/clock_report.tcl`` at ss on placement estimates, with met3 values
for clock wires. The target is 3.5 ns of insertion delay and 0.6 ns of skew.
The new tree reduces the insertion delay by 1.76 ns but still misses both
limits.

.. code-block:: text

   clock_report: clk_link at ss, 12438 sinks (14 macro clock pins)
   clock_report: earliest     3.666 ns  u_out_convert.crc_dropped$_DFF_PN0_/CLK
   clock_report: mean         4.222 ns
   clock_report: latest       4.463 ns  u_tag_pool.g_entry\[147\].stored\[4\]$_DFF_P_/CLK
   clock_report: insertion   4.463 ns, limit 3.500 ns FAIL
   clock_report: skew        0.797 ns, limit 0.600 ns FAIL

2. Diagnosis
============

The old trunk took 2.1 to 2.8 ns to reach the tap inputs. Its root
``clkbuf_16`` drove four chains over 1099 um in 0.51 ns, and each
``clkbuf_16`` stage over 1000 to 1800 um took 0.5 to 0.8 ns with slews up to
0.6 ns. The path to the east strip climbed over the retry store and came
back down, so it was 4546 um long.

.. code-block:: text

   clk_link_trunk_root      clkbuf_16  out 0.557  slew 0.427  fo 4  wire 1099 um
   clk_link_trunk_east_1    clkbuf_16  out 1.243  slew 0.393        wire 1138 um
   clk_link_trunk_east_2    clkbuf_16  out 2.041  slew 0.596        wire 1770 um
   clk_link_trunk_east_3    clkbuf_16  out 2.795  slew 0.354        wire 1038 um

The leaf trees cost more than the trunk. The middle band tap carried 3473
registers, which the tree builder split into about 170 clusters and four
binary levels, so its latest register was seven ``clkbuf_16`` levels and
2.95 ns below the tap. Each level costs 0.4 to 0.5 ns at ss. The tree also
put the 14 SRAM clock pins on a shallow tree of their own, so they were the
earliest sinks, 1.65 ns ahead of the latest register. Padding the early taps
to the latest added 74 ``clkbuf_4`` buffers.

3. Changes
==========

Every change below is in ``flow/srio_bridge/clock.tcl`` and
``flow/lib/cts.tcl``:

* The trunk stages are ``clkinv_16`` at most 900 um apart, and the first
  stage of each chain stands beside the root. A stage now takes 0.19 to
  0.38 ns.
* The path to the east strip runs through the retry store channel, which
  shortens it to 3395 um.
* The middle band is cut into thirds and the north band into halves, so
  there are seven regions.
* The final trunk stage is placed at each group of sinks, and registers come
  in parts of at most 480, clustered by up to 40 within 120 um. A part then
  has one level of clusters below the root buffer of its tree.
* Clock gates are moved to the center of their registers before the tree is
  built.
* The SRAM clock pins hang on a branch of their own, which the alignment
  delays to meet the registers.

4. Results
==========

The figures below compare the tree before and after the changes. Hold
figures come from the full stage, which was run with ``SETUP_PASSES=0``.

.. table:: Before and after

   =============================== ============ ============
   Figure                          Before       After
   =============================== ============ ============
   Insertion delay, ``clk_link``   6.218 ns     4.463 ns
   Skew, ``clk_link``              1.653 ns     0.797 ns
   Earliest sink                   SRAM clk1    register
   Trunk, pin to tap input         2.29-2.80 ns 1.84-2.08 ns
   Latest leaf below the trunk     2.95 ns      2.31 ns
   ``clkbuf_*`` in the tree        1909         1417
   ``clkinv_16`` added             none         132
   Alignment buffers               74           108
   Insertion delay, ``clk_mesh``   3.64 ns      3.42 ns
   Hold buffers after repair       not run      320
   Hold WNS at ff                  not run      +0.040 ns
   Setup WNS at ss, no repair      not run      -1.531 ns
   Runtime, tree and alignment     107 s        122 s
   Runtime, full stage             not run      247 s
   =============================== ============ ============

Before alignment, the latest group was the tag-pool gates of the north-east
region, with 252 gates on one tree, at 4.15 ns. The mean register group
ended at 3.3 to 3.9 ns.

5. Open
=======

The root buffer now drives seven first stages (0.30 pF) in 0.55 ns, so the
first stages should be shared by corridor. The tree builder still adds its
own root buffer below each group's final stage. Gates with trees take about
1.5 ns below the trunk and need an earlier feed or a one-level tree of their
own. Together these are estimated to be worth about 1 ns, which would bring
the tree within both limits, but this has not been run.

The following were left unchecked: setup repair with the new tree, routing
with the clock rule on the new trunk nets, the floorplan and scan check on
the new database, and the displacement of the moved gates at legalization.
Clock wires were estimated with met3 values, as in ``clock_report.tcl``,
although trunks routed on met4 would have about 30% less capacitance.
