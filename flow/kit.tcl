# ASAP7 views at one corner (SS unless CORNER names TT or FF), or at the
# corners that CORNERS lists, and the vault's views at the top
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set srams {fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64}
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corners [list $corner]
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  set corner [lindex $corners 0]
  define_corners {*}$corners
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach sram $srams {
  read_lef $platform/lef/$sram.lef
}

# The fast corner has a second SIMPLE file of 2025; the 2021 set is read at every corner.
# The SRAMs have one typical view, which serves every corner.
if {[info exists ::env(VAULT_VIEWS)]} {
  read_lef $::env(VAULT_VIEWS)/vault.lef
}
foreach lib_corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$scene [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib.gz]] 0]
    }
  }
  read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_RVT_${lib_corner}_nldm_220123.lib
  foreach sram $srams {
    read_liberty {*}$scene $lib_dir/$sram.lib
  }
  if {[info exists ::env(VAULT_VIEWS)]} {
    read_liberty {*}$scene $::env(VAULT_VIEWS)/vault_$lib_corner.lib
  }
}

# Barred cells
# The smallest cells crowd the pins, and the cells without a scan twin could
# not be swapped; repair takes none of them. SLVT cells are read for timing
# everywhere but given to repair only where a stage asks for them.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICG*}
set_dont_use [concat $barred_cells *_ASAP7_75t_SL]

proc allow_slvt {} {
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $::barred_cells
}

set_thread_count $::env(THREADS)

# Steps whose commands are the place-and-route tool's own
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
