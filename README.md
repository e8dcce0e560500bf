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

The routed base band (153.36 x 76.68 um, the outline proposed at RTL
freeze): the four 256x64 table SRAMs along the north edge, each bank's pair
facing across a channel with its enable gates beside the SRAMs' clock pins,
the logic below and the ports on the west and east edges (run band-base-13).
The routed top is in `doc/images/demb_routed.png` (run demb-base-14).

**The design is not signed off.** Both levels of the base revision are
routed, streamed and put through a full sign-off run in func and shift mode.
The band's run (band-base-13) ends SIGNOFF OPEN: 25 checks pass, setup and
hold among them, and port skew, clock slew, one scan enable pin and IR drop
are open. The top's run (demb-base-14) also ends SIGNOFF OPEN: 25 checks
pass, hold, crossings, LVS, DRC, routing, equivalence and the gate-level
bench among them, and it misses setup by 21.4 ps at SS on three clock-gate
enables, with port skew, slew and IR drop open. Every open
item is listed in `signoff/pending`.

**RTL freeze** was declared at commit ae08d43. One RTL change followed, with
its reason from a report: commit 731385b makes the stitcher's band valid and
start bits select between increments computed from the registers, since as
carry inputs they missed setup by 194 ps after the top's clock tree. From
here on, an RTL change needs a reason from a report, a review or a failing
test, given in its commit message.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| latency at the ports, bins outside the overlaps | at most 14 cycles | 14 cycles | bench `+test=workload` | 731385b |
| throughput, input bins accepted per cycle | 8 | 8.0 | bench `+test=workload` | 731385b |
| band setup and hold at SS and FF, routed and extracted (sign-off) | 0 ps | +6.8 ps and +7.6 ps | band-base-13 | f6fc085 |
| band DRC, LVS, routing, equivalence, gate-level bench, crossings | clean | pass | band-base-13 sign-off | f6fc085 |
| band port skew at SS | at most 44.45 ps | 68.7 ps | band-base-13 sign-off | f6fc085 |
| band clock pin slew at TT | at most 60 ps | 98.0 ps | band-base-13 sign-off | f6fc085 |
| band IR drop | at most 0.8% | 2.22% (VSS), 0.82% (VDD) | band-base-13 sign-off | f6fc085 |
| band full-load power, workload window | | 43.82 mW | band-base-13 sign-off | f6fc085 |
| top setup at SS, routed and extracted (sign-off) | 0 ps | -21.4 ps (3 endpoints) | demb-base-14 | 00260f5 |
| top hold at SS and FF (sign-off) | 0 ps | met | demb-base-14 | 00260f5 |
| top DRC, LVS, routing, equivalence, gate-level bench | clean | pass | demb-base-14 sign-off | 00260f5 |
| top IR drop, each band at 44.0 mW | at most 1.2% | 1.39% (VDD) | demb-base-14 sign-off | 00260f5 |
| band cells at first synthesis | estimate 25,000 | 27,465 | band-base-10 | b904c37 |
| profile band cells, SEGMENTS 16 | estimate 27,000 | 29,223 | band-profile-segments | 20a4fb9 |
| top's own cells at synthesis | estimate 10,000 | 4,741 | demb-base-14 | 731385b |
| band utilization, routed | 51% | 50.7% | band-base-13 | f6fc085 |
| SLVT share of cells, band and top | at most 28% | 18.8% and 1.0% routed | band-base-13, demb-base-14 | 00260f5 |
| band outline | 2:1, long side east-west | 153.36 x 76.68 um die | band-base-13 | f6fc085 |
| top channels between bands | at most 12 um | 11.88 um (die 200.88 x 356.40 um) | demb-base-14 | 00260f5 |
| top registers against each band's pin arrival plus insertion (R6) | within 20 ps | bands 0 to 2 within 17.1 ps; band 3 44.2 ps (SS) and 20.3 ps (FF) | demb-base-14 (`6_final_clock.rpt`) | 00260f5 |
| bench coverage, lines and branches | 90% | 100% and 100% (demb and band) | signoff coverage | 731385b |
| mutants caught, all modules and control, demb | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | signoff mutants | 731385b |
| mutants caught, all modules and control, band | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | band-base-13 sign-off | f6fc085 |
| scan shift through every chain, routed netlists | 6 and 28 | 6 of 6 and 28 of 28 (a broken chain is caught) | `scripts/scan_shift.sh` on band-base-13, demb-base-14 | 00260f5 |
| control outputs after reset, four-state | no X or Z | none | `scripts/xcheck.sh` | 6b97acb |
| feature-off proof, base against profile with entries tied | passes | passes by k-induction (depth 2) | `make proof` | 20a4fb9 |

The figures come from the runs named; `runs/table.csv` holds every run's
stage, slack, overflow and area, `runs/signoff.csv` the recorded sign-off
figures, and `runs/*.rst` the runs that decided something.

## Open items

| Item | Figure | Cause, or what is missing |
|---|---|---|
| band port skew, clock slew | 68.7 ps, 98.0 ps at TT | the tree spreads the band's registers over 110 ps, gated branches against free ones; leaves beside the SRAM channels are overloaded |
| band and top IR drop | 2.22% and 1.39% | band: at the clock root buffers by the SRAM row's halo, not analysed further; top: M7 straps over the north band still too sparse at a 5.4 um pitch |
| top setup | -21.4 ps at SS, 3 endpoints | u_band3/cfg_ack to a clock-gate enable; the hold ECO repairs hold only |
| top slew | 374.4 ps on 10 port buffer outputs, 75.0 ps clock slew at TT | long nets from the new port buffers to the band pins |
| R6 balance | band 3 44.2 ps off at SS; flat timing 52.6 to 89.7 ps | the views' insertion figure is not the mean of the band's port registers |
| flat timing | -38.6 ps setup (SS), -0.5 ps hold (FF) | also fails on 80 top and 6 band drivers read without parasitics |
| surviving mutants | 5 at the top, 3 in the band | the bench never reaches frame 512, so bit 9 of the stitcher's frame increment (`demb_stitch.sv:56`) is untested; band read data during a write acknowledge (unspecified), the quiet window and the loaded flag clear (`band_ctrl.sv:152`, `:96`, `:104`), a gate enable term (`band_ctrl.sv:157`), one limiter product bit (`band_limiter.sv:35`), and two replay terms (`demb_regs.sv:105`, `:108`) |

## Own checks

`signoff` is the sign-off command and judges every level. The project's own
scripts cover what it does not measure, and each has a target that shows it
failing on a bad input:

| Check | Script | Fault target |
|---|---|---|
| scan shift through every chain of a routed netlist | `scripts/scan_shift.sh` | `make scan-shift-fault` |
| four-state simulation, no unknown control output after reset | `scripts/xcheck.sh` | `make xcheck-fault` |
| flat timing across the hierarchy, SS and FF, func and shift | `scripts/flat_timing.sh` | `make flat-timing-fault` |
| utilization, channels, SLVT share, pin sides | `scripts/check_levels.py` | `make check-levels-fault` |
| idle standard-cell power against full load | `scripts/idle_power.sh` | `make idle-power-fault` |
| the band's power carried into the top's drop analysis | `scripts/check_band_power.py` | fails while `macro_mw.demb_band` is missing |
| outline for 51% routed utilization | `scripts/outline.py` | fails on an unrouted database |

On band-base-13 and demb-base-14 the level checks pass at both levels, the
scan shift passes 6 of 6 band chains and 28 of 28 top chains (and catches a
broken band chain), and the band's idle cell power is 1.0% of full load.
Flat timing fails (func setup -38.6 ps at SS, hold -0.5 ps at FF, and
drivers read without parasitics); its fault case fails as it must. The top's
idle power does not run: OpenSTA stops reading the top's activity dump
(`Error: stoll`). Each miss is in `signoff/pending`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | base RTL, one module per file; `rtl/sim/` holds the SRAMs' overwrite simulation models |
| `eco/` | the profile revision as patches, applied to a copy by `make profile-rtl` |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | the Python reference model and its test |
| `formal/` | the feature-off proof (a miter of the base and profile bands) |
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
model's test, the feature-off proof and the four-state reset check with its
fault case; `signoff run --only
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
| `make views` | the hand-off views of both levels in `build/handoff/` |
| `make signoff` | every level to GDS, the sign-off command on each, then the own checks |
| `make VARIANT=profile band` | the same for the profile revision |
| `make profile-rtl` | the profile RTL in `build/profile/rtl` |
| `make model`, `make proof` | the model's test, the feature-off proof |
| `make ci` | the CI checks |

A sign-off run of a level is
`signoff run signoff/band.toml` (add `-D variant=profile -D
design=designs/band-profile.json` for the profile revision).
