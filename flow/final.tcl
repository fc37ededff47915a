# ============================================================================
# final.tcl : filler cells, supply connections and hand-off files
# ============================================================================

source flow/tech.tcl
read_db $build_dir/5_5_close.odb

set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Plain fill only: decap cells added after routing can break the spacing
# to wires.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/final_grid_$net.rpt
}

# ----------------------------------------------------------------------------
# Database, netlist and DEF
# ----------------------------------------------------------------------------

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cell_count
  }
}
set report [open $report_dir/final_summary.txt w]
puts $report [format "%-28s %12d" "standard cells" $cell_count]
puts $report [format "%-28s %12.0f um2" "standard cell area" $cell_area]
close $report
