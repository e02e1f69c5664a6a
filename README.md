# Vireo-GSC

The Vireo-GSC is a galvanometer scan-head controller for laser micromachining.
A host streams motion segments over a 16-bit vector port. The chip plans a
jerk-limited velocity profile over a look-ahead window, sends a
field-corrected head position every 32 core cycles on a 4-bit head link, and
fires the laser at every fixed arc-length spacing with a 7-bit fine-delay
code. It is built in IHP SG13G2 as one flat level (`vireo`) with a 120 MHz
core, nine SRAMs and a 64-pad ring, and has four modes (func, shift, capture
and mbist).

The design is **not signed off**. Run 11, a clean `make signoff` of commit
7b49ea5 with the RTL frozen at ce2a8a6, rebuilt the design from RTL to a
routed GDS with seal ring and fill, ran every sign-off check in the four
modes at the three corners and every own check, and recorded its figures in
`runs/signoff.csv`. DRC and LVS of that GDS pass. It fails on output timing
in the test modes and at the head and laser pins, slew on 14 and
capacitance on 10 pins at the slow corner (SRAM pins, a few nets), port skew in capture, the locked top routing layer, and
utilization; each miss is listed in `signoff/pending`. The figures below are
from run 11 unless the row names another run. The flow's scripts are those
of run 11 but for the gap fill, changed after it (commit 0bc15f2) so that
no two fill boxes meet closer than the fill spacing at a corner; on run
11's GDS filled again, the kit's density deck run alone marks nothing, and
the rest of the drc check has not run on that fill. Run 13 tried a slew and
capacitance repair at global route, which cost 0.475 ns of functional setup
and left the flow again.

![routed design, run 11](runs/routed.png)

## Targets and results

Run records are in `runs/`. Run 11 is `runs/11_clean_signoff_pin_windows.rst`.

| target | measured | where |
|---|---|---|
| 120 MHz core at the slow corner, 5% OCV, 250 ps setup uncertainty, every mode | func and mbist +0.024 ns; inside the core met in shift and capture; the test modes' output pins miss by -1.237 ns against the tester's strobe | run 11, sign-off slack |
| hold at both corners in every mode | met inside the core in all four modes (+0.049 ns slow); output pins miss: head and laser -0.245 ns fast and -0.106 ns typical in func and mbist, `head_clk` and `laser_clk` -0.396 ns fast in shift and capture | run 11, sign-off slack |
| port budgets at the pins (vector 9 ns, SPI 18/20 ns, head and laser 7.5 ns, 10 pF) | the sign-off port-budget rule passes in all four modes | run 11, sign-off sdc |
| port registers within 0.5 ns of the mean | 0.514 ns in capture (the `vec_fifo` entries behind the test clock mux); met in the other modes | run 11, sign-off clocks |
| one segment every 10 cycles, a point every 32, pulses every 12, latency 13 fixed | `segment_cycles` 9.598, `point_cycles` 32, `pulse_interval_cycles` 12, `pulse_latency_cycles` 13, spread 0 | run 11, sign-off goals |
| bench on the synthesized and routed netlists, memory BIST on the final netlist | 24 of 24 gate-level runs pass, BIST among them | run 11, sign-off gatesim |
| full scan, eight chains within 5% | 7,374 scan flops in chains of 921 and 922; scan shift through all chains of the routed netlist, 8,058 bits, 0 errors | run 11, `make scan-shift` |
| no control output unknown after reset | 17 of 17 output bits known | run 11, `make four-state` |
| hold buffers under 8% of cell area | 0.93% | run 11, `make hold-area` |
| core utilization 53% | 57.97% routed; a 1920 um core met the band but cost 0.37 ns of setup at the tree (run 12) | run 11, `make utilization` |
| static IR drop under 1.6% at the functional workload | 0.953% on the worse rail | run 11, sign-off ir |
| static IR drop under 1.6% at the shift workload | VSS 0.572%, VDD 0.428% | run 11, `make shift-ir` |
| current density under 70% of the DC limit at 1.25 times | Metal1 36.8% (functional VDD), 20.3% at the shift workload; every other layer under 13% | run 11, `make em` |
| slew, capacitance and fanout | fanout met; 14 pins over slew (`A_BIST_EN` of `xy_1` and `xy_3` at 1.706 ns against 1.0) and 10 over capacitance (`xy_3` `A_DOUT[7]` 160.6 fF against 64) | run 11, sign-off electrical |
| keep-out, pad sides, SRAM orientation and channels, rail vias, chains, routing layers | all floorplan check items pass | CI at 9cb2cab, floorplan check |
| coverage 90% of lines and branches | 100% of both, with 14 points excluded with reasons | run 11, sign-off coverage |
| mutants | pass (96.7%, control 90%) | run 11, sign-off mutants |
| LVS of the sealed and filled GDS | 26 of 26 items pass | run 11, sign-off lvs |
| DRC of the sealed and filled GDS | main deck and density rules: 0 counted markers; the 889 Pad.fR markers where the kit's bond pad meets its I/O cell are not counted; the kit's extra rule sets are left out as at a release | run 11, sign-off drc |
| about 31,000 cells | 73,941 logic cells with `PLANNER_CELLS = 16`; the specification corrects the planned size | run 11, sign-off size |

## What is closed and what is open

Closed:
- the RTL of every unit (frozen at ce2a8a6), the reference model and the
  testbench, with full line and branch coverage and the mutant bar,
- the constraints by mode and their crossings; the port budgets, the
  tester's included, are set at the pins and pass the sign-off rule,
- scan insertion by region with eight balanced chains ordered west to east,
  the floorplan, pad ring, SRAM placement, keep-out and power grid, held by
  the floorplan check in CI,
- the clock tree with balanced group trees and generator registers, setup in
  func and mbist and inside the core in shift and capture, and hold inside
  the core in every mode,
- IR drop and current density at both workloads,
- a routed layout with no router violations and a GDS with seal ring and
  fill that passes DRC (main deck and density) and LVS,
- a full sign-off run with its figures recorded (`runs/signoff.csv`).

Open (each with its figure in `signoff/pending`):
- output timing in shift and capture: no strobe against `clk` serves both
  corners; the specification describes the shift-rate protocol that replaces
  it, which is not yet constrained,
- hold at the head and laser pins at the fast and typical corners
  (-0.245 ns),
- slew and capacitance at a few SRAM pins: a repair at global route (run 13)
  took them from 14 and 10 pins to 6 and 4 but cost 0.475 ns of setup; a
  repair without the fanout part, or an ECO on the routed database, is next,
- port skew in capture (0.514 ns against 0.5),
- utilization after the tree and repair (57.97%),
- port nets reach TopMetal2 at the bond pads, which the locked top layer
  (Metal5) does not allow for a block that carries its pad ring.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model
self-checks, the testbench with coverage and the mutant check through
`signoff`, the flow through detailed placement with the scan chains,
`signoff run --early` on that database, and the floorplan check with its
four failing cases.

| target | what it does |
|---|---|
| `make model` | reference-model self-checks |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench`, `make coverage`, `make mutants` | `signoff run --only` on the RTL |
| `make synth`, `make floorplan`, `make gpl`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | flow stages into `build/flow/`; `cts` ends with hold repaired in each sign-off mode and corner, `grt` with slew and capacitance repaired on the global routes |
| `make do-STAGE` (for example `do-cts`) | one ORFS stage on the database already there |
| `make gds` | seal ring and fill on the routed GDS, into `build/gds/vireo.gds` |
| `make views` | GDS, LEF, Liberty per corner, netlist, SDC and SPEF into `build/views/` |
| `make picture` | the layout picture `runs/routed.png` from the GDS |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `make test-floorplan`, `make check-modes`, `make timing-place` | own checks on the placed database |
| `make report-modes` (`MODES_DB=`, `GUIDES=`) | worst setup and hold of every mode at both corners on a database before routing |
| `make scan-shift`, `make four-state` | gate-level scan shift and four-state simulations of the routed netlist |
| `make utilization`, `make hold-area`, `make shift-ir`, `make em` | own checks on the routed database |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and every own check |
| `make ci` | the CI set above |

The tools come with the machine image: OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit (cells, I/O pads and SRAMs) in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off tool. Results go to `build/`, which
may be a link to a cache folder.

| folder | contents |
|---|---|
| `rtl/` | hand-written Verilog, one module per file |
| `tb/` | the self-checking top-level testbench, and the gate-level scan shift and four-state simulations |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/cases/` | expected data written by the model, and floorplan failure cases |
| `constraints/` | SDC by mode, built from clock, I/O and crossing pieces |
| `flow/` | ORFS configuration, flow hooks and own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and pictures |
