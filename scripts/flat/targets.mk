# Flat timing, clock tree and floorplan checks across both levels

FLAT_BUILD ?= build/flat
FLAT_OUT ?= $(FLAT_BUILD)/reports
FLAT_THREADS ?= 2

# inputs: each level's final netlist and parasitics as the sign-off command
# extracted them, one SPEF a corner (CORNER stands for its name). The flow's
# own 6_final.spef leaves the partition's escaped hierarchical names and some
# port nets unmatched (134 loaded drivers, run T7).
FLAT_TOP_NETLIST ?= build/signoff/crowberry_tof/layout/final.v
FLAT_TOP_SPEF ?= build/signoff/crowberry_tof/parasitics/CORNER.spef
ECO_RESULTS ?= build/flow/crowberry_tof/results/ihp-sg13g2/crowberry_tof/eco
FLAT_TOP_ODB ?= $(ECO_RESULTS)/6_final.odb
FLAT_PARTITION_NETLIST ?= build/signoff/tof_partition/layout/final.v
FLAT_PARTITION_SPEF ?= build/signoff/tof_partition/parasitics/CORNER.spef
FLAT_SDC_DIR ?= constraints/crowberry_tof
FLAT_PARTITION_VIEWS ?= build/flow/tof_partition/views

# the top's hand-off timing models, CORNER standing for slow or fast; a
# single corner's model can be named by FLAT_TOP_MODEL_SLOW or _FAST
FLAT_TOP_MODEL ?= build/handoff/crowberry_tof/crowberry_tof_CORNER.lib
FLAT_TOP_MODEL_SLOW ?=
FLAT_TOP_MODEL_FAST ?=
FLAT_TOP_MODEL_MODES ?= func shift
FLAT_TOP_MODEL_CORNERS ?= slow fast

# Liberty by corner: the kit's cells and the flow's copies of the SRAM views
FLAT_KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_SRAM_SLOW = build/flow/sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
FLAT_SRAM_FAST = build/flow/sram/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
FLAT_LIBERTY_SLOW ?= $(FLAT_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(FLAT_SRAM_SLOW)
FLAT_LIBERTY_FAST ?= $(FLAT_KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(FLAT_SRAM_FAST)

FLAT_ENV = FLAT_OUT=$(FLAT_OUT) FLAT_THREADS=$(FLAT_THREADS) FLAT_SDC_DIR=$(FLAT_SDC_DIR) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TOP_ODB=$(FLAT_TOP_ODB) \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
  FLAT_LIBERTY_SLOW="$(FLAT_LIBERTY_SLOW)" FLAT_LIBERTY_FAST="$(FLAT_LIBERTY_FAST)" \
  FLAT_PARTITION_VIEWS=$(FLAT_PARTITION_VIEWS) FLAT_TOP_MODEL=$(FLAT_TOP_MODEL) \
  FLAT_TOP_MODEL_SLOW=$(FLAT_TOP_MODEL_SLOW) FLAT_TOP_MODEL_FAST=$(FLAT_TOP_MODEL_FAST)

.PHONY: flat-boundary flat-check flat-timing flat-crossing-skew flat-clock-pairs flat-clock-tree flat-floorplan
.PHONY: flat-selftest flat-top-models

FLAT_RUN = $(FLAT_ENV) bash scripts/flat/run.sh
FLAT_FLOORPLAN = FLAT_TOP_ODB=$(FLAT_TOP_ODB) openroad -no_init -no_splash -threads 1 -exit scripts/flat/floorplan.tcl

# Every check runs to its end, so that one miss doesn't hide the others.
flat-check: $(FLAT_SRAM_SLOW) $(FLAT_SRAM_FAST)
	@mkdir -p $(FLAT_OUT); status=0; \
	$(FLAT_RUN) timing "func shift" "slow fast" || status=1; \
	$(FLAT_RUN) crossing_skew func "slow fast" || status=1; \
	$(FLAT_RUN) clock_pairs func "slow fast" || status=1; \
	$(FLAT_RUN) clock_tree func "slow fast" || status=1; \
	$(FLAT_ENV) bash scripts/flat/boundary.sh "func shift" "slow fast" || status=1; \
	$(FLAT_ENV) bash scripts/flat/top_models.sh "$(FLAT_TOP_MODEL_MODES)" "$(FLAT_TOP_MODEL_CORNERS)" || status=1; \
	echo "=== floorplan"; $(FLAT_FLOORPLAN) > $(FLAT_OUT)/floorplan.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|ERROR|INFO) ' $(FLAT_OUT)/floorplan.log; \
	exit $$status

# the partition's timing views against flat timing at every partition port
flat-boundary: $(FLAT_SRAM_SLOW) $(FLAT_SRAM_FAST)
	$(FLAT_ENV) bash scripts/flat/boundary.sh "func shift" "slow fast"

# the top's timing models against flat timing at every top port
flat-top-models: $(FLAT_SRAM_SLOW) $(FLAT_SRAM_FAST)
	$(FLAT_ENV) bash scripts/flat/top_models.sh "$(FLAT_TOP_MODEL_MODES)" "$(FLAT_TOP_MODEL_CORNERS)"

# worst setup and hold in both modes at both corners
flat-timing: $(FLAT_SRAM_SLOW) $(FLAT_SRAM_FAST)
	$(FLAT_RUN) timing "func shift" "slow fast"

# hand-off report of the skew at every crossing register pair
flat-crossing-skew: $(FLAT_SRAM_SLOW) $(FLAT_SRAM_FAST)
	$(FLAT_RUN) crossing_skew func "slow fast"

# hand-off report of the worst slack per clock pair
flat-clock-pairs: $(FLAT_SRAM_SLOW) $(FLAT_SRAM_FAST)
	$(FLAT_RUN) clock_pairs func "slow fast"

# skew within each domain and insertion delay from the port
flat-clock-tree: $(FLAT_SRAM_SLOW) $(FLAT_SRAM_FAST)
	$(FLAT_RUN) clock_tree func "slow fast"

# column utilization and channel widths
flat-floorplan:
	@mkdir -p $(FLAT_OUT)
	$(FLAT_FLOORPLAN) > $(FLAT_OUT)/floorplan.log 2>&1; status=$$?; cat $(FLAT_OUT)/floorplan.log; exit $$status

# each check against inputs with planted faults
flat-selftest: $(FLAT_SRAM_SLOW) $(FLAT_SRAM_FAST)
	$(FLAT_ENV) bash scripts/flat/selftest.sh
