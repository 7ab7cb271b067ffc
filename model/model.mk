# PROTOCOL MODELS

MODEL_DIR := $(BUILD)/model
MODEL_SOURCES := flow_control set_pipeline
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --colour off
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Each variant drops rules of the plan and must fail with its message.
MODEL_VARIANTS := \
  flow_control:CORE_DROPS_CREDITS:no-flit-without-a-credit \
  flow_control:READY_WAITS:no-flit-without-a-credit \
  flow_control:TREE_VALID_RESET:root-credits-cover-the-FIFO \
  set_pipeline:READ_AHEAD_LIMIT:skid-buffer-overflow \
  set_pipeline:FULL_AFTER_WRITE:read-and-write-of-one-set-in-one-cycle \
  set_pipeline:READY_FROM_NEXT:write-to-a-set-the-packer-does-not-own \
  set_pipeline:GATE_FOLLOWS_ACCESS:read-with-the-set-clock-gate-closed \
  set_pipeline:START_NEEDS_EMPTY:tile-started-in-a-set-that-is-not-EMPTY

# The other value of each choice must pass as well.
MODEL_CHOICES := set_pipeline:POINTER_AT_CLOSE set_pipeline:RELEASE_AT_ADDRESS

.PHONY: model model-checks model-variants model-choices model-reference rumur-installed

model: model-reference model-checks model-variants model-choices

rumur-installed:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

model-reference:
	python3 model/mcast_ref.py --self-test

model-checks: rumur-installed
	@mkdir -p $(MODEL_DIR)
	@set -e; for name in $(MODEL_SOURCES); do \
	  rumur -q $(RUMUR_FLAGS) -o $(MODEL_DIR)/$$name.c model/$$name.m; \
	  gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  start=$$(date +%s); \
	  status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_DIR)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "FAIL $$name (exit $$status after $$seconds s, see $(MODEL_DIR)/$$name.log)"; exit 1; \
	  fi; \
	  echo "PASS $$name: $$states"; \
	done

model-variants: rumur-installed
	@mkdir -p $(MODEL_DIR)/variants
	@set -e; for variant in $(MODEL_VARIANTS); do \
	  name=$${variant%%:*}; rest=$${variant#*:}; rules=$${rest%%:*}; message=$$(echo $${rest#*:} | tr '-' ' '); \
	  rule=$${rules%%,*}; base=$(MODEL_DIR)/variants/$${name}_$$rule; \
	  cp model/$$name.m $$base.m; \
	  for constant in $$(echo $$rules | tr ',' ' '); do \
	    sed -i "s/^  $$constant: true;/  $$constant: false;/" $$base.m; \
	    grep -q "^  $$constant: false;" $$base.m || { echo "FAIL $$name $$constant: constant not found"; exit 1; }; \
	  done; \
	  rumur -q $(RUMUR_FLAGS) -o $$base.c $$base.m; \
	  gcc $(MODEL_CFLAGS) -o $$base $$base.c -lpthread; \
	  status=0; timeout $(MODEL_TIMEOUT) $$base > $$base.log || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "$$message" $$base.log; then \
	    echo "FAIL $$name without $$rules: expected \"$$message\" (exit $$status)"; exit 1; \
	  fi; \
	  echo "PASS $$name without $$rules fails with \"$$message\""; \
	done

model-choices: rumur-installed
	@mkdir -p $(MODEL_DIR)/choices
	@set -e; for choice in $(MODEL_CHOICES); do \
	  name=$${choice%%:*}; constant=$${choice#*:}; base=$(MODEL_DIR)/choices/$${name}_$$constant; \
	  sed "s/^  $$constant: true;/  $$constant: false;/" model/$$name.m > $$base.m; \
	  grep -q "^  $$constant: false;" $$base.m || { echo "FAIL $$name $$constant: constant not found"; exit 1; }; \
	  rumur -q $(RUMUR_FLAGS) -o $$base.c $$base.m; \
	  gcc $(MODEL_CFLAGS) -o $$base $$base.c -lpthread; \
	  status=0; timeout $(MODEL_TIMEOUT) $$base > $$base.log || status=$$?; \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $$base.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$base.log; then \
	    echo "FAIL $$name with $$constant false (exit $$status, see $$base.log)"; exit 1; \
	  fi; \
	  echo "PASS $$name with $$constant false: $$states"; \
	done
