source [file dirname [info script]]/views_libs.tcl

read_db $flow_dir/final.odb
file mkdir $views_dir

# extraction
# The session holds one timing corner only, because with two corners defined
# extract_parasitics annotates nothing. The kit's rules hold a single nominal
# model, at index 0, so the corner's capacitance is scaled from it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
adjust_rc -res_factor 1.0 -cc_factor $::env(VIEWS_CAPACITANCE) -gndc_factor $::env(VIEWS_CAPACITANCE)
write_spef $views_dir/kanpur_sf_$corner.spef
read_spef $views_dir/kanpur_sf_$corner.spef

# constraints
# The model is written from the functional constraints without their driving
# cell, which write_timing_model would otherwise count into every input arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
report_parasitic_annotation
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_worst_slack -max
report_worst_slack -min

# timing model
write_timing_model -library_name kanpur_sf_$corner -cell_name kanpur_sf $views_dir/kanpur_sf_$corner.lib
