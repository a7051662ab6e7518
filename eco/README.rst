.. ============================================================================
.. README.rst : ECO revision patch and its bench
.. ============================================================================

=====================================
srio_bridge ECO Revision
=====================================

1. Contents
===========

The ECO revision adds transmitter-controlled flow control to ``link_tx``
(``doc/interface.rst`` section 9, ``doc/plan.rst`` section 6.1). The base
RTL in ``rtl/`` already holds the twelve hook cells that the change needs:
the two start ANDs of each priority and the OR that forms each priority's
``blocked_above``, with their enables tied high. The patch drives those
enables from two ``count_ok`` registers and adds the count registers and
their logic, and nothing else in the base changes. It is applied to a copy
of the RTL.

.. table:: Files

   ========================== ========================================================
   File                       Contents
   ========================== ========================================================
   ``srio_bridge_eco.patch``  Unified diff of ``rtl/link_tx.sv``, applied with
                              ``patch -p1`` from the root of a copy
   ``design_eco.json``        The patched RTL in ``build/eco/rtl``, the ECO runs and
                              the base runs that no ECO run repeats
   ``signatures_eco.txt``     Port-trace signatures of those runs
   ``Makefile.eco``           Copy, patch, bench, cell count and the patch on the
                              synthesized base
   ``link_tx_cells.tcl``      ``link_tx`` synthesized alone, for the cell count
   ``patch_synth.tcl``        The ECO patch found and applied on the base's
                              synthesized netlist
   ========================== ========================================================

2. Recipe
=========

The targets run from the repository root. The copy is rebuilt whenever a
file of ``rtl/`` or the patch changes.

.. code-block:: sh

   make -f eco/Makefile.eco eco-bench            # ECO runs on the patched RTL
   make -f eco/Makefile.eco eco-base-signatures  # base runs, base signatures
   make -f eco/Makefile.eco eco-bench-case       # ECO runs must fail on rtl/
   make -f eco/Makefile.eco eco-cells            # link_tx alone, base and ECO
   make -f eco/Makefile.eco eco-patch BASE_OUT=build/srio_bridge

``eco-base-signatures`` must pass with the signatures of
``tests/cases/signatures.txt``, because a partner that sends the
receiver-controlled code sees the base revision's behaviour.
``eco-bench-case`` runs the ECO runs on the unpatched RTL and passes only
when the reference count reports a start that the count forbids.
``eco-patch`` needs the base's synthesized netlist and macro views in
``BASE_OUT`` and the ECO netlist of ``make eco-synth``. It runs
``scripts/eco_patch.py`` as ``flow/srio_bridge/eco.tcl`` does, applies the
patch with the same edit procedures, and reports the cell delay of the
start decision and of the count loop before and after, with ideal clocks and
no wire.

The ECO revision's sign-off bench, its mutants and its coverage run on
``design_eco.json``. The ECO runs first caught 18 of 30 mutants, and most
survivors lay in the tag pool and in queue handling of ``link_tx``, which
no ECO run fills, so the base runs ``tags`` and ``full`` run there too.
Sign-off takes at most 12 runs, which leaves no room for the other base
runs. Their signatures in ``signatures_eco.txt`` were recorded from the
patched RTL and equal the base revision's.

3. Results
==========

The checks below were run on the base synthesized as ``build/h``
(``make synth OUT=build/h``) and the ECO netlist of ``make eco-synth``.

.. table:: Checks of the hook and the patch

   ============================== ====================================================
   Check                          Result
   ============================== ====================================================
   Base runs on ``rtl/``          12 of 12 pass, signatures of
                                  ``tests/cases/signatures.txt``
   ``eco-bench``                  12 of 12 pass with the signatures of
                                  ``signatures_eco.txt``, where ``eco_counts`` was
                                  recorded again for its retries below the count
   ``eco-base-signatures``        12 of 12 pass with the base signatures
   ``eco-bench-case``             9 of the 10 ECO runs fail on ``rtl/`` with "packet
                                  started with a count of" errors, as required
   ``eco-patch``                  12 hook pins moved, 46 cells added, 21,038
                                  endpoints equal to the ECO netlist on 65,536
                                  patterns
   ============================== ====================================================

The patch on the synthesized base adds the cells below. No base cell is
removed or changed, and the twelve tie cells that held the enables stay in
place without a load.

.. table:: Cells added by the patch

   ============================ =====
   Group                        Cells
   ============================ =====
   Count registers              8
   Count logic                  38
   Total                        46
   ============================ =====

``eco-cells`` synthesizes ``link_tx`` alone. ABC maps the whole unit again
for any change, so the difference between the two counts is not the size of
the patch. The base before the hook cells gave 14,604 cells and
144,106 um2 in the same script.

.. table:: ``link_tx`` synthesized alone

   ============== ========== ==========
   Measure        Base       ECO
   ============== ========== ==========
   Cells          14,514     14,891
   Area (um2)     143,749    145,043
   ============== ========== ==========

The cell delay at ss without wire is given below, from ``eco-patch``. The
synthesized netlist has no repair buffers, so its nets of high fanout make
every figure far longer than on a placed database, and only the differences
carry over. The count loop starts at the ok registers and ends at the count
registers.

.. table:: Cell delay on the synthesized base, ideal clocks, no wire

   ======================== ========= ========= ==========
   Path                     Base      Patched   Change
   ======================== ========= ========= ==========
   PCS to retry store       32.024    32.024    0
   PCS to outbound store    33.753    33.753    0
   PCS to ``sequence_addr`` 35.233    35.388    +0.155
   PCS to next ackID        34.043    34.043    0
   Count loop               none      7.284
   ======================== ========= ========= ==========

The 0.155 ns to ``sequence_addr`` comes from two count gates on a net of 17
loads behind an ``and2_0``, which the placed base repairs.

A patch without the count in the ``blocked_above`` terms of priorities 0 to
2 passed every ECO run before ``eco_counts`` retried a priority 1 packet at a
count of 2. With that case it fails ``eco_counts`` ("priority 1 packet
started with a count of 2"). The hook of each priority is reached only by a
retry of its own priority, so ``eco_counts`` now retries a packet of every
priority at one count below what it needs.

4. Not Checked
==============

- ``flow/srio_bridge/eco.tcl`` has not run on a routed base with the hook
  cells, because no such base has been built. Its routed timing, the count
  registers' leaf and scan chain, ``[frozen]``, ``equiv``, ``rtl`` and the
  cell count of ``make check-eco-cells`` are open until then.
- The base flow does not mark the hook cells ``dont_touch``. A resize or a
  swap of an AND's inputs is allowed for, but a gate clone of a hook cell
  would leave the clone tied high, which ``scripts/eco_patch.py`` stops on.
- The figures of section 3 are cell delays without wire on an unrepaired
  netlist, not sign-off timing.
- The base's mutant draw on the hook RTL catches 25 of 30 against 26, with
  two survivors in the hook wrappers (``runs/r36_eco_hook.rst``), so the
  base bench needs a check of start order across priorities and of the
  retry latency of every priority.
