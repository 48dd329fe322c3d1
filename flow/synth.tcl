yosys -import
source flow/settings.tcl

set std_libs [corner_libs $synth_vt $corner_tag]
set seq_lib [lindex $std_libs end]
set macro_libs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
}

# cells and macros as black boxes
foreach lib [concat $std_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# elaboration
read_slang -j $threads --ignore-assertions --keep-hierarchy --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Registers that the RTL copies on purpose (one per tree) would be merged by opt_merge, so they are kept until mapping.
yosys proc
opt_clean
setattr -set keep 1 t:\$dff t:\$adff t:\$sdff t:\$dffe

# generic synthesis
synth -top $design -booth -hieropt -run coarse:fine

# Units above about a thousand gates keep their hierarchy until mapping, so that cell names carry their instance path
# for the floorplan's region queries. The small arithmetic cells are flattened into them.
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost $keep_hierarchy_gates
flatten
synth -top $design -hieropt -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check
setattr -unset keep t:\$_*DFF*
opt_dff
opt_clean

# register names
splitnets
yosys rename -wire t:*DFF*

# mapping
set dont_use {}
foreach pattern $dont_use_patterns {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use

set constr $build_dir/abc.constr
set file [open $constr w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file
set liberty {}
foreach lib $std_libs {
  lappend liberty -liberty $lib
}
# The merged SCL cache is keyed by the set of files and not their order, so an entry written with another order can
# leave ABC without inverters. It is turned off.
libcache -scl -disable
abc -D $clock_period_ps {*}$liberty {*}$dont_use -constr $constr

opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$synth_vt H -locell TIELOx1_ASAP7_75t_$synth_vt L

# area by unit before flattening
tee -o $build_dir/synth_units.txt stat {*}$liberty

# ABC's cells have private names, which flatten would not prefix with the instance path, so they are named first.
yosys rename -enumerate -pattern cell_% t:*
setattr -mod -unset keep_hierarchy =*
flatten
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_$synth_vt A Y
check -assert -mapped
tee -o $build_dir/synth_stat.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
