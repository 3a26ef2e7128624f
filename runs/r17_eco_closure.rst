=====================================================
R17 Revision 1.1: clock, coupling and timing of the ECO
=====================================================

1 Runs
======

R17 takes the ECO of R16 to a build whose slack, electrical and clock
checks pass at sign-off. Five partial sign-off runs (``--only
slack,electrical,clocks``, four threads) were made on five builds, each
after the fixes that the one before called for. Every build started from
the same 1.0 database, and the ECO stages took three to five minutes.

=====  ===============================  =====================================================
Run    Build                            Result
=====  ===============================  =====================================================
S15    leaf buffers amid the new        clocks 34 of 34 passed; three 1.0 endpoints
       registers (commit c126d03)       ``u_config`` to ``u_counters`` -0.272 ns
S16    as S15, scan runs traded         clocks passed; the same 1.0 endpoints -0.425 ns
       between chains
S17    branches one level up            clocks passed; two 1.0 endpoints and a bank lane's
                                        compare path -0.297 ns, four BIST hold misses
                                        -0.019 ns at fast
S18    as S17, guarded tracks           clocks passed; no 1.0 path fails; a bank lane's
                                        compare path -0.143 ns
S19    as S18, second repair round      slack 39 of 39, electrical 19 of 19 and clocks 34
       on sign-off's parasitics         of 34 passed; setup +0.059 ns, hold +0.036 ns
       (commit 051e50e)
=====  ===============================  =====================================================

2 Clock of the new registers
============================

In R16 the new registers hung on copies of 1.0 leaf buffers placed beside
their twins, so each copy drove up to eight registers spread over several
hundred um (a farthest register 1,031 um away). Sign-off measured 515 ps of
clock slew at the typical corner against 150 ps.

The registers now stand in clusters of at most eight within 120 um (half
perimeter), each on a ``sg13g2_buf_8`` leaf at its centre. In S15 the
leaves hung on copies of the 1.0 leaf buffers, and the clock check passed,
but the project's clock report on S15's parasitics read 3.406 ns of
``clk_core`` insertion delay (limit 3.0 ns) and 0.819 ns of skew, because
the leaf came in addition to the 1.0 leaf's delay. A branch buffer now hangs
on the input net of the twin's parent, beside that parent, so that branch
and leaf stand in for the 1.0 parent and leaf. In an offset chain the
parent is the chain's last delay cell, and branch and leaf then take the
time of that cell and the group's driver. The router's clock report on that
build (S17 and later):

=================  ==========  ==========  ===========
Figure, slow       R16 build   S15 build   S17 build
=================  ==========  ==========  ===========
Insertion (ns)     2.919       3.406 (a)   2.725
Skew (ns)          0.395       0.819 (a)   0.308
=================  ==========  ==========  ===========

(a) with the sign-off parasitics of S15; the other columns use the router's
own extraction.

A scan run of new registers that started at ``scan_in`` put its first
register on a port path in shift, which gave the 0.83 ns port skew of R16.
Runs now never start at ``scan_in``. The controller's operation register
``op_read_q`` had joined the packet buffer's capture group by its name, and
only the lane read registers join it now.

3 Coupling onto 1.0 paths
=========================

The 1.0 paths from ``u_config.address_q[0]`` to ``u_counters.counter_data_q``
missed setup by up to 0.43 ns in S11 to S16, while the 1.0 release signed
them off with +0.52 ns and more. Read back with each run's own sign-off
parasitics, the data path of ``counter_data_q[7]`` was 0.70 ns slower and
five of its nets had grown, each driven by a weak cell (an ``a22oi_1`` into
150 fF with a 2.0 ns edge):

============================  ==============  =================  ===========
Net driver                    C, 1.0 to S14   Slew (ns)          Cell delay
============================  ==============  =================  ===========
``u_config.address_q[0]``     127.6 to 147.2  0.81 to 0.93       +0.086
``rebuffer10522``             138.2 to 148.3  0.87 to 0.94       +0.045
``_110487_``                  39.2 to 44.4    n/a                +0.034
``rebuffer13914``             85.0 to 113.0   0.46 to 0.59       +0.129
``_113824_``                  127.9 to 150.1  1.68 to 1.97       +0.264
============================  ==============  =================  ===========

Eight of the ten grown nets kept their 1.0 wires, and 117 new nets (lane
read nets, read registers, repair nets and clock nets) ran beside them in
the packet buffer's pair channel, mostly on Metal5 one track away. The
incremental global route also moved 1,899 1.0 nets that the ECO did not
touch, which the ``[frozen]`` check does not see and which the timing checks
judge.

The ECO now blocks the free tracks within two pitches of every sensitive
1.0 net on Metal3 to Metal5 while it routes (``eco/flow/guard.tcl``, plan
section 11.8). The route stage found 154 sensitive nets and placed 5,783
obstructions; the routed repair found 240 and placed 9,674, 123 mm of them on
Metal5. Both routed with no router violation, and S18 showed no failing 1.0
path. A guard of one track was not enough in a trial on the S14 database
(``counter_data_q[11]`` stayed at -0.028 ns).

4 The lanes' compare paths
==========================

The bank lanes' compare paths run through weak cells into long wires
(an ``inv_2`` into 316 fF, a ``buf_2`` into 213 fF), whose delay the router's
extraction put 0.6 ns under sign-off's. The ECO therefore writes draft
final views, has the sign-off command's parasitics item extract them, and
runs the routed repair again with those parasitics (``make eco-round``).
On the S18 build the round saw -0.14 ns before and found six setup and 16
hold endpoints to repair, added 86 buffers by design repair and 83 by setup
repair and 66 hold buffers, and routed the changed nets with no violation.
S19 then passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 408 s
   PASS  slack        39 of 39 items passed, 409 s
   PASS  clocks       34 of 34 items passed, 795 s
   figures: period_ns=7.692 setup_slack_ns=0.058823 hold_slack_ns=0.03557

The S19 build holds about 2,700 new cells, under the 3,000 of the ECO's
goal. The round times the func mode only, because sign-off's parasitics come
one file a corner. Shift mode is judged by sign-off.

5 Not run
=========

S15 to S19 ran only the slack, electrical and clock checks. The full
sign-off of the ECO, the project's clock, hold-buffer and offset scripts on
the final database, the scan flush and the hand-off views followed on the
rebuild from a clean clone (R19), whose final DEF is identical to that of
S19.
