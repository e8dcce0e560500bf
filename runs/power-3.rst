power-3: the first full run of the power recovery, both revisions
==================================================================

Question: how far below release 1.1's standard-cell power do the levers of
``runs/power-2.rst`` take each level, with every sign-off check still
passing?

What was run: one development checkout, the flow and RTL of 48bb23d with
the band's flow from ``make band-route THREADS=8`` and the tops' from
``make demb-route THREADS=8``, each revision side by side, then
``signoff run`` on each level (``-j 4``). Runs: band-base-21,
band-profile-7, demb-base-24 and demb-profile-7. This is the first of the
three attempts that the power target allows; it is not a release run, and
the own checks (``make signoff``) were not run on these databases.

Band
----

Sign-off of band-base-21: 27 checks pass; ``goals`` fails on
``cell_power_mw`` alone (19.832 mW, at most 19.09 mW), and ``record`` fails
since ``runs/signoff.csv`` still holds release 1.1's figures (``power_mw``
41.394 against 42.794 recorded, and ``cell_power_mw`` not yet listed).
Every other figure passes: setup +4.6 ps at SS, hold +13.1 ps at FF, port
skew 32.6 ps (limit 44.45), clock pin slew 53.6 ps at TT (limit 60), drop
0.328%, mutants 29 of 30 and 20 of 20, utilization 51.9%.

Sign-off of band-profile-7: 28 checks pass, ``[frozen]`` against
band-base-21 among them; ``goals`` fails on ``cell_power_mw`` alone (19.762
mW, at most 19.20 mW), and ``record`` on release 1.1's recorded figures
(``power_mw``, and ``setup_slack_ns`` +4.8 ps against +30.1 ps recorded).
Setup +4.8 ps, hold +10.4 ps, port skew 20.6 ps, clock pin slew 52.6 ps,
drop 0.270%, mutants 29 of 30 and 20 of 20.

The flow's view of band-base-21 (``runs/table.csv``): the incremental
global route after repair stopped on GRT-0228 and the band was routed again
in full (``flow/global_route.tcl``); after routing, the flow read -11.8 ps
at SS on the 512 table flags' D pins (launched by ``reset_root_n`` behind
the tree builder's delay chain (delaybuf_18 to 25) at 337 ps, captured on the flags' gated
branch at 272 ps), which the ECO's sizing repaired to +4.6 ps. The ECO
routed in two router sessions: the first stopped on DRT-1231 at
``u_cmul0.part_re_e11[8]`` SI; band-profile-7's stopped once, at
``u_cmul0.part_re_e11[12]`` SI, and routed in its second session as well.

Band-base-21 against band-base-20, by role (``scripts/power_record.py``;
mW at TT on the workload):

============================  ============  ============  ========
role                          band-base-20  band-base-21  change
============================  ============  ============  ========
logic                         8.895         8.278         -0.617
registers                     6.382         5.578         -0.804
clock tree and gates          3.360         2.890         -0.470
other repair buffers          1.619         1.822         +0.203
hold buffers                  0.682         0.938         +0.256
port-latency delay buffers    0.127         0.172         +0.045
port buffers                  0.152         0.153         +0.001
total                         21.217        19.832        -1.385
============================  ============  ============  ========

What each lever gave, as far as the roles show it:

* Clock gating of the table flags: registers -0.80 mW (the 512 flags are
  no longer among the idle registers), and part of the tree's -0.47 mW
  (the flags' branch, 29 buffers, is quiet at full load).
* Power recovery and the new synthesis: SLVT cells fell from 5,897 (3.44
  mW) to 1,709 (0.98 mW); logic -0.62 mW. The two cannot be told apart in
  this run: the RTL change alone took the synthesized SLVT share from
  22.8% to 9.8%.
* Port budgets: the repair buffers rose by 347 cells (+0.20 mW), and the
  hold buffers by 630 (+0.26 mW). Which part of each follows the 12 ps
  tighter ``-max`` budgets, and which the flags' early gated branch, was
  not measured.

Top
---

demb-base-24 (on band-base-21's views) was judged by ``signoff run
signoff/demb.toml --only power,goals`` alone, into its own folder, and
demb-profile-7 (on band-profile-7's views) the same way with
``signoff/demb_profile.toml``: their other checks and the own checks were
not run in this session. demb-profile-7: ``cell_power_mw`` 4.530 mW against
4.953 in demb-profile-6 (-8.5%; at most 4.45 mW), ``goals`` fails; the
flow's final report reads setup +5.5 ps at SS and hold +10.8 ps at FF. ``cell_power_mw`` 4.588 mW against 4.738 in
demb-base-23 (-3.2%; at most 4.26 mW): ``goals`` fails. The flow's final
report reads setup +5.7 ps at SS and hold +11.6 ps at FF.

demb-base-24 against demb-base-23, by role (mW):

============================  ============  ============  ========
role                          demb-base-23  demb-base-24  change
============================  ============  ============  ========
registers                     1.459         1.027         -0.432
clock tree and gates          1.129         0.831         -0.298
logic                         0.752         0.812         +0.060
port buffers                  0.679         0.667         -0.012
port-latency delay buffers    0.214         0.596         +0.382
hold buffers                  0.399         0.549         +0.150
other repair buffers          0.106         0.107         +0.001
total                         4.738         4.588         -0.150
============================  ============  ============  ========

The four configuration stages' idle registers went from 316 (0.45 mW) to
8 (0.01 mW), as planned, and the tree lost 0.30 mW. The gain went into the
tree builder's delay buffers (``delaybuf*``, the role power-1 calls the
port-latency delay buffers): the tree step's log reports 69 inserted on
``clk_core`` (CTS-0036), against 25 in demb-base-23, with which the tree
builder balances the top's registers against the bands' clock pins. The
band's port registers now sit later in its own tree (mean 280.1 ps at SS in
the view, against 269.4 ps in band-base-20; 170.9 against 164.0 ps at FF),
and the top's insertion at SS rose from 529.3 to 555.2 ps on average. Why
10.7 ps more in the band gave 44 more delay buffers at the top was not
looked into; nor were the 339 more hold buffers.

All four levels, release 1.1 against this run
---------------------------------------------

``scripts/power_compare.py`` on the sign-off folders (slack "not run" for
the tops, whose runs judged power alone)::

                             band-base-20    band-base-21  band-profile-6  band-profile-7    demb-base-23    demb-base-24  demb-profile-6  demb-profile-7
   power_mw                        42.780          41.394          42.899          41.325         192.802         192.652         193.016         192.596
   cell_power_mw                   21.217          19.832          21.334          19.762           4.738           4.588           4.953           4.530
   macro_power_mw                  21.563          21.563          21.564          21.563         188.064         188.064         188.063         188.065
   internal_power_mw               16.051          14.917          16.132          14.870           5.092           4.888           5.166           4.786
   switching_power_mw               8.135           7.930           8.176           7.896           1.930           1.983           2.069           2.030
   leakage_power_mw                 0.594           0.548           0.590           0.560           0.780           0.781           0.781           0.780
   clock_power_mw                   3.486           3.062           3.539           3.126           1.372           1.448           1.384           1.344
   sequential_power_mw              6.382           5.578           6.364           5.652           1.459           1.027           1.460           1.028
   combinational_power_mw          11.349          11.192          11.432          10.985           1.906           2.112           2.109           2.158
   setup_slack_ps                    +2.8            +4.6           +34.1            +4.8           +12.6         not run            +4.7         not run
   hold_slack_ps                    +13.2           +13.1           +13.6           +10.4           +11.3         not run           +13.0         not run
   standard cells                   31924           32791           34196           34216            7872            8379            8339            8453
   SLVT share                       18.5%            5.2%           15.9%            7.6%            0.2%            1.7%            0.8%            0.7%
   hold buffers                      2854            3484            3312            3077             953            1292            1419            1247

Where this leaves the target
----------------------------

=============  ===========  ==========  ======  =====================
level          release 1.1  this run    change  bound (max)
=============  ===========  ==========  ======  =====================
band base      21.217 mW    19.832 mW   -6.5%   19.09 mW: missed
band profile   21.334 mW    19.762 mW   -7.4%   19.20 mW: missed
top base       4.738 mW     4.588 mW    -3.2%   4.26 mW: missed
top profile    4.953 mW     4.530 mW    -8.5%   4.45 mW: missed
=============  ===========  ==========  ======  =====================

What the next attempt works on, from these tables: at the band, the repair
and hold buffers that rose by 0.46 mW (how much of it the 12 ps tighter
``-max`` budgets caused, and how much the table flags' early gated branch),
and the LVT flops and clock buffers (10.3 mW of the band's LVT cells); at
the top, the tree builder's delay buffers, 44 more once the band's port
registers sat later. Both follow from the band's clock tree,
so the band's port-register latency is the first thing to bring back.
