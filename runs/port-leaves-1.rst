port-leaves-1: the top's port register leaves fed from their own branch
========================================================================

Question: with the top's clock tree step feeding each late port register
leaf from an earlier point of its own branch (``flow/port_leaves.tcl``),
and the top ECO correcting those leaves on the extraction, does every port
register of both tops come within sign-off's port skew limit (5% of the
``clk_core`` period, 44.45 ps, at every corner), and do both revisions pass
``make signoff`` otherwise as before?

What was run: one ``make release THREADS=8`` (``scripts/release.sh``) in a
fresh clone of 549835f with an empty build folder, started at 00:18 UTC on
27 December. Every level was built from the start, the bands included:
no band input changed since realign-1 but the tree step's script, which
the bands run without reaching the new procedure. Runs: band-base-25,
band-profile-11, demb-base-29 and demb-profile-12. CI (``bash .ci/run``,
fresh clone, empty home folder) passed 19 of 19 steps on 549835f beside
it (00:18 to 00:38) and on 6e4fa96, which changes only documents and
records (06:07 to 06:22).

Earlier development runs of 3ac3502 to 549835f (demb-base-28 and
demb-profile-11, on copies of realign-1's band builds) gave the figures
quoted in those commits; their build folders were lost with the machine
before they were signed off, so this record gives no verdict of theirs.

Cause
-----

With the bands' clock pins on the net, the tree builder gives the top's
registers a tree of their own (``clk_core_regs``) at the end of its delay
chain: a root buffer and two levels of buffers at the middle of each
quarter of the die, with no leaf level below them. The cluster at
the die's south edge (``u_regs/u_cfg_reset_sync.meta``,
``u_rst/u_core_sync.meta`` and the registers beside them) hung on a wire of
about 90 um from its level buffer ``clkbuf_2_0_0``: on demb-base-26 it
arrived 78.7 ps after the port registers' mean at SS on the tree step's
estimate and 84.3 ps after it on the routed extraction. The trim step only
delays early leaves, so nothing brought it back.

The estimate and the extraction differ leaf by leaf: on demb-base-26 the
port register leaf groups moved by 35 to 58 ps between the tree step's
estimate and the routed extraction, so a tree step fix alone cannot hold a
long leaf wire within the limit, and the top ECO measures again.

The change
----------

* Tree step (``flow/cts.tcl``, top only, after the trim and before the
  second balance): each leaf holding a port register and arriving more than
  15 ps (the trim's window) after the port registers' mean at SS is fed
  from the latest buffer of its own branch whose measured arrival brings it
  within the window, through a head buffer beside that buffer; delay cells
  bring back a leaf that comes out early. The report is
  ``reports/4_cts_port_leaves.rpt``.
* Top ECO (``flow/eco_top.tcl``, stage ``5_4_fix``): the same procedure on
  the extraction, for leaves more than 30 ps from the mean, late or early.
  A late leaf whose parent drives it alone (a head buffer of the tree step)
  moves by feeding that parent from an earlier point, so that the routed
  wire keeps its extraction: once the extraction is read, a new net is
  timed without its wire, and a new head from the same ancestor as an
  extracted one read 63 ps earlier than it on demb-profile-11's hold ECO
  database. The stage's report is ``reports/5_4_fix_port_leaves.rpt``.
* Clock buffers left without a load by the feed are removed in the top
  ECO, and any buffer above them left idle: a net with a driver alone
  stopped this stage's detailed router (DRT-0222) in a trial on
  demb-base-26.
* The top ECO's branch for late synchronizer first stages, which assumed
  60 ps for a 170 um wire and came out at about 158 ps, leaves the build.
  It is kept as ``eco/retired/top_port_branch.tcl`` and runs in
  ``flow/eco_top.tcl`` at 282c2e6 (run top-eco-1).

Results
-------

The bands: every figure of band-base-25's and band-profile-11's sign-off
runs and of their stage reports (``runs/table.csv``) equals band-base-24's
and band-profile-10's, so the bands are realign-1's layouts built again.
Both read SIGNOFF OPEN, with 27 and 28 checks passing, open on the power
goal alone (19.331 and 19.499 mW), as before.

The tree step (``reports/4_cts_port_leaves.rpt``):

* base: six leaves of the south cluster, +60.9 to +92.8 ps after the port
  registers' mean at SS, were fed from ``clkbuf_regs_0_clk_core`` (four)
  and ``delaybuf_52_clk_core`` (two), with four delay cells, and came to
  -4.5 to +7.5 ps; every port register was then within +16.5 ps at SS
  and +13.0 ps at FF (10 cells added).
* profile: five leaves, +25.9 to +49.2 ps, came to -7.7 to +8.7 ps; every
  port register within +16.3 ps at SS and +10.3 ps at FF (7 cells).
* The tree step's setup slack at SS on the estimate: base -22.9 ps
  (demb-base-26: -42.3 ps), profile 0.0 ps. After the global route's
  repair: base -29.6 ps (-51.2 ps), profile -7.8 ps (-24.8 ps). No
  overflow at either.

The top ECO (``reports/5_4_fix_port_leaves.rpt``), on the hold ECO's
extraction:

* base: ``clktrim_split_31_far1728`` read +57.4 ps and
  ``clktrim_split_28_far1723`` +33.8 ps; their head buffers were fed from
  ``delaybuf_50_clk_core`` and ``delaybuf_52_clk_core`` and read +7.8 and
  +7.7 ps at SS (+21.6 and +7.6 ps at FF). The stage's farthest port
  register then read +24.8 ps at SS and +22.5 ps at FF on its own
  extraction. Four level buffers of the register tree left without a load
  were removed; 48 cells changed, 29 nets routed again, no routing
  violation.
* profile: ``clktrim_split_68_near1770`` +46.8 ps and
  ``clktrim_split_66_far1767`` +33.4 ps came to +22.4 and +8.4 ps at SS;
  farthest port register +24.3 ps at SS and +19.0 ps at FF; one idle
  level buffer removed; 79 cells changed, 41 nets routed again, no routing
  violation.

==============================  ================  ================  ================  ================
figure                          demb-base-27      demb-base-29      demb-profile-10   demb-profile-12
==============================  ================  ================  ================  ================
port skew, clk_core at SS       63.7 ps           28.2 ps           37.6 ps           36.3 ps
port skew at TT and FF          50.1, 41.4 ps     20.7, 17.5 ps     not recorded      27.4, 21.9 ps
setup, sign-off (SS)            +14.4 ps          +11.1 ps          +21.0 ps          +19.1 ps
hold, sign-off (FF)             +1.5 ps           +4.8 ps           +8.1 ps           +4.1 ps
clock pin slew at TT            48.1 ps           44.4 ps           40.2 ps           49.0 ps
flat timing, func setup at SS   +6.6 ps           +3.1 ps           +13.3 ps          +6.8 ps
flat timing, worst hold (FF)    +1.5 ps           +4.8 ps           +8.1 ps           +4.1 ps
standard-cell power             4.023 mW          4.159 mW          4.005 mW          4.059 mW
full-load power                 192.09 mW         192.22 mW         192.07 mW         192.12 mW
cell area, sign-off             972.7 um2         979.9 um2         969.1 um2         971.2 um2
mutants, all and control        28/30, 19/20      28/30, 19/20      28/30, 19/20      28/30, 19/20
==============================  ================  ================  ================  ================

Sign-off's port skew of the base top is now set by an early register,
``u_stitch/out_data[278]`` (566.4 ps against the port registers' mean of
594.5 ps at SS); the profile top's by a late one,
``u_cfg_stage2/band_wdata[6]`` (629.2 ps against 592.8 ps), which the
stage's own measure on the flow's extraction did not name: its farthest
port register read +24.3 ps there. The root gate's enable has +12.0 ps
(base, from ``u_band2/out_valid``) and +47.6 ps (profile, from
``u_band0/out_valid``) at SS in sign-off. The top registers against each
band's port register mean (R6, ``6_final_clock.rpt``) are within -10.5 to
+8.5 ps (base) and -8.6 to +9.3 ps (profile) at SS and FF.

Sign-off
--------

``make signoff`` of the base (in the release run, 03:22 to 05:05):

* band-base-25: SIGNOFF OPEN, 27 checks pass; open: the power goal.
* demb-base-29: SIGNOFF FAIL, 26 checks pass, ``clocks`` among them
  (``port_skew/func`` at SS 28.2 ps, TT 20.7 ps, FF 17.5 ps, limit
  44.45 ps; 0 of 301 port registers over; clock pin slew 44.4 ps at TT);
  failed: ``record`` alone, 21 of 22 items, on ``cell_power_mw``: 4.1586
  against the 4.0232 mW recorded from demb-base-27 (2% allowed, 0.0805);
  open: ``ir`` (the 'tool:' row, 1.391% VDD; VSS 1.146%) and ``levels``.
* Own checks and their fault targets: 17 of 17 pass (check-levels,
  scan-shift, xcheck, flat-timing, idle-power, outline, band-power,
  handoff-sdc, pin-slew, top-drop). Flat timing: func setup +3.1 ps at SS,
  hold +35.3 ps at SS and +4.8 ps at FF, shift hold +16.0 ps at FF.
  ``make pin-slew``: no pin over 320 ps at SS or FF, worst band input
  ``u_band1/scan_en`` 179.3 ps. Idle power: band 2.4%, top with its bands
  3.3%. ``make top-drop``: VDD 0.708%, VSS 0.723%.

The new figures were then recorded by ``signoff run signoff/demb.toml
--record -j 4`` on the same databases (a second clone whose build folder
was the release clone's, its own ``--out``, 04:11 to 05:09): SIGNOFF
OPEN, 26 checks pass; open ``ir`` and ``levels``; its figures equal the
``make signoff`` run's. ``runs/signoff.csv`` holds them.

``make signoff`` of the profile (in the release run, from 05:04, once the
base's had ended):

* band-profile-11: SIGNOFF OPEN, 28 checks pass, ``[frozen]`` against
  band-base-25 among them; open: the power goal.
* demb-profile-12: SIGNOFF OPEN, 28 checks pass, among them ``clocks``
  (port skew at SS 36.3 ps at ``u_cfg_stage2/band_wdata[6]``, TT 27.4 ps,
  FF 21.9 ps; clock pin slew 49.0 ps at TT), ``[frozen]`` against
  demb-base-29 (0 changes) and ``record`` (``cell_power_mw`` 4.0588
  against 4.0049 recorded, within 2%); open: ``ir`` (1.391% VDD, VSS
  1.146%) and ``levels``.
* Own checks and their fault targets: 19 of 19 pass (check-levels,
  check-frozen, scan-shift, xcheck, flat-timing, idle-power, outline,
  band-power, handoff-sdc, pin-slew, top-drop). Flat timing: func setup
  +6.8 ps at SS, hold +31.9 ps at SS and +4.1 ps at FF, shift hold
  +15.2 ps at FF. ``make pin-slew``: no pin over 320 ps, worst band input
  ``u_band1/scan_en`` 211.2 ps. Idle power: band 3.0%, top with its bands
  3.7%. ``make top-drop``: VDD 0.708%, VSS 0.723%.

The release script ended at 06:43 UTC: "base finished (with failures)" at
05:04:48, on the base top's ``record``, and "profile finished (clean)" at
06:43:28 (``build/release/summary.txt``). The bands were final by 02:12
and both tops by 03:23; the rest is the two sign-off phases, one after
the other.

Its figures were recorded by ``signoff run signoff/demb_profile.toml
--record -j 4`` in the second clone (04:24 to 05:24, beside the base's own
checks): SIGNOFF OPEN, 27 checks pass (``record`` is left out of a
recording run's verdict); open ``ir`` and ``levels``. Every figure of both
recording runs equals that of the ``make signoff`` run of the same top but
the simulator's run time.

What failed or went unchecked
-----------------------------

* Neither top is signed off: ``ir`` stays open on the 'tool:' drop row
  (1.391% VDD in sign-off's analysis, tried again here on both new tops
  with signoff 1.6d; ``make top-drop`` stands in) and ``levels`` on the
  bands' OPEN verdicts (the power goal, missed by three attempts).
* The base's ``make signoff`` read SIGNOFF FAIL on ``record`` alone, since
  the new top's standard-cell power (4.159 mW) is 3.4% over the figure
  recorded from demb-base-27 (4.023 mW); it still meets its goal of
  4.26 mW. Where the 0.135 mW went was not broken down; the tree step adds
  10 clock cells at the base top and the ECO stages' hold and setup
  buffers differ from top-eco-1's.
* The profile top's port skew, 36.3 ps at SS, leaves 8.1 ps of the limit;
  its register ``u_cfg_stage2/band_wdata[6]`` read within +24.3 ps in the
  top ECO's own measure on the flow's extraction, so the two measures
  differ by 12 ps or more there.
* Thin hold at FF: +4.8 ps (base) and +4.1 ps (profile), both at the scan
  input of ``u_cfg_stage3/band_addr[4]``.
* The recording runs ran beside the release run in a second clone whose
  build folder was the release clone's, so the base's own checks and the
  profile's sign-off phase ran on a loaded machine; the time of the
  release run below includes that load.
* The metal-only ECO cases were not run on these databases.
