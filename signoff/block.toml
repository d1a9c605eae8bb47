# ----------------------------------------------------------------------------
# block.toml : sign-off settings shared by every revision
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/ilminster_corr/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/ilminster_corr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { SCAN_EN_LEVEL = "1" }

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = [
  "g_group[0].u_sb0.u_macro/addr0",
  "g_group[0].u_sb0.u_macro/wmask0",
  "g_group[0].u_sb0.u_macro/addr1",
  "g_group[0].u_sb1.u_macro/addr0",
  "g_group[0].u_sb1.u_macro/wmask0",
  "g_group[0].u_sb1.u_macro/addr1",
  "g_group[0].u_cs.u_macro/addr0",
  "g_group[0].u_cs.u_macro/wmask0",
  "g_group[0].u_cs.u_macro/addr1",
  "g_group[0].u_psi.u_macro/addr0",
  "g_group[0].u_psi.u_macro/wmask0",
  "g_group[0].u_psi.u_macro/addr1",
  "g_group[0].u_psq.u_macro/addr0",
  "g_group[0].u_psq.u_macro/wmask0",
  "g_group[0].u_psq.u_macro/addr1",
  "g_group[1].u_sb0.u_macro/addr0",
  "g_group[1].u_sb0.u_macro/wmask0",
  "g_group[1].u_sb0.u_macro/addr1",
  "g_group[1].u_sb1.u_macro/addr0",
  "g_group[1].u_sb1.u_macro/wmask0",
  "g_group[1].u_sb1.u_macro/addr1",
  "g_group[1].u_cs.u_macro/addr0",
  "g_group[1].u_cs.u_macro/wmask0",
  "g_group[1].u_cs.u_macro/addr1",
  "g_group[1].u_psi.u_macro/addr0",
  "g_group[1].u_psi.u_macro/wmask0",
  "g_group[1].u_psi.u_macro/addr1",
  "g_group[1].u_psq.u_macro/addr0",
  "g_group[1].u_psq.u_macro/wmask0",
  "g_group[1].u_psq.u_macro/addr1",
  "u_rb.u_macro/addr0",
  "u_rb.u_macro/wmask0",
  "u_rb.u_macro/addr1",
]
reason = "the SRAM views limit address and mask transitions to 0.04 ns, which no cell meets; the SDC holds these pins to 0.75 ns"

[[timing.port]]
name    = "clk_core"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name    = "clk_reg"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name    = "rst_*"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name    = "test_mode"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name      = "fe_*"
modes     = ["shift"]
input_ns  = [0.0, 6.25]
output_ns = [0.0, 6.25]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = "tm_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# The scan outputs carry no function in func mode. The constraints give them
# half a core period, which the specification leaves open.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 4.8]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.ack_level", "u_reg_port.u_front_end.req_level"]
reason = "request and acknowledge levels of the register port's four-phase handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_reg_port.core_alive"]
reason = "core-alive level, which holds back the acknowledge while the core is in reset, into a two-flop synchronizer on clk_reg"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.u_front_end.hold_we", "u_reg_port.u_front_end.hold_addr", "u_reg_port.u_front_end.hold_wdata"]
reason = "request words held by clk_reg while the request level is 1; the core takes them after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.read_hold"]
reason = "read data held by the core while the acknowledge level is 1; clk_reg takes it after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes  = ["func"]
reason = "asynchronous core reset pin, released through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
to     = ["u_core_reg_reset.stage1", "u_core_reg_reset.stage2"]
modes  = ["func"]
reason = "both asynchronous reset pins, joined and released on clk_reg through a third synchronizer that clears the register port's synchronizers from the core"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_reg_reset.stage1", "u_reg_reset.stage2"]
modes  = ["func"]
reason = "asynchronous register-clock reset pin, released through its own synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the eight scan chains are stitched after placement, so synthesis and the RTL have no chain"

[[allow]]
what   = "latch"
names  = ["scan_lockup_7"]
reason = "lockup latch between the clk_reg head and the clk_core rest of scan chain 7, open while clk_reg is low"
