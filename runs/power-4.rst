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
