# ============================================================================
# eco_read.tcl
# Spliced ECO DEF read back into a database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_def $::env(ECO_SPLICED_DEF)
write_db $::env(RESULTS_DIR)/$::env(ECO_STAGE).odb
puts "read $::env(ECO_SPLICED_DEF) into $::env(ECO_STAGE).odb"
