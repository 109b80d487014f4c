set step $::env(LAYOUT_STEP)

# end checks of each step, where standard cells are placed only from the place step on
set checks {
    floorplan    {}
    pins         {}
    scan_replace {}
    pdn          {power_grid}
    place        {placement power_grid timed}
    cts          {placement power_grid timed setup hold limits}
    route        {placement power_grid timed setup hold limits routed route_violations antennas}
    finish       {placement power_grid timed setup hold limits routed route_violations antennas}
}
if {![dict exists $checks $step]} {
    error "layout step $step has no end checks in [info script]"
}

# the end checks run in the flow's session of three corners without naming one, so they take the first
# (slow) and warn with STA-1556, and whether an endpoint is constrained does not depend on the corner
check_run -allow STA-1556 [dict get $checks $step]

source flow/$step.tcl
