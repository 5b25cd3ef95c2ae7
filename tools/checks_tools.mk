# simulator for the project's own checks
CHECKS_SIM := poppy
CHECKS_SIM_THREADS := 4

# the run scripts fill in {folder} (which holds files.f and the cache) and {top};
# cell models run at zero delay, without their specify blocks
checks_simulate = $(CHECKS_SIM) sim --threads $(CHECKS_SIM_THREADS) --cache {folder}/cache \
    --top {top} --timescale 1ns/1ps -nospecify -f {folder}/files.f
