# hand-off views, from the final database and the flow's own outputs

HANDOFF_DIR := build/handoff
HANDOFF_STAMPS := $(HANDOFF_DIR)/stamps
HANDOFF_INPUTS := $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(BACKEND_COMMON) flow/handoff.tcl
HANDOFF_THREADS := 4
HANDOFF_OPENROAD := HANDOFF_DIR=$(HANDOFF_DIR) SDC_MODE=func openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_CORNERS := ss ff
HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/scilla_rqd.,gds v spef)
HANDOFF_MODELS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/scilla_rqd_%.lib)

$(HANDOFF_COPIES): $(HANDOFF_DIR)/scilla_rqd.%: $(FLOW_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# abstract and constraints
$(HANDOFF_STAMPS)/abstract.sha: $(HANDOFF_INPUTS) FORCE
	$(call checksum,)

$(HANDOFF_DIR)/scilla_rqd.lef $(HANDOFF_DIR)/scilla_rqd.sdc &: $(HANDOFF_STAMPS)/abstract.sha
	$(call run,handoff_abstract,7_handoff_abstract.log,HANDOFF_VIEW=abstract $(HANDOFF_OPENROAD) flow/handoff.tcl)

# timing models, one session per corner
$(HANDOFF_CORNERS:%=$(HANDOFF_STAMPS)/%.sha): $(HANDOFF_STAMPS)/%.sha: $(HANDOFF_INPUTS) FORCE
	$(call checksum,)

$(HANDOFF_MODELS): $(HANDOFF_DIR)/scilla_rqd_%.lib: $(HANDOFF_STAMPS)/%.sha
	$(call run,handoff_$*,7_handoff_$*.log,HANDOFF_VIEW=$* $(HANDOFF_OPENROAD) flow/handoff.tcl)
	@sed -n 's/^worst slack/$*: worst slack/p' $(LOGS)/7_handoff_$*.log

.PHONY: handoff
handoff: $(HANDOFF_COPIES) $(HANDOFF_DIR)/scilla_rqd.lef $(HANDOFF_DIR)/scilla_rqd.sdc $(HANDOFF_MODELS)
	@ls -l $^
