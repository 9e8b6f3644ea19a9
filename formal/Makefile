# Murphi models of the grid SRAM controller (rumur)

RUMUR ?= rumur
CC ?= cc
BUILD ?= ../build/sram/murphi
THREADS ?= 2
LIMIT ?= 300

MESSAGES := murphi/grid_sram_messages.m
PIPELINE := murphi/grid_sram_pipeline.m

# Runs that must find no error: model, then the constants that differ from
# the file. Each takes under five minutes on two threads.
PASS_RUNS := messages_data messages_loop2 messages_sram2 messages_loop_sram \
             messages_dsp_sram messages_dsp_loop messages_dsp2 \
             pipeline_traffic pipeline_flush

messages_data      := $(MESSAGES) RESETS=0 DROPS=1
messages_loop2     := $(MESSAGES) RESETS=2 LOOP_RESETS=2 SRAM_RESETS=0 DSP_RESETS=0 ABSORB=0
messages_sram2     := $(MESSAGES) RESETS=2 LOOP_RESETS=0 SRAM_RESETS=2 DSP_RESETS=0 SLOTS=2 ELEMENTS=1
messages_loop_sram := $(MESSAGES) RESETS=2 LOOP_RESETS=1 SRAM_RESETS=1 DSP_RESETS=0 SLOTS=2 ELEMENTS=1 ABSORB=0
messages_dsp_sram  := $(MESSAGES) RESETS=2 LOOP_RESETS=0 SRAM_RESETS=1 DSP_RESETS=1 READ_SLOTS=1 ELEMENTS=1
messages_dsp_loop  := $(MESSAGES) RESETS=2 LOOP_RESETS=1 SRAM_RESETS=0 DSP_RESETS=1 READ_SLOTS=1
messages_dsp2      := $(MESSAGES) RESETS=2 LOOP_RESETS=0 SRAM_RESETS=0 DSP_RESETS=2
pipeline_traffic   := $(PIPELINE) FLUSHES=0
pipeline_flush     := $(PIPELINE) FLUSHES=1 READ_SLOTS=1

# Planted faults, each with the message its counterexample must end in
FAIL_RUNS := bug_no_generation bug_no_abandon bug_no_implicit_close bug_start_closed \
             bug_flip_at_ack bug_keep_tail bug_one_bit_generation \
             bug_no_idle bug_no_kill bug_no_credit_pending bug_write_delay

bug_no_generation      := $(MESSAGES) RESETS=2 LOOP_RESETS=1 SRAM_RESETS=1 DSP_RESETS=0 SLOTS=2 READ_SLOTS=1 BUG_NO_GENERATION=1
bug_no_generation_says := unexpected return
bug_no_abandon         := $(MESSAGES) RESETS=1 LOOP_RESETS=1 SRAM_RESETS=0 DSP_RESETS=0 BUG_NO_ABANDON=1
bug_no_abandon_says    := stale data returned
bug_no_implicit_close  := $(MESSAGES) RESETS=1 LOOP_RESETS=0 SRAM_RESETS=0 DSP_RESETS=1 BUG_NO_IMPLICIT_CLOSE=1
bug_no_implicit_close_says := stale data returned
bug_start_closed       := $(MESSAGES) RESETS=2 LOOP_RESETS=2 SRAM_RESETS=0 DSP_RESETS=0 BUG_START_CLOSED=1
bug_start_closed_says  := return out of order
bug_flip_at_ack        := $(MESSAGES) RESETS=2 LOOP_RESETS=1 SRAM_RESETS=1 DSP_RESETS=0 SLOTS=2 READ_SLOTS=1 BUG_FLIP_AT_ACK=1
bug_flip_at_ack_says   := deadlock
bug_keep_tail          := $(MESSAGES) RESETS=2 LOOP_RESETS=1 SRAM_RESETS=1 DSP_RESETS=0 SLOTS=2 READ_SLOTS=1 BUG_KEEP_TAIL=1
bug_keep_tail_says     := unexpected return
bug_one_bit_generation := $(MESSAGES) RESETS=2 LOOP_RESETS=1 SRAM_RESETS=1 DSP_RESETS=0 SLOTS=2 READ_SLOTS=1 GENERATIONS=2
bug_one_bit_generation_says := unexpected return
bug_no_idle            := $(PIPELINE) FLUSHES=0 TURN_READ_WRITE=0 BUG_SKIP_IDLE=1
bug_no_idle_says       := drives into the
bug_no_kill            := $(PIPELINE) FLUSHES=1 READ_SLOTS=1 BUG_NO_KILL=1
bug_no_kill_says       := stale return pushed
bug_no_credit_pending  := $(PIPELINE) FLUSHES=0 RETURN_DEPTH=2 BUG_NO_CREDIT_PENDING=1
bug_no_credit_pending_says := return FIFO overflow
bug_write_delay        := $(PIPELINE) FLUSHES=0 WRITE_DELAY=3
bug_write_delay_says   := write data out of step

.PHONY: model model-pass model-bugs
model: model-pass model-bugs

model-pass: $(addprefix $(BUILD)/,$(addsuffix .pass,$(PASS_RUNS)))
model-bugs: $(addprefix $(BUILD)/,$(addsuffix .found,$(FAIL_RUNS)))

# $(1) run name, $(2) threads: write the model with its constants, check
# every constant took, build the verifier
define BUILD_VERIFIER
	mkdir -p $(BUILD)
	cp $(word 1,$($(1))) $(BUILD)/$(1).m
	for setting in $(wordlist 2,99,$($(1))); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: [^;]*;/  $$name: $$value;/" $(BUILD)/$(1).m; \
	  grep -q "^  $$name: $$value;" $(BUILD)/$(1).m || { echo "$(1): constant $$name not found"; exit 1; }; \
	done
	$(RUMUR) --threads $(2) --deadlock-detection stuck --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

$(BUILD)/%.pass: $(MESSAGES) $(PIPELINE) Makefile
	$(call BUILD_VERIFIER,$*,$(THREADS))
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log; status=$$?; \
	grep -E "states,|No error found|error\(s\) found" $(BUILD)/$*.log | sed "s/^/$*: /"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "$*: FAIL (exit $$status)"; exit 1; fi
	touch $@

# one thread, so that the same counterexample is found every time
$(BUILD)/%.found: $(MESSAGES) $(PIPELINE) Makefile
	$(call BUILD_VERIFIER,$*,1)
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q "$($*_says)" $(BUILD)/$*.log; then \
	  echo "$*: planted fault not found (exit $$status)"; exit 1; fi; \
	echo "$*: found, $$(grep -m1 -E 'Assertion failed|deadlock|unexpected return|Error' $(BUILD)/$*.log | sed 's/^[[:space:]]*//')"
	touch $@
