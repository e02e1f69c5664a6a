# Vireo-GSC

The Vireo-GSC is a galvanometer scan-head controller for laser micromachining.
A host streams motion segments over a 16-bit vector port. The chip plans a
jerk-limited velocity profile over a look-ahead window, sends a
field-corrected head position every 32 core cycles on a 4-bit head link, and
fires the laser at every fixed arc-length spacing with a 7-bit fine-delay
code. It is built in IHP SG13G2 as one flat level (`vireo`) with a 120 MHz
core, nine SRAMs and a 64-pad ring, and has four modes (func, shift, capture
and mbist).

This is release 1.0: `make signoff` from a clean checkout of commit
1fc7b9d, run 17 (`runs/17_release.rst`), with the RTL frozen at ce2a8a6.
Release 1.0 is **not signed off**, because the sign-off command's top-layer
rule counts the 42 bond pads of this level, which sit on TopMetal2 (a
'tool:' row in `signoff/pending`, with `make layers` standing in). Sign-off
of run 17 gives OPEN with every other check passing, and
`signoff run --release` on the same database, which allows nothing open,
fails on that item alone. The figures below are from run 17 and its own
checks, unless the row names another run. Run 17 repeats run 16, the
closing run, figure for figure.

Release 1.1 is release 1.0 with one functional ECO, which makes every
register value that the chip accepts behave as the interface says (S6, S7
and S8 of the design review, and the old rule on `CREEP`). Release 1.0's
RTL, constraints and flow scripts are unchanged; the RTL, model and bench
change is the patch `eco/release_1_1.patch`, applied by make to a copy, and
the ECO scripts in `eco/` edit release 1.0's final database. The change is
closed at RTL: release 1.1's bench passes on the patched RTL, its new cases
fail on release 1.0's RTL, and coverage and mutants pass (runs listed
below). The physical ECO is open on setup. Run 18 (`runs/18_release_1_1_eco.rst`)
routed an edit of the copied cones without repairing them, and missed setup
by 24 ns. Run 19 (`runs/19_release_1_1_placement.rst`) moved placement and
repair ahead of routing and joins the copied logic to release nets that z3
proves equal. Run 20 (`runs/20_release_1_1_routed.rst`) brought setup at
placement from -1.137 to -0.723 ns and routed the repaired edit through the
closing ECO, the GDS and sign-off: setup missed by 1.040 ns. Run 21
(`runs/21_release_1_1_pulse_sum.rst`) picks the pulse path's step from
sums of registers in the patch (proved equivalent to the previous patch)
and tried cuts that keep release logic; the new patch's edit signs off at
-0.610 ns setup at the slow corner in func, capture and mbist, on 85
endpoints of the profile generator's acceleration state. Run 22
(`runs/22_release_1_1_hold_margin.rst`) made release 1.0's database again
from a clean checkout (its figures repeated to the ps), added a hold-margin
stage that meets the hold target, and tried two placement options and a
setup repair on the routed edit, which are left off: setup signs off at
-0.591 ns. Run 23 (`runs/23_release_1_1_weak_drivers.rst`) adds a stage on
the routed edit that gives weak drivers of long nets on failing paths a
buffer (`eco/drivers.tcl`), and tried a restructured patch, fanout trees
built again and driver buffers at placement, which are left off: setup
signs off at -0.464 ns. The results are in the table below. No release 1.1
database is handed off yet.

![routed design, run 17](runs/routed.png)

## Targets and results

Run records are in `runs/`. Run 17 is `runs/17_release.rst`.

| target | measured | where |
|---|---|---|
| 120 MHz core at the slow corner, 5% OCV, 250 ps setup uncertainty, every mode | met; func, capture and mbist +0.072 ns (planner cell loop, `g_cell[5]` to `g_cell[5].e[1]`), shift +0.095 ns | run 17, sign-off slack |
| hold at every corner in every mode | met; worst +0.006 ns at fast in func and mbist (`vec_data` into the `vec_fifo` entries); head and laser pins +0.122 ns fast | run 17, sign-off slack |
| port budgets at the pins (vector 9 ns, SPI 18/20 ns, head and laser 7.5 ns, 10 pF; tester windows of the shift-rate protocol) | the sign-off port-budget rule passes in all four modes | run 17, sign-off sdc |
| port registers within 0.5 ns of the mean | 0.335 ns at worst (capture) | run 17, sign-off clocks |
| clock pin slew at typical, 150 ps | 128 ps at worst, 0 of 7,379 pins over | run 17, sign-off clocks |
| one segment every 10 cycles, a point every 32, pulses every 12, latency 13 fixed | `segment_cycles` 9.598, `point_cycles` 32, `pulse_interval_cycles` 12, `pulse_latency_cycles` 13, spread 0 | run 17, sign-off goals |
| bench on the synthesized and routed netlists, memory BIST on the final netlist | 24 of 24 gate-level runs pass, BIST among them; March C- on the final netlist, 5,127 cycles, fail map 0 | run 17, sign-off gatesim and `make mbist-march` |
| full scan, eight chains within 5% | 7,374 scan flops in chains of 911 to 928; scan shift through all chains of the routed netlist, 8,154 bits, 0 errors | run 17, `make scan-shift` |
| test protocol at the pins | 3 patterns through shift, stop, strobe and capture on the routed netlist, 22,035 unloaded bits and 51 strobed outputs equal to the RTL, 0 protocol failures | run 17, `make scan-protocol` |
| no control output unknown after reset | 17 of 17 output bits known | run 17, `make four-state` |
| hold buffers under 8% of cell area | 0.82% | run 17, `make hold-area` |
| core utilization 53% | 52.90% routed | run 17, `make utilization` |
| die area 7.0 to 7.3 mm2 | 7.236 mm2, 2,690 um square | run 17, sign-off goals |
| static IR drop under 1.6% at 1.0 times | func 0.958% VSS, 0.724% VDD; shift 0.569% VSS, 0.417% VDD; capture 1.225% VSS, 0.925% VDD; mbist 1.233% VSS, 0.942% VDD | run 17, sign-off ir and `make shift-ir capture-ir mbist-ir` |
| current density under 70% of the DC limit at 1.25 times | worst Metal1 rails: capture 52.4% (VDD), mbist 50.1% (VSS), func 40.3%, shift 24.1% | run 17, `make em` |
| slew, capacitance and fanout | met at every corner in every mode (37 of 37 items) | run 17, sign-off electrical |
| signals on Metal1 to Metal5 | no signal or clock wire above Metal5 outside the pad and bond-pad cells (86,490 nets, 1,221,074 shapes); the sign-off check counts the bond pads and fails | run 17, `make layers`; sign-off routing |
| keep-out, pad sides, SRAM orientation and channels, rail vias, chains, routing layers | all 79 floorplan check items pass | run 17, `make check-floorplan` |
| coverage 90% of lines and branches | 100% of both (1,331 lines, 671 branches), with 10 points excluded with reasons | run 17, sign-off coverage |
| mutants | 30 of 30 caught, control 20 of 20 | run 17, sign-off mutants |
| LVS of the sealed and filled GDS | 26 of 26 items pass, 502,320 instances and 87,371 nets compared | run 17, sign-off lvs |
| DRC of the sealed and filled GDS | main deck and density rules pass (591 rules, 0 markers); the 889 Pad.fR markers where the kit's bond pad meets its I/O cell are not counted, and the kit's extra rule sets are left out as at a release | run 17, sign-off drc |
| antennas | 0 nets over a rule, after two repair rounds in detailed routing | run 17, sign-off antenna |
| about 31,000 cells | 73,941 logic cells with `PLANNER_CELLS = 16`; the specification corrects the planned size | run 17, sign-off size |
| power | 113.8 mW on the workload at typical | run 17, sign-off power |

## Release 1.1

The targets of the ECO are in `signoff/vireo_eco.toml`, set before its
first run: at most 8,000 cells added and 8,000 removed, at most 20,000 nets
rerouted, and setup and hold in every mode no worse than release 1.0's
(+0.072 ns and +0.006 ns).

| item | result | where |
|---|---|---|
| release 1.1 bench on the patched RTL, 12 runs with `unserved` | 17 of 17 items pass; `segment_cycles` 9.598, `pulse_interval_cycles` 12, `pulse_latency_cycles` 13, spread 0 | run 23, sign-off bench, patch of 4f2f92b |
| the same bench on release 1.0's RTL | 6 of 12 runs fail: `unserved` on each new case (S7 a segment never ends, S6 5 pulses due and 2 launched, S8 640 pulses where 645 are due, `CREEP` 67 where 72) and on 28 planning writes, and the 5 runs whose cases the change regenerated | `make eco11-bench-r10` at 0e9492b (release 1.0's RTL and the bench and cases are unchanged since) |
| coverage and mutants on the patched RTL | 100% of lines and branches; every mutant caught, control mutants too | run 23, sign-off coverage and mutants (run 21: 1,341 lines, 691 branches, 30 of 30 and 20 of 20) |
| the patch's pulse-path step against the previous patch | profile generators proved equivalent by Yosys `equiv_*` (2,337 of 2,337 points); 20 points unproven with one term dropped | run 21 |
| model self-checks of release 1.1 | 30 of 30 pass, in CI | `make ci` (`ci-eco11`) |
| timing at synthesis, slow corner | `step` 3.230 ns (run 20's patch 2.634, release 1.0 5.099); the loop endpoints within 0.3 ns of release 1.0 (`v` 2.701 ns against 2.792) | specification, Release 1.1 |
| changed registers and their cones | 611 registers; 1,115 release nets joined that z3 proves equal and that are no deeper than the new ones (206 of them through an inverter), 3,879 cells copied | runs 21 and 22 (trials 26 and 30) |
| setup at placement after the repair of the copied logic, slow corner, func | -0.495 ns worst, -15.3 ns total (run 20: -0.723 ns); release 1.0 reads 0.000 ns the same way; placing the release cells that feed the copies again gave -0.677, pulling single-load cells to their registers -1.089, buffering weak drivers at placement -0.641, rebuilding fanout trees -0.807 | run 22, trials 30 to 32; run 23, trials 34 and 36 |
| weak drivers of long nets on the routed edit | 172 buffers in three rounds (stages over 0.25 ns into over 15 fF on paths under 0.3 ns); the routed edit from -0.738 to -0.510 ns once routed again; the fanout trees built again as well read -0.245 ns estimated but -0.708 ns routed, and are left off | run 23, trials 38 to 42, `make eco11-drivers` |
| routing and antennas of the edit | 0 violations after detailed routing; 8 antenna diodes, then 0 nets over the rule | run 23, `make eco11-drivers eco11-antennas` |
| setup after the closing ECO, slow corner | **not met**: -0.464 ns in func, capture and mbist (75 endpoints, 15.05 ns in all, all in the profile generator; run 22: -0.591 ns, run 21: -0.610 ns, run 20: -1.040 ns); shift +0.352 ns; a setup round on the routed edit (`eco/setup.tcl`) read -0.770 ns after rerouting in run 22 and is left off | run 23, sign-off slack |
| hold, every mode and corner | met, and the target of +0.006 ns too: worst +0.054 ns at fast in capture, +0.057 in func and mbist, after the hold-margin stage gave bit 50 of the eight vector FIFO entries a delay cell each (run 21: +0.0054 ns there) | run 23, sign-off slack and goals |
| slew, capacitance, fanout | met at every corner in every mode (37 of 37 items) | run 23, sign-off electrical |
| equivalence with the patched netlist | 6 of 6 items pass on the routed ECO database | run 23, sign-off equiv |
| bench and gate-level runs | bench 17 of 17; 24 of 24 gate-level runs on the ECO netlists | run 23, sign-off bench and gatesim |
| DRC and LVS of the sealed and filled GDS | DRC 3 of 3 items (main deck and density), LVS 26 of 26 | run 23, sign-off drc and lvs |
| frozen against release 1.0 | 4,699 cells added, 2,834 removed, 323 resized, 834 moved, 11,908 nets rerouted; removed and moved cells listed with the reason; 7 of 7 items pass | run 23, sign-off frozen |
| power and functional IR drop | 114.7 mW on the workload at typical; IR drop 0.960% (limit 1.6%) | run 23, sign-off power and ir |
| scan, BIST and own checks on the ECO database | scan shift 8,154 bits, 0 errors (chains of 911 to 928); scan capture 0 errors; March C- fail map 0; four-state 17 of 17; utilization 53.48%; hold cells 0.82%; IR drop shift 0.577%, capture 1.233%, mbist 1.233%; current density worst capture Metal1 52.6% (limit 70%); layers and floorplan check pass | run 23, own checks |
| test protocol at the pins | 3 patterns, 22,035 unloaded bits and 51 strobed outputs equal to the patched RTL, 0 protocol failures | run 23, `make scan-protocol` |
| hand-off views of the ECO database | GDS, LEF, Liberty and SPEF at slow, typical and fast, netlist, SDC per mode and for the abstract, each read back by its consumer | run 23, `make eco11-views` |
| report by mode of release 1.1 | `doc/report_by_mode_1_1.rst`, from the sign-off run and own checks of run 23 (verdict FAIL) | run 23, `make eco11-report` |
| interface and integration notes naming release 1.1 | the interface describes release 1.1 and lists what release 1.0 differs in; the integration notes have a section on release 1.1 | documents |
| `make eco11-release` in one pass from a clean checkout | not done; run 22 ran its steps one by one on a clean build folder, and run 23 ran the steps after routing one by one on run 22's routed edit | open |

Release 1.0 is built by `make signoff`. Release 1.1 is built by
`make eco11-release`, which makes release 1.0's final database with
`make final` and then runs the ECO, its GDS, views and sign-off; its
sign-off fails on setup (run 23).

## What is closed and what is open

Closed:
- the RTL of every unit (frozen at ce2a8a6), the reference model and the
  testbench, with full line and branch coverage and every drawn mutant
  caught,
- the constraints by mode and their crossings, including the shift-rate test
  protocol at the pins, whose capture multicycles the scan protocol
  testbench backs,
- the 53% outline (2,690 um die, 1,926 um core), scan insertion with shift
  groups cut along the data flow and eight balanced chains, the pad ring,
  SRAM placement, keep-out and power grid, held by the floorplan check in CI,
- the clock tree with balanced group trees, generator registers and test
  clock taps,
- the closing ECO on the routed database (`make final`, part of
  `make signoff`), which in runs 16 and 17 took setup from -0.172 to +0.072 ns,
  cleared slew on 11 SRAM inputs and capacitance on one net, and moved five
  register clock pins off trunk nets, in one round with no router
  violations,
- setup and hold in every mode at every corner, port budgets, port skew,
  clock slew, slew, capacitance and fanout,
- IR drop and current density in all four modes,
- DRC and LVS of the sealed and filled GDS,
- hand-off views, each read back by its consumer (`make views`),
- a full sign-off run with its figures recorded (`runs/signoff.csv`).

Open:
- release 1.1's physical ECO: setup at the slow corner in func, capture
  and mbist (run 23: -0.464 ns after the closing ECO, 75 endpoints, all in
  the profile generator, which the change feeds through the tests of cell
  1's range and the copied clamp and clear logic; the worst path passes 17
  buffers, eight of them the repair's fanout buffers), then a passing sign-off run
  recorded and one pass of `make eco11-release` from a clean checkout,
- the locked top layer (Metal5), which the sign-off command also applies to
  the bond pads; `make layers` stands in for it and passes,
- release 1.0 as signed off: `signoff run --release` on run 17's database
  fails on the top-layer item alone (28 checks pass), since a release
  allows nothing open,
- the thinnest margins are hold at the fast corner (+0.006 ns from
  `vec_data` into the vector FIFO entries in func and mbist) and setup at
  the slow corner (+0.072 ns in the planner cell loop); antenna repair
  still needs two detailed-routing rounds (in run 16, 15 nets then 1), whose nets
  share no unit.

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
| `make final`, `make eco` (`ECO_WORK=`) | the closing ECO on the routed database, into the `eco` flow variant that the GDS, views, sign-off and own checks read: sizing and buffers for slew and capacitance, sizing for setup, register clock pins moved off trunk nets, delay cells for hold, incremental routing, and a second round if the first one's summary fails; `final` runs it only when its inputs change in content |
| `make signoff` | everything from a clean checkout to GDS and views, ECO included, then `signoff run`, every own check and the report by mode |
| `make eco11-src`, `make eco11-synth` | release 1.1's patched copy of the RTL, model, bench and cases in `build/eco11/src`, and its synthesis with the release's settings |
| `make eco11-bench`, `make eco11-bench-r10` | release 1.1's bench on the patched RTL, and the same bench on release 1.0's RTL, where the new cases fail |
| `make eco11` | the functional ECO on release 1.0's final database: changed registers and the logic to copy (`eco11-cones`), edit, placement and repair (`eco11-place`), routing (`eco11-route`), the hold margin (`eco11-hold`), antennas and fill (`eco11-antennas`), the flow's final report (`eco11-finish`), then the release's closing ECO; each stage reads the database of the one before and can be run again alone; `eco11-setup`, a setup round on the routed edit, is off (`ECO11_SETUP=0`) |
| `make eco11-picture` | `runs/eco11_placed.png`, where the placed edit's cells are against release 1.0's database |
| `make eco11-frozen`, `make eco11-gds`, `make eco11-views` | the `[frozen]` exception list, the sealed and filled GDS and the hand-off views of release 1.1 |
| `make eco11-signoff`, `make eco11-own`, `make eco11-report` | sign-off of release 1.1 (`signoff/vireo_eco.toml`) with every own check and its report by mode, or the own checks alone, or the report alone (`ECO11_REPORT_RUN=`) |
| `make eco11-release` | release 1.1 from a clean checkout: `make final`, then every step above |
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
| `eco/` | release 1.1: the patch on release 1.0, and the scripts of the functional ECO |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes and the reports by mode of both releases |
| `runs/` | run table, run records and pictures |
