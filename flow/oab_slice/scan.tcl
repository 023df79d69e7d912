# ============================================================================
# scan.tcl
# Scan flop swap of the slice
# ============================================================================

# The swap comes ahead of the outline, so the 54% utilization counts the
# larger scan flops. The slice has no synchronizer, so every flop goes on
# a chain.
source $::env(OAB_ROOT)/scripts/scan_swap.tcl
scan_swap scan_en {}
