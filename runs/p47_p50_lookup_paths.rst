==================================================
P47 to P50: Lookup Paths and Short Rows
==================================================

Runs P47 to P50 lay out four commits of the labeler's decision unit from
clean checkouts in empty build folders with ``make final``. P47 ran at six
threads, the others at ten. Each placement was judged by a global route of
its detailed placement (3_5) without timing or repair, as for runs P44 and
P45 (``p45_p46_lookup.rst``).


1. The Path Behind P45's Placement
==================================

On P45's detailed placement (commit ``93201ef``) the worst setup path at ss
ended on the raw read-ahead places::

    hop_link[0]/Q                      0.79
    ... 64-to-1 lost-bit select       ~4.2
    ... head go-ahead, raw_pop         6.40  (fanout 19)
    ... raw_pops, nine buffer stages  10.44  (fanouts 15 to 28)
    raw_label[5][1]/D                 13.07  required 11.18

A lookup that found a root at the head sent the entry ahead in the same
clock, so the link word and its lost bit decided which raw entries left, and
that choice drives the shift of every raw place. Commit ``bca0db9`` writes
the lookup's result into the entry's place and lets it go ahead a clock
later, with a ninth raw place for the longer loop.


2. P47
======

P47 laid out ``bca0db9``. Synthesis gave 61,481 cells. The global placement
reported a divergence and went back to its iteration 409 at an overflow of
0.172 (GPL-0324, GPL-0999), which P44 and P45 did not. Its detailed
placement routed with an overflow of 27::

    met1   335735   123768   36.86%   1 / 0 /  3
    met2   341506   122203   35.78%   0 / 1 / 22
    Total 1138962   322489   28.31%   2 / 2 / 27

The decision unit's registers stayed in the read band (mean y 543.6 um,
against 543.8 on P44 and 733.7 on P45). After the tree, setup was -0.12 ns
and hold +0.07 ns at slow, and the route stage's first global route
overflowed by 444 (P44: 333) with setup at -1.35 ns. The run was stopped
in the route stage's repairs when the RTL changed again.

The detailed placement still held a path of 12.47 ns from ``hop_link`` into
``raw_label[6]`` (-1.27 ns), now through the walker: a first link found to
be a root while the translated entries were full was handed over in the
same clock. Synthesis had also kept two raw places beyond the nine
(``raw_label[9]`` and ``[10]``), written by no legal index but read by the
shift's ``slot + raw_pops`` for the last places.


3. P48 and P49
==============

Commit ``3d96982`` hands such a link over a clock later from WALK_DONE and
read the shift from padded copies of the places. P48 laid it out.
Synthesis gave 63,858 cells and the detailed placement overflowed by 5,219,
so the run was stopped after the check. Commit ``8efbc46`` selects the
place one or two ahead by constant indices instead, and P49 laid it out:
63,974 cells, nine raw places, an overflow of 170 at the detailed placement
and, after the tree, setup 0.00 ns and hold +0.07 ns. P49 was stopped when
the short-row registers were added.

The two netlists differ from P47's by about 2,100 more ``nand2_1``, 700
more ``inv_1`` and 570 fewer ``xor2_1``, a different mapping outside the
decision unit, as seen once before at commit ``6aeb8f5``, so the cell counts
do not measure the change in the unit. The labeler alone, synthesized the
same way at ``bca0db9`` and ``26ed229`` (Yosys with ``read_slang``, ``synth
-flatten`` and ``abc -D 12500`` to the restricted ss view, in a script
outside the repository), gives 13,444 and 13,848 cells, 404 more, while the
block's flow synthesis grew by 4,047 (P47 to P50). The commit message of ``3d96982``
credits the padded copies with P48's growth; P49 shows that this was wrong.

=========================  ==========  ==========  ==========  ==========  ==========
Figure                     P44         P45         P47         P48         P49
=========================  ==========  ==========  ==========  ==========  ==========
Cells after synthesis      59,842      60,849      61,481      63,858      63,974
Final HPWL at 3_5 (um)     1,776,455   1,966,132   1,858,398   1,971,099   1,924,420
Global route demand, 3_5   307,655     380,926     322,489     377,448     339,837
Overflow, 3_5              37          5,905       27          5,219       170
=========================  ==========  ==========  ==========  ==========  ==========

The overflow follows where the decision unit lands, not the cell count
alone: on P45 its registers left the read band (mean y 733.7 um, spread
543.6 um, against 543.8 um and 375.2 um on P44), and on P47 they stayed in
it. The placements of
P48 and P49 came from netlists that differ by one RTL change each, so the
read band's margin is small and a placement must be judged before it is
routed.


4. P50
======

Commit ``26ed229`` adds the short-row registers ("Swingle-DDE Labeler",
section 2.2), with which ``worst_narrow`` passes. P50 lays it out at ten
threads. Synthesis gave 65,528 cells, the global placement again went back
to an earlier iteration (overflow 0.126), and the detailed placement routed
with an overflow of 49, the decision unit in the read band (mean y
541.9 um). After the tree setup was +0.01 ns and hold +0.07 ns at slow,
with 465 balance buffers against P47's 292 and 529 hold buffers against
433.

The tree, however, took the route to an overflow of 2,805 (P47: 422, both
measured by the same global route of ``4_cts``), and the route stage's first
global route overflowed by 2,793 with setup at -6.28 ns; after its
clock-pin split it reported -6.486 ns (TNS -402.80 ns) and 6,508 slew
violations at slow. The congestion report places the overflow over the
memories of the west column and the feature pair (2,592 boxes, against 356
on P47, which were mostly in the strip between the upper label memories
and the notch), with clock nets in 647 of the entries. Timed on the global
route before any repair, the worst path runs from
``u_record_out.read_slot[0]`` to ``m_axis_rec_tdata[30]`` through a
``buf_2`` that drives 0.65 pF at 4.91 ns of slew (-13.34 ns), a record net
detoured around the congestion.

The step to the congestion came before the tree. A global route of the
placed databases (``3_place``, after the placement's timing repair and the
scan stitching) overflows by 1,071 on P50 against 141 on P47, with a
demand of 435,289 against 378,591. P50's overflow gathers at the notch
corner, where cells stand between the feature pair's top and the notch
edge, and over the west column's memory, which long nets from the read
band to the northwest arm cross with repeaters at both ends
(``wire39020`` at (527, 1062) um from ``wire39021`` at (445, 635) um, and
two more such pairs, each in 61 overflowed cells of the route's grid).

The route stage's electrical repair then resized 4,227 cells and inserted
1,159 buffers in 1,667 nets (4,673 slew violations found), took the
half-perimeter to 2,848,957 um and routed again with congestion
(GRT-0115). The run was stopped there, about an hour and a half into the stage,
since run P33's detailed route at a global overflow of 1,901 ended with
40,187 violations. A layout of this RTL
that routes as P47's placement did has not been found yet: the netlists of
P48 to P50 carry the heavier mapping of section 3, and P50's tree and
repairs added more wire across the memories than P47's.
