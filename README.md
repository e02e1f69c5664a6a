# Vireo-GSC

The Vireo-GSC is a galvanometer scan-head controller for laser micromachining.
A host streams motion segments over a 16-bit vector port. The chip plans a
jerk-limited velocity profile over a look-ahead window, sends a
field-corrected head position every 32 core cycles on a 4-bit head link, and
fires the laser at every fixed arc-length spacing with a 7-bit fine-delay
code. It is built in IHP SG13G2 as one flat level (`vireo`) with a 120 MHz
core, nine SRAMs and a 64-pad ring, and has four modes (func, shift, capture
and mbist).

The design is **not signed off**. It has been taken once through the whole
flow, from RTL to a routed GDS with seal ring and fill, and through the
sign-off run in all four modes at every corner (run 07). Every miss of that
run is listed in `signoff/pending`. The RTL is frozen at commit ce2a8a6.

![routed design](runs/routed.png)

## Targets and results

Figures name the run that made them; the run records are in `runs/`. Run 07
is the routed database of the flow at commit 3b3f9f5 with the RTL of
ce2a8a6, judged by `signoff run` in three parts (`runs/07_first_routed_pass.rst`).

| target | measured | where |
|---|---|---|
| 120 MHz core at the slow corner, 5% OCV, 250 ps setup uncertainty, every mode | func and mbist setup -0.106 ns on 11 endpoints in `profile_gen`; capture -0.869 ns and shift -2.960 ns at the output ports against the tester's 2 ns strobe | run 07, sign-off |
| hold at both corners in every mode | func and mbist met (+0.059 ns slow, +0.028 ns fast); capture -0.148 ns and shift -2.040 ns, from `vec_data` and between shift groups | run 07, sign-off |
| placed slack within 5% of the period | clk WNS -0.417 ns against an aim of -0.42 ns | run 06 |
| port budgets (vector 9 ns, SPI 18/20 ns, head and laser 7.5 ns at the pin, 10 pF) | output slack in func +4.37 ns; the sign-off port-budget rule fails because the windows come out shifted by the mean clock arrival | run 07 |
| one segment every 10 cycles, a point every 32, pulses every 12, latency 13 fixed | `segment_cycles` 9.598, `point_cycles` 32, `pulse_interval_cycles` 12, `pulse_latency_cycles` 13, spread 0 | bench, RTL ce2a8a6 |
| bench on the synthesized and routed netlists | 24 of 24 gate-level runs pass | run 07, sign-off gatesim |
| memory BIST on the final netlist | passes in the `mbist` run at gate level | run 07, sign-off gatesim |
| full scan, eight chains within 5% | 7,374 scan flops in chains of 921 and 922; scan shift through all chains of the routed netlist, 8,058 bits, 0 errors | run 07, `make scan-shift` |
| no control output unknown after reset | 17 of 17 output bits known | run 07, `make four-state` |
| hold buffers under 8% of cell area | 0.77% | run 07, `make hold-area` |
| core utilization 53% | 54.4% placed; 57.96% routed, after the tree and repair | runs 06 and 07, `make utilization` |
| static IR drop under 1.6% at the functional workload | VSS 3.00%, VDD 2.30% | run 07, sign-off ir |
| static IR drop under 1.6% at the shift workload | VSS 2.56%, VDD 2.03% | run 07, `make shift-ir` |
| current density under 70% of the DC limit at 1.25 times | Metal1 rails 93.6% (functional) and 72.8% (shift); other layers under 18% | run 07, `make em` |
| keep-out, pad sides, SRAM orientation and channels, routing layers | all floorplan check items pass | run 06, floorplan check |
| coverage 90% of lines and branches | 100% of both, with 14 points excluded with reasons | CI, RTL ce2a8a6 |
| mutants | 29 of 30, and 18 of 20 in control logic | CI |
| LVS of the sealed and filled GDS | 26 of 26 items pass | run 07, sign-off lvs |
| DRC of the sealed and filled GDS | not finished in run 07; the density deck marks 27 places in the fill (M2Fil.h, M3Fil.h, M4Fil.h, M2.j) | run 07, sign-off drc, partial |
| about 31,000 cells | 73,941 logic cells with `PLANNER_CELLS = 16`; the specification corrects the planned size | sign-off size |

## What is closed and what is open

Closed:
- the RTL of every unit (frozen at ce2a8a6), the reference model and the
  testbench, with full line and branch coverage and the mutant bar,
- the constraints by mode and their crossings, which `signoff run --early`
  and the sign-off crossing check accept,
- scan insertion by region with eight balanced chains, the floorplan, pad
  ring, SRAM placement, keep-out and power grid, held by the floorplan check
  in CI,
- a routed layout with no router violations and a GDS with seal ring and fill.

Open (each with its figure in `signoff/pending`):
- setup -0.106 ns in `profile_gen` at the slow corner,
- port timing, hold and removal in the test modes, and port skew of the
  forwarded-clock toggle flops in capture,
- slew on the group gate enables, three `A_DOUT` nets over 64 fF and one
  clock buffer at fanout 16,
- the port-budget rule, whose cause is not yet found,
- IR drop: the grid has no vias down to Metal1 within 40 um of the flipped
  SRAMs' pin edges, where the worst drop sits,
- utilization after the tree and repair,
- DRC of the GDS: the run did not finish, and the density deck already marks
  27 places in the metal fill,
- Metal1 current density on the rails, over the limit at both workloads,
- port nets reach TopMetal2 at the bond pads, which the locked top layer
  (Metal5) does not allow for a block that carries its pad ring.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model
self-checks, the testbench with coverage and the mutant check through
`signoff`, the flow through detailed placement with the scan chains,
`signoff run --early` on that database, and the floorplan check with its
three failing cases.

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
