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

![Routed layout of the base after the alignment stage, before fill, run r51](runs/r51_routed.png)

The build of record is run r51 ([runs/r51_tap_alignment.rst](runs/r51_tap_alignment.rst)),
made from the layout inputs of commit addfa39 (the ECO revision's of
a65d1f9), which every later commit keeps. Through the closing round those
inputs are run r49's, whose databases it reused with their hash files
unchanged; it rebuilt the new alignment stage and the final database, then
`make eco-final`, both sign-off runs with `--record`, and the project's own
checks. Neither revision is signed off. The alignment stage
([doc/flow.rst](doc/flow.rst) section 8.1) moves whole clock taps by one
pad buffer at a time on the closing round's extraction, which came within
0.01 ns of sign-off at every tap, as far as the setup and hold slack of
each tap's paths allow: 19 taps moved later by 20 buffers, among them the
slot gate whose enable was the worst path and the retry store's port-0
clock, and hold repair added 100 cells. Against run r49 the base's setup at
ss went from -0.315 ns on 18 endpoints to -0.072 ns on 4, the start
decision to the retry store from +0.125 to +0.521 ns, and the slew misses
from 178 to 169, with hold at +0.077 ns. No tap could come in: the latest
sinks hang below the link region's gate taps, whose slot gates' enables
need their late clock. Insertion therefore stays above its bound: 3.876 ns
against 3.849 ns, since the stage's rerouted trunks moved those taps
0.03 ns later, and skew went from 0.739 to 0.765 ns, still within the
0.792 ns before the mends. The
ECO revision keeps the base's tree: its start decision to the retry store
went from -0.064 to +0.316 ns, its insertion from 3.778 to 3.860 ns, skew
from 0.675 to 0.751 ns (within 0.806 ns), but the start decision to the
outbound store went from -0.202 to -0.219 ns (bound -0.130 ns) and setup
from -0.432 ns on 32 endpoints to -0.562 ns on 28 (-0.228 ns in r46), on
the count loop into `issued[9]`, where its sizing in place found room for
16 base cells against 29 and 46. A clock stage with smaller register
groups (run r50) was tried and dropped. Both sign-off runs ended in `SIGNOFF OPEN` with only
`slack` and `electrical` open, each under its pending rows; the figures in
those rows are now r51's.

Release 1.0 (run r34, commit 68229c9,
[runs/r34_release.rst](runs/r34_release.rst)) is the last release.
[runs/signoff.csv](runs/signoff.csv) now holds the figures of run r51, which
the `record` check of later runs compares against. The runs since the
release are listed in [runs/runs.rst](runs/runs.rst), each with its record.

## Targets and results

| Target | Limit | Base (run r51) | ECO revision (run r51) | Source |
|---|---|---|---|---|
| Link clock, setup at ss | 12.0 ns, WNS >= 0 | -0.072 ns, 4 of 31,708 endpoints, TNS -0.2 ns | -0.562 ns, 28 of 31,724 endpoints, TNS -4.9 ns | sign-off `slack` |
| Mesh clock, setup at ss | 12.5 ns | +1.88 ns | +1.88 ns | sign-off `slack` report |
| APB clock, setup at ss | 40.0 ns | +11.94 ns | +11.94 ns | sign-off `slack` report |
| Hold, every corner | >= 0 | +0.077 ns at ff | +0.082 ns at ff | sign-off `slack` |
| Slew at ss | 0.75 ns | 169 pins over, worst 0.870 ns (none at tt) | 223 pins over, worst 1.096 ns (none at tt) | sign-off `electrical` |
| Capacitance | Liberty | 1 pin over: `u_retry_store.u_hi/dout0[7]`, 28.99 fF against 27.56 fF | the same pin, 28.99 fF | sign-off `electrical` |
| Clock slew at tt | 150 ps | 125.3 ps, none of 14,192 clock pins over | 132.8 ps, none of 14,200 over | sign-off `clocks` |
| Link-clock insertion, skew at ss | 3.5 ns, 0.6 ns; bounds 3.614 and 0.792 ns (base), 3.598 and 0.806 ns (ECO) | 3.876 and 0.765 ns | 3.860 and 0.751 ns | `make check-clock-final`, `check-clock-eco`, `check-bounds-final`, `check-bounds-eco` |
| Start decision, ECO reserve | +0.6 ns; bounds -0.093 ns (base) and -0.130 ns (ECO) to the outbound store | +0.521 ns to the retry store, -0.040 ns to the outbound store | +0.316 and -0.219 ns | `make check-start-final`, `check-start-eco`, `check-bounds-final`, `check-bounds-eco` |
| NWRITE of 256 bytes, back to back | 36 cycles | 35 cycles from the outbound store; 49.5 cycles fed from two mesh VCs (`INFO nwrite_cycles_mesh`, commit a8476f2) | 35 cycles | `test=workload` |
| Retry latency | 7 cycles | 7 cycles, the worst of 338 retries judged, acknowledgements owed in one phase (commit a8476f2) | 7 cycles | `test=retry` |
| Mutants caught, full and control draws | 85%, 70% | 86.7% (26 of 30), 90% | 86.7% (26 of 30), 90% with the base's `replays` run as an extra bench; 83.3% (25 of 30) by the revision's own runs (commit 5d53fab) | sign-off `mutants` |
| Line and branch coverage | 90% | 99.2% and 98.4% | 97.4% and 96.3% | sign-off `coverage` |
| Starting utilization | 45% | 46.0% at the floorplan, the largest core that the die-area limit allows | same outline | `check_floorplan.py` |
| Aspect ratio | 1.5:1 | 1.495:1 (2944.00 x 1969.28 um core) | same | `check_floorplan.py` |
| Die area | 5,900,000 um2 | 5,899,073 um2 | 5,899,073 um2 | sign-off `goals` |
| Cells | about 38,000 | 61,071 synthesized, 87,940 placed | 60,951 synthesized, 88,009 placed | sign-off `size` |
| Global route overflow | none | none | -- | route log |
| Static IR drop per rail | 3% | 0.77% worst rail | 0.77% | sign-off `ir` |
| Power on the workload | none set | 140.3 mW | 140.5 mW | sign-off `power` |
| DRC, LVS, antennas | clean | clean | clean | sign-off `routing`, `drc`, `lvs`, `antenna` |
| ECO: cells added or moved | 300 | -- | 64 added (57 of the patch and 7 antenna diodes), 16 base cells resized in place, none moved or removed | `make check-eco-cells` |
| ECO: equivalence, frozen tree and placement | equal to the patched RTL | -- | `equiv`, `rtl`, `frozen` pass | sign-off |
| Scan shift, eight chains | all pass | pass | pass | `make check-scan-final`, `check-scan-eco` |
| Four-state reset, floorplan targets, signatures | pass | pass | -- | `make signoff-own`, CI |

Figures are those of run r51 unless a commit is named. The mutant and
coverage figures of a named commit come from `signoff run --only` on its
bench, which changes no layout input.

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
  for eight faults seen at the ports (commits fdfdaa0 to 44c5b07), each
  with a testbench case that failed before its mend. All testbench runs
  pass, `scripts/bench_signatures.py` holds the port-trace signatures of
  every run and phase, recorded on the first passing RTL (commit e15ebf1)
  except where a mend or an added case changed a run, and CI runs the
  bench, coverage and mutants through `signoff run`
  ([doc/testbench.rst](doc/testbench.rst)).
- Synthesis keeps the unit hierarchy until mapping, and equivalence passes.
- The floorplan from the data flow, with its derivation
  ([doc/plan.rst](doc/plan.rst) sections 9 and 12.1) and its review
  ([doc/design_review.rst](doc/design_review.rst) section 3). The floorplan
  and scan targets are checked in CI.
- Routing, the kit's DRC deck, LVS and antennas are clean in both
  revisions, and global routing has no overflow (run r51). Every global
  route of a routed database takes the clock trunks' wiring rule off and
  puts it back for the detailed route, and raises the trunks and the other
  clock nets above the leaves to met3 and met4.
- Hold is met at every corner in both revisions, and the port registers'
  skew is met (run r51).
- Clock slew at tt meets its 150 ps in both revisions (125.3 and 132.8 ps,
  run r51), and every register sits within 100 um of its leaf driver or on
  a leaf of its own.
- The clock taps are aligned again on the closing round's extraction, with
  useful skew where a tap's sinks capture worse paths than they launch
  (`make align`, [doc/flow.rst](doc/flow.rst) section 8.1). The retry
  store's port-0 clock is among them: its read paths keep +3.46 ns.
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
  targets and the bench signatures (results of run r51 in the table above).
  The layout bounds (`make check-bounds-final`, `check-bounds-eco`) fail on
  every figure of run r46's databases.
- The `record` check: [runs/signoff.csv](runs/signoff.csv) holds run r51's
  figures for both revisions.
- The mutant draws catch 26 of 30 in both revisions (commit 5d53fab). The
  phase `tags_overdue` and a check that no read gets data from a RESPONSE
  sent more than four sweeps after its NREAD catch mutant 2, and the ECO
  revision runs the base's `replays` as an extra bench.

Open (each stands in `signoff/pending` with its figure, cause and attempts,
and the figures are those of run r51):

- Link-clock insertion at ss misses its 3.5 ns target and the figures
  before the RTL mends in both revisions: 3.876 ns in the base against
  3.614 ns (run r42; 3.849 ns in r49), 3.860 ns in the ECO revision
  against 3.598 ns (run r34). Skew misses 0.6 ns but is within those
  figures (0.765 against 0.792 ns, 0.751 against 0.806 ns). The latest
  sinks hang below the link region's gate taps `link_gates14` and
  `link_gates16`, at the end of the longest trunk, where the clock stage's
  estimate put the branch that feeds them 0.26 ns early and padded them.
  Their slot gates' enables, the start decision, keep +0.27 and +0.32 ns
  of setup, and one pad buffer less would take them below the alignment
  stage's guard, so no tap can come in, and the stage's rerouted trunks
  moved them 0.03 ns later.
- The start decision to the retry store misses its 0.6 ns reserve in the
  base (+0.521 ns; +0.963 ns in run r42, +0.125 ns in r49), after the
  retry store's clock tap took two pad buffers; a third would put its
  sink past the latest. The outbound store is within its figure before
  the mends (-0.040 against -0.093 ns). In the ECO revision both miss
  (+0.316 and -0.219 ns against +0.6 and -0.130 ns; -0.064 and -0.202 ns
  in r49): its paths pass the ECO's own start logic.
- Link clock setup at ss misses by 0.072 ns on 4 endpoints in the base, on
  the start decision into the slot clock gate `g_slot[15]`, and by
  0.562 ns on 28 endpoints in the ECO revision, on the count loop into
  `issued[9]`. The ECO revision is worse than in runs r49 (-0.432 ns) and
  r46 (-0.228 ns): its sizing in place resized 16 base cells and undid 13,
  against 29 and 25 in r49 and 46 in r46, and the path's data took
  0.15 ns more than in r49 with the same clock arrivals.
- 169 slew misses at ss in the base (199 in r46) and 223 in the ECO
  revision (241 in r46),
  worst 0.870 ns at two trunk branch stages of the link region (1.096 ns
  at a patch cell), none at tt or ff.
- One capacitance miss, new in run r49 against run r46, in both revisions:
  `u_retry_store.u_hi/dout0[7]` at 28.99 fF against 27.56 fF, on a
  read-data net that r46 routed to 27.46 fF.
- At a release, where an extra bench does not count, the ECO revision's
  mutant draw would read 25 of 30 against 26, since its own twelve runs
  have no room for `replays`, whose phase catches mutant 6
  ([doc/testbench.rst](doc/testbench.rst) section 9.4).
- Run r51 started from run r49's databases through the closing round, and
  r49 from run r46's through placement, which a clean build repeats; the
  stages after placement have not been built twice with this flow, so
  their spread between builds is not known.
- The synthesized netlist has 61,071 cells against the estimate of about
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
