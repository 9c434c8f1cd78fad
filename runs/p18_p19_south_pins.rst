================================================
P18 and P19: South Pins and the Queue's Mirror
================================================

Both runs repeat the placement of run P14 from its synthesized netlist (RTL
of commit c001547, synthesized at commit 357d02f) with the flow of commit
``5de8b56`` at four and three threads, and are judged, as P10 to P16 were, by a
global route of the stitched and repaired database (``3_6``) with the layer
reserves of ``pre_global_route.tcl`` and 30 congestion iterations, run with
``-allow_congestion`` and ``write_guides``. Neither change is kept.


Changes
=======

In P14 the 101 APB and test pins sit at the foot of the channel between the
pixel queue ``u_m6`` and the lower feature memory ``u_m4``. That channel also
leads to the write port of ``u_m4`` (``din0`` lies 116 to 296 um from the
macro's west edge, on its south face), and its write nets were routed straight
over the macro. P18 moved the pins to the foot of the west side channel
(x 30.13 to 122.13 um), so that the APB registers could sit at the west end of
the read band, where P14 left the rows nearly empty. P19 added a mirrored
``u_m6`` (MY) to P18, so that the queue's whole write port faces the channel
that the pins had left and its read controls face the west side channel.


Results
=======

P18 did what it aimed at in placement. The APB registers and the configuration
crossing moved into the first 400 um of the read band, and the band's density
under the middle column fell from 75 to 81% to 43 to 66% in the 100 um bins
from x 500 to 700 um. Global routing did not improve. The overflow stayed over
the two feature memories, vertical over their bodies and horizontal in the
bins beside the channels::

    P18   met1 3,106   met2 5,085   met3 886   met4 238   total 9,315
    P19   met1 3,289   met2 5,533   met3 960   met4 167   total 9,949

The guides of P18 show where the nets between the rows go. The channels
between the columns each carried 109 to 155 nets, the west side channel 203
(the APB nets among them) and the east side channels only 56 to 66, while 55
nets crossed ``u_m4`` and 60 crossed ``u_m5``, almost all on met1 and met2,
where the macro leaves no track. Most nets through the lower channels join
repair buffers (``place*``, ``wire*``) on the long write-data nets and on the
buffer trees of high-fanout nets, so each long net crosses a channel in
several segments. The channels between the columns fill before the write
nets of the middle column reach them, whichever channel the APB pins use.

The following table compares the three placements.

==========================  ==========  ==========  ==========
Figure                      P14         P18         P19
==========================  ==========  ==========  ==========
South pins                  channel 1   west side   west side
``u_m6``                    R0          R0          MY
Setup after ``3_6`` (ns)    +0.01 f     -0.03 f     -0.06 f
Global-route wire (m)       4.45        4.44        4.36
Global-route overflow       7,929       9,315       9,949
==========================  ==========  ==========  ==========

The setup figures are the flow's, on ``scan_out`` ports in both new runs.


Not checked
===========

Neither placement was taken to the clock tree. The channel capacities above
are counts of nets in the guides, not the router's track figures, and the
east side channels' spare capacity was not tried.
