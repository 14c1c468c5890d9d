# Kilim-VPU build

.DEFAULT_GOAL := help

include tools/flow.mk
include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/signoff.mk
include scripts/ci.mk
-include tb/*.mk

PYTHON_SCRIPTS = $(wildcard scripts/*.py) $(wildcard tools/*.py)

ifneq ($(wildcard formal/model.mk),)
include formal/model.mk
else
.PHONY: model
model:
	@echo "no protocol models (formal/model.mk) yet"
endif

.PHONY: help lint lint-rtl lint-python test-scripts ci

help:
	@echo "targets: synth-lane place-lane views-lane synth-top place-top check-floorplan equiv-lane equiv-top lane-modes top-modes handoff test-handoff lint model"

lint: lint-rtl lint-python test-scripts

lint-rtl: $(BUILD)/rtl.f
	$(SYNTH_LINT) --top vpu_lane --top vpu_top $(RTL_SOURCES) $(wildcard rtl/macros/*.sv) $(wildcard tb/cells/*.sv)

lint-python:
	python3 -m py_compile $(PYTHON_SCRIPTS)

test-scripts:
	python3 scripts/test_check_floorplan.py

