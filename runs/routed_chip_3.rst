.. ============================================================================
.. routed_chip_3.rst : runs 19 to 23, new grid, clock layers, test modes
.. ============================================================================

=====================================================
Runs 19 to 23: the new grid, clock layers, test modes
=====================================================

Runs 19 to 22 are the first full-chip runs with the power grid and fill
of f6d58c2. Each starts from synthesis of the frozen RTL (b4292e8) on a
new machine, at eight threads throughout. Run 19 uses the scripts of
ea04134 with the clock tree and ECO changes named below; runs 20 and 21
were stopped at global route, each superseded by the next; run 22 uses
the flow of ae5a1bc.

Run 19
======

Run 19 added two changes to run 18's flow: clock nets that drive tree
buffers and registers together are cut at the 200 um leaf span (11
nets), and the overlay clock mux's test input (A1) is tapped early from
the tree, so that the overlay registers lead the clk registers by 0.5
ns in the test modes. Its ECO stage then gained the test-mode hold
sessions (d6508a2). Figures:

.. code-block:: text

   clock tree (placement parasitics)   clk 3.010 to 3.587 ns (0.576), 309 delay cells
   global route                        0 overflow; clk group -2.055 -> -1.096 ns
   detailed route                      0 violations, 984 s
   ECO                                 10 test-mode pins (rst_n removal at the core,
                                       fall and det reset synchronizers, -0.222 to
                                       -0.020 ns; one scan-data pin -0.139 ns), 108
                                       cells, 203 nets rerouted, 0 router and 0
                                       antenna violations; 3 forwarded clock delays

Sign-off's timing group on run 19 (``--only timing``, 7 minutes):

.. code-block:: text

                                      run 18        run 19
   setup, func, slow                  -1.525        -1.977 (140 endpoints; record unit)
   hold, every mode and corner        -0.114        met (+0.017 ns)
   removal, capture and shift         -0.214        met
   overlay outputs, capture, shift    -0.949        -0.167 (ovl_data[0])
   clock pin slew, typical            712 ps (190)  532 ps (187 pins)
   electrical, slow                   4 pins        rec4 B_ADDR[6] 2.554 ns (0.595),
                                                    cs0 A_DOUT[2] 77 fF (64)

``signoff run --only drc`` on run 19's GDS, the first full chip with the
grid and fill of f6d58c2, ran the kit's 863 KLayout rules and the
density deck in 8,779 s and found nothing. The only failed item was the
stale pending row of run 17's DRC, now removed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 8779 s
           fail pending/*: nothing fails under the pending row bfd_chip:drc: remove the row
           note: not counted: 934 markers inside black boxes, where a bond pad
                 meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
   items gds/wires (0 shapes missing), gds/cells (0 cells differ), deck (863 rules,
         density): pass

What the paths showed:

* Clock skew. The own check (``checks/clock_skew.tcl``) on the routed
  database read insertion 4.185 ns and skew 1.309 ns against 3.5 and 0.6.
  The late sinks sit behind gated subtrees routed on Metal2 and Metal3:
  one sg13g2_dlygate4sd1_1 took 0.929 ns behind a 0.711 pF clock net,
  about 0.6 ns more than the tree stage estimated. The platform's Metal2
  and Metal3 have four and two times the resistance of Metal4 and Metal5.
* Setup. The worst paths ran through chains of sg13g2_buf_1 fanout
  buffers (0.3 to 0.7 ns each) that the fanout repair had strung on the
  run builder's selects, and a sg13g2_buf_1 long-wire buffer gave an
  SRAM address pin 2.55 ns of slew over 440 um.
* Clock pin slew. The pins over 150 ps sit on the scorer queue's leaf
  nets, with registers up to 800 um apart on one leaf. The tree builder
  had hung a dummy load (an inverter with no output) on each, which the
  leaf cut counted as a foreign load, so those nets stayed whole.
* Overlay outputs in the test modes. The slot registers and muxes stood
  beside the overlay, 1.2 mm from the east pad column, and drove up to
  2.5 mm of wire to the pads (0.68 ns in the slot mux, 0.88 ns in a
  repair buffer).

Runs 20 to 22
=============

Run 20 moved the overlay output stage to its pads at placement. With
each bit's registers and mux at its own pad, the inverted ovl_div net
and its tree spanned 1.5 mm and put 2.4 ns into the divided clock
(mux output at 6.18 ns); with the reset synchronizer left behind, the
tree builder cloned the ovl_div mux for it 1.1 mm away. The stage now
moves as one cluster (41 cells: slot registers and muxes, divider,
forwarded clock registers, ovl_div mux and the domain's reset
synchronizer) to the core edge beside the ovl_clk pad. At the tree
stage the worst test-mode overlay output went from -0.482 ns (run 19)
to +0.140 ns with a lead of 0.5 ns; the lead is now 1.0 ns.

Run 21 added Metal4 and Metal5 for clock nets and sg13g2_buf_1 as
dont_use, and was stopped in global route when the dummy-load fix came.
Run 22 has all of these (ae5a1bc):

.. code-block:: text

                                      run 19        run 22
   clock tree (placement parasitics)  3.010-3.587   2.794-3.265 ns (0.471)
   clock splits                       265           404 (80 nets with buffers
                                                    or dummy loads)
   repair, func: setup TNS before     -426.99       -89.51 ns
   global route overflow              0             0
   clk group at global route          -2.055 ->     -4.323 -> -1.277 ns
                                      -1.096
   hold cells at global route         --            172 (RSZ-0064, -0.125 ns left)

Run 22's worst path at global route is the gating check of a scorer
queue clock gate: the gate is clocked at 1.69 ns, the launching record
register at 3.77 ns, and the path carries four hold cells of the repair
stage (0.69 to 0.89 ns each).

Run 22 from global route on:

.. code-block:: text

   detailed route                     0 violations, 954 s
   ECO (ae5a1bc: test-mode round      before: setup -1.138 ns, hold -0.910 ns (flow
   at the fast corner on tester       extraction, corners together), 262 hold and 49
   inputs only)                       electrical misses (40 of them the pads' board
                                      load); 5 electrical pins, 35 test-mode pins;
                                      697 cells, 1,329 nets rerouted, 0 router and
                                      0 antenna violations, 781 s; hold +0.049 ns;
                                      3 delay cells on the forwarded clock
   overlay outputs after the ECO      func +1.178 (slow), +1.685 (typ), +1.886 (fast);
                                      capture and shift +1.114 ns (slow)
   own checks on the final database   clock_skew failed: insertion 5.105 ns, skew
                                      2.203 ns, SRAM advance 0.907 ns (rec0), fast
                                      skew 1.640 ns; hold_share 5.65%; utilization
                                      53.9%; route_layers, scan_shift (2,585 shifts)
                                      and reset_xprop passed

Sign-off's timing group on run 22's final database:

.. code-block:: text

                                      run 19        run 22
   setup, func, slow                  -1.977        -1.405 (93 endpoints)
   hold, capture and shift            met           -0.455 ns (typ, fast; scan_in[2]
                                                    to record scan-data pins),
                                                    -0.350 ns (slow; detector
                                                    status synchronizer), 39
   removal, every mode                met           met
   overlay outputs, every mode        -0.167        met
   clock pin slew, typical            532 ps (187)  306 ps (69 pins)
   electrical, slow                   2 pins        rec4 A_DOUT[23] 68.1 fF,
                                                    lb1 A_DOUT[42] 65.8 fF (64)

The routed clock tail lies in gated subtrees whose registers spread over
whole channels. The record unit's read clock, for example, reaches its
last registers through nets of 0.31 to 0.66 pF after extraction, where
the tree stage estimated about 0.1 pF for the same nets, and the check's
latest sink (record_rdata_q[1]) is clocked at 5.1 ns. Run 22 routes its
clock nets on Metal4 and Metal5 alone; run 23 below compares the two
layer choices on one placement.

Run 22e: the ECO stage again
============================

The test-mode hold misses of run 22 had not been seen by the ECO's first
test-mode round, which looked only at paths from the tester inputs at
the fast corner. The round now runs for both test modes at all three
corners and lists every input pin under a 0.03 ns margin, and sizes the
delay cell to the miss; SRAM outputs above three quarters of their
64 fF limit are buffered as well, since sign-off extracts the slow
corner with 12% more capacitance than the stage's nominal rules
(aff5567). Rerun on run 22's routed database:

.. code-block:: text

   ECO                                429 test-mode pins, 25 electrical pins (SRAM
                                      outputs and slew misses), 1,193 cells,
                                      2,130 nets rerouted, 0 router and 0 antenna
                                      violations, 830 s; hold +0.044 ns
   sign-off timing group              setup -1.409 ns (slow, func and mbist, 100
                                      endpoints); hold +0.033 ns, met in every mode
                                      and corner; electrical: every item passed;
                                      clock pin slew 306 ps (69 pins)

Sign-off on run 22e, and the whole run that stopped
===================================================

``signoff run --only size,structure,equiv,rtl,crossings,gatesim,placement,
macros,grid,routing,antenna,power,ir -j 4`` on run 22e's final database
(SIGNOFF PARTIAL): every check passed but routing, whose top_layer item
is the tool row. The rtl proof took 692 s: 11,902 of 11,952 next states
and every output, clock, reset and macro input proved, and no difference
in 64 random runs of 20,000 cycles. Power at the workload 123.7 mW (clock
39.6, SRAMs 25.3, pads 11.7 mW); IR VDD 0.845% (10.1 mV), VSS 0.728%
(8.73 mV). Own checks on run 22e: clock_ir passed (10.14 mV VDD, 8.73
mV VSS at 4,428 clock cells, on this run's maps), hold_share 6.06% (72
cells at SRAM inputs), route_layers and scan_shift passed, utilization
failed at 54.03% (upper bound 54%), clock_skew failed (5.107 / 2.205 /
0.907 ns; fast skew 1.641 ns).

The whole ``signoff run --record`` on run 22 (tree of e571c36, ``-j 6``)
printed 24 checks in 937 s, all passed or open on their pending rows.
Twenty-six minutes in, the kernel's out-of-memory killer ended a 12.7 GB
python3 process (``Out of memory: Killed process 3745 (python3)
total-vm:17195572kB, anon-rss:12700480kB``) while run 22e's ECO and the
DRC run on run 19 went side by side; the run's own process was gone
afterwards, with one DRC deck still running, and it left no verdict and
no record. Sign-off runs on this machine now go one at a time beside the
flow.

Run 23: clock nets back on Metal2 to Metal5
===========================================

Run 23 takes run 22's stitched placement and repeats the flow from the
clock tree with aff5567's scripts, changing only the clock layers
(Metal2 to Metal5 again, estimated with the platform's clock wire
values). The change is in 726e921.

.. code-block:: text

                                      run 22e       run 23
   tree (placement parasitics)        0.471 spread  3.091 to 3.652 ns (0.561)
   clk group at global route          -4.323 ->     -2.908 -> -0.876 ns
                                      -1.277
   detailed route                     954 s         820 s, 0 violations
   ECO: test-mode pins, cells         429, 1,193    110, 315; 30 electrical pins;
                                                    566 nets rerouted, 0 router and
                                                    0 antenna violations
   sign-off timing: setup, slow       -1.409 (100)  -1.271 ns (70 endpoints; record
                                                    unit, stage_write_address to
                                                    op_row)
   hold, every mode and corner        +0.033        +0.022 ns
   electrical                         passed        passed
   clock pin slew, typical            306 ps (69)   283 ps (65 pins)
   clock_skew: insertion, skew        5.107, 2.205  3.914, 0.958 ns (fast 0.777)
   SRAM advance                       0.907         0.281 ns (met)
   utilization, hold share            54.03, 6.06%  53.6%, 4.34%
   route_layers                       passed        passed (90,083 nets)

Held to Metal4 and Metal5, run 22's clock nets came out with three to
four times the capacitance that the tree stage had estimated for them;
why was not traced further. Run 23's GDS and
views were not built in this session, so its DRC and LVS have not run;
LVS passed on run 22e's GDS (25 of 25 items, 1,920 s).
