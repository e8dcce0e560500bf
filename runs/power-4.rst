power-4: the second attempt at the power target, judged at the clock tree
=========================================================================

Question: where did the first attempt's gain go (``runs/power-3.rst``:
repair and hold buffers at the band, the tree builder's delay buffers at
the top), which of the levers left can take it back, and what do they give
in full runs of both revisions?

What was run for the judgement: the probes named with each item, on the
databases and sign-off folders of power-3's runs (band-base-21 and
demb-base-24, the flow of 48bb23d), and the clock tree step alone
(``flow/cts.tcl``, 4 threads) on their placement databases
(``3_3_place_dp.odb``) with the changes below, each into a folder of its
own. Power at the tree step is ``scripts/stage_power_probe.tcl``: the
typical corner, placement parasitics, and the activity of power-3's
sign-off run of the same level annotated on every pin that keeps its name;
it is a comparison between databases of one placement, not sign-off's
figure.

1. Where the band's hold buffers are (power-3: hold buffers +630, +0.26 mW)
---------------------------------------------------------------------------

``scripts/hold_buffer_probe.tcl`` on band-base-21's routed database follows
each hold buffer to the pin it ends on; joined with sign-off's
``power/instances.tsv`` of the same run:

=====================================  =======  ========
hold buffers ending on                 buffers  mW
=====================================  =======  ========
a scan input (SI)                      2,147    0.625
a register's data input (D)              357    0.093
an input of the flat logic (A, B)        919    0.216
an SRAM's input                           61    0.003
all                                    3,484    0.938
=====================================  =======  ========

Two thirds of the hold buffers, and of their power, sit on scan inputs.
They switch at full load with the functional output of the flop that drives
the scan input (each SDFH stage's QN drives the next stage's SI), although
they only serve shift. The scan chains are stitched by place after global
placement (``flow/scan.py``), when no clock arrival is known, so wherever
the next flop sits on a later leaf than the flop before it, the shift path
needs hold buffers. SDFHx1's scan-input hold is negative (about -4 ps at
FF), so the buffers follow the skew between neighbours, not the cell.

2. Where the top's delay buffers are (power-3: +0.38 mW)
---------------------------------------------------------

demb-base-24's tree (``4_cts.odb``) holds seven chains of the tree
builder's delay buffers (``delaybuf*``, CTS-0036), 59 cells on
``clk_core`` and 2 on ``clk_cfg``, each a BUFx12 with one load: the tree
builder takes its root buffer (``-root_buf``, BUFx12) for them. Six chains
(2 to 14 members) lie in front of enable gates with few registers
(``u_stitch`` merges, the configuration stages' gates, ``u_regs``) and one
(14 members) in front of the registers' own tree, which the builder delays
to the bands' insertion. In sign-off's ``instances.tsv`` they draw 0.496 mW
of the top's 4.588 mW.

3. Threshold voltage of the flops and the tree (power-3: LVT cells 10.3 mW)
----------------------------------------------------------------------------

``scripts/vt_swap_probe.tcl`` swaps, in sign-off's own power setting, the
flops and then the tree's cells and delay buffers from LVT to RVT with no
repair after: band-base-21 19.832 mW, flops to RVT (3,057 cells) 19.595,
tree as well (340 cells) 19.351; demb-base-24 4.588, 4.543 (1,037 flops),
4.407 (259 tree cells). The timing cost, from the kit's slow and typical
Liberty at the middle of each table (slew index 2, load index 2 for the
flop and 4 for the buffer): SDFHx1's clock to QN 72.9 ps LVT against 96.6
ps RVT at SS; BUFx8 88.0 against 110.7 ps of delay and 146.3 against 177.4
ps of output slew at SS, 97.7 against 112.9 ps at TT. Every path launched
by a flop would start 24 ps later at SS against the band's +4.6 ps of setup
slack, and the tree's leaves would slew 16% more against sign-off's clock
pin slew of 53.6 ps (limit 60 ps). Not taken.

4. Scan chains ordered by clock arrival as well as by place (item 1)
---------------------------------------------------------------------

``flow/restitch.tcl``, in the clock tree step after the trim and the
bands' balance and before any repair: each chain keeps its flops, its first
flop and its last flop (chosen by ``flow/scan.py`` off any synchronizer's
first stage); the flops between are taken again nearest first, but a
candidate clocked later at FF than the current flop costs a penalty for
each picosecond, on top of its distance in um. Each scan input moves to the
net that fed the next scan input of its new predecessor, so every buffer of
the placement's repair and every hop buffer keeps its loads (a first
version that deleted the buffers left without loads crashed the repair that
follows, in ``repair_design``, with odb's and with OpenSTA's delete
commands alike); a new hop over 30 um gets a BUFx2 at its driving flop, as
in ``flow/scan.py``. The chain file (``scan_chains.txt``) is written again.

At the band's tree step (hold buffers inserted by the step's hold repair;
chain length the sum of hop distances):

===========================================  =============  ==========  =============
setting                                      hold buffers   hold mW     chain length
===========================================  =============  ==========  =============
power-3's flow (band-base-21)                2,647          0.711       4,576 um
tolerance 0 ps, 2 um/ps (BUFx2 chains)       1,912          0.567       6,851 um
tolerance 0 ps, 2 um/ps (BUFx4 chains)       1,956          0.568       6,924 um
tolerance 0 ps, 4 um/ps (BUFx4 chains)       1,842          n/m         7,800 um
===========================================  =============  ==========  =============

(n/m: not measured.) The hold buffers on scan inputs at the tree step fell
from at least 1,613 (the five largest groups of the probe's output, the
only ones read) to 770; those on the flat logic's inputs rose from 624 to
748. The penalty of 4 um/ps took 114 more hold buffers away for 13% more
chain wire on functional outputs; 2 um/ps was kept. A run at a tolerance
of 5 ps ended before it measured anything (its launcher was rewritten
while it ran) and was not repeated. At the top, the chains had few late
hops (43 of 1,037 hops over 5 ps) and the restitch changes little.

5. The delay chains from small buffers (item 2)
------------------------------------------------

``flow/delay_chains.tcl``, in the clock tree step right after the tree:
each chain keeps its last member, which drives the branch, and the others
become ``CLOCK_DELAY_CELL``; members are then added in front, or taken from
the front, until the mean of the slow and fast arrival at the chain's
output is within 5 ps, or half a member, of the tree builder's. The top's
tree step on demb-base-24's placement (with the restitch at a tolerance of
5 ps and 2 um/ps):

==============  ======  =====================================  ===========
cell            delay   bands' offset after the balance, ps    hold buffers
                cells   (slow; fast)                           at the step
==============  ======  =====================================  ===========
BUFx12 (1.1)    59      4.1 to 13.0; -5.6 to 4.5               748
BUFx2           72      7.6 to 21.5 (u_band1 MISS); -12.6      847
                        to -3.1
BUFx4           55      4.0 to 12.3; -9.7 to 0.1               488
BUFx6f          82      3.2 to 17.9; -6.0 to -0.9              656
==============  ======  =====================================  ===========

A BUFx2 chain is faster at FF against SS than the bands' BUFx12 trees, so
the balance left u_band1 21.5 ps late at SS; BUFx4 kept the offsets of the
BUFx12 chains. Power at the top's tree step (demb-base-24's activity):
delay buffers 0.498 to 0.228 mW, tree 0.872 to 0.899, flops 1.046 to
1.047, other 1.239 to 1.257: -0.22 mW in all. At the band (both changes):
19.752 to 19.582 mW (hold 0.711 to 0.568, delay 0.222 to 0.162, flops
5.646 to 5.683, tree 2.959 to 2.949, other 10.214 to 10.221).

What goes into the full runs
----------------------------

Both changes, in both levels and both revisions (8e7ce64): BUFx4 delay
chains and the scan restitch at 0 ps and 2 um/ps. The threshold swap of
item 3 is left out.

Full runs of the second attempt (8e7ce64)
-----------------------------------------

One development checkout, ``make band-route THREADS=8`` for each revision
side by side from the tree step (the placement of power-3's runs was
unchanged), then ``make demb-route THREADS=8`` for each. Sign-off in full
on both bands (``-j 3``, ``--record``, so ``runs/signoff.csv`` now holds
these runs' figures), and ``--only power,goals`` on the tops into folders
of their own. Runs: band-base-22, band-profile-8, demb-base-25 and
demb-profile-8. The own checks (``make signoff``) and the metal-only cases
were not run on these databases.

Band-base-22: SIGNOFF FAIL, 27 checks pass; ``goals`` fails on
``cell_power_mw`` alone (19.574 mW, at most 19.09 mW). Setup +1.1 ps at SS
(``u_ctrl.request_addr[5]`` to ``u_table.loaded_group[1]``), hold +13.8 ps
at FF, port skew 26.0 ps (limit 44.45), clock pin slew 53.5 ps at TT (limit
60), drop 0.305%, mutants 29 of 30 and 20 of 20, 41.137 mW in all. Neither
band's ECO route stopped on DRT-1231 in this run.

Band-profile-8: SIGNOFF FAIL, 28 checks pass, ``[frozen]`` against
band-base-22 among them; ``goals`` fails on ``cell_power_mw`` alone (19.570
mW, at most 19.20 mW). Setup +10.2 ps, hold +11.2 ps, port skew 19.5 ps,
clock pin slew 54.9 ps, drop 0.268%, mutants 29 of 30 and 20 of 20.

Band-base-22 against band-base-21 (power-3), by role
(``scripts/power_record.py``), and its hold buffers by the pin they end on
(``scripts/hold_buffer_probe.tcl`` joined with sign-off's instances):

============================  ============  ============  ========
role                          band-base-21  band-base-22  change
============================  ============  ============  ========
logic                         8.278         8.287         +0.009
registers                     5.578         5.612         +0.034
clock tree and gates          2.890         2.881         -0.009
other repair buffers          1.822         1.841         +0.019
hold buffers                  0.938         0.679         -0.259
port-latency delay buffers    0.172         0.120         -0.052
port buffers                  0.153         0.154         +0.001
total                         19.832        19.574        -0.258
============================  ============  ============  ========

Hold buffers on scan inputs: 2,147 (0.625 mW) to 1,014 (0.288 mW); on the
flat logic's inputs 919 to 1,127 (0.216 to 0.278 mW); on data inputs 357
to 425 (0.093 to 0.111 mW). The restitch took 0.34 mW from the scan inputs
and gave 0.08 mW back elsewhere; the longer chains' wires show in the
registers' switching (+0.03 mW).

Demb-base-25 (on band-base-22's views), judged by ``--only power,goals``:
``cell_power_mw`` 4.178 mW (at most 4.26 mW), the goal passes; the flow's
final report reads setup +5.0 ps at SS and hold +12.0 ps at FF, and the
top's registers lie within -12.3 to +10.1 ps of each band's target (R6,
``6_final_clock.rpt``). Against demb-base-24, by role:

============================  ============  ============  ========
role                          demb-base-24  demb-base-25  change
============================  ============  ============  ========
registers                     1.027         1.030         +0.003
clock tree and gates          0.831         0.833         +0.002
logic                         0.812         0.815         +0.003
port buffers                  0.667         0.667         0.000
port-latency delay buffers    0.596         0.376         -0.220
hold buffers                  0.549         0.360         -0.189
other repair buffers          0.107         0.097         -0.010
total                         4.588         4.178         -0.410
============================  ============  ============  ========

The delay buffers are 71 BUFx4 and BUFx12 cells against 69 BUFx12. The
hold buffers fell from 1,292 to 724; at the tree step the BUFx4 chains had
given 488 against 748 (item 5), and the bands' views changed too; the two
causes were not separated.

Demb-profile-8 (on band-profile-8's views), the same way:
``cell_power_mw`` 4.4715 mW against 4.953 in release 1.1 (-9.7%) and 4.530
in demb-profile-7, over its bound of 4.45 mW by 0.02 mW; ``goals`` fails.
The flow's final report reads setup +8.0 ps at SS and hold +12.4 ps at FF;
R6 offsets -10.5 to +1.8 ps. By role: registers 1.032, clock tree and
gates 0.930, logic 0.829, port buffers 0.669, hold buffers 0.628 (1,092
cells), delay buffers 0.304 (53), other repair buffers 0.079 mW. Against
the base top the hold buffers (1,092 against 724, +0.268 mW) and the tree
(+0.097 mW) make the difference; where the profile's hold buffers sit was
not looked into.

All levels, release 1.1 against this run (``scripts/power_compare.py``;
slack "not run" for the tops)::

   power_mw                        42.780          41.137          42.899          41.134         192.802         192.241         193.016         192.537
   cell_power_mw                   21.217          19.574          21.334          19.570           4.738           4.178           4.953           4.471
   macro_power_mw                  21.563          21.562          21.564          21.564         188.064         188.064         188.063         188.066
   internal_power_mw               16.051          14.704          16.132          14.699           5.092           4.599           5.166           4.730
   switching_power_mw               8.135           7.885           8.176           7.876           1.930           1.863           2.069           2.028
   leakage_power_mw                 0.594           0.548           0.590           0.560           0.780           0.780           0.781           0.780
   clock_power_mw                   3.486           3.001           3.539           3.054           1.372           1.230           1.384           1.260
   sequential_power_mw              6.382           5.612           6.364           5.676           1.459           1.030           1.460           1.032
   combinational_power_mw          11.349          10.962          11.432          10.840           1.906           1.918           2.109           2.179
   setup_slack_ps                    +2.8            +1.1           +34.1           +10.2           +12.6         not run            +4.7         not run
   hold_slack_ps                    +13.2           +13.8           +13.6           +11.2           +11.3         not run           +13.0         not run
   standard cells                   31924           31946           34196           33402            7872            7830            8339            8363
   SLVT share                       18.5%            5.4%           15.9%            7.9%            0.2%            1.3%            0.8%            0.6%
   hold buffers                      2854            2632            3312            2264             953             724            1419            1092

Where this leaves the target
----------------------------

=============  ===========  ==========  ======  =====================
level          release 1.1  this run    change  bound (max)
=============  ===========  ==========  ======  =====================
band base      21.217 mW    19.574 mW   -7.7%   19.09 mW: missed
band profile   21.334 mW    19.570 mW   -8.3%   19.20 mW: missed
top base       4.738 mW     4.178 mW    -11.8%  4.26 mW: met
top profile    4.953 mW     4.4715 mW   -9.7%   4.45 mW: missed
=============  ===========  ==========  ======  =====================

The third attempt (84dfe0b) takes the band's clock tree lever that the
tree step supports: leaves of up to 30 sinks within 40 um and the tree
builder's buffers at most 100 um apart (``-distance_between_buffers``).
At the tree step on band-base-22's placement database, with
band-base-22's activity: power-4's flow 19.508 mW (tree 2.949 mW); the
buffer distance alone 19.448 (tree 2.866); with ``-tree_buf BUFx8`` as
well 19.450; with the larger leaves as well 19.321 (tree 2.756 mW, 318
cells against 354; hold 0.518 mW). The skew at the tree step rose from
67.7 to 73.4 ps at SS, which sign-off's port skew (44.45 ps on port
registers) will judge. At the band this would leave about 19.39 mW, still
over both bounds: the rest of the band's power is logic (8.29 mW),
registers (5.61 mW, nearly all the clock pins of 3,093 SDFHx1 flops, each
clocked in every cycle at full load) and buffers of the placement's
electrical repair on high-fanout nets (989 ``place*`` cells, 1.72 mW in
band-base-21). The full runs of the third attempt, band-base-23 and
band-profile-9, had reached global route when this record was written.
