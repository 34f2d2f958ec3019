# Shared by every level; the make include passes the level's top, sources, constraints and outputs.

# SETTINGS
foreach name {SYNTH_TOP SYNTH_FILES SYNTH_SDC SYNTH_NETLIST SYNTH_REPORTS SYNTH_LIBS SYNTH_LEFS SYNTH_DONT_USE SYNTH_SDC_DIR SYNTH_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "synth.tcl: $name is not set"
    exit 1
  }
}
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech [lindex $::env(SYNTH_LEFS) 0]
read_lef -library {*}[lrange $::env(SYNTH_LEFS) 1 end]
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# REGISTERS
# Registers keep their names, values and polarity, so the sign-off RTL check and equivalence see every one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort medium

# RESULTS
set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $reports/paths.txt
report_wns > $reports/wns.txt
report_tns > $reports/tns.txt
write_netlist $::env(SYNTH_NETLIST)
