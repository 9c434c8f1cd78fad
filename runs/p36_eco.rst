==============================================
P36 and E1 to E6: Clean Route and ECO Stage
==============================================

Run P36 took commit ``c371b0a`` from a clean checkout through the flow's
stages to the final database at eight threads (``make final NUM_CORES=8``,
2 h 12 min in all: 13 minutes to the tree and nearly two hours
of routing beside the runs below). Its inputs are
those of runs P34 and P35, and its route repeated theirs exactly: the
detailed router's counts were 51,899, 35,685, 34,166, 9,853 and so on to 15
after the 20 iterations, as in P35. The checkout was then brought to commit
``5033e13``, whose changes touch no stage up to the final database (``make
-n final`` had nothing to do), and ``make signoff ECO=0`` signed the flow's
final database with the own checks.


1. Sign-Off of the Flow's Final Database
========================================

The sign-off ended::

    SIGNOFF OPEN dde (not signed off): 21 passed; open: routing, antenna,
    drc, lvs, slack, clocks, electrical, goals

Its figures are listed below against run P34, whose route stopped after
eight iterations.

==========================================  ==============  ==============
Check                                       P34             P36
==========================================  ==============  ==============
Router violations after the route           1,063           15
Routing rule violations (sign-off's count)  990, 210        15, 3 shorts
                                            shorts
DRC violations                              234             4 (m1.2)
LVS                                         88 shorts       3 shorts
Antenna nets                                117             120 (worst
                                                            1,730)
Setup at ss, ``func``                       -1.86 ns        -1.85 ns
Output setup at ss                          -1.82 ns        -1.82 ns
Hold, worst corner                          +0.03 ns (tt)   +0.03 ns (tt)
Slew over 0.5 ns at ss                      4,193 pins      4,166 pins
Capacitance at ss                           29 pins         29 pins
Clock-pin slew at tt over 150 ps            167 pins        167 pins
Static IR drop                              0.26%           0.26%
Power at the workload, tt                   128.2 mW        128.2 mW
Cell area                                   578,210 um2     578,206 um2
Wire                                        2.70 m          2.70 m
==========================================  ==============  ==============

The flow's 20 iterations leave three shorts and four met1 spacing errors,
all but one short in the read band at x 1,345 to 1,370 um, y 559 to
576 um, and one met2 short at x 727 um, y 1,354 um. Nothing after the tree
repairs timing or the electrical limits, so those figures are P34's. Of the
own checks, the SRAM capture check, clock gating, the cell audit, the scan
shift simulation and both four-state runs passed; the clock report failed
at ss on insertion alone (5.66 to 5.97 ns against 3.75 ns, skew 0.311 ns)
and passed at ff; ``make worst-case`` failed as listed in
``signoff/pending``.


2. ECO Stage
============

The ECO stage (``flow/scripts/eco.tcl``) gained four steps in commits
``5033e13`` and ``ae4c79a``, each from a cause seen on the sign-off:

- antennas are repaired on the detailed wires before any timing change,
  with a 20% margin, so that their diodes share the one detailed route of
  the ECO. In P35 the repair after the ECO's route cost a second route,
  which stood at 385 violations after eleven iterations;
- clock pins over 140 ps at typical are put behind a ``clkbuf_8`` at the
  centre of the pins of their net. Most pins over 150 ps hang on gated
  leaves whose sinks lie far apart, each already driven by a ``clkbuf_8``,
  and three are SRAM clock pins at the end of a long net;
- ``repair_design`` mends slew, capacitance and fanout, which nothing
  repaired after the tree;
- the incremental routes take the flow's layer range (met1 to met4, clocks
  from met3) and its layer adjustments, and the detailed route is capped
  at 40 iterations, with what is left judged by the sign-off.

Runs E1 to E4 tried the stage on P35's final database, which is the same
as P36's, at four threads, E5 ran it on P36 at eight, and E6 on P36 at
four. The detailed router gave the same counts at four and eight threads.

=====  ==============================================  =======================================
Run    Stage as run                                    Result
=====  ==============================================  =======================================
E1     first version, adjustments, no                  clock pins read as 0 (the slew was
       ``-allow_congestion``                           read in the wrong scope); stopped in
                                                       the incremental global route after
                                                       20 minutes with GRT-0232
E3     no adjustments, ``-allow_congestion``           21,834 violations after iteration 0,
                                                       stalled between 546 and 906 from
                                                       iteration 12 on; stopped after 23
E4     E3 with a report every five iterations          the same counts; stopped after 6
E5     adjustments and ``-allow_congestion``, on P36   21,941 after iteration 0, 679 after
       at eight threads                                10, as E3; stopped after 11
E6     E5 without the clock-pin split and              7,018 after iteration 0, 61 after 12
       ``repair_design``, on P36                       and 13, none after 15; the antenna
                                                       round after it stopped with DRT-0352
=====  ==============================================  =======================================

In E3 the stage's steps found 120 nets over the antenna rule (641 diodes
placed), put 179 clock pins of 21 nets behind 21 buffers (three of them
single SRAM clock pins), and ``repair_design`` found 1,008 slew, 5 fanout
and 4 capacitance violations (765 cells resized, 114 buffers). Setup repair
by sizing and pin swaps then took the estimate at ss from -1.85 to
-0.48 ns (TNS -88.97 to -2.00 ns), and hold stayed at +0.05 ns. 1,808 cells
changed or moved, and 3,211 nets lost their wires. E4's report after
iteration 5 held 1,462 violations: 1,153 shorts, 305 spacing errors and 4
cut shorts, 707 on met1, 359 on met2, 315 on met3 and 77 on met4, most
between x 1,100 and 1,400 um and y 400 and 700 um (the read band) and
around x 1,900 um, y 1,000 um. The estimates after repair are optimistic,
since the nets that a repair split keep the parasitics of the whole net
and the new ones are estimated without wire (EST-0027).

E6's steps changed 910 cells (641 of them diodes) and rewired 646 nets, and
the estimate at ss after setup repair was -0.96 ns (TNS -2.50 ns). Its
route counted::

    7018, 1556, 1295, 511, 367, 275, 220, 202, 164, 119, 91, 69, 61, 61, 2, 0

After the clean route, 36 nets still broke the antenna rule, against 120
before the stage. The round that followed placed 312 diodes, and the
detailed router then stopped with ``DRT-0352 Input route guides are
congested``, so the stage ended without a database. The first ``make
signoff`` of P36 with the ECO stage (commit ``d326086``) stopped in the same
way. The round is now off by default, and the stage writes its database
after the clean route with the nets that still break the rule left to the
sign-off.


3. Sign-Off after the ECO Stage
===============================

``make signoff`` at commit ``9b3d21b`` ran the ECO stage on P36's final
database at eight threads. Its steps and route repeated E6's counts to the
clean route after iteration 15::

    [INFO FLW-0061] 910 cells new, resized or moved; wires of 646 nets removed
    [INFO FLW-0062] detailed route: 0 DRC markers
    [INFO ANT-0002] Found 36 net violations.

The sign-off of the ECO database ended ``SIGNOFF FAIL`` with routing, DRC
and LVS failed only on their pending rows, under which nothing failed any
more. The rows were removed and the others given P36's figures (commit
``75119a5``), and a ``--record`` run on the same database wrote
``runs/signoff.csv`` and ended::

    SIGNOFF OPEN dde (not signed off): 23 passed; open: antenna, slack,
    clocks, electrical, goals

The figures are listed below against the flow's database.

==========================================  ==============  ==============
Check                                       P36, 6_final    P36, 7_eco
==========================================  ==============  ==============
Routing rule violations, shorts             15, 3           none
DRC violations                              4               none
LVS                                         3 shorts        clean
Antenna nets                                120             36
Setup at ss, ``func``                       -1.85 ns, 138   -2.52 ns, 68
                                            endpoints       endpoints
Output setup at ss                          -1.82 ns        -0.02 ns
Hold at ss, tt, ff                          +0.17, +0.03,   +0.24, +0.06,
                                            +0.05 ns        +0.04 ns
Slew over 0.5 ns at ss                      4,166 pins      4,626 pins
Capacitance at ss                           29 pins         29 pins
Clock-pin slew at tt over 150 ps            167 pins        171 pins
Cell area                                   578,206 um2     581,074 um2
Placed cells                                69,170          69,811
==========================================  ==============  ==============

The route of the changed nets closed the layout classes, and sizing cleared
the record outputs, but the worst setup path became worse. It runs from
``u_labeler.u_features.c_from_w1`` through a chain of ten repair buffers on
a wide select and a second chain of ten along the wire to
``u_labeler.u_rows.u_m2`` (``addr0``). One net of the second chain (``net34457``) is
among the 36 that still break the antenna rule. The stage's estimate
(-0.96 ns) took the extracted parasitics of the nets as they were before
the diodes and the reroute, so it missed what both added. The 641 diodes
also add load where the slew was already over the limit. The
own checks on the ECO database: the SRAM capture check, clock gating, the
cell audit, the scan shift simulation and both four-state runs passed, the
clock report failed at ss on insertion alone (5.66 to 5.98 ns, skew
0.317 ns) and passed at ff, and ``make worst-case`` failed as before.


4. Not Checked
==============

The hand-off views were not rebuilt from this database. No second ECO
round ran, so the setup loss on the row labels' address path was not
traced to a single cause, and the clock-pin split and ``repair_design``
were not tried on their own. The diodes on setup-critical SRAM inputs were
not counted apart.
