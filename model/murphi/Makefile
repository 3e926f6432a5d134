BUILD_DIR ?= $(abspath ../../build/murphi)
THREADS ?= 4
TIME_LIMIT ?= 300

export BUILD_DIR THREADS TIME_LIMIT

RUN = ./run.sh

CHECKED = bank bank_stream link link_core_only_reset link_core_only_reset_deep
BROKEN = bank_no_bypass bank_read_in_a3 bank_replay_no_lock bank_wake_on_write \
         bank_no_oq_check bank_no_age_bound \
         link_keep_credits link_shared_buffer link_rob_any_order \
         link_every_notice_sweeps link_notice_known_epoch link_ack_sets_epoch \
         link_no_handshake link_no_handshake_reissue link_no_request_epoch \
         link_no_response_epoch link_wait_takes_responses link_no_drain \
         link_ack_any_epoch link_no_sweep link_no_reply \
         link_discard_keeps_credit link_reset_keeps_credits

.PHONY: all checked broken $(CHECKED) $(BROKEN)

all: checked broken

checked: $(CHECKED)

broken: $(BROKEN)

# CHECKED CONFIGURATIONS
bank:
	$(RUN) bank.m $@ pass

bank_stream:
	$(RUN) bank.m $@ pass STREAM=1

link:
	$(RUN) link.m $@ pass

# The handshake of the specification is NOTICE rule 2. Rules 0 and 1 are
# earlier drafts, which fail (link_every_notice_sweeps, link_notice_known_epoch).
PROPOSED = NOTICE_RULE=2

link_core_only_reset:
	$(RUN) link_pair.m $@ pass $(PROPOSED)

link_core_only_reset_deep:
	$(RUN) link_pair.m $@ pass $(PROPOSED) DEPTH=2 QUEUE=2 RESETS=2

# BROKEN VARIANTS OF THE BANK PIPELINE
DATA = response differs from the sequential model|idle word holds the sequential value

bank_no_bypass:
	$(RUN) bank.m $@ "$(DATA)" FAULT=1

bank_read_in_a3:
	$(RUN) bank.m $@ "two SRAM operations at one clock edge" FAULT=2

bank_replay_no_lock:
	$(RUN) bank.m $@ "$(DATA)" FAULT=3

bank_wake_on_write:
	$(RUN) bank.m $@ "deadlock" FAULT=4 CHECK_WAIT=0

bank_no_oq_check:
	$(RUN) bank.m $@ "output queue overflow" FAULT=5

bank_no_age_bound:
	$(RUN) bank.m $@ "bounded wait of the oldest held request" FAULT=6 STREAM=1

# BROKEN VARIANTS OF THE LINK
link_keep_credits:
	$(RUN) link.m $@ "endpoint receive credits balance" FAULT=2

link_shared_buffer:
	$(RUN) link.m $@ "deadlock" FAULT=3 DEPTH=1

link_rob_any_order:
	$(RUN) link.m $@ "response out of order for its ID" FAULT=4

# CORE-ONLY RESET AS SPECIFIED, AND PARTS OF THE PROPOSED RULE
OWNER = response to a ROB entry that is not waiting|response to a ROB entry that was issued again

link_every_notice_sweeps:
	$(RUN) link_pair.m $@ "$(OWNER)" NOTICE_RULE=0

link_notice_known_epoch:
	$(RUN) link_pair.m $@ "$(OWNER)" NOTICE_RULE=1

link_ack_sets_epoch:
	$(RUN) link_pair.m $@ "answer to a waiting request discarded" NOTICE_RULE=1 FAULT=7 RESETS=2

# BROKEN VARIANTS OF THE HANDSHAKE
link_no_handshake:
	$(RUN) link_pair.m $@ "$(OWNER)" $(PROPOSED) FAULT=1

link_no_handshake_reissue:
	$(RUN) link_pair.m $@ "response to a ROB entry that was issued again" $(PROPOSED) FAULT=1 CHECK_WAITING=0

link_no_request_epoch:
	$(RUN) link_pair.m $@ "answer to a waiting request discarded" $(PROPOSED) FAULT=2

link_no_response_epoch:
	$(RUN) link_pair.m $@ "$(OWNER)" $(PROPOSED) FAULT=3

link_wait_takes_responses:
	$(RUN) link_pair.m $@ "$(OWNER)" $(PROPOSED) FAULT=9

link_no_drain:
	$(RUN) link_pair.m $@ "$(OWNER)" $(PROPOSED) FAULT=4

link_ack_any_epoch:
	$(RUN) link_pair.m $@ "$(OWNER)" $(PROPOSED) FAULT=5

link_no_sweep:
	$(RUN) link_pair.m $@ "deadlock" $(PROPOSED) FAULT=6 CHECK_DISCARD=0

link_no_reply:
	$(RUN) link_pair.m $@ "every request and every wait ends" $(PROPOSED) FAULT=8

link_discard_keeps_credit:
	$(RUN) link_pair.m $@ "endpoint receive credits balance" $(PROPOSED) FAULT=10

link_reset_keeps_credits:
	$(RUN) link_pair.m $@ "nothing held for an endpoint in reset" $(PROPOSED) FAULT=11
