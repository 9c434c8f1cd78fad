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

![Route of the L, run P34](doc/images/dde_route.png)

*The GDS of run P34's route after eight detailed-routing iterations,
top-level wiring only: met1 to met4 and the grid, SRAM outlines grey. The
memories stand spread inside the outline, the pipeline fills the northwest
arm and the labeler the read band between the two rows of memories. The
picture is drawn by `scripts/gds_picture.py` from the GDS.*

**Status: not signed off.** Release 1.0 (tag `v1.0`) handed over run P32.
The last sign-off run is P34 (`runs/p34_p35_route.rst`): a clean checkout of
commit `1a9e98b`, with the antenna repair of commit `7bc6dc3`, routed with
eight detailed-routing iterations and signed off at its final database
without the ECO stage. Against run P33 it carries five RTL changes that take
18,373 um2 out of the labeler's decision unit and form the frame number a
clock ahead (59,809 cells and 413,081 um2 at synthesis), and met4 straps
four stock pitches apart (physical plan, section 7.1). Global routing then
overflows by 224 after the tree, against 1,901, and the router left 1,063
violations after eight iterations, against 26,759 after seven on P33's
route (run Q1). The sign-off finds 234 DRC violations and 88 LVS shorts
where the router stopped, 117 antenna nets, -1.86 ns of setup at ss and
4,193 slew misses that no repair of the routed database has yet addressed,
and 167 clock pins over 150 ps at tt. Hold in both modes at every corner,
the port-register skew, IR drop, simulation, equivalence, crossings,
placement and the grid pass. The locked outline of 3,642,000 um2 stays open
(runs P27 to P29), and so do the labeler's adversarial frames
(`make worst-case`), for which no bounded change below about 150,000 um2
is known ("Swingle-DDE Labeler", section 10.4). `runs/signoff.csv` holds
P34's figures (`--record` run, SIGNOFF OPEN). Run P35 continued P34 with
the flow's 20 iterations, which left 15 router violations, and its ECO
stage rerouted the repaired cells to none, but its antenna round after
detailed routing left 385 violations when it was stopped, so it has no
sign-off.

## Targets and results

The figures below come from the runs named in `runs/runs.rst`. Bench,
coverage and mutant figures are from the sign-off run of P34 and from
commit `c9029eb`. Placement and global-route figures are from run
P34 unless named, and the routed and sign-off figures from P34 (clean
checkout of `1a9e98b`, eight detailed-routing iterations, no ECO). Rows that
name P33 or earlier were not measured again. Timing is at ss in the sign-off constraints, 375 ps of
uncertainty and 5% OCV unless the row says otherwise. SRAM timing rests on
the kit's typical-only view and is an estimate.

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput | 1.0 pixel a clock | 1.0 | bench `workload` |
| Map latency | at most 26 clocks | 18 | bench `workload` |
| Record latency | at most 2,048 clocks | 124 in the workload; 2,885 in the adversarial drain frame, a miss | bench `workload`; `make worst-case` |
| Pixel queue | no pixel of a legal frame lost | the adversarial queue frame fills the 448-pixel queue at map pixel 65,874, a miss | `make worst-case` |
| Bench runs | all pass | 12 of 12 | `signoff run --only bench`, P34 and commit `c9029eb` |
| Coverage | 90% lines and branches | 99.3% lines, 96.7% branches | `signoff run --only coverage`, commit `c9029eb` |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (the survivor argued equivalent); the timing-only mutant is caught by a frame that the RTL meets by 74 clocks of 2,048 | `signoff run --only mutants`, run P36; tests/cases/README.rst |
| Cells | about 38,000 (ceiling 76,000) | 59,809 cells, 413,081 um2 at synthesis (64,630 and 437,353 at RTL freeze) | run P34 synthesis |
| Outline | bounding box at most 3,642,000 um2 | 4,161,456 um2; the locked outline overflows by 52,690 to 63,428 in three arrangements | runs P27 to P29 |
| Starting utilization | 45% | 31.4% in the declared outline | RTL freeze, doc/plan.rst |
| Cell area after the tree | none set | 628,284 um2 (437,353 at synthesis) | `scripts/area_classes.py`, run P31 |
| Placed setup | no negative slack | +0.02 ns after the tree, hold +0.11 ns, in the flow's constraints with placement parasitics | run P31 |
| Scan chains | 8 chains, none across domains | 983, 983, 5 x 982 and 264 flip-flops, all 7,140 on a chain | `scripts/scan_shift_sim.py`, run P32 |
| Scan shift simulation | every chain shifts | pass on the final netlist of P33 | `scripts/scan_shift_sim.py` |
| Four-state simulation | no control output unknown after reset | pass on the synthesized netlist (CI, commit `553823d`) and the final netlist of P33 | `scripts/four_state_sim.py` |
| Clock gating coverage | own floor 70% | 74.0% (5,285 of 7,140 flip-flops) | `scripts/clock_gating.py`, run P6 |
| Clock skew, pix_clk | own limit 0.375 ns | 0.311 ns at ss, 0.164 ns at ff | `scripts/clock_report.tcl`, run P34 |
| Clock insertion, pix_clk | own limit 3.75 ns | 5.66 to 5.97 ns at ss, a miss; 2.13 to 2.29 ns at ff | `scripts/clock_report.tcl`, run P34 |
| SRAM capture edge | 0.75 ns of the macro's hold | pass at ss and ff on the final database | `flow/scripts/check_sram_capture.tcl`, run P34 |
| Withdrawn cells | none in any netlist | none from synthesis to the final netlist | `scripts/audit_cells.py`, run P33 |
| Global route | no overflow | 144 after placement, 224 after the tree (P34); 528 and 1,901 before the RTL and grid changes (F20d) | runs P34, F20d |
| Gate simulation and equivalence | bench passes on the final netlist, proved equal | pass | `signoff` gatesim, equiv and rtl, run P34 |
| Static IR drop | 3% per rail | 0.26% (estimate: SRAMs at 6 mW) | `signoff` ir, run P34 |
| Setup and hold at ss and ff, routed | no negative slack | -1.86 ns setup at ss (139 endpoints) and -1.82 ns on record outputs, before any repair of the routed database; hold passes in both modes at every corner | `signoff` slack, run P34 |
| Routing, antennas | clean | 990 rule violations and 210 shorts in the sign-off's count (1,063 in the router's), 117 nets over the antenna ratio | `signoff` routing and antenna, run P34 |
| DRC, LVS | clean | 234 DRC violations; 88 LVS shorts | `signoff` drc and lvs, run P34 |
| Slew and capacitance | Liberty's and the constraints' limits | 4,193 pins over 0.5 ns and 29 over capacitance at ss, before any repair of the routed database | `signoff` electrical, run P34 |
| Clock pins and port registers | 150 ps of clock slew at tt; port registers within 0.5 ns | 167 of 7,015 clock pins over 150 ps (worst 482 ps); port registers within 0.23 ns at ss | `signoff` clocks, run P34 |
| Power | none set | 128.2 mW at the workload (estimate: SRAMs at 6 mW) | `signoff` power, run P34 |
| CI time | aim of 20 minutes | about 11 minutes | CI dry run of commit `dc16a58` |
| Hand-off views | pins as in the database, model port slacks within 10 ps of the block's | pins, supplies, obstructions and constraints pass; model port slacks within 3.8 ps at ss and 1.3 ps at ff | `scripts/check_handoff.py`, run H4 on P32's final database |

## What is closed and what is open

Closed: specification (doc/plan.rst, doc/interface.rst), the bit-exact model,
the whole RTL at full size and its freeze, the self-checking testbench with
all twelve runs passing, coverage in CI, the restricted cell views and the
cell audit, constraints for both modes, the L floorplan with macro and pin
placement and power grid, scan stitching with the scan enable tree, the SRAM
clock pins on register leaves, and the project's own checks (scan shift,
four-state, clock tree, clock gating, SRAM capture, floorplan and chains),
each seen to fail on a bad input. The lower row of memories is mirrored, so
that every channel serves one write port and one read address (runs P20 to
P23). `make signoff ROUTE_CONGESTED=1` has run from a clean checkout to the
GDS of a congested route, the own checks and one whole sign-off run in both
modes at ss, tt and ff (runs P24 and P32, `runs/signoff.csv`); the crossing entries
match its final netlist. The hand-off views (`make handoff`) and their own
check, with the check seen to fail on a moved pin and a changed arc. Surviving
mutants got better tests (29 of 30 and 20 of 20 killed). The cell-area growth
from synthesis is broken down by class, and the placer no longer keeps its
early resizer changes (5.9% less area, run P31).

Open, each with its figure in `signoff/pending` or `doc/design_review.rst`:

- the outline: the locked bounding box of 3,642,000 um2 leaves 0.95 mm2 of
  rows for about 620,000 um2 of placed cells, and three arrangements designed
  for it overflow by 52,690 to 63,428 after placement (runs P27 to P29); the
  flow keeps the declared outline;
- routing: run P34 overflows global routing by 224 after the tree (19,933
  under realistic layer reserves), and its route was stopped after eight
  detailed-routing iterations with 1,063 violations left in the read band.
  Its sign-off misses routing, DRC (234), LVS (88 shorts), antennas (117
  nets), setup (-1.86 ns at ss) and the slew and capacitance limits, the
  last two before any repair of the routed database. The flow's 20
  iterations and the ECO stage have not yet run on it;
- the clock tree: on the route of P34 the insertion delay at ss is 5.66 to
  5.97 ns against the own limit of 3.75 ns, and 167 clock pins exceed
  150 ps of slew at tt; runs C1 to C13, leaf gates and a scripted trunk
  among them, found no tree that reaches 3.75 ns;
- starting utilization, 31.4% in the declared outline;
- the labeler's pixel queue and end-of-frame drain, which have no bound
  within their limits: the adversarial frames of `make worst-case` lose
  pixels and deliver a summary 2,885 clocks after the last pixel. A model
  study of cheaper changes found frames that defeat each of them, and no
  change is known that bounds both for less than about 150,000 um2
  ("Swingle-DDE Labeler", section 10.4);
- the cell count, 1.6 times the planned 38,000 at 95% of the planned area;
- the ECO stage, which has run only on a small stock design of the flow;
- the hand-off views: `make handoff` builds every view from P32's final
  database, and their check passes (run H4) once the model's output tables
  are measured at the pins. At 20 fF, 50 outputs have slews over 0.5 ns at
  the pin at ss, on the long port nets of the congested route, and the model
  now passes these slews to the chip. The abstract leaves the notch free
  of obstructions, so that the frame-store controller's pins there stay
  reachable.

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
    make worst-case  # the labeler's adversarial 512 x 512 frames (fail on the present RTL)
    make handoff     # GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of the signed database, then their check
    make handoff HANDOFF_RESULTS=DIR HANDOFF_STEM=4_cts   # the same views of another database
    make handoff-selftest   # the hand-off check must reject a moved pin and a changed arc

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
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | run table and records |
