.. ============================================================================
.. routed_chip.rst : runs 16 and 17, routed chip and whole sign-off
.. ============================================================================

===============================================
Runs 16 and 17: routed chip and whole sign-off
===============================================

Both runs are on the frozen outline (2.658 mm core, 3,369 um die) and
the RTL of b4292e8. Run 16 took the flow scripts of 0868699 with the
global-route and repair settings that 155d26c committed; run 17 took
bbe80d5 (the new clock tree stage) from the same stitched placement.
Both used eight threads for detailed routing. Slack figures from the
flow have the slow and fast corners loaded together; sign-off's judge
one corner at a time.

Repair (run 16)
===============

.. code-block:: text

   func    before  setup WNS -5.801  hold WNS -2.899 TNS -210.78
   func    after   setup WNS -5.814  hold WNS -2.192 TNS  -46.96
   setup repair, all groups: -4.605 -> -0.254 ns (108 resized, 22 buffers)
   shift   after   hold WNS +0.100   capture after  hold WNS +0.100
   cell area 1,535,799 um2, hold cells 59,933 um2 (3.9%)

The remaining -5.8 ns are the overlay outputs against the forwarded
clock, left out of repair. The clk group ended at -0.511 ns (record
accumulators). The floor of the setup repair was raised from -2.0 to
-3.0 ns for this run.

Global route
============

Four settings were tried on run 16's repaired database, each in a
session of its own:

.. code-block:: text

   Metal2..Metal5 adjustments   extra iter.  overflow  Metal2 demand  Metal4 demand
   0.30 0.30 0.05 0.15          10           0         253,162        84,384
   0.45 0.40 0.05 0.15          11           0         226,611       111,295
   0.65 0.50 0.15 0.15          13           0         172,137       166,065
   0.65 0.40 0.05 0.15, 0.20 in the macro row bands: stopped (no gain)

On the frozen outline the settings that the tool notes give for this
kit reach zero overflow; run 14, on the 2.47 mm core, had overflowed
with them. They move vertical wiring off Metal2 onto Metal4 and are
kept (155d26c).

The first global route of run 16 showed the clk group at -5.31 ns,
against -0.51 ns after repair with placement estimates. The worst path
ran through three nets of 0.29 to 0.43 pF driven by single-strength
cells in the labeler's run builder, with slews of 1.8 to 4.2 ns. Its
cells lie on both sides of rows 2 and 3 (about two thirds in channel
A, one third in channel B), and the guides of one such net went 730 um
east to the row end and back. Placement's Steiner estimates do not see
the rows. The global-route stage now repairs on global-route
parasitics before the detailed router (repair_design, then setup):

.. code-block:: text

   run 16   clk WNS -5.373 -> -0.515 ns   (170 buffers from repair_design)
   run 17   clk WNS -3.775 -> -0.774 ns
   antenna repair: 143 jumpers, 267 diodes, 0 violations left (run 16)

The lasting fix is to keep the run builder in channel B (a placement
region), which has not been run.

Detailed route
==============

.. code-block:: text

   run 16   pass 0 20,469   1: 3,441   2: 2,646   3: 41   ... 0
            two antenna rounds (20 nets, then 1), 0 violations, 2,398 s
            wire Metal2 1.35 m, Metal3 1.97 m, Metal4 1.16 m, Metal5 1.19 m
   run 17   pass 0 19,318   1: 3,321   ... 0, antennas 0, 2,023 s
            wire Metal2 1.34 m, Metal3 1.94 m, Metal4 1.15 m, Metal5 1.14 m

Run 14 had 12,523 violations after three passes with 2.05 m on Metal2.

ECO stage
=========

Not yet working on a routed database; both runs went to the final
stage with the routed database unchanged. In order:

* The old stage crashed in the timer's fanout counter
  (``sta::max_fanout_violation_count``, signal 11) on run 16.
* The new stage (4dcd584) adds the forwarded clock delay, reads the
  fanout count from the report and locks unchanged cells. After
  ``global_route -end_incremental`` every net still carries guides, so
  the detailed router took every net afresh over the wires that
  stayed: 668,604 violations after one pass on run 16 (stopped).
* With guides left only on the rerouted nets, a trial that rerouted 84
  nets had 158 violations after one pass, but the stage on run 17
  stopped with DRT-1010 (non-orthogonal wires) on nets at macro pins,
  which the router had joined off grid and now read back from the
  database.
* With both (macro and pad pin nets rerouted, guides on the 5,527
  rerouted nets only: 39,356 guides against about 500,000), the stage on
  run 17 again reported 666,108 violations after one pass and was
  stopped. The 84-net trial without the macro nets had 158, so the cause
  lies with the macro pin nets or the repaired cells; not yet found.

Before its round, the stage measured run 17's routed database (flow
extraction, corners together): setup WNS -1.727 ns, hold WNS -0.593 ns,
TNS -49.7 ns, 391 hold misses, 374 slew, capacitance and fanout misses;
run 16: -1.696, -0.963, -260.4, 1,619 and 425.

Clock tree (run 17)
===================

.. code-block:: text

   clk registers 2.996 .. 3.337 ns, spread 0.341 ns (run 16: 3.083 .. 3.849)
   clock_skew check after the tree (slow, placement parasitics):
     insertion 3.337 ns, skew 0.390 ns, SRAM advance 0.101 .. 0.258 ns
   hold cells after repair 2.6% of cell area (run 16: 3.9%)

The tree builder had hung clusters on branch buffers up to 1.1 mm away,
first nets of gated subtrees drove 16 to 32 loads, and the clk pad
passes the falling edge 0.6 ns later than the rising one; bbe80d5
splits loads over eight, moves sinks and buffers to the nearest buffer
of their level, and picks SRAM and falling-edge taps with wire delay.

Routed and extracted, the check reads:

.. code-block:: text

   run 16   insertion 4.680 ns   skew 1.856 ns   (fast skew 1.595)
   run 17   insertion 3.981 ns   skew 1.159 ns   SRAM advance 0.436 ns (rec0)
            fast skew 0.895 ns, fast SRAM advance 0.348 ns

The late sinks are in the labeler's run builder (split across rows 2
and 3) and, in run 16, the scorer queue's gated subtrees. The tree
meets its limits with placement parasitics but not with the routed
wires, which go round the SRAM rows; the tree stage needs route-aware
estimates (or the placement region above) before it closes.

Sign-off timing and layout checks on run 17
===========================================

``signoff run --only corners,parasitics,slack,clocks,electrical,
routing,antenna,grid,placement,equiv,structure`` on run 17's final
database (no ECO), against run 16:

.. code-block:: text

                                      run 16        run 17
   setup, func, slow                  -2.444        -2.555  (record translate products)
   overlay outputs, func, slow        -1.013        -0.801
   hold, func, slow                   -0.900 (312)  -0.575 (86 endpoints)
   hold, func, fast                   -0.820 (1,366) -0.515 (351)
   removal, capture, fast             met           -0.128  (rst_n to u_fall_reset, 4 endpoints)
   clock pin slew, typical            1,124.7 ps    725.0 ps (254 pins; limit 150)
   electrical items passed            1 of 37       13 of 37 (clock fanout fixed)
   placement, equiv, structure, antenna, grid, corners, parasitics: pass

The setup miss is a register-to-register path inside the record
translate unit (offset to inner product, 256 endpoints at the slow
corner). The record unit's cells spread over channels A, B and C in
run 16's placement; whether a placement region or one more pipeline
stage closes it has not been tried.

Sign-off on run 16
==================

``signoff run signoff/bfd_chip.toml -j 6`` on run 16's final database
and GDS (routed, filled, sealed; no ECO), bench and configuration of
bbe80d5:

.. code-block:: text

   PASS  lock, design, size, bench, placement, crossings, coverage,
         exceptions, constrained, sdc, macros
   pass  structure, antenna, equiv, grid, parasitics, corners, gatesim,
         power, ir, lvs (each failed only on its stale pending row)
   OPEN  electrical   1 of 37   slew 351 pins, capacitance 135, fanout 25
   OPEN  slack       66 of 84   setup -2.444 (slow), overlay -1.013,
                                hold -0.900 (slow), -0.820 (fast)
   OPEN  clocks      22 of 26   clock pin slew 1,124.7 ps (typical, 150)
   OPEN  routing      5 of 6    top_layer: the 51 ports on bond pads
   OPEN  rtl          4 of 6    1,773 registers differ in the proof
   OPEN  mutants      1 of 2    24 of 30
   N/A   frozen
   drc          decks that finished: 1,272 items (below); one deck
                still running after about three hours
   faults, record: not reached when this record was written

DRC items of the decks that finished: Pad.fR_M2 541, Pad.fR_TM2 105,
Pad.fR_M3, _M4, _M5 and _TM1 72 each (metal beside the pads), TV2.a 171
and TV2.b 131 (TopVia2 in the power grid), M2Fil.h 17, M3Fil.h 6, M2.j 1
(fill), Slt.c.TM2 9 and Slt.c.TM1 3 (slots in wide TopMetal). Not yet
diagnosed.

IR at 1.0 times the workload's power: VDD worst 10.3 mV (0.86%), VSS
8.7 mV (0.73%), against 1.6%. The project's clock_ir check on the same
maps: 10.26 mV on VDD and 8.72 mV on VSS at the worst of 3,980 clock
cells, against 14.4 mV.

Own checks on run 16's final database: scan_shift passed (all five
chains, 2,585 shifts at 40 ns), reset_xprop passed, hold_share 3.88%,
utilization 52.2%, clock_ir passed, route_layers passed (86,959 nets,
51 ports on bond pads), clock_skew failed (above).
