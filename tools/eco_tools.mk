# synthesis of the patched copy, run inside it with the release's script
eco_synth_command = cd $(2) && $(SYNTH) $(CURDIR)/tools/synth.tcl $(1) $(abspath $(3)) $(SYNTH_THREADS) $(4)

# the release's netlist against the patched one, registers paired by name; registers of one side
# only come in as inputs, and every point that differs is listed
define eco_diff_job
input_paths: ['in/old.v', 'in/new.v']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(IHP_SLOW_LIBS),'$(lib)'))]
registers: paired
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
threads: $(EQUIV_THREADS)
budget_wall_s: 1800
max_reported_differences: 100000
search: points
report_json: 'report.json'
log_file: 'equiv.log'
endef
export eco_diff_job

# exit 0 finds no difference; a sweep that leaves points ends exit 2 (points-left) and lists each
# point that differs, and eco_diff.py takes the list only when no point is left undecided. Without
# the sweep, exit 1 gave a list that stopped short of some points, and not the same list each run
eco_diff_command = $(EQUIV) --config $(1) || [ $$? -le 2 ]

# setup repair of the changed layout on routed wires, and the lines of its log that the make output shows
ECO_ROUTED_REPAIR := $(CURDIR)/tools/eco_routed_repair.tcl
ECO_PLACE_REPAIR := $(CURDIR)/tools/eco_place_repair.tcl
ECO_SETUP_REPAIR_HOOK := $(CURDIR)/tools/eco_setup_repair.tcl
ECO5_SETUP_REPAIR_HOOK := $(CURDIR)/tools/eco5_setup_repair.tcl
ECO_TIMING_LINES := -e 'RCX-091'
