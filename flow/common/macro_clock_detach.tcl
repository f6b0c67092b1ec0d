# Macro clock pins off the tree

# Disconnect every macro clock pin and note its net. The tree builder would
# put the macros on a tree of their own, clocked far ahead of the flops, so
# they go back on the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [list [$inst getName]]]] {
    if {![get_property $pin is_clock]} continue
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
    puts "macro_clock: [get_full_name $pin] taken off [$net getName]"
  }
}
