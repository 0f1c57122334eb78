# Release 5.1: layout settings

# Outline, pins, tree and spares of release 5.0
# The stage rules read spare_design and downsize from this file alone, so
# both are set here again.
source flow/settings_two_sram.tcl
set spare_design 1
set downsize 0

# Pins
# Every pin where release 5.0 put it, so that 5.1 takes the place of 5.0.
# scripts/pin_list.py wrote the list from the 5.0 final DEF.
set pin_list flow/pins_release_5_0.tsv

# Open items
set open_items_name corrections_spare_inventory
