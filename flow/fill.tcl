source flow/corners.tcl
read_checkpoint_with_tree $build/droute.odb

# METAL FILL
# Fill goes into the routed database ahead of the last repairs, so that the
# extraction behind them and sign-off's own see it. The rules are the
# platform's with closer spacing (fill_rules.py).
metal_fill $build/fill_rules.json

save_stage fill
