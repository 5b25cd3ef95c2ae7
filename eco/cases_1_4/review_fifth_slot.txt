# As review_beside_continual, with four stronger tones beside scattered pilot carriers that take
# slots 0 to 3, so the tone at 3430.26 is placed by slot 4, whose far right pilot (the partner at
# 3432) lies 3 carriers from x.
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
tone 0 504.3 700.0 40
tone 0 1008.3 700.0 100
tone 0 1500.3 700.0 160
tone 0 2004.3 700.0 220
tone 0 3430.26 348.8 190
timeout_us 12000
