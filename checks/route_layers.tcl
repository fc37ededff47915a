# ============================================================================
# route_layers.tcl : signal and clock wires kept to Metal5
# ============================================================================

set check_name route_layers
source [file join [file dirname [info script]] check_start.tcl]

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

puts $report "route_layers of $database"
if {![file readable $database]} {
  finish 0 "database $database is missing or unreadable"
}
if {[catch {read_db $database} message]} {
  finish 0 "cannot read $database: $message"
}

set block     [ord::get_db_block]
set tech      [[ord::get_db] getTech]
set top_name  Metal5
set top_level [[$tech findLayer $top_name] getRoutingLevel]

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Every segment and via of every signal and clock net is decoded; a via
# counts at its top layer.
proc shape_level {decoder op} {
  if {$op == $odb::dbWireDecoder_TECH_VIA} {
    return [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
  }
  if {$op == $odb::dbWireDecoder_VIA} {
    return [[[$decoder getVia] getTopLayer] getRoutingLevel]
  }
  if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                   $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
    return [[$decoder getLayer] getRoutingLevel]
  }
  return 0
}

set routed_nets 0
set high_nets   {}
set level_names {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    dict set level_names [$layer getRoutingLevel] [$layer getName]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set highest 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set highest [expr {max($highest, [shape_level $decoder $op])}]
  }
  if {$highest > $top_level} {
    lappend high_nets "[$net getName] on [dict get $level_names $highest]"
  }
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# A chip port above Metal5 must be a bond pad's opening: its pin lies
# inside a bond pad cell, which the kit draws, and no wire of the port's
# net rises to it.
set bond_pads {}
foreach inst [$block getInsts] {
  if {[string match bondpad_* [[$inst getMaster] getName]]} {
    lappend bond_pads [$inst getBBox]
  }
}

proc inside_bond_pad {box} {
  global bond_pads
  foreach pad $bond_pads {
    if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] &&
        [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} {
      return 1
    }
  }
  return 0
}

set bond_pad_ports 0
set high_ports     {}
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] <= $top_level} {
        continue
      }
      if {[inside_bond_pad $box]} {
        incr bond_pad_ports
      } else {
        lappend high_ports "[$port getName] on [[$box getTechLayer] getName] at [um [$box xMin]] [um [$box yMin]]"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts $report [format "%-28s %12d" "routed signal and clock nets" $routed_nets]
puts $report [format "%-28s %12d" "nets with wires above $top_name" [llength $high_nets]]
puts $report [format "%-28s %12d" "ports on bond pads" $bond_pad_ports]
puts $report [format "%-28s %12d" "other ports above $top_name" [llength $high_ports]]
foreach line [concat $high_nets $high_ports] {
  puts $report "  $line"
}

if {$routed_nets == 0} {
  finish 0 "no routed signal net in $database"
}
set detail [format "%d routed nets, %d with wires above %s, %d ports above it outside a bond pad; %d ports on bond pads" \
  $routed_nets [llength $high_nets] $top_name [llength $high_ports] $bond_pad_ports]
if {[llength $high_nets] || [llength $high_ports]} {
  append detail "; first: [lindex [concat $high_nets $high_ports] 0]"
}
finish [expr {[llength $high_nets] == 0 && [llength $high_ports] == 0}] $detail
