# Vireo-GSC

The Vireo-GSC is a galvanometer scan-head controller for laser micromachining.
A host streams motion segments over a 16-bit vector port. The chip plans a
jerk-limited velocity profile over a look-ahead window, sends a
field-corrected head position every 32 core cycles on a 4-bit head link, and
fires the laser at every fixed arc-length spacing with a 7-bit fine-delay
code. It is built in IHP SG13G2 as one flat level (`vireo`) with a 120 MHz
core, nine SRAMs and a 64-pad ring, and has four modes (func, shift, capture
and mbist).

This is release 1.2, run 25 (`runs/25_closing_eco.rst`): run 24's routed
database (`make final` of commit 093191c, which holds the RTL, constraints
and flow of the release) with the closing ECO of 00af22b, and
`make signoff` at 00af22b. Release 1.2 is **not signed off**. Sign-off of
run 25 gives SIGNOFF OPEN with the pending rows of this checkout: setup
misses by 0.037 ns at the slow corner in func, capture and mbist, the
record's count of excepted endpoints differs from run 17's, and the
top-layer tool row stays open. Every other check passes, port skew and
clock fanout among them. Each open item has a row with its figure in
`signoff/pending` and is described in "What is closed and what is open"
below. The figures below are from run 25 and its own checks, unless the row
names another run.

Release 1.2 is the design laid out again from its sources by a full run.
The sources hold release 1.0's RTL with release 1.1's functional change
(every register value that the chip accepts behaves as the interface says,
S6 to S8 of the design review) and four further mends at the pins: the
vector port no longer opens for a cycle during a soft reset, a CONTROL
write that would clear `GRID_VALID` during motion is refused, every segment
is entered no faster than the planner allows (S1), and BIST started just
after a frame sample holds that sample on the head link.

Release 1.0 is run 17 (`runs/17_release.rst`, `make signoff` of 1fc7b9d,
RTL frozen at ce2a8a6). It signs off with every check passing but the
top-layer rule, a 'tool:' row. Release 1.1 was release 1.0 with the
functional change as an ECO on release 1.0's routed database (runs 18 to
23); it stopped at -0.464 ns of setup and was not handed off. Its patch
and scripts stay in `eco/`, outside the build and CI, and run at commit
d86aa35 (`make eco11-release` there).

![routed design, run 25](runs/routed.png)

## Targets and results

Run records are in `runs/`. Run 25 is `runs/25_closing_eco.rst`, and run 24, the full run of release 1.2 that it starts from, is `runs/24_release_1_2.rst`.

| target | measured | where |
|---|---|---|
| 120 MHz core at the slow corner, 5% OCV, 250 ps setup uncertainty, every mode | **not met**: func, capture and mbist -0.037 ns (17 of 15,553 endpoints, 0.257 ns in all, every one in the profile generator's acceleration and velocity loop, worst `v[1]` to `a_minus[10]`); shift met, +0.117 ns | run 25, sign-off slack |
| hold at every corner in every mode | met; worst +0.073 ns at fast in func, capture and mbist (`u_mbist/running_q` into a collar's `run_seen`) | run 25, sign-off slack |
| port budgets at the pins (vector 9 ns, SPI 18/20 ns, head and laser 7.5 ns, 10 pF; tester windows of the shift-rate protocol) | the sign-off port-budget rule passes in all four modes (40 of 40 items) | run 25, sign-off sdc |
| port registers within 0.5 ns of the mean | met; 0.351 ns at worst, in capture at the slow corner (`u_head_link/frame_start`, behind the half-rate gate's delay cell) | run 25, sign-off clocks |
| clock pin slew at typical, 150 ps | 116 ps at worst, 0 of 7,415 pins over | run 25, sign-off clocks |
| one segment every 10 cycles, a point every 32, pulses every 12, latency 13 fixed | `segment_cycles` 9.598, `point_cycles` 32, `pulse_interval_cycles` 12, `pulse_latency_cycles` 13, spread 0 | run 25, sign-off goals |
| bench on the synthesized and routed netlists, memory BIST on the final netlist | 24 of 24 gate-level runs pass, BIST among them; March C- on the final netlist, 5,127 cycles, fail map 0 | run 25, sign-off gatesim and `make mbist-march` |
| full scan, eight chains within 5% | 7,410 scan flops in chains of 911 to 943 (1.8% from the mean); scan shift through all chains of the routed netlist, 8,358 bits, 0 errors | run 25, `make scan-shift` |
| test protocol at the pins | 3 patterns through shift, stop, strobe and capture on the routed netlist, 22,146 unloaded bits and 51 strobed outputs equal to the RTL, 0 protocol failures | run 24, `make scan-protocol` |
| no control output unknown after reset | 17 of 17 output bits known | run 25, `make four-state` |
| hold buffers under 8% of cell area | 1.03% | run 25, `make hold-area` |
| core utilization 53% | 53.33% routed | run 25, `make utilization` |
| die area 7.0 to 7.3 mm2 | 7.236 mm2, 2,690 um square | run 25, sign-off goals |
| static IR drop under 1.6% at 1.0 times | func 0.953% VSS, 0.747% VDD; shift 0.576% VSS, 0.436% VDD; capture 1.233% VSS, 0.958% VDD; mbist 1.233% VSS, 0.967% VDD | run 25, sign-off ir and `make shift-ir capture-ir mbist-ir` |
| current density under 70% of the DC limit at 1.25 times | worst Metal1 rails (VSS): capture 55.0%, mbist 52.1%, func 50.4%, shift 25.4% | run 25, `make em` |
| slew, capacitance and fanout | met in every mode and corner (37 of 37 items) | run 25, sign-off electrical |
| signals on Metal1 to Metal5 | no signal or clock wire above Metal5 outside the pad and bond-pad cells (88,192 nets, 1,243,116 shapes); the sign-off check counts the bond pads and fails | run 25, `make layers`; sign-off routing |
| keep-out, pad sides, SRAM orientation and channels, rail vias, chains, routing layers | all 79 floorplan check items pass | run 25, `make check-floorplan` |
| coverage 90% of lines and branches | 99.85% of lines (1,361 of 1,363) and 99.86% of branches (695 of 696); the relaxing branch of a negative acceleration in `profile_gen` is not reached | run 25, sign-off coverage |
| mutants | 30 of 30 caught, control 20 of 20 | run 25, sign-off mutants |
| LVS of the sealed and filled GDS | 26 of 26 items pass, 501,193 instances and 88,948 nets compared | run 25, sign-off lvs |
| DRC of the sealed and filled GDS | main deck and density rules pass (591 rules); the kit's extra rule sets are left out as at a release | run 25, sign-off drc |
| antennas | 0 nets over a rule | run 25, sign-off antenna |
| about 31,000 cells | 74,867 logic cells with `PLANNER_CELLS = 16`; the specification corrects the planned size | run 25, sign-off size |
| power | 112.4 mW on the workload at typical | run 25, sign-off power |

## Earlier releases

Release 1.0's figures are in `runs/17_release.rst`, and its report by mode
is `doc/report_by_mode.rst` at commit 1fc7b9d. Release 1.1's ECO and its runs
are in `runs/18_release_1_1_eco.rst` to `runs/23_release_1_1_weak_drivers.rst`
and `doc/report_by_mode_1_1.rst` (run 23). Its targets were set in
`eco/vireo_eco.toml`; its best sign-off, run 23, missed setup by 0.464 ns
and passed every other check but the top-layer tool row. `eco/` keeps its
patch and scripts; they apply to release 1.0's sources and run at commit
d86aa35, not in this checkout's build or CI.

## What is closed and what is open

Closed:
- the RTL of every unit, the reference model and the testbench, with the
  four mends of release 1.2 each shown by a bench check that fails on
  release 1.1's sources (runs `vec_reset`, `spi`, `entry`, `mbist`), every
  drawn mutant caught and 99.85% line coverage,
- the constraints by mode and their crossings, including the shift-rate test
  protocol at the pins, whose capture multicycles the scan protocol
  testbench backs,
- the 53% outline, scan insertion with eight balanced chains, the pad ring,
  SRAM placement, keep-out and power grid, held by the floorplan check in CI,
- routing with 0 violations, antennas, DRC and LVS of the sealed and filled
  GDS, hold in every mode and corner, port budgets, port skew, clock slew,
  slew, capacitance and fanout, IR drop and current density in all four
  modes,
- hand-off views, each read back by its consumer (`make views`).

Open (`signoff/pending`):
- setup at the slow corner in func, capture and mbist: -0.037 ns on 17
  endpoints of the profile generator's acceleration and velocity loop. The
  closing ECO now sizes cells and takes out buffers that repeat the one
  ahead of them (run 25: -0.193 ns before it, -0.037 ns after), but a second
  round, whose estimate was -0.005 ns, routed to -0.074 ns. Release 1.0
  closed this loop at +0.072 ns. Not tried: judging a removal with a margin
  for the joined net's wire, and a placement region that keeps the loop's
  registers and logic together in a full run,
- the sign-off record against run 17's figures: the exceptions now cover
  33,475 endpoints against 33,335, and run 25 was not recorded because it
  misses setup,
- the locked top layer (Metal5), which the sign-off command also applies to
  the bond pads; `make layers` stands in for it and passes,
- release 1.2 from one `make signoff` of a clean checkout: run 25's ECO ran
  in a separate work folder on run 24's routed database and was copied into
  the build folder, where `make final` found it up to date.

## Hand-off views

`make views` writes them from the final database (after the ECO) into
`build/views/` and reads each back with the tool that would consume it.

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
threads they share. A clean clone of 1a048ce passed it in 13 minutes at
twelve threads.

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
| `make final`, `make eco` (`ECO_WORK=`) | the closing ECO on the routed database, into the `eco` flow variant that the GDS, views, sign-off and own checks read: a delay cell ahead of the half-rate gate, sizing and buffers for slew and capacitance, sizing and removal of repeated buffers for setup, register clock pins moved off trunk nets, delay cells for hold, and incremental routing, in `ECO_ROUNDS` rounds (1); `final` runs it only when its inputs change in content |
| `make signoff` | everything from a clean checkout to GDS and views, ECO included, then `signoff run`, every own check and the report by mode |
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
| `eco/` | release 1.1's functional ECO: the patch on release 1.0 and its scripts and sign-off configuration, outside the build; they run at commit d86aa35 |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, the report by mode of release 1.2 and release 1.1's |
| `runs/` | run table, run records and pictures |
