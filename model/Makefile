BUILD ?= ../build/model
THREADS ?= 2
TIME_LIMIT ?= 300
CFLAGS ?= -O2 -mcx16

# A run passes when the verifier ends with "No error found" inside the time
# limit. A counterexample run passes only when the verifier stops on an error.
# The pair model idles in its finished states, so its deadlock check looks for
# states with no rule enabled. The slice model clocks every cycle, so its check
# looks for states that only lead back to themselves.
define verify
	mkdir -p $(BUILD)
	sed $(3) $(2) > $(BUILD)/$(1).m
	rumur --threads $(THREADS) --pack-state off --colour off --deadlock-detection $(5) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	cc $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	awk '/error trace for|State Space Explored/ { show = 1; next } show && NF { print; show = 0 }' $(BUILD)/$(1).log; \
	if [ "$(4)" = pass ]; then grep -q "No error found" $(BUILD)/$(1).log && [ $$status -eq 0 ]; \
	else [ $$status -ne 124 ] && grep -q "error(s) found" $(BUILD)/$(1).log; fi
endef

SMALL = -e 's/^  POSTS: [0-9]*;/  POSTS: 3;/'

.PHONY: model pair slice counterexamples merge_order clean

model: pair slice

pair:
	$(call verify,pair,murphi/qpe_pair.m,-e '',pass,stuck)

slice:
	$(call verify,slice,murphi/qpe_slice.m,-e '',pass,stuttering)
	$(call verify,slice_eviction,murphi/qpe_slice.m,$(SMALL) -e 's/^  EVICTIONS: [0-9]*;/  EVICTIONS: 1;/',pass,stuttering)

counterexamples:
	$(call verify,c1_nak_below_ack,murphi/qpe_pair.m,-e 's/^  NAK_MOVES_BACK: false;/  NAK_MOVES_BACK: true;/',fail,stuck)
	$(call verify,c2_failure_status_twice,murphi/qpe_slice.m,$(SMALL) -e 's/^  WALKER_FORWARDS: true;/  WALKER_FORWARDS: false;/',fail,stuttering)
	$(call verify,c3_ack_during_walk,murphi/qpe_slice.m,$(SMALL) -e 's/^  FINAL_RECHECK: true;/  FINAL_RECHECK: false;/',fail,stuttering)
	$(call verify,c4_stalled_walker_old_tail,murphi/qpe_slice.m,$(SMALL) -e 's/^  STALLED_READ_YIELDS: true;/  STALLED_READ_YIELDS: false;/',fail,stuttering)
	$(call verify,pending_on_error_post,murphi/qpe_pair.m,-e 's/if state = PAIR_ERROR | (ack_valid \& at_or_below(p, ack)) then/if ack_valid \& at_or_below(p, ack) then/',fail,stuck)
	$(call verify,free_after_late_publish,murphi/qpe_slice.m,$(SMALL) -e 's/if update.next = NONE \& c.tail != r then/if false then/',fail,stuttering)

merge_order:
	$(call verify,slice_post_first,murphi/qpe_slice.m,-e 's/^  UPDATE_BEFORE_POST: true;/  UPDATE_BEFORE_POST: false;/',pass,stuttering)

clean:
	rm -rf $(BUILD)
