band-base-12: the outline applied, scan enable free in the flow, hold ECO
========================================================================

Built from commits 6cacdf0 and 19b8e88 on eight threads, from synthesis to
timing views. Three changes against band-base-11:

* the die is the outline proposed at RTL freeze, 153.36 x 76.68 um;
* every flow stage reads ``constraints/band_flow.sdc``, the func constraints
  without case analysis on ``scan_en`` and ``test_mode``, so that repair
  buffers the scan enable net and times shift paths for hold;
* a hold ECO stage (``flow/eco.tcl``) on the routed database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - Worst hold (ps)
     - Utilization
   * - clock tree, before repair
     - -120.4
     - -225.3
     - 48.3%
   * - clock tree, after repair
     - -24.0
     - -37.8 (FF), -9.2 (SS)
     - 50.8%
   * - global route, after repair
     - +2.4
     - +9.3
     - 51.0%
   * - routed, extracted (ECO input)
     - +21.4
     - -9.3 (FF), +9.1 (SS)
     - 51.0%
   * - final, extracted
     - +7.3
     - +7.1 (FF), +17.1 (SS)
     - 51.2%

Global route had no overflow; detailed routing ended with 0 violations in
27 minutes. Clock insertion at final timing is 438.1 to 539.3 ps at SS (skew
101.3 ps) and 238.6 to 318.2 ps at FF.

The ECO stage, first tries
--------------------------

The first try read the routed database with ``extract_parasitics`` alone and
reported -124.6 ps of hold on 743 endpoints; repair then saw +10.0 ps after
42 buffers. The extraction annotates one corner only. Written out and read
back with ``read_spef -corner`` for each corner, as the final stage does, the
same database read -9.3 ps at FF and +9.1 ps at SS (239 endpoints under the
10 ps margin). The second try locked only PLACED cells, so 1,059 firm cells
moved in legalization and incremental global routing stopped with
congestion (GRT-0116). The third locked firm cells too (207 cells moved, 188
of them new hold buffers), destroyed the wires of the 408 nets on them and
ran ``detailed_route`` in the same session::

    Completing 100% with 711339 violations.
    Error: checkConnectivity break, net scan_in[5]
    Segmentation fault

The stage now destroys every signal wire after incremental global routing and
routes afresh from the guides: 0 violations.

Full sign-off run
-----------------

``signoff run signoff/band.toml`` (func and shift) passed 23 checks, among
them bench, gatesim, coverage, mutants, equiv, lvs, drc, routing, crossings
and power (43.84 mW), and setup and hold at both corners (sign-off reads
+10.7 ps setup and +7.8 ps hold). The scan enable slew of band-base-11 is
gone. It failed::

    fail slew/func/SS: 4 pins over; worst u_table.u_bank0_hi.u_gate.u_icg/GCLK 0.511 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.061426 ns (at most 0.04445); 100 of 258 port registers over
    fail slew/func/TT: 95.683 ps (at most 60), u_table.u_bank0_hi.wdata[41]$_DFFE_PP_/CLK; 47 of 3057 pins over
    fail drop/VSS: 1.9704 % (at most 0.8), 13.8 mV at clkbuf_0_clk_core (79.002, 28.08)

The SRAM enable gates were placed up to 42 um from their SRAM's clock pin
(u_table.u_bank0_hi's gate at x = 15.4 um, its pin at x = 57.8 um) and an
ICGx1 drove the wire and the 25 fF pin. The next run moves each gate beside
its SRAM's pin and swaps it for an ICGx4 before the tree is built.
