# FORMAL PROOFS

FORMAL_DIR := $(BUILD)/formal
FORMAL_TIMEOUT := 900
FORMAL_TOOLS := yosys yosys-abc yosys-smtbmc yices-smt2 sby

# The fault runs must end in a failed assertion. room_fault leaves the bitmap
# queue room for one word fewer than the two in flight need.
READER_FAULT_EDIT := s/(QUEUE_DEPTH - 2)/(QUEUE_DEPTH - 7)/

.PHONY: prove-reader formal-tools

formal-tools:
	@for tool in $(FORMAL_TOOLS); do \
	  command -v $$tool >/dev/null || { echo "FAIL $$tool not found"; exit 1; }; \
	done

# Shell steps for the task in $$task, which must end with $$expect (PASS or
# FAIL). Anything else, a time-out included, fails the target.
define FORMAL_TASK
start=$$(date +%s); \
status=0; \
( cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(FORMAL_DIR))/$$task reader_queue.sby $$task ) \
  > $(FORMAL_DIR)/$$task.log 2>&1 || status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
verdict=$$(grep -o 'DONE ([A-Z]*' $(FORMAL_DIR)/$$task.log | tail -1 | cut -c7-); \
if [ "$$verdict" != "$$expect" ]; then \
  echo "FAIL reader_queue $$task: ended in '$${verdict:-nothing}' (exit $$status after $$seconds s), expected $$expect, see $(FORMAL_DIR)/$$task.log"; \
  exit 1; \
fi; \
if [ "$$expect" = FAIL ] && ! grep -q 'failed assertion' $(FORMAL_DIR)/$$task.log; then \
  echo "FAIL reader_queue $$task: no failed assertion in $(FORMAL_DIR)/$$task.log"; exit 1; \
fi; \
echo "PASS reader_queue $$task ends in $$expect (wall $$seconds s)"; \
grep -E 'failed assertion|reached cover' $(FORMAL_DIR)/$$task.log | sed 's/^.*summary: */  /'
endef

prove-reader: formal-tools
	@mkdir -p $(FORMAL_DIR)/room_fault_src
	@sed '$(READER_FAULT_EDIT)' rtl/mcast_reader.sv > $(FORMAL_DIR)/room_fault_src/mcast_reader.sv
	@! cmp -s rtl/mcast_reader.sv $(FORMAL_DIR)/room_fault_src/mcast_reader.sv || { echo "FAIL room_fault: the edit matched nothing"; exit 1; }
	@set -e; task=prove; expect=PASS; $(FORMAL_TASK)
	@set -e; task=cover; expect=PASS; $(FORMAL_TASK)
	@set -e; task=free_writes; expect=FAIL; $(FORMAL_TASK)
	@set -e; export READER_FAULT=$(abspath $(FORMAL_DIR))/room_fault_src/mcast_reader.sv; task=room_fault; expect=FAIL; $(FORMAL_TASK)
