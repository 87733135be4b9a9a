# Picture of a placed or routed level: openroad -exit scripts/layout_image.tcl
# with DEF, IMAGE and, for the top, VAULT_LEF and RESOLUTION in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach sram {fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64} {
  read_lef $platform/lef/$sram.lef
}
if {[info exists ::env(VAULT_LEF)]} {
  read_lef $::env(VAULT_LEF)
}
read_def $::env(DEF)

# Microns a pixel: the top is four times the vault's width
set resolution 0.25
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE)
