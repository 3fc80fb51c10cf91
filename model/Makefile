# Model check of the bank list protocol (rumur)

RUMUR ?= rumur
CC = gcc
CFLAGS ?= -O2 -mcx16
THREADS ?= 2
TIME_LIMIT ?= 240
OUT ?= ../build/model

MODELS := bank_messages bank_pipeline bank_pipeline_safety

.PHONY: model clean
.DELETE_ON_ERROR:

model: $(MODELS:%=$(OUT)/%.pass)

$(OUT):
	mkdir -p $@

# bank_pipeline.m at three event slots, without its liveness property
$(OUT)/bank_pipeline_safety.m: bank_pipeline.m | $(OUT)
	sed -e 's/^  NE: 2; /  NE: 3; /' -e '/^liveness /,$$d' $< > $@
	grep -q '^  NE: 3; ' $@
	! grep -q '^liveness' $@

$(OUT)/bank_messages.m $(OUT)/bank_pipeline.m: $(OUT)/%.m: %.m | $(OUT)
	cp $< $@

$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(OUT)/%.check: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(OUT)/%.pass: $(OUT)/%.check
	timeout $(TIME_LIMIT) $< > $(OUT)/$*.log 2>&1 || { tail -n 40 $(OUT)/$*.log; echo "$*: failed or timed out"; exit 1; }
	grep -q 'No error found' $(OUT)/$*.log
	grep -A2 'State Space Explored' $(OUT)/$*.log | tail -n 1 | tee $@

clean:
	rm -rf $(OUT)
