.. ============================================================================
.. fifo_overlay_mend.rst : detector FIFO, window and overlay mends, run 65
.. ============================================================================

=============================================================
Runs 64 and 65: the detector FIFO, window and overlay mended
=============================================================

A simulation of the chip from its pins found four defects on the path
from the detector port to the overlay port. All four were in the RTL of
runs 59 to 63. The mends are in 4266564 and 34bc333, the
bench runs that show them in 4b5b66d, and run 65 is a clean checkout of
34bc333 through the whole flow. Run 64 is a clean checkout of 1c4a10a,
the RTL before the mends, built at the same time to give the clock skew
check a routed database of the old design.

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

5 Not run
=========

The whole sign-off, ``make ir`` and ``make checks`` were not run on the
mended RTL, since run 65 has no final database. Sign-off's crossings and
equivalence items, which read the final database, were not run either.
