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

![routed band](doc/images/band_routed.png)

The routed base band of run realign-1 (band-base-24, 41af149, 153.36 x
76.68 um, `flow/picture.py` on that run's database; band-base-25 of run
port-leaves-1 rebuilt it with the same figures): the four 256x64 table SRAMs along the north
edge, the logic below, the inputs on the west edge and the outputs, clock
and configuration pins on the east edge. Flops are blue, buffers green,
clock gates red, and the 36 spare clusters orange. The routed base top of
run port-leaves-1 (demb-base-29), with its nine spare clusters along the south
and east edges, is in `doc/images/demb_routed.png`.

## Releases

| Release | Commit | Record |
|---|---|---|
| 1.0 | 6d803d5 | `runs/release-1.0.rst` |
| 1.1 | 2c8de18 | `runs/release-1.1.rst` (section Third run) |

## Status

The design is not signed off. Every level is that of run port-leaves-1
(`runs/port-leaves-1.rst`): one `make release THREADS=8` in a fresh clone of
549835f with an empty build folder, in which the top's clock tree step feeds
late port register leaves from an earlier point of their own branch
(`flow/port_leaves.tcl`) and the top ECO (`5_4_fix`, `flow/eco_top.tcl`)
corrects them again on the extraction. The bands came out as realign-1's
layouts (every figure equal to band-base-24's and band-profile-10's). The
stitcher merges on its written and alignment flags alone, and the band's
output hold budget is -70 ps (`out_data`) and -55 ps (`out_valid`,
`out_sof`).

| Level and revision | Run | Sign-off verdict | Commit |
|---|---|---|---|
| band, base | band-base-25 | **SIGNOFF OPEN**, 27 checks pass; open: the power goal (19.331 mW, bound 19.09 mW) | 549835f |
| band, profile | band-profile-11 | **SIGNOFF OPEN**, 28 checks pass, `[frozen]` against band-base-25 among them; open: the power goal (19.499 mW, bound 19.20 mW) | 549835f |
| top, base | demb-base-29 | `make signoff`: **SIGNOFF FAIL**, 26 checks pass, `clocks` among them (port skew 28.2 ps at SS); failed: `record` alone (`cell_power_mw` 4.159 mW against the 4.023 mW recorded from demb-base-27, 2% allowed); open: `ir` (the 'tool:' drop row), `levels` (its band is OPEN). `signoff run --record` then recorded the new figures in `runs/signoff.csv` and read **SIGNOFF OPEN**, 26 checks pass; open: `ir`, `levels` | 549835f |
| top, profile | demb-profile-12 | `make signoff`: **SIGNOFF OPEN**, 28 checks pass, `clocks` (port skew 36.3 ps at SS), `[frozen]` against demb-base-29 and `record` (`cell_power_mw` 4.059 against 4.005 mW recorded) among them; open: `ir`, `levels`. `signoff run --record` then recorded its figures and read **SIGNOFF OPEN**, 27 checks pass; open: `ir`, `levels` | 549835f |

Each revision's `make signoff` ran once, in the release run, on the layouts
it built; its own checks all pass (see Own checks). The base top's record
check compared the new layout's figures with those recorded from the
earlier one, so that run failed on `record` alone (the profile's figures
stayed within 2%); the figures were then
recorded by a `signoff run ... --record` of each top on the same databases
(its own `--out`), whose verdict leaves `record` out. The power goal of
both bands was missed by three attempts (`runs/power-3.rst`,
`runs/power-4.rst` and realign-1) and stands on the pending list with its
best figure. `make signoff` fails when either level's verdict is SIGNOFF
FAIL or an own check fails.

Release 1.1 (2c8de18, `runs/release-1.1.rst`) is the last release. Its
bands passed sign-off and its tops ended SIGNOFF OPEN on the drop's 'tool:'
row alone. Release 1.2 (full-load power recovery) was not released: its
three attempts are recorded in `runs/power-3.rst`, `runs/power-4.rst` and
`runs/realign-1.rst`, and only the tops met the goal (demb-base-26:
3.990 mW against 4.26 mW).

RTL freeze was declared at commit ae08d43. Three RTL changes followed, each
with its reason from a report: 731385b (the stitcher's band valid and start
bits select precomputed increments), 0c74569 (a register stage per band
on the configuration bus, since the north band's return missed setup by
21.4 ps on demb-base-14) and 8257a01 (the stitcher adds without frame
tags, since a lone frame start of one band stopped two boundaries from
adding for up to 1,023 frames; bench test `realign`).

## Targets and results

Figures of run port-leaves-1 (`runs/port-leaves-1.rst`): the bands band-base-25 and band-profile-11 (equal to realign-1's band-base-24 and band-profile-10) and the tops demb-base-29 and demb-profile-12.

| Target | Limit | base | profile | Run |
|---|---|---|---|---|
| latency at the ports, bins outside the overlaps | at most 14 cycles | 14 | 14 | bench in the sign-off runs of band-base-25 and band-profile-11 |
| throughput, input bins per cycle | 8 | 8 | 8 | the same |
| band setup and hold, sign-off, SS and FF | 0 ps | +6.9 ps, +13.4 ps | +14.5 ps, +9.1 ps | band-base-25, band-profile-11 |
| band output hold budget | `out_data` -70 ps, `out_valid` and `out_sof` -55 ps (budget notes) | met (sign-off timing passes) | met | the same |
| band port skew at SS | at most 44.45 ps | 41.0 ps | 21.2 ps | the same |
| band clock pin slew at TT | at most 60 ps | 50.6 ps | 52.9 ps | the same |
| band static drop, worst net | at most 0.8% (5.6 mV at 0.7 V) | 0.249% | 0.321% | the same |
| band insertion at SS | about 300 ps | 274.7 to 341.3 ps | 273.7 to 313.9 ps | the same (final report) |
| band utilization, routed | base 51%, profile about 55% | 50.9% | 54.3% | the same (flow final report; `make outline` and `check-levels` on the base) |
| band and top full-load power | | 40.89 mW, 192.22 mW | 41.06 mW, 192.12 mW | band-base-25, band-profile-11, demb-base-29, demb-profile-12 |
| standard-cell full-load power (`cell_power_mw`), at least 10% below 1.1 | band 19.09 (base) and 19.20 mW (profile), top 4.26 and 4.45 mW | band 19.331 mW (-8.9%), missed; top 4.159 mW (-12.2%), met | band 19.499 mW (-8.6%), missed; top 4.059 mW (-18.1%), met | the same; earlier attempts in `runs/power-3.rst` and `runs/power-4.rst` |
| band outline | 11,750 to 11,760 um2 | 11,760 um2 | 11,760 um2 (frozen) | band-base-25, band-profile-11 |
| top setup and hold, sign-off | 0 ps | +11.1 ps (`u_band0/out_valid` to `u_stitch/out_data[28]`), +4.8 ps (FF, the scan input of `u_cfg_stage3/band_addr[4]`) | +19.1 ps (`u_band2/out_data[1]` to `u_stitch/out_data[147]`), +4.1 ps (FF, the scan input of `u_cfg_stage3/band_addr[4]`) | demb-base-29, demb-profile-12 |
| top port skew, func | 44.45 ps | 28.2 ps at SS (`u_stitch/out_data[278]`, early), 20.7 ps at TT, 17.5 ps at FF | 36.3 ps at SS (`u_cfg_stage2/band_wdata[6]`, late), 27.4 ps at TT, 21.9 ps at FF | the same |
| top clock pin slew at TT | at most 60 ps | 44.4 ps | 49.0 ps | the same |
| top static drop | at most 1.2% (8.4 mV at 0.7 V) | 1.391% VDD in sign-off's analysis (reason 'tool:'); VSS passes (1.146%); `make top-drop` VDD 0.708%, VSS 0.723% | 1.391% VDD in sign-off's analysis (reason 'tool:'); VSS passes (1.146%); `make top-drop` VDD 0.708%, VSS 0.723% | the same |
| top die and channels | at most 71,594 um2, 12 um | 71,593.6 um2, 11.88 um | the base's, by its floorplan | demb-base-29 (`check-levels`) |
| top registers against each band's port-register mean (R6), worst offset at SS and FF | within 20 ps | band 0 -3.1 and -8.0 ps, band 1 -1.7 and -0.4 ps, band 2 +8.5 and +2.6 ps, band 3 -0.5 and -10.5 ps | band 0 +7.0 and -0.5 ps, band 1 -8.6 and -7.0 ps, band 2 +0.6 and -3.9 ps, band 3 +9.3 and -5.0 ps | demb-base-29, demb-profile-12 (`6_final_clock.rpt`) |
| flat timing, func and shift, SS and FF | 0 ps | func setup +3.1 ps (SS), hold +35.3 ps (SS) and +4.8 ps (FF); shift hold +16.0 ps (FF) | func setup +6.8 ps (SS), hold +31.9 ps (SS) and +4.1 ps (FF); shift hold +15.2 ps (FF) | `make flat-timing` in port-leaves-1 |
| idle cell power against full load | under 15% | band 2.4%, top with its bands 3.3% | band 3.0%, top with its bands 3.7% | `make idle-power` in port-leaves-1 |
| bench coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | sign-off runs above |
| mutants caught, all and control | 26 of 30, 14 of 20 | band 29 of 30, 20 of 20; top 28 of 30, 19 of 20 | band 29 of 30, 20 of 20; top 28 of 30, 19 of 20 | sign-off runs above |
| feature-off proof, base against profile with entries tied | passes | passes by k-induction at SEGMENTS = 16; the untied-entry fault fails | | `make proof`, `formal/run_fault.sh` |
| replay proof, `demb_regs` alone under the register port's handshake | passes | passes by k-induction at depth 8, and the miter with the `demb_regs.sv:105` mutant passes; without the hold rule it fails | | `make proof`, `formal/run_replay.sh` |

The figures come from the runs named; `runs/table.csv` holds every run's
stage, slack, overflow and area, `runs/signoff.csv` the recorded sign-off
figures, and `runs/*.rst` the runs that decided something (the band's clock
plan in band-base-14 and band-base-15, the top's stage and ECO in
demb-base-17, the top's drop analysis in demb-ir-analysis, the profile band's ECO route in band-profile-3, the band's input budgets in the flow's report against sign-off in input-budget-1, the releases in release-1.0 and release-1.1, the power recovery in power-1 to power-4, the stitcher and band budget layout in realign-1, the tops' ECO in top-eco-1, and the tops' port register leaves in port-leaves-1).

## Open items

| Item | Figure | Cause, or what is missing |
|---|---|---|
| top static drop in sign-off's analysis, both revisions | 1.391% VDD (9.74 mV at u_band3's centre), limit 1.2%; VSS passes (demb-base-29) | reason 'tool:' in `signoff/pending` (row `drop/VDD`): the analysis draws each band's 62.86 mA at one node per M6 pin strap, at the band's centre, while the layout joins the band at 392 via arrays a net. `make top-drop` stands in: the same solver with each band's current spread over its via arrays, the top's own cells at full load (typical corner, the activity of the top's sign-off run) and the six edge SRAMs at 1.5 mW each, one figure a net (demb-base-29: VDD 0.708%, VSS 0.723%). The tops therefore end SIGNOFF OPEN at best, and `signoff run --release` was not run on them. Tried again with signoff 1.6d in realign-1, on demb-base-26 and demb-base-27 in top-eco-1, and on demb-base-29 and demb-profile-12 in port-leaves-1: the same 1.391% |
| clock pin slew at TT, bands | 50.6 ps (band-base-25) and 52.9 ps (band-profile-11); limit 60 ps | the band's worst pins hang on a leaf whose driver stands 28 um or more from its nearest register (seen in release 1.1); the trim step splits overloaded leaves by place and measures again after its last round (`runs/clock-trim-1.rst`) |
| the band's setup margin | +6.9 ps (band-base-25) and +14.5 ps (band-profile-11) in sign-off | thin at the base; the flow counts each `-max` budget from the pin nearest the slow corner's mean and each `-min` budget from the pin nearest the fast corner's (`flow/budgets.tcl`, `runs/input-budget-1.rst`) |
| the top's port skew margin | 28.2 ps at SS on the base (demb-base-29, an early register) and 36.3 ps on the profile (demb-profile-12, `u_cfg_stage2/band_wdata[6]` late), limit 44.45 ps | the tree step places port register leaves on estimated wires, and on demb-base-26 their arrivals moved by 35 to 58 ps between that estimate and the routed extraction, so the top ECO measures them again on the extraction (`flow/port_leaves.tcl`) and corrects leaves more than 30 ps from the mean. Its measure and sign-off's differ too: on the profile top its farthest port register read +24.3 ps, while sign-off reads `u_cfg_stage2/band_wdata[6]` at +36.3 ps. The stage's 30 ps window leaves 14.45 ps of the limit for that difference |
| the band's `out_valid` budget against the stitcher's root gate | demb-base-29: +12.0 ps at SS at the gate's enable from `u_band2/out_valid`, which band-base-25 sends 409 ps after its mean; the budget allows 502 ps | the gate is clocked about 250 ps before the top's registers, and the band's 360 ps output budget assumes a register capture; the budget notes state the gap, and a budget of its own for `out_valid` needs a new band layout |
| thin hold at the tops | +4.8 ps (demb-base-29) and +4.1 ps (demb-profile-12) at FF in sign-off and in flat timing, both at the scan input of `u_cfg_stage3/band_addr[4]` | the top ECO's buffer beside that register's clock pin clocks it later; the stage repairs hold to 15 ps with placement estimates for the new clock net, and the routed margin came out at 4.8 ps |
| metal-only ECO keeps the routing layers of untouched nets | no: the first band case moved vias of 3 untouched nets on V4 and V5 | the installed router rips up nearby nets while it repairs a violation, with their wires marked FIXED too (the same 3 changes and 78 rerouted nets), so the cases' frozen tables keep only the base layers, ports, pins, pin order and outline (`runs/demb-base-20.rst`); no per-net keep could be built (see Spare cells and metal-only ECO) |
| time of a release run | port-leaves-1: the base 4 h 47 min (00:18 to 05:05 UTC), the profile 6 h 25 min (to 06:43 UTC; aim about 4 h 30 min); both bands were final by 02:12 and both tops by 03:23, and the rest is the two sign-off phases, one after the other, the own idle-power check with its fault case taking about 70 minutes of the base's beside two recording runs | each hold ECO round that stops on a pin without an access point (DRT-1231) starts a new router session and runs the router's first passes again: band-base-24 stopped on `u_limiter.g_lane[0].a_e6[5]` SI and then `a_e4[11]` SI, band-profile-10 on `u_table.loaded[330]` SE; the cause of the stops was not found |
| full-load standard-cell power (`cell_power_mw`), at least 10% below release 1.1 | band base 19.331 mW (-8.9%; bound 19.09), band profile 19.499 mW (-8.6%; bound 19.20); top base 4.159 mW (-12.2%; bound 4.26, met) and top profile 4.059 mW (-18.1%; bound 4.45, met), demb-base-29 and demb-profile-12 | three attempts (`runs/power-3.rst`: clock gating of the band's table flags and the top's configuration stages, power recovery, port budgets by corner; `runs/power-4.rst`: the tree builder's delay chains from BUFx4, the scan chains ordered again by clock arrival; realign-1: the band's clock leaves of up to 30 sinks within 40 um and its tree buffers at most 100 um apart). What the bands keep is logic (8.29 mW), the clock pins of 3,093 SDFHx1 clocked every cycle (5.61 mW) and the placement repair's buffers on high-fanout nets (1.72 mW, all of band-base-21). The bands' goal stands in `signoff/pending` with its best figure |
| surviving mutants | top 2 of 30 and 1 of 20 at both revisions, band 1 of 30 (demb-base-29, demb-profile-12, band-base-25) | `band_ctrl.sv:157` (a gate enable term, visible only in power; the bench may not reach inside the design), `band_limiter.sv:35` (no input reaches it, checked over all low product bits), `demb_regs.sv:105` (`~captured` in the replay start) is equivalent under the register port's handshake and the resets as specified: `formal/run_replay.sh` proves by k-induction that a pending replay never meets a captured access with the core out of reset, a miter of the RTL and the mutant keeps every output equal, and the proof fails once the hold rule is dropped (`formal/replay.rst`, run by `make proof` and in CI). Sign-off's own proof starts from zeros with free inputs and so still counts it as a survivor. `demb_regs.sv:108` is caught since the bench runs clk_cfg at other phases and frequencies. `band_table.sv:87`: by sign-off's description, pin B of the flags' clear mux, which carries the constant zero of `loaded <= '0`, stuck at 0 in bit 470; that leaves the logic as it was, so no bench can catch it (the bench is locked as released in 1.1). The profile top's survivor of realign-1, a moved reset write of one `live_profile` entry, is caught since the bench's profile test (2428c64) sends a frame after a core reset with every entry set low |

## Own checks

`signoff` is the sign-off command and judges every level. The project's own
scripts cover what it does not measure, and each has a target that shows it
failing on a bad input:

| Check | Script | Fault target | Result (port-leaves-1, base and profile) |
|---|---|---|---|
| scan shift through every chain of a routed netlist | `scripts/scan_shift.sh` | `make scan-shift-fault` | pass at both revisions: 6 of 6 band chains and 28 of 28 top chains; the broken chain is caught |
| four-state simulation, no unknown control output after reset | `scripts/xcheck.sh` | `make xcheck-fault` | pass at both revisions |
| flat timing across the hierarchy, SS and FF, func and shift | `scripts/flat_timing.sh` | `make flat-timing-fault` | pass at both revisions, func and shift at SS and FF: worst setup +3.1 ps (base) and +6.8 ps (profile), both func at SS, worst hold +4.8 ps (base) and +4.1 ps (profile), both func at FF |
| utilization, channels, SLVT share, pin sides | `scripts/check_levels.py` | `make check-levels-fault` | pass at both revisions, with the fault target |
| idle cell power against full load, the top with its four bands | `scripts/idle_power.sh` | `make idle-power-fault` | pass: base band 2.4%, top with its bands 3.3%; profile band 3.0%, top with its bands 3.7% |
| the band's power carried into the top's drop analysis | `scripts/check_band_power.py` | fails while `macro_mw.demb_band` is missing | pass (44.0 mW given; 40.89 mW base and 41.06 mW profile measured) |
| the top's drop, each net: each band's current at its via arrays, the top's own cells at full load (typical corner, the activity of the top's sign-off run) and the six edge SRAMs at 1.5 mW each | `scripts/top_drop.py`, run after the top's sign-off run | `make top-drop-fault` | base: VDD 0.708% (4.955 mV), VSS 0.723% (5.064 mV), top cells 3.297 mW; profile VDD 0.708% (4.956 mV), VSS 0.723% (5.063 mV), top cells 3.384 mW; the single attach fails at 1.391% |
| outline | `scripts/outline.py` | fails on an unrouted database | pass |
| hand-off SDC read back against the project's | `flow/handoff_sdc.tcl` | `make handoff-sdc-fault` | pass |
| slew at every pin of the top, the bands' pins included (no limit in a band's view) | `scripts/pin_slew.tcl` | `make pin-slew-fault` | pass at both revisions: no pin over 320 ps at SS or FF; worst band pin 179.3 ps (base, `u_band1/scan_en`) and 211.2 ps (profile, `u_band1/scan_en`). In realign-1 it failed on the edge SRAMs' tied spare bits (up to 1,825.5 ps), which the top ECO gives a tie cell per SRAM |
| profile's SRAM placement, spare cells and grid against the base | `scripts/check_frozen.py` | `make check-frozen-fault` (a moved macro, strap and spare cell) | pass at both profile levels |

## Spare cells and metal-only ECO

Both levels carry spare clusters, placed at floorplan and tied off (the
specification, Spare cells). A late fix is made on a routed level by
`flow/eco_metal.tcl`: a gate-level change, written in a short Tcl file with
the commands `cell NAME FUNCTION`, `join_pin PIN OTHER_PIN`, `split_pin
LOAD_PIN DRIVER_PIN` and `release INSTANCE`, is mapped onto the nearest free
spares, and only the changed nets lose their wires and are routed again on
M2 to M4. Each case in `tests/cases/LEVEL_NAME` holds the RTL change as a
patch, the gate-level change and its sign-off configuration, whose
`[frozen]` table starts from the released database and keeps the base
layers, ports, pins, pin order and outline. No routing layer is kept: the
changed nets stay on M2 to M4, but the installed router moves vias of a
few untouched nets near the change while it repairs violations.

The cases are too long for CI, and they were not run on the databases of
realign-1: they were last run, and passed, at commit 2c8de18 on release
1.1's levels, and their gate-level changes name cells of those netlists.
`make eco-cases THREADS=8` runs them (the
thread count must be the one the levels were built with, since the cases
read the levels through their stamps). A change's new cells take the free
spares nearest the instances they join, and the route runs in rounds as the
hold ECO's does (`runs/band-profile-3.rst`). On the development levels
band-base-17 and demb-base-20 (commit 88eaa7b) the cases `band_status`,
`band_gate` and `demb_status` passed sign-off's frozen, equivalence,
routing and timing checks (11 checks each). `demb_scratch` first failed
there: the router stopped in its sixth pass with
`vector<bool>::_M_fill_insert` at 95 violations. The cause was in the
stage: it found the instances that a new cell joins by cutting pin names at
the first '/', which at the top, where instance names hold slashes, found
none, so the nearest-spare search started at the die's origin, took spares
about 150 um from the change, and gave the changed nets guides across the
bands. The stage now finds a pin's instance through the database and stops
when a new cell has no partner (1a38061). With it, on the same databases,
the case took `spare_3_nand2_1` (18.3 um from its partners) and
`spare_5_inv_0` (44.2 um), routed from 71 violations to 0 in six passes,
and passed the 11 checks (`runs/release-1.1.rst`, Metal-only cases). On
release 1.1's levels (band-base-20 and demb-base-23) all four cases pass
the same 11 checks (`runs/release-1.1.rst`, section Third run): setup
+2.9, +2.2, +12.7 and +12.7 ps and hold +13.7, +13.7, +11.6 and +11.6 ps
for `band_gate`, `band_status`, `demb_scratch` and `demb_status`, with 73,
71, 53 and 50 nets rerouted in all.

The stock recipe for keeping untouched wires (held nets made special in a
scratch session read from DEF, the changed nets routed there and their
wiring spliced back) was not built: the installed database offers its
Python and Tcl interfaces no iterator over a net's wire shapes
(`dbWireShapeItr` is absent, `dbWire.getShape` aborts and
`dbWireDecoder.getRect` cannot be called), so the held wires could not be
copied as special wires. The frozen tables therefore keep no routing layer.

## Hand-off views

`make views` (and `make views VARIANT=profile`) writes into
`build/handoff/REVISION/` (`base` or `profile`), for each level `LEVEL`
(`demb`, the top, and `demb_band`, the band), as built by the release runs:

| File | Contents |
|---|---|
| `LEVEL.gds` | layout (the top's holds the band's) |
| `LEVEL.lef` | abstract |
| `LEVEL.v` | final netlist |
| `LEVEL_SS.lib`, `LEVEL_TT.lib`, `LEVEL_FF.lib` | timing models, one session a corner |
| `LEVEL_SS.spef`, `LEVEL_TT.spef`, `LEVEL_FF.spef` | parasitics for each corner |
| `LEVEL_func_SS.sdc` ... `LEVEL_shift_FF.sdc` | constraints for func and shift at each corner |

For example `build/handoff/profile/demb_band_FF.lib` is the profile band's
fast-corner model. The SDC files stand alone: the port budgets that the
project's constraints count from the sign-off tool's mean clock arrival are
written out as numbers, with the clock latencies they assume.
`doc/integration.rst` describes them for the chip team.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | base RTL, one module per file; `rtl/sim/` holds the SRAMs' overwrite simulation models |
| `eco/` | the profile revision as patches, applied to a copy by `make profile-rtl`; `eco/retired/` holds ECO scripts that the present layout no longer needs, outside the build and CI: `top_port_branch.tcl`, the top ECO's branch for late synchronizer first stages, runs inside `flow/eco_top.tcl` at commit 282c2e6 (run top-eco-1) |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | the Python reference model and its test |
| `formal/` | the feature-off proof (a miter of the base and profile bands), the replay proof of `demb_regs` and the clock-gating proof of the configuration stage |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the OpenROAD and Yosys stages, floorplan, pins, grid, scan, clock balance, hold ECO and the top's timing ECO scripts |
| `scripts/` | the project's own checks and the CI script |
| `designs/`, `signoff/` | design descriptions and sign-off configurations for `band` and `demb` |
| `doc/` | specification, interface, budget notes, design review |
| `runs/` | the run table and run records |

## Building and testing

The project needs the installed tools `signoff` (the sign-off command, which
judges every level), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog and SymbiYosys, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `build/` may be a link to a cache folder. Each stage records
its settings, the thread count among them, and reruns when they change; the
runs in `runs/` from band-base-12 on used `THREADS=8` (for example
`make band-route demb-route THREADS=8`).

The test command is `make ci`. It runs, in three groups side by side: the
model's test, the feature-off, replay and clock-gating proofs and the
four-state reset check, each with its fault case (two for the clock-gating
proof); `signoff run --only
lock,design,bench,coverage,mutants` at both levels; the profile revision's
bench; synthesis and the band through global placement and scan stitching,
which fails on an unconstrained endpoint, an SDC name that matches nothing, an
illegal macro or an unconnected supply; the floorplan and scan check, also
shown rejecting a wrong setting; and `signoff run --early` on the placed band
and the top's netlist.

| Target | What it builds |
|---|---|
| `make band` | band to detailed placement |
| `make band-route` | band routed, streamed, abstracted, with its timing views and picture |
| `make demb` | top to floorplan |
| `make demb-route` | top routed and streamed |
| `make views` | the hand-off views of both levels in `build/handoff/VARIANT/` (see Hand-off views) |
| `make signoff` | every level to GDS, the sign-off command on each, then the own checks; it fails when either level's verdict is SIGNOFF FAIL or an own check fails |
| `make release` | `make signoff` for both revisions from one checkout, side by side (`scripts/release.sh`) |
| `make VARIANT=profile band-route` (and so on) | the same for the profile revision, on the base's floorplan |
| `make profile-rtl` | the profile RTL in `build/profile/rtl` |
| `make model`, `make proof` | the model's test, the feature-off, replay and clock-gating proofs with their fault cases |
| `make ci` | the CI checks |
| `make eco-cases` | the metal-only ECO cases of `tests/cases` on the base revision's routed levels, each judged by sign-off's frozen, equivalence, routing and timing checks |
| `make spare-cost` | spare cells' count, area and leakage at TT on each routed level |

A sign-off run of a level is `signoff run signoff/band.toml`, and of the
profile revision `signoff run signoff/band_profile.toml` (the same for
`demb`).
