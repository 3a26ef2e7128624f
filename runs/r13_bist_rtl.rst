=====================================================
R13 Revision 1.1: BIST patch, synthesis and bench
=====================================================

1 Runs
======

R13 is the first run of the revision 1.1 memory BIST: the patched copy of
the sources (``make eco-src``), its synthesis and change list against the
1.0 netlist (``make eco-changes``), the equivalence of that synthesis with
the patched RTL (``make eco-equiv-synth``) and the patched bench through
sign-off's function checks (``make eco-bench``, ``make eco-function``), and
a sequential proof of the patched draw's survivor 11. The layout ECO on the
1.0 database was not started, so no figure below comes from a layout.

2 Synthesis and change list
===========================

The patch adds ``rtl/mcb_mbist.sv`` and ``rtl/mcb_mbist_lane.sv``, the three
ports, the BIST buses through the wrappers and the port blocking. The change
list keeps every 1.0 port and register, and every new register lies under
``u_mbist``:

.. code-block:: text

   Item                                 Base      ECO   Change
   cells                               91036    91888     +852
   registers                           21041    21395     +354
   ports                                  53       56       +3

The 354 registers are 44 in the controller, 18 in each of the eight reorder
lanes and 83 in each of the two packet buffer lanes, of which 64 are the
bank's bare read register. The synthesis estimate's worst paths are the 1.0
paths (worst slack -1.42 ns by ideal clocks and fan-out wires, against
-1.63 ns for 1.0), and no BIST path is among the first three.

The list also compares every macro pin bit. 620 BIST pin bits go from a
constant to a signal, so the ECO removes their 620 tie cells in the 1.0
layout, and the 640 BIST bit-mask bits go from 0 to 1, so their tie cells
turn over in place. No pin that carries a signal in 1.0 changes.

The change list was run once on the 1.0 netlist against itself, and failed
as it must, because that adds no register.

3 Equivalence
=============

The synthesized netlist of the patched copy was proved equal to the patched
RTL with scan enable held low, from a reset of every domain:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 10

This proves the synthesis, not an ECO netlist. The ECO layout's netlist has
not been built.

4 Bench
=======

The first ``make eco-bench`` passed every run of the bench, the two BIST runs
among them, and failed sign-off's design check on one item:

.. code-block:: text

   fail bench/inside: 2 places where the bench reaches inside the design:
        .../tb/mcb_tb.sv:334 bind RM_IHPSG13_1P_512x64_c2_bm_bist,
        .../tb/mcb_tb.sv:335 bind RM_IHPSG13_2P_512x32_c2_bm_bist

The fault cases bound injector modules into the kit's macro models. A first
version forced the models' arrays by hierarchical paths from the bench and
failed the same item in 50 places. The faults now live in the project's own
models of the two macros (``tb/mcb_sram_models.sv`` of the patch), which the
ECO's sign-off names as the macros' models. Each model finds its macro from
its own instance name and takes its faults from a package that the bench
sets, so the bench names no path inside the design. The next run passed the
design check and every bench run:

.. code-block:: text

   PASS  bench        19 of 19 items passed, 62 s
         note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow

The twelve runs took 25.9 s one after another on a lightly loaded machine,
so the 45 s is taken as load from other runs, and it is listed as open. A run
takes 10,244 cycles from the accepting edge to ``mbist_done``, the earliest
accepted start is the fourth ``clk_core`` edge after ``rst_core_n`` rises, and
the last is the 260th, before the first marker is offered. Each fault run's
fail word equalled the injected set exactly (for example 0001101011), and a
copy of the bench with one stuck bit left out failed on that word.

``make eco-function`` ran coverage and mutants on the version with the
binds. Coverage passed (3 of 3 items). The mutant draw caught 26 of 30 over
all modules and 19 of 20 in control logic. Both BIST mutants of the draw
were caught (``u_mbist.busy_q`` stuck at 1, a lane's ``din_odd_q`` stuck at
1). The survivors are 11, 13, 17 and 18 over all modules and 98 in control
logic. Survivors 13, 17, 18 and 98 are the same changes as 1.0's survivors
11, 15, 16 and 98 (CI's draw of this session). Survivor 11 inverts one bit
of a bank's functional address register, which the write and the read of
the same slot both see. Section 5 gives its proof at the packet buffer, and
no test was added.

5 Proof of survivor 11
======================

A second function run of the ECO's configuration, now with the project's
own macro models, passed the bench, coverage and mutants. It drew the same
mutants with the same verdicts as the run of section 4 (26 of 30 caught over
all modules, 19 of 20 in control logic, in 1231 s on three cores), and gives
survivor 11 as follows:

.. code-block:: text

   note: survivor 11 (all): ../build/eco/src/rtl/mcb_pktbuf.sv:240: bit 1 of the value
         after 'pin_addr_q[b] <= grant_addr_q;' inverted, in the logic of
         u_mapper.u_pktbuf.pin_addr_q (Yosys's $mux, pin Y, bit 1 of 9)

Its draw connects the inverted bit to bank 0 alone. The register then takes
the next address with bit 1 inverted in every cycle, so every access of
bank 0 through its functional pins goes to the address with bit 1 inverted,
and the address toggles while the bank is idle.
``tests/cases/mutant_eco_11.patch`` makes this change in the patched copy,
and ``scripts/mutant_proof.sh --eco`` runs the proofs there, with the
survivors of this draw mapped to their instances and patches. The packet
buffer ``u_mapper.u_pktbuf`` is the smallest instance that holds the
register, both macro wrappers and the write and read address paths.

The proofs of survivors 13, 17, 18 and 98 on the patched copy find the same
differences at the same instances as those of 1.0's survivors 11, 15, 16 and
98 in run R09 (section 4), in 12 to 21 s each.

The proofs of survivor 11 start from a reset with every memory word at zero
and leave every input free afterwards. They were run with these commands:

.. code-block:: text

   scripts/mutant_proof.sh --eco 11
   scripts/mutant_proof.sh --eco --boxes --address u_bank0.u_macro.A_ADDR=0x002 11
   scripts/mutant_proof.sh --eco --boxes --address u_bank0.u_macro.A_ADDR=0x004 11
   scripts/mutant_proof.sh --eco --instance u_mapper.u_pktbuf --boxes \
       --address u_bank0.u_macro.A_ADDR=0x002 tests/cases/mutant_proof_read_address.patch

The results are listed below, with the wall time of each command on three
cores.

=============================  =========  =========  ===============================  ==========
Mutant                         Macros     Mask       Result                           Time
=============================  =========  =========  ===============================  ==========
survivor 11                    modelled   none       differs at ``bank_data``         500-541 s
survivor 11                    boxes      0x002      proved, PDR without bound        27 s
survivor 11                    boxes      0x004      differs in step 2, as it must    22 s
inverted on reads only         boxes      0x002      differs in step 2, as it must    23 s
=============================  =========  =========  ===============================  ==========

With the macros modelled, the mutant is seen at the instance's outputs
through the BIST pins. PDR found a difference after 360 s and 409 s in two
runs, and a bounded search for a shorter trace took the rest of the time. In
the first run's trace, which differs in step 4, the BIST pins write a word
at address 0x07e of bank 0, a functional write of row 4 of slot 30 then
lands at 0x07e instead of 0x07c, and a BIST read of 0x07e returns the
functional word on ``bank_data`` instead of the BIST word. The second run's
shorter search ran out of its two minutes, and its trace differs in step 8.
There a functional read of row 4 of slot 56 goes to 0x0e6 and returns a word
that the BIST pins wrote there, where the original reads 0x0e4.

With the macros as boxes, every macro output is a free input that both
copies share, and every macro pin is compared. The proof shows that the
mutant changes no output of the packet buffer and no macro pin, except that
bank 0's ``A_ADDR`` carries the original address with bit 1 inverted in
every cycle in which ``A_MEN`` is high and ``A_BIST_EN`` is low. Its
address while idle is not compared. Both bad inputs failed: a mask of bit 2
instead of bit 1, and a copy that inverts the bit on reads only.

A memory whose every access has its address passed through one fixed
one-to-one map, from a start that the map leaves unchanged, returns the same
word to every read. With the proof that uses boxes, this shows that the
mutant is not seen at the packet buffer's outputs while bank 0 is used only
through its functional pins. The proof with the macros modelled shows that
it is seen when a word written through one set of pins is read through the
other. That this never happens at the ports rests on reasoning only. A BIST
start is refused once a word has moved at the ports since the reset, and
while one is offered. The ports stay blocked from an accepted start until
the next reset, and the March sequence writes every address before it reads
any. After a reset the mapper reads only rows that it has written since, as
run R09 (section 4) argues for its mutant 11. No proof was run at the top,
where each copy would hold about 21,400 registers and ten macros.

6 Free sites and a first placement trial
========================================

A query of the 1.0 final database summed the filler cells within 60 um of
each macro. Filler stands for free sites that the ECO can take without moving
a 1.0 cell, but a scan register is 12.96 um wide, so only runs of filler of
10 um or more are counted as room for registers. The two smallest are beside
bank 1 and beside the top reorder row:

.. code-block:: text

   u_mapper.u_pktbuf.u_bank1.u_macro  filler  32714 um2, in runs of 10 um or more  13314 um2
   u_reorder0_lo.u_macro              filler  28408 um2, in runs of 10 um or more  20268 um2
   u_reorder2_lo.u_macro              filler  28173 um2, in runs of 10 um or more  19470 um2

A bank lane needs about 8,000 um2 (83 scan registers and its compare) and a
reorder lane 1,000 to 1,500 um2, so each lane has room beside its macro.

A first trial of the insertion, by uncommitted scripts on a copy of the 1.0
database, created the twelve ports beside ``test_mode``, the 1,324 cells of
``u_mbist`` synthesized alone, removed 602 tie cells (the 18 BIST clock pins
were not yet joined) and turned 640 over. It started each new cell at the
mean of what it connects to, removed the filler, locked every 1.0 cell and
legalized:

.. code-block:: text

   DPL-9537 On the routed layout 667 cell(s) moved over 12 rows,
            u_mbist.g_bank[1].u_lane.g_capture.read_q[42]$_DFF_P_ by 319.9 um
   eco: cells_moved 0

No 1.0 cell moved, but the legalizer took the nearest free sites cell by cell
and pushed half the new cells more than 45 um from their start, a bank read
register 320 um, which the read path from the bank's pins can't afford. The
ECO's placement stage therefore needs a placement of the new cells by lane
into the free runs beside each macro, not a legalization from one start
point. This trial is not a deliverable, and its database was not timed.

7 Not run
=========

Gate-level simulation, the scan shift and four-state simulations on an ECO
netlist, and every layout, timing and power check of revision 1.1 were not
run in R13. Neither was a proof of survivor 11 at the top, bounded or not.
