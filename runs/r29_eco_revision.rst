.. ============================================================================
.. r29_eco_revision.rst : ECO revision on the routed base database
.. ============================================================================

=====================================
r29: ECO Revision on the Routed Base
=====================================

1. Runs
=======

The ECO script (``flow/srio_bridge/eco.tcl``) patches the final database of
the base revision. Its first run was made on the final database of r24. The
base flow has since gained a timing ECO stage on its routed database
(``flow/lib/eco.tcl``), so the revision was run again on the final database,
netlist and macro views of that flow. On that base, setup at ss is
-2.642 ns, with the worst path inside ``in_convert``, and hold is met.

The ECO netlist (``build/srio_bridge_eco/1_synth.v``) was kept, because its
inputs were unchanged. Each ECO run used 4 threads and took 16 to 18
minutes, including the openrcx extraction of the base and of the result. The
base stages have no hash files in a build that starts from a copied
database, so make is told to take them as they are. ``OUT`` must not be set
in the shell, because the Makefile takes it from there and would then build
the base stages into the ECO's folder.

.. code-block:: sh

   make eco-final -o build/srio_bridge/6_final.odb -o build/srio_bridge/views/done
   make check-eco-cells -o build/srio_bridge/6_final.odb -o build/srio_bridge/views/done

The runs on the new base are listed below. Each keeps the changes of the
runs before it.

.. table:: Runs on the new base

   ===== ================================================================
   Run   Change
   ===== ================================================================
   A     The script as the first run left it
   B     Clock trunk rule, count buffers, relaxed places, drive strengths
   C     Gates on base loads held in place, count loads grouped by place
   D     Count gates beside the count registers, slot gates beside their
         fast gates
   E     Scan inputs behind buffers kept on the register output, leaf
         choice away from the PCS registers
   ===== ================================================================

2. Patch
========

Importing the fan-in cones of every register that the change reaches was
not possible within the limit of 300 cells. ``any_start`` and the choice
logic feed 1,940 register and clock-gate inputs in the ECO netlist, through
4,284 nets. The change is therefore made on the outputs of two register
groups, which feed nothing but the start conditions.

.. table:: Gated register outputs

   ====================== =============================================== =======
   Register               Loads, in place of the register output          Cells
   ====================== =============================================== =======
   ``not_blocked[p]``     ``not_blocked[p] & count_ok[p]``                4
   ``higher_later[j]``    ``higher_later[j] | ~count_ok[prio of slot j]`` 64
   ====================== =============================================== =======

Scan inputs and the registers' own hold logic keep the register output.
``count_ok``, the six count registers and the cones of their inputs come
from the ECO netlist (``scripts/eco_patch.py``). That script simulates the
base database and the ECO netlist on 1,024 random patterns, stops each cone
at base nets with the same values, and checks every register, clock-gate and
macro input of the patched base against the ECO netlist on 2,048 further
patterns.

In the first run the cone of ``partner_free`` stopped at ``_13351_``, a
private net that had the values of ``any_start`` on every pattern, and
``equiv`` and ``rtl`` failed on the five ``partner_free`` registers. With
named nets taken first among equal ones, the cone ends on
``u_link_tx.any_start``, and both checks pass on every run on the new base.

.. code-block:: text

   eco_patch: 20958 endpoints compared on 2048 patterns, 334 only in the base (clock-gate copies and new register pins), 0 differ
   eco_patch: 119 cells added: 3 count, 68 gate, 6 register, 42 register input

3. Repairs
==========

3.1 Clock Trunk
---------------

The base takes the double-width rule off its 63 clock trunk nets after
routing. In run A the ECO's detailed route rewrote nine of those wide wires
without touching their pins, and sign-off's extraction read seven of them as
open. The clock arrivals that followed broke hold in ``tag_pool``, far from
the change.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 205 s
           fail ss_100C_1v60: 7 of 73272 loaded nets have no or partial parasitics (unrouted or open?): clk_link_north_3_branch9, ...
           fail hold/func/ff_n40C_1v95: -0.018565 ns (at least 0), u_tag_pool.g_entry[113].stored[6]$_DFF_P_/Q to u_tag_pool.g_entry[116].stored[1]$_DFF_P_/SCD; 9 of 28238 endpoints miss

From run B on, the trunk nets, found as ``flow/lib/route.tcl`` finds them,
get the rule back before the incremental global route, lose their wires with
the changed nets, and are routed afresh. The rule comes off again before the
antenna rounds. Parasitics then pass, and hold at ff is that of the base
within 1 ps.

3.2 Count Logic
---------------

In run A the added gates kept the drive of the ECO netlist and were placed
at the middle of their base neighbours only, so the register-input cone
stretched over 300 um with 1x gates and each ``count_ok`` net ran 950 um to
35 loads.

.. code-block:: text

       7    0.053    2.729    2.572   11.438 ^ u_link_tx.eco_9175/Y (sky130_fd_sc_hd__a211oi_1)
       2    0.069    2.247    1.960   15.472 ^ u_link_tx.eco_9186/Y (sky130_fd_sc_hd__a21oi_1)
      34    0.327    0.763    1.366    7.578 v u_link_tx.eco_267/X (sky130_fd_sc_hd__or3_4)
                                      -4.385   slack (VIOLATED)

The script now makes four changes after the first places:

- Each ``count_ok`` net is split by place into four groups, each behind a
  ``buf_4`` at the middle of its loads (8 cells).
- Every added cell that drives only added cells is moved to the middle of
  its neighbours twenty times over. Gates that drive base loads stay at the
  middle of their base neighbours, the count nets are left out of the
  middles so that the count gates stay beside the count registers, and each
  slot gate is put beside its fast gate.
- Each added cell takes the 2x drive of its kind, or the 4x drive where its
  net has four or more loads or spans more than 100 um. Cells with an input
  on a base net, the count registers among them, keep at most the 2x drive.
- The count registers join a leaf that clocks none of the start decision's
  launch registers and has at least six sinks.

Run B pulled the start gates 120 um towards the count buffers, and the
start decision from ``not_blocked`` fell from +0.517 to -0.282 ns. Run C held
them in place. In run D the count registers joined a leaf of two sinks in
the east strip, and the start decision lost 0.14 ns, which the leaf rule of
run E avoids.

3.3 Scan
--------

``not_blocked[0]`` reaches the next register of its chain through a hold
buffer. Up to run D the patch moved that buffer to the gated net with the
other loads, so the chain ran through ``eco_start_gate_0`` and shifted only
while ``count_ok`` was high.

.. code-block:: text

       5  clk_link     775   2083  FAIL path passes through sky130_fd_sc_hd__and2_2 \u_link_tx.eco_start_gate_0; shifts in 2083 cycles, not 775
   scan flops 13558, in chains 12250, left out 1308, repeated 0  FAIL

``eco_patch.py`` now looks through buffers on the register outputs. A
buffer moves whole only where no scan input or hold logic of the register
lies behind it. Otherwise it stays on the register output, and its other
loads move to the gated net.

4. Results
==========

The table compares the runs, in ns except for the cell count, with slack
from openrcx at max RC for ss and min RC for ff as ``eco.tcl`` extracts it.
Setup and hold are the worst of the block. The start decision is the worst
path from the ``u_link_rx.rx_col_*`` registers to the retry-store and
outbound-store read addresses and selects, and the first run measured it
from ``not_blocked`` only. Added cells are those of ``make check-eco-cells``:
the patch, the count buffers and the ECO's diodes.

.. table:: Base and ECO revision

   ========= ====== ======= ======== =========== ======= ======= =====
   Run       Setup  Link_tx Start    From        Hold ss Hold ff Added
                    worst   decision not_blocked                 cells
   ========= ====== ======= ======== =========== ======= ======= =====
   Base r24  -2.360 not run not run  +0.776      +0.009  -0.148  none
   First run -7.887 -7.887  not run  +0.463      -0.006  -0.154  195
   Base      -2.642 -0.638  -0.322   +0.813      +0.386  +0.073  none
   A         -4.385 -4.385  -0.346   +0.517      +0.288  -0.017  133
   B         -4.929 -4.929  -0.351   -0.282      +0.382  +0.073  140
   C         -4.067 -4.067  -0.364   +0.546      +0.382  +0.073  136
   D         -2.856 -2.856  -0.461   +0.534      +0.382  +0.073  132
   E (final) -2.825 -2.825  -0.347   +0.536      +0.382  +0.073  131
   ========= ====== ======= ======== =========== ======= ======= =====

No base cell was removed, resized or moved in any run. Every run ended with
0 router markers, and with 0 antenna nets after one antenna round (4 diodes
in run E). ``[frozen]`` counts 127 cells added in run E, without the diodes,
and the six count registers as the clock tree's only new sinks.

The final run keeps the setup of the base to within 0.19 ns overall, but not
in ``link_tx``. Of the 1,233 ``link_tx`` endpoints within 0.3 ns of failing,
1,203 are now worst from ``partner_free`` or ``count_mode``, and the worst is
a slot clock gate that the base closes at -0.427 ns.

.. code-block:: text

       3    0.021    0.156    0.920    4.173 v u_link_tx.partner_free[2]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_2)
       2    0.010    0.174    1.178    5.351 v u_link_tx.eco_263/X (sky130_fd_sc_hd__or4b_4)
       4    0.283    0.716    1.307    6.659 v u_link_tx.eco_267/X (sky130_fd_sc_hd__or3_4)
       7    0.130    0.293    0.913    7.572 v u_link_tx.eco_count_buffer_5/X (sky130_fd_sc_hd__buf_4)
       4    0.026    0.160    0.671    8.243 v u_link_tx.eco_start_gate_3/X (sky130_fd_sc_hd__and2_2)
                                      16.481   data arrival time
                                      -2.825   slack (VIOLATED)

``count_ok`` enters the start decision beside ``not_blocked``, which leaves
its register at about 4.5 ns and has 0.8 ns to spare there. The compare and
the buffer put ``count_ok`` on the start gates 3.4 ns after the count
register's output, at 7.57 ns, so drive and placement alone can't close it.
A ``count_ok`` held in registers of its own, loaded from the next count,
would start the path at a register output, at the cost of two registers and
a longer path into them.

The start decision from the PCS registers is 25 ps worse than in the base,
from coupling of the new wires on its nets. Hold at ff is that of the base,
and 162 ``link_tx`` scan paths lost up to 5 ps of hold to the rerouted
trunk, the least of them keeping +0.087 ns.

5. Sign-off
===========

The logic group passed on every run on the new base. Its lines for run E
are below, with ``[frozen]`` at 127 cells added, none removed, resized or
moved, and 492 nets rerouted.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 71 s
   PASS  frozen       3 of 3 items passed, 147 s
           note: clock_tree: frozen.except allows 6 changes
   PASS  rtl          6 of 6 items passed, 195 s

The timing group was run on the base and on run E. Clock slew at tt (205 ps
on 19 clock pins) and the slew of the store's ``web0`` are the base's own,
and they stand as open rows of the base in ``signoff/pending``, which the
ECO configuration does not share, so they fail there. The ECO adds 110 pins
over the slew limit at ss, 954 failing endpoints and about 1,830 ns of
failing setup.

.. code-block:: text

   base:
   PASS  parasitics   3 of 3 items passed, 203 s
   FAIL  slack        44 of 46 items passed, 204 s
           fail setup/func/ss_100C_1v60: -2.6421 ns (at least 0), u_in_convert.crc_region[1]$_DFF_PN0_/Q to u_in_convert.g_packet_crc[0].crc[1]$_DFF_P_/D; 403 of 28285 endpoints miss, by 241.6 ns in all
   OPEN  electrical   13 of 19 items passed, 201 s
           fail slew/func/ss_100C_1v60: 808 pins over; worst u_out_store.u_hi/web0 4.217 ns (at most 0.75), ...
   OPEN  clocks       20 of 22 items passed, 349 s
   figures: period_ns=12 setup_slack_ns=-2.6421 hold_slack_ns=0.071923

   run E:
   PASS  parasitics   3 of 3 items passed, 222 s
   FAIL  slack        44 of 45 items passed, 222 s
           fail setup/func/ss_100C_1v60: -2.8309 ns (at least 0), u_link_tx.partner_free[2]$_DFF_PN0_/Q to u_link_tx.g_slot[18].u_gate.u_cell/GATE; 1357 of 28297 endpoints miss, by 2069 ns in all
   FAIL  electrical   13 of 19 items passed, 222 s
           fail slew/func/ss_100C_1v60: 918 pins over; worst u_out_store.u_hi/web0 4.217 ns (at most 0.75), ...
   FAIL  clocks       20 of 22 items passed, 358 s
   figures: period_ns=12 setup_slack_ns=-2.8309 hold_slack_ns=0.072622

The project's own checks on run E are below. The scan shift simulation
failed on run D (section 3.3), and the cell count check fails on its case of
301 moved cells.

.. code-block:: text

   scan flops 13558, in chains 13558, left out 0, repeated 0
   scan: PASS, 0 misses
   eco_cells: removed       0
   eco_cells: resized       0
   eco_cells: moved         0
   eco_cells: PASS 131 cells added or moved, limit 300
   eco_cells: FAIL 301 cells added or moved, over the limit of 300

6. Open Items
=============

- Setup in ``link_tx`` is worse than in the base at 1,233 endpoints, by up
  to 2.4 ns, through ``count_ok`` (section 4). The ECO does not yet meet the
  condition that it makes no ``link_tx`` path worse.
- The start decision from the PCS registers is 25 ps worse than in the base.
- 110 more pins exceed the slew limit at ss than in the base, and the ECO
  configuration has no pending rows for the base's open clock slew and
  ``web0`` slew.
- The 63 clock trunk nets are routed afresh, so their wires differ from the
  base's. ``[frozen]`` compares the tree's cells, places and sinks only.
- ``equiv`` and ``rtl`` compare with ``scan_en`` at 0, and the scan path is
  covered by the shift simulation alone. The cone boundary of
  ``eco_patch.py`` rests on random patterns and is proved only by those
  checks, for this netlist.
- Not run on the result: the bench on the ECO netlist, crossings, DRC, LVS,
  antenna, IR drop and the placement and routing checks of sign-off.

7. Run on the Base of r27
=========================

The script of the commit that records this section, with the trunk rule kept
through the antenna rounds and the routing stage's thread count, was run
once more on the final database of r27, in a copy of the working tree. The
patch was the same (119 cells, 0 of 20,958 endpoints differing), and the
count registers joined ``clknet_4_12_0_clk_link_south_registers1``, a leaf
whose registers lie 425 um from them. The count logic was then strung out
between the count registers and their loads, and the result is far worse
than run E.

.. code-block:: text

   eco: after  slow setup -11.622 ns, hold   0.385 ns
   eco: after  fast setup   3.542 ns, hold   0.058 ns
   eco: after  start decision from not_blocked, setup  -3.676 ns

   10    0.333    2.413    2.383    5.891 ^ u_link_tx.partner_free[0]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_2)
    4    0.480    2.172    2.413    8.304 ^ u_link_tx.eco_267/X (sky130_fd_sc_hd__or3_4)
   16    0.451    7.851    2.883   24.345 ^ u_link_tx.eco_9251/Y (sky130_fd_sc_hd__o21ai_2)

The places that the script derives for the added cells depend on the base's
placement, and on this base they fail. The ECO script's placement is
therefore not yet robust, and the ECO revision stands with its timing miss.

Its whole sign-off run failed on slack, electrical, clocks and mutants, with
26 checks passed: routing, the kit's DRC deck, LVS, antennas, ``equiv``,
``rtl`` and ``frozen`` are clean. The ECO configuration's bench held the ten
ECO runs only, which caught 18 of 30 mutants in the full draw and 13 of 20
in the control draw, against 85% and 70%.

8. Count Registers by the Start Decision
========================================

The count registers now start beside the ``not_blocked`` registers, whose
start gates their logic feeds, and the relaxed places leave them there. On
the same base they joined ``clknet_leaf_5_clk_link_link_registers4``, 99 um
from them, and the link clock ended at -5.422 ns, with the start decision
from ``not_blocked`` at +0.417 ns and hold as in the base.

.. code-block:: text

   eco: count registers start beside not_blocked at 2488 1440
   eco: registers on leaf clknet_leaf_5_clk_link_link_registers4 (8 sinks), 99 um from them
   eco: after  slow setup  -5.422 ns, hold   0.385 ns
   eco: after  start decision from not_blocked, setup   0.417 ns

The worst path is now the count loop itself: ``partner_free`` through
``count_ok``, a slot gate, the whole start decision to ``any_start``, and
the decrement back into ``partner_free`` (16.3 ns of data path). The patch
puts the compare at the head of the start decision and the decrement at its
end, so the loop is longer than the base's start decision by both, whatever
the placement. A ``count_ok`` held in registers, loaded from the next count,
would take the compare out of the loop.

The base runs ``tags`` and ``full`` now run in the ECO configuration's
bench too, with the base's signatures, because most surviving mutants lay
in the tag pool and the queue handling of ``link_tx``. All five base runs
without an ECO twin were tried first, and the design check refused 15 runs
against its limit of 12.

Its whole sign-off run (r29G) fails on slack, electrical and clocks, with
routing, the DRC deck, LVS, antennas, ``equiv``, ``frozen`` and the
placement and grid checks clean. Bench, coverage, ``rtl``, gate simulation,
power and IR drop could not run in it, because that copy lacked the patched
RTL, and ran in a run of their own with the bench of 12 runs: the bench,
coverage, ``rtl`` and gate simulation pass, and the full draw of mutants
caught 25 of 30 (83.3%, against 85%) while the control draw passes. Power
and IR drop were not run on the ECO revision.

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 331 s
           fail setup/func/ss_100C_1v60: -5.4238 ns (at least 0), u_link_tx.partner_free[4]$_DFF_PN0_/Q
                to u_link_tx.partner_free[3]$_DFF_PN0_/D; 1261 of 28297 endpoints miss, by 3298 ns in all
   FAIL  electrical   11 of 19 items passed, 329 s
           fail capacitance/func/ss_100C_1v60: 4 pins over; worst u_link_tx.eco_9182/X 271.3 fF (at most 186.8)
   FAIL  mutants      1 of 2 items passed, 437 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

``scripts/eco_cells.py`` counted 131 cells added and none removed, resized
or moved, and the scan shift simulation passed on all eight chains
(13,558 flops).

9. Registered Count
===================

A patch with ``count_ok`` held in two registers, loaded from the next count
compared both with and without a start, so that ``any_start`` only selects
a result, was tried in a copy of the repository. Its ECO runs and the base
runs on it kept their signatures. Its first routed run on the base of r27
read -3.634 ns, with the slot gates behind ``higher_later`` still two gates
after the count, and failed ``equiv`` on 1,052 registers through a
priority 3 gate and a cone end that the random patterns had accepted. The
corrected patch passed 32,768 patterns but did not finish routing within
the session, so it is not kept, and the committed patch is the one that
r29F and r29G ran.
