# Protocol models (Murphi, checked with rumur)

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
OUT := $(abspath $(MODEL_DIR)/../build/model)
RUMUR := rumur
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 4
# A run that reaches this many seconds fails.
LIMIT := 600

RUNS := messages messages-drain pipeline pipeline-drain

# run name: model, FAULT, DRAIN, deadlock detection
messages_args := messages 0 0 stuttering
messages-drain_args := messages 0 1 stuck
pipeline_args := pipeline 0 0 off
pipeline-drain_args := pipeline 0 1 stuttering

# fault runs: model, FAULT, DRAIN, deadlock detection, and the expected failure
FAULTS := msg-f1 msg-f2 msg-f3 msg-f4 msg-f5 msg-f6 msg-f7 msg-f8 \
          pipe-f1 pipe-f2 pipe-f3 pipe-f4 pipe-f5 pipe-f6 pipe-f7 pipe-f8 pipe-f9 pipe-f10
msg-f1_args := messages 1 0 stuttering
msg-f1_expect := owner known to the tracker or under recall
msg-f2_args := messages 2 0 stuttering
msg-f2_expect := device read waits for at most two recalls
msg-f3_args := messages 3 0 stuttering
msg-f3_expect := device read granted with stale data
msg-f4_args := messages 4 0 stuttering
msg-f4_expect := BIConflictAck ahead of an earlier completion
msg-f5_args := messages 5 1 stuck
msg-f5_expect := deadlock
msg-f6_args := messages 6 1 stuck
msg-f6_expect := deadlock
msg-f7_args := messages 7 0 stuttering
msg-f7_expect := left ahead of an older one
msg-f8_args := messages 8 1 stuck
msg-f8_expect := deadlock
pipe-f1_args := pipeline 1 0 off
pipe-f1_expect := recalled line not in the tracker
pipe-f2_args := pipeline 2 0 off
pipe-f2_expect := owner known to the tracker or under recall
pipe-f3_args := pipeline 3 0 off
pipe-f3_expect := owner known to the tracker or under recall
pipe-f4_args := pipeline 4 0 off
pipe-f4_expect := recalled line not in the tracker
pipe-f5_args := pipeline 5 0 off
pipe-f5_expect := device read waits for at most two recalls
pipe-f6_args := pipeline 6 0 off
pipe-f6_expect := granted ahead of a pending write
pipe-f7_args := pipeline 7 1 stuttering
pipe-f7_expect := hold queue overflow
pipe-f8_args := pipeline 8 0 off
pipe-f8_expect := read of undefined value
pipe-f9_args := pipeline 9 0 off
pipe-f9_expect := granted ahead of a pending write
pipe-f10_args := pipeline 10 1 stuttering
pipe-f10_expect := deadlock

.PHONY: all faults clean $(RUNS) $(FAULTS)

all: $(RUNS)

faults: $(FAULTS)

# $(1) run name, $(2) model, $(3) FAULT, $(4) DRAIN, $(5) deadlock detection
define build
	@mkdir -p $(OUT)
	sed -e 's/^  FAULT: 0;/  FAULT: $(3);/' -e 's/^  DRAIN: 0;/  DRAIN: $(4);/' \
	  $(MODEL_DIR)/$(2).m > $(OUT)/$(1).m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(5) \
	  --output $(OUT)/$(1).c $(OUT)/$(1).m
	$(CC) $(CFLAGS) -o $(OUT)/$(1) $(OUT)/$(1).c -lpthread
endef

$(RUNS):
	$(call build,$@,$(word 1,$($@_args)),$(word 2,$($@_args)),$(word 3,$($@_args)),$(word 4,$($@_args)))
	@start=$$(date +%s); \
	timeout $(LIMIT) $(OUT)/$@ > $(OUT)/$@.log 2>&1; status=$$?; \
	echo "$@: exit $$status in $$(( $$(date +%s) - start )) s" | tee $(OUT)/$@.time; \
	tail -n 3 $(OUT)/$@.log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(OUT)/$@.log; then \
	  python3 $(MODEL_DIR)/trace.py $(OUT)/$@.log > $(OUT)/$@.trace; \
	  echo "$@: FAILED, trace in $(OUT)/$@.trace"; exit 1; fi

# a fault run passes when the model fails with the expected message
$(FAULTS):
	$(call build,$@,$(word 1,$($@_args)),$(word 2,$($@_args)),$(word 3,$($@_args)),$(word 4,$($@_args)))
	@timeout $(LIMIT) $(OUT)/$@ > $(OUT)/$@.log 2>&1; status=$$?; \
	python3 $(MODEL_DIR)/trace.py $(OUT)/$@.log > $(OUT)/$@.trace; \
	if [ $$status -eq 1 ] && grep -Eq '$($@_expect)' $(OUT)/$@.log; then \
	  echo "$@: caught, $$(head -n 1 $(OUT)/$@.trace), $$(grep -cE '^ *[0-9]+ ' $(OUT)/$@.trace) steps"; \
	else echo "$@: NOT caught (exit $$status), log in $(OUT)/$@.log"; exit 1; fi

clean:
	rm -rf $(OUT)
