# Vireo-GSC

The Vireo-GSC is a galvanometer scan-head controller for laser micromachining.
A host streams motion segments over a 16-bit vector port. The chip plans a
jerk-limited velocity profile over a look-ahead window, sends a
field-corrected head position every 32 core cycles on a 4-bit head link, and
fires the laser at every fixed arc-length spacing with a 7-bit fine-delay
code. It is built in IHP SG13G2 as one flat level (`vireo`) with a 120 MHz
core, nine SRAMs and a 64-pad ring, and has four modes (func, shift, capture
and mbist).

This is release 1.5, run 34 (`runs/30_short_head.rst`): run 33, one `make
signoff` of a clean checkout of commit 9964862, gave the routed database
and the first ECO round, and run 34 adds the second ECO round that
`ECO_ROUNDS=2` runs, then the GDS and the views at 9964862 and sign-off and
the own checks at commit 2b55d74. Release 1.5 is **not signed off**.
Sign-off gives SIGNOFF OPEN: every check passes but two pending rows, the
top-layer rule, which stays a 'tool:' row, and the slew of one register
clock pin, 166.9 ps at typical against 150 ps. Setup at the slow corner
holds by 0.066 ns and hold at the fast corner by 0.025 ns. Every own check passes, the TopMetal2 space rule TM2.bR among them.
One drawn mutant survives, as in release 1.4. Each open item is described in "What is closed and what is
open" below. The figures below are from run 34 and its own checks.

Release 1.5 is release 1.4 with the profile generator's braking mended
again: the envelope of the next segment's end takes its own bound on the
velocity, held to the higher cruise velocity of the head and the next
segment, and brakes where a later segment could be faster still, so no
segment is entered above its planned entry velocity after a head that is
slower than the segment after it. Run 33 left one SRAM address pin 9 ps
over its slew limit after the first ECO round, which the second round
mends. What a host sees differently in earlier releases is listed in
`doc/interface.rst`, sections "Release 1.4", "Release 1.3", "Release 1.2"
and "Release 1.0".

Release 1.4 is run 32 (`runs/29_ring_space.rst`, `make signoff` of a515449,
sign-off again at 1b0a768). Its sign-off passed every check but the
top-layer tool row, but its braking can enter a segment above its planned
entry velocity after a head slower than the segment after it, so it is not
handed off. Release 1.3 is run 26 (`runs/26_release_1_3.rst`, `make final` of 6709df9
with the closing ECO of 8ddbda5, `make signoff` at 0f77585). Its sign-off
passed every check but the top-layer tool row, but its braking can enter a
segment above its planned entry velocity after a short segment, so it is
not handed off. Release 1.2 is runs 24 and 25 (`runs/25_closing_eco.rst`,
`make final` of 093191c with the closing ECO of 00af22b). It missed setup
by 0.037 ns and its braking can stop a segment short of its end with
`CREEP` 0, so it is not handed off. Release 1.0 is run 17
(`runs/17_release.rst`, `make signoff` of 1fc7b9d, RTL frozen at ce2a8a6).
It signs off with every check passing but the top-layer rule. Release 1.1
was release 1.0 with a functional change as an ECO on release 1.0's routed
database (runs 18 to 23); it stopped at -0.464 ns of setup and was not
handed off. Its patch and scripts stay in `eco/`, outside the build and CI,
and run at commit d86aa35 (`make eco11-release` there).

![routed design, run 34](runs/routed.png)

## Targets and results

Run records are in `runs/`. Runs 33 and 34, release 1.5's runs, are recorded in `runs/30_short_head.rst`, run 32 in `runs/29_ring_space.rst`, and runs 28 to 31 in `runs/28_release_1_4.rst`.

| target | measured | where |
|---|---|---|
| 120 MHz core at the slow corner, 5% OCV, 250 ps setup uncertainty, every mode | met; worst +0.066 ns in func, capture and mbist (the planner's cell recursion, `g_cell[8]` `valid` into its `e[4]`; the profile generator's `er2` paths +0.113 ns); shift +0.144 ns | run 34, sign-off slack |
| hold at every corner in every mode | met; worst +0.025 ns at fast in func and mbist (`vec_data[2]` into a vector FIFO entry) | run 34, sign-off slack |
| port budgets at the pins (vector 9 ns, SPI 18/20 ns, head and laser 7.5 ns, 10 pF; tester windows of the shift-rate protocol) | the sign-off port-budget rule passes in all four modes (40 of 40 items) | run 34, sign-off sdc |
| port registers within 0.5 ns of the mean | met; 0.314 ns at worst, in capture at the slow corner (`u_head_link/frame_start`) | run 34, sign-off clocks |
| clock pin slew at typical, 150 ps | **missed**: 166.9 ps on 1 of 7,628 pins (`u_clk_rst` laser toggle), every other pin within; a pending row | run 34, sign-off clocks |
| one segment every 10 cycles, a point every 32, pulses every 12, latency 13 fixed | `segment_cycles` 9.598, `point_cycles` 32, `pulse_interval_cycles` 12, `pulse_latency_cycles` 13, spread 0 | run 34, sign-off goals |
| bench on the synthesized and routed netlists, memory BIST on the final netlist | 24 of 24 gate-level runs pass, BIST among them; March C- on the final netlist, 5,127 cycles, fail map 0 | run 34, sign-off gatesim and `make mbist-march` |
| full scan, eight chains within 5% | 7,623 scan flops in chains of 915 to 973 (4.0% from the mean); scan shift through all chains of the routed netlist, 8,625 bits, 0 errors | run 34, `make scan-shift` |
| test protocol at the pins | 3 patterns through shift, stop, strobe and capture on the routed netlist, 22,827 unloaded bits and 51 strobed outputs equal to the RTL, 0 protocol failures | run 34, `make scan-protocol` |
| no control output unknown after reset | 17 of 17 output bits known | run 34, `make four-state` |
| hold buffers under 8% of cell area | 0.83% | run 34, `make hold-area` |
| core utilization 53% | 54.74% routed, within the 53 +- 2% band | run 34, `make utilization` |
| die area 7.0 to 7.3 mm2 | 7.236 mm2, 2,690 um square | run 34, sign-off goals |
| static IR drop under 1.6% at 1.0 times | func 0.940% VSS, 0.725% VDD; shift 0.595% VSS, 0.433% VDD; mbist 1.217% VSS, 0.942% VDD; capture 1.358% VSS, 1.033% VDD | run 34, sign-off ir and `make shift-ir capture-ir mbist-ir` |
| current density under 70% of the DC limit at 1.25 times | worst Metal1 rails: capture 65.0% (VSS), mbist 57.0% (VSS), func 42.8% (VSS), shift 27.7% (VSS) | run 34, `make em` |
| slew, capacitance and fanout | met in every mode and corner (37 of 37 items) | run 34, sign-off electrical |
| signals on Metal1 to Metal5 | no signal or clock wire above Metal5 outside the pad and bond-pad cells (92,477 nets, 1,301,835 shapes); the sign-off check counts the bond pads and fails | run 34, `make layers`; sign-off routing |
| keep-out, pad sides, SRAM orientation and channels, rail vias, chains, routing layers | all 79 floorplan check items pass | run 34, `make check-floorplan` |
| coverage 90% of lines and branches | 100% of lines (1,440) and of branches (742) | run 34, sign-off coverage |
| mutants | 29 of 30 caught (2 more proved equivalent), control 20 of 20; the survivor inverts one bit of `a_plus` where a negative acceleration relaxes, and no test that catches it was found | run 34, sign-off mutants |
| LVS of the sealed and filled GDS | 26 of 26 items pass, 495,468 instances and 93,265 nets compared | run 34, sign-off lvs |
| DRC of the sealed and filled GDS | main deck and density rules pass (591 rules); the kit's extra rule sets are left out as at a release | run 34, sign-off drc |
| TopMetal2 space beside lines over 5 um wide (TM2.bR), which sign-off's DRC does not report | 0 markers on 145 TopMetal2 polygons, 139 of them over 5 um wide; the ring's two nets stand 5 um apart | run 34, `make tm2-space` |
| antennas | 0 nets over a rule | run 34, sign-off antenna |
| about 31,000 cells | 78,291 logic cells with `PLANNER_CELLS = 16`; the specification corrects the planned size | run 34, sign-off size |
| power | 114.7 mW on the workload at typical | run 34, sign-off power |

## Earlier releases

Release 1.4's figures are in `runs/29_ring_space.rst`, and its report by
mode is `doc/report_by_mode.rst` at commit c4464c6. Release 1.3's figures are in `runs/26_release_1_3.rst`, and its report by
mode is `doc/report_by_mode.rst` at commit 94b9398. Release 1.2's figures
are in `runs/24_release_1_2.rst` and
`runs/25_closing_eco.rst`, and its report by mode is `doc/report_by_mode.rst`
at commit c3c3759. Release 1.0's figures are in `runs/17_release.rst`, and
its report by mode is `doc/report_by_mode.rst` at commit 1fc7b9d. Release 1.1's ECO and its runs
are in `runs/18_release_1_1_eco.rst` to `runs/23_release_1_1_weak_drivers.rst`
and `doc/report_by_mode_1_1.rst` (run 23). Its targets were set in
`eco/vireo_eco.toml`; its best sign-off, run 23, missed setup by 0.464 ns
and passed every other check but the top-layer tool row. `eco/` keeps its
patch and scripts; they apply to release 1.0's sources and run at commit
d86aa35, not in this checkout's build or CI.

## What is closed and what is open

Closed:
- the RTL of every unit, the reference model and the testbench, with the
  braking mends of releases 1.3, 1.4 and 1.5 each shown by a bench case
  that fails on the release before (run `entry`: `zero_creep_k0`,
  `zero_creep_k9`, `zero_creep_k4`, `jerk_shift_15`, `lower_vc_entry`,
  `lower_vc_clamp`, `short_cell_entry`, `short_cells_entry`,
  `short_head_entry`) or without the part that it guards
  (`zero_floor_join`, `slow_pair_entry`), and 100% line and branch
  coverage,
- the constraints by mode and their crossings, including the shift-rate test
  protocol at the pins, whose capture multicycles the scan protocol
  testbench backs,
- the 53% outline, scan insertion with eight balanced chains, the pad ring,
  SRAM placement, keep-out and power grid, held by the floorplan check in CI,
- routing with 0 violations, antennas, DRC and LVS of the sealed and filled
  GDS, TopMetal2 space beside wide lines (TM2.bR), setup and hold in every
  mode and corner, port budgets, port skew, slew, capacitance and fanout,
  IR drop of all four workloads and current density in all four modes,
- one `make signoff` of a clean checkout from synthesis to sign-off (run
  33), its database's second ECO round with GDS, views, sign-off and the
  own checks (run 34), and the sign-off record from run 34
  (`runs/signoff.csv`),
- hand-off views, each read back by its consumer (`make views`).

Open (`signoff/pending`, and the run record):
- the locked top layer (Metal5), which the sign-off command also applies to
  the bond pads; `make layers` stands in for it and passes,
- one register clock pin over the clock slew limit, 166.9 ps at
  typical against 150 ps (`u_clk_rst` laser toggle, about 780 um from the
  buffer of a tree net without leaves, which the closing ECO does not move
  pins on); a buffer beside it or a placement region for the clock toggles
  was not tried,
- release 1.5 is not made by one pass: `make signoff ECO_ROUNDS=2` of a
  clean checkout, which runs both ECO rounds, was not run, and run 34 took
  round 1 from run 33's build folder,
- one surviving mutant (bit 2 of `a_plus` inverted where a negative
  acceleration relaxes, `rtl/profile_gen.v` line 152); 14,000 random jobs of a model with the same
  inversion and 300 on the mutated RTL (release 1.3) showed no difference,
- jobs of segments shorter than the braking reserve take longer than with
  release 1.3's law at a large `JERK_SHIFT` (up to 1.84 times at 10 and 12
  in the model's random jobs, the worst 2.7% longer at 0 to 6), and stops
  at a large `JERK_SHIFT` take longer than with release 1.1's law (353,000
  against 210,000 cycles for a 20,000-unit STOP segment at 15), because the
  envelope keeps back two full jerk ramps; a tighter reserve was not tried;
  release 1.5's law changes the length of 551 of 100,000 random model jobs
  against release 1.4's (293 longer, by at most 30.9%, 258 shorter),
- the 100,000 random model jobs entered no segment above its `e` under
  release 1.4's law either, so they do not show the defect that release 1.5
  mends; only the cases `short_head_entry` and `slow_pair_entry` do.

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
`signoff`, the flow to global placement with the scan chains, and the
TopMetal2 space check's cases, side by side. Then it runs `signoff run
--early` on the stitched global placement, beside the rest of placement and
the floorplan check with its four failing cases on the detailed placement.
`CI_JOBS` (12 by default) sets how many threads they share. A clean clone of
2b55d74 passed `.ci/run` with an empty home folder in 20 minutes at six
threads, beside the sign-off run of run 34. The commits after it change
documents, the run record, the pending row's figure, the sign-off record
and the layout picture.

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
| `make tm2-space`, `make test-tm2-space` | rule TM2.bR (TopMetal2 space beside lines over 5 um wide) on the sealed and filled GDS, and the check's cases |
| `make shift-ir`, `make capture-ir`, `make mbist-ir`, `make em` | IR drop in the test and BIST modes and current density in all four, on the routed database |
| `make report-by-mode` (`REPORT_RUN=`), `make pads-table` (`ODB=`) | the generated `doc/report_by_mode.rst` and `doc/integration_pads.rst` |
| `make final`, `make eco` (`ECO_WORK=`) | the closing ECO on the routed database, into the `eco` flow variant that the GDS, views, sign-off and own checks read: a delay cell ahead of the half-rate gate, sizing and buffers for slew and capacitance, sizing and removal of repeated buffers for setup, register clock pins moved off trunk nets, delay cells for hold, and incremental routing, in `ECO_ROUNDS` rounds (1); `final` runs it only when its inputs change in content |
| `make signoff` | everything from a clean checkout to GDS and views, ECO included, then `signoff run`, every own check and the report by mode; release 1.5 takes `ECO_ROUNDS=2` |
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
| `tests/cases/` | expected data written by the model, and failure cases of the floorplan, placement, layer and TopMetal2 space checks |
| `constraints/` | SDC by mode, built from clock, I/O and crossing pieces |
| `flow/` | ORFS configuration, flow hooks and own checks |
| `eco/` | release 1.1's functional ECO: the patch on release 1.0 and its scripts and sign-off configuration, outside the build; they run at commit d86aa35 |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, the report by mode of release 1.5 and release 1.1's |
| `runs/` | run table, run records and pictures |
