# SETUP REPAIR AFTER PLACEMENT
# The platform's placement repairs slew and load only. The idle status gathers flags from every lane and the
# dispatcher across the die through weak gates on long wires, so one setup pass sizes them before the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
utl::info FLW 242 "Placement violations after setup repair [check_placement -verbose]."
estimate_parasitics -placement
