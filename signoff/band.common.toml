[[mode]]
name = "func"
sdc = ["constraints/band_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/band_shift.sdc"]

# port budgets, derived from the top's in the budget notes
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [-0.01, 0.47]

[[timing.port]]
name = ["out_data*"]
modes = ["func"]
output_ns = [-0.07, 0.36]

[[timing.port]]
name = ["out_valid", "out_sof"]
modes = ["func"]
output_ns = [-0.055, 0.36]

[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "core_rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.37]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]

# the top's edge RAMs, for the band's bench, which runs inside the top
[[macro]]
name = "fakeram_32x46"
model = ["rtl/sim/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after floorplan and global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "frames_start_ns"
to_ns = "frames_end_ns"

# band registers are at most 12 bits wide, so the upper read data bits stay low
[[allow]]
what = "constant_output"
names = ["cfg_rdata[12]", "cfg_rdata[13]", "cfg_rdata[14]", "cfg_rdata[15]", "cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "every band register is at most 12 bits wide, and bits 31 to 12 read as zero by the register map"

# the band's resets arrive synchronized from the top, which applies test_mode
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top applies test_mode to the reset synchronizers; the band pin is kept so that both revisions share one pin list"
