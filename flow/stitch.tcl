# ============================================================================
# stitch.tcl : scan chains ordered by placement, with lockup latches
# ============================================================================

source flow/tech.tcl
read_db $build_dir/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc find_master {name} {
  return [[ord::get_db] findMaster $name]
}

proc pad_pin_net {port_name pin_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  foreach iterm [[$port getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm $pin_name] getNet]
    }
  }
  utl::error FLW 20 "Port $port_name reaches no pad."
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan flip-flops and their shift clock edge
# ----------------------------------------------------------------------------

# Shift mode holds test_mode high, so every clock mux passes clk (A1) and
# every clock gate is open. The edge is the parity of the inverters between
# the clk pad and the flip-flop.
set clock_pad_net [pad_pin_net clk p2c]

proc shift_edge {flop} {
  global clock_pad_net
  set net [[$flop findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $clock_pad_net} {
      return [expr {$inversions % 2 ? "fall" : "rise"}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_inv_*   { incr inversions; set input A }
      sg13g2_buf_*   { set input A }
      sg13g2_slgcp_* { set input CLK }
      sg13g2_mux2_*  { set input A1 }
      default        { break }
    }
    set net [[$inst findITerm $input] getNet]
  }
  utl::error FLW 21 "Clock of [$flop getName] does not trace back to the clk pad in shift mode."
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}

set scan_enable [pad_pin_net scan_en p2c]
set edge [dict create]
foreach flop $flops {
  dict set edge $flop [shift_edge $flop]
  [$flop findITerm SCE] connect $scan_enable
}
set falling [llength [lsearch -all [dict values $edge] fall]]
utl::report "Scan flip-flops: [llength $flops], [expr {[llength $flops] - $falling}] on the rising and $falling on the falling edge of clk"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The chains take five vertical stripes of equal flip-flop count, west to
# east in the order of their pads on the south side. Each runs north through
# the west half of its stripe and back south through the east half, in
# horizontal bands walked in alternate directions. The band height that
# minimizes wire for n cells spread over an area A is sqrt(3 A / n).
set chain_count 5

proc by_x {a b} {
  return [expr {[lindex $a 1] - [lindex $b 1]}]
}

proc serpentine {cells northward} {
  if {[llength $cells] == 0} {
    return {}
  }
  set xs [lmap cell $cells {lindex $cell 1}]
  set ys [lmap cell $cells {lindex $cell 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width  [expr {max([tcl::mathfunc::max {*}$xs] - $x0, 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y0, 1)}]
  set band [expr {max(int(sqrt(3.0 * $width * $height / [llength $cells])), [ord::microns_to_dbu 8.0])}]
  set bands [dict create]
  foreach cell $cells {
    set index [expr {([lindex $cell 2] - $y0) / $band}]
    if {!$northward} {
      set index [expr {-$index}]
    }
    dict lappend bands $index $cell
  }
  set order {}
  set eastward 1
  foreach index [lsort -integer [dict keys $bands]] {
    set row [lsort -command by_x [dict get $bands $index]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

set cells {}
foreach flop $flops {
  lassign [centre $flop] x y
  lappend cells [list $flop $x $y]
}
set cells [lsort -command by_x $cells]

set base  [expr {[llength $cells] / $chain_count}]
set extra [expr {[llength $cells] % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set stripe [lrange $cells $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {[llength $stripe] / 2}]
  set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1] \
                    [serpentine [lrange $stripe $half end] 0]]
  lappend chains [lmap cell $order {lindex $cell 0}]
}

# Falling-edge flip-flops of a chain are gathered where the first of them
# falls, so that the chain changes edge at most twice.
proc gather_falling {chain} {
  global edge
  set rising  {}
  set falling {}
  set at -1
  foreach flop $chain {
    if {[dict get $edge $flop] eq "fall"} {
      if {$at < 0} {
        set at [llength $rising]
      }
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  if {$at < 0} {
    return $chain
  }
  return [linsert $rising $at {*}$falling]
}

# A synchronizer's first stage may go metastable, so no chain ends on one:
# the last flip-flop that is not a first stage moves to the end.
proc is_first_stage {flop} {
  return [string match */stage1* [$flop getName]]
}

proc end_off_synchronizer {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_first_stage [lindex $chain $index]]} {
      set flop [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $flop]]
    }
  }
  utl::error FLW 22 "A chain holds only synchronizer first stages."
}

set chains [lmap chain $chains {end_off_synchronizer [gather_falling $chain]}]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# A lockup latch (open while clk is low) sits wherever the edge changes. Its
# gate takes the clock of the rising-edge flip-flop of the pair: after a
# rising-edge flip-flop it holds the old bit through the high phase, and
# ahead of one it passes the falling-edge bit in the low phase.
set latch_master [find_master sg13g2_dllrq_1]
set tie_master   [find_master sg13g2_tiehi]

proc add_lockup {chain index data_net previous next} {
  global block latch_master tie_master edge
  set rising_flop [expr {[dict get $edge $previous] eq "rise" ? $previous : $next}]
  lassign [centre $next] x y

  set name   "scan_lockup_${chain}_$index"
  set latch  [odb::dbInst_create $block $latch_master $name]
  set tie    [odb::dbInst_create $block $tie_master ${name}_tie]
  set high   [odb::dbNet_create $block ${name}_reset_n]
  set output [odb::dbNet_create $block ${name}_q]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED

  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect [[$rising_flop findITerm CLK] getNet]
  [$latch findITerm Q] connect $output
  return $output
}

set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [pad_pin_net "scan_in\[$chain\]" p2c]
  set previous ""
  set index 0
  foreach flop [lindex $chains $chain] {
    if {$previous ne "" && [dict get $edge $previous] ne [dict get $edge $flop]} {
      set net [add_lockup $chain $index $net $previous $flop]
      incr latches
    }
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm Q] getNet]
    set previous $flop
    incr index
  }

  # The RTL ties scan_out low; the pad now takes the last flip-flop.
  set out_net [pad_pin_net "scan_out\[$chain\]" c2p]
  set pad_pin {}
  foreach iterm [$out_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "c2p"} {
      set pad_pin $iterm
    }
  }
  set tie [driver_of $out_net]
  $pad_pin disconnect
  $pad_pin connect $net
  if {$tie ne "NULL" && [string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
    set tie_inst [$tie getInst]
    if {[llength [$out_net getITerms]] == 1} {
      odb::dbInst_destroy $tie_inst
      odb::dbNet_destroy $out_net
    }
  }
}
utl::report "Lockup latches: $latches"

# Later stages and the floorplan check judge the chains from here on.
odb::dbBoolProperty_create $block scan_stitched 1

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------

# scan_en now reaches every flip-flop, and the chain ends run to the south
# pads, so both get buffer trees.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
global_connect

set cell_padding 1
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

# One line a chain element, in shift order from scan_in to scan_out: chain,
# position, kind (flop or latch), shift edge, x and y in um, instance.
set report [open $report_dir/scan_chains.rpt w]
puts $report [format "# %-5s %-8s %-6s %-5s %9s %9s  %s" chain position kind edge x_um y_um instance]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  set previous ""
  set wire 0.0
  foreach flop [lindex $chains $chain] {
    if {$previous ne "" && [dict get $edge $previous] ne [dict get $edge $flop]} {
      set latch [$block findInst "scan_lockup_${chain}_$position"]
      lassign [centre $latch] x y
      puts $report [format "  %-5d %-8s %-6s %-5s %9.2f %9.2f  %s" $chain - latch low [um $x] [um $y] [$latch getName]]
    }
    lassign [centre $flop] x y
    if {$previous ne ""} {
      lassign [centre $previous] px py
      set wire [expr {$wire + [um [expr {abs($x - $px) + abs($y - $py)}]]}]
    }
    puts $report [format "  %-5d %-8d %-6s %-5s %9.2f %9.2f  %s" $chain $position flop [dict get $edge $flop] [um $x] [um $y] [$flop getName]]
    set previous $flop
    incr position
  }
  lappend lengths $position
  utl::report [format "Chain %d: %d flip-flops, %.0f um from flop to flop" $chain $position $wire]
}
close $report
utl::report "Chain lengths: [join $lengths { }]"

write_verilog $build_dir/3_2_stitch.v
write_db $build_dir/3_2_stitch.odb
