Release 1.1 ECO, placement and repair of the copied logic
========================================================

Run 18 routed the edited database without repairing the copied logic. Its
timing, measured at the start of the release's closing ECO on the routed
and extracted edit, missed setup by 24.28 ns at the slow corner in func (360
endpoints), with slews up to 5.5 ns on nets of up to 283 loads. The patched
netlist is synthesis output: the flow's placement, tree and routing stages,
which buffered and sized release 1.0's netlist, never saw it. The closing
ECO sizes for setup only and adds no buffer on a path short of its margin,
so it was stopped, and the repair was moved ahead of routing.

This run is the series of trials that followed, each a new ``make
eco11-place`` (``eco/place.tcl``, with ``eco/functional.tcl`` as its edit)
on release 1.0's final database at twelve threads, on the patched copy of
0e9492b. Every figure is setup at the slow corner in func, on placement
parasitics, read in the same session. No trial was routed.

Scale of the placement figures
------------------------------

Release 1.0's final database, read the same way (placement parasitics of
every net, slow corner, func), gives a worst setup slack of 0.000 ns and
no negative slack; sign-off on its extracted routing gives +0.072 ns. The
placement figures below are therefore within about 0.1 ns of what routing
would give.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - before repair, WNS / TNS (ns)
     - after repair and legalization, WNS / TNS (ns)
   * - 1
     - repair with every release cell held (dont_touch)
     - -11.077 / -2451.0
     - stopped: ``repair_design`` cannot buffer ahead of a held load (RSZ-3006)
   * - 2
     - release cells on the new nets free
     - -11.077 / -2451.0
     - -4.546 / -1060.4 before legalization, 534 cells added
   * - 3
     - new cells moved pass by pass to the centre of their nets
     - -9.572 / -1636.7
     - stopped; legalization had moved cells by up to 145 um
   * - 4
     - global placement of the new cells, release cells locked, density 0.6
     - -2.323 / -480.0
     - -1.711 / -280.8 before legalization
   * - 5
     - timing-driven placement, wires of new nets held to 300 um
     - -2.323 / -480.0
     - -1.981 / -350.8
   * - 6
     - synthesis buffers of the copied cones removed
     - -1009.050
     - ``remove_buffers`` was given objects it did not find and removed all
       11,900 buffers of the design, the clock tree's too; the script now
       passes names and checks the count
   * - 7
     - as 6, by name (599 buffers)
     - -11.931 / -2856.0
     - -2.157 / -349.4
   * - 8
     - density 0.95
     - -11.580 / -2752.4
     - -2.881 / -440.1
   * - 9
     - release nets of the same values joined in place of copies (3,233
       cells copied)
     - -11.190 / -2962.3
     - stopped: a pin swap in the repair met a held net (ODB-0372)
   * - 10
     - repair without pin swaps, gate clones or buffer removals
     - -11.190 / -2962.3
     - -2.560 / -164.1; the worst path ran through a string of 37 rebuffer
       cells that the repair had left
   * - 11
     - release cells sizable, strings of rebuffer cells removed, two rounds
     - -11.190 / -2962.3
     - round 1 -1.196 / -108.1 before legalization; round 2 stopped at
       ODB-0372 in the repair's last pass
   * - 12
     - every match of trial 9 proved by z3 (998 proved, 223 refuted or left
       open; 3,454 cells copied), no last pass
     - -10.409 / -2644.0
     - round 1 -1.396 / -240.1; round 2 stopped at ODB-0372 at -1.295 ns, with the last pass left out

   * - 13
     - as 12, with only the ports' nets held
     - -10.409 / -2644.0
     - the electrical repair buffered 1,254 release nets (2,299 buffers);
       round 1 -1.438 / -173.5; stopped
   * - 14
     - as 13, with the release nets held through the electrical repair,
       and the profile generator's 11,750 combinational release cells
       placed again with the new cells
     - -11.421 / -3031.5
     - round 1 -3.297 / -271.6; stopped
   * - 15
     - as 13, with the release nets held through the electrical repair only
     - -10.409 / -2644.0
     - round 1 -1.215 / -128.0; round 2 reached -0.774 / -94.6 in the
       repair, then -1.316 / -119.6 once 43 rebuffer cells in strings were
       removed and the cells legalized; 659 cells added
   * - 16
     - as 15, with release cells other than registers and the clock
       network free to give way in the repair's legalization
     - -10.409 / -2644.0
     - round 1 -1.210 / -126.6; round 2 reached -0.815 in the repair, then
       the placement check failed: six registers that the repair had sized
       up stayed locked and overlapped
   * - 17
     - as 16, with resized registers free to move (the scripts as
       committed)
     - -10.409 / -2644.0
     - round 1 -1.210 / -126.6; round 2 -1.137 / -89.9; 683 cells added,
       5,148 cells new, resized or moved, wires of 3,463 of their 7,437
       nets removed
   * - 18
     - as 17, four rounds (``ECO11_ROUNDS=4``)
     - -10.409 / -2644.0
     - rounds 1 and 2 equal to trial 17's to the last digit; round 3
       -1.208 / -96.8, 721 cells added; stopped before round 4

The timing-driven option of the global placer changed no figure (trials 4
and 5 start from the same -2.323 ns). One more trial, not listed, gave the
placer stronger net weights at more overflow points and lowered the floor
of the vector matching at once; its first round ended at -1.590 ns against
-1.196 for trial 11, and the two changes were not separated. Trial 14 shows
that placing the release's own logic again, from its place and without the
flow's timing-driven start, loses more than it gains. In trial 15 each
round lost about half a nanosecond between the repair and the legalized
result: the repair's new and larger cells landed among locked release
cells, and the legalizer moved them away from the paths they were sized
for. Letting the release's combinational cells give way (trial 17, what the
scripts as committed do) keeps part of it: -1.137 ns against -1.316.

Where the cells went
--------------------

.. image:: eco11_placed.png

Trial 17's placed edit against release 1.0's final database (``make
eco11-picture``, drawn by ``eco/picture.py``, each cell a 3 um mark at its
origin): 3,974 new cells in red (the copies and the repair's buffers), 1,174
release cells resized or moved in blue, 100,262 release cells in place in
grey, filler left out. The new cells sit in two clusters over the profile
generator's datapath; the upper one is a ring around release cells that
stayed locked.

What the paths show
-------------------

* Trial 10's repaired database, timed without any wire parasitics, has a
  worst slack of +1.149 ns. The loss is in the wires and their buffering,
  not in the depth of the copied logic.
* In trial 5 the nets driven by new cells averaged 23.3 um of half-perimeter
  wirelength, against 22.3 um for the profile generator's nets in release
  1.0. The copied logic is as compact as the release's on average; the
  critical paths are not.
* The worst endpoints are the profile generator's ``rise_k``, ``fall``,
  ``rise``, ``v``, ``vv_k``, ``rem`` and acceleration terms, and
  ``step`` of the pulse path. A typical path (trial 10, into
  ``rise_k[16]``) runs through the release's carry chain of ``v`` (20
  stages, 4.2 ns, release cells) and then 22 copied stages with strings of
  fanout buffers (3.6 ns), where release 1.0 needed 2.6 ns after the same
  chain. The select that clears the acceleration terms (``zero_next``) is
  on every such path and drives about a hundred registers.
* ``step`` of the pulse path sits some 450 um from the profile generator.
  Release 1.0 had 4.7 ns of slack on that path at synthesis; the patch,
  which adds the LASER part of the carry, leaves 2.1 ns.
* The random-vector matching of trial 9 joined nets that differ: sign-off's
  equivalence check on trial 10's placed database (``--only equiv``) found
  123 of 7,381 registers different (the ``SPEEDn`` registers, whose new
  refusal differs from the release only when a write meets a value of 0).
  Matches are therefore proved by z3 since trial 12, and the equivalence
  check on the edited database of trial 13 (``6_1_edited.odb``, written
  before placement) passes, 6 of 6 items.

What could close it
-------------------

None of these was tried to the end in this run:

* The select that clears the acceleration terms could be duplicated in the
  patch (one copy for each group of registers), so that no fanout tree of
  about a hundred loads sits on the loop. That is an RTL change of release
  1.1: bench, coverage and mutants run again, and synthesis and the cones
  follow.
* The global placer could start each copied cell where the release placed
  a swept cell that did the same work. Matching by cone structure paired 9
  of 3,255 (``eco11_hint``), since ABC maps the patched logic differently,
  so this needs another way to pair them.
* The end of each copied cone could be pulled to its register before the
  global placer runs, so that the last gate does not drive a long wire into
  a locked register (0.04 to 0.1 pF on the worst paths).
* Room could be kept for the repair: sites around the new cells left free
  of decap before it, so that legalization undoes less of it. A first try
  at this removed no decap cell at all, for a cause not found in the time
  left, and was taken out of the scripts.

Useful skew is left out: the worst paths are loops of the profile
generator (``v``, ``vv_k`` and the acceleration terms feed each other).
More rounds of the repair, as it stands, do not help: the third round of
trial 18 lost 0.07 ns against the second.

What was not done
-----------------

No trial met timing at placement, so none was routed: the antenna repair,
fill, the closing ECO, the GDS, frozen, sign-off and the own checks of
release 1.1 were not run on any of them. Run 18's routed edit, which
equivalence passed (6 of 6 items on its database, with the placeholder
frozen list failing only on placement), stays the last routed one.
