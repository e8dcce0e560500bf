demb-base-12 to demb-base-14: the top's clock against the bands, and its full sign-off run
==========================================================================================

demb-base-12: trials at the clock tree step
-------------------------------------------

The top was taken to its clock tree step on the band-base-12 and band-base-13
views, on six threads, to find why demb-base-11 missed setup by 236.5 ps and
hold by 197.4 ps. Each finding went into the flow before the next trial:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup after repair (ps)
     - Hold after repair (ps)
     - Cause found
   * - bands delayed to the registers' mean (``flow/balance.tcl``)
     - -194.1
     - -233.4
     - the edge SRAMs' gates hung on upper nets of the bands' tree, clocked
       about 700 ps before the registers; and ``u_band3/out_sof`` entered a
       10-bit ripple increment as its carry input (frame_number, -194 ps)
   * - RTL 731385b (increments from the registers, kept), gates on the
       nearest register leaf, ICGx4 beside each SRAM's pin
     - -110.7
     - -144.2
     - on a leaf the gate's own delay put the SRAM clock 130 ps after the
       registers' mean, so hold from the bands and setup from the registers
       met on the same SRAM pins
   * - each gate on the free-tree net whose arrival plus the gate's delay is
       nearest the registers' mean (within 60 um)
     - -345.3
     - +9.3
     - within 60 um only early nets were found for the merge2 SRAMs
   * - the same within 150 um, scan ports timed on 100 ps in func
     - -40.0
     - +9.4
     - left: ``in_valid`` to the bands (the locked 400 ps input budget)

The SRAM clocks in the last trial lay 95 ps before to 6 ps after the
registers' mean at SS.

demb-base-13: first route, sign-off run errors
----------------------------------------------

Routed on band-base-13 with 0 router violations; final timing -1.2 ps setup
and +7.4 ps hold. Its sign-off run stopped in every netlist reader::

    error run: yosys exited with 1: ... ERROR: Cannot add cell `\clkbal_u_band0_11197'
    because a signal with the same name was already created

``insert_buffer`` had given each balance buffer and its net the same name.
The run also showed 271 input ports without a buffer (``buffer_ports``
skips inputs whose only loads are band pins), and hold from ``core_rst_n``
in shift at -145.5 ps, since the flow's constraints held the reset pins
asynchronous and never repaired them. It passed DRC (23 minutes on 152 of
756 windows) and LVS. All three causes were fixed in commit 00260f5.

demb-base-14: the recorded top
------------------------------

Built from commit 00260f5 on eight threads, from global placement. The
balance step put 3 to 5 buffers in front of each band's clock pin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - Worst hold (ps)
   * - clock tree, before repair
     - -180.1
     - -156.0
   * - clock tree, after repair
     - 0.0
     - +9.8
   * - global route, after repair
     - 0.0
     - +9.8
   * - routed, extracted (ECO input)
     - -18.5
     - -14.1
   * - final, extracted
     - -21.4
     - +7.0 (FF), +21.4 (SS)

Global route had no overflow, detailed routing and the ECO's route ended
with 0 violations. At final timing the top's registers have a mean clock
arrival of 746.9 ps at SS; bands 0 to 2 are within 17.1 ps of it by their
views, band 3 44.2 ps late at SS and 20.3 ps at FF, its clock pin net
having come out longer in detailed routing.

The full sign-off run (func and shift) passed lock, size, structure, design,
equiv, placement, bench, parasitics, grid, corners, routing, power,
constrained, exceptions, sdc, macros, rtl, coverage, gatesim, LVS and DRC,
and hold at every corner. It failed::

    fail setup/func/SS: -0.021372 ns, u_band3/cfg_ack to u_regs/inserted_gate_3/ENA; 3 of 2250 endpoints miss
    fail slew/func/SS: 10 pins over; worst portbuf_278685/Y 0.3744 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.048332 ns (at most 0.04445), u_rst/u_core_sync.meta$_DFF_P_/CLK; 1 of 299
    fail slew/func/TT: 74.999 ps (at most 60), u_regs/u_request_sync.meta$_DFF_P_/CLK; 11 of 721 pins over
    fail drop/VDD: 1.391 % (at most 1.2), 9.74 mV at u_band3 (83.16, 315.717)
    fail unlisted/func: 165 crossings with no [[crossing]] entry

The 165 crossings are the register port's (request and done synchronizers,
the held address, data and direction, the read data) and the bands' tied
read data bits 31 to 12, which their timing view leaves unclocked; they are
now listed in ``signoff/demb.toml``. The drop fell from 2.69% (demb-base-11)
with the M7 strap pitch halved.

The project's own checks on this database: 28 of 28 top chains shift
through (``scripts/scan_shift.sh demb``); level checks pass (channels
11.88 um, SLVT 1.0%); flat timing fails (func setup -38.6 ps at SS, hold
-0.5 ps at FF, and 80 top and 6 band drivers read without parasitics).

A second full run on the same database, with the crossing entries and the
pending rows brought up to date, ended ``SIGNOFF OPEN``: 25 checks pass,
crossings (8 of 8 items), drc, lvs and the record among them, and setup,
slew, port skew, clock slew, IR drop and the band's level are open.
