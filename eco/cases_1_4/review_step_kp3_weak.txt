# As review_step_kp3, with channel 2's tone at 60 instead of 380, where the guard's floors weigh
# most against the first strike after the step.
channels 0 1 2 3
symbols 34
window 0 1
window 1 1
window 2 1
window 3 1
last 0 4096
last 1 4096
last 2 4096
last 3 4096
pilots 0 1 1
pilots 1 1 1
pilots 2 1 1
pilots 3 1 1
noise 3.0
tone 0 3247.20 350 230
tone 1 1383.30 350 180
tone 2 3419.30 60 100
tone 3 2640.90 350 200
drift 2 16 16 0.3
measure 2 16
reg 03 0043
reg 06 0018
timeout_us 8000
