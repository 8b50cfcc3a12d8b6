# implementation flow: clock tree through GDS

# this file is read before flow.mk, whose folder and inputs are named here the same way
FLOW_DIR ?= build/flow
FRONT_COMMON := flow/settings.tcl flow/libraries.tcl flow/common.tcl constraints/scilla_rqd.sdc
BACKEND_COMMON := $(FRONT_COMMON) flow/backend_settings.tcl flow/backend_common.tcl
KLAYOUT := klayout
GDS_ALLOW_EMPTY := fakeregfile_.*
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CLOCK_ODB ?= $(FLOW_DIR)/6_final.odb

# The detailed router holds each batch of its workers until the batch ends, so its peak is the
# working set of the largest batch (46.1 GB on 8 threads in run R4 at the router's own clip size), and
# the route runs its passes on double-size clips to bound it (flow/route_steps.tcl). It runs on 8
ROUTE_THREADS ?= 8
ROUTER := openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)

# clock tree: gates split, tree built, srams hung on the register tree
$(FLOW_DIR)/stamps/cts.sha: $(FLOW_DIR)/4_place.odb $(BACKEND_COMMON) flow/cts.tcl FORCE
	$(call checksum,NUM_THREADS=$(NUM_THREADS))

$(FLOW_DIR)/5_1_cts.odb: $(FLOW_DIR)/stamps/cts.sha
	$(call run,cts,5_1_cts.log,$(OPENROAD) flow/cts.tcl)
	@cat $(REPORTS)/cts_tree_clock.txt

# setup and hold repair on the built tree
$(FLOW_DIR)/stamps/cts_repair.sha: $(FLOW_DIR)/5_1_cts.odb $(BACKEND_COMMON) flow/cts_repair.tcl FORCE
	$(call checksum,NUM_THREADS=$(NUM_THREADS))

$(FLOW_DIR)/5_2_cts.odb: $(FLOW_DIR)/stamps/cts_repair.sha
	$(call run,cts_repair,5_2_cts.log,$(OPENROAD) flow/cts_repair.tcl)

# global route, repair on its parasitics, and the changed nets routed again
$(FLOW_DIR)/stamps/grt.sha: $(FLOW_DIR)/5_2_cts.odb $(BACKEND_COMMON) flow/repair_setup.tcl flow/global_route.tcl FORCE
	$(call checksum,NUM_THREADS=$(NUM_THREADS))

$(FLOW_DIR)/5_3_grt.odb: $(FLOW_DIR)/stamps/grt.sha
	$(call run,grt,5_3_grt.log,$(OPENROAD) flow/global_route.tcl)
	@grep -A12 'Final congestion report' $(REPORTS)/grt.txt | tail -n 12
	@cat $(REPORTS)/grt_first_summary.txt $(REPORTS)/grt_summary.txt $(REPORTS)/grt_clock.txt

# a second round of repair on the route of the first
$(FLOW_DIR)/stamps/grt_repair.sha: $(FLOW_DIR)/5_3_grt.odb $(BACKEND_COMMON) flow/repair_setup.tcl flow/hold_pads.tcl \
	flow/global_route_repair.tcl FORCE
	$(call checksum,NUM_THREADS=$(NUM_THREADS))

$(FLOW_DIR)/5_3_2_grt.odb: $(FLOW_DIR)/stamps/grt_repair.sha
	$(call run,hold_pads,5_3_pad.log,$(OPENROAD) flow/hold_pads.tcl)
	@grep '^hold pads' $(LOGS)/5_3_pad.log
	$(call run,grt_repair,5_3_2_grt.log,$(OPENROAD) flow/global_route_repair.tcl)
	@grep -E 'GRT-|[Oo]verflow' $(REPORTS)/grt_repair.txt | tail -n 12 || true
	@cat $(REPORTS)/grt_repair_summary.txt $(REPORTS)/grt_repair_clock.txt

# detailed route
$(FLOW_DIR)/stamps/route.sha: $(FLOW_DIR)/5_3_2_grt.odb $(FRONT_COMMON) flow/backend_settings.tcl flow/detail_route.tcl flow/route_steps.tcl flow/net_names.tcl FORCE
	$(call checksum,ROUTE_THREADS=$(ROUTE_THREADS))

$(FLOW_DIR)/5_4_route.odb: $(FLOW_DIR)/stamps/route.sha
	$(call run,route,5_4_route.log,$(ROUTER) flow/detail_route.tcl)
	@grep -E 'Number of violations|Total wire length' $(LOGS)/5_4_route.log | tail -n 2

# ECO: what the extracted routes leave of setup, hold and slew, mended and routed again
$(FLOW_DIR)/stamps/eco.sha: $(FLOW_DIR)/5_4_route.odb $(BACKEND_COMMON) flow/repair_setup.tcl flow/extract.tcl flow/eco.tcl \
		flow/eco_route.tcl flow/route_steps.tcl flow/stale_access.tcl FORCE
	$(call checksum,ROUTE_THREADS=$(ROUTE_THREADS) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN))

# a round that changes nothing keeps the routed database as it is, since a route of no edits still
# costs the router's first passes. The route of the edits runs in sessions of their own: one that
# meets a pin without an access point names it in <stage>_pins.txt and ends with exit code 3, and
# the next strips that pin's net too.
# eco_round: routed stage to start from, stage to write, report name, tree drivers may move (1 or 0),
# margin in ps to which setup is repaired (flow/eco.tcl), and optionally the round's script (flow/eco.tcl by default)
ECO_ROUTE_ATTEMPTS ?= 5
ECO_SETUP_MARGIN ?= 6
ECO2_SETUP_MARGIN ?= 0
define eco_round
	$(call run,extract_$(3),$(1)_extract.log,EXTRACT_DB=$(FLOW_DIR)/$(1).odb EXTRACT_SPEF=$(FLOW_DIR)/$(1).spef $(ROUTER) flow/extract.tcl)
	$(call run,$(3),$(2).log,ECO_FROM=$(1) ECO_TO=$(2) ECO_NAME=$(3) ECO_CLOCK_MOVES=$(4) ECO_SETUP_MARGIN=$(5) $(ROUTER) $(or $(6),flow/eco.tcl))
	@grep '^eco:' $(LOGS)/$(2).log
	@rm -f $(FLOW_DIR)/$(2)_pins.txt
	@if grep -q '^eco: 0 abutting cells, 0 nets routed again' $(LOGS)/$(2).log; then \
	  echo "$(3): nothing to change, so the routed $(1) stands as $(2)"; \
	  cp $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(2).odb; exit 0; fi; \
	for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  log=$(LOGS)/$(2)_route_$$attempt.log; \
	  echo "$(3) route, attempt $$attempt: $(ROUTER) flow/eco_route.tcl"; \
	  start=$$(date +%s); \
	  code=0; /usr/bin/time -f %M -o $$log.peak env ECO_TO=$(2) ECO_NAME=$(3) $(ROUTER) flow/eco_route.tcl >$$log 2>&1 || code=$$?; \
	  echo "$$(date -u +%FT%TZ) $(3)_route_$$attempt $$(( $$(date +%s) - start )) s $$(( $$(tail -n 1 $$log.peak) / 1024 )) MB" >>$(REPORTS)/runtime.txt; \
	  grep '^eco route:' $$log || true; \
	  if [ $$code -eq 0 ]; then grep -E 'Number of violations' $$log | tail -n 1; exit 0; fi; \
	  if [ $$code -ne 3 ]; then tail -n 30 $$log; exit 1; fi; \
	done; \
	echo "$(3) route: pins without access points after $(ECO_ROUTE_ATTEMPTS) sessions"; exit 1
endef

$(FLOW_DIR)/5_5_eco.odb: $(FLOW_DIR)/stamps/eco.sha
	$(call eco_round,5_4_route,5_5_eco,eco,1,$(ECO_SETUP_MARGIN))

# a second round on the routed result of the first, on its own extraction, with no tree driver moved:
# run E7's first round moved two trunk drivers, timed their nets on the old extraction, and left hold
# at -7.4 ps at FF where it had seen +4.5. It repairs setup only where it fails (run E8), and the finish
# stage takes it
$(FLOW_DIR)/stamps/eco2.sha: $(FLOW_DIR)/5_5_eco.odb $(BACKEND_COMMON) flow/repair_setup.tcl flow/extract.tcl flow/eco.tcl \
		flow/eco_route.tcl flow/route_steps.tcl flow/stale_access.tcl FORCE
	$(call checksum,ROUTE_THREADS=$(ROUTE_THREADS) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN))

$(FLOW_DIR)/5_6_eco2.odb: $(FLOW_DIR)/stamps/eco2.sha
	$(call eco_round,5_5_eco,5_6_eco2,eco2,0,$(ECO2_SETUP_MARGIN))

# a third round on the routed result of the second (flow/eco3.tcl): the launch register of each setup
# miss is clocked from a tree driver nearby that leads its clock, so that its paths get ECO3_SETUP_MARGIN
# on the estimate, and the hold paths that it launches get delay cells. ECO 1's finish stage takes it
# (FINISH_FROM = 5_7_eco3 in mk/eco1.mk)
ECO3_SETUP_MARGIN ?= 12
$(FLOW_DIR)/stamps/eco3.sha: $(FLOW_DIR)/5_6_eco2.odb $(BACKEND_COMMON) flow/repair_setup.tcl flow/extract.tcl flow/eco.tcl \
		flow/eco3.tcl flow/eco_route.tcl flow/route_steps.tcl flow/stale_access.tcl FORCE
	$(call checksum,ROUTE_THREADS=$(ROUTE_THREADS) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) ECO_SETUP_MARGIN=$(ECO3_SETUP_MARGIN))

$(FLOW_DIR)/5_7_eco3.odb: $(FLOW_DIR)/stamps/eco3.sha
	$(call eco_round,5_6_eco2,5_7_eco3,eco3,0,$(ECO3_SETUP_MARGIN),flow/eco3.tcl)

# fill, hand-off views and final timing, from the ECO's database
FINISH_FROM ?= 5_6_eco2
$(FLOW_DIR)/stamps/finish.sha: $(FLOW_DIR)/$(FINISH_FROM).odb $(BACKEND_COMMON) flow/finish.tcl flow/net_names.tcl FORCE
	$(call checksum,NUM_THREADS=$(NUM_THREADS) FINISH_FROM=$(FINISH_FROM))

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/stamps/finish.sha
	$(call run,finish,6_final.log,FINISH_FROM=$(FINISH_FROM) $(OPENROAD) flow/finish.tcl)
	@cat $(REPORTS)/final_summary.txt

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb
	@:

# GDS: the platform's layer map and technology, with LEF paths counted from the DEF's folder,
# since KLayout resolves them there and a wrong path only loses the vias with a warning
$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(GDS_LEFS)
	@mkdir -p $(@D)
	lefs=""; \
	for lef in $(GDS_LEFS); do lefs="$$lefs<lef-files>$$(realpath --relative-to=$(@D) $$lef)</lef-files>"; done; \
	sed "s|<lef-files>.*</lef-files>|$$lefs|" $< >$@

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/klayout.lyt $(GDS_CELLS)
	$(call run,gds,6_gds.log,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=scilla_rqd \
	  -rd in_def=$(FLOW_DIR)/6_final.def -rd 'in_files=$(GDS_CELLS)' -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py)
	@grep -E 'ERROR|WARNING' $(LOGS)/6_gds.log || true

# clock report of the final database, or of the one that CLOCK_ODB names
.PHONY: clock-report
clock-report: $(CLOCK_ODB)
	python3 scripts/clock_report.py $(CLOCK_ODB)

.PHONY: cts grt route eco eco2 eco3 final gds all-flow
cts: $(FLOW_DIR)/5_2_cts.odb
grt: $(FLOW_DIR)/5_3_2_grt.odb
route: $(FLOW_DIR)/5_4_route.odb
eco: $(FLOW_DIR)/5_5_eco.odb
eco2: $(FLOW_DIR)/5_6_eco2.odb
eco3: $(FLOW_DIR)/5_7_eco3.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds
all-flow: gds

# the clock report must fail, and say why, on limits that no tree here meets
.PHONY: clock-report-test
clock-report-test: $(CLOCK_ODB)
	@if python3 scripts/clock_report.py $(CLOCK_ODB) --out $(REPORTS)/clock_tight_limits \
	    $$(cat tests/cases/clock_report_tight_limits.args) >/dev/null; then \
	  echo "clock report: passed the limits in tests/cases/clock_report_tight_limits.args"; exit 1; fi
	@grep '^MISS' $(REPORTS)/clock_tight_limits/clock_report.txt
	@echo "clock report: fails on tight limits, as it must"
