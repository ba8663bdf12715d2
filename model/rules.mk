MODEL_BUILD ?= build/model

.PHONY: model

# Shipped models first, then each rule switched off, which must fail.
model:
	model/run_model.sh model/wcb_messages.m $(MODEL_BUILD)
	model/run_model.sh model/wcb_directory_pipeline.m $(MODEL_BUILD)
	model/run_model.sh model/wcb_messages.m $(MODEL_BUILD) ROUTER_HOLDS_AFTER_FLUSH "reached a partition during its"
	model/run_model.sh model/wcb_messages.m $(MODEL_BUILD) FILL_COUNT_FOLLOWS_STREAM "beat into a slot that already counts full"
	model/run_model.sh model/wcb_messages.m $(MODEL_BUILD) ARBITER_WAITS_FOR_TAIL "pages of two partitions meet on the merged bus"
	model/run_model.sh model/wcb_messages.m $(MODEL_BUILD) OVERWRITE_IN_PLACE "every slot has exactly one owner"
	model/run_model.sh model/wcb_messages.m $(MODEL_BUILD) EVICT_WHEN_FULL "deadlock"
	model/run_model.sh model/wcb_directory_pipeline.m $(MODEL_BUILD) BYPASS_WRITES_IN_FLIGHT "probe does not see the latest write"
	model/run_model.sh model/wcb_directory_pipeline.m $(MODEL_BUILD) WITHHOLD_CREDIT_IN_CHAIN "no credit while a chain runs"
	model/run_model.sh model/wcb_directory_pipeline.m $(MODEL_BUILD) INVALIDATE_ON_LAST_SECTOR "exactly once, or queued"
