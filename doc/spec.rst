Malachite-DEMB specification
============================

Malachite-DEMB de-embeds one channel of an ultra-wideband real-time
oscilloscope. The channel arrives as four overlapping bands of 1,024 complex
bins, already transformed, two bins per band per clock. Each band multiplies
its bins by a table of inverse fixture coefficients, limited to the band's
noise ceiling, and the top adds the 64 overlapping bins at each of the three
band boundaries and sends the stitched spectrum east, eight lanes per cycle.
The chip holds four engines, one per channel.

The process is ASAP7 and the clock ``clk_core`` runs at 1.125 GHz (889 ps).
Registers are reached through a request and acknowledge port on ``clk_cfg``
(100 MHz, asynchronous). Ports, formats, registers and every cycle-level rule
are given in the interface specification (doc/interface.rst); this document
gives the structure, the floorplan, the clocking and the budgets behind them.

Levels and revisions
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Sign-off configuration
   * - band
     - ``demb_band``
     - ``u_band0`` to ``u_band3``, one hardened block placed four times
     - ``signoff/band.toml``
   * - demb
     - ``demb``
     - the top
     - ``signoff/demb.toml``

The band takes no parameter override at the top, so every band-specific
setting arrives through registers. Two revisions are delivered. ``base`` has
a flat 12-bit ceiling per band. ``profile`` is the final RTL drop, in which
the ceiling becomes ``SEGMENTS`` entries indexed by bin position (32 were
planned and 16 to 48 are accepted; trial synthesis set 16, the count nearest
the final estimate of 27,000 cells per band, as the run record
band-profile-segments gives). The profile
revision is a patch set in ``eco/`` applied by make to a copy of ``rtl/``, so
the base RTL and its scripts stay as they are. Each sign-off configuration
takes ``-D variant=base`` or ``-D variant=profile``.

Band partition
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - input stage
     - ``band_input``
     - E0 register, pair counter, frame open, short, long and time-out, read address
   * - coefficient table
     - ``band_table``
     - two banks of two ``sram_256x64``, staging, loaded flags, E2 select register
   * - gain limiter
     - ``band_limiter``
     - magnitude estimate, compare with the ceiling, reciprocal table, scale
   * - complex multipliers
     - ``band_cmul`` (two)
     - bin times limited coefficient, round and saturate to 18 bits
   * - control
     - ``band_ctrl``
     - configuration registers, commit, status, reset tree, root clock gate enable

Each SRAM holds 256 words of two coefficients. ``u_bank<b>_lo`` holds words 0
to 255 and ``u_bank<b>_hi`` words 256 to 511, so exactly one SRAM of the
active bank is read in a cycle and the inactive bank's two SRAMs are free for
loads. The bank and half bits travel with each read from E0 to E2, where one
64-bit register follows the 4:1 select.

Latency path
~~~~~~~~~~~~

Latency is counted at the ports, from the cycle in which a bin is on
``in_data`` to the cycle in which its result is on ``out_data``. The path holds
14 registers, so the latency of every bin is exactly 14 cycles.

.. list-table::
   :header-rows: 1

   * - Register
     - Level
     - Stage
   * - E0
     - band
     - input register, pair counter, read address and bank bit
   * - E1
     - band
     - SRAM samples the address; the bin's ceiling is sampled
   * - E2
     - band
     - coefficient word after the bank and half select
   * - E3
     - band
     - limiter: absolute values
   * - E4
     - band
     - limiter: magnitude estimate m
   * - E5
     - band
     - limiter: compare with 16 C, leading one k, index i
   * - E6
     - band
     - limiter: reciprocal R(i)
   * - E7
     - band
     - limiter: s = C R(i) / 4096
   * - E8
     - band
     - limiter: magnitudes times s, shifted by k, sign restored
   * - E9
     - band
     - multiply: four 16 by 16 products
   * - E10
     - band
     - multiply: real and imaginary sums
   * - E11
     - band
     - multiply: round and saturate
   * - E12
     - band
     - band output register at the east edge; the edge RAM samples its read address
   * - E13
     - top
     - merge, saturate, output register at the east edge

The bins wait in a delay line from E0 to E8 and meet their limited
coefficients at E9. The SRAM clock-to-output time (218 ps, 240 ps with the 10%
derate) falls inside the E1 to E2 stage, which holds only the 4:1 select.

The top reads an edge RAM at the same edge at which the lower band's E12
register takes the pair, using its own count of the pairs that the band has
sent in the frame. The held word is then on the RAM's output while the pair is
on the band's ``out_data``, and E13 adds the two.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - stitcher
     - ``demb_stitch`` with three ``demb_merge``
     - pair counters, alignment, written flags, edge RAMs, merge, E13 register
   * - register port
     - ``demb_regport``
     - four-phase port on ``clk_cfg``, level handshake to ``clk_core``
   * - register decode
     - ``demb_regs``
     - top registers, commit, band configuration bus
   * - configuration stage
     - ``demb_cfg_stage`` (four)
     - one ``clk_core`` register each way on each band's configuration bus
   * - reset
     - ``demb_rst``
     - one synchronizer per reset, band reset registers
   * - clock gate
     - ``clock_gate``
     - the stitcher's root gate

Each boundary holds the upper band's pairs 0 to 31 in two ``sram_32x46``, one
for the even bins and one for the odd bins. A 46-bit word carries an 18-bit
real part and an 18-bit imaginary part, and its 10 spare bits are written 0.
Each boundary has 32 written flags, one for each held pair, which are cleared
by core reset and at every frame start of the upper band. The alignment flag
is set when both bands start a frame in the same cycle and cleared when only
one of them does. The written flags and the alignment flag together tie a held
pair to the lower band's current frame, so a word left from an earlier frame or
from before a reset is never added.

The register port's data crosses as held data. The clk_cfg side holds
address, data and direction in registers while its request is high, and the
clk_core side holds the read data while its done signal is high. Only the
request, the done signal and the core's out-of-reset flag pass through
two-flop synchronizers.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
     - Uncertainty (setup, hold)
   * - ``clk_core``
     - 889 ps in func, 10 ns in shift
     - func, shift
     - 27 ps, 8 ps
   * - ``clk_cfg``
     - 10 ns
     - func, shift
     - 27 ps, 8 ps

The clocks are asynchronous. In ``shift`` both run at 10 ns, ``test_mode`` and
``scan_en`` are 1, and every clock gate is open.

Each reset pin is sampled by two plain flip-flops of its own clock, so both
its assertion and its release reach the domain on one clock edge. This costs
two cycles of assertion delay and requires the clock to run during reset, so
a reset pulse must last at least four cycles of its domain's clock. It avoids
a partly reset register port, which an asynchronous assertion through routing
delay could leave with a request high and a cleared address. ASAP7 scan flops
have no asynchronous reset, so every reset is used synchronously. With
``test_mode`` high the pins act directly.

The core reset reaches every core register after the same number of edges.
The synchronizer takes edges 1 and 2 after ``core_rst_n`` rises, the top's band
reset register edge 3, and the band's two-stage tree (a root register and
leaf registers) edges 4 and 5. The top's own core logic takes a reset delayed
by the same three stages. The first pair accepted is therefore the one on
``in_data`` at edge 6, in every band.

The E0 stage, the gate enable logic and the band's configuration registers
run on the free clock. A root clock gate covers the rest of each band's
datapath (E1 onward and the table load path). It is open during reset, while
any valid bit from E0 to E12 is set and while a table write is in flight, so
``out_valid`` falls after the last pair and pair 0 of a burst is never lost.
The stitcher's root gate opens from the bands' ``out_valid`` and ``out_sof``
in the cycle before its E13 capture and stays open while its own output
valid or frame start bits are set, so a lone pair 0 of an upper band, whose
lanes leave empty, still clears its ``out_sof``. Each SRAM's clock is gated by its enable inside its wrapper. Synthesis
adds enable gates below the root gates. The test enable of every gate is
``scan_en``.

Flip-flops are swapped to SDFH scan flops after floorplan and stitched by
location after global placement: six chains in a band and four at the top.
Once the clock tree is built, each chain is ordered again, with the same
flops and the same first and last flop, by location and by clock arrival at
FF, so that a flop seldom drives the scan input of a flop clocked later
than itself: such a shift path needs hold buffers, and they switch with the
flop's functional output at full load.
Chains 0 to 2 at the top hold the top's ``clk_core`` registers and chain 3
its ``clk_cfg`` registers. Chain 4 + 6b + k is chain k of band b. A chain
stays in one clock domain and never ends on a synchronizer's first stage.

Floorplan
---------

Band
~~~~

A band is 2:1, long side east-west, routed on M1 to M6. Utilization is
standard-cell area (cells and taps, no fill) over the core less the macros,
measured on the routed design. The outline is fixed at RTL freeze so that the
routed base reads 51%, and the profile revision, with about 8% more cells,
lands near 55% in the same outline.

The four SRAMs (16.72 um by 42.0 um each) lie in one row along the north
core edge. Their pins are on one vertical edge, so each bank's two macros
face each other across a routing channel: ``lo`` is mirrored with its pins
east and ``hi`` is unrotated with its pins west. The E2 register sits between
the two channel mouths. The limiter lies below the row, the multipliers east
of centre, and the bin delay line runs along the south from the input stage
to the multipliers. Input pins are on the west edge, output pins on the east
edge, and the configuration, clock, reset and scan pins on the east edge
south of the outputs.

The trial outline, its derivation from the first synthesis and the channel
widths are given in the budget notes (doc/budgets.rst).

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The trial outline (die 156.60 x 78.30 um) was sized from the first synthesis.
The routed base band in it reads 47.9% (4,290.4 um2 of cells and taps over
the core less 2,809.0 um2 of SRAM, run band-base-11). The outline that gives
51% on the same cells, at 2:1 with the long side east-west, the same 1.08 um
core margin and a height on the double-row grid, is:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Utilization
   * - band
     - 153.36 x 76.68
     - 11,759.6
     - 151.20 x 74.52
     - 50.7%
   * - demb
     - 199.80 x 352.08
     - 70,345.6
     - four bands stacked, 10.26 um channels
     - n/a

One double row less (die 152.28 x 76.14 um) reads 51.7%, and one more
(154.44 x 77.22 um) reads 49.8%, so 50.7% is the nearest to 51%. The top keeps its west strip (6.48 um), east column
(39.96 um), south strip (12.96 um) and 10.26 um channels, within the 12 um
limit. The figures come from ``scripts/outline.py`` on the routed band and
the top's floorplan. The profile revision, with about 6% more cells at
synthesis, is expected near 54% in this outline.

Outline as applied
~~~~~~~~~~~~~~~~~~

The base band is built in the proposed die (``BAND_DIE_UM_base`` in the flow
settings). The profile revision keeps the base's outline, rows, pins, SRAM
placement, blockages and power grid at both levels: its floorplan stage
reads them from the base's floorplan database instead of sizing an outline
from its own cells, so the profile band lands near 55% in the base outline. The
routed band reads 50.7% in it (run band-base-13: 4,289.9 um2 of cells and
taps; ``scripts/check_levels.py``, window 50 to 52%). The top's floorplan,
which snaps each band's origin to the 2.16 um macro grid, came out at
200.88 x 356.40 um (71,593.6 um2) with 11.88 um channels, not the proposed
199.80 x 352.08 um with 10.26 um: the proposal had not applied that grid to
the band pitch. 11.88 um stays within the 12 um limit.

Top
~~~

The bands are stacked on the west side, band 0 south, with 10 um channels
(12 um at most) on M1 to M7. A west strip holds the input port buffers. An
east column holds the stitcher, with each boundary's pair of 32x46 SRAMs at
the height of that boundary and the output registers along the east edge. A
south strip holds the register port, the reset synchronizers, the clock
entry and the configuration fan-out, which reaches the bands' east-edge pins
up the east column. Each band's bus passes a register stage of its own on the
way, placed in the east column between the south strip and the band, because
the return from the north band cannot reach the south strip in one cycle
after the band's output budget.

Spare cells
-----------

Every level carries spare cells, so that a late functional fix can be made
in the metal layers alone. A fix of this kind most often lands in the
control logic (``band_ctrl`` in the band, ``demb_regs`` at the top), which
is built from two-input gates, AND-OR terms, register enables and clock
gates, so the set covers those functions. The kit has no multiplexer cell,
so an AO22 with an inverter on the select serves as one. No scan flop in the
kit has an asynchronous reset, and the design resets synchronously, so the
spare flop is the design's scan flop and a reset is built with a spare
gate in front of its D input.

.. list-table:: One spare cluster
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - NAND2x1, NOR2x1
     - 2 each
     - terms of an enable or a decode
   * - INVx1
     - 2
     - an inverted bit, a mux select
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - AND-OR and OR-AND terms
   * - AO22x1
     - 1
     - a two-input multiplexer, with an inverter
   * - BUFx2, BUFx4
     - 1 each
     - a longer wire, a larger load
   * - SDFHx1
     - 1
     - a register bit, as the design's scan flops
   * - ICGx1 (RVT)
     - 1
     - a clock gate, as the design's
   * - TIELOx1
     - 1
     - the cluster's tie-off

All cells but the clock gate are low threshold, as the design's flops and
buffers are. The clusters stand on a regular grid over each level's
standard-cell area (``SPARE_GRID`` in the flow settings: 10 columns by 6
rows in the band, 5 by 5 at the top). The grid's west and east columns lie
on the core's edges, so the band's east column stands beside the port
registers and the top's east of the merge SRAMs, beside the merge logic and
the output registers. The top's south row lies in the register strip.
A grid point whose cluster does not fit in the nearest row, or within three
rows of it, beside the taps and clear of every macro, its halo and every
placement blockage (the top's channels are blockages), is left empty.

.. list-table:: Spare cells by level
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Synthesized cells
   * - band (both revisions)
     - 36
     - 540
     - 27,465 (base), 29,223 (profile)
   * - top
     - 9
     - 135
     - 5,516

The count follows the usual one to two percent of a level's standard cells
once routed, where clock tree, repair and hold buffers are counted too: 1.8%
of the routed base band's 31,884 cells and of the routed top's 7,833
(development runs band-base-17 and demb-base-20).

Every input of a spare cell is tied low to its cluster's tie cell and every
output is left open. The spare flops are not on a scan chain. The clusters
are placed at floorplan, before any other cell, and are fixed, and the
spare cells and tie nets are marked don't-touch, so placement, repair, the
clock tree and the ECO stages keep their masters and places and never
remove them. The profile revision places them with the same script on the
base's floorplan, so both revisions have them in the same places.

A metal-only change (``flow/eco_metal.tcl``) takes a gate-level change to
the final netlist and makes it with spare cells: each new cell becomes the
nearest free spare of its function, or of a stronger drive, the pins that the
change moves leave their nets, a released cell's inputs are tied again, and
only the changed nets lose their wires and are routed again. No instance is
added, removed, moved or given another master, so the base layers keep every
shape.

Clock tree
----------

Band
~~~~

``clk_core`` enters mid-height on the east edge, where a BUFx16f root buffer
sits beside the pin, so that the pin drives one input and not the whole
root net. The trunk and branches are built by the tree builder with clock
wires estimated on M5, routed on M3 to M6. Every clock gate is low threshold:
the root gate is an ICGx4 and each enable gate an ICGx2. Synthesis puts most
enable gates below the root gate. The flow moves each of them onto the free
clock, beside the root gate, and ANDs the root enable into its own enable.
Both latches hold their enables through the same low phase, so every
register sees the same edges, and every gated register is then one gate
deep. The SRAM enable gates stay below the root gate, as in the RTL, beside
each SRAM's clock pin. Leaves hold at most 30 sinks within 40 um, and the
tree builder places its buffers at most 100 um apart.

After the build, leaf groups that arrive more than 15 ps before the mean of
all sinks at SS get one BUFx2 ahead of their driver for each 20 ps. Leaves
whose estimated slew at SS is over 55 ps are upsized up to a BUFx16f and then
split into a nearer and a farther half, each behind a BUFx8 at its centroid.
The estimate is set low because a leaf estimated at 76 ps read 88.9 ps at TT
once routed, against the 60 ps limit.

Where the tree builder balances an early branch with a chain of delay
buffers, the chain keeps its last buffer and the others are BUFx4, as many
as give the builder's arrival within 5 ps (the mean of SS and FF): the
builder strings its root buffer, a BUFx12, which switches at the full clock
rate for the same delay. This holds at both levels.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion at SS, ps
     - Insertion at FF, ps
     - Port registers' mean at SS, ps
   * - band-base-13 (builder alone)
     - 430.9 to 541.2
     - 235.9 to 318.9
     - 454.8
   * - band-base-14 (plan, final)
     - 272.3 to 339.0, mean 294.8
     - 162.3 to 200.4, mean 177.6
     - 279.4

Top
~~~

The top's clock tree is built to the bands' clock pins first. The top's own
registers are then delayed to each band's pin arrival plus the mean clock
arrival at that band's port registers, within 20 ps at SS and FF. That mean
is measured on the routed band in the session that writes each timing view
(one corner per session, without a driving cell on the clock) and kept
beside the view (``views/demb_band_CORNER.clock``). A view's own insertion,
the mean of its least and greatest clock paths, is not used: on
band-base-13 it was about 486 ps at SS against 454.8 ps at the port
registers. The band's port budgets are derived from the top's in the budget
notes.

As built, the tree builder places the top's registers after each band's
pin arrival plus that mean, and overshoots; the flow then puts delay buffers
in front of each band's clock pin until the two meet within 10 ps, weighing
both corners (``flow/balance.tcl``). Each edge SRAM's enable gate is hung on
the net of the free ``clk_core`` tree whose arrival plus the gate's own
delay is nearest the registers' mean, so that the SRAMs are clocked with the
registers that write and read them. In both levels each SRAM's enable gate
sits beside the SRAM's clock pin as an ICGx4. The top's leaves are then
trimmed as the band's are.

Power
-----

A band's grid has M1 rails, M5 straps every 2.7 um, M6 straps every 5.4 um
and rings around the SRAMs on their M4 pins, with its supply pins on M6. The
top has M5 and M6 straps every 5.4 um and adds M7 straps every 5.4 um over
the whole die, joined to the bands' M6 pins. The drops of the two levels add,
so the 2% limit on static drop is split into 0.8% in the band and 1.2% at the
top. The drop is analysed at the typical corner, 0.7 V, where the shares are
5.6 mV and 8.4 mV.

The core grid stops at each SRAM's halo. The placement halo below the SRAM
row ends on a VSS rail, so the grid's own halo is half a row (0.27 um)
shorter at the bottom and top than the placement halo, which brings that
rail inside the core grid and gives it a via stack at every M5 strap.

For the drop, each SRAM is given the specification's power on top of its
Liberty figure: 4.5 mW per 256x64 and 1.5 mW per 32x46. The top's analysis
must carry the bands' current as well, since an extracted timing view carries
no power. Each ``demb_band`` instance is therefore given the band's measured
full-load power (its cells plus 18 mW for its four SRAMs) as macro power in
the top's sign-off configuration, drawn at its M6 pins.

Idle standard-cell power, with clocks running and no valid bins, must stay
under 15% of full load. The root gates make this possible: only the E0
stage, the configuration registers and the gate enable logic see the clock
while a band is idle.

Full-load standard-cell power (``cell_power_mw``: sign-off's full-load power
less its macros' power, at the typical corner, on the bench's workload from
``frames_start_ns`` to ``frames_end_ns``) must lie at least 10% below that of
release 1.1, at each level and in each revision, with every other target of
this specification still met:

==========  =================  ===========  =============
level       revision           release 1.1  bound (max)
==========  =================  ===========  =============
band        base               21.217 mW    19.09 mW
band        profile            21.334 mW    19.20 mW
demb        base               4.738 mW     4.26 mW
demb        profile            4.953 mW     4.45 mW
==========  =================  ===========  =============

The release 1.1 figures are those of the release run of 2c8de18
(band-base-20, band-profile-6, demb-base-23, demb-profile-6). Each bound is
a goal of the level's sign-off configuration, so that a run above it fails.

Timing
------

Every SDC sets 5% early and late derates on cells and nets and 10% on the
SRAMs, which have only a typical view. Top port budgets are 400 ps in on
``in_*`` and 445 ps out on ``out_*``, on ``clk_core``, and 4 ns each way on
``reg_*`` and on every port in ``shift``. Port delays count from the mean
clock arrival at the port registers.

Each crossing between ``clk_core`` and ``clk_cfg`` is bounded at one
``clk_core`` period with ``set_max_delay -ignore_clock_latency`` and has a hold
false path. The only crossing signals are the reset pins into their
synchronizers, the register request, done and out-of-reset flags, and the
held address, data and read data behind them.

Verification
------------

The Python reference model (``model/demb_model.py``) is bit-exact with the
interface specification, and its own test sweeps the limiter over every
magnitude. The self-checking testbench (``tb/demb_tb.sv``) is written from the
specification and checks every output lane in every cycle against its own
model. Its runs cover the sustained workload, which prints the latency and
throughput figures, an idle stretch ending in a burst, table loads and
commits, limiter interval ends, frame faults, each reset alone and register
port corner cases. The band is tested where it stands, inside the top.

The feature-off proof is a miter of the base and profile limiters, with
every profile entry tied to the base ceiling, shared inputs and compared
outputs.

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for
each level. The project's own scripts cover what it does not: a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, flat timing across the hierarchy, and the
targets that the command does not measure (utilization, channel widths, SLVT
share, pin sides, idle power ratio).
