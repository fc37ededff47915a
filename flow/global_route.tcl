# ============================================================================
# global_route.tcl : global routing, antenna repair and congestion map
# ============================================================================

source flow/tech.tcl
source flow/hold_relief.tcl
source flow/trunk_balance.tcl
read_db $build_dir/4_4_hold_capture.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set_dont_use $dont_use_cells

set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Metal1 holds the rails and the cells' pins; signals route on Metal2 to
# Metal5, and TopMetal1 and TopMetal2 carry only the grid. The clock range
# binds only clock nets that drive no register (the trunk and the upper
# tree levels), and leaf nets take the signal range. With the tree
# builder's own tree, Metal4 and Metal5 came out worse (routed skew 2.205
# ns against 0.958 ns, runs 22e and 23). With the trunk, Metal2 to Metal5
# let the router put the trunk's ruled nets on Metal2 and Metal3, and the
# clk group ended global route at -3.558 ns, against -0.059 ns with Metal4
# and Metal5 (trunk trials T3 and T4, whose trees also differ a little).
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Capacity kept back from the router on each layer. Metal2 is kept light,
# since the detailed router fails among the cell pins where global route
# crowds it: run 14, at 0.20 on Metal2, stopped with 12,523 violations,
# 95% of them on Metal2. On the frozen outline these settings reach zero
# overflow after 13 extra iterations (run 16).
set layer_adjustments {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_iterations 50 \
  -congestion_report_file $report_dir/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair with global-route parasitics
# ----------------------------------------------------------------------------

# Placement's wire estimates ignore the macro rows, which wires between
# channels must go round: in run 16 the clk group went from -0.51 ns after
# repair to -5.31 ns at global route, on nets of 0.3 to 0.4 pF driven by
# single-strength cells. Those nets are buffered and the paths repaired
# here, before the detailed router fixes the wires.
proc clk_slack {} {
  set paths [find_timing_paths -path_group clk -path_delay max -sort_by_slack -group_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
}

estimate_parasitics -global_routing
set grt_before [format "%-28s %10.3f ns" "clk WNS before repair" [clk_slack]]

# The overlay outputs are left out as in the repair stage, since their
# forwarded clock mixes the loaded corners. So is the flow's own scan_en
# bound, which sign-off never times: it holds scan_en in every mode.
#
# Extracted and routed, run 17 still had nets of 450 to 730 um on
# single-strength cells (286 to 550 fF, slews up to 4.4 ns at the slow
# corner) that looked fine here, and sign-off's setup came out 1.8 ns worse
# than this stage's. Wires over max_wire_length are therefore buffered
# whatever their estimate, slew and capacitance keep a margin, and setup is
# repaired with one. The resizer's own best repeater spacing is 1,471 um;
# a limit of 300 um buffered 2,433 wires and overflowed global route.
#
# Hold is repaired here too, on the same parasitics, so that the detailed
# router takes the hold cells in its one run. Registers on ovl_div get the
# slow corner's latency up to the divider at the fast corner as well, which
# shows hold misses that sign-off, one corner at a time, does not have;
# they are left out, as are the overlay outputs.
set max_wire_length 600
set electrical_margin 20
set setup_margin    0.20
set hold_margin     0.10

set overlay_outputs [get_ports {ovl_data* ovl_valid ovl_line_start}]
global_route -start_incremental

# The regional roots meet on these parasitics before any repair
# (flow/trunk_balance.tcl).
detailed_placement
trunk_balance $report_dir/grt_trunk_balance.txt
estimate_parasitics -global_routing
set grt_before "$grt_before\n[format "%-28s %10.3f ns" "clk WNS after trunk balance" [clk_slack]]"
set_false_path -setup -to $overlay_outputs
set_false_path -setup -from [get_ports scan_en]
repair_design -max_wire_length $max_wire_length \
  -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 -max_utilization 75
unset_path_exceptions -setup -to $overlay_outputs
unset_path_exceptions -setup -from [get_ports scan_en]

set_false_path -hold -to $overlay_outputs
set_false_path -hold -to [get_clocks ovl_div]
set present {}
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 4 -max_utilization 75

# Loads that this repair put behind its delay cells, on paths within the
# setup margin, go back in front of them where their hold keeps the margin,
# or get a copy of their cell there (flow/hold_relief.tcl). On run 23 such
# a cell carried 57 of sign-off's 70 setup misses. The delay cells of the
# test-mode repairs stay as they are. The copies are legalized below.
set relief_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $present [$inst getName]] &&
      [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    dict set relief_cells [$inst getName] 1
  }
}
set relief_moves [hold_relief_rounds $slow_corner [list $fast_corner typ_1p20V_25C $slow_corner] \
                    $setup_margin $hold_margin $relief_cells {estimate_parasitics -global_routing}]
hold_relief_report $report_dir/grt_hold_relief.txt $relief_moves
global_connect
unset_path_exceptions -hold -to $overlay_outputs
unset_path_exceptions -hold -to [get_clocks ovl_div]

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $report_dir/grt_antennas.txt

# ----------------------------------------------------------------------------
# Timing with global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

set report [open $report_dir/grt_summary.txt w]
puts $report $grt_before
puts $report [format "%-28s %10.3f ns" "clk WNS after repair" [clk_slack]]
puts $report [format "%-28s %10.3f ns" "setup WNS ($slow_corner)" [sta::worst_slack -corner $slow_corner -max]]
puts $report [format "%-28s %10.1f ns" "setup TNS ($slow_corner)" [sta::total_negative_slack -corner $slow_corner -max]]
puts $report [format "%-28s %10.3f ns" "hold WNS ($fast_corner)" [sta::worst_slack -corner $fast_corner -min]]
puts $report [format "%-28s %10.3f ns" "hold TNS ($fast_corner)" [sta::total_negative_slack -corner $fast_corner -min]]
close $report

report_checks -path_delay max -corner $slow_corner -group_path_count 3 -fields {slew cap fanout} \
  -digits 3 > $report_dir/grt_paths_setup.txt
report_checks -path_delay min -corner $fast_corner -group_path_count 3 \
  -digits 3 > $report_dir/grt_paths_hold.txt

write_guides $build_dir/route.guide
write_db $build_dir/5_1_grt.odb

# ----------------------------------------------------------------------------
# Congestion map of the vertical channel
# ----------------------------------------------------------------------------

# Without a window the tool's own heat maps stay empty, so the map is drawn
# from the routes: each gcell's vertical demand (Metal2 and Metal4 guides)
# over its vertical capacity after the adjustments above. Gcells over a
# macro, where both layers are blocked, are grey. The picture covers the
# channel between lb1 and rec0 down to cs1 and rec2 (rows 1 to 3), with
# 60 um round it so that its mouths in channels A and B show too.
set margin [ord::microns_to_dbu 60.0]
set west   [[$block findInst u_core/u_line_buffer/u_lb1/u_macro] getBBox]
set east   [[$block findInst u_core/u_labeler/u_rec0/u_macro] getBBox]
set south  [[$block findInst u_core/u_contrast/u_cs1/u_macro] getBBox]
set map_x0 [expr {[$west xMax] - $margin}]
set map_x1 [expr {[$east xMin] + $margin}]
set map_y0 [expr {[$south yMin] - $margin}]
set map_y1 [expr {[$west yMax] + $margin}]

set grid [$block getGCellGrid]
set grid_x [lsort -integer [$grid getGridX]]
set grid_y [lsort -integer [$grid getGridY]]
set columns {}
foreach x $grid_x {
  if {$x >= $map_x0 && $x < $map_x1} {
    lappend columns $x
  }
}
set rows {}
foreach y $grid_y {
  if {$y >= $map_y0 && $y < $map_y1} {
    lappend rows $y
  }
}
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]

proc gcell_index {value origin} {
  global gcell
  return [expr {int(floor(double($value - $origin) / $gcell))}]
}

# Vertical demand by gcell
array set demand {}
set x_origin [lindex $columns 0]
set y_origin [lindex $rows 0]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {Metal2 Metal4}} {
      continue
    }
    set box [$guide getBox]
    if {[$box xMax] <= $map_x0 || [$box xMin] >= $map_x1 || [$box yMax] <= $map_y0 || [$box yMin] >= $map_y1} {
      continue
    }
    set i0 [expr {max([gcell_index [$box xMin] $x_origin], 0)}]
    set i1 [expr {min([gcell_index [expr {[$box xMax] - 1}] $x_origin], [llength $columns] - 1)}]
    set j0 [expr {max([gcell_index [$box yMin] $y_origin], 0)}]
    set j1 [expr {min([gcell_index [expr {[$box yMax] - 1}] $y_origin], [llength $rows] - 1)}]
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        incr demand($i,$j)
      }
    }
  }
}

# Vertical capacity of a free gcell
set tracks [expr {[um $gcell] / 0.48}]
set capacity [expr {$tracks * (1 - [dict get $layer_adjustments Metal2]) + $tracks * (1 - [dict get $layer_adjustments Metal4])}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [$inst getBBox]
  }
}

proc over_macro {x y} {
  global macros
  foreach box $macros {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Blue at no demand, green at half, yellow at 80%, red at full, magenta over
proc load_colour {ratio} {
  set stops {0.0 {40 60 200} 0.5 {40 180 60} 0.8 {230 220 40} 1.0 {220 40 30} 1.2 {200 0 200}}
  set ratio [expr {min(max($ratio, 0.0), 1.2)}]
  for {set k 0} {$k < [llength $stops] - 2} {incr k 2} {
    lassign [lrange $stops $k [expr {$k + 3}]] low low_colour high high_colour
    if {$ratio <= $high} {
      break
    }
  }
  set t [expr {($ratio - $low) / ($high - $low)}]
  return [lmap a $low_colour b $high_colour {expr {int($a + ($b - $a) * $t)}}]
}

proc write_png {path width height rows} {
  set raw ""
  foreach row $rows {
    append raw \x00 $row
  }
  set chunks [list IHDR [binary format IIccccc $width $height 8 2 0 0 0] IDAT [zlib compress $raw] IEND ""]
  set file [open $path wb]
  puts -nonewline $file "\x89PNG\r\n\x1a\n"
  foreach {type data} $chunks {
    puts -nonewline $file [binary format I [string length $data]]
    puts -nonewline $file $type$data
    puts -nonewline $file [binary format I [zlib crc32 $type$data]]
  }
  close $file
}

set scale 4
set image_rows {}
set worst 0.0
for {set j [expr {[llength $rows] - 1}]} {$j >= 0} {incr j -1} {
  set line ""
  for {set i 0} {$i < [llength $columns]} {incr i} {
    set x [expr {[lindex $columns $i] + $gcell / 2}]
    set y [expr {[lindex $rows $j] + $gcell / 2}]
    if {[over_macro $x $y]} {
      set colour {110 110 110}
    } else {
      set used [expr {[info exists demand($i,$j)] ? $demand($i,$j) : 0}]
      set ratio [expr {$used / $capacity}]
      set worst [expr {max($worst, $ratio)}]
      set colour [load_colour $ratio]
    }
    append line [string repeat [binary format ccc {*}$colour] $scale]
  }
  for {set k 0} {$k < $scale} {incr k} {
    lappend image_rows $line
  }
}
write_png $build_dir/../vertical_channel_congestion.png [expr {[llength $columns] * $scale}] \
  [llength $image_rows] $image_rows

# Wires through the channel at the joint of rows 2 and 3
set channel_x0 [$west xMax]
set channel_x1 [$east xMin]
set row2_bottom [[[$block findInst u_core/u_line_buffer/u_lb3/u_macro] getBBox] yMin]
set row3_top    [[[$block findInst u_core/u_contrast/u_cs1/u_macro] getBBox] yMax]
set joint_y     [expr {($row2_bottom + $row3_top) / 2}]
set crossing 0
set channel_capacity 0.0
set j [gcell_index $joint_y $y_origin]
for {set i 0} {$i < [llength $columns]} {incr i} {
  set x [expr {[lindex $columns $i] + $gcell / 2}]
  if {$x > $channel_x0 && $x < $channel_x1} {
    incr crossing [expr {[info exists demand($i,$j)] ? $demand($i,$j) : 0}]
    set channel_capacity [expr {$channel_capacity + $capacity}]
  }
}
set report [open $report_dir/grt_summary.txt a]
puts $report [format "%-28s %10d of %.0f tracks" "channel wires, rows 2 and 3" $crossing $channel_capacity]
puts $report [format "%-28s %10.2f" "worst free gcell in map" $worst]
close $report
