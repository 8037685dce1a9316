# DETAILED ROUTING
# The router runs on eight threads, pinned like the other layout steps.
PNR_ROUTE = laypnr -threads 8 -no_splash -exit

# METAL-ONLY ECO
# Router options and checks that the ECO scripts take from the tool.
ECO_HOOKS := tools/eco_hooks.tcl
export ECO_HOOKS
