# Group-table write line drivers

# The write side of the group table is static between writes, and a weak
# driver on a long line lets a switching neighbour glitch it. The screen's
# length limit falls with the driver's holding resistance, so a line that
# a flop or a logic gate drives gets a strong buffer beside that driver,
# which then drives all its loads, and a small repeater on a long line is
# enlarged. A line too long for the largest repeater is split into even
# pieces by buffers on the way to the RAM.
set block [ord::get_db_block]
set ram [$block findInst u_group_table.u_table.u_ram]
if {$ram eq "NULL"} { error "ram_drivers: no group table RAM" }
set micron [$block getDbUnitsPerMicron]

# Centre of a pin, or of its instance where the pin has no shape
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  if {[$box dx] == 0 && [$box dy] == 0} { set box [[$iterm getInst] getBBox] }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Half-perimeter of a net's pins, in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
}

# Put a new buffer at a place, driving the given loads from the net
proc split_net {net loads master x y} {
  set block [ord::get_db_block]
  set index [incr ::ram_driver_index]
  while {[$block findInst "ram_driver_$index"] ne "NULL"} { set index [incr ::ram_driver_index] }
  set name "ram_driver_$index"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set line [odb::dbNet_create $block "${name}_net"]
  foreach load $loads {
    set owner [$load getInst]
    set kept [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    $load disconnect
    $load connect $line
    $owner setDoNotTouch $kept
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $line
  set_dont_touch [get_cells $name]
  return $buffer
}

if {![info exists ::ram_driver_index]} { set ::ram_driver_index 0 }
set nets {}
foreach iterm [$ram getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [list $net $iterm] }
}
set lines [llength $nets]
set buffered 0
set resized 0
set split 0
while {[llength $nets]} {
  lassign [lindex $nets 0] net pin
  set nets [lrange $nets 1 end]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set span [net_span $net]
  set repeater [regexp {^(INV|BUF|HB)} $master]

  # Buffer a flop's or a gate's long line beside it
  if {!$repeater} {
    if {$span <= 1.2 || $inst eq $ram} continue
    if {![llength [lmap load $loads { expr {[string match ram_driver_* [[$load getInst] getName]] ? [continue] : $load} }]]} continue
    lassign [pin_centre $driver] x y
    split_net $net $loads BUFx12f_ASAP7_75t_R $x $y
    incr buffered
    continue
  }

  # Leave hold buffers as repair sized them, and the buffers placed here
  if {![string match hold* $name] && ![string match ram_driver_* $name]} {
    # Enlarge a small repeater on a long line
    if {[regexp {^(INV|BUF)x(\d+)} $master -> kind drive] && $span > 6.0 && $drive < 12} {
      set vt [regsub {^.*_ASAP7_75t_} $master {}]
      $inst swapMaster [[ord::get_db] findMaster [expr {$kind eq "INV" ? "INVx13" : "BUFx16f"}]_ASAP7_75t_$vt]
      set_dont_touch [get_cells [string map {[ \\[ ] \\]} $name]]
      incr resized
    }

    # Split a line that is still too long into even pieces of 12 um at
    # most, with buffers on the way to its RAM pin
    if {$span > 12.0 && $pin ne ""} {
      lassign [pin_centre $driver] dx dy
      lassign [pin_centre $pin] px py
      set pieces [expr {int(ceil($span / 12.0))}]
      set loads [list $pin]
      for {set piece [expr {$pieces - 1}]} {$piece >= 1} {incr piece -1} {
        set fraction [expr {double($piece) / $pieces}]
        set buffer [split_net $net $loads BUFx16f_ASAP7_75t_R [expr {int($dx + $fraction * ($px - $dx))}] \
                      [expr {int($dy + $fraction * ($py - $dy))}]]
        set loads [list [$buffer findITerm A]]
      }
      incr split
    }
  }

  # Follow the line back through the repeater
  set input [$inst findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} { lappend nets [list [$input getNet] ""] }
}
global_connect
puts "ram_drivers: $lines write-side lines, $buffered drivers buffered, $resized repeaters enlarged, $split lines split"
