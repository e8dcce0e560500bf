demb-base-15 to demb-base-17: the configuration stage, the ECO's repairs and R6 on routed wires
===============================================================================================

The top was built three times on the new band. demb-base-15 (commit
0c74569, on band-base-14's views) was the first layout with the
configuration register stage; it stopped in its ECO stage. demb-base-16
(commit ede3868's tree step, on band-base-15's views) and demb-base-17
(the same route, the ECO stage of ede3868 again) gave the final database.

demb-base-15
------------

With the stage in the east column the configuration return no longer
binds: at global route the worst paths were the stitcher's
``out_data`` registers at -4.8 ps. Routed and extracted, setup read -17.7 ps
at SS, which the ECO stage did not repair, and the stage crashed in
``insert_buffer`` on a port buffer's net (an unnamed buffer in a hierarchical
netlist, signal 11 in ``makeNewInstName``). On a copy of its routed database
the ECO was then made to plan the route first (the resizer's moves report
to the global router, which crashed without routes), to repair setup by
sizing and threshold swaps (-17.7 ps to +5.1 ps with 34 swaps), and to give
an input port whose net was over the slew limit a buffer beside the port
(``portbuf_268675/A``, 407.7 ps).

demb-base-16
------------

The tree step trimmed the top's leaves as the band's, and the bands were
balanced again after the trim, since the trim moved the registers' mean
later (u_band3 20.6 ps early at the tree step). At the final stage the
clock report still missed R6 on u_band0 by 2.0 ps at SS::

    MISS u_band0  slow  pin  300.0 insertion  274.4 target  574.4 top mean  552.4 offset  -22.0
    ok   u_band1  slow  pin  296.4 insertion  274.4 target  570.8 top mean  552.4 offset  -18.4

The tree step balances on estimated wires, and routed, the top's registers
came out 40 ps earlier than estimated while the bands' pins moved less.
The top's sign-off run on this database passed setup, electrical slew, port
skew and clock slew, which had failed on demb-base-14.

demb-base-17
------------

The ECO stage now measures each band's offset on the extracted parasitics
and removes or adds one delay buffer in front of a band beyond 10 ps::

    u_band0  offset slow  -21.7 fast  -11.2 ps, clkbal_buf_u_band0_11627 removed
    u_band1  offset slow  -18.6 fast  -14.4 ps, clkbal_buf_u_band1_21562 removed

.. list-table::
   :header-rows: 1

   * - Figure
     - demb-base-14
     - demb-base-17
   * - setup, hold final (ps)
     - -21.4, +7.0
     - +8.4, +6.9 (FF)
   * - R6 offsets at SS (ps, limit 20)
     - -44.2 worst (u_band3)
     - -4.6 to +4.7
   * - R6 offsets at FF (ps)
     - 20.3 worst
     - -4.4 to +4.5
   * - top registers' insertion at SS (ps)
     - mean 746.9
     - 517.7 to 593.4, mean 553.0
   * - ECO changes
     - hold only
     - 61 cells, no electrical miss left, 0 DRC

The figures above are from the flow's final reports (``6_final.rpt``,
``6_final_clock.rpt``); the sign-off run's figures are in ``runs/signoff.csv``
and the README.
