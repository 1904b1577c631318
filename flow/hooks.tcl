# HOOKS
# Steps that only the chosen tool's own commands can make stand in the folder
# that FLOW_HOOKS names, one file a step. A missing file stops the stage.
proc flow_hook {name} {
  uplevel #0 [list source [file join $::env(FLOW_HOOKS) $name.tcl]]
}
