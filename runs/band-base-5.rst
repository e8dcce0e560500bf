band-base-5: timing repair in the flow, CI and early sign-off
=============================================================

The detailed placement stage now runs ``repair_timing -setup`` after
``repair_design`` (see band-base-4). On the RTL of this run (27,445 cells,
27,016 logic cells without buffers, 3,057 flops, 22 clock gates, 3,628 um2,
13.4% SLVT at synthesis) the band placed at 44.5% in a 156.60 x 78.30 um
die:

.. list-table::
   :header-rows: 1

   * - point
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - SLVT
   * - global placement
     - -36.0
     - -69.5
     - 1.3
     - 11.9%
   * - before timing repair
     - -36.4
     - -72.1
     - 1.3
     - 11.9%
   * - detailed placement
     - -0.1
     - -0.1
     - 1.4
     - 11.9%

The repair needed three threshold-voltage swaps. The one endpoint left is
again the E0 pair counter behind ``in_valid``::

    u_input.next_pair[6]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  833.54  833.64   -0.10 (VIOLATED)

``make ci-flow`` passed: the SDC read without a warning, ``check_setup`` was
clean, every supply pin was connected and both supply nets passed
``check_power_grid`` on the legalized copy, and the floorplan check passed
all 33 items.

Early sign-off
--------------

``signoff run signoff/band.toml --early build/band-base/3_3_place_dp.odb``
passed lock, placement (taps, 28,203 of 28,203 cells), exceptions (3 of 3)
and constrained (19 of 19). Its sdc check failed only because the band's
sign-off configuration has no ``[[timing.port]]`` entries yet::

    fail input_delay/func: ... in_data[0], in_data[10], in_data[11] and 63 more:
         no [[timing.port]] gives input_ns (the SDC has [-0.01, 0.47] ns as written at SS)

The budgets of the budget notes are to be copied there. The same run on the
top's synthesized netlist passed constrained and exceptions, and failed sdc
only for the scan ports in functional mode (0.4 ns in, 0.445 ns out), which
the top's limits do not list.

Floorplan check on faulty inputs
--------------------------------

The check was run on copies of the placed database, with these results:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - unchanged copy
     - 33 passed, 0 failed
   * - ``TOP_LAYER=M7`` in the environment
     - 1 failed: ``top layer setting  flow M7, limit M6``
   * - ``u_bank0_lo`` turned from MY to R0
     - 5 failed: orientation, channel, grid, overlap and halo

Note that a setting overridden on make's command line reruns every stage
whose stamp holds it, so faulty settings are tried by running the check
script directly on a copy, never through make.

Not checked: the shift mode's timing at placement (its clock gates are
held open by case analysis, which OpenSTA does not time through), routing,
and hold with a clock tree.
