# Hand-off views of both levels for chip integration

HANDOFF = build/handoff
HANDOFF_THREADS ?= 3
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_PARTITION = $(HANDOFF)/tof_partition
HANDOFF_TOP = $(HANDOFF)/crowberry_tof
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
OPENROAD_SESSION = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# The final databases and the partition's views are named by their absolute
# paths, which flow.mk has no rules for. A newer repair script therefore never
# makes the hand-off rebuild a level, and a missing input stops it here.
PARTITION_INPUT = $(CURDIR)/$(PARTITION_FINAL)
TOP_INPUT = $(CURDIR)/$(ECO_RESULTS)
PARTITION_VIEW_INPUT = $(CURDIR)/$(PARTITION_VIEWS)
PARTITION_SCAN_REPORT = $(CURDIR)/build/flow/tof_partition/reports/ihp-sg13g2/tof_partition/base/scan_chains.rpt
TOP_SCAN_REPORT = $(CURDIR)/build/flow/crowberry_tof/reports/ihp-sg13g2/crowberry_tof/base/scan_chains.rpt
HANDOFF_INPUTS = $(addprefix $(PARTITION_INPUT)/6_final.,odb gds spef) \
                 $(addprefix $(TOP_INPUT)/6_final.,odb gds spef) \
                 $(PARTITION_VIEW_INPUT)/tof_partition.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_VIEW_INPUT)/tof_partition_$(corner).lib) \
                 $(PARTITION_SCAN_REPORT) $(TOP_SCAN_REPORT)

$(HANDOFF_INPUTS):
	@echo "ERROR: $@ is missing. The flow's partition-eco, partition-views and top-eco make the final databases and views."
	@exit 1

PARTITION_HANDOFF = $(addprefix $(HANDOFF_PARTITION)/tof_partition,.gds .v .lef _scan.stil \
                      $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                      $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
TOP_HANDOFF = $(addprefix $(HANDOFF_TOP)/crowberry_tof,.gds .v .lef _scan.stil \
                $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff handoff-smoke handoff-selftest handoff-multicycle handoff-modes handoff-flat-read handoff-flat-read-selftest

# The flat read compares with make flat-check's reports, and flat-check
# compares the top's models, so make signoff runs it after both.
handoff: $(HANDOFF)/MANIFEST
	status=0; \
	$(MAKE) --no-print-directory handoff-smoke HANDOFF=$(HANDOFF) || status=1; \
	$(MAKE) --no-print-directory handoff-modes HANDOFF=$(HANDOFF) || status=1; \
	exit $$status

# MANIFEST
$(HANDOFF)/MANIFEST: $(PARTITION_HANDOFF) $(TOP_HANDOFF)
	cd $(HANDOFF) && for file in $(patsubst $(HANDOFF)/%,%,$^); do \
	  echo "$$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$file"; \
	done > MANIFEST.part
	mv $(HANDOFF)/MANIFEST.part $@

# layout and the partition's abstract, as the flow wrote them
$(HANDOFF_PARTITION)/tof_partition.gds: $(PARTITION_INPUT)/6_final.gds
$(HANDOFF_TOP)/crowberry_tof.gds: $(TOP_INPUT)/6_final.gds
$(HANDOFF_PARTITION)/tof_partition.lef: $(PARTITION_VIEW_INPUT)/tof_partition.lef

define copy_view
	mkdir -p $(dir $@)
	cp $< $@.part
	mv $@.part $@
endef

$(HANDOFF_PARTITION)/tof_partition.gds $(HANDOFF_TOP)/crowberry_tof.gds $(HANDOFF_PARTITION)/tof_partition.lef:
	$(copy_view)

$(HANDOFF_PARTITION)/tof_partition_%.lib: $(PARTITION_VIEW_INPUT)/tof_partition_%.lib
	$(copy_view)

# netlists
$(HANDOFF_PARTITION)/tof_partition.v: $(PARTITION_INPUT)/6_final.odb scripts/handoff/netlist.tcl
$(HANDOFF_TOP)/crowberry_tof.v: $(TOP_INPUT)/6_final.odb scripts/handoff/netlist.tcl

$(HANDOFF_PARTITION)/tof_partition.v $(HANDOFF_TOP)/crowberry_tof.v:
	mkdir -p $(dir $@)
	NETLIST_SOURCE=$< NETLIST_OUTPUT=$@.part $(OPENROAD_SESSION) scripts/handoff/netlist.tcl
	mv $@.part $@

# parasitics per corner
# Each level's SPEF is the sign-off command's own extraction of that corner,
# which its timing read, copied as it is. Its names use the divider "|", since
# the flat netlists keep "/" inside net names.
signoff_spef = $(CURDIR)/build/signoff/$(1)/parasitics/$(SIGNOFF_CORNER_$(2)).spef
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typ = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
SIGNOFF_SPEF_INPUTS = $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call signoff_spef,$(level),$(corner))))

$(SIGNOFF_SPEF_INPUTS):
	@echo "ERROR: $@ is missing. The sign-off run of the level (signoff run signoff/LEVEL.toml, in make signoff) extracts it."
	@exit 1

$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(HANDOFF)/$(level)/$(level)_$(corner).spef: $(call signoff_spef,$(level),$(corner)))))

$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).spef)):
	$(copy_view)

# The top's timing model, made like the partition's: each corner merged from
# a grid of input slews in each mode, with setup and hold timed under the
# derates, and the arcs that test_mode changes conditional on it
$(HANDOFF_TOP)/crowberry_tof_%.lib: $(TOP_INPUT)/6_final.odb $(TOP_INPUT)/6_final.spef \
    $(PARTITION_VIEW_INPUT)/tof_partition_%.lib constraints/crowberry_tof/clocks.sdc constraints/derates.sdc \
    flow/scripts/characterize.sh flow/scripts/block_views.tcl flow/scripts/merge_views.py flow/scripts/mode_views.py \
    flow/scripts/clock_latency.tcl
	mkdir -p $(HANDOFF_WORK)/crowberry_tof $(HANDOFF_TOP)
	VIEW_JOBS=$(HANDOFF_THREADS) VIEW_GRID=full flow/scripts/characterize.sh crowberry_tof $* $< $(HANDOFF_WORK)/crowberry_tof "func shift" \
	  > $(HANDOFF_WORK)/crowberry_tof_$*_model.log 2>&1 || { tail -3 $(HANDOFF_WORK)/crowberry_tof_$*_model.log; exit 1; }
	cp $(HANDOFF_WORK)/crowberry_tof/crowberry_tof_$*.lib $@

# block_views.tcl scales the SPEF beside its source, so it is given links in
# the work folder to keep the flow's results untouched. The antenna areas of
# a net that reaches a partition pin take that pin's areas from the
# partition's own abstract.
$(HANDOFF_TOP)/crowberry_tof.lef: $(TOP_INPUT)/6_final.odb $(TOP_INPUT)/6_final.spef \
    $(PARTITION_VIEW_INPUT)/tof_partition.lef flow/scripts/block_views.tcl flow/scripts/pin_antennas.tcl
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_TOP)
	ln -sf $< $(HANDOFF_WORK)/crowberry_tof.odb
	ln -sf $(TOP_INPUT)/6_final.spef $(HANDOFF_WORK)/crowberry_tof.spef
	VIEW_LEVEL=crowberry_tof VIEW_CORNER=slow VIEW_SOURCE=$(HANDOFF_WORK)/crowberry_tof.odb VIEW_DIR=$(HANDOFF_WORK) \
	  VIEW_LEF_ONLY=1 $(OPENROAD_SESSION) flow/scripts/block_views.tcl > $(HANDOFF_WORK)/crowberry_tof_lef.log 2>&1 \
	  || { tail -3 $(HANDOFF_WORK)/crowberry_tof_lef.log; exit 1; }
	rm -f $(HANDOFF_WORK)/crowberry_tof.odb $(HANDOFF_WORK)/crowberry_tof.spef $(HANDOFF_WORK)/crowberry_tof_slow.spef
	ANTENNA_SOURCE=$< ANTENNA_LEFS="$(ANTENNA_CELL_LEFS) $(PARTITION_VIEW_INPUT)/tof_partition.lef" \
	  ANTENNA_LEF=$(HANDOFF_WORK)/crowberry_tof.lef ANTENNA_OUTPUT=$@.part \
	  $(OPENROAD_SESSION) flow/scripts/pin_antennas.tcl > $(HANDOFF_WORK)/crowberry_tof_antennas.log 2>&1 \
	  || { tail -3 $(HANDOFF_WORK)/crowberry_tof_antennas.log; exit 1; }
	rm $(HANDOFF_WORK)/crowberry_tof.lef
	mv $@.part $@

# SDC per mode, written flat
$(HANDOFF_PARTITION)/tof_partition_%.sdc: $(PARTITION_INPUT)/6_final.odb \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION)/tof_partition_$(corner).spef) \
    $(wildcard constraints/tof_partition/*.sdc) constraints/derates.sdc \
    scripts/handoff/write_sdc.tcl scripts/handoff/libraries.tcl
	SDC_LEVEL=tof_partition SDC_MODE=$* SDC_SOURCE=$< SDC_DIR=$(HANDOFF_PARTITION) \
	  SDC_PARTITION_DIR=$(HANDOFF_PARTITION) SDC_WORK=$(HANDOFF_WORK) \
	  $(OPENROAD_SESSION) scripts/handoff/write_sdc.tcl > $(HANDOFF_WORK)/tof_partition_$*_sdc.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/tof_partition_$*_sdc.log; exit 1; }

$(HANDOFF_TOP)/crowberry_tof_%.sdc: $(TOP_INPUT)/6_final.odb \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/crowberry_tof_$(corner).spef \
      $(HANDOFF_PARTITION)/tof_partition_$(corner).lib) \
    $(wildcard constraints/crowberry_tof/*.sdc) constraints/derates.sdc \
    scripts/handoff/write_sdc.tcl scripts/handoff/libraries.tcl
	SDC_LEVEL=crowberry_tof SDC_MODE=$* SDC_SOURCE=$< SDC_DIR=$(HANDOFF_TOP) \
	  SDC_PARTITION_DIR=$(HANDOFF_PARTITION) SDC_WORK=$(HANDOFF_WORK) \
	  $(OPENROAD_SESSION) scripts/handoff/write_sdc.tcl > $(HANDOFF_WORK)/crowberry_tof_$*_sdc.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/crowberry_tof_$*_sdc.log; exit 1; }

# Scan description, traced in the handed-off netlists and held to the
# flow's scan_chains.rpt
SCAN_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

$(HANDOFF_PARTITION)/tof_partition_scan.stil: $(HANDOFF_PARTITION)/tof_partition.v $(PARTITION_SCAN_REPORT) \
    scripts/scan/scan_chains.py scripts/handoff/scan_stil.py
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/scan/scan_chains.py trace --netlist $< --top tof_partition --models $(SCAN_MODELS) \
	  --report $(PARTITION_SCAN_REPORT) --out $(HANDOFF_WORK)/tof_partition_chains.json
	python3 scripts/handoff/scan_stil.py --level tof_partition --chains $(HANDOFF_WORK)/tof_partition_chains.json \
	  --out $@

$(HANDOFF_TOP)/crowberry_tof_scan.stil: $(HANDOFF_TOP)/crowberry_tof.v $(HANDOFF_PARTITION)/tof_partition.v \
    $(HANDOFF_PARTITION)/tof_partition_scan.stil $(TOP_SCAN_REPORT) \
    scripts/scan/scan_chains.py scripts/handoff/scan_stil.py
	python3 scripts/scan/scan_chains.py trace --netlist $< --netlist $(HANDOFF_PARTITION)/tof_partition.v \
	  --top crowberry_tof --models $(SCAN_MODELS) --report $(TOP_SCAN_REPORT) \
	  --out $(HANDOFF_WORK)/crowberry_tof_chains.json
	python3 scripts/handoff/scan_stil.py --level crowberry_tof --chains $(HANDOFF_WORK)/crowberry_tof_chains.json \
	  --block-chains $(HANDOFF_WORK)/tof_partition_chains.json --out $@

# Every view read back in OpenROAD and OpenSTA
handoff-smoke:
	HANDOFF_THREADS=$(HANDOFF_THREADS) scripts/handoff/smoke.sh $(HANDOFF)

# Both levels' netlists and SPEF read flat, every driver annotated, and the
# worst slack of each mode and clock pair against the flat check's reports.
# The two read the same netlists and extraction, so they differ only in the
# reports' rounding to 1 ps.
READ_TOLERANCE ?= 0.001
READ_ENV = $(FLAT_ENV) READ_FLAT_REPORTS=$(FLAT_OUT) READ_TOLERANCE=$(READ_TOLERANCE)

handoff-flat-read: $(FLAT_SRAM_SLOW) $(FLAT_SRAM_FAST)
	$(READ_ENV) bash scripts/handoff/flat_read.sh $(HANDOFF) $(HANDOFF)/flat_read

# The flat read must fail on a SPEF with one net left out and on a flat
# check figure moved outside the tolerance.
handoff-flat-read-selftest: $(FLAT_SRAM_SLOW) $(FLAT_SRAM_FAST)
	$(READ_ENV) bash scripts/handoff/flat_read_selftest.sh $(HANDOFF) $(HANDOFF)/flat_read_selftest

# The smoke test must fail on a copy with one view removed and one truncated.
handoff-selftest:
	HANDOFF_THREADS=$(HANDOFF_THREADS) scripts/handoff/selftest.sh $(HANDOFF) $(HANDOFF)/selftest

# The integration notes' multicycle lines for the top's models
handoff-multicycle: $(TOP_HANDOFF)
	bash scripts/handoff/multicycle.sh $(HANDOFF)

# The top's joined models against each mode's own
handoff-modes: $(TOP_HANDOFF)
	bash scripts/handoff/mode_check.sh $(HANDOFF) $(HANDOFF_WORK)/crowberry_tof
