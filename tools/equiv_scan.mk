# equivalence of the stitched netlist with the rtl
SCAN_DIR ?= build/scan
EQUIV_SCAN_DIR ?= $(SCAN_DIR)/equiv
EQUIV_SCAN_NETLIST ?= $(SCAN_DIR)/$(TOP).v

# shift is held off, and scan_out leaves both sides: the rtl ties it low while the
# netlist drives it from the chain ends
define equiv_scan_job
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
export equiv_scan_job

# scan_out turns from a port into a plain net of the copy
drop_scan_out = python3 -c 'import re, sys; \
    text = open(sys.argv[1]).read(); \
    head, semicolon, body = text.partition(";"); \
    head, ports = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1); \
    body, nets = re.subn(r"\boutput\s+(\[15:0\]\s+)scan_out\s*;", r"wire \1scan_out;", body, count=1); \
    ports == nets == 1 or sys.exit(sys.argv[1] + ": no 16-bit scan_out port"); \
    open(sys.argv[2], "w").write(head + semicolon + body)' $(1) $(2)

.PHONY: equiv-scan
equiv-scan: $(EQUIV_SCAN_NETLIST) $(SYNTH_DIR)/$(TOP).v
	rm -rf $(EQUIV_SCAN_DIR)
	mkdir -p $(EQUIV_SCAN_DIR)/in
	$(call drop_scan_out,$(EQUIV_SCAN_NETLIST),$(EQUIV_SCAN_DIR)/in/net.v)
	cp -r $(SYNTH_DIR)/run/stages $(EQUIV_SCAN_DIR)/in/stages
	$(call synth_ref_command,$(EQUIV_SCAN_DIR)/in/ref.v,$(IHP_SLOW_LIBS),scan_out) > $(EQUIV_SCAN_DIR)/ref.log 2>&1 \
	    || { tail -n 30 $(EQUIV_SCAN_DIR)/ref.log; exit 1; }
	echo "$$equiv_scan_job" > $(EQUIV_SCAN_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIV_SCAN_DIR))" && $(call equiv_command,job.yaml)
