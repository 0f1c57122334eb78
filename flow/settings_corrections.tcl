# Release 5.1: layout settings

# Outline, pins, tree and spares of release 5.0
# The stage rules read spare_design and downsize from this file alone, so
# both are set here again.
source flow/settings_two_sram.tcl
set spare_design 1
set downsize 0

# Open items
set open_items_name corrections_spare_inventory
