# Protocol models

SHELL := /bin/bash

BUILD ?= ../build/model
THREADS ?= 4
TIMEOUT ?= 300
export BUILD TIMEOUT

CHECK := ./check.sh

# Rules as specified
RUNS := msg pipe pipe_full_queue

# Broken variants, each of which must fail with its own error
VARIANTS := msg_no_order_hold msg_done_on_queueing msg_ack_by_txn \
    msg_own_slot_only msg_local_update_silent msg_unicast_no_install \
    msg_done_out_of_order pipe_no_order_hold pipe_no_bank_hold \
    pipe_tag_write_live pipe_queue_not_held pipe_issue_without_entry \
    pipe_no_directory_hold pipe_core_waits_for_acks

.PHONY: model check variants $(RUNS) $(VARIANTS)

model:
	@$(MAKE) --no-print-directory check
	@$(MAKE) --no-print-directory variants

# Run the full checks one at a time on every thread
check:
	@for run in $(RUNS); do $(MAKE) --no-print-directory $$run THREADS=$(THREADS) || exit 1; done

# Run the variants two at a time, sharing the threads
variants:
	@$(MAKE) --no-print-directory -j2 $(VARIANTS) THREADS=$$(( ($(THREADS) + 1) / 2 ))

msg:
	@THREADS=$(THREADS) $(CHECK) $@ ifr_msg.m pass
pipe:
	@THREADS=$(THREADS) $(CHECK) $@ ifr_pipe.m pass
pipe_full_queue:
	@THREADS=$(THREADS) $(CHECK) $@ ifr_pipe.m pass WRITE_DEPTH=1

msg_no_order_hold:
	@THREADS=$(THREADS) $(CHECK) $@ ifr_msg.m 'passed an older flit to its set' FAULT=1
msg_done_on_queueing:
	@THREADS=$(THREADS) $(CHECK) $@ ifr_msg.m 'ack left while a core still holds the line' FAULT=2
msg_ack_by_txn:
	@THREADS=$(THREADS) $(CHECK) $@ ifr_msg.m 'ack left while a core still holds the line|not outstanding' FAULT=3
msg_own_slot_only:
	@THREADS=$(THREADS) $(CHECK) $@ ifr_msg.m 'deadlock' FAULT=4
msg_local_update_silent:
	@THREADS=$(THREADS) $(CHECK) $@ ifr_msg.m 'ack left while a core still holds the line' FAULT=5
msg_unicast_no_install:
	@THREADS=$(THREADS) $(CHECK) $@ ifr_msg.m 'directory records every core copy' FAULT=6
msg_done_out_of_order:
	@THREADS=$(THREADS) $(CHECK) $@ ifr_msg.m 'ack left while a core still holds the line' FAULT=7

# Two ack entries a direction leave no third flit to be held behind, so
# this variant runs with one.
pipe_no_order_hold:
	@THREADS=$(THREADS) $(CHECK) $@ ifr_pipe.m 'processed out of arrival order' FAULT=1 TRACK=1
pipe_no_bank_hold:
	@THREADS=$(THREADS) $(CHECK) $@ ifr_pipe.m 'bank read (a )?stale' FAULT=2
pipe_tag_write_live:
	@THREADS=$(THREADS) $(CHECK) $@ ifr_pipe.m 'tag copy read and written in one cycle' FAULT=3
pipe_queue_not_held:
	@THREADS=$(THREADS) $(CHECK) $@ ifr_pipe.m 'bank read stale data' FAULT=4
pipe_issue_without_entry:
	@THREADS=$(THREADS) $(CHECK) $@ ifr_pipe.m 'ack tracker overflow' FAULT=5
pipe_no_directory_hold:
	@THREADS=$(THREADS) $(CHECK) $@ ifr_pipe.m 'directory read a stale entry' FAULT=6
pipe_core_waits_for_acks:
	@THREADS=$(THREADS) $(CHECK) $@ ifr_pipe.m 'deadlock' FAULT=7
