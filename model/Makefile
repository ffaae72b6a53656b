BUILD ?= ../build/model
THREADS ?= 2
RUMUR ?= rumur
CC = gcc
CFLAGS = -O2 -mcx16
LIMIT ?= 300

# CONFIGURATIONS OF THE LINK MODEL
# Each setting overrides one constant at the top of link_protocol.m.
garble = PORT_RESETS=0 RATE_CHANGES=0 REPLAYS=0
reset = GARBLES=0 RATE_CHANGES=0 REPLAYS=0
replay = GARBLES=0 PORT_RESETS=0 RATE_CHANGES=0 TIMEOUTS=0 REPLAYS=1
recover = PORT_RESETS=0 TIMEOUT_ON=false RECOVER_ONLY=true LOSE_RATE=true REPLAYS=0

CHECKS = garble reset replay recover

# CONFIGURATIONS OF THE PIPELINE MODEL
# Each setting overrides one constant at the top of seq_pipeline.m.
seq_run = FAULTS=0 TIMEOUT_ON=false CLEAN=true
seq_frame = FAULT_LINKS=1 STOPS=0 RESTARTS=0
seq_replay = FAULT_LINKS=1 FAULT_KIND=4 FAULT_FROM=1 STOPS=0
seq_timeout = FAULTS=0 EARLY_TIMEOUTS=1 STOPS=0 RESTARTS=0
seq_local = FAULT_LINKS=1 FAULT_KIND=4 FAULT_FROM=1 STOPS=0 LOCAL_PHASE1=true

SEQ_CHECKS = run frame replay timeout local

# Broken variants, each with the message that its run must report.
FAULTS = spec_ready spec_align spec_peer_rx break_phase break_credit break_half break_rate_bit
spec_ready = $(replay) READY_AT_BARRIER=false
spec_ready.expect = source half does not hold the previous phase
spec_align = $(recover) ALIGN_BEFORE_START=false
spec_align.expect = deadlock
spec_peer_rx = $(recover) PEER_RX_CHECK=false
spec_peer_rx.expect = deadlock
break_phase = $(replay) BREAK_PHASE_CHECK=true
break_phase.expect = order: flit of another phase written
break_credit = $(reset) BREAK_CREDIT=true
break_credit.expect = credit: top credits never exceed free TX FIFO entries
break_half = $(garble) BREAK_HALF=true
break_half.expect = ownership: half written while it is read
break_rate_bit = $(recover) RATE_BIT_CHECK=false
break_rate_bit.expect = deadlock

SEQ_FAULTS = spec_stop short_finish break_merge break_half break_unnamed keep_local
seq_spec_stop = $(seq_run) STOP_AT_BARRIER=false
seq_spec_stop.expect = ownership: descriptor in use overwritten
seq_short_finish = $(seq_run) FINISH_CYCLES=2
seq_short_finish.expect = data: stream completed with a write in flight
seq_break_merge = $(seq_run) BREAK_MERGE=true
seq_break_merge.expect = data: destination word does not hold the merged flits
seq_break_half = $(seq_run) BREAK_HALF=true
seq_break_half.expect = ownership: write into the half that the current phase reads
seq_break_unnamed = $(seq_run) BREAK_UNNAMED=true
seq_break_unnamed.expect = deadlock
seq_keep_local = $(seq_local) LOCAL_DISCARD=false
seq_keep_local.expect = order: local flit of a completed phase left in the queue

.PHONY: all faults
.SECONDARY:
all: $(CHECKS:%=$(BUILD)/link_%.pass) $(SEQ_CHECKS:%=$(BUILD)/seq_%.pass)
faults: $(FAULTS:%=$(BUILD)/link_%.fail) $(SEQ_FAULTS:%=$(BUILD)/seq_%.fail)

# BUILD A VARIANT
define variant
mkdir -p $(BUILD)
cp $(1) $@.tmp
for setting in $(2); do \
  name=$${setting%%=*}; value=$${setting#*=}; \
  grep -q "^  $$name: " $@.tmp || { echo "no constant $$name"; exit 1; }; \
  sed -i "s/^\(  $$name: \)[^;]*;/\1$$value;/" $@.tmp; \
done
mv $@.tmp $@
endef

# Static patterns, because a pattern rule for link_% would also match link_garble.pass
# and take it for a model of its own.
LINK_MODELS = $(sort $(CHECKS:%=$(BUILD)/link_%) $(FAULTS:%=$(BUILD)/link_%))
SEQ_MODELS = $(sort $(SEQ_CHECKS:%=$(BUILD)/seq_%) $(SEQ_FAULTS:%=$(BUILD)/seq_%))

$(LINK_MODELS:%=%.m): $(BUILD)/link_%.m: link_protocol.m Makefile
	$(call variant,link_protocol.m,$($*))

$(SEQ_MODELS:%=%.m): $(BUILD)/seq_%.m: seq_pipeline.m Makefile
	$(call variant,seq_pipeline.m,$(seq_$*))

$(LINK_MODELS): $(BUILD)/link_%: $(BUILD)/link_%.m
	$(RUMUR) --deadlock-detection=stuck --threads $(THREADS) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

# The pipeline model fires its clock rule in every state, so a deadlock shows as a state
# that only that rule, leaving everything as it was, can leave.
$(SEQ_MODELS): $(BUILD)/seq_%: $(BUILD)/seq_%.m
	$(RUMUR) --deadlock-detection=stuttering --threads $(THREADS) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

# RUN
$(BUILD)/%.pass: $(BUILD)/%
	rm -f $@
	timeout $(LIMIT) $< > $@.log 2>&1 || { grep -v 'states explored' $@.log | tail -40; echo "FAIL $*"; exit 1; }
	grep -q 'No error found' $@.log
	grep -E 'states, .* rules fired' $@.log | tee $@

$(BUILD)/link_%.fail: $(BUILD)/link_%
	rm -f $@
	! timeout $(LIMIT) $< > $@.log 2>&1
	grep -q '$($*.expect)' $@.log || { echo "link_$* did not report: $($*.expect)"; exit 1; }
	echo "link_$* reports: $($*.expect)" | tee $@

$(BUILD)/seq_%.fail: $(BUILD)/seq_%
	rm -f $@
	! timeout $(LIMIT) $< > $@.log 2>&1
	grep -q '$(seq_$*.expect)' $@.log || { echo "seq_$* did not report: $(seq_$*.expect)"; exit 1; }
	echo "seq_$* reports: $(seq_$*.expect)" | tee $@
