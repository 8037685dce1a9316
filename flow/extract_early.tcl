source flow/corners.tcl

# EARLY PARASITICS
# Sign-off extracts the final DEF on its own with the open extractor, which
# leaves the metal fill out. The same extraction, with the flow's rules, cut
# resistances and corner scales, gives the timing views their early side.
read_def $final/porrima.def
extract_corners $final/porrima_early.spef
