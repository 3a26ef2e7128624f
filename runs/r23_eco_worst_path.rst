=====================================================
R23 Revision 1.1: the ECO's worst setup path
=====================================================

1 Runs
======

The worst setup path of the ECO database runs from
``u_demapper.u_resequencer.onehot_q[160]`` to ``wait_arrival_q[6]`` in the
func mode at the slow corner. It has +0.053 ns in S29 against +0.205 ns in
S30, the 1.0 sign-off of the same ``make signoff`` (R21). R23 compares the
path in the two runs' setup reports, times it again in the router's timer
with each run's own slow-corner parasitics (``make eco-path``), and compares
the NETS sections of the two final DEFs net by net (``make eco-wiring``).
Both targets read the databases, parasitics and DEFs of the R21 build where
they stand, and neither changes the layout.

The router's session gave +0.2045 ns on the 1.0 database and +0.0523 ns on
the ECO, 0.5 ps under sign-off's figures. It reads the flow's final
databases and the kit's SRAM Liberty views, while sign-off reads its own
export of the DEF and its own copy of the single-port view.

2 The path, stage by stage
==========================

Every cell and net of the path is a 1.0 object, and no pin was added to any
of its nets. The table below gives each stage of sign-off's report in S30
and S29. A stage's delay is that of its cell with the wire ahead of it, and
the load is the capacitance on its output. The last column is the stage's
effect on the slack. Stages that moved by less than 1 ps are left out, and
the report's four-digit figures add up to within 0.2 ps.

=========================================  ==========  =============  =============  =============  =========
Stage                                      Cell        Load fF        Slew ns        Delay ns       Slack
                                                       (1.0, ECO)     (1.0, ECO)     (1.0, ECO)     (ns)
=========================================  ==========  =============  =============  =============  =========
Launch clock at ``CLK``                    tree        n/a            0.070, 0.070   2.379, 2.395   -0.0162
``onehot_q[160]/Q`` to ``rebuffer7953``    4 cells     unchanged      unchanged      1.353, 1.353   0.0000
``rebuffer27798/X``                        buf_1       108.7, 111.4   0.561, 0.575   0.582, 0.592   -0.0099
``rebuffer27799/X``                        buf_1       44.5, 49.3     0.238, 0.262   0.449, 0.471   -0.0216
``_089111_/Y``                             a22oi_1     4.3, 4.3       0.128, 0.136   0.206, 0.214   -0.0075
``_089115_/Y``                             nand4_1     105.6, 112.5   1.893, 2.014   1.558, 1.654   -0.0957
``remap40262/Y``                           nor4_1      19.8, 19.4     0.855, 0.873   1.014, 1.025   -0.0106
``rebuffer26085/X``                        buf_2       105.4, 105.5   0.346, 0.346   0.588, 0.592   -0.0037
``rebuffer13714/X``                        buf_2       30.4, 30.4     0.116, 0.116   0.280, 0.281   -0.0010
Capture clock at ``CLK``                   tree        n/a            0.068, 0.068   9.831, 9.844   +0.0133
Reconvergence pessimism                    n/a         n/a            n/a            0.095, 0.096   +0.0010
Slack                                                                                0.205, 0.053   -0.1523
=========================================  ==========  =============  =============  =============  =========

The data path is 0.150 ns slower. The clock costs 0.002 ns, since both ends
arrive later by about the same amount, with the added loads of the ECO's
clock branches on the shared tree. The loss in the data path falls in two
places:

* 0.111 ns at ``_089115_`` (``sg13g2_nand4_1``) and the stages after it,
  because its output net ``_019487_`` grew by 6.9 fF. This weak gate on a
  450 um net with a 1.9 ns edge loses about 14 ps for each fF.
* 0.039 ns at ``rebuffer27798`` and ``rebuffer27799`` (``sg13g2_buf_1``),
  whose output nets ``net27798`` and ``net27799`` grew by 2.7 and 4.8 fF,
  and at ``_089111_``, which takes the slower edge.

The router's session splits each load into pin and wire capacitance. The pin
capacitance of every net on the path is the same in both runs, so the whole
change is in the wires, as the table below shows (``make eco-path``).

==============  =============  ===============  ===============  ================
Net             Driver         Wire fF, 1.0     Wire fF, ECO     Wire delay, ps
==============  =============  ===============  ===============  ================
``net27798``    rebuffer27798  92.11            94.81            22.7 to 23.5
``net27799``    rebuffer27799  27.87            32.70            6.1 to 6.8
``_019487_``    _089115_       102.84           109.71           33.3 to 35.5
``_019493_``    remap40262     17.31            16.93            2.5 to 2.5
``net26085``    rebuffer26085  102.47           102.59           34.6 to 34.7
==============  =============  ===============  ===============  ================

3 Cause
=======

The ECO rerouted ``_019487_``, although its connections did not change. Its
length is nearly the same (449.0 um in 1.0 and 447.4 um in the ECO, on
Metal2 to Metal5), but 21 of its 50 runs were redrawn. One Metal5 run,
44.8 um long at y = 1183.14 um in 1.0, now lies at y = 1181.88 um over
56.9 um. That is the one free track between the clock net
``clknet_0__001060_`` (0.42 um above) and the nets ``clknet_0__000848_``
and ``_060077_`` (0.42 um below), which were two and four tracks from the
1.0 run. The D_NET sections of the two slow-corner SPEF files give the
coupling of ``_019487_`` below.

==========================  ============  ============  ==========================
Neighbour                   1.0 (fF)      ECO (fF)      Its own wiring in the ECO
==========================  ============  ============  ==========================
``clknet_0__001060_``       0.00          7.14          rerouted (timing, round)
``clknet_0__000848_``       0.00          3.80          rerouted (route stage)
``_060077_``                0.00          3.09          rerouted (route stage)
Two new BIST nets           0.00          2.23          new
Other nets                  63.36         59.69         mixed
All coupling                63.36         75.95
To ground                   39.48         33.77
Total                       102.84        109.71
==========================  ============  ============  ==========================

The move took place in the ECO's route stage (``7_5_route``), and the later
stages left the net as it was. The three neighbours were rerouted
elsewhere, but their runs beside ``_019487_`` lie where they lay in 1.0.

``net27798`` kept its 1.0 wiring run for run. The new lane net
``u_mbist.read_reorder2_0`` runs 0.415 um from it on Metal4 for 26.9 um and
adds 3.5 fF. ``net27799`` was rerouted in the route stage (136.3 um to
141.8 um, 16 to 22 vias), and the new lane net ``u_mbist.read_reorder2_43``
runs one track from it on Metal2 for 37 um and adds 3.2 fF. The 1.0 net
``u_demapper.u_reader.capture_q[2][2]``, whose connections the ECO changed,
adds 1.6 fF.

The ECO's route, timing and round stages each ran an incremental global
route, and each left overflow (2,700, 3,727 and 1,684 in their logs). The
router then rerouted the touched nets together with the nets around the
congestion, and the detailed router moved neighbours as it went. In the
route stage, 377 of the 528 congested places of ``7_5_congestion.rpt`` name
new lane read nets, and 27 lie in the box of ``_019487_``'s wiring, where
they name the ``reorder2`` lane's read nets and the reconnected
``capture_q[2]`` nets.

The route stage routes without layer adjustments, because the full route's
adjustments moved 1.0 nets around every new net in R16. The timing stage
and the round still set the full route's adjustments (Metal2 0.65, Metal3
0.5, Metal4 and Metal5 0.15) before their own incremental route, and the
count of rerouted 1.0 nets rose in each of them (section 4).

The guard of ``eco/flow/guard.tcl`` holds the free tracks within two pitches
of each sensitive net on Metal3 to Metal5 while new nets are routed. It does
not hold the sensitive net's own wires or its neighbours, and it covers
neither Metal2 nor a net whose edge is under 0.4 ns (``net27799`` has
0.26 ns).

4 Rerouted 1.0 nets
===================

``scripts/eco_wiring.py`` reads the NETS sections of both DEFs and compares
each 1.0 net by its connections and by the runs that its wires cover on each
layer and track, with its vias and patches. The order of the wires and the
points at which the router split a run do not count. The counts below are
for the final DEFs of the R21 build (``make eco-wiring``).

=============================================  ===========  ===========
Class                                          Nets         Clock nets
=============================================  ===========  ===========
1.0 nets                                       114,114      4,743
Removed (tie nets of the BIST pins)            620          0
Connections changed, all of them rewired       826          30
Same connections, wiring changed               2,149        151
Same connections, runs changed                 2,132        147
Same connections, vias or patches only         17           4
Same connections, same wiring                  110,519      4,562
New nets of the ECO                            2,520        n/a
=============================================  ===========  ===========

The table below gives the wire length of the 2,149 rerouted nets by layer.
The 826 reconnected nets grew by 3,920 um, and the new nets hold
651,734 um.

=========  ============  ============  ==========
Layer      1.0 (um)      ECO (um)      Change
=========  ============  ============  ==========
Metal2     112,497       112,654       +157
Metal3     134,516       138,075       +3,560
Metal4     202,419       204,021       +1,603
Metal5     211,864       210,525       -1,339
All        661,296       665,275       +3,980
=========  ============  ============  ==========

Sign-off's figure ``nets_rerouted`` stands under ``checks.frozen.figures``
in the ECO's ``report.json`` (S29), with no goal. The command's help names
the figure but does not define it. Its 6,115 is exactly the sum of the
removed, reconnected, rerouted and new nets above (620 + 826 + 2,149 +
2,520), which suggests that it counts every net whose wiring differs by
name between the start DEF and the final DEF, new nets included. Of these,
2,149 are 1.0 nets that the ECO did not need to touch. A comparison of the
wires as written, without joining split runs, gives 15 more (2,164).

The same query on the ECO's stage DEFs gives 1,746 rerouted 1.0 nets with
unchanged connections after the route stage, 2,006 after the timing stage
and 2,149 after the round. The earlier count of about 1,900 (1,899, R17) was
made on a build before the guard and the round, and by its description it
counted the same class.

5 What a next ECO must hold
===========================

To keep the 1.0 wiring, a next ECO must leave every 1.0 net whose
connections do not change exactly as routed: 112,668 nets in this ECO,
among them 4,713 of the 4,743 1.0 clock nets. Only the new nets and the
reconnected 1.0 nets may be routed. The points below follow.

* The timing stage and the round must route without the full route's layer
  adjustments, as the route stage does.
* The incremental route must not reroute other nets around its overflow.
  The held nets must be wiring that the router cannot rip up, for example
  by routing the changed nets in a separate session in which every held net
  stands as fixed special wiring, and by copying their wires back.
* The new nets must then find room on free tracks alone. In the route stage
  most of the congestion lay on the lane read nets, whose registers stand
  up to 0.5 mm from their macros (R16, section 3), so the lanes need fewer
  wires through the congested places or registers nearer their macros.
* The nets of the path must keep their 1.0 neighbours: ``_019487_`` its
  Metal5 track, and ``net27798`` and ``net27799`` a free track beside their
  1.0 runs. The guard must then also cover Metal2 and nets with an edge
  under 0.4 ns on paths under its slack.
* ``make eco-wiring`` must show no rerouted net with unchanged connections,
  or only a listed set with its reason.

6 Not traced and not run
========================

* The logs give counts only, so whether ``_019487_`` was moved by the
  global reroute or by the detailed router is not known. Whether
  ``net27798`` was one of the guard's sensitive nets is not known either.
  Its 0.56 ns edge at sign-off would make it one, yet a new wire runs
  0.415 um from it on Metal4.
* How much of the rise from 1,746 to 2,149 rerouted nets comes from the
  layer adjustments of the timing stage and the round was not measured.
* The 0.016 ns of later launch clock and 0.013 ns of later capture clock
  were read from the reports' loads only and were not traced to each new
  branch on the tree.
* Sign-off counts coupling capacitance as capacitance to ground. The path
  now has a clock net beside a net with a 2.0 ns edge, and no crosstalk
  analysis was run.
* The coupling figures of section 3 and the congested places were read by
  hand from the SPEF files and the congestion reports. No committed script
  makes them.
* No layout was changed, and no sign-off run was made in R23. The way of
  holding the 1.0 wiring in section 5 was not tried.
