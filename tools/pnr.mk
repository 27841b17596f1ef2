# Command lines of the layout tool (laypnr), which runs the Tcl under flow/

PNR := laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)
PNR_INPUTS := tools/pnr.mk tools/pnr_hooks.tcl

# Timer warnings on constraints that name nothing, each a failure of the stage
PNR_CONSTRAINT_WARNINGS := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# One stage in a session of its own
# $(1) environment words, $(2) stage script, $(3) log
define pnr_stage
	@echo "layout: $(notdir $(2)) -> $(3)"
	@mkdir -p $(dir $(3))
	@env $(1) PNR_HOOKS=$(CURDIR)/tools/pnr_hooks.tcl $(PNR) -threads $(TOOL_THREADS) -no_splash -exit -log $(3) $(2) > $(3).out 2>&1 \
		|| { grep -hE "Error|ERROR" $(3).out | tail -n 20; tail -n 20 $(3); exit 1; }
	@if grep -hE "$(PNR_CONSTRAINT_WARNINGS)" $(3); then \
		echo "$(3): a constraint matches nothing"; exit 1; fi
	@grep -h "^figure " $(3) || true
endef

# A check in a session of its own, whose exit status is kept in a file so that every session of a check runs
# $(1) environment words, $(2) check script, $(3) log, $(4) status file
define pnr_check
	@echo "layout check: $(notdir $(2)) -> $(3)"
	@mkdir -p $(dir $(3))
	@env $(1) PNR_HOOKS=$(CURDIR)/tools/pnr_hooks.tcl $(PNR) -threads $(TOOL_THREADS) -no_splash -exit -log $(3) $(2) > $(3).out 2>&1; \
		echo $$? > $(4)
	@if grep -hE "$(PNR_CONSTRAINT_WARNINGS)" $(3); then echo "$(3): a constraint matches nothing"; echo 1 > $(4); fi
	@if [ "$$(cat $(4))" != 0 ]; then grep -hE "^Error|\[ERROR" $(3).out | tail -n 5 || true; fi
	@tail -n 1 $(3)
endef
