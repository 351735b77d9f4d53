# One layout step under the tool's end checks (LAYOUT_CHECKS), then the step's script
# Messages that stop no step:
#   STA-1556  with several corners loaded the end checks time the first one
#             only; the steps report every corner themselves
#   DRT-9890  the router checks no density rule of the technology LEF
#   LPN-0006  a timing model leaves out exceptions between clocks, which
#             only makes it tighter
#   STA-3793  the top ties each partition's part_id pins to constants, which
#             the partition's timing model flags
#   ORD-2011  in a view check only (LAYOUT_VIEW_CHECK): the kit's fill, decap
#             and tap cells have no Liberty, which linking a netlist reports;
#             the check fails by itself on such a master with a signal pin
set allowed {STA-1556 DRT-9890 LPN-0006 STA-3793}
if {[info exists ::env(LAYOUT_VIEW_CHECK)]} {
  lappend allowed ORD-2011
}
if {$::env(LAYOUT_CHECKS) ne ""} {
  check_run -allow $allowed $::env(LAYOUT_CHECKS)
} else {
  check_run -allow $allowed
}
# Crosstalk repair
# laypnr's repair buffers every net into or over a hardened block against
# crosstalk from its neighbours, which no limit of ours asks for (7,089
# buffers on the classifier top's global routes). The setting is kept in
# the database, so a step calls this after read_db.
proc skip_noise_repair {} {
  set_signoff_parts -noise_cures 0
}

source $::env(LAYOUT_SCRIPT)
