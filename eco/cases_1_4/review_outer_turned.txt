# As review_beside_continual, with a stronger tone at 1500.3 that takes slot 0, so the tone at
# 3430.26 goes to slot 1. Its phase puts the residuals of the continual pilot and the partner on
# either side of the real axis in the symbol that places it, (308, 1) against (-50, 0), so their
# quadrants alone do not tell them apart and only the test turned by 45 degrees does.
channels 0 1 2 3
symbols 60
window 0 4
window 1 4
window 2 4
window 3 4
last 0 4096
last 1 4096
last 2 4096
last 3 4096
pilots 0 12 4
pilots 1 12 4
pilots 2 12 4
pilots 3 12 4
level 0 316.23
level 1 316.23
level 2 316.23
level 3 316.23
noise 4.0
continual 3430
tone 0 1500.3 700.0 40
tone 0 3430.26 348.8 223.85
timeout_us 12000
