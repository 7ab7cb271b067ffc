# PROTOCOL MODELS

MODEL_DIR := $(BUILD)/model
MODEL_SOURCES := flow_control set_pipeline
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --deadlock-detection off --colour off
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Each variant sets constants of a model and must fail with its message. A
# constant named alone is set false, and NAME=VALUE sets any value.
MODEL_VARIANTS := \
  flow_control:CORE_DROPS_CREDITS:no-flit-without-a-credit \
  flow_control:READY_WAITS:no-flit-without-a-credit \
  flow_control:TREE_VALID_RESET:root-credits-cover-the-FIFO \
  set_pipeline:READ_AHEAD_LIMIT:skid-buffer-overflow \
  set_pipeline:GATE_FOLLOWS_ACCESS:write-with-the-set-clock-gate-closed \
  set_pipeline:FIRST_WORD_HANDED:act_ready-stays-high-at-full-rate \
  set_pipeline:POINTER_AT_CLOSE:act_ready-stays-high-at-full-rate \
  set_pipeline:RELEASE_AT_ADDRESS:a-first-packet-waits-only-after-the-root-stopped-the-reader \
  set_pipeline:EARLY_READS=3:act_ready-stays-high-at-full-rate \
  set_pipeline:CLAIM:a-first-packet-waits-only-for-a-set-that-drains \
  set_pipeline:HOLD:read-and-write-of-one-set-in-one-cycle \
  set_pipeline:READY_LOW_IN_HOLD:group-lost-or-overwritten-in-the-hold \
  set_pipeline:STATE_AT_FIRST_WRITE:read-of-a-set-that-is-filling \
  set_pipeline:TAG_AT_FIRST_WRITE:packet-with-another-tile \
  set_pipeline:COUNT_AT_FIRST_WRITE:read-beyond-the-packet-count \
  set_pipeline:BIST_NEEDS_UNCLAIMED:functional-write-during-BIST \
  set_pipeline:BIST_NEEDS_READY_LOW:functional-write-during-BIST \
  set_pipeline:TAKE_BESIDE_TAIL:a-packet-waits-beside-a-tail-flit \
  set_pipeline:IDLE_AFTER_TAIL,ONLY_SPARSE_BESIDE_TAIL:two-flits-on-the-link-in-one-cycle \
  set_pipeline:IDLE_AFTER_TAIL:a-packet-waits-beside-a-tail-flit \
  set_pipeline:IDLE_ONLY_IF_WAITING:a-sparse-first-packet-waits-after-a-tail-mark \
  set_pipeline:IDLE_FROM_HANDOFF:a-sparse-first-packet-waits-after-a-tail-mark

# The other value of each choice must pass as well. It takes as long as the
# model itself, so make model-bound runs it.
MODEL_CHOICES := set_pipeline:EARLY_AFTER_START

# The bound of four early reads decides only in sets of five packets, and the
# backlog flag as an input doubles the switch idle cycles. Both take longer
# than make model allows, so make model-bound checks them apart.
MODEL_BOUND_PASS := set_pipeline:SET_PACKETS=5 set_pipeline:BACKLOG_INPUT=true
MODEL_BOUND_FAIL := \
  set_pipeline:SET_PACKETS=5,EARLY_READS=5:a-first-packet-waits-only-after-the-root-stopped-the-reader

.PHONY: model model-checks model-variants model-choices model-bound model-reference rumur-installed

model: model-reference model-checks model-variants

rumur-installed:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

model-reference:
	python3 model/mcast_ref.py --self-test

# Shell steps with $$name (model), $$settings (comma list), $$base (output
# path without suffix) and $$threads. They leave the exit code in $$status.
define MODEL_BUILD_AND_RUN
cp model/$$name.m $$base.m; \
for setting in $$(echo $$settings | tr ',' ' '); do \
  constant=$${setting%%=*}; value=false; \
  case $$setting in *=*) value=$${setting#*=};; esac; \
  sed -i "s/^  $$constant: [^;]*;/  $$constant: $$value;/" $$base.m; \
  grep -q "^  $$constant: $$value;" $$base.m || { echo "FAIL $$name $$constant: constant not found"; exit 1; }; \
done; \
rumur -q --threads $$threads $(RUMUR_FLAGS) -o $$base.c $$base.m; \
gcc $(MODEL_CFLAGS) -o $$base $$base.c -lpthread; \
start=$$(date +%s); \
status=0; timeout $(MODEL_TIMEOUT) $$base > $$base.log || status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $$base.log | tail -1 | sed 's/^[[:space:]]*//')
endef

# Shell steps for a list of name:settings entries in $$runs that must pass.
define MODEL_PASS
threads=$(THREADS); \
for run in $$runs; do \
  name=$${run%%:*}; settings=$${run#*:}; [ "$$settings" != "$$run" ] || settings=; \
  base=$$directory/$${name}$$(echo $$settings | tr ',=' '__' | sed 's/^./_&/'); \
  $(MODEL_BUILD_AND_RUN); \
  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$base.log; then \
    echo "FAIL $$name $$settings (exit $$status after $$seconds s, see $$base.log)"; exit 1; \
  fi; \
  echo "PASS $$name $$settings: $$states (wall $$seconds s)"; \
done
endef

# Shell steps for a list of name:settings:message entries in $$runs that
# must fail with their message. One thread keeps the search order, and so
# the first error found, the same in every run.
define MODEL_FAIL
threads=1; \
for run in $$runs; do \
  name=$${run%%:*}; rest=$${run#*:}; settings=$${rest%%:*}; \
  message=$$(echo $${rest#*:} | tr '-' ' '); \
  base=$$directory/$${name}_$$(echo $$settings | tr ',=' '__'); \
  $(MODEL_BUILD_AND_RUN); \
  if [ $$status -ne 1 ] || ! grep -q "$$message" $$base.log; then \
    echo "FAIL $$name with $$settings: expected \"$$message\" (exit $$status, see $$base.log)"; exit 1; \
  fi; \
  echo "PASS $$name with $$settings fails with \"$$message\""; \
done
endef

model-checks: rumur-installed
	@mkdir -p $(MODEL_DIR)
	@set -e; directory=$(MODEL_DIR); runs="$(MODEL_SOURCES)"; $(MODEL_PASS)

model-variants: rumur-installed
	@mkdir -p $(MODEL_DIR)/variants
	@set -e; directory=$(MODEL_DIR)/variants; runs="$(MODEL_VARIANTS)"; $(MODEL_FAIL)

model-choices: rumur-installed
	@mkdir -p $(MODEL_DIR)/choices
	@set -e; directory=$(MODEL_DIR)/choices; runs="$(MODEL_CHOICES)"; $(MODEL_PASS)

model-bound: rumur-installed model-choices
	@mkdir -p $(MODEL_DIR)/bound
	@set -e; directory=$(MODEL_DIR)/bound; runs="$(MODEL_BOUND_PASS)"; $(MODEL_PASS)
	@set -e; directory=$(MODEL_DIR)/bound; runs="$(MODEL_BOUND_FAIL)"; $(MODEL_FAIL)
