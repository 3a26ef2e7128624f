===========================
Ljutomer-MCB Release Notes
===========================

1 Releases
==========

Ljutomer-MCB is released as commits of the project's main branch. Each
release below was rebuilt from a clean clone of its commit with an empty home
folder and signed off by the machine's sign-off command. Releases 1.0 and
1.0.1 share one layout. Release 1.1 adds a memory BIST as an ECO on that
layout, and release 1.1.1 changes only the documents and the bench, so its
two layouts are those of 1.1. Release 2.0 merges the BIST into the RTL and
lays the block out again in one run.

The releases are listed below, newest first.

=========  ===================  ===================================================  =============================
Release    Commit               Change                                               Deciding runs
=========  ===================  ===================================================  =============================
2.0        cde09cb              Memory BIST in the RTL, one layout of the whole      S35, S36, R27, R28
                                block from it, gap timer mended
1.1.1      5553783              Specification brought to the resequencer and         S31, S32, R22 to R25
                                restart behaviour, the differential-delay bound
                                counted in segments, new bench cases
1.1        de0f573              Memory BIST of the ten SRAM macros, as an ECO on     S29, S30, R21
                                the 1.0 database
1.0.1      69b1df7              Hand-off read-back, counter bound from a port        S8, S9, R11
                                event, records without machine folders
1.0        6fb1b04              First release                                        S6, S7, R10
=========  ===================  ===================================================  =============================

The sign-off figures of each release are those of its runs. Figures of one
release are never carried over to another unless its runs repeated them, as
said in each section.

2 Release 2.0
=============

2.1 Changes
-----------

Release 2.0 is commit cde09cb. It builds the memory BIST of revision 1.1
into the RTL and lays the whole block out again from that RTL. The changes
since release 1.1.1 are listed below.

* The BIST is part of the RTL, the bench, the constraints and the file list
  (``eco/mbist.patch`` applied to ``rtl/``, ``tb/``, ``constraints/`` and
  ``design.json``). Its function, ports and run are those of revision 1.1
  (Interface Specification, section 12).
* ``make finish`` lays the whole block out in one run of the 1.0 flow, in
  ``build/mcb``. The outline, the macro placement and the pins of the other
  ports are those of 1.0 (plan, section 11.11).
* ``mbist_start``, ``mbist_done`` and ``mbist_fail[9:0]`` are placed on the
  south edge beside the test ports and take the switch side's budgets of
  3.1 ns in both modes.
* The BIST registers are in the scan chains like every other register, since
  the scan stage takes every ``clk_core`` register.
* Placement plans every clock offset at the value that the clock tree builds,
  from one table of offsets. The macro inputs are planned at +0.7 ns, where
  placement planned +0.5 ns before.
* The resequencer's gap timer counts only segments above E. It no longer
  counts the entry issued in the same cycle, a late descriptor or one
  numbered E. At ``GAP_TIMEOUT`` 0 an empty E with nothing later held was
  skipped once the last held segment had gone out or a late segment
  arrived. At other timeouts each late segment, and the issue of the last
  held segment, brought the skip a cycle earlier. Neither happens now. New bench cases at ``GAP_TIMEOUT`` 0 and 16
  run at the end of ``+test=loss`` and alone as ``+test=gap_rules``, which
  is outside sign-off's twelve runs.
* ``make handoff`` builds the views from ``build/mcb``, and ``make
  check-handoff`` compares them with the RTL top, samples the BIST ports in
  the arc comparison and runs all 26 damaged cases. ``make handoff-1.0`` and
  ``make check-handoff-1.0`` are removed.
* ``make ir-bist`` gives the BIST run's IR drop on the final database.
* ``signoff/mcb.toml`` names the BIST ports and the bench's own SRAM models,
  and the quick bench compiles the same models, so it runs ``+test=mbist``.
  ``signoff/mcb_eco.toml`` belongs to the ECO and is outside the build.
* The ECO's files stay in ``eco/``, outside the build and CI, and the notes
  there name the commits at which they run (5553783 for release 1.1.1,
  66ea57f for the attempt below).
* The Interface Specification corrects statements in sections 3.2, 7.3 and
  7.4 and states nine missing rules in sections 6.1, 6.2, 6.4, 7.2 and 7.3.

The main branch also holds an attempt to redo the ECO with the 1.0 wiring
held (plan, section 11.10), up to commit 66ea57f. Its timing did not close,
and it was not released.

2.2 Release runs
----------------

The runs of release 2.0 are listed below. Run S35 is ``make signoff`` with
``--record`` at commit e877f22, and R27 its project checks
(``runs/r27_revision_2_0.rst``). S36 is ``make signoff`` with the release
bars from a clean clone of cde09cb, with an empty home folder, and R28 its
project checks (``runs/r28_release_2_0.rst``).

==============================================  ================================================  ======
Check                                           Result                                            Run
==============================================  ================================================  ======
``make signoff``: layout rebuilt, sign-off      SIGNOFF PASS, 29 checks, 4 not applicable         S35
``make signoff``: the project's own checks      all passed with their damaged cases, exit 0       R27
Sign-off from a clean clone with the release    SIGNOFF PASS, 29 checks, record 16 of 16,         S36
bars                                            final DEF equal to that of S35
Project checks of the release run               all passed, exit 0                                R28
``make check-handoff`` on the S35 database      Ljutomer-MCB Hand-off Views, section 6.1          R27
``.ci/run``, empty home folder                  8 passed, 0 failed (e877f22, 21 min; cde09cb,     CI
                                                22 min)
==============================================  ================================================  ======

2.3 Open points
---------------

* The two ``GAP_TIMEOUT`` 16 cases of the gap timer (five late segments
  while E is empty, and an idle spell after the last held segment is
  issued) compare the skip's timing between two runs and check only a floor
  of 16 cycles. A fault that moves the skip alike in both runs is not seen.
* The gap timer cases run only at ``GAP_TIMEOUT`` 0 and 16, with each
  segment on a fixed carrier, one phase of the receiver clock against
  ``clk_core``, and no index or lap wrap.
* ``+test=carrier`` still fails on seeds 9, 15 and 17 (sign-off runs seed 1),
  with the same errors before and after the gap timer change. The phase in
  which carrier 2 comes back sends traffic before the carrier has rejoined
  (``runs/r24_restart_rules.rst``, section 5).

3 Release 1.1.1
===============

3.1 Changes
-----------

Release 1.1.1 is commit 5553783. It changes the Ljutomer-MCB Interface
Specification, the plan, the Integration Notes, the design review and the
bench. The RTL, the constraints, the RTL of the ECO patch and every layout
script of 1.0 and 1.1 are those of release 1.1, so both final DEFs are those
of 1.1.

The changes are listed below.

* Section 8.7 states the reorder buffer bound as a number of segments of any
  length, and the DR7 phase of ``+test=reorder`` sets its delay from the
  segments that its own traffic puts on the fastest carrier (run R22).
* Section 8.3, rule 3, and the section 10 table state the carrier core's rule
  for a late delivery as a sign of life, and section 9 states the outage
  that numbers from before a core reset cause and the loss of a lower
  number that arrives after the first one. Each has a bench case (run R24).
* The worst setup path of the ECO database is compared stage by stage with
  1.0, and the 1.0 nets whose wiring the ECO changed are counted by
  ``make eco-wiring`` (run R23).
* The README is cut to the design, the current figures and the open items,
  and the release detail stands in this document.

3.2 Release runs
----------------

The release runs below were made from a clean clone of commit 5553783 with
an empty home folder, with the release bars on both sign-off runs
(``runs/r25_release_1_1_1.rst``).

==============================================  ==========================  ======
Release check                                   Result                      Run
==============================================  ==========================  ======
``make signoff``: ECO rebuilt, sign-off with    SIGNOFF PASS, 31 checks,    S31
the release bars                                record 16 of 16
``make signoff``: 1.0 rebuilt, sign-off with    SIGNOFF PASS, 30 checks,    S32
the release bars                                record 16 of 16
``make signoff``: the project's own checks      all passed, exit 0          R25
Final DEF of 1.0 against release 1.1, SHA-256   identical (7b2b0d45...)     S32
Final DEF of the ECO against release 1.1        identical (31cc592d...)     S31
``.ci/run``, empty home folder                  10 passed, 0 failed         CI
                                                (5553783, 29 min)
==============================================  ==========================  ======

Every sign-off figure of S31 and S32 equals that of S29 and S30, apart from
the bench's run time (R25, section 3). The bench changes no figure that
``runs/signoff.csv`` records.

4 Release 1.1
=============

4.1 Release runs
----------------

Release 1.1 is commit de0f573. It adds the memory BIST of section 4.2 as an ECO
on the release 1.0 database, whose cells and wires it leaves in place
(``cells_moved`` 0). The release runs below were made from a clean clone of
that commit with an empty home folder, with the release bars on both
sign-off runs (``runs/r21_signoff_1_1.rst``).

==============================================  ==========================  ======
Release check                                   Result                      Run
==============================================  ==========================  ======
``make signoff``: ECO rebuilt, sign-off with    SIGNOFF PASS, 31 checks,    S29
the release bars                                record 16 of 16
``make signoff``: 1.0 rebuilt, sign-off with    SIGNOFF PASS, 30 checks,    S30
the release bars                                record 16 of 16
``make signoff``: the project's own checks      all passed, exit 0          R21
Final DEF against release 1.0, SHA-256          identical (7b2b0d45...)     S30
Final DEF of the ECO, SHA-256                   31cc592d..., as in S28      S29
``make check-handoff`` on the ECO database      55 items passed, 26         R21
                                                damaged cases fail as
                                                expected
``.ci/run``, empty home folder                  10 passed, 0 failed         CI
                                                (4eb0c62, 20 min)
==============================================  ==========================  ======

The release bars run DRC without the deck's extra rules. Neither run checked
metal density, and the hand-off GDS had no DRC of its own.

4.2 Revision 1.1
----------------

Revision 1.1 adds a March C- memory BIST of the ten SRAM macros, with the
ports ``mbist_start``, ``mbist_done`` and ``mbist_fail[9:0]`` (Ljutomer-MCB
Interface Specification, section 12; plan, section 11; review rows RB1 to
RB8). It is made as an ECO on the routed 1.0 database. The 1.0 RTL,
constraints and flow stay as they are, and ``make finish`` still builds 1.0.
The change stands in ``eco/mbist.patch``, which make applies to a copy of the
RTL, bench, constraints and file list. Its sign-off configuration is
``signoff/mcb_eco.toml``, with a ``[frozen]`` table against the 1.0 final
DEF.

Two fixes of the layout stages and one of the patch led from S22 (R19) to the
release: ``active_q`` and ``mbist_done`` take the acceptance from
``accept_q`` a cycle later, the twelve port buffers are kept from repair and
start on their ports, and the start rule's cells are packed at one point with
the blocking gates beside their 1.0 cells (R21). The state of each step is
listed below, from S29 unless another run is named.

=========================================  ==========================================
Step                                       State
=========================================  ==========================================
Specification, plan and review rows        written; a run takes 10,245 cycles
RTL patch                                  written, 355 new registers under
                                           ``u_mbist``
Synthesis of the patched copy              every 1.0 port and register kept,
                                           620 tie cells removed and 384 turned
                                           over (``make eco-changes``, R21)
Layout ECO on the 1.0 database             ``cells_moved`` 0, 2,519 cells added,
                                           0 router violations, frozen table
                                           passed
BIST bench cases                           pass in sign-off's bench check, and at
                                           gate level on the ECO netlist
Coverage and mutants, patched design       coverage 99.2% of lines and 98.5% of
                                           branches; mutants 86.7% and 95.0% in
                                           control logic; survivors 11, 13, 17,
                                           18 and 98, as in R13
Equivalence, ECO netlist and patched RTL   passed
Scan flush of the ECO netlist              16 chains, 1,588 or 1,589 registers on
                                           each ``clk_core`` chain, passed (R21)
Four-state check after reset               passed on the patched RTL, with
                                           ``mbist_done`` and ``mbist_fail`` (R21)
Routing, DRC, LVS, IR drop                 passed; IR drop 0.24% (2.92 mV) and
                                           84.0 mW on the workload run
IR drop on the BIST run's activity         0.48% (5.80 mV) on VSS and 0.46% on
                                           VDD at 114.8 mW, limit 3% (``make
                                           eco-ir-bist`` with S29's parasitics,
                                           R21; an estimate)
Timing                                     39 of 39 items passed, setup
                                           +0.053 ns and hold +0.021 ns, both on
                                           1.0 paths; electrical 19 of 19
Clocks                                     34 of 34 items passed, clock slew
                                           57.3 ps; ``clk_core`` insertion
                                           2.724 ns, skew 0.247 ns, hold buffers
                                           0.348% (router's extraction), every
                                           offset group within its tolerance with
                                           S29's parasitics (``doc/offsets_eco.rst``)
Hand-off views                             built from the S29 database and read
                                           back beside S29, 55 items passed and
                                           all 26 damaged cases failed as
                                           expected (R21)
=========================================  ==========================================

The picture below shows the new cells in red over the 1.0 layout
(``make eco-picture``, database of S28 and S29). The bank lanes spread below
the packet buffer's pair channel, since the channel's free sites hold too few
runs for scan registers (R16, section 3).

.. image:: images/mcb_eco_layout.png

4.3 Open points of the ECO layout
---------------------------------

* The worst setup and hold paths of the ECO database are 1.0 paths. The
  setup path from ``u_resequencer.onehot_q[160]`` has +0.053 ns against
  +0.205 ns in 1.0, and its loss lies in three 1.0 nets whose wires gained
  capacitance (R23).
* The ECO's incremental global route also gives new routes to 1.0 nets that
  the ECO did not change: 2,149 of them by ``make eco-wiring``, within the
  6,115 nets that sign-off counts as rerouted in S29 (R23). The ``[frozen]``
  check compares placement, pins and the outline, and does not see wires.
* The clock report's offsets item does not see new input registers left out
  of their offset group, since no offset cell lies on their clock path. The
  damaged case that drops them fails on the ``clk_core`` skew item instead.
* The second repair round times the func mode only, and the shift mode is
  left to sign-off.
* CI does not build the ECO layout, which needs the 1.0 finish stages and a
  sign-off parasitics run. Metal density and DRC of the hand-off GDS are not
  checked.
* ``make -n signoff`` is not a dry run. Make runs every recipe line that calls
  make, and the sign-off command is on such a line.

4.4 BIST bench
--------------

The patched bench adds the run ``+test=mbist``, which runs the good cases and
then the fault cases (``+test=mbist_faults`` alone), since sign-off takes at
most twelve runs and the 1.0 bench has eleven. It keeps the 1.0 runs, with
``mbist_start`` and ``test_mode`` held low in them. In every run the bench
checks that ``mbist_done`` and ``mbist_fail`` keep their values at the accept
edge and are both low at the edge after it (Interface Specification,
section 12.2).

The good cases check a run (done exactly 10,245 cycles after the accepting
edge, every fail bit low), the start rules (after traffic, with a word offered
on ``m_axis`` or a modulator stream, in mid-packet, held across a reset, at the
earliest edge and one edge before, at the last edge before the first marker
and at the marker, with ``test_mode`` high in the start edge's cycle, and with
``test_mode`` high only in the cycle before), the blocked ports until the next
core reset with an egress word offered by the core during a run, a core reset
mid-run and the chip's sequence followed by traffic checked against the
reference model. They also send the first segment after a chip reset at the
first ``clk_rx0`` edge 1 us after the later release, with the receiver clocks
at 20 MHz, and that segment must come out whole.

The fault cases inject stuck bits into five macros in each of two runs, with
bridge and rise faults for the checkerboard and the downward elements, then a
coupling fault into one macro alone in each of ten runs, and check the exact
fail word, restarts without reset and a receiver reset mid-run. In every run
the macro models check that the BIST memory enables are low at the
``clk_core`` edge before and at the edge of each change of ``*_BIST_EN``, and
that port A of a reorder macro is never read and port B never written in BIST.
The bench checks that ``*_BIST_EN`` of every BIST port rose and fell once in
each completed run.

The first cases were each seen to fail on a wrong expectation, and 15
hand-made mutants of the BIST RTL were caught. The cases of the test_mode
starts, the egress word, the enable sequence, the port directions, the single
faulty macros, the segment after the restart and the clearing of
``mbist_done`` one edge after the accept edge were each seen to fail on a
broken variant of the patched sources (``tests/cases/mbist_*.patch``, each
applied with ``patch -p1`` to a scratch copy of ``build/eco/src``).

4.5 Open points of the BIST bench
---------------------------------

* The faults are injected through the project's own models of the two macros
  (``tb/mcb_sram_models.sv`` of the patch), which the ECO's sign-off names in
  place of the kit's models. They follow the kit's models' function as read
  from them, and only the bench runs have exercised them.
* The models skip a change of ``*_BIST_EN`` that a core reset makes between
  two ``clk_core`` edges, because the reset clears the lane registers at once.
  The macro pins around a core reset in mid-run are therefore not checked.
* The segment 1 us after the release is sent on ``dem0`` alone. The other
  carriers' restart is seen only through the traffic that follows later
  resets.
* The mutant draw of the patched design caught 26 of 30 over all modules and
  19 of 20 in control logic (R13). Its survivors 13, 17, 18 and 98 are 1.0's
  survivors 11, 15, 16 and 98. Survivor 11 inverts bit 1 of bank 0's address
  at every access through its functional pins. A sequential proof at the
  packet buffer, with the macros as boxes, shows that this is its only change
  there, and with the macros modelled the change reaches ``bank_data`` when
  the BIST pins read a word that the functional pins wrote. That no word
  passes between the two sets of pins in operation rests on reasoning only
  (R13, section 5).
* The good cases never start a run after a finished one without a core reset
  between, so only the fault cases, which restart eleven times, check the
  values that the accept edge keeps. After a run that the bench gave up on,
  the check at the next accept edge expects zero on both outputs.
* The quick runs (``make quick-bench``) compile the kit's macro models and
  cannot run the patched bench, which needs the project's own models. The
  patched bench runs in sign-off's bench check (``make eco-bench``).
* The scan shift bench leaves the twelve new ports unconnected, so
  ``mbist_start`` is unknown during the flush of the ECO's netlist. The flush
  passes through every chain all the same, and a capture from that pin is not
  part of it. The BIST cases run at gate level on the ECO's netlist in
  sign-off's gate-level check.

5 Release 1.0.1
===============

Release 1.0.1 is commit 69b1df7. It changes no RTL, no constraint and no
layout script, so its database is that of 1.0. Since 1.0 the hand-off
read-back times each chip load in a scene of its own and passes on every
item, the Ljutomer-MCB Interface Specification bounds the receiver counters
from a port event (section 6.4) and the bench checks that bound at 40 and
20 MHz, and the records name folders relative to the checkout
(``runs/r11_release_1_0_1.rst``). The release runs below were made from clean
clones of that commit with an empty home folder.

==============================================  ==========================  ======
Release check                                   Result                      Run
==============================================  ==========================  ======
``make signoff``: layout rebuilt, sign-off      SIGNOFF PASS, 29 checks     S8
``make signoff``: the project's own checks      all passed, exit 0          S8
Final DEF against release 1.0, SHA-256          identical (7b2b0d45...)     S8, S9
``signoff run ... --release``                   SIGNOFF PASS, 29 checks,    S9
                                                record 16 of 16
``make check-handoff``                          48 items passed, 23         R11
                                                damaged cases fail as
                                                expected
``.ci/run``, empty home folder                  8 passed, 0 failed          CI
==============================================  ==========================  ======

Every sign-off figure equals that of 1.0, apart from the mutants: mutant 25 is
now caught by the counter bound check, so 27 of 30 mutants are caught over all
modules and 19 of 20 in control logic. The release bars of S9 run DRC without
the deck's extra rules, which S8 ran on the same GDS. Neither run checked
metal density.

6 Release 1.0
=============

6.1 RTL freeze
--------------

The RTL was frozen at commit 06a22e8. Its synthesis gave 91,036 cells, and
62% starting utilization with the keep-out excluded gave a die of
2981.76 x 1988.28 um (5.929 mm2 with the SRAMs, aspect 1.500), which is the
outline of the block. Later RTL changes need a reason from a report, a review
finding or a failing test.

6.2 Release runs
----------------

Release 1.0 is commit 6fb1b04. The release runs below were made from clean
clones of that commit with an empty home folder (``runs/r10_closure.rst``).
Later commits add the run records, bring the documents up to these runs and
correct the wording of the timing record's generator.

==============================================  ==========================  ======
Release check                                   Result                      Run
==============================================  ==========================  ======
``make signoff``: layout rebuilt, sign-off      SIGNOFF PASS, 29 checks     S6
``make signoff``: the project's own checks      all passed, exit 0          S6
``signoff run ... --release``                   SIGNOFF PASS, 30 checks     S7
``make check-handoff``                          fails on one item, below    S6
``.ci/run``, empty home folder                  7 passed, 0 failed          CI
==============================================  ==========================  ======

The release bars of S7 run DRC without the deck's extra rules, which S6 ran on
the same GDS. Neither run checked metal density. The block has filler cells
but no metal fill, which is left to the chip with its density check. The
hand-off read-back failed on the Liberty clock-to-output arcs at zero external
load, so ``make check-handoff`` exited non-zero. The fault lay in the
read-back's flat reference and was fixed in release 1.0.1. Every other
read-back item and all 23 damaged cases behaved as expected.

Not run for the release: ``make model`` (the protocol models, outside CI), DRC
of the hand-off GDS apart from sign-off's own run on the final GDS, and timing
of the block inside a chip. The views are built by ``make handoff`` and are
not committed.

6.3 Figures of 1.0
------------------

The figures of 1.0 below come from the sign-off command in run S6, which S8 of
release 1.0.1 and S30 of release 1.1 repeated on the same database, and from
the routed run R10 that S6 rebuilt, read by the project's own scripts.

================================ ===================== ========================= ======
Target                           Limit                 Measured                  Source
================================ ===================== ========================= ======
Setup, slow corner, both modes   slack >= 0            +0.205 ns, 39 of 39 items S6
Hold, slow and fast, both modes  slack >= 0            +0.046 ns, 39 of 39 items S6
Setup, router's own extraction   slack >= 0            +0.270 ns                 R10
Hold, router's own extraction    slack >= 0            +0.080 ns after the ECO   R10
Static IR drop, strap-end feed   3% per rail           0.19% VDD, 0.21% VSS      S6
Egress throughput (workload)     2000 Mb/s             2326 Mb/s                 S6
Power (workload, typical)        none                  78.4 mW (estimate)        S6
Mutants, all and control         85% and 70%           90% and 95%               S8
================================ ===================== ========================= ======

With sign-off's parasitics ``clk_core`` has 2.769 ns of insertion delay and
0.289 ns of skew at the slow corner (``runs/timing_record.rst``, section 5).
