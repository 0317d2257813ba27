# the power grid of trg and trg_eco

# the chip grid lands on the M9 straps from Pad straps that cross the unit every 32 um, at y = 16, 48, 80
# and 112 um, so each rail is fed only at those crossings and the drop is the unit's own share of the limit
[power]
# the sram estimate at the 1.1 GHz core clock, written every cycle
macro_mw.fakeram_256x128 = 5.0
sources.VDD = [
    ["M9", 12.96, 16.0], ["M9", 12.96, 48.0], ["M9", 12.96, 80.0], ["M9", 12.96, 112.0],
    ["M9", 23.76, 16.0], ["M9", 23.76, 48.0], ["M9", 23.76, 80.0], ["M9", 23.76, 112.0],
    ["M9", 34.56, 16.0], ["M9", 34.56, 48.0], ["M9", 34.56, 80.0], ["M9", 34.56, 112.0],
    ["M9", 45.36, 16.0], ["M9", 45.36, 48.0], ["M9", 45.36, 80.0], ["M9", 45.36, 112.0],
    ["M9", 56.16, 16.0], ["M9", 56.16, 48.0], ["M9", 56.16, 80.0], ["M9", 56.16, 112.0],
    ["M9", 66.96, 16.0], ["M9", 66.96, 48.0], ["M9", 66.96, 80.0], ["M9", 66.96, 112.0],
    ["M9", 77.76, 16.0], ["M9", 77.76, 48.0], ["M9", 77.76, 80.0], ["M9", 77.76, 112.0],
    ["M9", 88.56, 16.0], ["M9", 88.56, 48.0], ["M9", 88.56, 80.0], ["M9", 88.56, 112.0],
    ["M9", 99.36, 16.0], ["M9", 99.36, 48.0], ["M9", 99.36, 80.0], ["M9", 99.36, 112.0],
    ["M9", 110.16, 16.0], ["M9", 110.16, 48.0], ["M9", 110.16, 80.0], ["M9", 110.16, 112.0],
    ["M9", 120.96, 16.0], ["M9", 120.96, 48.0], ["M9", 120.96, 80.0], ["M9", 120.96, 112.0],
    ["M9", 131.76, 16.0], ["M9", 131.76, 48.0], ["M9", 131.76, 80.0], ["M9", 131.76, 112.0],
    ["M9", 142.56, 16.0], ["M9", 142.56, 48.0], ["M9", 142.56, 80.0], ["M9", 142.56, 112.0],
    ["M9", 153.36, 16.0], ["M9", 153.36, 48.0], ["M9", 153.36, 80.0], ["M9", 153.36, 112.0],
    ["M9", 164.16, 16.0], ["M9", 164.16, 48.0], ["M9", 164.16, 80.0], ["M9", 164.16, 112.0],
    ["M9", 174.96, 16.0], ["M9", 174.96, 48.0], ["M9", 174.96, 80.0], ["M9", 174.96, 112.0],
    ["M9", 185.76, 16.0], ["M9", 185.76, 48.0], ["M9", 185.76, 80.0], ["M9", 185.76, 112.0],
    ["M9", 196.56, 16.0], ["M9", 196.56, 48.0], ["M9", 196.56, 80.0], ["M9", 196.56, 112.0],
]
sources.VSS = [
    ["M9", 7.56, 16.0], ["M9", 7.56, 48.0], ["M9", 7.56, 80.0], ["M9", 7.56, 112.0],
    ["M9", 18.36, 16.0], ["M9", 18.36, 48.0], ["M9", 18.36, 80.0], ["M9", 18.36, 112.0],
    ["M9", 29.16, 16.0], ["M9", 29.16, 48.0], ["M9", 29.16, 80.0], ["M9", 29.16, 112.0],
    ["M9", 39.96, 16.0], ["M9", 39.96, 48.0], ["M9", 39.96, 80.0], ["M9", 39.96, 112.0],
    ["M9", 50.76, 16.0], ["M9", 50.76, 48.0], ["M9", 50.76, 80.0], ["M9", 50.76, 112.0],
    ["M9", 61.56, 16.0], ["M9", 61.56, 48.0], ["M9", 61.56, 80.0], ["M9", 61.56, 112.0],
    ["M9", 72.36, 16.0], ["M9", 72.36, 48.0], ["M9", 72.36, 80.0], ["M9", 72.36, 112.0],
    ["M9", 83.16, 16.0], ["M9", 83.16, 48.0], ["M9", 83.16, 80.0], ["M9", 83.16, 112.0],
    ["M9", 93.96, 16.0], ["M9", 93.96, 48.0], ["M9", 93.96, 80.0], ["M9", 93.96, 112.0],
    ["M9", 104.76, 16.0], ["M9", 104.76, 48.0], ["M9", 104.76, 80.0], ["M9", 104.76, 112.0],
    ["M9", 115.56, 16.0], ["M9", 115.56, 48.0], ["M9", 115.56, 80.0], ["M9", 115.56, 112.0],
    ["M9", 126.36, 16.0], ["M9", 126.36, 48.0], ["M9", 126.36, 80.0], ["M9", 126.36, 112.0],
    ["M9", 137.16, 16.0], ["M9", 137.16, 48.0], ["M9", 137.16, 80.0], ["M9", 137.16, 112.0],
    ["M9", 147.96, 16.0], ["M9", 147.96, 48.0], ["M9", 147.96, 80.0], ["M9", 147.96, 112.0],
    ["M9", 158.76, 16.0], ["M9", 158.76, 48.0], ["M9", 158.76, 80.0], ["M9", 158.76, 112.0],
    ["M9", 169.56, 16.0], ["M9", 169.56, 48.0], ["M9", 169.56, 80.0], ["M9", 169.56, 112.0],
    ["M9", 180.36, 16.0], ["M9", 180.36, 48.0], ["M9", 180.36, 80.0], ["M9", 180.36, 112.0],
    ["M9", 191.16, 16.0], ["M9", 191.16, 48.0], ["M9", 191.16, 80.0], ["M9", 191.16, 112.0],
]
