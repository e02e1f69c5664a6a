Release 1.1 ECO: weak drivers of long nets on the routed edit
=============================================================

Run 22 left release 1.1 0.591 ns short of setup at the slow corner in func,
capture and mbist. This run reads where that time goes on run 22's final
database, tries a restructured patch, four changes to the placement and
repair of the copied cones and three on the routed edit, and takes the best
through the closing ECO, the GDS and sign-off. It starts from run 22's
build folder on the same machine: release 1.0's final database, the cones
of the patch of 4f2f92b (3,879 copied cells) and trial 30's placed and
routed edit. Trials are numbered on from run 22.

Where the time goes
-------------------

The paths of run 22's final database, read again at the slow corner in
func on its extraction (the flow's cell views; the kit's own slow views read
0.29 ns worse and are not what the flow or sign-off use). Of the 85 failing
endpoints, most paths carry one or two stages of a cell of the smallest or
only size of its kind driving one far load, and strings of buffers:

* ``vv_k[15]`` (-0.591 ns): a ``nand3_1`` drives 51 fF to the cone end at
  the register, 211 um away (0.71 ns), and planner cell 1's ``vc[1]``
  drives 55 fF (0.50 ns);
* ``rise_k[19]`` (-0.575 ns): a ``nand3_1`` drives 55 fF over 216 um
  (0.65 ns);
* ``step[17]`` (-0.455 ns): an ``a221oi_1`` drives 78 fF over 227 um
  (1.31 ns) to a repeater that the electrical repair put half-way;
* the clamp and clear logic of the profile generator reaches its 150 or so
  registers through the electrical repair's fanout trees, which come out
  as strings: the path from ``CREEP`` to ``rise_k[19]`` passes 10 buffers,
  three of one tree in a row.

The wire itself is fast (about 8 ps for 200 um at the slow corner): the
delay is the driver's. On release 1.0's paths into the same two registers
the largest load on a gate of drive 1 is 27 fF (an ``o21ai_1``, 0.41 ns).
At placement the repair sees these stages (the ``nand3_1`` into
``rise_k[19]`` with 45 fF and 0.55 ns in trial 30) and leaves them: its
buffering splits loads, and a net of one load under 300 um is not
buffered by the electrical repair.

The patch, restructured (trial 33)
----------------------------------

The profile generator's pick of v' and vv << k was written as gates of
three values each shifted on its own, with the clear read from the tests of
each range, so that no shifter sits behind the pick. Yosys proved it equal
to the patch's profile generator (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2``: 2,632 of 2,632 cells proven), and failed on a copy
whose sum term was picked by ``~v_under`` alone. At synthesis, with no
wires, it moved the worst slack of the endpoint groups by -0.15 to
+0.28 ns::

    group     patch    restructured   release 1.0
    vv_k      1.930    2.037          2.008
    rise_k    1.802    1.905          1.853
    v         2.181    2.120          2.276
    a_plus    2.137    1.992          2.246
    rise      1.755    1.858          2.060
    rem       2.129    2.411          2.542

and ``eco/cones.py`` copied 4,197 cells (3,879 for the patch). At placement
the first repair round read -2.373 ns against trial 30's -1.912, and the
second stopped on the script's own check of the removal of rebuffer
strings (``remove_buffers`` took 113 cells for 126 named). The patch is
unchanged; the release's logic depth is not where the time goes.

Placement and repair of the copied cones
----------------------------------------

``make eco11-place`` with 5 threads, slow corner, func, placement
parasitics:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - round 1, WNS / TNS (ns)
     - round 2, WNS / TNS (ns)
   * - 30 (run 22)
     - none
     - -1.912 / -207.5
     - -0.495 / -15.3
   * - 34
     - ``ECO11_DRIVER_BUFFERS=1`` at 0.35 ns and 25 fF: before round 2, 58
       drivers on paths under the repair's margin got a buffer beside them
       (-1.912 to -1.028 ns)
     - -1.912 / -207.5
     - -0.641 / -32.0
   * - 35
     - ``repair_design -buffer_gain 4``
     - stopped: RSZ-0149 (the option is deprecated), then a segmentation
       fault in the timer (``Search::pathClkPathArrival1``)
     -
   * - 36
     - ``ECO11_TREES=1``: 95 fanout trees of the electrical repair deeper
       than their loads need built again by place (337 buffers out, 271
       in); -5.533 to -4.218 ns after the electrical repair
     - -1.327 / -155.3
     - -0.807 / -23.2; routed, -1.089 / -49.4

Trial 44, after the chain below, ran ``ECO11_TREES=1`` again with the
tree builder as committed, which puts a ``buf_8`` beside each tree's
driver (95 trees, 337 buffers out, 344 in): -3.349 ns after the electrical
repair, -1.532 / -146.4 after round 1, -0.732 / -32.9 after round 2; routed,
-0.917 / -42.8; through the drivers stage (163 buffers, -0.700 estimated),
-0.704 / -36.9 once routed, against trial 39's -0.510.

Both options stay in ``eco/place.tcl``, off.

Setup repair on the routed edit without the global router (trial 37)
-------------------------------------------------------------------

``eco/setup.tcl`` was run with no global router in its session and every
move of ``repair_timing``. Its first pin swap stopped the session with the
same segmentation fault in ``addDirtyNet`` as in run 22, and so did a
session of only ``-sequence swap``. Direct disconnects and reconnects of
pins ran in a session that had read the SPEF, and a session with the
placement estimate alone ran the swaps (as ``eco/place.tcl`` does), so it
is the repair after ``read_spef`` that starts the incremental router. The
estimate alone is no guide on the routed edit: on the 325 endpoints under
0.3 ns it reads 0.084 ns optimistic on average (rms 0.159 ns) at the
flow's 1.12 scale and 0.289 ns pessimistic at 1.3, and the worst path
0.244 ns optimistic. The change was taken back.

Weak drivers on the routed edit
-------------------------------

``eco/drivers.tcl`` (``make eco11-drivers``) reads the extraction of the
routed edit at the slow corner in func. A driver on a path under
``ECO11_DRIVER_MARGIN`` whose stage takes more than ``ECO11_DRIVER_DELAY``
into more than ``ECO11_DRIVER_CAP`` gets a ``buf_4`` (``buf_8`` above
60 fF) beside it that drives its net; registers, buffers and inverters of
drive 4 or more, clock, port and held nets are left alone. Each round is
timed with the split nets estimated and every other net extracted. The
buffers are legalized with every other cell locked, the split nets lose
their wires, and ``eco/route.tcl`` routes them. Each trial starts from
trial 30's routed edit (-0.738 / -29.0 ns extracted), and is then measured
on a new extraction.

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - buffers
     - estimated WNS / TNS (ns)
     - routed and extracted WNS / TNS (ns)
   * - 38
     - 0.35 ns, 25 fF, margin 0.1 ns, 2 rounds
     - 50 (farthest legalized 41.8 um)
     - -0.597 / -21.2
     - -0.621 / -25.5
   * - 39
     - 0.25 ns, 15 fF, margin 0.3 ns, 3 rounds
     - 172 (50.1 um)
     - -0.461 / -10.5
     - -0.510 / -17.5
   * - 40
     - trial 39's settings again on trial 39's result
     - 27 (58.6 um)
     - -0.461 / -13.5
     - -0.527 / -20.0
   * - 41
     - trial 39's settings, the fanout trees on those paths built again
       first (``ECO11_DRIVER_TREES=1``: 22 trees, 83 buffers out, 66 in)
     - 162 (41.9 um)
     - -0.260 / -0.8
     - -2.139 / -310.9
   * - 42
     - as 41, with a ``buf_8`` beside each tree's driver
     - 161 (43.3 um)
     - -0.245 / -1.0
     - -0.708 / -24.3

Trial 41 shows why the trees do not pay: the top of each new tree spans the
copied logic, and a ``nor2_1`` left driving it carried 109 fF once routed
(1.38 ns). With a buffer at the driver (trial 42) the detailed router still
took the new nets round the release's wires: a ``nand2_1`` estimated with a
short net carried 64 fF. The global router of ``eco/route.tcl`` sees only
the nets it routes (0.18% of the resources in use, no overflow), so it
does not foresee those detours. Trial 39's settings are the defaults of the
stage (``ECO11_DRIVERS=1``); the trees stay off.

Checks of the stage seen to fail: the session stops with FLW-1150 when the
extraction is missing (run with an empty SPEF folder), and the tree
builder stops with FLW-1023 when ``remove_buffers`` takes more cells than it
was given (one tree's list given a name that does not exist: 12,209 cells
for 139 buffers).

A load swap up the fanout strings (trial 43, not kept): where a path under
the margin passed two or more fanout buffers of one tree in a row, its load
changes places with the load of most slack on the first buffer of the
string, if that load's slack exceeds the string's delay by the margin. The
first two sessions stopped with a segmentation fault: the loads' slacks
were read while the paths found were still held. With the candidates taken
from the paths first and the slacks read after, the session ran on trial
30's routed edit: 5 swaps, -0.738 to -0.657 ns estimated, and after the
three rounds of the drivers stage (157 buffers) -0.461 / -10.5 ns, trial
39's figures, so it was not routed. The code is not kept.

The chain of trial 39
---------------------

The steps of ``make eco11`` with its defaults (``ECO11_DRIVERS=1``), run one
at a time on trial 30's routed edit: ``make eco11-drivers`` (19 min, 4
threads; routing of the 172 split nets 0 violations), ``eco11-hold``,
``eco11-antennas`` and ``eco11-finish`` (6 threads), then the closing ECO,
``make eco ECO_WORK=build/eco11/work ECO_THREADS=6``, unchanged. The
committed stage was run again on the same routed edit and gave the same
rounds (134, 29 and 9 buffers, -0.471, -0.461 and -0.461 ns) and the same
172 buffers legalized, the farthest 50.1 um.

* Hold margin: in func at the fast corner, the same eight endpoints as run
  22 (bit 50 of the vector FIFO entries, +0.0055 ns at worst) took a delay
  cell each, lifting func and mbist to +0.0573 ns; no endpoint guarded.
* Antennas: 8 diodes in one round, then 0 nets over the rule, 0 routing
  violations.
* Closing ECO, round 1: 2 cells sized, setup -0.502 to -0.471 ns estimated,
  -0.488 once routed; round 2: 5 more, -0.442 estimated, -0.464 once
  routed (21 and 22 minutes). No slew, capacitance or fanout pin over a
  limit at any corner, no hold endpoint under zero, no delay cells.

::

    mode     corner     setup     after      hold     after
    func     slow      -0.488    -0.464     0.186     0.186
    func     typ        2.770     2.785     0.130     0.130
    func     fast       4.605     4.605     0.057     0.057
    shift    slow       0.352     0.352     0.186     0.186
    shift    typ        2.315     2.316     0.130     0.130
    shift    fast       3.217     3.218     0.054     0.054
    capture  slow      -0.488    -0.464     0.186     0.186
    mbist    slow      -0.488    -0.464     0.186     0.186
    detailed_route: 0 violations at the end

``make eco11-frozen`` listed 2,834 removed, 834 moved and 4,699 added
cells (run 22: 4,527; the 172 more are the stage's buffers), and ``make
eco11-gds`` wrote the sealed and filled GDS.

Sign-off
--------

``signoff run signoff/vireo_eco.toml -j 10`` (signoff 1.6d), 33 minutes,
beside the own checks. Its verdict is SIGNOFF FAIL::

    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     8 of 8 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  frozen       7 of 7 items passed
    PASS  electrical   37 of 37 items passed
    PASS  power        5 of 5 items passed (114.7 mW on the workload, typical)
    PASS  ir           2 of 2 items passed (0.960% of 1.20 V)
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    FAIL  slack        81 of 84 items passed
            fail setup/func/slow_1p08V_125C: -0.46425 ns (at least 0),
            u_core/u_profile_gen/speed_up$_DFF_PN0_/Q to
            u_core/u_profile_gen/rise_k[19]$_DFF_PN0_/D;
            75 of 15481 endpoints miss, by 15.05 ns in all
            (the same in capture and mbist)
    OPEN  routing      5 of 6 items passed
            fail top_layer: 42 nets above Metal5 (the bond pads on TopMetal2)
    FAIL  goals        12 of 13 items passed
            fail setup_slack_ns: -0.46425 (at least 0.072)
    FAIL  record       19 of 21 items passed
            fail setup_slack_ns: -0.46425, recorded as 0.071589
            fail wire_length_um: 3.6384e+06, recorded as 3.4988e+06

The other checks (lock, design, size, structure, crossings, antenna,
placement, grid, parasitics, corners, constrained, clocks, exceptions, sdc,
macros, rtl) pass. Worst hold +0.0538 ns (fast). Figures: 4,699 cells
added, 2,834 removed, 323 resized, 834 moved, 11,908 nets rerouted, wire
length 3,638,400 um.

The 75 failing endpoints are all in the profile generator: ``rise_k`` 28,
``vv_k`` 25, ``rise`` 8, ``a_plus`` 7, ``rem`` 3, ``a_minus`` 3 and ``v`` 1.
The pulse path's ``step`` no longer misses (run 22: 2 endpoints). The worst
path now starts at ``speed_up``, crosses the copied tests of the two ranges
and the clamp and clear logic, and passes 17 buffers (2.87 ns): two of the
release's, two of the stage's own, five rebuffer cells of the setup repair
and eight fanout buffers of the electrical repair, among them two strings
of three of one tree. The stage found no weak driver left on it.

Own checks on the same database
-------------------------------

``make eco11-own`` with each check but ``em`` beside the sign-off run, then
``em`` once the sign-off run had written the functional currents; every one
passes:

* scan shift: 8 chains of 922, 922, 928, 928, 911, 911, 926 and 926 flops,
  8,154 bits checked at the scan-outs, 0 errors;
* four-state: 17 of 17 output bits known;
* scan capture: 7,374 flops loaded, 2 capture pulses, 1,534 flops changed,
  0 unknown, 0 errors;
* March C- on the final netlist: 5,127 cycles, fail map 0;
* utilization 53.48% (band 53 +- 2), hold cells 0.82% of cell area;
* IR drop: shift 0.577% VSS, 0.426% VDD; capture 1.233% VSS, 0.933% VDD;
  mbist 1.233% VSS, 0.942% VDD (limit 1.6%);
* current density: worst capture Metal1 VDD 52.6%, mbist 50.2%, functional
  40.4% (limit 70%);
* layers: 88,355 signal and clock nets, none above Metal5 outside the pad
  and bond-pad cells;
* floorplan check: every item passes;
* scan protocol: 3 patterns, 51 strobed outputs and 22,035 unloaded bits
  equal to the patched RTL, 0 compare, load or protocol failures.

``make eco11-views`` wrote GDS, LEF, Liberty and SPEF at each corner, the
netlist and the SDC of each mode and of the abstract, and read each back.
``make eco11-report ECO11_REPORT_RUN="run 23, release 1.1 from eae6ddf"``
wrote release 1.1's report by mode (``doc/report_by_mode_1_1.rst``) from
this sign-off run and these own checks.

Against runs 17 and 22
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 17, release 1.0
     - run 22, release 1.1
     - run 23, release 1.1
   * - setup, slow corner, func, capture and mbist (ns)
     - +0.072
     - -0.591 (85 endpoints, -18.9 in all)
     - -0.464 (75 endpoints, -15.05 in all)
   * - setup, slow corner, shift (ns)
     - +0.095
     - +0.343
     - +0.352
   * - hold, worst over modes and corners (ns)
     - +0.006
     - +0.054
     - +0.054
   * - cells added, removed, resized, moved
     - none
     - 4,527, 2,834, 332, 837
     - 4,699, 2,834, 323, 834
   * - nets rerouted
     - none
     - 11,690
     - 11,908
   * - wire length (um)
     - 3,498,830 (recorded)
     - 3,636,290
     - 3,638,400
   * - power on the workload, typical (mW)
     - 113.8
     - 114.7
     - 114.7
   * - IR drop, functional, worst rail
     - 0.958%
     - 0.960%
     - 0.960%

What is open
------------

Setup at the slow corner in func, capture and mbist: -0.464 ns on 75
endpoints of the profile generator. With the weak drivers buffered, the
paths' time is in the buffers of the electrical repair's fanout trees and of
the setup repair (17 on the worst path, 2.87 ns). Rebuilding those trees
balanced lost more on the router's detours than it won (trials 36, 41, 42
and 44, the last with each tree's top beside its driver), and five swaps of
critical loads up the strings left the estimate where the drivers alone put
it (trial 43). Not tried: the fanout trees' nets routed before the setup
repair, and the ECO's incremental global route given the release's routed
wires as blockages, so that it foresees the detours that the detailed router
takes.

The record check compares with run 17's figures, so setup and wire length
fail it as long as the ECO stands beside them. The top-layer item stays a
tool row. ``make eco11-release`` was not run in one pass from a clean
checkout: this run began from run 22's routed edit.
