Release 1.1 ECO, placement trials 25 to 29 and the routed edit of the new patch
===============================================================================

Run 20 ended 1.040 ns short of setup at sign-off, on two groups of paths
that the change made: ``step`` of the pulse path and the profile
generator's acceleration state (``rise_k``, ``rise``, ``a_plus``,
``a_minus``, ``fall``, ``vv_k``, ``v``: 180 of the 188 endpoints). This run
reads both at synthesis first, then tries changes at placement, numbering
its trials on from run 20. Each trial is a ``make eco11-place`` on release
1.0's final database (unchanged since run 18), read on placement parasitics
at the slow corner in func, where release 1.0 reads 0.000 ns.

At synthesis
------------

OpenSTA on the synthesized netlists with ideal clocks and wires, slow
corner, worst slack in ns of each register group of the profile generator
and the pulse path (``specification``, Release 1.1, has the table):

* ``step`` had 5.099 ns in release 1.0 and 2.634 ns with run 20's patch:
  the step counted at a segment end that goes on was the sum of the head's
  rest and the carry into cell 1, behind three carry chains in series
  (``vv - rem``, the cut ``s_over > vc``, then the sum). The patch now picks
  it from sums of registers (``vv``, ``vc``, ``vv - rem``, ``rem + vc``), with
  the cut read from one carry-save sum of registers: 3.230 ns. Yosys'
  ``equiv_make``, ``equiv_simple`` and ``equiv_induct`` proved the new profile
  generator equal to run 20's (2,337 of 2,337 points); with ``~stop_past``
  dropped from the pick, the same script left 20 points unproven.
* The acceleration state is no deeper at synthesis than in release 1.0
  (``rise_k`` 2.651 ns with run 20's patch against 2.389). Its loss is
  physical: on run 20's sign-off path the release's clamp tests end at
  9.11 ns and the copied clamp and clear logic takes 3.0 ns more to
  ``rise_k``, through cells placed up to 200 um apart.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - cones
     - after electrical repair, WNS / TNS (ns)
     - after setup repair and legalization, WNS / TNS (ns)
   * - 25
     - the floor and ceiling tests take the bounds that the segment end
       picks, one test each, instead of five tests side by side with the
       pick after them (equivalent, proved as above)
     - 611 changed, 3,827 copied
     - -6.499 / -1232.9
     - round 1 -2.167 / -330.0; round 2 -1.411 / -197.9; 608 cells added
   * - 26
     - run 20's tests side by side, and the pulse path's step from sums of
       registers (the patch of commit 4f2f92b)
     - 611 changed, 3,879 copied
     - -5.533 / -946.8
     - round 1 -1.912 / -207.5; round 2 -0.495 / -15.3; 634 cells added
   * - 27
     - as 26, with the clear of the acceleration state (``zero_next``) behind
       a boundary that synthesis keeps, its tests kept by name, and the
       release's nets of that clear cut (``eco/cones.py --cut``): the logic
       behind it stays release 1.0's
     - 473 changed, 3,340 copied
     - -4.998 / -1750.5
     - round 1 -1.224 / -143.4; round 2 -1.312 / -191.1; 607 cells added
   * - 28
     - as 27, with the floor test of 25 behind a boundary, and the loads of
       the release's floor register ``low_vc`` cut onto the picked floor, so
       that the release's floor test serves release 1.1
     - 473 changed, 2,995 copied
     - -7.798 / -1419.2
     - round 1 -3.502 / -615.6; stopped
   * - 29
     - as 26, with a setup margin of 0.5 ns instead of 0.25 in the repair
       and three rounds instead of two (``ECO11_SETUP_MARGIN=0.5
       ECO11_ROUNDS=3``)
     - as 26
     - -5.533 / -946.8
     - round 1 -1.905 / -208.0; round 2 -0.522 / -16.1; round 3 -0.579 /
       -19.4; 666 cells added

What the trials show
--------------------

* Trial 26: ``step`` leaves the worst paths; the worst slack gains 0.23 ns
  on run 20's -0.723 and the total negative slack falls from -37.5 to
  -15.3 ns. The worst endpoints are now ``rise_k``, ``vv_k``, ``a_plus`` and
  ``a_minus``, through the release's floor test (``_13330_``) and the copied
  clamp and clear logic, where a ``nand3_1`` drives 45 fF (0.55 ns).
* Trial 25 picks the bounds ahead of the tests, as the first version of
  the patch did (the column "muxed compares" of the specification's table).
  At synthesis the acceleration state lost 0.35 ns (``rise_k`` 2.298 ns).
  In trial 28's netlist, where the same pick stands behind a boundary, the
  end test (a 20-bit compare of ``rem`` with ``vv``) reaches the pick at
  4.47 ns, later than the carry of ``v + a'`` reaches bit 16. And the new
  tests no longer join the release's placed floor test, so they are copied.
* Trial 27: the cut works as meant: 138 registers of the acceleration state
  keep their release logic, and four loads of the release's clear nets
  (the roots of the flow's buffer tree) move to the new clear. But with the
  boundary and the kept names Yosys built the new tests of cell 1's range
  as slower chains: they end at 11.08 ns on the worst path, where the
  release's floor test ends at 9.72 ns in trial 26. At synthesis the
  acceleration state reads 1.373 ns (``rise_k``) in this netlist, but that
  logic is the release's in the database.
* Trial 28: moving the floor register's loads onto the picked floor puts
  the end test, and its 83-load select, in front of the release's floor
  test: worst -3.502 ns after the first round; the trial was stopped.

Cuts therefore stay in ``eco/cones.py`` as an option (``ECO11_CUTS``, none
by default), and the patch of trial 26 goes on.

Routing and the closing ECO
---------------------------

Trial 26's placed database (the patch of 4f2f92b, ``eco/cones.py`` and
``eco/place.tcl`` as in run 20, cones and placement with 7 threads) was
carried on with 6 threads: ``make eco11-route eco11-antennas eco11-finish``,
then ``make eco ECO_WORK=build/eco11/work ECO_THREADS=6``.

* ``eco11-place``: 4,085 cells copied, 611 register inputs moved, 2,834
  cells and 2,834 nets swept, 200 synthesis buffers of the copies removed,
  609 cone ends put at their registers (38.4 um each on average); 5,598
  cells new, resized or moved, wires of 3,476 of their 7,995 nets removed,
  and of 73 more nets whose pins the repair swapped.
* ``eco11-route``: global route of those nets (638,294 um), detailed
  routing from 7,205 violations to 0 (21 minutes).
* ``eco11-antennas``: 9 nets over the rule, 9 diodes, then 0; detailed
  routing again from 74 violations to 0.
* The closing ECO read setup -0.742 ns at the slow corner in func, capture
  and mbist on the routed edit, 0.25 ns worse than the placement estimate
  (run 20: 0.38 ns). Its first round sized 10 cells (estimated -0.585 ns,
  -0.598 ns once routed), its second sized 4 more and read -0.610 ns after
  routing, and it stopped with the misses, as it should. No slew,
  capacitance or fanout pin is over a limit at any corner, and no hold
  endpoint under zero (worst +0.005 ns at the fast corner in func and
  mbist). Run time 42 minutes for the second round.

::

    mode     corner     setup     after      hold     after
    func     slow      -0.598    -0.610     0.186     0.186
    func     typ        2.754     2.739     0.081     0.081
    func     fast       4.604     4.593     0.005     0.005
    shift    slow       0.342     0.343     0.186     0.186
    shift    fast       3.300     3.300     0.051     0.054
    capture  slow      -0.598    -0.610     0.186     0.186
    capture  fast       4.604     4.593     0.051     0.054
    mbist    slow      -0.598    -0.610     0.186     0.186
    mbist    fast       4.604     4.593     0.005     0.005
    detailed_route: 0 violations at the end

``make eco11-frozen`` then listed 2,834 removed, 837 moved and 4,519 added
cells, and ``make eco11-gds`` wrote the sealed and filled GDS (fill in 381
s).

Sign-off
--------

``signoff run signoff/vireo_eco.toml -j 10`` on that database and its GDS,
in 56 minutes. Its verdict is SIGNOFF FAIL::

    PASS  equiv        6 of 6 items passed (7,381 registers proved equal)
    PASS  bench        17 of 17 items passed
    PASS  coverage     8 of 8 items passed (1,341 of 1,341 lines, 691 of 691 branches)
    PASS  mutants      2 of 2 items passed (30 of 30, control 20 of 20)
    PASS  gatesim      24 of 24 items passed
    PASS  frozen       7 of 7 items passed
    PASS  electrical   37 of 37 items passed
    PASS  power        5 of 5 items passed (114.7 mW on the workload, typical)
    PASS  ir           2 of 2 items passed (VSS 0.960%, VDD 0.725%)
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    FAIL  slack        81 of 84 items passed
            fail setup/func/slow_1p08V_125C: -0.61006 ns (at least 0),
            u_core/u_cfg_regs/creep_q[0]$_DFFE_PN0P_/Q to u_core/u_profile_gen/rise_k[19]$_DFF_PN0_/D;
            85 of 15481 endpoints miss, by 20.32 ns in all
            (the same in capture and mbist)
    OPEN  routing      5 of 6 items passed (the top-layer tool row)
    FAIL  goals        11 of 13 items passed
            fail setup_slack_ns: -0.61006 (at least 0.072)
            fail hold_slack_ns: 0.005426 (at least 0.006)
    FAIL  record       19 of 21 items passed (setup and wire length against release 1.0's record)

The other checks (lock, design, size, structure, crossings, placement,
antenna, grid, macros, parasitics, corners, clocks, sdc, constrained,
exceptions, rtl) pass. Figures: 4,519 cells added, 2,834 removed, 328
resized, 837 moved, 11,666 nets rerouted, utilization 52.1% as the sign-off
command counts it, wire length 3,636,160 um.

Against run 20 the failing endpoints fall from 188 to 85 and their total
from 54.71 to 20.32 ns; ``step`` of the pulse path is no longer among them.
All 85 are in the profile generator's acceleration state and velocity. The
worst paths run from ``CREEP`` and ``v`` through the release's floor test
and then the copied clamp and clear logic. Hold is met everywhere; its
worst, +0.0054 ns at the fast corner in func and mbist, is ``vec_data[2]``
into ``u_vec_fifo/g_entry[4].entry_q[50]``, a path the change does not touch,
0.6 ps under release 1.0's +0.006 ns, which the closing ECO does not repair
since it is above zero.

Own checks on the same database
-------------------------------

Each with the ECO database's paths (``make eco11-own``; the mbist IR drop
and current density ran again once March C- had written the mbist
activity, since the first attempt ran beside it and found no mbist
workload):

* scan shift: 8 chains of 922, 922, 928, 928, 911, 911, 926 and 926 flops,
  8,154 bits checked at the scan-outs, 0 errors;
* four-state: 17 of 17 output bits known;
* scan capture: 7,374 flops loaded, 2 capture pulses, 1,534 flops changed,
  0 unknown, 0 errors;
* March C- on the final netlist: 5,127 cycles, fail map 0;
* utilization 53.41% (band 53 +- 2), hold cells 0.81% of cell area;
* IR drop: shift 0.577% VSS, 0.423% VDD; capture 1.233% VSS, 0.933% VDD;
  mbist 1.233% VSS, 0.942% VDD (limit 1.6%);
* current density: worst capture Metal1 VDD 52.6%, mbist 50.2%, functional
  40.4% (limit 70%);
* layers: 88,175 signal and clock nets, none above Metal5 outside the pad
  and bond-pad cells;
* floorplan check: every item passes;
* scan protocol: 3 patterns, 51 strobed outputs and 22,035 unloaded bits
  equal to the patched RTL, 0 compare, load or protocol failures.

``make eco11-views`` wrote GDS, LEF, Liberty and SPEF at each corner, the
netlist and the SDC of each mode and of the abstract, and read each back.

What is open
------------

Setup at the slow corner in func, capture and mbist (-0.610 ns, 85
endpoints), and hold 0.6 ps under the ECO's target on ``vec_data`` into the
vector FIFO. The paths that fail all run from the release's floor test
(``_13330_``, placed by release 1.0) through the copied clamp and clear
logic to the acceleration state's registers; at synthesis that logic has
the release's depth, so what is missing is placement quality of the copied
clamp and clear logic, or a way to keep the release's clear logic (trial
27) without slowing the new tests of cell 1's range. Not tried: a hold
repair with margin on the vector FIFO path; duplicating the new clear per
register group; copying the tests of cell 1's range with the structure of
the release's floor test.

Where the cells went
--------------------

.. image:: eco11_placed_21.png

The placed edit of trial 26 (``make eco11-picture``, drawn by
``eco/picture.py``, saved under this name so that run 20's picture stays):
4,519 new cells in red, 1,079 release cells resized or moved in blue,
99,793 release cells in place in grey.
