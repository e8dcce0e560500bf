band-base-6: supplies after repair, and the top floorplan
========================================================

A check of the band-base-4 database found 32 cells without supply
connections::

    FAIL grid: 32 unconnected supply pins
    unconnected supply pin wire3964/VDD

They were the buffers that ``repair_design`` added in the detailed
placement stage, which ran no ``global_connect`` afterwards. The CI flow had
not seen them, since it stops at the stitched database, where the scan
stage connects every cell. Both placement stages now run ``global_connect``
after their repairs, and the floorplan check counts unconnected supply
pins too.

The stages' content stamps were split at the same time, so that each stage
reruns only on the settings it reads (synthesis no longer reruns when the
routing layer or the SDC path changes). The whole flow was therefore rerun
from synthesis on the RTL of band-base-5. Every figure came out the same
(WNS -0.1 ps, TNS -0.1 ps, 44.5% placed), and the floorplan check passed
all 34 items on the placed band and on the CI's legalized copy.

Top floorplan
-------------

The top was synthesized with the four bands as black boxes: 4,570 cells
(4,324 logic cells without buffers, 720 flops, 12 clock gates), 592 um2,
and 27.1% SLVT, just under the 28% limit. It was floorplanned on a
temporary abstract of the placed band (``write_abstract_lef`` on
``3_3_place_dp.odb``, 156.60 x 78.30 um):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 203.04 x 356.40 um
   * - west strip (input port buffers)
     - 5.40 um
   * - band channels
     - 10.26 um
   * - east column (stitcher, edge SRAMs, output registers)
     - 28.88 um, beyond a 10 um gap
   * - south strip (register port, resets, clock entry)
     - 9.72 um

The edge SRAM pairs sit at x = 183.87 um, centred on the three band
boundaries. The top's figures rest on the placed band's abstract and will
move when the routed band's views exist. The SLVT share of the top must be
watched once the top is placed, since timing repair only adds to it.
