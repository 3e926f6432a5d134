BUILD_DIR ?= $(abspath ../../build/murphi)
THREADS ?= 2
TIME_LIMIT ?= 300

export BUILD_DIR THREADS TIME_LIMIT

RUN = ./run.sh

CHECKED = bank bank_stream link
BROKEN = bank_no_bypass bank_read_in_a3 bank_replay_no_lock bank_wake_on_write \
         bank_no_oq_check bank_no_age_bound \
         link_core_only_reset link_keep_credits link_shared_buffer link_rob_any_order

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

# BROKEN VARIANTS OF THE BANK PIPELINE
bank_no_bypass:
	$(RUN) bank.m $@ "response differs from the sequential model" FAULT=1

bank_read_in_a3:
	$(RUN) bank.m $@ "two SRAM operations at one clock edge" FAULT=2

bank_replay_no_lock:
	$(RUN) bank.m $@ "response differs from the sequential model" FAULT=3

bank_wake_on_write:
	$(RUN) bank.m $@ "deadlock" FAULT=4 CHECK_WAIT=0

bank_no_oq_check:
	$(RUN) bank.m $@ "output queue overflow" FAULT=5

bank_no_age_bound:
	$(RUN) bank.m $@ "bounded wait of the oldest held request" FAULT=6 STREAM=1

# BROKEN VARIANTS OF THE LINK
link_core_only_reset:
	$(RUN) link.m $@ "response to a ROB entry that is not waiting" FAULT=1

link_keep_credits:
	$(RUN) link.m $@ "endpoint receive credits balance" FAULT=2

link_shared_buffer:
	$(RUN) link.m $@ "deadlock" FAULT=3 DEPTH=1

link_rob_any_order:
	$(RUN) link.m $@ "response out of order for its ID" FAULT=4
