band-base-13: SRAM gates beside their pins; the band's recorded sign-off run
=========================================================================

Built from commit f6fc085 on eight threads, from the clock tree on (the
placement is band-base-12's). Against band-base-12, each SRAM's enable gate
is moved beside its SRAM's clock pin, outside the halo, and swapped for an
ICGx4 before the tree is built, because an ICGx1 placed 42 um away had
driven the SRAM clock with 511 ps of slew.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - Worst hold (ps)
     - Utilization
   * - clock tree, before repair
     - -120.4
     - -80.3
     - 48.3%
   * - clock tree, after repair
     - -24.0
     - -7.6 (FF), +3.5 (SS)
     - 50.3%
   * - global route, after repair
     - +3.0
     - +9.4
     - 50.5%
   * - routed, extracted (ECO input)
     - +11.3
     - -14.1 (FF), +10.9 (SS)
     - 50.5%
   * - final, extracted
     - +6.1
     - +7.5 (FF), +18.5 (SS)
     - 50.7%

Global route had no overflow and detailed routing ended with 0 violations.
The ECO added 224 hold buffers (240 cells changed, 476 nets on them) and
routed afresh with 0 violations. Clock insertion at final timing is 430.9 to
541.2 ps at SS (skew 110.3 ps) and 235.9 to 318.9 ps at FF. The hold miss
at the tree step fell from -225.3 ps (band-base-12) to -80.3 ps, since the
SRAM clocks no longer arrive late through a long, weakly driven wire.

Full sign-off run
-----------------

``signoff run signoff/band.toml --record`` (func and shift) passed 23 checks:
bench, gatesim, coverage, mutants, equiv, lvs, drc, routing, crossings,
power (43.82 mW), setup and hold at both corners (+6.8 ps and +7.6 ps at
sign-off) and the rest. It wrote the run's figures to ``runs/signoff.csv``.
It failed::

    fail slew/func/SS: 1 pins over; worst inserted_gate_15/SE 0.3405 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.068673 ns (at most 0.04445), cfg_rdata[9]$_SDFF_PN0_/CLK at 0.5409, mean 0.4722; 111 of 258 port registers over
    fail port_skew/func/TT/clk_core: 0.060229 ns (at most 0.04445); 110 of 258 port registers over
    fail port_skew/func/FF/clk_core: 0.05597 ns (at most 0.04445); 86 of 258 port registers over
    fail slew/func/TT: 97.989 ps (at most 60), u_table.u_bank0_hi.wdata[41]$_DFFE_PP_/CLK; 47 of 3057 pins over
    fail drop/VDD: 0.82357 % (at most 0.8), 5.76 mV at clkbuf_0_clk_gated_regs (55.08, 49.41)
    fail drop/VSS: 2.2236 % (at most 0.8), 15.6 mV at clkbuf_0_clk_core (79.002, 28.08)

and the rows for hold, the record and utilization, which no longer fail, are
removed from ``signoff/pending``. The SRAM clock slew of band-base-12 is gone.
Port skew and clock slew come from the tree itself (110 ps of spread between
gated and free branches) and are open, as is the drop at the clock root
buffers.
