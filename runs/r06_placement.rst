.. ============================================================================
.. r06_placement.rst : sixth placement, within the 5% goal
.. ============================================================================

=====================================
r06: Placement within 0.4 ns
=====================================

1. Run
======

Commit b2ea2e7 carries the ``link_tx`` region and capacity accounting
without carry chains (eb5fd95) on the held outline.

.. code-block:: text

   outline: held at 2945.38 x 1963.84 um
   clock          wns_ns       tns_ns    failing
   clk_link       -0.392      -20.586        132
   clk_mesh        0.391        0.000          0
   clk_apb        10.464        0.000          0
   worst slack min 0.042

The link clock is within 5% of its period (-0.6 ns), the goal for the trial
netlist.

2. Diagnosis
============

``region_used`` no longer fails. The worst paths now end in the slot table
of ``link_tx`` (``g_slot[14].stored``), from the receive register through
the start decision, at -0.39 ns. ``out_convert``'s ``form_flit`` paths are
still near the top of the list, because this commit predates the one-hot
selects of its pop stage (ce38cf6).

.. code-block:: text

   u_link_tx.g_slot[14].stored[14]   -0.39
   u_link_tx.sequence_left[5]        -0.32
   u_retry_store.u_lo/addr0[8]       +0.57
   u_out_store.u_lo/addr1[3]         +0.59

The start decision reaches the store address pins with +0.57 ns, just short
of the 0.6 ns that the ECO needs at sign-off, before the clock tree.

.. table:: Before and after

   ============ ========= ========
   Figure       r05       r06
   ============ ========= ========
   WNS link     -0.66     -0.39
   TNS link     -19.1     -20.6
   Cells        51,936    52,066
   ============ ========= ========
