.. ============================================================================
.. r39_signoff_build.rst : make signoff build of 4fb236f, stopped
.. ============================================================================

============================================
r39: Sign-off Build of 4fb236f, Base Routed
============================================

1. Run
======

``make signoff`` was started from a clean clone of commit 4fb236f. It
repeated r38's build N byte for byte through global route (section 3 of
``r38_delay_mapping.rst``) and then routed the base. It stopped in the timing
ECO stage (section 3), so the ECO revision was not built and the sign-off
command was not run. No figure here is a sign-off result.

2. Routing and the Timing ECO Stage
===================================

Detailed routing took 70 minutes at 12 threads, including three antenna
rounds (107, 22 and 18 nets), and ended with no DRC violation and 16 nets
still over the antenna ratio. The timing ECO stage then read the routed
extraction as below.

.. code-block:: text

   eco: before slow setup  -1.152 ns, hold   0.282 ns
   eco: before fast setup   3.565 ns, hold  -0.023 ns
   eco: before slew violations 5565, capacitance violations 1
   clk_link       -0.755      -19.718        147     (after repair, before routing)

.. table:: Routed base at ss against r37

   ================================== ================ ================
   Figure                             r37 (c37c587)    r39 (4fb236f)
   ================================== ================ ================
   Global route after antennas        -1.266 ns        -0.874 ns
   Routed extraction, before ECO      -2.144 ns        -1.152 ns
   Failing endpoints before ECO       --               352, -67.5 ns
   Hold at ff before ECO              -0.667 ns        -0.023 ns
   After repair, placement estimates  --               -0.755 ns, 147
   After the timing ECO stage         -1.625 ns        not reached
   ================================== ================ ================

The loss from global route to the routed extraction was 0.28 ns, against
0.88 ns in r37, and hold at ff needed 387 buffers against 647.

3. Failure in the ECO Stage
===========================

The ECO stage's detailed route of the repaired nets converged to no
violation and saved ``5_3_eco_drt.odb``. One of its antenna rounds then
inserted diodes and routed again, and the router stopped in its second
optimization pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_link_rx.decode_restart\[0\]$_DFF_PN0_/RESET_B does not have access point
   Error: eco.tcl, 273 DRT-1231

The pin lies on a net that the round did not touch, so a diode placed beside
it probably took its access. The flow has no recovery for this error. The
cure that fits is to destroy the wires of each net whose pin has no access
and route again, and it was not written or tried in this run.

4. Not Done
===========

The timing ECO stage's result, the final stage, the ECO revision, the
sign-off command and the project's own checks on the final databases were
not run, so the clock, start-decision and electrical figures of this build
are not known.
