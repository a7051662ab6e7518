.. ============================================================================
.. checks.rst : own checks beside the sign-off command
.. ============================================================================

=====================================
srio_bridge Own Checks
=====================================

1. Checks
=========

The sign-off command covers timing, layout, equivalence, crossings and the
testbench. A few targets are outside it, and the project checks them with
its own scripts, run from the repository root. Every script exits with 0 on
a pass, 1 on a miss and 2 when it cannot run (a missing tool or file, a tool
error, an unparsed line or a time-out), so a check that cannot run never
passes.

The checks and their limits are listed below.

.. table:: Own checks

   ===================== ================================== ==================================== ==========================================
   Check                 Measures                           Limit                                Command
   ===================== ================================== ==================================== ==========================================
   Scan shift            Shift delay of every chain in a    Delay equals the chain length, every ``scripts/scan_shift_sim.py``
                         gate-level simulation              scan flop in exactly one chain
   Unknown outputs       X or Z on control outputs after    None, after every reset              ``scripts/four_state_check.py``
   after reset           each reset
   Floorplan             Cells, taps and macros over the    45% +- 1                             ``scripts/check_floorplan.py``
   utilization           core, at the floorplan                                                  (see ``flow.rst``)
   Link clock            Insertion delay and skew at ss     3.5 ns and 0.6 ns                    ``scripts/clock_report.tcl``
                         over every ``clk_link`` sink                                            (see ``flow.rst``)
   Layout bounds         Link clock insertion and skew, and Base 3.614 and 0.792 ns, start       ``make check-bounds-final``,
                         the start decision's slack to each +0.6 ns to the retry store and       ``check-bounds-eco`` (same scripts)
                         store, at ss, as above             -0.093 ns to the outbound store;
                                                            ECO revision 3.598 and 0.806 ns,
                                                            +0.6 and -0.130 ns
   Port trace            Signature of every output port,    Equal to the first passing RTL's     ``scripts/bench_signatures.py``
                         cycle by cycle, in each bench run                                       (see ``testbench.rst``)
   ===================== ================================== ==================================== ==========================================

``make signoff`` runs every check above, each with its broken input, after
the sign-off command on the final database. The scan shift simulation then
reads the final database. The clock check reads it with the slow
parasitics of the sign-off run (``parasitics/ss_100C_1v60.spef``), and
fails when that file is missing; ``make check-clock`` reads the clock
stage's database with placement estimates.

The layout bounds hold clock insertion, skew and the start decision, which
still miss their targets, at least at the figures that the block gave
before the RTL mends of commits fdfdaa0 to 44c5b07: run r42 for the base,
and runs r34 (clock) and r43 (start decision) for the ECO revision. A store
path passes at its target or at that figure, whichever is lower. On run
r46's databases and sign-off parasitics every figure of both targets
fails, as the run record gives it.

``make start-logic`` reports the start decision's cell delay on the placed
netlist with ideal clocks and no wire, for each group of endpoints that the
decision sets, against the logic budget of ``plan.rst`` section 12.2. It is
a measurement and does not judge the budget, and it exits with 1 when a
group has no path (seen with a launch pattern that matches nothing, run
r35).

The block is flat, so no timing check across a hierarchy is needed. Retry
latency needs no script of its own. The ``retry`` run of the testbench prints
``FIGURE retry_cycles N``, which the sign-off command holds to its limit of
7 cycles.

2. Scan Shift Simulation
========================

The netlist is written from the placed database (``3_place.odb`` by
default, ``--odb`` for a later one) without taps or other cells that have no
signal pins. Icarus simulates it with the PDK's functional cell models
(``FUNCTIONAL``, ``UNIT_DELAY=#0``) and the SRAM models in ``tb/models``.
``scan_en``, ``test_mode`` and the three resets are held at 1 and every
other input at 0.

The chains of one clock are shifted together at 25 MHz while the other two
clocks are held low. Chain clocks are read from ``scan_chain_clocks`` in
``flow/srio_bridge/setup.tcl``. Each chain gets its own pseudo-random
pattern, 128 bits longer than the longest chain of its clock. A chain passes
when exactly one shift delay makes ``scan_out`` repeat ``scan_in`` over at
least 64 bits, and that delay equals the number of scan flops traced from
``scan_out`` back to ``scan_in`` through buffers. Every flop on the trace
must be clocked from the chain's own clock port, and every scan flop of the
netlist must lie on exactly one chain.

The result on the current placed database is shown below. The run takes
about 3.5 minutes, most of it in the simulation of the ``clk_link`` chains.

.. table:: Scan shift on ``3_place.odb``

   ======= ============ ======= ===============
   Chain   Clock        Flops   Shift (cycles)
   ======= ============ ======= ===============
   0       ``clk_link`` 2182    2182
   1       ``clk_link`` 2183    2183
   2       ``clk_link`` 2183    2183
   3       ``clk_link`` 2182    2182
   4       ``clk_link`` 2183    2183
   5       ``clk_link`` 2183    2183
   6       ``clk_mesh`` 1330    1330
   7       ``clk_apb``  57      57
   ======= ============ ======= ===============

All 14,483 scan flops are on a chain.

3. Unknown Outputs After Reset
==============================

Icarus cannot read the SystemVerilog of the RTL, so Yosys elaborates the
files of ``design.json`` into plain Verilog first (``read_slang``, then
``proc``). Registers without a reset keep their X. Note that an ``if`` on an
unknown condition becomes a multiplexer, which gives X where RTL simulation
would take the ``else`` branch. The check therefore errs toward reporting an
X. The macros and the clock gate cell come from ``tb/models``.

The testbench ``tb/reset_x_tb.sv`` runs the three clocks at 12.0, 12.5 and
40.0 ns. Every input is 0 except ``pcs_tx_ready``, which is 1. All three
resets are asserted together for 400 ns and released, and then each reset
alone is asserted for 400 ns and released. After each release the outputs
are left 400 ns to settle and are then sampled at 100 rising edges of
``clk_link``.

The control outputs fail on any X or Z bit: ``mesh_in_credit``,
``mesh_out_valid``, ``mesh_out_vc``, ``mesh_out_kind``, ``pcs_tx_valid``,
``pcs_tx_kind``, ``apb_pready``, ``apb_pslverr``, ``irq`` and ``scan_out``.
The data outputs ``mesh_out_flit``, ``pcs_tx_data`` and ``apb_prdata`` are
reported only.

On the current RTL every control output is known after every reset. The
data output ``pcs_tx_data`` is X in every phase, since its register has no
reset and the link stays down with ``pcs_tx_valid`` at 0. The run takes
about 25 s.

4. Bad Inputs
=============

Each script was run once on a broken input and failed as shown below. The
same runs are repeated by ``make check-scan-case`` and
``make check-reset-x-case``, which pass only when the script exits with 1.

.. table:: Failures on bad inputs

   ==================== ============================================= ==========================================================
   Check                Bad input                                     Result (exit 1)
   ==================== ============================================= ==========================================================
   Scan shift           ``--break cut``: scan input of the middle     Chain 0 traces 1091 flops to a constant and no shift
                        flop of chain 0 tied to 0                     delay matches; 1091 scan flops left out
   Scan shift           ``--break swap``: scan inputs of the middle   Chains 0 and 6 each hold flops of the other clock and no
                        flops of chains 0 and 6 exchanged             shift delay matches
   Unknown outputs      ``--drop-reset rtl/csr_apb.sv:apb_pslverr``:  ``apb_pslverr`` is X at all 100 samples after every reset
   after reset          the reset of ``apb_pslverr`` removed
   ==================== ============================================= ==========================================================
