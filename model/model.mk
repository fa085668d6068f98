# Murphi models of the neighbor link, the pending-address table and its group turns

MODEL_SOURCE ?= model
MODEL_BUILD ?= build/model
MODEL_SECONDS ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

# Translate $(1) into the verifier $(2) and compile it with $(3) threads
define model_verifier
	$(RUMUR) --quiet --threads $(3) --pack-state off --output $(MODEL_BUILD)/$(2).c $(1)
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
endef

# Run verifier $(1) and fail on any error or time-out
define model_pass
	@status=0; \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	tail -n 2 $(MODEL_BUILD)/$(1).log; \
	if [ $$status -eq 124 ]; then \
	  echo "$(1): ran past $(MODEL_SECONDS) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	  echo "$(1): FAILED, trace in $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "$(1): passed"
endef

# Run verifier $(1), built from a known-bad setting, and fail unless it
# reports the property $(2)
define model_catch
	@status=0; \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$(1): ran past $(MODEL_SECONDS) s"; exit 1; \
	fi; \
	if ! grep -qF '$(2)' $(MODEL_BUILD)/$(1).log; then \
	  echo "$(1): the model no longer finds '$(2)'"; exit 1; \
	fi; \
	echo "$(1): counterexample found as expected"
endef

.PHONY: model
model:
	@command -v $(RUMUR) > /dev/null || { \
	  echo "model: rumur not found, install the Debian package (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)

	$(call model_verifier,$(MODEL_SOURCE)/link.m,link,2)
	$(call model_pass,link)

	$(call model_verifier,$(MODEL_SOURCE)/table.m,table,2)
	$(call model_pass,table)

	$(call model_verifier,$(MODEL_SOURCE)/turns.m,turns,2)
	$(call model_pass,turns)

# A reset of two cycles lets a credit granted before the fall reach the
# reset transmitter, so the credit count must break.
	sed 's/^  RESET_HOLD : 3;/  RESET_HOLD : 2;/' $(MODEL_SOURCE)/link.m > $(MODEL_BUILD)/link_short_reset.m
	grep -q '^  RESET_HOLD : 2;' $(MODEL_BUILD)/link_short_reset.m
	$(call model_verifier,$(MODEL_BUILD)/link_short_reset.m,link_short_reset,1)
	$(call model_catch,link_short_reset,credits balance once both tiles are settled)

# A hit coalesced in the merge cycle misses the write value.
	sed 's/^  CUTOFF : 2;/  CUTOFF : 3;/' $(MODEL_SOURCE)/table.m > $(MODEL_BUILD)/table_late_cutoff.m
	grep -q '^  CUTOFF : 3;' $(MODEL_BUILD)/table_late_cutoff.m
	$(call model_verifier,$(MODEL_BUILD)/table_late_cutoff.m,table_late_cutoff,1)
	$(call model_catch,table_late_cutoff,property equals the serial result once its vertex is idle)

# Without the link's turn for dispatch, a link MIN every six cycles holds a
# dispatch ADD of the vertex for good.
	sed 's/^  RX_AFTER_GROUP : true;/  RX_AFTER_GROUP : false;/' $(MODEL_SOURCE)/turns.m > $(MODEL_BUILD)/turns_no_link_turn.m
	grep -q '^  RX_AFTER_GROUP : false;' $(MODEL_BUILD)/turns_no_link_turn.m
	$(call model_verifier,$(MODEL_BUILD)/turns_no_link_turn.m,turns_no_link_turn,2)
	$(call model_catch,turns_no_link_turn,dispatch group waited too long)

# With one host flag shared by both turns, a link entry clears the turn the
# host owes dispatch, so a host request enters twice ahead of a dispatch slot.
	sed 's/^  LINK_CLEARS_HOST_TURN : false;/  LINK_CLEARS_HOST_TURN : true;/' $(MODEL_SOURCE)/turns.m > $(MODEL_BUILD)/turns_shared_host_turn.m
	grep -q '^  LINK_CLEARS_HOST_TURN : true;' $(MODEL_BUILD)/turns_shared_host_turn.m
	$(call model_verifier,$(MODEL_BUILD)/turns_shared_host_turn.m,turns_shared_host_turn,2)
	$(call model_catch,turns_shared_host_turn,dispatch group waited too long)

# If any dispatch entry on the bank ends the turns owed to dispatch, the
# entry of slot 0 lets a host request and a link update go ahead of slot 1
# a second time.
	sed 's/^  GROUP_ENTRY_ENDS_TURNS : false;/  GROUP_ENTRY_ENDS_TURNS : true;/' $(MODEL_SOURCE)/turns.m > $(MODEL_BUILD)/turns_entry_ends_turns.m
	grep -q '^  GROUP_ENTRY_ENDS_TURNS : true;' $(MODEL_BUILD)/turns_entry_ends_turns.m
	$(call model_verifier,$(MODEL_BUILD)/turns_entry_ends_turns.m,turns_entry_ends_turns,2)
	$(call model_catch,turns_entry_ends_turns,dispatch group waited too long)
