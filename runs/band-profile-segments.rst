band-profile-segments: trial synthesis of the profile revision
==============================================================

The profile patches were synthesized with the band's flow script at three
segment counts, by ``make VARIANT=profile SEGMENTS=N build/band-profile/1_synth.v``
on the base RTL of commit b904c37 with ``eco/profile_band.patch`` and
``eco/profile_top.patch`` applied. The base band of the same RTL is given for
comparison.

.. list-table::
   :header-rows: 1

   * - SEGMENTS
     - cells
     - logic cells
     - flops
     - cell area (um2)
     - over base
   * - base
     - 27,465
     - 27,034
     - 3,057
     - 3,625.8
     -
   * - 16
     - 29,223
     - 28,748
     - 3,445
     - 3,853.8
     - 6.3%
   * - 32
     - 30,965
     - 30,443
     - 3,830
     - 4,087.1
     - 12.7%
   * - 48
     - 33,609
     - 32,814
     - 4,251
     - 4,419.1
     - 21.9%

Each segment costs 24 flops for its pending and live entries plus their
write and swap logic and a share of the two 16:1 to 48:1 lookups, about 109
cells a segment.

The base band is already 10% above the 25,000-cell estimate (the 512 loaded
flags and their count, about 1,500 cells, were added to the plan after the
estimate, and the multipliers are kept in carry-save form for 889 ps), so
every segment count lands above the final estimate of 27,000. SEGMENTS = 16
comes nearest, adds 6.3% of cells against the 8% planned, and puts the
profile band at 51% x 1.063 = 54% in the base outline, near the 55% target.
SEGMENTS is therefore set to 16 in both patches, and REVISION reads 0x1001.

Not checked here: timing of the profile revision at placement, and the
profile's placed utilization.
