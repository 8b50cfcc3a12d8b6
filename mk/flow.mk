# implementation flow: synthesis through placement

FLOW_DIR ?= build/flow
LIB_DIR := build/platform/lib
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
REPORTS := $(FLOW_DIR)/reports
SDC_FILE := constraints/scilla_rqd.sdc
FLOW_SETTINGS ?= flow/settings.tcl
export FLOW_DIR LIB_DIR NUM_THREADS DESIGN_JSON SDC_FILE

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/common.tcl $(SDC_FILE)

# design sources, as design.json lists them
RTL_FILES = $(shell python3 -c 'import json,os,sys; d=json.load(open(sys.argv[1])); r=os.path.dirname(sys.argv[1]); print(" ".join(os.path.join(r,f) for f in d["files"]))' $(DESIGN_JSON) 2>/dev/null)

# stage checksum: the stamp is rewritten only when its inputs' content or the listed values change; each make
# writes its own temporary file, since the own steps' makes ask at once
define checksum
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } >$$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# stage run: output to its log, the log's tail on a failure, the wall time to the run time report
define run
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): $(3)"
	@start=$$(date +%s); \
	if ! /usr/bin/time -f %M -o $(LOGS)/$(2).peak env $(3) >$(LOGS)/$(2) 2>&1; then tail -n 30 $(LOGS)/$(2); exit 1; fi; \
	echo "$$(date -u +%FT%TZ) $(1) $$(( $$(date +%s) - start )) s $$(( $$(tail -n 1 $(LOGS)/$(2).peak) / 1024 )) MB" >>$(REPORTS)/runtime.txt
endef

# run-time copy of the kit's Liberty, unzipped for ABC
$(LIB_DIR)/.done:
	@mkdir -p $(@D)
	for file in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_{SS,TT,FF}_nldm_*; do \
	  name=$$(basename $$file .gz); \
	  if [[ $$file == *.gz ]]; then gzip -dc $$file >$(@D)/$$name; else cp $$file $(@D)/$$name; fi; \
	done
	cp $(PLATFORM_DIR)/lib/NLDM/fakeregfile_{64x64,128x64}.lib $(@D)/
	touch $@

# synthesis
# design.json counts by its top and source list only, so a change to the bench's runs keeps the netlist
SYNTH_DESIGN = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(d["top"], *d["files"])' $(DESIGN_JSON) 2>/dev/null)
$(STAMPS)/synth.sha: $(RTL_FILES) flow/synth.tcl flow/abc_speed.script flow/settings.tcl flow/libraries.tcl $(LIB_DIR)/.done FORCE
	$(call checksum,$(SYNTH_DESIGN))

$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth.sha
	$(call run,synth,1_synth.log,yosys -c flow/synth.tcl)
	@cat $(REPORTS)/synth_summary.txt

# floorplan: outline, macros, pins and taps
$(STAMPS)/floorplan.sha: $(FLOW_DIR)/1_synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl FORCE
	$(call checksum,NUM_THREADS=$(NUM_THREADS))

$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run,floorplan,2_floorplan.log,$(OPENROAD) flow/floorplan.tcl)
	@cat $(FLOW_DIR)/2_outline.tcl
	@grep '^outline:' $(LOGS)/2_floorplan.log

# power grid
$(STAMPS)/pdn.sha: $(FLOW_DIR)/2_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl FORCE
	$(call checksum,NUM_THREADS=$(NUM_THREADS))

$(FLOW_DIR)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(call run,pdn,3_pdn.log,$(OPENROAD) flow/pdn.tcl)

# scan flops and clock gate test enables
$(STAMPS)/scan.sha: $(FLOW_DIR)/3_pdn.odb $(FLOW_COMMON) flow/scan.tcl FORCE
	$(call checksum,NUM_THREADS=$(NUM_THREADS))

$(FLOW_DIR)/4_1_scan.odb: $(STAMPS)/scan.sha
	$(call run,scan,4_1_scan.log,$(OPENROAD) flow/scan.tcl)
	@head -3 $(REPORTS)/scan_swap.txt

# global placement
$(STAMPS)/global_place.sha: $(FLOW_DIR)/4_1_scan.odb $(FLOW_COMMON) flow/global_place.tcl FORCE
	$(call checksum,NUM_THREADS=$(NUM_THREADS))

$(FLOW_DIR)/4_2_global.odb: $(STAMPS)/global_place.sha
	$(call run,global_place,4_2_global.log,$(OPENROAD) flow/global_place.tcl)

# scan chains by location
$(STAMPS)/scan_stitch.sha: $(FLOW_DIR)/4_2_global.odb $(FLOW_COMMON) flow/scan_stitch.tcl FORCE
	$(call checksum,NUM_THREADS=$(NUM_THREADS))

$(FLOW_DIR)/4_3_stitch.odb: $(STAMPS)/scan_stitch.sha
	$(call run,scan_stitch,4_3_stitch.log,$(OPENROAD) flow/scan_stitch.tcl)

# repair and detailed placement
$(STAMPS)/place.sha: $(FLOW_DIR)/4_3_stitch.odb $(FLOW_COMMON) flow/place.tcl FORCE
	$(call checksum,NUM_THREADS=$(NUM_THREADS))

$(FLOW_DIR)/4_place.odb: $(STAMPS)/place.sha
	$(call run,place,4_place.log,$(OPENROAD) flow/place.tcl)

# placement reports and picture
$(REPORTS)/place_summary.txt: $(FLOW_DIR)/4_place.odb flow/report_place.tcl
	$(call run,report,4_report.log,$(OPENROAD) flow/report_place.tcl)
	@cat $@

$(REPORTS)/place.png: $(FLOW_DIR)/4_place.odb flow/image.tcl
	$(call run,image,4_image.log,QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/image.tcl)

.PHONY: synth floorplan pdn scan global_place place
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
scan: $(FLOW_DIR)/4_1_scan.odb
global_place: $(FLOW_DIR)/4_2_global.odb
place: $(REPORTS)/place_summary.txt $(REPORTS)/place.png

# CI: the flow through global placement and scan stitching, then its constraint, macro and supply checks
.PHONY: ci-place
ci-place: $(FLOW_DIR)/4_3_stitch.odb
	$(call run,ci_checks,ci_checks.log,$(OPENROAD) flow/ci_checks.tcl)
	@tail -n 1 $(LOGS)/ci_checks.log

# floorplan and scan targets, on the placed database unless CHECK_ODB names another
CHECK_ODB ?= $(FLOW_DIR)/4_place.odb
.PHONY: check-floorplan
check-floorplan: $(CHECK_ODB)
	FLOW_SETTINGS=$(FLOW_SETTINGS) CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# the check must reject settings that let signals route on M8
.PHONY: check-floorplan-test
check-floorplan-test: $(CHECK_ODB)
	@mkdir -p $(LOGS)
	@if FLOW_SETTINGS=tests/cases/settings_layer_m8.tcl CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl \
	    >$(LOGS)/check_floorplan_test.log 2>&1; then \
	  echo "floorplan check: passed settings that route signals on M8"; exit 1; fi
	@grep '^MISS  signals route up to M7' $(LOGS)/check_floorplan_test.log
	@echo "floorplan check: rejects settings that route signals on M8, as it must"

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_DIR)
