.. ============================================================================
.. r04_placement.rst : fourth placement
.. ============================================================================

=====================================
r04: Placement within 1.1 ns
=====================================

1. Run
======

Commit 31cfc78 carries the mux-chain fix and the clock gates on the
converters' register banks. The pipelined tag-pool sweep came later
(ba53862).

.. code-block:: text

   outline: cells 651053 um2, macros 1897943 um2, taps 1.64% of free rows
   outline: core 5804871 um2 at 45% gives 2948.14 x 1969.28 um (1.50:1)
   scan: 13513 flops replaced
   clock          wns_ns       tns_ns    failing
   clk_link       -1.099     -116.424        637
   clk_mesh        0.683        0.000          0
   clk_apb        10.405        0.000          0
   worst slack min 0.042

Logic gathers in the north band
and the middle band, and the link region above the retry store is sparse.

2. Diagnosis
============

The worst paths are inside ``link_tx``: from ``reclaim_pointer`` through the
retry-region accounting into ``region_used``, about 25 cells with two
majority cells of a carry chain at the end. The start decision itself is not
among the worst paths. Repair left 832 slew violations of the 0.75 ns design
limit, among them the unbuffered ``test_mode`` input (1.40 ns), which
``buffer_ports`` skips because it is held by case analysis.

3. Next
=======

The region counters of ``link_tx`` are being moved to candidates computed a
cycle ahead, as the other counters already are. ``test_mode`` needs its own
input buffer.

.. table:: Before and after

   ============ ========= ========
   Figure       r03       r04
   ============ ========= ========
   WNS link     -20.58    -1.10
   TNS link     -1067.2   -116.4
   Cells        58,633    53,056
   ============ ========= ========
