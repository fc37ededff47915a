.. ============================================================================
.. em.rst : supply current density at 1.25 times virus power
.. ============================================================================

=============================================================
Supply current density at 1.25 times the power virus (run 59)
=============================================================

The power grid of run 59 holds the kit's DC current limits on every metal
and via layer of both rails. At 1.25 times the power of the virus window
the worst segment carries 0.41 of its limit (a VSS Metal1 rail at the east
end of the rows) and the worst via array 0.12 of its limit a cut (TopVia1
under an SRAM strap). The core rings, the TopMetal straps and the pad
straps stay below 0.13 and the SRAMs' Metal5 straps below 0.15.
Every figure below comes from one ``make em`` called run em-59 here, on
run 59's final database ``/var/cache/bfd-build/rel/main/build/flow/6_final.odb``,
with its build folder ``/var/cache/bfd-build/em``.

1 Method
========

The IR stage's session (``flow/ir.tcl``) now also writes the current of
every resistor of its solve, ``RAIL.current.csv``, beside the voltage map.
``make em`` takes those files, writes the database's supply metal with
``flow/em.tcl`` and judges each segment with ``flow/em.py``, which writes
``em.rpt`` and ends on one PASS or FAIL line. The extra file leaves the
IR stage's figures as they were: its solve for this run gave 13.78 mV
(VDD) and 11.84 mV (VSS) at the worst pin, as recorded for run 59 in
"Static drop at 1.25 times the power virus", section 9. The settings of
run em-59 are listed in the following table.

===================== ==================================================================
Item                  Setting
===================== ==================================================================
Database              run 59's final database (path above), read only
Instance power        ``power/instances.tsv`` of the whole sign-off run on run 59
                      (``/var/cache/bfd-build/lead/so_r59all2``), every instance times 1.25
                      in the IR stage, as for the static drop
Power solved          126.97 mW in the file, 158.72 mW solved, 132.27 mA a rail at 1.200 V
Feed points           the TopMetal2 pin shapes of the six supply pads of each rail,
                      as in the IR stage
Currents              ``analyze_power_grid -enable_em -em_outfile`` in the IR session,
                      one file a rail, in amperes
Limits                ``DCCURRENTDENSITY AVERAGE`` of each layer in the kit's technology
                      LEF of the standard cells (section 2)
Metal                 special wires, via landings and the pin shapes of every instance
                      on the rail, from the database (section 3)
===================== ==================================================================

The stage was run as follows. ``EM_POWER`` defaults to ``IR_POWER`` and
only names cells and gives the trunk estimate, and the currents always come
from the IR stage's solve of the same database. Under ``make checks`` the
same judge runs as ``check-em`` on ``CHECK_ODB`` and the IR stage's folder.

.. code-block:: text

   make em EM_DIR=/var/cache/bfd-build/em IR_DIR=/var/cache/bfd-build/em/ir \
           IR_ODB=.../rel/main/build/flow/6_final.odb IR_POWER=.../so_r59all2/power/instances.tsv
   ir VDD, ir VSS: 73 s and 69 s of solve, 2 threads each
   em shapes: 36 s; judge: 57 s
   PASS em: VDD worst 0.304 on Metal1 (cell pin); VSS worst 0.407 on Metal1 (rail),
            1277614 segments and 70282 via arrays judged, limit 1.0

The judge fails on any ratio above 1, on a metal or via layer of a rail
without a judged segment, on a ring, strap, rail, pad strap or SRAM pin
group without one, on a segment that lies on no metal of the database, on
a via segment near no via array, on pad currents that differ from the
solved current by more than 1%, on an IR report not solved at 1.25 times,
on currents solved on another database, and on a missing file or a line
it cannot parse. A crash also ends on a FAIL line.

2 Limits of the kit
===================

The limits are the ``DCCURRENTDENSITY AVERAGE`` values of the technology
LEF, listed in the following table. They equal the table "Maximum Current
Densities (11 years @105°C)" of the SG13G2 Process Specification
(Rev. 1.2, section 2.15). Its measurement condition A.v (Attachment A)
states that the values were found by electromigration measurements in
process qualification and reach less than 0.01% failures in 11 years of
operation at 105 °C. They are average (DC) limits, and the kit gives no
RMS or peak limit.

========== ============= ===============================================
Layer      Limit         Note
========== ============= ===============================================
Metal1     1 mA/um       0.36 mA for widths of 0.16 to 0.36 um
Metal2..5  2 mA/um       0.6 mA for widths of 0.2 to 0.3 um
TopMetal1  15 mA/um
TopMetal2  16 mA/um
Via1..4    0.4 mA a cut
TopVia1    1.4 mA a cut
TopVia2    10 mA a cut
========== ============= ===============================================

The specification gives the via limits per via (mA/Via), and the LEF
carries the same numbers, so the stage reads a cut layer's value per cut.
For narrow lines the specification allows a fixed current (IMAX), which is
above the LEF's width times density, so the stage's figure for a narrow
line is the stricter one. The contact layer (0.3 mA a contact) lies inside
the cells and is not in the solve.

3 Segments on the database's metal
==================================

The current file names each resistor by its two nodes only. A segment
between two nodes on one layer is placed on the database's metal of that
layer: the rail's special wires, the landing boxes of its vias, and the
pin shapes of every instance on it (cells, SRAMs, the monitor and the pad
cells). Shapes that abut end to end with the same sides are joined into
one wire first, because the pad ring's buses run through fillers 1 um
long. Every shape that holds both ends of the segment is a wire the
segment runs in, and the width of a wire is its narrower side. The widest
such wire gives the segment's width, since the metal at that place is at
least that wide. A segment that no single shape holds is split where it
crosses shape edges, and its narrowest piece counts. A segment that
crosses a wire instead of running along it is judged at the wire's width,
which can only overstate its density.

On run em-59 every segment found metal: 1,277,614 segments were judged,
35,859 of them split over more than one shape. The widths came out as the
grid was drawn: every rail segment 0.44 um, every TopMetal1 strap 6 um,
every TopMetal2 strap and ring side 10 um, every SRAM strap on Metal5
2 um, the pad straps 29 um (their VSS pieces cut round the VDD ring
19.82, 24.2, 15.8 and 11.18 um), the SRAMs' Metal4 bars 2.81 and 4.42 um.

A via segment joins nodes on the two layers of a cut layer. The solver
merges nodes that stand closer than its node pitch (ten tracks, at most
10 um), so the two ends of a via segment need not lie on the cuts. Each
via segment is given to the nearest via array of its cut layer, and it
must lie within that pitch of it. An array is one via of the grid
generator, or a group of single cuts less than 1.5 um apart (the pad
connections place their TopVia2 cuts one at a time). The array's current
is the sum of its segments, and its figure is that current divided by
its cut count. Every one of the 70,282 arrays took at least one segment.
Where the solver merged the nodes of two neighbouring arrays, which
happens for TopVia1 under the TopMetal1 straps, the whole merged current
goes to one of them, so the worst figure a cut is, if anything, too high.
The split of current between the cuts of one array is not resolved.

A supply pad's current is taken where its strap and joint vias cross the
pad cell's edge towards the core, because the solver joins a pad's own pin
shapes through the pad's node and those joins are not in the current file.
The six pads of each rail deliver 132.27 mA (VDD) and 132.26 mA (VSS)
there, against 132.27 mA of solved cell current.

4 Results per layer
===================

The following table gives the worst segment of each metal layer, with
its position (um) and width.

========== ======= ======================= ======= ======= ======================= =======
Layer      VDD     at                      width   VSS     at                      width
========== ======= ======================= ======= ======= ======================= =======
Metal1     0.304   (2961.7, 1992.0) pin    0.26    0.407   (3002.0, 567.0) rail    0.44
Metal2     0.019   (3035.1, 366.7) landing 0.29    0.039   (2903.8, 771.1) landing 0.29
Metal3     0.006   (3037.4, 366.7) landing 0.20    0.062   (3080.0, 512.0) pad bus 18.00
Metal4     0.098   (566.9, 2758.0) lb0     2.81    0.065   (2789.2, 2731.5) rec0   4.42
Metal5     0.112   (2248.4, 2611.8) strap  2.00    0.148   (2786.7, 2716.8) strap  2.00
TopMetal1  0.125   (3038.5, 408.8) ring    10.00   0.106   (3023.5, 2800.9) ring   10.00
TopMetal2  0.123   (419.0, 3037.8) ring    10.00   0.084   (561.8, 3022.8) ring    10.00
========== ======= ======================= ======= ======= ======================= =======

The following table gives the worst via array of each via layer, with
its cut count and current a cut.

========== ======= ======================= ==== ======== ======= ======================= ==== ========
Via layer  VDD     at                      cuts mA/cut   VSS     at                      cuts mA/cut
========== ======= ======================= ==== ======== ======= ======================= ==== ========
Via1       0.025   (2365.2, 2286.9) stack  14   0.0098   0.025   (2425.2, 2079.0) stack  14   0.0101
Via2       0.025   (2365.2, 2286.9) stack  14   0.0098   0.025   (2425.2, 2079.0) stack  14   0.0101
Via3       0.025   (2365.2, 2286.9) stack  14   0.0098   0.025   (2425.2, 2079.0) stack  14   0.0101
Via4       0.029   (566.9, 2760.8) lb0     24   0.0115   0.032   (2789.2, 2717.2) rec0   36   0.0130
TopVia1    0.103   (565.2, 2760.8) SRAM    6    0.1447   0.119   (2785.2, 2717.2) SRAM   6    0.1672
TopVia2    0.048   (330.1, 3037.8) ring    25   0.4829   0.029   (625.2, 3022.8) ring    15   0.2905
========== ======= ======================= ==== ======== ======= ======================= ==== ========

"stack" is the rail-to-TopMetal1 via stack under a strap, "SRAM" the
TopVia1 array from an SRAM's Metal5 strap, "lb0" and "rec0" the SRAM
``u_lb0`` and ``u_rec0``, "pin" a cell's pin and "pad bus" the pad ring's
VSS bus beside ``u_pad_vss_east0``.

5 Groups of the grid
====================

The following table gives the worst ratio of each part of the grid on
either rail, with the rail, its position and its width or cut count.

=============================== ======= ==== ======================== ============
Part                            Ratio   Rail Position                 Width, cuts
=============================== ======= ==== ======================== ============
Core ring, TopMetal1            0.125   VDD  (3038.5, 408.8)          10 um
Core ring, TopMetal2            0.123   VDD  (419.0, 3037.8)          10 um
Core straps, TopMetal1          0.091   VSS  (985.2, 365.8)           6 um
Core straps, TopMetal2          0.067   VDD  (2972.7, 2965.3)         10 um
SRAM straps, Metal5             0.148   VSS  (2786.7, 2716.8)         2 um
Metal1 rails                    0.407   VSS  (3002.0, 567.0)          0.44 um
Cell pins, Metal1               0.360   VSS  (2973.7, 589.8)          0.26 um
Pad straps                      0.043   VDD  (411.5, 3058.9)          29 um
Via stacks at strap crossings   0.025   VSS  Via1 to Via4             14 cuts
TopVia1 at strap crossings      0.017   VSS  (2425.2, 2079.0)         6 cuts
TopVia2 at strap crossings      0.025   VSS  (985.2, 385.3)           15 cuts
TopVia2 at the ring             0.048   VDD  (330.1, 3037.8)          25 cuts
TopVia2 joints of pad straps    0.029   VSS  (3023.5, 544.5)          45 cuts
TopVia1 under SRAM straps       0.119   VSS  (2785.2, 2717.2)         6 cuts
Via4 on SRAM pins               0.032   VSS  (2789.2, 2717.2)         36 cuts
Monitor bars, TopMetal1         0.024   VDD  (743.2, 497.6)           10 um
Pad ring buses (pad cells)      0.078   VSS  (3060.0, 535.8)          18 um
=============================== ======= ==== ======================== ============

The worst rail segments of VSS lie at the east end of the rows, between
the last TopMetal1 strap (x = 2905.2) and the ring, beside the VSS pad
``u_pad_vss_east0``, where the ring's via stacks feed the rails from the
east. The worst cell pins are a solver effect. A cell's pin shapes meet at
the cell's own node through 1 mOhm joins, and a rail segment that ends on
the centre of a 0.26 um pin stub is judged at the stub's width, although
the rail beside it carries the current. Their figures are therefore
higher than the metal's.

6 Metal1 near the worst cells
=============================

The following table gives the worst Metal1 segment within 10 um of the
worst cells of the IR stage's report and of the cells of highest power
(1.25 times the file).

=============================================== ============ ======= ======= =======
Cell                                            Figure       VDD     VSS     Width
=============================================== ============ ======= ======= =======
clkbuf_leaf_170_clock_trunk_vertical_2_net_regs 13.78 mV VDD 0.121   --      0.26
clkbuf_6_18__f_clock_trunk_b_2_net_regs         13.70 mV VDD 0.228   --      0.26
clkbuf_3_3__f_clock_gate_copy_net_18            11.84 mV VSS --      0.056   0.26
u_core/u_labeler/u_records/_15910_              11.84 mV VSS --      0.082   0.44
clock_trunk_b_0 (sg13g2_buf_16)                 71.6 uW      0.169   0.138   0.44
clkbuf_2_1_0_clock_trunk_b_2_net                66.2 uW      0.219   0.098   0.26, 0.44
clkbuf_2_3_0_clock_trunk_a_2_net                65.0 uW      0.069   0.195   0.44
=============================================== ============ ======= ======= =======

The rails at the cells of the worst drop carry little current: the drop
there comes from the distance to the pads, not from the rails.

7 SRAM supply pins
==================

The following table gives, for each SRAM, its current from the power file
and the worst ratio on its supply pins (the Metal4 bars and the Via4
arrays onto them) on either rail. Every worst pin is a Metal4 bar.

========================== ======== ========= ========= ================================
SRAM                       mA drawn VDD       VSS       Worst pin
========================== ======== ========= ========= ================================
u_contrast/u_cs0           2.580    0.014     0.015     VSS! (628.7, 1705.1)
u_contrast/u_cs1           2.584    0.011     0.012     VSS! (2060.2, 1705.1)
u_labeler/u_ll             2.541    0.036     0.021     VDD! (922.3, 1048.8)
u_labeler/u_rec0           1.621    0.073     0.065     VDDARRAY! (2727.3, 2753.1)
u_labeler/u_rec1           1.626    0.012     0.012     VDDARRAY! (2727.3, 1892.1)
u_labeler/u_rec2           1.603    0.010     0.007     VDDARRAY! (2727.3, 1719.1)
u_labeler/u_rec3           1.624    0.031     0.020     VDD! (2481.0, 1071.7)
u_labeler/u_rec4           1.558    0.032     0.032     VDD! (1169.0, 857.0)
u_labeler/u_rec5           1.628    0.027     0.028     VSS! (2789.2, 833.3)
u_labeler/u_ut             1.051    0.028     0.026     VDD! (1525.2, 1071.7)
u_line_buffer/u_lb0        2.870    0.098     0.061     VDDARRAY! (566.8, 2758.0)
u_line_buffer/u_lb1        2.877    0.033     0.038     VSS! (2060.2, 2739.1)
u_line_buffer/u_lb2        2.881    0.013     0.017     VSS! (628.7, 1906.2)
u_line_buffer/u_lb3        2.885    0.009     0.014     VSS! (2060.2, 1906.2)
========================== ======== ========= ========= ================================

The bars carry more than their SRAM draws, because the grid's current
also passes along them between the Metal5 straps.

8 Supply pads
=============

The following table gives each supply pad's current where it leaves the
pad cell, and the worst ratio of its strap to the ring and of the TopVia2
arrays that join the strap. The VDD straps of the north and south pads
meet the ring on TopMetal2 and need no joint.

================== ======== ============= ============ ===== ===================== ========
Pad                mA       Strap ratio   Width (um)   Cuts  Joint ratio           Worst
================== ======== ============= ============ ===== ===================== ========
u_pad_vdd_east0    28.93    0.036         29.00        70    0.024                 0.036
u_pad_vdd_east1    21.81    0.038         29.00        25    0.016                 0.038
u_pad_vdd_north0   31.80    0.043         29.00        --    --                    0.043
u_pad_vdd_north1   15.43    0.032         29.00        15    0.024                 0.032
u_pad_vdd_south    21.84    0.019         29.00        --    --                    0.019
u_pad_vdd_west     12.46    0.019         29.00        70    0.013                 0.019
u_pad_vss_east0    29.08    0.041         19.82        45    0.029                 0.041
u_pad_vss_east1    19.99    0.034         29.00        70    0.022                 0.034
u_pad_vss_north0   30.63    0.041         29.00        60    0.022                 0.041
u_pad_vss_north1   16.69    0.026         29.00        70    0.016                 0.026
u_pad_vss_south    20.74    0.028         29.00        70    0.012                 0.028
u_pad_vss_west     15.14    0.024         19.82        45    0.017                 0.024
================== ======== ============= ============ ===== ===================== ========

The pads' own metal is judged on their abstract pin shapes (the pad ring
buses in section 5). The current in the pad cells themselves and in their
bond pads is not in the solve.

9 Clock trunk (estimate)
========================

Signal and clock nets carry alternating current, for which the kit gives
no limit, so the stage does not judge them. As an estimate only, the
following table sets the charging current C V f of each trunk net at
120 MHz against the DC limit of its narrowest wire. C is the driver's
switching power in the sign-off power file divided by V² f, which for
the two trunk nets checked against sign-off's typical SPEF matches the
wire capacitance plus the pins (``clock_pad_buffer_net`` 0.090 pF of wire,
``clock_trunk_b_0_net`` 0.210 pF). The trunk runs on Metal4 and Metal5 at
0.4 um under its rule, with short 0.2 um pieces on Metal2 and Metal3.

============================ ========= ========= ============== =========
Net                          C (pF)    mA        Narrowest wire Ratio
============================ ========= ========= ============== =========
clock_pad_buffer_net         0.159     0.0229    Metal3 0.20    0.057
clock_trunk_a_0_net          0.135     0.0194    Metal4 0.40    0.024
clock_trunk_a_1_net          0.081     0.0117    Metal2 0.20    0.029
clock_trunk_b_0_net          0.228     0.0328    Metal3 0.20    0.082
clock_trunk_b_1_net          0.094     0.0136    Metal5 0.40    0.017
clock_trunk_c_0_net          0.125     0.0180    Metal5 0.40    0.022
clock_trunk_c_1_net          0.107     0.0154    Metal3 0.20    0.039
clock_trunk_vertical_0_net   0.119     0.0172    Metal3 0.20    0.043
clock_trunk_vertical_1_net   0.102     0.0147    Metal3 0.20    0.037
core_clk (pad to buffer)     0.023     0.0033    Metal3 0.20    0.008
============================ ========= ========= ============== =========

The four trunk delay nets stay at 0.007 or less. The charge flows in on the
rising edge and back on the falling edge, so the average of the current's
magnitude is twice the table's figure, which still leaves the worst net at
0.16 of the DC limit.

10 Bad input
============

``make checks`` now runs ``check-em``, and ``make checks-bad`` has the case
``tests/cases/em_power_scaled.sh``. It copies the instance power with
every total four times over and solves both rails again with the IR
stage. The check must then fail on VDD Metal1. On run 59's database it
did, in 4 min 54 s with at most 2.3 GB of memory:

.. code-block:: text

   make check-bad-em CHECK_BAD_DIR=/var/cache/bfd-build/em/checks-bad CHECK_ODB=<run 59> IR_POWER=<so_r59all2>
   PASS case em: FAIL em: VDD Metal1 ratio 1.215 at (2961.69, 1992.03), cell pin; ...;
                 VDD 85 segments and arrays above 1 in all; VSS Metal1 ratio 1.630 at (3001.98, 567.00), rail; 4 more
   make check-em CHECK_DIR=/var/cache/bfd-build/em/checks CHECK_ODB=<run 59> CLOCK_IR_DIR=/var/cache/bfd-build/em/ir
   PASS em: VDD worst 0.304 on Metal1 (cell pin); VSS worst 0.407 on Metal1 (rail), ...

The judge also failed, each time with one line naming the cause, on a
missing current file, on a current line with a bad number, on an IR
report solved at 1.0 times, and on a VDD current file without its TopVia2
segments.

11 Sign-off's current files
===========================

Sign-off's ir item wrote its own current files at 1.0 times on the same
database (``so_r59all2/ir``), fed from the bond pads. They were compared,
not judged. Away from the feeds the highest current of each layer scales
by 1.25 to the stage's within 1% (Metal1, Via1 to TopVia1, TopMetal1: VDD
TopMetal1 14.90 mA against 18.71 mA, VSS Metal1 0.143 mA against
0.179 mA). Next to the feeds they differ. Sign-off's VDD current crosses
the pad cells' buses on Metal2 to Metal5 (1.03 mA at most), which the
stage's feeds on the pads' TopMetal2 bars do not use. Its highest VDD
currents on TopMetal2 and TopVia2 are 16.83 and 3.54 mA against the
stage's 19.73 and 4.36 mA (1.17 and 1.23 times).

12 What is judged and what is not
=================================

- Judged: every resistor of both supply solves at 1.25 times the virus,
  on Metal1 to TopMetal2 and Via1 to TopVia2, including the SRAM and
  monitor pins and the pad ring's buses as the abstract views draw them.
- Not judged: signal and clock nets, which carry alternating current for
  which the kit gives no RMS limit (section 9 gives an estimate), the
  contact layer, the metal inside cells, SRAMs and pads, and the pads'
  bond pads.
- The limits hold for 105 °C. The timing of the core is signed off at
  125 °C, and the kit gives no limit or derating for that temperature, so
  the margins here do not cover operation at 125 °C.
- Only the typical corner's solve was judged, with the LEF's resistances,
  which lie above the typical extraction rules. Cell currents are averages
  over the virus window, and the SRAMs' come from their typical Liberty.
- A via array's current is its average a cut, and merged nodes can give
  one array the current of its neighbour (section 3).
- Cell-pin segments are judged at the pin stub's width where the solver
  routes rail current through a pin's centre (section 5).

13 Margin and fixes
===================

No ratio exceeds 1, so no change to the grid is proposed. The first limit
that a larger virus would reach is the VSS Metal1 rail at the east end of
the rows, at 1.25 / 0.407 = 3.1 times the present virus power. Every ring,
strap and via array stays below 0.15, so a later virus that pushes the
rails past 1 would need more TopMetal1 straps over the rows, not wider
rings. That change was not tried.

14 Run 61 with the virus of 65732a4
===================================

``make checks`` on run 61 (flow of 1881f75, the release candidate) ran
the same judge as ``check-em`` on run 61's final database, with the
currents of ``make ir`` solved from the instance power of sign-off's
power item on the new virus (144.75 mW in its window, 163.49 mW solved at
1.25 times, 136.2 mA a rail). It passed:

.. code-block:: text

   PASS em: VDD worst 0.325 on Metal1 (cell pin); VSS worst 0.422 on Metal1 (rail),
            1277701 segments and 70282 via arrays judged, limit 1.0

The following table gives the worst ratio of each layer on both rails.

=========== ============ ============ ====================================
Layer       VDD          VSS          Worst place
=========== ============ ============ ====================================
Metal1      0.325        0.422        VSS rail at (3002.0, 567.0), east
                                      end of the southern rows
Metal2      0.020        0.039        via landings
Metal3      0.006        0.064        VSS pad cell bus
Metal4      0.100        0.068        SRAM pins (lb0 VDDARRAY!, rec0 VSS!)
Metal5      0.112        0.153        SRAM straps
TopMetal1   0.130        0.110        core ring
TopMetal2   0.126        0.085        core ring
Via1 to 3   0.025        0.025        strap crossings
Via4        0.029        0.034        SRAM pin arrays
TopVia1     0.105        0.124        SRAM strap arrays (6 cuts)
TopVia2     0.049        0.030        ring and pad joints
=========== ============ ============ ====================================

The six VDD pads carry 12.8 to 32.4 mA each (136.23 mA in all), at most
0.043 of the limit on their straps (u_pad_vdd_north0) and 0.025 on
their joint vias. Every SRAM supply pin stays at 0.100 or less. Against
run 59 the worst ratios rose from 0.304 to 0.325 (VDD) and from 0.407 to
0.422 (VSS), more than the power (142.1 to 144.75 mW). The new image
draws about 4 mW more in the labeler, whose cells hold the worst VDD
segments at the east end of rows 2 and 3, which is the likely cause; it
was not measured. Both rails stay under half their limit, so the grid
was left as it is.
