include = ["signoff/demb.limits.toml", "signoff/demb.common.toml"]
name = "demb-profile"
design = "designs/demb-profile.json"

[files]
synth = "build/demb-profile/1_synth.v"
odb = "build/demb-profile/6_final.odb"
gds = "build/demb-profile/6_final.gds"

# the chip places either revision in one footprint
[frozen]
start = "build/demb-base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

[[macro]]
name = "demb_band"
lef = "build/band-profile/views/demb_band.lef"
gds = "build/band-profile/6_final.gds"
lib = { slow = "build/band-profile/views/demb_band_SS.lib", typical = "build/band-profile/views/demb_band_TT.lib", fast = "build/band-profile/views/demb_band_FF.lib" }

[power]
mode = "func"
# each band's full-load power, since its timing view carries none: the base
# band's figure (band-base-13: 43.82 mW, cells and its four SRAMs) until the
# profile band has a sign-off run of its own
macro_mw.demb_band = 44.0
workload = "test=workload"
from_ns = "frames_start_ns"
to_ns = "frames_end_ns"

# cells of all levels, recorded against the estimate of 118,000
[[goal]]
figure = "all_levels_cells"

# full-load power recovery (doc/spec.rst, Power): the standard cells' power
# at least 10% below release 1.1's 4.953 mW (demb-profile of the release run)
[[goal]]
figure = "cell_power_mw"
max = 4.45
