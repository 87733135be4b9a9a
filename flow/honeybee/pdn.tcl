# Top power grid: rails and M5/M6 straps in the head and spine, M7 over all, M8/M9 mesh
source $::env(PROJECT)/flow/kit.tcl
read_db $::env(RUN_DIR)/1_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid and mesh
# M8 and M9 carry each rail on its own 50 um grid, the two offset by 25 um,
# with a bundle of three 2 um straps under each row and column of bumps, so
# that a bump feeds both layers where it lands. M8 has two more straps of each
# rail between the bundles. M7 straps every 10.8 um reach down to the vaults'
# M6 pins. The cut pitches keep the V6 and V8 arrays inside the deck's spacing.
# With one 1.6 um strap a layer and M8 halfway between a rail's bumps, the
# head's current ran 15 to 20 um along M9 to reach M8, and the drop there
# was 5.9% (VDD) and 6.8% (VSS).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
foreach offset {7.491 12.491 17.491} {
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 23.0 -pitch 50 -offset $offset -starts_with POWER
}
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 50 -offset 27.991 -nets VDD
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 50 -offset 46.991 -nets VDD
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 50 -offset 2.991 -nets VSS
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 50 -offset 21.991 -nets VSS
foreach offset {5 10 15} {
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50 -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Vault grid
# The vaults' M6 straps are their supply pins; M7 crosses them.
define_pdn_grid -name vault -voltage_domains CORE -macro -cells vault -halo {1 1 1 1}
add_pdn_stripe -grid vault -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid vault -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid vault -layers {M7 M8}

# SRAM grid
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $::env(RUN_DIR)/2_pdn.odb
write_def $::env(RUN_DIR)/2_pdn.def
