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

![Routed layout of the base after the alignment stage, before fill, run r52](runs/r52_routed.png)

The build of record of the base is run r52
([runs/r52_link_response.rst](runs/r52_link_response.rst)), built from
synthesis in a clean clone from the layout inputs of commit df628f9, with
the bench and signatures of commit 07f002a. Its inputs are run r51's save
for `rtl/link_tx.sv` and the ECO patch, which carry the link-response mend
of df628f9 ([doc/interface.rst](doc/interface.rst) section 6.2): a
link-response may name any packet held in the retry store, and one taken
with more than one link-request unanswered leaves the packets it does not
retire their ackIDs, sent again in ackID order. The flow, the constraints
and the settings of every stage are r51's. Neither revision is signed off.
The base's sign-off run was still in its DRC check when this was written,
and it cannot end better than `SIGNOFF FAIL`: hold at ff misses by 0.004 ns on 2 endpoints and
clock slew at tt by 36 ps on 38 pins, which no pending row covered at the
run's start, and setup and slew stay open.
Against run r51 (on the RTL before the mend) the base met its start
decision reserve (+0.845 ns to the retry store, +0.724 ns to the outbound
store, against +0.521 and -0.040 ns), cleared the capacitance miss, and
brought insertion from 3.876 to 3.624 ns. It lost on skew (0.765 to
0.981 ns), setup (-0.072 to -0.295 ns), hold (+0.077 to -0.004 ns) and
slew, with 8 pins over at tt and 7 at ff where r51 had none, and clock
slew at tt (125.3 to 186.0 ps).

The ECO revision of run r52 did not finish: `make eco-final` placed and
routed the patch on r52's base, and OpenROAD then stopped on signal 11 in
the first iteration of the sizing in place in
`flow/srio_bridge/eco_finish.tcl`, so it has no final database and no
sign-off run.
The last layout of the ECO revision that finished is run r51 (ECO inputs
of a65d1f9 on the base of addfa39, described at 2318290, `SIGNOFF OPEN`),
which predates the link-response mend; the ECO column below gives r51's
figures for that reason.

Release 1.0 (run r34, commit 68229c9,
[runs/r34_release.rst](runs/r34_release.rst)) is the last release.
[runs/signoff.csv](runs/signoff.csv) still holds the figures of run r51,
which the `record` check of later runs compares against, since r52's
sign-off run had not ended when this was written. The runs since the
release are listed in [runs/runs.rst](runs/runs.rst), each with its record.

## Targets and results

| Target | Limit | Base (run r52) | ECO revision (run r51, before the link-response mend) | Source |
|---|---|---|---|---|
| Link clock, setup at ss | 12.0 ns, WNS >= 0 | -0.295 ns, 14 of 31,752 endpoints, TNS -0.9 ns | -0.562 ns, 28 of 31,724 endpoints, TNS -4.9 ns | sign-off `slack` |
| Mesh clock, setup at ss | 12.5 ns | not read (see below) | +1.88 ns | sign-off `slack` report |
| APB clock, setup at ss | 40.0 ns | not read (see below) | +11.94 ns | sign-off `slack` report |
| Hold, every corner | >= 0 | -0.004 ns at ff, 2 of 31,690 endpoints | +0.082 ns at ff | sign-off `slack` |
| Slew at ss | 0.75 ns | 135 pins over, worst 1.634 ns (8 over at tt, 7 at ff) | 223 pins over, worst 1.096 ns (none at tt) | sign-off `electrical` |
| Capacitance | Liberty | none over | 1 pin over: `u_retry_store.u_hi/dout0[7]`, 28.99 fF against 27.56 fF | sign-off `electrical` |
| Clock slew at tt | 150 ps | 186.0 ps, 38 of 14,195 clock pins over | 132.8 ps, none of 14,200 over | sign-off `clocks` |
| Link-clock insertion, skew at ss | 3.5 ns, 0.6 ns; bounds 3.614 and 0.792 ns (base), 3.598 and 0.806 ns (ECO) | 3.624 and 0.981 ns | 3.860 and 0.751 ns | `make check-clock-final`, `check-clock-eco`, `check-bounds-final`, `check-bounds-eco` |
| Start decision, ECO reserve | +0.6 ns; bounds -0.093 ns (base) and -0.130 ns (ECO) to the outbound store | +0.845 ns to the retry store, +0.724 ns to the outbound store | +0.316 and -0.219 ns | `make check-start-final`, `check-start-eco`, `check-bounds-final`, `check-bounds-eco` |
| NWRITE of 256 bytes, back to back | 36 cycles | 35 cycles from the outbound store; 49.5 cycles fed from two mesh VCs (`INFO nwrite_cycles_mesh`, commit a8476f2) | 35 cycles | `test=workload` |
| Retry latency | 7 cycles | 7 cycles, the worst of 338 retries judged, acknowledgements owed in one phase (commit a8476f2) | 7 cycles | `test=retry` |
| Mutants caught, full and control draws | 85%, 70% | 86.7% (26 of 30), 90% (18 of 20) (bench of commit 5de32fe) | 86.7% (26 of 30), 90% with the base's `replays` run as an extra bench; 83.3% (25 of 30) by the revision's own runs (commit 5d53fab) | sign-off `mutants` |
| Line and branch coverage | 90% | 99.1% and 98.3% (bench of commit 5de32fe) | 97.4% and 96.3% | sign-off `coverage` |
| Starting utilization | 45% | 46.0% at the floorplan, the largest core that the die-area limit allows | same outline | `check_floorplan.py` |
| Aspect ratio | 1.5:1 | 1.495:1 (2944.00 x 1969.28 um core) | same | `check_floorplan.py` |
| Die area | 5,900,000 um2 | 5,899,073 um2 | 5,899,073 um2 | sign-off `goals` |
| Cells | about 38,000 | 61,017 synthesized, -- placed | 60,951 synthesized, 88,009 placed | sign-off `size` |
| Global route overflow | none | none | -- | route log |
| Static IR drop per rail | 3% | 0.77% worst rail | 0.77% | sign-off `ir` |
| Power on the workload | none set | not read (see below) | 140.5 mW | sign-off `power` |
| DRC, LVS, antennas | clean | routing, LVS and antennas pass; DRC had not reported when this was written | clean | sign-off `routing`, `drc`, `lvs`, `antenna` |
| ECO: cells added or moved | 300 | -- | 64 added (57 of the patch and 7 antenna diodes), 16 base cells resized in place, none moved or removed | `make check-eco-cells` |
| ECO: equivalence, frozen tree and placement | equal to the patched RTL | -- | `equiv`, `rtl`, `frozen` pass | sign-off |
| Scan shift, eight chains | all pass | pass | pass | `make check-scan-final`, `check-scan-eco` |
| Four-state reset, floorplan targets, signatures | pass | signatures pass on 5de32fe in both revisions; the others not yet reported on run r52 | -- | `make signoff-own`, CI |

Base figures are those of run r52 and ECO figures those of run r51 unless
a commit is named. The base's mesh and APB slack and its power were not
read before this README was written, since r52's sign-off run was still in
its DRC check; they are in its `report.json`. The mutant and coverage figures of a named commit come
from `signoff run --only` on its bench, which changes no layout input.

The frozen RTL synthesizes to 0.642 mm2 of standard cells (flip-flops at the
size of their scan twins), 0.706 mm2 with taps, and 1.898 mm2 of macros. At
45% that gives a core of 5.784 mm2, 2945.84 x 1963.84 um at 1.5:1. The
mended RTL's netlist (61,078 cells) filled the outline held from run r06 to
46.1%, and its own 45% outline (2979.42 x 1988.32 um) would break the
die-area limit. The outline held since run r45 is therefore the largest
core at or under 1.5:1 within that limit: a core of 2944.00 x 1969.28 um in
a die of 2964.12 x 1990.16 um ([doc/plan.rst](doc/plan.rst) section 12.1).

## Status

Closed:

- Specification, reference model, and Murphi models of the link protocol
  ([doc/protocol_model.rst](doc/protocol_model.rst)).
- Full RTL with `FLIT_DEPTH` 3, frozen at commit ce38cf6 and mended since
  for nine faults seen at the ports (commits fdfdaa0 to 44c5b07, and
  df628f9 for link-responses that answer an earlier link-request), each
  with a testbench case that failed before its mend. All testbench runs
  pass, `scripts/bench_signatures.py` holds the port-trace signatures of
  every run and phase, recorded on the first passing RTL (commit e15ebf1)
  except where a mend or an added case changed a run, and CI runs the
  bench, coverage and mutants through `signoff run`
  ([doc/testbench.rst](doc/testbench.rst)).
- Both resets asserted together: the `reset_both` phase at the end of the
  `reset_mesh` run moves the tag pool's head, resets both domains and
  checks that the next four reads take tags 0 to 3
  ([doc/interface.rst](doc/interface.rst) sections 5.1 and 8). On the RTL
  of commit 4637768 it passes in both revisions, and with the reset of the
  pool's head tag removed (line 524 of `rtl/tag_pool.sv`) it fails
  `reset_mesh` with the first read after the reset on tag 29 (bench of
  commit 5de32fe, [doc/testbench.rst](doc/testbench.rst) section 9.5).
- Synthesis keeps the unit hierarchy until mapping, and equivalence passes.
- The floorplan from the data flow, with its derivation
  ([doc/plan.rst](doc/plan.rst) sections 9 and 12.1) and its review
  ([doc/design_review.rst](doc/design_review.rst) section 3). The floorplan
  and scan targets are checked in CI.
- Routing, the kit's DRC deck, LVS and antennas are clean in the ECO revision of run r51; in the base of run r52 routing, LVS and antennas pass, and the kit's DRC deck had not reported when this was written, and
  global routing has no overflow (run r52). Every global
  route of a routed database takes the clock trunks' wiring rule off and
  puts it back for the detailed route, and raises the trunks and the other
  clock nets above the leaves to met3 and met4.
- The port registers' skew is met (run r52).
- Every register sits within 100 um of its leaf driver or on a leaf of its
  own.
- The start decision meets its 0.6 ns ECO reserve in the base: +0.845 ns
  to the retry store and +0.724 ns to the outbound store (run r52), and no
  pin is over its capacitance limit there.
- The clock taps are aligned again on the closing round's extraction, with
  useful skew where a tap's sinks capture worse paths than they launch
  (`make align`, [doc/flow.rst](doc/flow.rst) section 8.1).
- The ECO revision: specification (`doc/interface.rst` section 9,
  `doc/plan.rst` section 6.1), model, RTL patch and bench in `eco/`, the ECO
  script `flow/srio_bridge/eco.tcl` with its antenna rounds in a session of
  their own (`flow/srio_bridge/eco_finish.tcl`), the cell count
  (`scripts/eco_cells.py`, seen to fail on 301 cells) and its sign-off
  configuration `signoff/srio_bridge_eco.toml` with `[frozen]`, which
  passes with the base cells sized in place (run r51).
- Two builds of one commit give the same databases byte for byte through
  global route (runs r38 to r41), and a clean build of e2d0b66 repeated run
  r46's synthesis, floorplan and placement of the mended outline byte for
  byte (run r49).
- The project's own checks, each seen to fail on its broken input: scan
  shift through all eight chains, the four-state reset check, the floorplan
  targets and the bench signatures. On run r52 scan shift passes on the
  final database and fails on its broken chains; the other own checks were
  still running when this was written.
  The layout bounds (`make check-bounds-final`, `check-bounds-eco`) fail on
  every figure of run r46's databases.
- The `record` check: [runs/signoff.csv](runs/signoff.csv) holds run r51's
  figures for both revisions.
- The mutant draws catch 26 of 30 in the base (run r52) and 26 of 30 in
  the ECO revision (commit 5d53fab). The phase `recovery_single` catches
  the mutant that would send packets again in ackID order after every
  link-response, the phase `tags_overdue` and a check that no read gets
  data from a RESPONSE sent more than four sweeps after its NREAD catch
  mutant 2, and the ECO revision runs the base's `replays` as an extra
  bench.

Open (each stands in `signoff/pending` with its figure, cause and attempts;
the base's figures are those of run r52 and the ECO revision's those of
run r51, on the RTL before the link-response mend):

- The ECO revision has not been laid out on the mended RTL. In run r52
  `make eco-final` placed and routed the patch on r52's base, and OpenROAD
  then stopped on signal 11 in the first iteration of the sizing in place
  of `flow/srio_bridge/eco_finish.tcl`. The cause has not been examined,
  and the ECO revision has no sign-off run on the mended RTL.
- Clock slew at tt misses its 150 ps in the base: 186.0 ps, 38 of 14,195
  clock pins over, worst at `u_tag_pool.tag_busy[101]`; run r51 had
  125.3 ps. The ECO revision of r51 meets it (132.8 ps). The leaf nets that
  feed those pins have not yet been examined.
- Hold at ff misses by 0.004 ns on 2 endpoints in the base (the scan input
  of `u_link_tx.g_queue[0].g_entry[9].stored[11]`). The alignment stage's
  hold repair left +0.016 ns by its own extraction, and no hold ECO on the
  final database has been run.
- Link-clock insertion at ss misses its 3.5 ns target: 3.624 ns in the
  base against its bound of 3.614 ns (3.876 ns in run r51), and 3.860 ns
  in the ECO revision against 3.598 ns. Skew misses 0.6 ns and, in the
  base, its bound: 0.981 ns against 0.792 ns (0.765 ns in r51); the ECO
  revision's 0.751 ns is within 0.806 ns. In the base the latest sink is
  `u_link_tx.waiting_count[5]` and the earliest are flit buffers of
  `in_convert` at 2.642 ns. The alignment stage pads a tap only where its
  sinks capture worse paths than they launch, so it left the early taps
  early.
- The ECO revision's start decision misses its reserve (+0.316 and
  -0.219 ns against +0.6 and -0.130 ns); its paths pass the ECO's own
  start logic.
- Link clock setup at ss misses by 0.295 ns on 14 endpoints in the base,
  from `u_link_tx.replay_onehot[15]` into `u_link_tx.sequence_active`
  (-0.072 ns in run r51), and by 0.562 ns on 28 endpoints in the ECO
  revision of run r51, on the count loop into `issued[9]`.
- 135 slew misses at ss in the base, with 8 at tt and 7 at ff, worst
  1.634 ns at `u_link_tx._14562_/A` and `_14583_/B`; r51 had 169, none at
  tt or ff. The net that drives those pins has not yet been examined. The
  ECO revision of r51 has 223, none at tt or ff.
- One capacitance miss in the ECO revision of run r51:
  `u_retry_store.u_hi/dout0[7]` at 28.99 fF against 27.56 fF. The base of
  run r52 has none.
- With more link-requests sent than link-responses received, for example
  after a link-request lost on the line, the count of unanswered
  link-requests stays high, and every later link-response with packets left
  to send again is taken in ackID order until a reset. This keeps each
  packet delivered once but gives up the priority order of those packets.
  A link-response to a link-request sent before `rst_link_n` that arrives
  after the bridge's own first link-request is still taken as its answer,
  as before the mend. The reference model has no timers and does not model
  the count ([doc/model.rst](doc/model.rst) section 2).
- At a release, where an extra bench does not count, the ECO revision's
  mutant draw would read 25 of 30 against 26, since its own twelve runs
  have no room for `replays`, whose phase catches mutant 6
  ([doc/testbench.rst](doc/testbench.rst) section 9.4).
- The bench signatures hold for the bench built at Verilator's `-O2`, as
  `scripts/bench_signatures.py` builds it. Built at `-O0`, every run
  passes but 22 of the 25 lines of `tests/cases/signatures.txt` differ
  (bench of commit 5de32fe). The cause has not been examined
  ([doc/testbench.rst](doc/testbench.rst) section 8).
- Run r52 was built once from synthesis; the stages after placement have
  not been built twice with this flow, so their spread between builds is
  not known.
- The synthesized netlist has 61,017 cells against the estimate of about
  38,000, mainly the tag pool's 256 tags in flops and the descriptor queues.
- Hand-off views of the mended RTL were not built: `make views` and `make
  views-eco` last ran on run r34's databases
  ([doc/integration.rst](doc/integration.rst) section 2).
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
| `make final` | On to the base's final database and GDS: clock tree, routing, timing ECO, closing round and clock tap alignment ([doc/flow.rst](doc/flow.rst) section 1) |
| `make model` | The Murphi models of the link protocol (outside CI) |
| `make check-scan`, `make check-reset-x` | The scan shift simulation and the four-state reset check |
| `make signoff-own` | The project's own checks on the final database, after a sign-off run |
| `make check-bounds-final`, `check-bounds-eco` | Link-clock insertion, skew and the start decision against the figures before the RTL mends |
| `make eco-final`, `make views-eco` | The ECO revision's database and GDS on the base's, and its views |
| `make check-eco-cells` | Cells added, removed, resized and moved by the ECO, at most 300 |
| `make signoff` | Both revisions from a clean checkout to GDS, both sign-off runs and the project's own checks (hours) |
| `signoff run signoff/srio_bridge.toml` | The sign-off run on the built base; `signoff/srio_bridge_eco.toml` for the ECO revision |

The documents are in [doc/](doc/) and the run records in [runs/](runs/).
