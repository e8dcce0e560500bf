clock-trim-1: the clock pin slew of the profile top in release 1.1
==================================================================

Release 1.1's run of commit 8fc76bf left the profile top failing sign-off's
clocks check on one pin: clock pin slew 66.435 ps at TT in func at
``u_cfg_stage1/band_we$_DFF_P_/CLK``, one of 1,037 pins over the 60 ps limit
(``release-1.1.rst``). This record is the cause, read on that run's
databases, and the tree step's change at commit 1576582, judged by running
the tree step again on that run's placed databases of all four
configurations. It is a development run; the release run of 1576582 is
recorded in ``release-1.1.rst``.

Cause
-----

Read on the routed, extracted profile top of the release run (SS corner,
OpenROAD on ``6_final.odb`` with ``6_final.spef``)::

    u_cfg_stage1/band_we$_DFF_P_/CLK slew 73.5 ps; net clktrim_split_28_far_net1765
      driver clktrim_split_28_far1765 BUFx8_ASAP7_75t_L at 162.11 27.27, fanout 4
       u_regs/replaying$_SDFF_PN0_/CLK at 155.89 2.56 slew 41.5
       u_regs/cfg_req[0]$_SDFF_PN0_/CLK at 155.94 4.46 slew 41.4
       u_regs/captured$_SDFF_PN0_/CLK at 155.62 3.38 slew 41.4
       u_cfg_stage1/band_we$_DFF_P_/CLK at 158.75 99.22 slew 73.5
      upstream clkbuf_leaf_28_clk_core_regs BUFx16f_ASAP7_75t_L at 162.11 19.98

The tree step's trim (``flow/clock_trim.tcl``) had split the leaf
``clkbuf_leaf_28_clk_core_regs`` in its third and last round (60.1 ps
estimated at SS, over the 55 ps trigger). The split ranked the leaf's
registers by distance from the leaf driver and gave the farther half one
buffer at its centroid. Three of that half's registers lie at y = 2.6 to
4.5 um and the fourth, ``u_cfg_stage1/band_we``, at y = 99.2 um, so the
buffer stood between them and drove the fourth through a wire of about
72 um. Nothing measured the leaves after that round. The base top of the
same run had the same leaf split the same way, with
``u_regs/cfg_req[0]`` 78.0 um from its split buffer (53.5 ps in sign-off,
the base top's worst clock pin).

The trim's slew estimate does not see such a wire: with placement
parasitics on the clock wire layer the same pin reads 13.1 ps at SS on the
release's tree-step database, against 73.5 ps once routed. The distance from
a clock pin to its driver is read below as the better sign.

Change (1576582)
----------------

* A leaf is split into two clusters by place: two-means on the registers'
  locations (Manhattan distance), seeded with the two registers farthest
  apart, each cluster behind a buffer at its centroid.
* After the three trim rounds, up to four more rounds measure every leaf
  again and repair only slew (upsize, then split), until no leaf is over
  the trigger.
* The trim report ends with the worst sink slew per clock.

The trigger stays at 55 ps and no other setting moved.

Judged on the release's placed databases
----------------------------------------

The tree step of 1576582 was run on each configuration's ``3_3_place_dp``
database from the release run of 8fc76bf, with its band views for the
tops, at ``THREADS=8``. The trim's earlier rounds made the same edits as in
the release run; the splits differ only in which registers each buffer
takes. Farthest clock pin from its driver (placement, OpenROAD):

=============  ======================================  ======================================
configuration  release run (8fc76bf)                   1576582
=============  ======================================  ======================================
band, base     58.3 um (``u_table.u_bank0_hi.wdata[35]``)  58.3 um (the same)
band, profile  61.6 um (``u_table.u_bank0_hi.wdata[10]``)  61.6 um (the same)
top, base      78.0 um (``u_regs/cfg_req[0]``)          44.0 um (``u_stitch/out_data[85]``)
top, profile   75.7 um (``u_cfg_stage1/band_we``)       56.3 um (``u_stitch/out_data[66]``)
=============  ======================================  ======================================

Worst sink slew in the trim's own estimate after the last round: band base
54.2 ps, band profile 54.2 ps, top base 39.8 ps (clk_core) and 22.9 ps
(clk_cfg), top profile 46.0 ps and 27.5 ps. No leaf was over the trigger
after round 3, so the further rounds changed nothing here. Tree step
reports, release run against 1576582, after the timing repair:

* profile top: insertion at SS max 661.9 to 654.4 ps (skew 89.9 to
  82.4 ps), at FF max 392.8 to 390.4 ps; hold after repair 14.9 to 14.7 ps.
* base top: insertion and timing equal within 0.1 ps.
* bands: insertion max at SS 339.8 to 339.2 ps (base) and 344.3 to
  343.3 ps (profile); setup and hold after repair unchanged.

Not changed, and listed
-----------------------

The bands' worst clock pins hang on a leaf whose driver stands 28 um or
more from its nearest register (``u_table.u_bank0_hi.wdata[35]`` 58.3 um
from ``clkbuf_3_1_0__26132_``; 52.3 ps at TT in band-base-18's sign-off).
The trim does not move a leaf driver, and the estimate it measures reads
14.4 ps there. The bands keep about 8 ps of margin to the limit; a check on
distance, or a trigger on routed slew, is not in the tree step.
