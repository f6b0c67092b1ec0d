# Spine scan chains

# Place roughly, without timing, so that the chains follow the cells
global_placement -density [place_density_with_lb_addon] {*}[expr {[info exists ::env(LAYOUT_PLACE_ARGS)] ? $::env(LAYOUT_PLACE_ARGS) : ""}]

set block [ord::get_db_block]

# Find the clock port behind a register, through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "scan_stitch: no clock port behind [$inst getName]"
}

# Collect each domain's scan flops with their places
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend domains [clock_port $inst] [list $x $y [$inst getName] $inst]
}
foreach clock [dict keys $domains] {
  if {$clock ni {clk pclk}} { error "scan_stitch: scan flops clocked from port $clock" }
}

# Free a scan output from the constant that the RTL ties it to, and remove
# the tie and buffers that are left driving nothing
proc free_output {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# Give a port a net of its own, or take the one it has
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Chains 16 and 17 take the clk domain, chain 18 the pclk domain. Each
# chain runs north up one strip of the spine and back south down the next,
# so that it starts and ends near its ports on the south edge. No chain ends
# on a synchronizer's first stage, whose output is metastable in use.
set plan [list clk {16 17} pclk {18}]
foreach {clock chains} $plan {
  set flops [lsort -integer -index 0 [lsort -index 2 [dict get $domains $clock]]]
  set total [llength $flops]
  set strips [expr {2 * [llength $chains]}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $flops [expr {$strip * $total / $strips}] [expr {($strip + 1) * $total / $strips - 1}]]
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lmap entry [lsort -integer $direction -index 1 $part] { lindex $entry 3 }]
  }
  set count [llength $chains]
  for {set part 0} {$part < $count} {incr part} {
    set chain [lindex $chains $part]
    set members [lrange $order [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set last [llength $members]
    while {[string match "*.stage1_q*" [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
      if {[incr last -1] == 0} { error "scan_stitch: chain $chain ends on synchronizers only" }
    }
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
        $qn connect $previous
      }
    }
    free_output "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    puts "scan_stitch: chain $chain ($clock) has [llength $members] flops, last [[lindex $members end] getName]"
  }
}
