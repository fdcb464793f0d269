# ==============================================================================
# acl_axi_slave.sed : write response left without its reset
# ==============================================================================

# s_axi_bresp then stays unknown after both resets until the first write.
/^\s*s_axi_bresp\s*<=\s*OKAY;/d
