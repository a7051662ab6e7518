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

![Routed layout of the base before fill, run r34](runs/r34_routed.png)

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
Release 1.0 remains the last signed-off build of record, with
`SIGNOFF OPEN`.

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
| NWRITE of 256 bytes, back to back | 36 cycles | 35 cycles | 35 cycles | `test=workload` |
| Retry latency | 7 cycles | 4 cycles | 4 cycles | `test=retry` |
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
- Full RTL with `FLIT_DEPTH` 3, frozen at commit ce38cf6. All testbench
  runs pass, the port-trace signatures of the first passing RTL (commit
  e15ebf1) are held by `scripts/bench_signatures.py`, and CI runs the bench,
  coverage and mutants through `signoff run`. The full draw of the hook RTL
  is caught at 27 of 30, with the start order across priorities and the
  four-cycle restart after packet-retry checked at the PCS port
  ([doc/testbench.rst](doc/testbench.rst) section 9).
- Synthesis keeps the unit hierarchy until mapping, and equivalence passes.
- The floorplan from the data flow, with its derivation
  ([doc/plan.rst](doc/plan.rst) section 9) and its review
  ([doc/design_review.rst](doc/design_review.rst) section 3). The floorplan
  and scan targets are checked in CI.
- Routing, the kit's DRC deck, LVS and antennas are clean in both
  revisions, and global routing has no overflow (run r34).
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

Open (each stands in `signoff/pending` with its figure, cause and attempts):

- Link clock setup misses by 1.36 ns at ss. The worst paths are the packet
  CRC loop of `in_convert`, carried across the outbound store row by four
  wire buffers to registers that the placer spreads, and the control-symbol
  registers of `link_rx` to the slot clock gates of `link_tx`.
- 548 slew and 2 capacitance misses at ss. The worst slews are the
  reset synchronizers' test-mode mux selects behind the one `test_mode`
  buffer (2.45 ns); the inbound store's 3.58 ns `web0` slews of r27 are
  gone with the tie cells at each macro pin. Since commit 572da18 the flow
  builds a tree for `test_mode` (0.45 ns at those pins at placement, run
  r35), which has not yet been through sign-off.
- Clock slew at tt: 186.7 ps on 16 clock pins against 150 ps.
- Link-clock insertion 3.54 ns and skew 0.75 ns against 3.5 and 0.6 ns: the
  link-region registers are 4.8 mm of wire from the clock pins.
- The start decision misses its 0.6 ns ECO reserve (-0.78 ns to the retry
  store). Its cell delay without wires is 7.9 to 8.7 ns at ss against the
  plan's 6 ns (`make start-logic`, run r35), so the logic itself is over
  budget, and the slot clock gates are clocked about 1.3 ns before the
  control-symbol registers.
- The base RTL now holds the ECO's hook cells, twelve cells of `link_tx`
  whose enables the ECO drives ([doc/plan.rst](doc/plan.rst) section 6).
  They have not yet been through a routed build, and one placement of the
  hook RTL reads -2.182 ns at the slot table's path to the queue-head fit,
  against -0.558 ns before the hook (run r36), while the start decision
  itself holds. The floorplan still splits `in_convert` between the south channel
  and the flit buffers beside `mesh_port`, and the gated and ungated
  branches of the link clock are not balanced by construction.
- The ECO revision of release 1.0 misses setup by 5.14 ns. Its worst path
  is the count loop, from `partner_free` through the count compare, the
  whole start decision and the decrement back into `partner_free`. The
  patch now holds `count_ok` in registers, selected by `any_start`, and adds
  46 cells on the synthesized base
  ([eco/README.rst](eco/README.rst)). It has not yet been run on a routed
  base.
- Builds of release 1.0's commit can differ from the clock stage on: its
  mirroring step turned one flop differently in two builds from identical
  placed databases (run r34). Since commit 572da18 mirroring runs alone in
  a new process with address-space randomization off, and two clock stages
  from one placed database gave identical databases (run r35); global
  routing and the later stages have not yet been compared between two
  builds ([doc/flow.rst](doc/flow.rst)).
- The synthesized netlist has 52,615 cells against the estimate of about
  38,000, mainly the tag pool's 256 tags in flops and the descriptor queues.
- A read response that `in_convert` has started on the mesh when
  `rst_link_n` is asserted is cut off with a bad CRC-32, and its requester
  then gets neither the data nor an error response. This is a limitation of
  the base revision ([doc/interface.rst](doc/interface.rst) section 8,
  [doc/integration.rst](doc/integration.rst) section 4).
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
