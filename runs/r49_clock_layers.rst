.. ============================================================================
.. r49_clock_layers.rst : clock leaves, trunk layers and antenna pins
.. ============================================================================

=================================================
r49: Clock Leaves, Trunk Layers and Antenna Pins
=================================================

1. Build
========

Run r49 is the build of record of the layout inputs of commit 2643aff
(the ECO revision's of a65d1f9), which later commits keep. It was made in a
clean clone into which run r46's synthesis, floorplan and placement
databases were copied, with their hash files written for the new inputs,
so that ``make final`` started at the clock stage. Those three stages do
not call the procedures that changed in ``common.tcl``. A clean clone of
e2d0b66 built from synthesis through placement in parallel
(``make place``) gave ``1_synth.v``, ``2_floorplan.odb`` and
``3_place.odb`` byte for byte equal to run r46's, so the copied databases
are what the committed files build. ``make eco-final``, both sign-off runs
with ``--record`` and ``make -k signoff-own signoff-own-eco`` followed.

The run was restarted twice:

- The first global stage (e2d0b66) put back the first-route guides of only
  124 of the 712 clock nets above the leaves, because detailed placement
  had turned the cells of 533 of them and so changed their pins. Commit
  d96c411 holds those cells in place through the stage; the rerun put back
  640, and the other 72 had gained antenna diodes.
- The first closing round stopped on GRT-0183 at
  ``clk_link_link_3_branch9`` in its global route, which ran with the
  trunks' rule on. Commit 2643aff takes the rule off for the round's global
  routes, as the antenna rounds do, and the rerun passed. Commit a65d1f9
  does the same in the ECO script before the ECO revision was built.

2. Changes
==========

The changes answer the clock figures of run r46: insertion 4.190 ns, skew
1.149 ns, 211.2 ps of clock slew at tt, and the start decision at +0.171
and -0.336 ns (``doc/flow.rst`` sections 7.2 and 8).

Leaves. ``rehome_far_registers`` in ``cts.tcl`` moves a register farther
than 100 um from its leaf driver to a nearer leaf of the same tree and
depth, or gives the strays of a leaf their own ``clkbuf_8``:

.. code-block:: text

   cts: 157 taps, 57 tree nets
   cts: 15 registers on branch buffers given a leaf buffer
   cts: 26 tree root buffers removed
   cts: 50 registers moved to a nearer leaf, 93 on 49 leaf buffers of their own
   cts: 481 pad buffers

.. table:: Register leaves, span of their registers

   ============================== ================== ==================
   Figure                         r46 (``4_cts``)    r49 (``6_final``)
   ============================== ================== ==================
   Widest leaf                    512 um             206 um
   Leaves over 200 um             17                 1
   Leaves over 100 um             231                212
   ============================== ================== ==================

Trunk layers. In run r46 the global routes after the first, the
incremental ones of the repairs and those of a routed database against its
standing wires, had put trunk nets of the link region on up to 1.7 mm of
met1 and met2 each. The global stage now holds the cells of the clock nets
above the leaves and puts back their first guides, and every later route
raises them (``raise_trunk_guides``):

.. code-block:: text

   route: guides of 640 of 712 clock nets above the leaves put back, guides below the clock layers 7183 um before, 7183 um after
   route round 1: 83 trunk and branch clock nets raised to the clock layers, guides below them 6893 um before, 0 um after
   eco: 75 trunk and branch clock nets raised to the clock layers, guides below them 0 um before, 0 um after
   close round 3: 75 trunk and branch clock nets raised to the clock layers, guides below them 4920 um before, 0 um after

The guide length counts runs over more than one gcell below met3, so pin
access does not count. The 7,183 um left by the global stage are on the 72
nets whose pins changed, which the first antenna round raises. Per tap of
``clk_link``, the mean sink arrival at sign-off against the clock stage's
estimate:

.. table:: Tap arrivals at ss, sign-off extraction against the clock stage's estimate

   ======== ====== ========== ========= ============= =============
   Run      Taps   Mean       Spread    Earliest      Latest
   ======== ====== ========== ========= ============= =============
   r46      155    -0.147 ns  0.139 ns  -0.424 ns     +0.345 ns
   r49      155    -0.185 ns  0.112 ns  -0.469 ns     +0.220 ns
   ======== ====== ========== ========= ============= =============

The spread is the standard deviation. By the flow's own extraction after
the routing stage it was 0.084 ns (mean -0.225 ns); the timing ECO stage
and the closing round route the trunks again with the antenna diodes that
each round adds. ``clk_link_link_3_branch7`` carries 34 of them and takes
0.643 ns at ss after the routing stage and 0.798 ns after the closing
round, and its taps hold the latest sinks.

Antenna pins. ``antenna_buffer_allowed`` keeps pins on clock nets and the
block's ``antenna_keep_pins`` (the start decision's store inputs) to
diodes. Run r46's final database had 81 antenna buffers, two on clock nets
(the clock pin of ``u_link_rx.store_wr_addr[3]`` and a pad buffer's input)
and eight on start-decision store inputs. Run r49's has 71, none of them on
either. Every stage ended with no antenna net left.

3. Stages
=========

.. code-block:: text

   eco: before slow setup  -0.601 ns, hold   0.143 ns        (r46: -0.806 ns)
   eco: after  slow setup  -0.494 ns, hold   0.235 ns        (r46: -0.471 ns)
   eco: after  slew violations 549, capacitance violations 1 (r46: 525)
   close: 124 cells added, 98 cells resized
   close: after  slow setup  -0.298 ns, hold   0.362 ns      (r46: -0.400 ns)
   close: after  fast setup   3.331 ns, hold   0.072 ns
   close: after  slew violations 175, capacitance violations 1 (r46: 195)

The flow's own extraction gave insertion and skew of 3.719 and 0.704 ns
after the routing stage and 3.824 and 0.733 ns after the closing round.

4. Sign-off, Base
=================

``SIGNOFF FAIL``, 26 checks passed; failed: ``clocks``, ``electrical``;
open: ``slack``. ``clocks`` failed only on its pending row for clock slew
at tt, under which nothing fails any more (125.3 ps, none of 14,192 pins
over 150 ps), and the row is removed. ``electrical`` failed on one pin that
is new against r46, ``u_retry_store.u_hi/dout0[7]`` at 28.99 fF against
27.56 fF at ss (27.97 fF at tt). Its read-data net runs 540 um to a
``buf_4`` and carries an antenna diode, as in r46, where it came to
27.46 fF. It has a pending row of its own.

.. table:: Base, run r46 against run r49

   ============================== ========================== ==========================
   Figure                         r46                        r49
   ============================== ========================== ==========================
   Setup at ss                    -0.395 ns, 91 endpoints,   -0.315 ns, 18 endpoints,
                                  9.1 ns in all              1.171 ns in all
   Hold at ff                     +0.019 ns                  +0.065 ns
   Slew misses at ss, tt          199, 9                     178, 0
   Capacitance misses             0                          1
   Clock slew at tt               211.2 ps, 16 pins over     125.3 ps, none over
   Insertion, skew at ss (own)    4.190, 1.149 ns            3.849, 0.739 ns
   Start decision, retry store    +0.171 ns                  +0.125 ns
   Start decision, outbound store -0.336 ns                  -0.040 ns
   Power                          140.0 mW                   140.2 mW
   Mutants, coverage              26 of 30, 99.2% / 98.4%    26 of 30, 99.2% / 98.4%
   ============================== ========================== ==========================

The worst setup path runs from ``u_link_tx.window_base[2]`` through the
start decision to the enable of ``g_slot[15].u_gate.u_cell_copy11``. The
slew misses' worst pins are the inputs of the link region's trunk branch
stages ``clk_link_trunk_link_3_branch5`` and ``branch9`` at 0.870 ns.

5. Sign-off, ECO Revision
=========================

``SIGNOFF FAIL``, 27 checks passed; failed: ``clocks``, ``electrical``;
open: ``slack``. As in the base, ``clocks`` failed only on its pending row
for clock slew at tt (136.8 ps, none of 14,200 pins over), which is
removed, and ``electrical`` on the same read-data pin of the retry store.
``frozen`` passes: 69 cells added (57 of the patch and 12 antenna diodes),
29 base cells resized in place, none moved or removed.

.. table:: ECO revision, run r46 against run r49

   ============================== ========================== ==========================
   Figure                         r46                        r49
   ============================== ========================== ==========================
   Setup at ss                    -0.228 ns, 51 endpoints,   -0.432 ns, 32 endpoints,
                                  3.1 ns in all              3.032 ns in all
   Hold at ff                     +0.011 ns                  +0.084 ns
   Slew misses at ss, tt          241, 6                     197, 0
   Clock slew at tt               211.2 ps, 16 pins over     136.8 ps, none over
   Insertion, skew at ss (own)    4.187, 1.136 ns            3.778, 0.675 ns
   Start decision, retry store    -0.077 ns                  -0.064 ns
   Start decision, outbound store -0.153 ns                  -0.202 ns
   Base cells resized in place    46                         29 (25 undone)
   ============================== ========================== ==========================

The worst setup path is the count loop from ``u_link_rx.rx_col_data[50]``
into ``u_link_tx.issued[9]``. Before its sizing in place the revision read
-0.777 ns by its own extraction, and -0.430 ns after it; the sizing found
fewer cells that fit beside their neighbours than in r46. The start
decision is 0.189 and 0.162 ns slower than in the base. On the outbound
store's worst path, from ``u_link_rx.rx_col_data[49]`` to
``u_out_store.u_lo/addr1[4]``, the revision passes its own start logic
(``u_link_tx._782_`` and ``_783_`` in place of the base's ``_780_``), and
its sizing in place made ``u_link_tx._744_`` a ``nand2_8``, whose input
slows its ``nand3b_1`` driver ``_724_`` from 0.703 to 0.855 ns at ss.

With the edited pending rows, ``signoff run --only electrical,clocks`` on
the same databases gave ``clocks`` PASS and ``electrical`` OPEN in both
revisions (``SIGNOFF PARTIAL``); the full runs' other checks do not read
the rows that changed.

6. Own Checks and Bounds
========================

``make check-bounds-final`` and ``check-bounds-eco`` run the clock and
start-decision scripts with the figures that the block gave before the RTL
mends (``doc/checks.rst``). On run r46's databases and sign-off
parasitics every one of them failed:

.. code-block:: text

   base: insertion   4.190 ns, limit 3.614 ns FAIL
   base: skew        1.149 ns, limit 0.792 ns FAIL
   base: retry    FAIL, slack 0.171 ns against a reserve of 0.600 ns
   base: outbound FAIL, slack -0.336 ns against a reserve of -0.093 ns
   eco:  insertion   4.187 ns, limit 3.598 ns FAIL
   eco:  skew        1.136 ns, limit 0.806 ns FAIL
   eco:  retry    FAIL, slack -0.077 ns against a reserve of 0.600 ns
   eco:  outbound FAIL, slack -0.153 ns against a reserve of -0.130 ns

On run r49:

.. code-block:: text

   base: insertion   3.849 ns, limit 3.614 ns FAIL
   base: skew        0.739 ns, limit 0.792 ns pass
   base: retry    FAIL, slack 0.125 ns against a reserve of 0.600 ns
   base: outbound pass, slack -0.040 ns against a reserve of -0.093 ns
   eco:  insertion   3.778 ns, limit 3.598 ns FAIL
   eco:  skew        0.675 ns, limit 0.806 ns pass
   eco:  retry    FAIL, slack -0.064 ns against a reserve of 0.600 ns
   eco:  outbound FAIL, slack -0.202 ns against a reserve of -0.130 ns

The other own checks pass in both revisions: scan shift through all eight
chains on the final databases, the four-state reset check, the floorplan
targets, the bench signatures and the ECO cell count (69 of 300), each
with its broken input failing. The clock, start-decision and bounds
targets fail as above.

Two clock-stage trials on r46's placed database, with placement estimates
and not kept, split the register groups by span as well as by count. At
300 um they made 281 taps and 865 pad buffers, and the estimated insertion
rose from 3.799 to 3.927 ns, since the last trunk stage fed twice as many
branches. At 600 um the latest tap before padding moved from 3.801 to
3.748 ns for 146 more pad buffers.

7. Open
=======

- Clock insertion misses its target and the bound of run r42 in the base
  (3.849 against 3.614 ns). The latest sinks hang below the link region's
  gate taps at the end of the longest trunk, every tap is padded to the
  latest one that the clock stage estimates, and the link region's trunk
  branches change by up to 0.16 ns each time the antenna rounds route them
  again with more diodes.
- The start decision to the retry store (+0.125 ns) misses the reserve and
  lost 0.046 ns against r46. Its launch registers hang on the east register
  tree and the retry store's clock comes 0.27 ns earlier from a south macro
  tap.
- The ECO revision's setup lost 0.204 ns against r46 and its start
  decision to the outbound store 0.049 ns.
- The capacitance miss at ``u_retry_store.u_hi/dout0[7]``, setup and slew,
  as ``signoff/pending`` gives them.
