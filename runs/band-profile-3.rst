band-profile-3: the hold ECO's route on the profile band
=========================================================

The profile band with spare cells was built to detailed route at commit
88eaa7b (band-profile's stages up to ``5_2_route`` are unchanged since), and
its hold ECO did not finish there. This run is the same stage at commit
1a38061 and 49ba2df, in one checkout at ``THREADS=8``. It is a development
run. The release runs of the profile revision are in ``release-1.1.rst``.

What the stage changed
----------------------

The hold repair on the extracted database added 182 hold buffers
(``BUFx2_ASAP7_75t_R``) and the port-skew step removed ``delaybuf_7_clk_core``
(12 port registers 41.6 to 43.8 ps late). No cell was resized, so only the
182 new cells were legalized, and 358 nets lost their wires and were given
guides. The stage's database before routing was kept and read again:

* ``u_ctrl.pending_profile[0][5]``, the flop whose scan enable pin first
  stopped the router, is ``SDFHx1_ASAP7_75t_L`` at (82.566, 17.280) um, R0,
  PLACED, both before the ECO and after its legalization. Within 3 um to
  either side and 0.6 um above and below, the only new cell is ``hold6016``,
  three rows north. Its scan enable net ``net2690`` was not among the
  changed nets and kept its wires and its 169 routed guides.
* ``u_cmul0.re_re_e9[29]`` (the second pin to stop the router, on its D) and
  its neighbours are also unchanged. The nearest new cell is ``hold5895``,
  two rows north.

Cause
-----

At 88eaa7b the stage ran the router again in the same session after a
DRT-1231, with the blocked net freed. A reproduction from the kept database
shows why that never converged. The first run stops at 60% of its first
pass, and the second run, with ``net2690`` freed on its own guides, begins
where the first had stopped::

    Completing 60% with 320 violations.
    [ERROR DRT-1231] Pin u_ctrl.pending_profile\[0\]\[5\]$_SDFFCE_PN1P_/SE does not have access point
    ...
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 320 violations.
        Completing 30% with 514 violations.
        Completing 60% with 654 violations.
    [INFO DRT-0199]   Number of violations = 923.

The installed router keeps the routes of a stopped run in its own design,
and each retry adds its violations to them (930, 615, then 1,225, 910 and
1,523 after the next two stops at 88eaa7b). The guide of the freed net
played no part: a box over the whole net gave 930 after the first pass, its
own guides 923. Three untouched pins stop the router in turn, always in the
same pass: the scan enable above in the first, the D pins of
``u_cmul0.re_re_e9[29]`` and ``bin_pipe[0][535]`` in the third. Their cells
and places are those of the routed database, so the stop lies in the
router's pin access and not in the placement. This is the stock flow's
known DRT-1231 on untouched nets after an ECO.

Fix
---

Every round of the ECO's route now runs in a session of its own
(``flow/route_round.tcl``) from the unrouted database. A pin that stops a
round names a net that loses its wires in every later round and keeps its
own guides. Six such rounds are allowed, and a seventh frees every wire and
keeps every guide. The metal-only stage routes the same way. The base band's
and top's routes did not stop in band-base-17 and demb-base-20.

Result
------

.. list-table::
   :header-rows: 1

   * - Round
     - Freed nets
     - Violations after each pass
   * - 0
     - none
     - stopped at 60% of the first pass (``net2690``)
   * - 1
     - ``net2690``
     - 603, 295, stopped in the third (``_00407_``)
   * - 2
     - and ``_00407_``
     - 603, 300, stopped in the third (``bin_pipe[0][471]``)
   * - 3
     - and ``bin_pipe[0][471]``
     - 609, 295, 303, 7, 0

The stage's own report on its own extraction::

    eco
    changed_cells  182
    changed_nets   358
    routed_nets    361
    electrical_left 0
    drc_count      0
    eco, routed and extracted again
    worst_setup_ps 31.7
    worst_hold_ps  9.0

The worst hold endpoint is an SRAM data input
(``u_table.u_bank0_lo.u_ram/wd_in[41]``, +9.0 ps at FF). The stage took
72 minutes beside other runs, most of it in the four rounds. This run was not taken further: the
release runs built both profile levels from this stage.
