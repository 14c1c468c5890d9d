# Back end of the physical flow: clock tree, routing, ECO, the final layout and
# the lane's views. Each stage starts from the checkpoint of the one before and
# runs through scripts/stamp.py, like the stages of placement.

FAST_VIEWS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_FF_nldm_*.lib*)
TYPICAL_VIEWS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*)
BACKEND_COMMON = flow/backend.tcl flow/scan_hops.tcl flow/spares.tcl tools/layout_hooks.tcl constraints/common.sdc /opt/signoff/sdc.tcl \
	$(PLATFORM_VIEWS) $(FAST_VIEWS) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LANE_FINAL = $(LANE_DIR)/final
ROUTED_VIEWS = $(LANE_DIR)/views/vpu_lane.lef $(foreach corner,SS TT FF,$(LANE_DIR)/views/vpu_lane_$(corner).lib $(LANE_DIR)/views/vpu_lane_clock_$(corner).txt)

# per level: environment and inputs of the stages, LEF and GDS of the macros.
# The top's back end times the lanes by the routed lane's views, where its
# placement took those of the placed lane.
lane_backend_env = $(lane_env)
top_backend_env = $(top_env) LANE_VIEWS=$(LANE_DIR)/views LANE_LEF=$(LANE_DIR)/views/vpu_lane.lef
lane_backend_extra =
top_backend_extra = $(ROUTED_VIEWS)
lane_macro_lefs = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
top_macro_lefs = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(LANE_DIR)/views/vpu_lane.lef
lane_macro_gds =
top_macro_gds = $(LANE_FINAL)/vpu_lane.gds

.PHONY: route-lane route-top
.PHONY: $(foreach level,lane top,$(addprefix $(level)-,clock-tree test-clocks global-route detail-route eco finish gds final-image)) lane-views

# stages on checkpoints: name, previous stage, script, input checkpoint, output checkpoint
define backend_stage
$(1)-$(2): $(1)-$(3)
	@mkdir -p $($(1)_dir)/logs
	@$(STAMP) $($(1)_dir)/stamps/$(2) --inputs $(4) $($(1)_dir)/$(5).odb $(BACKEND_COMMON) constraints/$($(1)_name).sdc $($(1)_backend_extra) \
		--outputs $($(1)_dir)/$(6).odb -- \
		sh -c '$($(1)_backend_env) $(PNR) $(4) > $($(1)_dir)/logs/$(6).log 2>&1 || { tail -30 $($(1)_dir)/logs/$(6).log; exit 1; }'
endef
$(foreach level,lane top,$(eval $(call backend_stage,$(level),clock-tree,detail-place,flow/clock_tree.tcl,6_detail_place,7_clock_tree)))
$(eval $(call backend_stage,top,test-clocks,clock-tree,flow/test_clocks.tcl,7_clock_tree,7_1_test_clocks))
$(eval $(call backend_stage,lane,global-route,clock-tree,flow/global_route.tcl,7_clock_tree,8_global_route))
$(eval $(call backend_stage,top,global-route,test-clocks,flow/global_route.tcl,7_1_test_clocks,8_global_route))
$(foreach level,lane top,$(eval $(call backend_stage,$(level),detail-route,global-route,flow/detail_route.tcl,8_global_route,9_detail_route)))
$(foreach level,lane top,$(eval $(call backend_stage,$(level),eco,detail-route,flow/eco.tcl,9_detail_route,10_eco)))

# final database, DEF, netlist, SDC and parasitics
define finish_stage
$(1)-finish: $(1)-eco
	@mkdir -p $($(1)_dir)/final
	@$(STAMP) $($(1)_dir)/stamps/finish --inputs flow/finish.tcl $($(1)_dir)/10_eco.odb $(BACKEND_COMMON) constraints/$($(1)_name).sdc $($(1)_backend_extra) \
		--outputs $(foreach kind,odb def v sdc spef,$($(1)_dir)/final/$($(1)_name).$(kind)) $($(1)_dir)/final/$($(1)_name)_spares.tsv -- \
		sh -c '$($(1)_backend_env) $(PNR) flow/finish.tcl > $($(1)_dir)/logs/11_finish.log 2>&1 || { tail -30 $($(1)_dir)/logs/11_finish.log; exit 1; }'

# The SRAMs ship no layout, so they stay empty cells in the GDS.
$(1)-gds: $(1)-finish
	@$(STAMP) $($(1)_dir)/stamps/gds --inputs scripts/gds_merge.py $($(1)_dir)/final/$($(1)_name).def $(CELL_LEFS) $($(1)_macro_lefs) $(CELL_GDS) $($(1)_macro_gds) \
		--outputs $($(1)_dir)/final/$($(1)_name).gds -- \
		sh -c 'python3 scripts/gds_merge.py --def $($(1)_dir)/final/$($(1)_name).def --top $($(1)_name) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
			--lef $(CELL_LEFS) $($(1)_macro_lefs) --gds $(CELL_GDS) $($(1)_macro_gds) --allow-empty "fake.*" \
			--out $($(1)_dir)/final/$($(1)_name).gds > $($(1)_dir)/logs/gds.log 2>&1 || { tail -20 $($(1)_dir)/logs/gds.log; exit 1; }'

$(1)-final-image: $(1)-finish
	@$(STAMP) $($(1)_dir)/stamps/final-image --inputs flow/final_image.tcl $($(1)_dir)/final/$($(1)_name).def $($(1)_backend_extra) \
		--outputs $($(1)_dir)/final/$($(1)_name).png -- \
		sh -c '$($(1)_backend_env) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final_image.tcl > $($(1)_dir)/logs/final_image.log 2>&1 || { tail -20 $($(1)_dir)/logs/final_image.log; exit 1; }'
endef
$(eval $(call finish_stage,lane))
$(eval $(call finish_stage,top))

# The lane's abstract and its timing views at SS, TT and FF, from the routed
# lane, each corner in a session of its own.
lane-views: lane-finish
	@mkdir -p $(LANE_DIR)/views
	@$(STAMP) $(LANE_DIR)/stamps/final-views --inputs flow/lane_views.tcl flow/libraries.tcl $(LANE_FINAL)/vpu_lane.odb $(LANE_FINAL)/vpu_lane.spef \
		$(FLOW_COMMON) $(TYPICAL_VIEWS) $(FAST_VIEWS) constraints/vpu_lane.sdc scripts/lef_pin_access.py \
		--outputs $(ROUTED_VIEWS) -- \
		sh -c 'for corner in SS TT FF; do $(lane_env) SDC_FOR_VIEWS=1 LIB_CORNER=$$corner $(PNR) flow/lane_views.tcl > $(LANE_DIR)/logs/12_views_$$corner.log 2>&1 || { tail -30 $(LANE_DIR)/logs/12_views_$$corner.log; exit 1; }; done && python3 scripts/lef_pin_access.py --lef $(LANE_DIR)/views/vpu_lane.lef --out $(LANE_DIR)/views/vpu_lane.lef'

# The top's back end takes the routed lane's views and layout.
top-clock-tree: lane-views
top-gds: lane-gds

route-lane: lane-gds lane-final-image lane-views
route-top: top-gds top-final-image
