# FORMAL PROOFS

FORMAL_DIR := $(BUILD)/formal
FORMAL_TIMEOUT := 900
FORMAL_TOOLS := yosys yosys-abc yosys-smtbmc yices-smt2 sby

# The fault runs must end in a failed assertion. room_fault lets the bitmap
# fetch read only while the queue holds at most one entry and no word is in
# flight.
READER_FAULT_EDIT := s/(QUEUE_DEPTH - 2)/(QUEUE_DEPTH - 7)/

# Survivor 102 of the mutant check, made the way that check describes it.
READER_MUTANT_EDIT := -e 's/^module mcast_reader$$/module mcast_reader_mutant/' \
  -e "s/head_valid = queue_front_valid;/head_valid = 1'b1;/"

.PHONY: prove-reader formal-tools

formal-tools:
	@for tool in $(FORMAL_TOOLS); do \
	  command -v $$tool >/dev/null || { echo "FAIL $$tool not found"; exit 1; }; \
	done

# Shell steps for the task in $$task of $$job, which must end with $$expect (PASS or
# FAIL). Anything else, a time-out included, fails the target.
define FORMAL_TASK
start=$$(date +%s); \
status=0; \
( cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(FORMAL_DIR))/$$job/$$task $$job.sby $$task ) \
  > $(FORMAL_DIR)/$$job/$$task.log 2>&1 || status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
verdict=$$(grep -o 'DONE ([A-Z]*' $(FORMAL_DIR)/$$job/$$task.log | tail -1 | cut -c7-); \
if [ "$$verdict" != "$$expect" ]; then \
  echo "FAIL $$job $$task: ended in '$${verdict:-nothing}' (exit $$status after $$seconds s), expected $$expect, see $(FORMAL_DIR)/$$job/$$task.log"; \
  exit 1; \
fi; \
if [ "$$expect" = FAIL ] && ! grep -q 'failed assertion' $(FORMAL_DIR)/$$job/$$task.log; then \
  echo "FAIL $$job $$task: no failed assertion in $(FORMAL_DIR)/$$job/$$task.log"; exit 1; \
fi; \
echo "PASS $$job $$task ends in $$expect (wall $$seconds s)"; \
grep -E 'failed assertion|reached cover' $(FORMAL_DIR)/$$job/$$task.log | sed 's/^.*summary: */  /'
endef

# The miter of the reader and a mutated copy assumes the property that
# reader_queue proves, and ABC's signal correspondence closes it. Without
# that assumption the same flow ends undecided. The wrong_branch copy holds
# the head valid at 1 before a drain starts, which must show.
MUTANT_DIR := $(FORMAL_DIR)/reader_mutant
WRONG_BRANCH_EDIT := -e 's/^module mcast_reader$$/module mcast_reader_mutant/' \
  -e "s/head_valid = handed_valid\[drain_set\];/head_valid = 1'b1;/"

# Shell steps for the miter of $$copy (a mutated reader in $$directory) that
# must end in $$expect (equal or different).
define MUTANT_EQUAL
[ "$$(diff rtl/mcast_reader.sv $$directory/mcast_reader_mutant.sv | grep -c '^>')" = 2 ] \
  || { echo "FAIL reader_mutant $$copy: the edits did not both apply"; exit 1; }; \
start=$$(date +%s); \
timeout $(FORMAL_TIMEOUT) yosys -q -l $$directory/yosys.log -p "\
  read_slang --ignore-assertions --top mutant_miter rtl/mcast_pkg.sv rtl/mcast_set_ctrl.sv \
    rtl/mcast_reader.sv $$directory/mcast_reader_mutant.sv formal/mutant_miter.sv; \
  read_verilog -sv -formal -DPROVED_HEAD formal/mutant_check.sv; \
  prep -top mutant_check; flatten; memory_map; opt -full; \
  setundef -zero -init; async2sync; chformal -assume -early; formalff -clk2ff; \
  techmap; opt -fast; dffunmap; aigmap; opt_clean; \
  write_aiger -I -B -zinit $$directory/equal.aig" > /dev/null 2>&1 \
  || { echo "FAIL reader_mutant $$copy: the miter did not build, see $$directory/yosys.log"; exit 1; }; \
( cd $$directory && timeout $(FORMAL_TIMEOUT) yosys-abc -c "read_aiger equal.aig; scorr -c; fold; strash; dprove" ) \
  > $$directory/equal.log 2>&1 || true; \
seconds=$$(( $$(date +%s) - start )); \
verdict=none; \
if grep -q '^UNSATISFIABLE\|^Networks are equivalent' $$directory/equal.log; then verdict=equal; fi; \
if grep -q 'was asserted in frame\|^Networks are not equivalent' $$directory/equal.log; then \
  [ $$verdict = none ] && verdict=different || verdict=both; \
fi; \
if [ $$verdict != $$expect ]; then \
  echo "FAIL reader_mutant $$copy: outputs $$verdict, expected $$expect, see $$directory/equal.log"; exit 1; \
fi; \
echo "PASS reader_mutant $$copy: outputs $$verdict (wall $$seconds s)"
endef

prove-reader: formal-tools
	@mkdir -p $(FORMAL_DIR)/reader_queue $(FORMAL_DIR)/room_fault_src $(MUTANT_DIR)/src $(MUTANT_DIR)/wrong_branch
	@sed '$(READER_FAULT_EDIT)' rtl/mcast_reader.sv > $(FORMAL_DIR)/room_fault_src/mcast_reader.sv
	@! cmp -s rtl/mcast_reader.sv $(FORMAL_DIR)/room_fault_src/mcast_reader.sv || { echo "FAIL room_fault: the edit matched nothing"; exit 1; }
	@set -e; job=reader_queue; task=prove; expect=PASS; $(FORMAL_TASK)
	@set -e; job=reader_queue; task=cover; expect=PASS; $(FORMAL_TASK)
	@set -e; job=reader_queue; task=free_writes; expect=FAIL; $(FORMAL_TASK)
	@set -e; export READER_FAULT=$(abspath $(FORMAL_DIR))/room_fault_src/mcast_reader.sv; \
	  job=reader_queue; task=room_fault; expect=FAIL; $(FORMAL_TASK)
	@sed $(READER_MUTANT_EDIT) rtl/mcast_reader.sv > $(MUTANT_DIR)/src/mcast_reader_mutant.sv
	@sed $(WRONG_BRANCH_EDIT) rtl/mcast_reader.sv > $(MUTANT_DIR)/wrong_branch/mcast_reader_mutant.sv
	@set -e; copy=survivor_102; directory=$(MUTANT_DIR)/src; expect=equal; $(MUTANT_EQUAL)
	@set -e; copy=wrong_branch; directory=$(MUTANT_DIR)/wrong_branch; expect=different; $(MUTANT_EQUAL)
	@set -e; export READER_MUTANT=$(abspath $(MUTANT_DIR))/src/mcast_reader_mutant.sv; \
	  job=reader_mutant; task=free_writes; expect=FAIL; $(FORMAL_TASK)
