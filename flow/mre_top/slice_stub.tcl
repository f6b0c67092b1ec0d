# Provisional slice from the planned outline

# The stand-in has the slice's ports, each input going straight to a
# flip-flop and each output coming straight from one, as in the real slice.
# Its views let the top be synthesized and placed before the slice's own
# placed database exists. Nothing of it reaches a sign-off run.

set platform $::env(PLATFORM_DIR)
set out $::env(STUB_DIR)
set width $::env(SLICE_WIDTH)
set height $::env(SLICE_HEIGHT)
file mkdir $out

# Ports by edge, in pin order from the south end
set outer {
  ing_valid in 1  ing_gid in 12  ing_beat in 128  ing_credit out 1
  egr_valid out 1  egr_credit in 1  egr_beat out 128
}
set inner {
  clk in 1  rst_n in 1  scan_en in 1  scan_in in 2  scan_out out 2
  slot_start in 1  arb_req out 8  arb_gnt in 8  arb_credit out 1
  xbo_valid in 1  beats - 128
  csr_valid in 1  csr_write in 1  csr_sel in 2  csr_addr in 12  csr_wdata in 8
  csr_rdata out 16
}

# Expand a port list into {name direction} per bit, with xbi_beat and
# xbo_beat interleaved bit by bit
proc expand_bits {ports} {
  set bits {}
  foreach {name direction width} $ports {
    if {$name eq "beats"} {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits [list "xbi_beat\[$bit\]" out xbi_beat] [list "xbo_beat\[$bit\]" in xbo_beat]
      }
    } elseif {$width == 1} {
      lappend bits [list $name $direction $name]
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits [list "$name\[$bit\]" $direction $name]
      }
    }
  }
  return $bits
}
set outer_bits [expand_bits $outer]
set inner_bits [expand_bits $inner]

# Write the stand-in netlist
set ports {}
foreach bit [concat $outer_bits $inner_bits] {
  lassign $bit name direction base
  dict set ports $base $direction
  dict lappend widths $base $name
}
set verilog [open $out/mre_slice_stub.v w]
puts $verilog "module mre_slice ("
set declarations {}
dict for {base direction} $ports {
  set count [llength [dict get $widths $base]]
  set kind [expr {$direction eq "in" ? "input" : "output"}]
  if {$count == 1} {
    lappend declarations "  $kind $base"
  } else {
    lappend declarations "  $kind \[[expr {$count - 1}]:0\] $base"
  }
}
puts $verilog "[join $declarations ",\n"]\n);"
set index 0
foreach bit [concat $outer_bits $inner_bits] {
  lassign $bit name direction base
  if {$base eq "clk"} continue
  if {$direction eq "in"} {
    puts $verilog "  wire n$index;"
    puts $verilog "  BUFx2_ASAP7_75t_R b$index (.A($name), .Y(n$index));"
    puts $verilog "  DFFHQNx1_ASAP7_75t_R r$index (.CLK(clk), .D(n$index), .QN());"
  } else {
    puts $verilog "  wire n$index;"
    puts $verilog "  DFFHQNx1_ASAP7_75t_R r$index (.CLK(clk), .D(n$index), .QN(n$index));"
    puts $verilog "  BUFx4_ASAP7_75t_R b$index (.A(n$index), .Y($name));"
  }
  incr index
}
puts $verilog "endmodule"
close $verilog

# Read the kit and the stand-in
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
read_verilog $out/mre_slice_stub.v
link_design mre_slice

# Floorplan of the planned outline
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "1 1 [expr {$width - 1}] [expr {$height - 1}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Pin the ports along the outer (west) and inner (east) edges from the south
set pitch 0.192
proc pin_column {bits x start pitch} {
  set y $start
  foreach bit $bits {
    place_pin -pin_name [lindex $bit 0] -layer M4 -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}
pin_column $outer_bits 0 2.0 $pitch
pin_column $inner_bits $width 0.6 $pitch

# Grid of the slice flow's kind: rails, M5 straps and supply pins on M5
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
pdngen

# Place the cells beside their pins
global_placement -density 0.3
detailed_placement

write_db $out/mre_slice_stub.odb
write_def $out/mre_slice_stub.def

# Constraints of the stand-in's own clock
set sdc [open $out/mre_slice_stub.sdc w]
puts $sdc "create_clock -name clk -period 1176 \[get_ports clk\]"
puts $sdc "set_timing_derate -early 0.95 -cell_delay"
puts $sdc "set_timing_derate -late 1.05 -cell_delay"
puts $sdc "set_timing_derate -early 0.95 -net_delay"
puts $sdc "set_timing_derate -late 1.05 -net_delay"
puts $sdc "set_load 5 \[all_outputs\]"
close $sdc
puts "slice stub: [llength $outer_bits] outer and [llength $inner_bits] inner pins in $out"
