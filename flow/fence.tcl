# ============================================================================
# fence.tcl : placement fences for logic that must not straddle an SRAM row
# ============================================================================
#
# The record column's SRAMs face channel A (rec0, rec1), channel B (rec2,
# rec3) and channel C (rec4, rec5), so the record unit's pipeline lies in all
# three channels. A cone of logic between registers on both sides is pulled
# by the global placer to the middle of rows 2 and 3, where nothing can stand,
# and legalization then splits it between the two mouths of the row: on run
# 31 the write-back correction's multiplier (column_square_5 to
# square_part_6) crossed rows 2 and 3 four times and missed setup by
# 1.18 ns, 3.5 ns of it in wire buffers. A fence keeps such a cone, with the
# registers at its ends, in one channel.
#
# Fences are exclusive groups, made after global placement and held for the
# first legalization only. Repair buffers added in between belong to no
# group, and legalization would push those placed inside a fence out of it,
# so fence_adopt gives them to the fence they stand in.

proc fence_is_register {inst} {
  return [string match {sg13g2_*df*} [[$inst getMaster] getName]]
}

# The seeds and their combinational fan-in back to the registers that feed
# it. A register's fan-in is followed through its D pin only (scan and reset
# pins lead elsewhere). Tie cells are left out: they are repaired per load.
proc fence_fanin {seeds} {
  set cone [dict create]
  foreach seed $seeds {
    dict set cone $seed 1
  }
  set queue $seeds
  while {[llength $queue] > 0} {
    set inst  [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set is_register [fence_is_register $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ($is_register && [[$iterm getMTerm] getName] ne "D")} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[dict exists $cone $source] || [$master getType] ne "CORE" || [fence_is_register $source] ||
          [string match {sg13g2_tie*} [$master getName]]} {
        continue
      }
      dict set cone $source 1
      lappend queue $source
    }
  }
  return [dict keys $cone]
}

# Registers of one unit whose names start with one of the given bases
proc fence_registers {prefix bases} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] != 0 || ![fence_is_register $inst]} {
      continue
    }
    set short [string range $name [string length $prefix] end]
    foreach base $bases {
      if {[string first "$base\\\[" $short] == 0 || [string first "$base\[" $short] == 0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc fence_cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# An exclusive region with one box (microns) and a group holding the cells.
# The box is snapped to the rows and sites. The cells move into it keeping
# their order along each axis from global placement, spread evenly over it
# with a margin at its edges.
proc fence_create {name box insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width  [$site getWidth]
  set site_height [$site getHeight]
  lassign [lmap value $box {expr {int([ord::microns_to_dbu $value])}}] x0 y0 x1 y1
  set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
  set x1 [expr {[$core xMin] + (($x1 - [$core xMin]) / $site_width) * $site_width}]
  set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $site_height) * $site_height}]
  set y1 [expr {[$core yMin] + (($y1 - [$core yMin]) / $site_height) * $site_height}]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set count [llength $insts]
  foreach axis {0 1} {
    set keyed {}
    foreach inst $insts {
      lappend keyed [list [lindex [$inst getLocation] $axis] $inst]
    }
    set margin [expr {$axis == 0 ? 4 * $site_width : $site_height}]
    set low  [expr {[lindex [list $x0 $y0] $axis] + $margin}]
    set span [expr {[lindex [list $x1 $y1] $axis] - $margin - $low}]
    set rank 0
    foreach entry [lsort -integer -index 0 $keyed] {
      set inst [lindex $entry 1]
      set position [expr {$low + int($span * ($rank + 0.5) / $count)}]
      lassign [$inst getLocation] x y
      if {$axis == 0} {
        set x [expr {[$core xMin] + (($position - [$core xMin]) / $site_width) * $site_width}]
        set x [expr {min($x, $x1 - $margin - [[$inst getMaster] getWidth])}]
      } else {
        set y [expr {[$core yMin] + (($position - [$core yMin]) / $site_height) * $site_height}]
        set y [expr {min($y, $y1 - $margin - $site_height)}]
      }
      $inst setLocation $x $y
      incr rank
    }
  }
  set box [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}]
  set box_area [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
  set cell_area [fence_cell_area $insts]
  utl::report [format "Fence %s: %d cells, %.0f um2 in %.0f um2 (%.0f%%) at %s" $name [llength $insts] \
    $cell_area $box_area [expr {100.0 * $cell_area / $box_area}] $box]
  return $group
}

# Cells of no group that stand inside a fence's box join its group. Cells
# in the skip dictionary (those of the netlist when the fences were made)
# stay out: legalization moves them out of the fence.
proc fence_adopt {{skip {}}} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  if {[llength $boxes] == 0} {
    return
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed] ||
        [dict exists $skip $inst]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  utl::report "Fences: $adopted new cells joined the fence they stand in"
}

# Regions and groups go once the fenced cells are legal. Later stages
# legalize only around new cells, so the cells stay where they stand.
proc fence_remove {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}
