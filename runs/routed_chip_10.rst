.. ============================================================================
.. routed_chip_10.rst : runs 49 to 59, clock repeaters, capture delays and late
..                      sinks in the ECO, prefix sums mapped apart
.. ============================================================================

=====================================================================
Runs 49 to 59: the ECO's clock steps and the record unit's prefix sums
=====================================================================

Sign-off figures come from ``signoff run --only timing`` with an output
folder of its own; clock figures from ``checks/clock_skew.tcl``. Synthesis
figures come from OpenSTA on ``1_synth.v`` at the slow corner with the flow
constraints, ideal clocks and no wires. Runs at eight threads unless named.

Long clock wires (run 51)
=========================

On run 46's final database with sign-off's slow-corner SPEF, two clock
wires stood out (every input on a clock net with an edge slower than
0.25 ns was listed; the pads' own nets and the overlay outputs aside):

.. code-block:: text

   pin                                      edge      wire     cause
   clock_sram_u_rec1/A                      0.70 ns   720 um   feed of rec1's SRAM tap: 0.35 ns of
                                                               wire, 0.33 ns in the tap buffer;
                                                               rec1 clocked 0.32 ns after its
                                                               registers (reads -0.161 ns)
   clkbuf_2_{0,1}_0_clock_gate_copy_net_135/A 1.14 ns  560, 610 um  root net of a scorer gate
                                                               copy, 0.638 pF; 0.54 ns of wire;
                                                               its registers were the chip's
                                                               latest sinks (3.145 ns)
   u_scorer/u_engine/clock_split_14821248/A 0.63 ns   741 um   below the same copy

The ECO (``flow/eco.tcl``, section "Long clock wires") now reads, with
the extracted parasitics, every clock buffer input fed by another clock
buffer, and one with an edge slower than 0.45 ns gets a sg13g2_buf_16
halfway along its wire before the repairs of the round, so that they time
the clock as it will be. Run 51 is run 46's routed database (every stamp up
to detailed routing matched) through that ECO: it found the four pins
above and put a repeater on each.

.. code-block:: text

   run 51, sign-off timing group (so_r51t)     run 46
   setup  -0.337 ns, 15 endpoints, 2.82 ns     -0.346 ns, 39 endpoints, 4.73 ns
   hold   +0.046 ns                             +0.047 ns
   electrical, parasitics, clocks, corners, sdc, constrained, exceptions: pass

   checks/clock_skew.tcl                        run 46
   slow insertion 3.009, skew 0.567, advance 0.151 ns   3.145, 0.722 (fail), 0.152
   fast insertion 1.534, skew 0.371, advance 0.040 ns   1.750, 0.586, 0.040

rec1's reads are gone from the list, and skew passes at both corners.
Left: the accumulate loop from final_other[23] (-0.337 ns, ten
endpoints), rec4's reads (-0.198 ns, three) and rec3's (-0.011 ns, two).

The prefix sums of the record unit (runs 49, 50, 52, 53)
========================================================

``combine()`` adds with the parallel-prefix function ``fast_sum``, yet the
mapped sums are chains. Two steps of synthesis build them so:

- the generic script's ABC pass restructures the logic for area ahead of
  technology mapping, and took the sums apart;
- the technology mapping takes one module at a time and lets every path
  of it grow to that module's deepest for area: within the whole record
  unit, a sum becomes a chain up to the unit's longest path.

Runs 39 and 41 met the first with the adders in a module of their own,
which changed the RTL and its mutant draw (routed_chip_9.rst). Here the
RTL stays as it is: ``flow/synth.tcl`` finds the cells of ``fast_sum`` by
the source lines they carry, keeps them out of the generic ABC pass, and
maps them in a technology pass of their own before the rest.

.. code-block:: text

   netlist                                   accumulate loop   own-moment sum       cells
                                             (to accumulator)  (carried_q[4] to [5])
   run 46 (as committed before)              5.31 ns           5.37 ns              63,586
   generic ABC pass kept off (runs 49, 50)   4.31 ns           4.55 ns              64,022
   and mapped apart (runs 52, 53)            3.53 ns           3.29 ns              65,163

Runs 49 and 50 took the first step alone. After the clock tree the
own-moment sum of run 49 missed by 3.82 ns after repair_design, a chain
of 24 gates: the stage's setup repair, which runs only within 3 ns,
skipped the whole design. Both runs were stopped in global routing, and
the second step was added.

SRAM read capture (runs 54 and 55)
==================================

rec4's reads stay on run 51: its capture registers stand 1.0 to 1.6 mm
from its pins, behind 0.76 ns of repeaters, after a read of 6.95 ns. On
run 51's final database with sign-off's SPEF, the three registers had
5.1 to 6.8 ns of setup on their outputs and 2.4 ns of hold at their data
pins. The ECO (section "Capture delays", named "SRAM read capture" up
to 067cc7d) now gives such a register a delay cell of its own ahead of
its clock pin, chosen from four by their delays on a 10 fF pin (OpenSTA
on the kit's Liberty):

.. code-block:: text

   cell                   slow     fast
   sg13g2_buf_2           0.147    0.076 ns
   sg13g2_dlygate4sd1_1   0.268    0.135
   sg13g2_dlygate4sd2_1   0.348    0.179
   sg13g2_dlygate4sd3_1   0.640    0.303

A register qualifies when its output keeps 0.5 ns of setup beyond the
cell and its data and enable pins 0.1 ns of hold in every mode; its
scan-data pin, used only in shift, gets delay cells of the test-mode
repair where its hold would fall short. Three trials on run 46's routed
database, each through the ECO and the timing group:

.. code-block:: text

   run   choice                                   delays   setup (ns, endpoints)   electrical   skew (slow)
   54    before the round, target 0.30 ns         92       -0.336, 10 (accumulate)  fail (1)     0.723
   55    in the round after the repeaters,        9        -0.336, 10 (accumulate)  pass         0.633
         target 0.15 ns
   52, 53 as 55, within the skew limit           19, 27   see below

Run 54 chose before the clock repeaters stood, so rec1's reads took
delays as well as the repeater, and one of rec1's tied BIST pins came
out at 0.3896 ns of slew at the fast corner (limit 0.38). Both runs put
the reads right, but a sg13g2_dlygate4sd3_1 made rec4's first capture
register the chip's latest sink (3.074 ns on run 55, skew 0.633 ns over
the 0.6 ns of the requirements). The ECO now gives a register no more
delay than leaves its arrival 0.12 ns under the earliest register's
plus 0.6 ns, the earliest read as the skew check reads it (rising
arrival, clk alone).

Runs 52 and 53: the whole flow
==============================

Both runs take the RTL of 1e58c46 through the whole flow of f3decf3:
the prefix sums mapped apart, and the ECO with clock repeaters and
read capture delays within the skew limit. Run 52 keeps the default
fences of the time (the correction fence) at eight threads; run 53 adds
the rec4 read fence (FENCES "correction reads") at six threads.

.. code-block:: text

                                   run 52                    run 53
   ECO before its round (own)      -0.832 ns                 -0.588 ns
   clock repeaters                 2                         0
   read capture delays             19                        27 (26 sg13g2_buf_2, 1 sd1)
   cells added by the ECO          196                       207
   sign-off setup (slow)           -0.065 ns, 14 endpoints   met: +0.024 ns worst register path
                                   (rec1's reads)            (a lockup latch's input at 0.000)
   sign-off hold                   +0.003 ns                 +0.0008 ns (capture, shift, fast)
   electrical                      fails: rec4 B_ADDR[8]     pass
                                   0.5971 ns (limit 0.5952),
                                   rec3 A_BIST_DIN[31]
                                   0.3817 ns fast (0.38)
   clock skew (slow / fast)        0.651 / --                0.650 / 0.353 ns
   utilization, hold share         53.3%, 2.18%              53.3%, 2.04%

The accumulate loop, the limit of every run since 36, is gone from both.
Run 53 was the first to close setup. Its skew runs from the record unit's
accumulators behind their clock gate (2.351 ns) to eight of contrast's
read_word1 registers (2.95 to 3.00 ns), which hang one buffer below the
rest of their gated subtree; the read capture delays are not among the
latest sinks.

Late clock sinks (runs 57 and 58)
=================================

Run 57 is run 53's routed database through the ECO with one more step:
a register whose clock arrives more than the skew limit after the
earliest register's moves from its clock buffer's output to that
buffer's input net, where its setup and hold allow, as an edit by odb
after the repairs. It moved eleven sinks (eight read_word1 registers and
three scorer queue registers) and left contrast's start_word registers,
whose hold was under 0.10 ns.

.. code-block:: text

   run 57                          timing group and checks
   clock skew (slow / fast)        0.569 / 0.337 ns (insertion 2.921 ns, advance 0.137 ns)
   setup                           -0.019 ns, one endpoint: wrap_count_5[3] -> sum_fix_6[15]
                                   (+0.024 ns on run 53; no moved sink on that path)
   hold, electrical, parasitics,
   corners                         pass
   hold share, utilization         2.04%, 53.3%

The path that now misses is in the record unit, away from the moved
sinks: the ECO's reroute differs with the set of nets it takes up, and
that path moved by 0.043 ns. Run 58, the same with the ECO's setup
margin at 0.15 ns in place of 0.10, came out no better (-0.026 ns on
the same endpoint, skew 0.569 ns); the margin is not kept.

The path runs from wrap_count_5[3], clocked at 2.87 ns, to sum_fix_6[15]
at 2.41 ns (run 58, the ECO's own extraction): the tree takes 0.46 ns
from it, and a multiplier of 34 gates fills the rest. Run 59 lets the
capture delays serve such paths too: a flip-flop endpoint launched by a
flip-flop, under the target, gets a delay cell on its clock pin with the
same guards (0.5 ns of setup beyond the cell on its output, 0.1 ns of
hold on its data and enable pins, its arrival under the skew limit).

.. code-block:: text

   run 59 (ECO of 067cc7d on run 53's routed database)
   capture delays                  39 (34 sg13g2_buf_2, 5 sg13g2_dlygate4sd1_1);
                                   sum_fix_6[15] among them (+0.017 ns in the round)
   late sinks moved                11
   cells added by the ECO          197, nets rerouted 2,752
   sign-off timing group           pass in full: setup met, worst register path
                                   +0.087 ns (rec1's read into record_rdata_q[36]),
                                   hold +0.0024 ns (u_fall_reset stage2 removal,
                                   capture and shift, fast corner)
   clock skew (slow / fast)        0.565 / 0.333 ns, insertion 2.916 ns, advance 0.138 ns
   hold share, utilization         2.05%, 53.3%

Run 59 is the reference of the README and its layout picture is
``bfd_chip_routed.png``.

Whole sign-off on run 53
========================

``signoff run signoff/bfd_chip.toml --record -j 8`` on run 53's
databases (flow of f3decf3, the tree synchronised to 5d1ef03, whose
flow changes are defaults and a shared procedure), 14:51 to 17:16:

.. code-block:: text

   SIGNOFF OPEN bfd_chip (not signed off): 29 passed; open: routing;
   not applicable: frozen, rebuilt, levels, record
   drc pass, lvs 25 of 25, gatesim 24 of 24, mutants 2 of 2, coverage 3 of 3,
   slack 84 of 84, electrical 37 of 37, clocks 26 of 26, power 5 of 5, ir 2 of 2
   figures: synth_cells 66,094, cell_area_um2 1.615e6, wire_length_um 6.452e6,
   power_mw 142.1, setup_slack_ns 0 (met), hold_slack_ns 0.000789

The routing item is open on its tool row only (the 51 bond-pad ports on
TopMetal2). ``runs/signoff.csv`` is this run's record. The project's
clock skew check misses on run 53 (0.650 ns); run 59 meets it.

Whole sign-off on run 59, stopped
=================================

A whole run with record on run 59 was started at 16:35, while run 53's
whole run was in its DRC and with the IR stage of run 59 beside it. At
about 16:52 the kernel's out-of-memory killer stopped a python3 process
of 13.7 GB resident, the run's main process: its log ends at 16:49 with
23 items passed and routing open on its tool row, and its DRC child ran
on without a parent (still running at 18:16, gone at 18:51). No verdict or record was written. The
items that had not reported (lvs, ir, rtl, mutants, faults, goals; drc
takes over two hours) were started again alone on run 59 at 18:53.

Run alone from 18:53 to 19:33 (``--only lvs,ir,rtl,mutants,faults,goals``,
six jobs): lvs 25 of 25, mutants 2 of 2, rtl 7 of 7, ir 2 of 2 (VDD 11.2
mV, VSS 9.50 mV) and faults 1 of 1 pass; goals errored, because its
figures bench_line_cycles and die_area_um2 come from checks outside the
selection. DRC was not run on run 59.

Whole sign-off on run 59
========================

``signoff run signoff/bfd_chip.toml --record -j 8 --out ...`` on run
59's databases, in a tree holding the files of 93de962 and nothing else
heavy on the machine, 19:46 to 21:39 (the memory in use, logged each
minute, peaked near 34 GB, 12 GB of it sign-off's main process and the
rest the DRC deck's parallel parts):

.. code-block:: text

   SIGNOFF OPEN bfd_chip (not signed off): 29 passed; open: routing;
   not applicable: frozen, rebuilt, levels, record
   drc 3 of 3 (0 violations, 6,791 s), lvs 25 of 25 (2,052 s), gatesim 24 of 24,
   rtl 7 of 7, mutants 2 of 2, coverage 3 of 3, slack 84 of 84,
   electrical 37 of 37, clocks 26 of 26, power 5 of 5, ir 2 of 2,
   antenna 1 of 1, goals 2 of 2, faults 1 of 1
   figures: synth_cells 66,094, cell_area_um2 1.6152e6, wire_length_um 6.4523e6,
   power_mw 142.14, setup_slack_ns 0 (met), hold_slack_ns 0.002367
   ir: VDD 0.937% (11.2 mV at a clock leaf buffer at 2869.68, 1794.99),
       VSS 0.792% (9.5 mV at a clock buffer at 1646.64, 1519.95)

The routing item is open on its tool row only: its top_layer item
counts the 51 signal ports on the bond pads' TopMetal2, as in every
run since 22; its other five items (opens, shorts, rules, inside, top
supply layer) pass. ``runs/signoff.csv`` is now this run's record. It
differs from run 53's in cell area (+50 um2), wire length (-180 um),
power (+0.03 mW) and hold slack (+0.0016 ns).
