# srio_bridge

`srio_bridge` is the Serial RapidIO bridge of a radiation-tolerant 16-core
space DSP. It joins one port of the chip's wormhole mesh (four VCs, 64-bit
flits, credits) to a two-lane Serial RapidIO link at 3.125 Gbaud, converting
mesh write, read and read-response packets to NWRITE, NREAD and RESPONSE and
back, with the link layer (ackIDs, CRC-16, control symbols with CRC-5, a
window of 31 packets and a retry store) and an APB register port. It is one
flat block in sky130 (`sky130_fd_sc_hd`) at a 12.0 ns link clock, with seven
SRAM macros. The specification is [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst).

![Routed layout of the base after the timing ECO stage, before fill, run r42](runs/r42_routed.png)

Release 1.0 is made from one clean build: `make signoff` from a clean
checkout of commit 68229c9 (run r34, [runs/r34_release.rst](runs/r34_release.rst)).
Neither revision is signed off: both sign-off runs end in `SIGNOFF OPEN`,
the base with 26 checks passed and the ECO revision with 27, and the
project's own clock and start-decision checks fail. Routing, the kit's DRC
deck, LVS, antennas, hold at every corner, IR drop, equivalence, the bench,
coverage and mutants pass in both. The link clock misses setup by 1.36 ns
in the base and by 5.14 ns in the ECO revision. Builds of that commit can
differ from the clock stage on (runs r34 and r35A), by 0.35 ns of setup
slack at global route in r34, so r34's figures are one draw of a spread,
and the sign-off run's record check can fail on a rebuild. The release
figures below come from run r34 and
[runs/signoff.csv](runs/signoff.csv), which it recorded.

Work after the release is in commits 572da18 to the current one and run
r35 ([runs/r35_start_decision.rst](runs/r35_start_decision.rst)). It has
not been through `make signoff`, so it is not a release and its figures are
the flow's own. The start decision's CRC-5 check now runs ahead of the PCS
input register, the replay slot is held one-hot, and the queue head's fit
is registered. The link clock then reads -0.558 ns at placement and
+0.030 ns at the clock stage, against -1.848 and -0.553 ns for the release's
design inputs, and -1.266 ns after global route's antenna round, against
-1.452 ns in r34. Mirroring after the clock stage
runs alone, so that two clock stages from one placed database repeat byte
for byte, and `test_mode` gets a buffer tree. Run r37
([runs/r37_routed_build.rst](runs/r37_routed_build.rst)) routed those
design inputs (c37c587) and judged the final database with sign-off's timing
group alone: setup -1.630 ns at ss, hold -0.001 ns, the start decision
-0.174 and -0.013 ns against its 0.6 ns reserve (-0.780 and -0.392 ns in
r34), insertion 3.869 ns and skew 0.644 ns, 729 slew misses led by antenna
diodes, and no clock pin over 150 ps at tt. The ECO hook cells that the base
RTL now holds (run r36) came after that build.

Since commit ae1cf88 synthesis maps `link_tx` for delay, and commit 4fb236f
keeps the held run's end in a register and gives the CRC-32 loop of
`in_convert` its own region select (run r38,
[runs/r38_delay_mapping.rst](runs/r38_delay_mapping.rst)). The start
decision's cell delay without wire fell from 7.9 to 8.7 ns to 6.6 to 7.0 ns
against the plan's 6 ns, and the link clock reads +0.482 ns at placement,
+0.046 ns at the clock stage and -0.874 ns after global route's antenna
round, with 58,190 synthesized cells. Clock insertion at the clock stage is
4.19 ns against 3.5 ns. Two builds of 4fb236f, each from its own checkout,
gave byte-identical databases from synthesis through global route. The
second of them, `make signoff` from a clean clone (run r39,
[runs/r39_signoff_build.rst](runs/r39_signoff_build.rst)), routed the base
with no DRC violation and read -1.152 ns of setup and -0.023 ns of hold on
the routed extraction (r37: -2.144 and -0.667 ns). It then stopped in the
timing ECO stage, whose antenna round ended on DRT-1231 (a pin without
access), so this build has no final database and no sign-off verdict.
Since commit 0834efe every clock gate over more than nine registers or
80 um is repeated until each copy drives its registers directly, and the
antenna repair after detailed routing is off since e291ea9 (runs r40 and
r41, [runs/r40_gate_copies.rst](runs/r40_gate_copies.rst),
[runs/r41_signoff_build.rst](runs/r41_signoff_build.rst)). Global route
after its antenna round then reads -0.141 ns against -0.874 ns. `make
signoff` of commit e291ea9 (run r41) built both revisions, and both
sign-off runs end in `SIGNOFF FAIL` with 25 checks passed: DRC, LVS,
routing, equivalence, IR drop, the bench, coverage and the base's mutants
pass. The link clock misses setup by 0.940 ns in the base and by 0.974 ns
in the ECO revision (r34: 1.355 and 5.137 ns). Hold at ff misses by 35 ps
on four slot registers, 52 nets break an antenna rule, and the port
registers' clock skew misses by 10 ps. The start decision reads +0.942 ns
to the retry store and +0.047 ns to the outbound store against its 0.6 ns
reserve, and the ECO revision stays within 43 ps of it with 56 cells added.
On the routed tree insertion is 3.820 ns and skew 1.036 ns, against 3.754
and 0.614 ns at the clock stage. The ECO revision's mutant draw caught 25
of 30 in r41 and catches 26 of 30 since `eco_counts` retries a packet of
every priority below its count (the mutants check run alone). The table
below keeps release 1.0's figures (run r34), and release 1.0 remains the
last build of record, with `SIGNOFF OPEN`.

Since commit 64d6c6d the antenna repair after detailed routing is back
in the routing and timing ECO stages, in rounds that route the clock trunk
nets afresh (run r42, [runs/r42_antenna_rounds.rst](runs/r42_antenna_rounds.rst)).
`make signoff` from a clean clone of 9af137d (run r42) built the base, and
its sign-off run ends in `SIGNOFF FAIL` with 25 checks passed: setup at ss
misses by 0.601 ns (154 endpoints), 2 clock trunk nets break an antenna
rule, 619 pins miss the slew limit at ss (worst 1.72 ns at antenna diodes),
one SRAM output misses its capacitance limit by 0.08 fF, and clock slew at
tt is 198.3 ps on 7 pins. Hold at every corner (+0.060 ns at ff) and the
port registers' skew (0.465 ns) now pass. The own checks read insertion
3.614 ns and skew 0.792 ns, and the start decision +0.963 ns to the retry
store and -0.093 ns to the outbound store. The ECO revision of r42 was not
built: its script stopped in the route after the edits three times, so its
figures below and in `signoff/pending` stay r41's.

Since commit fdfdaa0 the RTL carries eight mends of faults seen at the
ports, up to commit 44c5b07: a link-response in the cycle of a repeated
link-request is taken, the replay after a packet-retry is not held by owed
acknowledgements, restart-from-retry follows the cut packet's last word,
starts wait for a replay's delayed words, a replay waiting for the retry
store holds back lower priorities, the tag of a RESPONSE is judged when
`link_rx` takes it in and held while the RESPONSE waits, status ERROR with
ttype 8 gives an error response, and a read response cut by `rst_link_n`
is followed by an error response. Each has a case in the testbench that
failed before its mend, and the reference models follow them. The retry
latency is now judged over every retry with `pcs_tx_ready` high, a phase
with acknowledgements owed included, and reads 7 cycles. The mutant draw of
the mended RTL catches 22 of 30 (commit a8476f2) against the bar of 26, which
stands in `signoff/pending`. The ECO revision, rebuilt on r42's base with
its antenna rounds in a session of their own (run r43,
[runs/r43_eco_session.rst](runs/r43_eco_session.rst)), ends in
`SIGNOFF FAIL` with 25 checks passed: setup -0.754 ns, 0 antenna nets, hold
and port skew met. The layout of the mended RTL (run r44,
[runs/r44_mended_layout.rst](runs/r44_mended_layout.rst)) read -0.445 ns
after global route with no overflow and stopped in the routing stage's
second antenna round on GRT-0183; the flow change of commit 8b43623 is not
yet through a build. Neither revision of the mended RTL is laid out or
signed off, so the figures below are those of the RTL before the mends.

## Targets and results

| Target | Limit | Base (run r34) | ECO revision (run r34) | Source |
|---|---|---|---|---|
| Link clock, setup at ss | 12.0 ns, WNS >= 0 | -1.355 ns, 678 of 28,329 endpoints, TNS -243.9 ns (r27: -1.987) | -5.137 ns, 1,325 endpoints, TNS -2,827 ns (r29G: -5.424) | sign-off `slack` |
| Mesh clock, setup at ss | 12.5 ns | +1.80 ns | +1.80 ns | sign-off `slack` report |
| APB clock, setup at ss | 40.0 ns | +11.99 ns | +11.99 ns | sign-off `slack` report |
| Hold, every corner | >= 0 | +0.011 ns at ff | +0.008 ns at ff | sign-off `slack` |
| Slew at ss | 0.75 ns | 548 pins over, worst 2.45 ns at the reset synchronizers' test-mode mux selects | 774 pins over | sign-off `electrical` |
| Capacitance | Liberty | 2 pins over (213 fF against 199 fF) | 3 pins over | sign-off `electrical` |
| Clock slew at tt | 150 ps | 186.7 ps, 16 of 13,552 clock pins over | 186.7 ps, 16 pins | sign-off `clocks` |
| Link-clock insertion, skew at ss | 3.5 ns, 0.6 ns | 3.541 and 0.752 ns (best: r27, 3.828 and 0.662) | 3.598 and 0.806 ns | `make check-clock-final`, `check-clock-eco` |
| Start decision, ECO reserve | +0.6 ns | -0.780 ns to the retry store, -0.392 ns to the outbound store (best: r27, -0.550 and -0.439) | -0.819 and -0.440 ns | `make check-start-final`, `check-start-eco` |
| NWRITE of 256 bytes, back to back | 36 cycles | 35 cycles from the outbound store; 49.5 cycles fed from two mesh VCs (`INFO nwrite_cycles_mesh`, commit a8476f2) | 35 cycles; 49.5 cycles from the mesh | `test=workload` |
| Retry latency | 7 cycles | 7 cycles, the worst of 338 retries judged, acknowledgements owed in one phase (commit a8476f2) | 7 cycles, 349 retries | `test=retry` |
| Mutants caught, full and control draws | 85%, 70% | 90% (27 of 30), 85% | 93.3% (28 of 30), 85% | sign-off `mutants` |
| Line and branch coverage | 90% | 99.0% and 97.7% | 97.1% and 96.0% | sign-off `coverage` |
| Starting utilization | 45% | 45.2% at the floorplan | same outline | `check_floorplan.py` |
| Aspect ratio | 1.5:1 | 1.498:1 (2942.16 x 1963.84 um core) | same | `check_floorplan.py` |
| Die area | 5,900,000 um2 | 5,885,422 um2 | 5,885,422 um2 | sign-off `goals` |
| Cells | about 38,000 | 52,615 synthesized, 82,688 placed | 52,271 synthesized | sign-off `size` |
| Global route overflow | none | none | -- | route log |
| Static IR drop per rail | 3% | 0.76% worst rail | 0.76% | sign-off `ir` |
| Power on the workload | none set | 130.4 mW | 130.6 mW | sign-off `power` |
| DRC, LVS, antennas | clean | clean | clean | sign-off `routing`, `drc`, `lvs`, `antenna` |
| ECO: cells added or moved | 300 | -- | 142 added, none moved, resized or removed | `make check-eco-cells` |
| ECO: equivalence, frozen tree and placement | equal to the patched RTL | -- | `equiv`, `rtl`, `frozen` pass | sign-off |
| Scan shift, eight chains | all pass | pass | pass | `make check-scan-final`, `check-scan-eco` |
| Four-state reset, floorplan targets, signatures | pass | pass | -- | `make signoff-own` |

The frozen RTL synthesizes to 0.642 mm2 of standard cells (flip-flops at the
size of their scan twins), 0.706 mm2 with taps, and 1.898 mm2 of macros. At
45% that gives a core of 5.784 mm2, 2945.84 x 1963.84 um at 1.5:1. The
outline held since run r06 is a core of 2942.16 x 1963.84 um in a die of
2962.62 x 1986.56 um ([doc/plan.rst](doc/plan.rst) section 12.1).

## Status

Closed:

- Specification, reference model, and Murphi models of the link protocol
  ([doc/protocol_model.rst](doc/protocol_model.rst)).
- Full RTL with `FLIT_DEPTH` 3, frozen at commit ce38cf6 and mended since
  for eight faults seen at the ports (commits fdfdaa0 to 44c5b07). All
  testbench runs pass, `scripts/bench_signatures.py` holds the port-trace
  signatures of every run, recorded on the first passing RTL (commit
  e15ebf1) except where a mend or an added case changed a run, and CI runs
  the bench, coverage and mutants through `signoff run`. The full draw of the hook RTL
  is caught at 27 of 30, with the start order across priorities and the
  four-cycle restart after packet-retry checked at the PCS port
  ([doc/testbench.rst](doc/testbench.rst) section 9).
- Synthesis keeps the unit hierarchy until mapping, and equivalence passes.
- The floorplan from the data flow, with its derivation
  ([doc/plan.rst](doc/plan.rst) section 9) and its review
  ([doc/design_review.rst](doc/design_review.rst) section 3). The floorplan
  and scan targets are checked in CI.
- Routing, the kit's DRC deck and LVS are clean in both revisions, and
  global routing has no overflow (runs r34 and r41). Antennas were clean in
  r34 and are open in r41.
- Hold is met at every corner in both revisions, by the timing ECO stage on
  the routed database's extracted wires (run r34).
- `make signoff` from a clean checkout builds both revisions, runs both
  sign-off configurations and the own checks in 3 h 6 min on 15 cores
  (run r34).
- Two builds of one commit give the same synthesized netlist, floorplan
  database and placed database byte for byte (run r34). The floorplan stage
  had removed cells in the order of their handles' addresses.
- The ECO revision: specification (`doc/interface.rst` section 9,
  `doc/plan.rst` section 6.1), model, RTL patch and bench in `eco/`, the ECO
  script `flow/srio_bridge/eco.tcl` (142 cells added, none moved), the cell
  count (`scripts/eco_cells.py`, seen to fail on 301 cells) and its sign-off
  configuration `signoff/srio_bridge_eco.toml` with `[frozen]`, which
  passes. Its mutants pass (28 of 30).
- Hand-off views of both revisions: `make views` and `make views-eco` wrote
  GDS, LEF, both netlists, the three SDC files and the Liberty model and
  SPEF of each corner from the final databases of run r34, each model in a
  session of its own from an SDC without its driving cell
  ([doc/integration.rst](doc/integration.rst) section 2). The views are
  built, not committed.
- The project's own checks: scan shift through all eight chains passes on
  both final databases, and the four-state reset check, the floorplan
  targets and the bench signatures pass (run r34). Each own check is seen
  to fail on its broken input.

Open (each stands in `signoff/pending` with its figure, cause and attempts).
The base's figures of run r42 (commit 9af137d) are in the paragraph above
and in `signoff/pending`; the list below gives those of run r41 (commit
e291ea9) unless another run is named, and its hold and port-skew misses
are closed in r42's base.

- The mended RTL (commit 44c5b07) has no finished layout: run r44 stopped
  in its routing stage, and neither revision of it has a sign-off run.
- The mutant draw of the mended RTL catches 22 of 30 against 26, with
  survivors in the logic that the mends added (`signoff/pending`).
- Link clock setup misses by 0.940 ns in the base and 0.974 ns in the ECO
  revision at ss, worst from the replay slot select to a slot register of
  `link_tx`. The routed extraction read -0.480 ns before the timing ECO
  stage, which lost 0.46 ns with 126 antenna buffers and 1,498 nets routed
  again.
- Hold at ff misses by 35 ps on four slot-to-slot shift paths of
  `link_tx` (31 ps on five in the ECO revision).
- 52 antenna nets in the base and 54 in the ECO revision. The antenna
  repair after detailed routing is off, because its own global route
  stopped on GRT-0183 in the routing and timing ECO stages.
- 1,054 slew misses at ss in the base, worst 1.711 ns. In the ECO revision
  1,131, worst 3.269 ns at the set pins of the count registers, whose set
  net the ECO script does not rewire, and one capacitance miss.
- Clock slew at tt: 195.7 ps on 7 clock pins against 150 ps.
- Link-clock insertion 3.820 ns and skew 1.036 ns against 3.5 and 0.6 ns on
  the routed tree, against 3.754 and 0.614 ns at the clock stage. The
  port registers' skew misses by 10 ps.
- The start decision meets its 0.6 ns reserve to the retry store
  (+0.942 ns) and misses it to the outbound store (+0.047 ns); the ECO
  revision reads +0.899 and +0.028 ns.
- The ECO revision's mutant draw caught 25 of 30 in r41, one short of the
  bar, with a survivor in a priority 2 hook. The mutants check alone now
  catches 26 of 30, which no `make signoff` build has repeated yet.
- The record check of both runs compares against release 1.0's figures.
- The floorplan still splits `in_convert` between the south channel and
  the flit buffers beside `mesh_port`, and no second build of e291ea9 was
  made. Builds repeat byte for byte through global route (r38 to r41), and
  r41 repeated trial T1's databases from the floorplan through global
  route in another checkout.
- The synthesized netlist has 58,183 cells (r41) against the estimate of
  about 38,000, mainly the tag pool's 256 tags in flops and the descriptor queues.
- Mutant survivors without a test: 4, 13 and 21 of the full draw and 102,
  104 and 110 of the control draw on the hook RTL, each with its reason in
  [doc/testbench.rst](doc/testbench.rst) section 9. Mutant 1 is a survivor
  too whenever the tool's proof of it does not finish.
- No `signoff run --release` was made, since neither revision passes every
  check.

## Use

The tools the project needs are Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, Rumur (for `make model`), Python 3 with
pytest, the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros`, and
the installed `signoff` command, which is the project's sign-off.

| Command | Work |
|---|---|
| `make ci` | The test command: function, coverage, mutants, model tests, signatures, the ECO runs, flow through placement, early sign-off and floorplan checks |
| `make place` | Synthesis, floorplan and placement into `build/srio_bridge` |
| `make model` | The Murphi models of the link protocol (outside CI) |
| `make check-scan`, `make check-reset-x` | The scan shift simulation and the four-state reset check |
| `make signoff-own` | The project's own checks on the final database, after a sign-off run |
| `make eco-final`, `make views-eco` | The ECO revision's database and GDS on the base's, and its views |
| `make check-eco-cells` | Cells added, removed, resized and moved by the ECO, at most 300 |
| `make signoff` | Both revisions from a clean checkout to GDS, both sign-off runs and the project's own checks (hours) |
| `signoff run signoff/srio_bridge.toml` | The sign-off run on the built base; `signoff/srio_bridge_eco.toml` for the ECO revision |

The documents are in [doc/](doc/) and the run records in [runs/](runs/).
