Release 1.2, closing ECO on run 24's routed database
====================================================

Run 24 laid release 1.2 out from its sources and stopped at SIGNOFF FAIL
on three misses of its own closing ECO:

* setup at the slow corner, -0.138 ns in func, capture and mbist, on the
  profile generator's one-cycle update (``v`` into ``a_plus``,
  ``a_minus``, ``v`` and the acceleration's derived values);
* one clock leaf at nine pins against the fanout limit of eight, made by
  the ECO's own move of the two core reset synchronizer flops onto it;
* port skew in capture at the slow corner, 0.594 ns against 0.5 ns, on the
  head-link and laser registers.

This run keeps run 24's routed database (``make final`` of 093191c, no
RTL, constraint or flow change ahead of the ECO) and runs the closing ECO
again with the changes below.

Causes
------

* Setup. The worst path runs 6.3 ns through the velocity clamp's compare
  chain into ``_15459_`` (``sg13g2_nand3_1``), whose output selects the
  next acceleration and velocity of about 150 registers. Setup repair had
  put six buffers in a row on that select: ``place20199``,
  ``rebuffer29960``, ``rebuffer29878``, ``place20198``, ``rebuffer29983``
  and ``place20197``, 1.0 ns in all. ``rebuffer29960`` and
  ``rebuffer29878`` stand 30 um apart and each drives two pins. The old
  setup stage only sized cells on the single worst path, kept a size only
  if the worst slack rose, and stopped after two cells.
* Fanout. The clock-pin move read each leaf's fanout once, before any move,
  so both synchronizer flops went to ``clkbuf_leaf_28_u_core/clk_g0_regs``,
  which had room for one.
* Port skew. The tree builder gives the half-rate gate's subtree four levels
  against about fourteen in the register trees. In the test modes the 13
  head-link and laser registers behind it are port registers on ``clk``,
  and their clock came 0.45 ns ahead of the mean of ``clk``'s registers
  (0.594 ns at sign-off, from the early delays).

Fixes (00af22b)
---------------

* The setup stage takes the first 30 paths under ``ECO_SETUP_TARGET``
  (now 0.08 ns). On each it tries every driver's larger sizes and keeps the
  one that best raises the worst slack. Where none does, it takes out, one
  at a time, each buffer that is driven by another buffer while the joined
  net keeps a fanout of 8, and keeps a removal that raises the worst slack
  or, at equal worst slack, the total negative slack. The resizer's
  ``remove_buffers`` makes the trial and estimates the joined net; a
  removal that does not help is put back from the database's journal and
  the extraction is read again. Later sessions replay a kept removal by
  joining the nets in the database, because the resizer's removal stops the
  incremental global router on GRT-0703.
* A clock pin moves only to a leaf whose fanout is below 8 at the time of
  the move.
* Delay cells (``sg13g2_dlygate4sd1_1``) go ahead of the half-rate gate's
  clock pin until its registers' mean latency is within ``ECO_HALF_SKEW``
  (0.25 ns) of ``clk``'s mean. The timer keeps a generated clock's source
  latency from before an edit, so the added delay is read at the gate's
  clock pin.
* ``ECO_ROUNDS`` sets how many rounds run. It is 1: a second round of this
  run raised its own estimate from -0.037 to -0.005 ns, and routed to
  -0.074 ns.

The run
-------

The closing ECO ran as ``make eco`` with ``ECO_WORK`` set to a separate
work folder whose ``base`` results were run 24's, with the ECO scripts of
00af22b and, as ``flow/eco.mk`` then stood, two rounds. Its first round was
copied into the build folder as the eco variant, where ``make final`` finds
it up to date with ``ECO_ROUNDS`` at 1; then::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS= REPORT_RUN="run 25, release 1.2, closing ECO on the routed database of run 24"

at 00af22b. The first round took 41 minutes. Fifteen removals were tried
and put back, each followed by a new read of the extraction. Its setup
stage::

    [INFO FLW-0988] Half-rate registers 0.450 ns ahead of clk's mean, 0.183 ns after 1 delay cells.
    [INFO FLW-0989] Setup: remove u_core/u_profile_gen/rebuffer29960, worst -0.042 ns, total -0.428 ns.
    [INFO FLW-0987] Setup at slow: -0.193 to 0.000 ns, 8 changes, 1 of them buffers taken out.
    [INFO FLW-0986] 5 of 5 register clock pins over 135 ps at slow moved from trunk nets to leaves.

and its summary after routing (0 violations)::

    mode     corner     setup     after      hold     after
    func     slow      -0.193    -0.037     0.193     0.192
    func     fast       4.761     4.752     0.074     0.073
    shift    slow       0.114     0.117     0.193     0.192
    capture  slow      -0.193    -0.037     0.193     0.192
    mbist    slow      -0.193    -0.037     0.193     0.192
    fanout   clock      1 before, 0 after (run 24's ECO: 1 after)

The routed result came 0.037 ns under the estimate. Seventeen endpoints
miss, 0.257 ns in all, the worst still ``v[1]`` into ``a_minus[10]``,
now through ``place20199``, ``rebuffer29878``, ``place20198``,
``rebuffer29983`` and ``place20197``.

A second round, run on the first's output in the same folder, took out
``rebuffer29878`` and sized four cells for an estimate of -0.005 ns; after
routing it read -0.074 ns. The removal hung ``place20189`` and
``place20198``, about 290 and 360 um away along x and y, on
``place20199``'s net. The loss was not traced further, and that database
was not used.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/vireo.toml`` (1.6d) with the
pending rows of run 24. It gave SIGNOFF FAIL, and the only failures were
two of those rows, which nothing failed under any more::

    FAIL  clocks       41 of 42 items passed
            fail pending/port_skew/capture/slow_1p08V_125C/clk: nothing fails under the pending row ...: remove the row
    FAIL  electrical   37 of 38 items passed
            fail pending/fanout/*: nothing fails under the pending row vireo:electrical:fanout/*: remove the row
    OPEN  slack        81 of 84 items passed
            fail setup/func/slow_1p08V_125C: -0.036757 ns (at least 0), u_core/u_profile_gen/v[1]$_DFF_PN0_/Q to u_core/u_profile_gen/a_minus[10]$_DFF_PN1_/D; 17 of 15553 endpoints miss, by 0.2572 ns in all
    OPEN  record       20 of 21 items passed
            fail excepted_endpoints: 33475, recorded as 33335 (within 0.02)
    OPEN  routing      5 of 6 items passed

Both rows were taken out of ``signoff/pending``, the setup and record rows
were given this run's figures, and the whole sign-off was run again on the
same build folder into ``build/signoff/full25``::

    SIGNOFF OPEN vireo (not signed off): 27 passed; open: routing, slack, record; not applicable: frozen, rebuilt, levels, faults

The report by mode (``doc/report_by_mode.rst``) is written from that
folder.

Port skew in capture at the slow corner is now 0.351 ns
(``u_head_link/frame_start`` at 3.23 ns against a mean of 3.581 ns), and no
clock net is over the fanout limit. The record's setup figure lies within
its 2% of the period of run 17's; only the count of excepted endpoints, the
same as in run 24, differs.

=================================  ==========  ==========  ==========
figure                             run 17      run 24      run 25
=================================  ==========  ==========  ==========
setup, slow, func (ns)             +0.072      -0.138      -0.037
failing endpoints, slow, func      0           41          17
hold, fast (ns)                    +0.006      +0.071      +0.073
port skew, capture, slow (ns)      0.335       0.594       0.351
clock nets over fanout 8           0           1           0
logic cells                        73,941      74,867      74,867
power on the workload (mW)         113.8       112.4       112.4
IR drop, func, VSS                 0.958%      0.953%      0.953%
=================================  ==========  ==========  ==========

Own checks
----------

On the same database, from ``make signoff``:

* scan shift through all eight chains of the routed netlist: 7,410 flops
  in chains of 911 to 943, 8,358 bits, 0 errors;
* four-state: 17 of 17 output bits known; scan capture: 0 errors;
* March C- on the final netlist: 5,127 cycles, fail map 0;
* utilization 53.33%, hold cells 1.03% of cell area;
* IR drop: shift 0.576% (VSS), capture 1.233%, mbist 1.233%;
* current density at 1.25 times, worst Metal1: capture 55.0%, mbist 52.1%,
  func 50.4%, shift 25.4%;
* layers (88,192 nets, none above Metal5 outside the pad cells), all 79
  floorplan items, and the scan protocol (22,146 bits and 51 strobed
  outputs, 0 failures).

``make signoff`` exits 1, because the closing ECO's summary fails on setup.

What is open
------------

* Setup at the slow corner in func, capture and mbist, -0.037 ns on 17
  endpoints (0.257 ns in all). On this path the first round found no
  further size, and the one further removal, made in the second round,
  lost 0.069 ns against its estimate after routing. Not tried: a removal
  judged with a margin for the joined net's wire, and a placement region
  that keeps the loop's registers and logic together in a full run.
* The record, which is run 17's (this run misses setup, so it was not
  recorded).
* ``make signoff`` in one pass from a clean checkout: this run's ECO ran in
  a separate folder and was copied in.
