band-base-4: timing repair at placement
=======================================

The band RTL of this run (28,443 cells, 27,914 logic cells without buffers,
2,981 flops, 10.1% SLVT at synthesis) placed at 44.6% and read a WNS of
-98.7 ps at detailed placement, with only ``repair_design`` run::

    Startpoint: in_valid (input port clocked by clk_core)
    Endpoint: u_input.next_pair[6]$_SDFFE_PP0P_
         470.0  470.0 ^ input external delay
     2   13.9   91.7   53.3  531.4 ^ input113/Y (BUFx2_ASAP7_75t_L)
     ...
                             -98.7   slack (VIOLATED)

The E0 pair counter takes ``in_valid`` from the port through its carry
chain, eight gates behind a 470 ps input budget, and the port buffer is a
BUFx2 driving 14 fF. The bank registers (``read_bank``, ``active_bank``,
``u_input.frame_bank``) follow at -47 ps on the same ``in_sof`` and
``in_valid`` logic, and the live ceiling update at -36 ps.

To see whether this is logic depth or drive, ``repair_timing -setup`` was
run once by hand on a copy of the placed database, followed by detailed
placement:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - WNS (ps)
     - -98.7
     - +3.0
   * - TNS (ps)
     - -979.5
     - 0.0
   * - worst hold (ps)
     - 1.4
     - 1.4
   * - SLVT share
     - 8.3%
     - 8.3%

It took 13 resizes (10 threshold-voltage swaps, 3 upsizes, the port buffer
among them) and 2 buffers, with no change in area. The misses were drive,
not depth, so ``repair_timing -setup`` now runs in the detailed placement
stage after ``repair_design``, and the stage report gives the figures and
the worst endpoints both before and after it (band-base-5).

Not checked: hold and setup with a real clock tree, where the E0 registers
on the free clock and the gated datapath will see different insertion
delays.
