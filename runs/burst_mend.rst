.. ============================================================================
.. burst_mend.rst : owed row ends and lost-line runs mended, runs 69 to 74
.. ============================================================================

===================================================================
Runs 69 to 74: owed row ends and lost-line runs after long bursts
===================================================================

A simulation of the chip from its pins found two more defects after long
bursts of lines ended early (det_line_start on consecutive det_clk
edges). Both moved every later row, against specification 4.2 and 8.4.
They were in the RTL of runs 65 to 68. The mend is bad6d49, and the
bench runs that show it are 9b8dd6f to 44bfd2a. Runs 69 to 73 took the
mended RTL to placement or global route and showed that its synthesis
needed the record unit's products mapped apart and its placement a
larger fence (sections 3 and 4). Run 74 is a clean checkout of 7ccd823
built through the ECO and stopped in its first closing round.

1 Defects and mends
===================

The following table gives each defect, its cause and the mend.

=== ================================ ===================================== =====================================
No. Defect                           Cause                                 Mend
=== ================================ ===================================== =====================================
1   the labeler's count of owed row  each one-pixel row costs the labeler  bit 5 of the count (32 owed) holds
    ends wraps after about 450       a turnaround longer than the six      the window's steps, a cycle late, so
    one-pixel lines, and every later cycles in which the window delivers   the backlog waits in the FIFO and
    record is 64 rows low            it, and the count had 6 bits          its runs; the count stays below 63
2   the FIFO's lost-line runs drop   a closed segment that found four      runs count 65,536 segments (16-bit
    lines once all four runs hold    runs waiting with the newest at 256   count, entry 45 bits instead of 37);
    256 segments, and a line of      segments was dropped, and runs of     4.2 states exactly when a lost line
    another length lost after them   one length filled all four places     takes the newest run's length and
    takes their length                                                     when it is not kept
=== ================================ ===================================== =====================================

The count width was chosen with the unit bench of the FIFO, whose window
stand-in takes a line ended early in six or seven cycles. With 12-bit
counts, bursts of 200,000 one-pixel lines lost lines, and the full lines
after a burst of 100,000 took the length of one pixel. With 16-bit
counts a burst of 1,000,000 keeps every line and every length (``make
unit-fifo``, which now sends that burst). The first-case limit of 4.2
remains: a lost line that finds four runs waiting and cannot join the
newest takes its length. Lost lines of two lengths in alternation fill
the four runs (400 one-pixel lines, then ten pairs of a 64-pixel and a
one-pixel line: row 419 carries 64 values where one is sent, on the
mended RTL as on 674ea22). 4.2 now states that case, and no bench run
holds it.

2 Bench
=======

Three bench runs, written from the specification by a different author
than the RTL, show the defects. On 674ea22 all three stop at the RTL's
assertion "labeler owes more than 63 row ends". To show that each check
finds its defect on its own, they were also run on a copy of 674ea22
with that assertion turned into a print (not committed). The following
table gives the results.

=================== ======================================== ============================================ ==============
Test                674ea22, assertion printed               bad6d49                                      Wall time
=================== ======================================== ============================================ ==============
burst_row_ends      record col 24 row 713 read with ROW 649  pass (seeds 1 to 5)                          0.5 s
burst_lost_lines    10,697 overlay rows, expected 12,024     pass                                         2.8 to 4.2 s
burst_lost_lengths  overlay row 10,004 carries 1 value,      pass                                         3.3 to 3.9 s
                    expected 64
=================== ======================================== ============================================ ==============

``burst_row_ends`` joins the last entry of the sign-off list. The other
two, with the rewritten ``burst_recovery``, run in ``make check-bursts``,
which CI runs with ``make unit-fifo`` (step ``ci-bursts``).
``burst_recovery`` now holds what specification 11.2 states after 107
one-pixel lines: no empty slot while a value is overdue, every line in
its row, and exact values at 30 to 33 cycles once the backlog is gone.
It passes on 674ea22 and on bad6d49 (backlog gone at row 184, 73 lines
after the burst), so its listed miss is withdrawn. In a scratch copy
whose overlay skipped one slot every 64 cycles it failed with 97
empty-slot faults.

3 Synthesis of the mended RTL
=============================

Run 69 took bad6d49 through the flow of 8f5b140. The record unit's RTL
had not changed, yet its one-stage products came out as ripple chains
35 gates deep, and placement read -3.431 ns (run 68's netlist: -2.069
ns). After the clock tree the worst path read -4.56 ns, past the repair
stage's floor of -3.0 ns, so the stage skipped setup repair:

.. code-block:: text

   func before  setup WNS   -7.820 TNS    -698.36 (slow)  hold WNS  -2.881 TNS   -79.27 (fast)
   [WARNING FLW-0040] Setup repair skipped: clk WNS -4.56 ns is beyond -3.0 ns.
   ...
   -4.648  carried_q[4][72] to count_column_part_5[0][38] (35 cells, nand2 and xnor2)

The mapper builds every path of a module for area up to that module's
deepest path, and which path is deepest moves with the order of cells,
which any change elsewhere shifts. The prefix sums had been mapped
apart for the same reason. Their cells carry the source lines of their
function, but a product's cells carry none, so synthesis now finds each
product as the input cone of its register up to the registers before it
and marks it. Four ways of mapping the marked logic were tried, each up
to the repair stage after the clock tree or until it failed. The
following table gives the results.

===== ======================================== ========= =========== ==============================
Run   Record unit's products                   Cells     Placement   After the tree's repair
===== ======================================== ========= =========== ==============================
68    with the unit (RTL of 34bc333)           69,221    -2.069 ns   -0.031 ns
69    with the unit                            69,900    -3.431 ns   setup repair skipped (-4.56)
70    apart, stock script (-B 0.9)             70,742    -2.080 ns   -0.876 ns (sum_fix_6)
71    apart, without -B                        71,642    -1.682 ns   -0.315 ns (count_column_6)
72    radix-4 Booth (Yosys booth pass)         72,201    -5.915 ns   stopped
73    products and the sums after them apart,  71,730    -0.618 ns   -0.147 ns (count_column_part_5)
      without -B
===== ======================================== ========= =========== ==============================

Placement figures are the worst register path (the overlay outputs,
-1.823 ns in every run, are judged by sign-off one corner at a time).
1ab788a and 3672d58 hold the mapping of run 73.

4 Correction fence
==================

Run 71 stopped in global route with 133 overflows (GRT-0116), all in
the write-back correction fence and just north of it, on the record
unit's nets, and run 73 with 106 (76 of its 89 congested cells between
x 2,400 and 2,600 um, y 2,200 and 2,400 um). The fence was a fixed 400
by 240 um box from (2,186, 2,054) um. The following
table gives the cells in that box at placement.

===== ========= =========== ========
Run   Cells     Area        Density
===== ========= =========== ========
68    2,919     41,009 um2  42.7%
70    3,315     43,651 um2  45.5%
71    4,331     51,761 um2  53.9%
73    4,450     52,462 um2  54.6%
74    3,532     39,436 um2  41.1%
===== ========= =========== ========

7ccd823 sizes the box for 39% of its cells' area at its making, at
least 400 um wide: 552.9 um for 4,573 cells of 51,750 um2 in run 74,
whose row gives the cells left in the old 400 um part of the box.

5 Run 74
========

Run 74 is a clean checkout of 7ccd823 built with ``make gds views`` at
six threads on 27 December, stopped in its first closing round. The following table gives its stages
against run 68's (run 66's netlist and flow up to its ECO), with the
slack of each stage's own report (slow corner, clk group, flow
constraints).

=================================== ================ ================
Stage                               Run 68           Run 74
=================================== ================ ================
Cells at synthesis                  69,221           71,730
Placement, worst register path      -2.069 ns        -0.618 ns
Tree repair, end                    -0.031 ns        -0.076 ns
Global route, clk after repair      -1.978 ns        -0.714 ns
Global route overflow               0                0
Detailed route violations           0                0
ECO, before (extracted)             -5.511 ns        -2.346 ns
ECO, after (extracted)              -0.518 ns        -1.303 ns
ECO, hold after (fast)              +0.041 ns        -0.205 ns
Register clocks, ns, before closing 2.421 to 3.131   2.422 to 3.624
Closing rounds                      +0.0135 ns       stopped in round 1
=================================== ================ ================

Run 74 does better than run 68 at every stage up to the ECO, and the
ECO ends worse. Its one setup endpoint left over -0.4 ns is
``count_column_part_5[0][37]``, whose cone runs through slow edges
(0.6 to 0.9 ns on o21ai_1 and a221oi_1 cells loaded by 0.05 to 0.12 pF)
across the fence, now 552.9 um wide:

.. code-block:: text

   -1.303  carried_q[4][70] to count_column_part_5[0][37] (slow, extracted)
   -0.361  carried_q[4][70] to count_column_part_5[0][39]
   -0.205  open_count[6] to spare_run[71] (hold, fast: launch clock 1.108 ns, capture 1.761 ns)

The ECO left the clocks of ``spare_run[66]`` to ``[76]`` of
``label_runs`` at 3.33 to 3.62 ns (slow corner, no derate), about 0.6
ns after every other register, which gives the hold misses and a
register skew of 1.202 ns. They were late before it: on the routed
database the ECO read ``spare_run`` clocks of 3.14 to 3.60 ns under the
tree of two clock-gate copies (``clock_gate_copy_109`` and ``_110``),
against its limit of 3.073 ns, moved 21 of them up a level and left six
(FLW-0079). Why that branch of the tree is late was not traced.
The first closing round takes the latest register clock as the target
for early sinks, so it set out to delay 5,355 sinks (17 on run 68) and
was stopped at 16:00. The round's target needs a bound of its own, and
the late branch needs mending, before run 74 can close. No
sign-off item was run on it.
