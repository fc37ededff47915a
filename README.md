# banchory-bfd

banchory-bfd is a bone-fragment detector for inline X-ray poultry
inspection, built as one full chip, `bfd_chip`, in IHP SG13G2. It takes
12-bit pixels from a line-scan X-ray detector, finds thin bright ridges
with a steerable second-derivative filter, labels connected ridge pixels,
scores closed components for elongation and queues a 64-bit record for
each candidate. A controller reads records over SPI and receives an 8-bit
ridge strength per pixel on a DDR overlay port. The core runs at 120 MHz
with 14 SRAM macros inside a ring of 72 pads and the monitor of the
previous part.

![routed chip](runs/bfd_chip_routed.png)

The picture is the routed chip of run 18 (`runs/routed_chip_2.rst`): pad
ring, SRAM rows with their pins facing the logic channels, the monitor
keep-out in the south-west corner, and the routing (Metal3 and Metal5
horizontal in red, Metal2 and Metal4 vertical in green). The congestion
of the vertical channel after run 14's global route is in
`runs/vertical_channel_congestion.png`.

## State

The design is **not signed off**. The RTL is frozen (section "RTL
freeze" below). The flow runs as scripts from RTL to a routed, filled
and sealed GDS with its hand-off views. Run 18 (`runs/routed_chip_2.rst`)
routed the whole chip with no router or antenna violation and took it
through the ECO stage, which now finishes clean (0 router and 0 antenna
violations after its round). Sign-off on run 18 (timing and layout
groups, no decks) passes placement, macros, grid, routing rules,
antenna, power, static IR, equivalence, structure, corners,
parasitics, sdc, constrained and exceptions; functional hold and the
overlay outputs in `func` now meet at every corner. Open on run 18:
setup -1.525 ns (slow corner, labeler run builder), the overlay outputs
in `capture` and `shift` (-0.949 ns), removal on `rst_n` in the test
modes (-0.214 ns), three scan-data hold misses in the test modes (-0.114
ns), clock pin slew (712 ps against 150), four electrical pins, the
clock tree's routed skew, and the routing layer item (a tool row). The
whole `signoff run --record` on run 17's GDS ended (5 hours; SIGNOFF
FAIL, 22 passed, rtl, faults and record failing only on stale pending
rows, now removed; drc 7 rules, all in the power grid's pad straps and
the Metal2/Metal3 fill); `runs/signoff.csv` is its record. The
power-grid and fill fixes for the DRC items (f6d58c2) were shown clean
on cropped windows only, and no full-chip run has used the new grid
yet. Every miss stands in `signoff/pending`. The figures below come
from the runs and commits named; the README was last brought up to date
at the commit that records run 18.

The following table gives the targets against the measured results.
Each figure names its run (`runs/runs.rst`) or the check and the commit
that gave it.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Size at first synthesis | about 32,000 cells (4 to 8 orientations) | 54,050 cells at 4 orientations; 59,120 after pipelining | runs 2 and 15 | off by 85% (pipelining added 5,070), estimate corrected |
| Sign-off size limit | at most 96,000 cells, buffers and ties aside | 58,649 cells | `signoff --only size`, run 14 (885cd61) | met |
| Placed setup WNS, slow corner, OCV and uncertainty | -0.42 ns or better | register paths (clk group) -0.170 ns; overlay outputs against the forwarded clock -1.78 ns with ideal clocks | run 15, b4292e8 | register paths met; overlay outputs open |
| Overlay outputs, slow corner alone | met | func: met at every corner (ECO delay cells, +0.911 ns setup slow, +1.344 ns hold in the stage's one-corner sessions); capture and shift: -0.949 ns (sign-off) | run 18, 8fbe924 | open in the test modes |
| Routed timing, every mode and corner | no negative slack | run 18: setup -1.525 ns (slow; 120 endpoints), func hold met, test-mode hold -0.114 ns (3 endpoints), removal -0.214 ns (rst_n, test modes); run 17: -2.555, hold -0.575 (slow), -0.515 (fast) | sign-off on runs 17 and 18 | open |
| Utilization (cells and SRAMs over core less keep-out) | 52% | 53.0% (run 18), 52.2% (run 16) | final databases, checks utilization | met (within 2) |
| Clock insertion and skew, SRAM pins included | 3.5 ns, 0.6 ns | run 18: 3.587 ns, 0.583 ns after the tree (placement parasitics), 4.022 ns, 1.151 ns routed and extracted; run 17: 3.981, 1.159 | runs 17 and 18, checks clock_skew | open |
| SRAM clock advance | at most 0.3 ns | run 18: 0.542 ns routed (rec0); run 17: 0.436 ns | runs 17 and 18, checks clock_skew | open |
| Hold buffers | under 10% of cell area | 4.19% (run 18 final), 3.88% (run 16) | checks hold_share | met |
| Hold after repair, shift and capture SDCs | no violation | +0.100 ns in both | run 14 | met |
| Scan chains | five, balanced within one flop | five chains flushed on the final netlist, 2,585 shifts at 40 ns | run 16 final, checks scan_shift | met |
| Reset X check | no control output unknown after reset | 0 of 15 unknown | run 16, checks reset_xprop | met |
| Vertical channel, rows 2 and 3 | no overflow | zero overflow (global route of runs 16 and 17) | runs 16, 17 | met |
| Detailed route and ECO | no violation | 0 router violations, 0 antenna violations after detailed route and after the ECO round | runs 16 to 18 | met |
| Signal wires on Metal1 to Metal5 | nothing above Metal5 | 0 nets; 51 ports on bond pads | runs 16 and 18 final, checks route_layers | met (sign-off item is a tool row) |
| Throughput, 2,048-pixel line | 2,080 cycles | `FIGURE line_cycles 2050` | bench, b4292e8 | met |
| Overlay latency | N to N+3 cycles, N+3 at most 48 (N = 30) | 30.50 to 32.10 cycles in the workload | bench, b4292e8 | met in the runs |
| Testbench | every run passes, under 40 s | 11 of 11 runs, 16 of 16 items; 24.6 s of CPU on an idle machine (was 28.7 s) | bench of bbe80d5 | met |
| Coverage | 90% of lines and branches | 98.8% lines, 97.1% branches | 155d26c with the bench of bbe80d5 | met |
| Mutants | 26 of 30, and 14 of 20 in control | 24 of 30, 15 of 20 | sign-off on run 16, bbe80d5 | all-modules draw open |
| Early sign-off on the placed database, four modes | nothing failed | sdc 44/44, constrained 33/33, exceptions 2/2 | CI, b4292e8 | met |
| Crossings, macros, placement | pass | 17/17, 19/19, 3/3 | sign-off on run 14's repaired database | met |
| Full sign-off, four modes, three corners | SIGNOFF PASS | run whole on run 17's GDS (879e753's bench and configuration) and on run 16's; timing and layout groups on run 18: open items above and in `signoff/pending` | runs 16 to 18 | open |
| Static IR per rail at 1.0 times virus power | 1.6% (19.2 mV) | run 18: VDD 0.82% (9.84 mV), VSS 0.72% (8.65 mV); run 16: 0.86%, 0.73% | sign-off on runs 16 and 18 | met |
| IR at clock buffers and gates | 14.4 mV | run 18: 9.84 mV (VDD), 8.65 mV (VSS) at 4,326 clock cells | run 18, checks clock_ir | met |
| LVS, power grid, antenna, gate simulation, equivalence | pass | pass | sign-off on run 16 | met |

### RTL freeze

RTL freeze is declared at commit b4292e8, which holds the pipelined
units and the SPI frame clear in the test modes (e6c0a35, found by the
scan shift check). From here on,
each RTL change names the report, review or failing test that calls for
it. The outline was set from the measured cell area of run 14 (after
scan stitching, clock tree and hold repair, without fill): 1,528,750 um2
of cells and 2,043,099 um2 of SRAMs at 52% give a core of 2,658.24 by
2,657.34 um and a die of 3,369 by 3,369 um (11,350,161 um2), in
specification 13.1 and `flow/floorplan.tcl`. Run 14 itself was placed
on the earlier 2.47 mm core.

### What is closed

The specification, the interface description and the review table; the
full RTL with all 14 SRAMs at their planned sizes, pipelined, with
register paths within the placement bar; the reference model; the bench
(every run passes, coverage above its bar); the constraints for the four
modes and the flow; the flow stages from synthesis through detailed
route, ECO, final database, GDS and hand-off views, each a script with a
saved database and content stamps; the project's
own checks, each seen to fail on its bad input (`make checks-bad`);
`signoff run --early` and the floorplan check in CI.

### What is open

- Setup on the routed chip: -1.525 ns at the slow corner in run 18
  (120 endpoints, 83.5 ns in all), in the labeler's run builder (read
  pointer to head_pixel_first), a path that carries three hold cells
  of the repair stage. Run 17's worst, the record translate products
  (-2.555 ns), came from nets of 450 to 730 um on single-strength cells;
  run 18 buffers long wires at global route and that path no longer
  leads. The run builder is split across rows 2 and 3 by placement; a
  placement region that keeps it in channel B has been tried at global
  placement only (`runs/routed_chip_2.rst`).
- Test modes: the overlay outputs miss by 0.949 ns in `capture` and
  `shift` (the ECO's delay cells sit behind the test_mode mux on the
  functional path only), removal on `rst_n` to the reset synchronizers
  misses by up to 0.214 ns, and three scan-data hold paths from
  `scan_in[0]` by 0.114 ns.
- Clock tree: clock pin slew up to 712 ps at the typical corner (190
  pins, from 254 in run 17); routed insertion 4.022 ns and skew 1.151
  ns against 3.5 and 0.6, SRAM advance 0.542 ns against 0.3. The tree
  meets skew with placement parasitics; routed wires round the SRAM
  rows and leaves whose registers spread along the vertical channel
  make the rest.
- Electrical: four pins at the slow corner (rec4 B_ADDR[1] slew 0.70 ns
  against 0.60, cs0 A_DOUT load 75 fF against 64, one translate pin
  2.555 ns against 2.507).
- Sign-off's routing top_layer item counts the bond pads' TopMetal2
  openings as signal routing (tool row, seen again with sign-off 1.6d;
  `checks/route_layers.tcl` stands in). The RTL proof (`rtl`), which
  reported 1,773 differing registers in the whole run on run 16, passes
  in the whole run on run 17 and alone on run 16's database (all its
  items; 50 of 39,685 compare points rest on 20,000 random cycles rather
  than a proof, in the filter bank's gyy_s2). The failing run 16 verdict
  is taken to come from the check's fixed 30-minute search on a loaded
  machine; that was not reproduced.
- DRC: the decks that finished on run 16's GDS found 1,272 items. Pad.fR
  (934) lies between the kit's bond pad and its own I/O cell. TV2.a and
  TV2.b (302) and Slt.c (12) are fixed in the power grid, and M2Fil.h,
  M3Fil.h and M2.j (24) in the fill (f6d58c2), each shown clean by the
  kit's decks on cropped windows; no full-chip GDS with the new grid has
  been checked. The whole run's decks on run 17's GDS found the same
rules (TV2.a 95, TV2.b 126, Slt.c 12, M2Fil.h 18, M3Fil.h 6, M2.j 1).
- The mutants' all-modules draw: 24 of 30 against 26. The six survivors
  and why no short test reaches them are in `signoff/pending`.

Known weaknesses, from probes, checks and reading:

- A legal image makes the labeler lose pixels: 520 vertical ridges three
  columns apart in rows that go dense, dense, sparse, dense, at 1,600
  pixels a line. At the end of the sparse row the merge side walks
  about 1,000 cycles through untouched heads of the dense row, and the
  32-entry pixel buffer fills while the next dense row streams in;
  LABEL_MISS then reads 0x235 where the model gives 0x2E1. Specification
  8.4 is not met for this image. No bench run holds this case, since
  every run must pass for the mutants to be judged; the case is
  described here and in `doc/design_review.rst` (F2). The fix is to
  retire previous-row heads left of the run builder's column while the
  row streams.
- Bursts of 35 one-pixel lines ended early at THRESHOLD 64 overflow the
  same buffer, with no status bit (F3).
- The bench cannot reach six of the drawn mutants (see `signoff/pending`).
  The random runs use seeds 39 and 47, which catch mutant 14 (labeler
  forward address) by their images; no directed test covers that
  bypass. Some random images overflow the record queue, which the random
  run treats as an error though the chip may do so legally.
- Two assertions in `bfd_line_buffer.sv` fire at time 4 ns
  when registers start at all ones or random values (bench on RTL only).
- Timing-driven global placement stops on an OpenROAD assertion
  (`runs/placement_crash.rst`), so placement is wirelength-driven and
  repaired afterwards.
- The analog pad has only the kit's dummy Liberty, so the constraints
  derate the pads by 10%.
- The whole sign-off run's rtl verdict depended on the machine's load
  once (above).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bfd_chip` is the top |
| `model/` | reference model (package `bfd_model_pkg`) |
| `tb/` | self-checking chip testbench, written from the specification |
| `sdc/` | constraints by clock and interface, one file per mode and one for the flow |
| `flow/` | Yosys, OpenROAD and klayout scripts, one per stage, the floorplan check and the make files |
| `checks/` | the project's own checks: scan shift, four-state reset, clock skew, hold share, utilization, clock-cell IR |
| `views/` | abstract of the process monitor `bfd_pmon` (LEF, Liberty, model) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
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
| `make ci` | the test command: sign-off checks `lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make synth`, `make floorplan`, `make pdn`, `make place` | flow stages; each saves a database under `build/flow/` and is redone only when the content of its inputs changes |
| `make stitch`, `make cts`, `make repair`, `make grt`, `make route`, `make eco`, `make final` | the stages after placement, up to `build/flow/6_final.odb` |
| `make gds`, `make views` | the GDS with seal ring and fill, and the hand-off views in `build/views/` |
| `make signoff` | rebuilds everything, runs `signoff run signoff/bfd_chip.toml` (all groups) and `make checks` |
| `make checks`, `make checks-bad` | the project's own checks, and each of them failing on its bad input |
| `make check-floorplan-bad` | shows that the floorplan check fails on damaged databases |

`make ci` is what `.ci/run` calls.
