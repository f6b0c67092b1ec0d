# Macro clock arrivals

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [list [$inst getName]]]] {
    if {![get_property $pin is_clock]} continue
    puts [format "macro_clock: %s arrives at %.1f ps (late, rising)" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
