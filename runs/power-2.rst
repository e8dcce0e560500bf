power-2: the power recovery's levers, judged before the full runs
=================================================================

Question: which of the levers of ``runs/power-1.rst`` go into the full run
of both revisions, and what does each give?

Each lever names the line of power-1 that it works on. What was run is
named with each; the full runs that carry the levers are band-base-21,
band-profile-7, demb-base-24 and demb-profile-7 (``runs/power-3.rst``).

1. Clock gating of idle registers (power-1, band item 1 and top item 1)
-----------------------------------------------------------------------

The band's 512 ``loaded`` flags were each written under an enable of its
own (``loaded[write_word] <= 1``), so synthesis's clock gating, which
groups flops by their enable net, found groups of one and gated none.
Written as one register under one enable, with the clear inside the
enable (``rtl/band_table.sv``), synthesis gives them one clock gate
(``u_table.loaded[*]$_SDFFCE_PP0P_`` on one gated clock in ``1_synth.v``).
An enable outside the clear (``$_SDFFE_``, reset over enable) is not gated
by synthesis's ``clockgate`` pass; this was seen on a 16-flop test case
(one of two groups gated), and is why the clear sits inside the enable.

The top's four configuration stages loaded their forward bus (45 flops)
and their read data (32 flops) in every cycle. The bus is now loaded only
with ``cfg_req``: the band reads it only under its own ``cfg_req``, which
is the stage's ``band_req``, one cycle later, as the bus. The read data is
loaded in a reset, with an acknowledge and in the cycle after it, so that
it is zero whenever ``cfg_ack`` is low, as the top's OR of the four stages
needs (``rtl/demb_cfg_stage.sv``). Synthesis gives each group a clock gate:
the top has 20 gates, against 12 in release 1.1.

``formal/run_gating.sh`` proves, by k-induction from a reset cycle, that
the gated bus equals the 1.1 bus in every cycle with ``band_req`` high,
that the read data equals the 1.1 read data in every cycle but the one
after an acknowledge during a reset (where 1.1 took the band's data and the
stage now takes zero), and that the read data is zero with ``cfg_ack`` low.
It fails on a stage whose bus is loaded with ``cfg_we`` and on one whose
read data has no reset term (``formal/run_gating.sh fault`` and
``fault-rdata``), each with a counterexample.

Both changes are in the base RTL, so both revisions carry them; the
profile patches apply unchanged (``make profile-rtl``). Run on this RTL:
sign-off's bench, coverage and mutants for both levels
(``--only lock,design,bench,coverage,mutants``): PASS, band mutants 29 of
30 and 20 of 20, top 28 of 30 and 19 of 20. The band's survivor is new:
``rtl/band_table.sv:87``, bit 470 of the clear's value (the constant zero
of ``loaded <= '0``, the mux's pin B) stuck at 0, which changes nothing;
the top's are the three of release 1.1. The feature-off proof
(``formal/run_proof.sh``) and its fault case, and the replay proof, miter
and fault case passed.

Reach (power-1): 0.73 mW of idle flags and their share of the band's tree;
0.45 mW of the top's idle stage registers and their share of its tree.

2. Power recovery (power-1, "power recovery: logic and repair buffers")
-----------------------------------------------------------------------

``repair_timing -recover_power 100 -setup_margin 10`` was run on the
global-route database of band-base-20 (release 1.1), with placement
parasitics, and the cells' power read at the typical corner with sign-off's
activity of band-base-20 annotated on every pin
(``scripts/recover_probe.tcl``, 4 threads; the figures are those of its
log):

=====================  ========  ========
                       before    after
=====================  ========  ========
cell power, TT         21.269    21.164 mW
SLVT share             18.7%     16.0%
worst setup, SS        -3.8      -3.8 ps
worst hold, FF         -5.4      -5.4 ps
=====================  ========  ========

It resized 1,467 cells, mostly threshold swaps: 0.5% of the cells' power,
most of it leakage, since the logic's switching does not depend on the
threshold and the downsizing found little room. It goes into the flow
after the tree's repair and after the global route's
(``flow/recover.tcl``), with a margin of 20 ps, holding the port-latency
plan's delay buffers and the clock trim's and balance's buffers; the
spares are don't-touch from the floorplan on. The thin input path
``in_sof`` to ``u_input.next_pair[7]`` stays untouched under the margin.

3. Port budgets (power-1, "other repair buffers"; input-budget-1)
-----------------------------------------------------------------

The flow's SDC (``constraints/*_flow.sdc``) now reads the specification's
SDC through ``read_sdc_by_corner`` (``flow/budgets.tcl``): each ``-max``
port budget counts from the register clock pin nearest the slow corner's
mean arrival, each ``-min`` budget from the pin nearest the fast corner's,
and each ``-max`` budget is 12 ps tighter (``PORT_BUDGET_MARGIN_PS``),
since sign-off's own pin lay 11.4 ps after the flow's slow-alone pin in
input-budget-1. On band-base-20's routed database, slow and fast corners in
one session, the worst ``in_sof`` path reads:

===================================  =========
reference                            slack, SS
===================================  =========
at_mean_arrival, both corners (1.1)  -16.3 ps
slow corner's pin                    +10.65 ps
slow corner's pin, 12 ps tighter     -1.35 ps
sign-off (band-base-20)              +2.8 ps
===================================  =========

The output budgets tighten by the same amount: the worst output path at
SS read +270.2 ps with the slow corner's pin and +258.2 ps with the margin.

4. Clock tree buffers (power-1, band item 2): judged and left out
-----------------------------------------------------------------

The tree's 184 inner BUFx12 draw 1.87 mW in band-base-20. The tree step was
run twice on one placed band (release 1.1's RTL and flow, e3e9e76, placed at
4 threads), once as it is and once with ``-tree_buf BUFx8_ASAP7_75t_L``
(``CTS_TREE_BUF``), and the tree's power read at TT with the default
activity (``scripts/clock_power_probe.tcl``):

===========================  ==========  ===========
                             as it is    tree_buf x8
===========================  ==========  ===========
clock group power, TT        2.28 mW     2.19 mW
inner BUFx12 / BUFx8         204 / 93    126 / 171
skew at SS / FF              49.7 / 37.2 65.9 / 47.4 ps
===========================  ==========  ===========

0.09 mW for 16 ps more skew at SS: left out, ``CTS_TREE_BUF`` stays empty.

5. Hold buffers and threshold voltage
-------------------------------------

Not changed: the hold buffers draw 0.68 mW (band) and 0.40 mW (top), 3.2%
and 8.4%, and no change to them was tried. The SLVT share falls with the
power recovery (item 2) and with the new synthesis of the band (9.8% of
the synthesized cells, 22.8% in release 1.1: the clock-gated flags changed
ABC's mapping).

6. Time of the release run: the ECO route's stops
-------------------------------------------------

In release 1.1 the profile band's hold ECO routed in three router sessions
(2 h 6 min): the first two stopped with DRT-1231 in their third pass, at
``u_cmul0.re_re_e9[29]/D`` and then ``u_limiter.g_lane[0].scale_e6[0]/SE``,
after 34 and about 37 minutes. Neither flop was moved or resized by the
ECO, and none of its 227 new cells stands within 2 um in its row (read from
band-profile-6's databases before and after the ECO).

The router's pin access alone (``scripts/pin_access_probe.tcl``, 4 threads,
8 min) on band-profile-6's ECO database found an access point for every
standard-cell pin: ``#stdCellPinNoAp = 0`` of 111,571 pins, the two that
stopped the router among them. The databases from before the stopped rounds
were not kept, so it is not known whether pin access would have named them
there; on the finished database it names none. Freeing nets ahead of the
first round was not tried, and the cause of the stops was not found.
