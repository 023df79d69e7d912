# ============================================================================
# repair.tcl
# Setup repair of the top before detailed placement
# ============================================================================

# The top's paths run the length of the spine and up the channels on long
# wires, which repair_design buffers for slew alone, so setup is repaired
# here at placement. The worst tenth of the violating endpoints get TNS
# work, and the iterations are capped, because the repair stops improving
# on the ingress paths that pass through the egress unit (about 450
# iterations in the first run, then more than 1,000 without gain).
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 500 -verbose
