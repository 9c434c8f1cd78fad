====================================================
P20 to P23: Mirrored Lower Row and Channel Repeaters
====================================================

The four runs repeat the placement of run P14 from its synthesized netlist
(RTL of commit c001547, synthesized at commit 357d02f) with the flow of
commit ``f7f63dd`` at four threads, each with a changed floorplan, and are
judged as P10 to P19 were, by a global route of the stitched and repaired
database (``3_6``) with the layer reserves of ``pre_global_route.tcl`` and 30
congestion iterations. P21 was also taken through the clock tree of run P17h
and routed globally after it.


Where the channels go
=====================

The guides of run P17h (P14's placement with the P17h tree) were cut across
the lower row at y = 270 um and every net through a channel was traced back
through its repeaters to its real ends. The first channel, between the
pixel queue and the lower feature memory, carried 127 nets on met2 and met4,
at or over its capacity (11 to 15 met2 and 4 to 9 met4 guides in each 6.9 um
column)::

    28 PORT:apb_pwdata  u_regs.write_data_q
    16 u_labeler.u_features  u_m4/din
    14 PORT:apb_prdata
    12 PORT:apb_paddr   u_regs.address_q
     9 u_labeler.u_features  u_m4/addr u_m5/addr
     9 PORT:scan_in     u_labeler.u_decision
     6 u_m6/addr

About 60 of the 127 were APB nets from the pins at the channel's foot, and
the other 16 of the lower feature memory's 32 write-data nets were routed
straight over the macro. In R0 the memory's write controls are on its west
face and its write data at the west end of its south face, so the queue's
read address (on its east face), the feature memory's whole write port and
the APB bus all needed the same 60 um channel, while the east side channel
carried only 74 nets.


Changes
=======

==========  ================================================================
Run         Change from P14
==========  ================================================================
P20         lower feature and lower label memories mirrored (``u_m4``,
            ``u_m2`` MY), so their write ports face the next channel east
P21         whole lower row mirrored (``u_m6``, ``u_m4``, ``u_m2`` MY), upper
            label memory turned (``u_m3`` R180), APB and test pins at the
            foot of the west side channel (x 30 to 122 um)
P22         P21 with a repeater in the channel or band that a macro
            crossing must pass, placed by a Tcl script on ``3_6``
P23         P21 with the APB and test pins back at the foot of the first
            channel (x 727 to 819 um)
==========  ================================================================


Results
=======

The table lists the global-route figures of the placed database. P14's
figures are those of its record.

==========================  ========  ========  ========  ========  ========
Figure                      P14       P20       P21       P22       P23
==========================  ========  ========  ========  ========  ========
Setup after ``3_6`` (ns)    +0.01     +0.01     -0.07     n/a       +0.02
Global-route wire (m)       4.45      4.49      4.43      4.79      4.47
Overflow, met1              n/a       2,188     2,337     3,973     2,188
Overflow, met2              n/a       4,688     4,104     5,735     3,678
Overflow, met3 and met4     n/a       965       702       1,190     845
Overflow, total             7,929     7,047     6,507     10,898    6,711
Nets over ``u_m4``          55        45        41        41        35
Nets over ``u_m5``          60        51        47        48        44
==========================  ========  ========  ========  ========  ========

The setup figures are the flow's, on ``scan_out`` ports. After the tree of
P17h's flow, P21 overflowed by 10,617 against 12,899 for P14's placement
with the same tree (met1 3,597, met2 5,074, met3 1,317, met4 629), with 585
hold buffers.

P23 kept the pins at the foot of the first channel, inside the window
between macros that the plan and the floorplan check ask for, and overflowed
about as much as P21 (6,711 against 6,507), so the flow now makes P23's
floorplan. Its floorplan check passes all 32 rules.

Mirroring moved the traffic as intended. In P21 the first channel carried
99 nets and the east side channel 65, and nothing crossed the queue or the
lower label memory. What is left lies entirely over the middle column, the
two feature memories, vertical over their bodies and horizontal over band B
beside them (about 4,100 of P21's 4,250 vertical and 2,200 of its 2,900
horizontal overflow in gcells without tracks).

P22 placed 491 repeaters, one for each sink that had no monotone path to its
driver, at the channel or band point that gives the shortest detour. The
overflow rose to 10,898, and as many nets still crossed the feature
memories. The traced guides show why: a repeater at (1516, 273) um in the
second channel, driven from (1268, 496) um in band B, was still routed over
the macro, because band B beside the feature pair (H overflow up to 178 in
one 100 um bin) had no track left for the detour. The crossings are a sign
of a full read band, not of a router that misses the channels, and the
script is not used.


Router probes
=============

Two global routes changed the router only. P17h's database with 100
congestion iterations instead of 30 ended at 10,494 (12,899 at 30) after
54 minutes, still falling slowly. The router's ``-use_cugr`` option on
P21's placement reported 73,685 of wire overflow with 35,858 nets
overflowing after its first stage, and is not comparable with the stock
router's figures.


Diagnosis
=========

Band B is 2,290 um long and 128 um high, and the labeler (about 210,000 um2
with its repair buffers) fills it to 73 to 85% between x 900 and 2,000 um.
The guides of P23 were cut across the band at four points, counting the
nets that pass each cut on met1 and met3 between y 490 and 606 um:

==========  ======  ==============================
Cut x (um)  Nets    Guide rows, met1 / met3
==========  ======  ==============================
400         230     172 / 102
1,000       335     216 / 196
1,450       333     220 / 215
1,900       333     245 / 203
==========  ======  ==============================

Of the 333 nets at x = 1,450 um, 158 join only unnamed gates and 54 more
touch the decision unit's registers, whose 132,500 um2 are spread from
x 600 to 2,100 um along the band (53,000 um2 more sit in the arm). The
decision unit is one tightly connected block drawn out into a ribbon about
18 times as long as it is high, so its own nets fill the band's horizontal
tracks from end to end, and the write nets of the feature pair, which must
run along the band to reach a channel, find none. Lower density (P11) or a
denser band (P15) moved the overflow rather than removed it. The remaining
overflow needs the decision unit in a compact region, or less logic in it.
Not checked
===========

Only P21 was taken to the clock tree. None of the placements was routed in
detail. The channel capacities are counts of guides, not the router's track
figures.
