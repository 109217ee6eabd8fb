BUILD := ../build/model
RUMUR := rumur
CC := gcc
CFLAGS := -O2 -mcx16
LIMIT := 300

MODELS := sq_messages sq_pipeline sq_pipeline_4x1

# Each verifier runs single-threaded and fails on an error or past LIMIT seconds.
define check
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	status=$$?; \
	grep -A 3 "^State Space Explored" $(BUILD)/$(1).log | tail -n 1; \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, past $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$(1).log; then \
	  grep -A 2 "error trace for" $(BUILD)/$(1).log; \
	  echo "$(1): FAIL, see $(BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "$(1): pass"
endef

.PHONY: model clean

model: $(addprefix $(BUILD)/,$(MODELS))
	@$(call check,sq_messages)
	@$(call check,sq_pipeline)
	@$(call check,sq_pipeline_4x1)

# The pipeline at four segments of one entry, where the rank order of the
# segments matters (with two segments it reads the same both ways round).
$(BUILD)/sq_pipeline_4x1.m: sq_pipeline.m | $(BUILD)
	sed -e 's/^  SEGMENTS: 2;/  SEGMENTS: 4;/' \
	    -e 's/^  ENTRIES: 2;/  ENTRIES: 1;/' \
	    -e 's/^  GROUP: 1; /  GROUP: 2; /' $< > $@
	grep -q '^  SEGMENTS: 4;' $@
	grep -q '^  ENTRIES: 1;' $@
	grep -q '^  GROUP: 2; ' $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads 1 --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads 1 --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(addprefix $(BUILD)/,$(MODELS)) $(addprefix $(BUILD)/,$(addsuffix .c,$(MODELS))) \
	      $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS))) $(BUILD)/sq_pipeline_4x1.m
