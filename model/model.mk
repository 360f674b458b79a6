# Protocol models, reference model tests and the throughput model

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_PYTHON ?= python3
MODEL_RUN := $(MODEL_DIR)/murphi/run_model.sh
MODEL_QUEUE := $(MODEL_DIR)/murphi/dbm_queue.m
MODEL_QMGR := $(MODEL_DIR)/murphi/dbm_qmgr.m

.PHONY: model model-queue model-qmgr model-test throughput

model: model-queue model-qmgr

# Each broken variant must fail with its own error, which shows that the check can fail.
model-queue:
	@command -v rumur > /dev/null || { echo "FAIL model: rumur is not installed (apt-get install rumur)"; exit 1; }
	$(MODEL_RUN) $(MODEL_QUEUE) $(MODEL_BUILD)/murphi pass
	$(MODEL_RUN) $(MODEL_QUEUE) $(MODEL_BUILD)/murphi pass WB_DEPTH=2 CREDIT_LIMIT=4
	$(MODEL_RUN) $(MODEL_QUEUE) $(MODEL_BUILD)/murphi "ahead of an older packet of its port" VARIANT=1
	$(MODEL_RUN) $(MODEL_QUEUE) $(MODEL_BUILD)/murphi "trim read a link before it was written" VARIANT=2
	$(MODEL_RUN) $(MODEL_QUEUE) $(MODEL_BUILD)/murphi "dequeue took a packet that is not queued" VARIANT=3
	$(MODEL_RUN) $(MODEL_QUEUE) $(MODEL_BUILD)/murphi "an admitted cell always finds a usable entry" VARIANT=4

model-qmgr:
	@command -v rumur > /dev/null || { echo "FAIL model: rumur is not installed (apt-get install rumur)"; exit 1; }
	$(MODEL_RUN) $(MODEL_QMGR) $(MODEL_BUILD)/murphi pass
	$(MODEL_RUN) $(MODEL_QMGR) $(MODEL_BUILD)/murphi "a queue that holds packets knows its head and tail" NUM_ADDRESSES=3 VARIANT=1
	$(MODEL_RUN) $(MODEL_QMGR) $(MODEL_BUILD)/murphi "refill address taken from a next field that was never written" NUM_ADDRESSES=3 VARIANT=2
	$(MODEL_RUN) $(MODEL_QMGR) $(MODEL_BUILD)/murphi "pop answered from a head slot that holds no descriptor" NUM_ADDRESSES=3 VARIANT=3
	$(MODEL_RUN) $(MODEL_QMGR) $(MODEL_BUILD)/murphi "pop answered with another packet's descriptor" NUM_ADDRESSES=3 VARIANT=4
	$(MODEL_RUN) $(MODEL_QMGR) $(MODEL_BUILD)/murphi "refill read a descriptor that was never written" NUM_ADDRESSES=3 VARIANT=5

model-test:
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider $(MODEL_DIR)/tests

throughput:
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) $(MODEL_DIR)/throughput.py
