.. ============================================================================
.. power_virus.rst : power virus activity and power of every bench run
.. ============================================================================

=========================================================
Power virus: activity, merges and power of the bench runs
=========================================================

The figures below come from run 31's final database and netlist, a
routed run of the RTL of a4bad88, with the testbench of af163af and the
scripts of ``flow/power.mk`` at 3a1d9bc. Power is OpenROAD's
``report_power`` at the typical corner (1.20 V, 25 C, the corner of
sign-off's power item), in the functional mode, with parasitics
extracted from the final database with the kit's rules file. SRAM power
comes from the macros' typical Liberty. Figures from the typical corner
only are estimates of the steady power, not of the worst case. Section 4
compares images on the same netlist.

1 Stimulus and windows
======================

The power virus is ``test=workload``. It sends 30 rows of 2,048 pixels at
75 MHz with no gap. The image holds 676 vertical ridges three columns
apart, from column 8 to column 2,033, on rows 0 to 27. They are 3,601
counts high on a background of 247 counts with noise of 15 counts, so a
ridge pixel (3,848 before noise) is the 12-bit complement of the
background. The last 185 ridges (columns 1,481 to 2,033) hang from a bar
on row 0 and form one component, so the band is 492 components. A second bar crosses
every ridge on row 27, their last row. A short ridge at column 2,044,
rows 0 to 19, closes before that bar and gives the run its queued record.

The steady window runs from ``virus_start_ns`` to ``virus_end_ns``,
92,640 to 829,928 ns, and holds labelled rows 0 to 27. It opens as row 3
starts to stream, as before. Its end moved from 611,480 ns because the
run now sends 30 rows instead of 22. Sign-off's power item reads the
window by the names of the two figures, not as numbers, so it follows the
bench without a change. The window of 92,640 to 611,480 ns in the design
review record (item 9) is that of the previous image.

Every other run is measured over its busiest 40 us. Each run was
simulated on the RTL over windows of 40 us starting every 20 us, and the
window with the most toggles of the chip's RTL nets was kept. The same
search inside the virus window gives the workload's own busiest 40 us
(672,640 to 712,640 ns). A 40 us window holds 4,800 clk cycles and at
least 1.5 detector lines, so it is a harder comparison for the virus than
an average over a whole run.

2 Method
========

``flow/power/bfd_power_probe.sv`` instantiates the testbench unchanged,
opens a SAIF of ``tb.dut`` at the window start and ends the simulation at
the window end. Both simulations use Verilator 5.046 with zero delay: the
RTL, and the final netlist with cell models that
``flow/power/cell_models.py`` generates from the kit's typical Liberty.
The SRAMs use the kit's Verilog models in both. The testbench compares
every overlay value with its model during the window, and no run printed
an error before its window closed, so the final netlist behaved as the
RTL in every window.

Two corrections are made to the simulator's SAIF:

* Its DURATION and T0 count from time zero, so the time before the window
  is taken off.
* Signals that the testbench writes through its virtual interface
  (``det_pixel``, ``det_valid``, ``det_line_start`` and the test pins) keep
  their first value in the SAIF although the design sees every change.
  The probe counts these pins itself, and 2,558 nets of run 31's final
  netlist that only buffer, delay or invert them take those counts.
  Beyond them, the counts end at register inputs (12,345 loads), clock
  gates (306), four multiplexers, 13 two-input gates and 12 antenna cells.

The timer's SAIF reader takes the nets of a scope as pins of that
instance, which annotates nothing in a flat netlist, so
``flow/power/power.tcl`` sets every cell pin to its net's toggle density
and duty with ``set_power_activity``. It sets 290,096 of 290,141 signal
pins. The 45 left, 41 of them in the filter bank, are listed beside each
instance table.

3 Total power of every run
==========================

The following table gives the power of each run on run 31. VDD is the
core rail with the SRAMs, IOVDD the pad cells (see section 8).

===================== ======== ===================== ========== ========== =========== ==========
Run                   Window   Time (ns)             Total (mW) VDD (mW)   IOVDD (mW)  SRAM (mW)
===================== ======== ===================== ========== ========== =========== ==========
test=workload         40 us    672,640 - 712,640     142.17     127.19     14.98       30.03
test=workload         steady   92,640 - 829,928      138.90     123.71     15.19       28.67
test=exhaust          40 us    120,000 - 160,000     137.40     122.77     14.63       29.84
test=staircase        40 us    540,000 - 580,000     129.66     120.24     9.42        28.24
test=random,seed=39   40 us    120,000 - 160,000     116.04     105.50     10.54       21.26
test=lines            40 us    140,000 - 180,000     111.21     100.30     10.91       19.28
test=random,seed=47   40 us    100,000 - 140,000     108.12     98.68      9.44        18.50
test=overflow         40 us    40,000 - 80,000       107.72     100.61     7.12        21.19
test=wrap             40 us    940,000 - 980,000     97.95      92.57      5.39        16.62
test=mbist            40 us    160,000 - 200,000     97.77      92.95      4.82        18.08
test=resets,seed=1    40 us    0 - 40,000            89.31      83.33      5.98        10.35
test=resets,seed=2    40 us    120,000 - 160,000     87.25      81.53      5.72        9.55
test=spi              40 us    280,000 - 320,000     78.97      74.30      4.68        6.08
===================== ======== ===================== ========== ========== =========== ==========

The virus's steady window gives more than the busiest 40 us of every
other run. It leads ``test=exhaust`` by 1.50 mW (1.1%), and its own
busiest 40 us leads by 4.77 mW (3.5%). Sign-off's own power item was not
run on run 31.

.. code-block:: text

   make virus-table                      VIRUS PASS: test=workload virus window 138.90 mW, highest other test=exhaust slice 137.40 mW
   make virus-table VIRUS_WINDOW=slice   VIRUS PASS: test=workload slice window 142.17 mW, highest other test=exhaust slice 137.40 mW

4 Change of the image
=====================

The previous image (testbench of de27821) sent 22 rows with 497 ridges
four columns apart, 3,600 counts high on 300 counts with noise of 120
counts, from row 2. On run 30 its steady window gave 134.40 mW against
139.84 mW in the busiest 40 us of ``test=exhaust``, whose ridges stand
three columns apart. The image was changed in four steps, each measured
on the workload alone on run 31.

**Ridges three columns apart.** A line holds 676 ridges three columns
apart, more than the 512 labels, so some ridges must share a label. The
first trials let comb teeth alternate with ridges of their own, with a
tooth every second or every third ridge and the other ridges starting
four rows below the comb, so that every run's label differed from its
neighbour's. Runs and label-line events stood three or more columns
apart, inside the conditions of specification 8.4, yet the RTL's buffer
assertion fired at 28 entries in the first row that held both kinds,
and the lag grew steadily along that row. The record unit holds the read
of a label while a write to it is in flight (``hazard_main`` in
``bfd_label_records.sv``), and the comb's label came back every two or
three runs. That is the likely cause, but it was not traced further.
Run again with the assertion messages counted instead of stopping the
run (a tooth every second ridge, 30 rows), the image set PIX_LOSS, and
PIXEL_DROP counted 5,622 pixel positions. That image also ran out of
labels in its first rows (165 runs without a label in the model). The
kept comb has its 185 teeth side
by side, where consecutive runs join one record group, and the buffer
peaks at 1 entry. A comb bar on row 2 left 259 runs without a label and
one on row 1 left 168 (88 with the teeth starting on row 3), because a
ridge shows two rows above its first row and the teeth were separate
components before the bar joined them. The bar on row 0 leaves none.

**Overlay strength.** The overlay pads draw 7% to 10% of the chip's
power, and with ridges 3,600 counts high on 300 counts ``ovl_data[7:6]``
never toggled (first row of the table below). STRENGTH follows the ratio
of the ridge response to the contrast estimate. For an isolated ridge
the formulas of specification 7.3 saturate Sm above about 2,048 counts,
while the contrast estimate keeps growing with the height. The ridge
height was chosen so that the bit counts show a ridge's strength just
below 64, with six bits set against none on the background between
ridges. A background at the complement of the ridge pixel toggles every
bit of the pixel path at each ridge edge.

**Ridges from row 0.** With ridges starting on row 2, the contrast
estimator's column state began at the background value and took most of
the band to converge, so the strength, and with it the overlay toggles,
kept changing through the window. Ridges from row 0 start the column
state at the ridge value, and the height was tuned again for that state
(3,601 counts).

**Longer band.** The record sums of every component grow with each row,
so later rows toggle more of the record unit. Eight more rows raise the
RTL toggles of the steady window by 1.0% per unit time, and the run's
simulation time in the sign-off bench from 3.0 s to between 3.4 and
4.7 s over three runs on a shared machine.

The following table gives the RTL toggles of the candidate images over
the 40 us window from 452,640 ns, with 22 rows and the kept comb unless
noted. Totals count every bit of ``tb.dut`` in the RTL SAIF.

================================================ ============ ============
Image                                            RTL toggles  ovl_data
                                                 (millions)   toggles
================================================ ============ ============
Comb, 3,600 on 300, noise 120, 207 teeth         19.49        8,241
Comb, 2,400 on 300, noise 120, 207 teeth         19.23        10,859
Comb, 2,401 on 847, noise 120, 207 teeth         19.65        10,851
Comb, 2,401 on 847, noise 15, 207 teeth          19.87        11,298
Comb, 2,401 on 847, noise 15, 185 teeth          20.05        11,324
================================================ ============ ============

Fewer teeth leave more ridges with labels of their own and more record
work. 170 teeth left 2 runs without a label, so the image keeps 185.

The following table gives the gate-level power of the steps on run 31.
The previous image's busiest 40 us is the window that run 30's search
found (112,640 to 152,640 ns). Every other image had its own search.

=================================================== ===== =========== ===========
Image                                               Rows  Steady (mW) 40 us (mW)
=================================================== ===== =========== ===========
Previous, 497 ridges four columns apart             22    132.50      136.37
Comb, 3,600 on 300, noise 120, from row 2           22    134.73      139.13
Comb, 2,401 on 847, noise 15, from row 2            22    137.19      143.05
Comb, 3,601 on 247, noise 15, from row 0            22    138.17      143.20
Comb, 3,601 on 247, noise 15, from row 0            30    138.84      142.13
Kept, with the short ridge at column 2,044          30    138.90      142.17
=================================================== ===== =========== ===========

Against the previous image on the same netlist, the steady window gains
6.40 mW. Of this, 3.97 mW are in the pads and top level (3.61 mW in the
``ovl_data`` pads, 10.21 against 6.60 mW), 1.34 mW in the labeler (44.61
against 43.27 mW) and 0.55 mW in the line buffer. The busiest 40 us is
the window of most RTL toggles, not of most power, which is why it gave
less with 30 rows (672,640 ns) than with 22.

5 Power by unit
===============

The following table gives the power of each unit on run 31, from the
gate-level activity, by the instance name's prefix
(``u_core/u_filter_bank`` and so on). The clock tree is the tree's own
buffers (``clkbuf``, ``clkload``, ``clock_`` cells); clock gates stay with
their unit.

=============== ========== ========== ========== ========== ==========
Unit (mW)       Workload   Workload   Random 39  Staircase  Exhaust
                steady     40 us      40 us      40 us      40 us
=============== ========== ========== ========== ========== ==========
Labeler         44.61      47.55      32.67      43.97      48.18
Clock tree      40.05      40.17      38.91      39.84      40.18
Line buffer     17.91      18.02      15.45      16.43      15.22
Pads and top    15.65      15.46      10.76      9.82       15.12
Contrast        9.38       9.44       8.33       9.16       8.81
Filter bank     4.55       4.58       4.09       4.21       3.72
Detector port   2.77       2.82       2.42       2.49       2.14
Scorer          2.52       2.66       2.12       2.46       2.62
Overlay         0.71       0.72       0.62       0.59       0.71
Other           0.75       0.77       0.68       0.71       0.71
=============== ========== ========== ========== ========== ==========

The labeler of ``test=exhaust`` still draws more than the virus's, 3.6 mW
above its steady window and 0.6 mW above its busiest 40 us. Its ridges
are four rows long, so its window holds rows in which labels are taken
or components close, and its lines are 1,700 pixels long. Which of these
raises its labeler was not measured. In the virus, RTL toggles over
10 us windows dip by about a quarter once a row, probably in the comb's
part of the row, where the 185 runs join one record group.

6 Toggle rate by unit
=====================

The following table gives the toggle rate, in toggles per bit per clk
cycle, of the units and of the filter bank's stages on the RTL, for the
virus's steady window and the busiest 40 us of ``test=exhaust``,
``test=staircase`` and ``test=random,seed=39``. Stages are found by the
register names of ``bfd_filter_bank.sv``.

========================= ======= ======= ======= =======
Unit, RTL                 Virus   Exhaust Stair   Random
========================= ======= ======= ======= =======
Filter 1, vertical sums   0.318   0.132   0.221   0.238
Filter 2, horizontal sums 0.248   0.189   0.267   0.232
Filter 3, steering        0.154   0.107   0.160   0.131
Filter 4, arg-max         0.206   0.137   0.218   0.177
Filter 5, normalization   0.242   0.152   0.248   0.202
Filter 6, product         0.171   0.160   0.144   0.162
Filter bank               0.254   0.128   0.200   0.197
Contrast                  0.105   0.072   0.097   0.086
Line buffer               0.194   0.077   0.128   0.130
Labeler                   0.077   0.083   0.071   0.039
Scorer                    0.016   0.017   0.015   0.012
Overlay                   0.165   0.163   0.135   0.146
========================= ======= ======= ======= =======

The virus leads in the vertical sums, the product stage, the filter bank
as a whole, the contrast estimator, the line buffer and the overlay. The
staircase is ahead in the horizontal sums, steering, arg-max and
normalization, by 0.006 to 0.019. The labeler and the scorer toggle more in ``test=exhaust``.

The following table gives the same rates from run 31's final netlist,
where the filter bank's unnamed adder logic is listed on its own.

========================= ======= ======= ======= =======
Unit, gates               Virus   Exhaust Stair   Random
========================= ======= ======= ======= =======
Filter 1, vertical sums   0.323   0.151   0.227   0.257
Filter 2, horizontal sums 0.242   0.164   0.259   0.228
Filter 3, steering        0.273   0.180   0.299   0.248
Filter 4, arg-max         0.275   0.166   0.285   0.229
Filter 5, normalization   0.249   0.177   0.215   0.194
Filter 6, product         0.124   0.128   0.102   0.132
Filter, unnamed logic     0.197   0.119   0.172   0.172
Filter bank               0.207   0.125   0.181   0.180
Contrast                  0.220   0.183   0.204   0.174
Line buffer               0.173   0.085   0.124   0.122
Labeler                   0.082   0.088   0.075   0.038
Scorer                    0.002   0.003   0.002   0.006
Overlay                   0.206   0.202   0.184   0.183
========================= ======= ======= ======= =======

7 Merges per line
=================

The RTL probe counts the cycles in which the labeler's ``alias_valid`` is
high, one alias link each (specification 8.3), against the labeller row
in which the link is made. Labels are 9-bit numbers and all 512 may be
live (specification 8.2), so a row can make at most 511 links. The
following table gives the rows of the steady window. Row 0 ends as the
window opens.

===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Row   0     1     2     3     4     5     6     7     8     9     10
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Runs  2     678   679   679   678   677   678   678   679   677   677
Links 0     0     0     0     1     1     0     0     0     1     0
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Row   11    12    13    14    15    16    17    18    19    20    21
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Runs  677   679   678   678   678   678   678   679   679   679   677
Links 0     0     0     0     0     1     0     0     0     0     1
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

===== ===== ===== ===== ===== ===== =====
Row   22    23    24    25    26    27
===== ===== ===== ===== ===== ===== =====
Runs  677   678   678   678   677   1
Links 0     0     0     0     2     490
===== ===== ===== ===== ===== ===== =====

Rows 1 to 26 carry 677 to 679 runs each, against 500 to 509 in the
previous image. The bar's row makes 490 of at most 511 links (497
before), 17.8 a row over the window. The 491 ridges with labels of their
own, the comb and the short ridge leave 19 labels for noise runs.

8 Rails
=======

The core rail (VDD) carries every standard cell and SRAM. The pad cells'
Liberty gives each pad's internal power against both its pad supply and
the core supply, and the timer reports an instance's sum, so the whole
pad power, 15.19 mW in the steady window, is given under IOVDD. That
figure includes the core-side share of the pads, which was not separated.

9 Commands
==========

Run 31's database and netlist were copied into the build folder and
named on the command line:

.. code-block:: text

   export POWER_DATABASE=<run 31>/6_final.odb POWER_NETLIST=<run 31>/6_final.v
   make power-models            RTL and gate-level probes, about 5 min at two threads
   make power-run RUN=test=workload
   make virus-table             every run, about 30 min at two threads
   make virus-table VIRUS_WINDOW=slice

The previous image was measured with the probes built from the
testbench of bec7728 and its run 30 windows. Each run's files are in
``build/power/runs/RUN/``: ``rtl_virus.saif`` or ``rtl_slice.saif`` and
the gate-level ``gate_*.saif`` with their logs, ``activity_*.tsv``,
``power_*.tsv`` (each instance) and ``power_*.log``.
``build/power/virus_table.txt``, ``virus_units.txt`` and ``merges.txt``
hold the tables above.

10 Not checked
==============

* The steady window leads ``test=exhaust`` by 1.1% only, and the
  exhaust labeler still draws more than the virus's (section 5).
* Comb teeth that alternate with ridges of their own overflowed the
  labeler's bound of 27 entries, with runs and label-line events three
  or more columns apart, and lost pixels (section 4). The stall was not
  traced in the RTL, and no bench run holds that image.
* The RTL toggle trials of section 4 and the probe variant that read
  their parameters from the command line are not in the repository.
* The previous image's busiest 40 us on run 31 was not searched again.
* The windows of the other runs were chosen by RTL toggles, which do not
  weigh nets by capacitance. Only one window of each run was taken to
  power, so a window with fewer toggles but more power was not seen.
* A net high at the window start keeps one extra toggle in the SAIF.
* 45 pins have no activity from the simulation, and a few gates behind
  the interface pins (section 2) keep the stale value.
* Only the typical corner was run; glitches are not counted.
* The IOVDD figure is the pads' whole power (section 8).
