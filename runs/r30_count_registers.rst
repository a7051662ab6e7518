.. ============================================================================
.. r30_count_registers.rst : count_ok from registers in the ECO revision
.. ============================================================================

========================================
r30: Registered count_ok in the ECO
========================================

1. Change
=========

In r29 ``count_ok`` was compared from ``count_mode`` and ``partner_free``
and reached the start and slot gates at 7.57 ns, against about 4.5 ns for
``not_blocked``. The patch now holds it in two registers of its own,
``count_ok_low`` (priorities 0 to 2) and ``count_ok_high`` (priority 3),
loaded from the next mode and count and reset to 1. The next count is
compared both with and without a start, and ``any_start`` selects the
result. Priority 3 takes ``count_ok_high | count_ok_low``, which is
``count_ok_high`` in every reached state.

The ECO bench and the base signatures on the patched RTL pass unchanged, and
the reference count still rejects the base RTL.

.. code-block:: text

   eco_counts      0.8 s  ecd1d0bfa06cea40ad6337a0  pass
   SIGNATURES PASS        (eco-bench, 10 runs)
   SIGNATURES PASS        (eco-base-signatures, 11 runs)
   ERROR 51631000 link: priority 0 packet started with a count of 0   (eco-bench-case)

2. Runs
=======

Each run used ``make eco-final`` on the final database of the base, as in
r29. The runs are listed below.

.. table:: Runs

   ===== ==================================================================
   Run   Change
   ===== ==================================================================
   1     count_ok registers moved to the middle of their buffers
   2     Reset nets left out of the first and relaxed places, 4x drive for
         the new registers, count_ok registers beside their input cones
   3     A buf_16 beside each count_ok register, stopped in routing
   4     Exact priority 3 select, stricter cone ends in ``eco_patch.py``
   ===== ==================================================================

In run 1 the new registers were drawn to the reset root (``link_rst_n``),
because their reset pins are on it until they join the leaf's reset. The
count registers sat at x = 842 um, the nearest ungated leaf with eight sinks
was 1,394 um away, and the count_ok output carried the scan wire to the next
chain register. Setup was -9.868 ns. Run 2 leaves the reset nets out of the
middles, and the registers joined a leaf 39 um away.

.. code-block:: text

   eco: registers on leaf clknet_leaf_28_clk_link_link_registers2 (8 sinks), 1394 um from them
   eco: registers on leaf clknet_4_10__leaf_clk_link_east_registers1 (10 sinks), 39 um from them

3. Equivalence
==============

Run 2 failed ``equiv`` and ``rtl`` on 1,052 registers and 40 store address
pins, every one behind ``any_start``, although ``eco_patch.py`` found no
difference on 2,048 patterns. Two faults were behind it:

- The slot gate (``a31o``) gives priority 3 the OR of both count bits. With
  registered bits the state of ``count_ok_low`` set and ``count_ok_high``
  clear is free to equivalence, and there the gate and the RTL differ. The
  RTL now takes the OR for priority 3 and the start gate of priority 3 is an
  ``o21a``, so both are exact in every state.
- The cone of ``partner_free[0]`` ended on ``_13350_``, an unnamed net behind
  the gates that equalled an ECO net on every pattern and differed when a
  retried packet restarted at once. Cones of the new registers now end on an
  unnamed net only where the gates left its value as in the base.

At 32,768 patterns the check finds both, and the script now uses that many.

.. code-block:: text

   eco_patch: 20962 endpoints compared on 32768 patterns, ... 32 differ   (run 2 patch)
   eco_patch: 20962 endpoints compared on 32768 patterns, ... 0 differ    (run 4 patch)
   eco_patch: 212 cells added: 68 gate, 8 register, 136 register input

4. Timing
=========

Slack at ss is from openrcx as ``eco.tcl`` extracts it, on the final
database of r27 (setup -1.983 ns), the base of r29F and r29G. Run 2 is the
last run with a routed result, and its logic is the faulty one of
section 3.

.. table:: Base and ECO, setup at ss (ns)

   ============================== ======== ========
   Path                           Base     Run 2
   ============================== ======== ========
   Worst of the block             -1.983   -3.634
   Worst of ``link_tx``           -1.983   -3.634
   Start decision from PCS        -0.544   -0.585
   From ``not_blocked``           +0.682   +0.438
   From ``higher_later``          -0.132   -0.849
   Into ``partner_free``          not run  -0.124
   ``link_tx`` endpoints failing  309      992
   ============================== ======== ========

The worst path of run 2 starts at ``count_ok_high``. The register output
drove 0.37 pF to four buffers over 650 um and took 1.84 ns, and the slot
gate then waits for the ``a31o`` and ``or2b`` behind the buffer.

.. code-block:: text

       5    0.368    1.574    1.844    5.089 ^ u_link_tx.count_ok_high$_DFF_PN1_/Q (sky130_fd_sc_hd__sdfstp_4)
       7    0.137    0.593    1.375    6.465 ^ u_link_tx.eco_count_buffer_5/X (sky130_fd_sc_hd__buf_4)
       1    0.006    0.100    0.544    7.009 ^ u_link_tx.eco_slot_count_30/X (sky130_fd_sc_hd__a31o_2)
       2    0.018    0.180    0.823    7.831 v u_link_tx.eco_fast_gate_30/X (sky130_fd_sc_hd__or2b_2)
                                      -3.634   slack (VIOLATED)

Run 3 put a ``buf_16`` beside each count_ok register and was stopped in
routing to make room for run 4. Run 4 started detailed routing with 34,860
violations (run 2 with 3,735) and still had 13,395 after four passes, about
five minutes each, when it was stopped.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 34860.
   [INFO DRT-0199]   Number of violations = 18721.
   [INFO DRT-0199]   Number of violations = 17015.
   [INFO DRT-0199]   Number of violations = 13395.

5. Outcome
==========

The registered count is not taken into the patch. No run has both the exact
logic and a routed result, and the router's violations in run 4 are not
diagnosed. The larger cone (136 gates against 58) is the main difference
from run 3. The patch of r29G stays in ``eco/``, and the next build of both
revisions uses it.

Even with an early count the slot gate waits two gates after
``higher_later``, so ``link_tx`` would stay worse than the base at the slot
clock gates. Run 4 still needs routing and the checks ``equiv``, ``rtl``,
``frozen``, timing, the scan shift simulation and the cell count.
