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

![Clocked and globally routed layout, run r11](runs/r11_global_route.png)

The base revision is not signed off. The RTL is frozen (commit ce38cf6),
passes its testbench with the mutant and coverage bars, and is placed, clocked
and globally routed on its floorplan. Detailed routing had not converged at
the last run, so there is no GDS of the design and no whole sign-off run yet.

## Targets and results

The table gives the specification's targets against the latest measured
figures. Each figure names the run or testbench run that made it. The runs
and their commits are listed in [runs/runs.rst](runs/runs.rst). Testbench,
mutant and coverage figures come from a run of `.ci/run` on a clean clone of commit
89f71d1, whose bench is that of 8210b3b.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Link clock, setup at ss | 12.0 ns, WNS >= 0 | -0.66 ns on global-route parasitics (-0.42 before antenna repair) | run r11 |
| Mesh clock, setup at ss | 12.5 ns | -0.06 ns on global-route parasitics | run r11 |
| APB clock, setup at ss | 40.0 ns | +11.64 ns on global-route parasitics | run r11 |
| Hold at ff | >= 0 | +0.055 ns on global-route parasitics | run r11 |
| Start decision, ECO reserve | 0.6 ns | +0.87 ns to the retry store, +1.16 ns to the outbound store, before the clock tree | run r08 |
| NWRITE of 256 bytes, back to back | 36 cycles | 35 cycles | `test=workload` |
| Retry latency | 7 cycles | 4 cycles | `test=retry` |
| Mutants caught, full and control draws | 85%, 70% | 87% (26 of 30), 85% (17 of 20) | `signoff run --only mutants` |
| Line and branch coverage | 90% | 99.0%, 98.1% | `signoff run --only coverage` |
| Starting utilization | 45% | 45.1% | run r09, `make check-floorplan` |
| Aspect ratio | 1.5:1 | 1.498:1 (2942.16 x 1963.84 um core, held) | run r09 |
| Cells | about 38,000 | 52,050 synthesized | run r09 |
| Link-clock insertion delay, skew | 3.5 ns, 0.6 ns | 3.26 ns and 0.55 ns at ss, placement estimates | run r11, `make check-clock` |
| Global route overflow | none | none | run r11 |
| Static IR drop per rail | 3% | not measured yet | |
| DRC, LVS, antennas | clean | detailed routing not converged (1,202 router violations after pass 9) | run r11 |

The frozen RTL synthesizes to 0.642 mm2 of standard cells (flip-flops at the
size of their scan twins), 0.706 mm2 with taps, and 1.898 mm2 of macros. At
45% that gives a core of 5.784 mm2, 2945.84 x 1963.84 um at 1.5:1. The
outline held since run r06 is a core of 2942.16 x 1963.84 um in a die of
2962.16 x 1983.84 um ([doc/plan.rst](doc/plan.rst) section 12.1).

## Status

Closed:

- Specification, reference model, and Murphi models of the link protocol
  ([doc/protocol_model.rst](doc/protocol_model.rst)).
- Full RTL with `FLIT_DEPTH` 3, frozen at commit ce38cf6. All 11 testbench
  runs pass, the port-trace signatures of the first passing RTL (commit
  e15ebf1) are held by `scripts/bench_signatures.py`, and CI runs the bench,
  coverage and mutants through `signoff run`.
- Placement on the designed floorplan within 5% of the link period at ss
  (run r09), with the floorplan and scan targets checked in CI.
- The link clock tree meets its insertion delay and skew targets on
  placement estimates (run r11).
- Global routing without overflow, with timing repair on routed wires
  (runs r10 and r11).
- On the placed database of run r09, the sign-off checks `structure`,
  `crossings`, `equiv`, `rtl` and `gatesim` pass with the scan, crossing and
  netlist entries that commit 31ce8a2 added to `signoff/srio_bridge.toml`.

Open:

- Detailed routing did not finish in the time of the last run. It fell from
  57,204 violations after the first pass to 1,202 after the tenth (pass 9),
  most of them met1 shorts and spacing inside the dense islands of logic that
  a placement density of 0.55 leaves, at 13 to 24 minutes a pass on 12
  threads (run r11). A trial at a density of 0.40 spread the logic but
  overflowed global routing in the west channel (run r12).
  There is no GDS of the design, and the whole sign-off run
  (`make signoff`) has not been made.
- clk_link misses by 0.66 ns and clk_mesh by 0.06 ns at ss on global-route
  parasitics. Antenna diodes cost 0.24 ns of it, and registers behind the
  slot clock gates of `link_tx` are clocked about 0.3 ns before the rest.
- A DRC trial of the kit's deck on a globally routed database found 8
  `npc.2` markers, each where an `and2_0` abuts an `o21ai_0` or a `buf_1`.
  The flow does not yet keep those cells apart.
- The clock wiring rule (double width and spacing) is on the 73 trunk nets
  only. At the clock stage, four of the SRAM clock buffers see 0.81 ns of
  input slew, over the SDC's 0.75 ns.
- The synthesized netlist has 52,050 cells against the estimate of about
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
| `make signoff` | Every stage from a clean checkout to GDS, the sign-off run and the project's own checks (hours) |
| `signoff run signoff/srio_bridge.toml` | The sign-off run on the built database |

The documents are in [doc/](doc/) and the run records in [runs/](runs/).
