.. ============================================================================
.. r38_delay_mapping.rst : link_tx mapped for delay, held run end register
.. ============================================================================

====================================================
r38: Delay Mapping, Held Run End and CRC Loop Select
====================================================

1. Cause
========

The start decision's cell delay without wire had been 7.9 to 8.7 ns at ss
(run r35) against the plan's 6 ns, and the routed build of r37 still had
12.6 ns of logic in its worst path. The synthesized netlist of the hook RTL
(a3ac268) was timed at ss with OpenROAD's buffering for fanout
(``repair_design -pre_placement``) and no wire, every register endpoint
once. Its longest path was 11.6 ns, from ``reclaim_select`` to ``room``,
through a chain of six ``maj3_1`` cells of 0.82 ns each that compares the
region space with the reclaimed words.

ABC maps each unit for area once its delay target looks met, and the flow
gave it the whole period (``abc -D 12000``). r35 had already found that a
lower ``-D`` leaves the netlist unchanged, and it did so again here at 6000
and 4000 ps: the default script's ``&nf`` ignores the target. The classic
mapper (``map``) with ABC's own buffering and sizing maps for delay.

.. table:: Longest cell path without wire at ss, synthesized netlist

   ======================================= ======== ========== =========== ===========
   Synthesis                               Cells    Longest    Over 8 ns   Over 7 ns
   ======================================= ======== ========== =========== ===========
   Default (a3ac268)                       52,555   11.56 ns   1,256       1,422
   ``-D`` 6000 or 4000                     52,555   11.56 ns   1,256       1,422
   Delay mapping, every unit               73,205   8.87 ns    241         826
   Delay mapping, ``link_tx`` only         58,096   9.75 ns    261         877
   Delay mapping, five link-clock units    70,427   8.87 ns    241         832
   ======================================= ======== ========== =========== ===========

Mapping ``link_tx`` alone gave its paths the same 8.9 ns as mapping every
unit, for a quarter of the added cells. The 9.75 ns path of that row is
``out_convert``'s ``region_free`` on the 12.5 ns mesh clock. The flow now
maps ``link_tx`` for delay (commit ae1cf88).

With the new mapping the worst ``link_tx`` path started at ``window_base``.
``blocked_above`` was ready at 4.9 ns against 1.1 ns for the start ANDs,
because the test for a full slot table added ``held_count`` to
``window_base`` before comparing the sum with ``reclaim_pointer``. The end
of the held run is now a register of its own, ``held_run_end``, loaded under
each outcome as the counts are (commit 4fb236f). Its value equalled
``held_count[4:0] + window_base`` at every one of about 170,000 link-clock
edges of the twelve bench runs, checked by a scratch copy of the bench with
a hierarchical compare. That compare is not in the bench, which also runs on
netlists, and it was not seen failing on a faulty copy.

Placement of the delay-mapped netlist then put the CRC-32 loop of
``in_convert`` first, at -0.673 ns. The loop's 4:1 select of the running
CRC was shared with the tail flit's select toward the 1,024 flit-buffer
registers, and eleven ``wire`` buffers carried it there and back:

.. code-block:: text

     1    0.003   0.189   4.164 v u_in_convert._251_/Y (sky130_fd_sc_hd__a222oi_1)
     1    0.009   0.114   4.448 v wire33547/X (sky130_fd_sc_hd__buf_1)
     ...
     1    0.008   0.042   6.702 v wire33537/X (sky130_fd_sc_hd__buf_6)
     2    0.026   0.295   7.054 v place27927/X (sky130_fd_sc_hd__buf_1)

The loop now reads its region through its own one-hot register,
``crc_loop_select``, and the tail flit keeps ``crc_region``.

The twelve port-trace signatures, the ECO bench and the base runs on the
patched RTL passed after each change.

2. Results
==========

L is commit ae1cf88 (the delay mapping on the hook RTL), M adds the held
run register, and N is commit 4fb236f with both RTL changes. All three were
built with the flow's make targets at its pinned thread counts. The start
decision is the project's judge on placement estimates, to the retry store
and to the outbound store.

.. table:: Placement, clock stage and global route at ss

   ================================== ============ ============ ============ ============
   Figure                             K (r36)      L            M            N
   ================================== ============ ============ ============ ============
   Synthesized cells                  52,555       58,096       --           58,190
   Placement WNS, link clock          -2.182 ns    -0.673 ns    -0.175 ns    +0.482 ns
   Placement TNS                      -30.3 ns     -9.3 ns      -0.9 ns      0.0 ns
   Start decision at placement        +1.134 ns    +1.885 ns    +2.064 ns    +1.839 ns
                                      +0.735 ns    +1.074 ns    +1.365 ns    +1.643 ns
   Clock stage WNS                    --           +0.046 ns    --           +0.046 ns
   Insertion, clock stage             --           4.134 ns     --           4.192 ns
   Skew, clock stage                  --           0.524 ns     --           0.597 ns
   Global route WNS after antennas    --           -0.366 ns    --           -0.874 ns
   Global route TNS, failing          --           -5.3 ns, 63  --           -33.9 ns, 163
   ================================== ============ ============ ============ ============

``make start-logic`` on N's placed netlist gives 6.59 to 7.02 ns of cell
delay from the PCS input register to the decision's endpoints, against 7.87
to 8.70 ns in r35 (``doc/plan.rst`` section 12.2). That is still 0.6 to
1.0 ns over the plan's 6 ns.

Global route of build H (r35) had read -1.266 ns after its antenna round.
L's worst endpoints there were ``region_used``, ``issued`` and the slot
table of ``link_tx``. M's global route was stopped when N placed clean.

N's global route read -1.968 ns on its first routes and +0.002 ns after
setup repair. Hold repair and three antenna rounds (1,057, 751 and 665
diodes) then left -0.874 ns and 163 endpoints in two classes:

- The start decision to the enable of the slot clock gates. The gate is
  clocked at its tap, 2.08 ns, and the PCS input register at 3.63 ns, so
  the enable loses 1.55 ns to the tree. This is the class of the pending
  setup row, and the fix lies in the clock stage.
- The CRC-32 loop, now from ``crc_loop_select`` through its 128 AND terms.
  The running CRC registers still lie between the loop and the flit
  buffers, and two ``wire`` buffers (1.87 and 1.06 ns) carry the select
  and the selected CRC across. The loop needs its registers placed
  together, in a region that no macro splits.

The first route of L read better than N's although N placed better, so one
build's global route is no ranking of the two.

A second build of 4fb236f, from a clean clone by ``make signoff``, gave
databases byte-identical to N's at every stage from synthesis through global
route (``cmp`` of each ``.odb``), the mirroring step included.

3. Slot Gate Trial
==================

A trial on N's clock-stage database delayed the slot clock gates, so that
their enables get the time that their early tap takes from them. One buffer
was put in front of the gates' clock pins on each of the 30 nets that feed
them (``insert_buffer -load_pins``), and the database was legalized and
timed on placement estimates. Slot registers launch with at least 1.0 ns to
spare and capture with 5.1 ns, so they can take a later clock.

.. table:: Delayed slot gates on N's clock stage, ss

   ============================== =========== =========== =========== ===========
   Figure                         N           clkbuf_4    clkbuf_8    2 x clkbuf_4
   ============================== =========== =========== =========== ===========
   Slot gate enables              +0.046 ns   +0.379 ns   +0.307 ns   +0.577 ns
   From slot registers            +1.079 ns   +0.704 ns   +0.935 ns   +0.692 ns
   Latest sink                    4.192 ns    4.638 ns    4.349 ns    4.846 ns
   Skew                           0.597 ns    1.002 ns    0.712 ns    1.209 ns
   ============================== =========== =========== =========== ===========

The nets that feed many gates over a long span came out far later than the
rest, so one buffer per net shifts the gates unevenly and sets a new latest
sink. The trial was not kept. A shift that holds the insertion needs a delay
sized for each net, or the gates on taps of their own.

4. Not Done
===========

The clock stage still misses insertion by 0.6 to 0.7 ns, and skew is at the
limit. No floorplan or clock change was made in this run. The
placed picture of N is ``r38_placed.png``.
