.. ============================================================================
.. routed_chip_4.rst : runs 24 to 24i, hold relief, slow edges, clock leaves
.. ============================================================================

===================================================================
Runs 24 to 24i: hold relief, slow edges, clock leaves
===================================================================

Run 24 starts from synthesis of the frozen RTL (b4292e8) with the flow
of 726e921, at eight threads, on the machine of runs 19 to 23. Its
synthesis, floorplan, scan, grid, placement and tree stages gave the
same figures as run 23's (placement utilization 48.8%, setup -1.822 ns
at placement; 404 clock fanout splits and 354 re-parented branches in
the tree stage), so run 23 stands for its later stages; run 24 was
stopped in global route. Runs 24c to 24i branch from it at the stage
named, each with the scripts named. Every run of this record is flat,
at eight threads, with the pinned thread count in the stamps.

Why run 23 missed setup
=======================

Sign-off's worst path on run 23 (-1.271 ns) ran from the record unit's
stage_write_address[8] through u_core/u_labeler/hold26468, a
sg13g2_dlygate4sd3_1 at 1.13 ns and 0.66 ns of slew, into the unit's
address compare. 57 of the 70 failing endpoints ran through that one
cell. The global-route stage's hold repair had put it in front of both
a record SRAM's write address, which needed it, and the compare, whose
hold slack was over 1.4 ns. The other 13 endpoints ran through three
more such cells and a sg13g2_nand3_1 at 2.49 ns of slew on 185 fF
(within the Liberty limit of 2.51 ns). The queries were single-corner
sessions on run 23's final database with sign-off's slow SPEF.

Run 24h: hold relief at global route
====================================

``flow/hold_relief.tcl`` (695c655): for each path within the setup
margin at the slow corner that runs through a delay cell of the stage's
own hold repair, the first load after that cell that is not a buffer or
delay cell moves to the delay cell's input net, if its hold slack less
the bypassed delay keeps 0.1 ns at all three corners. Rounds repeat
until nothing moves. Run 24h is run 24's database after the test-mode
hold stages, through that global-route stage, detailed route and the
ECO of 695c655 without its relief (slow edges at 0.75 ns on paths within
0.2 ns).

.. code-block:: text

   global route, clk group    -2.908 -> -0.615 ns (run 23: -0.876); 10 loads moved in 3 rounds
   detailed route             0 violations, 971 s
   ECO (own extraction)       setup -0.036 ns before, hold 84 misses repaired, 1 slow edge

Sign-off's timing group on run 24h (``--only timing``):

.. code-block:: text

                                 run 23                 run 24h
   setup, func and mbist, slow   -1.271 (70; 45.7 ns)   -0.283 (30 endpoints; 3.128 ns)
   hold, worst of every mode     +0.022                 +0.029
   clock pin slew, typical       283.4 ps (65 pins)     294.8 ps (72 pins)
   electrical                    pass                   pass

The worst path now ran through another delay cell of the stage
(hold26618) behind a fanout buffer, a branch that the global-route
stage had judged above its margin.

Run 24h2: relief in the ECO
===========================

The ECO of 695c655 runs one more round of relief on the extracted
parasitics, with a setup limit of 0.5 ns (it reads setup 0.25 to 0.4 ns
better than sign-off), over the delay cells that are not in the
test-mode stages' database, and reroutes the nets whose pins changed.
Where the load's own cell also drives a path that needs the delay (an
SRAM data input), a copy of the cell fed in front of the delay takes
the setup path. Run 24h2 is run 24h's routed database through it:

.. code-block:: text

   ECO                        6 loads moved (one by a copy), 0 router and 0 antenna violations
   sign-off, setup            -0.135 ns (10 endpoints; 0.701 ns), u_translate offset_2 to inner_product_3
   sign-off, hold             +0.029 ns; clock pin slew 294.85 ps (72 pins); electrical pass

Its worst path carried two slow edges, 0.94 and 1.40 ns, which the
ECO's slow-edge rule had not seen: at 0.2 ns and 0.75 ns in its own
extraction it found one edge. 695c655 sets 0.5 ns and 0.6 ns.

Runs 24c and 24d: clock leaves
==============================

Run 23's scorer queue leaves, whose clock pins made the slew misses,
had their registers together and their driver 700 um away. Across run
23's tree 71 leaf nets spanned over 200 um with their driver, and 86
had their driver over 150 um from their loads' middle. Two changes to
the tree stage were tried on run 24's placement:

.. code-block:: text

   run  change                                           clk registers (placement parasitics)
   23   (flow of 726e921)                                3.091 to 3.652 ns (0.561)
   24c  cut again after re-parenting (96 cells, 33 nets)  3.084 to 3.708 ns (0.625)
   24d  and a buffer among far loads (71 leaves)         latest 3.888 ns before the taps; stopped
   24d  and the far driver moved among its loads instead 3.084 to 3.721 ns (0.637)

Run 24c was stopped in global route. Run 24d (second form) ran to GDS
with the relief of run 24h; it was not judged, since run 24e repeats
it with the relief's copies.

Run 24e: the tree of 24d, relief with copies
============================================

Run 24e is run 24d's database after the test-mode hold stages, through
the global-route stage of 695c655 (relief with copies) and the ECO of
its time (relief, slow edges at 0.75 ns within 0.2 ns).

.. code-block:: text

   global route, clk group    -3.184 -> -0.260 ns; 11 loads: 6 moved, 5 by a copy
   detailed route             0 violations, 1,382 s
   ECO (own extraction)       setup -0.183 -> 0.000 ns; 66 hold misses repaired; 2 loads moved; 3 slow edges

Sign-off's timing group on run 24e:

.. code-block:: text

   setup, func and mbist, slow   -0.318 ns (34 endpoints; 4.112 ns), stage_write_address[3] to free_head[0]
   hold, worst of every mode     +0.009 ns
   clock pin slew, typical       153.6 ps on 5 pins (u_overlay slot_b, falling edge)
   electrical                    fail: u_ut B_BIST_DIN[9] slew 0.632 ns (limit 0.595)

The moved leaf drivers took the clock pin slew from 294.8 ps on 72
pins to 153.6 ps on 5. The worst setup path runs through hold27045 and
a fanout buffer into an inverter whose only load leads to an SRAM
input: without the delay it fails the hold margin, and with one load it
gets no copy.

Run 24f: the flow of 695c655
============================

Run 24f is run 24e's routed database through the ECO of 695c655 (slow
edges over 0.6 ns on paths within 0.5 ns: 6; relief: 2 loads). Its
global-route stage is run 24e's: hold_relief.tcl changed after that
stage only in recording the nets it touches, and the stage's stamp was
renewed by hand for that reason. With the stages before it taken from
run 24d, run 24f is what the committed flow of 695c655 builds from run
24's placement. The whole sign-off ran on it (below).

Own checks on run 24f:

.. code-block:: text

   clock_skew     FAIL insertion 4.688 ns (limit 3.5) at record_rdata_q[16];
                  skew 1.730 ns slow, 1.319 ns fast (limit 0.6); run 23: 3.914, 0.958, 0.777
   hold_share     PASS 4.65% of standard-cell area (4,694 cells)
   utilization    PASS 53.7%
   route_layers   PASS 90,486 routed nets, none above Metal5
   scan_shift     PASS five chains, 2,585 shifts
   reset_xprop    PASS 0 of 15 outputs unknown

The new tree cost the gated subtrees their latency. On the latest
sink's clock path (sign-off's slow SPEF, one corner), levels 2 to 4 of
the record unit's read clock take 0.485, 0.486 and 0.488 ns (run 23:
0.414, 0.372, 0.209), the clock gate 0.644 ns (0.327), and the gate
tree's leaf that feeds it drives 0.575 pF (0.277). Placement parasitics
showed 0.07 ns of this. Run 24i (below) has the second cut without the
moved drivers and the same tail, so the second cut is the larger part.

Run 24g: ECO of 868e08d
=======================

Run 24f's routed database through the ECO of 868e08d: SRAM inputs over
0.5 ns of slew in the ECO's extraction are buffered, and the relief
reads five paths an endpoint.

.. code-block:: text

   sign-off electrical        pass, 37 of 37 (run 24f: B_BIST_DIN[9] 0.632 ns)
   sign-off setup             -0.318 ns (34 endpoints), unchanged; relief still 2 loads

Run 24i: the second cut without moved drivers
=============================================

Run 24i takes run 24c's tree (the second cut, no moved drivers) through
the global-route stage of 695c655 and the ECO of 868e08d, to judge
whether the moved drivers should stay.

.. code-block:: text

   global route, clk group    -3.723 -> -0.633 ns; 10 loads moved
   detailed route             0 violations, 1,203 s
   ECO (own extraction)       setup -0.126 -> 0.000 ns; 88 hold misses, hold +0.001 ns after;
                              6 slow edges; 2 loads moved; 370 cells, 666 nets, 0 violations
   sign-off, setup            -0.359 ns (31 endpoints; 5.273 ns), stage_write_address[3] to free_head[0]
   sign-off, hold             -0.028 ns (fast; u_translate square_result[7] to rec4 B_DIN[7])
   sign-off, clock pin slew   466.85 ps on 18 pins (scorer divider leaves)
   sign-off, electrical       fail: scorer _12766_/D 2.707 ns (limit 2.507), 3 pins
   clock_skew                 FAIL insertion 4.575 ns, skew 1.595 ns slow, 1.258 ns fast

Run 24i is worse than run 24f on every item but insertion and skew,
and those it shares: the second cut alone lengthens the gated subtrees
about as much as with the moved drivers, and without them the slew
misses come back. The tree of 695c655 stays. The tree of 726e921 (runs
23 and 24h) keeps the best insertion and skew (3.894 ns and 0.930 ns in
run 24h) with 294.8 ps of pin slew on 72 pins.

Whole sign-off on run 24f
=========================

``signoff run signoff/bfd_chip.toml --record -j 6`` on run 24f, from
05:30 to 08:13, with the flow runs 24g and 24i and a CI run beside it
(those at the highest out-of-memory score; the sign-off's own score
could not be lowered). Peak use was about 34 of 47 GB.

.. code-block:: text

   PASS   lock design size structure bench placement crossings antenna equiv
          coverage grid parasitics corners gatesim power macros constrained
          exceptions sdc ir lvs rtl mutants drc goals faults
   OPEN   slack     setup -0.318 ns, func and mbist, slow (34 endpoints)
          clocks    pin slew 153.6 ps on 5 of 11,923 pins, typical
          routing   top_layer: 51 ports on the bond pads' TopMetal2 (tool row)
   FAIL   electrical  u_ut B_BIST_DIN[9] slew 0.632 ns (limit 0.595), slow, every mode
   N/A    frozen rebuilt levels record
   SIGNOFF FAIL bfd_chip (not signed off): 26 passed

   drc      3 of 3 items, 9,351 s (934 Pad.fR markers inside the kit's pad cells, not counted)
   lvs      25 of 25 items, 2,836 s
   ir       VDD 0.84% (10.1 mV), VSS 0.74% (8.91 mV)
   power    123.6 mW (clock 40.2, sequential 35.3, SRAMs 25.3, pads 11.7)
   record   16 figures in runs/signoff.csv: setup -0.318 ns, hold +0.009 ns,
            60,052 cells at synthesis, 1.646 mm2 of cells, 5.72 m of wire

The electrical failure is the one that run 24g's ECO (868e08d) mends;
the whole run has not been repeated on it. The own check clock_ir on
this run's IR output: PASS, VDD 10.11 mV and VSS 8.91 mV at 4,534 clock
cells (limit 14.4 mV).
