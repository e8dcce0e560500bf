input-budget-1: the band's input paths in the flow's report and in sign-off
===========================================================================

Question: band-base-19's sign-off reads setup +2.8 ps on its worst path,
``in_sof`` to ``u_input.next_pair[7]`` (func, SS), while the flow's own
final report (``6_final.rpt``) reads -16.3 ps on the same path and -71.1 ps
of total negative slack over eight input endpoints. Which one is right, and
why do they differ?

What was run: ``scripts/reference_pin.tcl`` (committed with this record) on
band-base-19's routed database and SPEF, in the development checkout of
4377f6d (``runs/release-1.1.rst``), once with the slow corner alone
(``REF_CORNERS=one``) and once with the slow and fast corners in one session
(``REF_CORNERS=two``), as the flow's stages load them. Sign-off's own
report of the path was read from its run folder
(``timing/func/SS/setup.rpt`` of the band's sign-off run).

Reading
-------

The port budgets count from the mean clock arrival at the registers: the
SDC's ``at_mean_arrival clk_core`` names a register clock pin as the
``-reference_pin`` of every ``set_input_delay`` and ``set_output_delay``.
One pin serves every corner loaded in the session.

==========================  =======================  ================  ===========
session                     reference pin            its arrival, SS   slack, SS
==========================  =======================  ================  ===========
slow and fast (flow)        ``u_cmul0.im_im_e9[0]``  319.4 ps          -16.3 ps
slow alone                  ``bin_pipe[0][528]``     288.9 ps          +14.1 ps
sign-off (SS alone)         ``u_cmul1.im_im_e9[45]`` 300.3 ps          +2.8 ps
==========================  =======================  ================  ===========

The mean clock arrival in the two-corner session is 279.6 ps at SS and
168.5 ps at FF. The pin chosen there sits near the mean at the fast corner
(166.1 ps early, 191.7 ps late at FF) and 39.8 ps after the mean at SS. The
data path is the same in all three reports, cell for cell: 336.3 ps from
the end of the external delay to the D pin; the difference lies in the
reference pin's arrival alone.

Cause
-----

The flow's report loads two corners in one session, and the one reference
pin that ``at_mean_arrival`` names there fits the fast corner; at SS it
makes every input budget about 40 ps later than the SS mean (pessimistic
for inputs) and every output budget about 40 ps later too (optimistic for
outputs). Sign-off loads one corner a session and reads +2.8 ps; that
figure is the margin. The 11.3 ps between sign-off's +2.8 ps and the
slow-alone session's +14.1 ps is the difference of their reference pins
(300.3 against 288.9 ps): sign-off chooses its pin itself, and its choice
was not looked into further.

Consequences, not changed in this record:

* The flow's repair at SS works to input budgets up to about 40 ps tighter
  than sign-off's, and output budgets up to about 40 ps looser. Sign-off
  judges both at every corner and passed the band (band-base-19,
  band-profile-5), so no miss follows from it in these runs; an output path
  that the flow reads as met by less than about 20 ps may still fail at
  sign-off.
* The band's +2.8 ps is therefore a thin margin in sign-off's own terms,
  not a flow artefact. Flat timing of the base revision reads func setup
  +0.2 ps at SS (``make flat-timing``, development runs of 4377f6d).
