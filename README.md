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

![Placed layout, run r08](runs/r08_placed.png)

The base revision is not signed off. The RTL passes its testbench, and the
design is placed on its floorplan, but the clock tree, routing, GDS and the
ECO revision are not done yet.

## Targets and results

The table gives the specification's targets against the latest measured
figures. Each figure names the run or testbench run that made it; the runs
and their commits are listed in [runs/runs.rst](runs/runs.rst), and the
testbench and mutant figures come from commit 1969709.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Link clock, setup at ss | 12.0 ns, WNS >= 0 | -0.19 ns at placement, ideal clocks | run r08 |
| Mesh clock, setup at ss | 12.5 ns | +0.34 ns at placement | run r08 |
| APB clock, setup at ss | 40.0 ns | +10.49 ns at placement | run r08 |
| Hold at ff | >= 0 | +0.042 ns at placement, ideal clocks | run r08 |
| Start decision, ECO reserve | 0.6 ns | +0.87 ns to the retry store, +1.16 ns to the outbound store, before the clock tree | run r08 |
| NWRITE of 256 bytes, back to back | 36 cycles | 35 cycles | `test=workload` |
| Retry latency | 7 cycles | 4 cycles | `test=retry` |
| Mutants caught, full and control draws | 85%, 70% | 73% (22 of 30), 75% (15 of 20) | `signoff run --only mutants` |
| Starting utilization | 45% | 45.1% | run r08, `make check-floorplan` |
| Aspect ratio | 1.5:1 | 1.498:1 (2942.16 x 1963.84 um core, held) | run r08 |
| Cells | about 38,000 | 52,050 synthesized | run r08 |
| Link-clock insertion delay, skew | 3.5 ns, 0.6 ns | 4.46 ns and 0.80 ns on the r05 placement | run r07, `make check-clock` |
| Static IR drop per rail | 3% | not measured yet | |
| DRC, LVS, antennas | clean | not run yet | |

## Status

Closed:

- Specification, reference model, and Murphi models of the link protocol
  ([doc/protocol_model.rst](doc/protocol_model.rst)).
- Full RTL with `FLIT_DEPTH` 3 and the testbench: all 11 runs pass under
  `signoff run --only lock,design,bench`, and the port-trace signatures of
  the first passing RTL (commit e15ebf1) are held by
  `scripts/bench_signatures.py`.
- Placement on the designed floorplan within 5% of the link period at ss
  (run r09), with the floorplan and scan targets checked in CI.
- Constraints by mode, the flow through placement, the floorplan check, the
  scan shift simulation and the four-state reset check.

Open:

- clk_link misses by 0.19 ns at placement with ideal clocks (run r08), within
  the trial goal of 0.6 ns but not yet met. The worst paths end in the
  acknowledgement timer and the slot table of `link_tx`.
- The designed clock tree misses its insertion delay and skew targets, and
  detailed routing has not converged yet, so there is no GDS.
- The synthesized netlist has 52,050 cells against the estimate of about
  38,000, mainly the tag pool's 256 tags in flops and the descriptor queues.
- Mutants: the testbench catches 22 of the 30 mutants of the full draw (26
  needed; the control draw passes at 15 of 20). The item stands in
  `signoff/pending`, and the survivors and their reasons are listed in
  [doc/testbench.rst](doc/testbench.rst).
- The full sign-off run, the hand-off views from a routed database, and the
  ECO revision.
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
| `make ci` | The test command: function, mutants, model tests, signatures, flow through placement, early sign-off and floorplan checks |
| `make place` | Synthesis, floorplan and placement into `build/srio_bridge` |
| `make model` | The Murphi models of the link protocol (outside CI) |
| `make check-scan`, `make check-reset-x` | The scan shift simulation and the four-state reset check |
| `signoff run signoff/srio_bridge.toml` | The sign-off run |

The documents are in [doc/](doc/) and the run records in [runs/](runs/).
