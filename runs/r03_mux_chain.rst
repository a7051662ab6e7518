.. ============================================================================
.. r03_mux_chain.rst : third placement, a mux chain in link_tx
.. ============================================================================

=====================================
r03: Mux Chain in link_tx
=====================================

1. Run
======

Commit 5d94e57 kept the generic ABC pass in synthesis and set
``FLIT_DEPTH`` to 3, with the third ``link_tx`` (link-loss flush).

.. code-block:: text

   outline: core 5872070 um2 at 45% gives 2965.62 x 1980.16 um (1.50:1)
   clock          wns_ns       tns_ns    failing
   clk_link      -20.578    -1067.173       1133
   clk_mesh        0.736        0.000          0
   clk_apb        10.474        0.000          0

2. Diagnosis
============

The worst path still ended at ``u_link_tx.waiting_any[0]``, through about 60
cells of ``o41ai``, ``a221oi`` and ``a211oi``. The loop that built the
per-priority flags indexed ``waiting_prio`` by each slot's priority:

.. code-block:: systemverilog

   waiting_prio[slot[j].prio] = waiting_prio[slot[j].prio] | waiting_slot[j];

Each iteration reads and writes all four bits through a dynamic index, so
synthesis built a chain of 32 multiplexers that no ABC script can flatten.
A synthesis of the whole block followed by ``repair_design`` without
placement, which takes five minutes instead of twenty, was set up from here
on to find such paths before a placement run.

3. Fix
======

One OR tree per priority over the slots of that priority (commit 7bebc9b).
Synthesis also stopped sharing one tie cell over the whole block, which had
left unused SRAM address pins tied through nets with 4 to 5 ns of slew.
