Release 1.1 ECO on a rebuilt release 1.0, with a hold margin stage
==================================================================

Run 21 left release 1.1 0.610 ns short of setup at the slow corner and
0.6 ps under its hold target (+0.0054 against +0.006 ns, ``vec_data`` into
the vector FIFO). This run starts on a new machine with an empty build
folder, so release 1.0's final database is made again first. It then tries
three placements of the same patch, adds a stage that gives the thinnest
hold endpoints a delay cell, tries a setup repair on the routed edit, and
takes the best of them through the closing ECO, the GDS and sign-off. Trials
are numbered on from run 21.

Release 1.0 made again
----------------------

``make final ECO_THREADS=8 NUM_CORES=8`` from the checkout of 82d5079 (the
RTL, constraints and flow scripts of release 1.0 unchanged since run 17),
in 1 h 20 min. The closing ECO's summary repeats release 1.0's figures to
the ps: setup +0.072 ns at slow in func, capture and mbist and +0.095 in
shift, hold +0.006 ns at fast in func and mbist, 0 slew, capacitance or
fanout pins over a limit, 0 routing violations.

``make eco11-cones`` on that database's netlist and the patch of 4f2f92b
found the same 611 changed registers and copied the same 3,879 of 6,155
cells as run 21 (1,115 matches proved, 102 refuted or left open, 482 nets
not joined for depth).

Placement trials
----------------

Each trial is ``make eco11-place`` with 5 threads, read at the slow corner
in func on placement parasitics.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - after repair round 1, WNS / TNS (ns)
     - after round 2, WNS / TNS (ns)
   * - 30
     - none: the settings of run 21's trial 26
     - -1.912 / -207.5
     - -0.495 / -15.3, 634 cells added (run 21's figures to the ps)
   * - 31
     - ``ECO11_FREE_NEIGHBOURS=1``: the 677 release logic cells that drive a
       net of at most 16 pins read by a new cell are placed again with the
       new cells
     - -1.483 / -195.0
     - -0.677 / -37.3
   * - 32
     - ``ECO11_PULL_DEPTH=3``: behind each cone end put at its register,
       the cells with one load follow it (636 at level 2, 53.4 um each on
       average, 193 at level 3, 91.0 um)
     - -1.542 / -198.9
     - -1.089 / -116.1

Trial 32 followed from the worst path of trials 30 and 31, which ends in a
``nand3_1`` of the copied logic driving 45 to 46 fF of wire (0.55 to
0.63 ns) to the cone end that had been put at ``rise_k[19]``. Pulled along,
that gate sits at its register, but the copied tests of cell 1's range and
the select tree came out slower (a ``nor2_2`` driving 77 fF, an ``a22oi_1``
26 fF), and the total got worse. In trial 31 the worst path runs through a
copied test of cell 1's range (from 6.47 to 9.12 ns, against the release's
floor test ending at 10.03 ns in trial 30) and ends in the same ``nand3_1``
with 46 fF, 0.18 ns worse than trial 30. Both options stay in ``eco/place.tcl``, off by default, and trial 30 went on.

Routing, the setup round and the hold margin
--------------------------------------------

``make eco11-route ECO11_THREADS=5`` routed trial 30's edit from 7,205
violations to 0 in 11 minutes.

A setup repair on the routed edit (``eco/setup.tcl``, ``make eco11-setup``)
read -0.738 ns on the extraction, within 4 ps of the closing ECO's reading
in run 21. repair_timing with its buffering, cloning and load-splitting
moves stopped four times on RSZ-0074 (a tree built from the global routes
of a net reached one of its three pins): with the incremental router
started first, with every net routed globally ahead of it, with the
placement estimate set after the incremental mode, and with
``-skip_buffering``. Without the incremental mode, its first pin swap
stopped the session in the global router twice (segmentation fault in
``addDirtyNet``), with the router's layer settings read before the repair
and after it. Sizing and pin swaps alone (``-sequence sizeup,swap``) ran: 63 cells sized and 70 pins swapped brought the
estimate to -0.531 ns, but once the 264 nets they touched were routed again
the extraction read -0.770 ns. The round is left off
(``ECO11_SETUP = 0``).

The hold margin (``eco/hold.tcl``, ``make eco11-hold``, 7 threads) on the
extraction of the routed edit: at the slow corner 898 endpoints in func,
capture and mbist and 115 in shift had less than 0.6 ns of setup and were
kept free of delay cells; at the fast corner eight endpoints in func lay
between zero and 0.02 ns, bit 50 of each vector FIFO entry (``vec_data``
into ``u_vec_fifo/g_entry[0..7].entry_q[50]``), the worst at +0.0056 ns,
and each took one ``sg13g2_dlygate4sd1_1``, which lifted the worst hold in func and mbist to
+0.0574 ns. None was guarded, none was a port and none was under zero.
``make eco11-antennas`` placed and routed the eight cells (78 violations,
then 0), added 9 antenna diodes in one round (then 0 nets over the rule,
routing 102 violations, then 0) and put back the fill, and ``make
eco11-finish`` wrote the flow's final report (both with 7 threads). These
are the steps of ``make eco11`` with its defaults (``ECO11_SETUP=0``,
``ECO11_HOLD=1``), run one at a time.

The closing ECO
---------------

``make eco ECO_WORK=build/eco11/work ECO_THREADS=7``, the release's closing
ECO unchanged. Its first round sized 9 cells (setup at slow -0.744 ns,
estimated -0.597, -0.617 once routed), its second 10 more (estimated
-0.566, -0.591 once routed), and it stopped with the misses, as it should.
No slew, capacitance or fanout pin is over a limit at any corner, no hold
endpoint is under zero, and it added no delay cells. Each round took 19
minutes.

::

    mode     corner     setup     after      hold     after
    func     slow      -0.617    -0.591     0.186     0.186
    func     typ        2.740     2.769     0.130     0.130
    func     fast       4.596     4.601     0.057     0.057
    shift    slow       0.342     0.343     0.186     0.186
    shift    typ        2.316     2.316     0.130     0.130
    shift    fast       3.218     3.218     0.051     0.054
    capture  slow      -0.617    -0.591     0.186     0.186
    capture  typ        2.740     2.769     0.130     0.130
    capture  fast       4.596     4.601     0.051     0.054
    mbist    slow      -0.617    -0.591     0.186     0.186
    mbist    typ        2.740     2.769     0.130     0.130
    mbist    fast       4.596     4.601     0.057     0.057
    detailed_route: 0 violations at the end

``make eco11-frozen`` listed 2,834 removed, 837 moved and 4,527 added cells
(run 21: 4,519; the 8 more are the delay cells), and ``make eco11-gds``
wrote the sealed and filled GDS.

Sign-off
--------

``signoff run signoff/vireo_eco.toml -j 10`` (signoff 1.6d) on that
database and its GDS, in 35 minutes, beside the own checks. Its verdict is
SIGNOFF FAIL::

    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     8 of 8 items passed (100% of lines and branches)
    PASS  mutants      2 of 2 items passed (100%, control 100%)
    PASS  gatesim      24 of 24 items passed
    PASS  frozen       7 of 7 items passed
    PASS  electrical   37 of 37 items passed
    PASS  power        5 of 5 items passed (114.7 mW on the workload, typical)
    PASS  ir           2 of 2 items passed (0.960% of 1.20 V)
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    FAIL  slack        81 of 84 items passed
            fail setup/func/slow_1p08V_125C: -0.59095 ns (at least 0),
            u_core/u_planner/g_cell[1].u_cell/vc[1]$_DFFE_PN0P_/Q to
            u_core/u_profile_gen/vv_k[15]$_DFF_PN0_/D;
            85 of 15481 endpoints miss, by 18.9 ns in all
            (the same in capture and mbist)
    OPEN  routing      5 of 6 items passed
            fail top_layer: 42 nets above Metal5 (the bond pads on TopMetal2)
    FAIL  goals        12 of 13 items passed
            fail setup_slack_ns: -0.59095 (at least 0.072)
    FAIL  record       19 of 21 items passed
            fail setup_slack_ns: -0.59095, recorded as 0.071589
            fail wire_length_um: 3.6363e+06, recorded as 3.4988e+06

The other checks (lock, design, size, structure, crossings, antenna,
placement, grid, parasitics, corners, constrained, clocks, exceptions, sdc,
macros, rtl) pass. The hold goal passes: the worst hold is +0.0538 ns
(capture, fast) and +0.0572 ns in func and mbist at fast, against +0.0054
in run 21. Figures: 4,527 cells added, 2,834 removed, 332 resized, 837
moved, 11,690 nets rerouted, utilization 52.1% as the sign-off command
counts it, wire length 3,636,290 um.

The 85 failing endpoints are all in the profile generator and the pulse
path's step: ``vv_k`` 28, ``rise_k`` 28, ``rise`` 8, ``a_plus`` 8, ``a_minus``
6, ``rem`` 4, ``step`` 2 and ``v`` 1, from ``speed_up`` (24), ``v`` (23),
planner cell 1 (22) and ``CREEP`` (16). The top-layer row was tried again
with signoff 1.6d and counts the same 42 port nets.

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
* utilization 53.41% (band 53 +- 2), hold cells 0.82% of cell area;
* IR drop: shift 0.577% VSS, 0.423% VDD; capture 1.233% VSS, 0.933% VDD;
  mbist 1.233% VSS, 0.942% VDD (limit 1.6%);
* current density: worst capture Metal1 VDD 52.6%, mbist 50.2%, functional
  40.4% (limit 70%);
* layers: 88,183 signal and clock nets, none above Metal5 outside the pad
  and bond-pad cells;
* floorplan check: every item passes;
* scan protocol: 3 patterns, 51 strobed outputs and 22,035 unloaded bits
  equal to the patched RTL, 0 compare, load or protocol failures.

``make eco11-views`` wrote GDS, LEF, Liberty and SPEF at each corner, the
netlist and the SDC of each mode and of the abstract, and read each back.
``make eco11-report`` wrote release 1.1's report by mode
(``doc/report_by_mode_1_1.rst``) from this sign-off run and these own
checks.

Against run 17 (release 1.0)
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 17, release 1.0
     - run 22, release 1.1
   * - setup, slow corner, func, capture and mbist (ns)
     - +0.072
     - -0.591 (85 endpoints, -18.9 in all)
   * - setup, slow corner, shift (ns)
     - +0.095
     - +0.343
   * - hold, worst over modes and corners (ns)
     - +0.006 (fast, func and mbist)
     - +0.054 (fast, capture)
   * - cells added, removed, resized, moved
     - none
     - 4,527, 2,834, 332, 837
   * - nets rerouted
     - none
     - 11,690
   * - wire length (um)
     - 3,498,830 (recorded)
     - 3,636,290
   * - power on the workload, typical (mW)
     - 113.8
     - 114.7
   * - IR drop, functional, worst rail
     - 0.958%
     - 0.960%

What is open
------------

Setup at the slow corner in func, capture and mbist: -0.591 ns on 85
endpoints of the profile generator's acceleration state, velocity and
remaining distance, and the pulse path's step. The worst paths now run
from planner cell 1's ``vc`` and from ``speed_up`` through the tests of cell
1's range and the release's floor test, then through the copied clamp and
clear logic and its select tree, to the registers. The last gate before
``rise_k[19]`` in trials 30 and 31, a ``nand3_1`` that drives 45 fF of wire,
is one cause that the repair does not mend; pulling it to its register
(trial 32) made the rest slower. Cell positions on the final database show
the path's course: the release's floor test ends at (1204, 1391) um, the
copied select logic that the acceleration state's registers share sits
near (1230, 1600) um, and the gates of ``rise_k[19]`` go back down to its
register at (1382, 1406) um, some 450 um of wire in all on the path's last
ten stages. Not tried: a select tree built by hand per
register group, and giving the copied tests of cell 1's range the carry
structure of the release's tests.

The record check compares with run 17's figures, so setup and wire length
fail it as long as the ECO stands beside them. The top-layer item stays a
tool row.

The placed edit was not drawn again: trial 30 repeats trial 26's figures
(cells copied, swept, added and moved, and slack to the ps), and its
picture is ``eco11_placed_21.png``.
