=====================================================
P38 and E9 to E11: Route-Stage Margins and ECO Steps
=====================================================

Run P37's sign-off left, on its ECO database, -1.52 ns of setup at ss, 782
pins over the slew limit at ss, hold 39 ps short at ff on the scan chain
heads, port-register skew 0.51 ns against 0.5 ns and 23 antenna nets. Its
final database before the ECO was within 0.07 ns of setup, and probe E8
(the ECO without setup sizing) showed that the ECO's sizing and the reroute
of the sized cells' nets cost the setup. This record covers one change to
the route stage, which was withdrawn, and the ECO steps that the probes
E9 to E11 decided. The figures are the sign-off's (``signoff run
signoff/dde.toml --only slack,electrical,clocks,antenna,routing``, own
``--out`` each) unless a line says otherwise.


1. Slew at the Route Stage (Run P38)
=====================================

On P37's final database 692 of the 782 pins over the slew limit lay under
0.6 ns, so a wider margin in the route stage's ``repair_design`` looked
like the cause's fix. The analysis of the 244 nets behind them (a session
of OpenSTA on the sign-off's SPEF) found 126 driven by ``buf_8``, the
strongest buffer of the restricted list, mostly long nets of the repair's
own wire buffers, 22 clock nets, and about a third with a weaker driver.

P38 ran from P37's tree in a copy of its build, with three attempts.

- At 30% slew and 20% capacitance margins on the global route's
  parasitics the first pass had not ended after 50 minutes. A stack taken
  with gdb showed ``rsz::RepairDesign::repairNet`` under
  ``est::EstimateParasitics::updateParasitics``, in
  ``grt::FastRouteCore::run``: each repaired net is routed again at once.
- The same pass on the placement's parasitics ended in minutes, and the
  legalization after it crashed in the global router's callback
  (``grt::GlobalRouter::addDirtyNet`` under ``dpl::Opendp::updateDbInstLocations``),
  since the incremental route was started after the repair had created its
  nets.
- With the incremental route started first, the stage ran to its end. Its
  own figures at slow are listed below against P37's.

==========================================  ==============  ==============
Figure at slow (route stage's estimate)     P37             P38
==========================================  ==============  ==============
Cells resized by the first pass             4,353           9,528
Buffers inserted by the first pass          719             1,229
Pins over the slew limit at the end         407             331
Setup after the last antenna round          -0.102 ns       -2.928 ns
TNS                                         -0.13 ns        -32.48 ns
Hold                                        -0.016 ns       -0.021 ns
==========================================  ==============  ==============

The tool's lines of P38::

    [INFO FLW-0070] electrical repair: setup -1.727 ns (TNS -227.96), hold -0.628 ns, 1131 slew and 25 capacitance violations at slow
    [INFO FLW-0070] electrical repair, second pass: setup -3.146 ns (TNS -250.82), hold -0.578 ns, 313 slew and 16 capacitance violations at slow
    [INFO FLW-0070] setup repair: setup -2.559 ns (TNS -27.37), hold -0.578 ns, 309 slew and 15 capacitance violations at slow
    [INFO FLW-0070] final antenna repair: setup -2.928 ns (TNS -32.48), hold -0.021 ns, 331 slew and 9 capacitance violations at slow

The wider pass removed a fifth of the slew pins and cost 2.8 ns of setup,
which the stage's setup repair did not win back. P38 was stopped as its
detailed routing began, and the route stage went back to P37's margins.
The slew pins are left to the ECO's sizing (section 2) and stay open.


2. ECO Steps (Probes E9 to E11)
================================

Each probe ran the ECO stage (``flow/scripts/eco.tcl``, six threads or
five) on P37's final database with the final database's own extraction,
and the sign-off's checks named above on its result.

==========================================  ========  ========  ========  ========
Figure                                      E8        E9        E10       E11
==========================================  ========  ========  ========  ========
Setup at ss, func (ns)                      -0.078    -0.428    -0.460    -0.208
Endpoints that miss setup                   4         35        50        6
Output setup at ss (ns)                     -0.258    -0.136    -0.147    -0.122
Hold at ff (ns)                             -0.036    -0.038    +0.063    +0.063
Hold at tt (ns)                             -0.021    -0.019    +0.141    +0.141
Port-register skew at ss (ns)               0.511     0.515     0.491     0.488
Clock pins over 150 ps at tt                0         7         0         0
Pins over the slew limit at ss              782       595       608       631
Pins over capacitance at ss                 6         5         5         5
Nets over the antenna rule                  22        19        15        13
ECO route: DRC markers at the end           0         0         0         0
==========================================  ========  ========  ========  ========

- E9 added the macro-input buffers, slew sizing of every driver that had
  a stronger cell in its family, setup repair on the endpoints that miss
  (margin 0), and an input-delay shift of 0.08 ns for hold repair on the
  port paths. 36 SRAM inputs over the antenna rule took a ``buf_8``; the
  17 SRAM data inputs left over the rule on E8 fell to 5, none of which
  had been over it before the ECO's route. The sizing of a driver on the decision unit's longest path
  (``_049701_``, now ``o211ai_2``) and the reroute of its nets added
  0.55 ns to ``hop_link[0]`` to ``raw_label[6][7]``, which then missed by
  0.43 ns, and
  a sized flip-flop took its clock net with it: seven clock pins broke
  150 ps at tt.
- E10 added the removal of the balance buffer nearest to port registers
  that arrive over 0.45 ns after the mean at slow (one buffer,
  ``clkbuf_balance_11``, ahead of the framing unit's input gate), and hold
  buffers load by load on paths from input ports. Port-register skew and
  hold then passed; setup stayed on the same path.
- E11 kept flip-flops and drivers with less than 1.0 ns of setup slack out
  of the slew sizing and held every flip-flop's size during setup repair.
  The decision unit's path passed again; the six endpoints that miss are
  scan chain heads, whose hold buffers took their setup at ss from 0.34 to
  0.61 ns on E8 to -0.21 to +0.03 ns, while their hold at ff rose from
  -0.036 to +0.11 to +0.22 ns.

The ECO's own estimate of the buffered chain heads (0.06 to 0.25 ns of
setup at ss on E11) was about 0.25 ns above the sign-off's. The ECO reads
the nets that it creates without wire (EST-0027); estimating the
placement's parasitics and reading the extraction over them read -4.93 ns
in a probe and stopped repair with EST-0104, so that was dropped. The
reference register that the port budgets count from lay within 5 ps of
each corner's mean in the ECO's three-corner session (``FLW-0074``), so it
does not explain the difference. The port-hold step now aims at 0.05 ns of
hold in the ECO's estimate and keeps 0.3 ns of setup at slow, the margin
that E11 showed.


3. Sign-Off of the ECO Stage (Run P37 at f2d23df)
==================================================

P37's checkout was brought to commit ``f2d23df``, whose route-stage inputs
are those of P37's route, and ``make signoff NUM_CORES=12`` with
``--record`` redid the ECO stage on P37's final database (with its own
extraction, now made every time) and ran every own check and the whole
sign-off. The ECO's lines::

    [INFO FLW-0079] 36 macro inputs over the antenna rule behind a buffer of their own, 3 left to diodes
    [INFO FLW-0086] round 1: balance buffer clkbuf_balance_11 taken out, its 2 loads joined to its input net
    [INFO FLW-0076] slew sizing round 1: 216 nets over the slew limit at slow, 76 drivers sized up, 68 already the strongest of their family, 50 flip-flops or drivers under 1.00 ns of slack left, 155 nets over it after (estimated)
    [INFO RSZ-0051] Resized 32 instances: 30 up, 2 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 23 hold buffers.
    [INFO FLW-0083] 4 loads on paths from input ports short of 0.050 ns of hold after 3 buffers (estimated)
    [INFO FLW-0061] 733 cells new, resized or moved; wires of 490 nets removed

Its route ended clean after 21 iterations. The sign-off ended ``SIGNOFF
FAIL`` with 23 checks passed, only because the clocks check now passes and
its pending row had to go; with that row removed, the same checks judged
again give the verdict recorded in the README. The figures:

==========================================  ==============  ==============
Figure                                      P37, first ECO  P37 at f2d23df
==========================================  ==============  ==============
Setup at ss, func                           -1.52 ns (188)  -6.40 ns (7)
Output setup at ss                          -0.13 ns        -0.10 ns (7)
Hold at ff                                  -0.039 ns       -0.026 ns (3)
Port-register skew at ss                    0.510 ns        0.461 ns
Clock pins over 150 ps at tt                0               0
Pins over the slew limit at ss              782             683
Nets over the antenna rule                  23              12
Routing, DRC, LVS                           clean           clean
Cell area                                   620,012 um2     620,822 um2
Power at the workload (estimate)            130.8 mW        130.9 mW
==========================================  ==============  ==============

All seven setup misses lie behind one net, ``_039919_``: a ``nand2_1``
(``_091028_``) drives four pins within 40 um of each other, one of whose
loads (``_091066_``) moved 14 um in the ECO's legalization. The ECO's
route took the net around a loop of 720 fF, so its loads see 11.9 ns of
slew at ss; the same net is the worst slew pin and one of the antenna
nets. On probe E11, with the same steps but a different hold repair on the
ports, no path through that net missed, and setup missed only on scan
chain heads (-0.21 ns). The three hold misses at ff are chain heads that the ECO left
without their buffer because one would take their setup at ss under its
0.3 ns floor. The detour is the global router's: the ECO's incremental route gave
the net 102 guides spanning 752 x 1,180 um (x 759 to 1,511 um, y 14 to
1,194 um) for pins within 40 um, and the detailed route followed them
(277 wire points over the same span), read from ``7_eco.odb`` with odb.
The ECO does not yet compare a rerouted net's guides with its pins'
spread; such a check, with a remedy for the nets that fail it, is the next
step.

The own checks: the clock report fails at ss (insertion 5.22 to 6.01 ns,
skew 0.791 ns) and passes at ff, and ``make worst-case`` fails as listed;
capture, clock gating (73.5%), the cell audit, scan shift and four-state
simulation pass.


3. Not Checked
==============

- P38's database was not detail-routed or signed off.
- The ECO's own estimates of the nets that it creates have no wire
  (EST-0027), so its figures for them are estimates only.
- E9 to E11 ran only the sign-off's slack, clock, electrical, antenna and
  routing checks; DRC, LVS and the project's own checks were not run on
  them.
- The probes use the typical-only SRAM view at every corner, so their SRAM
  path figures are estimates.
