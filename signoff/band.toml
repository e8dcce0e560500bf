include = ["signoff/band.limits.toml", "signoff/band.common.toml"]
name = "band-$variant"
design = "$design"

[vars]
variant = "base"
design = "designs/band.json"

[files]
synth = "build/band-$variant/1_synth.v"
odb = "build/band-$variant/6_final.odb"
gds = "build/band-$variant/6_final.gds"

# full-load power recovery (doc/spec.rst, Power): the standard cells' power
# at least 10% below release 1.1's 21.217 mW (band-base of the release run)
[[goal]]
figure = "cell_power_mw"
max = 19.09
