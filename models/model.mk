# Protocol and pipeline model checks

MODEL_RUN := sh models/run_model.sh

.PHONY: model
model:
	$(MODEL_RUN) messages_one_line models/ring_messages.m stuck LINES=1 TRACKER=1 DRAIN_RESET=true ORPHAN_RESET=true
	$(MODEL_RUN) messages_stepping_b models/ring_messages.m stuck LINES=1 TRACKER=1 STEPPING_B=true
	MODEL_PROGRESS=0 $(MODEL_RUN) messages_reader_writer models/ring_messages.m stuck READER_WRITER=true
	MODEL_PROGRESS=0 MODEL_BOUND=56 $(MODEL_RUN) messages_two_lines models/ring_messages.m stuck
	$(MODEL_RUN) stop_pipeline models/stop_pipeline.m off
	$(MODEL_RUN) stop_pipeline_evict models/stop_pipeline.m off ARRIVALS=3 FILLS=0 EVICTIONS=1
	$(MODEL_RUN) stop_pipeline_fill models/stop_pipeline.m off ARRIVALS=2 EVICTIONS=2
