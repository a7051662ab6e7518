.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

=====================================
srio_bridge Runs
=====================================

1. Table
========

Each run below was made from a clean copy of the commit named, with the
flow's own scripts at 4 threads. Slack is at ss_100C_1v60 with ideal clocks
until the clock tree is built, and hold at ff_n40C_1v95. Area is the standard
cell area reported by the stage, without macros.

.. table:: Runs

   ===== ========= ============= ========= ========== ========= ========= ========== ====== ============== =============
   Run   Commit    Stage reached Cells     WNS link   TNS link  WNS mesh  Hold       GR ovf DRC            Cell area
   ===== ========= ============= ========= ========== ========= ========= ========== ====== ============== =============
   r01   52cb69b   placement     58,911    -36.09     -3630.0   +1.41     +0.043     --     --             0.73 mm2
   r02   d27a177   placement     60,236    -37.39     -1438.5   +1.68     +0.043     --     --             0.72 mm2
   r03   5d94e57   placement     58,633    -20.58     -1067.2   +0.74     +0.047     --     --             0.68 mm2
   r04   31cfc78   placement     53,056    -1.10      -116.4    +0.68     +0.042     --     --             0.65 mm2
   r05   12d84df   placement     51,936    -0.66      -19.1     +0.53     +0.041     --     --             0.64 mm2
   r06   b2ea2e7   placement     52,066    -0.39      -20.6     +0.39     +0.042     --     --             0.64 mm2
   r07   c2b50c4   clock tree    51,936    -1.53      --        --        +0.040     --     --             --
   r08   c2b50c4   placement     52,050    -0.19      -5.5      +0.34     +0.042     --     --             0.64 mm2
   r09   53be391   placement     52,050    -0.19      -5.5      +0.34     +0.042     --     --             0.64 mm2
   r10   a85045a   global route  52,050    -0.14      -0.6      +0.04     -0.008     0      --             0.89 mm2
   r11   89f71d1   detailed      52,050    -0.66      -75.7     -0.06     +0.055     0      1,202 (pass 9) 0.89 mm2
   r12   89f71d1   global route  52,050    +0.04      0.0       +0.32     +0.038     45     --             --
   r13A  0b4c54a   global route  52,050    -0.20      -4.1      +0.51     +0.040     63     --             --
   r13B  0b4c54a   global route  52,050    -4.45      -237.1    -0.04     +0.055     0      --             0.89 mm2
   r13C  0b4c54a   global route  52,050    -1.41      -35.6     +0.10     +0.052     0      --             --
   r14   9f13f80   sign-off      52,043    -2.04      -213.1    +0.01     +0.041     0      2,891 / 547    0.83 mm2
   r15   see text  sign-off      52,043    -2.04      -213.2    +0.01     +0.041     0      1,739 / 211    0.83 mm2
   r16   9d79c35   sign-off      52,043    -2.03      -210.9    -0.02     +0.041     0      2,022 / 272    0.83 mm2
   r17A  9d79c35   global route  52,043    -4.28      -2989.2   --        --         0      --             --
   r17B  9d79c35   global route  52,043    -0.64      -7.5      +0.87     --         ovf    --             --
   r17C  9d79c35   global route  52,043    -0.47      -0.8      +0.44     --         ovf    --             --
   r17F  9d79c35   placement     52,043    -11.57     -4747.6   +1.11     +0.070     --     --             --
   r18D  757335f   clock tree    52,043    +0.041     0.0       +0.23     +0.041     --     --             --
   r19   757335f   sign-off      52,043    -2.39      -449.5    -0.04     +0.030     0      2,502 / 399    0.86 mm2
   r20   see text  ECO           52,043    -2.50      -499.8    -0.02     +0.028     --     76 / --        --
   r21   see text  ECO           52,043    n.v.       n.v.      --        n.v.       --     365 / --       --
   r22   see text  global route  52,615    +0.066     0.0       +0.48     +0.036     21,542 --             --
   r23A  see text  global route  52,615    +0.053     0.0       +1.69     +0.037     1,264  --             --
   r23B  see text  global route  52,615    +0.024     0.0       +1.87     +0.037     6,039  --             --
   r23C  see text  global route  52,615    +0.007     0.0       +1.71     +0.039     3,951  --             --
   r23D  see text  global route  52,615    +0.060     0.0       +2.41     +0.033     216    --             --
   r23E  see text  global route  52,615    +0.032     0.0       +2.40     +0.042     44     --             --
   r23F  see text  global route  52,615    +0.056     0.0       +2.02     +0.036     21     --             --
   r24   4728185   sign-off      52,615    -2.36      -364.1    +1.82     -0.184     0      0 / 0          0.93 mm2
   r25   see text  ECO           52,615    -2.58      -234.2    --        +0.073     --     0 / --         --
   r26   e301689   sign-off      52,615    -1.93      -140.0    +1.74     +0.039     0      10 / 11        0.94 mm2
   r27   see text  sign-off      52,615    -1.99      -152.9    +1.74     +0.042     0      0 / 0          0.94 mm2
   r28A  see text  global route  52,615    -1.66      -94.1     --        --         0      --             --
   r28B  see text  global route  52,615    -4.25      -452.1    --        --         0      --             --
   r29E  see text  sign-off      52,271    -2.83      -2069     --        +0.073     --     0 / --         --
   r29F  see text  sign-off      52,271    -11.63     -5338     --        +0.055     0      0 / 0          --
   r29G  see text  sign-off      52,271    -5.42      -3298     --        +0.055     0      0 / 0          --
   r30   see text  ECO           --        -3.63      --        --        --         --     --             --
   r31   f5095e6   ECO stage     52,615    -2.76      -449.2    --        +0.034     0      0 / --         --
   r32   see text  ECO stage     52,615    -1.97      -185.2    --        +0.016     --     0 / --         --
   r34   68229c9   sign-off      52,615    -1.36      -243.9    +1.80     +0.011     0      0 / 0          0.95 mm2
   r34E  68229c9   sign-off      52,271    -5.14      -2827     +1.80     +0.008     --     0 / 0          0.95 mm2
   r35A  55ff2d6   clock stage   52,622    -0.55      -1.9      +2.31     +0.044     --     --             --
   r35D  see text  placement     51,798    -2.63      -554.7    +2.23     +0.041     --     --             --
   r35G  see text  clock stage   51,880    +0.01      0.0       +2.37     +0.041     --     --             --
   r35H  c37c587   global route  52,323    -1.27      -110.8    +1.77     -0.305     0      --             --
   r36   see text  placement     52,555    -2.18      -30.3     +2.31     +0.041     --     --             --
   r37   c37c587   final, timing 52,323    -1.63      -208.8    +2.07     -0.001     0      0 / --         --
   r37F1 see text  global route  52,323    -0.37      -2.2      +1.77     +0.044     no end --             --
   r37I1 see text  clock stage   52,323    +0.03      0.0       +2.43     --         --     --             --
   r38L  ae1cf88   global route  58,096    -0.37      -5.3      +1.91     +0.026     0      --             --
   r38M  see text  placement     --        -0.18      -0.9      +2.06     +0.042     --     --             --
   r38N  4fb236f   global route  58,190    -0.87      -33.9     +1.28     -0.116     0      --             --
   r39   4fb236f   route         58,190    -1.15      -67.5     +1.73     -0.023     0      0 / --         --
   r40   e172061   timing ECO    58,190    -0.72      -34.9     +1.76     +0.044     0      145 / --       --
   r40T1 see text  global route  58,190    -0.14      -1.2      +1.13     +0.043     0      --             --
   r41   e291ea9   sign-off      58,183    -0.94      -32.1     +1.65     -0.035     0      0 / 0          0.92 mm2
   r42   9af137d   sign-off      58,183    -0.60      -26.1     +1.65     +0.060     0      0 / 0          0.92 mm2
   r43   e4f5f22   ECO sign-off  58,373    -0.75      -24.4     --        +0.005     0      0 / 0          0.92 mm2
   r44   44c5b07   global route  61,078    -0.45      -12.0     --        -0.063     0      --             --
   r45   1860bf8   sign-off      61,078    -0.48      -17.1     +1.91     +0.020     0      0 / 0          0.98 mm2
   r46   d89e067   sign-off      61,071    -0.40      -9.1      +1.93     +0.019     0      0 / 0          0.98 mm2
   r47   b46c68b   closing round 61,071    -0.51      -3.4      +1.93     +0.013     --     --             --
   r48   e60f4f8   sign-off      61,071    -0.22      -4.8      +1.93     +0.018     0      0 / 0          0.98 mm2
   r49   2643aff   sign-off      61,071    -0.32      -1.2      +1.88     +0.065     0      0 / 0          0.98 mm2
   r50   d0b8768   timing ECO    61,071    -1.04      -67.7     +1.69     -0.151     0      --             --
   r51   addfa39   sign-off      61,071    -0.07      -0.2      +1.88     +0.077     0      0 / 0          0.98 mm2
   r52   df628f9   sign-off      61,017    -0.30      -0.9      n.r.      -0.004     0      n.r. / 0       1.03 mm2
   ===== ========= ============= ========= ========== ========= ========= ========== ====== ============== =============

Cells are those of the synthesized netlist, and the cell area is the one the
floorplan derivation prints (flip-flops at the size of their scan twins).
The utilization at the floorplan was 45% in every run. r07 rebuilt only
the clock stage, on the placed database of r05, without setup repair.
The outline of r05 and r06 snapped to 1.502:1, which the floorplan check of
the CI run on b2ea2e7 failed, so the held outline was moved to the r06
derivation in c2b50c4. r09 repeats r08 with the scan stitcher that traces
synchronizer first stages through buffers. Its floorplan check passes on
every item. From r10 on, slack is on global-route parasitics with the
clock tree propagated, and the cell area includes taps, clock buffers and
repair buffers. r10 used the clock stage of a85045a and a global route with
the clock rule on the trunk and repair, the form that 89f71d1 later took
with other layer adjustments (``r10_global_route.rst``). r11 ran detailed
routing with the flow of 89f71d1 and the clock stage of 7c7f3bc
(``r11_first_route.rst``); its slack is that of global route, since detailed
routing had not finished, and its DRC count is the router's after its last
pass. r12 repeated placement and the clock stage of 89f71d1 at a placement
density of 0.40 (``r12_density_trial.rst``). Its global route failed with
overflow, so its slack is the clock stage's on placement estimates. r13A to
r13C are padding trials on one synthesis and floorplan made with the flow of
0b4c54a, with the settings that ``r13_padding.rst`` gives (C repeats r11's);
the setup slack of r13A is its placement's and its hold its clock stage's, since
its global route overflowed. r14 is the first full pass
(``r14_first_pass.rst``): the setting of r13B routed in detail, finished,
and judged by a whole sign-off run. Its slack is sign-off's on extracted
wires, its cell count and cell area are sign-off's figures, and its DRC
column gives the router's markers and the kit's deck's. r15 repeats r14
from its global route with five passes in the antenna round, the setting
of the commit that records it (``r15_antenna_passes.rst``). r16 is ``make
signoff`` from a clean checkout (``r16_clean_signoff.rst``); its mesh figure
is the output budget of ``scan_out[6]``. r17 are placement trials
(``r17_placement_trials.rst``): A's slack is that of its first global route,
B and C overflowed there and give their placement slack, and F was stopped
after placement. r18D is the clock-stage trial that the flow keeps
(``r18_clock_trials.rst``), on placement estimates. r19 takes it to
sign-off (``r19_clock_stage.rst``). r20 is the ECO stage of the commit that
records it on the routed database of r15, with the stage's own extraction
and no sign-off run (``r20_eco_trial.rst``), and r21 an earlier version of
the stage on the routed database of r19, whose slack is not valid (n.v.)
because 44 clock trunk nets extracted open. r22 is the first build of the
store-block floorplan with the netlist synthesized with its units kept until
mapping (``r22_floorplan.rst``), and r23A to r23F are trials on it
(``r23_floorplan_trials.rst``). Their slack is the clock stage's after its
repair, on placement estimates, and their overflow that of a global route
with congestion allowed (r22 and r23A to r23C after three rounds, r23D to
r23F after ten, the latter with the wiring rule on the trunk stages only).
All were built in copies of the working tree that became commits 45d5e0d
and 4728185. r24 routes r23F with the flow of 4728185 and takes it to a
whole sign-off run (``r24_store_block.rst``). Its DRC column shows no
router marker and no marker of the kit's deck, and LVS is clean. r25 is the timing ECO
stage of 6c94b72 on the routed database of r24, with the stage's own
extraction and no sign-off run (``r25_timing_eco.rst``). r26 is ``make
signoff`` from a clean checkout of e301689 (``r26_clean_signoff.rst``); its
TNS is rounded by the sign-off report. r27 repeats the timing ECO and final
stages on the routed database of r26 with the trunks' wiring rule kept, in
the working tree of the commit that records it, and takes them to a whole
sign-off run (``r27_trunk_rule.rst``). r28A and r28B are placement trials on
the working tree after e301689, judged after the antenna repair of global
routing (``r28_placement_trials.rst``). r29 is the ECO revision
(``r29_eco_revision.rst``): r29E is the fifth run on the base of the first
timing-ECO flow, judged by the timing and logic groups of sign-off, and r29F
the script of 400e6b2 on the base of r27 with a whole sign-off run, and
r29G the script of 7be12b3 there. r30 holds the count's compare in
registers, in four runs on the base of r27, of which run 2 is the last
routed one (``r30_count_registers.rst``). The cell count of r29 and r30
is that of the ECO netlist, and their hold is the ECO script's own at ff. r31 is ``make gds`` from a clean
checkout of f5095e6, with the stage's own figures after its timing ECO, and
r32 repeats that stage on the routed database of r31 without setup repair
(``r32_eco_without_setup.rst``). r33 places five clean clones to find the
first stage that differs between builds of one commit
(``r33_placement_repeat.rst``); it has no row. r34 is ``make signoff``
from a clean checkout of 68229c9, the release build (``r34_release.rst``):
r34 is its base and r34E its ECO revision, each with a whole sign-off run;
its cell area is sign-off's. Its repeat trials have no row. r35 builds
the work after the release stage by stage (``r35_start_decision.rst``):
r35A is a rebuild of 55ff2d6's design inputs, r35D and r35G are working
trees between 55ff2d6 and e2bd6a8, and r35H is the design inputs of
c37c587. Its hold at global route is before the timing ECO stage. r36 synthesizes the base with the ECO's hook cells, applies the ECO patch to that netlist and places the base once (``r36_eco_hook.rst``). r37 is build H of r35 routed, through the
timing ECO and final stages, and judged by sign-off's timing group alone;
r37F1 is a floorplan trial on H's netlist, with its placement figures and a
global route stopped before it cleared overflow, and r37I1 a clock-stage
trial on H's placed database (``r37_routed_build.rst``). r01 was run on the working tree just
before commit 52cb69b, with the RTL of commit 82fb779. r38L is the delay mapping of
``link_tx`` on the hook RTL, r38M adds the held-run register on a working
tree, and r38N is commit 4fb236f with the CRC loop's own select as well
(``r38_delay_mapping.rst``). Their hold at global route is before the
timing ECO stage. r39 is ``make signoff`` of 4fb236f from a clean clone, which
stopped in the timing ECO stage on DRT-1231; its figures are the routed
extraction before that stage (``r39_signoff_build.rst``). r40 is ``make signoff`` of
e172061 from a clean clone, read after its timing ECO stage, whose router
left 145 shorts after an in-session retry of DRT-1231. r40T1 is the clock
stage with gates that drive their registers directly, on r40's placed
database (``r40_gate_copies.rst``). r41 is ``make signoff`` of 0834efe brought
forward through two stops to e291ea9, with both sign-off runs; its mesh
slack is the timing ECO stage's (``r41_signoff_build.rst``). r42 is ``make signoff`` of
9af137d from a clean clone, with antenna rounds after detailed routing; its
base went through the sign-off run, and its ECO revision stopped in the ECO
script three times (``r42_antenna_rounds.rst``). r43 is the ECO revision alone, built by
``make eco-final`` of e4f5f22 on a base rebuilt from r42's inputs, with its
antenna rounds in a session of their own, and its sign-off run; its cells are
those of the ECO netlist (``r43_eco_session.rst``). r44 is ``make final`` of 44c5b07, the mended RTL,
from a clean clone, read after global route's antenna round; its routing
stage stopped in the second antenna round (``r44_mended_layout.rst``). r45 is
``make final`` and ``make eco-final`` of 1860bf8, the mended RTL in the
outline held for the die-area limit, with both sign-off runs and the own
checks (base and ECO revision end in SIGNOFF OPEN when run again with the
edited pending rows) (``r45_mended_build.rst``). r46 and r47 were made in clean
clones into which r45's databases through the timing ECO stage were copied,
since that stage's inputs had not changed. r46 adds the closing round and
the ECO revision's sizing in place, with both sign-off runs and the own
checks, and is the build of record. r47 adds a second closing round, read by
the stage's own extraction and dropped (``r46_closing_round.rst``). r48 adds
a sizing stage in place after r46's closing round, with the base's sign-off
run; its ECO revision, read by its own extraction, was worse than r46's, and
the stage was dropped (``r48_sizing_in_place.rst``). r49 is ``make final``
of 2643aff in a clean clone into which r46's synthesis, floorplan and
placement databases were copied (a clean build of e2d0b66 through placement
repeated them byte for byte), then ``make eco-final`` of a65d1f9, both
sign-off runs and the own checks. Its clock stage keeps registers near their
leaf, its trunks stay on met3 and met4, and no antenna buffer goes on a clock
pin or a start-decision store input (``r49_clock_layers.rst``). r50 is
``make close`` of d0b8768 from r49's placed database, with register parts
of 120 and six final stages per trunk stage in the clock stage, stopped in
its closing round; its figures are the timing ECO stage's own extraction.
r51 is ``make final`` of addfa39 from r49's databases through the closing
round, whose hash files came out unchanged, with the new tap alignment
stage, then ``make eco-final``, both sign-off runs and the own checks
(``r51_tap_alignment.rst``). r52 is ``make final`` of df628f9 in a clean
clone from synthesis, with the link-response mend of ``link_tx`` and r51's
flow, then ``make eco-final``, the base's sign-off run and its own checks
(``r52_link_response.rst``). It is the build of record of the base. Its
mesh slack and DRC count had not been read (n.r.) when its row was written.
