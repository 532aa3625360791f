# OpenROAD-flow-scripts runs of both levels, stage by stage under build/flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export NUM_CORES
export TMPDIR = /tmp

# partition-STAGE and top-STAGE; FLOW_ARGS passes more flow variables
FLOW_STAGES = synth floorplan place cts route finish
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME)
PARTITION_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tof_partition/config.mk \
                 WORK_HOME=$(CURDIR)/build/flow/tof_partition $(FLOW_ARGS)
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/crowberry_tof/config.mk \
           WORK_HOME=$(CURDIR)/build/flow/crowberry_tof $(FLOW_ARGS)

PARTITION_RESULTS = build/flow/tof_partition/results/ihp-sg13g2/tof_partition/base
PARTITION_FINAL = build/flow/tof_partition/results/ihp-sg13g2/tof_partition/eco
PARTITION_VIEWS = build/flow/tof_partition/views
PARTITION_VIEW_DB ?= $(PARTITION_FINAL)/6_final.odb
TOP_RESULTS = build/flow/crowberry_tof/results/ihp-sg13g2/crowberry_tof/base
ECO_RESULTS = build/flow/crowberry_tof/results/ihp-sg13g2/crowberry_tof/eco

.PHONY: $(addprefix partition-,$(FLOW_STAGES)) $(addprefix top-,$(FLOW_STAGES))
.PHONY: partition-check-selftest partition-views partition-check partition-report partition-global-place top-check top-report

# SRAM Liberty for the flow
# The kit's views give A_DOUT a max_capacitance of 6.4e-14 in a library whose
# unit is the pF, which stops the resizer (RSZ-0169). The copies state the
# intended 0.064 pF.
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C
SRAM_VIEWS = $(foreach corner,$(SRAM_CORNERS),build/flow/sram/$(SRAM)_$(corner).lib)

build/flow/sram/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

# A changed constraint file renews the flow's copy of the SDC, so that the
# flow restarts from the synthesized netlist.
define renew_sdc
	@if [ -f $(1)/1_2_yosys.sdc ] && [ -n "$$(find $(2) constraints/derates.sdc -newer $(1)/1_2_yosys.sdc)" ]; then \
	  echo "constraints changed: renewing $(1)/1_2_yosys.sdc"; cp $(2)/flow.sdc $(1)/1_2_yosys.sdc; fi
endef

$(addprefix partition-,$(FLOW_STAGES)): partition-%: $(SRAM_VIEWS)
	$(call renew_sdc,$(PARTITION_RESULTS),constraints/tof_partition)
	$(PARTITION_FLOW) $*

# The partition through global placement only, as CI runs it; the hooks stop
# it on an unmatched constraint, an unconstrained endpoint, an illegal macro
# or an unconnected supply.
partition-global-place: $(SRAM_VIEWS)
	$(call renew_sdc,$(PARTITION_RESULTS),constraints/tof_partition)
	$(PARTITION_FLOW) $(CURDIR)/$(PARTITION_RESULTS)/3_3_place_gp.odb

# Abstract of the partition for the top: a LEF, and a Liberty view per
# corner from a grid of input slews (flow/scripts/characterize.sh). test_mode
# hands the partition's flops the reset ports directly, so each corner is
# characterized in both modes and the arcs that differ are conditional on
# test_mode (flow/scripts/mode_views.py).
# VIEW_GRID=ci characterizes one slew point for CI's early checks. Views
# left by the other grid are made again, so that a full run never reads CI's
# views; a folder without a grid file holds full views.
partition-views: $(PARTITION_VIEWS)/tof_partition.lef

PARTITION_LIBS = $(foreach corner,slow typ fast,$(PARTITION_VIEWS)/tof_partition_$(corner).lib)
VIEW_GRID ?= full
ifneq ($(shell cat $(PARTITION_VIEWS)/grid 2> /dev/null || echo full),$(VIEW_GRID))
$(PARTITION_LIBS): view-grid-changed
endif
.PHONY: view-grid-changed

$(PARTITION_LIBS) &: $(PARTITION_VIEW_DB) $(SRAM_VIEWS) flow/scripts/block_views.tcl \
    flow/scripts/characterize.sh flow/scripts/merge_views.py flow/scripts/mode_views.py flow/scripts/clock_latency.tcl
	mkdir -p $(PARTITION_VIEWS)
	rm -f $(PARTITION_VIEWS)/grid
	for corner in slow typ fast; do \
	  VIEW_GRID=$(VIEW_GRID) flow/scripts/characterize.sh tof_partition $$corner $(PARTITION_VIEW_DB) $(PARTITION_VIEWS) "func shift" \
	    > $(PARTITION_VIEWS)/$$corner.log 2>&1 || { tail -3 $(PARTITION_VIEWS)/$$corner.log; exit 1; }; \
	done
	echo $(VIEW_GRID) > $(PARTITION_VIEWS)/grid

# The abstract writer gives no antenna areas, so flow/scripts/pin_antennas.tcl
# adds them from the kit's cell LEFs. The LEF is made last, because the top's
# flow takes it as the sign that all views are done.
ANTENNA_CELL_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(SRAM).lef

$(PARTITION_VIEWS)/tof_partition.lef: $(PARTITION_LIBS) $(PARTITION_VIEW_DB) flow/scripts/block_views.tcl \
    flow/scripts/pin_antennas.tcl
	mkdir -p $(PARTITION_VIEWS)/abstract
	VIEW_LEVEL=tof_partition VIEW_CORNER=slow VIEW_SOURCE=$(PARTITION_VIEW_DB) VIEW_DIR=$(PARTITION_VIEWS)/abstract \
	  VIEW_LEF_ONLY=1 openroad -no_init -threads 1 -exit flow/scripts/block_views.tcl > $(PARTITION_VIEWS)/lef.log 2>&1
	ANTENNA_SOURCE=$(PARTITION_VIEW_DB) ANTENNA_LEFS="$(ANTENNA_CELL_LEFS)" \
	  ANTENNA_LEF=$(PARTITION_VIEWS)/abstract/tof_partition.lef ANTENNA_OUTPUT=$@.part \
	  openroad -no_init -no_splash -threads 1 -exit flow/scripts/pin_antennas.tcl > $(PARTITION_VIEWS)/antennas.log 2>&1 \
	  || { tail -3 $(PARTITION_VIEWS)/antennas.log; exit 1; }
	rm $(PARTITION_VIEWS)/abstract/tof_partition.lef
	mv $@.part $@

$(addprefix top-,$(FLOW_STAGES)): top-%: $(PARTITION_VIEWS)/tof_partition.lef
	$(call renew_sdc,$(TOP_RESULTS),constraints/crowberry_tof)
	$(TOP_FLOW) $*

# Repair of a routed level on extracted parasitics
# Each pass lists the shift-mode hold misses, then repairs in func and routes
# what changed. Three passes, a session of fill, and the result is finished
# as the level's flow variant eco, whose views and GDS are the level's.
# eco_pass: the flow, the routed database, the pass's file stem, the routing
# violations it starts from, its result
define eco_pass
$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco_shift_$(notdir $(3)) ECO_MODE=shift \
  ECO_INPUT=$(2) ECO_SPEF=$(3).spef ECO_HOLD_LIST=$(3)_hold.txt
$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco_func_$(notdir $(3)) ECO_MODE=func \
  ECO_INPUT=$(2) ECO_SPEF=$(3).spef ECO_HOLD_LIST=$(3)_hold.txt \
  ECO_DRC_REPORT=$(4) ECO_DRC_OUTPUT=$(3)_drc.rpt ECO_OUTPUT=$(5)
endef

# eco_recipe: the flow, its routed results, the variant's results
define eco_recipe
rm -rf $(3) $(3)_work
mkdir -p $(3) $(3)_work
$(call eco_pass,$(1),$(CURDIR)/$(2)/6_final.odb,$(CURDIR)/$(3)_work/pass1,$(CURDIR)/$(subst /results/,/reports/,$(2))/5_route_drc.rpt,$(CURDIR)/$(3)_work/pass1.odb)
$(call eco_pass,$(1),$(CURDIR)/$(3)_work/pass1.odb,$(CURDIR)/$(3)_work/pass2,$(CURDIR)/$(3)_work/pass1_drc.rpt,$(CURDIR)/$(3)_work/pass2.odb)
$(call eco_pass,$(1),$(CURDIR)/$(3)_work/pass2.odb,$(CURDIR)/$(3)_work/pass3,$(CURDIR)/$(3)_work/pass2_drc.rpt,$(CURDIR)/$(3)_work/pass3.odb)
$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco_fill ECO_MODE=fill \
  ECO_INPUT=$(CURDIR)/$(3)_work/pass3.odb ECO_OUTPUT=$(CURDIR)/$(3)/6_1_fill.odb
cp $(2)/6_final.sdc $(3)/5_route.sdc
cp $(2)/6_final.sdc $(3)/6_1_fill.sdc
$(1) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
endef

.PHONY: partition-eco top-eco
partition-eco: $(PARTITION_FINAL)/6_final.gds
top-eco: $(ECO_RESULTS)/6_final.gds

$(PARTITION_FINAL)/6_final.gds: $(PARTITION_RESULTS)/6_final.odb flow/scripts/eco.tcl
	$(call eco_recipe,$(PARTITION_FLOW),$(PARTITION_RESULTS),$(PARTITION_FINAL))

$(ECO_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb flow/scripts/eco.tcl
	$(call eco_recipe,$(TOP_FLOW),$(TOP_RESULTS),$(ECO_RESULTS))

$(PARTITION_FINAL)/6_final.odb: $(PARTITION_FINAL)/6_final.gds
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.gds

# floorplan and scan targets of the placed design
partition-check: $(PARTITION_RESULTS)/3_place.odb
	CHECK_LEVEL=tof_partition CHECK_ODB=$(PARTITION_RESULTS)/3_place.odb \
	  CHECK_CONFIG=flow/tof_partition/config.mk \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl

# timing and size of a stage's database: make partition-report REPORT_STAGE=3_place
REPORT_STAGE ?= 3_place
partition-report:
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl \
	  REPORT_STAGE=$(REPORT_STAGE) RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)

top-report:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl \
	  REPORT_STAGE=$(REPORT_STAGE) RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)

top-check: $(TOP_RESULTS)/3_place.odb
	CHECK_LEVEL=crowberry_tof CHECK_ODB=$(TOP_RESULTS)/3_place.odb \
	  CHECK_CONFIG=flow/crowberry_tof/config.mk \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl

# the floorplan check must fail on a placed partition with planted faults
partition-check-selftest: $(PARTITION_RESULTS)/3_place.odb
	mkdir -p build/check_selftest
	CHECK_ODB=$(PARTITION_RESULTS)/3_place.odb BROKEN_ODB=build/check_selftest/broken.odb \
	  openroad -no_init -no_splash -threads 1 -exit tests/faults/break_floorplan.tcl
	CHECK_LEVEL=tof_partition CHECK_ODB=build/check_selftest/broken.odb \
	  CHECK_CONFIG=flow/tof_partition/config.mk \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl \
	  > build/check_selftest/check.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|ERROR)" build/check_selftest/check.log; \
	  if [ $$status -ne 1 ]; then echo "floorplan check did not fail on the broken placement (exit $$status)"; exit 1; fi
	grep -q "not R0\|facing" build/check_selftest/check.log
	grep -q "clk_fast on the west edge" build/check_selftest/check.log
	grep -q "does not reach scan_out" build/check_selftest/check.log
	@echo "floorplan check failed on the planted faults, as it must"

$(PARTITION_RESULTS)/6_final.odb:
	$(MAKE) partition-finish

$(TOP_RESULTS)/6_final.odb:
	$(MAKE) top-finish

# Layout pictures for runs/images, from the pictures that the flow's final
# report draws of each level
PARTITION_REPORTS = build/flow/tof_partition/reports/ihp-sg13g2/tof_partition/eco
TOP_REPORTS = build/flow/crowberry_tof/reports/ihp-sg13g2/crowberry_tof/eco
.PHONY: pictures
pictures:
	convert $(PARTITION_REPORTS)/final_all.webp.png -resize 900x -colors 128 PNG8:runs/images/tof_partition_final.png
	convert $(TOP_REPORTS)/final_all.webp.png -resize 700x -colors 128 PNG8:runs/images/crowberry_tof_final.png
	convert $(TOP_REPORTS)/final_all.webp.png -resize 260x -colors 128 PNG8:runs/images/crowberry_tof_final_small.png
