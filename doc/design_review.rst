.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

=================
Design review
=================

The plan was reviewed before design work by reading it against the
requirements: ordinary operation, limits and mode changes, and budgets.
A second reading added cases R1 to R3. Each row gives the failing case,
its severity, the fix or the reason for none, and the testbench run
(``test=NAME``), assertion or flow run that covers it. The state of each
covering run is given in the README.

The following table lists the findings.

==== ==================================== ======== ============================================ =====================================
No.  Failing case                         Severity Fix                                          Covered by
==== ==================================== ======== ============================================ =====================================
1    Back-to-back 2,048-pixel lines: a    high     Window takes the next line right after its   test=workload (no gap between lines,
     32-cycle end-of-line hold loses                two replicated columns; labeler end-of-line  FIFO_OVF checked); test=lines (64-pixel
     pixels in a 16-entry FIFO                      work overlaps the next line; 32-entry FIFO;  lines back to back); LINE_CYCLES read
                                                    lines 64 to 2,048; LINE_CYCLES               and printed as a figure
2    A ridge crossing 64 (or 511) older   high     Merge rule of specification 8.3 and its      test=staircase (64 and 511 merges,
     vertical ridges chains the union               bound in 8.4: aliases point to earlier      and nested arches that leave alias
     table; same-address read and write             first runs, resolved in reader order with   chains seven links long, compared
     on ut and records                              at most three reads; forwarding on ut and   with the model, no FIFO overflow)
                                                    record macros
3    SRAMs hold stale data after reset    high     Row-valid count and previous-line length     every run starts from random SRAM
     and past a short line                          cleared by every reset; label entries        contents in gate simulation; test=lines
                                                    written at allocation                        (short line then full line);
                                                                                                 test=resets (CTRL.RUN cycled mid-image)
4    SPI frame logic behind an spi_sclk   high     Frame logic cleared by spi_cs_n high or      test=spi and test=resets (write and
     synchronizer loses the first two               chip reset, released by spi_cs_n falling     read as the first transfer after each
     edges                                                                                       reset)
5    Flow SDC with test_mode free times   medium   Flow SDC holds test_mode at 0, scan_en       run 14: hold repaired under the flow
     paths that no mode has                         free; hold repaired again under the shift    SDC, then under shift and capture
                                                    and capture SDCs, and by the ECO stage in    (clean in both); sign-off timing in
                                                    both test modes at every corner              all four modes; run 22e: hold met
                                                                                                 in every mode and corner
6    SRAM clock advance and register      medium   Advance at most 0.3 ns, register spread      run 14 with checks clock_skew (SRAM
     spread exceed the 0.6 ns skew limit;           about 0.3 ns, delay cells at both corners    advance at most 0.09 ns; skew 1.003
     SRAM input hold unbudgeted                     counted in the hold-buffer share             ns, missed) and hold_share (4.54%,
                                                                                                 148 cells at SRAM pins counted);
                                                                                                 run 22e routed: advance 0.907 ns,
                                                                                                 skew 2.205 ns (missed), hold share
                                                                                                 6.06% with 72 cells at SRAM pins
7    Equal latency for every pixel is     medium   Latency window LAT_MIN to LAT_MIN + 3        latency assertion on every pixel in
     impossible (pixel and slot rates)              cycles, at most 48; values released a        every run
                                                    fixed time after their reference pixel
8    5 pF board load over the output      medium   Output pads' outside pins under              sign-off electrical check
     pads' Liberty limit                            [[timing.macro_pin]], held to the tables'
                                                    range
9    IR measured over a diluted average   medium   FIGURE virus_start_ns and virus_end_ns in    sign-off power and ir checks with that
                                                    the workload name the power window           window (311,088 to 884,540 ns since the
                                                                                                 bench of 65732a4)
10   Vertical signals cannot cross the    medium   A vertical channel of about 40 um through    run 14's global route map
     macro rows                                     rows 1 to 3; column-state macros behind      (runs/vertical_channel_congestion.png):
                                                    registers; rec4 moved beside the keep-out    128 wires on 131 tracks through rows
                                                    so a wide passage crosses rows 4 and 5       2 and 3, zero overflow
11   The locked cell count is twice the   medium   None in the limits; the size is held by the  runs/ cell counts at the first
     planned size                                   count at the first synthesis, with           synthesis
                                                    ORIENTATIONS set to come nearest 32,000
12   Entering and leaving memory BIST is  low      Every macro port idle for a cycle around     test=mbist (entry and exit mid-traffic)
     untimed                                        each change of BIST_EN
R1   The core cannot tell when a line     high     LINE_LENGTH register (idle-only); the pixel  test=lines (1,000-pixel lines with 200
     ends, so the last two values of                at count LINE_LENGTH-1 is marked last and    idle edges between them; latency
     each row wait for the next line                starts the replicated columns; a             asserted on the last two values)
                                                    det_line_start at another count sets
                                                    STATUS.LINE_ERR
R2   spi_cs_n rising shortly after the    high     spi_cs_n clears only the bit counter and     test=spi (spi_cs_n rising 3 ns and
     last edge clears the command toggle            shift register; the toggle and held data     12 ns after edge 32)
     before clk has taken the write                 are cleared by the chip reset only
R3   A reset ending in mid-line stores    medium   After every reset and after memory BIST the  test=resets and test=mbist (restart
     the rest of the line as a shifted              port discards pixels until det_line_start    in mid-line, compared with a reset
     row                                                                                         model)
==== ==================================== ======== ============================================ =====================================

Row 6 stands on routed run 31 as well (clock trunk of specification
13.4): checks clock_skew gives an SRAM advance of at most 0.086 ns,
insertion 3.038 ns and skew 0.565 ns at the fast corner, all met, and
skew 0.801 ns at the slow corner, missed (``runs/routed_chip_6.rst``).

Runs after the review found the following faults. Each row gives the
case, the run or probe that showed it, and its state.

==== ==================================== ============================================ =====================================
No.  Failing case                         Found by                                     State
==== ==================================== ============================================ =====================================
F1   Scan shift breaks on the SPI frame   checks scan_shift on run 14's stitched       fixed in e6c0a35 (test modes clear
     registers: spi_cs_n high holds them  netlist: chains 2 and 3 wrong                the frame logic from rst_n alone);
     in reset                                                                          not yet in a routed run
F2   A legal image loses pixels in the    bench probe: 520 ridges three columns apart, fixed in 2bf1664: heads are retired
     labeler: a dense row after a sparse  dense, dense, sparse, dense rows at 1,600    while the row streams; the probe
     row after a dense row leaves about   pixels a line                                peaks at 1 entry (32 before);
     1,000 cycles of untouched heads                                                   test=exhaust (dense and sparse rows)
                                                                                       passes; label exhaustion stays open
                                                                                       (L8)
F3   Bursts of one-pixel lines ended      bench probe: 35 one-pixel lines a burst at   reported since 2bf1664:
     early overflow the labeler's pixel   THRESHOLD 64                                 STATUS.PIX_LOSS and PIXEL_DROP, row
     buffer                                                                            framing kept (8.4, 10.3); test=lines
                                                                                       (one-pixel bursts) sees the loss; the
                                                                                       overflow itself stays (outside 8.4)
F4   rst_n falling makes an ovl_clk edge  test=resets seeds 1 and 2                    specified in 3.2: the edge carries
     with a stale slot                                                                 no slot
F5   A record whose count wraps: the      bench probe: a band of 65,536 pixels whose   fixed in b57a7f5 (exact counts in the
     core's SY and SYY differ from the    count wraps 32 rows below the anchor gives   translation, x sums corrected at the
     merge formulas of specification      SY 7,308,288 and SYY 2,101,770,240 in the    write-back); test=wrap (a band that
     8.6                                  core, 1,016,832 and 21,395,456 in the model  wraps 32 rows below its anchor, Q 165)
                                                                                       failed on the frozen RTL and passes;
                                                                                       make unit-records compares every
                                                                                       field; a merged record moved again in
                                                                                       its row past 65,535 pixels still
                                                                                       differs (make unit-records-order,
                                                                                       listed miss; 8.6 no longer claims
                                                                                       order independence there)
==== ==================================== ============================================ =====================================

The changed labeler specification (sections 8.2, 8.4, 10.3 and 10.4)
was reviewed again, against the requirements and the changed sections
alone. The following table gives its findings, with the change made or
the reason the finding stays open, and the run that covers it. Probe
and search figures are in ``runs/label_buffer_search.rst``.

==== ==================================== ======== ============================================ =====================================
No.  Failing case                         Severity Fix or reason                                Covered by
==== ==================================== ======== ============================================ =====================================
L1   Checkerboard or runs two columns     high     Open in the RTL. Specification 8.4 now       runs/label_buffer_search.rst: probe
     apart: a row needs up to three merge          derives the bound for slots of three columns loses pixels for ridges two columns
     decisions in a two-column slot                only and lists this foreground among the     apart (256 and 2,048 pixels) and the
                                                   images that can fill the buffer; a loss is   checkerboard (1,024 and 2,048); no
                                                   reported and keeps the row framing           bench run
L2   A head resolved early keeps a root   high     Stated in 8.4: every alias link and written  test=staircase (arches under one bar,
     that a later merge of the row                 mark is applied in its decision cycle to the the directed union-table bypass case)
     aliases                                       resolution in progress and the four queued
                                                   heads (present in the RTL); ut forwarding of
                                                   a same or next-cycle write stated
L3   A short or cut row leaves            high     No leak in the RTL: the row end walks every  test=lines (1,000-pixel line ended
     previous-row runs unread, so their            head left (8.4). Its cost, 2 cycles a head,  early, then full lines, compared with
     labels leak                                   is stated as the reason a loss in a long     the model; one-pixel bursts)
                                                   line often cuts the next line too
L4   "Bounded under any image, never      high     Claim withdrawn. 8.4 gives the conditions    assertion in bfd_label_runs (27
     holds the pixel stream" does not              (detector rate, full lines, three-column     entries while LINE_ERR is clear);
     follow for legal images                       slots, two reads), the bound of 27 entries,  runs/label_buffer_search.rst (200
                                                   and the legal images that can fill the       random seeds, probe)
                                                   buffer. The stream is never held and a loss
                                                   is always reported
L5   The two-read and third-read          medium   Marks are not built. 8.4 describes the RTL:  resolver assertion (fifth read);
     mechanism with resolved marks is              the chain is followed, a resolution of three test=staircase (nested arches with
     unspecified                                   or more reads rewrites the label with its    long alias chains)
                                                   root, a fifth read is an error. The comb
                                                   case stays outside the bound (more than two
                                                   reads)
L6   The requirements allow one pixel a   medium   Open. 8.4 states that the bound is derived   runs/label_buffer_search.rst: ridges
     clk cycle, the bound assumes the              at the detector rate and that one pixel a    three apart at one pixel a cycle lose
     detector rate                                 clk cycle lies outside it; the requirement   pixels, four apart do not
                                                   owner's reading is needed
L7   A loss shifts the rest of the row,   medium   Fixed: the rest of the row reads as          test=lines (one-pixel bursts:
     can join two rows or lose a row               background, its end goes in as a marker      PIX_LOSS, PIXEL_DROP, irq, W1C, RUN 0
                                                   ahead of later entries, a row lost whole     to 1; owed row ends: up to 17 row
                                                   stays a one-pixel row; PIXEL_DROP counts     ends waiting, later rows compared
                                                   background pixels too (8.4, 10.3)            exactly); probe rows finished equal
                                                                                                rows sent in every lossy case
L8   The F2 image needs 520 labels:       medium   Open: label and scorer sizing are not part   test=exhaust (dense and sparse rows,
     LABEL_MISS and scorer losses                  of this change                               LABEL_MISS compared with the model);
                                                                                                probe: 1,581 runs without a label in
                                                                                                8 rows
L9   The retirement rule can stall behind medium   Stated in 8.4: a head that ends before s-1   merge assertion on retirement;
     a head left of a waiting run                  of the run being merged is popped too (the   test=exhaust (dense and sparse rows);
                                                   RTL did so already)                          random runs
L10  Collisions and the pipeline reset at low      Specified in 8.4 and 10.3: a loss wins over  test=lines (W1C and RUN 0 to 1 after
     PIX_LOSS and PIXEL_DROP are                   a clear, a loss in the clear cycle counts    a loss); same-cycle collisions are
     unspecified                                   after it; the pipeline reset empties the     not reachable from the pins and are
                                                   buffer, counts nothing, keeps both           not tested
L11  8.2 wording: background "without a   low      8.2 gives the label-line entry in a table;   reading only
     label" against candidates;                    the rewrite is in the union table
     "rewritten there"
==== ==================================== ======== ============================================ =====================================

