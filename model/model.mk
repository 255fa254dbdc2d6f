MODEL_BUILD ?= build/model

.PHONY: ucode model-check

ucode:
	@mkdir -p $(MODEL_BUILD)
	python3 model/gen.py --listings $(MODEL_BUILD)/listings

# the bad inputs must be rejected, so that the check is seen to bite
model-check:
	@mkdir -p $(MODEL_BUILD)
	python3 model/check.py --work $(MODEL_BUILD)/check
	@if python3 model/check.py --work $(MODEL_BUILD)/check \
		--workload tests/cases/model/bad_workload.exp > $(MODEL_BUILD)/bad_workload.log 2>&1; then \
		echo "FAIL model-check accepted tests/cases/model/bad_workload.exp"; exit 1; fi
	@grep FAIL $(MODEL_BUILD)/bad_workload.log
	@if python3 model/check.py --work $(MODEL_BUILD)/check \
		--crc-vectors tests/cases/model/bad_crc_vectors.txt > $(MODEL_BUILD)/bad_crc.log 2>&1; then \
		echo "FAIL model-check accepted tests/cases/model/bad_crc_vectors.txt"; exit 1; fi
	@grep FAIL $(MODEL_BUILD)/bad_crc.log
	@if python3 model/check.py --work $(MODEL_BUILD)/check \
		--position-vectors tests/cases/model/bad_position_vectors.txt > $(MODEL_BUILD)/bad_position.log 2>&1; then \
		echo "FAIL model-check accepted tests/cases/model/bad_position_vectors.txt"; exit 1; fi
	@grep "FAIL position format" $(MODEL_BUILD)/bad_position.log
	@echo "PASS model-check, and every bad input rejected"
