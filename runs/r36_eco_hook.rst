.. ============================================================================
.. r36_eco_hook.rst : ECO hook cells in the base netlist
.. ============================================================================

=====================================
r36: ECO Hook in the Base Netlist
=====================================

1. Cause
========

The plan gives each priority's start condition a 2-input AND for the ECO to
turn into a 3-input AND. Synthesis merged those ANDs into the start and slot
logic, so the patch of r29 to r34 gated the ``not_blocked`` and
``higher_later`` outputs instead, and carried ``count_ok`` to 68 gates over
about 700 um of ``link_tx``. Its count loop ran from ``partner_free``
through the compare, the whole decision and the decrement, -5.137 ns in
r34. The patch also fed ``count_ok`` into ``blocked_above``, which reaches
``symbol_fast``, ``fast_start`` and the retry-store address without the
start ANDs, so the ANDs alone were not the whole hook.

2. Fix
======

The base RTL instantiates the twelve cells that the ECO changes:
``sky130_fd_sc_hd__and3_2`` for both start conditions of each priority and
``sky130_fd_sc_hd__or2b_2`` for each ``blocked_above`` term, behind the
wrappers ``eco_hook_and`` and ``eco_hook_or``, with the enable tied high
(``doc/plan.rst`` section 6). The patch drives the enables from two
registers, ``partner_free_ok_low`` and ``partner_free_ok_high``, loaded with
the compare of the next count with and without a start and selected by
``any_start``, and adds the count logic. ``scripts/eco_patch.py`` moves
each tied pin onto its register, and ``flow/srio_bridge/eco.tcl`` starts the
count registers at the middle of the hook cells.

The base and the ECO netlist were synthesized with ``make synth OUT=build/h``
and ``make eco-synth``. The hook cells are in the base netlist under their
instance names, each enable on a ``conb_1``.

.. code-block:: text

   sky130_fd_sc_hd__and3_2 \u_link_tx.g_start_ok[0].u_start_hook.u_cell  (
     .A(\u_link_tx.g_start_ok[0].u_start_hook.a ),
     .B(\u_link_tx.g_start_ok[0].u_acked_hook.b ),
     .C(_00001_),
   sky130_fd_sc_hd__or2b_2 \u_link_tx.g_blocked_above[3].u_blocked_hook.u_cell  (
     .A(_00054_),
     .B_N(_00013_),

``make -f eco/Makefile.eco eco-patch BASE_OUT=build/h`` found and applied the
patch on the synthesized base. At 1,024 patterns the cone of
``partner_free[0..2]`` ended on base nets that only matched on those
patterns, and the check failed on three endpoints. At 32,768 patterns per
seed the cones end on the right nets.

.. code-block:: text

   eco_patch: 21038 endpoints compared on 2048 patterns, ... 3 differ
   eco_patch: 12 hook cells, each with one tied pin moved onto the count
   eco_patch: 21038 endpoints compared on 65536 patterns, ... 0 differ
   eco_patch: 46 cells added: 8 register, 38 register input

3. Results
==========

The table compares the base before and after the hook cells and the
patched base. Delays are cell delays at ss of the unrepaired synthesized
netlist, with ideal clocks and no wire (``eco/README.rst`` section 3).

.. table:: Before and after

   ============================== ============ ============ ============
   Measure                        Base, r35H   Base, hook   Patched
   ============================== ============ ============ ============
   Cells, whole block             52,323       52,555       52,601
   ``link_tx`` alone              14,604       14,514       14,891 (ECO)
   Cells added by the ECO         --           --           46
   PCS to retry store (ns)        --           32.024       32.024
   PCS to ``sequence_addr`` (ns)  --           35.233       35.388
   Count loop (ns)                --           --           7.284
   ============================== ============ ============ ============

The twelve base runs keep their signatures on the hook RTL, the ECO runs
keep theirs on the new patch, the base runs on the patched RTL give the base
signatures, and 9 of the 10 ECO runs fail on the unpatched RTL. Both
start-pipeline models pass, the ECO model with ``count_ok`` in registers
(401,670 states).

A patch without the count in the ``blocked_above`` terms of priorities 0 to
2 passed every ECO run with its recorded signature, so no run retried a
packet of those priorities at a count of 1 or 2. ``eco_counts`` now retries
a priority 1 packet at a count of 2 (``doc/testbench.rst`` section 10).
With that case the variant fails ``eco_counts`` on the reference count and
on the case's own check, and the patch passes it with a new signature of
``eco_counts``, recorded in ``eco/signatures_eco.txt``.

.. code-block:: text

   ERROR 195883000 link: priority 1 packet started with a count of 2
   ERROR 201811000 bench: count 2: 1 replays of priority 1 started
   BENCH FAIL eco_counts: 2 errors

The function groups of sign-off on the hook RTL pass design, bench and
coverage and fail mutants, 25 of 30 in the full draw against 26. Two of the
survivors are new and lie in the hook wrappers. Applied by hand, mutant 11
(``not_blocked[1]`` held at 0 at the priority 1 acked hook) changes the
signatures of seven base runs and mutant 15 (the priority 2
``blocked_above`` hook input held at 1) that of ``retry``, and every run
passes with both. The miss stands in ``signoff/pending`` until the bench
checks the order of starts across priorities and the retry latency of every
priority.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 973 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
           note: survivor 11 (all): rtl/eco_hook_and.sv:12: u_link_tx.not_blocked[1] stuck at 0 at pin B of u_link_tx.g_start_ok[1].u_acked_hook.u_cell
           note: survivor 15 (all): rtl/eco_hook_or.sv:11: u_link_tx.g_blocked_above[2].u_blocked_hook.a stuck at 1 at pin A of u_link_tx.g_blocked_above[2].u_blocked_hook.u_cell

4. Placement
============

One placement of the hook RTL (build K, the flow of 44149c5 on the netlist
of the commit that records this) was judged against build H of r35, the
RTL before the hook, with placement estimates at ss.

.. table:: Hook RTL against the RTL before it, at placement

   ================================== ============= =============
   Figure                             H (r35)       K
   ================================== ============= =============
   Link clock WNS                     -0.558 ns     -2.182 ns
   Link clock TNS                     -0.8 ns       -30.3 ns
   Start decision to retry store      +0.781 ns     +1.134 ns
   Start decision to outbound store   +0.553 ns     +0.735 ns
   Worst class                        slot table to ``room``, both
   ================================== ============= =============

The start decision itself lost nothing, but the path from the slot table to
the registered queue-head fit (``room``) fell from -0.558 to -2.182 ns, and
the packet CRC loop of ``in_convert`` came back at -0.73 ns. One placement
of each does not separate the hook's effect from the spread between builds,
and the path was not read further, so this is listed as an open miss of
the hook.

5. Not Checked
==============

No routing or ECO script run was made. The hook cells' places,
their resizing by the base flow, the routed timing of both revisions,
``[frozen]``, ``equiv`` and ``rtl`` on the ECO database, and the cell count
of ``make check-eco-cells`` are open.
