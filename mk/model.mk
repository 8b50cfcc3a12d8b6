# protocol models in Murphi, checked with rumur outside CI

MODEL_DIR := build/model
MODEL_NAMES := replay pipeline
MODEL_RUMUR := rumur --threads 8 --deadlock-detection off --pack-state off
MODEL_CC := cc -std=gnu11 -O2 -mcx16

$(MODEL_NAMES:%=$(MODEL_DIR)/%.c): $(MODEL_DIR)/%.c: model/murphi/%.m
	@command -v rumur > /dev/null || { echo "rumur is missing (apt-get install rumur)"; exit 1; }
	mkdir -p $(@D)
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_NAMES:%=$(MODEL_DIR)/%): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# the verifier exits non-zero on any failed property or uncovered cover
$(MODEL_NAMES:%=$(MODEL_DIR)/%.log): $(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	$< > $@.part || { tail -n 60 $@.part; exit 1; }
	mv $@.part $@

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)
	@for name in $(MODEL_NAMES); do \
	  echo "$${name}: $$(grep -A 2 'State Space Explored' $(MODEL_DIR)/$${name}.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done

# each variant changes one rule back to the form that failed, and must fail
# again with the same message
# the marker rules fail only together with the old repeat rule, so their
# variants put both back, and the pipeline ones run with the link answering
# at any time, where the drain check finds them
free_answer = s/answer: 0..RETRY_TIMEOUT-1 do/answer: 0..0 do/

# the variants search on one thread: with several, the first property found to fail depends on the
# threads' timing (on eight threads pipeline_hunt_while_held once broke the repeat invariant before
# the group store overflowed), and on one the search is breadth-first and gives the shortest trace
MODEL_VARIANT_RUMUR := $(subst --threads 8,--threads 1,$(MODEL_RUMUR))

model_variant = \
	mkdir -p $(MODEL_DIR)/variants && \
	sed '$(3)' model/murphi/$(2).m > $(MODEL_DIR)/variants/$(1).m && \
	$(MODEL_VARIANT_RUMUR) --output $(MODEL_DIR)/variants/$(1).c $(MODEL_DIR)/variants/$(1).m > /dev/null && \
	$(MODEL_CC) -o $(MODEL_DIR)/variants/$(1) $(MODEL_DIR)/variants/$(1).c -lpthread && \
	{ ! $(MODEL_DIR)/variants/$(1) > $(MODEL_DIR)/variants/$(1).log; } && \
	grep -q '$(4)' $(MODEL_DIR)/variants/$(1).log && \
	echo "$(1): $(4)"

.PHONY: model-variants
model-variants:
	@$(call model_variant,replay_any_marker,replay,s/MARKER_RULE: CURRENT_HIT/MARKER_RULE: ANY_MARKER/,every packet accepted)
	@$(call model_variant,replay_old_hit,replay,s/MARKER_RULE: CURRENT_HIT/MARKER_RULE: HUNT_HIT/;s/REPEAT_WITH_MARKER: false/REPEAT_WITH_MARKER: true/,every packet accepted)
	@$(call model_variant,replay_wide_window,replay,s/WINDOW: 2;/WINDOW: 3;/,taken as behind)
	@$(call model_variant,replay_full_window,replay,s/WINDOW: 2;/WINDOW: 4;/;s/DROP_BEHIND: true/DROP_BEHIND: false/,ack names the wrong packet)
	@$(call model_variant,replay_no_ack_timeout,replay,s/^  base < next & send = next & !owe_marker/  false/,every packet accepted)
	@$(call model_variant,pipeline_any_marker,pipeline,s/MARKER_RULE: CURRENT_HIT/MARKER_RULE: ANY_MARKER/;s/REPEAT_WITH_MARKER: false/REPEAT_WITH_MARKER: true/;$(free_answer),drains after every error)
	@$(call model_variant,pipeline_old_hit,pipeline,s/MARKER_RULE: CURRENT_HIT/MARKER_RULE: HUNT_HIT/;s/REPEAT_WITH_MARKER: false/REPEAT_WITH_MARKER: true/;$(free_answer),drains after every error)
	@$(call model_variant,pipeline_repeat_on_way,pipeline,s/REPEAT_WITH_MARKER: false/REPEAT_WITH_MARKER: true/,at most one repeat on a clean channel)
	@$(call model_variant,pipeline_take_last_cycle,pipeline,s/TIMER_LAST_IDLE: true/TIMER_LAST_IDLE: false/,at most one repeat on a clean channel)
	@$(call model_variant,pipeline_hunt_start_quad,pipeline,s/HUNT_START_IDLE: true/HUNT_START_IDLE: false/,two packets in one lane)
	@$(call model_variant,pipeline_hunt_while_held,pipeline,s/HUNT_WHILE_HELD: false/HUNT_WHILE_HELD: true/,group store overflow)
	@$(call model_variant,pipeline_timeout_held,pipeline,s/TIMEOUT_WHILE_HELD: false/TIMEOUT_WHILE_HELD: true/,error without a fault)
	@$(call model_variant,pipeline_hold_ahead,pipeline,s/HOLD_AHEAD: 2;/HOLD_AHEAD: 1;/,group store overflow)
	@$(call model_variant,pipeline_drop_oldest,pipeline,s/DROP_FREES_OLDEST: false/DROP_FREES_OLDEST: true/,without its data)
