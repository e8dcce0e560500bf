band-base-1: first placement of the band
========================================

The first band RTL was synthesized, floorplanned, scan-swapped, placed,
stitched and timed at placement with ``make band``. Timing is at SS with
``constraints/band_func.sdc``, ideal clocks, placement parasitics from
``set_wire_rc`` and the SDC's derates and uncertainty. No timing repair was
run, only the electrical repair of ``repair_design``.

Synthesis gave 30,031 cells (28,789 logic cells without buffers, 2,621
flops, 22 clock gates), 3,699 um2 of cell area, and 21.2% SLVT. The floorplan
derivation gave a die of 160.92 x 80.46 um.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - cell area (um2)
     - utilization
   * - global placement
     - -103.9
     - -6,203
     - 4,495
     - 46.7%
   * - detailed placement
     - -109.6
     - -9,070
     - 4,499
     - 46.8%

The worst paths, by start and end point::

    u_table.write_word[1]  -> loaded_count[9]          -109.6 ps
    u_cmul1.*              -> u_cmul1.re_im_e9[29]      -92.6 ps
    u_cmul0.*              -> u_cmul0.re_re_e9[26]      -88.0 ps
    u_limiter.g_lane[0].*  -> product_b_e7[30]           -84.0 ps

The count of loaded coefficients was updated through 20 levels of logic
from the write index, and the E9 products and the limiter's E7 products
each took a full 16 x 16 multiply in one stage. The RTL was repipelined
before the next run (band-base-2).

Timing-driven global placement added 1,099 buffers (13.7% of the scan
netlist's area), against the 10% that the outline allowed for, so the
placed band read 46.8% where 45.5% was intended.

Not checked here: hold with a clock tree, routing, and the shift mode.
