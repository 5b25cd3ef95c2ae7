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
report_json: 'report.json'
log_file: 'equiv.log'
endef
export eco_diff_job

# exit 1 lists the differences, exit 0 finds none; anything else is no answer
eco_diff_command = $(EQUIV) --config $(1) || [ $$? -le 1 ]
