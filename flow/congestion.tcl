source flow/common.tcl
read_stage dplace

# GLOBAL ROUTE ESTIMATE
# The placed design is routed globally with the layer adjustments of the
# routing stages, so that its overflow is judged against the capacity that
# they will have.
source flow/routing_layers.tcl
global_route -allow_congestion -verbose -congestion_report_file $build/congestion.rpt
