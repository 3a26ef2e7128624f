=============================================================
R26 Release 1.2, first part: the ECO with the 1.0 wiring held
=============================================================

1 Aim and result
================

Release 1.2 redoes the routing and timing of the BIST ECO of revision 1.1
(Ljutomer-MCB specification, section 11.10): only the new nets and the 1.0
nets whose connections change are routed, every other 1.0 net keeps its
1.0 wiring exactly, and each timing and repair round times both modes at
the slow and the fast corner on parasitics that match sign-off's.

R26 built the method and ran it to sign-off's timing checks. The routing
part works: the comparison of ``scripts/eco_wiring.py`` found every 1.0 net
whose connections the ECO keeps with its 1.0 wires, vias and patches,
except the three nets of the committed release list, on the route stage of
T4 and on the final database of T10, where ``make eco-wiring`` passed with
sign-off's ``nets_rerouted`` accounted for net by net (section 5). The
other tries' databases were not compared. The timing part does not close
yet: T8 and T10 gave ``SIGNOFF FAIL`` on sign-off's slack check (runs S33
and S34), and the
timing passes do not converge (sections 4 and 5). Release 1.2 is therefore
not made, the release run was not started, and release 1.1.1 stays the
signed-off release.

2 Method
========

The stages are those of revision 1.1 (insertion, placement, scan, repair,
route, timing, draft, sign-off's parasitics of the draft, round, finish);
what changed is how they route, time and place.

* **Routing with the 1.0 wiring held.** A stage that routes writes its
  database as a DEF in which only the nets to route lack wires. A separate
  routing session (``eco/flow/held_route.tcl``) reads that DEF, turns every
  other routed net into special wiring with its shapes exactly as they lie,
  so that neither router can rip it up or move it, and routes the rest with
  no layer adjustments. ``scripts/eco_splice.py`` then copies only the
  routed nets' statements, with any cells that routing added, into the
  stage's DEF, and ``eco/flow/held_post.tcl`` saves the stage after a wiring
  check (opens, dead ends) and the router's violation count. In the route
  stage the nets to route are those that ``scripts/eco_touched.py`` finds
  new or with other connections than in the 1.0 final DEF (2,168 new and
  820 changed). The 418 changed 1.0 nets that only gained connections keep
  their wires there, and the router adds the new branches. In the timing
  passes and the round, the nets on cells that repair added, resized or
  moved are routed; a 1.0 net among them keeps its wires.
* **Release list.** ``eco/released_nets.txt`` names the 1.0 nets that may
  move, each with its reason. It holds three: each runs on Metal2 over the
  only pin of a 1.0 tie cell that the ECO turns over (a bit-mask input of a
  reorder macro, tied low in 1.0 and high in BIST), and no Metal2 track
  crosses that pin where a via fits. Their slack in both modes is in
  section 4.
* **Sites of new cells.** A new cell may stand only where each of its signal
  pins has a Metal2 track over a part of its Metal1 that holds a Via1 cut,
  with no held wire or via on Metal1 or Metal2 within the layer's spacing,
  and where no held Metal1 wire crosses it (``eco/flow/sites.tcl``). The
  placement searches such sites; repair and the legalizer run with the shut
  spans of the free rows blocked and the new registers locked; and a cell
  still put on a shut span moves to the nearest clear site.
* **Timing.** The timing stage runs in three passes and the round once, each
  followed by a held route of what it touched. Each times both modes at both
  corners: the passes on the router's extraction with the nominal rules
  scaled by 1.12 (slow) and 0.88 (fast), as the hand-off views are
  extracted, the round on sign-off's own files of the draft
  (``eco/flow/parasitics.tcl``). Each corner's parasitics are read under a
  name and given to the scenes of both modes: ``read_spef -corner`` alone
  reaches only the scenes of the first mode, and the shift scenes then time
  without parasitics (section 4).

3 Tries
=======

Each try below ran from the stage that changed. The route stage alone takes
about two minutes, a whole ECO from the 1.0 database about 25. The figures
are those of the logs named in ``build/eco``.

=====  =========================================================  ==========================================================
Try    Change                                                     What decided it
=====  =========================================================  ==========================================================
T1     Held session on the 1.1 placement, held nets as special    593 pins had no access point (DRT-0073): 1.0 wires on
       wiring, nets to route as in 1.1                            Metal2 over the new cells' pins. New cells must keep off
                                                                  them.
T2     Placement keeps each pin clear on a Metal2 track           248 pins: the repair stage's legalizer and sizing moved
                                                                  and resized cells onto shut spans after the placement.
T3     The same check after every legalizer, moving shut cells    13 pins: 10 scan inputs whose only large Metal1 part was
                                                                  under a wire (a 0.17 um bar holds no Via1 cut), and 3 tie
                                                                  cells.
T4     Rule counts only Metal1 parts that hold a cut; nets to     Route stage clean: 0 violations, 0 wiring faults;
       route from the connection changes against 1.0; release     112,671 held nets unchanged, the 3 released nets moved
       list of 3
T5     Timing stage on scaled extraction, both modes, with the    75 violations left in the timing stage's route: 787
       guard's 1.2 ns slack bound                                 sensitive nets and their guards on the free tracks
T6     Guard bound 0.8 ns, as for sign-off's parasitics           Routes clean. A reconnected 1.0 net routed anew around
                                                                  the held wiring came out 2.7 times its 1.0 length
                                                                  (``capture_q[2][7]``, 1,056 to 2,807 um)
T7     1.0 nets on changed cells keep their wires                 One pass and a round: after the pass's repair to +0.10 ns
                                                                  the routed result timed -0.60 ns (scaled) and -0.825 ns
                                                                  (sign-off's parasitics of the draft)
T8     Three passes; shut spans blocked for repair and the        Passes reached -0.51, -0.50, -0.49 ns after repair and
       legalizer; new registers locked                            -3.80, -2.10, -2.22 ns routed; round routed -0.925, after
                                                                  repair -0.61 ns. Sign-off S33: FAIL, recovery -1.235 ns,
                                                                  setup -0.637 ns, hold +0.000 ns
T9     Read buffers kept at their size through repair             Stopped after the first pass (-0.34 ns after repair) to
                                                                  add the reset leaves
T10    T9 with the reset of the new registers taken from the 1.0  Passes -0.42, -0.42, -0.44 ns after repair, -3.91, -1.48,
       reset tree beside them (95 leaves for 227 registers)       -4.76 ns routed; round -6.82 routed, -0.71 after repair.
                                                                  Sign-off S34: recovery and hold pass, setup -6.387 ns,
                                                                  electrical fails (section 5)
T11    T10 with repair kept from moving cells and taking          First pass -0.96 ns after repair; its route left one
       buffers out                                                short after three calls. Not kept
T12    T10 with each lane's registers and its fail register's     Lanes compact, controller paths bind: route stage -4.78 ns,
       input cone (1,081 cells in 10 lanes) placed by each        second pass's routed input -6.05 ns. Stopped, not kept
       other, the read buffers, 1.0 cells and macros only
=====  =========================================================  ==========================================================

4 Measurements
==============

**Per-corner parasitics in both modes.** On the 1.0 database of release
1.1.1, with sign-off's own SPEF files read by ``read_spef -corner``, the
func scenes gave sign-off's figures, but the shift scenes gave -0.06 ns
(slow) and -0.04 ns (fast) of hold, the same with any parasitics, against
sign-off's +0.225 and +0.046 ns: they were timed without parasitics. With
each file read under a name and given to every scene by ``define_scene
-spef``, all eight figures came within 0.005 ns of sign-off (setup +0.204,
+2.636, +3.694, +6.221 ns; hold +0.225, +0.046, +0.225, +0.046 ns). The
revision 1.1 round, which timed the func mode alone, did so for this
reason.

**Scaled extraction against sign-off's parasitics.** On the same 1.0
database the router's extraction with the scaled rules gave the func mode's
worst setup slack of sign-off's parasitics to the 0.01 ns of the report
(+0.20 ns with either) and its hold 0.03 ns more optimistically (+0.08
against +0.05 ns at the fast corner). On the ECO database of T8,
``make eco-timing-gap`` (``scripts/eco_timing_gap.tcl``) gave the table
below, in ns. The router's timer on sign-off's parasitics is within
0.004 ns of sign-off's own figure in every scene where the class is the
worst.

===========  =====  =====  ===========  ============  =========
Scene        Check  Class  Scaled RC    Sign-off RC   Gap
===========  =====  =====  ===========  ============  =========
func/slow    setup  new         -0.886        -1.239     +0.352
func/slow    setup  1.0         -0.499        -0.392     -0.107
func/fast    hold   new         +0.148        +0.117     +0.031
func/fast    hold   1.0         +0.067        -0.000     +0.067
shift/slow   setup  new        +11.552       +11.223     +0.329
shift/slow   setup  1.0         +3.751        +3.676     +0.075
shift/fast   hold   1.0         +0.055        -0.000     +0.056
===========  =====  =====  ===========  ============  =========

The scaled extraction is up to 0.352 ns optimistic on the long new nets
(the reset distribution of the BIST registers) and up to 0.067 ns on 1.0
hold. A first round on it therefore needs a setup margin of at least
0.36 ns for new paths, and hold a margin of 0.07 ns; on sign-off's own
parasitics the gap of the timer itself is under 0.005 ns. The passes of T8
to T12 use 0.50 ns and the round 0.15 ns (BIST_ROUTED_SETUP_MARGIN), and
both keep the flow's 0.05 ns of hold.

**Released nets.** On sign-off's parasitics of T8, ``_000282_`` has
+0.599 ns of setup in func and +12.907 ns in shift, and +2.013 ns of hold
in both; ``net33723`` and ``net33889`` are driven by tie cells and carry
no path.

**What the held routing costs the new nets.** Each held route was clean,
but a net routed around the held wiring is longer than the estimate with
which repair sized it, and each pass's routed result fell 1.1 to 6.4 ns
below what its repair had reached (T8 and T10). The passes did not
converge: in T8 the third pass left the same worst slack as the first.

5 Tries T10 to T12, and the binding paths
=========================================

T10 added the reset leaves (``eco/flow/place.tcl``, reset leaves): the
227 new registers on the unit's core reset net take it from 95
``sg13g2_buf_2`` leaves, each hung on the nearest net of the 1.0 reset tree
of the same signal with room for one more load (the tree: 1,270 nets that
1.0 buffers alone join to ``_014088_``; farthest leaf 264 um from its
net). The unit's single reset buffer then drives nothing and is removed.
The read buffers keep their inserted size through repair (T9).

Sign-off on T10's database (S34, ``--only
parasitics,slack,frozen,electrical,antenna``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  frozen       4 of 4 items passed
   FAIL  electrical   9 of 19 items passed
         fail slew/func/slow_1p08V_125C: 10 pins over; worst load_slew32/A 6.329 ns
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst max_cap7/X 412 fF
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        37 of 39 items passed
         fail setup/func/slow_1p08V_125C: -6.3866 ns, u_mbist.element_q[1]$_DFFE_PN0P_/Q
              to u_mbist.op_last_q$_DFFE_PN0P_/D; 119 of 44148 endpoints miss
         fail setup/func/typ_1p20V_25C: -0.38914 ns, same path
   figures: setup_slack_ns=-6.3866 hold_slack_ns=0.003431

The recovery check, which failed by 1.235 ns in S33, passed in S34: the
reset leaves closed it. Hold passed by 3 ps. Setup failed worse than in
S33, on controller paths whose weak gates (``_0686_``, ``sg13g2_nand4_1``,
and ``_0700_``, ``sg13g2_nor4_1``) drive about 0.23 pF each after the third
pass: the third pass's repair had sized or taken out buffers that the
routed nets then needed. The timing passes of T10 reached -0.42, -0.42 and
-0.44 ns after repair, while their routed results timed -3.91, -1.48 and
-4.76 ns on the scaled extraction, and the round found -6.82 ns on
sign-off's parasitics of the draft and left -0.71 ns after its repair.

``make eco-wiring`` on T10's final DEF with S34's report:

.. code-block:: text

   1.0 nets                                 114114
     removed                                   620
     connections changed                       874  (874 of them rewired)
       only gained connections                 472  (182 of them kept every 1.0 run and via)
     same connections, wiring changed            3  (0 clock nets)
     same connections, same wiring          112617
   ECO nets                                 116568
     new                                      3074
   Release list eco/released_nets.txt: 3 nets, 3 of them changed wiring
   eco_wiring: PASS, every 1.0 net with unchanged connections that changed wiring is released
   Sign-off nets_rerouted 4571; removed 620 + reconnected 874 + released 3 + new 3074 = 4571
   tests/cases/eco_wiring_moved_run.txt: fails as expected: eco_wiring: FAIL, 1 1.0 nets with
     unchanged connections changed wiring and are not released, among them _019487_

No clock net with unchanged connections was rewired (against 151 in 1.1).
The 874 reconnected 1.0 nets include the 95 reset-tree nets that took a
leaf and the clock nets that took a branch; 290 of the 472 that only gained
connections were still rerouted in part.

T11 keeps repair from moving cells and from taking buffers out in every
stage (``-skip_cell_moves -skip_buffer_removal -skip_placing_again``). Its
first pass reached -0.96 ns after repair (T10: -0.42 ns), and its held
route left one short on Metal2 between two new nets
(``u_mbist.reorder_bist_en[6]`` and a repair net) after three calls, which
stopped the stage. T11's change is not kept: the committed flow is that of
T10. Rebuilt from the committed files, from the insertion stage to the
finish with every stage run again, it gave T10's final DEF byte for byte
(SHA-256 1db79083...). The picture shows that database, with the ECO's
cells in red over the 1.0 layout (``scripts/eco_picture.py``).

.. image:: ../doc/images/mcb_eco_r26_t10.png
   :width: 400

T12 grouped the lanes in the placement's start points: a lane's registers
and the gates of its fail register's input cone (1,081 cells in 10 lanes)
reach only for each other, the read buffers, the 1.0 cells and the macros.
The compare gates of reorder lane 0 then stood within 50 um of its fail
register (y = 1.345 to 1.353 mm) instead of spread from 1.61 to 0.41 mm.
The controller's paths took their place: the route stage timed -4.78 ns
from ``busy_q`` to ``element_q[1]``, through weak gates driving 0.25 to
0.34 pF, and the second pass's routed input -6.05 ns, so T12 was stopped
and not kept. A trial placement that also kept the controller's cells to
each other could not hang the packet buffer capture registers' clock
branches (their parents' input nets had no room left even with groups of
5.6 mm), and was not run further.

The binding paths of these tries, with their causes:

* **The lanes' compare paths.** The placement's start points pull each
  lane's compare gates between the capture registers by the macro and the
  lane's fail register, which its readers (the controller and
  ``mbist_fail`` on the south edge) pull south. In T10 the compare chain of
  reorder lane 0 runs from y = 1.61 mm to y = 0.41 mm with 0.28 to 0.38 pF
  on single nets, and routed around the held wiring it timed -3.9 ns before
  repair. A start point that ignores the fail register's readers moved
  that register only from y = 0.50 to 0.64 mm in a trial placement (not
  kept), since the sticky OR and the lane's other gates still pull.
* **A 1.0 path that the ECO loads.** The bank's ``A_DOUT`` pins drive the
  1.0 capture register and the lane's read buffer. With the read buffer
  sized up to ``sg13g2_buf_16`` and its branch, the 1.0 path
  ``A_DOUT[40]`` to ``capture_data_q[40]`` timed -0.50 ns (T8); T9 and
  later keep the read buffers small.
* **Repair against held routing.** Repair sizes and buffers new nets on
  estimates; the held session routes them around the held wiring, longer,
  and a later pass's repair undid what the routed net needed. T11 tries
  repair that only adds and sizes.

6 What is open
==============

* The ECO's timing does not close with the 1.0 wiring held. Every try
  from T7 on left each pass's routed result 1 to 6 ns below what its repair
  had reached, because the nets that repair changes are routed around the
  held wiring, longer than its estimate. The next steps are a placement
  that keeps both the lanes (T12) and the controller compact with room for
  their clock branches, a repair that sees the held detours (or rounds on
  sign-off's parasitics only, one draft each), and electrical repair of the
  long controller nets.
* Release 1.2 was not built from a clean clone, and none of its release
  items (offset table, clock figures, IR drop on both activities, hand-off
  views and their check, recorded figures, release notes) was redone.
* ``make eco-timing-gap`` was seen to stop on a release-list net without a
  path before tie-driven nets were allowed; no damaged case of its own is
  committed.
* Shut cells still move up to 150 um after repair, which the next pass must
  mend.
* The reset leaves change the connections of 95 1.0 reset-tree nets; their
  effect on 1.0 recovery slack was only judged by sign-off's recovery items
  (passed in S34), not traced path by path.
