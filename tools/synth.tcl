# Chip synthesis for the layout flow

set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# libraries
set libs $::env(SYNTH_LIBS)
read_liberty [lindex $libs 0]

# The kit's analog pad has a 1000 ns arc from its pad pin to itself, which stops the mapper
# (MAP-001), and its inout pins, which the equivalence reference refuses on inner nets. A
# description without arcs, from the bond pad in to padres, is read ahead of the kit's so that
# it takes the cell's place. The reference and the equivalence job read it too.
set pad_lib [open $out/analog_pad.lib w]
puts $pad_lib {library (analog_pad) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1,pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  cell (sg13g2_IOPadAnalog) {
    area : 14400;
    dont_touch : true;
    dont_use : true;
    pad_cell : true;
    pin (pad) { direction : input; capacitance : 1; }
    pin (padres) { direction : output; }
  }
}}
close $pad_lib
read_liberty $out/analog_pad.lib

foreach lib [lrange $libs 1 end] {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef -library $lef
}
set_dont_use {sg13g2_IOPad*}

# design rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep every module but optimise across the borders, so cells can still be counted per unit.
set_keep_hierarchy -all -across

# design
set blackboxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $box
}
read_rtl -top $::env(SYNTH_TOP) {*}$blackboxes {*}$::env(SYNTH_FILES)
link_design

# constraints
foreach sdc $::env(SYNTH_SDC) {
    read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc
}

synthesize -stages $out/stages

# results
write_netlist -flat -paths $out/netlist.v
report_cell_usage -flat > $out/cell_usage.rpt
report_cell_usage > $out/cell_usage_by_module.rpt
report_checks -path_count 20 > $out/timing.rpt
report_results > $out/results.rpt
report_self_check > $out/self_check.rpt
