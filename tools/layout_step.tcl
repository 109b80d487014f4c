set step $::env(LAYOUT_STEP)

# end checks of each step, where standard cells are placed only from the place step on
# Setup, hold and the electrical limits on the extracted wires of the route are the eco steps' to repair,
# so the route and first eco steps leave them to the second eco step's end checks.
set checks {
    floorplan    {}
    pins         {}
    scan_replace {}
    pdn          {power_grid}
    spares       {power_grid}
    place        {placement power_grid timed}
    cts          {placement power_grid timed setup hold limits}
    route        {placement power_grid timed routed route_violations antennas}
    eco          {placement power_grid timed routed route_violations antennas}
    eco2         {placement power_grid timed setup hold limits routed route_violations antennas}
    finish       {placement power_grid timed setup hold limits routed route_violations antennas}
}
if {![dict exists $checks $step]} {
    error "layout step $step has no end checks in [info script]"
}

# the end checks run in the flow's session of three corners without naming one, so they take the first
# (slow) and warn with STA-1556, and whether an endpoint is constrained does not depend on the corner
set allowed STA-1556

# The router holds none of the technology LEF's preferred enclosures and density and current-density
# rules, and says so with DRT-9890 wherever it routes or checks. Metal density is left to the fill and
# DRC of sign-off, and current density is not checked by this flow.
if {$step in {route eco eco2 finish}} {
    lappend allowed DRT-9890
}
check_run -allow $allowed [dict get $checks $step]

source flow/$step.tcl
