.. ============================================================================
.. fifo_overlay_mend.rst : detector FIFO, window and overlay mends, runs 64 to 67
.. ============================================================================

===================================================================
Runs 64 to 67: the detector FIFO, window and overlay mended
===================================================================

A simulation of the chip from its pins found four defects on the path
from the detector port to the overlay port. All four were in the RTL of
runs 59 to 63. The mends are in 4266564 and 34bc333, the
bench runs that show them in 4b5b66d, and run 65 is a clean checkout of
34bc333 through the whole flow. Run 64 is a clean checkout of 1c4a10a,
the RTL before the mends, built at the same time to give the clock skew
check a routed database of the old design. Runs 66 and 67 take the same
netlist through the flow again with the tree and tie fixes that run 65
called for (section 5).

1 Defects and mends
===================

The following table gives each defect, its cause and the mend.

=== ================================ ===================================== =====================================
No. Defect                           Cause                                 Mend
=== ================================ ===================================== =====================================
1   overlay values dropped without   window takes one pixel a cycle from   rate buffer of 16 values with a
    report after a few lines ended   a backlog older than the hold, the    7-bit release stamp; the window
    early                            overlay sends two in three cycles,    holds its steps while 16 values are
                                     and its eight-entry buffer dropped    between its output and their release
                                     a value that found it full
2   a pipeline reset changes the     the slot registers were cleared       slot registers take the chip reset
    overlay pins at any clk edge     asynchronously by a reset asserted    only; the pipeline reset empties the
                                     from the pipeline reset register      rate buffer, so the slot in flight
                                                                           finishes
3   the FIFO age wraps after a       head age loaded modulo 32 from a      an entry is marked old 16 cycles
    burst of short lines             5-bit stamp, so a 32-cycle wait       after it became visible and then
                                     looked new and was held again         reads 31; the head's age saturates;
                                                                           the overlay's release age has 7 bits
4   a FIFO overflow on a line's      the entry was dropped with its first  the marks of dropped pixels are kept
    first or last pixel loses or     and last marks                        as runs of placeholder pixels
    splits the line                                                        carried ahead of the next entry
=== ================================ ===================================== =====================================

Specification 4.2 gives the runs and their one limit: a line lost whole
that finds the four waiting runs taken by lines of other lengths is
counted into the newest run, so it keeps its place and takes that run's
length. The entry grows from 14 to 37 bits.

2 Bench
=======

Four bench tests, written from the specification by a different author
than the RTL, run in one bench entry (4b5b66d, 6b7cf8a). The following
table gives their first failing lines on 1c4a10a and their results on
34bc333.

============== ================================================ ==========================================
Test           1c4a10a                                          34bc333
============== ================================================ ==========================================
backlog        overlay row 7 carries 63 values, expected 64     pass; back within 30 to 33 cycles at row 22
overlay_reset  overlay outputs changed 0.000 ns after an        pass, latency 30.61 to 32.02 cycles
               ovl_clk edge (and 4.166 ns before one)
burst_latency  latency 62.54 to 63.95 cycles over 512 values    pass, 30.54 to 31.95 cycles
burst_framing  59 of 76 rows (and 71 of 123); rows of 16, 40    pass: 76 and 123 rows, every row with its
               and 64 values where one is sent                  length, ROW of the later records exact
============== ================================================ ==========================================

The whole bench passes 17 of 17 items on 34bc333, coverage and mutants
pass (sign-off's ``--only lock,design,bench,coverage,mutants`` on
4b5b66d). Mutant 104 (the dropped-pixel condition inverted for
``open_first_next``) survived until the idle edges of the new tests
carried random line starts (6b7cf8a); a copy of the RTL with that
mutation made by hand then failed the bench, and CI's sign-off run on
6c760f2 caught it (26 of 30, 17 of 20 in control). The bench stayed
under 40 s in that run; it took 46 to 62 s while layout runs loaded the
machine.

``make unit-fifo`` drives the FIFO alone with bursts of lines ended early
against a window that is at times seven times slower. In its uniform runs
(one length a burst) every line keeps its place and its length; in its
mixed runs every line keeps its place, and 0 to 2 lines in 500 to 900
take another length. On 1c4a10a both fail (lines vanish).

Issue input B of the age defect (107 one-pixel lines, then 48 full lines
back to back) is held by ``make check-burst_recovery`` to the outcome
derived for lines that vanish: latency back within 30 to 33 cycles and
exact values from 14 lines after the burst. It fails on 34bc333: 409.3
cycles at the first line held to the range, falling 6.4 cycles a line,
198.0 cycles at row 158, and all 46 later rows with values that differ.
Every line of the burst keeps its six window cycles and every lost pixel
its overlay slot, so the backlog cannot drain faster than the overlay's
spare 6.4 cycles a 64-pixel line (specification 11.2). The check stands
in ``signoff/pending``.

3 Run 65
========

Run 65 is a clean checkout of 34bc333 through the flow of 1881f75 at six
threads. It stopped in the ECO on the stage's closing electrical check.

The following table compares it with run 64, the same flow on 1c4a10a,
whose netlist is run 61's (2b176632684a0b14).

================================ ======================= =======================
Figure                           Run 64 (1c4a10a)        Run 65 (34bc333)
================================ ======================= =======================
Cells at synthesis (report)      65,163                  69,221
Detector interface cells         2,511                   6,110
Overlay cells                    434                     966
Cell area after hold repair      1,548,119 um2           1,674,390 um2
Utilization after hold repair    52.0%                   53.8%
Detailed placement HPWL          4,149,822.8 um          4,489,845.8 um
Clock insertion after the tree   3.557 ns                3.970 ns
Clock spread after the tree      0.459 ns                0.875 ns
Global route                     8,363,901 um            9,315,684 um, no
                                                         overflow
Detailed route                   6,458,922 um, 635,443   7,236,358 um, 694,452
                                 vias                    vias, 0 violations
ECO entry, setup (slow)          -0.594 ns, TNS -2.64    -1.838 ns, TNS -128.46
ECO setup after sizing           0.000 ns                -0.498 ns (26 endpoints)
ECO closing electrical check     0 pins                  76 pins (FLW-0095)
================================ ======================= =======================

The ECO's own lines:

::

    before       setup WNS   -1.838 TNS    -128.46 (slow)  hold WNS  -0.158 TNS    -4.83 (fast)
    [WARNING FLW-0077] Capture delay u_core/u_contrast/write_low\[27\]$_DFF_P_ (-1.128 ns) left: -0.342 ns of room under the skew limit.
    Setup after sizing: -0.498 ns
    [ERROR FLW-0095] 76 pins over a slew, capacitance or fanout limit after the ECO, see build/flow/reports/eco_electrical.txt.

Three causes were read from the reports, and none was mended in this
run:

* The tree. After the tree the latest clk sinks are the scorer engine's
  quotient and remainder registers at 3.94 to 3.97 ns, on a gated branch
  of the vertical region, against 3.39 ns at most there in run 64; global
  routing put that region's latest sink at 4.73 ns. With the spread
  already at the skew limit the ECO could not delay the capture of the
  labeler's accumulator registers (FLW-0077), which it does on run 64.
  The late branch hangs on ``clock_gate_copy_165`` at (1930, 2007) um,
  whose first buffer stands at (2127, 1799) um and whose sinks lie near
  (1940, 2325) um, so its clock runs about 250 um south and back (read
  from the tree database with an odb probe):

  ::

      clock_gate_copy_net_165                  sg13g2_slgcp_1   at 1930080 2007180
      clknet_0_clock_gate_copy_net_165         sg13g2_buf_16    at 2126880 1799280
      clknet_2_3__leaf_clock_gate_copy_net_165 sg13g2_buf_16    at 1944000 2022300
      u_engine/clock_split_net_15922968        sg13g2_buf_16    at 1953120 2336040
* Six unused read-port inputs of rec1 (``A_DIN[12]`` to ``[17]``) on one
  tie cell, ``u_rec1/u_macro_115``, whose routed net of seven pins reads a
  slew of 2.46 ns at the slow corner against 0.6, and one clock gate copy
  (``clock_gate_copy_165``) at 0.33 pF against 0.30. Placement put the
  tie cell at (2144, 1769) um, below the macro's south-west corner, while
  the pins lie on its north edge (y = 2023.5 um), so the net runs around
  or over the macro. The tie stands at the same place in run 64, where a
  buffer from an earlier repair (``u_rec1/electrical_2426439``, at (2140,
  1901) um) drives the six pins; in run 65 no stage buffered the net,
  and why the ECO's electrical step, which takes SRAM inputs over 0.5 ns
  of slew, left it was not traced. The tie cell
  and the gate copy's first buffer stand
  about 35 um apart, at rec1's south-west corner beside the
  vertical channel; why placement and the tree put cells there was not
  traced.
* Area. The detector interface's 37-bit entries take the cell area 8%
  over run 64's. Run 61, the same flow on the old RTL, ended at 53.3%
  utilization, so run 65 would end near 55%, over the 52% (+- 2) target.
  The floorplan sizes the core from the cell area measured at RTL freeze
  (1,528,750 um2, ``flow/floorplan.tcl``); run 65's measured 1,674,390
  um2 would give a core side of 2,712 um and a die of about 3,423 um,
  but the specification's die goal is 11,350,161 um2 at most (3,369 um
  square), so the die cannot grow. The entry must shrink instead: an
  entry of 23 bits that carries a run either in place of the pixel (a
  run of any size) or as a count of up to 127 placeholder pixels ahead of
  it is estimated at about 25,000 um2 less at synthesis, which would
  still leave about 54.4%.

4 Skew check at sign-off's extraction
=====================================

The clock skew check now extracts each corner as sign-off does (6c760f2).
On run 64's routed chip, which is run 61's flow and netlist, it reads the
following, against the same database read by the old check.

========================= ============= ============= =============
Corner, extraction        Insertion     Skew          SRAM advance
========================= ============= ============= =============
slow, sign-off's          2.998 ns      0.587 ns      0.135 ns
slow, the kit's rules     2.919 ns      0.561 ns      0.136 ns
fast, sign-off's          1.409 ns      0.317 ns      0.072 ns
fast, the kit's rules     1.455 ns      0.338 ns      0.075 ns
========================= ============= ============= =============

The limit of 0.6 ns is met at both corners, with 0.013 ns to spare at the
slow one. The bad case still fails (skew 2.343 ns).

5 Runs 66 and 67
================

Both start from run 65's synthesis, floorplan, scan and grid (the same
netlist, the stages' content stamps unchanged), at six threads, side by
side. Run 66 is the flow of 099734c, run 67 that of a370df8.

* 099734c: ``share_ties`` placed each load by its instance's origin, an
  SRAM's corner; it now places it by the pin, so rec1's tied ``A_DIN``
  bits get ties at (2400 to 2627, 2037) um, beside the pins on the
  macro's north edge (read from the stitched database of both runs). A
  gate part that spans more than 900 um (half perimeter) is cut into
  parts of four loads or more: on run 65 only ``clock_gate_copy_165``
  (18 loads, 1,037 um) spanned that much (every clock gate and copy
  read from its tree database), and the tree's latest clk sink went from 3.970 to 3.526 ns, the
  spread from 0.875 to 0.442 ns.
* a370df8: run 65 had 326 tie cells without a load after the
  floorplan's buffer removal, and 3.85 loads a tie. Those are removed,
  and twelve loads in a 50 um square share a tie (six in 30 um before).

The following table gives the figures of both runs, with run 65 for
comparison.

================================ =================== =================== ===================
Figure                           Run 65              Run 66 (099734c)    Run 67 (a370df8)
================================ =================== =================== ===================
Ties after sharing               4,017               4,167               1,956
Placement: cell area             1,440,824 um2       1,441,913 um2       1,425,866 um2
Placement: setup WNS (estimate)  -1.823 ns           -2.069 ns           -1.828 ns
Tree: latest clk sink, spread    3.970, 0.875 ns     3.526, 0.442 ns     3.542, 0.444 ns
Cell area after hold repair      1,674,390 um2       1,676,502 um2       1,660,873 um2
Global route: clk WNS after      -0.691 ns           -1.978 ns           -1.254 ns
repair (estimate)
Global route wire                9,315,684 um        8,965,310 um        8,887,615 um
Detailed route                   7,236,358 um,       7,003,859 um,       6,891,821 um,
                                 0 violations        0 violations        0 violations
ECO entry, setup (extracted)     -1.838 ns           -5.511 ns           -2.234 ns
ECO setup after sizing           -0.498 ns           -4.045 ns           -0.613 ns
ECO end: setup, hold             stopped (76 pins)   -0.518 ns (TNS      -0.938 ns (TNS
                                                     -5.38), +0.041 ns   -261.35), -0.597 ns
Electrical at the ECO's close    76 pins             0 pins (12          0 pins (12
                                                     sessions)           sessions)
Utilization, final database      --                  55.4%               55.1%
================================ =================== =================== ===================

Tie counts: run 65's read from its placed database (326 of them without
a load), runs 66 and 67 from the placement log (run 66: 3,703 tiehi and
464 tielo; run 67: 1,830 and 126). Utilization is the utilization
check's, on each final database: cells 1,759,750 um2 (run 66) and
1,741,753 um2 (run 67), SRAMs 2,043,099 um2, core less keep-out
6,867,563 um2, against 52% (+- 2).

What each ECO met:

* Run 66. The ECO's entry was -5.511 ns, from ``column_offset_s1[16]``
  to ``write_high[25]`` of the contrast unit: an ``sg13g2_xor2_1`` drove
  0.595 pF with 7.6 ns of slew into a net whose global route was 2,779
  um long (2,494 um detailed) for pins about 700 um apart, across the
  macro rows by the vertical channel (81 of its 90 tracks taken).
  Sizing left -4.045 ns; the electrical repairs and the late clock sinks
  (243 moved) took it to -0.518 ns, on the record unit's accumulate loop
  alone: ``final_merge[23]`` to ``g_accumulator[0..1].accumulator_q``,
  12 endpoints, whose gates each drive 0.04 to 0.12 pF to the next about
  200 um away, up and down between y = 2260 and 2510 um. The capture
  delays there were left for want of skew room (FLW-0077, 210 lines).
* Run 67. The ECO's entry was -2.234 ns on the same accumulate loop;
  after sizing -0.613 ns. It ended at -0.938 ns (TNS -261.35) on the
  labeler's run list, ``u_runs/head_entry[15]`` to the entries'
  ``entry_q``, and with hold at -0.597 ns (TNS -62.15) on rec4's inputs
  from the record unit at the fast corner, after 249 late clock sinks
  were moved and 33 capture delays put in. Run 67 is worse than run 66
  in both, so the whole sign-off ran on run 66, and aec9b7c takes the
  shared ties out again, so that main builds run 66's layout. Whether
  the ties or the placement's spread of an unchanged netlist made run
  67 worse was not separated; why its ECO broke hold at rec4 was not
  traced.

An ECO that also buffered after sizing (``repair_timing`` without
``-skip_buffering``, not landed) was tried on both: on run 66 it gained
nothing (-4.045 ns) and the incremental global route then crashed
(signal 11 in ``GlobalRouter::updateDirtyRoutes``); on run 67 it gained
0.097 ns (-0.516 ns after it), and the ECO ended at -0.949 ns (TNS
-272.87) with hold at -0.603 ns (TNS -64.55), about where the landed
script ended. It was taken out again.

6 Sign-off on run 66
====================

Run 66's tree (a clean checkout of 285a37d with the flow files of
099734c) wrote its GDS and views (``make gds views``, 00:43 to 01:00 on
27 December), then ran the whole sign-off with record (``signoff run
signoff/bfd_chip.toml --record -j 8``, from 01:00), and, once its power
item had written the instance power, ``make ir`` and ``make checks``
beside it. That sign-off run was stopped at 03:16 in its drc (the kit's
deck extra0 had run 1 h 52 min), to land within the session, and gave
no verdict.

The whole run with record was made again on the same database, in the
same tree moved to d3a12f8 (whose flow files are 099734c's), from 04:48
to 08:14 on 27 December (``-j 8``, beside the closing-round runs of
section 7). It ran to its verdict, **SIGNOFF FAIL**: 28 passed, slack
failed (setup only), routing open on its tool row. drc passed 3 of 3 in
12,290 s (the deck extra0 alone ran from 05:09 to 08:13), so the
3.4 um Metal4 fill of 6522955 is through sign-off's drc: the density
deck found nothing, and the 934 Pad.fR markers inside the kit's pad
cells are not counted. The record wrote ``runs/signoff.csv`` (power
149.468 mW, setup -0.51794 ns, hold +0.040767 ns, 70,152 cells at
synthesis, wire 6,982,950 um).

Sign-off's lines, from the log of that second run:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  bench        17 of 17 items passed, 85 s
    PASS  antenna      1 of 1 items passed, 182 s
    PASS  placement    3 of 3 items passed, 211 s
    PASS  coverage     3 of 3 items passed, 290 s
    PASS  crossings    17 of 17 items passed, 301 s
    PASS  grid         11 of 11 items passed, 380 s
    PASS  equiv        6 of 6 items passed, 386 s
    PASS  parasitics   3 of 3 items passed, 578 s
    PASS  electrical   37 of 37 items passed, 580 s
    FAIL  slack        82 of 84 items passed, 589 s
    PASS  corners      18 of 18 items passed, 591 s
    PASS  gatesim      24 of 24 items passed, 899 s
    PASS  exceptions   3 of 3 items passed, 1127 s
    PASS  clocks       26 of 26 items passed, 1128 s
    PASS  constrained  33 of 33 items passed, 1129 s
    PASS  sdc          44 of 44 items passed, 1132 s
    OPEN  routing      5 of 6 items passed, 1214 s
    PASS  macros       19 of 19 items passed, 1214 s
    PASS  power        5 of 5 items passed, 1240 s
    PASS  ir           2 of 2 items passed, 1566 s
    PASS  rtl          7 of 7 items passed, 1768 s
    PASS  mutants      2 of 2 items passed, 1795 s
    PASS  lvs          25 of 25 items passed, 3924 s
    PASS  drc          3 of 3 items passed, 12290 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 100 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bfd_chip (not signed off): 28 passed; failed: slack; open: routing; not applicable: frozen, rebuilt, levels, record

Slack, from the same log::

    fail setup/func/slow_1p08V_125C: -0.51794 ns (at least 0), u_core/u_labeler/u_records/final_merge[23]$_DFF_P_/Q to u_core/u_labeler/u_records/g_accumulator[1].accumulator_q[209]$_DFF_P_/D; 17 of 28818 endpoints miss, by 5.377 ns in all
    fail setup/mbist/slow_1p08V_125C: the same path, 17 of 28816 endpoints

Both runs found the same for every check that the first one reached
(lvs 25 of 25, electrical 37 of 37, ir 11.6 / 9.89 mV, hold +0.0408 ns).

``make ir`` at 1.25 times the virus power: VDD 14.17 mV, VSS 12.32 mV
(limit 24 mV). ``make checks``, 2 of 10 failed:

::

    PASS scan_shift: every bit of all 5 chains arrives after its reported length (lengths 2681 2680 2680 2680 2680, 2881 shifts at 40 ns)
    PASS reset_xprop: 0 of 15 outputs unknown after reset; ID read 0xbfd1
    FAIL clock_skew: slow_1p08V_125C skew 0.709 ns over 0.6
    PASS hold_share: 2.28% of standard-cell area (2480 cells, 40202 of 1759750 um2; 110 at SRAM inputs; limit 10%)
    FAIL utilization: 55.4% (cells 1759750 um2, SRAMs 2043099 um2, core less keep-out 6867563 um2; target 52% +- 2)
    PASS clock_ir: VDD 14.13 mV at clkbuf_5_20_0_clock_trunk_vertical_2_net_regs; VSS 12.32 mV at clkbuf_5_17__f_clock_trunk_a_2_net_regs, 4511 clock cells, limit 18.0 mV
    PASS route_layers: 91652 routed nets, 0 with wires above Metal5, 0 ports above it outside a bond pad; 51 ports on bond pads
    PASS pinout: 72 pads on the sides of section 13.2, groups contiguous with their clocks in the middle, every pad as in doc/pinout.rst
    PASS views: 14 views read; LEF and 3 models hold the 51 signal ports; worst func path at slow with SPEF: slack -0.518 ns, ...
    PASS em: VDD worst 0.364 on Metal1 (cell pin); VSS worst 0.347 on Metal1 (cell pin), 1351709 segments and 70282 via arrays judged, limit 1.0

The skew check's slow corner (sign-off's extraction, capacitance times
1.12): earliest sink 2.421 ns (``u_filter_bank/product_low_s6[23]``),
latest 3.131 ns (``u_runs/g_entry[23].entry_q[7]``), clk pad to core
0.410 ns; six sinks lie below 2.53 ns, all filter-bank product
registers. The four earliest share a leaf with seven registers that the
ECO put on capture delays (``product_high_s6[16]`` to ``[22]``, its log
lines 214 to 351), after it had read the earliest register clock as
2.515 ns and allowed 2.995 ns at the latest. Without those four the
spread is 0.578 ns. The fast corner reads 0.353 ns.

7 Closing rounds (run 68)
=========================

The ECO picks its edits on the routed database before its repairs and
judges them only once its round is routed and extracted, so on run 66 it
ended at -0.518 ns with the record unit's accumulate loop short and the
skew at 0.709 ns. ``flow/close.tcl`` adds two closing rounds after it
(stages ``5_4_close`` and ``5_5_close``, ``make close``), each on the
extracted parasitics of the stage before, with the ECO's extraction:
late launch clocks (a balancing delay cell on the launch clock of a
missing path, swapped for a smaller cell where the registers below it
allow), early clock sinks (buffers ahead of register clock pins more
than 0.58 ns before the latest), late captures (buffers ahead of the
clock pin of a register that misses setup by up to 0.3 ns, while its
outputs keep setup, its inputs hold and its clock stays no later than
the latest register's), slow edges (a ``sg13g2_buf_8`` on each net of a
path within 0.1 ns of the limit whose load sees an edge over 0.35 ns,
0.45 ns in the second round), and sizing; then legalisation with every
unchanged cell locked, reroute of the changed nets, extraction.

The tries on run 66's ECO database (``5_3_eco.odb``, sha256 937a3d4c),
each the first round's result, figures from the round's own session
(flow constraints, func, extracted parasitics, setup at the slow corner,
hold at the fast one, clock spread without derate at the slow corner):

=== ============================================== ================= ===========
Try Change                                         Setup, hold (ns)  Clock spread
=== ============================================== ================= ===========
1   sizing, then slow edges (none left after        -0.142, +0.041    0.710
    sizing), early sinks from a delay table; a
    resized gate of the worst path moved 96.9 um
2   slow edges before sizing, cells within 12 um    stopped           --
    of a change free to move: 11,369 router
    violations after the first pass, about 4,000
    after the fourth (try 1: 589 and 13)
3   resized cells moved over 10 um set back (14     -0.205, +0.041    0.614
    of 28); the early sinks' sg13g2_buf_2 took
    0.095 ns, not the table's 0.13
4   limit 25 um (10 set back), early sinks timed    -0.107, +0.041    0.572
    cell by cell (10 cells), late launch clocks
    (none passed their margins)
5   late captures (21 cells); latest register       0.000, +0.018     0.685
    clock 3.131 -> 3.243 ns: the session read
    each new cell at about 0.098 ns, routed they
    took 0.145 to 0.159 ns
=== ============================================== ================= ===========

A second round on try 4's database (before the late captures existed)
buffered one slow edge of 0.36 ns at an ``sg13g2_xor2_1``'s loads (27
fF); the buffer took 0.24 ns and left its path at -0.101 ns where its
two late-capture cells had read +0.069 ns, so the second round takes
only edges over 0.45 ns. Run 68 is the flow of aa93156: each late
capture cell counts as at least 0.17 ns of clock.

Run 68 (tree at aa93156, ``make close final gds views``, six threads;
round 1 08:02 to 08:26, round 2 08:26 to 08:39, final database, GDS and
views to 08:53): round 1 put 26 slow-edge buffers, 10
early-sink and 16 late-capture cells (52 cells), set back 9 of its
resized cells, and rerouted 278 nets without a router violation; round
2 found nothing left but one pin swap. Each round's own session:

::

    Closing round 1 on 5_3_eco.odb, func constraints of the flow, extracted parasitics
    before       setup WNS   -0.518 TNS      -5.38 (slow)  hold WNS   0.041 TNS     0.00 (fast)
    after        setup WNS    0.000 TNS       0.00 (slow)  hold WNS   0.041 TNS     0.00 (fast)
    before       register clock 2.421 to 3.131 ns, skew 0.709 ns (slow, no derate)
    after        register clock 2.558 to 3.130 ns, skew 0.572 ns (slow, no derate)
    Closing round 2 on 5_4_close.odb: the same figures after it

Sign-off on run 68, with every check but drc, goals, faults and the
four RTL checks (bench, coverage, mutants and rtl, which passed on the
same RTL in the whole run on run 66): ``signoff run signoff/bfd_chip.toml --only
lock,design,size,structure,antenna,crossings,equiv,placement,parasitics,electrical,slack,corners,grid,exceptions,gatesim,clocks,constrained,sdc,power,macros,routing,ir,lvs
-j 8``, 08:53 to 09:50. Such a run is no sign-off and writes no record.
Its lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  placement    3 of 3 items passed, 54 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  antenna      1 of 1 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  crossings    17 of 17 items passed, 181 s
    PASS  grid         11 of 11 items passed, 246 s
    PASS  parasitics   3 of 3 items passed, 404 s
    PASS  electrical   37 of 37 items passed, 409 s
    PASS  slack        84 of 84 items passed, 414 s
    PASS  corners      18 of 18 items passed, 415 s
    PASS  gatesim      24 of 24 items passed, 820 s
    PASS  clocks       26 of 26 items passed, 826 s
    PASS  exceptions   3 of 3 items passed, 826 s
    PASS  constrained  33 of 33 items passed, 827 s
    PASS  sdc          44 of 44 items passed, 830 s
    PASS  macros       19 of 19 items passed, 850 s
    OPEN  routing      5 of 6 items passed, 861 s
    PASS  power        5 of 5 items passed, 912 s
    PASS  ir           2 of 2 items passed, 1232 s
    PASS  lvs          25 of 25 items passed, 3338 s
    SIGNOFF PARTIAL bfd_chip (not signed off): 22 passed; open: routing; not run: bench, coverage, mutants, rtl, frozen, drc, rebuilt, levels, goals, faults, record

Setup holds in every mode and corner: the worst register path is
``wrap_count_5[2]`` to ``sum_fix_6[15]``, +0.0135 ns (func and mbist,
slow corner), next the contrast unit's ``column_offset_s1[16]`` to
``write_high[31]``, +0.111 ns, and rec1's reads, +0.114 ns; a scan
lockup latch behind the overlay's ``slot_b[3]`` reads 0.000 ns by time
borrowing, as on run 61. Hold: +0.0406 ns at the fast corner (func,
capture, mbist; shift +0.0407 ns). The instances' power sums to
149.55 mW; IR at 1.0 times 11.6 mV (VDD) and 9.89 mV (VSS).

``make ir`` at 1.25 times: VDD 14.18 mV, VSS 12.33 mV. ``make
checks``, 9 of 10:

::

    PASS scan_shift: every bit of all 5 chains arrives after its reported length (lengths 2681 2680 2680 2680 2680, 2881 shifts at 40 ns)
    PASS reset_xprop: 0 of 15 outputs unknown after reset; ID read 0xbfd1
    PASS clock_skew: slow insertion 3.130 skew 0.572 advance 0.112 ns; fast insertion 1.467 skew 0.305 advance 0.042 ns; limits 3.5, 0.6 and 0.3 ns
    PASS hold_share: 2.28% of standard-cell area (2480 cells, 40202 of 1760739 um2; 110 at SRAM inputs; limit 10%)
    FAIL utilization: 55.4% (cells 1760739 um2, SRAMs 2043099 um2, core less keep-out 6867563 um2; target 52% +- 2)
    PASS clock_ir: VDD 14.13 mV at clkbuf_5_20_0_clock_trunk_vertical_2_net_regs; VSS 12.33 mV at clkbuf_5_17__f_clock_trunk_a_2_net_regs, 4537 clock cells, limit 18.0 mV
    PASS route_layers: 91704 routed nets, 0 with wires above Metal5, 0 ports above it outside a bond pad; 51 ports on bond pads
    PASS pinout: 72 pads on the sides of section 13.2, groups contiguous with their clocks in the middle, every pad as in doc/pinout.rst
    PASS views: 14 views read; LEF and 3 models hold the 51 signal ports; worst func path at slow with SPEF: slack 0.000 ns, u_core/u_overlay/slot_b[3]$_DFF_NN0_/Q to scan_lockup_4_1731/D
    PASS em: VDD worst 0.364 on Metal1 (cell pin); VSS worst 0.347 on Metal1 (cell pin), 1352600 segments and 70282 via arrays judged, limit 1.0

drc was not run on run 68: on run 66 it took 12,290 s, and the
session had not that long left once run 68 was built.

8 Not run
=========

A release run, a rebuild on another machine and the kit's stricter
antenna deck were not run on runs 66 and 68. drc, goals, faults, the
four RTL checks and the record were not run on run 68, so run 68 has no
sign-off verdict.
