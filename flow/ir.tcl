# ============================================================================
# ir.tcl : static drop of one rail at scaled virus power
# ============================================================================

source flow/clock_cells.tcl

set rail        $::env(IR_NET)
set database    $::env(IR_ODB)
set power_file  $::env(IR_POWER)
set ir_dir      $::env(IR_DIR)
set tech_lef    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set liberty     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The specification's static limits hold at 1.25 times the virus power.
set power_scale    1.25
set rail_limit_mv  24.0
set clock_limit_mv 18.0
set corner_side_um 400.0

set_thread_count $::env(IR_THREADS)
file mkdir $ir_dir
set report [open $ir_dir/$rail.rpt w]

proc note {text} {
  global report
  puts $report $text
  puts $text
}

foreach file [list $database $power_file $tech_lef $liberty] {
  if {![file readable $file]} {
    error "$file is missing or unreadable"
  }
}

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set net   [$block findNet $rail]
if {$net eq "NULL"} {
  error "no net $rail in $database"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Supply and layer resistances
# ----------------------------------------------------------------------------

# The grid is solved at the typical corner's supply.
set stream [open $liberty]
set header [read $stream 20000]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header - supply_volts]} {
  error "no nom_voltage in $liberty"
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Sheet resistance of routing layers and resistance of one cut, as the
# kit's technology LEF gives them. The session reads no set_layer_rc, so
# the solver takes these values from the database.
set resistances [dict create]
set stream [open $tech_lef]
set layer_name ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - name]} {
    set layer_name $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line - name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line - ohms]} {
    dict set resistances $layer_name $ohms
  }
}
close $stream

set resistance_lines {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getName] eq "Cont"} {
    continue
  }
  if {![dict exists $resistances [$layer getName]]} {
    error "[$layer getName] has no RESISTANCE in $tech_lef"
  }
  set ohms [dict get $resistances [$layer getName]]
  $layer setResistance $ohms
  set unit [expr {[$layer getType] eq "ROUTING" ? "Ohm/sq" : "Ohm/cut"}]
  lappend resistance_lines [format "  %-10s %8.4f %s" [$layer getName] $ohms $unit]
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

# Every instance's power from the virus window is scaled by the
# specification's factor. Pad cells are left out: their current flows
# through the pad ring, not the core grid.
array set instance_of {}
foreach inst [$block getInsts] {
  set instance_of([plain_name [$inst getName]]) $inst
}

set stream [open $power_file]
set columns [split [gets $stream] "\t"]
set name_column  [lsearch -exact $columns instance]
set total_column [lsearch -exact $columns total_w]
if {$name_column < 0 || $total_column < 0} {
  error "$power_file has no instance and total_w columns"
}
set scene       [sta::cmd_scene]
set rows        0
set missing     {}
set pad_watts   0.0
set virus_watts 0.0
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  set name   [lindex $fields $name_column]
  set watts  [lindex $fields $total_column]
  incr rows
  if {![info exists instance_of($name)]} {
    lappend missing $name
    continue
  }
  set inst $instance_of($name)
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set pad_watts [expr {$pad_watts + $watts}]
    continue
  }
  set virus_watts [expr {$virus_watts + $watts}]
  psm::set_inst_power $inst $scene [expr {$power_scale * $watts}]
}
close $stream
if {[llength $missing]} {
  error "[llength $missing] of $rows instances in $power_file are not in $database (such as [lindex $missing 0])"
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# A supply pad of this rail is a power pad whose pin on the rail reaches
# TopMetal2. Those pin shapes replace the net's own pins as the sources, so
# the drop is counted from the pad cells to every cell pin.
set feeds {}
set feed_lines {}
foreach pin [$net getITerms] {
  set inst [$pin getInst]
  if {[[$inst getMaster] getType] ne "PAD_POWER"} {
    continue
  }
  set shapes {}
  foreach geometry [$pin getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "TopMetal2"} {
      lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  if {[llength $shapes] == 0} {
    continue
  }
  lappend feeds $shapes
  set box [$inst getBBox]
  lappend feed_lines [format "  %-20s %-18s %8.1f %8.1f  %d shapes" [$inst getName] \
    [[$inst getMaster] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [llength $shapes]]
}
if {[llength $feeds] == 0} {
  error "no power pad of $rail has a TopMetal2 pin shape"
}

set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ${rail}_feed]
}
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
set top_metal [$tech findLayer TopMetal2]
foreach shapes $feeds {
  set bpin [odb::dbBPin_create $port]
  foreach shape $shapes {
    odb::dbBox_create $bpin $top_metal {*}$shape
  }
  $bpin setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Solve
# ----------------------------------------------------------------------------

set start [clock seconds]
with_output_to_variable solver_lines [list analyze_power_grid -net $rail \
  -voltage_file $ir_dir/$rail.voltage.csv -error_file $ir_dir/$rail.errors.rpt \
  -enable_em -em_outfile $ir_dir/$rail.current.csv]
puts $solver_lines
set solve_seconds [expr {[clock seconds] - $start}]
if {![regexp {Worstcase IR drop:\s*([0-9.eE+-]+)} $solver_lines - grid_worst_volts]} {
  error "no worst-case drop in the solver's report"
}

# ----------------------------------------------------------------------------
# Voltage map
# ----------------------------------------------------------------------------

# Keep-out at the monitor corner: the placement blockage on the core's
# south-west corner
set core [$block getCoreArea]
set keep_out {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]} {
    set keep_out [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {$keep_out eq ""} {
  error "no placement blockage on the core's south-west corner"
}
lassign $keep_out keep_x0 keep_y0 keep_x1 keep_y1
set corner_box [list $keep_x0 $keep_y0 [expr {$keep_x0 + $corner_side_um}] [expr {$keep_y0 + $corner_side_um}]]
set border_box [list $keep_x0 $keep_y0 [expr {$keep_x1 + $corner_side_um}] [expr {$keep_y1 + $corner_side_um}]]

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

set cells [clock_cells $block]

# Worst pin of each instance
array set worst {}
set stream [open $ir_dir/$rail.voltage.csv]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line ","] name - - x y volts
  set name [plain_name $name]
  set drop [expr {1000.0 * ($rail eq "VDD" ? $supply_volts - $volts : $volts)}]
  if {![info exists worst($name)] || $drop > [lindex $worst($name) 0]} {
    set worst($name) [list $drop $x $y]
  }
}
close $stream

# Filler, antenna and decap cells draw no switching current and only repeat
# the rail's voltage where they sit, so the tables leave them out.
proc physical_only {master} {
  return [expr {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master] ||
                [string match sg13g2_antenna* $master]}]
}

proc master_of {name} {
  global instance_of
  return [[$instance_of($name) getMaster] getName]
}

set ranked [lsort -real -decreasing -index 1 [lmap name [array names worst] {list $name [lindex $worst($name) 0]}]]
set pin_worst [lindex $ranked 0 0]
set ranked [lmap entry $ranked {
  if {[physical_only [master_of [lindex $entry 0]]]} {
    continue
  }
  set entry
}]
set corner_worst {}
set border_worst {}
set buffer_worst {}
set gate_worst   {}
set clock_count  0
foreach entry $ranked {
  set name [lindex $entry 0]
  lassign $worst($name) drop x y
  if {$corner_worst eq "" && [inside $corner_box $x $y]} {
    set corner_worst $name
  }
  if {$border_worst eq "" && [inside $border_box $x $y] && ![inside $keep_out $x $y]} {
    set border_worst $name
  }
  if {[dict exists $cells $name]} {
    incr clock_count
    if {[clock_gate [dict get $cells $name]]} {
      if {$gate_worst eq ""} {
        set gate_worst $name
      }
    } elseif {$buffer_worst eq ""} {
      set buffer_worst $name
    }
  }
}

proc instance_line {label name} {
  global worst
  if {$name eq ""} {
    return [format "  %-22s none" $label]
  }
  lassign $worst($name) drop x y
  return [format "  %-22s %7.2f mV  %9.2f %9.2f  %-20s %s" $label $drop $x $y [master_of $name] $name]
}

# Bands of the floorplan from the north. SRAMs whose heights overlap form a
# row, and rows that stand back to back form one band. A band spans the
# highest bottom edge to the lowest top edge of its outer rows, so that
# cells beside a shorter macro count in the channel.
set macros {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend macros [list [um [$box yMin]] [um [$box yMax]]]
  }
}
set rows {}
foreach macro [lsort -real -index 0 $macros] {
  lassign $macro y0 y1
  if {[llength $rows] && $y0 < [lindex $rows end 1]} {
    lassign [lindex $rows end] low high inner_low inner_high
    lset rows end [list $low [expr {max($high, $y1)}] [expr {max($inner_low, $y0)}] [expr {min($inner_high, $y1)}]]
  } else {
    lappend rows [list $y0 $y1 $y0 $y1]
  }
}
set merged {}
foreach row $rows {
  lassign $row low high inner_low inner_high
  if {[llength $merged] && $low <= [lindex $merged end 1] + 50.0} {
    lset merged end 1 $high
    lset merged end 3 $inner_high
  } else {
    lappend merged $row
  }
}
set channel_names {"channel C" "channel B" "channel A" "north strip"}
set row_names     {"rows 4 and 5" "rows 2 and 3" "row 1"}
set bands {}
set low [um [$core yMin]]
foreach row $merged {
  lassign $row - - inner_low inner_high
  set index [expr {[llength $bands] / 2}]
  lappend bands [list [lindex $channel_names $index] $low $inner_low]
  lappend bands [list [lindex $row_names $index] $inner_low $inner_high]
  set low $inner_high
}
lappend bands [list [lindex $channel_names [expr {[llength $bands] / 2}]] $low [um [$core yMax]]]

set band_lines {}
foreach band [lreverse $bands] {
  lassign $band label y0 y1
  set band_logic ""
  set band_clock ""
  foreach entry $ranked {
    set name [lindex $entry 0]
    lassign $worst($name) drop x y
    if {$y < $y0 || $y >= $y1 || [inside $keep_out $x $y]} {
      continue
    }
    if {$band_logic eq ""} {
      set band_logic $name
    }
    if {$band_clock eq "" && [dict exists $cells $name]} {
      set band_clock $name
    }
    if {$band_logic ne "" && $band_clock ne ""} {
      break
    }
  }
  lappend band_lines [format "  %s, y %.1f to %.1f" $label $y0 $y1]
  lappend band_lines [instance_line "  worst cell" $band_logic]
  lappend band_lines [instance_line "  worst clock cell" $band_clock]
}

# Units of the core, named by the second level of the hierarchy
set unit_worst [dict create]
foreach entry $ranked {
  set path [split [lindex $entry 0] /]
  if {[lindex $path 0] ne "u_core" || [llength $path] < 3} {
    continue
  }
  if {![dict exists $unit_worst [lindex $path 1]]} {
    dict set unit_worst [lindex $path 1] [lindex $entry 0]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set worst_mv   [lindex $worst($pin_worst) 0]
set grid_mv    [expr {1000.0 * $grid_worst_volts}]

note "Static drop of $rail at $power_scale times the power virus"
note ""
note [format "%-16s %s" database $database]
note [format "%-16s %s" "instance power" $power_file]
note [format "%-16s %s" "power scale" $power_scale]
note [format "%-16s %.2f mW from the file, %.2f mW solved, %.2f mW of pads left out" \
  "core power" [expr {1e3 * $virus_watts}] [expr {1e3 * $power_scale * $virus_watts}] [expr {1e3 * $pad_watts}]]
note [format "%-16s %.3f V" supply $supply_volts]
note [format "%-16s %s" resistances $tech_lef]
note [join $resistance_lines "\n"]
note [format "%-16s %d supply pads, their TopMetal2 pin shapes" feeds [llength $feeds]]
note [join $feed_lines "\n"]
note [format "%-16s %d s" "solve time" $solve_seconds]
note ""
note "Results (drop in mV, positions in um)"
note [format "  %-22s %7.1f mV  %5.2f%% of %.2f V, limit %.1f mV" "worst node (solver)" $grid_mv \
  [expr {$grid_mv / 10.0 / $supply_volts}] $supply_volts $rail_limit_mv]
note [format "  %-22s %7.2f mV  %5.2f%%" "worst pin" $worst_mv [expr {$worst_mv / 10.0 / $supply_volts}]]
note [instance_line "worst cell" [lindex $ranked 0 0]]
note [instance_line "monitor corner" $corner_worst]
note [instance_line "beside the keep-out" $border_worst]
note [instance_line "worst clock buffer" $buffer_worst]
note [instance_line "worst clock gate" $gate_worst]
note [format "  %-22s %d of %d found in the map, limit %.1f mV" "clock cells" $clock_count [dict size $cells] $clock_limit_mv]
set die [$block getDieArea]
note [format "  %-22s %.1f %.1f %.1f %.1f" "die" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
note [format "  %-22s %.1f %.1f %.1f %.1f" "keep-out" {*}$keep_out]
note [format "  %-22s %.1f %.1f %.1f %.1f" "monitor corner square" {*}$corner_box]
note [format "  %-22s %.1f %.1f %.1f %.1f, less the keep-out" "beside the keep-out" {*}$border_box]
note ""
note "Bands from the north, outside the keep-out"
note [join $band_lines "\n"]
note ""
note "Units of the core"
dict for {unit name} $unit_worst {
  note [instance_line $unit $name]
}
note ""
note "Worst ten cells, without fill, decap and antenna cells"
foreach entry [lrange $ranked 0 9] {
  note [instance_line "" [lindex $entry 0]]
}
close $report
