.. ============================================================================
.. integration.rst : bfd_chip integration notes for board and assembly
.. ============================================================================

===========================
bfd_chip integration notes
===========================

bfd_chip is the banchory-bfd bone-fragment detector, one flat chip in
IHP SG13G2 on a die of 3,369 by 3,369 um with 72 pads, a core clocked at
120 MHz from the clk pad, 14 SRAM macros and the process monitor of the
previous part in the south-west corner. These notes give what a board
designer, a test engineer and the chip assembly need beside the
specification and the interface description (``doc/interface.rst``).

The hand-off database is run 59: the RTL of 1e58c46 through the flow
of f3decf3 to detailed routing (run 53), then the ECO of 067cc7d; its
views were written by ``make views`` and read back by the views check.
``make signoff`` from a clean checkout of 93de962 built the same
database again (the same routed DEF) with the same sign-off, IR and
check results (run 60, ``runs/release_run.rst``).
Sign-off's timing group passes on it in full. The interface timing,
scan chains, monitor placement, power and IR figures and the open rows
are its own; the output pads' corner views (section 4) and the first
views check (``runs/handoff_views.rst``) name run 25 (flow of e356c4e),
where they were first read. The chip is not signed off. Its open items
are listed in section 9. Every figure below names the
run or check that gave it. Figures marked *estimate* rest on an abstract
or corner-free model.

1 Hand-off views
================

``make views`` writes the views from the final database into
``build/views`` and ``make check-views`` reads them back as a user does
(section 1.1). The following table lists the views.

================================== ================================================================
File                               Content
================================== ================================================================
bfd_chip.gds                       layout with seal ring and fill; the monitor is an empty cell
bfd_chip.lef                       abstract, 51 signal pins and 4 supply pins on the bond pads
bfd_chip_<corner>.lib              timing model at the slow, typical and fast corners
bfd_chip.v                         netlist without supplies, fill cells left out
bfd_chip_pg.v                      netlist with the supply ports and every cell's supply pins
bfd_chip_<corner>.spef             parasitics at the three corners
bfd_chip_<mode>.sdc                constraints of func, capture, shift and mbist, one file each
doc/pinout.rst                     pad table generated from the database (``make pinout``)
================================== ================================================================

The timing models are written under the functional constraints with
ideal drivers on the inputs and propagated clocks. Each output's arcs
are tables over the load from 1 to 15 pF. Note that the models have no
arcs for ovl_data, ovl_valid and ovl_line_start, whose clock is
generated at the ovl_clk output, so the overlay port must be timed with
the netlist, SPEF and constraints. The mode constraints are the
project's constraint files flattened by the timer. Their pad derates
name every pad library, so that they hold at each corner.

1.1 Views check
---------------

``make check-views`` fails when a view is missing or empty, when the
GDS has no stream header, when a mode's constraints leave the clocks
ideal, when the supply netlist differs from the netlist in its
instances or lacks a supply port, or when any view fails to read. It
reads the technology, cell and chip LEF and each corner's model, checks
that every signal port of the netlist is a pin of the abstract and of
each model, and reports the worst path of the netlist with the slow
SPEF and the functional constraints. On the views of run 59 that path
is sign-off's own worst setup path, 0.000 ns into the lockup latch
``scan_lockup_4_1617``, which borrows 0.747 ns from its transparent
phase (``runs/handoff_views.rst`` gives the same check on run 25). The case
``tests/cases/views_liberty_truncated.sh`` cuts the slow model in half,
and the check must fail on reading it (``make check-bad-views``).

2 Pads and supplies
===================

The pad table with coordinates is ``doc/pinout.rst``. Signal pads are
``sg13g2_IOPadIn`` and ``sg13g2_IOPadOut16mA`` with 3.3 V levels at the
pins, and the monitor pins use ``sg13g2_IOPadAnalog``. The core runs at
1.2 V (1.08 to 1.32 V over the corners) and the pad ring at 3.3 V (3.0
to 3.6 V).

The following table gives the supply pads of each side (specification
13.2).

====== ===== ===== ======= =======
Side   VDD   VSS   IOVDD   IOVSS
====== ===== ===== ======= =======
West   1     1     --      1
South  1     1     2       1
East   2     2     2       1
North  2     2     1       1
Total  6     6     5       4
====== ===== ===== ======= =======

The west and south core supply pads stand next to the monitor corner,
where the core rails are weakest. Every VDD and VSS pad must be bonded,
because the IR figures of section 8 assume all six of each.

3 Clocks, reset and power-up
============================

3.1 Clocks
----------

The following table gives the clocks at the pins in the functional
mode (specification 3.1).

========== ========= ================ =========================================
Clock      Pin       Period           Notes
========== ========= ================ =========================================
clk        clk       8.333 ns         core, SRAMs, BIST, register file
det_clk    det_clk   13.333 ns min.   asynchronous to clk
spi_sclk   spi_sclk  50 ns min.       asynchronous to clk, runs only in a frame
ovl_clk    ovl_clk   25 ns            output, clk divided by three, 50% duty
========== ========= ================ =========================================

det_clk must run continuously, because each pixel, the last of a line
included, reaches the core only with the det_clk edge after the one that
delivered it. In capture and shift, clk runs at 40 ns and clocks every
register. det_clk and spi_sclk are then unused.

3.2 Reset
---------

rst_n clears every domain asynchronously. It must be low for at least
100 ns with clk running, and spi_cs_n must be high when it rises. The
core leaves reset two clk cycles after rst_n rises, and the first SPI
frame may start once rst_n has risen. The detector domain leaves reset
two det_clk edges after the pipeline reset ends, and the overlay's
output registers two ovl_div edges after the core. A pipeline reset
leaves the overlay slot in flight whole and empties the slots after it.
The pipeline reset (CTRL.RUN low, or memory BIST) lasts at least one clk
cycle, and the SPI frame logic is cleared while spi_cs_n is high, for at
least 50 ns between frames. The scope of each reset is given in
specification 3.2.

3.3 Power-up
------------

rst_n must be held low while VDD and IOVDD rise and until clk runs, and
then for the 100 ns of section 3.2. The specification sets no order for
VDD and IOVDD and none was analysed here. The pad cells are the kit's,
and the kit's conditions for them apply. Until
the chip reset has cleared the overlay slot registers, the overlay pins
are undefined, and the receiver must discard them (specification 3.2).

4 Board timing
==============

The budgets are those of ``doc/interface.rst`` section 1.2 and
specification 14, with every output at 5 pF and inputs driven by a
``sg13g2_buf_4``. The following table gives the worst slack that
sign-off's timing group found on each interface of run 59 (4 modes,
3 corners, 5% derate, 10% on pads, 0.25 ns setup and 0.05 ns hold
uncertainty), as ``flow/interface_slack.py`` reads it from that run's
timing rows. Recovery and removal count as setup and hold.

==================================== ============ ========================= ===================== ========================
Pins                                 Modes        Budget                    Worst setup, run 59   Worst hold, run 59
==================================== ============ ========================= ===================== ========================
det_pixel, det_valid, det_line_start func, mbist  6.0 ns max, 1.0 ns min    +0.746 ns, slow       +2.457 ns, fast
                                                  before det_clk rising     (det_pixel[7])        (det_pixel[1])
ovl_data, ovl_valid, ovl_line_start  func, mbist  5.5 ns max, 0 min before  +1.559 ns, slow       +0.988 ns, slow
                                                  both ovl_clk edges        (ovl_data[2])         (ovl_data[5])
spi_mosi, spi_cs_n                   func, mbist  20 ns max, 0 min before   +23.369 ns, slow      +1.628 ns, fast
                                                  spi_sclk rising           (spi_mosi)            (spi_mosi)
spi_cs_n as frame clear              func, mbist  as spi_cs_n               +27.734 ns recovery,  +0.296 ns removal, fast
                                                                            slow
spi_miso                             func, mbist  20 ns max, 0 min before   +23.007 ns, slow      +1.987 ns, fast
                                                  spi_sclk rising
rst_n                                func, mbist  8.333 ns bound            +2.079 ns recovery,   not timed (asynchronous)
                                                                            slow
irq, bist_done, bist_fail            func, mbist  8.333 ns bound            +3.273 ns, slow (irq) not timed (asynchronous)
bist_en                              func, mbist  8.333 ns bound            +6.646 ns, slow       not timed (asynchronous)
scan_in                              capture,     10 ns in on clk           +25.328 ns, slow      +0.627 ns, fast
                                     shift
scan_out                             capture,     10 ns out on clk          +21.520 ns, slow      +2.330 ns, fast
                                     shift
other timed pins                     capture,     10 ns in and out on clk   +0.771 ns, slow       +0.0024 ns removal, fast
                                     shift                                  (ovl_data[5])         (rst_n)
==================================== ============ ========================= ===================== ========================

The skew of the port registers behind one clock pin was 0.375 ns for
det_clk (limit 0.5), 0.197 ns for spi_sclk (limit 1.5) and 0.693 ns for
clk in capture and shift (limit 1.2), all at the slow corner of run 59
(sign-off's clocks item). The core's own paths meet setup in every mode
at every corner; the worst register path has +0.087 ns at the slow
corner, and a lockup latch in chain 4 borrows time at 0.000 ns. The
thinnest hold is the rst_n removal above, +0.0024 ns into the falling
clock domain's reset synchronizer in capture and shift at the fast
corner; in func and mbist hold is met with at least +0.039 ns.

The output pads were timed with the corner views of the kit's pad
library, 2.9 to 4.1 ns at 5 pF at the slow corner, as
``runs/pad_views.rst`` shows from the reports of run 25. The analog
pads keep a corner-free model of a flat 1 ns and are not timed
(*estimate*).

5 Scan test
===========

test_mode high puts every register on clk and every reset on rst_n.
scan_en high shifts the five chains, scan_in[i] to scan_out[i], at
25 MHz (40 ns) on the clk pad, and opens every clock gate. The chains
are balanced within one flop and ordered by placement. The following
table gives their lengths in run 59 (``flow/stitch.tcl``, report
``scan_chains.rpt`` of that run).

====== ======== ============= ================================================
Chain  Flops    Shift cycles  Notes
====== ======== ============= ================================================
0      2,466    2,466
1      2,466    2,466
2      2,465    2,465
3      2,465    2,465
4      2,465    2,465         12 falling-edge flops behind 2 lockup latches
====== ======== ============= ================================================

To shift, hold rst_n high and spi_cs_n high, set test_mode and scan_en
high, apply scan_in 10 ns after each rising clk edge and read scan_out
10 ns before the next rising edge. A bit applied in cycle k leaves scan_out in
cycle k plus the chain's length. For capture, drop scan_en with
test_mode high and give one clk pulse. The project's scan check flushed
all five chains on the final netlist of run 59 with 2,666 shifts at
40 ns (``make check-scan_shift``).

6 Memory BIST
=============

bist_en high starts March C- on all 14 SRAMs in parallel and holds the
pipeline in reset (specification 12). bist_en is synchronized into clk,
so it may change at any time, but clk must run. bist_done rises when the
test ends, after about 5,200 clk cycles (43 us at 120 MHz), and
bist_fail is then high if any SRAM failed. Both stay until bist_en
falls, and the pipeline restarts then.

The result can also be read over SPI. The following table gives the two
status registers (specification 10.3).

====== ================ ====== ===============================================================
Addr   Name             Reset  Content
====== ================ ====== ===============================================================
0x14   BIST_STATUS      0      bit 0 DONE, bit 1 FAIL
0x15   BIST_FAIL_MAP    0      bit i set when SRAM i failed: lb0, lb1, lb2, lb3, cs0, cs1, ll,
                                ut, rec0 to rec5 (bits 0 to 13)
====== ================ ====== ===============================================================

Both registers keep the result until the next test or chip reset. The
mbist mode was timed at 8.333 ns in run 59's timing group, with the
same worst slacks as func.

7 Process monitor
=================

7.1 Placement and keep-out
--------------------------

The monitor ``u_pmon`` (cell ``bfd_pmon``) is placed at the south-west
corner of the core in orientation R0. The following table gives its
outline and keep-out in the final database of run 59 (as in run 25),
in um from the die origin.

======================= ========== ========== ========== ==========
Area                    x min      y min      x max      y max
======================= ========== ========== ========== ==========
Core                    355.20     355.32     3,013.44   3,012.66
Monitor outline         355.20     355.32     750.24     750.36
Keep-out (hard)         355.20     355.32     798.24     798.36
======================= ========== ========== ========== ==========

The keep-out is a hard placement blockage of a sixth of the core side
(443.04 um), which keeps standard cells out of the band between the
monitor's 395.04 um outline and the square.

7.2 Pins, pads and supplies
---------------------------

The following table gives the monitor's pins and their pads. The pins
are on Metal2 on the monitor's south edge, and each pad's ``padres``
pin reaches its monitor pin on a core net.

======== ================ ================== ========= ================ ==============
Pin      Pin x, um        Pad                Pad No.   Pad centre, um   Core net
======== ================ ================== ========= ================ ==============
en       385.24 - 385.64  pmon_en            19        380.00, 230.00   pmon_en_core
sel      515.32 - 515.72  pmon_sel           20        533.00, 230.00   pmon_sel_core
out      645.40 - 645.80  pmon_out           21        686.00, 230.00   pmon_out_core
======== ================ ================== ========= ================ ==============

The monitor takes VDD and VSS only. Its supply pins are TopMetal1 bars
10 um wide along its north and east edges (VDD outside, VSS inside),
which the core grid's TopMetal2 straps cross and join with TopVia2
(``flow/pdn.tcl``). The nearest core supply pads are VDD and VSS on the
west side (pads 18 and 17) and on the south side (pads 22 and 23).

7.3 What the abstract models
----------------------------

The abstract was written for this project (``views/bfd_pmon.*``). The
LEF gives the 395.04 um square, the three pins, the supply bars, and
obstructions on Metal1 to Metal5 over the whole outline (on Metal2
but for the pin openings) and on TopMetal1 up to 368.04 um, so that
only TopMetal2 crosses it. The three
Liberty files give each pin 46 to 50 fF of capacitance, no timing arc,
and a leakage of 0.9, 1.2 and 6 uW at the fast, typical and slow
corners (*estimate*, not characterised). The Verilog model drives out
as en AND sel, only to give simulation a defined value.

The abstract leaves out the monitor's analog function, its supply
current beyond the leakage estimate, its layout (the GDS holds an empty
``bfd_pmon`` cell, which the monitor's own layout must replace at
assembly), and its DRC and LVS, which sign-off ran on the chip with the
cell empty. The pins are declared analog ports in sign-off and are not
timed. The monitor's share of the IR figures is its leakage estimate
only.

8 Power and IR
==============

The following table gives the power and static IR figures of sign-off's
power item and ir analysis on run 61 (the release candidate, a clean
checkout with the flow of 1881f75) on the power virus of 65732a4, beside
run 59 (release 1.0) on the earlier virus image, at the typical corner.
Shares are summed from the power item's instance table.

============================== ================= ================= ===================
Figure                         Run 61            Run 59            Limit
============================== ================= ================= ===================
Total power                    144.75 mW         142.1 mW          none
SRAM macros                    30.7 mW           28.7 mW           (*estimate*, from the macros' Liberty)
Pads                           13.9 mW           15.2 mW
VDD drop at 1.0 times          11.7 mV (0.98%)   11.2 mV (0.93%)   19.2 mV (1.6%)
VSS drop at 1.0 times          9.67 mV (0.81%)   9.50 mV (0.79%)   19.2 mV (1.6%)
============================== ================= ================= ===================

The power virus is the testbench run ``test=workload``. Its image,
changed after release 1.0, is a comb with a tooth every twelve columns
and, between the teeth, short ridges three columns apart that merge into the comb
every 16 rows, streamed as 32 lines of 2,048 pixels at the full detector
rate with no gap between lines. Every labelled row of its steady section
starts a record group at each of about 600 runs and makes 27 to 32
alias links. The steady section runs from ``virus_start_ns`` to
``virus_end_ns`` (311,088 to 884,540 ns), which sign-off's power item
takes by name. ``make power-run RUN=test=workload`` writes its activity
over that section, from the RTL and from the final netlist named by
``POWER_NETLIST`` (``POWER_DATABASE`` names the database), into
``$POWER_BUILD/runs/test=workload/`` with its power by instance. On run
59's netlist it gives 144.82 mW at the typical corner, the most of the
bench's runs (the run record *Power virus: activity, merges and power of
the bench runs*), and sign-off's power item gives 144.75 mW on run 61.

The following table gives the static drop at 1.25 times the power-virus
power, as specification 13.4 states the limits, from ``flow/ir.tcl`` on
run 61's final database with sign-off's instance power of that run
(``runs/ir_1p25.rst``, section 10), and on run 59's. Pad cells are left
out, as in sign-off's own analysis. The SRAM figures rest on the macros'
typical Liberty and are estimates. The supply grid's current density at
the same power is judged by ``make em`` (``runs/em.rst``, section 14):
at most 0.325 (VDD) and 0.422 (VSS) of the kit's DC limit, on Metal1.

============================== ================= ================= =========================================
Figure at 1.25 times           Run 61            Run 59            Limit
============================== ================= ================= =========================================
Power solved                   163.5 mW          158.7 mW          none
VDD worst drop                 14.39 mV (1.20%)  13.78 mV (1.15%)  24 mV (2%)
VSS worst drop                 12.06 mV (1.00%)  11.84 mV (0.99%)  24 mV (2%)
Worst clock buffer             14.38 mV (VDD)    13.78 mV (VDD)    18 mV
Worst clock gate               13.48 mV (VDD)    13.33 mV (VDD)    18 mV
Monitor corner square          5.13 mV (VDD)     4.98 mV (VDD)     none
Worst EM ratio, VDD / VSS      0.325 / 0.422     0.304 / 0.407     1.0
============================== ================= ================= =========================================

The IR analysis leaves out the pads' own current and does not analyse
IOVDD and IOVSS, which feed no logic cell. It takes ideal supplies at
the six VDD and six VSS pads. The monitor counts with its leakage
estimate, and the analog pads with none.

9 Known limitations
===================

The RTL on main is not that of the hand-off database. The mends of the
detector FIFO, window and overlay (4266564, 34bc333) and of long bursts
of lines ended early (bad6d49) change the FIFO entry to 45 bits, the
overlay's rate buffer to 16 values, and let the labeler hold the window
while it owes 32 row ends. Run 59 carries the defects that they remove:
overlay values lost after lines ended early, overlay pins that change
at any clk edge on a pipeline reset, a FIFO age that wraps, lines lost
or joined on a FIFO overflow, and rows that move after long bursts of
lines ended early. No layout of the mended RTL has passed a whole
sign-off yet, so run 59 stays the hand-off database, and a board that
can send lines ended early in bursts (a faulty detector) should expect
those defects from it. With the mended RTL, lost lines of several kinds
in one burst can take the length of another lost line, and a lost line
is not kept once four runs wait and the newest holds 65,536 segments
(specification 4.2).

The chip is not signed off. The whole sign-off on run 59 ended
SIGNOFF OPEN, with 29 checks passed, DRC and LVS among them, and the
routing item open on the row below. Release 1.0 is commit 93de962;
its release bars (``signoff run --release``) fail on that row alone
(``runs/release_run.rst``). The following table gives the open
rows of ``signoff/pending`` at run 59 (ECO of 067cc7d).

=================== =============================================================================
Row                 State
=================== =============================================================================
routing             a fault of the sign-off command: the 51 signal ports on the bond pads'
                    TopMetal2 count as routing above Metal5; no signal or clock wire is
                    above Metal5 (``checks/route_layers.tcl``)
=================== =============================================================================

Setup and hold are met in every mode and corner on run 59, with thin
margins: hold +0.0024 ns (the removal check of a reset synchroniser in
capture and shift at the fast corner) and setup +0.087 ns on the worst
register path. The clock skew of 0.565 ns (limit 0.6) rests in part on
delay cells that the ECO put ahead of 39 capture registers and on 11
registers moved one level up the tree.

The following limits apply to the hand-off views.

- The timing models are abstracted from one database with ideal input
  drivers and are not characterised over input slew. They leave out the
  overlay outputs (section 1), and two runs of ``make views`` on one
  database have written the arcs of ovl_clk in a different order.
- The analog pads have only a corner-free model, and the pad timing of
  sign-off depends on the order in which its pad libraries are read
  (``runs/pad_views.rst``).
- The monitor is an abstract with estimated leakage and an empty layout
  cell (section 7.3).
- The SRAM power and the monitor's figures rest on the macros' and the
  abstract's own models, which were not checked against silicon.
