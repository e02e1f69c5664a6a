# Vireo-GSC

The Vireo-GSC is a galvanometer scan-head controller for laser micromachining.
A host streams motion segments over a 16-bit vector port. The chip plans a
jerk-limited velocity profile over a look-ahead window, sends a
field-corrected head position every 32 core cycles on a 4-bit head link, and
fires the laser at every fixed arc-length spacing with a 7-bit fine-delay
code. It is built in IHP SG13G2 as one flat level (`vireo`) with a 120 MHz
core, nine SRAMs and a 64-pad ring, and has four modes (func, shift, capture
and mbist).

The design is **not signed off**. Run 14, a `make signoff` of the flow of
commit 06d2610 with the sign-off settings of 0670ef6 (RTL frozen at
ce2a8a6), built the design at the 53% outline from RTL to a routed GDS with
seal ring and fill, ran every sign-off check in the four modes at the three
corners and recorded its figures in `runs/signoff.csv`; the own checks ran
on the same database. Hold, port budgets, port skew, LVS, IR drop and current
density pass in every mode. Open are two setup paths of -0.306 ns from the
SRAM capture flops, slew on 11 SRAM input pins and capacitance on 15 capture
flop outputs, three clock pins over the slew limit at the typical corner,
one Activ density window in the DRC, and the locked top routing layer, which
the sign-off command cannot apply to a level that carries its bond pads.
Each is listed in `signoff/pending`. The figures below are from run 14
unless the row names another run.

![routed design, run 14](runs/routed.png)

## Targets and results

Run records are in `runs/`. Run 14 is `runs/14_outline_53.rst`.

| target | measured | where |
|---|---|---|
| 120 MHz core at the slow corner, 5% OCV, 250 ps setup uncertainty, every mode | shift +0.135 ns; func, capture and mbist -0.306 ns on 2 endpoints (`xy_capture[16]` to `u_lerp/delta[15]`) | run 14, sign-off slack |
| hold at every corner in every mode | met; worst +0.085 ns (fast); head and laser pins +0.243 ns fast | run 14, sign-off slack |
| port budgets at the pins (vector 9 ns, SPI 18/20 ns, head and laser 7.5 ns, 10 pF; tester windows of the shift-rate protocol) | the sign-off port-budget rule passes in all four modes | run 14, sign-off sdc |
| port registers within 0.5 ns of the mean | 0.424 ns at worst | run 14, sign-off clocks |
| clock pin slew at typical, 150 ps | 230 ps on 3 of 7,379 pins (`xy_men[0]` and two more) | run 14, sign-off clocks |
| one segment every 10 cycles, a point every 32, pulses every 12, latency 13 fixed | `segment_cycles` 9.598, `point_cycles` 32, `pulse_interval_cycles` 12, `pulse_latency_cycles` 13, spread 0 | run 14, sign-off goals |
| bench on the synthesized and routed netlists, memory BIST on the final netlist | 24 of 24 gate-level runs pass, BIST among them; March C- on the final netlist, 5,127 cycles, fail map 0 | run 14, sign-off gatesim and `make mbist-march` |
| full scan, eight chains within 5% | 7,374 scan flops in chains of 911 to 928; scan shift through all chains of the routed netlist, 8,154 bits, 0 errors | run 14, `make scan-shift` |
| test protocol at the pins | 3 patterns through shift, stop, strobe and capture on the routed netlist, 22,086 bits equal to the RTL, 0 protocol failures | run 14, `make scan-protocol` |
| no control output unknown after reset | 17 of 17 output bits known | run 14, `make four-state` |
| hold buffers under 8% of cell area | 0.85% | run 14, `make hold-area` |
| core utilization 53% | 52.91% routed (49.6% placed) | run 14, `make utilization` |
| die area 7.0 to 7.3 mm2 | 7.236 mm2, 2,690 um square | run 14, sign-off goals |
| static IR drop under 1.6% at 1.0 times | func 0.962%; shift 0.571% VSS, 0.422% VDD; capture 1.217% VSS, 0.917% VDD; mbist 1.225% VSS, 0.925% VDD | run 14, sign-off ir and `make shift-ir capture-ir mbist-ir` |
| current density under 70% of the DC limit at 1.25 times | worst Metal1 on VSS: capture 67.2%, mbist 65.7%, func 51.3%, shift 30.4% | run 14, `make em` |
| slew, capacitance and fanout | fanout met; slew over on 11 SRAM input pins (worst `xy_3` `A_BIST_DIN[27]` 1.085 ns against 0.595), capacitance over on 15 capture flop outputs (worst `z_capture[5]` 338.6 fF against 300) | run 14, sign-off electrical |
| signals on Metal1 to Metal5 | no signal or clock wire above Metal5 outside the pad and bond-pad cells (86,525 nets); the sign-off check counts the bond pads and fails | run 14, `make layers`; sign-off routing |
| keep-out, pad sides, SRAM orientation and channels, rail vias, chains, routing layers | all floorplan check items pass | run 14, `make check-floorplan` |
| coverage 90% of lines and branches | 100% of both, with 14 points excluded with reasons | run 14, sign-off coverage |
| mutants | pass (96.7%, control 90%); three survivors in the shift-clock and reset logic, which the functional bench does not reach | run 14, sign-off mutants |
| LVS of the sealed and filled GDS | 26 of 26 items pass | run 14, sign-off lvs |
| DRC of the sealed and filled GDS | main deck and density rules: 1 marker, AFil.g2 (an 800 um window under 25% Activ at the core's south-east); the 889 Pad.fR markers where the kit's bond pad meets its I/O cell are not counted; the kit's extra rule sets are left out as at a release | run 14, sign-off drc |
| about 31,000 cells | 73,941 logic cells with `PLANNER_CELLS = 16`; the specification corrects the planned size | run 14, sign-off size |

## What is closed and what is open

Closed:
- the RTL of every unit (frozen at ce2a8a6), the reference model and the
  testbench, with full line and branch coverage and the mutant bar,
- the constraints by mode and their crossings, including the shift-rate test
  protocol at the pins, whose capture multicycles the scan protocol
  testbench backs,
- the 53% outline (2,690 um die, 1,926 um core), scan insertion with shift
  groups cut along the data flow and eight balanced chains, the pad ring,
  SRAM placement, keep-out and power grid, held by the floorplan check in CI,
- the clock tree with balanced group trees, generator registers and test
  clock taps; hold in every mode and corner, head and laser pins included,
- IR drop and current density in all four modes,
- a routed layout with no router violations and a GDS with seal ring and
  fill that passes LVS,
- hand-off views, each read back by its consumer (`make views`),
- a full sign-off run with its figures recorded (`runs/signoff.csv`).

Open (each with its figure in `signoff/pending`):
- setup of two paths from the capture flops, which now sit under their SRAM
  pins, their output capacitance, and slew at a few SRAM inputs: sizing on
  the routed database is the closing ECO stage (`make eco`), which on run
  11's database took slew from 14 pins and capacitance from 10 to none and
  output hold from -0.245 to +0.006 ns without moving setup; it has not run
  on run 14's database, nor been through sign-off,
- three clock pins at 230 ps of slew at the typical corner,
- one Activ density window, at the whitespace that the 53% outline leaves
  beside the keep-out,
- the locked top layer (Metal5), which the sign-off command also applies to
  the bond pads; `make layers` stands in for it,
- three mutants survive: two in the shift-phase counter, which only test
  mode uses, and a stuck first stage of the vector reset synchronizer, which
  releases that reset one `vec_clk` cycle early; the mutant check runs the
  functional bench, whose twelve runs are the sign-off tool's maximum, so a
  better test has to fit into one of them,
- release 1.0 from a release run; `doc/report_by_mode.rst` is run 14's.

## Hand-off views

`make views` writes them from the routed database into `build/views/` and
reads each back with the tool that would consume it.

| view | corners or modes | files |
|---|---|---|
| GDS with seal ring and fill | - | `vireo.gds` |
| LEF abstract | - | `vireo.lef` |
| Liberty timing model | slow 1.08 V 125 C, typ 1.20 V 25 C, fast 1.32 V -40 C | `vireo_slow.lib`, `vireo_typ.lib`, `vireo_fast.lib` |
| gate netlist with antenna diodes | - | `vireo.v` |
| SPEF, one extraction named by corner | slow, typ, fast | `vireo_slow.spef`, `vireo_typ.spef`, `vireo_fast.spef` |
| SDC | func, shift, capture, mbist, and the abstract's | `vireo_func.sdc`, `vireo_shift.sdc`, `vireo_capture.sdc`, `vireo_mbist.sdc`, `vireo_abstract.sdc` |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model
self-checks, the testbench with coverage and the mutant check through
`signoff`, and the flow to global placement with the scan chains, side by
side. Then it runs `signoff run --early` on the stitched global placement,
beside the rest of placement and the floorplan check with its four failing
cases on the detailed placement. `CI_JOBS` (12 by default) sets how many
threads they share. A clean clone of fb1c9c6 passed it in 15 minutes at
eight threads, beside other work on the machine.

| target | what it does |
|---|---|
| `make model` | reference-model self-checks |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench`, `make coverage`, `make mutants` | `signoff run --only` on the RTL |
| `make synth`, `make floorplan`, `make gpl`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | flow stages into `build/flow/`; `cts` ends with hold repaired in each sign-off mode and corner |
| `make do-STAGE` (for example `do-cts`) | one ORFS stage on the database already there |
| `make gds` | seal ring and fill on the routed GDS, into `build/gds/vireo.gds` |
| `make views`, `make views-only`, `make views-read-back` | the hand-off views into `build/views/`, each read back; `views-only` from the database already there |
| `make picture` | the layout picture `runs/routed.png` from the GDS |
| `make early` | `signoff run --early` on the global placement with the scan chains |
| `make check-floorplan`, `make test-floorplan`, `make check-modes`, `make timing-place` | own checks on the placed database |
| `make report-modes` (`MODES_DB=`, `GUIDES=`) | worst setup and hold of every mode at both corners on a database before routing |
| `make scan-shift`, `make four-state`, `make scan-capture`, `make mbist-march` | gate-level scan shift, four-state, capture and March C- simulations of the routed netlist |
| `make scan-protocol`, `make test-scan-protocol` | the tester protocol of the test modes on the routed netlist against the RTL, and a case that breaks it |
| `make utilization`, `make hold-area`, `make layers`, `make test-layers` | own checks on the routed database, and the layer check's failing case |
| `make shift-ir`, `make capture-ir`, `make mbist-ir`, `make em` | IR drop in the test and BIST modes and current density in all four, on the routed database |
| `make report-by-mode` (`REPORT_RUN=`), `make pads-table` (`ODB=`) | the generated `doc/report_by_mode.rst` and `doc/integration_pads.rst` |
| `make eco` (`ECO_WORK=`) | the closing ECO on the routed database: sizing and buffers for slew and capacitance, delay cells for hold, incremental routing, into the `eco` flow variant |
| `make signoff` | everything from a clean checkout to GDS and views, then `signoff run`, every own check and the report by mode |
| `make ci` | the CI set above |

The tools come with the machine image: OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit (cells, I/O pads and SRAMs) in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off tool. Results go to `build/`, which
may be a link to a cache folder.

| folder | contents |
|---|---|
| `rtl/` | hand-written Verilog, one module per file |
| `tb/` | the self-checking top-level testbench, and the gate-level scan, protocol, capture, March C- and four-state simulations |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/cases/` | expected data written by the model, and floorplan failure cases |
| `constraints/` | SDC by mode, built from clock, I/O and crossing pieces |
| `flow/` | ORFS configuration, flow hooks and own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes and the report by mode |
| `runs/` | run table, run records and pictures |
