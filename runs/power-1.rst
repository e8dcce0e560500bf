power-1: where the full-load power goes, release 1.1
====================================================

Question: where does each level's full-load power go in release 1.1, and
how much of it can each lever of the power recovery reach at most?

What was run: ``scripts/power_record.py`` (committed with this record), with
``openroad -python``, on the sign-off folders of the release 1.1 run of
2c8de18 (``runs/release-1.1.rst``, section "Third run"): band-base-20,
band-profile-6, demb-base-23 and demb-profile-6. Sign-off's power check was
not run again: its reports of the release run were still in that run's
folders, and the script reads them (``report.json``, ``power/instances.tsv``,
``activity/activity.tcl`` and ``layout/final.odb``). The power is sign-off's:
the typical corner, the bench's workload (``test=workload``) from
``frames_start_ns`` to ``frames_end_ns``, every pin annotated from the
simulation.

``cell_power_mw`` is ``power_mw - macro_power_mw``, the goal that the
specification now records. The script adds the standard cells' rows of
``instances.tsv`` and stops unless their sum is within 1% of it; it matched
to 0.001 mW at all four levels.

How the script splits the power
-------------------------------

* Role, by instance name and cell, the first that matches: clock tree and
  gates (``clkbuf*``, ``clktrim*``, ``clkbal*`` and every ICG), registers
  (scan flops and lockup latches), spares, the port-latency plan's delay
  buffers (``delaybuf*``: the tree builder's delay buffers, CTS-0036, with
  which it balances branches, at the top the registers against the bands'
  clock pins), hold buffers (``hold*``), port buffers
  (``portbuf*``, ``input*``, ``output*``), other repair buffers
  (``place*``, ``rebuffer*``, ``split*``, ``wire*``, ``max*``, ``load*``),
  ties, and the rest as logic.
* Unit: the kept module at the top (``u_stitch/...``); in the band, which
  is synthesized flat, a register's name names its unit (``u_cmul0.``), and
  a cell of logic takes the unit of the registers that it drives, found
  forward through logic. "band glue" and "top glue" are registers and
  logic of ``demb_band`` and ``demb`` themselves.
* Idle registers: clock pin at the full clock rate in the workload, output
  toggling in under 1% of cycles.
* The reach of a lever is the power of the cells it can act on, an upper
  bound and not a saving: clock gating reaches the idle registers and their
  share of the tree (the tree's power times their share of the registers);
  power recovery reaches logic, port buffers and other repair buffers;
  threshold swaps reach the SLVT cells.

Reading
-------

==========  ========  ==========  ==========  ====  ======  ====  =====
level       power_mw  macro_mw    cell_mw     clk   seq     comb  leak
==========  ========  ==========  ==========  ====  ======  ====  =====
band base   42.780    21.563      21.217      3.49  6.38    11.35 0.59
band prof.  42.899    21.564      21.334      3.54  6.36    11.43 0.59
demb base   192.802   188.064     4.738       1.37  1.46    1.91  0.78
demb prof.  193.016   188.063     4.953       1.38  1.46    2.11  0.78
==========  ========  ==========  ==========  ====  ======  ====  =====

(clk, seq and comb are sign-off's clock, sequential and combinational
groups; leak its leakage part, all in mW; the top's combinational group and
its leakage take in its SRAMs' wrappers' cells.)

Band, 21.2 mW of cells:

1. Registers: 6.38 mW (30%), nearly all in the clock pin's internal power
   of 3,093 SDFHx1 flops; 2,881 of them see the clock in every cycle.
   **515 of those in** ``u_table`` **are idle at full load** (0.73 mW): the
   512 ``loaded`` flags. Each flag had an enable of its own
   (``loaded[write_word] <= 1``), so no clock gate could take them; they
   change only while the table is written. 186 more idle registers
   (0.26 mW) were not looked into further.
2. Clock tree: 3.36 mW (16%): 184 BUFx12 inner buffers (1.87 mW), 93 BUFx8
   leaves (1.12 mW), 20 BUFx12 roots of gate branches, 58 gates.
3. Logic: 8.90 mW (42%), by unit ``u_limiter`` 5.2, ``u_cmul0`` and
   ``u_cmul1`` 4.0 each (their registers included). Its cells run at full
   activity; power recovery can only downsize them or raise their
   threshold.
4. Repair buffers: 1.62 mW (865 cells, mostly LVT ``place*`` buffers from
   the placement repair), hold buffers 0.68 mW (2,854 BUFx2_R, 0.24 uW
   each on average), port-latency delay buffers
   0.13 mW.
5. Threshold voltage: SLVT 5,897 cells (18.5% of cells) draw 3.44 mW;
   LVT, which carries the flops and the tree, 11.8 mW.

Top, 4.74 mW of cells (the bands and SRAMs are its macros):

1. Registers 1.46 mW (31%): **316 of 1,046 are idle at full load in the
   four configuration stages** (0.45 mW): the forward bus (45 flops a
   stage) was loaded in every cycle though the band reads it only with a
   request, and the read data (32 a stage) is loaded with zero while no
   acknowledge comes. 166 in ``u_stitch`` (written flags, frame numbers)
   were not changed.
2. Clock tree and gates 1.13 mW (24%), port buffers 0.68 mW (14%; the
   output buffers drive the chip-level load), hold buffers 0.40 mW (953),
   delay buffers 0.21 mW, logic 0.75 mW.

What the levers can reach at most (band base, top base): clock gating of
the idle registers 1.75 and 1.03 mW; power recovery 10.7 and 2.0 mW; the
clock tree itself 3.36 and 1.13 mW; hold buffers 0.68 and 0.40 mW; SLVT
swaps 3.44 and 0.03 mW. The 10% target is 2.12 mW at the band and 0.47 mW
at the top.

The script's output, each level
-------------------------------

band-base-20
~~~~~~~~~~~~

::

   band: sign-off folder of band-base-20 (release 1.1 run of 2c8de18)
   sign-off figures: power_mw 42.780, macro_power_mw 21.563, cell_power_mw 21.217
     parts: internal 16.051, switching 8.135, leakage 0.594 mW
     groups: clock 3.486, sequential 6.382, combinational 11.349, macro 21.563 mW
   instances.tsv: standard cells 21.217 mW in 31924 cells (sign-off cell_power_mw 21.217, difference -0.000)

   by role: cells, internal, switching, leakage, total mW, share
     logic                           24015    5.060    3.768   0.067    8.895  41.9%
     registers                        3093    5.395    0.979   0.008    6.382  30.1%
     clock tree and gates              375    1.710    1.649   0.001    3.360  15.8%
     other repair buffers              865    0.263    1.355   0.001    1.619   7.6%
     hold buffers                     2854    0.467    0.216   0.000    0.682   3.2%
     port buffers                      201    0.041    0.110   0.000    0.152   0.7%
     port-latency delay buffers         15    0.100    0.026   0.000    0.127   0.6%
     spares                            504    0.000    0.000   0.000    0.000   0.0%
     ties                                2    0.000    0.000   0.000    0.000   0.0%

   by unit: cells, total mW, share (flat logic by the registers it drives)
     u_limiter                        9785    5.429  25.6%
     u_cmul1                          6719    4.376  20.6%
     u_cmul0                          6728    4.335  20.4%
     clock tree                        375    3.360  15.8%
     band glue                        3524    2.677  12.6%
     u_table                          3337    0.767   3.6%
     output ports                      196    0.145   0.7%
     u_input                           100    0.043   0.2%
     u_ctrl                            217    0.036   0.2%
     u_table.u_bank0_lo.u_ram           58    0.025   0.1%
     u_table.u_bank0_hi.u_ram           21    0.010   0.0%
     u_table.u_bank1_hi.u_ram          227    0.007   0.0%
     u_table.u_bank1_lo.u_ram          127    0.006   0.0%
     spares                            504    0.000   0.0%
     unreached                           6    0.000   0.0%

   by threshold voltage: cells, total mW, share
     LVT                              5478   11.830  55.8%
     RVT                             20549    5.944  28.0%
     SLVT                             5897    3.443  16.2%

   registers idle at full load (clock at the full rate, output under 1% of cycles): count, mW
     u_table                           515    0.727
     band glue                          93    0.131
     u_limiter                          42    0.059
     u_ctrl                             20    0.028
     u_input                            13    0.018
     u_cmul1                             9    0.013
     u_cmul0                             9    0.013

   20 largest consumers: mW, cell, role, unit
      0.0254 clkbuf_2_1_0_clk_gated                             BUFx16f_ASAP7_75t_L      clock tree and gates         clock tree
      0.0249 clkbuf_1_0__f__26120_                              BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0223 clkbuf_0__26124_                                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0198 clkbuf_2_0_0_clk_gated                             BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0192 clkbuf_2_3_0_clk_gated                             BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0183 clkbuf_1_1__f__26120_                              BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0173 clkbuf_0__26128_                                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0172 clkbuf_0__26126_                                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0171 clkbuf_2_2_0_clk_gated                             BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0166 clkbuf_0__26130_                                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0166 clkbuf_0__26131_                                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0165 clkbuf_0__26129_                                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0157 clkbuf_0__26122_                                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0157 clkbuf_0__26123_                                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0156 clkbuf_1_0__f__26121_                              BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0152 clkbuf_3_5__f_clk_core_root_regs                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0151 clkbuf_1_0__f__26125_                              BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0150 clkbuf_1_0__f__26127_                              BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0149 clkbuf_leaf_9__26120_                              BUFx8_ASAP7_75t_L        clock tree and gates         clock tree
      0.0148 clkbuf_1_1__f__26125_                              BUFx12_ASAP7_75t_L       clock tree and gates         clock tree

   reach of each lever (upper bound, the power of the cells it can act on): mW, share of cell power
     clock gating of idle registers (their power and their share of the tree)       1.751   8.3%
     power recovery: logic and repair buffers                                      10.666  50.3%
     clock tree and gates                                                           3.360  15.8%
     hold buffers                                                                   0.682   3.2%
     SLVT cells (threshold-voltage swap)                                            3.443  16.2%
     other repair buffers (port budgets among them)                                 1.619   7.6%
   PASS power record

band-profile-6
~~~~~~~~~~~~~~

::

   band: sign-off folder of band-profile-6 (release 1.1 run of 2c8de18)
   sign-off figures: power_mw 42.899, macro_power_mw 21.564, cell_power_mw 21.334
     parts: internal 16.132, switching 8.176, leakage 0.590 mW
     groups: clock 3.539, sequential 6.364, combinational 11.432, macro 21.564 mW
   instances.tsv: standard cells 21.334 mW in 34196 cells (sign-off cell_power_mw 21.334, difference -0.000)

   by role: cells, internal, switching, leakage, total mW, share
     logic                           25322    5.048    3.751   0.061    8.860  41.5%
     registers                        3481    5.401    0.954   0.009    6.364  29.8%
     clock tree and gates              468    1.690    1.653   0.002    3.344  15.7%
     other repair buffers              883    0.261    1.382   0.002    1.645   7.7%
     hold buffers                     3312    0.521    0.251   0.000    0.773   3.6%
     port-latency delay buffers         23    0.154    0.041   0.000    0.195   0.9%
     port buffers                      201    0.041    0.111   0.000    0.152   0.7%
     spares                            504    0.000    0.000   0.000    0.000   0.0%
     ties                                2    0.000    0.000   0.000    0.000   0.0%

   by unit: cells, total mW, share (flat logic by the registers it drives)
     u_limiter                        9784    5.437  25.5%
     u_cmul1                          6787    4.398  20.6%
     u_cmul0                          6680    4.331  20.3%
     clock tree                        468    3.344  15.7%
     band glue                        4383    2.760  12.9%
     u_table                          3396    0.761   3.6%
     output ports                      197    0.139   0.7%
     u_ctrl                           1436    0.064   0.3%
     u_input                            96    0.042   0.2%
     u_table.u_bank0_lo.u_ram           90    0.025   0.1%
     u_table.u_bank1_hi.u_ram          187    0.011   0.1%
     u_table.u_bank1_lo.u_ram          137    0.010   0.0%
     u_table.u_bank0_hi.u_ram           27    0.009   0.0%
     unnamed                            18    0.002   0.0%
     spares                            504    0.000   0.0%
     unreached                           6    0.000   0.0%

   by threshold voltage: cells, total mW, share
     LVT                              6061   11.933  55.9%
     RVT                             22714    6.198  29.1%
     SLVT                             5421    3.203  15.0%

   registers idle at full load (clock at the full rate, output under 1% of cycles): count, mW
     u_table                           515    0.727
     band glue                          84    0.119
     u_limiter                          42    0.059
     u_ctrl                             33    0.047
     u_input                            13    0.018
     u_cmul0                             9    0.013
     u_cmul1                             9    0.013

   20 largest consumers: mW, cell, role, unit
      0.0232 clkbuf_2_1_0_clk_gated                             BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0226 clkbuf_0__27899_                                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0224 clkbuf_1_0__f__27904_                              BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0220 clkbuf_0__27893_                                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0211 clkbuf_2_3_0_clk_gated                             BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0202 clkbuf_2_2_0_clk_gated                             BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0185 clkbuf_0__27895_                                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0183 clkbuf_1_1__f__27904_                              BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0180 clkbuf_1_0__f__27896_                              BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0173 clkbuf_0__27897_                                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0164 clkbuf_0__27898_                                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0160 clkbuf_0__27906_                                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0160 clkbuf_0__27892_                                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0158 clkbuf_leaf_0__27896_                              BUFx8_ASAP7_75t_L        clock tree and gates         clock tree
      0.0158 clkbuf_root                                        BUFx16f_ASAP7_75t_L      clock tree and gates         clock tree
      0.0157 clkbuf_0__27891_                                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0152 clkbuf_1_0__f__27894_                              BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0151 clkbuf_1_1__f__27894_                              BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0149 clkbuf_leaf_8__27896_                              BUFx8_ASAP7_75t_L        clock tree and gates         clock tree
      0.0148 clkbuf_0_clk_core_root_regs                        BUFx12_ASAP7_75t_L       clock tree and gates         clock tree

   reach of each lever (upper bound, the power of the cells it can act on): mW, share of cell power
     clock gating of idle registers (their power and their share of the tree)       1.672   7.8%
     power recovery: logic and repair buffers                                      10.658  50.0%
     clock tree and gates                                                           3.344  15.7%
     hold buffers                                                                   0.773   3.6%
     SLVT cells (threshold-voltage swap)                                            3.203  15.0%
     other repair buffers (port budgets among them)                                 1.645   7.7%
   PASS power record

demb-base-23
~~~~~~~~~~~~

::

   demb: sign-off folder of demb-base-23 (release 1.1 run of 2c8de18)
   sign-off figures: power_mw 192.802, macro_power_mw 188.064, cell_power_mw 4.738
     parts: internal 5.092, switching 1.930, leakage 0.780 mW
     groups: clock 1.372, sequential 1.459, combinational 1.906, macro 188.064 mW
   instances.tsv: standard cells 4.738 mW in 7872 cells (sign-off cell_power_mw 4.738, difference -0.000)

   by role: cells, internal, switching, leakage, total mW, share
     registers                        1046    1.358    0.098   0.003    1.459  30.8%
     clock tree and gates              210    0.577    0.552   0.000    1.129  23.8%
     logic                            4222    0.429    0.321   0.002    0.752  15.9%
     port buffers                      699    0.161    0.518   0.001    0.679  14.3%
     hold buffers                      953    0.105    0.294   0.000    0.399   8.4%
     port-latency delay buffers         27    0.169    0.044   0.000    0.214   4.5%
     other repair buffers              588    0.032    0.073   0.001    0.106   2.2%
     spares                            126    0.000    0.000   0.000    0.000   0.0%
     ties                                1    0.000    0.000   0.000    0.000   0.0%

   by unit: cells, total mW, share (flat logic by the registers it drives)
     u_stitch                         4424    2.213  46.7%
     clock tree                        210    1.129  23.8%
     output ports                      409    0.490  10.3%
     top glue                          355    0.325   6.9%
     u_regs                            753    0.115   2.4%
     u_cfg_stage2                      220    0.113   2.4%
     u_cfg_stage3                      328    0.112   2.4%
     u_cfg_stage1                      270    0.112   2.4%
     u_cfg_stage0                      262    0.112   2.4%
     u_rst                              45    0.012   0.2%
     u_regport                         426    0.005   0.1%
     spares                            126    0.000   0.0%
     u_stitch/u_merge0.u_edge_odd.u_ram      1    0.000   0.0%
     u_band2                            12    0.000   0.0%
     u_band3                            20    0.000   0.0%
     u_band1                             4    0.000   0.0%
     unreached                           5    0.000   0.0%
     u_band0                             2    0.000   0.0%

   by threshold voltage: cells, total mW, share
     LVT                              3373    3.710  78.3%
     RVT                              4483    0.995  21.0%
     SLVT                               16    0.033   0.7%

   registers idle at full load (clock at the full rate, output under 1% of cycles): count, mW
     u_stitch                          166    0.230
     u_cfg_stage1                       79    0.112
     u_cfg_stage2                       79    0.112
     u_cfg_stage0                       79    0.112
     u_cfg_stage3                       79    0.112
     u_regs                             16    0.023
     u_rst                               8    0.011

   20 largest consumers: mW, cell, role, unit
      0.0225 clkbuf_1_1_0_clk_core_regs                         BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0204 clkbuf_2_0_0_clk_core_regs                         BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0201 clkbuf_2_2_0_clk_core_regs                         BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0197 u_regs/delaybuf_13_clk_core                        BUFx12_ASAP7_75t_L       port-latency delay buffers   u_regs
      0.0183 clkbuf_2_3_0_clk_core_regs                         BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0182 clkbuf_2_1_0_clk_core_regs                         BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0177 clkbuf_2_0_0_u_stitch/stitch_clk                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0174 clkbuf_2_1_0_u_stitch/stitch_clk                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0169 wire1724                                           BUFx12f_ASAP7_75t_SL     other repair buffers         top glue
      0.0165 clkbuf_1_0_1_clk_core                              BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0164 clkbuf_1_0_0_clk_core_regs                         BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0155 clkbuf_leaf_28_clk_core_regs                       BUFx16f_ASAP7_75t_L      clock tree and gates         clock tree
      0.0154 clkbuf_2_2_0_u_stitch/stitch_clk                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0153 clkbuf_1_1_1_clk_core                              BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0142 clkbuf_2_3_0_u_stitch/stitch_clk                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0128 wire1723                                           BUFx6f_ASAP7_75t_SL      other repair buffers         top glue
      0.0128 clkbuf_0_clk_core                                  BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0121 clkbuf_leaf_7_u_stitch/stitch_clk                  BUFx8_ASAP7_75t_L        clock tree and gates         clock tree
      0.0118 clkbuf_0_u_stitch/stitch_clk                       BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0118 clkbuf_0_clk_core_regs                             BUFx12_ASAP7_75t_L       clock tree and gates         clock tree

   reach of each lever (upper bound, the power of the cells it can act on): mW, share of cell power
     clock gating of idle registers (their power and their share of the tree)       1.257  26.5%
     power recovery: logic and repair buffers                                       1.537  32.4%
     clock tree and gates                                                           1.129  23.8%
     hold buffers                                                                   0.399   8.4%
     SLVT cells (threshold-voltage swap)                                            0.033   0.7%
     other repair buffers (port budgets among them)                                 0.106   2.2%
   PASS power record

demb-profile-6
~~~~~~~~~~~~~~

::

   demb: sign-off folder of demb-profile-6 (release 1.1 run of 2c8de18)
   sign-off figures: power_mw 193.016, macro_power_mw 188.063, cell_power_mw 4.953
     parts: internal 5.166, switching 2.069, leakage 0.781 mW
     groups: clock 1.384, sequential 1.460, combinational 2.109, macro 188.063 mW
   instances.tsv: standard cells 4.953 mW in 8339 cells (sign-off cell_power_mw 4.953, difference -0.000)

   by role: cells, internal, switching, leakage, total mW, share
     registers                        1046    1.358    0.099   0.003    1.460  29.5%
     clock tree and gates              197    0.560    0.557   0.000    1.118  22.6%
     logic                            4236    0.429    0.326   0.002    0.758  15.3%
     port buffers                      699    0.161    0.509   0.001    0.670  13.5%
     hold buffers                     1419    0.175    0.419   0.000    0.594  12.0%
     port-latency delay buffers         29    0.182    0.057   0.000    0.239   4.8%
     other repair buffers              586    0.039    0.074   0.001    0.114   2.3%
     spares                            126    0.000    0.000   0.000    0.000   0.0%
     ties                                1    0.000    0.000   0.000    0.000   0.0%

   by unit: cells, total mW, share (flat logic by the registers it drives)
     u_stitch                         4784    2.429  49.0%
     clock tree                        197    1.118  22.6%
     output ports                      411    0.489   9.9%
     top glue                          375    0.325   6.6%
     u_regs                            795    0.126   2.5%
     u_cfg_stage2                      235    0.113   2.3%
     u_cfg_stage3                      311    0.112   2.3%
     u_cfg_stage1                      288    0.112   2.3%
     u_cfg_stage0                      291    0.112   2.3%
     u_rst                              53    0.014   0.3%
     u_regport                         427    0.005   0.1%
     spares                            126    0.000   0.0%
     u_band2                            12    0.000   0.0%
     u_stitch/u_merge0.u_edge_odd.u_ram      1    0.000   0.0%
     u_band1                             7    0.000   0.0%
     u_band3                            19    0.000   0.0%
     unreached                           5    0.000   0.0%
     u_band0                             2    0.000   0.0%

   by threshold voltage: cells, total mW, share
     LVT                              3392    3.720  75.1%
     RVT                              4880    1.189  24.0%
     SLVT                               67    0.043   0.9%

   registers idle at full load (clock at the full rate, output under 1% of cycles): count, mW
     u_stitch                          166    0.230
     u_cfg_stage2                       79    0.112
     u_cfg_stage1                       79    0.112
     u_cfg_stage3                       79    0.112
     u_cfg_stage0                       79    0.112
     u_regs                             16    0.023
     u_rst                               8    0.011

   20 largest consumers: mW, cell, role, unit
      0.0224 clkbuf_leaf_28_clk_core_regs                       BUFx16f_ASAP7_75t_L      clock tree and gates         clock tree
      0.0214 u_regs/delaybuf_5_clk_core                         BUFx12_ASAP7_75t_L       port-latency delay buffers   u_regs
      0.0205 clkbuf_2_0_0_clk_core_regs                         BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0200 clkbuf_1_1_0_clk_core_regs                         BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0194 clkbuf_2_1_0_clk_core_regs                         BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0191 clkbuf_2_3_0_clk_core_regs                         BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0187 clkbuf_2_0_0_u_stitch/stitch_clk                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0187 u_regs/delaybuf_14_clk_core                        BUFx12_ASAP7_75t_L       port-latency delay buffers   u_regs
      0.0179 clkbuf_2_2_0_clk_core_regs                         BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0173 clkbuf_2_1_0_u_stitch/stitch_clk                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0169 clkbuf_1_0_1_clk_core                              BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0169 wire1728                                           BUFx12f_ASAP7_75t_SL     other repair buffers         top glue
      0.0161 clkbuf_2_2_0_u_stitch/stitch_clk                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0149 clkbuf_1_1_1_clk_core                              BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0142 clkbuf_2_3_0_u_stitch/stitch_clk                   BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0139 clkbuf_1_0_0_clk_core_regs                         BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0129 clkbuf_leaf_8_clk_core_regs                        BUFx8_ASAP7_75t_L        clock tree and gates         clock tree
      0.0126 clkbuf_0_clk_core                                  BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0124 clkbuf_0_clk_core_regs                             BUFx12_ASAP7_75t_L       clock tree and gates         clock tree
      0.0122 clkbuf_leaf_6_u_stitch/stitch_clk                  BUFx8_ASAP7_75t_L        clock tree and gates         clock tree

   reach of each lever (upper bound, the power of the cells it can act on): mW, share of cell power
     clock gating of idle registers (their power and their share of the tree)       1.251  25.3%
     power recovery: logic and repair buffers                                       1.542  31.1%
     clock tree and gates                                                           1.118  22.6%
     hold buffers                                                                   0.594  12.0%
     SLVT cells (threshold-voltage swap)                                            0.043   0.9%
     other repair buffers (port budgets among them)                                 0.114   2.3%
   PASS power record
