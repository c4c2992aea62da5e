# Hand-off views of a final database, one session each: the Liberty timing model
# of one corner (with the abstract LEF, netlist and SPEF at SS), or the SDC of one mode
#
#   VIEWS_DB=build/backend/8_final.odb VIEWS_SPEF=build/backend/8_final.spef VIEWS_OUT=build/views/reva \
#   VIEWS_CORNER=SS VIEWS_MODE=model openroad -exit -no_init scripts/write_views.tcl
#
# VIEWS_MODE is model, or the name of a mode (func, shift) for its SDC. One
# corner a session: with both corners loaded, the fast model takes the slow
# corner's clock-to-output and hides hold at the top. The model is timed in
# mode func.

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_OUT)
file mkdir $views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1

# The model's arcs start at the port. A driving cell on the inputs (the SDC puts
# BUFx4 on each) would be counted into every arc, the clock's included, and
# again by the top's own driver, so the timing model is written from the SDC
# without it, and the inputs get a plain slew. Each mode's SDC file keeps it.
if {$mode eq "model"} {
  rename set_driving_cell views_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc constraints/func.sdc
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
  read_spef $::env(VIEWS_SPEF)
  set_input_transition 10 [all_inputs]
  write_timing_model -library_name motion_estimator_$corner $views/motion_estimator_$corner.lib
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/motion_estimator.lef
    write_verilog $views/motion_estimator.v
    file copy -force $::env(VIEWS_SPEF) $views/motion_estimator.spef
  }
} else {
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $views/motion_estimator_$mode.sdc
}
