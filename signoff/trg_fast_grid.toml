# written by scripts/power_sources.py from the routed layout; do not edit by hand
# the chip grid lands on the M9 straps from Pad straps that cross the unit at y = 16, 48, 80, 112 um, so each rail is
# fed only at those crossings and the drop is the unit's own share of the limit
[power]
macro_mw.fakeram_256x128 = 6.4
sources.VDD = [
    ["M9", 10.26, 16], ["M9", 10.26, 48], ["M9", 10.26, 80], ["M9", 10.26, 112],
    ["M9", 15.66, 16], ["M9", 15.66, 48], ["M9", 15.66, 80], ["M9", 15.66, 112],
    ["M9", 21.06, 16], ["M9", 21.06, 48], ["M9", 21.06, 80], ["M9", 21.06, 112],
    ["M9", 26.46, 16], ["M9", 26.46, 48], ["M9", 26.46, 80], ["M9", 26.46, 112],
    ["M9", 31.86, 16], ["M9", 31.86, 48], ["M9", 31.86, 80], ["M9", 31.86, 112],
    ["M9", 37.26, 16], ["M9", 37.26, 48], ["M9", 37.26, 80], ["M9", 37.26, 112],
    ["M9", 42.66, 16], ["M9", 42.66, 48], ["M9", 42.66, 80], ["M9", 42.66, 112],
    ["M9", 48.06, 16], ["M9", 48.06, 48], ["M9", 48.06, 80], ["M9", 48.06, 112],
    ["M9", 53.46, 16], ["M9", 53.46, 48], ["M9", 53.46, 80], ["M9", 53.46, 112],
    ["M9", 58.86, 16], ["M9", 58.86, 48], ["M9", 58.86, 80], ["M9", 58.86, 112],
    ["M9", 64.26, 16], ["M9", 64.26, 48], ["M9", 64.26, 80], ["M9", 64.26, 112],
    ["M9", 69.66, 16], ["M9", 69.66, 48], ["M9", 69.66, 80], ["M9", 69.66, 112],
    ["M9", 75.06, 16], ["M9", 75.06, 48], ["M9", 75.06, 80], ["M9", 75.06, 112],
    ["M9", 80.46, 16], ["M9", 80.46, 48], ["M9", 80.46, 80], ["M9", 80.46, 112],
    ["M9", 85.86, 16], ["M9", 85.86, 48], ["M9", 85.86, 80], ["M9", 85.86, 112],
    ["M9", 91.26, 16], ["M9", 91.26, 48], ["M9", 91.26, 80], ["M9", 91.26, 112],
    ["M9", 96.66, 16], ["M9", 96.66, 48], ["M9", 96.66, 80], ["M9", 96.66, 112],
    ["M9", 102.06, 16], ["M9", 102.06, 48], ["M9", 102.06, 80], ["M9", 102.06, 112],
    ["M9", 107.46, 16], ["M9", 107.46, 48], ["M9", 107.46, 80], ["M9", 107.46, 112],
    ["M9", 112.86, 16], ["M9", 112.86, 48], ["M9", 112.86, 80], ["M9", 112.86, 112],
    ["M9", 118.26, 16], ["M9", 118.26, 48], ["M9", 118.26, 80], ["M9", 118.26, 112],
    ["M9", 123.66, 16], ["M9", 123.66, 48], ["M9", 123.66, 80], ["M9", 123.66, 112],
    ["M9", 129.06, 16], ["M9", 129.06, 48], ["M9", 129.06, 80], ["M9", 129.06, 112],
    ["M9", 134.46, 16], ["M9", 134.46, 48], ["M9", 134.46, 80], ["M9", 134.46, 112],
    ["M9", 139.86, 16], ["M9", 139.86, 48], ["M9", 139.86, 80], ["M9", 139.86, 112],
    ["M9", 145.26, 16], ["M9", 145.26, 48], ["M9", 145.26, 80], ["M9", 145.26, 112],
    ["M9", 150.66, 16], ["M9", 150.66, 48], ["M9", 150.66, 80], ["M9", 150.66, 112],
    ["M9", 156.06, 16], ["M9", 156.06, 48], ["M9", 156.06, 80], ["M9", 156.06, 112],
    ["M9", 161.46, 16], ["M9", 161.46, 48], ["M9", 161.46, 80], ["M9", 161.46, 112],
    ["M9", 166.86, 16], ["M9", 166.86, 48], ["M9", 166.86, 80], ["M9", 166.86, 112],
    ["M9", 172.26, 16], ["M9", 172.26, 48], ["M9", 172.26, 80], ["M9", 172.26, 112],
    ["M9", 177.66, 16], ["M9", 177.66, 48], ["M9", 177.66, 80], ["M9", 177.66, 112],
    ["M9", 183.06, 16], ["M9", 183.06, 48], ["M9", 183.06, 80], ["M9", 183.06, 112],
    ["M9", 188.46, 16], ["M9", 188.46, 48], ["M9", 188.46, 80], ["M9", 188.46, 112],
    ["M9", 193.86, 16], ["M9", 193.86, 48], ["M9", 193.86, 80], ["M9", 193.86, 112],
]
sources.VSS = [
    ["M9", 7.56, 16], ["M9", 7.56, 48], ["M9", 7.56, 80], ["M9", 7.56, 112],
    ["M9", 12.96, 16], ["M9", 12.96, 48], ["M9", 12.96, 80], ["M9", 12.96, 112],
    ["M9", 18.36, 16], ["M9", 18.36, 48], ["M9", 18.36, 80], ["M9", 18.36, 112],
    ["M9", 23.76, 16], ["M9", 23.76, 48], ["M9", 23.76, 80], ["M9", 23.76, 112],
    ["M9", 29.16, 16], ["M9", 29.16, 48], ["M9", 29.16, 80], ["M9", 29.16, 112],
    ["M9", 34.56, 16], ["M9", 34.56, 48], ["M9", 34.56, 80], ["M9", 34.56, 112],
    ["M9", 39.96, 16], ["M9", 39.96, 48], ["M9", 39.96, 80], ["M9", 39.96, 112],
    ["M9", 45.36, 16], ["M9", 45.36, 48], ["M9", 45.36, 80], ["M9", 45.36, 112],
    ["M9", 50.76, 16], ["M9", 50.76, 48], ["M9", 50.76, 80], ["M9", 50.76, 112],
    ["M9", 56.16, 16], ["M9", 56.16, 48], ["M9", 56.16, 80], ["M9", 56.16, 112],
    ["M9", 61.56, 16], ["M9", 61.56, 48], ["M9", 61.56, 80], ["M9", 61.56, 112],
    ["M9", 66.96, 16], ["M9", 66.96, 48], ["M9", 66.96, 80], ["M9", 66.96, 112],
    ["M9", 72.36, 16], ["M9", 72.36, 48], ["M9", 72.36, 80], ["M9", 72.36, 112],
    ["M9", 77.76, 16], ["M9", 77.76, 48], ["M9", 77.76, 80], ["M9", 77.76, 112],
    ["M9", 83.16, 16], ["M9", 83.16, 48], ["M9", 83.16, 80], ["M9", 83.16, 112],
    ["M9", 88.56, 16], ["M9", 88.56, 48], ["M9", 88.56, 80], ["M9", 88.56, 112],
    ["M9", 93.96, 16], ["M9", 93.96, 48], ["M9", 93.96, 80], ["M9", 93.96, 112],
    ["M9", 99.36, 16], ["M9", 99.36, 48], ["M9", 99.36, 80], ["M9", 99.36, 112],
    ["M9", 104.76, 16], ["M9", 104.76, 48], ["M9", 104.76, 80], ["M9", 104.76, 112],
    ["M9", 110.16, 16], ["M9", 110.16, 48], ["M9", 110.16, 80], ["M9", 110.16, 112],
    ["M9", 115.56, 16], ["M9", 115.56, 48], ["M9", 115.56, 80], ["M9", 115.56, 112],
    ["M9", 120.96, 16], ["M9", 120.96, 48], ["M9", 120.96, 80], ["M9", 120.96, 112],
    ["M9", 126.36, 16], ["M9", 126.36, 48], ["M9", 126.36, 80], ["M9", 126.36, 112],
    ["M9", 131.76, 16], ["M9", 131.76, 48], ["M9", 131.76, 80], ["M9", 131.76, 112],
    ["M9", 137.16, 16], ["M9", 137.16, 48], ["M9", 137.16, 80], ["M9", 137.16, 112],
    ["M9", 142.56, 16], ["M9", 142.56, 48], ["M9", 142.56, 80], ["M9", 142.56, 112],
    ["M9", 147.96, 16], ["M9", 147.96, 48], ["M9", 147.96, 80], ["M9", 147.96, 112],
    ["M9", 153.36, 16], ["M9", 153.36, 48], ["M9", 153.36, 80], ["M9", 153.36, 112],
    ["M9", 158.76, 16], ["M9", 158.76, 48], ["M9", 158.76, 80], ["M9", 158.76, 112],
    ["M9", 164.16, 16], ["M9", 164.16, 48], ["M9", 164.16, 80], ["M9", 164.16, 112],
    ["M9", 169.56, 16], ["M9", 169.56, 48], ["M9", 169.56, 80], ["M9", 169.56, 112],
    ["M9", 174.96, 16], ["M9", 174.96, 48], ["M9", 174.96, 80], ["M9", 174.96, 112],
    ["M9", 180.36, 16], ["M9", 180.36, 48], ["M9", 180.36, 80], ["M9", 180.36, 112],
    ["M9", 185.76, 16], ["M9", 185.76, 48], ["M9", 185.76, 80], ["M9", 185.76, 112],
    ["M9", 191.16, 16], ["M9", 191.16, 48], ["M9", 191.16, 80], ["M9", 191.16, 112],
    ["M9", 196.56, 16], ["M9", 196.56, 48], ["M9", 196.56, 80], ["M9", 196.56, 112],
]
