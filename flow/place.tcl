# ============================================================================
# place.tcl : global placement, repair and detailed placement
# ============================================================================

source flow/tech.tcl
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
