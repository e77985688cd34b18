# Layout stages

FLOW_RESULTS  := $(BUILD)/$(TOP)
FLOW_REPORTS  := $(FLOW_RESULTS)/reports
FLOW_LOGS     := $(FLOW_RESULTS)/logs
FLOW_NETLIST  ?= $(FLOW_RESULTS)/1_synth.v
FLOW_SDC      := constraints/llrb_func.sdc
CHECK_SDC     ?= $(FLOW_SDC)
FLOW_SDC_ALL  := $(FLOW_SDC) constraints/llrb_func_ports.sdc constraints/llrb_common.sdc /opt/signoff/sdc.tcl
FLOW_COMMON   := flow/setup.tcl flow/settings.tcl tools/layout_hooks.tcl
FLOW_ENV      := env FLOW_DIR=flow RESULTS=$(FLOW_RESULTS) REPORTS=$(FLOW_REPORTS) \
                 NETLIST=$(FLOW_NETLIST) SDC=$(FLOW_SDC)
STAGE         := flow/run_stage.sh
LAYOUT_VIEWER := openroad -exit -no_init

.PHONY: check-floorplan check-constraints check-constraints-selftest cts finish gds eco final

# Floorplan, grid and scan flops
floorplan: synth
	@$(STAGE) floorplan -l $(FLOW_LOGS)/2_1_floorplan.log \
	  -i $(FLOW_NETLIST) $(addprefix -i ,$(FLOW_SDC_ALL) flow/floorplan.tcl $(FLOW_COMMON)) \
	  -o $(FLOW_RESULTS)/2_1_floorplan.odb \
	  -- $(FLOW_ENV) $(PNR) flow/floorplan.tcl
	@$(STAGE) pdn -l $(FLOW_LOGS)/2_2_pdn.log \
	  $(addprefix -i ,$(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_SDC_ALL) flow/pdn.tcl $(FLOW_COMMON)) \
	  -o $(FLOW_RESULTS)/2_2_pdn.odb -o $(FLOW_REPORTS)/bumps.toml \
	  -- $(FLOW_ENV) $(PNR) flow/pdn.tcl
	@$(STAGE) scan_swap -l $(FLOW_LOGS)/2_3_scan_swap.log \
	  $(addprefix -i ,$(FLOW_RESULTS)/2_2_pdn.odb $(FLOW_SDC_ALL) flow/scan_swap.tcl $(FLOW_COMMON)) \
	  -o $(FLOW_RESULTS)/2_floorplan.odb \
	  -- $(FLOW_ENV) $(PNR) flow/scan_swap.tcl

# Placement, spare cells, scan stitch, repair, reports and picture
place: floorplan
	@$(STAGE) global_place -l $(FLOW_LOGS)/3_1_global_place.log \
	  $(addprefix -i ,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_SDC_ALL) flow/global_place.tcl $(FLOW_COMMON)) \
	  -o $(FLOW_RESULTS)/3_1_global.odb \
	  -- $(FLOW_ENV) $(PNR) flow/global_place.tcl
	@$(STAGE) spares -l $(FLOW_LOGS)/3_2_spares.log \
	  $(addprefix -i ,$(FLOW_RESULTS)/3_1_global.odb $(FLOW_SDC_ALL) flow/spares.tcl $(FLOW_COMMON)) \
	  -o $(FLOW_RESULTS)/3_2_spares.odb \
	  -- $(FLOW_ENV) $(PNR) flow/spares.tcl
	@$(STAGE) scan_stitch -l $(FLOW_LOGS)/3_3_scan_stitch.log \
	  $(addprefix -i ,$(FLOW_RESULTS)/3_2_spares.odb $(FLOW_SDC_ALL) flow/scan_stitch.tcl flow/scan_util.tcl $(FLOW_COMMON)) \
	  -o $(FLOW_RESULTS)/3_3_scan.odb -o $(FLOW_REPORTS)/scan_chains.txt \
	  -- $(FLOW_ENV) $(PNR) flow/scan_stitch.tcl
	@$(STAGE) detail_place -l $(FLOW_LOGS)/3_4_detail_place.log \
	  $(addprefix -i ,$(FLOW_RESULTS)/3_3_scan.odb $(FLOW_SDC_ALL) flow/detail_place.tcl $(FLOW_COMMON)) \
	  -o $(FLOW_RESULTS)/3_place.odb -o $(FLOW_RESULTS)/3_place.def -o $(FLOW_RESULTS)/3_place.v \
	  -- $(FLOW_ENV) $(PNR) flow/detail_place.tcl
	@$(STAGE) place_report -l $(FLOW_LOGS)/3_5_report.log \
	  $(addprefix -i ,$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/bumps_VDD.vsrc $(FLOW_RESULTS)/bumps_VSS.vsrc $(FLOW_SDC_ALL) flow/report.tcl $(FLOW_COMMON)) \
	  -o $(FLOW_REPORTS)/place_summary.txt -o $(FLOW_REPORTS)/place_congestion.txt \
	  -- $(FLOW_ENV) $(PNR) flow/report.tcl
	@$(STAGE) place_image -l $(FLOW_LOGS)/3_6_image.log \
	  $(addprefix -i ,$(FLOW_RESULTS)/3_place.def flow/image.tcl flow/settings.tcl) \
	  -o $(FLOW_REPORTS)/place.png \
	  -- env QT_QPA_PLATFORM=offscreen FLOW_DIR=flow IMAGE_DEF=$(FLOW_RESULTS)/3_place.def \
	     IMAGE_PNG=$(FLOW_REPORTS)/place.png $(LAYOUT_VIEWER) flow/image.tcl
	@cat $(FLOW_REPORTS)/place_summary.txt

# Clock trees and timing repair at both corners
cts: place
	@$(STAGE) cts -l $(FLOW_LOGS)/4_1_cts.log \
	  $(addprefix -i ,$(FLOW_RESULTS)/3_place.odb $(FLOW_SDC_ALL) flow/cts.tcl flow/gate_split.tcl flow/stage_report.tcl $(FLOW_COMMON)) \
	  -o $(FLOW_RESULTS)/4_1_cts.odb \
	  -- $(FLOW_ENV) $(PNR) flow/cts.tcl
	@$(STAGE) post_cts -l $(FLOW_LOGS)/4_2_post_cts.log \
	  $(addprefix -i ,$(FLOW_RESULTS)/4_1_cts.odb $(FLOW_SDC_ALL) flow/post_cts.tcl flow/stage_report.tcl $(FLOW_COMMON)) \
	  -o $(FLOW_RESULTS)/4_cts.odb -o $(FLOW_REPORTS)/cts_summary.txt \
	  -- $(FLOW_ENV) $(PNR) flow/post_cts.tcl
	@cat $(FLOW_REPORTS)/cts_summary.txt

# Global and detailed routing
route: cts
	@$(STAGE) global_route -l $(FLOW_LOGS)/5_1_global_route.log \
	  $(addprefix -i ,$(FLOW_RESULTS)/4_cts.odb $(FLOW_SDC_ALL) flow/global_route.tcl $(FLOW_COMMON)) \
	  -o $(FLOW_RESULTS)/5_1_grt.odb -o $(FLOW_REPORTS)/grt_summary.txt \
	  -- $(FLOW_ENV) $(PNR) flow/global_route.tcl
	@cat $(FLOW_REPORTS)/grt_summary.txt
	@$(STAGE) detail_route -l $(FLOW_LOGS)/5_2_detail_route.log \
	  $(addprefix -i ,$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_SDC_ALL) flow/detail_route.tcl $(FLOW_COMMON)) \
	  -o $(FLOW_RESULTS)/5_route.odb -o $(FLOW_REPORTS)/route_summary.txt \
	  -- $(FLOW_ENV) $(PNR) flow/detail_route.tcl
	@cat $(FLOW_REPORTS)/route_summary.txt

# Antenna check, fill, spare map and the A0 views
finish: route
	@$(STAGE) finish -l $(FLOW_LOGS)/6_1_finish.log \
	  $(addprefix -i ,$(FLOW_RESULTS)/5_route.odb $(FLOW_SDC_ALL) flow/finish.tcl flow/stage_report.tcl flow/extract_spef.tcl \
	    $(FLOW_COMMON)) \
	  -o $(FLOW_RESULTS)/6_final.odb -o $(FLOW_RESULTS)/6_final.def -o $(FLOW_RESULTS)/6_final.v \
	  -o $(FLOW_REPORTS)/spares.txt -o $(FLOW_REPORTS)/final_summary.txt \
	  -- $(FLOW_ENV) $(PNR) flow/finish.tcl
	@cat $(FLOW_REPORTS)/final_summary.txt

GDS_PYTHON ?= $(PYTHON_EXE)
GDS_COMMAND = env FLOW_HOME=$(FLOW_HOME) $(GDS_PYTHON) flow/gds.py

gds: finish
	@$(STAGE) gds -l $(FLOW_LOGS)/6_2_gds.log \
	  $(addprefix -i ,$(FLOW_RESULTS)/6_final.def flow/gds.py) \
	  -o $(FLOW_RESULTS)/6_final.gds \
	  -- $(GDS_COMMAND) $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds

# Repair ECO on the routed database, its GDS and the final picture
eco: finish
	@$(STAGE) eco -l $(FLOW_LOGS)/7_1_eco.log \
	  $(addprefix -i ,$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def $(FLOW_SDC_ALL) flow/eco.tcl flow/stage_report.tcl \
	    flow/extract_spef.tcl flow/corner_timing.tcl $(FLOW_COMMON)) \
	  -o $(FLOW_RESULTS)/final.odb -o $(FLOW_RESULTS)/final.def -o $(FLOW_RESULTS)/final.v \
	  -o $(FLOW_REPORTS)/eco_summary.txt \
	  -- $(FLOW_ENV) $(PNR) flow/eco.tcl
	@cat $(FLOW_REPORTS)/eco_summary.txt

final: gds eco
	@$(STAGE) final_gds -l $(FLOW_LOGS)/7_2_gds.log \
	  $(addprefix -i ,$(FLOW_RESULTS)/final.def flow/gds.py) \
	  -o $(FLOW_RESULTS)/final.gds \
	  -- $(GDS_COMMAND) $(FLOW_RESULTS)/final.def $(FLOW_RESULTS)/final.gds
	@$(STAGE) final_image -l $(FLOW_LOGS)/7_3_image.log \
	  $(addprefix -i ,$(FLOW_RESULTS)/final.def flow/image.tcl flow/settings.tcl) \
	  -o $(FLOW_REPORTS)/final.png \
	  -- env QT_QPA_PLATFORM=offscreen FLOW_DIR=flow IMAGE_DEF=$(FLOW_RESULTS)/final.def \
	     IMAGE_PNG=$(FLOW_REPORTS)/final.png $(LAYOUT_VIEWER) flow/image.tcl

# Floorplan picture of the routed block, with its units, channels and pin sides
IMAGE_PYTHON ?= $(PYTHON_EXE)

.PHONY: picture

picture: final
	@$(STAGE) floorplan_image -l $(FLOW_LOGS)/7_4_floorplan_image.log \
	  $(addprefix -i ,$(FLOW_RESULTS)/final.def flow/floorplan_image.py) \
	  -o $(FLOW_REPORTS)/floorplan.png \
	  -- env FLOW_HOME=$(FLOW_HOME) $(IMAGE_PYTHON) flow/floorplan_image.py $(FLOW_RESULTS)/final.def $(FLOW_REPORTS)/floorplan.png
	@cat $(FLOW_LOGS)/7_4_floorplan_image.log

# Hand-off views of a routed block, one session a corner
HANDOFF         := $(FLOW_RESULTS)/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_VIEWS   := llrb.gds llrb.v llrb.lef llrb_func.sdc llrb_func_model.sdc llrb_shift.sdc \
                   $(foreach corner,$(HANDOFF_CORNERS),llrb_$(corner).lib llrb_$(corner).spef)
handoff_env      = env FLOW_DIR=flow RESULTS=$(1) REPORTS=$(1)/reports SDC=$(FLOW_SDC) HANDOFF=$(1)/handoff

# Write the views of the layout in folder $(2) to $(2)/handoff, with stage
# names that begin with $(1)
define handoff_views
	@$(STAGE) $(1)_gds -i $(2)/final.gds -o $(2)/handoff/llrb.gds \
	  -- cp $(2)/final.gds $(2)/handoff/llrb.gds
	@$(STAGE) $(1)_netlist -i $(2)/final.v -o $(2)/handoff/llrb.v \
	  -- cp $(2)/final.v $(2)/handoff/llrb.v
	@$(STAGE) $(1)_abstract -l $(2)/handoff/logs/abstract.log \
	  $(addprefix -i ,$(2)/final.odb flow/handoff.tcl $(FLOW_COMMON)) \
	  -o $(2)/handoff/llrb.lef \
	  -- $(call handoff_env,$(2)) HANDOFF_STEP=abstract $(PNR) flow/handoff.tcl
	@$(STAGE) $(1)_func -l $(2)/handoff/logs/func.log \
	  $(addprefix -i ,$(2)/final.odb $(FLOW_SDC_ALL) flow/handoff.tcl $(FLOW_COMMON)) \
	  -o $(2)/handoff/llrb_func.sdc -o $(2)/handoff/llrb_func_model.sdc \
	  -- $(call handoff_env,$(2)) HANDOFF_STEP=func $(PNR) flow/handoff.tcl
	@$(STAGE) $(1)_shift -l $(2)/handoff/logs/shift.log \
	  $(addprefix -i ,$(2)/final.odb constraints/llrb_shift.sdc $(filter-out $(FLOW_SDC),$(FLOW_SDC_ALL)) flow/handoff.tcl $(FLOW_COMMON)) \
	  -o $(2)/handoff/llrb_shift.sdc \
	  -- $(call handoff_env,$(2)) SDC=constraints/llrb_shift.sdc HANDOFF_STEP=shift $(PNR) flow/handoff.tcl
	@for corner in $(HANDOFF_CORNERS); do \
	  $(STAGE) $(1)_$$corner -l $(2)/handoff/logs/$$corner.log \
	    $(addprefix -i ,$(2)/final.odb $(2)/handoff/llrb_func_model.sdc flow/handoff.tcl $(FLOW_COMMON)) \
	    -o $(2)/handoff/llrb_$$corner.lib -o $(2)/handoff/llrb_$$corner.spef \
	    -- $(call handoff_env,$(2)) HANDOFF_STEP=$$corner $(PNR) flow/handoff.tcl || exit 1; \
	  grep -h '^handoff: .* slack' $(2)/handoff/logs/$$corner.log || true; \
	done
	@$(STAGE) $(1)_check -l $(2)/handoff/logs/check.log \
	  $(addprefix -i ,$(addprefix $(2)/handoff/,$(HANDOFF_VIEWS)) flow/check_handoff.tcl flow/settings.tcl) \
	  -o $(2)/handoff/check.txt \
	  -- env FLOW_DIR=flow HANDOFF=$(2)/handoff HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(PNR) flow/check_handoff.tcl
	@cat $(2)/handoff/check.txt
endef

.PHONY: handoff

handoff: final
	$(call handoff_views,handoff,$(FLOW_RESULTS))

# Show the view check failing on a cut LEF and an empty SPEF, with the other
# views linked from the real hand-off
HANDOFF_SELFTEST := $(HANDOFF)/selftest

.PHONY: handoff-selftest

handoff-selftest: handoff
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	@for view in $(HANDOFF)/llrb*.*; do ln -s $$(realpath $$view) $(HANDOFF_SELFTEST)/$$(basename $$view); done
	@rm $(HANDOFF_SELFTEST)/llrb.lef $(HANDOFF_SELFTEST)/llrb_fast.spef
	@head -c 180000 $(HANDOFF)/llrb.lef > $(HANDOFF_SELFTEST)/llrb.lef
	@: > $(HANDOFF_SELFTEST)/llrb_fast.spef
	@if env FLOW_DIR=flow HANDOFF=$(HANDOFF_SELFTEST) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(PNR) flow/check_handoff.tcl \
	    > $(HANDOFF_SELFTEST)/check.log 2>&1; then \
	  echo "handoff-selftest: the check passed a cut LEF and an empty SPEF"; exit 1; \
	fi
	@grep 'CHECK FAILED' $(HANDOFF_SELFTEST)/check.log
	@echo "handoff-selftest: the check fails on a cut LEF and an empty SPEF, as it should"

# Hold the placed design and the settings to the floorplan and scan targets
check-floorplan: place
	@env FLOW_DIR=flow CHECK_DEF=$(FLOW_RESULTS)/3_place.def CHECK_NETLIST=$(FLOW_NETLIST) \
	  $(PNR) flow/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1; status=$$?; \
	  grep -v '$(PNR_ROUTINE_LINES)' $(FLOW_LOGS)/check_floorplan.log | tee $(FLOW_REPORTS)/check_floorplan.txt; \
	  exit $$status

# Fail on an untimed endpoint or a constraint that matches nothing
check-constraints: place
	@env FLOW_DIR=flow RESULTS=$(FLOW_RESULTS) REPORTS=$(FLOW_REPORTS) NETLIST=$(FLOW_NETLIST) SDC=$(CHECK_SDC) \
	  CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_REPORT=$(FLOW_REPORTS)/check_setup.txt \
	  $(PNR) flow/check_constraints.tcl > $(FLOW_LOGS)/check_constraints.log 2>&1; status=$$?; \
	  grep -E '^(read|FAIL|CONSTRAINT)' $(FLOW_LOGS)/check_constraints.log; \
	  if grep -iE '$(PNR_UNMATCHED)' $(FLOW_LOGS)/check_constraints.log; then \
	    echo "CONSTRAINT CHECK FAILED: a constraint matches nothing"; status=1; fi; \
	  exit $$status

# See the constraint check fail on constraints with a gap
check-constraints-selftest: place
	@if $(MAKE) --no-print-directory check-constraints CHECK_SDC=tests/cases/constraints_gap.sdc; then \
	  echo "constraint check passed a bad input"; exit 1; \
	else \
	  echo "constraint check failed on the bad input, as it should"; \
	fi
