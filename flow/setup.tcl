# ============================================================================
# setup.tcl : libraries, corners and wire parasitics
# ============================================================================

set platform_dir  $::env(PLATFORM_DIR)
set sram_dir      $::env(SRAM_DIR)
set procmon_dir   $::env(PROCMON_DIR)
set srams         {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count $::env(THREADS)

# ---- physical views --------------------------------------------------------

if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
  read_lef $procmon_dir/aubisque_procmon.lef
}

# ---- clock gates -----------------------------------------------------------

# Net above a clock gate's output, up to a net that no gate drives
proc ungated_net {net} {
  while {1} {
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      return $net
    }
    set net [[$gate findITerm CLK] getNet]
  }
}

# Pictures need the physical views alone
if {[info exists views_only]} return

# ---- corners ---------------------------------------------------------------

# The kit characterizes its SRAMs at -55 C for the fast corner, against -40 C
# for the cells and pads; the SRAM view is the nearest there is.
array set corner_suffix {
  slow  {stdcell slow_1p08V_125C   io slow_1p08V_3p0V_125C   sram slow_1p08V_125C}
  typ   {stdcell typ_1p20V_25C     io typ_1p2V_3p3V_25C      sram typ_1p20V_25C}
  fast  {stdcell fast_1p32V_m40C   io fast_1p32V_3p6V_m40C   sram fast_1p32V_m55C}
}

define_corners slow typ fast
foreach corner {slow typ fast} {
  array set suffix $corner_suffix($corner)
  set corner_liberty($corner) [list \
    $platform_dir/lib/sg13g2_stdcell_$suffix(stdcell).lib \
    $platform_dir/lib/sg13g2_io_$suffix(io).lib \
    {*}[lmap sram $srams { file join $sram_dir lib ${sram}_$suffix(sram).lib }] \
    $procmon_dir/aubisque_procmon_$suffix(stdcell).lib]
  foreach liberty $corner_liberty($corner) {
    read_liberty -corner $corner $liberty
  }
}

# ---- cell choice and parasitics --------------------------------------------

# Both need a linked design. The floorplan links its netlist after this file
# and times nothing, so it goes without them.
if {[ord::get_db_block] eq "NULL"} return

# Input pads pass a signal straight through, so repair would take them for
# buffers. The others are barred in synthesis as well.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

source $platform_dir/setRC.tcl
