# Swingle-DDE: directional defect enhancer

The directional defect enhancer (DDE) is a hard block of a defect-review SEM's
image computer. It takes the signed 10-bit difference image from the
die-to-reference block at one pixel per clock, filters every 7 x 7 window with
a steerable second-derivative-of-Gaussian bank and its quadrature pair, keeps
the strongest of six orientations, classifies each pixel as strong, weak or
none, and labels connected defect components. It returns a 16-bit map stream
and a 64-bit component-record stream, both AXI4-Stream, and is set up over
APB3. It is one flat block, `dde_top`, on sky130hd restricted to the
yield-approved cell list, with seven 512 x 32 SRAMs in an L-shaped outline, at
80 MHz (12.5 ns) at ss, 1.60 V, 100 C.

![Congested route of the L, run P14](doc/images/dde_route.png)

*The GDS of run P14's congested route, top-level wiring only: met1 blue,
met2 orange, met3 green, met4 magenta (with the met4 straps of the grid),
SRAM outlines grey. The pipeline fills the northwest arm and the labeler the
read band between the two rows of memories. Wires that the router could not
place elsewhere cross the middle column's memories on met1 and met2 and
leave the die into the notch, where they are violations. The picture is
drawn by `scripts/gds_picture.py` from the GDS.*

**Status: not signed off.** The RTL is frozen and the outline fixed. The
placed block still overflows global routing on met1 to met4 (7,929 after
placement, 22,378 after the clock tree, run P14), so its route is a congested
one (`make route ROUTE_CONGESTED=1`, one detailed-routing iteration, 159,565
violations). That route has a GDS, and the whole sign-off of it found the
simulation, equivalence, placement, grid and IR-drop checks clean, and misses
in routing, antennas, timing, clocks and electrical limits, each in
`signoff/pending`, among them 37,431 DRC violations and 2,571 LVS shorts.

## Targets and results

The figures below come from the runs named in `runs/runs.rst`. Bench,
coverage and mutant figures are from commit `357d02f`, whose RTL is the frozen
one; the flow figures are from run P14, whose placement and route were made
with the flow of commit `e2fffd0`, and the clock-tree figures marked P17h
from the tree that the flow of commit `1c58a4a` builds on P14's placement.
The global-route figures of runs P21 and P23 come from the floorplans of
their record, of which P23's is the flow's from the commit that adds that
record (the records in `runs/` say which setting each run had). Timing is at ss in the sign-off constraints with placement parasitics, 375 ps
uncertainty and 5% OCV unless the row says otherwise. SRAM timing rests on
the kit's typical-only view and is an estimate.

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput | 1.0 pixel a clock | 1.0 | bench `workload` |
| Map latency | at most 26 clocks | 18 | bench `workload` |
| Record latency | at most 2,048 clocks | 156 in the workload; 1,577 + D by derivation, D not bounded | bench `workload`; doc/plan/labeler.rst |
| Bench runs | all pass | 12 of 12 | `signoff run --only bench` |
| Coverage | 90% lines and branches | 97.9% lines, 95.4% branches | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | `signoff run --only mutants` |
| Cells | about 38,000 (ceiling 76,000) | 64,630 cells, 437,353 um2 at synthesis | run P5 synthesis |
| Starting utilization | 45% | 31.4% (outline held by the floorplan rules) | RTL freeze, doc/plan.rst |
| Placed setup | no negative slack | met after placement; -0.45 ns after the tree in the flow's constraints | run P14 |
| Scan chains | 8 chains, none across domains | 983, 983, 5 x 982 and 264 flip-flops, all 7,140 on a chain | `scripts/check_floorplan.py`, run P14 |
| Scan shift simulation | every chain shifts | pass on the final netlist of P14 | `scripts/scan_shift_sim.py` |
| Four-state simulation | no control output unknown after reset | pass on the synthesized and the final netlist of P14 | `scripts/four_state_sim.py` |
| Clock gating coverage | own floor 70% | 74.0% (5,285 of 7,140 flip-flops) | `scripts/clock_gating.py`, run P6 |
| Clock skew, pix_clk | own limit 0.375 ns | 0.52 ns at ss, 0.24 ns at ff (estimate, placement parasitics); 2.43 ns at ss on the route of P14 | `scripts/clock_report.tcl`, run P17h tree; run P14 |
| Clock insertion, pix_clk | own limit 3.75 ns | 5.79 to 6.31 ns at ss (estimate, placement parasitics); 5.09 to 7.53 ns at ss in P14 | `scripts/clock_report.tcl`, run P17h tree; run P14 |
| SRAM capture edge | 0.75 ns of the macro's hold | pass at ss and ff on the final database, 0.002 ns of margin at ss on `u_m2` | `flow/scripts/check_sram_capture.tcl`, run P14 |
| Withdrawn cells | none in any netlist | none from synthesis to the final netlist | `scripts/audit_cells.py`, run P14 |
| Global route | no overflow | overflow 6,711 after placement (P23) and 10,617 after the tree (P21) with the mirrored lower row; 7,929 and 22,378 in P14 | runs P21, P23, P14 |
| Gate simulation and equivalence | bench passes on the final netlist, proved equal | pass | `signoff` gatesim, equiv and rtl, run P14 |
| Static IR drop | 3% per rail | 0.25% on VDD, 0.27% on VSS (estimate: SRAMs at 6 mW) | `signoff` ir, run P14 |
| Setup and hold at ss and ff, routed | no negative slack | -14.76 ns setup and -4.10 ns hold at ss, -1.97 ns hold at ff, on the congested route | `signoff` slack, run P14 |
| Routing, antennas | clean | 18,578 spacing and 760 cut violations, 653 nets over the antenna ratio | `signoff` routing and antenna, run P14 |
| DRC, LVS | clean | 37,431 DRC violations; 2,571 shorts and 58,124 wires on the SRAMs' inner met1 | `signoff` drc and lvs, run P14 |
| Power | none set | 132.6 mW at the workload (estimate: SRAMs at 6 mW) | `signoff` power, run P14 |

## What is closed and what is open

Closed: specification (doc/plan.rst, doc/interface.rst), the bit-exact model,
the whole RTL at full size and its freeze, the self-checking testbench with
all twelve runs passing, coverage in CI, the restricted cell views and the
cell audit, constraints for both modes, the L floorplan with macro and pin
placement and power grid, scan stitching with the scan enable tree, the SRAM
clock pins on register leaves, and the project's own checks (scan shift,
four-state, clock tree, clock gating, SRAM capture, floorplan and chains),
each seen to fail on a bad input. The crossing entries match the final
netlist of run P14 (`signoff run --only crossings`). A congested route of the block has a GDS,
and one whole sign-off run of it in both modes at ss, tt and ff is recorded
(run P14, `runs/signoff.csv`).

Open, each with its figure in `signoff/pending` or `doc/design_review.rst`:

- routing: the placement overflows global routing. With the lower row of
  memories mirrored, the overflow fell to 6,711 after placement (run P23,
  7,929 in P14) and 10,617 after the clock tree (run P21, 12,899 for P14's
  placement with the same tree), and all of it now lies over the two feature
  memories and in the read band beside them, which cannot hold the whole
  labeler at a routable density. The congested route of P14 leaves 159,565
  detailed-routing violations, and with them the misses of routing,
  antennas, slack and electrical limits; the sign-off figures are still
  those of P14's floorplan;
- the clock tree: the post-tree buffering and branch balancing of run P17h
  brought the skew at ss from 2.43 to 0.52 ns and the hold buffers from 2,512
  to 470 on placement parasitics, but the skew is still over 0.375 ns, the
  insertion delay (6.31 ns) over 3.75 ns, 248 clock pins over 150 ps of slew
  at tt, and one SRAM read clock 0.40 ns from its capture registers; the tree
  has not yet been routed;
- starting utilization, which the floorplan rules hold at 31.4%;
- the labeler's pixel queue and end-of-frame drain, which are measured, not
  bounded;
- the cell count, 1.7 times the planned 38,000 at the planned area;
- `make signoff` from a clean checkout, which has not been run to its end
  (run P14's stages were run one by one);
- the ECO stage and the hand-off views, which have run only on a small stock
  design of the flow: a congested route is signed off as the flow leaves it.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy, all installed on the machine, and the
sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` in `$PDK_ROOT`.

## Use

    make ci          # the test command: functional sign-off, flow to placement, checks
    make place       # restricted views, synthesis, floorplan and placement
    make signoff     # everything to GDS and the ECO, then every own check and the whole sign-off (hours)
    make signoff ROUTE_CONGESTED=1   # the same through a route that keeps its overflow, without the ECO
    make handoff     # GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of the ECO's database

`make ci` is what `.ci/run` calls. Build products go to `build/`. A stage is
rebuilt when the content of its inputs changes.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and its pending list |
| `model/` | bit-exact Python model, flood-fill reference, case generator |
| `tests/cases/` | generated bench cases and bad inputs of the project's checks |
| `flow/` | ORFS settings, constraints by mode, floorplan generator and hooks |
| `scripts/` | cell restriction, cell audit, floorplan and placement checks |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | plan, interface, design review |
| `runs/` | run table and records |
