===========================================
P14: Clock Tree and Congested Route to GDS
===========================================

Run P14 takes the placement of the same name (record
``p10_p16_placement_routability.rst``) through the clock tree, a global route
that keeps its overflow, one iteration of detailed routing, fill, the final
report and the GDS, so that the whole sign-off can show every class of
violation in a routed L. The route stage is the one that ``make
ROUTE_CONGESTED=1`` runs. The stages ran one by one with the flow's own steps,
at six threads for the tree and twelve for detailed routing.


Clock tree and repair
=====================

After the tree the post-tree hook hung each SRAM's clock pins on a register
leaf whose arrival matches its capture registers, then repaired setup within
its bound and hold::

    [INFO FLW-0032] u_labeler.u_rows.u_m2.u_macro clocks from clknet_leaf_115_pix_clk_regs, 168.4 um away, ...
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 703 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2512 hold buffers.

In the flow's constraints (both corners, placement parasitics) setup ended
at -0.45 ns on a labeler register (``run_features``) and hold at +0.15 ns.
The clock report at ss gave 5.09 to 7.53 ns of insertion delay over the
``pix_clk`` registers, 2.43 ns of skew (0.95 ns at ff), and the SRAM read
clocks 0.43 to 0.78 ns from their capture registers.


Global route
============

The tree, its repair buffers and the clock nets on met3 and met4 raised the
overflow from 7,929 for the placed database to 22,378::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          1054792        516103           48.93%            21 / 13 / 22378

With global-route parasitics the flow's constraints gave -10.06 ns of setup
and -3.72 ns of hold, since nets that overflow take long detours in the
router's model. Antenna repair was left out: on run P12's route, repair
inserted 2,629 diodes and the incremental route that followed had not ended
after 25 minutes.


Detailed route
==============

A first detailed route was held to its iterations 0 to 3
(``DETAILED_ROUTE_END_ITERATION`` = 3) with its antenna repair left out. The
violation count after each iteration, at twelve threads::

    iteration 0   159,565   about 35 minutes
    iteration 1   143,289   about 45 minutes
    iteration 2   136,142   about 47 minutes

Each iteration removed about a tenth of the violations, so more iterations of
this route would not clear them, and the placement has to change first
(record ``p10_p16_placement_routability.rst``). The fourth iteration ran at
less than half the pace of the first, and the route was stopped during it. The
route that the sign-off reads was made again from the same global route with
iteration 0 alone (``DETAILED_ROUTE_END_ITERATION`` = 0), which is what
``make route ROUTE_CONGESTED=1`` now runs.

The route of iteration 0 took 41 minutes at thirteen threads and ended with
159,565 violations. Fill, the final report for the L (which keeps the
obstructions that OpenROAD reserves over the notch) and the GDS followed
without error::

    [INFO DRT-0199]   Number of violations = 159565.
    [INFO FLW-0040] deleted 0 routing obstructions, kept 13 reserved over the notch

The picture in the README (``doc/images/dde_route.png``) is drawn from this
GDS. Wires cross the middle column's memories on met1 and met2, where the
macro's obstructions forbid them, and some leave the die into the notch.


Own checks on the final database
================================

=============================  ==================================================
Check                          Result on run P14's final database and netlist
=============================  ==================================================
Cell audit                     pass, every netlist from synthesis to ``6_final.v``
Scan shift simulation          pass, eight chains, all 7,140 flip-flops
Four-state simulation          pass, no control output unknown after reset
SRAM capture                   pass at ss and ff, 0.002 ns of margin at ss
Clock tree                     fail, 2.43 ns of skew and 7.53 ns of insertion at ss
=============================  ==================================================


Whole sign-off
==============

``signoff run signoff/dde.toml -D stage=6_final --record`` ran every check
in both modes at ss, tt and ff on this database and GDS. Nineteen checks
found nothing to fault: lock, design, size, bench, coverage, mutants, sdc,
constrained and exceptions passed, and gatesim (synthesized and final
netlist), equiv, rtl, placement, macros, grid, power, ir, corners and
parasitics were reported as failed only because the pending list still held
rows for them, which are now removed. The misses are listed below, each with
its row in ``signoff/pending``.

==============  ===============================================================
Check           Miss
==============  ===============================================================
structure       ``m_axis_map_tdata[13]`` constant and ``s_axis_diff_tdata[15:10]``
                unread, as the interface defines; listed under ``[[allow]]``
                since, and ``--only structure`` then passed
crossings       38 status crossings into the APB registers without an entry,
                and the reset inputs matching none
antenna         653 nets over the ratio (worst 814 against 400)
routing         9,537 met1, 3,720 met2, 4,041 met3 and 1,280 met4 spacing
                violations, 760 cut violations
slack           -14.76 ns setup and -4.10 ns hold at ss in func, -1.97 ns hold
                at ff
clocks          2.63 ns of skew at the port registers at ss, 698 ps of clock
                slew at tt
electrical      6,058 pins over the slew limit and 115 over capacitance at ss
drc             37,431 violations of 21 rules (12,060 m1.2, 10,240 m2.2,
                8,689 m2.7, 3,357 m3.2)
lvs             2,571 shorts (VDD with VSS among them) and 58,124 wires on the
                SRAMs' inner met1
record          ``runs/signoff.csv`` did not exist before this run, which
                wrote it
==============  ===============================================================

The run's last line::

    SIGNOFF FAIL dde (not signed off): 10 passed; failed: gatesim, equiv, rtl,
    placement, macros, grid, power, ir, corners, parasitics, record; open:
    structure, crossings, routing, antenna, drc, lvs, slack, clocks, electrical

Among its figures: 132.6 mW at the workload, 0.27% of IR drop, 650,897 um2 of
cells (sign-off's utilisation figure 64.8%), and setup slack at ff of +1.00 ns in
func. The shift mode met setup at every corner (+2.70 ns at ss). Power and IR
drop rest on the SRAMs' estimated 6 mW and are estimates.

