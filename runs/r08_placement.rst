.. ============================================================================
.. r08_placement.rst : eighth placement, held outline within 1.5:1
.. ============================================================================

=====================================
r08: Placement within 0.19 ns
=====================================

1. Run
======

Commit c2b50c4 carries the one-hot pop stage of ``out_convert`` (ce38cf6)
and the outline held within 1.5:1 after snapping.

.. code-block:: text

   outline: held at 2942.62 x 1966.56 um
   clock          wns_ns       tns_ns    failing
   clk_link       -0.186       -5.481         76
   clk_mesh        0.335        0.000          0
   clk_apb        10.492        0.000          0

2. Diagnosis
============

``form_flit`` no longer appears among the failing paths. The worst
remaining paths are in ``link_tx``: its acknowledgement timer and the slot
table, both fed by the start decision.

.. code-block:: text

   u_link_tx.timer_count[8]          -0.19
   u_link_tx.g_slot[20].stored[20]   -0.18
   u_retry_store.u_lo/addr0[8]       +0.87
   u_out_store.u_lo/addr1[6]         +1.16

The placed layout is in ``r08_placed.png``. The start decision now reaches both stores' address pins with more than the
0.6 ns that the ECO needs, before the clock tree.

The floorplan check failed one item: chain 7 (``clk_apb``) ended on
``u_csr_apb.u_active_sync.stage1``, whose D comes from a link-domain flop
through a buffer added during timing-driven placement. The scan stitcher did
not trace through buffers, and now does (53be391).

.. table:: Before and after

   ============================= ========= ========
   Figure                        r06       r08
   ============================= ========= ========
   WNS link                      -0.39     -0.19
   TNS link                      -20.6     -5.5
   Start decision to store pins  +0.57     +0.87
   ============================= ========= ========
