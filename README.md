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

![Routed layout before fill, run r27](runs/r27_routed.png)

Neither revision is signed off, and release 1.0 has not been made. The RTL
is frozen (commit ce38cf6) and passes its testbench with the mutant and
coverage bars. `make signoff` ran in one piece from a clean checkout of
commit e301689 (run r26): every stage to the GDS, the whole sign-off run and
the project's own checks. Run r27 then repeated its timing ECO and final
stages with the fix of commit 1cba809 and signed the result off. It ends in
`SIGNOFF FAIL` with 25 checks passed: routing, the kit's DRC deck, LVS,
antennas and hold are clean, and the link clock misses setup by 1.99 ns.
The ECO revision with transmitter-controlled flow control (run r29G) is
proved equal to its RTL with 131 cells added and none moved, and routes
clean, but misses setup in its count loop. Every miss stands in
`signoff/pending` with its figure and cause.

## Targets and results

The table gives the specification's targets against the latest measured
figures. Base figures are those of run r27 ([runs/r27_trunk_rule.rst](runs/r27_trunk_rule.rst)),
the whole `signoff run signoff/srio_bridge.toml --record` of the database
that the flow of commit 1cba809 makes from the routed database of r26, and
are in [runs/signoff.csv](runs/signoff.csv). r26 is the clean build of
e301689 ([runs/r26_clean_signoff.rst](runs/r26_clean_signoff.rst)), and
r29G the ECO revision made by the script of commit 7be12b3 on the final
database of r27 ([runs/r29_eco_revision.rst](runs/r29_eco_revision.rst)),
with the ECO bench of the commit that records it.
The floorplan stage's tie cells (commit 943a96e) are not in these databases.
The runs and their commits are listed in [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Link clock, setup at ss | 12.0 ns, WNS >= 0 | -1.987 ns, 382 endpoints, TNS -152.9 ns (r24: -2.363 ns, 616) | run r27, sign-off `slack` |
| Mesh clock, setup at ss | 12.5 ns | +1.74 ns | run r27 |
| APB clock, setup at ss | 40.0 ns | +12.01 ns | run r27 |
| Hold, every corner | >= 0 | +0.042 ns at ff (r24: -0.184 ns at tt) | run r27 |
| Slew, capacitance | Liberty and SDC (0.75 ns) | 920 pins over the slew limit at ss, worst 3.58 ns at the inbound store's `web0`; no capacitance miss (r24: 5,878 and 8) | run r27, sign-off `electrical` |
| Clock slew at tt | 150 ps | 208 ps, 29 of 13,552 clock pins over | run r27, sign-off `clocks` |
| Start decision, ECO reserve | 0.6 ns | -0.550 ns to the retry store, -0.439 ns to the outbound store, routed at ss | run r27, `make check-start-final` |
| Link-clock insertion delay, skew | 3.5 ns, 0.6 ns | 3.828 ns and 0.662 ns at ss on extracted wires (r24: 4.163 and 0.999 ns) | run r27, `scripts/clock_report.tcl` |
| NWRITE of 256 bytes, back to back | 36 cycles | 35 cycles | run r27, `test=workload` |
| Retry latency | 7 cycles | 4 cycles | run r27, `test=retry` |
| Mutants caught, full and control draws | 85%, 70% | 90% (27 of 30), 85% (17 of 20) | run r27, sign-off `mutants` |
| Line and branch coverage | 90% | 99.0% and 97.7% | run r27, sign-off `coverage` |
| Starting utilization | 45% | 45.2% | run r26, `check_floorplan.py` |
| Aspect ratio | 1.5:1 | 1.498:1 (2942.16 x 1963.84 um core, held) | run r27 |
| Die area | 5,900,000 um2 | 5,885,422 um2 | run r27, sign-off `goals` |
| Cells | about 38,000 | 52,615 synthesized | run r27 |
| Global route overflow | none | none | run r26 |
| Static IR drop per rail | 3% | 0.75% worst rail, fed at the met5 strap ends | run r27, sign-off `ir` |
| Power on the workload | none set | 130.3 mW | run r27, sign-off `power` |
| DRC | clean | clean: no router marker, no marker of the kit's deck | run r27, sign-off `routing`, `drc` |
| LVS | clean | clean | run r27, sign-off `lvs` |
| Antennas | clean | clean | run r27, sign-off `antenna` |
| ECO revision, cells added or moved | 300 | 131 added, none moved, resized or removed | run r29G, `make check-eco-cells` |
| ECO revision, equivalence | equal to the patched RTL | `equiv`, `rtl` and `frozen` pass | run r29G |
| ECO revision, setup at ss | 12.0 ns, WNS >= 0 | -5.424 ns, 1,261 endpoints on the base of r27; -2.831 ns on the earlier base of r29E | run r29G, sign-off `slack` |
| ECO revision, routing, DRC, LVS, antennas | clean | clean | run r29G |
| ECO revision, mutants | 85%, 70% | 83.3% (25 of 30), control draw passes | run r29G, sign-off `mutants` |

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
  coverage and mutants through `signoff run`. The full draw is caught at 27
  of 30 ([doc/testbench.rst](doc/testbench.rst) section 9).
- Synthesis keeps the unit hierarchy until mapping, and equivalence passes.
- The floorplan from the data flow, with its derivation
  ([doc/plan.rst](doc/plan.rst) section 9) and its review
  ([doc/design_review.rst](doc/design_review.rst) section 3). The floorplan
  and scan targets are checked in CI.
- Routing, the kit's DRC deck, LVS and antennas are clean, and global
  routing has no overflow (run r27).
- Hold and capacitance are met at every corner, by the timing ECO stage on
  the routed database's extracted wires (runs r25 to r27).
- `make signoff` from a clean checkout runs every stage, the sign-off run
  and the own checks in under two hours (run r26). Synthesis, placement and
  the clock stage repeated r24 exactly.
- The ECO revision: specification (`doc/interface.rst` section 9,
  `doc/plan.rst` section 6.1), model, RTL patch and bench in `eco/`, the ECO
  script `flow/srio_bridge/eco.tcl`, the cell count
  (`scripts/eco_cells.py`, seen to fail on 301 cells) and its sign-off
  configuration `signoff/srio_bridge_eco.toml` with `[frozen]`.
- Hand-off views: `views.tcl` wrote GDS, LEF, both netlists, the SDC and
  the Liberty model and SPEF of each corner from the final database of r24,
  each model in a session of its own from an SDC without its driving cell
  ([doc/integration.rst](doc/integration.rst) section 2). `make views-eco`
  has not been run.
- The project's own checks: scan shift through all eight chains passes on
  the final database of r27, and the floorplan targets and the bench
  signatures pass in r26. Each own check is seen to fail on its broken
  input.

Open (each stands in `signoff/pending` with its figure):

- Link clock setup misses by 1.99 ns at ss. The worst paths run from the
  control-symbol registers of `link_rx` to the slot clock gates of
  `link_tx`, and through the packet CRC loop of `in_convert`, whose
  registers the placer spreads across the outbound store row. Holding the
  loop's registers together moved the worst path to the flit buffers
  (-4.25 ns, run r28B). The timing ECO's setup repair loses its gain on the
  worst paths once its buffers are routed.
- 920 slew misses at ss. The worst are constant macro inputs that reach
  both store halves through one inverter, which the floorplan stage of
  943a96e now ties at each pin; that stage has been run only to global
  route (run r28A).
- Clock slew at tt: 208 ps on 29 clock pins against 150 ps.
- Link-clock insertion 3.83 ns and skew 0.66 ns against 3.5 and 0.6 ns:
  the link-region registers are 4.8 mm of wire from the clock pins.
- The start decision misses its 0.6 ns ECO reserve (-0.55 ns).
- The ECO revision misses setup by 5.42 ns on the base of r27 (run r29G).
  Its worst path is the count loop: from `partner_free` through the count
  compare, the whole start decision and the decrement back into
  `partner_free`. A registered `count_ok` was tried and not finished
  (r29 section 9). Its full draw of mutants is caught at 83.3% against
  85%, with the bench limited to 12 runs.
- `make signoff` has not yet run from a clean checkout of a commit that
  builds both revisions, so release 1.0 has not been made and no `v1.0`
  tag exists.
- The synthesized netlist has 52,615 cells against the estimate of about
  38,000, mainly the tag pool's 256 tags in flops and the descriptor queues.
- A read response that `in_convert` has started on the mesh when
  `rst_link_n` is asserted is cut off with a bad CRC-32, and its requester
  then gets neither the data nor an error response. This is a limitation of
  the base revision ([doc/interface.rst](doc/interface.rst) section 8,
  [doc/integration.rst](doc/integration.rst) section 4).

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
