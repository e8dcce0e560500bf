demb-base-14: the bands' current in the top's drop analysis
===========================================================

Each band has 14 VDD and 14 VSS supply pins, M6 straps 0.288 um wide and
151.2 um long at a 5.4 um pitch. The top's grid lands an M6 to M7 via array
(3 by 2 cuts, 1.37 ohm) wherever one of its M7 straps crosses a pin strap,
which gives 392 arrays per net over each band (14 pin straps by 28 M7
straps) and 1,568 per net over the four bands. The sign-off run on
demb-base-14 read 1.391% (9.74 mV) on VDD at ``u_band3`` against the top's
1.2%, and 1.146% (8.02 mV) on VSS.

Where the band's current enters
-------------------------------

The drop analysis gives each band instance its 44.0 mW (62.86 mA at 0.7 V)
at one node of the instance, tied to the centre of each of its pin shapes.
Every band is therefore fed through 14 nodes per net, all at the band's
centre column (x = 83.16 um), with 4.49 mA on each. Over ``u_band3`` the
current reaches these nodes as follows (the pin strap at y = 313.017 um):

.. code-block:: none

   Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current
   M6,79.4160,313.0170,M7,79.4160,313.0170,1.367e-03
   M6,84.8160,313.0170,M7,84.8160,313.0170,2.488e-03
   M6,79.4160,313.0170,M6,83.1600,313.0170,1.592e-03
   M6,83.1600,313.0170,M6,84.8160,313.0170,2.898e-03
   M6,9.2160,313.0170,M7,9.2160,313.0170,1.414e-14

The two via columns beside the centre carry 85.8% of the band's VDD current
(34.8 mA at x = 84.816 um and 19.1 mA at x = 79.416 um). Only 28 of the 392
arrays carry more than 1% of it, and the current falls about sevenfold from
one array to the next along a strap. On the worst strap the drop is 3.40 mV
across the array at x = 84.816 um (2.488 mA) and 6.33 mV along the 1.656 um
of pin strap from that array to the attach node (2.898 mA). The M7 straps
carry no current in the analysis, since the sources cover each of them over
its whole length. All four bands read the same voltage at their attach
node, which is where the worst drop is reported:

.. code-block:: none

   u_band3,VDD,M1,83.1600,315.7170,0.690263
   u_band0,VDD,M1,83.1600,50.0370,0.690263
   u_band3,VSS,M1,83.1600,315.3330,0.008021

The figure is therefore set by the distance from the band's centre to the
nearest via column. On VSS that column lies 0.92 um from the centre, and
the same breakdown gives 3.94 mV in the array and 4.08 mV in the strap. In
the layout the band's cells draw their current through the band's own grid
along the full length of every pin strap, so each of the 392 arrays carries
a share of it.

Check with the current at the via arrays
----------------------------------------

``scripts/top_drop.py`` runs the same solver on the top's final database,
with the sign-off layer resistances and with the top's M7 pin shapes as
sources. The band instances draw nothing. Instead, a current sink is placed
on every via array that lands on a band's pin, and each sink draws the band
power (``macro_mw.demb_band`` in the top's sign-off configuration) over the
number of arrays on that band. The top's own cells draw no current in this
check. ``make top-drop`` runs it on the top's final database (``DROP_ODB``
selects another), and ``make top-drop-fault`` gives the band instances their
power again and must fail. Both were run on the demb-base-14 database that
the sign-off run read, and the fault case reproduces the sign-off figures to
the microvolt.

.. list-table::
   :header-rows: 1

   * - Band current drawn
     - VDD
     - VSS
     - Largest via array current
     - Result
   * - at the instance (``make top-drop-fault``)
     - 1.391% (9.737 mV)
     - 1.146% (8.021 mV)
     - 2.488 mA (VDD), 2.883 mA (VSS)
     - FAIL
   * - at the 392 via arrays per net (``make top-drop``)
     - 0.031% (0.219 mV)
     - 0.031% (0.219 mV)
     - 0.160 mA
     - PASS

With the current spread, every array carries 0.160 mA and the worst drop is
that array's own resistance. No grid change is indicated, because the M6 to
M7 connection over the bands is not the limit.

What was not checked
--------------------

The top's own cells draw no current in this check. In the sign-off run
their worst points lie in the east column (4.97 mV on VDD at
``u_stitch/u_merge1.u_edge_odd.u_ram``, 5.08 mV on VSS at
``u_stitch/u_merge0.u_edge_even.u_ram``), and their part of the grid meets
the bands' only on M7, which both analyses hold at the supply. The two
figures were not run together. The pin strap between two arrays carries no
current in this check. A strap segment fed from both ends with the band's
load spread evenly along it would add at most 0.14 mV (0.160 mA over
7.1 ohm, divided by 8). The resistance of the M7 straps themselves, other
corners and dynamic drop are covered by neither analysis. The sign-off row
for the top's drop stays open.
