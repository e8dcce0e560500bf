demb-profile-1: the profile top on the base top's floorplan
===========================================================

Built on eight threads from the profile RTL, with band-profile-1's views,
after two false starts: the first synthesis wrote the band's default
parameter as an override (``demb_band #(.SEGMENTS(...))``), which the back
end's Verilog reader refused, fixed in synthesis by 193e8c4; the first tree
step stopped in the clock trim on a stale estimate (EST-0104), fixed by a
retry in 0849b89, which the trim report shows twice::

    estimate refreshed before clkbuf_2_2__f_u_regs/_363_/A
    estimate refreshed before clkbuf_leaf_10_u_stitch/stitch_clk/A

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - Worst hold (ps)
   * - clock tree, after repair
     - +11.0
     - +14.7
   * - global route, after repair
     - +6.7
     - +14.1
   * - routed, extracted (ECO input)
     - -3.0
     - -11.6 (FF)
   * - final, extracted
     - +3.6
     - +10.4 (FF)

Global route had no overflow and both detailed routes ended with 0
violations. The ECO moved three bands' balance buffers (u_band1 had read
-28.4 ps at SS) and changed 131 cells; at the final stage every band lies
within 10.8 ps of the top registers' mean at SS and 7.4 ps at FF (R6).

``scripts/check_frozen.py`` finds the ten macros in the base top's places,
the VDD grid equal, and three VSS M5 straps of the base's grid missing in
the south-west corner, already at the floorplan stage (see
``signoff/pending``, row profile_top_grid).

The sign-off run failed electrical slew on one pin::

    fail slew/func/SS: 1 pins over; worst u_stitch/_6953_/A2 0.3208 ns (at most 0.32)

The ECO stage repairs every driver over its limit on the parasitics
extracted before its own detailed route, and after that route this net
read 0.8 ps over. A margin on that repair would cover it; it was not run
again.

``signoff run signoff/demb_profile.toml --record`` ended SIGNOFF FAIL
demb-profile, 28 checks passed, frozen (ports, pins, pin order, outline
against demb-base-17), levels, lvs, drc, slack, clocks and mutants among
them; it failed the slew above and the drop (1.391% VDD at u_band3), the
same analysis fault as at the base. Both rows were added to
``signoff/pending`` after the run, and ``make top-drop`` on this database
reads 0.031% on VDD and VSS.
