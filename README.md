# banchory-bfd

banchory-bfd is a bone-fragment detector for inline X-ray poultry
inspection, built as one full chip, `bfd_chip`, in IHP SG13G2. It takes
12-bit pixels from a line-scan X-ray detector, finds thin bright ridges
with a steerable second-derivative filter, labels connected ridge pixels,
scores closed components for elongation and queues a 64-bit record for
each candidate. A controller reads records over SPI and receives an 8-bit
ridge strength per pixel on a DDR overlay port. The core runs at 120 MHz
with 14 SRAM macros inside a ring of 72 pads and the monitor of the
previous part. `ORIENTATIONS` is 4, chosen at the first synthesis
(run 2).

![routed chip](runs/bfd_chip_routed.png)

The picture is the routed chip of run 74 after its ECO
(`runs/burst_mend.rst`, section 5), the layout of the RTL on main, drawn
by `flow/layout_picture.tcl`: pad ring, SRAM
rows with their pins facing the logic channels, the monitor keep-out in
the south-west corner, and the signal routing. The routed clock trunk
and upper tree levels of run 61 are in `runs/clock_tree_routed.png`
(`flow/clock_picture.tcl`).

## State

The design is **not signed off**. main holds the RTL of bad6d49: the
mends of the detector FIFO, window and overlay (4266564, 34bc333;
`runs/fifo_overlay_mend.rst`) and of long bursts of lines ended early
(`runs/burst_mend.rst`). Its layout is run 74, a clean checkout of
7ccd823 built through the ECO. Synthesis now maps the record unit's
products and the sums after them apart (3672d58), and the write-back
correction fence is sized for its cells (7ccd823), because runs 69 to
73 on the same RTL missed setup by up to 4.56 ns after the clock tree
or overflowed in global route (`runs/burst_mend.rst`, sections 3 and
4). On 27 December run 74 gave, by its own stage reports (slow corner for
setup, fast for hold, flow constraints): placement -0.618 ns on the
worst register path (an estimate; run 68's netlist -2.069 ns), -0.076
ns after the tree's repair, global route without overflow and -0.714
ns after its repair (run 68: -1.978 ns), detailed route with no
violation, and the ECO from -2.346 to -1.303 ns of setup (extracted;
one endpoint of the record unit, `count_column_part_5[0][37]`, through
slow edges across the wider fence, the next at -0.361 ns) and hold at
-0.205 ns (three `label_runs` endpoints, `open_count` to `spare_run`).
The ECO left eleven `label_runs` registers (`spare_run[66]` to
`[76]`) with their clocks at 3.33 to 3.62 ns against 2.42 ns for the
earliest register, a register skew of 1.202 ns, and those are the
hold misses. The first closing round (`flow/close.tcl`), which delays
early sinks up to the latest register clock, set out to delay 5,355
sinks (17 on run 68) and was stopped, so run 74 has no closing round,
final database, GDS or views yet. Those registers were late before the
ECO already: it read `spare_run` clocks of 3.14 to 3.60 ns under two
clock-gate copies of `label_runs`, against its limit of 3.073 ns, moved
21 of them up a level and left six (FLW-0079). The next steps
are to mend that branch of the tree and to bound the closing round's
target, then close, sign off and run `make ir` and `make checks`. No sign-off item has been run on run 74, so the mended
RTL has no sign-off figure yet. A whole sign-off on run 74 (about 3.5 h,
drc most of it) is the next step.

The figures below for runs 66 and 68 are those of the RTL before
bad6d49 (that of 34bc333). Its best layout is run 68: run 66's
routed database (run 65's netlist through the flow of 099734c) taken
through the two closing rounds of aa93156 (`flow/close.tcl`, `make
close`; `runs/fifo_overlay_mend.rst`, section 7). The rounds read the
ECO's extracted result and add late-capture and early-sink buffers on
register clock pins (within the latest register clock), strong buffers
on slow edges, and sizing, then route and extract again. On run 68, a
sign-off run of every check but drc, goals, faults and the four RTL
checks (bench, coverage, mutants, rtl, which passed on the same RTL in
the whole run on run 66) passed all it ran but routing's tool row
(SIGNOFF PARTIAL, 22 passed, 08:53 to 09:50 on 27 December): **setup is met in
every mode and corner** (slack 84 of 84 items; worst register path
+0.0135 ns, `wrap_count_5[2]` to `sum_fix_6[15]` of the record unit;
a scan lockup latch at 0.000 ns by time borrowing, as before), hold
+0.0406 ns (fast corner), electrical 37 of 37, power (149.55 mW, the
instances' sum) and ir pass, lvs 25 of 25. drc was not run on run 68:
on run 66 it took 3 h 25 min, more than the session had left, so run
68 has no verdict, and a whole sign-off on it is the next step. `make
ir` at 1.25 times reads 14.18 mV (VDD) and 12.33 mV (VSS) against 24
mV.
`make checks` passes 9 of 10: clock_skew now passes (0.572 ns slow,
0.305 ns fast, insertion 3.130 ns), and utilization fails (55.4%).

On run 66 itself the whole sign-off with record ran to its verdict
(04:48 to 08:14 on 27 December): **SIGNOFF FAIL**, 28 passed, slack
failed (setup -0.518 ns on 17 endpoints of the record unit's accumulate
loop, `final_merge[23]` to `g_accumulator[0..1].accumulator_q`, func and
mbist at the slow corner), routing open on its tool row (top_layer, the
51 ports on the bond pads). **drc passed** (3 of 3, 12,290 s), so the
3.4 um Metal4 fill of 6522955 is through sign-off's drc on the mended
RTL's layout; lvs 25 of 25, electrical 37 of 37, hold +0.0408 ns, power
149.468 mW, ir, mutants and coverage pass. Its figures are in
`runs/signoff.csv`. Utilization ends at 55.4% on run 66 against 52% (+-
2): the mended FIFO's 37-bit entries take the cell area 8% over the old
RTL's, and the die goal (11,350,161 um2) does not let the die grow. Run
67 shared ties over larger squares (55.1%), and its ECO ended worse
(setup -0.938 ns, hold -0.597 ns), so that change is out again.

Every layout figure below that names run 59, 61 or 63 comes from the
RTL before the mends (that of 1c4a10a, first landed at 1e58c46). Run 61
is a clean checkout built with the flow of 1881f75 and the bench of
65732a4, and the figures below are its own unless a row names another
run. On run 61 the whole
sign-off with record (07:33 to 09:45) ended **SIGNOFF FAIL**: 28
passed, routing open on its tool row, and drc failed on one rule,
M4Fil.h: the Metal4 window from (800, 2000) to (1600, 2800) um held
24.999% against the 25% minimum, 3.6 um2 short. Run 59 passed that rule
with the same fill. Every other check passed: lvs 25 of 25, gatesim,
equiv, rtl, structure, crossings, mutants, coverage, power (144.75 mW),
ir (11.7 and 9.67 mV), antenna, grid, macros, placement, faults, goals
and the timing group. The Metal4 fill squares are now 3.4 um instead of
3 um (6522955); on a GDS written again from run 61's DEF that window
holds 26.19% (a klayout script that gives the old GDS the deck's
24.999%), and the kit's density deck finds no violation in it (Metal4
47.67% of the die, limit 35 to 60%). Sign-off's drc passed with that
fill on run 66, the mended RTL's layout (3 of 3, 27 December).

- The four defects on the path from the detector port to the overlay
  port are mended in the RTL, each with a bench test that fails on
  1c4a10a and passes on 34bc333 (4b5b66d, 6b7cf8a): overlay values are
  no longer dropped after lines ended early (rate buffer of 16 with a
  7-bit release stamp, and the window holds its steps while 16 values
  wait); a pipeline reset leaves the overlay slot in flight whole; the
  FIFO age saturates instead of wrapping; and a pixel lost at a full
  FIFO keeps its marks, so every line keeps its place and its length
  (specification 4.2, with its one limit for lines of several lengths
  lost whole in one burst). The bench passes 17 of 17 items, coverage
  99.05% of lines and 97.84% of branches, mutants 26 of 30 and 17 of
  20 (CI's sign-off run on 6c760f2). `make unit-fifo` holds the
  FIFO's framing to its lines through overflow.
- Two defects after long bursts of lines ended early are mended in
  bad6d49, each with a bench run that fails on 674ea22 and passes on
  bad6d49 (9b8dd6f to 44bfd2a; `runs/burst_mend.rst`). The labeler's
  count of owed row ends wrapped after about 450 one-pixel lines, and
  every later record was 64 rows low; now the window holds back its
  steps while 32 row ends are owed (`test=burst_row_ends`, in the
  sign-off list). The FIFO's lost-line runs dropped lines once four runs
  held 256 segments, and a full line lost after them took their length;
  now a run holds 65,536 segments (the entry is 45 bits), and
  specification 4.2 states exactly when a lost line takes the newest
  run's length and when it is not kept (`test=burst_lost_lines` with
  12,000 one-pixel lines, `test=burst_lost_lengths`, in `make
  check-bursts`). `make unit-fifo` keeps every line and length through
  a burst of 1,000,000 one-pixel lines. After 107 one-pixel lines that
  overflow the FIFO, the backlog drains at the overlay's spare rate, as
  specification 11.2 states, and `test=burst_recovery` now holds that
  (backlog gone 73 lines after the burst) and passes, so its listed
  miss is withdrawn. CI runs `make check-bursts` and `make unit-fifo`
  (step `ci-bursts`).
- The clock skew check extracts each corner as sign-off does, with
  maximum RC at the slow corner (6c760f2). On run 64, a clean build of
  1c4a10a whose netlist is run 61's, it reads 0.587 ns slow and 0.317
  ns fast (0.561 and 0.338 with the kit's rules alone): met, with 0.013
  ns to spare.
- The routing pending row is narrowed to `bfd_chip:routing:top_layer`,
  and the whole sign-off on run 66 shows that item as the only one of
  the routing check that fails on the mended RTL's layout (5 of 6
  items, sign-off 1.6d, tried again there).
- The specification, interface description, integration notes and this
  README were corrected for SPI frames after the chip reset, det_clk,
  the overlay latency rule (one rule for every value, measured over
  det_clk periods of 13.333 to 160 ns on 1c4a10a and 34bc333),
  closings at the end of an image and register details (aebb21c).
- A rebuild repeats. Yosys gave a different netlist from run to run of
  one checkout (the order of wires after `splitnets`, which names and
  chains the tie and alias buffers), so a clean checkout of 93de962 on
  another machine built another chip than run 59. Synthesis now sorts
  the design after `splitnets` (`flow/synth.tcl`), and every run since
  gave the same netlist. Each stage logs the sha256 of what it writes
  (`build/flow/fingerprints.txt`). Placement, global routing, detailed
  routing and the ECO gave byte-identical databases at four and six
  threads (runs 61 and 62). The other machine's netlist, built here by
  the same flow (run 63), gave that machine's placement and routes to
  the figure (`runs/rebuild.rst`).
- Every ECO edit keeps the net that it loads within fanout 8 (antenna
  diodes aside), and within 80% of its capacitance and slew limits; a
  late clock sink whose upper net is full tries the other nets at that
  level of its branch. The ECO ends by reading slew, capacitance and
  fanout in every mode and corner and fails on any pin over a limit
  (`make eco-bad` shows it failing). Runs 61 and 63 left the four late
  sinks that had broken the fanout limit on the other machine where
  they were.
- Test-mode hold cells are counted at their least fast-corner delay. On
  run 61's first ECO they were not, and the removal of rst_n into a
  reset synchroniser missed by 0.001 ns at sign-off; with the fix it has
  +0.084 ns.
- Sign-off's timing group and power item pass on runs 61 and 63, and
  `make checks` passes on both (10 of 10, now with the EM check). Run
  61: setup met in every mode and corner (worst register path +0.065
  ns, an SRAM read into the record unit; a lockup latch's input at
  0.000 ns by time borrowing), hold +0.0425 ns (an SRAM data input at
  the fast corner), electrical 37 of 37.
  Run 63: setup +0.099 ns, hold +0.026 ns (an SRAM data input),
  electrical 37 of 37, power 144.73 mW, skew 0.552 / 0.330 ns.
- The power virus (`test=workload`, bench of 65732a4) draws the most
  power of every bench run in total and in the labeler on run 61's
  netlist (144.82 against 140.89 mW for `test=exhaust`; labeler with
  the record unit 50.27 against 49.67 mW) and makes 27 to 32 alias
  links a labelled row. Specification 8.4 now derives the most links a
  row can keep making, 170. An image at 130 links a row drew 113 mW:
  links near that bound and the labeler's lead exclude each other
  (`runs/power_virus.rst`).
- Power and IR with the new virus on run 61: sign-off's power item
  144.75 mW; the IR stage at 1.25 times 14.39 mV (VDD) and 12.06 mV
  (VSS) against 24 mV; clock cells 14.38 mV at most against 18 mV, 80%
  of the limit, at the same tree buffer at the east end of rows 2 and 3
  as on run 59 (13.78 mV), so no strap or buffer was changed
  (`runs/ir_1p25.rst`, section 10; maps `runs/ir_1p25_r61_vdd.png` and
  `_vss.png`).
- Electromigration of the grid (`make em`, `runs/em.rst`): on run 61 at
  1.25 times the new virus power, the worst segment carries 0.325 of the
  kit's DC limit on VDD and 0.422 on VSS (Metal1), every ring, strap,
  via array, SRAM pin and pad strap less; the check fails on its bad
  input (power times 4: VDD Metal1 1.215).

The following table gives the targets against the measured results.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Size at first synthesis | about 32,000 cells (4 to 8 orientations) | 54,050 cells at 4 orientations; 59,120 after pipelining; 63,608 with F2, F3 and F5 fixed; 65,163 with the prefix sums mapped apart; 69,221 with the FIFO, window and overlay mended; 71,730 with the burst mends (45-bit FIFO entries) and the record unit's products mapped apart | runs 2, 15, 31, 52, 65 and 74 | off by 124%, estimate corrected |
| Sign-off size limit | at most 96,000 cells, buffers and ties aside | pass (66,094 cells at synthesis) | whole sign-off on run 59 | met |
| A clean checkout builds the same chip | same netlist and databases on every run | five syntheses at once and runs 61 to 63: one netlist (2b176632684a0b14); placement, routes and ECO the same at four and six threads | runs 61 to 63, 1881f75 | met on this machine |
| Routed setup, every mode, slow corner | no negative slack | RTL of bad6d49, run 74: no sign-off run; the ECO's own extracted figure -1.303 ns (func; TNS -3.29 ns; the worst three in the record unit's count_column_part_5); RTL of 34bc333, run 68: met in every mode and corner (worst register path +0.0135 ns, `wrap_count_5[2]` to `sum_fix_6[15]`; a scan lockup latch at 0.000 ns by time borrowing); run 66: -0.518 ns, 17 endpoints of the record unit's accumulate loop (func and mbist; TNS -5.377 ns), every other mode and corner met; run 67: -0.938 ns at its ECO's end; old RTL, run 61: met (worst register path +0.065 ns); run 63: +0.099 ns; run 59: +0.087 ns | run 74's stage reports; sign-off without drc on run 68; whole sign-off on run 66; timing group on runs 61, 63 and 59 | open on run 74; met on run 68, the RTL before bad6d49 |
| Routed hold and removal, every mode and corner | no negative slack | RTL of bad6d49, run 74: no sign-off run; the ECO's own figure -0.205 ns (fast); RTL of 34bc333, run 68: +0.0406 ns (fast corner); run 66: +0.0408 ns; old RTL, run 61: +0.0425 ns (an SRAM data input, fast corner); run 63: +0.026 ns; run 61 before the test-cell fix: -0.0011 ns; run 59: +0.0024 ns | run 74's stage reports; sign-off without drc on run 68; whole sign-off on run 66; timing group on runs 61 and 63 | open on run 74; met on run 68 |
| Overlay outputs, every mode | met | no overlay output fails (runs 25 to 63) | timing group on run 61 | met |
| Utilization (cells and SRAMs over core less keep-out) | 52% (+- 2) | mended RTL, run 68: 55.4% (cells 1,760,739 um2); run 66: 55.4% (cells 1,759,750 um2); run 67 (shared ties, taken out): 55.1%; old RTL, run 61: 53.3% | checks utilization on runs 68, 66 and 67, and on run 61 | open on the mended RTL: four layouts, best 55.1% |
| Clock insertion from the clk pad, routed | 3.5 ns | mended RTL, run 68: 3.130 ns; run 66: 3.131 ns (slow, sign-off's extraction); old RTL, run 61: 2.919 ns (run 59: 2.916) | checks clock_skew | met |
| Clock skew, SRAM pins included | 0.6 ns, slow (maximum RC) and fast | mended RTL, run 68: 0.572 ns slow, 0.305 ns fast (the closing rounds put the four early filter-bank registers behind two buffers each); run 66: 0.709 ns slow, 0.353 ns fast (four filter-bank registers at 2.421 ns, whose leaf lost seven loads to the ECO's capture delays; 0.578 ns without them); old RTL, run 64 (run 61's netlist), sign-off's extraction: 0.587 ns slow, 0.317 ns fast; run 61 with the kit's rules alone: 0.561, 0.338 | checks clock_skew on runs 68, 66 and 64 | met on run 68 |
| SRAM clock advance | at most 0.3 ns | runs 68 and 66: 0.112 ns at most; run 61: 0.136 ns | checks clock_skew | met |
| Clock pin slew, typical corner; port skew in capture and shift | 150 ps; 1.2 ns | run 61: both pass | timing group on run 61 | met |
| Hold buffers | under 10% of cell area | runs 68 and 66: 2.28%; run 61: 2.06% | checks hold_share | met |
| Scan chains | five, balanced within one flop | runs 68 and 66: five chains of 2,680 and 2,681, flushed in 2,881 shifts at 40 ns; run 61: 2,465 and 2,466 | checks scan_shift | met |
| Reset X check | no control output unknown after reset | runs 68, 66 and 61: 0 of 15 unknown | checks reset_xprop | met |
| Signal wires on Metal1 to Metal5 | nothing above Metal5 | run 68: 0 of 91,704 routed nets; run 66: 0 of 91,652; run 61: 0 of 85,089; 51 ports on bond pads | checks route_layers | met (sign-off item is a tool row) |
| Electrical (slew, capacitance, fanout) | every pin within limits | mended RTL, run 68: 37 of 37 (the closing rounds have no closing check of their own in every mode; sign-off's item is the judge); run 66: 37 of 37, the ECO's closing check 0 pins in 12 sessions (run 65: 76 pins, the tie across rec1 and one gate copy, both mended in 099734c); run 61: 37 of 37; the other machine's build of 8f2409c: 25 of 37 (one clock net at 12 loads) | sign-off without drc on run 68; whole sign-off on run 66; timing group on run 61 | met |
| Antenna | nothing over the ratio | runs 68, 66 and 61: pass | sign-off on run 68 (without drc); whole sign-off on runs 66 and 61 | met |
| Throughput, 2,048-pixel line | 2,080 cycles | `FIGURE line_cycles 2050` | bench of de27821 | met |
| Testbench | every run passes, under 40 s | 17 of 17 items with `burst_row_ends` in the last entry (about 0.5 s more); 45 s in the sign-off run on 1ab788a with two layout runs beside it; 39.3 and 42.7 s for the list run alone on bad6d49, the machine shared; 41 s in CI by hand on b78c3d1 | bench of 44bfd2a | every run passes; the 40 s is not met on a quiet machine either (41 s on b78c3d1) |
| Coverage | 90% of lines and branches | 99.05% lines, 97.84% branches | bench and RTL of 4b5b66d | met |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 17 of 20 (survivor 104, in the FIFO's run queue, caught since 6b7cf8a); 26 of 30, 16 of 20 on 4b5b66d | CI's sign-off run on 6c760f2 | met |
| Overlay path after lines ended early, FIFO overflow and pipeline reset | no value lost, 30 to 33 cycles, every line in its place, pins in slot timing; after a burst the backlog drains at the overlay's spare rate (specification 11.2) | bench tests backlog, overlay_reset, burst_latency, burst_framing and burst_recovery pass (backlog gone 73 lines after 107 one-pixel lines) | bench of 44bfd2a; `make check-bursts` | met |
| Rows after long bursts of lines ended early | every line in its own row, records with their ROW (specification 4.2, 8.4) | 700 one-pixel lines: records at their ROW (`burst_row_ends`); 12,000: one row per line (`burst_lost_lines`); 10,000, then full lines lost whole: each keeps its 64 values (`burst_lost_lengths`); unit bench: 1,000,000 lines keep place and length | bench of 44bfd2a on bad6d49; `make unit-fifo` | met; 4.2's stated limit for lost lines of several kinds stands |
| Labeler pixel buffer (specification 8.4) | no loss on legal images | bound of 27 entries under the conditions of 8.4; denser legal images can lose pixels, always reported; some images inside the conditions of 8.4 passed the bound in the virus trials (not traced) | `runs/label_buffer_search.rst`, `runs/power_virus.rst` | open |
| Power virus is the worst bench run | more power than every run, in total and in the labeler | run 61's netlist: 144.82 mW against 140.89 mW (`test=exhaust`), labeler 50.27 against 49.67 mW (run 59's the same to 0.01 mW); it misses pads and top, overlay, clock tree and SPI registers by 0.02 to 0.94 mW | `runs/power_virus.rst`, sections 3 and 10, bench of 65732a4 | met in total and labeler |
| Virus alias links per labelled row | near the bound of 8.4, 170 a row | 27 to 32 a row, mean 29.9 (every other run 7 at most); an image at 130 a row drew 113 mW | `runs/power_virus.rst` | open: links near the bound lower the labeler's power |
| Static IR per rail at 1.0 times virus power | 1.6% (19.2 mV) | run 68: VDD 11.6 mV (0.96%), VSS 9.89 mV, power passes (149.55 mW, the instances' sum); run 66: VDD 11.6 mV (0.96%), VSS 9.89 mV (0.82%), power passes (149.468 mW); run 61: 11.7 and 9.67 mV, 144.75 mW | sign-off ir item on run 68 (without drc), whole runs on runs 66 and 61 | met |
| Static IR per rail at 1.25 times virus power | 2% (24 mV) | run 68: VDD 14.18 mV, VSS 12.33 mV; run 66: VDD 14.17 mV (1.18%), VSS 12.32 mV (1.03%); run 61: 14.39 and 12.06 mV | `make ir` on runs 68, 66 and 61 (`runs/ir_1p25.rst`, section 10, for run 61) | met |
| IR at clock buffers and gates, 1.25 times | 18 mV | run 68: 14.13 mV (VDD), 12.33 mV (VSS); run 66: 14.13 mV (VDD, a tree buffer of the vertical region), 12.32 mV (VSS); run 61: 14.38 mV (buffer), 13.48 mV (gate) | checks clock_ir on runs 68, 66 and 61 | met |
| DC current density of the grid, 1.25 times virus power | at most the kit's limit on every layer and via | runs 68 and 66: VDD worst 0.364, VSS 0.347 (both Metal1 cell pins); run 61: VDD worst 0.325 (Metal1 cell pin), VSS 0.422 (Metal1 rail); rings 0.130, straps 0.094, SRAM straps 0.153, via arrays 0.124, SRAM pins 0.100 at most | `make em` in checks on runs 68, 66 and 61 (`runs/em.rst`, section 14, for run 61) | met |
| Supply pad currents, 1.25 times virus power | within the kit's limit | run 61: VDD pads 12.8 to 32.4 mA (136.2 mA in all), straps 0.043 and joint vias 0.025 of the limit at most | `make em` on run 61 | met |
| DRC and LVS | nothing found, pass | RTL of bad6d49, run 74: not run (detailed route 0 violations); RTL of 34bc333, run 68: lvs 25 of 25, drc not run; run 66: drc 3 of 3 (12,290 s; the 3.4 um Metal4 fill passes), lvs 25 of 25; run 61: lvs 25 of 25, drc one window under the Metal4 density minimum; run 59: drc 0 violations, lvs 25 of 25 | sign-off on run 68 (without drc); whole sign-off on runs 66, 61 and 59 | met on run 66; not run on run 74 |
| Full sign-off, four modes, three corners | SIGNOFF PASS | RTL of bad6d49, run 74: not run; RTL of 34bc333, run 68: SIGNOFF PARTIAL (drc, goals, faults and the four RTL checks not run), 22 passed, routing open on its tool row; run 66: SIGNOFF FAIL, 28 passed, slack failed (setup -0.518 ns), routing open on its tool row, drc passed; run 61: SIGNOFF FAIL, 28 passed, drc failed on M4Fil.h, routing open on its tool row; run 59: SIGNOFF OPEN, 29 passed, only the routing tool row open | sign-off without drc on run 68; whole sign-off on runs 66, 61 and 59 | open (no sign-off on run 74; tool row) |

### Sign-off runs on runs 27 to 63 and the mended RTL

| Run | Checks | Result |
|---|---|---|
| 68 (run 66's routed database through the closing rounds of aa93156) | `signoff run --only` every check but drc, goals, faults, bench, coverage, mutants and rtl (-j 8, 08:53 to 09:50), then `make ir` and `make checks` | SIGNOFF PARTIAL, 22 passed, routing open on its tool row; slack 84 of 84 (worst register path +0.0135 ns), hold +0.0406 ns, electrical 37 of 37, power, ir 11.6 / 9.89 mV, lvs 25 of 25; `make ir` 14.18 / 12.33 mV; checks 9 of 10 (clock_skew 0.572 / 0.305 ns; utilization 55.4% fails) |
| 66, second whole run (same database, tree at d3a12f8) | whole run with record, 04:48 to 08:14 on 27 December | SIGNOFF FAIL: 28 passed; slack failed (setup -0.518 ns, 17 endpoints of the accumulate loop, func and mbist, slow); routing open on its tool row; drc 3 of 3 (12,290 s), lvs 25 of 25, electrical 37 of 37, hold +0.0408 ns, power 149.468 mW; record in `runs/signoff.csv` |
| 66 (mended RTL: run 65's netlist, flow of 099734c) | whole run with record (from 01:00, stopped at 03:16 in drc), then `make ir` and `make checks` | no verdict (stopped in drc): 25 passed; slack failed (setup -0.518 ns, 17 endpoints of the accumulate loop, func and mbist, slow); drc had not finished when the run was stopped at 03:16, to land within the session; routing open on its tool row; lvs 25 of 25, electrical 37 of 37, hold +0.0408 ns, power passes, ir 11.6 / 9.89 mV, mutants and coverage pass; `make ir` 14.17 / 12.32 mV; checks 2 of 10 failed (clock_skew 0.709 ns, utilization 55.4%) |
| main aec9b7c, CI by hand on a clean clone | `.ci/run`: lock, design, bench, coverage, mutants, flow to placement, early sign-off, floorplan check | pass, 4 of 4 steps in 1,205 s: 17 of 17 (46 s in all, the machine loaded by run 66's sign-off), 99.05% / 97.84%, 26 of 30 and 17 of 20 |
| main 6c760f2, CI by hand on a clean clone | lock, design, bench, coverage, mutants | pass: 17 of 17 under 40 s, 99.05% / 97.84%, 26 of 30 and 17 of 20 |
| main 4b5b66d (RTL of 34bc333) | lock, design, bench, coverage, mutants | pass: 17 of 17, 99.05% / 97.84%, 26 of 30 and 16 of 20 |
| RTL of 1c4a10a with the bench of 6b7cf8a | design, bench | bench 16 of 17: the new entry fails in all four tests |
| 61 | whole run with `--release` (09:31 to 10:19) | SIGNOFF FAIL: 29 passed, record 18 of 18; drc failed on M4Fil.h (the same window; main rules only), routing failed on its tool row (the release bars allow nothing open) |
| 61 (clean checkout, flow of 1881f75, bench of 65732a4) | whole run with record (07:33 to 09:45) | SIGNOFF FAIL: 28 passed; drc failed on M4Fil.h (one 800 um window at 24.999% Metal4, limit 25%); routing open on its tool row; lvs 25 of 25, power 144.75 mW, ir 11.7 / 9.67 mV, hold +0.0425 ns; record written (16 figures) |
| 63 (clean checkout, the other machine's netlist, flow of 1881f75) | timing group and power, then `make ir` and `make checks` | timing group pass in full (setup +0.099 ns worst register path, hold +0.026 ns, electrical 37 of 37); power 144.73 mW; ir PASS; checks 0 of 10 failed (skew 0.552 / 0.330 ns, insertion 2.908 ns) |
| 61 | timing group and power, then `make ir` and `make checks` | timing group pass in full (setup +0.065 ns worst register path, hold +0.0425 ns, electrical 37 of 37); power 144.75 mW on the new virus window; ir PASS (14.39 / 12.06 mV at 1.25 times); checks 0 of 10 failed |
| 61, first ECO (test-mode cells at the old table) | timing group and power | slack failed: removal of rst_n into u_fall_reset stage2, capture and shift, fast corner, -0.0011 ns (two sd1 cells gave 0.164 ns where 0.20 was counted); every other item passed |
| 61 (`make eco-bad`) | ECO on a copy whose mode constraints cap fanout at 6 | the ECO failed as it must: FLW-0095, 41,400 pins over a limit, all fanout |
| Other machine (clean checkout of 8f2409c, flow of 93de962) | `make signoff` | SIGNOFF FAIL: electrical 25 of 37 (clock_split_24221289/X at 12 loads); the rest as run 59 |
| 60 (93de962, release 1.0) | whole run with `--release` | SIGNOFF FAIL: 30 passed, routing failed on its tool row (the release bars allow nothing open); drc ran the main rules only (591), as sign-off does at a release over 10,000 cells |
| 60 (clean checkout of 93de962, `make signoff`; run 59's database built again) | whole run, then `make ir` and `make checks` | SIGNOFF OPEN: 30 passed, routing open on its tool row; record 18 of 18; frozen, rebuilt and levels not applicable; ir PASS; checks 0 of 9 failed |
| 59 (run 53's routed database, ECO of 067cc7d) | whole run with record | SIGNOFF OPEN: 29 passed, routing open on its tool row; frozen, rebuilt, levels and record not applicable (record written); drc 0 violations, lvs 25 of 25, power 142.1 mW, ir 11.2 / 9.50 mV |
| 59 | timing group | pass in full: setup met (+0.087 ns worst register path), hold +0.0024 ns; electrical, parasitics, clocks, corners, sdc, constrained, exceptions |
| 58 (as 57, ECO setup margin 0.15 ns) | timing group | setup -0.026 ns (the same endpoint); skew 0.569 ns |
| 53 (RTL 1e58c46, flow f3decf3) | whole run with record | SIGNOFF OPEN: 29 passed, routing open on its tool row; frozen, rebuilt, levels and record not applicable (record written) |
| 57 (run 53's routed database, ECO with late clock sinks moved) | timing group | setup -0.019 ns (one endpoint, sum_fix_6[15], +0.024 ns on run 53); hold, electrical, parasitics, corners pass |
| 53 (RTL 1e58c46, flow f3decf3) | timing group | setup met (+0.024 ns worst register path), hold +0.0008 ns; electrical, parasitics, clocks, corners, sdc, constrained, exceptions pass |
| 52 (as 53 without the read fence, eight threads) | timing group | setup -0.065 ns (14 endpoints, rec1's reads); electrical fails (an SRAM address slew 2 ps and a BIST input 1.7 ps over); hold +0.003 ns |
| 55 (run 46's routed database, read capture delays chosen in the round) | timing group | setup -0.336 ns (accumulate loop only); electrical pass |
| 54 (run 46's routed database, read capture delays chosen before the round) | timing group | setup -0.336 ns (accumulate loop only); electrical fails (rec1's tied BIST pin 0.3896 ns at the fast corner) |
| 51 (run 46's routed database, ECO with clock repeaters) | timing group | setup -0.337 ns (15 endpoints), hold +0.046 ns; electrical, parasitics, clocks, corners, sdc, constrained, exceptions pass |
| 46 | routing (again, sign-off 1.6d) | open: the top_layer item still counts the 51 ports on the bond pads' TopMetal2 (tool row) |
| 46 | power and ir | pass: 140.21 mW on the virus window; VDD 11.4 mV, VSS 9.38 mV |
| 46 | antenna | pass |
| 46 | routing | open: the top_layer item again counts the 51 ports on the bond pads' TopMetal2 (tool row) |
| 46 (RTL 1e58c46, flow f45ec83: run 36's database and the ECO of d3e8ded) | timing group | setup -0.346 ns (39 endpoints, 4.728 ns); hold +0.047 ns; electrical, parasitics, clocks, corners, sdc, constrained, exceptions pass |
| 44 (RTL 1e58c46, flow 0301ce5, rec4 read fence) | timing group | setup -0.551 ns (70 endpoints, rec1's reads); hold +0.040 ns; electrical 33 of 37 (four tied SRAM pins at the fast corner) |
| 42 (RTL 33e3432, flow d5d0eb5) | timing group | setup -6.312 ns (scan paths between pixel buffer entries after 498 hold cells); electrical fails (entry gates up to 785 fF) |
| 36e (run 36's database, ECO of d3e8ded at six threads) | timing group | setup -0.346 ns; hold +0.047 ns; as run 46 |
| main 33e3432 | lock, design, bench, coverage, mutants | pass: 17 of 17, 99.01% / 97.85%, 26 of 30 and 16 of 20 (RTL taken out again by d06bdd0) |
| RTL with the accumulate adders in a kept module (not landed) | lock, design, bench, coverage, mutants | mutants fail: 25 of 30 (bar 85%), survivor in the count adder's carry into bit 23 |
| 38 (RTL 1e58c46, flow 837a905) | timing group | setup -0.583 ns (61 endpoints); hold +0.024 ns; electrical, parasitics, clocks, corners, sdc, constrained, exceptions pass |
| 36 (RTL 1e58c46, flow df20fa9) | timing group | setup -0.560 ns (53 endpoints); hold +0.019 ns; electrical, parasitics, clocks, corners, sdc, constrained, exceptions pass |
| 36 | power and ir | pass: 140.1 mW on the virus window; VDD 11.4 mV, VSS 9.37 mV |
| 36 | antenna | pass |
| 36 | routing | open: the top_layer item again counts the 51 ports on the bond pads' TopMetal2 (tool row) |
| main 1e58c46 (bench af163af) | lock, design, bench, coverage, mutants | pass |
| 35 (RTL a4bad88, flow 7a25af9) | timing group | setup -1.246 ns (80 endpoints); hold +0.012 ns; electrical 33 of 37 (two slews by 7 ps); parasitics, clocks, corners, sdc, constrained, exceptions pass |
| 35 | power and ir | pass: 138.8 mW on the virus window; VDD 10.6 mV, VSS 9.27 mV |
| 35 | antenna | pass |
| 35 | routing | open: the top_layer item again counts the 51 ports on the bond pads' TopMetal2 (tool row) |
| 31 (RTL a4bad88, flow 04bc6ac) | timing group | setup -1.179 ns (24 endpoints); hold +0.022 ns; parasitics, electrical, clocks, corners, sdc, constrained, exceptions pass |
| 31 | antenna group | pass |
| 31, first ECO (c7446b4) | timing group | parasitics failed: three trunk nets open after the ECO's routing (fixed by 04bc6ac) |
| 30 (trunk, RTL 47727d9) | timing group | setup -2.969 ns; clocks pass; parasitics failed on one open trunk net |
| 28 (RTL b4292e8, SRAM branches) | timing group | setup -0.184 ns; hold -0.120 ns (a detector input in the test modes); electrical fail (one SRAM address slew, fixed by 47727d9); port skew 1.451 ns |
| 27 (RTL b4292e8, flow 4b0aa48) | timing group | setup -0.241 ns; hold -0.219 ns (detector inputs in the test modes, left by the ECO for want of setup slack); clock pin slew passes |
| main 48a3307 (bench af163af) | lock, design, bench, coverage, mutants | pass |

### RTL freeze

RTL freeze was first declared at b4292e8 and is declared again at
a4bad88. The outline stays as set at the first freeze (die 3,369 by
3,369 um, specification 13.1). Each change since b4292e8 names its
reason, and each fault's bench run failed on the frozen RTL before the
fix (bench commit efe24f1):

| Commit | Change | Reason |
|---|---|---|
| 3d054ba | line-buffer and contrast checks wait for the first core reset | two line-buffer checks fired at 4 ns from all-ones and random starts |
| 2bf1664, 6643215 | previous-row heads retired while the row streams; lost pixels set STATUS.PIX_LOSS and count in PIXEL_DROP, rows keep their framing | design review F2 and F3; `test=exhaust` and `test=lines` failed on b4292e8 |
| b57a7f5 | record merges exact past 65,535 pixels | design review F5; `test=wrap` failed on b4292e8 |
| a4bad88 | W*AX^2 split into partial products, taken out a stage later | run 29: 3.3 ns setup miss at global route |
| 33e3432, d06bdd0 | pixel buffer read by five kept read pointer copies, buffer side with its own reset copy; taken out again | run 36: read_pointer to head_foreground -0.56 ns through a 3.8 ns buffer tree; through the flow the entries split over rows 2 and 3 (run 42) and fenced they did not route (run 43), so the RTL is 1e58c46's |
| 1e58c46 | op queue gate enables from the queue's own state (an entry also loads while its content is dead); row counter one cycle behind a registered row step, with the lists' parity kept at issue | run 35: -1.246 ns from the merge rule's op_valid to the queue's gate copies and -0.90 ns from free_head to op_row, both across rows 2 and 3; no cycle of latency added, bench, coverage and mutants unchanged |

Synthesis of a4bad88 gives 63,608 cells (59,120 at b4292e8); the F5 fix
adds about 4,200 to the record unit. The changed labeler specification
was reviewed against the requirements and the changed sections alone;
its findings L1 to L11 and their state are in `doc/design_review.rst`.

### What is closed

On the RTL of bad6d49: the two burst mends with their bench runs (each
fails on 674ea22), the FIFO unit bench's burst of 1,000,000 lines, the
rewritten burst recovery run (the backlog drains as specification 11.2
states), the specification text for the runs and the labeler's hold,
the record unit's products mapped apart in synthesis and the fence
sized for them (run 74 routed without overflow or violation), and
lock, design, bench, coverage and mutants in sign-off (on 1ab788a).
On the RTL of 34bc333: the four mends with their bench tests (each fails on
1c4a10a), the FIFO's unit bench, the clock skew check at sign-off's
extraction, the narrowed routing pending row, and the corrected
documents. On its best layout, run 68 (sign-off without drc, `make ir`
and `make checks`): setup and hold in every mode and corner, electrical,
power, IR, LVS and the project's checks but utilization (clock skew 0.572 ns, hold share, scan shift, reset X, clock-cell IR, routing layers, pinout, views, EM). On run 66 (whole sign-off, `make ir` and `make
checks`): drc (with the 3.4 um Metal4 fill), hold in every mode and corner, setup in every mode and corner
but the accumulate loop's func and mbist paths at the slow corner,
electrical, clocks, corners, parasitics, constraints, crossings,
equivalence, gate-level simulation, power, IR at 1.0 and 1.25 times and
at the clock cells, EM, antenna, grid, macros, routing but its tool
row, LVS, clock insertion, SRAM advance, hold share, scan shift,
reset X, routing layers, pinout and views. On the old RTL, as follows: the specification, interface
description and review table; the RTL with F2, F3 and F5 fixed, the reference model and the bench (every run
passes, coverage and both mutant draws above their bars); constraints
for the four modes; the flow from synthesis to GDS and hand-off views
(GDS, LEF, Liberty and SPEF per corner, netlist with and without
supplies, SDC per mode), each stage a script with a saved database,
content stamps and a logged sha256, with the clock trunk of
specification 13.4 and an ECO that checks its ruled nets and keeps every
net it loads within its limits; a synthesis that repeats; the project's
own checks, each seen to fail on its bad input (`make checks-bad`, and
`make eco-bad` for the ECO's closing check); the pinout table and its
check, the integration notes (`doc/integration.rst`), the monitor's
view, the IR stage at 1.25 times virus power with maps
(`runs/ir_1p25.rst`), the grid's current density at 1.25 times
(`make em`, `runs/em.rst`), the power flow and a virus that draws more
than every other bench run in total and in the labeler
(`runs/power_virus.rst`). On run 61, and on run 63 built from the other
machine's netlist: setup and hold in every mode and corner, clocks,
electrical, power, clock insertion, skew and SRAM advance, utilization,
hold share, routing layers, scan shift, reset X, pinout, views, IR at
1.25 times and at the clock cells, and EM.

### What is open

- No sign-off item has run on run 74, the layout of the RTL on main
  (bad6d49), so that RTL is not signed off; its layout figures are the
  flow's own (State). The whole sign-off on it (about 3.5 h) and `make
  ir` and `make checks` are the next step. Run 68, the best layout of
  the RTL before bad6d49, had no whole sign-off either (drc, goals,
  faults and the record were not run on it); the whole run on run 66
  failed on setup (-0.518 ns), which run 68 met (+0.0135 ns).
- The closing rounds (`flow/close.tcl`) judge their edits in a session
  whose new nets are not yet extracted, so it reads each new clock
  buffer at about 0.098 ns where it takes 0.145 to 0.159 ns routed; the
  script counts each cell as at least 0.17 ns of clock, 0.17 ns of
  setup and 0.09 ns of hold instead. They have no closing electrical
  check in every mode of their own, as the ECO has; sign-off's
  electrical item passed on run 68. `flow/close.tcl` repeats the ECO's
  session set-up and its lock, legalise and reroute block
  (`duplicates`); moving those into one file sourced by both would
  change the ECO stage's stamp and rerun it, and was left.
- Utilization is 55.4% on runs 66 and 68 against 52% (+- 2); run 67's shared
  ties gave 55.1%, and are out again with its layout. Run 74 was not
  measured; its placement estimate is 51.0% (run 68: 50.5%), and its
  detector interface is 136,588 um2 at synthesis with 45-bit entries,
  against 117,859 um2 with 37-bit ones (run 65's report) and 49,843
  before the mends, so it is expected to end higher than 55.4%. The
  die goal (11,350,161 um2) does not let the die grow. What would take the area back, neither tried: smaller leaf
  buffers in the clock tree (3,461 sg13g2_buf_16, 157,000 um2 on run
  65, every tree level the same size), and a FIFO entry that carries a
  run or a pixel in fewer bits (a specification change).
- Clock skew: run 66 read 0.709 ns at the slow corner against 0.6
  (four filter-bank registers left early when the ECO gave seven other
  loads of their leaf capture delays; the ECO does not measure the
  earliest sink again after its capture delays, and that is not mended
  in the ECO). Run 68's closing rounds put those registers behind two
  buffers each, and the check reads 0.572 ns slow and 0.305 ns fast.
- Lost lines of several kinds in one burst: once four runs wait, a lost
  line that cannot join the newest takes its length (specification 4.2
  states when). Lost lines of two lengths in alternation reach it (400
  one-pixel lines, then ten pairs of a full and a one-pixel line: row
  419 carries 64 values where one was sent); no bench run holds this
  case. A lost line that finds four runs waiting and the newest full
  (65,536 segments) is not kept, which lines of one kind reach only with
  more than 262,144 of them waiting at once; the unit bench's burst of
  1,000,000 one-pixel lines does not reach it.
- Coverage leaves one branch of the FIFO's run queue (a run of 65,536
  segments) unreached.

- Setup keeps +0.065 ns on run 61's worst register path (an SRAM read of
  rec1 into the record unit's read register); hold keeps +0.0425 ns (an
  SRAM data input at the fast corner). Both met with the same flow on
  run 63.
- The power virus makes 27 to 32 alias links a labelled row, not the
  170 that specification 8.4 allows a row over a long window. Images
  near that bound drew less power (130 links a row: 113 mW) because a
  separate ridge gives the record unit as much work as a link and holds
  a label for one row instead of three. The virus leads `test=exhaust`
  by 2.8% in total and 1.2% in the labeler on run 59's netlist, and
  misses pads and top (0.93 mW), the clock tree (0.42 mW), the overlay
  (0.04 mW) and the SPI registers (0.02 mW); the reasons for those four
  were not measured. The per-run table was made on run 59's netlist
  and repeated on run 61's with the same result (144.82 against 140.89
  mW, labeler 50.27 against 49.67 mW; `runs/power_virus.rst`, section
  10).
- Denser comb images, with runs and label-line events three or more
  columns apart and no resolution over two reads, passed the pixel
  buffer's bound of 27 entries in the virus trials (28 entries,
  `runs/power_virus.rst`). That contradicts the bound of 8.4, and the
  stall was not traced in the RTL. No bench run holds such an image.
- Legal images that 8.4 lists can still overflow the labeler's buffer
  (reported, never silent).
- Run 61 fails sign-off's drc on one rule: M4Fil.h, Metal4 coverage of
  24.999% in the 800 um window from (800, 2000) to (1600, 2800), over
  channel A and the west SRAMs of row 1, against 25%. The fill's margin
  rested on the routing, as run 59 passed with the same fill. The fill
  now uses 3.4 um Metal4 squares (6522955), and sign-off's drc passed
  on run 66's GDS with them (whole run of 27 December, 3 of 3).
- Sign-off's routing top_layer item counts the bond pads' TopMetal2
  openings as signal routing (tool row; `checks/route_layers.tcl`
  stands in).
- A rebuild on another machine after the fix was not run. On this
  machine every synthesis since the fix gave one netlist, and the other
  machine's netlist gave that machine's routes here, so a clean checkout
  of 1881f75 or later is expected to give run 61 on another machine of
  this kind; that is shown for this machine only (`runs/rebuild.rst`,
  section 6).
- Release 1.0 is commit 93de962, and it is not signed off; on another
  machine its clean checkout fails sign-off's electrical item (one
  clock net at 12 loads). Release 1.1 is not made: no layout of the mended RTL has passed a whole sign-off (run 66 fails on setup; run 68, which meets it, has had no whole run). `signoff run --release -j 6` on run 61's tree (09:31 to 10:19) ended
  SIGNOFF FAIL: 29 passed, record 18 of 18, drc failed on the same
  window (main rules only, as for a release over 10,000 cells) and
  routing on its tool row, which the release bars do not allow open.
- EM limits are the kit's for 105 C; timing is signed off at 125 C, for
  which the kit gives no limit (`runs/em.rst`). Signal and clock nets
  are not judged for current (no RMS limit in the kit); the clock
  trunk's average current is estimated at 0.082 of the DC limit at most
  (run 59).

Known weaknesses, from probes, checks and reading:

- No bench run makes an accumulator's count carry past bit 22: that
  needs a row group whose absorbed records hold 8.4 million pixels or
  more (128 records near 65,535 pixels each), a frame of about 5,000
  full lines. The mutant draw on an RTL with the accumulate adders in a
  module of their own found it (mutant 9 of that draw, the count
  adder's carry into bit 23 stuck at 0); the draw on the landed RTL
  (1e58c46), where the same logic is a function, did not pick it. The
  prefix sums are now kept apart in synthesis only, so the RTL and its
  draw are unchanged, but the gap in the bench stands.
- Synthesis finds the prefix sums by the source lines of the function
  `fast_sum` in `rtl/bfd_label_records.sv`; it stops with an error if
  the function is gone or fewer than 1,000 of its cells are found (seen
  to stop with a wrong function name). Sums written elsewhere are
  mapped with the rest of their module.
- The ECO reads clock arrivals in a session with three corners loaded,
  where run 55's skew read 0.04 ns and run 57's 0.06 ns wider than the
  skew check reads it; the read capture delays and the late-sink moves
  use those arrivals (room 0.12 ns and none). Run 61 has 42 capture
  registers on delay cells of their own and 11 sinks moved up the tree
  (run 59: 39 and 11): useful skew that the skew check counts, made by
  an ECO on the routed database rather than by the tree builder. Four
  more late sinks (contrast's `start_word`) stay, since their upper net
  is full; they are within 0.001 to 0.003 ns of the ECO's limit, and
  the skew check reads 0.561 ns against 0.6.
- The synthesis of a unit whose RTL did not change still changes when
  another unit's RTL does: with the mended FIFO, the record unit (237,090
  against 237,329 um2), the filter bank (5,001 against 4,968 cells), the
  contrast unit and the scorer all map to other cells (run 64 against
  run 65's reports), so each RTL change draws the critical paths anew;
  the record unit's accumulate loop went from met to -0.518 ns that way,
  and with bad6d49 its products became ripple chains 35 gates deep
  (-4.56 ns after the tree, run 69). The cause was not traced further
  than Yosys's generated names, which set the mapper's order and move
  with the whole design. The products and the sums after them are now
  mapped apart, found as the input cones of seven named registers
  (`flow/synth.tcl`, `runs/burst_mend.rst`, section 3); synthesis stops
  with an error if a cone has fewer than 40 cells (seen to stop on a
  register name that matched no wire). Other units' paths
  are still drawn anew by each change.
- The ECO judges its skew room from the earliest register clock before
  its capture delays, and does not read it again after them: on run 66
  a leaf that lost seven loads to capture delays clocked its other four
  0.094 ns earlier, and the skew check read 0.709 ns.
- The ECO's capacitance and slew estimate for an edit is coarse (pin
  capacitance and 0.2 fF/um of wire, slew grown in proportion); its
  closing check on the extracted database is what holds the limits.

- The op queue of 1e58c46 loads an entry while its content is dead.
  That it holds the same operations as before rests on the argument in
  the RTL comment and the commit, and on the bench (12 runs) and both
  mutant draws passing; no formal equivalence check against a4bad88's
  queue was run.
- Some legal images still make the labeler lose pixels: foreground
  denser than one run or label-line event in three columns (ridges two
  columns apart, a checkerboard in long lines), resolutions of three or
  four union reads in a row of busy slots, short lines with many busy
  slots, and pixels at one a clk cycle. Specification 8.4 gives the
  conditions of its 27-entry bound and lists these images. A loss sets
  STATUS.PIX_LOSS, is counted in PIXEL_DROP and keeps the row framing;
  the probe figures are in `runs/label_buffer_search.rst`. The image of
  design review F2 no longer loses pixels (buffer peak 1 entry, 32
  before) but still runs out of labels (L8). `test=exhaust` holds that
  image and failed on the frozen RTL.
- Bursts of one-pixel lines ended early still overflow the same buffer;
  the loss is now reported (F3). `test=lines` holds six bursts of 35
  such lines at THRESHOLD 64, which failed on the frozen RTL; with the
  new labeler they lose 76 pixels with STATUS.PIX_LOSS set, and the run
  checks the bit (sticky, write 1 to clear, irq, cleared when RUN goes
  to 1) and an exact image after the restart. A further burst of 100
  paced one-pixel lines (ridges two rows high, then background) is lost
  line by line once the buffer is full, so that up to 17 row ends wait
  for an entry at once (32 lines lost, probe on the RTL of 44937aa).
  Only background is lost there, and the records of the ridges after the
  burst are compared exactly with the model, so a lost or extra row end
  shows in their ROW field. The bench cannot see the count of owed row
  ends, and fails only when fewer than 8 lines are lost, so a change of
  the labeler's timing can bring the peak below 8 unnoticed. The six
  bursts of 35 lose foreground, so their records may still differ from
  the model. The earlier bursts of 33 lines at THRESHOLD 255 also accept
  a loss with PIX_LOSS set.
- `test=wrap` holds a band whose count wraps 32 rows below its anchor
  (model Q 165, frozen core 255) and a tilted band of Q 225, and checks
  that Q moves when any one of SX, SY, SXX, SYY and SXY moves by a
  sixteenth (F5). The two bands need 131,072 pixels at the detector
  rate, so the run takes about a quarter of the bench's time.
- Four of the drawn mutants survive (mutants check on a63cc58): 8
  (LABEL_MISS saturation needs at least 196,608 pixel times, about 20 s
  of simulation on the best image found, beyond the bench's 40 s with
  the other runs), 19 (rec3's BIST fail bit needs a failing macro, which
  the bench cannot plant from the pins), 24 and 25 (no pin changes under
  the specified inputs and resets). Mutant 1 (bit 3 of the labeler's
  count of owed row ends) is caught by the owed row-end burst of
  `test=lines`, which owes 17 at most; `test=burst_row_ends` brings the
  count to 32, where the window is held back. Mutant 14 (labeler forward address) is now caught by a
  directed section of `test=staircase`, arches under one bar, as well as
  by the random seeds 39 and 47; the union-table bypass fires only twice
  in that section, so a change of the labeler's timing can move it off.
- The random runs check a record-queue overflow against QUEUE_DROP and
  QUEUE_OVF instead of failing on it. Seeds 62 and 89 overflow the queue
  and pass; seeds 39 and 47 do not overflow it, so the committed runs do
  not exercise that check.
- Records whose pixel count wraps past 65,535 now follow specification
  8.6 in every field (design review F5, fixed in b57a7f5); `test=wrap`
  failed on the frozen RTL and passes. The record pipeline's unit bench
  (`make unit-records`, seeds 1 to 4) compares 354 to 383 closings a
  seed, 6 or 7 of them past 65,535 pixels, with the formulas; the RTL
  before the fix fails it. One case still differs: a record merged
  earlier in the same row and already past 65,535 pixels, then moved
  into an older anchor. The formulas take its N at 16 bits, so their
  result depends on the order of merges there, while the core carries
  the exact sum (`make unit-records-order`, a listed miss). Matching the
  formulas in every order would need a reduction at each anchor move
  inside the one-cycle accumulate loop; no such design was built.
- The mutant 5 catch in `test=staircase` rests on the 32-entry pixel
  buffer overflowing under the mutant; the unmutated RTL peaks at two
  entries.
- The placement fence is made after global placement, because the
  global placer diverges with a region (GPL-0305, it counts the whole
  core's unusable sites into the region), and legalized without cell
  padding, because the legalizer faults in its padding check with
  groups. Inside the box the fenced cells keep global placement's order
  along each axis but are spread evenly; no placer optimizes them there.
- Timing-driven global placement stops on an OpenROAD assertion
  (`runs/placement_crash.rst`), so placement is wirelength-driven and
  repaired afterwards.
- The analog pad's arcs are the same flat model in every corner file of
  the kit, so the constraints derate the pads by 10%.
- The hold relief judges the capture and shift modes from the ECO's
  test-mode sessions (pins within 1.5 ns); the relief of the
  global-route stage still judges the flow's constraints only, and the
  ECO's test-mode repair catches what it leaves.
- The global-route stamps of runs 24f and 28 were renewed by hand after
  changes to `flow/hold_relief.tcl` that act only in the ECO (run
  records).
- The trunk's ruled nets are routed afresh in the ECO because the
  router's neighbour rip-up left them open (runs 30 and 31); the ECO
  reports any ruled net still open, and runs 31 and 35 had none.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bfd_chip` is the top |
| `model/` | reference model (package `bfd_model_pkg`) |
| `tb/` | self-checking chip testbench, written from the specification |
| `sdc/` | constraints by clock and interface, one file per mode and one for the flow |
| `flow/` | Yosys, OpenROAD and klayout scripts, one per stage, the floorplan check and the make files |
| `checks/` | the project's own checks: scan shift, four-state reset, clock skew, hold share, utilization, clock-cell IR, routing layers, pinout, hand-off views (the EM check is `flow/em.py`) |
| `views/` | abstract of the process monitor `bfd_pmon` (LEF, Liberty, model) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes, pinout (generated) |
| `runs/` | run table, run records and the layout picture |
| `tests/` | inputs written for the project's checks (`cases/`) and planted faults (`faults/`) |

## Tools

The project needs the machine's tools: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog (the four-state reset check),
klayout's Python module (`$PYTHON_EXE`, for the GDS), make, and the installed sign-off command `signoff`,
which is the project's sign-off. Only its verdict SIGNOFF PASS counts as
signed off. The IHP SG13G2 kit is read from `$PDK_ROOT` and the
OpenROAD platform files from `$FLOW_HOME`.

## Commands

Build directory: `build/` (make it a link to a folder under
`/var/cache` by hand if you like; it is not committed).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks `lock,design,bench,coverage,mutants`, `make check-bursts` and `make unit-fifo`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make synth`, `make floorplan`, `make pdn`, `make place` | flow stages; each saves a database under `build/flow/`, logs its sha256 in `build/flow/fingerprints.txt` and is redone only when the content of its inputs changes; `NUM_THREADS` (6) sets the threads, `ROUTE_THREADS` those of global route, detailed route and the ECO |
| `make stitch`, `make cts`, `make repair`, `make grt`, `make route`, `make eco`, `make close`, `make final` | the stages after placement, up to `build/flow/6_final.odb`; `make close` runs the two closing rounds of `flow/close.tcl` on the ECO's routed and extracted database (late launch and capture clocks, early clock sinks, slow edges, sizing; each round routed and extracted again) |
| `make gds`, `make views` | the GDS with seal ring and fill, and the hand-off views in `build/views/` (GDS, LEF, Liberty and SPEF for each corner, netlist with and without supplies, constraints for each mode) |
| `make pinout` | writes `doc/pinout.rst` from the final database; set `PINOUT_SOURCE` to name its run |
| `make signoff` | rebuilds everything, runs `signoff run signoff/bfd_chip.toml` (all groups), `make ir` and `make checks` |
| `make ir` | static drop of VDD and VSS at 1.25 times the virus power from sign-off's instance power, with reports, maps and segment currents in `build/ir/` |
| `make em` | DC current density of every supply segment and via array of VDD and VSS against the kit's limits, from the IR stage's currents (`build/em/em.rpt`) |
| `make checks`, `make checks-bad` | the project's own checks, and each of them failing on its bad input |
| `make eco-bad` | the ECO on the routed database in a copy whose mode constraints cap fanout at 6; passes only if the ECO fails on fanout |
| `make check-floorplan-bad` | shows that the floorplan check fails on damaged databases |
| `make units` | the unit benches: the record merge pipeline (`unit-records`) and the detector FIFO's framing through overflow (`unit-fifo`) |
| `make check-bursts` | the chip bench's runs too long for the sign-off list: `burst_recovery` (107 one-pixel lines, drain at the overlay's spare rate), `burst_lost_lines` (12,000 one-pixel lines) and `burst_lost_lengths` (10,000, then full lines lost whole); `make check-burst_recovery` runs the first alone |

`make ci` is what `.ci/run` calls.
