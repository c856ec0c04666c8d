# Murphi models

MODEL_RUN := sh model/run_model.sh
MESSAGES := model/rcc_messages.m
PIPELINE := model/rcc_pipeline.m
RING := model/rcc_ring.m

.PHONY: model model-variants

model:
	$(MODEL_RUN) messages $(MESSAGES) pass
	$(MODEL_RUN) messages_restart $(MESSAGES) pass -e 's/^  RESETS: 0;/  RESETS: 1;/' -e 's/^  EVTOTAL: 4;/  EVTOTAL: 3;/'
	$(MODEL_RUN) pipeline $(PIPELINE) pass
	$(MODEL_RUN) ring $(RING) pass

# Each variant removes one rule of the design and must fail with its counterexample.
model-variants:
	$(MODEL_RUN) messages_two_paths $(MESSAGES) 'fill installs a stale context' -e 's/^  ONE_RECORD_PATH: true;/  ONE_RECORD_PATH: false;/'
	$(MODEL_RUN) messages_no_install_room $(MESSAGES) 'deadlock' -e 's/^  INSTALL_ROOM: true;/  INSTALL_ROOM: false;/'
	$(MODEL_RUN) messages_no_collector $(MESSAGES) 'ring read misses a spilled boundary' -e 's/^  COLLECTOR_CHECK: true;/  COLLECTOR_CHECK: false;/'
	$(MODEL_RUN) messages_no_readback_slot $(MESSAGES) 'read-back finds the table full' -e 's/^  READBACK_SLOT: true;/  READBACK_SLOT: false;/'
	$(MODEL_RUN) messages_no_drain $(MESSAGES) 'credit overflow' -e 's/^  RESETS: 0;/  RESETS: 1;/' -e 's/^  EVTOTAL: 4;/  EVTOTAL: 3;/' -e 's/^  RESTART_DRAIN: true;/  RESTART_DRAIN: false;/'
	$(MODEL_RUN) pipeline_no_post_stages $(PIPELINE) 'no forwarding source' -e 's/^  POST_STAGES: true;/  POST_STAGES: false;/'
	$(MODEL_RUN) pipeline_no_tag_bypass $(PIPELINE) 'stale tag word' -e 's/^  TAG_BYPASS: true;/  TAG_BYPASS: false;/'
	$(MODEL_RUN) ring_small $(RING) 'place of an outstanding boundary taken' -e 's/^  RING: 4;/  RING: 2;/'
	$(MODEL_RUN) ring_no_cap $(RING) 'ring counts at most its places' -e 's/^  CAP_MOVE: true;/  CAP_MOVE: false;/'
	$(MODEL_RUN) ring_search_short $(RING) 'rewind finds another message' -e 's/^  SEARCH: 2;/  SEARCH: 1;/'
	$(MODEL_RUN) ring_bound_part_word $(RING) 'rewind misses the message' -e 's/^  BOUND_WHOLE_WORDS: true;/  BOUND_WHOLE_WORDS: false;/'
	$(MODEL_RUN) ring_no_hold $(RING) 'rewind finds another message' -e 's/^  REWIND_HOLD: true;/  REWIND_HOLD: false;/'
	$(MODEL_RUN) ring_hold_at_take $(RING) 'rewind finds another message' -e 's/^  HOLD_UNTIL_READ: true;/  HOLD_UNTIL_READ: false;/'
	$(MODEL_RUN) ring_no_collector $(RING) 'rewind misses the message' -e 's/^  COLLECTOR_READ: true;/  COLLECTOR_READ: false;/'
	$(MODEL_RUN) ring_empty_late $(RING) 'rewind misses the message' -e 's/^  EMPTY_AT_START: true;/  EMPTY_AT_START: false;/'
