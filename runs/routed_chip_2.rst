.. ============================================================================
.. routed_chip_2.rst : run 18, ECO stage, whole sign-off on run 17
.. ============================================================================

======================================================
Run 18, the ECO stage and the whole sign-off on run 17
======================================================

Run 18 takes run 17's stitched placement (the placement of run 16) and
repeats the flow from the clock tree with the scripts of d8e66dc,
51cc60c (clock tree, repair, global route) and 8fbe924 (ECO stage). Its
power grid is that of the placement, so the grid of f6d58c2 (pad straps,
TopVia2) is not in it; its GDS is streamed with f6d58c2's fill. Eight
threads throughout.

What run 17's sign-off showed
=============================

Sign-off's paths on run 17 (the whole run below) were read by hand:

* Setup -2.555 ns: of the path's 9.8 ns, 4.9 ns sit in two nets, the
  offset register's Q (459 fF, 2.29 ns) and an XNOR2_1 driving the
  product register 654 um away (286 fF, 3.65 ns slew, 2.70 ns). Other
  top paths have the same shape: NAND3_1 driving 244 fF over 490 um
  (BIST fail flag of rec5), NAND4_1 and BUF_1 driving 195 to 497 fF in
  the scorer. The flow's global-route estimate had the clk group at
  -0.774 ns; its estimates of these nets were about half the
  extracted capacitance, so neither repair_design nor repair_timing
  touched them.
* Clock pin slew 725 ps (typical, 254 pins): every pin over 150 ps sits
  on a leaf buffer whose registers spread far. The worst, the scorer's
  divider clock, has leaf buffers in the vertical channel (x 2,127 to
  2,134 um) with registers from y 1,432 to 2,389 um, on both sides of
  the row 2 and 3 macros. Of 2,216 leaf nets, 193 spanned more than
  200 um and 75 more than 400 um.
* Hold -0.515 ns (fast, 351 endpoints), on scan-data pins of the run
  builder and the record unit behind late clock subtrees; the flow
  repaired hold only before global route.

Fixes in run 18
===============

.. code-block:: text

   clock tree   leaf nets whose loads are all sinks cut into runs of at most
                200 um, a buffer per run (239 buffers)
   repair       repair_design with 20% slew and capacitance margins
   global route repair_design -max_wire_length 600, 20% margins;
                repair_timing -setup -setup_margin 0.2; repair_timing -hold
                -hold_margin 0.1 before detailed routing
   ECO          extraction in a child session (below); hold, electrical and
                the forwarded clock's delay cells on extracted parasitics

Two attempts failed first and are kept here:

* 18a: a typing slip in the leaf cut (a span of 1e9 um overflowed the
  database unit) cut every trunk net too: 3,004 and then 6,480 split
  buffers, insertion 4.59 ns and spread 1.46 to 1.50 ns after the
  tree. Stopped, fixed (a span of 0 means none).
* 18b: ``repair_design -max_wire_length 300`` after the tree found
  2,433 long wires and inserted 4,268 buffers (the resizer's own best
  repeater spacing is 1,471 um, RSZ-0065). The first global route then
  ended with 1,985 overflowing cells (GRT-0116; run 17: none). The
  limit moved to the global-route stage at 600 um.

Figures of run 18
=================

.. code-block:: text

   clock tree (placement parasitics)  insertion 3.587 ns, spread 0.583 ns
                                      (run 17: 3.337, 0.341); 292 delay cells
   repair, func                       cell area 1,531,334 um2, hold cells 2.7%
   first global route                 0 overflow after 14 extra iterations
   global-route repair                891 long wires, 1,844 buffers; clk group
                                      -2.294 -> -1.378 ns (run 17: -3.775 ->
                                      -0.774); hold: 15 cells, RSZ-0064
   channel wires, rows 2 and 3        78 of 90 tracks (run 17: 92)
   detailed route                     0 violations after the router's passes, 1,872 s
   ECO                                before: setup -1.136 ns, hold -0.320 ns (flow
                                      extraction, corners together), 73 hold and
                                      48 electrical misses; 308 nets rerouted,
                                      158 cells, 0 router and 0 antenna
                                      violations after, 1,277 s; hold +0.050;
                                      3 delay cells on the forwarded clock

The clk group came out worse at global route than in run 17: its worst
path (run builder read pointer to head_pixel_first) carries three
hold cells of the repair stage (dlygate4sd3_1, 0.66 to 0.90 ns each)
that the routed wires turned into a setup miss.

Sign-off on run 18
==================

``signoff run --only slack,clocks,electrical,corners,parasitics,sdc,
constrained,exceptions,routing,antenna,grid,placement,macros,power,ir,
equiv,structure -j 6`` on run 18's final database (SIGNOFF PARTIAL):

.. code-block:: text

                                      run 17        run 18
   setup, func, slow                  -2.555        -1.525 (120 endpoints; run builder)
   hold, func, slow / typ / fast      -0.575 ...    +0.099 / +0.060 / +0.029
   overlay outputs, func              -0.801        met at every corner
   overlay outputs, capture, shift    -0.847        -0.949
   removal, capture and shift         -0.128        -0.214 (rst_n to the reset synchronizers)
   hold, capture and shift, fast      -0.515        -0.114 (3 endpoints from scan_in[0])
   clock pin slew, typical            725 ps (254)  712 ps (190 pins)
   electrical items passed            13 of 37      17 of 37 (4 pins at the slow corner)
   IR, VDD / VSS                      0.86 / 0.73%  0.82 / 0.72% (9.84 / 8.65 mV)
   power at the workload              --            121.2 mW (clock 38.8 mW)
   PASS: structure, placement, antenna, equiv, grid, parasitics, corners,
         power, macros, exceptions, constrained, sdc, ir
   OPEN: routing (top_layer tool row), slack, clocks, electrical

The worst clock pins are still on the scorer divider's level-3 buffers
(clkbuf_3_1_0 of divide_clk, 712 ps, five loads), which drive buffers
and registers together, so the leaf cut leaves them alone.

Own checks on run 18's final database: scan_shift passed (five chains,
2,585 shifts), reset_xprop passed, hold_share 4.19%, utilization 53.0%,
route_layers passed (89,669 nets), clock_ir passed (9.84 mV VDD, 8.65
mV VSS at 4,326 clock cells, on the maps of this sign-off run),
clock_skew failed: insertion 4.022 ns, skew 1.151 ns, SRAM advance 0.542
ns (rec0), fast skew 0.791 ns.

A placement region that held the scorer and BIST controller south of
rows 4 and 5 was tried at global placement only: the scorer landed in
channel C and the row 4/5 gaps, but other units were pushed out of that
band (the region acts as a fence in this placer), and the labeler's
worst path at placement read -5.38 ns against -4.10 ns without it
(after electrical repair, ideal clocks). Not kept.

The ECO stage
=============

``extract_parasitics`` rewrites every net's wire in the database as one
path, and the detailed router reads such paths back with diagonal
segments. The stage used to extract in the session that then routed:
on run 17 that gave DRT-1010 on nets at macro pins (for example
``Unsupported non-orthogonal wire ... layer Metal3 on net
pmon_sel_core``) and, with those nets taken afresh, 666,108 violations
after one pass. With the same 82 nets rerouted and no extraction, pass
0 had 133 violations. The stage now extracts in a child session on the
database file and reads the SPEF; macro and pad pin nets keep their
wires, and every net keeps its guides.

On run 17's routed database at four threads the round rerouted 1,421
nets, added 644 hold and 47 repair buffers and four delay cells on the
forwarded clock, and the router went 3,334 / 642 / 571 / 4 / 0
violations in 1,360 s to the end of routing; that trial stopped before
the antenna round (24 antenna nets before it).

Whole sign-off on run 17
========================

``signoff run signoff/bfd_chip.toml --record`` on run 17's final
database and GDS, in a tree of 879e753, ended after 5 hours 2 minutes
(drc 18,125 s; one extra-rules deck, flat on one thread, took most of
it). ``runs/signoff.csv`` is the file that this run wrote (generated by
``signoff run --record``; it holds run 17's figures).

.. code-block:: text

   SIGNOFF FAIL (22 passed)
   PASS  lock, design, size, bench, structure, antenna, placement, equiv,
         coverage, crossings, grid, parasitics, corners, gatesim,
         exceptions, constrained, sdc, macros, power, ir, lvs, goals
   rtl, faults, record   failed only on their stale pending rows: every
                         item of each passed (the planted fault was caught)
   OPEN  electrical, slack, clocks (as in runs/routed_chip.rst),
         routing (top_layer), mutants (24 of 30)
   OPEN  drc   3 of 10 items: TV2.a 95, TV2.b 126, Slt.c.TM2 9,
               Slt.c.TM1 3, M2Fil.h 18, M3Fil.h 6, M2.j 1; Pad.fR
               between the kit's bond pads and I/O cells noted, not counted
   N/A   rebuilt, frozen, levels

Every DRC rule that failed is one that f6d58c2 addresses (grid and fill);
no full-chip GDS with those scripts has been checked yet.
