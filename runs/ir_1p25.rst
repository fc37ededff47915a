.. ============================================================================
.. ir_1p25.rst : static drop per rail at 1.25 times virus power
.. ============================================================================

==========================================================
Static drop at 1.25 times the power virus (run 25)
==========================================================

The grid of run 25 (``build/flow/6_final.odb`` of the flow of e356c4e,
the database of the whole sign-off on run 25) holds the specification's
static drop limits with room to spare on both rails. At 1.25 times the
power of the virus window the worst cell pin sits 12.38 mV below VDD
and 11.11 mV above VSS, against 24 mV, and the worst clock cell is at
12.38 mV against 18 mV. Every figure below comes from one ``make ir``
with the stage of 7d6d820, called run ir-25 here.

1 Method
========

``make ir`` runs ``flow/ir.tcl`` once for each rail in its own OpenROAD
session and writes ``build/ir/RAIL.rpt``, ``RAIL.voltage.csv`` and
``RAIL.png``. The settings of run ir-25 are listed in the following
table.

===================== ==================================================================
Item                  Setting
===================== ==================================================================
Database              run 25's final database, read only
Instance power        ``power/instances.tsv`` of sign-off's power check on run 25
                      (bench run ``test=workload`` from ``virus_start_ns`` to
                      ``virus_end_ns``, typical corner), every instance times 1.25
Power solved          111.84 mW in the file, 139.80 mW solved; pad cells (11.74 mW)
                      left out because their current flows in the pad ring
Supply                1.200 V, the typical Liberty's ``nom_voltage``
Feed points           the six VDD pads (``sg13g2_IOPadVdd``) for VDD and the six VSS
                      pads (``sg13g2_IOPadVss``) for VSS, found as power pads whose pin
                      on the rail has TopMetal2 shapes, with those shapes as sources
Resistances           the kit's technology LEF (``libs.ref/sg13g2_stdcell/lef``),
                      Metal1 0.135, Metal2 to Metal5 0.103, TopMetal1 0.021,
                      TopMetal2 0.0145 Ohm/sq, Via1 to Via4 20, TopVia1 4.0,
                      TopVia2 2.2 Ohm a cut
Solver                ``analyze_power_grid`` (PDNSim), one rail a session, 2 threads
===================== ==================================================================

The command was run as follows, with ``IR_ODB`` and ``IR_POWER``
pointing at run 25's database and sign-off output. Inside
``make signoff`` the stage takes them from ``build/flow`` and
``build/signoff``.

.. code-block:: text

   make ir IR_ODB=.../flow/6_final.odb IR_POWER=.../power/instances.tsv
   ir VDD: done in 123 s, report build/ir/VDD.rpt       (solve 98 s)
   ir VSS: done in 116 s, report build/ir/VSS.rpt       (solve 94 s)
   make check-clock_ir
   PASS clock_ir: VDD 12.38 mV at clkload286; VSS 11.11 mV at clkbuf_7_26__f_core_clk_regs, 4534 clock cells, limit 18.0 mV

2 Results per rail
==================

The following table gives the figures of each rail. The monitor corner
is the 400 um square on the core's south-west corner, where the
placement blockage of the monitor stands (355.2 to 798.2 um in x and
y), and holds only the monitor's own supply pins. The ring beside it
covers cells up to 400 um from the blockage.

=============================== ========================================== ==========================================
Figure                          VDD                                        VSS
=============================== ========================================== ==========================================
Worst node (solver)             12.4 mV (1.03%)                            11.1 mV (0.92%)
Worst cell pin                  12.38 mV, ``u_translate/_09522_``          11.11 mV, ``u_contrast/start_word[62]``
                                (2872, 1153)                               tie cell (1358, 1587)
Limit per rail                  24 mV (2%)                                 24 mV (2%)
Worst clock buffer              12.38 mV, ``clkload286``                   11.11 mV, ``clkbuf_7_26__f_core_clk_regs``
                                (2870, 1152)                               (1364, 1588)
Worst clock gate                11.74 mV, ``u_runs/u_run_gate``            10.42 mV, ``u_runs/u_head_gate``
                                (1685, 1553)                               (1698, 2011)
Limit at clock cells            18 mV                                      18 mV
Monitor corner (monitor pins)   4.39 mV                                    2.50 mV
Within 400 um of the keep-out   10.98 mV, ``clkbuf_4_0_0_core_clk_regs``   9.19 mV, ``clkbuf_7_4__f_core_clk_regs``
                                (888, 1198)                                (1041, 1195)
=============================== ========================================== ==========================================

Sign-off's ir item on run 25 solved the same grid at 1.0 times from the
bond pads and gave 10.1 mV (VDD) and 8.91 mV (VSS), which scale to 12.6
and 11.1 mV. The stage's VDD figure is 0.2 mV lower, most likely because
its sources are the pad's own TopMetal2 pins, which include the bar
where the pad strap starts. A VSS pad has TopMetal2 only at its bond
pad edge, and there the two figures agree.

These lines were taken from ``build/ir/VDD.rpt``.

.. code-block:: text

   core power       111.84 mW from the file, 139.80 mW solved, 11.74 mW of pads left out
   worst node (solver)       12.4 mV   1.03% of 1.20 V, limit 24.0 mV
   worst pin                12.38 mV   1.03%
   worst cell               12.38 mV    2871.98   1153.26  sg13g2_o21ai_1       u_core/u_labeler/u_records/u_translate/_09522_
   monitor corner            4.39 mV     647.98    648.10  bfd_pmon             u_pmon
   worst clock buffer       12.38 mV    2869.68   1152.39  sg13g2_buf_16        clkload286
   worst clock gate         11.74 mV    1685.49   1553.22  sg13g2_slgcp_1       u_core/u_labeler/u_runs/u_run_gate/u_cell
   clock cells            4534 of 4534 found in the map, limit 18.0 mV

3 Hot spots
===========

Both maps show one smooth bowl, deepest in channel B (and, on VDD,
along the east column of record SRAMs) and shallow at every pad. The
drop follows the distance from the pads through the TopMetal1 and
TopMetal2 mesh, and the maps show no local step at a via stack or a
rail at their 7 um resolution, so the mesh rather than the rails sets
it. The following table names the regions of the
maps from the worst down, with the worst cell of each band and unit in
the reports.

=================================== ============ ============ ============================================
Region                              VDD (mV)     VSS (mV)     Where
=================================== ============ ============ ============================================
East column beside ``rec3``         12.38        8.86 (a)     record translation slice of the merge
                                                              (``u_translate``) and clock load
                                                              ``clkload286``, x 2860 to 2880, y 1153
Channel B under cs0 and cs1         12.32        11.11        contrast estimator's column-state access and
                                                              the clock buffer cluster ``clkbuf_7_26__f``,
                                                              ``clkbuf_1_0_1``, ``clkbuf_leaf_1``, x 1326 to
                                                              1386, y 1588 to 1591
Channel A, south edge               11.90        10.67        line-buffer read logic and
                                                              ``clkbuf_leaf_305``/``307`` under ``lb2`` and
                                                              ``lb3``, y 2010 to 2030
Filter bank (channel A)             11.36        10.29        adder trees between the line-buffer strips,
                                                              y 2113 to 2147
Rows 2 and 3, east column           11.60        10.15        ``u_translate`` beside ``rec1`` and ``rec2``
Channel C, north strip              8.96, 7.96   7.35, 7.10   within 1 mm of a pad pair
Ring beside the monitor keep-out    10.98        9.19         at its far (north) edge, the drop falls toward
                                                              the corner
Monitor corner (monitor pins)       4.39         2.50         next to the west and south supply pads
=================================== ============ ============ ============================================

(a) VSS at the same cell, ``_09522_``, read from ``build/ir/VSS.voltage.csv``.
The east column is a hot spot of VDD only. Its cause (the VDD pad
straps and ring on the east side against those of VSS) was not looked
into.

Every region is far inside the 24 mV rail limit, by at least 11.6 mV
on VDD and 12.9 mV on VSS. The clock cells come closest to their own
limit, at 12.38 mV on VDD against 18 mV (69% of it, 5.6 mV of margin),
in the channel B cluster and at ``clkload286``. The monitor corner,
named as a risk in the plan, is the best fed part of the core, because
the west and south VDD and VSS pads stand within about 500 um of it.
The filter bank is not the worst region, since channel A lies about
500 um nearer the north pads than channel B, the band farthest from
every pad.

The worst cells of each unit of the core are listed in the following
table.

================= ============ ============
Unit              VDD (mV)     VSS (mV)
================= ============ ============
u_labeler         12.38        10.92
u_contrast        12.28        11.11
u_line_buffer     11.90        10.66
u_scorer          11.84        10.43
u_filter_bank     11.36        10.29
u_det_if          10.94        9.63
u_spi_regs        10.73        9.75
u_clock_reset     10.61        9.29
u_overlay         10.60        9.32
u_mbist           10.02        9.15
================= ============ ============

4 Maps
======

Each picture shows the worst pin drop in every 7 um square of the die,
on a scale from 0 (dark blue) to the 24 mV limit (red). Grey squares
hold no supply pin (SRAM bodies, the pad ring and the monitor). The
white outline is the monitor keep-out, and the white squares with black
centres are the rail's supply pads.

.. figure:: ir_1p25_vdd.png

   VDD at 1.25 times the virus power, run ir-25 (worst 12.38 mV)

.. figure:: ir_1p25_vss.png

   VSS at 1.25 times the virus power, run ir-25 (worst 11.11 mV)

5 Clock cells
=============

``checks/clock_ir.tcl`` now reads the stage's maps and reports, and
judges every clock cell against 18 mV at 1.25 times. It refuses maps
whose report does not state a power scale of 1.25, so that sign-off's
1.0 times maps cannot pass it by mistake. On run ir-25 it found 4,534
clock cells (3,729 buffers, 517 inverters, 157 clock gates, 127 delay
cells, 3 clock muxes and the divider's OR gate) and passed, as shown
in section 1. Its bad input still fails it.

.. code-block:: text

   PASS case clock_ir: FAIL clock_ir: VDD 20.00 mV at clkbuf_leaf_385_core_clk_regs (2033.280, 2615.760), 1 clock cells over 18.0 mV
   FAIL clock_ir: .../VDD.rpt is not solved at 1.25 times the virus power     (sign-off's maps, scale 1.0)
   FAIL clock_ir: .../VDD.rpt is missing or unreadable; it comes from make ir  (sign-off's folder)

6 What was not run
==================

- ``make signoff`` was not run through the new ``make ir`` step. Run
  ir-25 read run 25's database and sign-off output from their own
  folders.
- The SRAMs' power comes from their typical Liberty (25.3 mW of the
  111.84 mW) and the monitor's from its own abstract view, so the
  figures are estimates for those cells.
- The technology LEF's resistances lie above the kit's typical
  extraction rules (Metal1 0.135 against 0.110 Ohm/sq, Via1 to Via4 20
  against 9 Ohm a cut, TopMetal2 0.0145 against 0.011 Ohm/sq), so the
  drop is on the high side. Only the typical corner was solved.
- Pad cells' own current (11.74 mW) and the resistance inside the pads
  and bond pads are left out, as in sign-off's ir item.
- The voltage map lists instance pins only. Grid nodes, such as the
  straps over the keep-out, are seen only in the solver's worst node.
- Current density (electromigration) was not judged.
- No check judges the 24 mV rail limit from this stage. Sign-off's ir
  item judges the same limit at 1.0 times (19.2 mV).

7 Run 35 with the virus of af163af
==================================

The stage was run again on run 35's final database (flow of 7a25af9,
RTL of a4bad88) with the instance power of sign-off's power item on
that database (``signoff run --only power,ir``), over the new virus
window of 92,640 to 829,928 ns (bench of af163af). The two rails were
solved with ``flow/ir.tcl`` called directly, as ``make ir`` calls it,
and the maps were drawn with ``flow/ir_map.py``
(``ir_1p25_r35_vdd.png``, ``ir_1p25_r35_vss.png``). The following table
gives the figures beside run 25's.

============================== ================ ================ ==============
Figure                         Run 25           Run 35           Limit
============================== ================ ================ ==============
Sign-off power, typical        123.6 mW         138.8 mW         none
Power solved (1.25 times)      139.8 mW         155.4 mW         none
VDD worst pin                  12.38 mV         12.96 mV         24 mV
VSS worst pin                  11.11 mV         11.56 mV         24 mV
Worst clock buffer             12.38 mV         12.96 mV (VDD)   18 mV
Worst clock gate               11.74 mV         12.76 mV (VDD)   18 mV
Monitor corner square          --               4.86 mV (VDD)    none
Sign-off ir item, VDD, 1.0x    10.1 mV          10.6 mV (0.88%)  19.2 mV
Sign-off ir item, VSS, 1.0x    8.91 mV          9.27 mV (0.77%)  19.2 mV
============================== ================ ================ ==============

The worst VDD pin is a leaf clock buffer at the east end of rows 2 and
3 (2875.4, 1765.8); channel B beside cs1 reads the same 12.96 mV. Both
rails keep about half of their limit, so no strap or via was added and
no clock buffer was moved. ``checks/clock_ir`` passes on these reports
(VDD 12.96 mV, VSS 11.56 mV, 3,984 clock cells).

8 Run 36
========

The stage was run on run 36's final database (flow of df20fa9, RTL of
1e58c46) with the instance power of sign-off's power item on that
database (``signoff run --only power,ir``, same virus window), both rails
with ``flow/ir.tcl`` called directly, and the maps drawn with
``flow/ir_map.py`` (``ir_1p25_r36_vdd.png``, ``ir_1p25_r36_vss.png``).

============================== ================ ================ ==============
Figure                         Run 35           Run 36           Limit
============================== ================ ================ ==============
Sign-off power, typical        138.8 mW         140.1 mW         none
Power solved (1.25 times)      155.4 mW         157.6 mW         none
VDD worst pin                  12.96 mV         13.95 mV         24 mV
VSS worst pin                  11.56 mV         11.68 mV         24 mV
Worst clock buffer             12.96 mV         13.95 mV (VDD)   18 mV
Worst clock gate               12.76 mV         13.10 mV (VDD)   18 mV
Monitor corner square          4.86 mV          4.94 mV (VDD)    none
Sign-off ir item, VDD, 1.0x    10.6 mV          11.4 mV (0.95%)  19.2 mV
Sign-off ir item, VSS, 1.0x    9.27 mV          9.37 mV (0.78%)  19.2 mV
============================== ================ ================ ==============

The worst VDD pin is a tree buffer of the vertical region at the east
end of rows 2 and 3 (2858.6, 2022.8), the worst VSS pin the trunk buffer
``clock_trunk_c_1`` in channel B (1890.0, 1549.4). Both rails keep more
than 40% of their limit, so no strap, via or clock buffer was changed.
``checks/clock_ir`` passes on these reports (VDD 13.95 mV, VSS 11.68 mV,
3,918 clock cells).

9 Run 59
========

The stage was run on run 59's final database (run 53's routed database,
flow of f3decf3, through the ECO of 067cc7d; RTL of 1e58c46) with the
instance power of the power item of the whole sign-off run on that
database (same virus window), both rails with ``make ir`` given that
database and that file, and the maps drawn with ``flow/ir_map.py``
(``ir_1p25_r59_vdd.png``, ``ir_1p25_r59_vss.png``).

============================== ================ ================ ==============
Figure                         Run 36           Run 59           Limit
============================== ================ ================ ==============
Sign-off power, typical        140.1 mW         142.1 mW         none
Power solved (1.25 times)      157.6 mW         158.7 mW         none
VDD worst pin                  13.95 mV         13.78 mV         24 mV
VSS worst pin                  11.68 mV         11.84 mV         24 mV
Worst clock buffer             13.95 mV (VDD)   13.78 mV (VDD)   18 mV
Worst clock gate               13.10 mV (VDD)   13.33 mV (VDD)   18 mV
Monitor corner square          4.94 mV (VDD)    4.98 mV (VDD)    none
Sign-off ir item, VDD, 1.0x    11.4 mV          11.2 mV (0.93%)  19.2 mV
Sign-off ir item, VSS, 1.0x    9.37 mV          9.50 mV (0.79%)  19.2 mV
============================== ================ ================ ==============

The worst VDD pin is a tree buffer of the vertical region at the east
end of rows 2 and 3 (2869.7, 1795.0), as on run 36; the worst VSS pin is
a buffer below clock gate copy 18 in channel B (1646.6, 1520.0). Both
rails keep more than 40% of their limit, so no strap, via or clock
buffer was changed. ``checks/clock_ir`` passes on these reports (VDD
13.78 mV, VSS 11.84 mV, 4,123 clock cells).

10 Run 61 with the virus of 65732a4
===================================

The stage was run on run 61's final database (a clean checkout, flow of
1881f75) with the instance power of sign-off's power item on the virus
of 65732a4 (window 311,088 to 884,540 ns), both rails with ``make ir``,
and the maps drawn with ``flow/ir_map.py`` (``ir_1p25_r61_vdd.png``,
``ir_1p25_r61_vss.png``). The following table sets it beside run 59.

============================== ================ ================ ==============
Figure                         Run 59           Run 61           Limit
============================== ================ ================ ==============
Sign-off power, typical        142.1 mW         144.75 mW        none
Power solved (1.25 times)      158.7 mW         163.5 mW         none
VDD worst pin                  13.78 mV         14.39 mV         24 mV
VSS worst pin                  11.84 mV         12.06 mV         24 mV
Worst clock buffer             13.78 mV (VDD)   14.38 mV (VDD)   18 mV
Worst clock gate               13.33 mV (VDD)   13.48 mV (VDD)   18 mV
Monitor corner square          4.98 mV (VDD)    5.13 mV (VDD)    none
Sign-off ir item, VDD, 1.0x    11.2 mV          11.7 mV (0.98%)  19.2 mV
Sign-off ir item, VSS, 1.0x    9.50 mV          9.67 mV (0.81%)  19.2 mV
============================== ================ ================ ==============

The hot spots are where they were on run 59. The following table gives
each rail's worst place in each band of the core.

==================== ====================================== ======================================
Band                 VDD                                    VSS
==================== ====================================== ======================================
Rows 2 and 3         14.39 mV, labeler cell at (2861.9,     11.77 mV, rec1 buffer at (2855.5,
                     1795.2); tree buffer clkbuf_leaf_170   1791.4)
                     14.38 mV beside it
Channel B            14.01 mV, tree buffer at (935.3,       12.06 mV, buffer below clock gate
                     1439.7)                                copy 18 at (1646.6, 1520.0)
Channel A            13.21 mV at (982.3, 2068.2)            11.66 mV at (2357.5, 2078.6)
Rows 4 and 5         12.40 mV at (2855.6, 1130.5)           10.46 mV at (2143.9, 1066.2)
Channel C            10.38 mV at (2276.4, 729.0)            8.76 mV at (2232.1, 726.1)
==================== ====================================== ======================================

The worst clock cell takes 14.38 mV, 80% of the clock cells' 18 mV, and
the worst rail pin 60% of its 24 mV. No rail or clock cell comes within
15% of its limit, so no strap, via array or clock buffer was changed.
``checks/clock_ir`` passes on these reports (VDD 14.38 mV, VSS 12.06 mV,
4,121 clock cells).
