# HAND-OFF VIEWS
# make views (full outline) or views-narrow: GDS, abstract LEF, Liberty at SS, TT and FF (each corner in an
# OpenROAD session of its own), the netlist, SPEF and the constraints of both modes, in build/views/OUTLINE,
# all from the ECO stage's database.
view_corners := SS:slow TT:typical FF:fast

define view_rules
views$(1): eco$(1)
	rm -rf $(3) && mkdir -p $(3)
	cp $(2)/$(eco_results)/6_final.gds $(3)/tile_cache.gds
	cp $(2)/$(eco_results)/6_final.v $(3)/tile_cache.v
	cp $(2)/$(eco_results)/6_final.spef $(3)/tile_cache.spef
	cp $(flow_root)/constraints/func.sdc $(flow_root)/constraints/shift.sdc $(3)/
	cd $(2) && $(4) FLOW_VARIANT=eco run RUN_SCRIPT=$(flow_root)/flow/views.tcl VIEW=lef VIEW_DIR=$(3) RUN_LOG_NAME_STEM=views_lef
	for pair in $(view_corners); do \
		cd $(2) && $(4) FLOW_VARIANT=eco run RUN_SCRIPT=$(flow_root)/flow/views.tcl VIEW=$$$${pair%%:*} CORNERS=$$$${pair##*:} \
			VIEW_DIR=$(3) RUN_LOG_NAME_STEM=views_$$$${pair%%:*} || exit 1; \
		test -s $(3)/tile_cache_$$$${pair%%:*}.lib || { echo "views: no $$$${pair%%:*} Liberty"; exit 1; }; \
	done
	test -s $(3)/tile_cache.lef
endef

$(eval $(call view_rules,,$(full_build),$(flow_root)/build/views/full,$(orfs)))
$(eval $(call view_rules,-narrow,$(narrow_build),$(flow_root)/build/views/narrow,$(narrow_orfs)))

.PHONY: views views-narrow
