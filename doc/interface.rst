Interface
=========

The engine takes one oscilloscope channel as four bands of 1,024 complex bins,
two bins per band per clk_core cycle, and returns the stitched spectrum eight
bins per cycle. This document gives everything that can be seen at the ports
of ``demb`` and ``demb_band`` and in the registers. Bit widths, formats and
cycle counts given here are binding for the RTL, the reference model and the
testbench.

Data formats
------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Packing
   * - Input bin
     - signed Q0.15 real and imaginary parts
     - 32 bits, {imag[31:16], real[15:0]}
   * - Band input word
     - two bins, 2p and 2p+1
     - bin 2p in bits 31:0, bin 2p+1 in bits 63:32
   * - Coefficient
     - signed Q3.12 real and imaginary parts
     - 32 bits, {imag[31:16], real[15:0]}
   * - Table word
     - coefficients 2w and 2w+1
     - coefficient 2w in bits 31:0, 2w+1 in bits 63:32
   * - Ceiling, profile entry
     - unsigned Q4.8, 12 bits
     - register bits 11:0
   * - Output bin (lane)
     - signed Q4.13 real and imaginary parts, 18 bits each
     - 36 bits, {imag[35:18], real[17:0]}

A band frame holds pairs 0 to 511, so bin n = 2p + lane of pair p.

Ports of demb
-------------

All data ports are sampled or driven on the rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - datapath clock, 1.125 GHz
   * - ``clk_cfg``
     - in
     -
     - register port clock, up to 100 MHz, asynchronous to ``clk_core``
   * - ``core_rst_n``
     - in
     - async
     - core domain reset, active low
   * - ``cfg_rst_n``
     - in
     - async
     - register port reset, active low
   * - ``in_data[255:0]``
     - in
     - clk_core
     - band b word in bits 64b+63:64b
   * - ``in_valid[3:0]``
     - in
     - clk_core
     - band b presents a pair
   * - ``in_sof[3:0]``
     - in
     - clk_core
     - band b's pair is pair 0 of a frame (read only with ``in_valid[b]``)
   * - ``out_data[287:0]``
     - out
     - clk_core
     - lane l in bits 36l+35:36l; band b in lanes 2b (bin 2p) and 2b+1 (bin 2p+1)
   * - ``out_valid[3:0]``
     - out
     - clk_core
     - band b's lanes hold a result
   * - ``out_sof[3:0]``
     - out
     - clk_core
     - cycle of band b's pair 0
   * - ``reg_req``
     - in
     - clk_cfg
     - transfer request (four-phase)
   * - ``reg_we``
     - in
     - clk_cfg
     - 1 for a write
   * - ``reg_addr[15:0]``
     - in
     - clk_cfg
     - register address
   * - ``reg_wdata[31:0]``
     - in
     - clk_cfg
     - write data
   * - ``reg_ack``
     - out
     - clk_cfg
     - transfer acknowledge (four-phase)
   * - ``reg_rdata[31:0]``
     - out
     - clk_cfg
     - read data while ``reg_ack`` is high for a read, 0 otherwise, also
       while ``reg_ack`` is high for a write
   * - ``scan_en``
     - in
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     -
     - selects the reset pins in place of the synchronizer outputs
   * - ``scan_in[27:0]``, ``scan_out[27:0]``
     - in, out
     -
     - chains 0 to 3 are the top's, chain 4+6b+k is chain k of band b

``scan_en`` and ``test_mode`` are 0 in functional operation.

Ports of demb_band
------------------

The band has one clock. Its ``core_rst_n`` is synchronous, driven by the top's
reset pipeline.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk_core``
     - in
     - datapath clock
   * - ``core_rst_n``
     - in
     - synchronous reset, active low
   * - ``in_data[63:0]``, ``in_valid``, ``in_sof``
     - in
     - as the top's, for this band
   * - ``out_data[71:0]``
     - out
     - lane 0 (bin 2p) in bits 35:0, lane 1 (bin 2p+1) in bits 71:36
   * - ``out_valid``
     - out
     - a result pair is on ``out_data``, pairs 0 to 511 alike
   * - ``out_sof``
     - out
     - the pair on ``out_data`` is pair 0
   * - ``cfg_req``
     - in
     - one-cycle request; ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` are valid with it
   * - ``cfg_we``
     - in
     - 1 for a write
   * - ``cfg_addr[11:0]``
     - in
     - band register address
   * - ``cfg_wdata[31:0]``
     - in
     - write data
   * - ``cfg_ack``
     - out
     - one-cycle acknowledge, exactly two cycles after ``cfg_req``
   * - ``cfg_rdata[31:0]``
     - out
     - read data in the cycle of ``cfg_ack`` for a read, 0 otherwise, also
       in the ``cfg_ack`` cycle of a write
   * - ``scan_en``, ``test_mode``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, in, in, out
     - scan, as at the top

``out_data`` keeps the last result while ``out_valid`` is low. A new
``cfg_req`` comes only after the previous ``cfg_ack``. The band is in reset
from the first clock edge at which it samples ``core_rst_n`` low, and gives no
``cfg_ack`` for a request sampled at or after that edge.

Band datapath
-------------

Frames
~~~~~~

A pair is accepted in a cycle with ``in_valid`` high while the band is out of
reset. An accepted pair with ``in_sof`` high is pair 0 and opens a frame. The
following accepted pairs are pairs 1 to 511, and the frame closes after
pair 511.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``in_sof`` with ``in_valid`` while a frame is open
     - the open frame ends short (status ``SHORT``) and a new frame opens
   * - no accepted pair for 512 consecutive cycles while a frame is open
     - the frame is closed at the end of the 512th such cycle, status ``SHORT``
   * - ``in_valid`` without ``in_sof`` while no frame is open
     - the pair is discarded, status ``LONG``
   * - ``in_sof`` without ``in_valid``
     - ignored

Gaps inside a frame are allowed. Every pair of an open frame leaves the band
exactly 13 cycles after it was on ``in_data``, and the top adds one more
register, so the latency at the demb ports is 14 cycles for every bin. A pair
that is on ``in_data`` at clk_core edge L is taken by pipeline register Ek at
edge L + k, where E0 to E12 are in the band and E13 is at the top.

Coefficient table and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table has two banks. Bank b holds 512 words in ``u_bank<b>_lo`` (words 0
to 255) and ``u_bank<b>_hi`` (words 256 to 511). Pair p of a frame is
multiplied by word p of the frame's bank: lane 0 by coefficient 2p and lane 1
by coefficient 2p+1. The active bank is read, and the other (inactive) bank is
loaded through the registers.

A coefficient write to an even index k is staged with k. A write to the odd
index k+1 with the staged index k then writes the table word k/2 of the
inactive bank, built from the staged and the new coefficient, and clears the
stage. A second even write replaces the stage. An odd write that does not
match the stage is discarded and sets ``ODD``. A core reset clears the stage.

The band keeps one loaded flag for each of the 512 words of the inactive bank
and a count of the flags set (register ``LOADED``). Writing a word sets its
flag. A bank swap clears all flags, because the new inactive bank holds the
table before the last one.

A commit (a write to the top's ``COMMIT`` register) reaches all four bands in
the same clk_core cycle and makes each band's commit pending. A band applies a
pending commit at the end of the first cycle of either of these kinds:

* the cycle of an accepted ``in_sof``, if it is the cycle after the band's
  ``cfg_req`` for the commit or later. The frame that this pair opens is the
  first one to use the new state.
* a cycle in which the band has no open frame and no read in flight in E0 to
  E2. After pair 511 of a frame, on ``in_data`` at edge L, the first such
  cycle follows the pair's exit from E2 at edge L+3 and ends at edge L+4.

Applying a commit makes the pending ceiling (and in the profile revision, the
pending profile) live. It swaps the banks only if the inactive bank is
completely loaded (``LOADED`` is 512). Otherwise the banks stay as they are and
``PARTIAL`` is set. Then the commit is no longer pending. Applying a commit
leaves the stage as it is. Since every band applies a commit before its next
frame opens and frame starts are aligned, all four bands change tables and
ceilings at the same frame.

A ceiling, coefficient or (in the profile revision) profile write that acts
while a commit is pending, up to and including the cycle in which the commit
is applied, is acknowledged, discarded, and sets ``DISCARD``. A commit while
one is pending changes nothing. The frame's bank, and the ceiling or profile
entries applied to each of its coefficients, are sampled when its pair passes
E0 and E1 and travel with the pair, so a commit never changes a frame that has
started.

Limiter
~~~~~~~

Each coefficient (re, im) is limited against the ceiling C of its bin: the
band's live ceiling in the base revision, and in the profile revision the
live profile entry of segment floor(n x SEGMENTS / 1024) of its bin n. All
quantities are integers of the formats above.

1. a = abs(re), b = abs(im) (0 to 32768).
2. m = max(a, b) + floor(min(a, b) / 2).
3. If m <= 16 C, the coefficient is used unchanged.
4. Otherwise k = floor(log2 m) and i = floor(m x 2^(6-k)) - 64 (the six bits
   after the leading one of m, with zeros below bit 0).
5. R(i) = floor(2^22 / (65 + i)), a 16-bit table of 64 entries.
6. s = floor(C x R(i) / 4096).
7. re' = sign(re) x floor(a x s / 2^k), im' = sign(im) x floor(b x s / 2^k).

A limited coefficient therefore has m' at most 16 C and, apart from the
truncations, at least 64/65 of it. The model's sweep over every m finds
m' >= 16 C x 64/65 - 212/65.

Complex multiply
~~~~~~~~~~~~~~~~

For a bin (xr, xi) and its limited coefficient (cr, ci):
re = xr cr - xi ci and im = xr ci + xi cr, exact, then each part is rounded
half up by y = floor((re + 2^13) / 2^14) and saturated to -131072 to 131071.

Stitched output
---------------

Band b's results leave on lanes 2b and 2b+1, one cycle after the band's
``out_data``. ``out_sof[b]`` marks the cycle of band b's pair 0. For bands 1 to
3, pairs 0 to 31 leave merged in the band below, so ``out_valid[b]`` is low in
their cycles. Every lane whose ``out_valid`` bit is low carries 0.

The top holds the upper band's pairs 0 to 31 of each boundary (bands 1, 2 and
3 over bands 0, 1 and 2) in two edge RAMs, one for the even and one for the
odd bins. Each word holds a bin, and its 10 spare bits are written 0. When
lower band b's pair 480 + j leaves, the top adds the held pair j of band b+1
to it, lane by lane, and saturates each part to 18 bits, if all of the
following hold. Otherwise band b's pair leaves unchanged.

* The boundary is aligned: both bands' last frame started in the same cycle.
* Held pair j was written in the upper band's current frame (a flag for each
  j, cleared by core reset and at each of the upper band's frame starts).
* The edge RAM was not taken by a write in the cycle of the read. Upper
  pairs 0 to 31 are written at their E13 edge, and the read for lower pair
  480 + j takes place at that pair's E12 edge, so a write and a read meet
  when an upper pair was on ``in_data`` one cycle before a lower one. Where
  they meet on one edge RAM, the write wins, the read counts as a miss, and
  ``COLLIDE`` of that boundary is set.

Note that the flag and the alignment together tie a held pair to the lower
band's current frame, because both bands opened their current frames in the
same cycle. The top reads for every lower pair 480 to 511 and sets
``COLLIDE`` whenever a write takes the RAM in that cycle, also when the
boundary is not aligned or the flag is clear.

Frame starts at the four bands must come in the same cycle. When ``out_sof``
bits differ in a cycle, ``MISALIGN`` is set, and each boundary whose two bands
differ adds nothing until both bands start a frame in the same cycle again.

Register port
-------------

The port runs on ``clk_cfg`` with a four-phase handshake.

1. The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, and holds all four until it sees ``reg_ack``.
2. The port performs the access in the core domain and raises ``reg_ack``,
   with the read data on ``reg_rdata``.
3. The master lowers ``reg_req``.
4. The port lowers ``reg_ack`` at the first ``clk_cfg`` rising edge that
   samples ``reg_req`` low. The master may raise ``reg_req`` again once
   ``reg_ack`` is low.

With both domains out of reset, ``reg_ack`` rises at most 12 clk_cfg cycles
after ``reg_req``. Transfers are performed one at a time in the order of
their requests. A read returns the register as it was in one clk_core cycle
between the rise of ``reg_req`` and the rise of ``reg_ack``, also while the
core domain changes it (a status event, or a pending commit being applied).

In the core domain, cycle 0 of a transfer is the first clk_core cycle in
which the synchronized request is seen. For a request that reaches the core
domain while it is in reset, cycle 0 is the first cycle out of reset, which
ends at the sixth rising edge of ``clk_core`` after ``core_rst_n`` rises (the
edge that takes the first pair).

The port launches a request at the first ``clk_cfg`` edge that samples
``reg_req``, and only while its synchronizer still shows the core domain out
of reset. A request that reaches the port once the synchronizer shows the
reset waits in the port. Its ``reg_ack`` rises at the sixth ``clk_cfg``
rising edge after the first one at which the core domain is out of reset,
which it is from the sixth ``clk_core`` rising edge after ``core_rst_n``
rises. Cycle 0 of its access is then counted from its launch in the
ordinary way, not from the first cycle out of reset. A launched request
whose reset has already ended when it reaches the core domain is an
ordinary transfer, with ``reg_ack`` at the fifth edge.

A transfer that reaches the bands passes one register stage on its way to
each band and one on its way back, so the band's ``cfg_req`` is high in
cycle 3 and its ``cfg_ack`` in cycle 5. The done signal that the port
synchronizes back to ``clk_cfg`` rises in the cycle given below.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Done from clk_core cycle
   * - reaching the bands: a band register other than a write to band
       address 0x00F, ``COMMIT`` with bit 0 set, and in the profile revision
       ``PROFILE_ALL[j]`` with j < SEGMENTS
     - 7
   * - any other
     - 2

The port passes done through two flip-flops and confirms it at the next
edge. ``reg_ack`` therefore rises at the third ``clk_cfg`` rising edge after
the first one that samples done high.

An access acts in a cycle when it takes effect at the clk_core edge that ends
the cycle. A top register access acts in cycle 1, and a band register access
in cycle 4, the cycle after the band's ``cfg_req``. A W1C write of ``SHORT``
with ``cfg_req`` in cycle 3 therefore clears a ``SHORT`` event taken at the
end of cycle 3 and keeps one taken at the end of cycle 4. A status event sets
its bit at the clk_core edge that takes the pair causing it, which for
``COLLIDE`` and ``MISALIGN`` is the pair's E13 edge. The time-out sets
``SHORT`` at the edge that ends the 512th cycle. ``ODD`` and ``DISCARD`` are
set at the edge at which the write acts, and ``PARTIAL`` at the edge at which
the commit is applied.

Clock ratio
~~~~~~~~~~~

``clk_cfg`` may run at any frequency up to 100 MHz and at any phase against
``clk_core``. At these frequencies done rises before the first ``clk_cfg``
edge after the port's request, and ``reg_ack`` rises at the fifth
``clk_cfg`` rising edge after ``reg_req`` for every transfer that no reset
disturbs. This includes back-to-back transfers, in which the master raises
``reg_req`` again just after the first edge at which it sees ``reg_ack``
low. The testbench finds this count, and no other, at each clock in the
table below. It also checks the edge rule above at each of them, for
transfers that wait for the core domain to leave reset as well. Where the
ratio is not an integer, the alignment of the rising edges moves by the
given step in every ``clk_cfg`` cycle and sweeps the whole ``clk_core``
cycle.

.. list-table::
   :header-rows: 1

   * - ``clk_cfg`` period
     - Ratio to ``clk_core``
     - Alignment of the rising edges
     - ``reg_ack`` at edge after ``reg_req``
   * - 10.000 ns (100 MHz)
     - 11.25
     - moves 221 ps a cycle
     - 5
   * - 10.668 ns (93.7 MHz)
     - 12
     - ``clk_cfg`` 1 ps after ``clk_core``
     - 5
   * - 10.668 ns (93.7 MHz)
     - 12
     - ``clk_cfg`` 1 ps before ``clk_core``
     - 5
   * - 18.200 ns (54.9 MHz)
     - 20.47
     - moves 420 ps a cycle
     - 5
   * - 21.336 ns (46.9 MHz)
     - 24
     - ``clk_cfg`` 1 ps before ``clk_core``
     - 5
   * - 25.000 ns (40 MHz)
     - 28.12
     - moves 108 ps a cycle
     - 5

Resets
------

Each reset pin passes through two flip-flops of its own clock, for assertion
and release alike, so each domain enters and leaves reset on a clock edge.
Each reset must stay low for at least 4 cycles of its domain's clock, with
that clock running. With ``test_mode`` high, the reset pins act directly.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``core_rst_n`` low
     - the core domain resets: open frames, the pipeline, commit state, the
       stage, the loaded flags, every status bit and the edge-RAM flags are
       cleared, bank 0 becomes active, and the ceiling and profile entries
       become 0xFFF. Table, edge-RAM and ``SCRATCH`` contents are kept, and
       table and edge-RAM contents count as not loaded.
   * - ``core_rst_n`` rising
     - the first pair accepted is the one on ``in_data`` at the sixth rising
       edge of ``clk_core`` after the rise, when the rise meets the
       synchronizer's setup before the first edge (one edge later otherwise).
       Pairs at earlier edges are ignored, in all four bands alike.
   * - ``cfg_rst_n`` low
     - ``reg_ack`` and ``reg_rdata`` go to 0 and the port accepts no request.
       The core domain is unaffected. A transfer in flight is never
       acknowledged, and is performed once or not at all.
   * - ``cfg_rst_n`` rising
     - the port is out of reset from the cycle that starts at the second
       rising edge of ``clk_cfg`` after the rise, when the rise meets the
       synchronizer's setup before the first edge (one edge later otherwise).
       A request raised in that cycle or later is performed once and
       acknowledged once, and so is a request raised while the port is in
       reset and held high. The port starts it only after the core domain
       has finished the transfer in flight, so no old acknowledge answers it.
   * - core reset during a transfer
     - the transfer is performed once the core domain is out of reset, and
       acknowledged after that. The port sees the core domain's reset state
       through a synchronizer, so an acknowledge for an access that the core
       domain completed just before the reset can still rise up to 3 clk_cfg
       cycles after ``core_rst_n`` falls. Such an access is performed again
       as the core domain leaves reset, so its effect survives the reset.
       When a register port reset reaches the core domain before the core
       domain leaves reset, the access may or may not be performed again.
       Table words already written into an SRAM are never cleared.
   * - ``test_mode`` high
     - the reset pins bypass the synchronizers, so the first pair accepted
       after ``core_rst_n`` rises is the one on ``in_data`` at the fourth
       rising edge of ``clk_core``

Register map
------------

``reg_addr`` selects 32-bit registers. Addresses not listed read 0 and ignore
writes, and are acknowledged like any other. Status bits marked W1C are sticky
and are cleared by writing 1.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - ``ID``
     - R
     - 0x44454D42
   * - 0x0001
     - ``REVISION``
     - R
     - bit 0: 0 base, 1 profile; bits 15:8: SEGMENTS (0 in base)
   * - 0x0002
     - ``COMMIT``
     - W
     - writing with bit 0 set commits all four bands in one cycle; reads 0
   * - 0x0003
     - ``STATUS``
     - R, W1C
     - bit 0 ``MISALIGN``; bits 3:1 ``COLLIDE`` of boundaries 0 to 2
   * - 0x0004
     - ``SCRATCH``
     - RW
     - 32 bits, no function and no reset value
   * - 0x0100 + j
     - ``PROFILE_ALL[j]``
     - W
     - profile revision, j < SEGMENTS: writes pending profile entry j of all
       four bands in one cycle; base: ignored; reads 0
   * - 0x1000 to 0x4FFF
     - band b registers
     - see below
     - band b at 0x1000 (b + 1) + band address

A write to band address 0x00F is not passed to the band: only ``COMMIT``
reaches it.

Band registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Band address
     - Name
     - Access
     - Bits
   * - 0x000
     - ``BSTATUS``
     - R, W1C in bits 4:0
     - bit 0 ``SHORT``, bit 1 ``LONG``, bit 2 ``ODD``, bit 3 ``DISCARD``,
       bit 4 ``PARTIAL``; read only: bit 8 commit pending, bit 9 active
       bank, bit 10 frame open
   * - 0x001
     - ``CEILING``
     - RW
     - bits 11:0, pending ceiling; in the profile revision a write also sets
       every pending profile entry to the value
   * - 0x002
     - ``CEILING_LIVE``
     - R
     - bits 11:0, live ceiling
   * - 0x003
     - ``LOADED``
     - R
     - bits 9:0, words of the inactive bank loaded since the last swap
   * - 0x00F
     - commit
     - W
     - written by the top's ``COMMIT`` only; reads 0
   * - 0x100 + j
     - ``PROFILE[j]``
     - RW
     - profile revision, j < SEGMENTS: bits 11:0, pending entry j; base:
       reads 0, writes ignored, also while a commit is pending
   * - 0x400 + k
     - ``COEF[k]``
     - W
     - k = 0 to 1023: {imag[31:16], real[15:0]}; reads 0

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - table, ceiling or profile write while a commit is pending
     - acknowledged, discarded, ``DISCARD`` set
   * - table, ceiling or profile write in the cycle in which a pending commit
       is applied
     - discarded, ``DISCARD`` set
   * - band ``cfg_req`` for a commit in the cycle before an accepted ``in_sof``
     - the frame opened by that ``in_sof`` uses the new state
   * - band ``cfg_req`` for a commit in the cycle of an accepted ``in_sof`` or later
     - that frame keeps the old state; the next frame uses the new one
   * - commit through the register port near a frame start
     - the port's crossing decides which frame is the first to use the new
       state, but it is the same frame in all four bands
   * - commit while a frame is open but paused
     - waits for the next ``in_sof`` (or for the frame's time-out)
   * - commit with the inactive bank not completely loaded
     - ceiling and profile made live, no swap, ``PARTIAL`` set
   * - two even coefficient writes, then the odd one
     - the word is built from the later even value
   * - odd write without its staged even partner (also after a core reset)
     - discarded, ``ODD`` set
   * - edge-RAM write and read in one cycle
     - write wins, the read is a miss, ``COLLIDE`` set
   * - W1C write and a new event of the same status bit in the cycle in which
       the write acts
     - the bit stays set
   * - two register requests
     - never concurrent: the four-phase handshake serializes them
