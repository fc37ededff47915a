# ============================================================================
# synth.tcl : Yosys synthesis of bfd_chip for IHP SG13G2
# ============================================================================

yosys -import

set build_dir    $::env(FLOW_BUILD)
set report_dir   $build_dir/reports
set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set period_ps    $::env(ABC_PERIOD_PS)

set stdcell_lib  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set io_lib       $::env(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set sram_libs    [glob $sram_dir/lib/RM_IHPSG13_*P_512x{64,32,16}_c2_bm_bist_slow_1p08V_125C.lib]

# ----------------------------------------------------------------------------
# Cell libraries as black boxes
# ----------------------------------------------------------------------------

foreach lib [list $stdcell_lib $io_lib {*}$sram_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

set rtl_files {}
set list_file [open $::env(FLOW_RTL_LIST)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend rtl_files $line
  }
}
close $list_file

# The monitor stub is empty and stays a black box, so the netlist links it to
# the abstract's LEF and Liberty.
read_slang -D SYNTHESIS --keep-hierarchy --empty-blackboxes --ignore-assertions \
  --top bfd_chip {*}$rtl_files
setattr -unset init
hierarchy -check -top bfd_chip

# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------

# Every bfd_* module keeps its hierarchy, so that cells can be grouped by
# unit in the floorplan and the constraints name registers by their path.
set kept_modules {}
foreach module [tee -q -s result.string select -list-mod =*] {
  set is_design [expr {![rtlil::has_attr -mod $module blackbox]}]
  if {$is_design && [string match "bfd_*" $module] && $module ne "bfd_chip"} {
    lappend kept_modules $module
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top bfd_chip -run :fine

# The generic script's own ABC pass is kept off the record unit's
# parallel-prefix sums (its function fast_sum, found by the source lines that
# the cells carry). That pass restructures for area ahead of technology
# mapping and rebuilt the sums of the accumulate loop as carry chains: count
# bit 25 of run 36's netlist was 80 timing points deep (4.81 ns at the slow
# corner without wires). The RTL is the same either way; only the grouping of
# logic for the mapper changes.
proc function_lines {file name} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set first 0
  set index 0
  foreach line $lines {
    incr index
    if {$first == 0 && [regexp "^\\s*function\\s.*\\m${name}\\s*\\(" $line]} {
      set first $index
    } elseif {$first > 0 && [regexp {^\s*endfunction} $line]} {
      return [list $first $index]
    }
  }
  error "synth: function $name not found in $file"
}

set prefix_file rtl/bfd_label_records.sv
lassign [function_lines $prefix_file fast_sum] prefix_first prefix_last
set prefix_patterns {}
for {set line $prefix_first} {$line <= $prefix_last} {incr line} {
  lappend prefix_patterns "=bfd_label_records*/a:src=$prefix_file:$line.*"
}
# The record unit's one-stage products, and the sums that take their
# results, are kept off it too, and each is mapped in a pass of its own
# below. Within the whole unit their depth
# follows the unit's deepest path, which moves with unrelated logic: the RTL
# of bad6d49 changed only other units and gave the 16x16 product of
# sum_fix_6 and the 16x4 products of count_column_part_5 ripple chains 35
# gates deep (-3.4 ns at placement, against -2.1 ns for run 68's netlist).
# Their cells carry no source line, so each product is found as the input
# cone of its register up to the registers before it, and marked.
synth -top bfd_chip -run fine:check -noabc
set prefix_count [tee -q -s result.string select -count {*}$prefix_patterns]
puts "synth: fast_sum lines $prefix_first to $prefix_last of $prefix_file: $prefix_count"
if {![regexp {^(\d+) objects} $prefix_count -> prefix_objects] || $prefix_objects < 1000} {
  error "synth: the record unit's prefix sums were not found ($prefix_count)"
}

set register_types {$_DFF_P_ $_DFF_N_ $_DFF_PN0_ $_DFF_PN1_ $_DFF_NN0_ $_DFF_NN1_ $_DFFE_PP_ $_DFFE_PN_
  $_DFFE_PN0P_ $_DFFE_PN1P_ $_DFFE_PP0P_ $_DFFE_PP1P_ $_SDFF_PP0_ $_SDFF_PP1_ $_SDFFE_PP0P_ $_SDFFE_PP1P_
  $_SDFFCE_PP0P_ $_SDFFCE_PP1P_ $_DLATCH_P_ $_DLATCH_N_}
set register_stops ""
foreach type $register_types {
  append register_stops ":-$type"
}
set product_registers {column_square_5 count_column_part_5 sum_fix_6 square_part_6 square_high_6 count_column_6 square_fix_7}
set product_index 0
foreach register $product_registers {
  incr product_index
  select -set product =bfd_label_records*/w:$register* %ci2 %ci*$register_stops
  set product_count [tee -q -s result.string select -count @product t:\$_*DFF* %d t:\$_DLATCH* %d]
  puts "synth: product $register: $product_count"
  if {![regexp {^(\d+) objects} $product_count -> product_objects] || $product_objects < 40} {
    error "synth: the record unit's product $register was not found ($product_count)"
  }
  setattr -set record_product $product_index @product
}
select -clear

select *
select -del {*}$prefix_patterns =bfd_label_records*/a:record_product
abc
select -clear
opt -fast
synth -top bfd_chip -run check:
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

# Pads and clock gates come only from the RTL, and delay cells only from hold
# repair; the mapper would otherwise use input pads as buffers. The other two
# are barred as in the platform.
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

techmap -map $platform_dir/cells_latch.v
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt

# The stock flow's area script maps for delay, and is the faster of its two
# scripts on this kit. Its buffering step is left out: repair_design buffers
# after placement, and the netlist keeps no ABC buffers. The script has no
# {D} step, so ABC_PERIOD_PS sets no target: mapping and sizing against a
# 5.5 ns target gave a worse placed slack (-2.13 against -0.87 ns on the
# same RTL), with 2% fewer cells.
set abc_constraints $build_dir/abc.constr
set constraints_file [open $abc_constraints w]
puts $constraints_file "set_driving_cell sg13g2_buf_4"
puts $constraints_file "set_load 6.0"
close $constraints_file

set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c"
# The products and the sums after them are mapped without the script's
# -B 0.9 (ABC's delay multiplier in gate selection): after the clock tree's
# repair that gave -0.147 ns against -0.315 ns for the products alone and
# -0.876 ns for the products with it (runs 73, 71 and 70).
set product_script "+strash;dch;map;topo;stime,-c;upsize,-c;dnsize,-c"
# The record unit's prefix sums are mapped in a pass of their own first.
# The mapper takes one module at a time and gives every path up to that
# module's deepest for area; within the whole record unit it built the sums
# as chains 24 gates deep (run 49: the joined sum of the own-moment stage,
# carried_q[4] to carried_q[5], -3.8 ns after the clock tree). Alone, their
# deepest path is a sum's own depth.
select {*}$prefix_patterns
set prefix_cells [tee -q -s result.string select -count %]
puts "synth: prefix sum cells mapped apart: $prefix_cells"
abc -script $abc_script -liberty $stdcell_lib {*}$dont_use_args \
  -constr $abc_constraints -D $period_ps
set product_index 0
foreach register $product_registers {
  incr product_index
  select =bfd_label_records*/a:record_product=$product_index
  set product_count [tee -q -s result.string select -count %]
  puts "synth: product $register mapped apart: $product_count"
  if {![regexp {^(\d+) objects} $product_count -> product_objects] || $product_objects < 40} {
    error "synth: the record unit's product $register lost its mark ($product_count)"
  }
  abc -script $product_script -liberty $stdcell_lib {*}$dont_use_args \
    -constr $abc_constraints -D $period_ps
}
select -clear
abc -script $abc_script -liberty $stdcell_lib {*}$dont_use_args \
  -constr $abc_constraints -D $period_ps

setundef -zero

# splitnets leaves the module's wires in an order that varied from run to
# run of one checkout (the same wires in every run, sorted), and insbuf then
# named and chained the tie and alias buffers differently: four runs gave
# four netlists. Sorting the design by name after it fixes the order.
splitnets
sort
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

tee -o $report_dir/synth_check.txt check
check -assert -mapped
set stat_args {}
foreach lib [list $stdcell_lib $io_lib {*}$sram_libs] {
  lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args

# Logic cells exclude buffers, delay cells, ties and pads. The frontend gives
# every instance its own module, named after the instance path, so each kept
# module counts toward the core unit at the head of its path.
proc logic_cells {module} {
  set selection "=$module/t:sg13g2_* =$module/t:sg13g2_buf_* %d =$module/t:sg13g2_dlygate* %d"
  append selection " =$module/t:sg13g2_tie* %d =$module/t:sg13g2_IOPad* %d"
  return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}

set unit_cells [dict create]
foreach module $kept_modules {
  set path [lindex [split $module "\$"] end]
  set unit [join [lrange [split $path "."] 0 2] "."]
  if {![string match "bfd_chip.u_core*" $unit]} {
    continue
  }
  dict incr unit_cells $unit [logic_cells $module]
}

set count_file [open $report_dir/synth_cells.txt w]
puts $count_file [format "%-32s %8s" "instance" "cells"]
set core_total 0
foreach unit [lsort [dict keys $unit_cells]] {
  set count [dict get $unit_cells $unit]
  incr core_total $count
  puts $count_file [format "%-32s %8d" [string map {bfd_chip. "" . /} $unit] $count]
}
puts $count_file [format "%-32s %8d" "total" $core_total]
close $count_file

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
