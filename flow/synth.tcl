# Synthesis to ASAP7 cells, run by yosys -c
yosys -import
source flow/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)
file mkdir $build/objects $build/reports

# Liberty views
# abc reads no compressed Liberty, so the slow views are unpacked into the build folder.
set map_libs {}
foreach lib $slow_libs {
  set plain $build/objects/[file rootname [file tail $lib]]
  if {[file extension $lib] eq ".gz"} {
    if {![file exists $plain]} { exec gzip -dc $lib > $plain }
    lappend map_libs $plain
  } else {
    lappend map_libs $lib
  }
}
set lib_args {}
foreach lib $map_libs { lappend lib_args -liberty $lib }
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
foreach lib [concat $map_libs $macro_libs] { read_liberty -overwrite -setattr liberty_cell -lib $lib }

# Sources
# The SRAMs stay black boxes from their Liberty, whatever model the file list holds.
set slang_args {--top $design --keep-hierarchy -D SYNTHESIS --ignore-assertions}
set slang_args [subst $slang_args]
foreach master $macro_masters { lappend slang_args --blackboxed-module $master }
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
hierarchy -check -top $design

# Register arrays as declared
# Each dump writes a copy of the design, because write_json reorders what it
# writes and ABC's result follows the order of the cells it is given.
design -push-copy
write_json $build/objects/1_synth_arrays.json
design -pop

# Synchronizer flops
# They are tagged before flattening, so that scan can leave them off the chains.
foreach module $synchronizer_modules {
  setattr -set scan_skip 1 $module/t:* $module\$*/t:*
}

# Generic synthesis
# Registers on a memory's read data stay registers (-nordff). Folded into
# the read port, the rotator lanes' sine and cosine table registers came out
# as 64 flops without an RTL name, which the sign-off command's register
# comparison cannot match (run trial-9).
synth -top $design -flatten -booth -noabc -nordff -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# RTL names of the flops
# They are read before opt -purge drops the other names of each flop output.
# Memory widening packs several words of a register array into one, so the
# names put each bit back at the word and bit that the RTL declares.
design -push-copy
write_json $build/objects/1_synth_generic.json
design -pop
exec python3 scripts/flop_names.py $build/objects/1_synth_arrays.json $build/objects/1_synth_generic.json \
  > $build/objects/1_synth_flop_names.tsv
opt -purge

# Flop names follow the registers they hold
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap {*}$lib_args {*}$dont_use_args
opt

# Gate mapping for delay
# ABC's default script maps for area under a delay target that it meets by its
# own wire-free estimate, and it turned the 38-bit accumulators into carry
# chains 30 cells deep (-66.8 ps at synthesis, -112 ps placed). The classic
# delay-optimal mapper with area recovery at that delay gave +175.1 ps at
# synthesis for 22% more cells (runs/README.rst, trial-8). The mapper can
# leave a dangling gate, on which buffering stops ("node has no fanout"), so
# the mapped network is cleaned first.
set constraint_file $build/objects/abc.constr
set out [open $constraint_file w]
puts $out "set_driving_cell $port_buffer"
puts $out "set_load 3.9"
close $out
abc {*}$lib_args {*}$dont_use_args -constr $constraint_file \
  -script "+strash;dch;map;cleanup;buffer;upsize;dnsize;stime,-p"

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf $port_buffer A Y

# RTL register names
# Renaming waits until the netlist is mapped, so that ABC sees the cells in
# the same order. Each flop first takes a private name, because its RTL name
# can be another flop's present name.
set rtl_names [dict create]
set file [open $build/objects/1_synth_flop_names.tsv]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name rtl_name
  dict set rtl_names ${name}_reg ${rtl_name}_reg
}
close $file
set renames {}
foreach cell [tee -q -s result.string select -list t:DFF*] {
  set name [string range $cell [string first / $cell]+1 end]
  if {[dict exists $rtl_names $name] && [dict get $rtl_names $name] ne $name} {
    lappend renames $name [dict get $rtl_names $name]
  }
}
yosys cd $design
set index 0
foreach {name rtl_name} $renames {
  tee -q rename $name "\$rtl_name_[incr index]"
}
set index 0
foreach {name rtl_name} $renames {
  tee -q rename "\$rtl_name_[incr index]" $rtl_name
}
yosys cd ..
puts "Renamed [expr {[llength $renames] / 2}] flops after their RTL registers"

# Checks and netlist
tee -o $build/reports/1_synth_check.txt check
check -assert -mapped
tee -o $build/reports/1_synth_stat.txt stat {*}$lib_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
set out [open $build/1_synth.scan_skip w]
foreach cell [tee -q -s result.string select -list a:scan_skip t:DFF* %i] {
  puts $out [string range $cell [string first / $cell]+1 end]
}
close $out
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
