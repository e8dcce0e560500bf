release-1.1: make release of both revisions from a clean checkout
===================================================================

Release 1.1 has not been made. Two release runs were started from fresh
clones: of 8fc76bf on 24 December at 13:57 UTC (section First run: the
base and the profile band signed off, the profile top failed its clock pin
slew and did not finish), and of 1576582 at 20:40 (section Second run:
stopped after the profile band's hold ECO failed). The levels of both
revisions were then built at 4377f6d in one development checkout that
reused the second run's stages (section Development runs of 4377f6d).
A third run, of 2c8de18 from a fresh clone on 25 December at 03:58 UTC,
repeated those stages byte for byte (section Third run: 2c8de18).

First run: 8fc76bf
------------------

This run was of commit 8fc76bf. A fresh clone of that commit, with
no folder beside it, an empty build folder and an empty home folder, ran
``make release THREADS=8`` (``scripts/release.sh``) on the 15-core machine
from 13:56:56 UTC. The base finished at 18:46:19 (4 h 49 min, with
the own check failure below); the profile's part had not ended when this
record was written (19:03 UTC), and the working session that ran it ends
before it could. The environment held only
``HOME``, ``PATH``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``TMPDIR``. No file that
the release reads or writes was changed by hand. Three runs were started by
hand in the same tree while it ran, each writing only a folder of its own:
``signoff run --release`` on each band (``build/signoff-release``), ``make
eco-cases`` (``build/cases``) and, after the base had finished, the top's
scan-shift check again. With CI's run of 8fc76bf in another clone during
the first 45 minutes, they loaded the machine beyond its 15 cores (load
average 22 to 29), which is why the base took 4 h 49 min here against
2 h 14 min in the de581eb run below, and why the scan-shift check timed out. The lock check is not
applicable without a folder beside the clone, so each level runs one check
fewer than in a development checkout.

CI of the release commit: ``bash .ci/run`` in a fresh clone of 8fc76bf
with an empty home folder passed 16 of 16 steps (13:57 to 14:12).

Earlier attempts
~~~~~~~~~~~~~~~~

Two earlier starts did not give a release, and their build folders are gone
with the machine that ran them:

* 49ba2df: stopped after 1 h 37 min. Development own checks run in another
  checkout at the same time found a stage there out of date and built it in
  four jobs at once, and the kernel's memory killer stopped the release's
  profile band route (``route_changed: round 1 failed: child killed: kill
  signal``). de581eb made the two revisions' sign-off phases run one after
  the other and brings the layouts up to date in one job before the own
  checks start.
* de581eb: built and signed off the base revision (2 h 14 min) and the
  profile band, with the verdicts and figures that this run gives again
  (see below), and then stopped the profile top's synthesis: two makes ran
  the phony ``profile-rtl`` at once, and one removed the folder while the
  other hashed it (``stamp.sh: missing input build/profile/rtl/sync_2ff.sv``).
  The same run's ``make top-drop`` stopped on a TypeError, since the
  sign-off configurations include a list of files. 6104594 and 7b9d918 fix
  the two; the machine was shut down before the rest of that tree finished.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Figures
   * - band, base
     - band-base-18
     - SIGNOFF PASS, 28 checks
     - setup +11.6 ps (SS), hold +9.9 ps (FF), port skew 34.8 ps (SS),
       clock pin slew 52.3 ps (TT), drop 0.354% (VSS), 42.79 mW, cell area
       4,267.2 um2, 31,884 cells, 0 DRC; mutants 30 of 30 and 20 of 20
   * - top, base
     - demb-base-21
     - SIGNOFF OPEN, 28 checks pass; open: ir ('tool:' row, 1.391% VDD)
     - setup +8.6 ps (SS), hold +11.6 ps (FF), port skew 30.0 ps (func,
       SS) and 46.4 ps (shift, SS), clock pin slew 53.5 ps (TT), 192.79 mW,
       cell area 1,055.2 um2, 0 DRC; mutants 28 of 30 and 19 of 20
   * - band, profile
     - band-profile-4
     - SIGNOFF PASS, 29 checks (frozen among them, against band-base-18)
     - setup +30.3 ps (SS), hold +9.0 ps (FF), port skew 13.5 ps (SS),
       clock pin slew 52.1 ps (TT), drop 0.315% (VSS), 42.89 mW, cell area
       4,572.2 um2, 34,147 cells, 0 DRC; mutants 30 of 30 and 20 of 20
   * - top, profile
     - demb-profile-4
     - not finished
     - routed by 19:10: the hold ECO added 124 cells and routed 200 nets (510, 164, 164, 3, then 0 violations in one round), and the final report reads setup +2.8 ps and hold +11.0 ps (FF); R6 offsets -11.0 to +10.4 ps (SS) and -7.8 to +8.2 ps (FF), within 20 ps. Its sign-off and the profile's own checks, ``make check-frozen`` among them, are in the Profile top section below

The profile band's hold ECO added 182 cells and changed 358 nets, and its
route ran in four rounds, as in band-profile-3: three stopped on a pin
without access point (DRT-1231) and freed the blocked net for the next::

    route_round: u_ctrl.pending_profile\[0\]\[5\]$_SDFFCE_PN1P_/SE has no access point, net2690 is freed next round
    [INFO DRT-0199]   Number of violations = 603.
    [INFO DRT-0199]   Number of violations = 295.
    route_round: u_cmul0.re_re_e9\[29\]$_DFFE_PP_/D has no access point, _00407_ is freed next round
    [INFO DRT-0199]   Number of violations = 603.
    [INFO DRT-0199]   Number of violations = 300.
    route_round: bin_pipe\[0\]\[535\]$_DFFE_PP_/D has no access point, bin_pipe\[0\]\[471\] is freed next round
    [INFO DRT-0199]   Number of violations = 609.
    [INFO DRT-0199]   Number of violations = 295.
    [INFO DRT-0199]   Number of violations = 303.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

The stage ran from 15:23 to 18:08 (the base band's, in one round, from
15:00 to 15:42), on a machine loaded as described under scan-shift below;
361 nets were routed in the end. Its frozen table (ports, pins, pin
order, outline, the base band's SRAM places and grid) passed against the
base band of the same run.

The base figures equal, to the last digit, those of the de581eb run and of
the development runs band-base-17 and demb-base-20. The base band's hold
ECO added 280 cells and routed 563 changed nets in one round (704, 189,
188, 3, then 0 violations, no stop); the top's added 57 cells and routed
85 nets.

R6, the top's registers against each band's port-register mean, from
``build/demb-base/reports/6_final_clock.rpt`` (offset in ps, SS and FF)::

    ok   u_band0  slow  pin  251.8 insertion  272.7 target  524.5 top mean  530.2 offset    5.8
    ok   u_band1  slow  pin  259.7 insertion  272.7 target  532.4 top mean  530.2 offset   -2.2
    ok   u_band2  slow  pin  259.5 insertion  272.7 target  532.2 top mean  530.2 offset   -2.0
    ok   u_band3  slow  pin  264.6 insertion  272.7 target  537.3 top mean  530.2 offset   -7.0
    ok   u_band0  fast  pin  166.8 insertion  165.9 target  332.7 top mean  339.6 offset    6.9
    ok   u_band1  fast  pin  174.3 insertion  165.9 target  340.2 top mean  339.6 offset   -0.6
    ok   u_band2  fast  pin  171.0 insertion  165.9 target  336.9 top mean  339.6 offset    2.7
    ok   u_band3  fast  pin  180.8 insertion  165.9 target  346.7 top mean  339.6 offset   -7.1

Own checks, base (make signoff)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every own check and fault case passed except ``scan-shift``:

* flat timing: func setup +8.3 ps (SS), hold +6.5 ps (FF); shift hold
  +40.8 ps (SS) and +15.2 ps (FF); the fault case fails as it must.
* idle power: band 2.8% of full load, top with its four bands 4.1%
  (3.718 mW against 89.777 mW; the top's own cells 26.9%).
* check-levels (channels 11.88 um, SLVT 0.4% at the top, pins on their
  sides), outline (band 51.2% routed), band-power (44.00 mW given, 42.79 mW
  measured), top-drop (0.031% on VDD and VSS; the single-attach fault reads
  1.391% and fails), handoff-sdc-fault, pin-slew (worst band input
  ``u_band0/scan_en`` 202.8 ps), xcheck, and their fault cases.
* scan-shift: FAIL. The six band chains shifted through (509 and 510
  flops), but the top's Verilator build was stopped by the check's 600 s
  time-out (``verilator build failed or timed out``). It ran while the
  machine carried, beside the release, a ``signoff run --release`` and the
  start of ``make eco-cases`` that were started by hand in the same tree,
  with a load average of 24 to 29 on 15 cores. The fault case (a broken
  band chain) was caught. Once the base phase had ended,
   ``bash scripts/scan_shift.sh demb`` was run by hand in the same tree
   (18:48 to 18:50, its log in ``build/signoff-release``): the build
   finished and the top's 28 chains shifted through (28 of 28 chains pass,
   the bands' chains among them). The release's own verdict on this check
   stays FAIL; the rerun is not the release run's.

Release bars
~~~~~~~~~~~~

``signoff run signoff/band.toml --release -j 4 --out
build/signoff-release/band-base``: SIGNOFF PASS, 28 checks. ``signoff run signoff/band_profile.toml
--release -j 4 --out build/signoff-release/band-profile``: SIGNOFF PASS,
29 checks (frozen among them).
It was not run on the tops, which are OPEN on the drop analysis's 'tool:'
row and so cannot pass the release bars.

The 'tool:' row was tried again: the release's sign-off of the base top
ran signoff 1.6d's drop analysis and read the same 1.391% VDD (9.74 mV at
``u_band3``, 83.16, 315.717 um), and 1.146% VSS.

Metal-only cases
~~~~~~~~~~~~~~~~

``make -k eco-cases THREADS=8`` was started in the release tree at 17:11
beside the release, stopped at 17:48 to take load off the base's own
checks, and started again at 18:12 beside the profile top's layout, at a
lower priority. At 19:06 it was stopped again, to leave the machine to the profile top's ECO and sign-off: ``band_gate`` was in its route (150 and 105 violations after its first two passes), and ``band_status``, ``demb_status`` and ``demb_scratch`` had not started, so no case has a verdict on the release's databases.

``demb_scratch`` had failed on the development databases (band-base-17 and
demb-base-20, commit 88eaa7b): the router stopped in its sixth pass with
``vector<bool>::_M_fill_insert`` at 95 violations. The guides that the
stage wrote for the changed nets crossed the bands: the stage found the
instances that a new cell joins by cutting pin names at the first '/',
which at the top, where instance names hold slashes (``u_regs/...``),
found no partner, so the nearest-spare search started at the die's origin
and took spares of cluster 0, about 150 um from the change. The input was
wrong, so the stage was fixed (1a38061): a pin's instance is found through
the database, and the stage stops when a new cell has no partner. Run
again in the development checkout on the same databases, the case took
``spare_3_nand2_1`` (18.3 um from its partners) and ``spare_5_inv_0``
(44.2 um), the router went from 71 violations to 43, 43, 3, 3 and 0, and
the case passed sign-off's frozen, equivalence, routing and timing checks.
That run's logs were lost with its machine; its figures are those that
were read from them at the time.

Margins that moved with the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock pin slew at TT (limit 60 ps) read 44.3 ps in the band and 33.9 ps at
the top in release 1.0, and reads 52.3 and 53.5 ps here (profile band
52.1 ps). Sign-off's lines::

    slew/func/TT 52.291 ps (at most 60), u_table.u_bank0_hi.wdata[35]$_DFFE_PP_/CLK; 0 of 3057 pins over
    slew/func/TT 53.496 ps (at most 60), u_regs/cfg_req[0]$_SDFF_PN0_/CLK; 0 of 1037 pins over

No ECO step raised them. The hold ECO's reports before and after the stage
(development runs band-base-17 and demb-base-20, whose layouts this run
repeats) move the worst clock pin slew by -0.12 ps in the band and 0.00 ps
at the top, and ``PORT_LATE_PS`` removes delay buffers ahead of port
registers, not leaf drivers. The rise comes from the tree step:

* Band: ``u_table.u_bank0_hi.wdata[35]`` hangs on ``clknet_3_1_0__26132_``,
  driven by the BUFx12 ``clkbuf_3_1_0__26132_`` at (54.6, 36.2) um, while its
  sinks lie at x = 82 to 104 um (11.8 fF of wire). The clock trim step
  (``flow/clock_trim.tcl``) upsizes or splits a leaf whose slow-corner slew
  is over ``CLOCK_TRIM_SLEW_PS`` (55 ps) at placement; its estimate for this
  leaf, 54.0 ps, is under the trigger, so the leaf was left.
* Top: ``u_regs/cfg_req[0]`` sits behind the far half of a leaf that the
  trim step split in its third and last round (the far half's BUFx8 is
  placed 69 um from the driver it splits), and no later round measures the
  split leaf again (62.1 ps estimated at the slow corner after the split).

Both are under the limit with 6.5 ps or more to spare. The fix belongs in
the tree step (one more trim round after the last split, or a lower
trigger), and it changes every clock arrival, the port budgets and the R6
balance of both levels, so it is not in 1.1 and stands as an open item.

Port skew at the top: the README stated the limit as 44.45 ps while
demb-base-20 read 46.4 ps and passed. Sign-off's clocks check applies
44.45 ps in func and 0.5 ns in shift; 46.4 ps is the shift figure::

    port_skew/func/SS/clk_core 0.030007 ns (at most 0.04445), u_stitch/out_data[235]$_SDFF_PN0_/CLK at 0.5002, mean 0.5302; 0 of 301 port registers over
    port_skew/shift/SS/clk_core 0.046431 ns (at most 0.5), u_rst/band_rst_n[3]$_DFF_P_/CLK at 0.5767, mean 0.5302; 0 of 310 port registers over

The README's targets table now gives both.

Profile top
~~~~~~~~~~~

The profile's hand-off views were written by 19:26 (the top's hand-off SDC
read back: setup +2.7 ps at SS, hold +11.0 ps at FF, shift hold +12.7 ps at
FF). The profile's sign-off phase then began. By 19:40 these own checks had
passed with their fault cases where they have one: xcheck, check-levels,
outline, band-power, top-drop (0.031% on VDD and VSS; the single-attach
fault fails as it must) and flat-timing (func setup +2.7 ps at SS, hold
+7.0 ps at FF; shift hold +40.3 ps at SS and +13.6 ps at FF). By 19:50
these passed too, each with its fault case: scan-shift (6 of 6 band chains,
28 of 28 top chains), pin-slew (worst band input ``u_band1/scan_en``
200.8 ps) and check-frozen (band: 4 of 4 SRAMs, 576 of 576 spare cells and
both grids alike with the base's; top: 10 of 10 macros and 144 of 144
spare cells alike; the fault case's moved macro, strap and spare cell
fail). The sign-off of the profile top had not ended at 20:02, and its checks
so far read (``build/checks/profile/own/signoff-demb.log``): 23 pass (equiv,
crossings, slack, electrical, frozen, grid, bench, coverage, gatesim, power,
routing, lvs among them), ir open on the 'tool:' row as at the base, and
clocks FAIL on one clock pin's slew::

    fail slew/func/TT: 66.435 ps (at most 60), u_cfg_stage1/band_we$_DFF_P_/CLK; 1 of 1037 pins over

So the profile top of release 1.1 misses the clock pin slew limit by 6.4 ps
on one register, the margin that the section below found thin at the base
(53.5 ps). It is a functional miss of 1.1 and not a 'tool:' row: the fix
belongs in the tree step as described below, in both revisions. Its mutants,
drc and idle-power had not finished.
The cause and the tree step's change are in ``clock-trim-1.rst``.

Second run: 1576582
-------------------

Commit 1576582 changes the clock tree step (``clock-trim-1.rst``). A fresh
clone of it, with an empty build folder and an empty home folder and the
same environment, ran ``make release THREADS=8`` from 20:40:26 UTC. Beside
it ran CI's run of the same commit (``bash .ci/run`` in another fresh clone
with an empty home folder: 16 of 16 steps passed, 20:41:54 to 20:58:09)
and, after the profile had stopped, the stopped stage again on a copy
(below).

* The base band was final at 22:22 and its sign-off (band-base-19) reads
  SIGNOFF PASS, 28 checks: setup +2.8 ps (SS, ``in_sof`` to
  ``u_input.next_pair[7]``), hold +13.2 ps (FF), port skew 29.2 ps, clock
  pin slew 47.3 ps at TT (``u_table.u_bank0_hi.wdata[35]``, 52.3 ps in the
  first run), drop 0.354%, 42.78 mW, 0 DRC, mutants 30 of 30 and 20 of 20.
  The flow's own final report (``6_final.rpt``) reads -16.3 ps at SS on
  the same endpoint and a total of -71.1 ps over eight endpoints, where
  sign-off reads +2.8 ps; the first run's read 0.0 ps in both. The cause of
  the 19 ps between the two was found later (``input-budget-1.rst``: the
  flow's session holds both corners, and the one reference pin of the port
  budgets suits the fast corner); sign-off's figure is the one that
  counts.
* The profile band's hold ECO stopped at 22:08 after 59 hold buffers::

      [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
      Error: eco.tcl, 307 GRT-0116

  The same stage was run again on a copy of that run's routed database,
  with the incremental route allowed to end over capacity (23:07 to
  23:10): it rerouted 375 nets (448 routed) and its final congestion
  report (``GRT-0096``) reads a total overflow of 1, on one horizontal M2
  edge; usage was 0.90% on M2 and under 0.6% above. 4377f6d lets the incremental route end with congestion and
  leaves the overflow to the detailed router, whose violation count stays
  in the stage's report and sign-off's routing and DRC checks.

With the profile stopped, the release could not give 1.1, and a new run of
both revisions from a fresh clone needs about five hours, more than was
left of the working session. The run was stopped at 23:10, in the base top's
hold ECO.

Development runs of 4377f6d
---------------------------

A fresh clone of 4377f6d was given a copy of the second run's build folder
and ran ``make release THREADS=8`` from 23:11:19 in the same environment.
Stages are stamped by the content of their inputs, so each level was built
again from its hold ECO on, the stage that 4377f6d changes. These are
development runs: the build folder was not empty, and the checkout was
brought to 8c64780 at 00:58 (a longer time-out in the scan shift check,
read only by the own checks that had not yet run).

* band-base-19: the hold ECO gave a database byte-identical to the second
  run's (``cmp``), so the band's final database, views and sign-off are
  those of the second run (above). The hold ECO added 323 cells and routed
  647 changed nets in one round (911, 205, 194, then 0 violations).
* demb-base-22: the hold ECO added 60 cells (10 hold buffers among them)
  and routed 113 nets (410, 111, 110, 19, then 0 violations); its final
  report reads setup +12.6 ps and hold +12.5 ps (FF). R6 from
  ``6_final_clock.rpt``, offset at SS and FF: u_band0 -8.5 and -1.2 ps,
  u_band1 +0.5 and +0.4 ps, u_band2 -0.6 and +3.5 ps, u_band3 -5.5 and
  -6.3 ps. Sign-off: 27 checks pass, ir open on the 'tool:' row (1.391%
  VDD, 1.146% VSS), and ``levels`` fails::

      fail demb_band: no run of its own has judged this GDS; see 'signoff help levels'

  The copied build folder made ``make`` stream the band's GDS again at
  23:48 (its rule follows file dates), and the new file differs from the
  one that band-base-19's sign-off judged in its header's time stamp
  (byte 18), so the top's sign-off finds no band run for it. Figures of the
  top's run: setup +12.6 ps (SS), hold +11.3 ps (FF), port skew 27.0 ps
  (func, SS) and 45.9 ps (shift, SS), clock pin slew 26.4 ps at TT
  (``u_stitch/out_data[276]``; 53.5 ps in the first run, limit 60 ps),
  192.80 mW, 0 DRC, mutants 28 of 30 and 19 of 20.
* Base own checks in ``make signoff``: every check and fault case passed
  except ``scan-shift``, whose top build timed out at 600 s again beside
  the top's sign-off; 8c64780 raises the time-out to 1800 s. Run again by
  hand with 8c64780 (``scripts/scan_shift.sh band`` and ``demb``, 01:10 to
  01:14): 6 of 6 band chains and 28 of 28 top chains pass. Flat timing:
  func setup +0.2 ps (SS) and hold +12.6 ps (FF), shift hold +15.3 ps (FF).
  Pin slew: worst band input ``u_band0/scan_en`` 225.9 ps (limit 320 ps).
  Top drop 0.031% (VDD and VSS). check-levels, outline (band 51.2%),
  band-power (44.00 mW given, 42.78 mW measured), xcheck and
  handoff-sdc-fault pass.
* A ``make scan-shift`` started by hand at 00:58 without ``THREADS=8`` found
  the band's placement stamps out of date and began to place the band
  again; it was stopped at 01:03, in the tree step, and the band's
  placement databases, stamps, logs and reports were copied back from the
  second run's folder (each file checked equal with ``cmp``) before any
  later stage read them.
* The profile band's hold ECO added 227 cells and routed 450 nets in three
  rounds, from 23:11 to 01:27: the first two stopped on a pin without an
  access point (``u_cmul0.re_re_e9[29]`` D, then
  ``u_limiter.g_lane[0].scale_e6[0]`` SE) after 693 and 322 violations,
  and the third went 698, 322, 298, 1, 0.
* band-profile-5: SIGNOFF PASS, 29 checks, its frozen table (ports, pins,
  pin order, outline) against band-base-19's database: setup +34.1 ps (SS),
  hold +13.6 ps (FF), port skew 17.1 ps, clock pin slew 49.9 ps at TT
  (``u_table.u_bank0_hi.wdata[10]``; 52.1 ps in the first run), drop
  0.325%, 42.90 mW, 0 DRC, mutants 30 of 30 and 20 of 20; routed
  utilization 54.8%, insertion at SS 266.9 to 315.2 ps.
* Idle power of the base (``make idle-power``): band 2.8% of full load, top
  with its four bands 4.1% (3.702 mW against 89.740 mW; the top's own cells
  26.6%, 99.94% of pins annotated, the clock network 61.2% of idle).
* ``make -k eco-cases THREADS=8`` ran on the base levels at a lower priority
  from 00:37, beside the profile's layout and the base's sign-off; it was
  stopped at 02:11 to leave the machine to the profile top, with
  ``band_gate`` in the first pass of its route (122 violations at 80%) and
  the other three cases not started. No case has a verdict on these
  databases.
* CI of 7c6a74d (``bash .ci/run`` in a fresh clone with an empty home
  folder, beside the runs above): 16 of 16 steps passed, 01:56 to 02:19.
* The base band's sign-off was run again by hand in the development
  checkout on the GDS streamed there (``signoff run signoff/band.toml -j 4``,
  01:40 to 02:26): SIGNOFF PASS, 28 checks, with the same figures as
  band-base-19's. Then ``signoff run signoff/demb.toml --only levels --out
  build/signoff-levels/demb-base`` passed ``levels`` (1 of 1 items) for the
  base top. That is a partial run and no sign-off: demb-base-22's own
  verdict stays SIGNOFF FAIL, and with ``levels`` passing it would read
  OPEN on the 'tool:' row alone.
* demb-profile-5 (layout 01:33 to 02:35): the hold ECO added 113 cells and
  routed 216 nets in one round (316, 165, 161, 3, then 0 violations); the
  final report reads setup +4.7 ps and hold +12.9 ps (FF). R6 offsets from
  ``6_final_clock.rpt`` at SS and FF: u_band0 +0.8 and +3.7 ps, u_band1
  +5.8 and +2.0 ps, u_band2 +5.7 and +5.8 ps, u_band3 +3.7 and -1.5 ps.
  On the routed, extracted database (OpenROAD, SS) the clock pin of
  ``u_cfg_stage1/band_we`` now reads 15.2 ps behind a BUFx8 of its own at
  (158.76, 98.82) um, against 73.5 ps in the first run. The long wire now
  runs from the leaf driver to that buffer's input, which reads 71.4 ps at
  SS: sign-off's clock check does not count a buffer's input, and the
  kit's 320 ps limit is far off, but the slew is there.
* The profile's sign-off phase began at 02:55 (hand-off views first), with
  8c64780's scan shift check. Own checks passed, each with its fault case
  where it has one: xcheck, check-levels, outline, band-power, top-drop
  (0.031% on VDD and VSS), flat-timing (func setup +3.1 ps at SS, hold
  +8.1 ps at FF; shift hold +14.4 ps at FF), scan-shift (6 of 6 band
  chains, 28 of 28 top chains), pin-slew (worst band input
  ``u_band1/scan_en`` 212.0 ps), handoff-sdc-fault and check-frozen (band:
  4 of 4 SRAMs, 576 of 576 spare cells, both grids alike with the base's;
  top: 10 of 10 macros and 144 of 144 spare cells alike).
* The profile top's sign-off (``signoff run signoff/demb_profile.toml -j
  8``, from 02:56) had not ended when this record was last written (03:42):
  25 checks had passed, among them clocks (16 of 16 items, so no clock pin
  over 60 ps at TT; its figures are written only at the end of the run),
  frozen, equiv, slack, electrical, routing, gatesim, power, lvs and
  mutants; ir was open on the 'tool:' row as at the base; drc, levels,
  goals and record had not reported, and the profile's idle-power check
  had not ended. The base top's run needed about 40 minutes more after its
  mutants, more than was left of the working session, so demb-profile-5
  has no verdict.


Third run: 2c8de18 (release 1.1)
--------------------------------

A fresh clone of 2c8de18 (which holds every code change of the development
runs: 4377f6d's hold ECO and 8c64780's scan shift time-out), with no folder
beside it, an empty build folder and an empty home folder, ran ``make
release THREADS=8`` from 03:58:01 UTC on 25 December, in the same
environment as the runs above (``HOME``, ``PATH``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``TMPDIR`` only). It was started first in its working
session. No file that the release reads or writes was changed by hand.
Beside it ran CI's run of the same commit in another clone (below) during
its first 17 minutes, three one-thread OpenROAD sessions on the development
checkout's band database (``input-budget-1.rst``), and, once each level had
signed off, the runs named below, each writing a folder of its own.

CI of the release commit: ``bash .ci/run`` in a fresh clone of 2c8de18
with an empty home folder passed 16 of 16 steps (03:58 to 04:15, 16 min
30 s).

Both revisions repeated the development runs of 4377f6d byte for byte at
eight threads: ``cmp`` of the final databases (``6_final.odb``) of all four
levels, and of the profile band's routed database, against the development
checkout's gives no difference. The figures below therefore equal those of
band-base-19, demb-base-22, band-profile-5 and demb-profile-5, now from a
clean checkout and with a verdict for each.

Base revision
~~~~~~~~~~~~~

* band-base-20: routed at 05:02, final at 05:38, sign-off ended at 06:08.
  **SIGNOFF PASS**, 28 checks: setup +2.8 ps (SS, ``in_sof`` to
  ``u_input.next_pair[7]``), hold +13.2 ps (FF), port skew 29.2 ps, clock
  pin slew 47.3 ps at TT, drop 0.354%, 42.78 mW, 0 DRC, mutants 30 of 30
  and 20 of 20, routed utilization 51.2%.
* demb-base-23: routed at 06:15, final at 06:39, sign-off ended at 07:52.
  **SIGNOFF OPEN**, 28 checks pass, ``levels`` among them (``demb_band``:
  band-base-20's run says PASS); only ``ir`` is open, on the 'tool:' row
  (1.391% VDD, 9.74 mV at ``u_band3`` (83.16, 315.717) um). Setup +12.6 ps
  (SS, ``u_band2/out_sof`` to ``u_stitch/out_data[181]``), hold +11.3 ps
  (FF, ``reg_addr[4]`` to ``u_regport/held_addr[4]``), port skew
  27.0 ps in func at SS (limit 44.45 ps) and 45.9 ps in shift (limit
  0.5 ns), clock pin slew 26.4 ps at TT (``u_stitch/out_data[276]``, 0 of
  1,037 pins over 60 ps), 192.80 mW, 0 DRC, mutants 28 of 30 and 19 of 20.
  R6 from ``6_final_clock.rpt``, offset at SS and FF: u_band0 -8.5 and
  -1.2 ps, u_band1 +0.5 and +0.4 ps, u_band2 -0.6 and +3.5 ps, u_band3
  -5.5 and -6.3 ps.
* Own checks of the base in ``make signoff``, each with its fault case where
  it has one, all passed (ended 08:05): xcheck, check-levels, outline (band
  routed utilization 51.2%), band-power (44.00 mW given, 42.78 mW
  measured), top-drop (0.031% on VDD and VSS), handoff-sdc-fault, pin-slew
  (worst band input ``u_band0/scan_en`` 225.9 ps, limit 320 ps), flat
  timing (func setup +0.2 ps at SS, hold +12.6 ps at FF; shift hold
  +15.3 ps at FF), scan-shift (6 of 6 band chains, 28 of 28 top chains,
  within the 1800 s time-out) and idle-power (band 2.8% of full load, top
  with its four bands 4.1%).
* ``signoff run signoff/band.toml --release -j 4`` on band-base-20's files
  (08:04 to 08:39, beside the profile): **SIGNOFF PASS**, 28 checks, the
  release bars included.
* The base's part ended at 08:35:23 (4 h 37 min, ``build/release/summary.txt``:
  "base finished (clean)").

Profile revision
~~~~~~~~~~~~~~~~

* The profile band's hold ECO took the same three rounds as in the
  development runs (the first two stopped on a pin without an access point,
  ``u_cmul0.re_re_e9[29]`` D and then ``u_limiter.g_lane[0].scale_e6[0]``
  SE, after 693 and 322 violations; the third went 698, 322, 298, 1, 0) and
  added 227 cells; it ended at 07:28.
* band-profile-6: final at 07:29, sign-off ended at 08:03. **SIGNOFF
  PASS**, 29 checks, ``frozen`` against band-base-20's database (ports,
  pins, pin order and outline: 0 changes): setup +34.1 ps (SS, ``in_valid``
  to ``u_ctrl.live_profile[14][8]``), hold +13.6 ps (FF), port skew
  17.1 ps, clock pin slew 49.9 ps at TT
  (``u_table.u_bank0_hi.wdata[10]``), drop 0.325%, 42.90 mW, 0 DRC,
  mutants 30 of 30 and 20 of 20, routed utilization 54.8%.
* ``signoff run signoff/band_profile.toml --release -j 4`` on
  band-profile-6's files (08:43 to 09:23): **SIGNOFF PASS**, 29 checks, the
  release bars included.
* demb-profile-6: routed at 08:12; the hold ECO added 113 cells and routed
  its changed nets in one round (316, 165, 161, 3, then 0 violations);
  final at 08:34; sign-off ended at 09:36. **SIGNOFF OPEN**, 29 checks
  pass, ``levels`` (band-profile-6's run says PASS) and ``frozen``
  (against demb-base-23: ports, pins, pin order and outline, 0 changes)
  among them; only ``ir`` is open, on the 'tool:' row (1.391% VDD, 9.74 mV
  at ``u_band3``). Setup +4.7 ps (SS,
  ``u_stitch/u_merge2.u_edge_odd.u_ram/rd_out[1]`` to
  ``u_stitch/out_data[183]``), hold +13.0 ps (FF, ``u_band3/out_data[0]``
  to ``u_stitch/u_merge2.u_edge_even.u_ram/wd_in[0]``), port skew 36.0 ps
  in func at SS (limit 44.45 ps) and 50.2 ps in shift (limit 0.5 ns),
  clock pin slew 31.3 ps at TT (``u_stitch/u_merge0.lower_count[2]``, 0 of
  1,037 pins over 60 ps; 66.4 ps and a FAIL in the first run), 193.02 mW,
  0 DRC, coverage 100% of lines and branches, mutants 28 of 30 and 19 of
  20. R6 from ``6_final_clock.rpt``, offset at SS and FF: u_band0 +0.8
  and +3.7 ps, u_band1 +5.8 and +2.0 ps, u_band2 +5.7 and +5.8 ps,
  u_band3 +3.7 and -1.5 ps.
* Own checks of the profile in ``make signoff``, each with its fault case
  where it has one, passed: xcheck, check-levels, outline (band routed
  utilization 54.8%), band-power (44.00 mW given, 42.90 mW measured),
  top-drop (0.031% on VDD and VSS), handoff-sdc-fault, pin-slew (worst
  band input ``u_band1/scan_en`` 212.0 ps), flat timing (func setup
  +3.1 ps at SS, hold +8.1 ps at FF; shift hold +14.4 ps at FF),
  scan-shift (6 of 6 band chains, 28 of 28 top chains) and check-frozen
  (band: 4 of 4 SRAMs, 576 of 576 spare cells, both grids alike with the
  base's; top: 10 of 10 macros, 144 of 144 spare cells, both grids alike).
  idle-power: band 3.1% of full load, top with its four bands 4.5%
  (4.027 mW against 90.467 mW; the top's own cells 26.1%, 99.94% of pins
  annotated, the clock network 62.5% of idle).

The release's summary (``build/release/summary.txt``), whose verdict lines
for each revision are those given above, and every own check and fault case
PASS::

    03:58:02 base band floorplan, 8 threads
    04:01:15 base and profile side by side
    08:35:23 base finished (clean)
    10:17:23 profile finished (clean)
    SIGNOFF PASS band-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN demb-base (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS band-profile: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN demb-profile (not signed off): 29 passed; open: ir; not applicable: lock, antenna, rebuilt, faults

The run took 6 h 19 min, over the aim of about four hours: the profile
band's hold ECO needs three router sessions (05:22 to 07:28, 2 h 6 min),
and the profile's sign-off phase waits for the base's.

Metal-only cases on the release's databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k eco-cases THREADS=8`` was started in the release tree at 08:04,
once the base's levels had signed off, at a lower priority (its route was
lowered further at 08:18, beside the profile top's hold ECO); at 09:56
``make eco-case-demb_status THREADS=8`` was started beside it so that the
two top cases ran side by side. The cases read band-base-20 and
demb-base-23 and write only ``build/cases`` and ``build/signoff-cases``.
Each case passes when sign-off's frozen, equivalence, routing and timing
checks pass (``signoff run ... --only frozen,equiv,routing,timing``, 11
checks).

* ``band_gate``: two spares, ``spare_15_inv_0`` (11.8 um from its
  partners) and ``spare_15_nand2_1`` (9.6 um); 5 changed nets routed; the
  router went 135, 109, 109, then 0 violations. **Passes** the 11 checks:
  setup +2.9 ps (SS), hold +13.7 ps (FF); 73 nets rerouted in all.
* ``band_status``: one spare, ``spare_15_inv_0`` (7.8 um); 3 changed nets;
  113, 110, 110, then 0 violations. **Passes** the 11 checks: setup
  +2.2 ps, hold +13.7 ps; 71 nets rerouted in all.
* ``demb_scratch``: two spares, ``spare_3_nand2_1`` (18.3 um from its
  partners) and ``spare_5_inv_0`` (44.2 um), as on the development
  databases of 88eaa7b; 6 changed nets; 84, 50, 50, 6, 6, then 0
  violations (the router's length error of the first attempt did not
  recur). **Passes** the 11 checks: setup +12.7 ps, hold +11.6 ps; 53 nets
  rerouted in all.
* ``demb_status``: no new cell (a load moved to another driver and a cell
  released); 2 changed nets; 74, 50, 50, 6, 6, then 0 violations.
  **Passes** the 11 checks: setup +12.7 ps, hold +11.6 ps; 50 nets rerouted
  in all. The full ``make -k eco-cases`` reached this case after the
  second make had built it and ran its sign-off once more (10:30 to 10:34),
  with the same result; the figures are from that last run.

All four cases ended by 10:34. As before, the frozen tables keep the base
layers, ports, pins, pin order and outline and no routing layer, since the
router moves vias of untouched nets near the change.

CI of the last record commit: ``bash .ci/run`` in a fresh clone of cf0f945
with an empty home folder passed 16 of 16 steps (10:34 to 10:50, 15 min
57 s).
