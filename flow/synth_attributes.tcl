# ============================================================================
# synth_attributes.tcl
# Netlist attributes that OpenROAD reads
# ============================================================================

# The RTL marks the clamp cells dont_touch = "true", but OpenROAD's netlist
# reader takes the attribute as a number and stops at the string, so it is
# rewritten as 1 before the netlist is written.
setattr -set dont_touch 1 a:dont_touch
