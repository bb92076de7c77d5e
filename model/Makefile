# make model runs both models and the set-function check (outside CI, about two minutes)
PYTHON ?= python3
export MODEL_BUILD ?= $(abspath ../build/model)

.PHONY: model model-cases set-hash protocol pipeline

model: set-hash protocol pipeline

set-hash:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) set_hash.py
	! $(PYTHON) set_hash.py --table 0,1,2,3,4,5,6,7 > $(MODEL_BUILD)/set_hash_bad.log

protocol:
	./run.sh protocol.m protocol pass

pipeline:
	./run.sh pipeline.m pipeline pass

# each adopted rule switched off must bring back the case it closes
model-cases:
	./run.sh protocol.m protocol_no_read_after_write fail READ_AFTER_WRITE=false
	./run.sh protocol.m protocol_no_descendant_eviction fail EVICT_DESCENDANTS=false
	./run.sh protocol.m protocol_no_queue_compare fail QUEUE_COMPARE=false
	./run.sh protocol.m protocol_register_first fail REGISTER_AFTER_DRAIN=false
	./run.sh protocol.m protocol_early_root_check fail LATE_ROOT_CHECK=false
	./run.sh pipeline.m pipeline_no_ahead_compare fail AHEAD_COMPARE=false
	./run.sh pipeline.m pipeline_no_inc_hold fail INC_HOLD=false OUTSTANDING=4 INCS=3 PRELOAD=true
	./run.sh pipeline.m pipeline_no_forwarding pass FORWARD=false
