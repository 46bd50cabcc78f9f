MODEL_RUN := sh model/run.sh

.PHONY: model
model:
	$(MODEL_RUN) message model/message.m pass
	$(MODEL_RUN) message_long model/message.m pass SEQUENCE_SPACE=8 WINDOW=2 LIFETIME=6 DATA_SLOTS=2 ACKNOWLEDGEMENT_SLOTS=2 REQUEST_SLOTS=1 NUMBER_SLOTS=2
	$(MODEL_RUN) message_wide model/message.m pass SEQUENCE_SPACE=8 WINDOW=4 LIFETIME=4 DATA_SLOTS=3 ACKNOWLEDGEMENT_SLOTS=2 REQUEST_SLOTS=2 NUMBER_SLOTS=2
	$(MODEL_RUN) message_lifetime model/message.m "stale datagram held as ahead" LIFETIME=3
	$(MODEL_RUN) pipeline model/pipeline.m pass
	$(MODEL_RUN) pipeline_queue model/pipeline.m pass QUEUE=2
	$(MODEL_RUN) pipeline_ring model/pipeline.m pass RING=3
	$(MODEL_RUN) pipeline_enqueue_check model/pipeline.m pass BROKEN=3 PROGRESS=false
	$(MODEL_RUN) pipeline_lifetime model/pipeline.m "stale acknowledgement taken as new" LIFETIME=4 PROGRESS=false
	$(MODEL_RUN) pipeline_early_copy model/pipeline.m "ring cell overwritten while in use" BROKEN=1 PROGRESS=false
	$(MODEL_RUN) pipeline_queue_check model/pipeline.m "stale resend request taken as current" BROKEN=2 PROGRESS=false
	$(MODEL_RUN) pipeline_allocation_while_queued model/pipeline.m "slot reused while in flight" BROKEN=4 PROGRESS=false
	$(MODEL_RUN) pipeline_lost_release model/pipeline.m "room matches the ring" BROKEN=5 PROGRESS=false
	$(MODEL_RUN) pipeline_offer_after_pop model/pipeline.m "allocation without an offered datagram" BROKEN=6 PROGRESS=false
