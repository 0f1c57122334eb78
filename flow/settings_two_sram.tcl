# Two-SRAM derivative: layout settings

# Tree, register cells and spares as in the low-power build
# The stage rules read spare_design and downsize from this file alone, so
# both are set here again.
source flow/settings_low_power.tcl
set spare_design 1
set downsize 0

# SRAM views
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
set slow_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set corner_libs [dict create \
  slow [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
  typ [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]

# Outline
# The first synthesis of the changed RTL has 391,222 um2 of cells; with the
# two SRAMs (527,892 um2) at 53% it wants a 4:3 core of 1,734,178 um2, 150.85
# steps of 21 sites (10.08 um) by 2 rows (7.56 um). The core takes 151 steps
# (1522.08 x 1141.56 um), nearest for 386,900 to 399,100 um2 of cells, and
# the die one step more all round (1542.24 x 1156.68 um, 1,783,879 um2).
set outline_rule nearest_step
set die_area {0 0 1542.24 1156.68}
set core_area {10.08 7.56 1532.16 1149.12}

# Macros
# One column flush with the east core edge, moved in to the site grid
# (0.32 um), with the pin edges facing the channel between the two
set macro_site_grid 1
set srams {
  u_seg_ram   east north
  u_delay_ram east south
}

# Pins
# The 1.3 order and spacing on each edge, at this outline's own positions
set pin_list {}
set pin_order flow/pins_release_1_3.tsv

# Open items
set open_items_name two_sram_spare_inventory

# Spare cells
# The channel holds 27% of the cells against 36% in 4.0, so 24 clusters give
# it six instead of nine, and six left a cell at its east end 369 um from the
# nearest one. A floor of 26 gives the channel seven.
set spare_cluster_floor 26
