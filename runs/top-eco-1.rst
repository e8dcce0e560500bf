top-eco-1: the tops' misses of realign-1 mended by an ECO on the routed tops
=============================================================================

Question: can the misses that realign-1 left at both tops (a setup miss at
the stitcher's root gate enable, a port register's skew, a clock pin's
slew, a signal pin's slew and the edge SRAMs' tied spare bits) be mended on
the routed tops alone, so that the bands and every earlier stage keep
their layouts?

What was run: a new stage of the top after its hold ECO, ``5_4_fix``
(``flow/eco_top.tcl``), on the hold ECO databases of demb-base-26 and
demb-profile-9, by ``make demb-route THREADS=8`` in the clone of
realign-1 brought forward to 282c2e6. Fill and the final reports now start
from each level's last routed stage (``flow/final.tcl``), so the bands'
final stage ran again; their timing views and abstracts came out
byte-identical, and the tops' earlier stages kept their stamps. The
results are demb-base-27 and demb-profile-10. The bench's profile test was
strengthened in the same session (2428c64), so both bands were signed off
again on their unchanged layouts (band-base-24, band-profile-10). Each top
was signed off by hand with ``signoff run ... --record`` and its own checks
were run by their ``make own-*`` targets, as ``make signoff`` runs them.

The stage
---------

* Tie cells. Synthesis gives each constant one tie cell, so the 60 spare
  write-data bits of the six edge SRAMs hung on one tie cell and the hold
  ECO's buffer (``eco_buf_02334``, 382.2 ps of slew in demb-profile-9; up
  to 1,825.5 ps at the SRAM pins in ``make pin-slew``). Every macro whose
  inputs are tied now gets a tie cell of its own beside those pins, and the
  buffer goes.
* Root gate enable. The stitcher's gate is clocked at the root of the
  top's tree (349 ps at SS against 597 ps for the top's registers), so its
  enable, an OR of the bands' valid and start bits, had little time, and
  ``u_band3/out_valid`` reached it through three levels of AND4 gates
  (-17.8 ps). The stage finds the pin where the worst path enters the
  enable's fanout-free logic, checks by simulation that one value of that
  pin alone forces the enable on, ties the pin to the other value and
  brings the signal to an OR beside the gate, up to four times. On the
  base top it took ``u_band3``, ``u_band0`` and ``u_band2``'s
  ``out_valid`` into an OR4 (slack on the hold ECO's extraction -17.8,
  -9.7 and +23.9 ps before each step); on the profile top ``u_band3``'s
  (+22.7 ps, under the stage's 30 ps margin). Sign-off's equivalence check
  passes on both.
* Clock pin. ``u_cfg_stage3/band_addr[4]`` sat 77 um from its leaf driver
  (83.6 ps of slew at SS, 79.7 ps at TT in sign-off). A clock pin over
  60 ps at SS gets a buffer beside it.
* Port registers. ``u_regs/u_cfg_reset_sync.meta`` and
  ``u_rst/u_core_sync.meta`` sit in a cluster 73 um south of the nearest
  tap of the top's register tree; the split buffers there read 65 ps after
  that tap, and sizing them gained at most 16 ps. Late synchronizer first
  stages get a branch of their own from an earlier tap: a buffer beside
  the tap driving the wire, and one beside the registers.
* Setup is sized to a 20 ps margin and hold repaired to 15 ps, and only the
  changed nets are routed again.

Attempts
--------

The first version gave a branch to every late port register of the flow's
own list, the reset and control registers among them. Their tail net
spanned the die and its box guide covered ``u_band0``. The detailed router
stopped in its fourth pass with ``vector<bool>::_M_fill_insert`` on both
tops; a probe on the base that stopped after three passes left 18
violations, shorts of that net to the band and its straps among them. The hold repair of that
version also met 968 endpoints, pulled earlier by the moved registers.
With the branch kept to synchronizer first stages (b5f05c7, a835a85) the
router ran its guide-tile pass in one worker for over 25 minutes at 12 GB
on both tops, and the run was stopped. With the global router's guides for
every changed net wider than 20 um (282c2e6) both tops routed clean: the
base in four passes (479, 122, 116 and 0 violations), the profile in five
(728, 153, 143, 3, and 0 after the guide-tile pass).

Results
-------

==============================  ================  ================  ================  ================
figure                          demb-base-26      demb-base-27      demb-profile-9    demb-profile-10
==============================  ================  ================  ================  ================
setup, sign-off (SS)            -17.8 ps          +14.4 ps          +6.4 ps           +21.0 ps
hold, sign-off (FF)             +12.6 ps          +1.5 ps           +11.1 ps          +8.1 ps
port skew, clk_core at SS       67.4 ps           63.7 ps           57.4 ps           37.6 ps
clock pin slew at TT            79.7 ps           48.1 ps           60.3 ps           40.2 ps
worst signal slew at SS         under 320 ps      under 320 ps      382.2 ps          under 320 ps
flat timing, func setup at SS   -26.1 ps          +6.6 ps           -4.6 ps           +13.3 ps
flat timing, worst hold         not run           +1.5 ps (FF)      not run           +8.1 ps (FF)
make pin-slew, pins over        40                0                 51                0
standard-cell power             3.990 mW          4.023 mW          3.980 mW          4.005 mW
cell area                       969.9 um2         972.7 um2         966.3 um2         969.1 um2
mutants, all and control        28/30, 19/20      28/30, 19/20      27/30, 19/20      28/30, 19/20
==============================  ================  ================  ================  ================

The stage's own report (``reports/5_4_fix.rpt``) reads 80 changed cells
and 67 rerouted nets on the base top, 107 and 78 on the profile top, and
no routing violation on either::

   enable: u_stitch/u_stitch_gate.u_icg at -17.8 ps, u_stitch/_6698_/C leaves its logic (tied 1), u_stitch/net1657 joins the OR
   enable: u_stitch/u_stitch_gate.u_icg at -9.7 ps, u_stitch/_6699_/D leaves its logic (tied 1), enable_inv_net_0_1 joins the OR
   enable: u_stitch/u_stitch_gate.u_icg at 23.9 ps, u_stitch/_6700_/B leaves its logic (tied 1), u_stitch/net2228 joins the OR
   clock pin: u_cfg_stage3/band_addr[4]$_DFFE_PP_/CLK at 83.6 ps gets a buffer
   port register: u_regs/u_cfg_reset_sync.meta$_DFF_P_/CLK 84.3 ps late joins a branch from clkbuf_0_clk_core_regs

Sign-off of the tops: demb-base-27 read SIGNOFF FAIL with 24 checks
passing, failed ``slack`` and ``clocks`` and open ``ir`` and ``levels``;
demb-profile-10 read SIGNOFF FAIL with 25 checks passing (``frozen``
against demb-base-27 among them), failed ``clocks`` and ``electrical`` and
open ``ir`` and ``levels``. Every failed item but one was a pending row
that the ECO had emptied ("nothing fails under the pending row ...: remove
the row"), since the runs read the list before those rows were taken out
(2302b6e). With the present list, ``signoff run ... --only
slack,clocks,electrical`` reads: base, ``slack`` and ``electrical`` pass
and ``clocks`` is open on the pending port skew; profile, all three pass.
A plain sign-off run of each top with the present list and the recorded
figures (its own ``--out``) then read SIGNOFF OPEN: demb-base-27 with 26
checks passing, ``record`` among them, open ``ir``, ``clocks`` (the port
skew) and ``levels``; demb-profile-10 with 28 passing, open ``ir`` and
``levels``.
The bands, signed off again with the bench of 2428c64, read SIGNOFF OPEN
with 27 and 28 checks passing, open on the power goal alone, as before.

The own checks of both revisions pass: check-levels, scan-shift, xcheck,
flat-timing, idle-power (band 2.4% and 3.0%, top with its bands 3.2% and
3.7%), outline, band-power, handoff-sdc, pin-slew, top-drop (VDD 0.708%, VSS 0.723% at both, top cells 3.290 and 3.340 mW) and,
at the profile, check-frozen, each with its fault target.

What failed or went unchecked
-----------------------------

* The base top's port skew is still missed: 63.7 ps at SS and 50.1 ps at
  TT on ``u_regs/u_cfg_reset_sync.meta`` (limit 44.45 ps). Its branch was
  sized for 60 ps and came out at about 158 ps, so the register gained
  3.7 ps; the profile top's ``u_rst/u_core_sync.meta`` passes with the
  same branch. It stands in ``signoff/pending``.
* The base top's hold margin is 1.5 ps at FF (sign-off and flat timing),
  on the scan input of ``u_cfg_stage3/band_addr[4]``, whose clock pin got a
  buffer of its own.
* The band's ``out_valid`` budget still allows 502 ps after the band's
  mean, while the root gate's enable leaves it about 423 ps with the top
  as built (budget notes).
* No full ``make signoff`` of either revision was run after the ECO; its
  parts (the sign-off runs and the own checks) were started by hand.
* The metal-only ECO cases were not run on these databases.
