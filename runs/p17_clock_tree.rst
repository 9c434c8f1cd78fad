==================================
P17: Pixel Clock Tree and Its Skew
==================================

Runs P17a to P17h rebuild the clock tree of run P14 from the same stitched
and repaired placement (``3_6_place_repair_timing.odb``), each with the flow's
``do-cts`` step at four threads and the post-tree hook's repair. Every
variant was judged by ``scripts/clock_report.tcl`` at ss and ff, by the clock
pin slew at tt, by the hold buffers that the post-tree repair inserted and by
the flow's own setup and hold figures after it. All timing here uses
placement parasitics, so every figure is an estimate until sign-off extracts
the routed design.


Where the spread came from
==========================

The P14 tree was traced stage by stage at ss. Three causes account for its
2.43 ns of skew and 7.53 ns of insertion delay.

The port. The kit's ``buf_2``, the port's driving cell, drove about 1 mm of
wire to the tree's first two buffers::

    2    0.217    1.637    1.158    1.158 ^ pix_clk (in)
                  1.637    0.000    1.158 ^ delaybuf_32_pix_clk/A (sky130_fd_sc_hd__clkbuf_8)
    1    0.038    0.153    0.799    1.956 ^ delaybuf_32_pix_clk/X (sky130_fd_sc_hd__clkbuf_8)

The port and the first buffer behind its 1.6 ns slew took 1.96 ns, common to
every register.

The SRAM clock pins. The post-tree hook hung both pins of each SRAM on one
register leaf. The pins sit at opposite corners of the macro (``clk0`` at
its west edge, ``clk1`` on its north edge), so a leaf drove up to 1 mm of
wire. These leaves took 0.87 to 0.91 ns against 0.28 to 0.56 ns for the
others, with 0.57 to 0.63 ns of slew at ss, and their registers were the
latest in the design (7.53 ns). The SRAM pins saw 0.48 to 0.57 ns of slew at
tt.

The branches. Trunk arrivals at the 231 leaf inputs of the root tree spread
from 5.71 to 6.60 ns, since the H-tree around the macros is uneven and its
upper buffers drive up to 0.3 pF with 0.8 ns of slew. The gated branches sat
from 5.09 to 6.59 ns. The builder balanced them against the root tree with
six delay buffers (1.65 ns) ahead of the register tree, which set the mean
but not the spread.

Clock gate placement was not a cause. The placer leaves 18 of the 24 gates
500 to 1,200 um from their registers, but the tree builder moves each gate
beside the root buffer of its own branch (within 11 um in P14). Moving the
gates to their registers before the tree (P17a) left the tree unchanged to
the picosecond, and the move was dropped.


Variants
========

=======  ===============================================================
Run      Change
=======  ===============================================================
P17a     clock gates moved to the register nearest their sinks' centroid
P17b     ``-distance_between_buffers 100 -balance_levels``, gate
         clusters of 4 within 250 um
P17c     as P17b at 60 um between buffers
P17d     stock tree, a clkbuf_8 at each clock port, a clkbuf_8 of its own
         for each SRAM clock pin beside a leaf chosen for that pin
P17e     P17d with the options of P17b
P17f     P17d, early register leaves delayed by clkbuf_2 stages
P17g     P17d, early branches delayed at the highest tree cell (buffer or
         clock gate) whose registers are all early
P17h     P17g, registers beside tree cells delayed as a group, a window of
         0.20 ns in place of 0.25, a second buffer at the pin on SRAM runs
         over 250 um
=======  ===============================================================

The builder's options (P17b, P17c, P17e) made the tree deeper and later
without narrowing it, so the stock options are kept. The leaf balance of P17f
walked only leaves that the root tree reaches through buffers, so the gated
branches stayed early while the root tree rose, and skew and hold grew. The
branch balance of P17g and P17h walks every tree from its port through the
clock gates, and each round adds one clkbuf_2 ahead of every early branch
and then measures again::

    [INFO FLW-0038] balance round 1: pix_clk 4.46 to 6.64 ns, target 6.29, ...
    [INFO FLW-0038] balance round 9: pix_clk 5.79 to 6.62 ns, target 6.26, ...
    [INFO FLW-0039] 416 balance buffers in all

The following table gives the figures of each run. Skew and insertion delay
are over the ``pix_clk`` registers (``scripts/clock_report.tcl``, derates
off), tree buffers are the report's buffers and inverters on ``pix_clk``
(dummy loads apart), and setup and hold are the flow's figures after the
post-tree repair (both corners, test inputs free).

=======  =========  =========  ==================  ======  ===========  ======  =======  =======
Run      Skew ss    Skew ff    Insertion ss        Tree    Hold         Setup   Hold     Slew tt
                               (min/mean/max)      bufs    buffers      WNS     WNS      (worst)
=======  =========  =========  ==================  ======  ===========  ======  =======  =======
P14      2.433      0.947      5.09 / 6.13 / 7.53  1,222   2,512        -0.45   +0.15    0.427
P17a     2.433      0.947      5.09 / 6.13 / 7.53  1,222   2,512        -0.45   +0.15    n/m
P17b     2.568      0.995      5.63 / 6.94 / 8.20  1,374   1,964        met     +0.03    n/m
P17c     2.360      0.926      6.02 / 7.20 / 8.38  1,427   1,706        met     -0.06    n/m
P17d     2.106      0.794      4.25 / 5.29 / 6.36  1,237   1,509        -0.36   +0.15    0.427
P17e     2.392      0.865      4.64 / 5.94 / 7.03  1,389   1,409        met     +0.07    0.678
P17f     2.865      1.047      4.25 / 5.45 / 7.12  2,178   3,553        -0.37   +0.15    n/m
P17g     0.941      0.391      5.40 / 5.85 / 6.34  1,497   333          met     +0.11    0.282
P17h     0.523      0.240      5.79 / 5.91 / 6.31  1,644   470          met     +0.07    0.283
=======  =========  =========  ==================  ======  ===========  ======  =======  =======

Times are in ns. The tt slew is the worst register, gate or SRAM clock pin
with placement parasitics (n/m: not measured). Pins over 150 ps at tt were
323 in P14, 269 in P17d, 296 in P17e, 252 in P17g and 248 in P17h, of 7,164.
In P17h every SRAM clock pin is under 0.12 ns at tt, against 0.48 to 0.57 ns
in P14. Hold repair in P17b, P17c, P17e, P17g and P17h ended with RSZ-0064
short of its 0.15 ns margin, with hold still positive except in P17c.

P17h is the tree that the scripts now build. Its ``apb_clk`` registers span
2.12 to 2.29 ns at ss.


Open points
===========

- Skew at ss is 0.52 ns, over the 0.375 ns limit of ``clock_report.tcl``. The latest registers (``raw_lost_flag``, on the
  root tree's east leaves at 6.31 ns) lie above the balance target, the 97th
  percentile of arrivals (6.26 ns), and the balance only delays.
- Insertion delay is 6.31 ns at ss against the report's 3.75 ns limit. The
  six delay buffers ahead of the root tree remain, since the gated branches
  need them.
- 248 register clock pins exceed 150 ps at tt, the worst 0.28 ns, on the
  small gated trees that the builder leaves without leaf clusters
  (``u_vfilter`` fold branch, 80 registers over 600 um). Splitting such
  leaves was not run.
- In P17h the SRAM write clocks (``clk0``) with a second buffer arrive 0.4 to
  0.6 ns after their write registers, since no leaf within 700 um is early
  enough for two stages. The hold buffers rose from 333 (P17g) to 470, mostly
  on the SRAM inputs. The read clock of ``u_rows.u_m2`` is 0.399 ns off its
  capture registers, over the report's 0.375 ns.
- The mean arrival of the port registers and the sign-off 'clocks' check
  were not run. None of these trees was routed, and no figure here comes
  from extracted parasitics.


Global route of the P17h tree
=============================

A global route of P17h's ``4_cts.odb`` with the settings of the flow's
congested route (the reserves of ``pre_global_route.tcl``, 30 congestion
iterations, ``-allow_congestion``) overflowed by 12,899, against 22,378 for
the tree of P14 on the same placement::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          1054840        496209           47.04%            11 /  9 / 12899

The hold buffers that the tree no longer needs account for most of the
difference. The placement's own overflow (7,929) remains, so the route is
still not ready for detailed routing.
