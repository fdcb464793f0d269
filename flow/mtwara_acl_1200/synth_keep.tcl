# ==============================================================================
# synth_keep.tcl : distribution banks and column valid copies
# ==============================================================================

source $::env(FLOW_DIR)/mtwara_acl/synth_keep.tcl

# The four column copies of the ingress valid register hold one value, and
# synthesis would merge them back into a register that drives every key
# bank across the strip.
setattr -set keep 1 {acl_ingress*/t:$dff}
select -count {acl_ingress*/t:$dff} {acl_ingress*/a:keep} %i
