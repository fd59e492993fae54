# Extraction, final reports and GDS
# It runs on the routed database (8_finish) and again after the ECO round
# (10_final).
source flow/lib.tcl
set ::clock_tree_built 1
set input $::env(FINISH_IN)
set name $::env(FINISH_OUT)
load_stage $input.odb
set_propagated_clock [all_clocks]

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage $name
write_def $build/$name.def

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$name.spef
foreach corner {slow fast} { read_spef -corner $corner $build/$name.spef }
report_stage $name
report_clock_arrivals $build/reports/$name.arrivals.rpt

# GDS
# klayout finds the LEFs through a technology file of its own, written here
# with absolute paths so that the DEF can sit in the build folder.
set lyt [read [set file [open $platform_dir/KLayout/asap7.lyt]]][close $file]
set lefs [join [lmap lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { expr {"<lef-files>$lef</lef-files>"} }] ""]
regsub {<lef-files>[^<]*</lef-files>} $lyt $lefs lyt
set file [open $build/objects/klayout.lyt w]
puts $file $lyt
close $file
set gds_files [lmap tag $vt_tags { expr {"$platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds"} }]
# The SRAMs have an abstract and no layout in the kit, so they stay empty cells
# in the GDS.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build/$name.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$build/$name.gds \
  -rd tech_file=$build/objects/klayout.lyt -rd layer_map= -rd allow_empty=fakeram.* \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
