# ==============================================================================
# synth_keep.tcl : distribution banks and the key bus select
# ==============================================================================

source $::env(FLOW_DIR)/mtwara_acl/synth_keep.tcl

# The key bus select is a copy of the ingress valid register, and synthesis
# would merge it back into valid, whose loads spread along the strip.
setattr -set keep 1 {acl_ingress*/t:$dff}
select -count {acl_ingress*/t:$dff} {acl_ingress*/a:keep} %i
