======================================================
G1 and P37: Repair on the Global Route, Store Register
======================================================

Run P36's sign-off left three classes that nothing after the clock tree
repaired: 4,166 pins over the slew limit at ss, 167 clock pins over 150 ps
at tt and -1.85 ns of setup at ss, and the ECO's sizing took setup to
-2.52 ns. Its worst path ran from the feature table's forwarding register
(``u_features.c_from_w1``) through the forwarding mux into
``store_write``, which selects the write address and data of M2 and M6, and
from there through ten repair buffers along the wire to M2's write port,
which faces the die's edge about 1.7 mm from the labeler core. Two changes
followed.

- The route stage (``flow/scripts/global_route_congested.tcl``) now
  repairs on the global route's parasitics, in the order antennas, clock
  pins, electrical limits, setup, hold and a last antenna round (physical
  plan, section 11). The global route of P36's placement overflowed by only
  224, so the incremental routes after each repair are cheap.
- The record store's write leaves ``dde_pass_two`` through registers
  (``store_write``, its address and word), a clock after the entry, which
  takes the forwarding cone off the path to the macros ("Swingle-DDE
  Labeler", section 3). The bench passed all runs with the record
  latencies unchanged (124 clocks in the workload run).


1. Causes Found on the Way
==========================

The first probe stopped in the clock-pin step with a crash in the detailed
placer (``dpl::Opendp::pointOffMacro`` under ``insert_buffer``), since the
placer's grid did not yet exist. One ``detailed_placement`` before the step
builds it.

A buffer at the centre of all of a leaf's pins left every slow slew as it
was (213 pins before and after). The pins over the limit hang on gated
leaves whose sinks lie up to 465 um apart, so the buffer's wires are as
long as the leaf's. The pins are now grouped in clusters of at most 100 um
half-perimeter, one buffer each. The count after a change also needs a
full timing update first, since ``report_slews`` returned the slews from
before ``insert_buffer`` until the next search of the whole graph.

With the antenna round ahead of the repairs' end, ``repair_design`` after
it stopped with::

    [ERROR EST-0104] inconsistent parasitics state

Probes on P36's tree database showed that neither a new estimate from the
global route nor an incremental global route clears the state that the
diodes leave, and that a placement estimate followed by the global-route
estimate does. Antennas are therefore repaired first, and the repairs see
the diodes' load.


2. Global Route Stage
=====================

Probe G1 ran the stage on P36's tree database (commit ``908e51b``'s
scripts, seven threads), and P37 on a clean checkout of commit ``c91f3a0``
(``make final NUM_CORES=8``), which also holds the store register. The
stage's own lines at slow, with the flow's constraints:

=========================  =========================  =========================
After                      G1 (P36 netlist)           P37 (store register)
=========================  =========================  =========================
Global route               -1.23 ns, 4,662 slew       -1.40 ns, 5,002 slew
Antennas                   -1.23 ns, hold -0.17 ns    -1.59 ns, hold -0.41 ns
Clock-pin clusters         213 pins to 5, 54 buffers  149 pins to 4, 42 buffers
Electrical repair          -1.70 ns, 371 slew         -2.68 ns, 360 slew
Setup repair               -0.64 ns (TNS -3.23)       -0.10 ns (TNS -0.17)
Hold repair                hold -0.01 ns              hold +0.04 ns
Last antenna round         -0.64 ns, 446 slew         -0.10 ns, 407 slew
Overflow                   224                        210
Detailed route             45 after 20 iterations     5 after 20 iterations
=========================  =========================  =========================

The setup repair fixed the row labels' address path of G1 no better than
-0.64 ns (the worst endpoint became the frame number's), while with the
store register the whole block came within 0.10 ns. The stage took
39 minutes and the detailed route 78 minutes in P37.

The antenna rounds keep adding diodes to a few nets that they cannot
repair: in P37 the rounds placed 1,184, 290, 168, 122 and 93 diodes while
the count of violations went from 338 to 15, and the last round 623 more.
Among the nets left are read-data nets of the pixel queue's memory.


3. ECO Stage
============

``make eco NUM_CORES=8`` ran on P37's final database at commit
``96b7b38`` (changes after ``c91f3a0`` touch only documents). On its
extracted parasitics the stage found -0.16 ns of setup and -0.03 ns of hold
(TNS -0.81 ns), repaired 90 antenna nets with 569 diodes, sized 56 cells
and added 19 hold buffers::

    [INFO FLW-0061] 627 cells new, resized or moved; wires of 260 nets removed
    [INFO FLW-0062] detailed route: 0 DRC markers
    [INFO ANT-0002] Found 23 net violations.

Its route went from 2,675 violations to 1 after 21 iterations and to none
at the end, and the stage took 41 minutes with its extraction.


4. Sign-Off
===========

``make signoff NUM_CORES=12`` with ``--record`` on the same checkout ran
every own check and the sign-off on the ECO database, and ended::

    SIGNOFF OPEN dde (not signed off): 23 passed; open: antenna, slack,
    clocks, electrical, goals

Its figures are listed below against run P36's ECO database.

==========================================  ==============  ==============
Check                                       P36, 7_eco      P37, 7_eco
==========================================  ==============  ==============
Routing, DRC, LVS                           clean           clean
Antenna nets                                36              23
Setup at ss, ``func``                       -2.52 ns, 68    -1.52 ns, 188
                                            endpoints       endpoints
Output setup at ss                          -0.02 ns        -0.13 ns
Hold, worst                                 +0.04 ns (ff)   -0.039 ns (ff),
                                                            -0.026 ns (tt)
Slew over 0.5 ns at ss                      4,626 pins      782 pins
Capacitance at ss                           29 pins         7 pins
Clock-pin slew at tt over 150 ps            171 pins        none (worst
                                                            139 ps)
Port-register skew (0.5 ns)                 0.20 ns         0.51 ns
Clock report at ss, skew                    0.317 ns        0.791 ns
Clock insertion at ss                       5.66-5.98 ns    5.22-6.01 ns
Cell area                                   581,074 um2     620,012 um2
Placed cells                                69,811          71,565
Synthesized cells                           59,809          59,750
Power at the workload, tt                   128.2 mW        130.8 mW
Static IR drop                              0.26%           0.26%
==========================================  ==============  ==============

The store register removed the row labels' address path, and the route
stage's repairs took the slew count down by a factor of six and every clock
pin under 150 ps. The worst setup path now runs in the decision unit from
``hop_link[0]`` through an ``a21oi_1`` that drives 67 fF at 2.19 ns of
slew, one of the 782 pins over the limit, so the remaining electrical
misses cost setup directly. The ECO's estimate (-0.01 ns) differs from the
sign-off because the nets that it rewires are estimated without wire, and
that path shows how far they can stray. On the flow's final database, with
the ECO's own extraction, the ``a21oi_1`` (``_049669_`` at x 1,417 um,
y 549 um, in the read band) drove 7 fF at 0.30 ns of slew and the path met
setup by 0.39 ns. The ECO sized its load (``_049689_``) up to ``o21ai_2``,
which legalization moved 13 um, and the detailed route of the rewired net
then carried 67 fF, a detour of some hundreds of microns through the
congested band. The same path on the ECO database with the sign-off's
parasitics gives -1.52 ns in the flow's constraints as in the sign-off's. The
clock-pin clusters put a clock buffer in front of some leaves, and the
skew of the own clock report rose from 0.317 to 0.791 ns while the
port-register skew rose to 0.51 ns. Hold now misses by up to 39 ps at ff on
six paths from ``scan_in`` into scan inputs. The own checks: the SRAM
capture check, clock gating (73.5%), the cell audit, the scan shift
simulation and both four-state runs passed; the clock report failed at ss
and passed at ff; ``make worst-case`` failed as before. Bench (16 of 16
items), coverage, mutants (28 of 30, 20 of 20), equivalence, gate
simulation, IR drop and power passed in the sign-off.


5. The Flow's Final Database
============================

A sign-off of P37's final database, before the ECO stage (``signoff run
... -D stage=6_final --only slack,electrical,clocks,antenna``, at commit
``96b7b38``), gave:

==========================================  ==============  ==============
Check                                       P37, 6_final    P37, 7_eco
==========================================  ==============  ==============
Setup at ss, ``func``                       -0.07 ns, 4     -1.52 ns, 188
                                            endpoints       endpoints
Output setup at ss                          -0.26 ns        -0.13 ns
                                            (scan_out[2])   (scan_out[5])
Hold, worst                                 -0.088 ns (tt)  -0.039 ns (ff)
Slew over 0.5 ns at ss                      757 pins        782 pins
Capacitance at ss                           6 pins          7 pins
Clock pins and port registers               pass            port skew
                                                            0.51 ns
Antenna nets                                90              23
==========================================  ==============  ==============

The route stage left the block within 0.07 ns of setup inside and every
clock check passing. The ECO stage repaired antennas and most hold misses,
but its sizing in the read band and the reroute of the changed nets cost
1.45 ns of setup and the port-register skew. Its route (routing, DRC and
LVS) was not checked on the final database in this run, whose detailed
route ended with 5 violations.


Probe E7 ran the ECO stage on the same database with ``repair_design``
on. It found 215 slew, 8 fanout and 4 capacitance violations on its
extraction, sized 104 cells and added 30 buffers, changed 758 cells and
rewired 631 nets. Its route went from 6,715 violations to 19 after 14
iterations, stayed there, and was stopped.

Probe E8 ran the stage on the same database with antennas and hold only
(``make eco ECO_SETUP_REPAIR=0`` gives the same stage), eight threads.
It placed the same 569 diodes and 19 hold buffers, changed 588 cells and
rewired 183 nets, and its route went from 2,210 violations to none::

    [INFO FLW-0062] detailed route: 0 DRC markers
    [INFO ANT-0002] Found 22 net violations.

``signoff run ... -D results=<E8> --only slack,electrical,clocks,antenna,routing``
gave:

==========================================  ==============  ==============
Check                                       P37, 7_eco      E8
==========================================  ==============  ==============
Routing                                     clean           clean
Antenna nets                                23              22
Setup at ss, ``func``                       -1.52 ns, 188   -0.08 ns, 4
                                            endpoints       endpoints
Output setup at ss                          -0.13 ns        -0.26 ns
                                                            (scan_out[2])
Hold, worst                                 -0.039 ns (ff)  -0.036 ns (ff),
                                                            -0.021 ns (tt)
Slew over 0.5 ns at ss                      782 pins        782 pins
Port-register skew                          0.51 ns         0.51 ns
==========================================  ==============  ==============

Without the sizing the ECO keeps the route stage's setup. The port-register
skew rises to 0.51 ns in both, so it comes from the diodes or the hold
buffers and not from the sizing. DRC and LVS of E8 were not run.


6. Not Checked
==============

No ECO round with ``repair_design`` ran to the end on P37 (E7 was stopped
at 19 router violations), so whether it clears the 782 slew pins is open.
E8 is not the signed database: its DRC, LVS and own checks were not run,
and the flow's default keeps the setup sizing until a clean checkout runs
without it. The clock-pin clusters were not balanced against the rest of the
tree. Probe G1 was not taken past its detailed route. The hand-off views
were not rebuilt from this database.
