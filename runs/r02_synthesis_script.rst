.. ============================================================================
.. r02_synthesis_script.rst : second placement and the synthesis script
.. ============================================================================

=====================================
r02: Synthesis Script
=====================================

1. Run
======

The restructured ``link_tx`` (commit d27a177) was placed with the same flow.

.. code-block:: text

   clock          wns_ns       tns_ns    failing
   clk_link      -37.390    -1438.484       1889
   clk_mesh        1.678        0.000          0
   clk_apb        10.489        0.000          0

2. Diagnosis
============

The worst path still ran from ``next_ackid`` to ``waiting_any[3]``, now
through about 70 cells of ``o311ai``, ``o211ai`` and ``a311oi``. The same RTL
met 12 ns at unit level when synthesized with Yosys's default ``synth``
script. The flow had called ``synth -noabc`` and mapped with one ABC pass
only, which left the loop-carried chains of the window scan unbalanced.

The TNS fell from -3630 ns to -1438 ns, so the restructuring itself had
worked on the other endpoints.

3. Fix
======

The flow keeps the generic ABC pass of ``synth`` before the mapped pass
(commit after a795c61). ``FLIT_DEPTH`` was also set to 3 to come nearest the
planned cell count (commit 5d94e57). The next run is r03.
