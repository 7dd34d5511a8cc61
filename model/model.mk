# REFERENCE MODEL

MODEL_PYTHON ?= python3
MODEL_BUILD ?= build/model
MODEL_FAST_LIB := $(MODEL_BUILD)/libmidleton_fast.so

# The compiled loop must stay bit-exact with the Python model, so it is built for the generic target.
# build may be a link whose target does not exist yet in a fresh clone, so the folder is made on the resolved path.
$(MODEL_FAST_LIB): model/fast/midleton_fast.c
	mkdir -p "$$(readlink -m $(MODEL_BUILD))"
	$(CC) -O2 -std=c11 -Wall -Wextra -fPIC -shared -o $@ $<

.PHONY: model-check model-long model-cases

model-check: $(MODEL_FAST_LIB)
	MIDLETON_FAST_LIB=$(abspath $(MODEL_FAST_LIB)) $(MODEL_PYTHON) model/checks.py short

model-long: $(MODEL_FAST_LIB)
	MIDLETON_FAST_LIB=$(abspath $(MODEL_FAST_LIB)) $(MODEL_PYTHON) model/checks.py long

model-cases:
	$(MODEL_PYTHON) model/gen_cases.py tests/cases
