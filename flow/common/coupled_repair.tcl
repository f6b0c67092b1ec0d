# Repair against coupled timing

# Run a repair with the layout tool's model of switching neighbours, where
# the tools name one, and take the model off again before the stage writes
# its database, so that later reports and the timing views stay uncoupled
proc coupled_repair {args} {
  set model [info exists ::env(LAYOUT_CROSSTALK_MODEL_TCL)]
  if {$model} {
    source $::env(LAYOUT_CROSSTALK_MODEL_TCL)
    crosstalk_model on
  }
  set status [catch {uplevel 1 $args} result options]
  if {$model} {
    crosstalk_model off
  }
  return -options $options $result
}
