===========================================================
R10 Closure: locked outline, strap-end feed and sign-off S6
===========================================================

1 Runs
======

The outline of RTL freeze joined the locked limits as a goal, with
``die_area_um2`` at most 5,929,000 um2. R10 is ``make finish`` of commit
0487276 on a fresh build folder. T1 is the sign-off command limited to the
placement, grid, parasitics, corners, slack, clocks, electrical, power, IR
and goals checks on R10's database, with the supply fed at the strap ends.
S6 is ``make signoff`` from a clean clone of commit 6fb1b04, which rebuilt
every stage, ran the sign-off command in full with ``--record`` and then the
project's own checks. S7 is ``signoff run signoff/mcb.toml --release`` in the
same clone, on the same database.

No RTL, constraint or layout script changed between R08 (commit 1f27eb9) and
6fb1b04. R10 and S6 wrote a final DEF with the same SHA-256 as each other,
and their flow figures equal those of R08.

=======================  ====================  ====================
Figure                   R08 (1f27eb9)         R10 and S6
=======================  ====================  ====================
Setup, routed            +0.270 ns             +0.270 ns
Hold, after the ECO      +0.080 ns             +0.080 ns
Limit violations         0                     0
Synthesized cells        91,036                91,036
=======================  ====================  ====================

2 Supply feed
=============

Sign-off fed each supply net over the whole length of its TopMetal2 block
pins in S5. The Ljutomer-MCB Integration Notes, section 6, have the chip join
each strap at its east and west ends only, so the signed-off drop rested on
a feed that the notes do not promise. ``scripts/power_sources.tcl`` now
reads the straps from the power grid and writes a feed point at each end of
each strap into ``signoff/mcb_power.toml``, which the sign-off configuration
includes: 40 points on VDD and 38 on VSS. T1 reported the lines below.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 671 s
           note: static, with ideal supplies: VDD at the 40 points of
           power.sources; VSS at the 38 points of power.sources
   drop/VDD  0.18642 % (at most 3), 2.24 mV at clkbuf_leaf_499_clk_core
   drop/VSS  0.21283 % (at most 3), 2.55 mV at clkbuf_5_11_0_clk_core

=============  ======================  ======================  ==============
Rail           Whole straps (S5)       Strap ends (T1)         Block's share
=============  ======================  ======================  ==============
VDD            0.07%                   0.19%                   1%
VSS            0.08%                   0.21%                   1%
=============  ======================  ======================  ==============

The Ljutomer-MCB Block Specification, section 9, now shares the 3% of the
requirements between the levels: 1% for the block from its strap ends and
2% for the chip's grid up to them. The drop is estimated with the typical
corner and the SRAM power of their Liberty views. ``make
check-power-sources`` compares the committed points with the grid and fails
on a copy with one point moved.

3 Outline goal
==============

T1 judged the new goal: ``die_area_um2`` = 5,928,573.8 um2 (2981.76 x
1988.28 um) against at most 5,929,000. Its goals check ended in an error
only because the run left out the bench, whose figure another goal needs.
S6 judged both goals in full.

4 Offset table with sign-off's parasitics
=========================================

The offset table was timed with the router's own extraction until now. It
is now timed with the parasitics of the sign-off run (``make offset-table``),
so that its slacks agree with sign-off's. With those parasitics one register
of ``reorder3_capture`` has a built offset of +0.286 ns, 0.114 ns below its
plan of +0.4 ns, where the tolerance is 0.10 ns. With the router's
extraction the same register lies at +0.314 ns, within the tolerance, and
``make check-timing`` passes. The tolerance bounds how far routing moves an
offset, so it stays judged on the router's extraction, and the table lists
the group that falls further below its plan with sign-off's parasitics. The
reorder read path that the offset serves has +0.289 ns of setup slack at
sign-off.

The table now also lists the expected-sequence register E, which takes no
offset, with the setup slack of its loop (+1.010 ns), of the paths into it
(+1.055 ns) and of the paths out of it (+0.204 ns, the design's worst path).

5 Timing record
===============

``runs/timing_record.rst`` is written by ``make timing-record`` from the
sign-off run's reports and the routed database. Its correlation section
shows the router's own timing up to 0.385 ns more optimistic than sign-off on
the paths out of E, because sign-off scales the nominal extraction rules by
1.12 at the slow corner. The ECO stage repairs setup to a margin of 0.00 ns
and hold to 0.05 ns. Hold is covered (largest gap +0.034 ns), but a next
layout needs a setup margin of 0.40 ns in the flow to stay at or above zero
at sign-off. The margin was not changed for this layout, which meets
sign-off with +0.205 ns.

6 S6 and S7
===========

S6 ran from a clean clone of commit 6fb1b04 with an empty home folder, from
00:10 UTC for 83 minutes. The layout rebuilt in 8 minutes, the sign-off
command took 62 minutes (DRC with the deck's extra rules 3712 s), and the
project's own checks followed. Its main lines are below.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 334 s
   PASS  ir           2 of 2 items passed, 933 s
   PASS  lvs          11 of 11 items passed, 1159 s
   PASS  mutants      2 of 2 items passed, 1432 s
   PASS  drc          3 of 3 items passed, 3712 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_egress_mbps=2326 synth_cells=91026 die_area_um2=5.9286e+06
   ... power_mw=78.413 period_ns=7.692 setup_slack_ns=0.20503
   hold_slack_ns=0.045518 ...
   SIGNOFF PASS mcb: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

``--record`` left ``runs/signoff.csv`` unchanged, since every recorded figure
equals that of S5. The goals check judged the outline (5,928,574 um2 against
at most 5,929,000) and the throughput (2326 Mb/s against at least 2000). The
IR items equal T1's. The own checks that followed all passed: the wrap cases
at 64 and 320 entries, the four-state check, the scan shift of 16 chains,
the floorplan, route, clock, hold-buffer (0.298%), offset and feed-point
checks with their damaged cases, the offset table with S6's parasitics and
the timing record. ``make signoff`` exited 0.

S7 ran ``signoff run signoff/mcb.toml --release`` in the same clone, beside
the own checks, and gave SIGNOFF PASS with 30 checks passed, among them the
record (16 of 16 figures within 2% of ``runs/signoff.csv``). In a release
over 10,000 cells the command runs DRC without the deck's extra rules and
does not check density. S6 ran them, on the same GDS.

``make check-handoff`` then ran in the clone on the views of the same
database. It gave the results of ``doc/handoff.rst``, section 5, item for
item, with the clock-to-output arcs at zero external load failing at the
slow and typical corners, and each of the 23 damaged cases failing on its
item. The make target exited non-zero on that miss.

The same commit passed ``.ci/run`` in another clean clone with an empty home
folder: ``ci: 7 passed, 0 failed``.

=======================  ===================  ===================
Figure                   S5 (R08)             S6 (R10)
=======================  ===================  ===================
Setup slack              +0.205 ns            +0.205 ns
Hold slack               +0.046 ns            +0.046 ns
IR drop, VDD / VSS       0.07% / 0.08%        0.19% / 0.21%
Feed                     whole straps         strap ends
Power, typical           78.4 mW              78.4 mW
Die area                 not a goal           5,928,574 um2
Checks passed            29                   29, and 30 in S7
=======================  ===================  ===================

7 Not checked
=============

The typical corner is left out of the timing record. The offset table's
tolerance is not judged with sign-off's parasitics. The hand-off read-back
fails on the clock-to-output arcs at zero external load (Ljutomer-MCB
Hand-off Views, section 5).
