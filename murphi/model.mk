MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_SOURCES := $(wildcard murphi/*.m)
MODEL_CHECKERS := $(patsubst murphi/%.m,$(MODEL_DIR)/%,$(MODEL_SOURCES))

.PHONY: model

$(MODEL_DIR)/%.c: murphi/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The checker exits nonzero on an error or deadlock, and timeout gives 124.
# The summary line is also required so that a crash cannot pass.
model: $(MODEL_CHECKERS)
	@status=0; \
	for checker in $(MODEL_CHECKERS); do \
	  log=$$checker.log; \
	  echo "model $$checker"; \
	  timeout $(MODEL_TIMEOUT) $$checker > $$log 2>&1; code=$$?; \
	  grep -E "No error found|error\(s\) found| states, .* rules fired in" $$log; \
	  if [ $$code -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "FAIL $$checker (exit $$code, see $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status
