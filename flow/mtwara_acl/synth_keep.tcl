# ==============================================================================
# synth_keep.tcl : one distribution bank per column
# ==============================================================================

# The four columns' distribution registers hold the same key and command,
# and synthesis merged them into the first column's bank, whose outputs
# then crossed the strip to every column. Global route started from 22,916
# overflows and ended with two in GCells of no capacity (run 17). Every
# distribution register is kept, so each column drives its own partitions.
setattr -set keep 1 {acl_distribution*/t:$dff}
select -count {acl_distribution*/t:$dff} {acl_distribution*/a:keep} %i
