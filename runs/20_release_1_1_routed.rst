Release 1.1 ECO, placement trials 19 to 23 and the first routed repaired edit
=============================================================================

Run 19 ended 1.137 ns short of setup at placement (trial 17). This run
continues its numbering of trials, each a ``make eco11-place`` on release
1.0's final database (rebuilt in run 18 and unchanged since), read on
placement parasitics at the slow corner in the functional mode, where
release 1.0 reads 0.000 ns. Then the scripts as committed ran to a routed
database and through the closing ECO.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - after electrical repair, WNS / TNS (ns)
     - after setup repair and legalization, WNS / TNS (ns)
   * - 19
     - rebuffer strings matched after the last '/' of the name (commit
       7569a99); until then the removal had never found one, since the
       repair names its cells inside the module of the pin it mends
     - -5.175 / -1162.2
     - round 1 -1.167 / -67.7 (20 cells removed); round 2 -1.218 / -70.0
       (177 removed); 653 cells added
   * - 20
     - as 19, with each new cell that drives only release registers put at
       their centre after the global placement (``ECO11_PULL_ENDS=1``)
     - -5.144 / -1161.7
     - round 1 -0.979 / -82.4; round 2 -0.911 / -93.0; 628 cells added
   * - 21
     - as 20, with the cone ends put at their registers before the global
       placement and held through it (``ECO11_PULL_ENDS=2``)
     - -4.028 / -733.5
     - round 1 -1.211 / -118.9; stopped
   * - 22
     - as 20, with no release net joined that is deeper than the new net it
       stands for (``eco/cones.py --depth-slack 0``: 545 nets not joined,
       4,007 cells copied instead of 3,454)
     - -4.079 / -745.7
     - round 1 -0.696 / -76.2; round 2 -0.723 / -37.5; 781 cells added
   * - 23
     - as 22, with the rebuffer strings kept (``ECO11_STRINGS=0``)
     - -4.079 / -745.7
     - round 1 -1.899 / -288.4, 919 cells added; stopped

What the trials show
--------------------

* Trial 19: the worst path of trial 17 ran through a string of 17
  rebuffer cells of the repair (1.8 ns), which the removal had not found.
  Found and removed, the string no longer limits; the total negative slack
  halves, the worst slack hardly moves.
* Trial 20: on trial 19's worst path the last gate, an ``o21ai_1``, drove
  39 fF of wire to its register alone (0.54 ns). With the 609 cone ends at
  their registers (34 um each on average), the worst slack gains 0.31 ns.
  Held there through the global placement instead (trial 21), they pull the
  rest of each cone apart, and the result is worse.
* Trial 22: the worst path of trial 20 ran through the release's carry
  chain of ``v`` (20 stages) and then ten copied stages of the velocity
  clamp, which the patched netlist has after a chain of its own that is
  shorter. Joining the new logic to a release net only where the release
  net is no deeper than the new one copies 553 more cells and gains
  0.19 ns; the total negative slack falls to -37.5 ns.
* Trial 23: before legalization, the removal of rebuffer strings reads as
  a loss (trial 22: -0.579 to -0.657 ns in round 1, -0.375 to -0.649 in
  round 2), but strings kept do not survive the legalization. They stay
  removed.
* The worst endpoints of trial 22 are ``step`` of the pulse path (from
  ``v[26]``, some 450 um away, where a ``nand3_1`` drives 55 fF of wire)
  and ``rise_k`` of the profile generator (from ``CREEP``, through the new
  cell-1 floor compare).

A bug found on the way: the first routing of trial 19's database stopped
with DRT-0206 on ten nets of release cells that the repair had not resized
or moved but whose inputs it had swapped; their wires still ended on the
old pin. The placement script now compares the pins of every routed net
with those at the start and removes the wires of each net that changed.
Its first version counted 80,700 changed nets, because the edit, sourced
in the same scope, reused the variable's name; that database was not
routed.

Where the cells went
--------------------

.. image:: eco11_placed.png

The placed edit of the scripts as committed (trial 22's settings, ``make
eco11-picture``, drawn by ``eco/picture.py``): 4,809 new cells in red,
1,535 release cells resized or moved in blue, 99,223 release cells in place
in grey. Against trial 17 (run 19) the new cells form one denser cluster
over the profile generator, and the cone ends sit at their registers.

Routing and the closing ECO
---------------------------

The scripts of commit 5795d22 (trial 22's settings) then ran from the cones
to the closing ECO, each stage from the database of the one before (``make
eco11-cones eco11-place eco11-route eco11-antennas eco11-finish``, then
``make eco ECO_WORK=build/eco11/work ECO_THREADS=12``):

* ``eco11-cones``: 611 changed registers, 1,129 matches proved, 545 nets
  not joined for depth, 4,007 cells copied, as in trial 22. Placement
  repeated trial 22 to the last digit: -0.723 / -37.5 ns after round 2,
  781 cells added; 6,344 cells new, resized or moved; wires of 4,065 of
  their 8,874 nets removed, and of 456 more nets whose pins the repair had
  swapped (``FLW-1019``).
* ``eco11-route``: global route of the nets without wires (704,952 um),
  detailed routing from 3,226 violations to 0 in 17 minutes.
* ``eco11-antennas``: 5 nets over the rule, 5 diodes, then 0; detailed
  routing again ended with 0 violations.
* The closing ECO's first measurement of the routed edit, with extracted
  parasitics, read setup -1.104 ns at the slow corner in func, capture and
  mbist, 0.38 ns worse than the placement estimate. It sized 7 cells
  (-1.040 ns), found no slew, capacitance or fanout pin over a limit at any
  corner, and no hold endpoint under zero in any mode (worst +0.009 ns at
  the fast corner in func and mbist). Its second round changed nothing and
  it stopped with the three setup misses, as it should.

::

    mode     corner     setup     after      hold     after
    func     slow      -1.104    -1.040     0.186     0.186
    func     fast       4.464     4.476     0.009     0.009
    shift    slow       0.356     0.356     0.186     0.186
    shift    fast       3.302     3.302     0.051     0.051
    capture  slow      -1.104    -1.040     0.186     0.186
    mbist    slow      -1.104    -1.040     0.186     0.186
    mbist    fast       4.464     4.476     0.009     0.009
    detailed_route: 0 violations at the end

GDS and sign-off
----------------

``make eco11-frozen`` and ``make eco11-gds`` (seal ring, then the own fill
in 477 s) followed, then ``signoff run signoff/vireo_eco.toml -j 8`` on the
ECO database and its GDS, in 57 minutes. Its verdict is SIGNOFF FAIL::

    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     8 of 8 items passed
    PASS  mutants      2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  electrical   37 of 37 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    FAIL  slack        81 of 84 items passed
            fail setup/func/slow_1p08V_125C: -1.0404 ns (at least 0),
            u_core/u_profile_gen/v[26]$_DFF_PN0_/Q to u_core/u_pulse_sync/step[19]$_DFF_PN0_/D;
            188 of 15481 endpoints miss, by 54.71 ns in all
            (the same in capture and mbist)
    FAIL  frozen       6 of 7 items passed
    ERROR power, ir    power.workload names no run of the patched bench
    OPEN  routing      5 of 6 items passed (the top-layer tool row)
    FAIL  goals        12 of 13 items passed (setup_slack_ns -1.0404, target 0.072)
    FAIL  record       17 of 20 items passed (figures against release 1.0's record)

The other checks (lock, design, size, structure, crossings, grid, macros,
parasitics, corners, clocks, sdc, constrained, exceptions, rtl) pass. Hold
is met in every mode at every corner, and so is setup in shift.

Two of the failures were the configuration's, and were mended after the
run:

* ``frozen``: ``eco/frozen.py`` listed the 13,751 fill cells that the
  ECO's new fill replaced and one removed diode, which the check does not
  count (13,752 names that match no change). They are now left out; ``make
  eco11-frozen`` lists 2,948 removed and 1,195 moved cells, and ``signoff
  run --only frozen`` on the same database passes, 7 of 7 items.
* ``power`` and ``ir``: the patched bench's runs also carry the patched
  cases, so the workload is named ``test=workload,cases=cases`` now.

``record`` compares with the figures that ``runs/signoff.csv`` holds for
release 1.0, which this database is not; release 1.1 has no recorded run,
since it does not pass.

Own checks on the same database
-------------------------------

Each with the ECO database's paths (``ECO11_OWN`` of ``eco/eco.mk``):

* scan shift: 8 chains of 922, 922, 928, 928, 911, 911, 926 and 926 flops
  (7,374), 8,154 bits checked at the scan-outs, 0 errors;
* four-state: 17 of 17 output bits known;
* scan capture: 7,374 flops loaded, 2 capture pulses, 1,534 flops changed,
  0 unknown, 0 errors;
* March C- on the final netlist: 5,127 cycles, fail map 0;
* utilization 53.52% (band 53 +- 2), hold cells 0.81% of cell area;
* IR drop: shift 0.578% VSS, 0.425% VDD; capture 1.233% VSS, 0.933% VDD;
  mbist 1.233% VSS, 0.942% VDD (limit 1.6%);
* layers: 88,351 signal and clock nets, none above Metal5 outside the pad
  and bond-pad cells;
* floorplan check: every item passes.

* scan protocol: 3 patterns, 51 strobed outputs and 22,035 unloaded bits
  equal to the patched RTL, 0 compare, load or protocol failures.

With the workload named again (8a94725), ``signoff run --only power,ir``
on the same database passed: 114.7 mW at typical, functional IR drop
0.960% (2 of 2 items). ``make em`` from its currents passed in all four
workloads; the worst are the Metal1 rails, capture 52.6% (VDD), mbist
50.2% (VSS), func 40.4%, shift 24.2% of the limit (70%).

What is open
------------

Setup at the slow corner in func, capture and mbist: -1.040 ns, 188
endpoints, all on paths that the change made (the pulse path's ``step``
from ``v``, the profile generator's ``rise_k`` from ``CREEP`` through the
new cell-1 floor). The routed edit reads 0.38 ns worse than the placement
estimate, where release 1.0 read the same on both, so closing at placement
needs a margin as well. ``make eco11-views`` wrote the hand-off views of
the ECO database in 7 minutes and read each back (LEF, Liberty and SPEF at
three corners, netlist, five SDC files, GDS); they are not a release, since
sign-off fails. The report by mode was not regenerated from this run, and
``make eco11-release`` has not run in one pass from a clean checkout.

What could close setup, not tried here: repair with a margin that covers
the 0.38 ns between the placement estimate and the routed edit; a stronger
driver or a buffer on the 450 um crossing into ``step`` (a ``nand3_1``,
which the kit has in one size only, drives it); and the duplicated clear
select of run 19's list.
