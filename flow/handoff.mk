# Hand-off views of both levels, built from their final databases into
# build/handoff/LEVEL and read back there as an integrator would use them.
# Each stage runs through scripts/stamp.py, like the stages of the flow.

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift capture bist
HANDOFF_THREADS ?= 3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The hand-off follows the flow's final stages. HANDOFF_AFTER= takes the final
# databases as they stand, without a look at the flow's stamps.
HANDOFF_AFTER ?= route-lane route-top

# A model's port slack may differ from the routed block's by this much (ps).
# Both are timed without drivers and with the ports' 10 fF loads. Inputs see
# a zero slew, which is a point of the model's tables. An output's load falls
# between two load points (at widest 5.76 and 46.08 fF), which the model joins
# by a straight line; the tables' second differences bound that error at
# 2.0 ps for the worst output arc of either level at any corner (the top at
# SS), and the tables are rounded to 0.01 ps.
HANDOFF_TOLERANCE = 2.5

# The hand-off netlist and parasitics are the routed block's own, and each SDC
# holds the sign-off constraints as the timer resolved them at its corner, to
# the 0.0001 ps that write_sdc keeps.
HANDOFF_SDC_TOLERANCE = 0.01

# The top's reset pins end at synchronizer clears under set_max_delay and
# set_false_path -hold with -to, which a timing model leaves out, so the
# model's checks on them are not the block's.
vpu_top_untimed = rst_n ring_rst_n trst_n
vpu_lane_untimed =

# per level: hand-off folder, final files, views and environment
handoff_lane = $(HANDOFF_DIR)/vpu_lane
handoff_top = $(HANDOFF_DIR)/vpu_top
handoff_views = $(handoff_$(1))/$($(1)_name).lef $(foreach corner,$(HANDOFF_CORNERS),$(handoff_$(1))/$($(1)_name)_$(corner).lib)
handoff_env = LEVEL=$($(1)_name) BUILD_DIR=$(HANDOFF_WORK)/$($(1)_name) FINAL_DIR=$($(1)_dir)/final HANDOFF_LEVEL_DIR=$(handoff_$(1)) \
	SDC_FILE=constraints/$($(1)_name).sdc LANE_VIEWS=$(LANE_DIR)/views HANDOFF_THREADS=$(HANDOFF_THREADS)

.PHONY: handoff test-handoff $(foreach level,lane top,$(addprefix handoff-$(level)-,files views sdc check-layout check-timing check-constraints))

handoff: test-description $(foreach level,lane top,$(addprefix handoff-$(level)-,files views sdc check-layout check-timing check-constraints))

# GDS, netlist, parasitics and the spare cells' listing as the flow wrote
# them. ASAP7 has one set of extraction rules, so the one SPEF serves every
# corner.
handoff_file_kinds = .gds .v .spef _spares.tsv
define handoff_files
handoff-$(1)-files: $(HANDOFF_AFTER)
	@mkdir -p $(handoff_$(1)) $(HANDOFF_DIR)/stamps
	@$(STAMP) $(HANDOFF_DIR)/stamps/$(1)-files --inputs $(foreach kind,$(handoff_file_kinds),$($(1)_dir)/final/$($(1)_name)$(kind)) \
		--outputs $(foreach kind,$(handoff_file_kinds),$(handoff_$(1))/$($(1)_name)$(kind)) -- \
		cp $(foreach kind,$(handoff_file_kinds),$($(1)_dir)/final/$($(1)_name)$(kind)) $(handoff_$(1))/
endef
$(eval $(call handoff_files,lane))
$(eval $(call handoff_files,top))

# The lane's abstract and timing views are the ones that the top was built on.
handoff-lane-views: $(HANDOFF_AFTER)
	@mkdir -p $(handoff_lane) $(HANDOFF_DIR)/stamps
	@$(STAMP) $(HANDOFF_DIR)/stamps/lane-views --inputs $(ROUTED_VIEWS) --outputs $(call handoff_views,lane) -- \
		cp $(ROUTED_VIEWS) $(handoff_lane)/

# The top's abstract and timing views, each corner in a session of its own
handoff-top-views: $(HANDOFF_AFTER)
	@mkdir -p $(handoff_top) $(HANDOFF_WORK)/vpu_top $(HANDOFF_DIR)/stamps $(HANDOFF_DIR)/logs
	@$(STAMP) $(HANDOFF_DIR)/stamps/top-views --inputs flow/handoff_views.tcl $(TOP_DIR)/final/vpu_top.odb $(TOP_DIR)/final/vpu_top.spef \
		$(FLOW_COMMON) $(TYPICAL_VIEWS) $(FAST_VIEWS) $(ROUTED_VIEWS) constraints/vpu_top.sdc scripts/lef_pin_access.py \
		--outputs $(call handoff_views,top) -- \
		sh -c 'for corner in $(HANDOFF_CORNERS); do $(call handoff_env,top) SDC_FOR_VIEWS=1 LIB_CORNER=$$corner $(PNR) flow/handoff_views.tcl > $(HANDOFF_DIR)/logs/vpu_top_views_$$corner.log 2>&1 || { tail -30 $(HANDOFF_DIR)/logs/vpu_top_views_$$corner.log; exit 1; }; done && python3 scripts/lef_pin_access.py --lef $(handoff_top)/vpu_top.lef --out $(handoff_top)/vpu_top.lef'

# the constraints of each mode at each corner, with the reference registers of
# the routed tree
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(handoff_$(1))/$($(1)_name)_$(mode)_$(corner).sdc))
define handoff_sdc
handoff-$(1)-sdc: $(HANDOFF_AFTER)
	@mkdir -p $(handoff_$(1)) $(HANDOFF_WORK)/$($(1)_name) $(HANDOFF_DIR)/stamps $(HANDOFF_DIR)/logs
	@$(STAMP) $(HANDOFF_DIR)/stamps/$(1)-sdc --inputs flow/handoff_sdc.tcl $($(1)_dir)/final/$($(1)_name).odb $($(1)_dir)/final/$($(1)_name).spef \
		$(FLOW_COMMON) $(TYPICAL_VIEWS) $(FAST_VIEWS) constraints/$($(1)_name).sdc $($(1)_backend_extra) --outputs $(call handoff_sdcs,$(1)) -- \
		sh -c 'for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
			$(call handoff_env,$(1)) SIGNOFF_MODE=$$$$mode LIB_CORNER=$$$$corner $(PNR) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/$($(1)_name)_sdc_$$$${mode}_$$$$corner.log 2>&1 \
			|| { tail -30 $(HANDOFF_DIR)/logs/$($(1)_name)_sdc_$$$${mode}_$$$$corner.log; exit 1; }; done; done'
endef
$(eval $(call handoff_sdc,lane))
$(eval $(call handoff_sdc,top))

# checks
# The LEF and GDS read back: outline, pin names, sides and order, supply
# and obstruction layers, and at the top the lanes' own layout inside.
handoff_layout_lane = --sides north south --supply-layers M1 M2 M6 --obstructions-to M6
handoff_layout_top = --sides north south --supply-layers M8 M9 --obstructions-to M7 \
	--block vpu_lane $(handoff_lane)/vpu_lane.gds $(handoff_lane)/vpu_lane.lef --netlist $(handoff_top)/vpu_top.v
handoff_layout_inputs_top = $(handoff_lane)/vpu_lane.gds $(handoff_lane)/vpu_lane.lef $(handoff_top)/vpu_top.v
handoff_timing_options = --level $($(1)_name) --netlist $(handoff_$(1))/$($(1)_name).v --sdc constraints/$($(1)_name).sdc \
	--parasitics $($(1)_dir)/final/$($(1)_name).spef --block-timer "$(PNR)" --threads $(HANDOFF_THREADS)

define handoff_checks
handoff-$(1)-check-layout: handoff-$(1)-files handoff-$(1)-views $(if $(filter top,$(1)),handoff-lane-files handoff-lane-views)
	@mkdir -p $(HANDOFF_WORK)/$($(1)_name)
	@$(STAMP) $(HANDOFF_DIR)/stamps/$(1)-check-layout --inputs scripts/handoff_layout.py $(handoff_$(1))/$($(1)_name).lef $(handoff_$(1))/$($(1)_name).gds $(handoff_layout_inputs_$(1)) \
		--outputs $(HANDOFF_WORK)/$($(1)_name)/layout.txt -- \
		$(KLAYOUT_PYTHON) scripts/handoff_layout.py --lef $(handoff_$(1))/$($(1)_name).lef --gds $(handoff_$(1))/$($(1)_name).gds \
			$(handoff_layout_$(1)) --report $(HANDOFF_WORK)/$($(1)_name)/layout.txt

# Each timing model in a netlist of its own, against the block's constraints,
# gives the port slacks of the routed block with its parasitics.
handoff-$(1)-check-timing: handoff-$(1)-files handoff-$(1)-views
	@mkdir -p $(HANDOFF_WORK)/$($(1)_name)
	@$(STAMP) $(HANDOFF_DIR)/stamps/$(1)-check-timing --inputs scripts/handoff_timing.py flow/handoff_port_slack.tcl \
		$($(1)_dir)/final/$($(1)_name).odb $($(1)_dir)/final/$($(1)_name).spef $(handoff_$(1))/$($(1)_name).v $(call handoff_views,$(1)) \
		$(FLOW_COMMON) $(TYPICAL_VIEWS) $(FAST_VIEWS) constraints/$($(1)_name).sdc $($(1)_backend_extra) \
		--settings $(HANDOFF_TOLERANCE) untimed="$($($(1)_name)_untimed)" --outputs $(HANDOFF_WORK)/$($(1)_name)/timing.tsv -- \
		env $(call handoff_env,$(1)) python3 scripts/handoff_timing.py model $(call handoff_timing_options,$(1)) \
			--corners $(HANDOFF_CORNERS) --model-timer "$(OPENROAD)" --lef $(handoff_$(1))/$($(1)_name).lef --liberty "$(handoff_$(1))/$($(1)_name)_{corner}.lib" \
			--tolerance $(HANDOFF_TOLERANCE) --untimed $($($(1)_name)_untimed) \
			--work $(HANDOFF_WORK)/$($(1)_name)/timing --report $(HANDOFF_WORK)/$($(1)_name)/timing.tsv

# The hand-off netlist, parasitics and SDC of each mode and corner give the
# slacks of the routed block under its own constraints.
handoff-$(1)-check-constraints: handoff-$(1)-files handoff-$(1)-sdc $(if $(filter top,$(1)),handoff-lane-views)
	@mkdir -p $(HANDOFF_WORK)/$($(1)_name)
	@$(STAMP) $(HANDOFF_DIR)/stamps/$(1)-check-constraints --inputs scripts/handoff_timing.py flow/handoff_port_slack.tcl \
		$($(1)_dir)/final/$($(1)_name).odb $($(1)_dir)/final/$($(1)_name).spef $(foreach kind,v spef,$(handoff_$(1))/$($(1)_name).$(kind)) \
		$(call handoff_sdcs,$(1)) $(if $(filter top,$(1)),$(call handoff_views,lane)) \
		$(FLOW_COMMON) $(TYPICAL_VIEWS) $(FAST_VIEWS) constraints/$($(1)_name).sdc $($(1)_backend_extra) \
		--settings $(HANDOFF_SDC_TOLERANCE) --outputs $(HANDOFF_WORK)/$($(1)_name)/constraints.tsv -- \
		env $(call handoff_env,$(1)) python3 scripts/handoff_timing.py constraints $(call handoff_timing_options,$(1)) \
			--corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --mode-sdc "$(handoff_$(1))/$($(1)_name)_{mode}_{corner}.sdc" --view-parasitics $(handoff_$(1))/$($(1)_name).spef \
			$(if $(filter top,$(1)),--lane-views $(handoff_lane)) --tolerance $(HANDOFF_SDC_TOLERANCE) \
			--work $(HANDOFF_WORK)/$($(1)_name)/constraints --report $(HANDOFF_WORK)/$($(1)_name)/constraints.tsv
endef
$(eval $(call handoff_checks,lane))
$(eval $(call handoff_checks,top))

# Each check above, seen to fail on a bad copy of the top's views
test-handoff: handoff-top-check-layout handoff-top-check-timing handoff-top-check-constraints
	env $(call handoff_env,top) $(KLAYOUT_PYTHON) scripts/test_handoff.py --handoff $(handoff_top) --lane $(handoff_lane) \
		--layout-options "$(handoff_layout_top)" --tables $(HANDOFF_WORK)/vpu_top --block-timer "$(PNR)" --model-timer "$(OPENROAD)" \
		--tolerance $(HANDOFF_TOLERANCE) --sdc-tolerance $(HANDOFF_SDC_TOLERANCE) --untimed $(vpu_top_untimed) --work $(HANDOFF_DIR)/tests
