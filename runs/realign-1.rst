realign-1: the stitcher without frame tags, the band's output hold budget, one new layout of both levels
=========================================================================================================

Question: with the stitcher mended so that a boundary adds again from the
first aligned frame after one band's lone frame start, and with the band's
``out_*`` minimum output delay derived again from the captures it feeds,
do all four levels close and pass sign-off in one new layout?

What was run: one ``make release THREADS=8`` (``scripts/release.sh``) in a
fresh clone with an empty build folder, started at 08:27 UTC on 26
December from 41af149 and ended at about 15:10 (the base at 14:09) (the band's budget and the sign-off status in the
Makefile). The clone was brought forward with ``git pull`` between stages:
to 8257a01 (the stitcher and its test) before the tops were synthesized,
and to cd55e1b (pending rows, the level check's fault setting) before the
profile's sign-off phase. No band input changed after 41af149, so the
stamps kept every band stage. Runs: band-base-24, band-profile-10,
demb-base-26 and demb-profile-9. Each band's sign-off run gave the figures
below; the profile band's first sign-off run started before the base
band's final database existed, its frozen check failed with "there is no
file build/band-base/6_final.odb", and it was run again once that file
existed (1cf5faa makes the release script wait for it).

Stitcher
--------

The merge added a held word only when its 10-bit tag equalled the lower
band's frame number, both counting frame starts from core reset. A frame
start of band 2 alone left its count one ahead of bands 1 and 3 for good,
so boundaries 1 and 2 added nothing for up to 1,023 aligned frames. The
written flags (cleared at every upper frame start) and the alignment flag
already tie a held pair to the lower band's current frame, so the compare,
the frame numbers and the tag were taken out (8257a01); the edge RAMs'
10 spare bits are written 0. The bench test ``realign`` (run with
``frames``) sends an aligned frame, band 2's one-pair frame at cycle 520
and two aligned frames from cycle 530, and checks every boundary's sums
from the bins and the live tables apart from the model. On the old
stitcher it failed:

::

   BENCH ERROR test realign, 289449.510 ns, clk_core cycle 325590: lane 2
   (band 1 pair 480): out_data re -34232 im 3104, expected the boundary's
   sum re -9465 im 5241

With the mend the bench passes at both revisions (sign-off ``bench`` 16
of 16 in demb-base-26).

Band output hold budget
-----------------------

The old minimum (+10 ps) added the top's 20 ps offset where it must be
taken off, and named only a register, while ``out_data`` of bands 1 to 3
reaches the edge SRAMs' write data with no register between (50 ps of
hold in the SRAM's Liberty view). From the budget notes' derivation the
band now has -70 ps on ``out_data`` (wire alone, 0 - 50 - 20) and -55 ps
on ``out_valid`` and ``out_sof`` (two gates, 15 - 50 - 20), in the
functional constraints, the band's sign-off configuration and, written
from them, the hand-off constraints. The band meets them: its sign-off
timing passed with the new budgets (the effective SDC reads
``set_output_delay -0.070 ... -min`` on ``out_data``), and its hold
buffers now end on ``out_data`` ports (for example ``hold3288`` on
``out_data[0]``).

Results
-------

==========================  ================  ================  ================  ================
figure                      band-base-24      band-profile-10   demb-base-26      demb-profile-9
==========================  ================  ================  ================  ================
verdict                     SIGNOFF OPEN      SIGNOFF OPEN      SIGNOFF FAIL      SIGNOFF FAIL
checks passed               27                28 (frozen too)   24                25 (frozen too)
setup, sign-off             +6.9 ps           +14.5 ps          -17.8 ps          +6.4 ps
hold, sign-off (FF)         +13.4 ps          +9.1 ps           +12.6 ps          +11.1 ps
port skew at SS             41.0 ps           21.2 ps           67.4 ps           57.4 ps
clock pin slew at TT        50.6 ps           52.9 ps           79.7 ps           60.3 ps
standard-cell power         19.331 mW         19.499 mW         3.990 mW          3.980 mW
drop, worst net             0.249%            0.321%            1.391% (tool)     1.391% (tool)
mutants, all and control    29/30, 20/20      29/30, 20/20      28/30, 19/20      27/30, 19/20
flow final setup and hold   +6.9, +9.8 ps     +14.5, +9.1 ps    -17.8, +9.3 ps    +5.1, +12.9 ps
==========================  ================  ================  ================  ================

The bands' power goal stays open (19.09 and 19.20 mW bounds), now on the
pending list after three attempts; the tops' goals pass (base 3.990 mW
against 4.26 mW).

The base top misses setup at one endpoint, the enable of the stitcher's
root gate (``u_stitch/u_stitch_gate.u_icg/ENA``), from
``u_band3/out_valid``:

::

   u_band3/clk_core (demb_band)                 337.4
   u_band3/out_valid (demb_band)       680.0   1017.4
   ... BUFx12, INVx8, AND4x2, AND4x1, INVx2     185.9   1203.3
   u_stitch/u_stitch_gate.u_icg/CLK             349.4 + 889 - 27 + 23.4 CRPR
   library setup time                           -49.2
   slack                                         -17.8

The gate is clocked at the root of the top's tree (349 ps at SS, against
597 ps for the top's registers), so its enable needs ``out_valid`` about
290 ps earlier than the band's 360 ps budget, which counts from the
band's mean, assumes. In band-base-24 ``out_valid`` leaves
``valid_pipe[12]``, clocked at 364 ps against the band's mean of 298 ps,
through an INVx1 and a BUFx2 of the RVT flavour: 343 ps from the clock
pin to the port, inside its budget by 92.9 ps. Swapping the gate to LVT
or SLVT on the routed database (a probe, not written) moved the miss to
the stitcher's registers, since the whole stitcher is then clocked
earlier (SLVT: enable +1.0 ps, ``u_merge0.written[2]`` -5.7 ps). The mend
is a budget of its own for ``out_valid`` (about 400 ps from the band's
mean) and a new band layout; it was not made in this session. The profile
top, on band-profile-10, passed this path (flow final +5.1 ps).

Own checks
----------

Base revision (``make signoff`` in the release run, then by hand where
noted):

=====================  ==========================================================
check                  result
=====================  ==========================================================
scan-shift             pass: 6 of 6 band chains, 28 of 28 top chains
xcheck                 pass
check-levels           pass: band 50.9% routed, SLVT 5.4%, channels 11.88 um
check-levels-fault     failed in the run: the SLVT fault (at most 10%) passed
                       the placed band's 8.2%; with a fault of 1% (cd55e1b) it
                       passes, run again by hand
flat-timing            fail: func setup at SS -26.1 ps (the root gate's enable);
                       the other three runs are not made after a miss
idle-power             pass: band 2.4%, top with its bands 3.2% of full load
band-power             pass: 44.0 mW given, 40.89 mW measured
top-drop               stopped in the run: the script merged the configuration's
                       [power] tables one level deep, so the top's
                       ``macro_mw.demb_band`` hid the limits'
                       ``macro_mw.fakeram_32x46``; mended (c9e8962) and run by
                       hand: VDD 0.708% (4.955 mV), VSS 0.723% (5.064 mV), top
                       cells 3.259 mW; the single attach fails at 1.391%
outline, handoff-sdc   pass
pin-slew               fail: 40 pins over 320 ps, all the edge SRAMs' spare
                       write-data bits (``wd_in[36]`` to ``wd_in[45]``, up to
                       1,825.5 ps at SS), which one tie cell drives across the
                       east column since the bits are written 0
=====================  ==========================================================

The top cells' 3.259 mW in the drop check is the sum of OpenSTA's
instance power with the sign-off run's activity file; sign-off's own
``cell_power_mw`` of the same run reads 3.990 mW. The difference was not
looked into.

Profile revision, in its run: check-frozen, check-levels and its fault,
scan-shift, xcheck, idle-power (band 3.0%, top with its bands 3.7%),
band-power, outline, handoff-sdc and top-drop (VDD 0.708%, VSS 0.723%,
top cells 3.318 mW; the single attach fails) pass; flat-timing fails (func
setup at SS -4.6 ps) and pin-slew fails on the same tied bits (51 pins
over at SS).

What failed or went unchecked
-----------------------------

* demb-base-26: setup (-17.8 ps above), port skew 67.4 ps at SS on
  ``u_regs/u_cfg_reset_sync.meta`` (one of 301 port registers) and clock
  pin slew 79.7 ps at TT on ``u_cfg_stage3/band_addr[4]`` (one of 997
  pins). demb-profile-9: port skew 57.4 ps at SS on
  ``u_rst/u_core_sync.meta``, clock pin slew 60.3 ps at TT on the same
  ``u_cfg_stage3/band_addr[4]``, and 382.2 ps of slew (limit 320 ps) at
  ``u_stitch/eco_buf_02334/Y``. The causes of these were not looked into.
  All stand in ``signoff/pending``; the profile top's rows were added after
  its run had read the list, so its verdict counts them as failures.
* A new surviving mutant at the profile top: a constant bit of the write
  address of ``u_band2.u_ctrl.live_profile`` (draw 21); the earlier three
  survive as before. No test was added for it.
* Sign-off's ``record`` failed at the tops: the figures moved with the
  stitcher (synthesized cells 5,518 to 5,322, cell area 1,055.2 to 969.9
  um2, timed endpoints 6,476 to 6,212) and ``cell_power_mw`` was not
  recorded for the tops. demb-base-26 was signed off again with
  ``--record`` after its misses were put on the pending list: SIGNOFF
  OPEN, 24 checks pass, open ``ir``, ``slack``, ``clocks`` and ``levels``
  (``runs/signoff.csv`` holds its figures). demb-profile-9 was not run
  again, so its ``record`` still fails.
* The metal-only ECO cases (``make eco-cases``) were not run on these
  databases.
