# ============================================================================
# srio_bridge_common.toml : sign-off settings shared by both revisions
# ============================================================================

patience = 4

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/srio_bridge_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srio_bridge_shift.sdc"]

# Macros, with simulation models that print nothing per access, and the
# flow's run-time LEF copies, which add antenna gate areas to the inputs
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef   = "build/srio_bridge/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef   = "build/srio_bridge/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Scan ports in func mode
# scan_en is held at 0 there, so scan_in and scan_out carry no function. They
# still get half of their chain clock's period outside, as in shift mode.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

# SRAM pins with a limit that no cell meets
# The SRAM Liberty gives the address and write-mask pins a 0.04 ns
# transition limit, below what any kit cell drives at ss. The flow reads a
# run-time copy without it, and the SDC's 0.75 ns limit holds these pins.
[[timing.macro_pin]]
name   = ["u_*_store.u_*/addr0*", "u_*_store.u_*/addr1*", "u_*_store.u_*/wmask0*",
          "u_read_table.u_ram/addr0*", "u_read_table.u_ram/addr1*", "u_read_table.u_ram/wmask0*"]
reason = "0.04 ns transition limit of the SRAM Liberty, met by no kit cell at ss; held to the SDC's 0.75 ns"

# Scan inserted by the flow
# The flow replaces every register by its scan twin and stitches the chains
# after placement, so the synthesized netlist has neither.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and chained by location after placement"

# Netlist structure
# Registers are at most 16 bits wide, so the upper read-data half carries
# only the block identifier, and write data above bit 15 is never stored.
[[allow]]
what   = "constant_output"
names  = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]",
          "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[26]", "apb_prdata[27]",
          "apb_prdata[29]", "apb_prdata[31]"]
reason = "bits of the upper read-data half that are 0 in the block identifier 0x52100100 and in every other register"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[16]", "apb_pwdata[17]",
          "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
          "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned and at most 16 bits wide, so the byte offset, the upper strobes and the upper write data have no register to reach"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_link_n", "rst_mesh_n", "rst_apb_n"]
modes  = ["func"]
reason = "each reset input is asserted asynchronously and released through its own two-flop synchronizer; rst_link_n and rst_mesh_n also feed the keep and seen synchronizers of the staged link reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_apb.request", "u_csr_apb.acknowledge"]
reason = "four-phase register handshake between clk_apb and clk_link, each level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_apb.irq_level"]
reason = "interrupt level, held until software clears its status bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_control.link_active"]
reason = "link-active level into clk_apb (u_active_sync of csr_apb), low for about as long as rst_link_n, which must stay low for four clk_apb cycles (doc/interface.rst section 8), so the synchronizer sees every low level"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mesh_port.g_input[*].write_pointer", "u_mesh_port.g_input[*].u_fifo.read_pointer",
          "u_mesh_port.g_output[*].write_pointer", "u_mesh_port.g_output[*].u_fifo.read_pointer"]
reason = "Gray-coded flit FIFO pointers between clk_mesh and clk_link"

[[crossing]]
scheme = "qualified"
from   = ["u_mesh_port.g_input[*].u_fifo.g_entry[*].flit", "u_mesh_port.g_input[*].u_fifo.g_entry[*].kind",
          "u_mesh_port.g_output[*].u_fifo.g_entry[*].flit", "u_mesh_port.g_output[*].u_fifo.g_entry[*].kind"]
reason = "flit FIFO words, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_apb.held_write", "u_csr_apb.held_word", "u_csr_apb.held_wdata", "u_csr_apb.held_strobe"]
reason = "APB command, held from the request edge until its acknowledge and taken by clk_link after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_apb.response_data", "u_csr_apb.response_error"]
reason = "register read data and error, held until the request falls and taken by clk_apb after the synchronized acknowledge"
