band-base-7 to band-base-9: pin order, north rows and the top's SLVT
=====================================================================

Three floorplan changes and one RTL update went through the flow in turn.

Pin order (band-base-7). The band's output and control pins had been listed
from the north, so ``out_data[0]`` was the northmost output pin, against the
top, where lanes rise from the south. Every pin group now runs bit 0
southmost. Timing moved within noise: -22.3 ps before repair and -1.1 ps
after it, on the same E0 pair counter.

RTL update (band-base-8). The next band RTL (27,436 cells, 3,057 flops,
10.8% SLVT) met timing at placement: -23.7 ps before repair, +7.0 ps worst
setup and 0 TNS after it, hold +1.4 ps, 44.5% placed.

Rows north of the SRAMs (band-base-9). The layout picture showed cells in a
strip of two rows between the SRAM halos and the core's north edge, which is
left because macro origins lie on a 2.16 um grid. A hard placement blockage
up to the core edge was tried first, and detailed placement stopped on the
tap cells that the tap insertion had already put in those rows::

    [WARNING DPL-0004] Placed in rows check failed (4).
     TAP_TAPCELL_ROW_280_2013
    [ERROR DPL-0033] detailed placement checks failed.

The floorplan now cuts the rows north of the SRAMs back to both sides of the
SRAM row before the taps go in, and the bank channels' soft blockages reach
the core edge. Figures were unchanged apart from 1.1 um2 of taps:

.. list-table::
   :header-rows: 1

   * - stage
     - band-base-8 WNS / TNS (ps)
     - band-base-9 WNS / TNS (ps)
   * - global placement
     - -23.4 / -31.8
     - -24.9 / -36.6
   * - before timing repair
     - -23.7 / -32.8
     - -25.3 / -38.3
   * - detailed placement
     - 0.0 / 0.0
     - 0.0 / 0.0

The CI flow passed (SDC, ``check_setup``, supplies, and 34 of 34 floorplan
checks).

Top SLVT. The top's synthesis read 27.1% SLVT with the stitcher RTL of
band-base-6 and 27.8% with the next, just under the 28% limit, before any
timing repair. The top now maps with LVT and RVT only (``demb_SYNTH_VT``),
which gave 4,737 cells, 601.9 um2 and 0% SLVT, against 4,730 cells and
601.7 um2 before. Timing repair at the top may still use SLVT. Whether the
top meets 889 ps without SLVT at synthesis is not known yet, since the top
is not placed.

The band RTL that followed (band-base-10, 27,465 cells) mapped 22.8% of its
cells to SLVT at synthesis, against 8 to 13% for the three before, and met
timing at placement with 17.2 ps to spare and 20.9% SLVT. The band's share
moves with the RTL by as much as the limit's margin, so it is reported at
every stage (``slvt_pct``) and synthesis fails above 28%.
