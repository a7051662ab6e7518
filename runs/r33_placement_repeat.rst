.. ============================================================================
.. r33_placement_repeat.rst : repeatability of placement between builds
.. ============================================================================

=======================================
r33: Placement Repeatability
=======================================

1. Runs
=======

``make place`` was run in five clean clones: two of commit 30dac3d and one
of a091374 (the same flow files) at the pinned 4 threads, one of f5095e6 at
4 threads, and two of a091374 with ``threads`` set to 1 in
``flow/srio_bridge/setup.tcl`` (a local change, not committed). The
synthesized netlist ``1_synth.v`` is identical in all of them, and so is the
floorplan stage's log.

2. Result
=========

At 4 threads every pair of builds differs from the timing-driven global
placement's last iterations on, after ``repair_design`` has made the same
changes in each (13,793 gcells resized or buffered):

.. code-block:: text

         420 |   0.1156 |  3.703971e+06 |   +0.61% |  2.32e-07 |        (build 1)
         429 |   0.0992 |  3.715913e+06 |          |  3.42e-07 |
         420 |   0.1156 |  3.703969e+06 |   +0.61% |  2.32e-07 |        (build 2)
         429 |   0.0992 |  3.715915e+06 |          |  3.42e-07 |

The detailed placement's total displacement then differs by about 12 um
(196,713.0 against 196,724.6 um), and the placed slack at ss by 1 ps
(-1.850 and -1.849 ns). At 1 thread the two builds give identical logs and
an identical placed DEF (same MD5). The divergence is therefore in the
multi-threaded global placement, not in synthesis, the floorplan or the
checkout.

3. Not done
===========

The flow still places at 4 threads: placing at 1 thread has not been taken
into a commit, nor run through routing, so its effect on run time beyond
placement (about 10 minutes for the stage at 1 thread here) and on the
routed result is not measured.

4. Correction
=============

Run r34 found a different cause: the floorplan stage's database differed
between builds, because unloaded cells were removed in the order of their
object handles' addresses, and the two one-thread builds of this run were
made in the same environment. Placement from one floorplan database repeats
at four threads as well (``r34_release.rst`` section 2).
