# ============================================================================
# em.tcl : supply and clock trunk geometry for the EM judge
# ============================================================================

set database $::env(EM_ODB)
set em_dir   $::env(EM_DIR)
set rails    {VDD VSS}

if {![file readable $database]} {
  error "$database is missing or unreadable"
}
read_db $database
set block [ord::get_db_block]
file mkdir $em_dir

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc rect_um {x0 y0 x1 y1} {
  return [join [list [um $x0] [um $y0] [um $x1] [um $y1]] "\t"]
}

proc row {stream kind layer rect type owner detail} {
  puts $stream [join [list $kind $layer $rect $type $owner $detail] "\t"]
}

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

# Boxes of each via definition relative to its origin, cached by name:
# the cut layer, the cut count, the bounding box of the cuts and the
# enclosure boxes on the routing layers.
array set via_shapes {}

proc via_definition {box} {
  global via_shapes
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  set name [$via getName]
  if {[info exists via_shapes($name)]} {
    return $via_shapes($name)
  }
  set cut_layer ""
  set cuts 0
  set cut_box {}
  set landings {}
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$layer getType] eq "CUT"} {
      set cut_layer [$layer getName]
      incr cuts
      if {$cut_box eq ""} {
        set cut_box $rect
      } else {
        lassign $cut_box x0 y0 x1 y1
        set cut_box [list [expr {min($x0, [lindex $rect 0])}] [expr {min($y0, [lindex $rect 1])}] \
                          [expr {max($x1, [lindex $rect 2])}] [expr {max($y1, [lindex $rect 3])}]]
      }
    } else {
      lappend landings [list [$layer getName] $rect]
    }
  }
  set via_shapes($name) [list $name $cut_layer $cuts $cut_box $landings]
  return $via_shapes($name)
}

proc shifted {rect x y} {
  lassign $rect x0 y0 x1 y1
  return [rect_um [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# One file a rail. The solver meshes the net's special wires, the landing
# boxes of its vias and the pin shapes of every instance on it, so all of
# them are written for the judge to find each segment's metal.
foreach rail $rails {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    error "no net $rail in $database"
  }
  set stream [open $em_dir/$rail.shapes.tsv w]
  puts $stream [join {kind layer x0 y0 x1 y1 type owner detail} "\t"]
  set core [$block getCoreArea]
  set die  [$block getDieArea]
  row $stream core - [rect_um [$core xMin] [$core yMin] [$core xMax] [$core yMax]] - - -
  row $stream die  - [rect_um [$die xMin] [$die yMin] [$die xMax] [$die yMax]] - - -

  # Special wires and vias
  set wire_index 0
  foreach wire [$net getSWires] {
    incr wire_index
    foreach box [$wire getWires] {
      set type [$box getWireShapeType]
      if {![$box isVia]} {
        row $stream wire [[$box getTechLayer] getName] \
          [rect_um [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $type $wire_index -
        continue
      }
      lassign [via_definition $box] name cut_layer cuts cut_box landings
      lassign [$box getViaXY] x y
      row $stream via $cut_layer [shifted $cut_box $x $y] $type $wire_index "$name $cuts"
      foreach landing $landings {
        lassign $landing layer rect
        row $stream landing $layer [shifted $rect $x $y] $type $wire_index $name
      }
    }
  }

  # Instances and their pin shapes
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$inst isPlaced]} {
      continue
    }
    set master [$inst getMaster]
    set class  [$master getType]
    set name   [$inst getName]
    set box    [$inst getBBox]
    row $stream inst - [rect_um [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $class $name [$master getName]
    foreach geometry [$pin getGeometries] {
      lassign $geometry layer rect
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set kind pin
      if {$class eq "PAD_POWER" && [$layer getName] eq "TopMetal2"} {
        set kind feed
      }
      row $stream $kind [$layer getName] [rect_um [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \
        $class $name [[$pin getMTerm] getName]
    }
  }
  close $stream
  puts "$rail: $wire_index special wires, [$net getITermCount] pins, [array size via_shapes] via definitions so far"
}

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# The trunk is the pad's clock net and every net routed with the trunk's
# rule. Each row gives one routed piece of a trunk net with its driver.
set stream [open $em_dir/trunk.tsv w]
puts $stream [join {net driver master layer width_um length_um} "\t"]
set pad_buffer [$block findInst clock_pad_buffer]
if {$pad_buffer eq "NULL"} {
  error "no clock_pad_buffer in $database"
}
set trunk_nets [list [[$pad_buffer findITerm A] getNet]]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_nets $net
  }
}
foreach net $trunk_nets {
  set driver "-"
  set driver_master "-"
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
      set driver_master [[$driver getMaster] getName]
      set driver [$driver getName]
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "trunk net [$net getName] has no routing in $database"
  }
  set walker [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set piece  [odb::dbWirePathShape]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        continue
      }
      set width  [expr {min([$shape getDX], [$shape getDY])}]
      set length [expr {max([$shape getDX], [$shape getDY])}]
      puts $stream [join [list [$net getName] $driver $driver_master [[$shape getTechLayer] getName] \
        [um $width] [um $length]] "\t"]
    }
  }
}
close $stream
puts "trunk: [llength $trunk_nets] nets"
