# ==============================================================================
# views.mk : hand-off views of base and ECO
# ==============================================================================

.PHONY: views views-base views-base-partition views-base-top views-eco views-eco-partition \
        views-eco-top views-check

VIEWS         = $(BUILD)/views
VIEW_CORNERS  = slow typical fast
VIEW_MODES    = func shift
VIEW_SCRIPTS  = $(PROJECT_ROOT)/scripts

# The top's views come from the variant that sign-off judges.
TOP_SIGNOFF_RESULTS = $(call top_variant_results,$(TOP_SIGNOFF_VARIANT))

PARTITION_ABSTRACT = $(FLOW_BUILD)/acl_partition/abstract

views: views-base views-eco views-check

# ==============================================================================
# Views of one level
# ==============================================================================

# $(1) views folder, $(2) design, $(3) folder of its 6_final files. ASAP7 has
# one RC rule set, so every corner's SPEF is the same extraction.
define level_views
	rm -rf $(1)
	mkdir -p $(1)
	cp $(3)/6_final.gds $(1)/$(2).gds
	cp $(3)/6_final.v $(1)/$(2).v
	cp $(3)/6_final.spef $(1)/$(2).$(firstword $(VIEW_CORNERS)).spef
	for corner in $(wordlist 2,9,$(VIEW_CORNERS)); do \
	  ln -f $(1)/$(2).$(firstword $(VIEW_CORNERS)).spef $(1)/$(2).$$corner.spef; \
	done
	cp $(foreach mode,$(VIEW_MODES),$(PROJECT_ROOT)/constraints/$(2).$(mode).sdc) $(1)/
	PINS_ODB=$(3)/6_final.odb PINS_ORDER=$(1)/$(2).pins.txt \
	  openroad -no_splash -threads 1 -exit $(VIEW_SCRIPTS)/write_pin_order.tcl
endef

# $(1) views folder, $(2) abstract folder. The pin registers' clock
# insertion is measured at the slow and fast corners only.
define partition_model
	cp $(2)/acl_partition.lef $(1)/
	cp $(foreach corner,$(VIEW_CORNERS),$(2)/acl_partition_$(corner).lib) $(1)/
	cp $(2)/acl_partition_slow.insertion $(2)/acl_partition_fast.insertion $(1)/
endef

# ==============================================================================
# Base
# ==============================================================================

views-base: views-base-partition views-base-top

views-base-partition: partition-insertion partition-abstract partition-final
	$(call level_views,$(VIEWS)/base/acl_partition,acl_partition,$(call results,acl_partition))
	$(call partition_model,$(VIEWS)/base/acl_partition,$(PARTITION_ABSTRACT))

views-base-top: top-clock
	$(call level_views,$(VIEWS)/base/mtwara_acl,mtwara_acl,$(TOP_SIGNOFF_RESULTS))

# ==============================================================================
# ECO
# ==============================================================================

views-eco-partition: eco-partition eco-partition-views
	$(call level_views,$(VIEWS)/eco/acl_partition,acl_partition,$(eco_results))
	$(call partition_model,$(VIEWS)/eco/acl_partition,$(ECO_VIEWS))

# The top keeps its layout, netlist and extraction over the change. Only its
# GDS takes the changed partition (make top-late-change).
views-eco-top: views-base top-late-change
	rm -rf $(VIEWS)/eco/mtwara_acl
	cp -a $(VIEWS)/base/mtwara_acl $(VIEWS)/eco/
	cp $(call top_variant_results,$(TOP_CHANGE_VARIANT))/6_final.gds $(VIEWS)/eco/mtwara_acl/mtwara_acl.gds

views-eco: views-eco-partition views-eco-top

# ==============================================================================
# Partition pins and outline, base against ECO
# ==============================================================================

views-check: views-base-partition views-eco-partition
	VIEWS_BASE=$(VIEWS)/base/acl_partition VIEWS_ECO=$(VIEWS)/eco/acl_partition \
	  VIEWS_OUT=$(CHECKS)/views tclsh $(VIEW_SCRIPTS)/check_views.tcl
