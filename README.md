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

![Routed layout before fill, run r14](runs/r14_routed.png)

The base revision is not signed off. The RTL is frozen (commit ce38cf6),
passes its testbench with the mutant and coverage bars, and has been taken
to GDS (run r14, flow of commit 9f13f80, and run r15 with five passes in
the antenna round, the flow of the commit that records it). The whole
sign-off run of the r15 GDS ends in `SIGNOFF OPEN`: every miss is listed in
`signoff/pending` with its figure and cause. The detailed route was bounded
and left metal shorts and spacing errors, and nets detoured around one
crowded region miss the link clock and the slew limits.

## Targets and results

The table gives the specification's targets against the latest measured
figures. Each figure names the run or testbench run that made it. The runs
and their commits are listed in [runs/runs.rst](runs/runs.rst). Run r14 is
the whole `signoff run signoff/srio_bridge.toml` of the GDS built with the
flow of commit 9f13f80 (record in
[runs/r14_first_pass.rst](runs/r14_first_pass.rst)); its bench, mutant and
coverage checks ran on the frozen RTL and the bench of commit 8210b3b.
Run r15 ([runs/r15_antenna_passes.rst](runs/r15_antenna_passes.rst))
repeated its route with a longer antenna round, and its figures are in
[runs/signoff.csv](runs/signoff.csv). Timing, power and the checks before
routing gave the same figures in both runs, within the last digit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Link clock, setup at ss | 12.0 ns, WNS >= 0 | -2.04 ns, 680 endpoints, TNS -213.1 ns | run r14, sign-off `slack` |
| Mesh clock, setup at ss | 12.5 ns | +0.011 ns | run r14 |
| APB clock, setup at ss | 40.0 ns | +11.45 ns | run r14 |
| Hold, every corner | >= 0 | +0.041 ns | run r14 |
| Slew, capacitance | Liberty and SDC (0.75 ns) | 3,763 pins over the slew limit at ss, 16 over capacitance | run r14, sign-off `electrical` |
| Clock slew at tt | 150 ps | 244 ps, 4,142 of 13,551 clock pins over | run r14, sign-off `clocks` |
| Start decision, ECO reserve | 0.6 ns | +0.87 ns to the retry store, +1.16 ns to the outbound store, before the clock tree | run r08 |
| NWRITE of 256 bytes, back to back | 36 cycles | 35 cycles | run r14, `test=workload` |
| Retry latency | 7 cycles | 4 cycles | run r14, `test=retry` |
| Mutants caught, full and control draws | 85%, 70% | 86.7% (26 of 30), 85% (17 of 20) | run r14, sign-off `mutants` |
| Line and branch coverage | 90% | 99.0% (2,263 of 2,285), 98.1% (795 of 810) | run r14, sign-off `coverage` |
| Starting utilization | 45% | 45.1% | run r14, `make check-floorplan` |
| Aspect ratio | 1.5:1 | 1.498:1 (2942.16 x 1963.84 um core, held) | run r14 |
| Cells | about 38,000 | 52,043 synthesized | run r14 |
| Link-clock insertion delay, skew | 3.5 ns, 0.6 ns | 3.132 ns and 0.796 ns at ss on extracted wires | run r14, `make check-clock-final` |
| Global route overflow | none | none | run r14 |
| Static IR drop per rail | 3% | 0.63% VPWR, 0.62% VGND, fed at the met5 strap ends | run r14, sign-off `ir` |
| Power on the workload | none set | 112.2 mW | run r14, sign-off `power` |
| DRC | clean | 211 markers of the kit's deck in 5 rules (1,739 router markers); 547 in r14 | run r15, sign-off `drc`, `routing` |
| LVS | clean | 36 shorts; 92 in r14 | run r15, sign-off `lvs` |
| Antennas | clean | 7 nets over their ratio | runs r14 and r15, sign-off `antenna` |

The frozen RTL synthesizes to 0.642 mm2 of standard cells (flip-flops at the
size of their scan twins), 0.706 mm2 with taps, and 1.898 mm2 of macros. At
45% that gives a core of 5.784 mm2, 2945.84 x 1963.84 um at 1.5:1. The
outline held since run r06 is a core of 2942.16 x 1963.84 um in a die of
2962.16 x 1983.84 um ([doc/plan.rst](doc/plan.rst) section 12.1).

## Status

Closed:

- Specification, reference model, and Murphi models of the link protocol
  ([doc/protocol_model.rst](doc/protocol_model.rst)).
- Full RTL with `FLIT_DEPTH` 3, frozen at commit ce38cf6. All testbench
  runs pass, the port-trace signatures of the first passing RTL (commit
  e15ebf1) are held by `scripts/bench_signatures.py`, and CI runs the bench,
  coverage and mutants through `signoff run`.
- Placement on the designed floorplan within 5% of the link period at ss
  (run r09), with the floorplan and scan targets checked in CI.
- A GDS of the whole design and a whole sign-off run in both modes and at
  every corner (runs r14 and r15). In it, `lock`, `design`, `size`, `structure`,
  `equiv`, `bench`, `coverage`, `gatesim`, `crossings`, `grid`,
  `placement`, `power`, `parasitics`, `corners`, `macros`, `ir`, `rtl`,
  `exceptions`, `constrained`, `sdc`, `mutants` and `goals` pass.
- The project's own checks on the final databases of runs r14 and r15: scan shift
  through all eight chains, the four-state reset check, the floorplan
  targets and the port-trace signatures pass, and each is seen to fail on
  its broken input.

Open (each stands in `signoff/pending` with its figure):

- Detailed routing stops after six passes and a five-pass antenna round,
  and left 1,739 router markers, 211 markers of the kit's DRC deck, 36 LVS
  shorts and 7 antenna nets (run r15). In run r14, 80% of the router's
  markers lay in the middle-east region, where the slot logic of
  `link_tx` is packed densely.
- clk_link misses by 2.04 ns at ss. The worst paths run through nets that
  the incremental global route detoured around that region, and the slot
  clock gates are clocked 1.4 ns before the registers they launch from.
  The same detours put 3,763 pins over the slew limit.
- Link-clock skew is 0.80 ns on the routed wires against 0.6 ns, and 4,142
  clock pins see more than the 150 ps clock slew at tt.
- The clock wiring rule (double width and spacing) is on the trunk nets
  only (73 in run r14); the leaf nets have the default rule.
- `make signoff` has not been run from a clean checkout in one piece. Run
  r14 was built stage by stage with the committed stage scripts, in copies
  of the repository, and judged from the checkout.
- The SRAM clock buffers of the middle-west region and the `clk_apb` port
  stay over the SDC's 0.75 ns slew at the clock stage; a clock stage that
  mends both was tried in run r13 and is not committed.
- The timing ECO stage (`flow/lib/eco.tcl`) stopped in repair on RSZ-0074
  when tried on the routed database, and is off; its repair branch has
  not run.
- The synthesized netlist has 52,043 cells against the estimate of about
  38,000, mainly the tag pool's 256 tags in flops and the descriptor queues.
- Two mutant verdicts of the sign-off tool rest on a proof with a time limit,
  so the full draw can read 25 of 30 on a slow run
  ([doc/testbench.rst](doc/testbench.rst) section 9).
- The hand-off views from a routed database, and the ECO revision.
- A read response that `in_convert` has started on the mesh when
  `rst_link_n` is asserted is cut off with a bad CRC-32, and its requester
  then gets neither the data nor an error response
  ([doc/testbench.rst](doc/testbench.rst)).

## Use

The tools the project needs are Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, Rumur (for `make model`), Python 3 with
pytest, the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros`, and
the installed `signoff` command, which is the project's sign-off.

| Command | Work |
|---|---|
| `make ci` | The test command: function, coverage, mutants, model tests, signatures, flow through placement, early sign-off and floorplan checks |
| `make place` | Synthesis, floorplan and placement into `build/srio_bridge` |
| `make model` | The Murphi models of the link protocol (outside CI) |
| `make check-scan`, `make check-reset-x` | The scan shift simulation and the four-state reset check |
| `make signoff-own` | The project's own checks on the final database, after a sign-off run |
| `make signoff` | Every stage from a clean checkout to GDS, the sign-off run and the project's own checks (hours) |
| `signoff run signoff/srio_bridge.toml` | The sign-off run on the built database |

The documents are in [doc/](doc/) and the run records in [runs/](runs/).
