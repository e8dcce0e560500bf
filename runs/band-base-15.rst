band-base-15: SRAM gates below the root gate, overloaded leaves split
=====================================================================

Built from commit 6b6a0e4 on eight threads, from the clock tree on (the
placement is band-base-14's). Against band-base-14, the SRAM enable gates
stay below the root gate, so that equivalence compares the SRAM clock pins
as in the synthesised netlist, and leaves over 55 ps of estimated slew at
SS are upsized up to a BUFx16f and then split in two halves, each behind a
BUFx8 at its centroid. The ECO stage plans the route before its repairs
and repairs setup by sizing and threshold swaps.

At the tree step the trim upsized five leaves and split them in the next
round::

    slew  clkbuf_3_7_0__26132_   82.3 ps, BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
    slew  clkbuf_3_7_0__26132_   77.8 ps, BUFx16f_ASAP7_75t_L split in two halves

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - Worst hold (ps)
     - Utilization
   * - clock tree, after repair
     - +12.9
     - +14.5 (FF)
     - 50.1%
   * - global route, after repair
     - +10.9
     - +15.0 (FF)
     - 50.3%
   * - routed, extracted (ECO input)
     - +23.8
     - +2.9 (FF), +15.4 (SS)
     - 50.3%
   * - final, extracted
     - +10.8
     - +13.5 (FF), +28.2 (SS)
     - 50.4%

The ECO changed 126 cells and left no electrical miss; detailed routing
ended with 0 violations before and after it. Insertion at final timing is
274.3 to 324.5 ps at SS (mean 292.1) and 163.7 to 198.1 ps at FF; the port
registers' mean is 274.4 ps (SS), 206.0 ps (TT) and 167.3 ps (FF).

Sign-off
--------

``signoff run signoff/band.toml --record`` passed 25 checks, equivalence,
rtl, clocks, drop, slack, gate-level bench and mutants among them, and
wrote its figures to ``runs/signoff.csv`` (setup +7.1 ps, hold +13.5 ps,
power 42.81 mW). The only fails were the four pending rows whose checks
now pass (port skew, clock slew, electrical slew, drop), which are removed
from ``signoff/pending``. The run again without them ended **SIGNOFF PASS
band-base: 29 passed** (frozen, antenna, rebuilt, levels and faults not
applicable).

.. list-table::
   :header-rows: 1

   * - Figure
     - band-base-13
     - band-base-15
   * - insertion at SS (ps)
     - 430.9 to 541.2
     - 274.3 to 324.5
   * - port skew at SS, TT, FF (ps, limit 44.45)
     - 68.7, 60.2, 56.0
     - 26.7, 16.7, 13.0
   * - clock pin slew at TT (ps, limit 60)
     - 98.0 on 47 pins
     - 44.3
   * - drop VDD, VSS (limit 0.8%)
     - 0.82%, 2.22%
     - 0.290% (2.03 mV), 0.260% (1.82 mV)
   * - worst electrical slew at SS (ps, limit 320)
     - 340.5
     - 285.0
   * - hold at FF, final (ps)
     - +7.5
     - +13.5
