==============================================================
E15 to E17 and P40: Output Paths, Repeaters and Two ECO Rounds
==============================================================

Run P39's sign-off left, on its ECO database, setup at ss 0.124 ns short on
nine ``scan_out`` outputs and 0.026 ns short on one SRAM select path, 653
pins over the 0.5 ns slew limit and 5 over capacitance at ss, and one net
3% over the antenna ratio (record ``p39_eco_detours.rst``). This record
covers the analysis of those figures on P39's sign-off database, the ECO
probes E15 to E17 on P39's final database, and run P40. The figures are
the sign-off's (``signoff run signoff/dde.toml --only
slack,electrical,clocks,antenna,routing``, own ``--out`` each) unless a
line says otherwise. Every probe ran the ECO at six threads.


1. Causes on P39's Sign-Off Database
====================================

An OpenSTA session on P39's sign-off database (``layout/final.odb``) with
the sign-off's SPEF at ss and the func constraints read back the sign-off's
slacks to the picosecond (-0.1245 ns on ``scan_out[5]``, -0.025876 ns on
``u_m5/csb1``), and was used for the figures below.

``scan_out`` paths. Each of the nine paths starts on a pixel-queue pointer
or a frame-size register (``sdfrbp_2``) at about y = 470 um and ends at its
pin on the south edge, x = 800 um. The register's clock arrives at
5.71 ns, 0.23 ns after the reference register of the budget (5.48 ns),
behind a leaf buffer of 0.40 ns; clock to Q takes 0.93 ns, and the path
then runs through a ``load_slew`` buffer, two ``wire`` buffers and the
port buffer (1.09 ns in all), three of them ``buf_8`` about 160 um apart
that drive 33 to 62 fF each. The Liberty tables at ss give ``sdfrtp_2`` a
clock to Q about 0.05 ns shorter than ``sdfrbp_2`` at the same load, and
``sdfrtp_4`` a longer one, so no register swap closes the gap.

SRAM select path. ``u_labeler.u_parents.capture_is_forwarded`` fans out
through ten ``buf_8`` to the three feature and parent memories; the path to
``u_m5/csb1`` then passes an ``or4_1`` of 1.35 ns at ss.

Slew. The 653 pins lie on 159 nets. By driver:

=====================================  ======  =====
Driver                                 Nets    Pins
=====================================  ======  =====
``clkbuf_8`` (clock tree)              21      224
``buf_8``                              81      214
flip-flop                              33      153
other logic                            24      62
=====================================  ======  =====

404 pins are within 0.55 ns, 145 between 0.55 and 0.6 ns, 70 between 0.6
and 0.7 ns, 25 between 0.7 and 1.0 ns and 9 above. The worst nets are
two-pin nets between the route stage's ``wire`` buffers whose routes go
around the memories: ``net40649`` (636 um between its pins, 469 fF, 2.58 ns
at its load) and ``net34828`` (527 um, 391 fF) carry three to four times
the wire of a straight route, and the output port ``m_axis_rec_tdata[51]``
sits 706 um from its buffer (424 fF, 1.86 ns). The clock nets over the
limit are the tree's upper nets (``clknet_port_pix_clk``, 1,194 um of pins,
and level-5 nets of 11 to 17 leaf buffers over 340 to 730 um), each driven
by ``clkbuf_8``, the largest clock buffer of the list; their pins read 0.50
to 0.68 ns at ss (median 0.55 ns).

Antenna. The ECO log of P39 counted 16, 3 and 1 nets over the rule after
its route and its two antenna rounds, so a third round was the first
remedy.


2. Probes E15 and E16
=====================

Both probes ran the ECO stage of this record's first version (steps of
section 4, with the output-register step on and no rip-up) on P39's final
database: E15 with a repeater on each net over the slew or capacitance
limit in the session's estimate, E16 without repeaters.

The output-register step moved the clock pins of seven registers (E15:
eight, one of them a record-output register) from their leaf nets to the
nets that feed the leaf buffers; the session read the ``scan_out`` paths
at +0.17 to +0.29 ns after the move::

    [INFO FLW-0101] output register u_labeler.u_queue.issue_pointer\[1\]$_DFFE_PN0P_ (scan_out[5]) moved from clknet_leaf_208_pix_clk_regs to clknet_5_4_0_pix_clk_regs: -0.148 to 0.180 ns at slow (estimated), 4.327 ns of setup into it

E15 placed 127 repeaters (21 clock nets and 5 nets under 0.2 ns of slack
kept) and changed 849 cells and 719 nets. Its detailed route counted::

    6809, 1917, 1669, 904, 739, 605, 475, 436, 418, 382, 297, 278, 271, 246, ...

and ended its 40 iterations at 103 markers, most of them met1 shorts in the
read band (x 1,200 to 1,600 um, y 400 to 600 um) and near x 2,000 um. The
probe was stopped in its first antenna round.

E16 changed 722 cells and 483 nets; its route ended clean after 40
iterations (one short of a signal net to a met1 rail stayed from iteration
17 to 37), and its antenna rounds took the nets over the rule from 16 to 2
to 0 in two of the three rounds. The sign-off of E16 passed routing and
antenna; it found:

- setup at ss in func: ``scan_out[5]`` at -0.014 ns (from -0.124 ns), four
  output ports short by 0.095 ns in all (worst ``s_axis_diff_tready``,
  -0.036 ns, and ``m_axis_rec_tdata[62]``, -0.033 ns), ``u_m5/csb1`` at
  -0.022 ns and one decision register at -0.022 ns;
- hold at ff: -0.014 ns on ``scan_in[5]`` to a chain head whose hold buffer
  the ECO took out again to keep its setup;
- clock slew at tt: the seven moved clock pins at up to 236.77 ps against
  150 ps, on nets that feed leaf buffers across the labeler; the port
  buffer of ``scan_out[5]`` had been sized down to ``buf_2`` by the hold
  repair;
- 647 pins over the slew limit and 5 over capacitance at ss.

Each setup and hold miss of E16 lies within the 0.03 to 0.05 ns by which
this session's estimate differs from the sign-off on the nets that the
ECO changed (EST-0027), and none was seen by the session itself. The
output-register step is therefore off by default, and the repeaters are
kept to the nets over 0.7 ns of slew at ss and the nets over their
capacitance limit.


3. Probe E17
============

E17 is E16 with the rip-up of section 4 and repeaters on the nets over
0.7 ns of slew at ss or over capacitance in the session's estimate (14
nets, two clock nets kept)::

    [INFO FLW-0099] 14 repeaters on nets over the slew or capacitance limit at slow; kept: 2 clock nets, 0 without a single cell driver, 0 under 0.20 ns of slack

Its route ended clean, as E16's, and its antenna rounds took the nets over
the rule from 16 to 3 to 0. The sign-off passed routing and antenna and
found 581 pins over the slew limit at ss (worst ``_065148_/A``, 1.19 ns,
against 2.58 ns), 4 at tt and none at ff, and 2 pins over capacitance at
ss (both ``u_m4`` read data, 32.0 and 29.8 fF against 27.56 fF), against
647 and 5 on E16. Setup at ss missed by 0.035 ns on ``u_m5/csb1`` and by
0.018 ns on ``scan_out[5]``, hold at ff by 0.016 ns on the same chain head
as E16, and the moved clock pins read up to 233.61 ps at tt.


4. The ECO Stage at 5177b92
===========================

From the probes, the stage of commit ``5177b92`` (doc/plan/physical.rst,
section 11) differs from P39's in these steps:

- repeaters on nets over 0.7 ns of slew at ss or over their capacitance
  limit (E17);
- the output-register clock move, off (E16);
- one repeater fewer on each output path under 0.1 ns of setup at ss, if
  it joins two nets that carry only the path and whose drivers stand at
  most 400 um apart; on P39's final database it took out the middle
  ``wire`` buffer of the seven ``scan_out`` paths, leaving each driver
  327 to 346 um of wire;
- path sizing near the limit, the rip-up of nets named by markers after
  each detailed route, and up to three antenna rounds;
- two rounds: the make target extracts the route's database, runs the
  round into ``7_eco_1``, extracts that, and runs the round again into
  ``7_eco``. The second round reads the first round's new and rerouted
  nets with their wires, which the first reads without (EST-0027).


5. Run P40
==========

P40 is P39's checkout (route stage of commit ``122a195``, the same
``6_final`` database bit for bit as P37's) brought to commit ``5177b92``,
whose changes since touch only the ECO stage and documents, and run with::

    make signoff NUM_CORES=12 ECO_THREADS=6 SIGNOFF="signoff run signoff/dde.toml -D design=design.json -j 12 --record"

The ECO stage took 2 h 10 min, 1 h 27 min for the first round and 43 min for the second. Its logs counted:

===========================================  ================  ================
Step                                         Round 1           Round 2
===========================================  ================  ================
Nets over the antenna rule at the start      90                0
Nets over the slew limit at ss (estimate),   216, 150          148, 137
before and after driver sizing
Repeaters                                    14                5
Buffers taken out of output paths            7 (``scan_out``)  2
Cells sized on paths under 0.1 ns            3                 6
Cells new, resized or moved; nets rewired    737; 512          35; 86
Detailed route, last count of each route     0, 0, 0           0, 0, 0
Nets over the antenna rule after each route  15, 3, 0          1, 1, 0
===========================================  ================  ================

The first round's route ran 29 iterations, its first antenna round all 40
(one violation from iteration 17 to 39), its second seven; the second
round's routes ran 14, 12 and 2. The rip-up never ran, since every route
ended clean.

The sign-off of P40's ECO database found setup at ss in func met on every
internal endpoint (the SRAM select path of P39 included), hold met at every
corner in both modes, every clock check passed, no net over the antenna
rule and no pin over capacitance. It found four output ports short of their
budget at ss in func, by 0.843 ns in all::

    fail output_setup/func/ss_100C_1v60: -0.56861 ns (at least 0), u_labeler.u_record_out.read_slot[0]$_DFFE_PN0P_/Q to m_axis_rec_tdata[62]; 4 of 128 endpoints miss, by 0.843 ns in all

``m_axis_rec_tdata[62]`` -0.569 ns, ``scan_out[5]`` -0.214 ns,
``scan_out[4]`` -0.046 ns and ``scan_out[2]`` -0.014 ns. Both causes lie in
the output-repeater step:

- the second round took ``wire36708`` out between an ``o22ai_4`` and the
  port's output buffer, 142 um apart; the joined net was routed with 92 fF
  (1.07 ns of slew, 0.98 ns in the ``o22ai_4``), since the step checks the
  span of the drivers but not that the driver is a buffer;
- on ``scan_out[5]`` the joined net of 340 um took seven antenna diodes in
  the first round's antenna rounds (72 fF in all), and the hold repair had
  sized its drivers down (``load_slew39567`` to ``buf_4``, the port buffer
  to ``buf_2``) for the outputs' hold at ff; the second round sized
  ``load_slew39567`` back to ``buf_6`` only. The path reads 2.10 ns from
  clock to pin against 2.02 ns on P39.

The other figures against P39's:

==========================================  ================  ================
Check                                       P39, 7_eco        P40, 7_eco
==========================================  ================  ================
Setup at ss, func, internal endpoints       -0.026 ns         +0.0003 ns
                                            (``u_m5/csb1``)   (``u_m5/csb1``)
Setup at ss, func, output ports             -0.124 ns, 9      -0.569 ns, 4
Setup at tt and ff                          met               +1.15, +1.50 ns
Hold at ss, tt, ff (worst of both modes)    +0.22, +0.05,     +0.19, +0.03,
                                            +0.013 ns         +0.0006 ns
Port registers off the mean at ss           0.493 ns          0.265 ns
Clock-pin slew at tt                        139 ps            139.1 ps
Slew at ss, tt, ff (pins over)              653, 27, 5        582, 12, 7
Capacitance at ss (pins over)               5                 0
Antenna nets                                1                 0
Routing, DRC, LVS                           clean             clean
Static IR drop (estimate)                   0.26%             0.26%
Power at the workload (estimate)            130.9 mW          130.9 mW
Cell area                                   621,132 um2       621,408 um2
==========================================  ================  ================

The SRAM path figures rest on the kit's typical-only SRAM view and are
estimates. The hold figure at ff is the scan chain head
``u_labeler.u_queue.write_pointer[1]`` from ``scan_in[2]``, whose port-hold
buffer the second round took out again to keep its setup at ss above
0.15 ns.

The sign-off ended ``SIGNOFF FAIL`` on one item: nothing failed any more
under the pending row of ``antenna``, which was then removed. A second
sign-off run on the same database with the pending list of commit
``e9463d9`` (own ``--out``, ``--record``, the same figures) ended::

    SIGNOFF OPEN dde (not signed off): 25 passed; open: slack, electrical, goals

Slew at ss fell from 653 to 582 pins (worst ``eco_repeater_141611/A``,
1.33 ns, a repeater of the second round whose input net still carries a
long wire), 12 at tt and 7 at ff.

The own checks of ``make signoff`` on P40's ECO database: SRAM capture at
ss and ff, clock gating (73.5%), the cell audit of the ECO netlist, the
scan shift simulation and both four-state runs passed; the clock report
failed at ss as on P39 (insertion 5.22 to 6.01 ns against 3.75 ns, skew
0.791 ns against 0.375 ns) and passed at ff; ``make worst-case`` failed as
before.


6. Not Checked
==============

No probe ran the stage as committed before P40, so the output-repeater
step's effect on the record outputs was first seen there. The repeater
``eco_repeater_141611`` of the second round, now the worst slew pin, was
not traced. No ECO round ran after P40's, so the fix of the output-repeater
step (a buffer as the joined net's driver, and no removal where the
outputs' hold at ff is near its margin) is not tried.
