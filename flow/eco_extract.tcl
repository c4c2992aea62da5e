# Parasitics of the routed database for the repair stage, in a session of its own

source flow/settings.tcl
set stage_input $::env(BACKEND_INPUT)
set ::clock_tree_built 1
source flow/corners.tcl
set build $::env(BACKEND_BUILD)

# Extraction reorders the wires that it reads and joins the router's short end
# pieces to the paths before them, which the GDS then draws a few nm short. The
# repair session therefore reads this SPEF and never saves an extracted database.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_eco_before.spef
