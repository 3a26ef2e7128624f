=====================================================
R16 Revision 1.1: layout ECO and its first sign-off
=====================================================

1 Runs
======

R16 builds the memory BIST of revision 1.1 as an ECO on the routed 1.0
database with ``make eco-finish``, and runs the ECO's sign-off
(``signoff/mcb_eco.toml``) on the result. Four sign-off runs were made on
four builds of the ECO, each after the fixes that the one before called for:

=====  ==========================  ==================================================
Run    Build                       Result
=====  ==========================  ==================================================
S10    first build                 SIGNOFF FAIL, 18 checks passed; the netlist
                                   could not be read (a cell and a net of one name)
S11    ports buffered, routed      SIGNOFF FAIL, 24 checks passed; frozen, power,
       repair, acceptance          ir, parasitics, slack and clocks failed
       registered
S12    names escaped, no route     stopped after the timing checks: parasitics
       adjustments                 and hold passed; a scan head at the die's
                                   corner broke the capacitance limit, and six 1.0
                                   setup paths missed by up to 0.26 ns
S13    scan heads at their         see section 6
       drivers
S14    routed repair with a wider  slack, electrical and clock checks only; see
       margin                      section 6
=====  ==========================  ==================================================

Every build started from the same 1.0 database, which ``make finish`` builds
unchanged. The 1.0 sign-off was not run again in R16.

2 Stages
========

The ECO is the separate synthesis of the BIST unit (``tools/synth_unit.tcl``,
1,349 cells at S12 with the registered acceptance) and six layout stages in
``eco/flow``, each of which saves a database in ``build/eco``:

==========  ==================  ==================================================
Stage       Database            Work
==========  ==================  ==================================================
insert      ``7_1_insert``      twelve ports beside ``test_mode``, the unit's
                                cells as scan registers, buffers on every 1.0 net
                                that the unit reads and on every new port, macro
                                pins from the whole top's synthesis
place       ``7_2_place``       cells into the 1.0 filler sites nearest their
                                start points, registers first; a copy of the
                                nearest ``clk_core`` leaf buffer of each
                                register's offset group for up to eight registers
scan        ``7_3_scan``        the 355 new registers into the twelve ``clk_core``
                                chains, in runs of 29 or 30
repair      ``7_4_repair``      design and timing repair of the new nets, every
                                1.0 cell locked and every 1.0 cell and net held
route       ``7_5_route``       incremental global and detailed routing of every
                                net with a pin on a new cell or a BIST macro pin,
                                filler
timing      ``7_6_timing``      repair again with extracted parasitics, then the
                                changed nets routed again
==========  ==================  ==================================================

From a built 1.0 database the stages take about four minutes. No 1.0 cell
moved in any build (a comparison of the DEF components with the 1.0 final
DEF, and sign-off's ``cells_moved``). The insertion removes 620 tie cells
and turns 384 over in place, the bit masks of the packet buffer banks and of
the reorder macros' port A.

3 Placement
===========

The free sites beside the macros' pin edges are in short runs: in the
packet buffer's pair channel, 67 runs of 13 um or more held 5,031 um2, while
a scan register is 16.8 um wide and the two bank lanes need 128 read
registers. The read registers therefore stand up to about 1 mm from their
bank, behind a buffer on each ``A_DOUT`` net beside the pin, so that the 1.0
read path sees one small load. The distances below are from each lane
register to the macro pin that its net reaches, directly or through that
buffer (Manhattan, um, S13 build):

============  =========  ======  =======
Lane          Registers  Mean    Largest
============  =========  ======  =======
bank0         79         403.2   896.7
bank1         79         417.3   1039.5
reorder0      14         387.7   521.2
reorder1      14         324.0   392.4
reorder2      14         190.4   421.0
reorder3      14         321.5   451.4
reorder4      14         440.7   581.9
reorder5      14         366.1   437.0
reorder6      14         224.2   417.2
reorder7      14         322.3   476.4
============  =========  ======  =======

The router's timing of the S13 build (extracted with the kit's rules, slow
corner for setup, fast for hold) gives the lanes the slacks below. The bank
read registers are the lanes' binding path, as the plan's section 11.8
derives, and they keep 0.30 and 0.37 ns, under the 0.40 ns margin of the
ECO's repair. Every macro BIST input keeps 2.9 ns or more of setup and
0.12 ns or more of hold.

=====================================  ============  ===========
Path                                   Setup (ns)    Hold (ns)
=====================================  ============  ===========
Bank 0 read registers                  +0.30         +1.97
Bank 1 read registers                  +0.37         +2.05
Bank BIST inputs, worst                +2.97         +0.60
Reorder BIST inputs, worst             +4.22         +0.12
=====================================  ============  ===========

4 Findings and fixes
====================

S10 could not read the layout's netlist, because a clock copy and its net
were both named ``u_mbist.clock_0``, which stopped every check that reads
the netlist. Clock copies and scan heads now drive nets named apart, and the
route stage stops on any such pair. S10 also found the six blocked ports
and the new ports without a buffer, and 2.45 ns of setup missing from
``mod0_ready`` through the acceptance of a start to the counters and the
lanes:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.4517 ns (at least 0), mod0_ready to u_mbist.op_read_q$_DFF_PN0_/D
   fail port_buffers: 18 ports meet logic with no buffer or pad between

The blocking gates now stand ahead of the 1.0 output buffers, the new ports
have buffers of the 1.0 ports' own kind, and the acceptance drives only the
registers beside the ports in its cycle (``accept_q`` carries it on, so a
run takes 10,245 cycles). S11 then passed equivalence of the layout's
netlist with the patched RTL, the bench at gate level, structure,
crossings, electrical rules, routing, DRC and LVS, with
``cells_moved`` = 0 and ``cells_added`` = 2,162. It failed on parasitics:

.. code-block:: text

   fail slow_1p08V_125C: 825 of 115401 loaded nets have no or partial parasitics
   error run: the parasitics do not fit the layout (net u_mbist.g_bank\[0\]...read_q\[23\]$_DFF_P_ not found)

The new cells' names held bare brackets, which the netlist writer turned
into bits of buses that the extracted names did not match. The unannotated
clock nets were taken to explain the scan hold misses of up to -0.39 ns
that S11 reported, and S12 bore that out. The 460 ps clock slew at
``u_mbist.op_read_q`` was taken the same way, but S13 still shows it
(section 6). New names now escape their brackets as the 1.0 database does. The frozen table's ``pins`` item counted the twelve new ports
as changes, and they are now excepted by name.

S11 also found four 1.0 paths from ``u_config`` to ``u_counters`` short by
up to 0.24 ns, which 1.0 passed with 0.64 ns in the same analysis of its own
parasitics. Their wires are as long as in 1.0 (within 2 um), and their
capacitance grew by 13 to 32 fF, which is taken as coupling to the new
wires. The incremental global route reported an overflow of 11,391 because
the layer adjustments of the full route hide capacity that the 1.0 wires
already use, and it moved 1.0 nets around every new net. The ECO now routes
without them (overflow 3,282).

S12 passed parasitics and every hold check, so the escaped names cured the
unannotated nets and the hold misses that followed from them. It was stopped
before its clock check. Its electrical check found two 1.0 buffers on scan paths over the
capacitance limit:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst rebuffer6657/X 408.4 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -0.26455 ns (at least 0), u_config.address_q[0]$_DFFE_PN0P_/Q to u_counters.counter_data_q[11]$_DFFE_PN0P_/D; 6 of 44149 endpoints miss

The scan stage had read the driver of a head buffer's own output net, so
every head stood at the die's south-west corner and its 1.0 scan net
crossed the die. Twelve such wires, 2 to 3 mm each, also pass the region of
the ``u_config`` to ``u_counters`` paths, which is taken as the likely
source of their added coupling. S12 was stopped there, and S13 ran on a
build with the heads beside their drivers.

5 Scan and equivalence
======================

The scan flush (``tools/scan_shift.sh`` on ``build/eco/6_final.v``) traced
21,251 scan registers on 16 chains, twelve ``clk_core`` chains of 1,588 or
1,589 and four receiver chains of 548, and passed after 1,733 edges. The
trace had first lost every chain at the first new register, since it did
not read an escaped bus bit; the reader was fixed and the 1.0 netlist and
its damaged cases give the same verdicts as before.

The four-state check after reset (``tools/reset_xcheck.sh`` on the patched
RTL) passed once its harness held ``mbist_start`` low and judged
``mbist_done`` and ``mbist_fail``. With the start left open the blocked
outputs went unknown, and a copy whose done register loses its reset fails
on ``mbist_done``. It was run on the RTL, not on the ECO netlist.

6 Sign-off S13 and S14
======================

S13 ran every check on the build of commit 8983467 and ended SIGNOFF FAIL
with 28 checks passed. The frozen table, equivalence of the layout's netlist
with the patched RTL, the bench at gate level with the BIST run, structure,
crossings, parasitics, electrical rules, power (82.7 mW) and IR drop (0.24%,
2.9 mV, on the workload's activity), routing, DRC, LVS, mutants and the
goals passed, with ``cells_moved`` = 0 and ``cells_added`` = 2,147. The
clock check failed on the copied leaf buffers, which drive the new
registers' clock pins with too slow an edge, and on one scan-input register
whose clock arrives late in shift:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 514.58 ps (at most 150), u_mbist.op_read_q$_DFF_PN0_/CLK; 110 of 21396 pins over
   fail port_skew/shift/slow_1p08V_125C/clk_core: 0.83379 ns (at most 0.6), u_mbist.g_bank[0].u_lane.addr_q[4]$_DFF_PN0_/CLK at 3.115, mean 2.281

The copies stand beside their twins and drive up to eight registers spread
over several hundred um, so their output wires are long. The timing check
failed as below:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.33151 ns (at least 0), u_mbist.g_bank[0].u_lane.g_capture.read_q[10]$_DFF_P_/Q to u_mbist.g_bank[0].u_lane.fail_q$_DFF_PN0_/D; 6 of 44148 endpoints miss, by 1.247 ns in all
   fail hold/func/fast_1p32V_m40C: -0.005512 ns (at least 0), u_demapper.u_reader.addr_tag_q[8]$_DFF_PN0_/Q to u_demapper.u_reader.addr_tag_q[11]$_DFF_PN0_/SCD; 1 of 43987 endpoints miss

The compare paths of the bank lanes run from read registers spread over
1 mm through weak cells into long wires (an ``and2_1`` into 215 fF, a
``buf_2`` into 294 fF), which the routed repair's own extraction timed
about 0.6 ns faster than sign-off. The 1.0 hold miss is a scan hop inside
``u_demapper.u_reader``, whose 1.0 cells the ECO may not touch.

S14 reran only the slack, electrical and clock checks, on a build whose
routed repair keeps 1.0 ns of setup and half of the slew and capacitance
limits in hand on the new nets (commit a9d036b). Every BIST path and every
hold check passed, and the 1.0 paths from ``u_config`` to ``u_counters``,
which pass the packet buffer's channel where the bank lanes' new wires run,
missed setup again (the clock check failed as in S13, 527 ps):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   fail setup/func/slow_1p08V_125C: -0.22284 ns (at least 0), u_config.address_q[0]$_DFFE_PN0P_/Q to u_counters.counter_data_q[7]$_DFFE_PN0P_/D; 6 of 44148 endpoints miss, by 0.7002 ns in all

These paths keep +0.64 ns on the 1.0 database in the same analysis, so the
loss comes from the ECO's wires beside them. The ECO may not resize or
buffer a 1.0 cell, so the next attempt is in the placement and routing of
the bank lanes, away from those nets. The three attempts of this record
(S11, S13 and S14) narrowed the misses but did not close them.

7 Not run
=========

Sign-off's IR drop check passed in S13 on the activity of the throughput
workload, which is the activity that its configuration names. The static
IR drop on the BIST run's own activity, with all ten macros active, was not
measured. The project's
hold-buffer script on the S13 database (``scripts/hold_share.tcl`` with
``FLOW_BUILD=build/eco``) passed with 7,421 um2 of hold buffers, 0.332% of
the cell area against the 2% limit. The clock report failed on its first
item, because the ECO writes no offset-group list of its own
(``3_offset_groups.tcl``), and the offset table was not run. The hand-off
views of the ECO database (``make handoff`` and ``make check-handoff``) were
not run.
CI does not build the ECO layout, because it needs the 1.0 finish stages,
which CI leaves out.
