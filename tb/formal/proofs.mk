# Proofs that a surviving mutant changes no output, and the bad input each must fail on

PROOF_RUNS := $(BUILD)/formal
PROOF_YOSYS := yosys

# Flops cut open, so each register is an input R.q and an output R.d
PROOF_STEP_SCRIPT = proc; flatten; opt_clean; dffunmap; opt_clean; expose -evert-dff t:\$$$$dff; opt_clean

# One-step induction of a module against a mutant of it. The verdict file holds the exit status of the
# solver and its last line, so a proof that did not run is never taken as a pass.
# $(1) run folder, $(2) source, $(3) other sources it needs, $(4) line, $(5) text, $(6) mutated text,
# $(7) guard register, $(8) private registers
define step_proof
$(1)/verdict.txt: $(2) $(3) tb/formal/formal_copy.py tb/formal/step_check.py tb/formal/proofs.mk
	@mkdir -p $(1)
	python3 tb/formal/formal_copy.py $(2) --module gold -o $(1)/gold.sv
	python3 tb/formal/formal_copy.py $(2) --module mutant --line $(4) --old "$(5)" --new "$(6)" -o $(1)/mutant.sv
	@for side in gold mutant; do \
		$(PROOF_YOSYS) -q -l $(1)/$$$$side.log -p "read_slang --top $$$$side $(3) $(1)/$$$$side.sv; \
			hierarchy -top $$$$side; $(PROOF_STEP_SCRIPT); write_verilog -noattr $(1)/$$$$side.step.v" || exit 1; \
	done
	python3 tb/formal/step_check.py --gold $(1)/gold.step.v gold --mutant $(1)/mutant.step.v mutant \
		--guard $(7) --private $(8) --top step_check -o $(1)/check.sv
	@echo "one-step proof in $(1)"
	@$(PROOF_YOSYS) -l $(1)/proof.log -p "read_verilog $(1)/gold.step.v $(1)/mutant.step.v; \
		read_verilog -formal -sv $(1)/check.sv; hierarchy -top step_check; proc; flatten; chformal -lower; \
		opt -fast; sat -prove-asserts -set-assumes -verify" > /dev/null 2>&1; status=$$$$?; \
		verdict=$$$$(grep -m 1 "SAT proof finished" $(1)/proof.log); \
		echo "$$$$status $$$${verdict:-no verdict}" > $$@
endef

REHASH_SOURCES := rtl/match_pkg.sv rtl/lane/hash_unit.sv
REHASH_PRIVATE := current_data leader leader_mask leader_rank bank row

# rehash_unit.sv:70, the current word loaded at the end of every word
$(eval $(call step_proof,$(PROOF_RUNS)/rehash_load,rtl/lane/rehash_unit.sv,$(REHASH_SOURCES),70,(next_valid || word_valid),1'b1,current_valid,$(REHASH_PRIVATE)))

# Bad input: the current word never loaded from the next one, which changes the inserts
$(eval $(call step_proof,$(PROOF_RUNS)/rehash_load_case,rtl/lane/rehash_unit.sv,$(REHASH_SOURCES),70,(next_valid || word_valid),1'b0,current_valid,$(REHASH_PRIVATE)))

# The lane while it clears its banks, for lane_control.sv:306, by k-induction with the macros' read data
# free. The bad input leaves window_position out of the lane's reset, so the window writes while it clears.
LANE_CLEARING := $(PROOF_RUNS)/lane_clearing
LANE_GATED := lane_control lane_input rehash_unit token_fifo
LANE_CLEARING_SOURCES := $(filter-out $(addprefix rtl/lane/,$(addsuffix .sv,$(LANE_GATED))),$(LANE_RTL)) \
	$(addprefix rtl/lane/,$(addsuffix .sv,$(LANE_GATED))) tb/formal/lane_clearing.sv tb/formal/lane_clearing.sby \
	tb/formal/macro_stubs.v tb/formal/formal_copy.py tb/formal/proofs.mk

# $(1) task, $(2) verdict file
define lane_clearing_run
	@mkdir -p $(LANE_CLEARING)/mutated
	@for module in $(LANE_GATED); do \
		python3 tb/formal/formal_copy.py rtl/lane/$$module.sv --module $$module -o $(LANE_CLEARING)/$$module.sv || exit 1; \
	done
	python3 tb/formal/formal_copy.py rtl/lane/match_lane.sv --module match_lane --line 301 \
		--old "window_position <= '0;" --new "window_position <= window_position;" \
		-o $(LANE_CLEARING)/mutated/match_lane.sv
	@echo "k-induction in $(LANE_CLEARING)/$(1)"
	@sby -f -d $(LANE_CLEARING)/$(1) tb/formal/lane_clearing.sby $(1) > $(LANE_CLEARING)/$(1).log 2>&1; status=$$?; \
		verdict=$$(grep -m 1 -o "DONE (.*" $(LANE_CLEARING)/$(1).log); \
		echo "$$status $${verdict:-no verdict}" > $(2)
endef

$(LANE_CLEARING)/proof.verdict: $(LANE_CLEARING_SOURCES)
	$(call lane_clearing_run,proof,$@)

$(LANE_CLEARING)/bad_input.verdict: $(LANE_CLEARING_SOURCES)
	$(call lane_clearing_run,bad_input,$@)

.PHONY: mutant-proofs mutant-proofs-cases
mutant-proofs: $(PROOF_RUNS)/rehash_load/verdict.txt $(LANE_CLEARING)/proof.verdict
	@failed=0; \
	for verdict in $^; do \
		printf "%-40s %s\n" "$$verdict" "$$(cut -d' ' -f2- $$verdict)"; \
		grep -qE "^0 (SAT proof finished - no model found: SUCCESS|DONE \(PASS)" $$verdict || failed=1; \
	done; \
	exit $$failed

mutant-proofs-cases: $(PROOF_RUNS)/rehash_load_case/verdict.txt $(LANE_CLEARING)/bad_input.verdict
	@failed=0; \
	for verdict in $^; do \
		printf "%-40s %s\n" "$$verdict" "$$(cut -d' ' -f2- $$verdict)"; \
		grep -qE "^[1-9][0-9]* (SAT proof finished - model found: FAIL|DONE \(FAIL)" $$verdict \
			|| { echo "    the bad input passed"; failed=1; }; \
	done; \
	exit $$failed
