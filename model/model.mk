MODEL_BUILD := build/model
MODEL_THREADS := 2
RUMUR := rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --set-capacity 1073741824
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_RUNS := bank_protocol engine_pipeline_m2 engine_pipeline_m3

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)
	@grep -H "states, .* rules fired" $^

.SECONDARY: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.m) $(MODEL_RUNS:%=$(MODEL_BUILD)/%.c) $(MODEL_RUNS:%=$(MODEL_BUILD)/%.verifier)

$(MODEL_BUILD)/bank_protocol.m: model/bank_protocol.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/engine_pipeline_m%.m: model/engine_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  DEPTH: 2;$$/  DEPTH: $*;/' $< > $@
	grep -q '^  DEPTH: $*;$$' $@

$(MODEL_BUILD)/bank_protocol.c: $(MODEL_BUILD)/bank_protocol.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# the pipeline runs to its end and stops, so deadlock detection is off there
$(MODEL_BUILD)/engine_pipeline_%.c: $(MODEL_BUILD)/engine_pipeline_%.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	./$< > $@.partial 2>&1 || { tail -n 40 $@.partial; exit 1; }
	grep -q "No error found" $@.partial
	mv $@.partial $@
