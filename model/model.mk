# Murphi models of the protocol and the tracker pipeline, checked with rumur

MODEL_BUILD ?= build/model
MODEL_RUN := MODEL_BUILD=$(MODEL_BUILD) bash model/run_model.sh
MODEL_THREE_FAILURES := FAILURES=3 MOVES=0 DEGRADES=0
MODEL_LAZY_HOME := LAZY_HOME=true PROGRESS=false

# errors by which a hazard may show, any one of a list
MODEL_OWNERSHIP := bucket held while its line is away|line accepted while outstanding elsewhere|a line is outstanding in one place at most|snoop answered miss for an outstanding line
MODEL_STUCK := deadlock|liveness property "every request completes" violated
MODEL_ROW_LOST := SRAM and write buffer hold every valid way|line accepted while outstanding

.PHONY: model model-tools model-hazards

model-tools:
	@command -v rumur > /dev/null || apt-get install -y rumur
	@command -v rumur > /dev/null || { echo "rumur is not installed"; exit 1; }

model: model-tools
	@$(MODEL_RUN) pass protocol_moves model/protocol.m stuck
	@$(MODEL_RUN) pass protocol_failures model/protocol.m stuck $(MODEL_THREE_FAILURES)
	@$(MODEL_RUN) pass tracker model/tracker.m off
	@$(MODEL_RUN) pass tracker_lazy_home model/tracker.m off $(MODEL_LAZY_HOME)

# Each design rule turned off in turn must give its counterexample.
model-hazards: model-tools
	@$(MODEL_RUN) fail no_hold_per_link model/protocol.m stuck \
	  '$(MODEL_OWNERSHIP)' HOLD_PER_LINK=false $(MODEL_THREE_FAILURES)
	@$(MODEL_RUN) fail no_reserved_place model/protocol.m stuck \
	  '$(MODEL_STUCK)' RESERVE_PLACE=false $(MODEL_THREE_FAILURES)
	@$(MODEL_RUN) fail release_before_flight model/protocol.m stuck \
	  '$(MODEL_OWNERSHIP)' RELEASE_AFTER_FLIGHT=false
	@$(MODEL_RUN) fail release_before_drain model/protocol.m stuck \
	  '$(MODEL_OWNERSHIP)' RELEASE_AFTER_DRAIN=false
	@$(MODEL_RUN) fail no_link_discard model/protocol.m stuck \
	  'line performed out of order|two copies of a line on one link' LINK_DISCARDS=false $(MODEL_THREE_FAILURES)
	@$(MODEL_RUN) fail reissue_into_failing model/protocol.m stuck \
	  'two copies of a line on one link|$(MODEL_OWNERSHIP)' NOTHING_TO_FAILING=false HOLD_AFTER_TOKEN=false $(MODEL_THREE_FAILURES)
	@$(MODEL_RUN) fail no_retry_after_token model/protocol.m stuck \
	  'snoop answered miss for an outstanding line' RETRY_AFTER_TOKEN=false
	@$(MODEL_RUN) fail epoch_ignores_query model/protocol.m stuck \
	  'snoop answered miss for an outstanding line' EPOCH_WAITS_FOR_QUERY=false
	@$(MODEL_RUN) fail rewrite_at_drain_end model/protocol.m stuck \
	  '$(MODEL_STUCK)' REWRITE_AT_FAILURE=false
	@$(MODEL_RUN) fail no_stale_rewrite model/protocol.m stuck \
	  '$(MODEL_STUCK)' REWRITE_STALE_ENTRIES=false $(MODEL_THREE_FAILURES)
	@$(MODEL_RUN) fail move_before_release model/protocol.m stuck \
	  '$(MODEL_OWNERSHIP)' MOVE_AFTER_RELEASE=false
	@$(MODEL_RUN) fail move_survives_failure model/protocol.m stuck \
	  '$(MODEL_OWNERSHIP)' FAILURE_TAKES_MOVE=false
	@echo "the specification's limit with every link down, at three lines:"
	@$(MODEL_RUN) fail all_links_down model/protocol.m stuck \
	  '$(MODEL_STUCK)' LINES=3 REQUESTS=1 SNOOPS=0 $(MODEL_THREE_FAILURES)
	@$(MODEL_RUN) fail no_top_filter model/tracker.m off \
	  'read accepted ahead of the writeback' TOP_FILTER=false
	@$(MODEL_RUN) fail no_slice_filter model/tracker.m off \
	  'read accepted ahead of the writeback' SLICE_FILTER=false
	@$(MODEL_RUN) fail younger_overtakes model/tracker.m off \
	  'read accepted ahead of the writeback' YOUNGER_WAITS=false $(MODEL_LAZY_HOME)
	@$(MODEL_RUN) fail early_resend model/tracker.m off \
	  'liveness property "requests finish and the walk ends" violated' RESEND_ORDER=false
	@$(MODEL_RUN) fail no_resend_gap model/tracker.m off \
	  'liveness property "requests finish and the walk ends" violated' RESEND_GAP_RULE=false
	@$(MODEL_RUN) fail no_lookup_bypass model/tracker.m off \
	  '$(MODEL_ROW_LOST)' LOOKUP_BYPASS=false
	@$(MODEL_RUN) fail no_own_buffer_hold model/tracker.m off \
	  '$(MODEL_ROW_LOST)' OWN_BUFFER_HOLD=false
	@$(MODEL_RUN) fail buffer_drops_new_row model/tracker.m off \
	  '$(MODEL_ROW_LOST)' BUFFER_KEEPS_NEW_ROW=false
	@$(MODEL_RUN) fail no_snoop_bypass model/tracker.m off \
	  'snoop answer differs from the tracker' SNOOP_BYPASS=false
	@$(MODEL_RUN) fail walker_bypass_at_send model/tracker.m off \
	  'walker sent a wrong line' WALKER_BYPASS_AT_DATA=false
	@$(MODEL_RUN) fail walker_before_completion model/tracker.m off \
	  'line both completed and drained' COMPLETION_BEFORE_WALKER=false
