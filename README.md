# Malachite-DEMB

Malachite-DEMB is the four-band de-embedding engine of an ultra-wideband
real-time oscilloscope ASIC, in ASAP7 at 1.125 GHz. Each channel arrives as
four overlapping bands of 1,024 complex bins, two bins per band per cycle. A
hardened band partition (`demb_band`, placed four times) multiplies its bins
by a double-buffered table of inverse fixture coefficients, limited to the
band's noise ceiling, and the top (`demb`) adds the 64 overlapping bins at each
band boundary and sends the stitched spectrum east, eight bins per cycle.
Registers are reached through a four-phase port on a 100 MHz clock. Two
revisions are kept: `base`, with a flat ceiling per band, and `profile`, the
final RTL drop, in which the ceiling becomes 16 entries indexed by bin
position.

![placed band](doc/images/band_placed.png)

The placed base band (156.6 x 78.3 um): the four 256x64 table SRAMs along the
north edge, each bank's pair facing across a channel (run band-base-10).

**The design is not signed off.** It has been taken through placement of the
band and floorplan of the top; clock trees, routing, GDS and the full
sign-off runs are the next work, and every open item is listed in
`signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| latency at the ports, bins outside the overlaps | at most 14 cycles | 14 cycles | bench `+test=workload` | 20a4fb9 |
| throughput, input bins accepted per cycle | 8 | 8.0 | bench `+test=workload` | 20a4fb9 |
| band clk_core setup at SS, placed (ideal clock, 5% OCV, 27 ps) | within 45 ps of 889 ps | worst slack +17 ps after repair, -11.6 ps before | band-base-10 | b904c37 |
| band cells at first synthesis | estimate 25,000 | 27,465 | band-base-10 | b904c37 |
| profile band cells, SEGMENTS 16 | estimate 27,000 | 29,223 | band-profile-segments | 20a4fb9 |
| top's own cells at synthesis | estimate 10,000 | 4,737 | demb-base-10 | b904c37 |
| band utilization, routed | 51% | 44.4% placed (trial outline sized for 51% routed) | band-base-10 | b904c37 |
| SLVT share of cells, band | at most 28% | 20.9% placed | band-base-10 | b904c37 |
| SLVT share of cells, top | at most 28% | 0% (LVT and RVT only) | demb-base-10 | b904c37 |
| band outline | 2:1, long side east-west | 156.60 x 78.30 um die | band-base-10 | b904c37 |
| top channels between bands | at most 12 um | 10.26 um | demb-base-10 | b904c37 |
| bench coverage, lines and branches | 90% | 99.0% and 97.4% | signoff coverage | 20a4fb9 |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | signoff mutants | b904c37 |
| feature-off proof, base against profile with entries tied | passes | passes by k-induction (depth 2) | `make proof` | 20a4fb9 |
| clk_cfg, scan shift, hold at FF, IR drop, idle power, DRC, LVS | the specification's | not yet measured | | |

The figures come from the runs named; `runs/table.csv` holds every run's
stage, slack, overflow and area, and `runs/*.rst` the runs that decided
something.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | base RTL, one module per file; `rtl/sim/` holds the SRAMs' overwrite simulation models |
| `eco/` | the profile revision as patches, applied to a copy by `make profile-rtl` |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | the Python reference model and its test |
| `formal/` | the feature-off proof (a miter of the base and profile bands) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the OpenROAD and Yosys stages, floorplan, pins, grid and scan scripts |
| `scripts/` | the project's own checks and the CI script |
| `designs/`, `signoff/` | design descriptions and sign-off configurations for `band` and `demb` |
| `doc/` | specification, interface, budget notes, design review |
| `runs/` | the run table and run records |

## Building and testing

The project needs the installed tools `signoff` (the sign-off command, which
judges every level), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog and SymbiYosys, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `build/` may be a link to a cache folder.

The test command is `make ci`. It runs, in three groups side by side: the
model's test and the feature-off proof; `signoff run --only
lock,design,bench,coverage,mutants` at both levels; the profile revision's
bench; synthesis and the band through global placement and scan stitching,
which fails on an unconstrained endpoint, an SDC name that matches nothing, an
illegal macro or an unconnected supply; the floorplan and scan check, also
shown rejecting a wrong setting; and `signoff run --early` on the placed band
and the top's netlist.

| Target | What it builds |
|---|---|
| `make band` | band to detailed placement, with its picture |
| `make demb` | top to floorplan |
| `make VARIANT=profile band` | the same for the profile revision |
| `make profile-rtl` | the profile RTL in `build/profile/rtl` |
| `make model`, `make proof` | the model's test, the feature-off proof |
| `make ci` | the CI checks |

A sign-off run of a level is
`signoff run signoff/band.toml` (add `-D variant=profile -D
design=designs/band-profile.json` for the profile revision).
