include = ["signoff/demb.limits.toml", "signoff/demb.common.toml"]
name = "demb-$variant"
design = "$design"

[vars]
variant = "base"
design = "designs/demb.json"

[files]
synth = "build/demb-$variant/1_synth.v"
odb = "build/demb-$variant/6_final.odb"
gds = "build/demb-$variant/6_final.gds"

[[macro]]
name = "demb_band"
lef = "build/band-$variant/views/demb_band.lef"
gds = "build/band-$variant/6_final.gds"
lib = { slow = "build/band-$variant/views/demb_band_SS.lib", typical = "build/band-$variant/views/demb_band_TT.lib", fast = "build/band-$variant/views/demb_band_FF.lib" }

[power]
mode = "func"
# each band's full-load power from its own sign-off run (band-base-11:
# 43.98 mW, cells and its four SRAMs), since its timing view carries none
macro_mw.demb_band = 44.0
workload = "test=workload"
from_ns = "frames_start_ns"
to_ns = "frames_end_ns"

# full-load power recovery (doc/spec.rst, Power): the standard cells' power
# at least 10% below release 1.1's 4.738 mW (demb-base of the release run)
[[goal]]
figure = "cell_power_mw"
max = 4.26
