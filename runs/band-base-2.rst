band-base-2: repipelined RTL and the first CI flow
===================================================

The band RTL with the multipliers and the loaded count repipelined was run
through ``make band`` and then ``make ci-flow``.

Synthesis gave 28,153 cells (27,653 logic cells without buffers, 2,966
flops, 22 clock gates), 3,658 um2 of cell area, and 7.6% SLVT. Timing at
placement improved by 73 ps:

.. list-table::
   :header-rows: 1

   * - stage
     - band-base-1 WNS / TNS (ps)
     - band-base-2 WNS / TNS (ps)
   * - global placement
     - -103.9 / -6,203
     - -26.3 / -169
   * - detailed placement
     - -109.6 / -9,070
     - -36.1 / -305

The worst path is now the limiter's E6 scale product, a 16 x 12 multiply of
the reciprocal by the ceiling, whose reciprocal register fans out to 42
partial-product gates through two placement buffers::

    u_limiter.g_lane[1].reciprocal_e5[9] -> u_limiter.g_lane[1].scale_e6[15]   -36.1 ps
    u_cmul1.*                            -> u_cmul1.coef_re[14]               -12.9 ps
    in_sof                               -> read_bank                          -9.3 ps

CI flow
-------

The first ``make ci-flow`` failed in ``check_setup``::

    Warning: There are 6 input ports missing set_input_delay.
    Warning: There are 6 output ports missing set_output_delay.
    Warning: There are 12 unconstrained endpoints.
      scan_out[0]
      ...
      bin_pipe[0][204]$_DFFE_PP_/SI

The functional SDC had declared the scan ports false paths, which leaves
the first scan input of each chain and every scan output unconstrained.
The scan ports are now timed in functional mode on the configuration budget
(350 ps in, 370 ps out), and ``check_setup`` is clean.

The floorplan check then found 79 cells within the 2.16 um SRAM halo on the
globally placed database. The halos were only rows removed by the tap
insertion, which global placement does not see. Hard placement blockages now
cover the halos, and the CI checks run on a legalized copy of the stitched
database, since cells reach their rails and their final sites only there.
The supply check (``check_power_grid``) had failed on the unlegalized
database for the same reason. After both changes all 33 floorplan checks
pass.

Timing-driven placement added only 3.5% of area to this netlist, against the
10% that the outline allowed for, so the band read 42.4% placed. The outline
is recalibrated in band-base-3.
