# One layout step under the tool's end checks (LAYOUT_CHECKS), then the step's script
if {$::env(LAYOUT_CHECKS) ne ""} {
  check_run $::env(LAYOUT_CHECKS)
}
source $::env(LAYOUT_SCRIPT)
