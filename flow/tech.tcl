# ============================================================================
# tech.tcl : technology, libraries and corners for OpenROAD stages
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set io_dir       $::env(IO_DIR)
set build_dir    $::env(FLOW_BUILD)
set report_dir   $build_dir/reports

set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}

proc read_physical_views {} {
  global platform_dir sram_dir sram_masters
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  read_lef views/bfd_pmon.lef
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The SRAM views name their fast corner after -55 C and the pads after their
# 3.3 V ring; both are read as the chip's corner of the same role. Pad views
# come from the kit's own folder, since the platform's lack the analog pad.
set corners {
  slow_1p08V_125C  slow_1p08V_125C  slow_1p08V_3p0V_125C
  typ_1p20V_25C    typ_1p20V_25C    typ_1p2V_3p3V_25C
  fast_1p32V_m40C  fast_1p32V_m55C  fast_1p32V_3p6V_m40C
}

define_corners {*}[lmap {corner sram_corner io_corner} $corners {set corner}]

foreach {corner sram_corner io_corner} $corners {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$corner.lib
  read_liberty -corner $corner $io_dir/lib/sg13g2_io_$io_corner.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner.lib
  }
  read_liberty -corner $corner views/bfd_pmon_$corner.lib
}

# ----------------------------------------------------------------------------
# Cells kept out of optimisation
# ----------------------------------------------------------------------------

# The weakest buffer is kept out of repair: run 19's worst routed setup path
# ran through eight sg13g2_buf_1 fanout buffers in series, 0.3 to 0.7 ns
# each, that the fanout repair had strung on the run builder's selects.
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
