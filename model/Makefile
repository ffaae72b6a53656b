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

# Broken variants, each with the message that its run must report.
FAULTS = spec_ready spec_align spec_peer_rx break_phase break_credit break_half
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

.PHONY: all faults
.SECONDARY:
all: $(CHECKS:%=$(BUILD)/link_%.pass)
faults: $(FAULTS:%=$(BUILD)/link_%.fail)

# BUILD A VARIANT
$(BUILD)/link_%.m: link_protocol.m Makefile
	mkdir -p $(BUILD)
	cp link_protocol.m $@.tmp
	for setting in $($*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $@.tmp || { echo "no constant $$name"; exit 1; }; \
	  sed -i "s/^\(  $$name: \)[^;]*;/\1$$value;/" $@.tmp; \
	done
	mv $@.tmp $@

$(BUILD)/link_%: $(BUILD)/link_%.m
	$(RUMUR) --deadlock-detection=stuck --threads $(THREADS) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

# RUN
$(BUILD)/link_%.pass: $(BUILD)/link_%
	rm -f $@
	timeout $(LIMIT) $< > $@.log 2>&1 || { grep -v 'states explored' $@.log | tail -40; echo "FAIL link_$*"; exit 1; }
	grep -q 'No error found' $@.log
	grep -E 'states, .* rules fired' $@.log | tee $@

$(BUILD)/link_%.fail: $(BUILD)/link_%
	rm -f $@
	! timeout $(LIMIT) $< > $@.log 2>&1
	grep -q '$($*.expect)' $@.log || { echo "link_$* did not report: $($*.expect)"; exit 1; }
	echo "link_$* reports: $($*.expect)" | tee $@
