==================================================
P10 to P16: Placement Settings, Blockages and Pins
==================================================

The seven runs take the netlist of run P5 (RTL of commit c001547, synthesized
at commit 357d02f) from its floorplan through placement with the flow's own
steps at four threads, and judge each placement by a global route of the
scan-stitched database after setup repair (``3_6``), with the layer reserves
of ``pre_global_route.tcl`` (0.20, 0.20, 0.05 and 0.05) and 30 congestion
iterations. The routes were run outside the flow's step with
``-allow_congestion``, so that each one reports its overflow.


Routability mode
================

P8 had doubled its wire length during global placement. Its log shows the
routability mode inflating cells and the timing-driven mode then raising the
target density to fit them::

    [INFO GPL-0110] Timing-driven: new target density: 0.94912744
    [INFO GPL-1002] Placed Cell Area            1082080.7077
    [INFO GPL-1003] Routability mode iteration count: 877

The placer ended at 4.10 m of half-perimeter wire length, against 2.16 m
before its routability iterations, and packed the arm to its new target.
P10 placed the same netlist with ``GPL_ROUTABILITY_DRIVEN = 0`` and otherwise
unchanged settings. Placement ended at 2.35 m after legalization, the
timing-driven repair inserted 5,800 buffers instead of 9,500, and setup
repair after detailed placement found no violation. Its global route
overflowed by 16,896, against 115,498 for P8, and the northwest arm
overflowed nowhere. P11 repeated P10 at a placement density of 0.60 and
overflowed more (20,926), so the density stays at 0.75.


Soft blockages
==============

In P10 about 2,200 cells (28,000 um2) sat in the 60 um strip below the lower
row of memories and in the side channels. They belong to the labeler, whose
feature tables read on their north faces and write on their south faces, and
to the APB registers beside the south pins. Every net between them and the
read band had to pass through one of the four 50 um channels of the lower
row, and 386 such nets ran between cells on both sides. The channels filled,
and the router then took the remaining nets straight over the memories,
where met1 to met3 have no tracks (of the gcells that the report lists, 10,657 of 16,687 units of horizontal
overflow and 15,864 of 18,380 vertical were in gcells of zero capacity in
P8, and the same share in P10).

P12 added soft placement blockages over the south strip and the two side
channels, beside those already over the channels between columns. The rows
stay placeable for legalization, repair buffers and clock leaves, and the
review's rule of 50 um of placeable rows in front of every face still holds.
Global placement then left these strips empty, and the overflow fell to
9,324. What overflows now lies over the middle column (the two feature
tables) and around the notch's inner corner, where the labeler's logic that
no longer fits the read band sits in the arm and reaches the record pins.

P13 split the south pins between the two channels of the lower row (APB
requests in the west one, responses and test in the east one). It overflowed
more (15,539), with more of the labeler in the arm, and the change was
reverted. Two global routes on these placements changed only the reserves:
none on met2 and met4 over P13 gave 10,953, and region reserves of zero in
the blocked strips over P12 gave resource figures that the router's report
could not have meant (8.2 million tracks on met1) and 12,166, so they are not
used.


Figures
=======

The figures of the four placements are listed in the following table.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      P8          P10         P11         P12         P13
==========================  ==========  ==========  ==========  ==========  ==========
Routability mode            on          off         off         off         off
Placement density           0.75        0.75        0.60        0.75        0.75
Soft blockages              channels    channels    channels    + strips    + strips
South pins                  one window  one window  one window  one window  two
Wire length after 3_6 (m)   4.78        2.35        2.62        2.22        2.26
Global-route demand         805,577     486,277     510,249     469,630     503,149
Global-route overflow       115,498     16,896      20,926      9,324       15,539
==========================  ==========  ==========  ==========  ==========  ==========

P8's wire length and overflow were taken after the clock tree, the others
after setup repair following detailed placement.


Record pins and the lower feature memory
========================================

In P12 and P13 the record nets ran from the labeler's logic in the arm to
pins centred at the notch's inner corner, and global routing took many of
them through the notch, outside the die (about 1,500 gcells of zero
capacity there in P13, the record data bits among the worst). P14 moved the
record pins over the east half of the upper label memory, clear of its write
pins. The overflow fell to 7,929 and none lay over the notch.

What remains lies over the two feature memories in the middle column. The nets
over the lower one are its write data, driven from buffers in the read band
straight down over the macro, because the channel west of it also carries the
101 APB and test pins. P16 mirrored the lower feature memory (MY), so that its
write port faces the east channel, beside the label memory's. Its wire length
grew by a tenth and it overflowed more (10,326), so the memory stays in R0. A
further placement of P14 with the upper feature memory raised by 48 um, to
widen the read band under it, overflowed by 21,465 (wire length 2.57 m) and is
not kept either. P15 repeated P12 at a placement density of 0.85, and
overflowed by 10,078 against 9,324, so the density stays at 0.75. P14 is the
placement that the flow now makes.

==========================  ==========  ==========  ==========
Figure                      P14         P15         P16
==========================  ==========  ==========  ==========
Based on                    P12         P12         P14
Change                      record      density     ``u_m4``
                            pins east   0.85        MY
Wire length after 3_6 (m)   2.28        2.17        2.53
Global-route demand         462,104     456,902     499,040
Global-route overflow       7,929       10,078      10,326
==========================  ==========  ==========  ==========


Not checked
===========

These runs stop at global routing of the placed database. The clock trees
that were built on P10, P12 and P13 by the stages of this record started
from the flow's detailed placement before scan stitching, because the stage
runner copied ``3_5_place_dp.odb`` as the placed database, and their
figures are not used. The project's ``Makefile`` takes the stitched
``3_6_place_repair_timing.odb``.
