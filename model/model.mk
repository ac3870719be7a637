# Murphi models of the replay rules. They run outside CI and install nothing.

MODEL_SOURCE := $(CURDIR)/model/murphi
MODEL_BUILD := $(CURDIR)/build/model
MODEL_RUMUR := rumur --threads 3 --value-type int16_t
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_TIME_LIMIT := 300

# Check one model file: $(1) source, $(2) work name. A verifier that reports an
# error, crashes or runs past the limit fails the target.
define model_check
	mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$(2).c $(1)
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1
	grep -q "No error found" $(MODEL_BUILD)/$(2).log
	grep -A2 "State Space Explored" $(MODEL_BUILD)/$(2).log
endef

# Check a broken copy: $(1) source, $(2) work name, $(3) sed edit, $(4) expected
# message. The edit must change the copy and the verifier must report the message.
define model_fault
	mkdir -p $(MODEL_BUILD)/faults
	sed '$(3)' $(1) > $(MODEL_BUILD)/faults/$(2).m
	! cmp -s $(1) $(MODEL_BUILD)/faults/$(2).m
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/faults/$(2).c $(MODEL_BUILD)/faults/$(2).m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/faults/$(2) $(MODEL_BUILD)/faults/$(2).c -lpthread
	! timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/faults/$(2) > $(MODEL_BUILD)/faults/$(2).log 2>&1
	grep -q "$(4)" $(MODEL_BUILD)/faults/$(2).log
	@echo "$(2): found as expected ($(4))"
endef

.PHONY: model model-replay-messages model-link-manager model-faults

model: model-replay-messages model-link-manager

model-replay-messages:
	$(call model_check,$(MODEL_SOURCE)/replay_messages.m,replay_messages)

model-link-manager:
	$(call model_check,$(MODEL_SOURCE)/link_manager.m,link_manager)

# Broken copies: each sed edit below removes one rule that a check depends on.
FAULT_NAK_EQUAL_ACKD := s/return seq_distance(s, ackd_seq) <= outstanding();/return seq_distance(s, ackd_seq) >= 1 \& seq_distance(s, ackd_seq) <= outstanding();/
FAULT_RETRAIN_WAIT := s/link_up \& replay = replay_pending \& !retrain_wait/link_up \& replay = replay_pending/
FAULT_ADMISSION := /left := left - MAX_RESERVE;/d
FAULT_DRAIN := s/port\[p\].mode := draining;/port[p].mode := pass;/
FAULT_SPLICE := s/free_count := free_count + count;/free_count := free_count + count + 1;/

model-faults:
	$(call model_fault,$(MODEL_SOURCE)/replay_messages.m,nak_equal_ackd_dropped,$(FAULT_NAK_EQUAL_ACKD),DLLP outside the window)
	$(call model_fault,$(MODEL_SOURCE)/replay_messages.m,replay_ignores_retrain,$(FAULT_RETRAIN_WAIT),replay into a retraining link)
	$(call model_fault,$(MODEL_SOURCE)/link_manager.m,admission_per_port,$(FAULT_ADMISSION),ingress held within a TLP too long)
	$(call model_fault,$(MODEL_SOURCE)/link_manager.m,no_drain,$(FAULT_DRAIN),egress out of order)
	$(call model_fault,$(MODEL_SOURCE)/link_manager.m,free_count_off_by_one,$(FAULT_SPLICE),every block free)
