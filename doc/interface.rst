.. ============================================================================
.. interface.rst : what bfd_chip shows at its pins and registers
.. ============================================================================

=====================
bfd_chip interface
=====================

This document gives what a board or a testbench sees of bfd_chip: pin
timing, the transfers on each port, and the outcome wherever two
requests meet on one address or resource. Register fields and the
arithmetic behind every value are given in the banchory-bfd
specification (sections 4 to 12), which this document does not repeat.

1 Pin timing
============

1.1 Board conditions
--------------------

Inputs are driven by a buffer of the strength of ``sg13g2_buf_4``, and
every output drives 5 pF. Times are at the pins.

1.2 Budgets
-----------

The following table gives the timing that the board must meet and that
the chip guarantees, in each mode.

=============================== ============ ======================== ================================
Pins                            Modes        Reference                Budget
=============================== ============ ======================== ================================
det_pixel, det_valid,           func, mbist  det_clk rising edge      board delay 1.0 ns min, 6.0 ns max
det_line_start
ovl_data, ovl_valid,            func, mbist  both edges of ovl_clk    chip output delay 0 to 5.5 ns
ovl_line_start                                                        before the board's sampling edge
spi_mosi, spi_cs_n              func, mbist  spi_sclk rising edge     board delay 0 to 20 ns
spi_miso                        func, mbist  spi_sclk rising edge     chip delay 0 to 20 ns
every timed pin                 capture,     clk rising edge          10 ns in, 10 ns out
                                shift
rst_n, bist_en, test_mode,      all          asynchronous             none
scan_en, irq, bist_done,
bist_fail
pmon_en, pmon_sel, pmon_out     all          analog                   none
=============================== ============ ======================== ================================

The clock periods are 8.333 ns for clk in func and mbist, 40 ns in
capture and shift, 13.333 ns minimum for det_clk and 50 ns minimum for
spi_sclk. The overlay port's forwarded clock ovl_clk runs at 25 ns with
50% duty cycle, and each of its edges lies 8.333 ns into the 12.5 ns
slot that it samples.

2 Detector port
===============

A pixel is taken on a det_clk rising edge with det_valid high. The
first pixel of a line carries det_line_start. Lines have LINE_LENGTH
pixels, 64 to 2,048, and may follow one another on consecutive edges.
det_clk must run continuously, because each pixel, the last of a line
included, reaches the core only with the det_clk edge after the one
that delivered it. The port drops pixels while the pipeline is in reset
(chip reset, CTRL.RUN low or memory BIST), and after every reset it
drops pixels until the first one with det_line_start.

The following table gives the outcome of each irregular input.

================================== ===============================================================
Input                              Outcome
================================== ===============================================================
gap inside a line                  accepted; the values that wait for pixels after the gap leave
                                   later (section 3), and GAP_CYCLES counts the core cycles
                                   spent waiting
det_line_start in mid-line         the earlier line ends where it stopped and is processed as a
                                   shorter line; the new pixel is column 0; STATUS.LINE_ERR set
pixel after the last of a line,    dropped; STATUS.LINE_ERR set
without det_line_start
pixel with det_valid low           ignored, whatever the other inputs
FIFO full                          the pixel is dropped and STATUS.FIFO_OVF set; the line keeps
                                   its place and its length and its values are wrong, and so can
                                   be those of the rows after it (specification 4.2, which also
                                   gives the limit for lines lost whole); at 75 MHz or slower with
                                   the core at 120 MHz the FIFO cannot fill unless lines ended
                                   early come in a burst (specification 5.2)
LINE_LENGTH written while running  ignored
lines ended early in a burst, or   the labeler's pixel buffer can fill; the rest of a row that
foreground denser than the         meets it full reads as background, the row keeps its end and
conditions of specification 8.4    its place, STATUS.PIX_LOSS is set and PIXEL_DROP counts the
                                   lost pixels (specification section 8.4 gives the bound and
                                   its conditions)
================================== ===============================================================

3 Overlay port
==============

Each half period of ovl_clk carries one slot: ovl_data, ovl_valid and
ovl_line_start change 8.333 ns before the ovl_clk edge that samples
them. The values of each centre row leave in column order, the first
with ovl_line_start high. A slot without a value has all three low.
The first two rows after a reset produce no values.

Values of row r-2 leave while row r is received. The ovl_clk edge that
samples the value of (r-2, x) comes at the later of two times:

* 28.5 to 30.5 clk cycles after the det_clk edge that follows the one
  that delivered pixel (r, x);
* 21.5 to 25 clk cycles after the det_clk edge that follows the one that
  delivered pixel (r, x+2), or for the row's last two values the last
  pixel of the line (the next first pixel if the line was ended early).

Values that follow a burst of lines ended early can leave later, until
the backlog that the burst leaves has drained (specification 11.2).

A pipeline reset (CTRL.RUN written 0, or bist_en raised) leaves the
slot in flight whole, and the slots after it are empty. Only the chip
reset changes the pins outside their slot timing (specification 3.2).

4 SPI port
==========

4.1 Frames
----------

The port is an SPI slave with clock polarity 0. A frame is 32 rising
edges of spi_sclk while spi_cs_n is low, most significant bit first.

The following table gives the frame.

========== ============ =========================================================
Edges      spi_mosi     spi_miso
========== ============ =========================================================
1          W (1 write)  low
2 to 8     A[6:0]       low
9 to 16    ignored      low before edge 16; bit 15 of the read data after edge 16
17 to 32   D[15:0]      read data, bit 14 after edge 17 to bit 0 after edge 31
========== ============ =========================================================

The master samples spi_miso on the rising edge after the one that
launched it. spi_cs_n must be high for at least 50 ns between frames
and when rst_n rises. A frame of fewer than 32 edges writes nothing.

4.2 Outcomes
------------

The following table gives the outcome of SPI requests that meet other
activity on the same register or resource.

=============================================== =================================================
Case                                            Outcome
=============================================== =================================================
REC_DATA3 read (pop) and a record push in the   both take effect; a full queue keeps 16 records
same clk cycle                                  and loses none
record push into a full queue with no pop       the new record is dropped, QUEUE_DROP counts it,
                                                STATUS.QUEUE_OVF set
REC_DATA3 read of an empty queue                returns zero, pops nothing
REC_DATA0 to REC_DATA2 reads                    show the head record, pop nothing; the head may
                                                change between two frames if the earlier
                                                REC_DATA3 read popped it
write to an idle-only register while RUN is 1   ignored (LINE_LENGTH, THRESHOLD, CONTRAST_FLOOR,
                                                SIZE_MIN, SIZE_MAX, ELONG_MIN)
write of CTRL.RUN = 0 while pixels stream       pipeline reset from the next clk cycle: open
                                                components and queued records are lost, the
                                                overlay goes idle, the detector port drops pixels
write 1 to a STATUS sticky bit set in the same  the bit stays set (the event wins)
cycle
counter increment and RUN 0 to 1 in one cycle   the counter is cleared (the clear wins)
spi_cs_n rising 0 to 20 ns after edge 32        the write takes effect once, exactly
any SPI access while rst_n is low               reads return zero, writes are ignored
a frame that starts after rst_n has risen       carried out
=============================================== =================================================

5 Core events
=============

The following table gives the outcome of events inside the core that a
user sees at the registers.

======================================= =================================================
Case                                    Outcome
======================================= =================================================
a run needs a new label and none is     the run's pixels are not recorded; STATUS.LABEL_EXH
free                                    set; LABEL_MISS counts the run; a component that
                                        the run would have joined later is split
a passed record finds the scorer's four the record is dropped and CLOSE_DROP counts it;
waiting places full                     CLOSED still counts the component
component larger than 255 by 255        its sums wrap; its record is still queued if it
pixels                                  passes the test
======================================= =================================================

6 Memory BIST
=============

bist_en high starts a test, which holds the pipeline in reset. bist_done
rises when the test ends, with bist_fail high if any SRAM failed, and
both stay until bist_en falls. A test of all 14 SRAMs takes about 5,200
clk cycles (43 us). When bist_en falls the pipeline restarts and the
detector port waits for det_line_start. BIST_STATUS and BIST_FAIL_MAP
keep the result until the next test or chip reset. A test that bist_en
ends before bist_done rises leaves both registers zero.

7 Interrupt
===========

irq is high while (CTRL.IE_REC and a record is queued) or (CTRL.IE_ERR
and any of STATUS.FIFO_OVF, LINE_ERR, LABEL_EXH, QUEUE_OVF, PIX_LOSS),
one clk cycle after the condition.
