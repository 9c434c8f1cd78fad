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
do not measure the change in the unit. The commit message of ``3d96982``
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
threads. Its figures follow in the run table.
