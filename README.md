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

The routed base band of release 1.1, 2c8de18 (band-base-20, 153.36 x
76.68 um, `flow/picture.py`
on the release run's database): the four 256x64 table SRAMs along the north
edge, the logic below, the inputs on the west edge and the outputs, clock
and configuration pins on the east edge. Flops are blue, buffers green,
clock gates red, and the 36 spare clusters orange. The routed top, with its
nine spare clusters along the south and east edges (demb-base-23), is in
`doc/images/demb_routed.png`.

## Releases

| Release | Commit | Record |
|---|---|---|
| 1.0 | 6d803d5 | `runs/release-1.0.rst` |
| 1.1 | 2c8de18 | `runs/release-1.1.rst` (section Third run) |

## Status

Release 1.1 is commit 2c8de18. One `make release THREADS=8` of it ran from
a fresh clone with an empty build folder and an empty home folder, from
03:58 to 10:17 UTC on 25 December (6 h 19 min; `runs/release-1.1.rst`,
section Third run), and every level and own check ended clean. It holds both revisions with spare cells at both levels, a hold ECO
that routes only the nets it changes (in rounds, each in a fresh router
session), and the metal-only ECO stage. The final databases of all four levels
equal those of the development runs of 4377f6d byte for byte (`cmp`). Two earlier
release runs, of 8fc76bf and 1576582, did not finish both revisions; they
stay in the same record.

| Level and revision | Run | Sign-off verdict | Commit |
|---|---|---|---|
| band, base | band-base-20 | **SIGNOFF PASS**, 28 checks; `--release` passes (28 checks) | 2c8de18 |
| band, profile | band-profile-6 | **SIGNOFF PASS**, 29 checks, `[frozen]` against band-base-20 (ports, pins, pin order, outline); `--release` passes (29 checks) | 2c8de18 |
| top, base | demb-base-23 | **SIGNOFF OPEN**, 28 checks pass, `levels` among them; only the drop is open, with a 'tool:' reason (see Open items) | 2c8de18 |
| top, profile | demb-profile-6 | **SIGNOFF OPEN**, 29 checks pass, `levels` and `[frozen]` (against demb-base-23: ports, pins, pin order, outline) among them; only the drop is open, with the same 'tool:' reason | 2c8de18 |

The counts are one lower than in a development checkout, since the lock
check is not applicable in a clone with no folder beside it. The tops are
not signed off: SIGNOFF OPEN is not SIGNOFF PASS, and their one open item
is the sign-off command's drop analysis of a hardened block (row 'tool:' in
`signoff/pending`), for which `make top-drop` stands in. `signoff run
--release` was therefore not run on the tops.

Release 1.2 (full-load power recovery) is in progress and not released.
Its first full run, of 48bb23d (`runs/power-3.rst`), kept every sign-off
check of both bands passing but for the new power goal and the recorded
figures of 1.1: band base 19.832 mW of standard cells (-6.5% against 1.1,
bound 19.09 mW), band profile 19.762 mW (-7.4%, bound 19.20 mW), top base
4.588 mW (-3.2%, bound 4.26 mW) and top profile 4.530 mW (-8.5%, bound
4.45 mW); only `--only power,goals` was run on the tops. The second, of
8e7ce64 (`runs/power-4.rst`: the tree builder's delay chains from BUFx4,
the scan chains ordered again by clock arrival after the tree), brought the
top base under its bound at 4.178 mW (-11.8%, demb-base-25) and the top
profile to 4.4715 mW (-9.7%, demb-profile-8, 0.02 mW over its bound of
4.45 mW), while the bands stayed over theirs: band
base 19.574 mW (-7.7%, band-base-22) and band profile 19.570 mW (-8.3%,
band-profile-8), each failing sign-off on that goal alone. The third
attempt (84dfe0b: the band's leaves of up to 30 sinks within 40 um, the tree
builder's buffers at most 100 um apart) is judged at the tree step only so
far (19.508 to 19.321 mW there). The levers and what each gave are in
`runs/power-1.rst` to `runs/power-4.rst`; the own checks and the metal-only
cases were not run on the databases of either attempt.

RTL freeze was declared at commit ae08d43. Two RTL changes followed, each
with its reason from a report: 731385b (the stitcher's band valid and start
bits select precomputed increments) and 0c74569 (a register stage per band
on the configuration bus, since the north band's return missed setup by
21.4 ps on demb-base-14).

## Targets and results

Figures of release 1.1 (the release run of 2c8de18).

| Target | Limit | base | profile | Run |
|---|---|---|---|---|
| latency at the ports, bins outside the overlaps | at most 14 cycles | 14 | 14 | bench in the sign-off runs of band-base-20 and band-profile-6 |
| throughput, input bins per cycle | 8 | 8 | 8 | the same |
| band setup and hold, sign-off, SS and FF | 0 ps | +2.8 ps (`in_sof` to `u_input.next_pair[7]`), +13.2 ps | +34.1, +13.6 ps | band-base-20, band-profile-6 |
| band port skew at SS | at most 44.45 ps | 29.2 ps | 17.1 ps | the same |
| band clock pin slew at TT | at most 60 ps | 47.3 ps | 49.9 ps | the same |
| band static drop, worst net | at most 0.8% (5.6 mV at 0.7 V) | 0.354% | 0.325% | the same |
| band insertion at SS | about 300 ps | 257.2 to 310.3 ps | 266.9 to 315.2 ps | the same (final report) |
| band utilization, routed | base 51%, profile about 55% | 51.2% | 54.8% | the same (`make outline`) |
| band and top full-load power | | 42.78 mW, 192.80 mW | 42.90 mW, 193.02 mW | band-base-20, band-profile-6, demb-base-23, demb-profile-6 |
| standard-cell full-load power (`cell_power_mw`) | at least 10% below 1.1: band 19.09 (base) and 19.20 mW (profile), top 4.26 and 4.45 mW | 1.1: band 21.217 mW, top 4.738 mW; first 1.2 run (48bb23d): band 19.832 mW, top 4.588 mW, both over the bound; second (8e7ce64): band 19.574 mW, over, top 4.178 mW, under | 1.1: band 21.334 mW, top 4.953 mW; first 1.2 run: band 19.762 mW, top 4.530 mW, both over the bound; second: band 19.570 mW, over, top 4.4715 mW, over | release runs; band-base-21, band-profile-7, demb-base-24, demb-profile-7 (`runs/power-3.rst`); band-base-22, band-profile-8, demb-base-25, demb-profile-8 (`runs/power-4.rst`) |
| band outline | 11,750 to 11,760 um2 | 11,760 um2 | 11,760 um2 (frozen) | band-base-20, band-profile-6 |
| top setup and hold, sign-off | 0 ps | +12.6 ps (`u_band2/out_sof` to `u_stitch/out_data[181]`), +11.3 ps | +4.7 ps (`u_stitch/u_merge2.u_edge_odd.u_ram/rd_out[1]` to `u_stitch/out_data[183]`), +13.0 ps | demb-base-23, demb-profile-6 |
| top port skew at SS, func and shift | 44.45 ps in func, 0.5 ns in shift | 27.0 ps, 45.9 ps | 36.0 ps, 50.2 ps | the same |
| top clock pin slew at TT | at most 60 ps | 26.4 ps (`u_stitch/out_data[276]`) | 31.3 ps (`u_stitch/u_merge0.lower_count[2]`) | the same |
| top static drop | at most 1.2% (8.4 mV at 0.7 V) | 1.391% in sign-off's analysis (reason 'tool:'); 0.031% in `make top-drop` | 1.391% in sign-off's analysis (reason 'tool:'); 0.031% in `make top-drop` | the same |
| top die and channels | at most 71,594 um2, 12 um | 71,593.6 um2, 11.88 um | the base's, by its floorplan | the same |
| top registers against each band's port-register mean (R6), worst offset at SS and FF | within 20 ps | band 0 -8.5 and -1.2 ps, band 1 +0.5 and +0.4 ps, band 2 -0.6 and +3.5 ps, band 3 -5.5 and -6.3 ps | band 0 +0.8 and +3.7 ps, band 1 +5.8 and +2.0 ps, band 2 +5.7 and +5.8 ps, band 3 +3.7 and -1.5 ps | demb-base-23, demb-profile-6 (`6_final_clock.rpt`) |
| flat timing, func and shift, SS and FF | 0 ps | func setup +0.2 ps (SS), hold +12.6 ps (FF); shift hold +15.3 ps (FF) | func setup +3.1 ps (SS), hold +8.1 ps (FF); shift hold +14.4 ps (FF) | `make flat-timing` in the release run |
| idle cell power against full load | under 15% | band 2.8%, top with its bands 4.1% | band 3.1%, top with its bands 4.5% | `make idle-power` in the release run |
| bench coverage, lines and branches | 90% | 100%, 100% | 100%, 100% (band); top 100%, 100% | sign-off runs above |
| mutants caught, all and control | 26 of 30, 14 of 20 | band 30 of 30, 20 of 20; top 28 of 30, 19 of 20 | band 30 of 30, 20 of 20; top 28 of 30, 19 of 20 | sign-off runs above |
| feature-off proof, base against profile with entries tied | passes | passes by k-induction at SEGMENTS = 16; the untied-entry fault fails | | `make proof`, `formal/run_fault.sh` |
| replay proof, `demb_regs` alone under the register port's handshake | passes | passes by k-induction at depth 8, and the miter with the `demb_regs.sv:105` mutant passes; without the hold rule it fails | | `make proof`, `formal/run_replay.sh` |

The figures come from the runs named; `runs/table.csv` holds every run's
stage, slack, overflow and area, `runs/signoff.csv` the recorded sign-off
figures, and `runs/*.rst` the runs that decided something (the band's clock
plan in band-base-14 and band-base-15, the top's stage and ECO in
demb-base-17, the top's drop analysis in demb-ir-analysis, the profile band's ECO route in band-profile-3, the band's input budgets in the flow's report against sign-off in input-budget-1, the releases in release-1.0 and release-1.1, and the power recovery in power-1 to power-4).

## Open items

| Item | Figure | Cause, or what is missing |
|---|---|---|
| top static drop in sign-off's analysis, both revisions | 1.391% VDD (9.74 mV at u_band3's centre), limit 1.2% | reason 'tool:' in `signoff/pending`: the analysis draws each band's 62.86 mA at one node per M6 pin strap, at the band's centre, while the layout joins the band at 392 via arrays a net. `make top-drop` (the same solver with the current spread over the via arrays) reads 0.031% and stands in; the top's own cells read at most 0.73% in sign-off's analysis. The tops therefore end SIGNOFF OPEN and not PASS, and `signoff run --release` was not run on them. Tried again in release 1.1 with signoff 1.6d: the same 1.391% |
| clock pin slew at TT, both levels | release 1.1: band 47.3 ps (base) and 49.9 ps (profile), top 26.4 ps and 31.3 ps; limit 60 ps | the first release run of 8fc76bf failed it at the profile top (66.4 ps at `u_cfg_stage1/band_we`): the tree step's trim split an overloaded leaf by distance from its driver, so a register 96 um from the rest of its half hung behind a buffer at the half's centroid through a 72 um wire, and nothing measured the leaves after that last split. 1576582 splits by place (two-means) and measures again after the last round (`runs/clock-trim-1.rst`). Not changed: on the routed profile top the long wire now ends at `u_cfg_stage1/band_we`'s own buffer's input (71.4 ps at SS, not a clock pin, so no limit applies), and the band's worst pins hang on a leaf whose driver stands 28 um or more from its nearest register (the trim's placement estimate reads 14.4 ps there) |
| the band's setup margin on its input ports | +2.8 ps in sign-off (band-base-20); -16.3 ps in the flow's own final report | the worst path is `in_sof` to `u_input.next_pair[7]`; the flow's final report reads a total of -71.1 ps over eight endpoints where sign-off passes them. Cause of the 19.1 ps between the two (`runs/input-budget-1.rst`): the port budgets count from the one reference pin that `at_mean_arrival` names, and in the flow's session with both corners loaded that pin fits the fast corner and arrives 39.8 ps after the mean at SS (319.4 ps against sign-off's pin at 300.3 ps); the data path and capture are the same. The flow therefore repairs inputs at SS to budgets tighter than sign-off's and outputs to looser ones; sign-off's +2.8 ps is the margin. Flat timing of the base revision passes func setup by +0.2 ps at SS Since 7a7428b the flow's sessions count each `-max` budget from the pin nearest the slow corner's mean, 12 ps tighter, and each `-min` budget from the pin nearest the fast corner's (`flow/budgets.tcl`): band-base-21's final report then read +4.6 ps at SS, as its sign-off did (`runs/power-2.rst`, `runs/power-3.rst`) |
| metal-only ECO keeps the routing layers of untouched nets | no: the first band case moved vias of 3 untouched nets on V4 and V5 | the installed router rips up nearby nets while it repairs a violation, with their wires marked FIXED too (the same 3 changes and 78 rerouted nets), so the cases' frozen tables keep only the base layers, ports, pins, pin order and outline (`runs/demb-base-20.rst`); no per-net keep could be built (see Spare cells and metal-only ECO) |
| time of a release run | 6 h 19 min for release 1.1 (aim about 4 h 30 min) | the profile band's hold ECO takes three router sessions (05:22 to 07:28 in the release run): the first two stop on a pin without an access point (DRT-1231, `u_cmul0.re_re_e9[29]` D, then `u_limiter.g_lane[0].scale_e6[0]` SE), and each new session runs the router's first passes again; the profile's sign-off phase waits for the base's (`scripts/release.sh`). The router's pin access alone on that band's ECO database finds an access point for every pin (`#stdCellPinNoAp = 0` of 111,571, `runs/power-2.rst` section 6), so it does not name the pins ahead of the route; the cause of the stops was not found. In the development runs of 48bb23d both bands' ECOs stopped once, on SI pins of `u_cmul0.part_re_e11` (`runs/power-3.rst`); in those of 8e7ce64 neither stopped (`runs/power-4.rst`) |
| full-load standard-cell power (`cell_power_mw`), at least 10% below release 1.1 | second attempt, development runs of 8e7ce64: band base 19.574 mW (-7.7%; bound 19.09), band profile 19.570 mW (-8.3%; bound 19.20), top base 4.178 mW (-11.8%; bound 4.26, met), top profile 4.4715 mW (-9.7%; bound 4.45) | first attempt (`runs/power-3.rst`): clock gating of the band's table flags and of the top's configuration stages, power recovery, port budgets by corner; second (`runs/power-4.rst`): the tree builder's delay chains from BUFx4 (the top's delay buffers 0.496 to 0.23 mW at the tree step) and the scan chains ordered again by clock arrival after the tree (the band's hold buffers on scan inputs 2,147 to 1,014, 0.625 to 0.288 mW). The bands' sign-off fails on this goal alone; the tops were judged by `--only power,goals`. The profile top's 1,092 hold buffers (0.628 mW, against the base top's 724 and 0.360 mW) are the difference between the two tops. The flops' and the tree's swap to RVT was judged and left out (24 ps more clock to output at SS against +4.6 ps of setup, and 16% more leaf slew). Third attempt (84dfe0b, the band's clock leaves and buffer distance) not yet run in full; after it, a band that still misses goes on the pending list with its best figure |
| surviving mutants | top 2 of 30 and 1 of 20 (release 1.1); band 1 of 30 on the RTL of bd00f8e | `band_ctrl.sv:157` (a gate enable term, visible only in power; the bench may not reach inside the design), `band_limiter.sv:35` (no input reaches it, checked over all low product bits), `demb_regs.sv:105` (`~captured` in the replay start) is equivalent under the register port's handshake and the resets as specified: `formal/run_replay.sh` proves by k-induction that a pending replay never meets a captured access with the core out of reset, a miter of the RTL and the mutant keeps every output equal, and the proof fails once the hold rule is dropped (`formal/replay.rst`, run by `make proof` and in CI). Sign-off's own proof starts from zeros with free inputs and so still counts it as a survivor. `demb_regs.sv:108` is caught since the bench runs clk_cfg at other phases and frequencies. `band_table.sv:87`: by sign-off's description, pin B of the flags' clear mux, which carries the constant zero of `loaded <= '0`, stuck at 0 in bit 470; that leaves the logic as it was, so no bench can catch it (the bench is locked as released in 1.1) |

## Own checks

`signoff` is the sign-off command and judges every level. The project's own
scripts cover what it does not measure, and each has a target that shows it
failing on a bad input:

| Check | Script | Fault target | Result (release 1.1, base and profile) |
|---|---|---|---|
| scan shift through every chain of a routed netlist | `scripts/scan_shift.sh` | `make scan-shift-fault` | pass at both revisions: 6 of 6 band chains and 28 of 28 top chains (1800 s time-out; the first release run of 8fc76bf failed on the earlier 600 s); the broken chain is caught |
| four-state simulation, no unknown control output after reset | `scripts/xcheck.sh` | `make xcheck-fault` | pass (CI) |
| flat timing across the hierarchy, SS and FF, func and shift | `scripts/flat_timing.sh` | `make flat-timing-fault` | pass at both revisions (figures in Targets and results) |
| utilization, channels, SLVT share, pin sides | `scripts/check_levels.py` | `make check-levels-fault` | pass |
| idle cell power against full load, the top with its four bands | `scripts/idle_power.sh` | `make idle-power-fault` | see below |
| the band's power carried into the top's drop analysis | `scripts/check_band_power.py` | fails while `macro_mw.demb_band` is missing | pass (44.0 mW given; 42.78 mW base, 42.90 mW profile measured) |
| the top's drop with each band's current at its via arrays | `scripts/top_drop.py` | `make top-drop-fault` | pass, 0.031%; the fault fails |
| outline | `scripts/outline.py` | fails on an unrouted database | pass |
| hand-off SDC read back against the project's | `flow/handoff_sdc.tcl` | `make handoff-sdc-fault` | pass |
| slew at every pin of the top, the bands' pins included (no limit in a band's view) | `scripts/pin_slew.tcl` | `make pin-slew-fault` | pass: worst band pin 225.9 ps (base, `u_band0/scan_en`) and 212.0 ps (profile, `u_band1/scan_en`), limit 320 ps; demb-base-17 failed it with 13 pins up to 942.8 ps |
| profile's SRAM placement, spare cells and grid against the base | `scripts/check_frozen.py` | `make check-frozen-fault` (a moved macro, strap and spare cell) | pass at both profile levels: 4 of 4 SRAMs, 576 of 576 spare cells and both grids (band), 10 of 10 macros and 144 of 144 spare cells (top) alike with the base's; the fault fails |

In release 1.1 the idle check reads, for the base, 2.8% of full load for
the band and 4.1% for the top with its four bands (3.702 mW against
89.740 mW; the top's own cells alone 26.6%, 99.94% of pins annotated from
the dump or the clock definition, the clock network 61.2% of idle); for the profile, 3.1% for the band and
4.5% for the top with its bands (4.027 mW against 90.467 mW; the top's own
cells 26.1%, the clock network 62.5% of idle).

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

The cases are too long for CI. `make eco-cases THREADS=8` runs them (the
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
| `eco/` | the profile revision as patches, applied to a copy by `make profile-rtl` |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | the Python reference model and its test |
| `formal/` | the feature-off proof (a miter of the base and profile bands), the replay proof of `demb_regs` and the clock-gating proof of the configuration stage |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the OpenROAD and Yosys stages, floorplan, pins, grid, scan, clock balance and hold ECO scripts |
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
| `make signoff` | every level to GDS, the sign-off command on each, then the own checks |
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
