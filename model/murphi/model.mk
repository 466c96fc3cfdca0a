MODEL_DIR := model/murphi
MODEL_SOURCES := $(MODEL_DIR)/llc_messages.m $(MODEL_DIR)/llc_tag_pipe.m
MODEL_BUILD := build/murphi
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CHECKERS := $(patsubst $(MODEL_DIR)/%.m,$(MODEL_BUILD)/%.checker,$(MODEL_SOURCES))

.PHONY: model
.SECONDARY: $(MODEL_CHECKERS:.checker=.c)

# Each checker must print "No error found" within the time limit. An
# unreached cover, a deadlock or a time-out fails the target.
model: $(MODEL_CHECKERS)
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@failed=0; \
	for checker in $(MODEL_CHECKERS); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $$checker > $$checker.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -h 'states, .* rules fired' $$checker.log | tail -n 1 | awk '{print $$1}'); \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$checker FAIL, no result within $(MODEL_SECONDS) s"; failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$checker.log; then \
	    echo "model: $$checker FAIL (exit $$status), see $$checker.log"; failed=1; \
	  else \
	    echo "model: $$checker PASS, $$states states, $$seconds s"; \
	  fi; \
	done; \
	exit $$failed

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@.tmp $<
	mv $@.tmp $@

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
