band-base-3: outline recalibrated
=================================

The netlist of band-base-2 was floorplanned again with the placement growth
factor (``PLACE_REPAIR_GROWTH`` in ``flow/settings.mk``) set from 1.10 to
1.04, the growth that timing-driven placement had shown on that netlist.
Synthesis was not rerun, since its content stamp was unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - band-base-2
     - band-base-3
   * - die (um)
     - 160.92 x 80.46
     - 157.68 x 78.84
   * - utilization at floorplan
     - 40.9%
     - 43.2%
   * - utilization at detailed placement
     - 42.4%
     - 44.7%
   * - WNS / TNS at detailed placement (ps)
     - -36.1 / -305
     - -25.4 / -411

The placed band now reads 44.7%, 6.3 points under the 51% routed target,
which leaves the 12% growth of the clock tree, hold buffers and repair.
The outline stays a trial outline until RTL freeze.

The worst path moved to the frame start (``in_sof``) into the E0 bank
register, whose port budget of 470 ps leaves 392 ps for the port buffer and
six gates; the limiter's E6 scale product follows at -23.7 ps, and the live
ceiling update at -14.7 ps.
