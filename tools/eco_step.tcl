# end checks of the ECO step, those of the finish step
# As in layout_step.tcl, the checks take the first (slow) corner without naming it (STA-1556), and the
# router leaves enclosure, density and current-density rules to sign-off (DRT-9890).
check_run -allow {STA-1556 DRT-9890} {placement power_grid timed setup hold limits routed route_violations antennas}

# The router's interpreter has no package path of its own, so the patch reader finds tcllib through
# the path of tclsh.
lappend auto_path {*}[exec tclsh << {puts $auto_path}]

# The detailed route cures antennas with metal alone, as a repeater would be a new cell.
set route_options -bridge_antennas

source flow/eco_bist.tcl
