# Vireo-GSC

The Vireo-GSC is a galvanometer scan-head controller for laser micromachining.
A host streams motion segments over a 16-bit vector port. The chip plans a
jerk-limited velocity profile over a look-ahead window, sends a
field-corrected head position every 32 core cycles on a 4-bit head link, and
fires the laser at every fixed arc-length spacing with a 7-bit fine-delay
code. It is built in IHP SG13G2 as one flat level (`vireo`) with a 120 MHz
core, nine SRAMs and a 64-pad ring, and has four modes (func, shift, capture
and mbist).

The design is **not signed off**. `make signoff` has been run from a clean
checkout twice: run 08 at commit ce60122 and run 10 at commit 3d0b315, both
with the RTL frozen at ce2a8a6. Both rebuilt the design from RTL to a routed
GDS with seal ring and fill and ran the sign-off command and the own checks.
In both, the drc check with the kit's extra rule sets had not ended after
2.5 hours, and the runs were stopped there. The configuration now runs the
main deck and the density rules as at a release, and drc was run alone on
run 10's GDS (not finished when this record was written). Every miss is listed in `signoff/pending`. The figures below are from
run 10 unless the row names another run.

![routed design, run 10](runs/routed.png)

## Targets and results

Run records are in `runs/`. Run 10 is `runs/10_clean_signoff_tree_fixes.rst`,
run 08 `runs/08_clean_signoff.rst`.

| target | measured | where |
|---|---|---|
| 120 MHz core at the slow corner, 5% OCV, 250 ps setup uncertainty, every mode | func and mbist met; shift -1.302 ns and capture -1.447 ns from `vec_valid` into the `vec_fifo` entries; shift outputs -0.710 ns against the tester's 2 ns strobe | run 10, sign-off |
| hold at both corners in every mode | met inside the core in all four modes; the head and laser pins miss by -1.144 ns (slow) and -0.766 ns (fast) | run 10, sign-off |
| port budgets at the pins (vector 9 ns, SPI 18/20 ns, head and laser 7.5 ns, 10 pF) | the sign-off port-budget rule passes in func and mbist; the test modes' 2 ns tester windows fail it | run 10, sign-off sdc |
| port registers within 0.5 ns of the mean | 0.504 ns in capture (the `vec_fifo` entries behind the test clock mux); met in the other modes | run 10, sign-off clocks |
| one segment every 10 cycles, a point every 32, pulses every 12, latency 13 fixed | `segment_cycles` 9.598, `point_cycles` 32, `pulse_interval_cycles` 12, `pulse_latency_cycles` 13, spread 0 | bench, RTL ce2a8a6 |
| bench on the synthesized and routed netlists, memory BIST on the final netlist | 24 of 24 gate-level runs pass, BIST among them | run 10, sign-off gatesim |
| full scan, eight chains within 5% | 7,374 scan flops in chains of 921 and 922; scan shift through all chains of the routed netlist, 8,058 bits, 0 errors | run 10, `make scan-shift` |
| no control output unknown after reset | 17 of 17 output bits known | run 10, `make four-state` |
| hold buffers under 8% of cell area | 1.06% | run 10, `make hold-area` |
| core utilization 53% | 58.02% routed, after the tree (0.098 mm2) and repair (0.079 mm2) | run 10, `make utilization` |
| static IR drop under 1.6% at the functional workload | VSS 0.925%, VDD 0.641% | run 10, sign-off ir |
| static IR drop under 1.6% at the shift workload | VSS 0.557%, VDD 0.408% | run 10, `make shift-ir` |
| current density under 70% of the DC limit at 1.25 times | Metal1 38.1% (functional VDD), every other layer under 10% | run 10, `make em` |
| slew, capacitance and fanout | fanout met; 20 pins over slew (SRAM `A_BIST_EN` 1.70 ns against 1.0) and 8 over capacitance (`xy_3` `A_DOUT[7]` 159.7 fF against 64) | run 10, sign-off electrical |
| keep-out, pad sides, SRAM orientation and channels, rail vias, chains, routing layers | all floorplan check items pass | run 10's flow, floorplan check in CI |
| coverage 90% of lines and branches | 100% of both, with 14 points excluded with reasons | run 10, sign-off coverage |
| mutants | pass | run 10, sign-off mutants |
| LVS of the sealed and filled GDS | 26 of 26 items pass | runs 08 and 10, sign-off lvs |
| DRC of the sealed and filled GDS | the main deck ended on the run 08 GDS with 55 markers (TV2.a and TV2.b, TopVia2 in the core ring) besides the kit's bond-pad Pad.fR markers, which the check does not count; density passes; four extra rule sets add 14 (MxFil.b, gap fill), and two did not end in 2.5 hours | run 08, sign-off drc parts |
| about 31,000 cells | 73,941 logic cells with `PLANNER_CELLS = 16`; the specification corrects the planned size | sign-off size |

## What is closed and what is open

Closed:
- the RTL of every unit (frozen at ce2a8a6), the reference model and the
  testbench, with full line and branch coverage and the mutant bar,
- the constraints by mode and their crossings, which `signoff run --early`
  and the sign-off crossing check accept; the vector and SPI budgets count at
  the pins,
- scan insertion by region with eight balanced chains ordered west to east,
  the floorplan, pad ring, SRAM placement, keep-out and power grid, held by
  the floorplan check in CI,
- the clock tree with balanced group trees and generator registers, setup in
  func and mbist, and hold inside the core in every mode,
- IR drop and current density at both workloads,
- a routed layout with no router violations and a GDS with seal ring and
  fill that passes LVS.

Open (each with its figure in `signoff/pending`):
- hold at the head and laser pins, with a fix in the flow (commit 742cfb3)
  that has not been through routing,
- the tester's timing in shift and capture, which sets the test-mode setup
  misses at `vec_fifo`, the shift output misses, the capture port skew and
  the port-budget rule in the test modes,
- slew on the SRAMs' BIST enables and address pins and two loads over the
  capacitance limit,
- utilization after the tree and repair,
- DRC of the GDS: the main deck marks TopVia2 cuts in the core ring and the
  extra rules corners of the gap fill; the whole check has not ended in one
  run,
- the sign-off record (`runs/signoff.csv`), which needs a finished run,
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
| `make synth`, `make floorplan`, `make gpl`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | flow stages into `build/flow/` |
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
