band-base-14: the band's clock plan and grid fixes
=================================================

Built from commit 94bec8b on eight threads, from the floorplan on (the grid
changed; the placement came out as band-base-13's). Against band-base-13 the
clock tree is planned, the SRAM row's halo no longer cuts a rail off the
grid, the M5 straps are twice as dense, and the ECO stage repairs
electrical misses as well as hold.

Clock tree
----------

band-base-13's tree reached 430.9 to 541.2 ps at SS. Its clock report
showed four causes: the clock port's driver saw 16.9 fF (131 ps of slew at
the pin), the root gate was an ICGx1 with 111 ps of output slew, 14 enable
gates sat below the root gate, each nested net with an H-tree of its own,
and the free registers waited behind 17 delay buffers (about 360 ps) that
the builder added to match the gated branches::

    69.0   68.8 ^ clk_core (in)
    ...
    16 x 21.7    delaybuf_39_clk_core .. delaybuf_55_clk_core (BUFx12)
    27.9 1292.2 ^ clkbuf_0_clk_core_regs/Y
    10.5 1336.6 ^ cfg_rdata[9]$_SDFF_PN0_/CLK

Each idea was judged at placement (the clock tree alone on band-base-13's
placement, estimated parasitics, 20 s a run):

.. list-table::
   :header-rows: 1

   * - Tree
     - SS least, mean, greatest (ps)
     - Port registers' worst offset from the mean at SS (ps)
   * - the builder alone, as band-base-13
     - 500.0, 534.9, 601.5
     - not measured
   * - gates in LVT, root gate ICGx4
     - 419.1, 448.8, 513.7
     - not measured
   * - and leaves of up to 30 sinks in 40 um
     - 407.1, 444.8, 476.7
     - 37.7
   * - and the nested gates moved onto the free clock
     - 315.1, 362.6, 394.9
     - 47.5
   * - and a root buffer at the clock pin
     - 270.4, 315.7, 337.6
     - 45.3
   * - leaves of up to 20 sinks in 30 um instead
     - 264.7, 307.8, 338.5
     - 43.0
   * - and early leaf groups delayed (the plan)
     - 294.0, 312.2, 354.2
     - 11.9

The routed tree read 272.3 to 339.0 ps at SS (mean 294.8) and 162.3 to
200.4 ps at FF, with the port registers' mean at 279.4 ps (SS), 208.7 ps
(TT) and 169.0 ps (FF).

Grid
----

The drop map of band-base-13 (``doc/images/band13_VSS_drop.png``) showed a
white line along the lower edge of the SRAM row. The VSS rail at
y = 28.08 um lies on the edge of the SRAM macro grid's halo, where the core
straps stopped, so the rail had no via stack from x = 22.98 to 49.98 um and
from 55.38 to 98.58 um and was fed along 43 um of M1 and M2::

    rail y = 28.08, VSS via stacks at x = ... 22.98, 49.98, 55.38, 98.58, 103.98 ...
    x 78.27  drop 15.27 mV

The macro grid's halo is now half a row short of the placement halo at the
bottom and top, which gives that rail a stack at every strap; the M5 pitch
is halved to 2.7 um for the rail stubs beside the SRAM channels, where VDD
had dropped 5.76 mV. The drop maps are in ``doc/images``:
``band13_VSS_drop.png`` before, ``band14_VSS_drop.png`` and
``band14_VDD_drop.png`` after, drawn by ``scripts/drop_map.py`` from
sign-off's node files, each square micron coloured by its worst node, red at
5.6 mV (the 0.8% share at 0.7 V) and white above it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - band-base-13
     - band-base-14
   * - setup, hold at sign-off (ps)
     - +6.8, +7.6
     - +22.2, +13.9
   * - port skew at SS, TT, FF (ps, limit 44.45)
     - 68.7, 60.2, 56.0
     - 37.8, 24.8, 18.2
   * - clock pin slew at TT (ps, limit 60)
     - 98.0 on 47 pins
     - 88.9 on 46 pins
   * - drop VDD, VSS (limit 0.8%)
     - 0.82%, 2.22%
     - 0.279% (1.96 mV), 0.311% (2.18 mV)
   * - electrical slew at SS (limit 320 ps)
     - 340.5 ps on one pin
     - 290.1 ps worst
   * - utilization, SLVT share
     - 50.7%, 18.8%
     - 50.5%, 18.0%
   * - full-load power
     - 43.82 mW
     - 42.85 mW

The first ECO attempt stopped in the resizer's design repair (RSZ-0074: it
rebuilds nets from global routes and found a net routed to one of its two
pins), so the ECO stage repairs electrical misses itself by upsizing or
buffering each driver over a limit on the extracted parasitics. It changed
119 cells and left no electrical miss.

What failed
-----------

``signoff run signoff/band.toml`` ended SIGNOFF FAIL, 23 checks passed:

    fail registers: 4 of 3062 registers' next states differ from the synthesised netlist:
      u_table.u_bank0_hi.u_gate.u_icg, ... (equiv); macros: 4 of 300 macro inputs differ: u_ram/clk
    fail slew/func/TT: 88.923 ps (at most 60), u_table.u_bank0_hi.wdata[41]$_DFFE_PP_/CLK; 46 of 3057 pins over

Equivalence compares an SRAM's clock pin as a function, and with the root
enable moved into the SRAM gates' enables it could not match them, nor the
54 registers behind the SRAMs in the rtl check. The SRAM gates now stay
below the root gate. The wdata leaves beside bank 0's channel were
estimated at 76 ps at SS after upsizing to a BUFx24 and read 88.9 ps at TT
once routed, so leaves over 55 ps of estimated slew are now split in two.
Both changes go into band-base-15. The other fails were the stale pending
rows (port skew, slew at SS and drop now pass) and the recorded power.
