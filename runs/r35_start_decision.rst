.. ============================================================================
.. r35_start_decision.rst : start-decision terms, mirroring and test_mode tree
.. ============================================================================

=====================================
r35: Start Decision and Repeat Builds
=====================================

1. Runs
=======

r35 is a series of builds of the working tree between commits 55ff2d6 and
the commit that records it, each judged at placement and the clock stage
against a rebuild of 55ff2d6's design inputs. Every build ran with the
flow's pinned thread counts and address-space randomization off
(``setarch -R``). The builds are named by letter.

.. table:: Builds

   ===== ===========================================================================
   Build Change against 55ff2d6
   ===== ===========================================================================
   A, B  None (two builds, for the repeat check)
   C     Replay slot one-hot, CRC-5 verdict registered in ``link_rx``, copies of the
         region CRC registers of ``in_convert`` for the tail flit, test_mode tree
   D     C without the CRC copies, and ``link_tx`` mapped by ABC at a 6 ns target
   G     D with ``room`` registered from the next head size and region space
   H     G with the sums of ``room`` taken beside the reclaim lookup, trunk
         segment 1350 um
   ===== ===========================================================================

2. Repeat Builds
================

A and B gave identical netlists and placed databases (MD5), as in r34, and
their clock stages again differed in the orientation of two flops of
``u_in_convert.g_buffer``, so address-space randomization alone does not
make the mirroring step repeat. Mirroring A's clock-stage database again in
two new processes on one thread gave one database. The clock stage now
writes ``4_cts_legal.odb``, and ``flow/lib/mirror.tcl`` mirrors it alone.
Two clock stages from G's placed database (G1 and G2) then gave identical
databases both before and after mirroring. Global routing and the later
stages have not been compared between two builds with this flow.

3. Start Decision
=================

D0's worst path after global route had read the replay slot through a
32-way select behind two ``buf_4`` stages of 17 loads. The slot is now also
held one-hot, and its fields come through an AND-OR. The CRC-5 check of each
control column moved ahead of the PCS input register, whose input paths keep
+3.12 ns at placement (G). In D the worst path then became the queue head's
fit test, an 8-bit sum and compare of ``head_words`` and ``region_used``
(three ``maj3_1`` carry stages at 0.9 ns each) ahead of ``blocked_above``:

.. code-block:: text

     2    0.008    0.188    0.912    3.547 v u_link_tx._3202_/X (sky130_fd_sc_hd__maj3_1)
     2    0.008    0.187    0.912    4.459 v u_link_tx._3203_/X (sky130_fd_sc_hd__maj3_1)
     1    0.009    0.253    1.400    6.535 v u_link_tx._3219_/X (sky130_fd_sc_hd__or4b_1)
                                    13.593   data arrival time   (sequence_active, slack -2.634)

G registers that test (``room``) from the next head size and region space
under each outcome, and H takes the reclaimed words onto the limit, so that
the sums run beside the reclaim lookup. A copy of the bench with an
assertion that ``room`` equals the old sum and compare, and that the one-hot
slot equals the decoded number, at every edge passed all eleven runs; the
assertion is not kept in the bench. The port-trace signatures pass on the
committed RTL.

ABC's delay target had no effect on ``link_tx``: the netlists at -D 12000,
6000 and 2500 ps were identical (D, E and F), so that setting was dropped.
The start decision's cell delay without wires (``make start-logic``) fell
only from 8.15 to 8.82 ns before to 7.87 to 8.70 ns in H, still over the
6 ns budget (``plan.rst`` section 12.2).

4. CRC Copies
=============

C gave each region CRC register of ``in_convert`` a copy in a module of its
own, which synthesis keeps, to feed the tail flit. Placement then read
-4.034 ns: the running CRC's select crossed 4.3 ns of wire buffers, with the
loop registers from x 82 to 1,296 um and the copies beside the flit buffers
at the north edge. The copies were dropped. The loop's placement follows the
floorplan, where ``in_convert`` lies in the south channel and its flit
buffers beside ``mesh_port`` in the north band.

The placed picture of H (``scripts/unit_picture.py``) shows the split:
``in_convert`` (green) lies in the south channel and again in the north
band beside ``mesh_port`` (cyan), where its flit buffers are, with the
store block between. ``link_tx`` is red, ``link_rx`` orange, ``tag_pool``
blue, ``out_convert`` purple and ``csr_apb`` brown.

.. image:: r35_placed.png

5. Clock Stage
==============

G's trunk took five stages where A's took three, because the east corridor
measured 3,902 um against a segment of 1,300 um, and every sink came 0.56 ns
later (insertion 4.287 ns at the clock stage, against 3.683 ns in A). The
segment is now 1,350 um, and H has three stages again. H's link-region gate
trees are still 0.26 ns later than A's, with 46 gates and 163 spread gates
in the link region against 19 and 54.

6. Results
==========

The table gives the link clock at ss with placement estimates.

.. table:: Link clock at placement and the clock stage

   ============================ =========== =========== =========== ===========
   Figure                       A           D           G           H
   ============================ =========== =========== =========== ===========
   Placement WNS                -1.848 ns   -2.634 ns   -1.093 ns   -0.558 ns
   Placement TNS                -51.8 ns    -554.7 ns   -9.4 ns     -0.8 ns
   Clock stage WNS              -0.553 ns   --          +0.005 ns   +0.030 ns
   Insertion, clock stage       3.683 ns    --          4.287 ns    4.055 ns
   Skew, clock stage            0.539 ns    --          0.579 ns    0.582 ns
   Test-mode mux select slew    2.11 ns     --          --          0.45 ns
   ============================ =========== =========== =========== ===========

7. Global Route
===============

H's global route had no overflow after 71 extra rounds (met1 39.9%, met2
35.2%, met3 27.8%, met4 16.1%). The link clock read -2.846 ns on the first
global-route wires, -0.494 ns after the repair round and -1.266 ns
(TNS -110.8 ns, 393 endpoints) after the antenna repair, which found 1,449
violations and added 410 jumpers and 612 diodes. r34 read -1.452 ns at the
same point. Hold read -0.305 ns at ff, before the timing ECO stage. The
worst path runs from the PCS input register to a copy of a slot clock
gate, whose clock arrives 1.29 ns before the launch register's, through a
final enable net of 21 gate copies with 1.44 ns of slew:

.. code-block:: text

                            3.816    3.816   clock network delay (propagated)
    21    0.468    1.435    1.130   14.629 ^ load_slew35250/X (sky130_fd_sc_hd__buf_6)
                   1.512    0.273   14.902 ^ u_link_tx.g_slot[4].u_gate.u_cell_copy2/GATE (sky130_fd_sc_hd__sdlclkp_4)
                            2.523   14.523   clock network delay (propagated)
                                    -1.266   slack (VIOLATED)

The gate for detailed routing asks for +0.5 ns here and a clock stage
within 3.2 ns of insertion and 0.4 ns of skew. H meets neither. It was
routed all the same, to measure the loss from global route to the routed
extraction on this design.

8. Detailed Route
=================

H's detailed route at 12 threads, on a machine shared with a CI run, went
from 49,355 violations in the first pass to none after 15 passes in 73
minutes. The antenna check then found 130 nets, and the route after their
repair ended with none. The second check found 25 nets, and that route had
not finished when the run was stopped at the end of the working session.
The timing ECO stage, the extraction and sign-off were therefore not run on
H, and no routed timing figure of the new RTL exists yet.
