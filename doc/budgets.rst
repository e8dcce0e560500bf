Budget notes
============

The band (``demb_band``) is hardened once and placed four times. It is timed
on its own against port budgets taken from the top's, and its outline is
sized from the first synthesis, before any routed run. Both follow the
Malachite-DEMB specification, sections Timing and Floorplan.

Port budgets
------------

Every band budget counts from the mean clock arrival at the band's
registers, on ``clk_core`` (889 ps, 27 ps setup uncertainty). The top
balances its own registers to each band's pin arrival plus insertion within
20 ps, so that remaining offset is added to every band budget. Stage delays
are at SS (LVT, 0.63 V, 100 C): a BUFx4 driving 100 um of M5 takes about
75 ps with the wire, and a flop's clock-to-output is about 70 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - max (ps)
     - min (ps)
     - derivation
   * - ``in_*``
     - 470
     - -10
     - The top's 400 ps input budget, plus 50 ps for the west-strip port
       buffer and its wire to the band pin, plus the 20 ps offset.
       The minimum is the top's 0 ps plus 10 ps of buffer at FF, less the
       offset.
   * - ``out_*``
     - 360
     - -70 (``out_data``), -55 (``out_valid``, ``out_sof``)
     - The top's merge logic ahead of its E13 register: 50 ps of wire and
       buffer, 200 ps for the 18-bit add, 60 ps to saturate and select,
       30 ps of setup, plus the offset. A minimum output delay is the
       shortest path outside less the capture's hold, less the offset, since
       a capture clocked up to 20 ps after the band's mean needs the data
       held that much longer. The shortest captures are the edge SRAMs
       (``sram_32x46``, 50 ps of hold in its Liberty view at every corner):
       ``out_data`` of bands 1 to 3 reaches their write data by wire alone
       (0 - 50 - 20 = -70 ps), and ``out_valid`` and ``out_sof`` reach their
       enable and address through two gates, at least 15 ps at FF
       (15 - 50 - 20 = -55 ps). The top's registers need less: 15 ps of
       select path less 5 ps of hold, less the offset (-10 ps).
       ``out_valid`` also feeds the enable of the stitcher's root clock
       gate, which is clocked about 250 ps before the top's registers, and
       the maximum does not cover that path. With the top's enable logic
       of demb-base-29 it has 12.0 ps of slack at SS in sign-off (from
       ``u_band2/out_valid``), where band-base-25 sends ``out_valid``
       409 ps after the band's mean, whereas the budget allows 502 ps.
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``core_rst_n``
     - 350
     - 0
     - The top's register (70 ps) and its fan-out wires up the east column
       to band 3 (about 340 um, 255 ps repeated), plus the offset, rounded
       up. The minimum is left at 0 ps.
   * - ``cfg_ack``, ``cfg_rdata``
     - 370
     - 0
     - The same 340 um back to the south strip (255 ps), a 4:1 read select
       (60 ps), setup (30 ps) and the offset, rounded up.

In shift mode every port has 4 ns each way on a 10 ns clock, as at the top.
The scan ports carry data only in shift mode. In functional mode they are
timed on the configuration budget (350 ps in, 370 ps out), so that every
endpoint stays constrained. At the top, the scan ports of chains 0 to 2 and
4 to 27 are timed in functional mode on 100 ps each way, since the chip holds
them static there: on the band ports' 400 and 445 ps, the south-edge scan
inputs missed the bands' scan pins at the north edge by up to 152 ps after
the top's clock tree (demb-base-12). Chain 3 keeps the register port's
budget. The numbers stand in
``constraints/band_func.sdc`` and are copied into the band's sign-off
configuration.

Outline
-------

Utilization is the standard-cell area (cells and taps, no fill) over the
core area less the macro area, measured on the routed design. The base
revision must read 51% routed. Clock tree, hold buffers and post-placement
repair add about 12% of cell area between detailed placement and routing,
so the placed band is sized to read 51 / 1.12 = 45.5%.

The placed cell area is estimated from synthesis: the mapped cell area,
plus the growth of every flop into its scan twin (0.073 um2 for an SDFHx1
over a DFFHQNx1), plus one buffer per port, times 1.04 for the buffers and
resizing of timing-driven placement (as measured on the repipelined band).
With 1% for taps, the free area is that estimate over 0.455, the core is the
free area plus the four SRAMs (4 x 702.2 um2), and the die is 2:1 around a
1.08 um margin, rounded up to two rows. For the RTL of run band-base-3 this
gives a die of 157.68 x 78.84 um, which placed at 44.7%.

The four SRAMs (16.72 x 42.0 um) sit in one row on the north core edge,
centred, in the order ``u_bank0_lo``, ``u_bank0_hi``, ``u_bank1_lo``,
``u_bank1_hi``. Each bank's macros face each other across a 10.8 um
channel, whose mouth must pass the 282 signal pins of the pair. The
channel offers 300 vertical M3 tracks (the rings use only M4 and M5) and 135
M5 tracks between the rings, 435 in all, and M5 also runs over the macros.
A 2.16 um halo holds the supply rings, and the back-to-back macros of the
two banks stand two halos apart. The macro origins lie on a 2.16 um grid
(rows and M4 tracks), so up to 2.16 um is left between the halo and the
core edge, and the rows there are removed. The channels and their mouths are soft
placement blockages, so that hold buffers for the SRAM inputs can still be
placed there.

Band pins
---------

Every band pin is on M4, spread evenly over its span, bit 0 southmost.

.. list-table::
   :header-rows: 1

   * - ports, from the south
     - edge
     - span
   * - ``in_data[31:0]``, ``in_valid``, ``in_sof``, ``in_data[63:32]``
     - west
     - lower half, beside the input stage and the bin delay line
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
       ``cfg_rdata``, ``core_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - east
     - lower half
   * - ``clk_core``
     - east
     - mid-height, the edge point nearest the tree's centre
   * - ``out_data``, ``out_valid``, ``out_sof``
     - east
     - upper half

Top outline
-----------

The top's outline follows from the band's. The bands are stacked at the
west with 10 um channels, which the 2.16 um macro grid turns into 10.26 um.
The west strip is 5.4 um wide and holds only the input port buffers. The
east column is at least 27 um wide beyond a 10 um gap: 10.8 um of merge
logic west of the edge SRAMs, the SRAM (6.08 um) with its halos, and a
column of output registers. The south strip is at least 10.8 um high. Both
grow with the area of the top's units at the placed utilization above. The
top is floorplanned on an abstract written from the placed band
(``write_abstract_lef``), which stands in until the routed band's views
exist.
