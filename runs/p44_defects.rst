====================================================
P44: Layout of the Mended Labeler, Crossing and Scan
====================================================

Run P44 lays out commit ``29bb60a`` from a clean checkout in an empty build
folder on a new machine, with ``make signoff NUM_CORES=10 ECO_THREADS=10``
and the sign-off at ``-j 8 --record``. Against run P43's RTL the commit
changes three things that reach the netlist: the labeler keeps pass one open
after a queue overflow until the frame's last map pixel has reached the
queue, COMMIT counts the crossing's reset-word load, and the scan stitcher
ends a chain only on a flip-flop that clears in reset. It also withdraws
``lpflow_clkbufkapwr_1`` and ``lpflow_clkinvkapwr_1`` from the restricted
views, which changes the views' content and so every stage. The checkout was
brought to commit ``95ae0a8`` during the route, which touches no stage input:
the new bench and worst-case runs, the scan check of ``scan_out`` in reset,
the audit's bad input and the SRAM capture check on extracted parasitics.


1. Stages to the Route
======================

Synthesis gave 59,842 cells (2,406,930 um2 with the SRAMs), against 59,750
for run P39. Synthesis, floorplan, placement and the tree took 21 minutes at ten
threads. Every chain ends on a flip-flop with an asynchronous reset to 0
(``scan_chains.txt``)::

    0  u_labeler.pixel_valid_q2             $_DFF_PN0_
    1  u_labeler.u_queue.write_pointer[8]   $_DFFE_PN0P_
    2  u_labeler.u_queue.write_pointer[7]   $_DFFE_PN0P_
    3  u_labeler.map_width[6]               $_DFF_PN0_
    4  u_labeler.frame_last_queued          $_DFFE_PN0P_
    5  u_labeler.u_decision.step_valid      $_DFF_PN0_
    6  u_labeler.u_queue.write_pointer[6]   $_DFFE_PN0P_
    7  u_regs.frame_count[30]               $_DFFE_PN0P_

The global route overflowed by 333 (210 on P39), and the route stage's own
lines at slow, in the flow's constraints, compare with P37's (the same
stage on the RTL before) as follows.

=========================  =========================  =========================
After                      P37                        P44
=========================  =========================  =========================
Global route               -1.40 ns, 5,002 slew       -2.27 ns, 4,927 slew
Antennas                   -1.59 ns, hold -0.41 ns    -2.41 ns, hold -1.03 ns
Clock-pin clusters         149 pins to 4, 42 buffers  188 pins to 2, 41 buffers
Electrical repair          -2.68 ns, 360 slew         -2.09 ns, 406 slew
Setup repair               -0.10 ns (TNS -0.17)       -0.20 ns (TNS -0.29)
Hold repair                hold +0.04 ns              hold -0.25 ns
Last antenna round         -0.10 ns, 407 slew         -0.21 ns, 506 slew
Overflow                   210                        333
=========================  =========================  =========================

The stage took about 80 minutes, most of it in ``repair_design``, against 39 on
P37. The detailed router then needed about ten minutes an iteration for the
first ten (55,561, 40,665, 37,477, 12,908, 5,551, 3,802, 2,806, 2,063,
1,665, 1,426 violations) and came down to 148 after the seventeenth.
The detailed route ended with 54 violations after its 20 iterations (5 on
P37), and the flow's final database was written at 15:25, four hours after
the start.


2. Sign-off of the Final Database
=================================

While the ECO stage ran, the sign-off judged the flow's final database as
it stands (``signoff run signoff/dde.toml -D stage=6_final -j 4``, from the
checkout at ``95ae0a8``, in 31 minutes)::

    SIGNOFF FAIL dde (not signed off): 20 passed; failed: routing, antenna, drc, lvs, clocks, record; open: slack, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults

The checks that judge the RTL and the netlist pass on the new RTL: the
twelve bench runs, the gate simulation of both netlists (24 of 24), the
equivalence of the final netlist with the synthesized one (7,089 registers,
121 outputs, 413 macro inputs), the crossings, coverage (99.3% of lines,
96.7% of branches) and the mutants (28 of 30, and 19 of 20 in control
logic). The new control survivor sets bit 8 of the walker's ``walk_left`` at
a frame start, a value that is never read before it is loaded, and is
listed with its reason in ``tests/cases/README.rst``, section 5. The
layout checks fail on the items that the ECO stage is there to mend.

=========================  =========================================================
Check                      Final database of P44, without the ECO
=========================  =========================================================
Setup at ss, func          -0.180 ns internal (``m_axis_rec_tready`` to the labeler's
                           state), -0.239 ns on ``m_axis_rec_tdata[56]``
Hold                       -0.043 ns at tt, -0.019 ns at ff (``scan_in[2]``)
Port registers at ss       1.117 ns after the mean (``u_pipeline.u_framing.in_pixel``),
                           against 0.5 ns
Slew and capacitance       695 pins over at ss, 3 over capacitance
Routing, DRC, LVS          10 shorts, 6 DRC violations, 6 LVS shorts
Antenna                    101 nets over the rule
Cell area, power, IR       617,784 um2, 131.5 mW, 0.30%
=========================  =========================================================

The ``in_pixel`` registers take their clock behind the input stage's clock
gate, whose feeding net ``clkbuf_1_1__f_pix_clk`` drives 0.40 pF with a
slew of 1.04 ns at ss, through three balance buffers. The ECO's port
register step took those three buffers out and left the registers 0.497 ns
after the mean in its own estimate.

The ``record`` check failed on the count of excepted endpoints (512 against
the 514 recorded by P43), which the recorded run of ``make signoff``
writes anew.


3. ECO Stage
============

The first ECO round (ten threads) took setup at ss from -0.46 to -0.09 ns
and hold from -0.04 to +0.02 ns in its own estimate, and inserted 26 hold
buffers. Its detailed route then stopped 28 minutes in, at 333 violations::

    [ERROR DRT-1231] Pin PIN/m_axis_rec_tdata[38] does not have access point

Commit ``c499484`` makes the stage
catch the error, read the pin from the round's log, remove the wires of
its net and route again, up to four times. The ECO stage was started again
from the final database at that commit. Its first round repeated the
first one up to the same point (333 violations after five iterations) and
stopped on the same pin about 45 minutes into the round, and the stage then removed the
port net's wires and started the route again::

    [WARNING FLW-0113] detailed route stopped on PIN/m_axis_rec_tdata[38] without an access point: wires of m_axis_rec_tdata[38] removed, routed again

The second route went through its first six iterations (5,108 to 613
violations) and stopped on the neighbouring port pin in the same way::

    [ERROR DRT-1231] Pin PIN/m_axis_rec_tdata[37] does not have access point

so the cause lies at the pins, not in the nets' wires. Both pins stand on
met2 at the notch's edge, 4.4 um above the top row (x 2,095.4 and
2,097.2 um), and the first round had placed two of its antenna buffers
(``eco_antbuf_140929`` and ``eco_antbuf_240930``, ``buf_8``) in that row
right below them, from x 2,089.8 to 2,100.8 um. The run was stopped there.
The ECO's new cells must keep clear of the port pins' access, which the
stage does not yet ensure; P44 has no ECO database, and its sign-off
figures stop at the final database of section 2.


4. Probe E21: Clock-Net Split on the Final Database
===================================================

Probe E21 ran the first ECO round on P44's final database with the
clock-net split on (``ECO_CLOCK_CLONE=1``) and stopped before legalization
(``ECO_ESTIMATE_ONLY=1``, four threads). The split took 25 clock nets over
the slew limit at ss, among them ``clknet_5_21_0_pix_clk_regs`` (19 loads,
10 moved behind the new driver) and ``delaynet_2_pix_clk`` (31 loads), which
feed the ``u_m2`` capture registers and the input port registers. The
round's estimate at ss, with the same steps otherwise:

=========================  =================  =================
Figure                     Split off          Split on (E21)
=========================  =================  =================
Setup after the repairs    -0.09 ns           -0.75 ns (TNS -2.77)
Hold after the repairs     +0.02 ns           -0.11 ns
Hold buffers               26                 1,364
=========================  =================  =================

The lighter nets move half of the tree's arrivals earlier, so hold on the
paths between the two halves needs buffers by the thousand. The split is
therefore no cure as it stands, and the overloaded clock nets of P44's
tree remain open.


5. Probe E22: Buffer Distance in the Clock Tree
===============================================

The capture miss and the port skew of section 2 sit behind upper clock nets
of the builder's tree that the route detoured. ``clknet_5_21_0_pix_clk_regs``
spans 844 um between its 20 pins, and its routed wire in the final DEF is
3,388 um (1,616 um met3, 1,714 um met4), 0.666 pF in the ss extraction,
against 994 um and 0.193 pF for ``clknet_5_17_0_pix_clk_regs`` of the same
span. Probe E22 built the tree again on P44's placed database with the
builder's buffer distance set (``CTS_BUF_DISTANCE``, two threads), to see
whether buffers along the tree bound the wire of such nets.

=============================  ==============  ==============  ==============
Figure at ss, placement RC     P44 (stock)     300 um          450 um
=============================  ==============  ==============  ==============
pix_clk insertion, registers   5.64-5.96 ns    6.04-6.35 ns    5.96-6.38 ns
Setup after the tree's repair  -0.10 ns        0.00 ns         not read
Hold after the tree's repair   +0.04 ns        +0.04 ns        not read
Slowest register clock pin     0.472 ns        0.472 ns        not read
=============================  ==============  ==============  ==============

The buffer distance acts on the trunk only. The nets of the tree's fifth
level, which end on the leaf clusters, kept their spans
(``clknet_5_21_0_pix_clk_regs`` 803 um with 18 pins at 300 um), so the
setting does not bound the wire that the route detoured, and it adds
0.4 ns of insertion. It is not taken. With placement parasitics no
register clock pin exceeds 0.5 ns of slew in either tree, so the overload
shows only after routing.


6. ECO Stage with the Port Pins Routed Again
============================================

The ECO stage was started again from P44's final database at eight
threads, with the checkout brought to the ECO script of each commit below
and its RTL kept at ``29bb60a``. Its first round repeated the repairs of
section 3 (setup -0.46 to -0.09 ns and hold -0.04 to +0.02 ns in its own
estimate, 26 hold buffers) each time.

=========  ================================  =====================================
Commit     ECO script                        Outcome of the first round
=========  ================================  =====================================
4fed290    keep-outs under every port pin    DPL-0036 on 780 antenna diodes: the
                                             supply ports' pins cover the grid
5873b21    keep-outs under signal pins only  DPL-0033: ``check_placement`` counted
                                             114 locked cells under the keep-outs
5072103    keep-outs removed before the      legal (211 keep-outs, no new cell
           placement check                   under a pin), but DRT-1231 on
                                             ``m_axis_rec_tdata[38]`` in the sixth
                                             iteration, as before
8100047    every signal port net but the     186 port nets rewired; the route
           clocks loses its wires            ended with 0 markers after 18
                                             iterations, without DRT-1231
=========  ================================  =====================================

With the keep-outs, the cells around ``m_axis_rec_tdata[38]`` in the
round's placed database were the same as in the final database, so the
buffers below the pin had not caused the error. A port net that the route
of the changed nets left alone and a later iteration ripped up had no
access point, as the stage's earlier retry had shown on the neighbouring
pin.

The first round then ran its two antenna rounds (13 and 3 nets) to no
markers and no net over the antenna rule, and wrote its database. The
second round changed 60 cells and rewired 122 nets and 198 port nets (its
estimate: setup -0.06 ns, hold +0.03 ns at ss), and its route stood at 141
markers after its ninth iteration. It reached 0 markers in its 13th
iteration, ran its antenna rounds clean and wrote ``7_eco``, whose cell
audit passed.


7. Sign-off of the ECO Database
===============================

``make signoff`` on the ECO database (``signoff run -D stage=7_eco -j 8``,
with the own checks first) ended in ``SIGNOFF FAIL``: 24 checks passed, the
clocks and the record failed, and slack, electrical and the outline's goal
are on the pending list. DRC (0 markers), LVS, routing, antennas, the gate
simulation (24 of 24 runs), the equivalence and the IR drop (0.30%) pass.
The lock was not compared, because the checkout stood outside the project's
folder. The misses are listed in the following table, with P43's ECO
database for comparison.

=====================================  ====================  ====================
Check                                  P43 at ``4c53a7b``     P44 at ``8100047``
=====================================  ====================  ====================
Setup, func, ss                        -0.168 ns             -0.748 ns, 10 of
                                                             15,681 endpoints
Output setup, func, ss                 -0.339 ns             -0.236 ns, 4 of 128
Hold, ff                               +0.037 ns             -0.023 ns, 2
                                                             (``scan_in[5]``)
Port registers, pix_clk, ss            0.268 ns of the mean  0.980 ns, 8 of 359
Pins over the slew limit, ss           564                   623
Pins over capacitance, ss              0                     2
SRAM capture, ss (own check)           pass (placement)      -0.756 ns on
                                                             ``u_m2``
Clock tree, ss (own check)             fail                  fail (3 misses)
=====================================  ====================  ====================

The worst setup path runs from ``u_pass_two.parent_read_address`` into the
bitmap group select ``arrived_lost_group[60]`` of the decision unit. The
late port registers are ``u_record_out.entry_data`` behind the notch,
6.697 ns at ss against a mean of 5.717 ns, on the clock branch of
``clkbuf_5_21_0_pix_clk_regs`` (726.4 fF against 585.9 fF), which also
clocks the capture registers of ``u_m2``. The worst slews are antenna
diodes on one long net (``ANTENNA_2013/DIODE``, 2.573 ns). The record
check fails because these figures differ from the recorded ones. The RTL of
this run has since changed, so these misses go to the next layout's ECO
stage: the overloaded leaf buffer, the record stream's port registers and
the pass-two query path.

While the first round ran, the checkout was once pulled to a commit with a new
labeler RTL, and ``make`` began a new synthesis and deleted the synthesis
results (``1_*``) before it was stopped. They were written again from the
RTL of ``29bb60a`` by the flow's synthesis step alone, with 59,842 instance
lines as before, and no later stage ran again.

