# Layout picture

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "build/layout/8_detail_place.def"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "build/layout/layout.png"}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]

# Read the layout
set_thread_count 4
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/[expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "RM_IHPSG13_1P_1024x32_c2_bm_bist"}].lef
if {![file exists $def]} {
  puts "ERROR: $def not found"
  exit 1
}
read_def $def

# Draw the layout
# The Metal1 rails are left out, since they would cover the cells.
puts "drawing $def into $picture"
file mkdir [file dirname $picture]
save_image -width $width -display_option {Layers/Metal1 false} $picture
if {![file exists $picture]} {
  puts "ERROR: no picture written"
  exit 1
}
puts "wrote $picture"
