MODEL_BUILD ?= build/model

.PHONY: ucode model-check

ucode:
	@mkdir -p $(MODEL_BUILD)
	python3 model/gen.py --listings $(MODEL_BUILD)/listings

model-check:
	@mkdir -p $(MODEL_BUILD)
	python3 model/check.py --work $(MODEL_BUILD)
