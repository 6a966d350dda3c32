# Reference model tests and the protocol models (Murphi, checked by rumur)
#
# A model run passes only when the verifier exits 0 and prints "No error found" within
# MODEL_TIMEOUT seconds. A missing rumur, a time-out or an error trace fails the target.

MODEL_DIR ?= $(BUILD)/models/murphi
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

# The message model's own constants give its two-way size. The one-way size, where every
# miss evicts, is derived from them.
MODEL_ONE_WAY := -e 's/^  REQUESTS: 2;/  REQUESTS: 3;/' -e 's/^  TILES: 4;/  TILES: 3;/' \
  -e 's/^  LINES: 3;/  LINES: 2;/' -e 's/^  WAYS: 2;/  WAYS: 1;/'

MODEL_RUNS := messages_two_ways messages_one_way pipeline

.PHONY: model model-test model-faults $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))

$(MODEL_DIR)/messages_two_ways.m: model/murphi/esinor_messages.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_DIR)/messages_one_way.m: model/murphi/esinor_messages.m
	@mkdir -p $(@D)
	sed $(MODEL_ONE_WAY) $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 4 || { echo "model: one-way size not derived from $<"; rm -f $@; exit 1; }

$(MODEL_DIR)/pipeline.m: model/murphi/esinor_pipeline.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_DIR)/%: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 2; }
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $@.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread

$(addprefix model-,$(MODEL_RUNS)): model-%: $(MODEL_DIR)/%
	@echo "model: checking $*"
	@start=$$(date +%s); timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -E '^\s+[0-9]+ states,' $<.log | sed 's/^\s*/model: $*: /'; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $<.log; then \
	    grep -A2 'error trace for the error' $<.log; \
	    echo "model: $*: FAIL (exit $$status after $$seconds s), log in $<.log"; exit 1; fi; \
	  echo "model: $*: PASS in $$seconds s"

# Python reference model and the generated address vectors
model-test:
	python3 -m pytest -q -p no:cacheprovider model/tests
	python3 model/gen_vectors.py --check

# Every seeded fault must make its model fail
model-faults:
	python3 model/murphi/faults.py --build $(BUILD)/models/faults --threads $(MODEL_THREADS) --timeout $(MODEL_TIMEOUT)
