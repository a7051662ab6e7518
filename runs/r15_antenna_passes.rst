.. ============================================================================
.. r15_antenna_passes.rst : five passes in the antenna round
.. ============================================================================

=====================================
r15: Antenna Round of Five Passes
=====================================

1. Run
======

Run r14 gave the antenna round after detailed routing a single pass. Its
246 diodes raised the router's markers from 1,251 to 3,988, and the one
pass left 2,891 (``r14_first_pass.rst``). This run repeats the detailed
route of r14 from the same globally routed database with five passes in
that round (``antenna_route_passes``), then the finishing stage and a whole
sign-off run, with the flow of the commit that sets five.

2. Detailed Route
=================

The first seven passes gave exactly r14's counts, so the route repeats at
a fixed thread count.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1251.    last pass, as in r14
   [INFO DRT-0199]   Number of violations = 3988.    antenna round, 246 diodes
   [INFO DRT-0199]   Number of violations = 2891.
   [INFO DRT-0199]   Number of violations = 2794.
   [INFO DRT-0199]   Number of violations = 2264.
   [INFO DRT-0199]   Number of violations = 2031.
   [INFO DRT-0199]   Number of violations = 1739.

   Viol/Layer        mcon   met1   met2   met3
   Cut Spacing          8      0      0      0
   Metal Spacing        0    819     36      0
   Short                0    799     73      4

The stage took 64 minutes on 12 threads, with another job on the machine.
Seven nets still break the antenna rule after the round, as in r14.

3. Sign-off
===========

The whole run (``--record -j 12``, 44 minutes) ended in ``SIGNOFF OPEN``:
22 checks passed, and the 7 that failed are those of r14, each on its row
of ``signoff/pending``. The figures are in ``runs/signoff.csv``.

.. table:: Failing checks, r14 against r15

   ============ ============================== ==============================
   Check        r14                            r15
   ============ ============================== ==============================
   drc          547 markers in 8 rules         211 markers in 5 rules
   lvs          92 shorts                      36 shorts
   routing      320 shorts between nets        84 shorts between nets
   antenna      7 nets                         7 nets
   slack        -2.037 ns, 680 endpoints       -2.037 ns, 681 endpoints
   electrical   3,763 slew pins at ss          3,747 slew pins at ss
   clocks       244 ps, 4,142 pins at tt       244 ps, 4,134 pins at tt
   ============ ============================== ==============================

.. code-block:: text

   fail rule/m1.2: 183, rule/m1.1: 16, rule/m2.2: 8, rule/m1.7: 3, rule/ct.2: 1
   fail shorts: 36 shorts: VGND [_35190_/VNB (731.17, 675.92)] with net30375 ...
   SIGNOFF OPEN srio_bridge (not signed off): 22 passed; open: routing, antenna,
   drc, lvs, slack, clocks, electrical

4. Result
=========

Five passes cut the deck's markers and the LVS shorts by more than half
and the stage took 64 minutes against 55, with another job on the machine,
so the flow keeps five. The antenna
nets, the timing and the slew misses are unchanged: they come from the
placement and the global route, not from the antenna round. The scan shift
simulation passes on the final database of this run. The link-clock check
on it is given in the run table.
