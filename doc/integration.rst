Integration of demb
===================

``demb`` is a hard macro of 200.88 x 356.40 um in ASAP7, routed on M1 to M7,
that de-embeds one oscilloscope channel at 1.125 GHz. It holds four copies of
the hardened band ``demb_band`` (153.36 x 76.68 um, four 256x64 SRAMs each),
stacked on its west side with band 0 to the south, and six 32x46 edge SRAMs
in its east column. The chip places one ``demb`` for each channel.

Two revisions are delivered, ``base`` and ``profile``, and the ``REVISION``
register tells them apart. The profile revision must keep the base's outline,
pins and pin order, SRAM placement and power grid, so that either can be
placed in the same footprint. Its sign-off configuration compares the first
three with the base's routed database, and the project's frozen check
(``make check-frozen``) the other two. Every figure here comes from the
base revision, runs band-base-20 (the band) and demb-base-23 (the top) of
the release run of 2c8de18 (the project overview, section Releases). Tables marked
generated are printed from those runs' databases, final reports, netlists and
chain records by ``scripts/integration_tables.py``, which also replaces them
here when newer runs are taken (option ``--update``).

Delivered views
---------------

``make views`` writes the views of both levels into ``build/handoff/base``,
and ``make views VARIANT=profile`` into ``build/handoff/profile``. The band's
views are needed only for flat timing of the whole macro.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``demb.gds``, ``demb_band.gds``
     - layout; ``demb.gds`` contains the bands' layout
   * - ``demb.lef``, ``demb_band.lef``
     - abstract, with the occupied layers blocked
   * - ``demb.v``, ``demb_band.v``
     - final netlist; in ``demb.v`` the bands are instances of ``demb_band``
   * - ``demb_SS.lib``, ``demb_TT.lib``, ``demb_FF.lib`` and the same for
       ``demb_band``
     - timing model of the functional mode, one corner each
   * - ``demb_SS.spef``, ``demb_TT.spef``, ``demb_FF.spef`` and the same for
       ``demb_band``
     - parasitics of the level's own nets, extracted for each corner
   * - ``demb_func_SS.sdc``, ``demb_shift_SS.sdc`` and so on, for each mode
       and corner, and the same for ``demb_band``
     - the level's constraints, standing alone

Each timing model is written in an OpenROAD session of its own corner, since
with several corners loaded every model gets the slow corner's
clock-to-output. The models are written from the functional constraints
without a driving cell on the inputs, because ``write_timing_model`` counts
the clock port's driving cell into every arc (25 ps). The kit has one set of
extraction rules, so the three parasitics files carry the same resistance and
capacitance, and the corner lies in the Liberty.

The project's constraints count each port budget from the clock pin of the
register nearest the mean clock arrival, through a procedure of the sign-off
tool. The hand-off constraints replace that reference by the register's
clock arrival at their corner (late for ``-max``, early for ``-min``), which
is added to each input delay and taken from each output delay. Their header
states the arrivals, and they propagate the clocks through the routed tree.
The arrivals differ by corner, so there is one file for each mode and
corner. Read back alone, every file gives the slack of the project's
constraints, over all paths and over the input and output paths, within
0.1 ps at both levels (runs band-base-13 and demb-base-14), and the view
build stops on a difference of more than 0.2 ps.

Pins
----

Every signal pin is on the die edge. The band ports are on M4 on the west
and east edges, beside the band they serve, and the register port, clocks,
resets and scan ports are on M5 along the south edge.

.. list-table:: Pins of demb by edge (generated, demb-base-23)
   :header-rows: 1
   :widths: 30 12 10 10 38

   * - Port
     - Direction
     - Edge
     - Layer
     - Position along the edge (um)
   * - ``in_data[255:0]``
     - input
     - west
     - M4
     - 14.51 to 353.77
   * - ``in_valid[3:0]``
     - input
     - west
     - M4
     - 50.75 to 316.43
   * - ``in_sof[3:0]``
     - input
     - west
     - M4
     - 51.85 to 317.53
   * - ``reg_req``
     - input
     - south
     - M5
     - 7.16
   * - ``reg_we``
     - input
     - south
     - M5
     - 8.46
   * - ``reg_addr[15:0]``
     - input
     - south
     - M5
     - 9.80 to 29.82
   * - ``reg_wdata[31:0]``
     - input
     - south
     - M5
     - 31.16 to 72.49
   * - ``reg_ack``
     - output
     - south
     - M5
     - 73.79
   * - ``reg_rdata[31:0]``
     - output
     - south
     - M5
     - 75.13 to 116.46
   * - ``cfg_rst_n``
     - input
     - south
     - M5
     - 117.80
   * - ``clk_cfg``
     - input
     - south
     - M5
     - 119.15
   * - ``clk_core``
     - input
     - south
     - M5
     - 120.49
   * - ``core_rst_n``
     - input
     - south
     - M5
     - 121.79
   * - ``scan_en``
     - input
     - south
     - M5
     - 123.13
   * - ``test_mode``
     - input
     - south
     - M5
     - 124.48
   * - ``scan_in[27:0]``
     - input
     - south
     - M5
     - 125.82 to 161.82
   * - ``scan_out[27:0]``
     - output
     - south
     - M5
     - 163.12 to 199.12
   * - ``out_data[287:0]``
     - output
     - east
     - M4
     - 14.46 to 351.80
   * - ``out_valid[3:0]``
     - output
     - east
     - M4
     - 87.13 to 352.81
   * - ``out_sof[3:0]``
     - output
     - east
     - M4
     - 88.14 to 353.82

A budget counts from the clock edge at the register of ``demb`` nearest the
mean arrival of its clock. An input budget is the time after that edge by
which the chip's data has reached the pin, and an output budget is the time
before the next edge that the chip's own path from the pin may take. Every
budget assumes a ``BUFx2_ASAP7_75t_R`` driving each input, clocks included,
and a load of 10 fF on each output. Both modes are timed at SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Ports
     - Clock
     - func, max and min (ps)
     - shift, max and min (ps)
   * - ``in_data``, ``in_valid``, ``in_sof`` (in)
     - ``clk_core``
     - 400, 0
     - 4,000, 0
   * - ``out_data``, ``out_valid``, ``out_sof`` (out)
     - ``clk_core``
     - 445, 0
     - 4,000, 0
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` (in),
       ``reg_ack``, ``reg_rdata`` (out)
     - ``clk_cfg``
     - 4,000, 0
     - 4,000, 0
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``clk_cfg``
     - 4,000, 0
     - 4,000, 0
   * - every other ``scan_in``, ``scan_out``
     - ``clk_core``
     - 100, 0 (held static by the chip)
     - 4,000, 0
   * - ``core_rst_n``
     - ``clk_core``
     - asynchronous, at most 889 inside ``demb``
     - 4,000, 0
   * - ``cfg_rst_n``
     - ``clk_cfg``
     - asynchronous, at most 889 inside ``demb``
     - 4,000, 0
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1

Clocks
------

``clk_core`` runs at 889 ps in functional mode and ``clk_cfg`` at 10 ns. The
two are asynchronous. Every signal that crosses between them passes a
two-flop synchronizer or is held while a synchronized flag travels. In shift
mode both run at 10 ns. The constraints give 27 ps of setup and 8 ps of
hold uncertainty on both clocks. Both enter on the south edge and are
buffered inside ``demb``. The timing models carry the insertion in their
clock-to-output and setup arcs, so the chip's clock tree needs no latency
setting for the macro.

.. list-table:: Clock entry and insertion at the registers (generated, demb-base-23 and band-base-20)
   :header-rows: 1
   :widths: 10 18 22 20 20 10

   * - Clock
     - Level
     - Pin (um)
     - SS mean, least to greatest (ps)
     - FF mean, least to greatest (ps)
     - Registers
   * - ``clk_cfg``
     - demb (demb-base-23)
     - M5 at 119.15, 0.12
     - 153.9 (147.0 to 161.9)
     - 86.5 (83.4 to 90.9)
     - 90
   * - ``clk_core``
     - demb (demb-base-23)
     - M5 at 120.49, 0.12
     - 529.3 (502.3 to 575.2)
     - 339.5 (322.3 to 373.4)
     - 947
   * - ``clk_core``
     - band (band-base-20)
     - M4 at 153.24, 38.36
     - 279.6 (257.2 to 310.3)
     - 168.5 (152.1 to 198.6)
     - 3057

The band's row is measured from its own clock pin. The top's registers are
meant to be clocked within 20 ps of each band's pin arrival plus the band's
insertion, at SS and FF. The top is balanced against the mean arrival at each
band's port registers, which is kept with the band's views; the final report
of each top run (``6_final_clock.rpt``) gives the figure.

Resets
------

Each reset pin passes two flip-flops of its own clock, so its domain enters
and leaves reset on a clock edge. The clock must run while the reset is low.

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 44

   * - Reset
     - Domain
     - Shortest low pulse
     - After release
   * - ``core_rst_n``
     - ``clk_core``
     - 4 cycles (3.56 ns)
     - the first pair accepted is the one on ``in_data`` at the sixth rising
       edge of ``clk_core``
   * - ``cfg_rst_n``
     - ``clk_cfg``
     - 4 cycles (40 ns)
     - a request raised in the first ``clk_cfg`` cycle out of reset, or later,
       is performed once

Both pins are asynchronous in functional mode, and the path from each pin to
its synchronizer is bounded at 889 ps. With ``test_mode`` high the pins act
directly on the registers and are timed as inputs of their clock. The exact
behaviour of each reset, alone and during a transfer, is given in the
interface specification, section Resets.

Registers
---------

Registers are reached through a four-phase port on ``clk_cfg``
(``reg_req``, ``reg_ack``). The transfer protocol, the register map, the
access rules and the outcome of requests that meet are defined in the
interface specification, sections Register port, Register map and Where
requests meet. ``REVISION`` at address 0x0001 reads 0 in the base revision
and 0x1001 in the profile revision, whose 16 profile entries per band are
written through ``PROFILE_ALL[j]`` and ``PROFILE[j]``.

Scan
----

In shift mode ``scan_en`` and ``test_mode`` are 1, every clock gate is open
and both clocks run at 10 ns. ``scan_in[n]`` starts chain n and
``scan_out[n]`` ends it. Chains 0 to 2 hold the top's ``clk_core`` registers,
chain 3 its ``clk_cfg`` registers, and chain 4 + 6b + k is chain k of band b.
Each chain stays in one clock domain, so no chain needs a lockup latch. The
kit's scan flop has only an inverting output, so a chain with an odd number of
inversions delivers its data inverted, as the table shows. Shifting through
every chain was simulated on the routed netlists, 6 of 6 band chains and 28
of 28 top chains (runs band-base-20 and demb-base-23).

.. list-table:: Scan chains, from ``scan_in[n]`` to ``scan_out[n]`` (generated, demb-base-23 and band-base-20)
   :header-rows: 1
   :widths: 10 16 9 7 8 25 25

   * - n
     - Registers of
     - Clock
     - Length
     - Polarity at the output
     - First register
     - Last register
   * - 0
     - demb
     - ``clk_core``
     - 315
     - inverted
     - ``u_rst/u_core_sync.meta$_DFF_P_``
     - ``u_cfg_stage1/band_req$_SDFF_PN0_``
   * - 1
     - demb
     - ``clk_core``
     - 316
     - true
     - ``u_cfg_stage1/band_wdata[15]$_DFF_P_``
     - ``u_cfg_stage3/cfg_ack$_SDFF_PN0_``
   * - 2
     - demb
     - ``clk_core``
     - 316
     - true
     - ``u_stitch/u_merge1.written[12]$_SDFF_PN0_``
     - ``u_stitch/out_data[287]$_SDFF_PN0_``
   * - 3
     - demb
     - ``clk_cfg``
     - 90
     - true
     - ``u_regport/held_addr[1]$_DFFE_PP_``
     - ``u_regport/request$_SDFFE_PN0P_``
   * - 4, 10, 16, 22
     - ``u_band0``, ``u_band1``, ``u_band2``, ``u_band3`` chain 0
     - ``clk_core``
     - 509
     - inverted
     - ``data_e0[9]$_DFFE_PP_``
     - ``data_e0[14]$_DFFE_PP_``
   * - 5, 11, 17, 23
     - ``u_band0``, ``u_band1``, ``u_band2``, ``u_band3`` chain 1
     - ``clk_core``
     - 510
     - true
     - ``u_limiter.g_lane[1].product_a_e7[8]$_DFFE_PP_``
     - ``u_limiter.g_lane[0].a_e6[3]$_DFFE_PP_``
   * - 6, 12, 18, 24
     - ``u_band0``, ``u_band1``, ``u_band2``, ``u_band3`` chain 2
     - ``clk_core``
     - 509
     - inverted
     - ``bin_pipe[0][210]$_DFFE_PP_``
     - ``bin_pipe[0][253]$_DFFE_PP_``
   * - 7, 13, 19, 25
     - ``u_band0``, ``u_band1``, ``u_band2``, ``u_band3`` chain 3
     - ``clk_core``
     - 510
     - true
     - ``u_cmul0.im_im_e9[58]$_DFFE_PP_``
     - ``u_limiter.g_lane[1].a_e4[4]$_SDFFCE_PP0P_``
   * - 8, 14, 20, 26
     - ``u_band0``, ``u_band1``, ``u_band2``, ``u_band3`` chain 4
     - ``clk_core``
     - 509
     - inverted
     - ``u_limiter.g_lane[1].m_e3[1]$_DFFE_PP_``
     - ``u_table.u_bank0_hi.wdata[37]$_DFFE_PP_``
   * - 9, 15, 21, 27
     - ``u_band0``, ``u_band1``, ``u_band2``, ``u_band3`` chain 5
     - ``clk_core``
     - 510
     - true
     - ``u_table.u_bank0_hi.wdata[19]$_DFFE_PP_``
     - ``u_table.loaded[51]$_SDFFE_PP0P_``

The band chains' registers are named inside the band. The order of every
register in a chain is in the chain record that the scan stage of the flow
writes for each level.

Power
-----

``VDD`` and ``VSS`` are the top's M7 straps, which run over the full height
of the die. The chip's grid must join every strap of both nets from above,
on each net's pitch.

.. list-table:: Supply pins of demb (generated, demb-base-23)
   :header-rows: 1
   :widths: 10 10 8 8 10 10 20 24

   * - Pin
     - Use
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First strap at x (um)
     - Extent in y (um)
   * - ``VDD``
     - power
     - M7
     - 37
     - 0.54
     - 5.40
     - 3.54
     - 1.07 to 355.33
   * - ``VSS``
     - ground
     - M7
     - 37
     - 0.54
     - 5.40
     - 2.81
     - 1.07 to 355.33

Below M7 the top's grid has M5 and M6 straps and M1 and M2 rails, rings
around the edge SRAMs, and vias from M7 to each band's M6 supply pins. The
static drop may reach 2% of the 0.63 V supply, shared as 0.8% in a band and
1.2% at the top. The sign-off analysis feeds every M7 strap directly, so the
drop in the chip's own grid down to the M7 straps is not part of the 2%. The top draws
192.8 mW at full load in the functional workload, with each band counted at
44.0 mW (sign-off of demb-base-23).

Placed instances
----------------

Standard cells are every placed cell other than fill and tap cells.

.. list-table:: Placed instances, fill left out (generated, demb-base-23 and band-base-20)
   :header-rows: 1
   :widths: 34 18 18 15 15

   * - Level
     - Standard cells
     - Tap cells
     - SRAMs
     - Bands
   * - band (band-base-20)
     - 31,924
     - 2,044
     - 4
     - -
   * - demb, own (demb-base-23)
     - 7,872
     - 6,611
     - 6
     - 4
   * - all, demb and 4 bands
     - 135,568
     - 14,787
     - 22
     - 4

The requirements estimate about 118,000 cells with 22 SRAMs. The base
revision places 135,568 standard cells in all, spare cells included, 15%
more, and its synthesized
netlists hold 112,623 logic cells over both levels, buffers and ties aside
(sign-off of demb-base-14; not counted again on the final runs). The profile revision adds about 1,760 cells to
each band at synthesis (run band-profile-segments).

Open items
----------

The misses that reach the chip are listed here with their runs; the project
overview (Malachite-DEMB), section Open items, gives them all.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Figure
     - Effect on integration
   * - static drop at the top in the sign-off command's analysis
     - 1.391% on VDD at ``u_band3`` (demb-base-23, as in demb-base-19 to -22
       and demb-profile-3), limit 1.2%
     - the analysis attaches each band's current at one node per pin strap;
       the project's own analysis with the current spread over the via
       arrays reads 0.031% (``make top-drop``); the chip's own analysis
       should attach the bands as the layout joins them
   * - setup margin at SS across the hierarchy
     - +0.2 ps (base) in flat timing of demb-base-23 with band-base-20; hold
       at FF +12.6 ps
     - met, but with almost no margin for the chip's own clock skew at the
       top's clock pin
