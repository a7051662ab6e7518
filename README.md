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

![Placed layout, run r05](runs/r05_placed.png)

The base revision is not signed off. The RTL passes its testbench, and the
design is placed on its floorplan, but the clock tree, routing, GDS and the
ECO revision are not done yet.

## Targets and results

The table gives the specification's targets against the latest measured
figures. Every figure comes from commit 62eabb6 or the run named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Link clock, setup at ss | 12.0 ns, WNS >= 0 | -0.66 ns at placement, ideal clocks | run r05 |
| Mesh clock, setup at ss | 12.5 ns | +0.53 ns at placement | run r05 |
| APB clock, setup at ss | 40.0 ns | +10.49 ns at placement | run r05 |
| Hold at ff | >= 0 | +0.041 ns at placement, ideal clocks | run r05 |
| Start decision, ECO reserve | 0.6 ns | +0.87 ns to the retry store, +0.32 ns to the outbound store | run r05 |
| NWRITE of 256 bytes, back to back | 36 cycles | 35 cycles | `test=workload` |
| Retry latency | 7 cycles | 4 cycles | `test=retry` |
| Starting utilization | 45% | 45.1% | run r05, `make check-floorplan` |
| Aspect ratio | 1.5:1 | 1.50:1 (2945.38 x 1963.84 um core) | run r05 |
| Cells | about 38,000 | 51,936 synthesized | run r05 |
| Link-clock insertion delay, skew | 3.5 ns, 0.6 ns | not measured yet | |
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
- Constraints by mode, the flow through placement, the floorplan check, the
  scan shift simulation and the four-state reset check.

Open:

- clk_link misses by 0.66 ns at placement, short of the 0.6 ns goal. The
  worst paths are in `link_tx` and `out_convert` (run r05).
- The synthesized netlist has 51,936 cells against the estimate of about
  38,000, mainly the tag pool's 256 tags in flops and the descriptor queues.
- Clock trees, routing, GDS, the full sign-off run and the ECO revision.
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
