# DETAILED ROUTE OF THE CHANGED NETS
# The router cures antennas with metal bridges alone, since the ECO may add
# no cell, and routes without timing, under which a cure could also place
# repeaters.
proc route_changed_nets {args} {
    detailed_route {*}$args -bridge_antennas -no_timing
}

# WIRING FAULTS
# Opens, dead ends, rings and joints by metal alone, over every signal net
proc wiring_faults {} {
    check_wiring -verbose
}
