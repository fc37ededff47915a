# ============================================================================
# place.tcl : global placement, repair and detailed placement
# ============================================================================

source flow/tech.tcl
source flow/fence.tcl
read_db $build_dir/2_3_pdn.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Metal1 carries the rails and the cells' own pins; signals route on Metal2
# to Metal5, and nothing of theirs goes above Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# A target density of 0.6 keeps each unit's cells near the SRAMs that it
# reads instead of spreading them over every channel. Timing-driven mode is
# off by default (PLACE_TIMING=0): on the full netlist its rebuffering step
# stops on an assertion in the timer's required-time search (signal 6 in
# Rebuffer::fullyRebuffer), at four and at eight threads, so timing is
# repaired after placement instead.
set place_density 0.60
set cell_padding  1
set timing_mode   [expr {$::env(PLACE_TIMING) ? "-timing_driven" : ""}]

global_placement {*}$timing_mode -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding

# ----------------------------------------------------------------------------
# Shared tie cells
# ----------------------------------------------------------------------------

# Every register has a reset pin, so each one without a reset is tied high,
# and the floorplan gave every load a tie cell of its own: 12,725 tiehi
# cells, 92,353 um2 or 5.5% of the cell area on run 31, whose utilization
# (54.1%) missed 52% +- 2. Loads in one 30 um square of the global
# placement now share a tie cell, six at most, which stands at their
# centre. Loads are placed by their pins: an SRAM's origin is a corner of
# the macro, and run 65 put the tie of rec1's A_DIN bits 12 to 17 there,
# across the macro from the pins on its north edge (2.46 ns of slew).
proc share_ties {master_name max_loads grid_um} {
  set block [ord::get_db_block]
  set grid [ord::microns_to_dbu $grid_um]
  set buckets [dict create]
  set before 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    incr before
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set loads [lmap load [$net getITerms] {expr {[$load getInst] eq $inst ? [continue] : $load}}]
    if {[llength $loads] != 1} {
      continue
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    dict lappend buckets "[expr {$x / $grid}] [expr {$y / $grid}]" [list $inst $net [lindex $loads 0]]
  }
  set removed 0
  dict for {key entries} $buckets {
    for {set first 0} {$first < [llength $entries]} {incr first $max_loads} {
      set chunk [lrange $entries $first [expr {$first + $max_loads - 1}]]
      lassign [lindex $chunk 0] keeper keeper_net
      set sum_x 0
      set sum_y 0
      foreach entry $chunk {
        lassign $entry inst net load
        lassign [$load getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        if {$inst eq $keeper} {
          continue
        }
        $load disconnect
        $load connect $keeper_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
      $keeper setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
    }
  }
  utl::report "Ties $master_name: $before cells, $removed removed, at most $max_loads loads each"
}

share_ties sg13g2_tiehi 6 30
share_ties sg13g2_tielo 6 30

# ----------------------------------------------------------------------------
# Fences (flow/fence.tcl)
# ----------------------------------------------------------------------------

# The fences are made after global placement, which cannot place into them:
# with a region, this placer counts all 248,366 um2 of the core's unusable
# sites into the region's fixed area (utilization -30.6% in a 74,800 um2
# box) and diverges (GPL-0305). Each fence's cells are moved into its box in
# the order that global placement gave them, and legalization, which keeps
# a group in its region and every other cell out of it, finishes the job.

proc sram_bbox {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match "*/u_$wrapper/u_macro" [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}]
    }
  }
  utl::error FLW 80 "No SRAM under $wrapper for a fence."
}

set fences [expr {[info exists ::env(FENCES)] ? $::env(FENCES) : "correction"}]
set records u_core/u_labeler/u_records/
set macro_halo 10.0

# The write-back correction (stages 5 to 7 of the record pipeline: W*AX,
# W*AX^2 and N*AX with their sums) with the multipliers that feed it, in
# channel A against rec1's pin edge at the west end of the record column,
# where its inputs (carried_q of stage READ+1) mostly stand, 240 um high and
# 20 um off the macro's halo. Its width holds the cells at 39%, at least
# 400 um: 2,590 cells of 37,200 um2 at synthesis once filled 96,000 um2.
# With the products mapped apart (run 71) the fixed 400 um box held 54% at
# placement, and global route overflowed over its north half (133).
set correction_density 0.39
if {"correction" in $fences} {
  lassign [sram_bbox rec1] x0 y0 x1 y1
  set seeds [fence_registers $records {column_square_5 wrap_count_5 wrap_column_5 count_column_part_5
    sum_fix_6 square_part_6 square_high_6 square_fix_7 wrap_column_6 count_column_6 wrap_column_7 count_column_7}]
  set correction_cells [fence_fanin $seeds]
  set correction_area [fence_cell_area $correction_cells]
  set correction_width [expr {max(400.0, $correction_area / ($correction_density * 240.0))}]
  puts [format "Correction fence: %d cells, %.0f um2, %.1f um wide" [llength $correction_cells] \
    $correction_area $correction_width]
  set fence_x [expr {$x0 + $macro_halo + 20}]
  set fence_y [expr {$y1 + $macro_halo + 20}]
  fence_create record_correction [list $fence_x $fence_y [expr {$fence_x + $correction_width}] [expr {$fence_y + 240}]] \
    $correction_cells
}

# The op queue's back entry and its clock gate, in channel B beside the
# merge logic that writes it. Placed with the pipeline that the front entry
# feeds, over channels A, B and C, the back entry's gate was cut into six
# copies, and the enable (queue_push, late from the merge logic in channel
# B) reached the two copies in channel A around the west end of rows 2 and
# 3 (run 31: -0.52 ns at clock_gate_copy_26). The back entry only feeds the
# front entry's multiplexer, so it can stand away from the pipeline. Both
# entries in one fence failed: the front entry's paths to the free list
# then missed by 3.0 ns at placement (run 32). This fence is not in the
# default set: in run 34 it drew the front entry into channel B too, away
# from the row counter in channel A, and queue_front to op_row missed by
# 1.4 ns after the ECO.
if {"queue" in $fences} {
  set queue_cells [fence_registers $records {queue_back}]
  foreach inst [$block getInsts] {
    if {[string match "${records}u_back_gate/*" [$inst getName]]} {
      lappend queue_cells $inst
    }
  }
  lassign [sram_bbox rec2] x0 y0 x1 y1
  set queue_x [expr {$x0 - 480}]
  set queue_y [expr {$y0 - $macro_halo - 250}]
  fence_create record_queue [list $queue_x $queue_y [expr {$queue_x + 180}] [expr {$queue_y + 140}]] $queue_cells
}

# The run builder with its 32-entry pixel buffer, in channel B between
# the merge logic and the record unit, over the label-union macro's pin
# edge. Left to the placer, its 772 buffer registers and their write side
# stood in channel A and its read side in channel B, so the buffer's read
# multiplexer crossed rows 2 and 3 round their west end: in run 36 that
# put 1.3 ns of repeaters on read_pointer to head_foreground (-0.560 ns,
# the worst path, and in_run_copy -0.17 ns). The box fills channel B's
# height, and its width gives the module's cells a density of runs_density.
# This fence is not in the default set: in run 37 (4,746 cells, 102,800
# um2 in a 459 by 374 um box) global route needed 32 extra iterations in
# 57 minutes against run 36's 27 in 8, and was stopped.
set runs_density 0.6
if {"runs" in $fences} {
  set runs_cells {}
  foreach inst [$block getInsts] {
    if {[string match u_core/u_labeler/u_runs/* [$inst getName]]} {
      lappend runs_cells $inst
    }
  }
  lassign [sram_bbox ut] ux0 uy0 ux1 uy1
  lassign [sram_bbox cs1] cx0 cy0 cx1 cy1
  set runs_y0 [expr {$uy1 + $macro_halo + 10}]
  set runs_y1 [expr {$cy0 - $macro_halo - 10}]
  set runs_width [expr {[fence_cell_area $runs_cells] / ($runs_density * ($runs_y1 - $runs_y0))}]
  set runs_x0 [expr {($ux0 + $ux1 - $runs_width) / 2}]
  fence_create label_runs [list $runs_x0 $runs_y0 [expr {$runs_x0 + $runs_width}] $runs_y1] $runs_cells
}

# rec4's read data registers, against the macro's output pins in channel
# C. Left to the placer they stood with their loads, 1.0 to 1.6 mm east of
# the pins, and the read missed setup (run 36: A_DOUT[0] to
# record_rdata_q[128], -0.20 ns, 0.76 ns of it in repeaters), while their
# own outputs had 3.2 ns to spare. The other record SRAMs' read registers
# stood within 0.35 mm of their pins. The box lies off the pin edge, 30 um
# deep, at a density of 0.4. In run 44 it took rec4's reads off the list,
# but rec1's reads, which it does not touch, came out at -0.55 ns, from
# rec1's late clock tap; with the ECO's clock repeaters and read capture
# delays, run 53 with this fence met setup and run 52 without it kept
# rec1's reads at -0.065 ns, so the fence is in the default set.
if {"reads" in $fences} {
  set read_cells {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "^${records}record_rdata_q\\\[(\\d+)\\\]" $name -> bit] && $bit >= 128 && $bit < 160 &&
        [fence_is_register $inst]} {
      lappend read_cells $inst
    }
  }
  set macro ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match "*/u_rec4/u_macro" [$inst getName]]} {
      set macro $inst
    }
  }
  if {$macro eq "" || [llength $read_cells] != 32} {
    utl::error FLW 81 "Read fence: rec4 or its 32 read registers not found ([llength $read_cells])."
  }
  set pin_x 0.0
  set pin_y 0.0
  set pin_count 0
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      set pin_x [expr {$pin_x + [ord::dbu_to_microns $x]}]
      set pin_y [expr {$pin_y + [ord::dbu_to_microns $y]}]
      incr pin_count
    }
  }
  set pin_x [expr {$pin_x / $pin_count}]
  set pin_y [expr {$pin_y / $pin_count}]
  lassign [sram_bbox rec4] x0 y0 x1 y1
  set read_depth 30.0
  set read_width [expr {[fence_cell_area $read_cells] / (0.4 * $read_depth)}]
  if {$pin_y - $y0 < $y1 - $pin_y} {
    set read_y1 [expr {$y0 - $macro_halo - 5}]
    set read_y0 [expr {$read_y1 - $read_depth}]
  } else {
    set read_y0 [expr {$y1 + $macro_halo + 5}]
    set read_y1 [expr {$read_y0 + $read_depth}]
  }
  set read_x0 [expr {max($x0, $pin_x - $read_width / 2)}]
  fence_create record_read4 [list $read_x0 $read_y0 [expr {$read_x0 + $read_width}] $read_y1] $read_cells
}

set placed_cells [dict create]
foreach inst [$block getInsts] {
  dict set placed_cells $inst 1
}

# ----------------------------------------------------------------------------
# Overlay output stage at its pads
# ----------------------------------------------------------------------------

# The overlay's output registers, slot muxes and forwarded-clock registers
# drive the east pads directly. Where the placer leaves them, beside the
# overlay about 1.2 mm from the pad column, they drove up to 2.5 mm of wire
# (0.68 ns in a slot mux and 0.88 ns in a repair buffer at the slow corner),
# and the overlay outputs missed the tester's output budget in the test
# modes. The stage moves as one cluster to the core's edge level with the
# ovl_clk pad, in the middle of the overlay pads, together with the divider
# and the ovl_div mux, so that its own clock tree stays small. Spread over
# the pad column instead, each bit at its pad, the inverted ovl_div net and
# the tree reached 1.5 mm and put 2.4 ns into the divided clock.
set stage_inset  40
set stage_ports  {ovl_clk ovl_valid ovl_line_start}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend stage_ports "ovl_data\[$bit\]"
}

proc pad_input {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  foreach iterm [[$port getNet] getITerms] {
    set pad [$iterm getInst]
  }
  return [$pad findITerm c2p]
}

# Gates at the pads, then what drives their inputs: registers, the OR gates
# of the divider and the forwarded clock, and the clock inverters of the
# falling-edge registers. Register data inputs are not followed.
set ovl_div_mux [$block findInst u_core/u_clock_reset/u_ovl_div_mux/u_cell]
set stage_cells [list $ovl_div_mux]
foreach port_name $stage_ports {
  lappend stage_cells [[[[pad_input $port_name] getNet] getFirstOutput] getInst]
}

# Every register on ovl_div joins it, the domain's reset synchronizer too:
# with that left behind, the tree builder cloned the mux for it, 1.1 mm
# away, and the divider's OR gate then drove both.
foreach iterm [[[$ovl_div_mux findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
    lappend stage_cells [$iterm getInst]
  }
}
for {set depth 0} {$depth < 2} {incr depth} {
  foreach cell $stage_cells {
    set is_register [string match sg13g2_*df* [[$cell getMaster] getName]]
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" ||
          ($is_register && [[$iterm getMTerm] getName] ne "CLK")} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[string match sg13g2_*df* [[$source getMaster] getName]] ||
          [string match sg13g2_or2_* [[$source getMaster] getName]] ||
          [string match sg13g2_inv_* [[$source getMaster] getName]]} {
        lappend stage_cells $source
      }
    }
  }
  set stage_cells [lsort -unique $stage_cells]
}

set core [$block getCoreArea]
lassign [[pad_input ovl_clk] getAvgXY] found pad_x stage_y
set stage_x [expr {[$core xMax] - [ord::microns_to_dbu $stage_inset]}]
foreach cell $stage_cells {
  $cell setLocation $stage_x $stage_y
  $cell setPlacementStatus PLACED
}
utl::report "Overlay output stage: [llength $stage_cells] cells moved to the ovl_clk pad"

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# The constraints hold test_mode at 0, and repair_design leaves a constant
# net alone, so the pin's tree to the clock and reset muxes is repaired with
# the hold lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
global_connect

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Clocks are still ideal here, so this repair sizes and buffers the data
# paths only; the clock tree stage repairs again with propagated clocks.
if {$::env(PLACE_REPAIR)} {
  repair_timing -setup -repair_tns 100 -max_passes 10 -max_utilization 70
  global_connect
}

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

# The legalizer stops on a segmentation fault in its padding check when it
# places groups with cell padding, so the fences are legalized without
# padding and removed, and a second pass adds the padding. The run
# builder's fence fills channel B's height, so the cells that global
# placement left in its box leave it sideways, up to half its width (230
# um): at the default reach (240 um, 500 sites) two cells found no site in
# run 37's first trial (DPL-0036), so that fence gets a longer reach.
fence_adopt $placed_cells
if {"runs" in $fences} {
  detailed_placement -max_displacement {1000 150}
} else {
  detailed_placement
}
fence_remove
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
check_placement -verbose
estimate_parasitics -placement

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/place_grid_$net.rpt
}

write_db $build_dir/3_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Utilization counts standard cells (no fill or decap) and SRAMs over the
# core less the monitor keep-out.
set cell_area 0.0
set sram_area 0.0
set keep_out_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master getName] eq "bfd_pmon"} {
    set keep_out_area $area
  } elseif {[$master getType] eq "BLOCK"} {
    set sram_area [expr {$sram_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / ($core_area - $keep_out_area)}]

set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C

set report [open $report_dir/place_summary.txt w]
puts $report [format "%-28s %12.0f um2" "standard cells" $cell_area]
puts $report [format "%-28s %12.0f um2" "SRAMs" $sram_area]
puts $report [format "%-28s %12.0f um2" "core less keep-out" [expr {$core_area - $keep_out_area}]]
puts $report [format "%-28s %12.1f %%" "utilization" $utilization]
puts $report [format "%-28s %12.3f ns" "setup WNS ($slow_corner)" [sta::worst_slack -corner $slow_corner -max]]
puts $report [format "%-28s %12.3f ns" "setup TNS ($slow_corner)" [sta::total_negative_slack -corner $slow_corner -max]]
puts $report [format "%-28s %12.3f ns" "hold WNS ($fast_corner)" [sta::worst_slack -corner $fast_corner -min]]
close $report

report_design_area
report_checks -path_delay max -corner $slow_corner -group_path_count 3 -fields {slew cap fanout} \
  -digits 3 > $report_dir/place_paths_setup.txt
report_checks -path_delay min -corner $fast_corner -group_path_count 3 \
  -digits 3 > $report_dir/place_paths_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

# The picture leaves out the supply nets so that the placed cells show.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/3_place.png
