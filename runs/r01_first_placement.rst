.. ============================================================================
.. r01_first_placement.rst : first synthesis and placement
.. ============================================================================

=====================================
r01: First Synthesis and Placement
=====================================

1. Run
======

The first full-size RTL (all units, ``FLIT_DEPTH`` 4) was synthesized and
placed on the designed floorplan. The outline was derived from the
synthesized area at 45% utilization.

.. code-block:: text

   outline: cells 729307 um2, macros 1897943 um2, taps 1.64% of free rows
   outline: core 5985358 um2 at 45% gives 2994.14 x 1999.20 um (1.50:1)
   scan: 14483 flops replaced
   clock          wns_ns       tns_ns    failing
   clk_link      -36.088    -3630.032       1356
   clk_mesh        1.405        0.000          0
   clk_apb        10.453        0.000          0

2. Diagnosis
============

Every failing path ran from ``u_link_tx.next_ackid`` to
``u_link_tx.waiting_any`` through about 37 cells of 0.5 ns each. This is the
structure of the RTL, not placement: the window scan of ``link_tx`` and the
register updates after the late start select were chains of adders and
priority logic.

The synthesized netlist had 58,911 cells and 14,483 flops, 1.55 times the
planned 38,000 cells. The tag pool (15,617 cells), ``link_tx`` (13,406) and
``in_convert`` (7,915) were the largest units.

3. Fix
======

``link_tx`` was restructured so that every register written after a start
takes one of several next values computed a cycle ahead (commit d27a177).

.. table:: Before and after

   ============ ======== ==========
   Figure       r01      Next (r02)
   ============ ======== ==========
   WNS link     -36.09   -37.39
   Cells        58,911   60,236
   ============ ======== ==========

The restructured RTL met 12 ns in its own unit synthesis, but r02 did not
improve (see ``r02_synthesis_script.rst``).
