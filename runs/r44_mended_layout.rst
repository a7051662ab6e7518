.. ============================================================================
.. r44_mended_layout.rst : layout of the mended RTL, first attempt
.. ============================================================================

=================================================
r44: Layout of the Mended RTL, First Attempt
=================================================

1. Build
========

Run r44 is ``make final`` and ``make eco-synth`` from a clean clone of
commit 44c5b07, the RTL with the eight mends of commits fdfdaa0 to 44c5b07
(a link-response in the cycle of a repeated link-request, the replay after a
packet-retry not held by owed acknowledgements, restart-from-retry right
after the cut packet's last word, starts that wait for a replay's delayed
words, the copy wait holding lower priorities, the tag of a RESPONSE judged
when ``link_rx`` takes it in, status ERROR with ttype 8, and the error
response after a read response cut by ``rst_link_n``). An earlier clone of
b723cc8 was stopped in its routing stage once the last line of the tag-check
mend (44c5b07) was known, so that the layout is of the RTL as committed.

.. table:: r44 against r42 through global route

   ============================== ================== ==================
   Item                           r42 (9af137d)      r44 (44c5b07)
   ============================== ================== ==================
   Synthesized cells              58,183             61,078
   Flops replaced by scan flops   13,605             14,192
   Utilization in the outline     46.0%              46.6%
   Link clock after placement     --                 +0.045 ns
   Link clock after clock stage   --                 +0.036 ns
   Global route overflow          0                  0
   After global route's antenna   -0.166 ns          -0.445 ns, 82
   round (WNS, failing)                              endpoints
   ============================== ================== ==================

2. Stop in the Routing Stage
============================

The detailed route ended with no violation, and the first antenna round
placed 9 buffers and 95 diodes. The second round's global route then
stopped:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_link_link_3_branch6
   [ERROR GRT-0183] Net clk_link_link_3_branch4: heap underflow during 3D maze routing.

The wiring rule was already off during ``repair_antennas`` for the same
reason (run r41), but each round's own global route ran with it back on.
Commit 8b43623 keeps the rule off through that global route and puts it back
before the round's detailed route, which routes every ruled trunk net afresh
under its rule.

3. Rerun of the Routing Step
============================

The routing step was run again with the change of commit 8b43623 on r44's
global-route database, outside ``make`` and with 8 routing threads. Its
detailed route again ended with no violation, and its antenna rounds went
past the second round's global route:

.. code-block:: text

   route round 1: 9 antenna buffers, 95 diodes, 1596 nets on worker edges and 63 ruled nets routed again
   route round 4: 0 antenna buffers, 12 diodes, 921 nets on worker edges and 66 ruled nets routed again
   route round 5: 0 antenna buffers, 5 diodes, 910 nets on worker edges and 66 ruled nets routed again

The rerun had not ended when this record was written, so the timing ECO
stage, the final stage, the ECO revision and both sign-off runs of the
mended RTL have not run.
