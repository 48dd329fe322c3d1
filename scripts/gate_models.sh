# netlist of a database without its physical-only cells
write_netlist() {
  local database=$1 netlist=$2
  cat > "${netlist%.v}.tcl" <<TCL
read_db $database
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [\$library getMasters] {
    set signals [lmap term [\$master getMTerms] {expr {[\$term getSigType] in {SIGNAL CLOCK} ? 1 : [continue]}}]
    if {![llength \$signals]} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $netlist
TCL
  openroad -no_init -no_splash -threads 4 -exit "${netlist%.v}.tcl" > "${netlist%.v}.log" 2>&1 ||
    fail "write_verilog, see ${netlist%.v}.log"
}

# cell models from the kit's TT Liberty; the clock gate and the macros have their own models in tests/cases
cell_models() {
  local models=$1 lib=$FLOW_HOME/platforms/asap7/lib/NLDM libraries="" vt
  for vt in LVT SLVT; do
    libraries="$libraries $lib/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz $lib/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
    libraries="$libraries $lib/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz $lib/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz"
    libraries="$libraries $lib/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"
  done
  yosys -q -l "${models%.v}.log" -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $models" \
    > /dev/null || fail "read_liberty, see ${models%.v}.log"
}
