INTEGRATION_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
integration_goal := $(.DEFAULT_GOAL)
INTEGRATION_OUT ?= $(INTEGRATION_ROOT)/build/integration
INTEGRATION_RESULTS ?= $(INTEGRATION_ROOT)/build/flow/results/ihp-sg13g2/pyrite_aci/eco
INTEGRATION_OPENROAD ?= openroad
INTEGRATION_THREADS ?= 4

# clock insertion at every corner, port slack in both modes at the hold and setup corners
INTEGRATION_CLOCK_REPORTS := $(foreach corner,slow typ fast,$(INTEGRATION_OUT)/clock_$(corner).rpt)
INTEGRATION_PORT_REPORTS := $(foreach mode,func shift,$(foreach corner,fast slow,$(INTEGRATION_OUT)/port_$(mode)_$(corner).rpt))
INTEGRATION_INPUTS := $(INTEGRATION_RESULTS)/6_final.def $(wildcard $(INTEGRATION_RESULTS)/6_final*.spef) \
	$(INTEGRATION_ROOT)/constraints/pyrite_aci.sdc $(INTEGRATION_ROOT)/constraints/pyrite_aci_shift.sdc

# one corner and mode a session, written whole or not at all
integration_report = mkdir -p $(INTEGRATION_OUT) && \
	INTEGRATION_RESULTS=$(INTEGRATION_RESULTS) $(1) \
	$(INTEGRATION_OPENROAD) -exit -no_init -threads $(INTEGRATION_THREADS) $(INTEGRATION_ROOT)/scripts/$(2) \
	> $@.log 2>&1 || { tail -20 $@.log; exit 1; }; \
	sed -n '/^layout /,$$p' $@.log > $@

.PHONY: integration-figures integration-table integration-clean
integration-figures: $(INTEGRATION_CLOCK_REPORTS) $(INTEGRATION_PORT_REPORTS)

$(INTEGRATION_OUT)/clock_%.rpt: $(INTEGRATION_ROOT)/scripts/clock_report.tcl $(INTEGRATION_INPUTS)
	$(call integration_report,INTEGRATION_CORNER=$*,clock_report.tcl)

$(INTEGRATION_OUT)/port_%.rpt: $(INTEGRATION_ROOT)/scripts/port_report.tcl $(INTEGRATION_INPUTS)
	$(call integration_report,INTEGRATION_MODE=$(word 1,$(subst _, ,$*)) INTEGRATION_CORNER=$(word 2,$(subst _, ,$*)),port_report.tcl)

# the tables of the integration notes, from those reports and sign-off's report of the same layout
INTEGRATION_RUN ?= the layout in $(INTEGRATION_RESULTS)
INTEGRATION_SIGNOFF ?= $(INTEGRATION_ROOT)/build/signoff/pyrite_aci/report.json
integration-table: $(INTEGRATION_CLOCK_REPORTS) $(INTEGRATION_PORT_REPORTS)
	python3 $(INTEGRATION_ROOT)/scripts/integration_tables.py --reports $(INTEGRATION_OUT) --run "$(INTEGRATION_RUN)" \
		--signoff-report $(INTEGRATION_SIGNOFF) --out $(INTEGRATION_ROOT)/doc/port_timing.inc \
		--pins-out $(INTEGRATION_ROOT)/doc/pin_table.inc --clocks-out $(INTEGRATION_ROOT)/doc/clock_table.inc \
		--chains-out $(INTEGRATION_ROOT)/doc/chain_table.inc

integration-clean:
	rm -rf $(INTEGRATION_OUT)

$(INTEGRATION_RESULTS)/6_final.def:
	@echo "no routed layout at $@: build it, or set INTEGRATION_RESULTS"; exit 1

# an include leaves the including makefile's default goal as it was
.DEFAULT_GOAL := $(integration_goal)
