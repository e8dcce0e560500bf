include = ["signoff/band.limits.toml", "signoff/band.common.toml"]
name = "band-profile"
design = "designs/band-profile.json"

[files]
synth = "build/band-profile/1_synth.v"
odb = "build/band-profile/6_final.odb"
gds = "build/band-profile/6_final.gds"

# the profile band takes the routed base band's place at the top, so it must
# keep the base's pins, their order and its outline
[frozen]
start = "build/band-base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# the profile band's cells are recorded against the estimate of 27,000
[[goal]]
figure = "logic_cells"

# full-load power recovery (doc/spec.rst, Power): the standard cells' power
# at least 10% below release 1.1's 21.334 mW (band-profile of the release run)
[[goal]]
figure = "cell_power_mw"
max = 19.20
