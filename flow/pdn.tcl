# ============================================================================
# pdn.tcl : core ring, straps and pad connections
# ============================================================================

source flow/tech.tcl
read_db $build_dir/2_2_scan.odb

set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap sizes
# ----------------------------------------------------------------------------

# Hand calculation at 1.0 times workload power, estimated at 60 mW (50 mA at
# 1.2 V) for 0.80 mm2 of cells, against 19.2 mV (1.6%):
#   mesh   each direction conducts as a sheet of w / (Rs * p):
#          TopMetal1 6 / (0.021 * 120) = 2.4 S, TopMetal2 10 / (0.0145 * 120)
#          = 5.7 S. An evenly loaded square held at its edges drops
#          0.074 * I / S = 0.074 * 50 mA / 2.4 S = 1.5 mV at its centre.
#   ring   10 um of TopMetal2 is 1.45 mOhm/um; 8 mA from a pad over the
#          400 um from the south and west pads round the monitor: 4.6 mV.
#   rails  Metal1 0.44 um is 0.31 Ohm/um; 0.1 uA/um at three times the mean
#          density, fed every 120 um from both ends: 0.1 uA * 0.31 * 120^2 / 8
#          = 0.06 mV.
#   vias   about 10 uA a stack through about 8 Ohm: 0.1 mV.
# That is about 6 mV. The monitor corner is the weak spot: no TopMetal1 runs
# over its 395 um, and the cells at its north and east edges are fed by the
# TopMetal2 straps that cross it from the west ring.
set rail_width       0.44
set tm1_strap_width  6.0
set tm1_strap_pitch  120.0
set tm2_strap_width  10.0
set tm2_strap_pitch  120.0
set ring_width       10.0
set ring_spacing     5.0

# SRAMs draw about 0.55 pJ an access, 70 uW at 120 MHz, so their Metal5
# straps are sized for signal room, not current. A 30 um pitch puts a VDD
# and a VSS strap over every 38 um band of VDD! and VSS! pins.
set sram_strap_width   2.0
set sram_strap_spacing 13.0
set sram_strap_pitch   30.0

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The ring sits centred in the gap between the core and the pads' inner edge.
set core [$block getCoreArea]
set pad_inner_edge 0
foreach pad [concat [instances_of sg13g2_IOPadVdd] [instances_of sg13g2_IOPadVss]] {
  set box [$pad getBBox]
  if {[um [$box xMax]] < [um [$core xMin]]} {
    set pad_inner_edge [expr {max($pad_inner_edge, [um [$box xMax]])}]
  }
}
set ring_gap    [expr {[um [$core xMin]] - $pad_inner_edge}]
set ring_offset [expr {($ring_gap - 2 * $ring_width - $ring_spacing) / 2}]

define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths [list $ring_width $ring_width] -spacings [list $ring_spacing $ring_spacing] \
  -core_offsets [list $ring_offset $ring_offset]

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring

add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width \
  -pitch $tm1_strap_pitch -offset [expr {$tm1_strap_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width \
  -pitch $tm2_strap_pitch -offset [expr {$tm2_strap_pitch / 4}] -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The macros block Metal1 to Metal4 and bring VDD!, VDDARRAY! and VSS! up on
# Metal4 bars; Metal5 straps cross the bars and meet the TopMetal1 straps.
define_pdn_grid -macro -name sram -cells $sram_masters -grid_over_boundary -voltage_domains CORE

add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
  -spacing $sram_strap_spacing -pitch $sram_strap_pitch -offset 4.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Monitor grid
# ----------------------------------------------------------------------------

# The monitor's VDD and VSS bars lie on TopMetal1 along its north and east
# edges; the core's TopMetal2 straps cross the east bars.
define_pdn_grid -macro -name monitor -cells bfd_pmon -grid_over_pg_pins -voltage_domains CORE
add_pdn_connect -grid monitor -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

pdngen -failed_via_report $report_dir/pdn_failed_vias.txt

# ----------------------------------------------------------------------------
# Pad connections
# ----------------------------------------------------------------------------

# Each core supply pad is joined to its ring rail by a pair of straps; the
# stock pad connection joins every pad's bus and none on the north and south.
# VDD has the outer rail and starts on the VDD pad's TopMetal2 pin. VSS has
# the inner rail and starts on the VSS pad's inner TopMetal1 bus, so it
# crosses the VDD rail on the top layer that the rail does not use. A strap
# is cut where an opposite-net shape of the grid runs on its layer, and
# TopVia2 arrays join it to same-net shapes on the other top layer.
#
# Two 29 um straps 5 um apart take the place of one 60 um strap: TopMetal
# wider than 30 um needs slits (Slt.c), and TopMetal2 lines over 5 um wide
# want 5 um of space on a run of 50 um (TM2.bR), to each other and to the
# other net. The pair spans 63 um, inside the VDD pad's 65 um TopMetal2 pin.
set pad_strap_width 29.0
set pad_strap_gap   5.0
set strap_clearance {TopMetal1 2.5 TopMetal2 5.0}
set via_pitch       2.0
set via_margin      1.0
set via_size        0.9
set via_spacing     1.06

proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set rect [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
  lassign $rect x0 y0 x1 y1
  return [expr {$x0 < $x1 && $y0 < $y1 ? $rect : {}}]
}

proc supply_shapes {net_name layer_name} {
  set shapes {}
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend shapes [list [$box getWireShapeType] [box_rect $box]]
      }
    }
  }
  return $shapes
}

proc pad_contact {pad pin layer_name} {
  lassign [box_rect [[ord::get_db_block] getCoreArea]] cx0 cy0 cx1 cy1
  set centre_x [expr {($cx0 + $cx1) / 2}]
  set centre_y [expr {($cy0 + $cy1) / 2}]
  set best {}
  foreach geometry [[$pad findITerm $pin] getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ne $layer_name} {
      continue
    }
    set shape [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    set distance [expr {abs(([$rect xMin] + [$rect xMax]) / 2 - $centre_x) + abs(([$rect yMin] + [$rect yMax]) / 2 - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $shape
      set best_distance $distance
    }
  }
  return $best
}

proc grid_vias {net_name} {
  set vias {}
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getTopLayer] getName] eq "TopMetal2"} {
        lappend vias [box_rect $box]
      }
    }
  }
  return $vias
}

# A cut is left out where the grid already joins the two top layers, as at
# the ends of the core straps on the ring: two arrays on different pitches
# overlap there and break the TopVia2 size and space rules (TV2.a, TV2.b).
proc add_via_array {wire rect existing} {
  global via_pitch via_margin via_size via_spacing
  set via [[ord::get_db_tech] findVia TopVia2EWNS]
  set pitch  [ord::microns_to_dbu $via_pitch]
  set margin [ord::microns_to_dbu $via_margin]
  set reach  [ord::microns_to_dbu [expr {$via_size / 2 + $via_spacing}]]
  set nearby {}
  foreach other $existing {
    if {[overlap $other [list [expr {[lindex $rect 0] - $reach}] [expr {[lindex $rect 1] - $reach}] \
                              [expr {[lindex $rect 2] + $reach}] [expr {[lindex $rect 3] + $reach}]]] ne ""} {
      lappend nearby $other
    }
  }
  lassign $rect x0 y0 x1 y1
  for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $pitch} {
    for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $pitch} {
      set keep_out [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
      set clear 1
      foreach other $nearby {
        if {[overlap $other $keep_out] ne ""} {
          set clear 0
          break
        }
      }
      if {$clear} {
        odb::dbSBox_create $wire $via $x $y STRIPE
      }
    }
  }
}

proc connect_supply_pad {pad net_name other_net} {
  global pad_strap_width pad_strap_gap strap_clearance
  set block [ord::get_db_block]
  lassign [box_rect [$pad getBBox]] px0 py0 px1 py1
  lassign [box_rect [$block getCoreArea]] cx0 cy0 cx1 cy1
  set vertical [expr {$py0 >= $cy1 || $py1 <= $cy0}]

  # Contact and strap layers
  if {$net_name eq "VDD"} {
    set contact [pad_contact $pad vdd TopMetal2]
    set strap_layer TopMetal2
  } else {
    set contact [pad_contact $pad vss TopMetal1]
    set strap_layer [expr {$vertical ? "TopMetal1" : "TopMetal2"}]
  }
  set other_layer [expr {$strap_layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
  set contact_layer [expr {$net_name eq "VDD" ? "TopMetal2" : "TopMetal1"}]

  # Ring rail nearest the pad
  set rail {}
  foreach shape [concat [supply_shapes $net_name TopMetal1] [supply_shapes $net_name TopMetal2]] {
    lassign $shape type rect
    if {$type ne "RING"} {
      continue
    }
    lassign $rect rx0 ry0 rx1 ry1
    set facing [expr {$vertical ? ($rx1 - $rx0 > $ry1 - $ry0) : ($ry1 - $ry0 > $rx1 - $rx0)}]
    set distance [expr {$vertical ? abs(($ry0 + $ry1) / 2 - ($py0 + $py1) / 2) : abs(($rx0 + $rx1) / 2 - ($px0 + $px1) / 2)}]
    if {$facing && ($rail eq "" || $distance < $rail_distance)} {
      set rail $rect
      set rail_layer [expr {$rx1 - $rx0 > $ry1 - $ry0 ? "TopMetal2" : "TopMetal1"}]
      set rail_distance $distance
    }
  }

  # Strap outlines, from the contact across the rail
  lassign $contact kx0 ky0 kx1 ky1
  lassign $rail rx0 ry0 rx1 ry1
  if {$vertical} {
    set centre [expr {($px0 + $px1) / 2}]
    set along  [list [expr {min($ky0, $ry0)}] [expr {max($ky1, $ry1)}]]
  } else {
    set centre [expr {($py0 + $py1) / 2}]
    set along  [list [expr {min($kx0, $rx0)}] [expr {max($kx1, $rx1)}]]
  }
  set width [ord::microns_to_dbu $pad_strap_width]
  set inner [expr {[ord::microns_to_dbu $pad_strap_gap] / 2}]
  set pieces [list [list [expr {$centre - $inner - $width}] [expr {$centre - $inner}]] \
                   [list [expr {$centre + $inner}] [expr {$centre + $inner + $width}]]]

  # Cut the straps around opposite-net shapes on their layer
  set clearance [ord::microns_to_dbu [dict get $strap_clearance $strap_layer]]
  foreach shape [supply_shapes $other_net $strap_layer] {
    lassign [lindex $shape 1] sx0 sy0 sx1 sy1
    if {$vertical} {
      set blocked [list [expr {$sx0 - $clearance}] [expr {$sx1 + $clearance}]]
      set reach   [expr {$sy1 > [lindex $along 0] && $sy0 < [lindex $along 1]}]
    } else {
      set blocked [list [expr {$sy0 - $clearance}] [expr {$sy1 + $clearance}]]
      set reach   [expr {$sx1 > [lindex $along 0] && $sx0 < [lindex $along 1]}]
    }
    if {!$reach} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece low high
      lassign $blocked block_low block_high
      if {$block_high <= $low || $block_low >= $high} {
        lappend kept $piece
        continue
      }
      if {$block_low > $low} {
        lappend kept [list $low $block_low]
      }
      if {$block_high < $high} {
        lappend kept [list $block_high $high]
      }
    }
    set pieces $kept
  }

  # Straps and vias
  set existing [grid_vias $net_name]
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set layer [[ord::get_db_tech] findLayer $strap_layer]
  set joints {}
  if {$contact_layer ne $strap_layer} {
    lappend joints $contact
  }
  if {$rail_layer ne $strap_layer} {
    lappend joints $rail
  }
  set strap_area 0
  foreach piece $pieces {
    lassign $piece low high
    if {$high - $low < [ord::microns_to_dbu 10.0]} {
      continue
    }
    if {$vertical} {
      set rect [list $low [lindex $along 0] $high [lindex $along 1]]
    } else {
      set rect [list [lindex $along 0] $low [lindex $along 1] $high]
    }
    odb::dbSBox_create $wire $layer {*}$rect STRIPE
    incr strap_area [expr {$high - $low}]
    foreach joint $joints {
      set shared [overlap $rect $joint]
      if {$shared ne ""} {
        add_via_array $wire $shared $existing
      }
    }
  }
  utl::report [format "%-20s %s strap %6.1f um wide on %s" [$pad getName] $net_name [ord::dbu_to_microns $strap_area] $strap_layer]
}

foreach pad [instances_of sg13g2_IOPadVdd] {
  connect_supply_pad $pad VDD VSS
}
foreach pad [instances_of sg13g2_IOPadVss] {
  connect_supply_pad $pad VSS VDD
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set report [open $report_dir/pdn.txt w]
puts $report [format "%-20s %8.2f um" "ring gap" $ring_gap]
puts $report [format "%-20s %8.2f um" "ring offset" $ring_offset]
close $report

# Only fixed instances are judged here: the tie cells that the floorplan put
# beside their loads are placed, and joined to the rails, by the next stage.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/pdn_$net.rpt
}

write_db $build_dir/2_3_pdn.odb
