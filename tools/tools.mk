# synthesis
SYNTH := gatesyn
SYNTH_THREADS := 8
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
synth_command = $(SYNTH) tools/synth.tcl $(1) $(2) $(SYNTH_THREADS) $(3)
synth_ref_command = $(SYNTH) ref --top $(TOP) --names flat --threads $(EQUIV_THREADS) $(addprefix --lib ,$(2)) \
    $(addprefix --remove-port ,$(3)) --findings $(1).findings -o $(1) -f rtl/files_ihp.f

# simulation
SIM := poppy
SIM_THREADS := 4
sim_command = $(SIM) sim --threads $(SIM_THREADS) --cache $(1) --top $(2) -nospecify \
    --timescale 1ns/1ps $(addprefix -v ,$(3)) $(4)

# equivalence
EQUIV := eqcheck
EQUIV_THREADS := 4
equiv_command = $(EQUIV) --config $(1)

# eqcheck refuses inputs in its working folder and paths through links, so the job
# runs in the real folder with its inputs in in/ below it
define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(IHP_SLOW_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
threads: $(EQUIV_THREADS)
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'equiv.log'
endef
export equiv_job

# installed tools that no package provides; the CI entry asks for them by this target
.PHONY: tools-present
tools-present:
	@missing=0; \
	for command in $(SYNTH) $(FLOW_PNR) $(SIM) $(CHECKS_SIM) $(EQUIV); do \
	    command -v $$command > /dev/null 2>&1 || { echo "$$command is not installed on this machine"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ]
