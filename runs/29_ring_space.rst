Run 32, core ring space on TopMetal2
====================================

The core ring of release 1.4 (run 31) had VDD and VSS 10 um wide and
3 um apart. Its south and north sides are on TopMetal2 and run the whole
width of the core. Rule TM2.bR of the SG13G2 layout rules (section 5.25)
asks for 5.0 um of space beside a TopMetal2 line wider than 5.0 um where
the two run side by side for more than 50.0 um. A DRC of a clean checkout
of commit 96e0242 reported it once in each of the two gaps::

    vireo:drc:rule/TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um' at (1344.96, 365.28) in vireo, (1344.96, 2326.08) in vireo

Sign-off's DRC did not report the rule. The kit's KLayout deck, run on its
TopMetal2 table with the recommended rules switched on, gives no marker for
two 10 um lines 3 um apart either, so none of our runs had found it.

Fix
---

The ring's two nets now stand 5 um apart (a515449). VSS stays 5 um outside
the core and VDD moves out by 2 um, which the 62 um band between the core
and the pads takes. All ten pad straps found room as before.

``make tm2-space`` (``flow/check_tm2_space.py``) draws the rule on the
sealed and filled GDS and is one of the own checks of ``make signoff``. It
finds every space under 5.0 um on TopMetal2 over a run of more than 50.0 um
and keeps those with one edge on a part wider than 5.0 um. Its cases in
``tests/cases/tm2_space`` run in CI (``make test-tm2-space``). They refuse
two 10 um lines at 3.0 and 4.99 um, a 2 um line 3 um from a 10 um line and
a 51 um run, and they pass 5.0 um, two 5 um lines and a 50 um run. On the
TopMetal2 of the new floorplan database the check found no marker. With
the VDD ring moved back to 3 um it found the two markers above, at the same
places.

Run 32
------

``make signoff`` of a clean checkout of a515449, with the default threads
and ``REPORT_RUN`` naming run 32, in one pass. Global routing gave 0
overflow, 15.21% of the resources and 5.21 m of wire as in run 31, and
detailed routing ended with 0 violations. Before the closing ECO, setup
missed on the same ``er2`` paths as in run 31, by less::

    setup_end func slow u_core/u_profile_gen/er2[21]$_DFF_PN0_/D -0.073320

The paths of the two runs were not compared further. The ECO made five
changes, one of them a buffer taken out, to an estimate of +0.003 ns, and
after routing::

    mode     corner     setup     after      hold     after
    func     slow      -0.073     0.001     0.198     0.198
    func     fast       4.696     4.736     0.032     0.032
    shift    slow       0.332     0.336     0.198     0.198
    capture  slow      -0.073     0.001     0.198     0.198
    mbist    slow      -0.073     0.001     0.198     0.198
    detailed_route: 0 violations at the end
    PASS eco

The sign-off run of ``make signoff`` then failed on one item only, the
pending row for setup, which had nothing left under it::

    fail pending/setup/*: nothing fails under the pending row vireo:slack:setup/*: remove the row
    SIGNOFF FAIL vireo (not signed off): 26 passed; failed: slack; open: routing; ...

The row was taken out (1b0a768), and sign-off ran again on the same
database, with ``--record``::

    PASS  slack        84 of 84 items passed
    OPEN  routing      5 of 6 items passed
            fail top_layer: 42 nets above Metal5: clk on TopMetal2 at 1426.000 2585.000 um, ...
    SIGNOFF OPEN vireo (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The report by mode was written again from this second run, with the own
checks' figures from ``make signoff``. Setup at the slow corner is
+0.0005 ns in func, capture and mbist
(``jerk_shift_q[1]`` to ``er2[34]``). Every other check passes, among them
clocks (41 of 41), electrical (37 of 37), the bench (17 of 17), 24 of 24
gate-level runs, coverage (1,409 lines and 732 branches), mutants (29 of
30 caught, 2 more proved equivalent), DRC (591 rules and density) and LVS
(26 of 26, 495,840 instances and 92,238 nets).

=================================  ==========  ==============================
figure                             run 31      run 32
=================================  ==========  ==============================
TM2.bR markers                     2 (above)   0
setup, slow, func (ns)             -0.047      +0.0005
setup, slow, shift (ns)            +0.279      +0.335
hold, fast (ns)                    +0.034      +0.032 (``vec_data[3]``)
port skew, capture (ns)            0.346       0.351
clock pin slew, typical (ps)       84          92
utilization, routed                54.42%      54.42%
power on the workload (mW)         114.8       114.8
IR drop, func, VSS                 0.952%      0.952%
IR drop, capture, VSS              1.342%      1.342%
current density, worst (capture)   62.3%       62.4%
=================================  ==========  ==============================

Own checks on the same database, all passing:

* TopMetal2 space: 145 polygons, 139 of them wider than 5 um, 0 of TM2.bR;
* scan shift through all eight chains (937 to 958 flops), 8,428 bits, 0
  errors; scan capture, 0 errors; four-state, 17 of 17 output bits known;
* March C- on the final netlist: 5,127 cycles, fail map 0;
* utilization 54.42% (53.10% over the whole core), hold cells 0.83% of
  cell area;
* IR drop: shift 0.595% (VSS), mbist 1.217% (VSS), capture 1.342% (VSS)
  and 1.042% (VDD);
* current density at 1.25 times, worst Metal1: capture 62.4%, func 57.1%,
  mbist 53.9%, shift 24.6%, against 70%;
* layers (91,404 nets, 1,285,444 shapes, none above Metal5 outside the pad
  cells), all 79 floorplan items, and the scan protocol (3 patterns, 22,692
  unloaded bits and 51 strobed outputs equal to the RTL, 0 failures).

What is open
------------

* Sign-off's top-layer row, a 'tool:' row.
* The surviving mutant, bit 2 of ``a_plus`` inverted where a negative
  acceleration relaxes (``rtl/profile_gen.v`` line 147).
* Setup at the slow corner holds by 0.5 ps, so a change anywhere near the
  profile generator's second decision stage can miss it again.
* The kit's extra rule sets were not run, as at a release, and no other
  recommended rule of the kit was checked by a script of our own.
