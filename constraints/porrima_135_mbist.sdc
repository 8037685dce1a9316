# Memory BIST runs on the functional clocks with test mode and scan enable
# clear, so it is timed with the functional constraints.
source constraints/porrima_135_func.sdc
