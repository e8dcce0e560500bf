band-profile-1: the profile band on the base's floorplan
=======================================================

Built from commit 6b6a0e4 on eight threads (floorplan from c7c0dd6's
``flow/floorplan.py`` with the supply ports left to the grid). The profile
RTL (``make profile-rtl``, SEGMENTS = 16) is synthesised to 29,223 cells
against the base's 27,465, and its floorplan stage reads the base's
floorplan database (band-base-14's, identical to band-base-15's): the same
die, rows, pins, SRAM places and blockages, with the grid built on them as
in the base. ``scripts/check_frozen.py`` finds the final database's four
SRAMs and every VDD and VSS shape and via equal to band-base-15's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - Worst hold (ps)
     - Utilization
   * - clock tree, after repair
     - +8.2
     - +11.8 (FF)
     - 53.7%
   * - global route, after repair
     - +4.9
     - +14.9 (FF)
     - 54.0%
   * - routed, extracted (ECO input)
     - +30.7
     - +9.9 (FF)
     - 54.0%
   * - final, extracted
     - +26.0
     - +13.4 (FF), +30.9 (SS)
     - 54.1%

Global route had no overflow and detailed routing ended with 0 violations
before and after the ECO. Insertion at final timing is 281.6 to 327.8 ps at
SS (mean 299.4) and 168.0 to 205.9 ps at FF; the port registers' mean is
283.7 ps (SS), 213.5 ps (TT) and 173.5 ps (FF).

Sign-off
--------

``signoff run signoff/band_profile.toml --record`` ended **SIGNOFF PASS
band-profile: 29 passed** (antenna, rebuilt, levels and faults not
applicable), and wrote its figures to ``runs/signoff.csv``. The frozen check
against band-base-15 found no change in ports, pins, pin order or outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - band-base-15
     - band-profile-1
   * - setup, hold at sign-off (ps)
     - +7.1, +13.5
     - +30.1, +13.4
   * - port skew at SS (ps, limit 44.45)
     - 26.7
     - 26.3 (455 port registers)
   * - clock pin slew at TT (ps, limit 60)
     - 44.3
     - 53.0
   * - drop VDD, VSS (limit 0.8%)
     - 0.290%, 0.260%
     - 0.325%, 0.430%
   * - utilization
     - 50.4%
     - 54.1%
   * - full-load power
     - 42.81 mW
     - 42.82 mW
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
