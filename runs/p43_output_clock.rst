========================================================================
E18, P41 to P43, E19 and E20: Output Registers on a Clock of Their Own
========================================================================

Run P40's sign-off left four output ports short of their func-mode budget
at ss, by 0.843 ns in all (record ``p40_eco_rounds.rst``). This record
covers the analysis of the ``scan_out`` paths on P40's sign-off database,
the new output-register step of the ECO stage and its estimate on P39's
final database (probe E18), runs P41 to P43, which ran ``make signoff``
with the step in three forms on the same route database, probe E19, an
ECO round for the slew limit on P40's ECO database, and probe E20, P43's
second round again with the parasitics read before the constraints. The figures are
the sign-off's unless a line says otherwise.


1. The ``scan_out`` Launch Clock on P40
=======================================

An OpenSTA session on P40's sign-off database (``layout/final.odb``, the
sign-off's SPEF at ss, the func constraints, propagated clocks) read back
the sign-off's slack on ``scan_out[5]`` (-0.214 ns). The seven pixel-domain
``scan_out`` paths start on registers within 45 um of each other at about
(800, 470) um. Their clock runs::

    clkbuf_port_pix_clk     0.714 ns
    delaybuf_27 to _30      2.529 ns
    clkbuf_regs_0           2.786 ns
    clkbuf_0_pix_clk_regs   3.347 ns
    clkbuf_1_0_0            4.000 ns
    clkbuf_3_1_0            4.567 ns   (clkbuf_8, 6 loads, 118 fF)
    clkbuf_balance_37       4.891 ns   (clkbuf_2)
    clkbuf_5_4_0            5.318 ns   (clkbuf_8, 10 loads)
    clkbuf_leaf_208         5.720 ns   (clkbuf_8, 9 loads)

against a mean arrival of 5.218 ns, so the registers launch 0.23 ns after
the reference of the budget, and the func budget (10 ns of 12.5 ns) leaves
2.5 ns from the clock edge to the pin. The same session read 1.71 ns or more
of hold at ss on every path that leaves ``issue_pointer[1]`` and 4.65 ns of
setup into it. Leaf nets of ``pix_clk_regs`` within 250 um of the registers
arrive at most 0.14 ns earlier (leaf 215, 164 um away), and none within
60 um arrives 0.08 ns earlier, so moving a clock pin to another leaf gains
little.


2. The Output-Register Step and Probe E18
=========================================

Probe E16 had moved such clock pins onto the net that feeds their leaf
buffer; the paths gained about 0.11 ns at ss, but the moved pins, on a
long upper net, read up to 237 ps of slew at tt against 150 ps. The step
of commit ``f33ec29`` gives the registers a clock buffer of their own
instead (``clkbuf_4``, placed at the register and shared by registers
within 60 um on the same feeding net), fed from a net up to three clock
buffers above the leaf, highest first. It passes only clock buffers, takes
a feeding net only behind a clock buffer of drive 4 or more, and keeps a
move only if the output path gains 0.05 ns at ss in the session's
estimate, every path into the register keeps 1.0 ns of setup at ss and the
register's clock stays within 0.4 ns of the mean. The output-repeater step
of P40 is off, and takes out only a buffer that a buffer drives when it is
on. Commit ``c53a539`` adds a ``clkbuf_2`` in series behind the first
buffer where one buffer would bring the clock more than the skew limit
before the mean, and sets that limit to 0.45 ns (the specification's port
registers may lie 0.5 ns from the mean with macros).

Probe E18 ran the first ECO round of each commit on P39's final database
in estimate-only mode (no placement or route). Its log lines::

    f33ec29: clock from clknet_3_1_0_pix_clk_regs refused, -0.556 ns off the mean
             clock from clknet_balance_37 refused, driven by sky130_fd_sc_hd__clkbuf_2
             u_labeler.u_queue.issue_pointer[1] (scan_out[5]) moved from clknet_leaf_208_pix_clk_regs
             to eco_early_clknet_1 fed from clknet_5_4_0_pix_clk_regs: -0.148 to -0.052 ns at slow (estimated)
             6 output registers on an earlier clock, 2 clock buffers, 1 kept

    c53a539: u_labeler.u_queue.issue_pointer[1] (scan_out[5]) moved from clknet_leaf_208_pix_clk_regs
             to eco_early_clknet_1 fed from clknet_3_1_0_pix_clk_regs: -0.148 to 0.520 ns at slow (estimated),
             4.057 ns of setup into it, clock -0.384 ns off the mean
             7 output registers on an earlier clock, 1 clock buffers, 0 kept

With one buffer on the net above the leaf the seven paths read -0.052 to
+0.029 ns, and path sizing took six of them to +0.051 to +0.083 ns
(``scan_out[2]`` is not named in its lines); with two
buffers behind ``clkbuf_3_1_0`` they read +0.502 to +0.553 ns, the
registers 0.31 to 0.40 ns before the mean. The session reads the new
nets without wire (EST-0027), so both figures are estimates that the
sign-off judges.


3. Run P41: One Buffer on the Net above the Leaf
================================================

P41 is P39's checkout (route stage of commit ``122a195``, the same
``6_final`` database as P37, P39 and P40) brought to commit ``f33ec29`` and
run with::

    make signoff NUM_CORES=12 ECO_THREADS=6 SIGNOFF="signoff run signoff/dde.toml -D design=design.json -j 12 --record"

Its first round moved six ``scan_out`` registers onto two ``clkbuf_4`` fed
from ``clknet_5_4_0`` and ``clknet_5_5_0``, as E18 had, and its route and
antenna rounds ended clean. The second round, on the first's extraction,
read ``scan_out[5]`` at -0.156 ns at ss, ``scan_out[2]`` at -0.131 ns and
three more under -0.1 ns, where the first round had read -0.148 and
-0.157 ns before the move and -0.052 and -0.039 ns after it: once
extracted, the buffer on the net above the leaf gave back nothing. It then
stopped in its legalization::

    [WARNING DPL-0006] Site aligned check failed (1).
     eco_early_clkbuf_1
    [ERROR DPL-0033] detailed placement checks failed.

The step counted its buffers from 1 in each round and looked its buffer
up by name when it undid a refused trial, so in the second round the trial
for ``map_width[1]``, refused at ``clknet_3_1_0``, was undone through the
name ``eco_early_clkbuf_1``, which the first round's buffer already held;
the database was not read further. ``make`` stopped after 74 minutes, and
no sign-off ran. Since commit
``4c53a7b`` the index continues from the highest in the database, and a
rename that fails stops the stage (FLW-0112).


4. Run P42: Two Buffers behind ``clkbuf_3_1_0``
===============================================

P42 ran in a copy of P39's checkout and route database at commit ``c53a539``,
run with the same command at ``-j 6`` for the sign-off. Its first round
moved the seven ``scan_out`` registers behind ``clkbuf_3_1_0``, a
``clkbuf_4`` and a ``clkbuf_2`` at (800, 470) um, with +0.502 to +0.553 ns
read on their paths and the registers 0.31 to 0.40 ns before the mean in
the session's estimate. The second round, on the first's extraction, read
``scan_out[5]`` at -0.017 ns and ``scan_out[2]`` at -0.028 ns before path
sizing, moved ``s_axis_diff_tready``'s register and the record register
``read_slot[0]`` onto a ``clkbuf_8`` of their own fed from the net above
their leaf (+0.164 and +0.167 ns estimated), and its path sizing took every
``scan_out`` path to +0.038 ns or more in its estimate. Both rounds' routes
and antenna rounds ended clean.

The sign-off of P42's ECO database found four output ports short at ss in
func, by 0.240 ns in all::

    fail output_setup/func/ss_100C_1v60: -0.087327 ns (at least 0), u_labeler.u_queue.issue_pointer[3]$_DFFE_PN0P_/Q to scan_out[4]; 4 of 128 endpoints miss, by 0.2402 ns in all

(``scan_out[4]`` -0.087 ns, ``scan_out[5]`` -0.083 ns,
``s_axis_diff_tready`` -0.052 ns, ``scan_out[0]`` -0.019 ns), and it failed
the clock-pin slew at tt on the seven moved registers::

    fail slew/func/tt_025C_1v80: 223.37 ps (at most 150), u_labeler.u_queue.issue_pointer[3]$_DFFE_PN0P_/CLK; 7 of 7088 pins over

Its ``scan_out[4]`` path reads the cause: ``clkbuf_3_1_0`` drove 164 fF
with the new branch (0.652 ns, against 0.567 ns with 118 fF on P40), the
``clkbuf_4`` took 0.404 ns and the ``clkbuf_2`` 0.414 ns into the
registers' 43 fF, so the registers' clock arrived at 5.477 ns, 0.24 ns
before P40's, at 0.363 ns of slew; ``issue_pointer[3]`` then took 1.275 ns
from clock to Q into 55.8 fF of its functional and scan loads. The move of
``s_axis_diff_tready``'s register onto a buffer on the net above its leaf,
which P40 had met by +0.128 ns, cost it 0.18 ns. Hold passed at every corner
in both modes (+0.0088 ns at ff), and routing, DRC, LVS and antenna passed::

    SIGNOFF FAIL dde (not signed off): 24 passed; failed: clocks; open: slack, electrical, goals


5. Run P43: ``clkbuf_2`` then ``clkbuf_8``, Level from the Extraction
======================================================================

From P42's paths, commit ``4c53a7b`` builds the branch from a ``clkbuf_2``
on the feeding net, whose long branch then ends on one small input, and a
``clkbuf_8`` behind it that drives the registers. The level is chosen from
the feeding net's extracted arrival at ss (the mean of its early and late
arrival, as the clock's mean is taken) plus 0.55 ns: the highest level at
which the register would lie within 0.4 ns of the mean and 0.15 ns before
its present clock. The session's estimate of the branch no longer decides.
Buffer indices continue from the highest in the database, and a rename
that fails stops the stage. P43 ran ``make signoff`` on a copy of P39's
checkout and route database at that commit, with the command of P42.

The first round moved the seven ``scan_out`` registers behind
``clknet_3_1_0`` (predicted 0.33 ns before the mean), changed 739 cells
and 511 nets, and its route and antenna rounds ended clean (145, 21 and
4 nets over the antenna rule before them, none after). The second round
refused the net above the leaf for ``s_axis_diff_tready`` and
``read_slot[0]`` (+0.40 and +0.38 ns off the mean predicted, against
+0.18 and +0.14 ns now), sized five cells on paths under 0.1 ns, changed
32 cells and 77 nets and routed clean. The sign-off::

    SIGNOFF OPEN dde (not signed off): 25 passed; open: slack, electrical, goals

    fail setup/func/ss_100C_1v60: -0.16806 ns (at least 0), u_labeler.u_parents.capture_is_forwarded$_DFFE_PP_/Q to u_labeler.u_features.u_m5.u_macro/csb1; 2 of 15680 endpoints miss, by 0.3067 ns in all
    fail output_setup/func/ss_100C_1v60: -0.33944 ns (at least 0), u_labeler.u_queue.issue_pointer[1]$_DFFE_PN0P_/Q to scan_out[5]; 2 of 128 endpoints miss, by 0.3809 ns in all
    fail slew/func/ss_100C_1v60: 564 pins over; worst u_labeler.u_decision.arrived_lost_group[19]$_DFF_P_/D 0.9732 ns (at most 0.5)

The clock checks passed: clock-pin slew at tt 139.11 ps (at most 150), port
registers within 0.268 ns of the mean at ss (at most 0.5). The branch
works as planned on the clock side: the ``scan_out[5]`` register's clock
arrives at 5.311 ns (5.720 ns on P40) at 0.142 ns of slew, behind
``clkbuf_3_1_0`` (159 fF, 0.646 ns), the ``clkbuf_2`` (0.360 ns) and the
``clkbuf_8`` (0.302 ns into 45 fF). The data side lost more than that: the
second round sized ``load_slew39567`` from ``buf_4`` to ``buf_6`` on that
path, and the reroute of its two nets left the register's Q net at 52 fF
(8 fF on the first round's database) and the buffer's output at 91 fF
(46 fF), so the register took 1.149 ns from clock to Q and the buffer
0.550 ns. No detour check flagged either net (FLW-0093: 0 nets).

An OpenSTA session in the sign-off's manner (one corner, the func
constraints, the round's own extraction at ss) read the first round's
database at -0.030 ns on ``scan_out[2]``, -0.019 ns on ``scan_out[5]``,
-0.001 ns on ``s_axis_diff_tready`` and +0.008 ns on
``m_axis_rec_tdata[62]``, where the second round's session, on the same
database and extraction, read +0.065, +0.076, +0.079 and +0.089 ns. The
ECO session thus read these output paths 0.08 to 0.095 ns better than
the sign-off, before any change of its own; P42's sign-off lay 0.125 to
0.155 ns under its second round's estimate after sizing. The cause lies
in the order of the session's reads: it read the constraints before the
parasitics, so ``at_mean_arrival`` chose the budgets' reference register
from arrivals without wire (``u_pipeline.u_map_out.head[2]``, captured at
18.069 ns), which the extraction then put 0.08 ns after the sign-off's
reference (``u_hfilter.fold_pair_q[37]``, 17.983 ns). The log's own check
(FLW-0074) had asked ``at_mean_arrival`` again after the parasitics and
so reported the new register, 5 ps from the mean, not the one in use. With
the parasitics read first (commit ``fc547b6``; since commit ``e9539aa``
the switch ``ECO_PARASITICS_FIRST``, off, section 7), the same session read
``scan_out[2]`` at -0.036 ns, ``scan_out[5]`` at -0.025 ns,
``s_axis_diff_tready`` at -0.007 ns and ``m_axis_rec_tdata[62]`` at
+0.003 ns, within 6 ps of the sign-off's manner.

The SRAM select path of P39 misses again (``u_m5/csb1``, -0.168 ns, an
``or4_1`` of 1.353 ns on it; met by +0.0003 ns on P40, whose ECO sized a
cell on it), an estimate, since it ends on the SRAM's typical-only view.
Hold passed at every corner in both modes (+0.037 ns at ff), and routing,
DRC, LVS, antenna, IR drop (0.26%) and power (130.9 mW, an estimate) passed.

The own clock report fails at ss as before, and now at ff too::

    FAIL pix_clk skew 0.378 ns over 0.375 ns                (ff, insertion min 1.892 ns at u_labeler.map_width[8])
    FAIL pix_clk skew 1.065 ns over 0.375 ns                (ss)
    FAIL pix_clk insertion 6.007 ns over 3.750 ns           (ss)

since the moved registers are now the earliest of the tree.

==========================================  ==============  ==============  ==============
Check                                       P40             P42             P43
==========================================  ==============  ==============  ==============
Setup at ss, func, internal endpoints       +0.0003 ns      met             -0.168 ns, 2
Setup at ss, func, output ports             -0.569 ns, 4    -0.087 ns, 4    -0.339 ns, 2
Output misses, in all                       0.843 ns        0.240 ns        0.381 ns
Hold, worst corner (ff)                     +0.0006 ns      +0.0088 ns      +0.037 ns
Clock-pin slew at tt                        139.1 ps        223.4 ps        139.1 ps
Port registers off the mean at ss           0.265 ns        n/a             0.268 ns
Slew at ss, tt, ff (pins over)              582, 12, 7      575, 14, 12     564, 2, 0
Capacitance at ss (pins over)               0               0               0
Routing, DRC, LVS, antenna                  clean           clean           clean
Cell area                                   621,408 um2     621,540 um2     621,368 um2
Sign-off                                    OPEN            FAIL (clocks)   OPEN
==========================================  ==============  ==============  ==============

P42's port-register figure was not read. The SRAM path figures are
estimates.

``make handoff handoff-check`` on P43's ECO database passed all 227 items,
with the model's port slacks within 3.8 ps of the block's at ss and 0.9 ps
at ff.


6. Probe E19: the Slew Limit as a Third Round
=============================================

On P40's sign-off database the 582 pins over the 0.5 ns slew limit at ss
lie on 138 nets: 222 pins on 19 clock nets, each driven by a ``clkbuf_8``
(upper nets of 6 to 17 buffers over 340 to 730 um of pins at 0.50 to
0.61 ns, a clock-pin cluster of 50 sinks at 0.65 ns, ``delaynet_14`` with
44 loads, and the root's nets), and 360 pins on 119 signal nets, 69 of
them behind ``buf_8``; 98 of the signal nets have more than 1 ns of setup
slack at their driver. Commit ``1933fb1`` adds a step for the clock nets
(off by default): a clock net over the limit whose driver is a clock buffer
fed from inside the block takes a second driver of the same cell on the
same input net, which takes the far half of its loads (split at the median
of the longer side of their box) and stands at their centre, while the old
driver moves to the centre of the near half. The legalization now locks
only cells whose master, place and orientation are unchanged, since a
moved driver was otherwise left off the site grid (DPL-0006 on the
probe's first start).

E19 ran one ECO round with that step and repeaters on every signal net
over 0.5 ns (ECO_REPEATER_SLEW 0.5), the output-register step off, on P40's
ECO database and its sign-off extraction, at three threads::

    [INFO FLW-0099] 113 repeaters on nets over the slew or capacitance limit at slow; kept: 19 clock nets, 0 without a single cell driver, 5 under 0.20 ns of slack
    [INFO FLW-0111] 18 clock nets over the slew limit at slow split; kept: 1 fed from a port, 0 with one load, 0 without a clock buffer driver
    [INFO RSZ-0032] Inserted 209 hold buffers.
    [INFO FLW-0061] 395 cells new, resized or moved; wires of 761 nets removed
    [INFO FLW-0062] detailed route: 2 DRC markers

The split clock nets moved arrivals enough that the hold repair inserted
209 buffers (23 in P43's first round). The detailed route took its 40
iterations in 72 minutes and ended at 2 markers, where probe E15's 127
repeaters on P39's final database had left 103. Its first rip-up round,
which routes again the nets that the markers name, ended at 4 markers::

    [INFO FLW-0105] rip-up round 1: wires of 2 nets named by markers removed and routed again, 4 DRC markers

and its second rip-up round was running when this record was written;
the probe's antenna rounds had not begun. No sign-off ran on E19, so its slew
and timing figures are not known.


7. Probe E20: P43's Second Round with the Parasitics Read First
================================================================

E20 ran the second ECO round of commit ``fc547b6`` (parasitics before
constraints) on P43's first-round database and extraction, at six
threads, and the sign-off's slack, electrical, clocks, antenna and routing
checks on its result (own ``--out``). The session now read the output
paths as the sign-off does (``scan_out[2]`` -0.021 ns, ``scan_out[5]``
-0.010 ns, ``s_axis_diff_tready`` -0.007 ns before its changes), sized 16
cells on paths under 0.1 ns (5 on P43), took out the same four balance
buffers as P43's second round, and put one port-hold ``buf_1`` at
``issue_pointer[5]/SCD``, where P43's round had put none. Its route ended
clean with no net over the antenna rule. The checks found::

    fail setup/func/ss_100C_1v60: -0.47188 ns (at least 0), scan_in[0] to u_labeler.u_queue.issue_pointer[5]$_DFFE_PN0P_/SCD; 5 of 15680 endpoints miss, by 1.24 ns in all
    fail output_setup/func/ss_100C_1v60: -0.28845 ns (at least 0), u_labeler.u_queue.issue_pointer[1]$_DFFE_PN0P_/Q to scan_out[5]; 2 of 128 endpoints miss, by 0.5476 ns in all
    fail slew/func/ss_100C_1v60: 559 pins over; worst u_labeler.u_decision.arrived_lost_group[19]$_DFF_P_/D 0.9845 ns (at most 0.5)

and passed clocks, antenna and routing, with hold at +0.056 ns. The
``scan_in[0]`` path runs through two hold buffers of the route stage and
a ``wire`` buffer of 130 fF, and the new ``buf_1`` added 0.26 ns to it,
where the port-hold step had required 0.15 ns of setup to remain in its
own reading, which takes the new buffer's net without wire (EST-0027). Reading the budgets right is therefore not enough by itself:
the second round's sizing and port-hold buffers both cost more at the
sign-off than the session reads, and E20 is worse than P43 on both slack
items.

8. Not Checked
==============

The order of reads that set the ECO session's port budgets 0.08 ns off
the sign-off's was found on one database (P43's first round); the route
stage's scripts that read the constraints before estimating parasitics
(``post_cts.tcl``, ``report_timing.tcl``, ``check_sram_capture.tcl``)
were not examined for the same effect. No ECO round ran with the wires of resized cells' nets kept,
or with output paths left out of the second round's sizing, so neither is
known to keep the ``scan_out[5]`` path's first-round slack. The SRAM
select path of P43 (``u_m5/csb1``) was not traced beyond its report. The
clock-net split of E19 was not judged by a sign-off, and no ``make
signoff`` ran with it.
