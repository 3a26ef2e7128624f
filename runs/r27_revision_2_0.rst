=========================================================
R27 Revision 2.0: the BIST in the RTL, gap timer, layout
=========================================================

1 Aim and result
================

Revision 2.0 lays the block out again from RTL that holds the memory BIST of
revision 1.1 and a mended gap timer, in one run of the flow, in place of the
1.0 database with an ECO. R27 covers the bench cases of the gap timer, the
tries of the layout and the sign-off run S35 of the final flow.
``make signoff`` rebuilt the final flow's layout at commit e877f22 and gave
SIGNOFF PASS (S35), and every project check passed with its damaged cases.

2 Gap timer
===========

Rule 2 of the Interface Specification, section 8.3, counts the cycles since
the last advance in which E is empty and a later segment is held, and a
``GAP_TIMEOUT`` of 0 skips an empty E at once only when a later segment is
held (section 6.3). The resequencer took its term for the next cycle from
any valid scoreboard entry and any data descriptor in a carrier's check
stage. The scoreboard term still held entry E in the cycle that issued it,
and the check-stage term held late descriptors and the one numbered E. The
term now comes from valid entries other than E (and other than E+1 in a
cycle that advances) and from check-stage descriptors above E (or above
E+1), all from registers, so that nothing new enters the one-cycle advance
of E. Synthesis went from 91,954 to 92,586 cells.

The bench's gap cases run at the end of ``+test=loss`` and alone as
``+test=gap_rules`` (sign-off runs at most twelve bench runs, and the list
had twelve). They cover the two inputs at ``GAP_TIMEOUT`` 0, five late
segments during a gap at ``GAP_TIMEOUT`` 16, compared with the same gap
without them, and an idle spell after the last held segment is issued,
compared with one that follows markers only. On the RTL before the mend
(commit 4253b84) the quick simulator printed the lines below. The last case
printed a further line, ``E + 1 out 41 cycles after its last word when E - 1
was issued, 42 when markers set E``.

.. code-block:: text

   ERROR GAP_TIMEOUT 0, E + 2 after 390 idle cycles: packet 1 (37 bytes) did not come out
   ERROR GAP_TIMEOUT 0, E + 2 after 390 idle cycles: counter 0024 moved by 1 (0 to 1), expected 0
   ERROR GAP_TIMEOUT 0, E + 2 after 390 idle cycles: counter 0032 moved by 3 (0 to 3), expected 1
   ERROR GAP_TIMEOUT 0, late E - 3 and E 282 cycles later: packet 0 (57 bytes) did not come out
   ERROR GAP_TIMEOUT 0, late E - 3 and E 282 cycles later: counter 0014 moved by 1 (0 to 1), expected 0
   ERROR GAP_TIMEOUT 0, late E - 3 and E 282 cycles later: counter 0032 moved by 2 (0 to 2), expected 0
   ERROR GAP_TIMEOUT 16: five late segments moved the skip of E by 5 cycles (37 against 42)
   BENCH FAIL 7 errors in test gap_rules

Counter 0032 is SKIPS, 0024 the late count of carrier 2 and 0014 that of
carrier 0. On the mended RTL ``+test=gap_rules`` passes with seeds 1 to 3
and ``+test=loss`` with seed 1 in the quick simulator, and every bench run
passes in S35. The cases compare two runs for their timing and check
only a floor of 16 cycles, use ``GAP_TIMEOUT`` 0 and 16 alone, fixed
carriers, one phase of the receiver clocks and no index or lap wrap.

3 Layout tries
==============

Each try is a whole run of ``make finish``, which takes about six minutes.
The tries are listed below. Slacks are the router's, at the slow corner,
unless a sign-off run is named.

====  ==============================================  ===========================================  ===========================
Try   Change                                          Result                                       Decision
====  ==============================================  ===========================================  ===========================
T1    BIST merged, gap timer not yet mended;          Final setup +0.210 ns, hold +0.060 ns.       Method holds; go on with
      placement plans the macro inputs at +0.5 ns     Sign-off with ``--only`` (16 timing,         the mended RTL
                                                      layout and logic checks) all passed,
                                                      setup +0.217 ns, hold +0.062 ns
T2    Gap timer mended; placement plans every         Route stage hold -0.030 ns on the packet     Raise the tree stage's
      offset at the tree's value (+0.7 ns)            buffer's write-data pins (``A_DIN[20]`` of   hold margin
                                                      bank 0), so the route check failed; the
                                                      ECO stage met +0.070 ns with 999 hold
                                                      buffers
T3    Hold margin 0.10 ns in the tree and ECO         Route stage hold +0.069 ns (slow), +0.041    Keep 0.10 ns at the tree,
      stages                                          ns (fast), route check passes; the ECO       not in the ECO stage
                                                      stage added 2,917 hold buffers, 1.25% of
                                                      the cell area
T4    ECO stage repairs hold to 0.05 ns               ECO stage added 506 hold buffers, router's   Final flow; S35
      (``routed_hold_margin``)                        hold +0.080 ns, setup +0.200 ns
====  ==============================================  ===========================================  ===========================

The hold loss of T2 lies on the paths into the macros' write-data pins,
which the +0.7 ns offset and one delay cell cover by a few tens of ps
(Ljutomer-MCB specification, section 5.2). The estimate at global routing
gave +0.04 ns there and the extracted routed design -0.03 ns. Two
``make signoff`` runs on T2 and T3 were stopped once their project checks
had shown the faults above and those of section 5, and are not counted.

4 Sign-off S35
==============

S35 is ``make signoff SIGNOFF_ARGS="-j 8 --record"`` in the working
checkout at commit e877f22, whose changes against that commit were
documents only. It rebuilt the layout from nothing, ran the sign-off command
with ``--record``, which wrote its figures to ``runs/signoff.csv``, and ran
every project check. It ended with exit 0. The command's main lines are
below.

.. code-block:: text

   PASS  bench        19 of 19 items passed, 183 s
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  slack        39 of 39 items passed, 370 s
   PASS  power        7 of 7 items passed, 646 s
   PASS  gatesim      24 of 24 items passed, 821 s
   PASS  lvs          11 of 11 items passed, 988 s
   PASS  ir           2 of 2 items passed, 1066 s
   PASS  mutants      2 of 2 items passed, 1561 s
   PASS  drc          3 of 3 items passed, 3490 s
   figures: bench_egress_mbps=2326 synth_cells=92576 die_area_um2=5.9286e+06 core_area_um2=5.6316e+06 cell_area_um2=2.2289e+06 wire_length_um=8.4121e+06 power_mw=80.006 period_ns=7.692 setup_slack_ns=0.2375 hold_slack_ns=0.06364 timed_endpoints=1.0478e+05 exceptions=22 excepted_endpoints=17286 max_delays_ns=52.692
   SIGNOFF PASS mcb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path runs from ``onehot_q[259]`` of the resequencer to its
wait register (+0.238 ns, func, slow corner). The worst hold path is a scan
path between two scoreboard entries at the fast corner (+0.064 ns), and at
the slow corner a reorder macro's write data (+0.241 ns). The table below
compares the main figures with those of the 1.1 ECO (S29).

===================================  ==============  ==============
Figure                               1.1 ECO (S29)   2.0 (S35)
===================================  ==============  ==============
Setup slack, slow corner             +0.053 ns       +0.238 ns
Hold slack                           +0.021 ns       +0.064 ns
Cells after synthesis                91,944          92,576
Cell area                            2,242,830 um2   2,228,940 um2
Wire length                          8.86 m          8.41 m
Power, workload, typical corner      84.0 mW         80.0 mW
Static IR drop, worse rail           0.24%           0.21%
Hold buffers, share of cell area     0.348%          0.438%
===================================  ==============  ==============

The mutant draw caught 26 of 30 over all modules and 19 of 20 in control
logic. Its survivors are 11 (bit 1 of a packet buffer pin address), 13 (the
segmenter's queue room stuck at 1), 17 (the first stage of a receiver reset
synchronizer stuck at 1), 18 (a synchronizer's second stage never reset)
and 98 (the transmitter's flush clear stuck at 1). Coverage reached 99.2% of
lines and 98.5% of branches. The bench's twelve runs stayed within
sign-off's 40 s.

5 Project checks
================

The first ``make signoff`` on T2 also found two project checks out of date
for a block with the BIST in its RTL: the floorplan check counted 343 signal
ports and placed no ``mbist_*`` pin, and the size runs compiled the kit's
SRAM models, which lack the fault package that the bench imports. Both were
brought to the block as it is. In S35 every project check passed with each of its damaged cases:
the size runs at 64 and 320 entries, the four-state reset check, the scan
flush of all 16 chains, the floorplan, route, clock, hold-buffer, offset and
supply feed checks, the record folders, the offset table and the timing
record on sign-off's parasitics, the counter crossings, and the power and
IR drop of the first BIST run (108.5 mW, 0.43% on VSS, an estimate).
``make check-handoff`` then read back the views of the S35 database
(Ljutomer-MCB Hand-off Views, section 6.1).

6 Not run or open
=================

* The gap cases compare timing between two runs and check a floor of 16
  cycles only (section 2).
* The router's setup is up to 0.424 ns more optimistic than sign-off on the
  paths out of E, and the flow repairs setup to 0.00 ns. S35 met setup with
  +0.238 ns (timing record, section 4).
* R27 did not rebuild the layout from a clean clone with the release bars.
  The release run R28 did.
* DRC does not check metal density, and CI builds the layout only through
  detailed routing.
