# Slice and top synthesis

set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries at SS; the standard cells set the time unit, so the macros come last
read_liberty {*}$::env(SYNTH_LIBS) {*}$::env(MACRO_LIBS)

# SLVT is left to timing repair. Flops are DFFHQNx1 (RVT) alone, because
# the scan swap maps each one to SDFHx1, which keeps the same QN polarity.
set_dont_use $::env(SYNTH_DONT_USE)

read_rtl -top $design -ignore_assertions {*}$::env(SYNTH_FILES)

# Keep every named register so that signoff's RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so no clock
# tree latency may be added to them here
set_clock_latency 0 [all_clocks]

# Keep the instantiated clock gates, also one whose enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -effort high -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat $out/$design.v
