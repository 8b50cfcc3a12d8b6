# targets of the specification that the sign-off command doesn't measure

TARGETS_DIR := build/targets
TARGETS_ODB ?= $(FLOW_DIR)/6_final.odb
TARGETS_PLACED_ODB ?= $(dir $(TARGETS_ODB))4_place.odb
TARGETS := python3 scripts/targets.py $(TARGETS_ODB) --placed $(TARGETS_PLACED_ODB)

# the databases are not prerequisites, so that a missing one fails here instead of starting the flow
.PHONY: targets
targets:
	$(TARGETS) --out $(TARGETS_DIR)

# the check must fail, and say why, on limits that no layout here meets, and it must fail without a database
.PHONY: targets-test
targets-test:
	@mkdir -p $(TARGETS_DIR)
	@if $(TARGETS) --out $(TARGETS_DIR)/tight_limits $$(cat tests/cases/targets_tight_limits.args) >/dev/null; then \
	  echo "targets: passed the limits in tests/cases/targets_tight_limits.args"; exit 1; fi
	@grep '^MISS' $(TARGETS_DIR)/tight_limits/targets.txt
	@if python3 scripts/targets.py $(TARGETS_DIR)/missing/6_final.odb --placed $(TARGETS_PLACED_ODB) \
	    --out $(TARGETS_DIR)/missing >$(TARGETS_DIR)/missing.txt 2>&1; then \
	  echo "targets: passed without a database"; exit 1; fi
	@grep 'not found' $(TARGETS_DIR)/missing.txt
	@echo "targets: fails on tight limits and on a missing database, as it must"
