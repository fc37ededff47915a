.. ============================================================================
.. specification.rst : banchory-bfd bone-fragment detector specification
.. ============================================================================

=====================================
banchory-bfd bone-fragment detector
=====================================

1 Description
=============

The bfd_chip is a bone-fragment detector for inline X-ray poultry
inspection. It receives 12-bit pixels from a line-scan X-ray detector,
finds thin bright ridges with a steerable second-derivative filter,
labels connected ridge pixels, scores closed components for elongation
and queues a 64-bit record for each candidate. A controller FPGA reads
records and writes thresholds over SPI, and receives an 8-bit ridge
strength for every pixel on the overlay port.

The chip is built in IHP SG13G2 as one flat level with 72 pads, a core
clocked at 120 MHz, 14 single- and two-port SRAM macros and a process
monitor carried over from the previous part.

1.1 Data flow
-------------

The pixel stream passes through the units below in order. The scorer is
not on the pixel path: closed components reach it through a queue.

The following table lists the units of the core.

=================== ================= ===========================================
Unit                Module            Function
=================== ================= ===========================================
Clocks and resets   bfd_clock_reset   divider, test clock muxes, reset synchronizers
Detector interface  bfd_det_if        pad capture, line framing, 32-entry FIFO
Line buffer         bfd_line_buffer   four line SRAMs, 5x5 window, border replication
Contrast estimator  bfd_contrast      row and column recursions, reciprocal
Filter bank         bfd_filter_bank   basis, steering, normalization, arg-max
Labeler             bfd_labeler       threshold, runs, union table, records
Scorer              bfd_scorer        size prefilter, elongation, record queue
Overlay port        bfd_overlay       rate buffer, DDR output, forwarded clock
Register port       bfd_spi_regs      SPI slave, register file, interrupt
Memory BIST         bfd_mbist         March C- controller, one collar per SRAM
=================== ================= ===========================================

1.2 Parameters
--------------

``ORIENTATIONS`` (package ``bfd_pkg``) sets the number of ridge
orientations of the filter bank, in the range 4 to 8. It is set once
from the first synthesis to bring the core nearest 32,000 cells. The
value in use is given in the README with the synthesis run that chose it.

2 Pins
======

The die has 72 pads, 18 on each side. Signal pads are ``sg13g2_IOPadIn``
and ``sg13g2_IOPadOut16mA``, the monitor uses ``sg13g2_IOPadAnalog``, and
the supply pads are ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``,
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``.

The following table lists the signal pins.

================= ===== ====== =========== ==========================================
Pin               Dir   Side   Clock       Function
================= ===== ====== =========== ==========================================
det_clk           in    west   --          detector clock, 75 MHz maximum
det_pixel[11:0]   in    west   det_clk     pixel value
det_valid         in    west   det_clk     pixel present on this edge
det_line_start    in    west   det_clk     first pixel of a line
ovl_clk           out   east   --          forwarded overlay clock, 40 MHz
ovl_data[7:0]     out   east   ovl_clk     ridge strength, DDR
ovl_valid         out   east   ovl_clk     slot holds a value, DDR
ovl_line_start    out   east   ovl_clk     value is column 0 of a row, DDR
clk               in    north  --          core clock, 120 MHz
rst_n             in    north  async       chip reset, active low
spi_sclk          in    north  --          SPI clock, 20 MHz maximum
spi_cs_n          in    north  spi_sclk    SPI frame select, active low
spi_mosi          in    north  spi_sclk    SPI data in
spi_miso          out   north  spi_sclk    SPI data out
irq               out   north  async       interrupt, active high
test_mode         in    north  static      test modes
scan_en           in    north  static      scan shift enable
bist_en           in    north  async       memory BIST request
bist_done         out   north  async       memory BIST finished
bist_fail         out   north  async       memory BIST found a fault
scan_in[4:0]      in    south  clk         scan chain inputs (test modes)
scan_out[4:0]     out   south  clk         scan chain outputs (test modes)
pmon_en           ana   south  --          process monitor enable
pmon_sel          ana   south  --          process monitor select
pmon_out          ana   south  --          process monitor output
================= ===== ====== =========== ==========================================

The supply pads are six VDD and six VSS for the core (two each on north
and east, one each on south and west) and the I/O supplies listed in
section 13. Outputs drive 5 pF boards.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The following table lists the clocks. The names are those of the timing
constraints.

========== ================= ============ ===========================================
Clock      Source            Period       Registers
========== ================= ============ ===========================================
clk        pad clk           8.333 ns     core, SRAMs, BIST, FIFO read, register file
det_clk    pad det_clk       13.333 ns    input capture, FIFO write, line framing
spi_sclk   pad spi_sclk      50 ns        SPI shift register and frame logic
ovl_div    divider on clk    25 ns        overlay output registers, both edges
ovl_fwd    port ovl_clk      25 ns        forwarded overlay clock
========== ================= ============ ===========================================

det_clk and spi_sclk are asynchronous to clk. ovl_div is clk divided by
three with 50% duty cycle, made from a register on the rising edge of clk
and one on the falling edge. It is related to clk, so the rate buffer
into it is timed as a synchronous path. ovl_div rises on a rising edge of clk, and ovl_clk is the same waveform
delayed by one clk period, which places each of its edges 8.333 ns into
a 12.5 ns data slot: ovl_clk rises on a rising edge of clk and its
rising edge samples slot A.

3.2 Resets
----------

Every reset asserts asynchronously and is released through a
synchronizer of the domain that it clears, except the SPI frame logic
(section 10.1). No port accepts a transfer while the logic behind it is
in reset: the detector port drops pixels, SPI reads return zero and
writes are ignored, and the overlay drives ``ovl_valid`` low.

The following table gives each reset's scope, minimum length and what
it clears.

================== ============================== =============== ==========================================
Reset              Asserted by                    Minimum length  Clears
================== ============================== =============== ==========================================
chip reset         rst_n low                      100 ns          every domain, register file, BIST
pipeline reset     chip reset, CTRL.RUN low,      one clk cycle   detector interface (both FIFO sides),
                   memory BIST active                             line buffer, contrast, filter valids,
                                                                  labeler, scorer and record queue,
                                                                  overlay rate buffer
SPI frame reset    spi_cs_n high, chip reset      50 ns           SPI bit counter and shift register
================== ============================== =============== ==========================================

rst_n must be low for at least 100 ns with clk running, and spi_cs_n
must be high when rst_n rises. The core domain leaves reset two clk
cycles after rst_n rises, the det_clk domain two det_clk edges after
the pipeline reset ends, and the ovl_div domain two ovl_div rising
edges after the core domain. The overlay's output registers take the
chip reset only. The pipeline reset empties the rate buffer, so the
pins finish the slot in flight and carry empty slots from the next slot
boundary on. The first SPI frame may start once rst_n has risen,
because the core domain leaves reset long before edge 8 of any frame.

The chip reset stops ovl_clk at once, in whatever phase it is, and an
edge that this makes carries no slot: the overlay pins are undefined from
rst_n falling until the reset has cleared the slot registers, a few gate
delays later, and the receiver discards them together with the image
that the reset abandons.

The pipeline reset keeps the register file, the status counters and the
BIST result. SRAM contents are kept through every reset and are never
read before they are written again (sections 5.3, 6.3 and 8.2).

3.3 Modes
---------

The following table gives the four modes, set by pins.

========= ========= ======= ======= =========== ==============================================
Mode      test_mode scan_en bist_en clk period  Behaviour
========= ========= ======= ======= =========== ==============================================
func      0         0       0       8.333 ns    normal operation
capture   1         0       0       40 ns       every domain on clk, resets from rst_n directly
shift     1         1       0       40 ns       five scan chains shift, clock gates open
mbist     0         0       1       8.333 ns    March C- on all SRAMs, pipeline in reset
========= ========= ======= ======= =========== ==============================================

In the test modes, clock muxes put the det_clk, spi_sclk and ovl_div
registers on clk, and every reset synchronizer is bypassed by rst_n.
Every clock gate is opened by scan_en. The chains are balanced within
one flop, ordered by placement, and use a lockup latch wherever the
clock edge changes. No chain ends on the first stage of a synchronizer.

4 Detector interface
====================

4.1 Capture and framing
-----------------------

det_pixel, det_valid and det_line_start are captured on the rising edge
of det_clk by registers next to the pads, and a captured pixel is framed
and written into the FIFO (4.2) on the next edge. A line is a sequence
of valid pixels whose first carries det_line_start. Within a line the
detector sends pixels on consecutive det_clk edges, and a gap (edges
with det_valid low) is allowed. A new line may start on the edge after
the last pixel of the previous one.

The line length is ``LINE_LENGTH`` (section 10.3), 64 to 2,048 pixels.
The framing logic counts the accepted pixels of a line. The pixel at
count ``LINE_LENGTH`` - 1 is marked last, so the core can finish the
line without waiting for the next one. The framing logic has three
states: *waiting* (after reset), *in line* and *line done*.

The following table gives the framing rules for a valid pixel.

=============== =============== ===================================== ===================
State           det_line_start  Action                                Next state
=============== =============== ===================================== ===================
waiting         0               dropped                               waiting
waiting         1               written as column 0, marked first     in line
in line         0               written, marked last at LINE_LENGTH-1 in line or line done
in line         1               written as column 0, marked first,    in line
                                STATUS.LINE_ERR set
line done       0               dropped, STATUS.LINE_ERR set          line done
line done       1               written as column 0, marked first     in line
=============== =============== ===================================== ===================

A line that is ended by a new det_line_start before its last pixel is
shorter than ``LINE_LENGTH``. The core finishes it when it reads the
next first pixel (section 5.2). After every reset and after memory BIST
the interface therefore discards pixels until the first valid pixel with
det_line_start, and that pixel is column 0 of the first row.

4.2 FIFO
--------

Written pixels enter a 32-entry asynchronous FIFO with Gray-coded
pointers, each synchronized by two stages. An entry holds a pixel with
its first and last marks and may carry a run of lost pixels ahead of
it. A pixel that finds the FIFO full is dropped and sets
STATUS.FIFO_OVF. The framing counts it as accepted, and its marks are
kept in a run: up to 65,536 segments of equal length, each a line of
its own when the run starts with a first pixel. Four closed runs and
the open segment wait for a free entry. Each free entry takes the
oldest of them ahead of the next pixel, and a pixel that arrives while
more than one waits joins them. The window takes a run as pixels of
value zero, so a line that lost pixels keeps its place and its length.
Its values are wrong, and so can be those of later rows whose windows
or contrast estimates (section 6) take it in.

A line lost whole joins the newest waiting run if that run holds whole
lines with the same length and the same end (marked last, or ended
early) and fewer than 65,536 of them. Otherwise it starts a run of its
own, and the lost part of a line that kept some pixels always does.
Only when four runs already wait is a line lost whole that cannot join
counted into the newest run instead. It then keeps its place and takes
that run's length, and if that run already holds 65,536 segments the
line is not kept, so every later row moves up by one. A new run starts
at every change of kind among the lost lines and after every 65,536
lines of one kind, so four runs wait only after three such starts while
one entry is in the window. In the unit bench of the FIFO, with
the window taking a one-pixel line every six or seven cycles, a burst
of 1,000,000 one-pixel lines at the full detector rate keeps every line
and the length of the full lines after it.

The entry is 45 bits wide. The following table gives its fields.

========= ====== ==================================================
Bits      Field  Content
========= ====== ==================================================
44        run    a run of lost pixels comes ahead of the pixel
43        first  the run starts with a first pixel
42        ends   each segment of the run ends with a last pixel
41 to 31  length pixels in a segment, less one
30 to 15  count  segments in the run, less one
14        pixel  the entry holds a pixel (bits 13 to 0)
13 to 2   value  pixel value
1         first  first pixel of a line
0         last   pixel at count LINE_LENGTH - 1
========= ====== ==================================================

Sixteen clk cycles after an entry becomes visible at the read side, it
is marked old, and from then on it reads as 31 cycles old, so that no
wait in the FIFO wraps its 5-bit age.

LINE_ERR and FIFO_OVF are sticky in the det_clk domain, reach the
register file through two-stage synchronizers, and are cleared by the
pipeline reset. ``LINE_LENGTH`` is written only while the pipeline is in
reset, so it is static whenever the det_clk domain runs.

5 Line buffer and window
========================

5.1 Storage
-----------

Four single-port 512x64 SRAMs (lb0 to lb3) hold rows r-1 to r-4, where
row r is the row being received. Each word holds four 12-bit pixels of
columns 4k to 4k+3, pixel 4k+i in bits 12i+11 to 12i. Bits 63 to 48 are
written as zero. Each SRAM takes one read and one write every four
columns: the word of row r-k is read ahead of use and, once the window
has taken it, written into the SRAM of row r-k-1, while the new row's
word is written into lb0.

5.2 Window steps
----------------

The window advances by one column in each step. A step takes the next
FIFO entry or inserts a replicated column. For a line of length L the
steps are the L pixels (columns 0 to L-1) followed by two replicated
columns. The replicated columns are inserted right after the pixel
marked last, or, for a line ended early, right before the next first
pixel. The window takes the next line straight after its two replicated
columns. After a line ended early, or one shorter than five pixels, it
first waits for word 0 of the stored rows, so such a line costs the
window about six cycles: a run of one-pixel lines at the full detector
rate fills the FIFO, and overflows it (STATUS.FIFO_OVF) if long enough.

The window holds back its steps while sixteen values wait for the
overlay (11.2) and while the labeler owes 32 or more row ends (8.4).
Only a burst of lines ended early brings either about.

5.3 Border replication
----------------------

The window value of row r-k (k = 0 to 4) at image column x is defined as
follows, where ``p(row, x)`` is a received pixel.

* Left border: x < 0 reads as x = 0.
* Right border: x >= L reads as x = L-1, where L is the length of the
  current line.
* Top border: the row-valid count V is the number of rows completed
  since the last pipeline reset, saturating at 4. A row r-k with k > V
  reads as row r-V.
* Short rows: a stored row at column x >= S reads as column S-1, where
  S is the length of the previous line. Because the stored words of all
  four rows are rewritten with the window's values for columns 0 to
  L-1 of every line, one length serves all four rows.

The previous line length S and the count V are cleared by the pipeline
reset, so no SRAM word is read before it is written.

5.4 Output
----------

The window step that takes column c (c counted from 0 to L+1 within the
line) produces the centre pixel (r-2, c-2) with its 5x5 neighbourhood
for c >= 2, so every line yields exactly L centre outputs, columns 0 to
L-1 of row r-2. No output is produced while V < 2. The window
neighbourhood ``w[i][j]``, with i = 0 to 4 for rows r-4 to r and j = 0
to 4 for columns x-2 to x+2, is passed to the filter bank and the centre
pixel ``w[2][2]`` to the contrast estimator.

5.5 Line counters
-----------------

``LINE_CYCLES`` holds the largest number of clk cycles that the window
was busy with one line since the counters were last cleared (10.3): the
cycles of its L pixel steps and two replicated columns and any stall
from downstream, without the cycles spent waiting for the FIFO. The
only stall from downstream is the overlay's rate buffer (11.2), which
holds the window back only after a burst of lines ended early, so a line
otherwise takes L+2 busy cycles. A line ended early takes the same, and
its wait for word 0 (5.2) is left out. ``GAP_CYCLES`` counts the cycles
inside a line in which the window waited for a pixel, saturating at
65,535. For a line ended early these include the wait after its last
pixel until the next first pixel.

6 Contrast estimator
====================

6.1 Arithmetic
--------------

The estimator works on the centre pixel as ``P = w[2][2] * 16``, a
16-bit value with four fraction bits. It keeps a row state (mean mr,
deviation dr) along each centre row and a column state (mean mc,
deviation dc) for every column. All states are 16-bit unsigned, and
``a >>> s`` is an arithmetic shift (division by 2^s rounded toward minus
infinity). For each centre pixel:

.. code-block:: text

   mr' = mr + ((P - mr) >>> 2)
   dr' = dr + ((|P - mr| - dr) >>> 2)
   mc' = mc + ((P - mc) >>> 3)
   dc' = dc + ((|P - mc| - dc) >>> 3)
   D   = (dr' + dc') >> 1
   Dc  = max(D, CONTRAST_FLOOR, 16)

The primed states replace the old ones. The differences are formed on 17
bits, and every result stays within 0 to 65,520. The row update is the
one-cycle recursion of the estimator.

6.2 Reciprocal
--------------

Let e be the position of the leading one of Dc (4 to 15) and m the six
bits below it (zero-filled when e < 6). The reciprocal is

.. code-block:: text

   T[m]  = floor(2^20 / (64 + m) + 1/2)        (16,384 down to 8,257)
   RECIP = T[m] >> (e - 4)

RECIP is 15 bits. A deviation of one grey level (Dc = 16) gives 16,384.

6.3 Start values
----------------

At column 0 of each centre row the old row state is taken as mr = P,
dr = 0. The old column state of column x is taken as mc = P, dc = 0 when
no centre row has been processed since the pipeline reset or when x is
not less than the length of the previous centre row. Otherwise it is the
value written by the previous centre row.

6.4 Column state storage
------------------------

The column state lives in two single-port 512x64 SRAMs. Word k of cs0
holds columns 4k (bits 31 to 0) and 4k+1 (bits 63 to 32), word k of cs1
columns 4k+2 and 4k+3, each as mc in the low and dc in the high half.
Each SRAM is read and written once every four columns, behind registers,
so the macros need not sit next to the estimator's datapath.

7 Filter bank
=============

7.1 Basis
---------

The basis uses the kernels g = (1, 4, 6, 4, 1), d2 = (1, 0, -2, 0, 1)
and d1 = (-1, -2, 0, 2, 1), indexed 0 to 4. Each window column is first
filtered vertically, then the three results are filtered horizontally.

.. code-block:: text

   VG[j]  = sum_i g[i]  * w[i][j]          (0 to 65,520)
   VD2[j] = sum_i d2[i] * w[i][j]          (-8,190 to 8,190)
   VD1[j] = sum_i d1[i] * w[i][j]          (-12,285 to 12,285)
   Gxx = sum_j d2[j] * VG[j]               (18 bits signed)
   Gyy = sum_j g[j]  * VD2[j]              (18 bits signed)
   Gxy = sum_j d1[j] * VD1[j]              (18 bits signed)

The vertical sums of a column do not change while it moves across the
window, so an implementation may compute them once per step for the
newest column.

7.2 Steering
------------

Orientation k (0 to ORIENTATIONS-1) has the angle
``theta = k * 180 / ORIENTATIONS`` degrees and the coefficients below,
rounded half away from zero.

.. code-block:: text

   A[k] = round(64 * cos(theta)^2)
   B[k] = round(64 * sin(2 * theta))
   C[k] = round(64 * sin(theta)^2)
   R[k] = -(A[k] * Gxx + B[k] * Gxy + C[k] * Gyy)
   R[ORIENTATIONS] = -48 * (Gxx + Gyy)                       (blob)

For six orientations A = 64, 48, 16, 0, 16, 48, B = 0, 55, 55, 0, -55,
-55 and C = 0, 16, 48, 64, 48, 16. Every response fits 26 bits signed.

Because A + C = 64 for every orientation, the mean of the ridge
responses is -32 (Gxx + Gyy), so a blob weight of 32 could never win.
With 48 the blob wins where the weaker principal second derivative is
more than about a third of the stronger: a round spot is a blob, a
ridge is not.

7.3 Normalization and arg-max
-----------------------------

The strongest response wins, ties going to the lowest index. Its index
is the orientation, 0 to ORIENTATIONS (4 bits, the highest value being
the blob). The strength is

.. code-block:: text

   Sm       = min(max(R[best], 0) >> 6, 65535)
   STRENGTH = min((Sm * RECIP) >> 14, 255)

STRENGTH is the overlay value of the pixel and, with the orientation,
the input of the labeler.

8 Labeler
=========

8.1 Components
--------------

A pixel of a centre row is foreground when STRENGTH >= THRESHOLD.
Components are sets of foreground pixels connected through their eight
neighbours. The labeler works on runs, the maximal intervals of
foreground pixels in a row. Row indices count centre rows from 0 at the
first centre row after the pipeline reset (16 bits, wrapping). A run
[s, e] of row y touches every run of row y-1 that overlaps columns s-1
to e+1.

Each labelled component has a record of 188 bits, stored over the six
two-port 512x32 SRAMs rec0 to rec5 (bits 32i+31 to 32i in rec i, bits
191 to 188 zero). Offsets are taken from the component's anchor, its
first pixel in raster order.

The following table gives the record fields.

========= ======== ======== ===============================================
Field     Bits     Width    Content
========= ======== ======== ===============================================
N         15:0     16       pixel count
PEAK      23:16    8        largest STRENGTH
ORIENT    27:24    4        orientation of the peak pixel
AY        35:28    8        anchor row, modulo 256
AX        46:36    11       anchor column
SX        70:47    24       sum of dx = x - AX, signed
SY        93:71    23       sum of dy = y - anchor row
SXX       124:94   31       sum of dx^2
SYY       155:125  31       sum of dy^2
SXY       187:156  32       sum of dx*dy, signed
========= ======== ======== ===============================================

The widths hold every component within 255 by 255 pixels: N at most
65,025; SX at most 255 x 32,385 in magnitude; SXX at most 255 times the
sum of d^2 for d = 0 to 254 (1.39e9); SXY at most 32,385^2 (1.05e9) in
magnitude. No field saturates. Larger components wrap every sum modulo
its width. The peak is the largest pair (PEAK, ORIENT) compared as one
12-bit number, so it does not depend on the order of merges.

8.2 Labels and union table
--------------------------

Labels are 9-bit numbers. The union table (two-port 512x16 SRAM ut,
port A reads, port B writes) holds a parent label for every label. A
resolution of three or more reads rewrites the label's entry in the
union table with its root (8.4). The label line (single-port 512x64
SRAM ll) holds one 16-bit entry per column of the previous row, written
as each run ends and as each candidate is found.

The following table gives the label-line entry.

====== ==========================================================
Bits   Content
====== ==========================================================
15     first column of a run
14     the run has a label (with bit 15)
13     closing candidate (8.5), at the first column of an untouched
       run of the row before
12     last column of a run
8:0    label of the run or the candidate
====== ==========================================================

Other bits and every other column are zero, which reads as no label.

Label lifecycle:

* A run that touches no labelled run of the previous row allocates a
  new label. The label's union entry and record are written at
  allocation, before anything reads them.
* When two components meet, one label survives and the other becomes
  its alias (8.3). The alias's record is merged into the survivor's.
* A component whose labels have no pixel in row y, after having pixels
  in row y-1, is closed at the end of row y (8.5).
* A label is free again at the start of the second row after the row in
  which it became an alias or in which its component's closing was
  found. Before that, entries of the label line may still name it.
* When no label is free, a run that needs a new one gets none: its
  pixels are not recorded, its label-line entries hold no label,
  STATUS.LABEL_EXH is set and LABEL_MISS counts the run.

All 512 labels may be live at once. The pipeline reset frees every
label. The label-line entries of a row are valid only after the row is
complete. Entries beyond the previous row's length and all entries
before the first labeller row read as no label.

8.3 Merge rule
--------------

The runs of a row are processed in column order, and for each run the
previous-row runs that it touches in column order. A root is *written*
in row y when some earlier run of row y ended with it as its label.
Each run keeps a target:

* The first touched root becomes the target.
* A touched written root other than the target becomes the target. The
  old target becomes its alias.
* Any other touched root becomes an alias of the target.
* At its end the run's own pixels are merged into the target, which is
  then the run's label and is written in row y. A run with no target
  allocates a label.

In a plane, two components that meet the same run from earlier columns
of the row cannot interleave, so a written root touched later always
lies outside the earlier one: its first run in row y is further left.
Every alias link therefore points from a later to an earlier first run
of its row.

8.4 Union work and pixel buffer
-------------------------------

The labeler holds the pixel stream only while it owes 32 row ends
(below). Its 32-entry pixel buffer absorbs the lag of the merge side behind the stream, and the lag is
bounded for the images described in this section. Other legal images
can fill the buffer. Pixels are then lost, and the loss is always
reported (STATUS.PIX_LOSS, PIXEL_DROP).

A previous-row run is resolved by following the union chain from its
label to the root, one read of the union table at a time. A resolution
of three or more reads rewrites the label's entry with its root, so a
later run of the same label needs at most two reads unless its root has
been made an alias since. A resolution of more than four reads is an
error, which the RTL checks in simulation. Every alias link and written
mark that the merge rule decides is applied in the same cycle to the
resolution in progress and to the four heads waiting in the lookahead
queue, so no head reaches the merge rule with a root that is no longer
a root. A union-table write to an address that port A reads in the same
or the following cycle is forwarded to the read.

The following table gives the units of the labeler and the work that
each does in one clk cycle.

=================== ===========================================================
Unit                Work in one cycle
=================== ===========================================================
Pixel buffer        takes one entry, up to 31 background pixels followed by one
                    pixel of any kind (the last pixel of a row always ends one)
Run builder         one step, the background span of an entry or its pixel,
                    with a finished run going into one of two output places
Label line reader   reads one word (four columns) of the previous row's label
                    line and decodes one event, a labelled run or a closing
                    candidate
Resolver            works on one event at a time, with one union-table read in
                    flight, and pushes resolved runs into a four-entry
                    lookahead queue in column order
Merge rule          one decision on the head of the queue: apply it to the
                    current run, pop it, or finish the current run
Label line writer   takes one event and writes at most one word
Record unit         issues one step from its two-entry queue: a run's record
                    step, the flush of an accumulator, a closing or a
                    free-list link
=================== ===========================================================

A previous-row run [s', e'] can be touched only by a current-row run
that starts at e'+1 or further left. The merge rule pops the head of the
queue in three cases:

* While a run is being merged, a head that ends before column s-1 of
  that run. The merge rule therefore never waits behind a head that the
  run cannot touch.
* While no run is open in the builder or waiting in its output places, a
  head whose e'+1 lies left of the column of the builder's next pixel.
  The builder passes that column, one cycle old, while a row is open.
* At the end of the row, every head that is left.

An untouched head becomes a closing candidate in the label line (8.5),
and a touched head is dropped. Previous-row runs are thus used up while
the row streams, whether or not the current row has pixels near them.

The following table gives the cost of each item of work, in clk cycles
of the unit that limits it.

======================================= ============== ===================================
Item                                    Unit           Cycles
======================================= ============== ===================================
previous-row run labelled by a root     resolver       2 (read, data)
further read of an alias chain          resolver       2 each
rewrite after three or more reads       resolver       2 (union write, queue push)
closing candidate, no closing           resolver       2
closing                                 resolver       4, when the closed mark and the
                                                       record step are taken at once; both
                                                       wait while the merge rule sends a
                                                       record step
head applied or popped                  merge rule     1 each; a head that ends inside the
                                                       run is popped with its application
current-row run finished                merge rule     1
record step of a run                    record unit    1
flush of the previous run's group       record unit    1, no earlier than 5 cycles after
                                                       the group's accumulator was last
                                                       written
new label from the free list            record unit    1 link read
label-line event (run or candidate)     writer         1
label-line word                         ll port        1 write and 1 read per four columns
buffer entry                            run builder    1, and 1 more for a background span
======================================= ============== ===================================

At the end of a row the merge rule closes the row before the next row's
runs are merged. The following table gives the longest turnaround
T_row, from the builder's step on the last pixel of a row to the first
head of the next row in the lookahead queue.

===================================================== ======
Step                                                  Cycles
===================================================== ======
last run of the row into an output place              1
last run finished                                     1
heads still queued (4) or in resolution (1), 2 each   10
row end handed to the label line writer               1
writer empties its two places and writes its word     3
flush of the row's open group, accumulator wait       5
row step into the record queue                        2
first word of the new line read, registered, decoded  4
first resolution pushed into the queue                3
T_row                                                 30
===================================================== ======

Inside a row a run can wait further, for a flush (5 cycles), for one
resolution of two reads or one closing ahead of it (2 cycles beyond a
single read) and for one cycle of the record queue, so the local wait J
is at most 10 cycles. T_row and J are read from the RTL, not measured.
The only measured turnaround is a light one (no heads left, writer
idle) of 12 cycles.

The bound on the pixel buffer rests on the following conditions:

* Pixels reach the labeler at the detector's rate, over any n cycles at
  most n/1.6 + 2 (75 MHz against 120 MHz, and the FIFO catching up after
  the two replicated columns of 5.2).
* Every line has LINE_LENGTH pixels. No line is ended early.
* The runs of the current row start at least three columns apart, and so
  do the label-line events of the previous row (labelled runs and
  closing candidates).
* No resolution takes more than two reads of the union table.
* Lines may follow each other with no gap, and all 512 labels may be in
  use. Gaps only lower the occupancy.

Under these conditions a slot of three columns carries at most one
label-line event and one current-row run, and it arrives in no less than
4.8 cycles. The following table gives the largest demand of one slot on
each unit.

================== ======= ====================================================
Unit               Cycles  Made up of
================== ======= ====================================================
resolver           4       one event of two reads, or one closing
merge rule         3       one head applied, one head popped, one run finished
record unit        4       the run's step, a flush, a free-list link and a
                           closing
label line writer  2       one run and one candidate
label line port    2       three quarters of a word written and read
run builder        3       at most one step for each pixel of the slot
================== ======= ====================================================

Every unit serves a busy slot in at most 4 cycles, so it gives back at
least 0.8 cycles, and a slot with no event and no run gives back 4.8
cycles. The lag is largest at the start of a row, where it is T_row
plus what the previous row left, and it grows inside a row by at most
J. A row of L pixels with B busy slots gives back at least 0.8 B + 4.8
(L/3 - B) cycles. While this is at least T_row + J = 40 cycles, every
row ends with the merge side caught up. That holds for every row when L
is 150 pixels or more, and in shorter lines while B is at most (1.6 L -
40) / 4 (15 of the 21 slots of a 64-pixel line). The lag then never
exceeds 40 cycles, in which at most 40/1.6 + 2 = 27 pixels arrive, each
taking at most one entry. The buffer therefore holds at most 27 of its
32 entries, with 5 entries (8 cycles at one pixel a cycle) as margin.
The RTL checks this bound in simulation while STATUS.LINE_ERR is clear.
Images inside these conditions have nevertheless passed it in
simulation of the RTL: ridges three columns apart across the line,
every run a record group of its own, with new ridges taking labels from
the free list. The lag then grew from row to row (the run record *Power
virus: activity, merges and power of the bench runs*, section 4), and
the cause was not traced.

The following legal images lie outside these conditions and can fill
the buffer:

* Foreground denser than one run or one label-line event in three
  columns over a long stretch of the line, for example vertical ridges
  two columns apart, or a checkerboard in long lines.
* Lines of fewer than 150 pixels with more busy slots than given above,
  and resolutions of three or four reads in a run of busy slots, as
  nested arches make.
* Pixels at one a clk cycle, which the throughput requirement allows. A
  slot of three columns then arrives in 3 cycles, less than its demand.

Framing outside the conditions fills the buffer too. A line ended early
by det_line_start (STATUS.LINE_ERR) can be as short as one pixel and
still costs a turnaround, so a burst of such lines at the full rate
adds lag with every line.

An entry that finds the buffer full is lost, and with it the rest of its
row: the buffer takes no further entry of that row. The row ends at its
first lost column. Its end goes into the buffer as soon as an entry is
free, ahead of every later entry, as a background pixel marked last at
that column. A row that arrives while the end of an earlier row is
still waiting for an entry is lost whole and kept as a row of one
background pixel. Up to 63 row ends can wait. From 32 on, the window
holds back its steps (5.2), and the rows already past it add only a
few, so no row end is lost. A long burst of lines ended early gets
there, because each of its rows costs the labeler a turnaround longer
than the six cycles in which the window delivers it. The backlog then
waits in the FIFO and its runs (4.2). Rows are thus never joined,
shifted or skipped, and the row index stays with the image. The lost part of a row reads as
background: the previous-row runs right of the cut become closing
candidates at the row end, and components below the cut start as new
components. The row end then walks every previous-row run right of the
cut at 2 cycles each, so a loss in a long line often cuts the next line
too.

Every loss sets STATUS.PIX_LOSS, and PIXEL_DROP counts every lost pixel
position, background and foreground, of the lost entries and of the
rest of their rows (10.3). A loss wins over a clear of PIX_LOSS in the
same cycle, and a loss in the cycle in which PIXEL_DROP is cleared is
counted after the clear.

The pipeline reset empties the buffer and discards the entry being
assembled, the state of a cut row and any row end still waiting. None
of this counts as a loss. PIX_LOSS and PIXEL_DROP are kept through the
pipeline reset. They are cleared only by the chip reset and when RUN
goes from 0 to 1.

The number of alias links that a row can keep making is bounded by the
labels. Every link turns a root into an alias (8.3), and roots are made
only by runs that allocate a label, since a component that splits into
several runs keeps one root. A run allocates only when it touches no
run of the previous row, and no later run of its own row can touch it,
so a label that becomes an alias in row y was allocated in row y-1 or
earlier. It is free again at the start of row y+2 (8.2). At the end of
row y the labels that rows y-1, y and y+1 make aliases are therefore
all held at once, beside the S labels of roots that survive and of
closed components that are not yet free. With A(y) the links of row y:

.. code-block:: text

   A(y-1) + A(y) + A(y+1) <= 512 - S

A link of row y+1 leaves its surviving root held at the end of row y,
so S is at least 1 while links go on. Over a long window, therefore, a
row makes at most

.. code-block:: text

   A_max = floor((512 - S) / 3) = 170 alias links   (S = 1)

The conditions of this section bound a row less tightly. Runs start at
least three columns apart, so a 2,048-pixel row holds at most 683 runs,
and a row makes at most one link fewer than the previous-row runs with
distinct roots that it touches, 682. A single row can make up to 511
links, as the 511-merge staircase does, but the rows next to it then
make almost none. A component that closes gives back its root only at
the start of the fourth row after its last row of pixels (8.2, 8.5), so
components that close every few rows raise S, and each label that they
hold lowers A_max by a third.

8.5 Closing
-----------

A component is closed at the end of row y when it had pixels in row y-1
and has none in row y. Its closing is found once row y has ended, as the
label line is read ahead of row y+1, so the closings of the last row
before the image stops may be reported in part. Records of components
closed at the end of the same row are handed to the scorer in the column
order of their first pixel in row y-1, and before any record of a later
row. Components with no closing (the image stops) are not reported.

Closings reach the scorer as the label line of row y is read ahead of
use, so those of one row can follow each other as closely as one a clk
cycle early in row y+1. The scorer's waiting places (9.1) therefore
decide how many of one row's passed records survive: more than five
passed components closing at the end of one row can lose records
whatever their spacing in the row, while closings five or more rows
apart always meet an empty scorer.

8.6 Merge arithmetic
--------------------

A merge of record B into record A keeps the anchor that comes first in
raster order and translates the other record to it. Of two anchors, the
one whose row lies further back from the row being labelled, counted
modulo 256, comes first, and on equal rows the one with the smaller
column. With ``ox`` and
``oy`` the offsets of the translated record's anchor from the kept one
(oy from 0 to 255):

.. code-block:: text

   N'   = NA + NB
   SX'  = SXA + SXB + NB*ox
   SY'  = SYA + SYB + NB*oy
   SXX' = SXXA + SXXB + 2*ox*SXB + NB*ox^2
   SYY' = SYYA + SYYB + 2*oy*SYB + NB*oy^2
   SXY' = SXYA + SXYB + ox*SYB + oy*SXB + NB*ox*oy
   PEAK', ORIENT' = the larger (PEAK, ORIENT) pair

The formulas are exact modulo each field's width. For a component within
255 by 255 pixels no field wraps, so its record is the same whatever the
order of its merges. Once N wraps, the formulas take N at 16 bits and
the result depends on the order: merges then follow the order of 8.3
(touched roots in column order, the run's own pixels last), and within
one row the core carries the exact count and reduces each field when the
record is written back. A record already past 65,535 pixels that is
merged and then moved to an older anchor within the same row can differ
from the formulas applied in the order of 8.3. A run [s, e] of
row y enters as its own record with anchor (s, y): n = e-s+1, SX =
n(n-1)/2, SXX = (n-1)n(2n-1)/6, SY = SYY = SXY = 0, and its peak.

9 Scorer
========

9.1 Test
--------

The scorer takes closed records in order. Its size prefilter passes
records with SIZE_MIN <= N <= SIZE_MAX in one cycle. A passed record
gets the elongation test:

.. code-block:: text

   a  = N*SXX - SX^2
   b  = N*SYY - SY^2
   c  = N*SXY - SX*SY
   k  = bit length of max(|a|, |b|, |c|)
   s  = max(k - 15, 0)
   a' = a >>> s,  b' = b >>> s,  c' = c >>> s
   num = (a' - b')^2 + 4*c'^2
   den = (a' + b')^2
   Q  = 0 if den = 0, else min(floor(256 * num / den), 255)

The fields are read as N, SY, SXX and SYY unsigned and SX and SXY
signed, and a, b and c are exact signed integers. For a component within
255 by 255 pixels a and b are never negative. A wrapped record (8.1) can
make them negative, and the same formulas then still give a defined Q.
``num / den`` is the squared difference of the covariance eigenvalues
over their squared sum: 0 for a round component, 1 for a line. A record
with Q >= ELONG_MIN is queued. The scorer starts the test of a passed
record at most every 32 cycles and holds up to four more passed records
waiting for it; shifts are arithmetic (>>>), since a wrapped record can
make a and b negative. A passed record that finds them all waiting is dropped and
counted in CLOSE_DROP. CLOSED counts every closed component.

9.2 Queued record
-----------------

The following table gives the 64-bit queued record.

========== ======= ==================================================
Bits       Field   Content
========== ======= ==================================================
10:0       COL     anchor column
26:11      ROW     anchor row, 16-bit row index (below)
42:27      COUNT   N
50:43      PEAK    peak strength
54:51      ORIENT  orientation of the peak pixel
62:55      ELONG   Q
63         --      zero
========== ======= ==================================================

ROW is ``y - ((y - AY) mod 256)`` modulo 65,536, with y the row at
whose end the component closed.

9.3 Record queue
----------------

Queued records wait in a 16-entry queue that SPI reads (section 10.3).
A push and a pop in the same cycle both take effect, also when the queue
is full. A push into a full queue without a pop is dropped, sets
STATUS.QUEUE_OVF and counts in QUEUE_DROP.

10 Register port
================

10.1 SPI frame
--------------

The SPI port is a slave with clock polarity 0. A frame is 32 spi_sclk
rising edges while spi_cs_n is low. The slave samples spi_mosi on each
rising edge and changes spi_miso after each rising edge, and the master
samples spi_miso on the next rising edge. Bits go most significant first.

The following table gives the frame.

=========== ================================================================
Edges       Content
=========== ================================================================
1           W: 1 for a write, 0 for a read
2 to 8      register address A[6:0]
9 to 16     ignored; the read request is made at edge 8
17 to 32    write data D[15:0] on spi_mosi; read data on spi_miso, bit 15
            launched at edge 16, bit 0 at edge 31
=========== ================================================================

The frame logic (bit counter and shift register) is cleared
asynchronously while spi_cs_n is high or the chip is in reset, and is
released by spi_cs_n falling, with no synchronizer on spi_sclk. The
command toggle and its held address and data are cleared by the chip
reset only, so spi_cs_n rising at any time after edge 32 cannot lose or
repeat a write. A write is handed to clk when edge 32 is sampled; a
frame that ends earlier writes nothing. A read request is handed over at
edge 8. Each hand-over toggles a bit that clk synchronizes in two
stages; clk then captures the held address and data, which do not
change until the next frame. Read data is held for spi_sclk by clk two
to four cycles after the request, long before edge 16. spi_miso is low
while spi_cs_n is high.

10.2 Register access
--------------------

Writes take effect in the clk cycle after they are captured. Reads
return the value in the cycle of capture. A write to a read-only
register or an unused address is ignored, and a read of an unused
address returns zero. Registers marked *idle* may be written only while
CTRL.RUN is 0; a write while RUN is 1 is ignored. The pop of a REC_DATA3
read takes effect two clk cycles after its capture and removes the
record that the read returned.

10.3 Register map
-----------------

The following table gives the registers (16 bits, word addresses).

====== ================ ====== ========= ===========================================
Addr   Name             Access Reset     Content
====== ================ ====== ========= ===========================================
0x00   ID               R      0xBFD1    chip identifier
0x01   CTRL             RW     0x0000    0 RUN, 1 IE_REC, 2 IE_ERR
0x02   STATUS           R/W1C  0x0000    see below
0x03   LINE_LENGTH      RW     2048      idle; written values clamped to 64..2048
0x04   THRESHOLD        RW     64        idle; bits 7:0
0x05   CONTRAST_FLOOR   RW     64        idle; 16 bits, 12.4 format
0x06   SIZE_MIN         RW     8         idle
0x07   SIZE_MAX         RW     4096      idle
0x08   ELONG_MIN        RW     192       idle; bits 7:0
0x09   LINE_CYCLES      R      0         5.5
0x0A   GAP_CYCLES       R      0         5.5
0x0B   LABEL_MISS       R      0         runs without a label, saturating
0x0C   QUEUE_DROP       R      0         records lost to a full queue, saturating
0x0D   CLOSE_DROP       R      0         records lost before the test, saturating
0x0E   CLOSED           R      0         closed components, wrapping
0x0F   QUEUE_LEVEL      R      0         records in the queue, 0 to 16
0x10   REC_DATA0        R      0         head record bits 15:0
0x11   REC_DATA1        R      0         head record bits 31:16
0x12   REC_DATA2        R      0         head record bits 47:32
0x13   REC_DATA3        R      0         head record bits 63:48; the read pops it
0x14   BIST_STATUS      R      0         0 DONE, 1 FAIL
0x15   BIST_FAIL_MAP    R      0         bit i: SRAM i failed (order below)
0x16   PIXEL_DROP       R      0         pixel positions lost at the labeler's full
                                         buffer, background included, saturating
====== ================ ====== ========= ===========================================

Bits outside a register's fields read as zero, and writes to them are
ignored.

STATUS bits: 0 FIFO_OVF, 1 LINE_ERR (both cleared by the pipeline
reset, writes ignored), 2 LABEL_EXH, 3 QUEUE_OVF (sticky, write 1 to
clear), 4 REC_AVAIL (queue not empty), 5 PIX_LOSS (sticky, write 1 to
clear, set when the labeler loses pixels, 8.4; a loss wins over a clear
in the same cycle). The counters at 0x09 to
0x0E and 0x16 and the sticky bits 2, 3 and 5 are cleared by the chip
reset and when RUN goes from 0 to 1. Reading REC_DATA0 to REC_DATA2 of an empty queue
returns zero, and reading REC_DATA3 of an empty queue pops nothing.

The SRAM order of BIST_FAIL_MAP is lb0, lb1, lb2, lb3, cs0, cs1, ll,
ut, rec0 to rec5 (bits 0 to 13).

10.4 Interrupt
--------------

irq is a registered output, high when (IE_REC and REC_AVAIL) or (IE_ERR
and any of STATUS bits 0 to 3 and 5).

11 Overlay port
===============

11.1 Slots
----------

The overlay carries one value per 12.5 ns slot, two slots per ovl_div
period: slot A while ovl_div is high, slot B while it is low. Each slot
drives ovl_data, ovl_valid and ovl_line_start. A slot with no value has
all three low. ovl_line_start marks column 0 of each row. The values of
a row are sent in column order, and rows in order.

11.2 Latency
------------

The latency of a value is measured from the det_clk rising edge that
captures pixel (r, x) at the pins to the ovl_clk edge that samples the
value of (r-2, x). For every pixel whose next two pixels of the line
arrive on the following two det_clk edges, with det_clk at 13.333 ns,
the latency lies between LAT_MIN and LAT_MIN + 3 clk cycles, with
LAT_MIN = 30 cycles (250 ns) and LAT_MIN + 3 no more than 48 cycles.
This is one case of the rule for every value, which the bfd_chip
interface description gives in section 3.

To keep the spread within three cycles, each value carries the clk
cycle at which its reference pixel became visible at the FIFO output,
and the overlay releases it a fixed number of cycles later into the
next free slot. The spread then comes from the synchronizer (one cycle)
and the slot alignment (1.5 cycles). Overlay output is 80 million slots
a second against at most 75 million pixels, so about one slot in
sixteen is empty. The rate buffer holds sixteen values, and the window
holds back its steps while sixteen values are between its output and
their release, so no value is lost. Only a burst of lines ended early
holds the window back.

A burst of lines ended early leaves a backlog, because each of its lines
costs the window about six cycles (5.2), and in a long burst the
labeler's turnaround (8.4). Values after it leave later
than the range above until the backlog has drained, by 64 x 1.5 x
(80/75 - 1) = 6.4 cycles a 64-pixel line. A burst that overflows the
FIFO leaves the most: the lines that lost pixels still send all their
values (4.2), and while the backlog exceeds what the FIFO holds, later
lines lose pixels too.

12 Memory BIST
==============

bist_en is synchronized into clk. While it is high the pipeline is in
reset and the controller tests all 14 SRAMs in parallel through their
BIST ports with March C-: up(w0); up(r0, w1); up(r1, w0); down(r0, w1);
down(r1, w0); up(r0), with all-zero and all-one words. Single-port
macros read and write through port A; two-port macros read through
port A and write through port B. Each SRAM wrapper holds a collar that
compares the registered read data with the expected word and keeps a
sticky fail bit.

Every macro port is idle for at least one cycle before and after its
BIST_EN inputs change, because those inputs have no timing arc. When
the test ends, bist_done rises and bist_fail shows whether any collar
failed. Both stay until bist_en falls. The result stays readable in
BIST_STATUS and BIST_FAIL_MAP until the next test or chip reset. A test
that bist_en ends before bist_done rises leaves both registers zero.

13 Floorplan
============

13.1 Outline
------------

The core is a square of about 2.66 mm and the die 3.369 mm. The plan
estimated 0.80 mm2 of cells after scan, clock tree and repair; the
pipelined RTL measured 1.529 mm2 (run 14, on the RTL of 885cd61: after scan
stitching, clock tree and hold repair, without fill). The SRAMs occupy
2.04 mm2 (seven 784.48 x 191.34 um, one 402.61 x 219.77 um and six
685.49 x 219.77 um). At 52% utilization over the core less the monitor
keep-out, a sixth of the core side square,

.. code-block:: text

   side^2 * (1 - 1/36) = (1.529 + 2.043) / 0.52 = 6.87 mm2
   side = 2.658 mm, keep-out side = 443 um

On the 0.48 um site and 3.78 um row grid the core is 2,658.24 by
2,657.34 um. The die adds 355 um on each side: the seal ring and its
spacing (70 um), the bond pad (70 um), the pad cell (180 um) and the
35 um gap that holds the TopMetal1 and TopMetal2 core ring. The die is
3,369 by 3,369 um, 11,350,161 um2.

13.2 Pads
---------

Each interface is a contiguous group with its clock pad in the middle.
The following table gives the pads of each side.

====== ==============================================================================
Side   Pads
====== ==============================================================================
West   det_clk, det_pixel[11:0], det_valid, det_line_start, VDD, VSS, IOVSS
East   ovl_clk, ovl_data[7:0], ovl_valid, ovl_line_start, VDD x2, VSS x2, IOVDD x2, IOVSS
North  clk, rst_n, spi_sclk, spi_cs_n, spi_mosi, spi_miso, irq, test_mode, scan_en,
       bist_en, bist_done, bist_fail, VDD x2, VSS x2, IOVDD, IOVSS
South  scan_in[4:0], scan_out[4:0], pmon_en, pmon_sel, pmon_out, VDD, VSS, IOVDD x2, IOVSS
====== ==============================================================================

The west and south VDD and VSS pads sit next to the monitor corner.

13.3 Macro rows
---------------

Macros stand in rows with their pins, all on the bottom edge, facing a
logic channel, and rows with pinless edges stand back to back. A row
holds at most two 512x64 macros and one 512x32 macro (2,295 um with
20 um gaps). The bands are listed from the north.

================== ===============================================================
Band               Contents
================== ===============================================================
North strip        SPI slave, register file, record queue, clock root, overlay
Row 1, R0          lb0, lb1, rec0
Channel A          detector interface, window and filter bank, merge slice
Rows 2 (MX), 3     lb2, lb3, rec1 above cs0, cs1, rec2
Channel B          contrast, column-state access, labeler front end, merge slice
Rows 4 (MX), 5     ll, ut, rec3 above rec4, rec5
Channel C          merge slice, scorer, BIST controller, east of the keep-out
================== ===============================================================

Rows 1 to 3 leave a vertical channel of about 40 um between the line
buffers and the record column for the signals between channels A and B
(about 90 on 150 tracks of Metal2 and Metal4), because the macros block
Metal1 to Metal4 and Metal5 runs horizontally. Over the SRAMs only
Metal5 carries signals.

13.4 Power and clock
--------------------

The grid uses Metal1 rails, Metal5 straps over the SRAMs crossing their
Metal4 supply pins, and TopMetal1 (vertical) and TopMetal2 (horizontal)
straps and core ring, joined to the supply pads by wide metal. The
static drop limit is 24 mV (2%) per rail at 1.25 times the power of the
power virus, which is 19.2 mV (1.6%) at 1.0 times, and 18 mV at every
clock buffer and clock gate, 14.4 mV at 1.0 times.

The clock tree starts at the clk pad, runs a buffered trunk to the
centre of each channel and ends in clusters of at most eight sinks.
Insertion from the pad is at most 3.5 ns and skew at most 0.6 ns, SRAM
clock pins included. The SRAM clocks are taken up to 0.3 ns ahead of the
registers around them, so the register tree's own spread is held to
about 0.3 ns.

A strong buffer beside the pad drives a hub at the mouth of the vertical
channel in channel A. From the hub each region (north strip, channel A,
the vertical channel, channel B and channel C) has three sg13g2_buf_16 in
series and 2.02 mm of wire, the Manhattan distance from the hub to the
centre of channel C, so every root is reached through the same buffers
and the same length of wire. The shorter branches take a detour through
their middle buffer. Trunk nets have twice the minimum width and spacing
on Metal4 and Metal5 (0.40 and 0.42 um). Each register, clock gate and
test clock mux hangs on its nearest root, and each SRAM is tapped from
the region that clocks most of the registers around it. A region without
sinks gets no branch.

The following table gives the insertion budget at the slow corner along
the latest path, against the tree stage's placement estimate of commit
2d9a3da on run 27's placement (runs/clock_trunk.rst). The trunk budget
assumes its wire on Metal4 and Metal5 at double width, about 0.26 ohm/um.
The placement estimate takes every clock wire at 2.49 ohm/um, so it
overstates the trunk by about 0.7 ns.

=========================================== ======== ==============
Stage                                       Budget   Tree stage
=========================================== ======== ==============
clk pad input cell                          0.45 ns  0.416 ns
Pad buffer, hub wire (1.06 mm)              0.20 ns  0.433 ns
Branch, three buffers and 2.02 mm           0.65 ns  1.098 to 1.112 ns
Root to clock gate, about four levels       0.95 ns  0.94 ns
Clock gate                                  0.25 ns  0.20 ns
Gate to register, two or three levels       0.55 ns  0.41 ns
Routing allowance                           0.25 ns
Margin                                      0.20 ns
Total                                       3.50 ns  3.507 ns
=========================================== ======== ==============

At global route (T4 in runs/clock_trunk.rst, trunk on Metal4 and
Metal5) the roots came out at 1.121 to 1.243 ns, so the trunk took 0.71
to 0.83 ns against its budget of 0.85 ns, and the latest register came
at 2.647 ns.

14 Timing budgets
=================

The following table gives the main budgets at the slow corner with 5%
derate and the specification's uncertainty.

==================== ========================================================================
Path                 Budget
==================== ========================================================================
SRAM read            8.333 - 0.25 - 6.95 (6.62 ns with 5% derate) - 0.19 setup leaves about
                     0.94 ns for the wire plus the clock advance, so read data goes straight
                     into a register beside the macro pins
SRAM input hold      about 1.0 ns at slow and 0.4 ns at fast against 0.2 to 0.4 ns of
                     clock-to-output, so 0.3 ns of clock advance and about 1.2 delay cells
                     per macro input
Contrast row         one cycle register to register, about 7.0 ns of logic
Detector input       13.333 - 6.0 - 0.25, about 7 ns of setup; hold needs det_clk insertion
                     at the capture registers below about 1 ns at the fast corner
Overlay output       8.333 - 5.5 - 0.25 - 0.35 pad mismatch, about 2.2 ns of setup;
                     hold 12.5 - 8.333, about 3.8 ns
SPI output           spi_miso launched on the rising edge and sampled on the next: 50 - 20 ns
SPI input            spi_mosi and spi_cs_n sampled on the rising edge, 30 ns of setup
Crossings            set_max_delay of one core period, 8.333 ns, without clock latency
Latency              LAT_MIN to LAT_MIN + 3 cycles, at most 48 (11.2)
Throughput           a 2,048-pixel line occupies the window for 2,050 cycles, against 2,080
==================== ========================================================================

The 32-entry FIFO holds the pixels that arrive while the window inserts
two replicated columns and the synchronizer settles, about three
pixels, with room to spare. At the full detector rate a 2,048-pixel line
arrives in 3,277 clk cycles and occupies the window for 2,050.

15 Verification
===============

15.1 Reference model
--------------------

``model/`` holds a bit-exact reference model in SystemVerilog, written
from this specification. It takes the pixels written into the FIFO
(with their framing) and gives every overlay value with its row and
column, and the sequence of queued records with the closing row of
each. It does not model time.

15.2 Testbench
--------------

The self-checking testbench drives the chip's pins, reads registers
over SPI, and compares every overlay value and every queued record with
the model. It was written from this specification by a different author
than the RTL. Its runs, under 40 s together, are listed in the README.
The run ``test=workload`` is the power virus. It streams 32 lines of
2,048 pixels at the full detector rate with no gap between lines: a comb
with a tooth every twelve columns, and between the teeth short ridges
three columns apart that merge into the comb every 16 rows. Every
labelled row of its steady section holds 592 to 617 runs, most of them
starting a record group of their own, and makes 27 to 32 alias links,
against the 170 a row that 8.4 allows over a long window, and one or
two of its components close in every such row. On the layout of release
1.0, at the typical corner, it draws the most power of the bench's runs
in total and in the labeler, and every filter stage toggles (the run
record *Power virus: activity, merges and power of the bench runs*,
sections 3 to 7). It prints
``FIGURE line_cycles`` from LINE_CYCLES and ``FIGURE virus_start_ns`` and
``virus_end_ns`` around its steady section, which set the window of the
power analysis.
