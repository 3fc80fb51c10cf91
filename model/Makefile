# Model check of the bank list protocol (rumur)

RUMUR ?= rumur
CC = gcc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 240
OUT ?= ../build/model

MODELS := bank_messages bank_pipeline bank_pipeline_safety bank_disable bank_disable_safety

.PHONY: model model-bad clean
.DELETE_ON_ERROR:

model: $(MODELS:%=$(OUT)/%.pass)

$(OUT):
	mkdir -p $@

# bank_pipeline.m at three event slots, without its liveness property
$(OUT)/bank_pipeline_safety.m: bank_pipeline.m | $(OUT)
	sed -e 's/^  NE: 2; /  NE: 3; /' -e '/^liveness /,$$d' $< > $@
	grep -q '^  NE: 3; ' $@
	! grep -q '^liveness' $@

$(OUT)/bank_messages.m $(OUT)/bank_pipeline.m $(OUT)/bank_disable.m: $(OUT)/%.m: %.m | $(OUT)
	cp $< $@

$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) --threads $(THREADS) $(RUMUR_FLAGS) --output $@ $<

$(OUT)/%.check: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(OUT)/%.pass: $(OUT)/%.check
	timeout $(TIME_LIMIT) $< > $(OUT)/$*.log 2>&1 || { tail -n 40 $(OUT)/$*.log; echo "$*: failed or timed out"; exit 1; }
	grep -q 'No error found' $(OUT)/$*.log
	grep -A2 'State Space Explored' $(OUT)/$*.log | tail -n 1 | tee $@

# Column bus disable: broken lanes of bank_disable.m
DISABLE_BAD := bank_disable_bad_busy bank_disable_bad_store bank_disable_bad_reading bank_disable_bad_no_force \
    bank_disable_bad_no_flush

# A run of bank_disable.m whose triggers have stopped ends in a state that no
# edge changes, so these lanes run without the deadlock check and their
# liveness properties judge such states. Before the stop the free disable
# input changes the state at any edge, so the check could not fire there.
$(OUT)/bank_disable.c: RUMUR_FLAGS = --deadlock-detection off
$(OUT)/bank_disable_bad_%.c: RUMUR_FLAGS = --deadlock-detection off

# bank_disable.m at two cells and a cap of two, without the silent bus, the
# trigger stop and liveness
$(OUT)/bank_disable_safety.m: bank_disable.m | $(OUT)
	sed -e 's/^  NC: 1; /  NC: 2; /' -e 's/^  CAP: 1; /  CAP: 2; /' -e 's/^  BUS_STOP: true; /  BUS_STOP: false; /' \
	    -e 's/^  TRIGGER_STOP: true; /  TRIGGER_STOP: false; /' -e '/^liveness /,$$d' $< > $@
	grep -q '^  NC: 2; ' $@
	grep -q '^  CAP: 2; ' $@
	grep -q '^  BUS_STOP: false; ' $@
	grep -q '^  TRIGGER_STOP: false; ' $@
	! grep -q '^liveness' $@

# Broken lanes, each of which must fail: the forced close ignores a busy close
# register, a disabled lane still stores, the forced close ignores a take's
# read (two hits to an event are needed, so on the safety sizes), the lane of
# release 1.1 (no forced close, no flush) behind a silent bus, and the lane of
# release 1.4 (no flush) once triggers stop
$(OUT)/bank_disable_bad_busy.m: bank_disable.m | $(OUT)
	sed -e 's/^    force_close := !reading & !close_valid & /    force_close := !reading \& /' $< > $@
	! cmp -s $< $@

$(OUT)/bank_disable_bad_store.m: bank_disable.m | $(OUT)
	sed -e 's/^      is_outstanding := distance < open_span & !disabled;/      is_outstanding := distance < open_span;/' $< > $@
	! cmp -s $< $@

$(OUT)/bank_disable_bad_reading.m: $(OUT)/bank_disable_safety.m
	sed -e 's/^    force_close := !reading & /    force_close := /' $< > $@
	! cmp -s $< $@

$(OUT)/bank_disable_bad_no_force.m: bank_disable.m | $(OUT)
	sed -e 's/^    force_close := .*;$$/    force_close := false;/' \
	    -e 's/^    flushing := flush & .*;$$/    flushing := false;/' $< > $@
	! cmp -s $< $@
	grep -q '^    force_close := false;$$' $@
	grep -q '^    flushing := false;$$' $@

$(OUT)/bank_disable_bad_no_flush.m: bank_disable.m | $(OUT)
	sed -e 's/^    flushing := flush & .*;$$/    flushing := false;/' $< > $@
	! cmp -s $< $@
	grep -q '^    flushing := false;$$' $@

# a bad model passes this check only when rumur reports its own error
EXPECT_bank_disable_bad_busy := a close overwrote a pending close
EXPECT_bank_disable_bad_store := disabled lane stored a word
EXPECT_bank_disable_bad_reading := close without the first cell of its event
EXPECT_bank_disable_bad_no_force := liveness property "every tag can be closed and freed" violated
EXPECT_bank_disable_bad_no_flush := liveness property "once triggers stop and the column has sent its words, every tag can be closed and freed" violated

$(OUT)/%.fails: $(OUT)/%.check
	timeout $(TIME_LIMIT) $< > $(OUT)/$*.log 2>&1; test $$? -le 1
	grep -q 'error(s) found' $(OUT)/$*.log
	! grep -q 'No error found' $(OUT)/$*.log
	grep -q -F '$(EXPECT_$*)' $(OUT)/$*.log
	{ grep -m1 -F '$(EXPECT_$*)' $(OUT)/$*.log; grep -A2 'State Space Explored' $(OUT)/$*.log | tail -n 1; } | tee $@

model-bad: $(DISABLE_BAD:%=$(OUT)/%.fails)

clean:
	rm -rf $(OUT)
