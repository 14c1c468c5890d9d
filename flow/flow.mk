# Physical flow of both levels. Every stage runs through scripts/stamp.py, which
# skips it while the content of its inputs is unchanged, so make may be called
# at any time and restarts at the first stage whose inputs changed.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
BUILD ?= build
STAMP = python3 scripts/stamp.py
OPENROAD = openroad -no_splash -exit

RTL_PACKAGES = rtl/vpu_pkg.sv $(filter-out rtl/vpu_pkg.sv,$(wildcard rtl/*_pkg.sv))
RTL_SOURCES = $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
PLATFORM_VIEWS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
FLOW_COMMON = flow/libraries.tcl flow/scan_hops.tcl flow/pdn_rails.tcl tools/placement_reports.tcl flow/outline.tcl flow/pins.tcl constraints/common.sdc /opt/signoff/sdc.tcl $(PLATFORM_VIEWS)

LANE_DIR = $(BUILD)/vpu_lane
TOP_DIR = $(BUILD)/vpu_top
LANE_VIEWS = $(LANE_DIR)/placed_views/vpu_lane.lef $(foreach corner,SS TT FF,$(LANE_DIR)/placed_views/vpu_lane_$(corner).lib)

.PHONY: synth-lane place-lane views-lane synth-top place-top check-floorplan equiv-lane equiv-top lint
.PHONY: $(foreach level,lane top,$(addprefix $(level)-,synth floorplan pdn scan-swap global-place scan-stitch detail-place image equiv-synth equiv-place modes))

# per level: directory, SDC, extra inputs of the layout, extra environment
lane_dir = $(LANE_DIR)
top_dir = $(TOP_DIR)
lane_name = vpu_lane
top_name = vpu_top
lane_extra =
top_extra = $(LANE_VIEWS)
lane_env = LEVEL=vpu_lane BUILD_DIR=$(LANE_DIR) SDC_FILE=constraints/vpu_lane.sdc
top_env = LEVEL=vpu_top BUILD_DIR=$(TOP_DIR) SDC_FILE=constraints/vpu_top.sdc LANE_VIEWS=$(LANE_DIR)/placed_views LANE_LEF=$(LANE_DIR)/placed_views/vpu_lane.lef

# synthesis
$(BUILD)/rtl.f: FORCE
	@mkdir -p $(BUILD)
	@printf '%s\n' $(RTL_SOURCES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

define synth_stage
$(1)-synth: $(BUILD)/rtl.f
	@mkdir -p $($(1)_dir)/synth $($(1)_dir)/stamps $($(1)_dir)/logs
	@$(STAMP) $($(1)_dir)/stamps/synth --inputs $(BUILD)/rtl.f $(RTL_SOURCES) constraints/$($(1)_name).sdc constraints/common.sdc tools/synth.tcl $(PLATFORM_VIEWS) \
		--settings $($(1)_synth_settings) --outputs $($(1)_dir)/synth/$($(1)_name).v -- \
		sh -c '$(SYNTH_ENV) $($(1)_synth_settings) $(SYNTH) $($(1)_name) $(BUILD)/rtl.f constraints/$($(1)_name).sdc $($(1)_dir)/synth > $($(1)_dir)/logs/synth.log 2>&1 || { tail -20 $($(1)_dir)/logs/synth.log; exit 1; }'
endef
lane_synth_settings =
top_synth_settings = SYNTH_BLACKBOXES=vpu_lane
$(eval $(call synth_stage,lane))
$(eval $(call synth_stage,top))

# layout stages: level, stage, stage before, input checkpoint or netlist, script, output checkpoint
define layout_stage
$(1)-$(2): $(1)-$(3)
	@$(STAMP) $($(1)_dir)/stamps/$(2) --inputs $(5) $(4) $(FLOW_COMMON) constraints/$($(1)_name).sdc $($(1)_extra) \
		--outputs $($(1)_dir)/$(6).odb -- \
		sh -c '$($(1)_env) $(PNR) $(5) > $($(1)_dir)/logs/$(6).log 2>&1 || { tail -30 $($(1)_dir)/logs/$(6).log; exit 1; }'
endef
$(eval $(call layout_stage,lane,floorplan,synth,$(LANE_DIR)/synth/vpu_lane.v,flow/floorplan_lane.tcl,1_floorplan))
$(eval $(call layout_stage,lane,pdn,floorplan,$(LANE_DIR)/1_floorplan.odb,flow/pdn_lane.tcl,2_pdn))
$(eval $(call layout_stage,lane,scan-swap,pdn,$(LANE_DIR)/2_pdn.odb,flow/scan_swap.tcl,3_scan_swap))
$(eval $(call layout_stage,lane,global-place,scan-swap,$(LANE_DIR)/3_scan_swap.odb,flow/global_place.tcl,4_global_place))
$(eval $(call layout_stage,lane,scan-stitch,global-place,$(LANE_DIR)/4_global_place.odb,flow/scan_stitch.tcl,5_scan_stitch))
$(eval $(call layout_stage,lane,detail-place,scan-stitch,$(LANE_DIR)/5_scan_stitch.odb flow/spares.tcl,flow/detail_place.tcl,6_detail_place))
$(eval $(call layout_stage,top,floorplan,synth,$(TOP_DIR)/synth/vpu_top.v,flow/floorplan_top.tcl,1_floorplan))
$(eval $(call layout_stage,top,pdn,floorplan,$(TOP_DIR)/1_floorplan.odb,flow/pdn_top.tcl,2_pdn))
$(eval $(call layout_stage,top,scan-swap,pdn,$(TOP_DIR)/2_pdn.odb,flow/scan_swap.tcl,3_scan_swap))
$(eval $(call layout_stage,top,global-place,scan-swap,$(TOP_DIR)/3_scan_swap.odb,flow/global_place.tcl,4_global_place))
$(eval $(call layout_stage,top,scan-stitch,global-place,$(TOP_DIR)/4_global_place.odb,flow/scan_stitch.tcl,5_scan_stitch))
$(eval $(call layout_stage,top,detail-place,scan-stitch,$(TOP_DIR)/5_scan_stitch.odb flow/spares.tcl,flow/detail_place.tcl,6_detail_place))

# The top's floorplan needs the lane's views, written from its placed database
# into placed_views/; the routed lane's views go to views/.
top-floorplan: views-lane

views-lane: lane-detail-place
	@mkdir -p $(LANE_DIR)/placed_views
	@$(STAMP) $(LANE_DIR)/stamps/views --inputs flow/views.tcl $(LANE_DIR)/6_detail_place.odb $(FLOW_COMMON) constraints/vpu_lane.sdc scripts/lef_pin_access.py \
		--outputs $(LANE_VIEWS) -- \
		sh -c 'for corner in SS TT FF; do $(lane_env) SDC_FOR_VIEWS=1 LIB_CORNER=$$corner $(PNR) flow/views.tcl > $(LANE_DIR)/logs/views_$$corner.log 2>&1 || { tail -30 $(LANE_DIR)/logs/views_$$corner.log; exit 1; }; done && python3 scripts/lef_pin_access.py --lef $(LANE_DIR)/placed_views/vpu_lane.lef --out $(LANE_DIR)/placed_views/vpu_lane.lef'

# picture and checks of the placed layout
define image_stage
$(1)-image: $(1)-detail-place
	@$(STAMP) $($(1)_dir)/stamps/image --inputs flow/image.tcl $($(1)_dir)/6_detail_place.def $($(1)_extra) \
		--outputs $($(1)_dir)/reports/6_detail_place.png -- \
		sh -c '$($(1)_env) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $($(1)_dir)/logs/image.log 2>&1 || { tail -30 $($(1)_dir)/logs/image.log; exit 1; }'
endef
$(eval $(call image_stage,lane))
$(eval $(call image_stage,top))

# equivalence: the synthesized netlist with the RTL, the placed one with the
# synthesized one
define equiv_stage
$(1)-equiv-$(2): $(1)-$(3)
	@$(STAMP) $($(1)_dir)/stamps/equiv-$(2) --inputs $(4) $(BUILD)/rtl.f $(RTL_SOURCES) $(EQUIV_SCRIPTS) \
		--outputs $($(1)_dir)/equiv/$(2)/run/job.yaml -- \
		sh -c '$(EQUIV) $($(1)_name) $($(1)_dir)/equiv/$(2) $(4) || { tail -5 $($(1)_dir)/equiv/$(2)/run/run.log; exit 1; }'
endef
$(eval $(call equiv_stage,lane,synth,synth,$(LANE_DIR)/synth/vpu_lane.v))
$(eval $(call equiv_stage,lane,place,detail-place,$(LANE_DIR)/6_detail_place.v $(LANE_DIR)/synth/vpu_lane.v))
$(eval $(call equiv_stage,top,synth,synth,$(TOP_DIR)/synth/vpu_top.v))
$(eval $(call equiv_stage,top,place,detail-place,$(TOP_DIR)/6_detail_place.v $(TOP_DIR)/synth/vpu_top.v))
equiv-lane: lane-equiv-synth lane-equiv-place
equiv-top: top-equiv-synth top-equiv-place

# every sign-off mode's constraints on the placed design
define modes_stage
$(1)-modes: $(1)-detail-place
	@$(STAMP) $($(1)_dir)/stamps/modes --inputs flow/check_modes.tcl $($(1)_dir)/6_detail_place.odb $(FLOW_COMMON) constraints/$($(1)_name).sdc $($(1)_extra) \
		--outputs $(foreach mode,func shift capture bist,$($(1)_dir)/reports/mode_$(mode).txt) -- \
		sh -c 'for mode in func shift capture bist; do $($(1)_env) SIGNOFF_MODE=$$$$mode $(PNR) flow/check_modes.tcl > $($(1)_dir)/logs/mode_$$$$mode.log 2>&1 || { tail -20 $($(1)_dir)/logs/mode_$$$$mode.log; exit 1; }; done'
endef
$(eval $(call modes_stage,lane))
$(eval $(call modes_stage,top))

synth-lane: lane-synth
place-lane: lane-detail-place lane-image
synth-top: top-synth
place-top: top-detail-place top-image

check-floorplan: place-lane place-top
	python3 scripts/check_floorplan.py --level vpu_lane --def $(LANE_DIR)/6_detail_place.def --chains $(LANE_DIR)/reports/chains.tsv
	python3 scripts/check_floorplan.py --level vpu_top --def $(TOP_DIR)/6_detail_place.def --chains $(TOP_DIR)/reports/chains.tsv \
		--lane-lef $(LANE_DIR)/placed_views/vpu_lane.lef --lane-def $(LANE_DIR)/6_detail_place.def --lane-chains $(LANE_DIR)/reports/chains.tsv

FORCE:
