.. ============================================================================
.. r05_placement.rst : fifth placement, held outline
.. ============================================================================

=====================================
r05: Placement within 0.66 ns
=====================================

1. Run
======

Commit 12d84df carries the pipelined tag-pool sweep, the fourth ``link_tx``
(late selects as AND-OR of prepared values) and input buffers on
``scan_en`` and ``test_mode``. Its outline, 2945.38 by 1963.84 um, is held
from this run on.

.. code-block:: text

   outline: cells 641745 um2, macros 1897943 um2, taps 1.64% of free rows
   outline: core 5783404 um2 at 45% gives 2945.38 x 1963.84 um (1.50:1)
   clock          wns_ns       tns_ns    failing
   clk_link       -0.663      -19.108        105
   clk_mesh        0.529        0.000          0
   clk_apb        10.494        0.000          0

The placed layout of a later run is in ``r08_placed.png``.

2. Diagnosis
============

Two groups of paths fail, both in logic depth rather than distance.

.. code-block:: text

   u_link_tx.region_used[31]  -0.66   reclaim_pointer, region accounting, carry chain
   u_out_convert.form_flit[55] -0.59  FIFO read pointer, head mux, VC choice, decode

The start decision has +0.87 ns from the receive register to the retry-store
address pins, but the outbound-store read address has only +0.32 ns from
other ``link_tx`` registers, short of the 0.6 ns that the ECO needs at
sign-off.

3. Next
=======

Both units are being restructured so that the late select comes last. The
port trace of the first passing RTL (commit e15ebf1) binds from here on, so
each change must keep every testbench run's signature.

.. table:: Before and after

   ============ ========= ========
   Figure       r04       r05
   ============ ========= ========
   WNS link     -1.10     -0.66
   TNS link     -116.4    -19.1
   Cells        53,056    51,936
   ============ ========= ========
