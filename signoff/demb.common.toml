[[mode]]
name = "func"
sdc = ["constraints/demb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demb_shift.sdc"]

# scan ports carry data only in shift; in func the chip holds them static,
# and they are timed on 100 ps each way
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/sim/fakeram_32x46.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous and each passes a two-flop synchronizer in its own domain"

# the register port (doc/interface.rst): a four-phase handshake whose request
# and done flags pass two-flop synchronizers, with the held address, data and
# direction, and the read data, stable while the flags travel
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request", "u_regs.done"]
modes = ["func"]
reason = "the request into clk_core and the done flag back into clk_cfg each pass a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_regs.core_ready", "u_rst.cfg_synced"]
modes = ["func"]
reason = "each domain's reset state reaches the other domain only through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_we", "u_regport.held_wdata", "u_regport.held_addr"]
modes = ["func"]
reason = "held in clk_cfg from the request until done returns; clk_core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
modes = ["func"]
reason = "held in clk_core from done until the next request; clk_cfg loads it only on the synchronized done flag"

[[crossing]]
scheme = "static"
from = ["u_band*.cfg_rdata[12]", "u_band*.cfg_rdata[13]", "u_band*.cfg_rdata[14]", "u_band*.cfg_rdata[15]", "u_band*.cfg_rdata[16]", "u_band*.cfg_rdata[17]", "u_band*.cfg_rdata[18]", "u_band*.cfg_rdata[19]", "u_band*.cfg_rdata[20]", "u_band*.cfg_rdata[21]", "u_band*.cfg_rdata[22]", "u_band*.cfg_rdata[23]", "u_band*.cfg_rdata[24]", "u_band*.cfg_rdata[25]", "u_band*.cfg_rdata[26]", "u_band*.cfg_rdata[27]", "u_band*.cfg_rdata[28]", "u_band*.cfg_rdata[29]", "u_band*.cfg_rdata[30]", "u_band*.cfg_rdata[31]"]
modes = ["func"]
reason = "bits 31 to 12 of every band's read data are tied low (every band register is at most 12 bits wide), so the band's timing view gives them no clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after floorplan and global placement"
