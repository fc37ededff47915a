.. ============================================================================
.. power_virus.rst : power virus activity, merges and power of the bench runs
.. ============================================================================

=========================================================
Power virus: activity, merges and power of the bench runs
=========================================================

The figures below come from run 59's final database and netlist, the
released layout (RTL of 1e58c46, ECO of 067cc7d), with the testbench and
the scripts of ``flow/power.mk`` of 65732a4. Section 10 repeats the
table of every run on run 61, the release candidate. Power is OpenROAD's ``report_power`` at the typical corner
(1.20 V, 25 C, the corner of sign-off's power item), in the functional
mode, with parasitics extracted from the final database with the kit's
rules file. SRAM power comes from the macros' typical Liberty. Figures
from the typical corner only are estimates of the steady power, not of
the worst case. Section 4 compares images on the same netlist.

1 Stimulus and windows
======================

The power virus is ``test=workload``. It sends 32 rows of 2,048 pixels
at 75 MHz with no gap between lines, at THRESHOLD 30. The image is a
comb and a field of short ridges, all 3,601 counts high on a background
of 247 counts with noise of 15 counts, so a ridge pixel (3,848 before
noise) is the 12-bit complement of the background:

* A bar across row 0 carries a tooth every twelve columns from column
  8 to column 2,040, 170 teeth in all, down the whole image.
* Each of the 169 gaps between teeth holds three ridges three columns
  apart. They live for 14 rows and then merge: the left two join the
  left tooth through a bar on their last row, the right one joins the
  right tooth two rows later. The right ridge of every ninth gap ends a
  row early and closes instead, so that one or two components close in
  every labelled row. New ridges start after two clear rows.
* The 16-row cycles of neighbouring gaps start a row apart, so that
  every labelled row makes about the same number of alias links.

Nearly every run of a row thus starts a record group of its own, which costs
the record unit a read and a write of all six record macros, and the
comb's label comes back only every fourth run, 12 columns (about 19 clk
cycles) after its last use. The steady window runs from
``virus_start_ns`` to ``virus_end_ns``, 311,088 to 884,540 ns. It opens
as image row 11 starts to stream and holds labelled rows 9 to 29.
Sign-off's power item reads the window by the names of the two figures.

Every other run is measured over its busiest 40 us. Each run was
simulated on the RTL over windows of 40 us starting every 20 us, and the
window with the most toggles of the chip's RTL nets was kept. The same
search inside the virus window gives the workload's own busiest 40 us.
A 40 us window holds 4,800 clk cycles and at least 1.4 detector lines,
so it is a harder comparison for the virus than an average over a whole
run.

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
  The probe counts these pins itself, and the nets of the final netlist
  that only buffer, delay or invert them take those counts.

The timer's SAIF reader takes the nets of a scope as pins of that
instance, which annotates nothing in a flat netlist, so
``flow/power/power.tcl`` sets every cell pin to its net's toggle density
and duty with ``set_power_activity``. The share of signal pins set is
given for each run in section 3.

The RTL probe also counts, for each labelled row, the runs that the merge
rule finishes and the cycles in which ``alias_valid`` is high, one alias
link each (specification 8.3). A row is counted only when the merge rule
worked on it from the window's start to its end, so the first and the
last row of a window are left out.

3 Total power of every run
==========================

The following table gives the power of each run on run 59. VDD is the
core rail with the SRAMs, IOVDD the pad cells (section 8). The last
column is the share of the signal pins that the activity set.

===================== ======= =================== ========== ========= ========== ========= =======
Run                   Window  Time (ns)           Total (mW) VDD (mW)  IOVDD (mW) SRAM (mW) Pins %
===================== ======= =================== ========== ========= ========== ========= =======
workload              virus   311,088 - 884,540   144.82     130.86    13.96      30.66     100.0
workload              slice   491,088 - 531,088   145.74     131.81    13.93      30.89     100.0
staircase             slice   540,000 - 580,000   133.56     123.83    9.74       28.24     100.0
lines                 slice   140,000 - 180,000   115.61     104.09    11.52      19.28     100.0
resets,seed=1         slice   0 - 40,000          93.25      87.16     6.10       10.35     100.0
resets,seed=2         slice   120,000 - 160,000   91.18      85.33     5.85       9.55      100.0
exhaust               slice   120,000 - 160,000   140.88     126.00    14.88      29.84     100.0
overflow              slice   40,000 - 80,000     111.48     104.46    7.02       21.19     100.0
mbist                 slice   160,000 - 200,000   101.70     96.93     4.78       18.08     100.0
spi                   slice   280,000 - 320,000   82.86      78.13     4.73       6.08      100.0
random,seed=39        slice   120,000 - 160,000   120.17     109.44    10.73      21.26     100.0
random,seed=47        slice   100,000 - 140,000   112.19     102.67    9.52       18.50     100.0
wrap                  slice   940,000 - 980,000   101.49     96.61     4.88       16.62     100.0
===================== ======= =================== ========== ========= ========== ========= =======

The virus's steady window gives more than the busiest 40 us of every
other run. It leads ``test=exhaust`` by 3.94 mW (2.8%), and its own
busiest 40 us leads by 4.86 mW (3.4%). Sign-off's own power item was not
run on this image.

.. code-block:: text

   make virus-table
   VIRUS PASS: total power, test=workload virus window 144.82 mW, highest other test=exhaust slice 140.88 mW
   VIRUS PASS: labeler power, test=workload virus window 50.26 mW, highest other test=exhaust slice 49.66 mW

Both comparisons were seen to fail with ``test=exhaust`` named as the
virus (``make virus-table VIRUS_RUN=test=exhaust``), which exits with an
error.

4 Change of the image
=====================

The previous image (testbench of af163af) held 676 vertical ridges three
columns apart, 491 of them with labels of their own and 185 hanging from
one comb, and a bar on its last row. Its bar row made 490 alias links
and the 26 other rows of its window 0 to 2 each. Measured here on run 59
over its own window (92,640 to 829,928 ns), it gave 142.34 mW against
140.88 mW in the busiest 40 us of ``test=exhaust``, a lead of 1.0%,
and its labeler drew 46.15 mW against 49.66 mW in ``test=exhaust``.
Sign-off's power item gave 142.1 mW for it on run 59.

The first new image was built to reach the bound of specification 8.4
on every row. Five bands of 131 dots three columns apart each have a
bar in the next row, and their five-row cycles start a row apart, so
that one band's bar makes 130 links in every labelled row. The 5 x 5
filter spreads a thin ridge into the rows next to it: a dot shows one
row above its pixel, the bar two rows thick, and two clear rows are
needed before the next dots, so a cycle takes five image rows and 15
column-rows a link. A line then carries at most 2,048 / 15 = 136 links a
row. Four-row cycles were tried in the reference model and either
joined the dots to the bar above or left them below THRESHOLD. The RTL
made exactly 130 links in each of rows 9 to 28, with the pixel buffer at
one entry. That image drew only 113.38 mW, with a labeler of 29.97 mW.

The labeler's power follows the record unit's reads and writes of the
six record macros, one each for every record group of a row, more than
its alias links. A run that continues a component of its own needs one
label for as long as it lives, while an alias link holds its label for
three rows (specification 8.4) and gives one record read. At 512 labels
the two compete: a row full of separate ridges has no label left for
links, and a row at the link bound has no label left for ridges. The
comb of the present image keeps more than a quarter of the runs (its
170 teeth) free of labels.

The following table gives the images measured on run 59, all but the
previous one over the window of section 1, with the links of their full
rows from the RTL probe. In the comb images with merging ridges the
right ridge merges three rows after the left pair in the 6-row and
8-row cycles and two rows after in the others.

=============================================== ========== ====== ============ ==========
Image                                           Links a    Runs a Labeler (mW) Total (mW)
                                                row                                 
=============================================== ========== ====== ============ ==========
Previous: own ridges, comb, bar on the last row 0 to 2     678    46.15        142.34
Dots over bars, five bands                      130 to 130 135    29.97        113.38
Comb, ridges merge every 6 rows                 84 to 85   424    43.75        133.83
Comb, ridges merge every 8 rows                 63 to 64   490    46.15        137.89
Comb, every 12 rows, noise 15                   42 to 44   567    49.43        143.55
Comb, every 14 rows, noise 15                   26 to 38   585    50.02        144.42
Comb, every 16 rows, noise 15                   30 to 34   601    50.54        145.22
Comb, every 18 rows, noise 15                   27 to 31   614    50.82        145.62
Comb, ridges never merge, no noise              0          670    53.33        149.39
``test=exhaust``, busiest 40 us                 --         --     49.66        140.88
=============================================== ========== ====== ============ ==========

Each row of links costs about 0.1 mW of labeler power, and the virus
leads ``test=exhaust`` in the labeler only up to about 35 links a row.
The image keeps the 16-row cycle, the shortest that led the labeler by
more than 1.5% in these trials, and adds the closing ridges of every
ninth gap (section 1). The closings take about 0.3 mW of the
labeler's lead: the kept image draws 50.26 mW in the labeler and
144.82 mW in total, with 27 to 32 links in every full row (section 7).

Several denser variants filled the labeler's pixel buffer in the RTL
and stopped the run on its bound of 27 entries: 14-row to 24-row cycles
with the right ridge three rows after the left pair, a 16-row cycle with
it four rows after, and 8-row to 12-row cycles whose right ridge never
merged. Their runs start three
columns apart and their label-line events too, with no resolution over
two reads, and the lag grew from row to row once labels came from the
free list, the ridges being new groups at every run. The cause was not
traced in the RTL. The kept image holds the buffer at 8 entries at most,
at 1 entry up to row 18 and at 6 to 8 entries from row 22 on, so the
lag does not grow within the window, but a longer image was not run.

5 Power by unit
===============

The following table gives the power of every run on run 59 by unit, in
mW, from the gate-level activity, by the instance name's prefix
(``u_core/u_filter_bank`` and so on), with the total and the alias links
of its full labelled rows (section 7). The labeler includes the record
unit and its SRAMs. The clock tree is the tree's own buffers
(``clkbuf``, ``clkload``, ``clock_`` cells); clock gates stay with their
unit. Other is the SPI registers, memory BIST, clocks and resets and the
rest of the core.

============== ======= ======= ======= ======= ======== ========= ======== ======= ======= ======== ======= ====== ====== ====== ======
Run            Window  Total   Labeler Clock   Line buf Pads, top Contrast Filter  Scorer  Detector Overlay Other  Links  Least  Most
============== ======= ======= ======= ======= ======== ========= ======== ======= ======= ======== ======= ====== ====== ====== ======
workload       virus   144.82  50.26   41.34   17.73    14.38     9.47     4.54    2.82    2.79     0.66    0.83   29.9   27     32
workload       slice   145.74  50.99   41.49   17.75    14.36     9.50     4.54    2.83    2.79     0.65    0.83   32.0   32     32
staircase      slice   133.56  45.55   41.64   16.38    10.10     9.19     4.23    2.60    2.51     0.58    0.78   --     --     --
lines          slice   115.61  31.23   41.02   15.43    11.71     6.56     3.97    1.97    2.39     0.64    0.69   --     --     --
resets,seed=1  slice   93.25   27.35   39.10   8.70     6.22      4.21     2.59    2.03    2.01     0.39    0.65   0.8    0      3
resets,seed=2  slice   91.18   25.17   39.08   9.52     5.95      3.83     2.49    1.82    2.28     0.38    0.66   0.0    0      0
exhaust        slice   140.88  49.66   41.76   15.18    15.31     8.82     3.74    2.77    2.16     0.70    0.79   0.0    0      0
overflow       slice   111.48  32.72   41.19   14.26    7.22      7.92     2.85    2.17    1.97     0.53    0.65   0.0    0      0
mbist          slice   101.70  27.00   40.94   13.75    4.90      7.62     2.58    1.92    1.88     0.48    0.64   0.0    0      0
spi            slice   82.86   24.48   38.25   5.79     4.80      2.96     2.14    1.79    1.69     0.33    0.62   0.0    0      0
random,seed=39 slice   120.17  34.23   41.07   15.40    10.96     8.35     4.11    2.25    2.44     0.61    0.76   2.2    1      7
random,seed=47 slice   112.19  30.32   40.60   14.28    9.68      7.80     3.87    2.02    2.33     0.57    0.72   0.6    0      4
wrap           slice   101.49  26.66   40.98   13.99    5.01      7.36     2.50    1.96    1.91     0.48    0.63   0.0    0      0
============== ======= ======= ======= ======= ======== ========= ======== ======= ======= ======== ======= ====== ====== ====== ======

The virus's steady window leads every other run in total power, in the
labeler (50.26 against 49.66 mW in ``test=exhaust``), the line buffer,
the contrast estimator, the filter bank, the scorer and the detector
port. It misses four units:

* Pads and top, 14.38 against 15.31 mW in ``test=exhaust``, almost all
  of it in the pad cells (13.96 against 14.88 mW under IOVDD). That run
  has other thresholds, ridge heights and lines of 1,700 pixels, and
  which pads make the difference was not measured.
* The overlay unit, 0.66 against 0.70 mW in ``test=exhaust``. Its RTL
  toggle rate is lower too (0.155 against 0.163, section 6).
* The clock tree, 41.34 against 41.76 mW in ``test=exhaust`` and 41.64 mW
  in ``test=staircase``. Its share follows the clock gates that open;
  which gates make the difference was not measured.
* The SPI registers, 0.22 against 0.24 mW in ``test=random,seed=39``.

6 Toggle rate by unit
=====================

The following table gives the toggle rate, in toggles per bit per clk
cycle, of the units and of the filter bank's stages on the RTL, for every
run's window. Stages are found by the register names of
``bfd_filter_bank.sv``.

========================= ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
Unit, RTL                 Virus    V 40us   Stair    Lines    Rst 1    Rst 2    Exhaust  Overflow MBIST    SPI      Rnd 39   Rnd 47   Wrap
========================= ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
Filter 1, vertical sums   0.308    0.309    0.221    0.206    0.098    0.096    0.132    0.026    0.021    0.051    0.238    0.214    0.005
Filter 2, horizontal sums 0.267    0.266    0.267    0.218    0.089    0.080    0.189    0.076    0.034    0.049    0.232    0.216    0.008
Filter 3, steering        0.161    0.161    0.160    0.124    0.052    0.046    0.106    0.056    0.018    0.029    0.131    0.122    0.010
Filter 4, arg-max         0.213    0.213    0.218    0.172    0.070    0.065    0.137    0.084    0.025    0.041    0.177    0.165    0.016
Filter 5, normalization   0.240    0.239    0.248    0.202    0.081    0.075    0.152    0.101    0.040    0.046    0.202    0.187    0.040
Filter 6, product         0.156    0.155    0.144    0.149    0.080    0.074    0.160    0.074    0.051    0.052    0.162    0.146    0.043
Filter 7, control         0.228    0.228    0.169    0.126    0.089    0.104    0.107    0.070    0.056    0.063    0.169    0.151    0.060
Filter bank               0.250    0.250    0.200    0.171    0.085    0.086    0.128    0.054    0.033    0.050    0.197    0.178    0.023
Contrast                  0.110    0.111    0.097    0.039    0.036    0.032    0.072    0.045    0.041    0.019    0.086    0.080    0.033
Line buffer               0.188    0.189    0.128    0.092    0.057    0.072    0.076    0.041    0.027    0.031    0.130    0.114    0.029
Labeler                   0.097    0.099    0.072    0.030    0.020    0.014    0.084    0.033    0.017    0.012    0.040    0.027    0.022
Scorer                    0.018    0.018    0.015    0.008    0.009    0.007    0.017    0.011    0.008    0.006    0.012    0.009    0.008
Overlay                   0.155    0.155    0.135    0.153    0.109    0.107    0.163    0.129    0.120    0.099    0.146    0.140    0.119
========================= ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========

The virus leads the vertical sums, the control, the filter bank as a
whole, the contrast estimator, the line buffer, the labeler and the
scorer, and is level with ``test=staircase`` in the horizontal sums and
the steering. ``test=staircase`` is ahead in the arg-max and the
normalization (0.218 and 0.248 against 0.213 and 0.240),
``test=random,seed=39`` and ``test=exhaust`` in the product stage (0.162
and 0.160 against 0.156), and ``test=exhaust`` in the overlay.

The following table gives the same rates from run 59's final netlist,
where the filter bank's unnamed adder logic is listed on its own.

========================= ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
Unit, gates               Virus    V 40us   Stair    Lines    Rst 1    Rst 2    Exhaust  Overflow MBIST    SPI      Rnd 39   Rnd 47   Wrap
========================= ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
Filter 1, vertical sums   0.315    0.316    0.227    0.236    0.107    0.096    0.151    0.024    0.027    0.058    0.257    0.235    0.003
Filter 2, horizontal sums 0.264    0.262    0.259    0.207    0.087    0.077    0.164    0.081    0.029    0.047    0.228    0.212    0.010
Filter 3, steering        0.287    0.286    0.299    0.242    0.098    0.088    0.180    0.108    0.036    0.056    0.248    0.231    0.019
Filter 4, arg-max         0.284    0.285    0.285    0.215    0.090    0.083    0.166    0.107    0.038    0.051    0.229    0.212    0.018
Filter 5, normalization   0.219    0.217    0.214    0.170    0.082    0.074    0.177    0.119    0.071    0.045    0.194    0.176    0.086
Filter 6, product         0.111    0.110    0.102    0.126    0.060    0.055    0.128    0.057    0.040    0.032    0.132    0.117    0.032
Filter 7, control         0.242    0.242    0.242    0.242    0.234    0.227    0.242    0.243    0.243    0.244    0.239    0.239    0.250
Filter 8, unnamed logic   0.197    0.196    0.172    0.153    0.070    0.067    0.119    0.044    0.023    0.037    0.172    0.154    0.010
Filter bank               0.207    0.207    0.181    0.162    0.074    0.071    0.125    0.048    0.027    0.040    0.180    0.163    0.012
Contrast                  0.217    0.218    0.204    0.101    0.064    0.060    0.183    0.128    0.099    0.030    0.173    0.158    0.104
Line buffer               0.166    0.167    0.122    0.098    0.053    0.065    0.084    0.058    0.049    0.028    0.120    0.106    0.049
Labeler                   0.102    0.103    0.077    0.030    0.016    0.010    0.091    0.032    0.012    0.007    0.039    0.025    0.019
Scorer                    0.005    0.005    0.004    0.003    0.006    0.003    0.004    0.006    0.004    0.003    0.007    0.005    0.003
Overlay                   0.177    0.176    0.165    0.175    0.080    0.077    0.180    0.163    0.155    0.058    0.162    0.152    0.157
========================= ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========

At gate level ``test=staircase`` leads the steering (0.299 against
0.287) and is level in the arg-max (0.285 against 0.284),
``test=random,seed=39``, ``test=exhaust`` and ``test=lines`` lead the
product stage, and the control registers toggle a little more in the
short-line runs (0.250 in ``test=wrap`` against 0.242). Every filter
stage of the virus toggles at 0.11 or more per bit and cycle. The
scorer's gates toggle less in the virus than in ``test=random,seed=39``
and ``test=overflow`` (0.005 against 0.007 and 0.006), though the virus's
scorer draws the most power.

7 Merges per row
================

Specification 8.4 bounds the alias links that a row can keep making
over a long window at ``floor((512 - S) / 3)``, 170 with a single
surviving root, because every link holds its label for three rows. The
following table gives the links of the full rows of every window from
the RTL probe.

===================== ======= =================== ===== ========= ========= ====== ======
Run                   Window  Time (ns)           Rows  Runs a    Links a   Least  Most
                                                        row       row
===================== ======= =================== ===== ========= ========= ====== ======
workload              virus   311,088 - 884,540   20    603.3     29.9      27     32
workload              slice   491,088 - 531,088   1     614.0     32.0      32     32
staircase             slice   540,000 - 580,000   0     --        --        --     --
lines                 slice   140,000 - 180,000   0     --        --        --     --
resets,seed=1         slice   0 - 40,000          9     13.2      0.8       0      3
resets,seed=2         slice   120,000 - 160,000   3     9.7       0.0       0      0
exhaust               slice   120,000 - 160,000   1     550.0     0.0       0      0
overflow              slice   40,000 - 80,000     11    23.7      0.0       0      0
mbist                 slice   160,000 - 200,000   11    6.5       0.0       0      0
spi                   slice   280,000 - 320,000   6     5.7       0.0       0      0
random,seed=39        slice   120,000 - 160,000   13    26.2      2.2       1      7
random,seed=47        slice   100,000 - 140,000   18    10.9      0.6       0      4
wrap                  slice   940,000 - 980,000   93    1.0       0.0       0      0
===================== ======= =================== ===== ========= ========= ====== ======

The virus's full rows 9 to 28 make 27 to 32 links each, 29.9 on
average, about a sixth of the bound and a quarter of what the 130-link
image of section 4 made. Every row holds 592 to 617 runs, against at
most 683 that runs three columns apart allow in a line. The other runs
make no more than 7 links in a full row of their windows, and
``test=staircase`` and ``test=lines`` have no full row inside theirs.
The following tables give the rows of the virus's window.

===== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Row   9    10   11   12   13   14   15   16   17   18
===== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Runs  593  595  599  601  610  610  617  614  612  608
Links 31   30   28   29   29   29   29   32   31   31
===== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

===== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Row   19   20   21   22   23   24   25   26   27   28
===== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Runs  605  595  592  592  593  598  606  607  610  609
Links 32   30   32   31   31   31   29   29   27   28
===== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

The previous image made 0 to 2 links in each of its 26 full rows and 490
in its bar row, the last row of its window, which the probe leaves out
as partial.

8 Rails
=======

The core rail (VDD) carries every standard cell and SRAM. The pad cells'
Liberty gives each pad's internal power against both its pad supply and
the core supply, and the timer reports an instance's sum, so the whole
pad power is given under IOVDD. That figure includes the core-side share
of the pads, which was not separated.

9 Commands
==========

Run 59's database and netlist were named on the command line, with the
build folder outside the checkout:

.. code-block:: text

   export POWER_BUILD=<build>/power
   export POWER_DATABASE=<run 59>/6_final.odb POWER_NETLIST=<run 59>/6_final.v
   make power-models            RTL and gate-level probes, about 5 min at two threads
   make merges                  links a row of every run from the RTL probe
   make power-run RUN=test=workload
   make virus-table             every run, about 30 min at two threads

Each run's files are in ``$POWER_BUILD/runs/RUN/``: ``rtl_virus.saif`` or
``rtl_slice.saif`` and the gate-level ``gate_*.saif`` with their logs,
``activity_*.tsv``, ``power_*.tsv`` (each instance) and ``power_*.log``.
``$POWER_BUILD/virus_table.txt``, ``virus_units.txt`` and ``merges.txt``
hold the tables above. The image trials of section 4 ran the same probes
with the image's cycle, ridge phase and noise read from the command
line, a variant of the testbench that is not in the repository, and
their foreground maps came from the reference model in a small harness
that is not in the repository either.

10 Run 61
=========

``make virus-table`` and ``make merges`` were run again on run 61's final
database and netlist (a clean checkout with the flow of 1881f75, the
release candidate) with the bench of 65732a4. The following table gives
each run's power and links per labelled row over the run's window
(steady window of the virus, busiest 40 us of the others).

===================== ======== ========== ========== ========== ========== ========== ==================
Run                   Window   Total (mW) VDD (mW)   IOVDD (mW) SRAM (mW)  Labeler    Links a row
                                                                           (mW)       mean (least, most)
===================== ======== ========== ========== ========== ========== ========== ==================
test=workload         steady   144.82     130.86     13.96      30.66      50.27      29.9 (27, 32)
test=workload         40 us    145.75     131.81     13.93      30.89      51.00      32.0 (32, 32)
test=exhaust          40 us    140.89     126.01     14.88      29.84      49.67      0.0 (0, 0)
test=staircase        40 us    133.57     123.83     9.74       28.24      45.56      --
test=random,seed=39   40 us    120.18     109.44     10.73      21.26      34.24      2.2 (1, 7)
test=lines            40 us    115.62     104.10     11.52      19.28      31.24      --
test=random,seed=47   40 us    112.19     102.67     9.52       18.50      30.33      0.6 (0, 4)
test=overflow         40 us    111.49     104.46     7.02       21.19      32.73      0.0 (0, 0)
test=mbist            40 us    101.70     96.93      4.78       18.08      27.00      0.0 (0, 0)
test=wrap             40 us    101.49     96.60      4.88       16.62      26.67      0.0 (0, 0)
test=resets,seed=1    40 us    93.26      87.16      6.10       10.35      27.36      0.8 (0, 3)
test=resets,seed=2    40 us    91.19      85.34      5.85       9.55       25.18      0.0 (0, 0)
test=spi              40 us    82.87      78.14      4.73       6.08       24.48      0.0 (0, 0)
===================== ======== ========== ========== ========== ========== ========== ==================

The virus's steady window leads every other run in total (by 3.93 mW,
2.8%, over ``test=exhaust``) and in the labeler with the record unit (by
0.60 mW). By unit it misses the pads and top (14.38 against 15.32 mW,
``test=exhaust``), the clock tree (41.34 against 41.76 mW, exhaust, and
41.63 mW, staircase), the overlay (0.656 against 0.698 mW, exhaust) and
the SPI registers (0.221 against 0.237 mW, ``test=random,seed=39``), as
on run 59. Sign-off's power item gives 144.75 mW for the virus on run
61. The 40 us windows of the staircase and lines runs hold no whole labelled
row, shown as --.

.. code-block:: text

   VIRUS PASS: total power, test=workload virus window 144.82 mW, highest other test=exhaust slice 140.89 mW
   VIRUS PASS: labeler power, test=workload virus window 50.27 mW, highest other test=exhaust slice 49.67 mW

11 Not checked
==============

* The virus makes about a sixth of the links that specification 8.4
  allows a row; an image that keeps more links a row draws less labeler
  power than ``test=exhaust`` (section 4).
* The virus leads ``test=exhaust`` in the labeler by 0.60 mW (1.2%) and
  in total by 3.94 mW (2.8%), both typical-corner estimates.
* The denser images of section 4 filled the pixel buffer within the
  conditions of specification 8.4; the stall was not traced.
* The virus does not lead the pads, the overlay, the clock tree and the
  SPI registers (section 5), and some filter stages toggle more in
  other runs (section 6).
* The windows of the other runs were chosen by RTL toggles, which do not
  weigh nets by capacitance. Only one window of each run was taken to
  power, so a window with fewer toggles but more power was not seen.
* A net high at the window start keeps one extra toggle in the SAIF.
* A few gates behind the interface pins (section 2) keep the stale value.
* Only the typical corner was run; glitches are not counted.
* The IOVDD figure is the pads' whole power (section 8).
* Sign-off's own power and ir items were not run with this image.
