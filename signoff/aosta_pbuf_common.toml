# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# POWER
# Feed points on the M9 mesh under the bumps of the chip: each rail on a 50 um grid, the two
# grids half a pitch apart along x, points every 2 um on each strap of the rail under a
# 16 um pad (scripts/bump_sources.py on the final DEF).
[power]
# VDD: 24 bumps, 504 feed points
sources.VDD = [
  ["M9", 13.880, 15.375], ["M9", 13.880, 17.250], ["M9", 13.880, 19.125], ["M9", 13.880, 21.000],
  ["M9", 13.880, 22.875], ["M9", 13.880, 24.750], ["M9", 13.880, 26.625], ["M9", 13.880, 28.500],
  ["M9", 13.880, 30.375], ["M9", 6.680, 15.375], ["M9", 6.680, 17.250], ["M9", 6.680, 19.125],
  ["M9", 6.680, 21.000], ["M9", 6.680, 22.875], ["M9", 6.680, 24.750], ["M9", 6.680, 26.625],
  ["M9", 6.680, 28.500], ["M9", 6.680, 30.375], ["M9", 64.280, 15.375], ["M9", 64.280, 17.250],
  ["M9", 64.280, 19.125], ["M9", 64.280, 21.000], ["M9", 64.280, 22.875], ["M9", 64.280, 24.750],
  ["M9", 64.280, 26.625], ["M9", 64.280, 28.500], ["M9", 64.280, 30.375], ["M9", 57.080, 15.375],
  ["M9", 57.080, 17.250], ["M9", 57.080, 19.125], ["M9", 57.080, 21.000], ["M9", 57.080, 22.875],
  ["M9", 57.080, 24.750], ["M9", 57.080, 26.625], ["M9", 57.080, 28.500], ["M9", 57.080, 30.375],
  ["M9", 114.680, 15.375], ["M9", 114.680, 17.250], ["M9", 114.680, 19.125], ["M9", 114.680, 21.000],
  ["M9", 114.680, 22.875], ["M9", 114.680, 24.750], ["M9", 114.680, 26.625], ["M9", 114.680, 28.500],
  ["M9", 114.680, 30.375], ["M9", 107.480, 15.375], ["M9", 107.480, 17.250], ["M9", 107.480, 19.125],
  ["M9", 107.480, 21.000], ["M9", 107.480, 22.875], ["M9", 107.480, 24.750], ["M9", 107.480, 26.625],
  ["M9", 107.480, 28.500], ["M9", 107.480, 30.375], ["M9", 165.080, 15.375], ["M9", 165.080, 17.250],
  ["M9", 165.080, 19.125], ["M9", 165.080, 21.000], ["M9", 165.080, 22.875], ["M9", 165.080, 24.750],
  ["M9", 165.080, 26.625], ["M9", 165.080, 28.500], ["M9", 165.080, 30.375], ["M9", 157.880, 15.375],
  ["M9", 157.880, 17.250], ["M9", 157.880, 19.125], ["M9", 157.880, 21.000], ["M9", 157.880, 22.875],
  ["M9", 157.880, 24.750], ["M9", 157.880, 26.625], ["M9", 157.880, 28.500], ["M9", 157.880, 30.375],
  ["M9", 215.480, 15.375], ["M9", 215.480, 17.250], ["M9", 215.480, 19.125], ["M9", 215.480, 21.000],
  ["M9", 215.480, 22.875], ["M9", 215.480, 24.750], ["M9", 215.480, 26.625], ["M9", 215.480, 28.500],
  ["M9", 215.480, 30.375], ["M9", 208.280, 15.375], ["M9", 208.280, 17.250], ["M9", 208.280, 19.125],
  ["M9", 208.280, 21.000], ["M9", 208.280, 22.875], ["M9", 208.280, 24.750], ["M9", 208.280, 26.625],
  ["M9", 208.280, 28.500], ["M9", 208.280, 30.375], ["M9", 201.080, 15.375], ["M9", 201.080, 17.250],
  ["M9", 201.080, 19.125], ["M9", 201.080, 21.000], ["M9", 201.080, 22.875], ["M9", 201.080, 24.750],
  ["M9", 201.080, 26.625], ["M9", 201.080, 28.500], ["M9", 201.080, 30.375], ["M9", 265.880, 15.375],
  ["M9", 265.880, 17.250], ["M9", 265.880, 19.125], ["M9", 265.880, 21.000], ["M9", 265.880, 22.875],
  ["M9", 265.880, 24.750], ["M9", 265.880, 26.625], ["M9", 265.880, 28.500], ["M9", 265.880, 30.375],
  ["M9", 258.680, 15.375], ["M9", 258.680, 17.250], ["M9", 258.680, 19.125], ["M9", 258.680, 21.000],
  ["M9", 258.680, 22.875], ["M9", 258.680, 24.750], ["M9", 258.680, 26.625], ["M9", 258.680, 28.500],
  ["M9", 258.680, 30.375], ["M9", 251.480, 15.375], ["M9", 251.480, 17.250], ["M9", 251.480, 19.125],
  ["M9", 251.480, 21.000], ["M9", 251.480, 22.875], ["M9", 251.480, 24.750], ["M9", 251.480, 26.625],
  ["M9", 251.480, 28.500], ["M9", 251.480, 30.375], ["M9", 13.880, 65.375], ["M9", 13.880, 67.250],
  ["M9", 13.880, 69.125], ["M9", 13.880, 71.000], ["M9", 13.880, 72.875], ["M9", 13.880, 74.750],
  ["M9", 13.880, 76.625], ["M9", 13.880, 78.500], ["M9", 13.880, 80.375], ["M9", 6.680, 65.375],
  ["M9", 6.680, 67.250], ["M9", 6.680, 69.125], ["M9", 6.680, 71.000], ["M9", 6.680, 72.875],
  ["M9", 6.680, 74.750], ["M9", 6.680, 76.625], ["M9", 6.680, 78.500], ["M9", 6.680, 80.375],
  ["M9", 64.280, 65.375], ["M9", 64.280, 67.250], ["M9", 64.280, 69.125], ["M9", 64.280, 71.000],
  ["M9", 64.280, 72.875], ["M9", 64.280, 74.750], ["M9", 64.280, 76.625], ["M9", 64.280, 78.500],
  ["M9", 64.280, 80.375], ["M9", 57.080, 65.375], ["M9", 57.080, 67.250], ["M9", 57.080, 69.125],
  ["M9", 57.080, 71.000], ["M9", 57.080, 72.875], ["M9", 57.080, 74.750], ["M9", 57.080, 76.625],
  ["M9", 57.080, 78.500], ["M9", 57.080, 80.375], ["M9", 114.680, 65.375], ["M9", 114.680, 67.250],
  ["M9", 114.680, 69.125], ["M9", 114.680, 71.000], ["M9", 114.680, 72.875], ["M9", 114.680, 74.750],
  ["M9", 114.680, 76.625], ["M9", 114.680, 78.500], ["M9", 114.680, 80.375], ["M9", 107.480, 65.375],
  ["M9", 107.480, 67.250], ["M9", 107.480, 69.125], ["M9", 107.480, 71.000], ["M9", 107.480, 72.875],
  ["M9", 107.480, 74.750], ["M9", 107.480, 76.625], ["M9", 107.480, 78.500], ["M9", 107.480, 80.375],
  ["M9", 165.080, 65.375], ["M9", 165.080, 67.250], ["M9", 165.080, 69.125], ["M9", 165.080, 71.000],
  ["M9", 165.080, 72.875], ["M9", 165.080, 74.750], ["M9", 165.080, 76.625], ["M9", 165.080, 78.500],
  ["M9", 165.080, 80.375], ["M9", 157.880, 65.375], ["M9", 157.880, 67.250], ["M9", 157.880, 69.125],
  ["M9", 157.880, 71.000], ["M9", 157.880, 72.875], ["M9", 157.880, 74.750], ["M9", 157.880, 76.625],
  ["M9", 157.880, 78.500], ["M9", 157.880, 80.375], ["M9", 215.480, 65.375], ["M9", 215.480, 67.250],
  ["M9", 215.480, 69.125], ["M9", 215.480, 71.000], ["M9", 215.480, 72.875], ["M9", 215.480, 74.750],
  ["M9", 215.480, 76.625], ["M9", 215.480, 78.500], ["M9", 215.480, 80.375], ["M9", 208.280, 65.375],
  ["M9", 208.280, 67.250], ["M9", 208.280, 69.125], ["M9", 208.280, 71.000], ["M9", 208.280, 72.875],
  ["M9", 208.280, 74.750], ["M9", 208.280, 76.625], ["M9", 208.280, 78.500], ["M9", 208.280, 80.375],
  ["M9", 201.080, 65.375], ["M9", 201.080, 67.250], ["M9", 201.080, 69.125], ["M9", 201.080, 71.000],
  ["M9", 201.080, 72.875], ["M9", 201.080, 74.750], ["M9", 201.080, 76.625], ["M9", 201.080, 78.500],
  ["M9", 201.080, 80.375], ["M9", 265.880, 65.375], ["M9", 265.880, 67.250], ["M9", 265.880, 69.125],
  ["M9", 265.880, 71.000], ["M9", 265.880, 72.875], ["M9", 265.880, 74.750], ["M9", 265.880, 76.625],
  ["M9", 265.880, 78.500], ["M9", 265.880, 80.375], ["M9", 258.680, 65.375], ["M9", 258.680, 67.250],
  ["M9", 258.680, 69.125], ["M9", 258.680, 71.000], ["M9", 258.680, 72.875], ["M9", 258.680, 74.750],
  ["M9", 258.680, 76.625], ["M9", 258.680, 78.500], ["M9", 258.680, 80.375], ["M9", 251.480, 65.375],
  ["M9", 251.480, 67.250], ["M9", 251.480, 69.125], ["M9", 251.480, 71.000], ["M9", 251.480, 72.875],
  ["M9", 251.480, 74.750], ["M9", 251.480, 76.625], ["M9", 251.480, 78.500], ["M9", 251.480, 80.375],
  ["M9", 13.880, 115.375], ["M9", 13.880, 117.250], ["M9", 13.880, 119.125], ["M9", 13.880, 121.000],
  ["M9", 13.880, 122.875], ["M9", 13.880, 124.750], ["M9", 13.880, 126.625], ["M9", 13.880, 128.500],
  ["M9", 13.880, 130.375], ["M9", 6.680, 115.375], ["M9", 6.680, 117.250], ["M9", 6.680, 119.125],
  ["M9", 6.680, 121.000], ["M9", 6.680, 122.875], ["M9", 6.680, 124.750], ["M9", 6.680, 126.625],
  ["M9", 6.680, 128.500], ["M9", 6.680, 130.375], ["M9", 64.280, 115.375], ["M9", 64.280, 117.250],
  ["M9", 64.280, 119.125], ["M9", 64.280, 121.000], ["M9", 64.280, 122.875], ["M9", 64.280, 124.750],
  ["M9", 64.280, 126.625], ["M9", 64.280, 128.500], ["M9", 64.280, 130.375], ["M9", 57.080, 115.375],
  ["M9", 57.080, 117.250], ["M9", 57.080, 119.125], ["M9", 57.080, 121.000], ["M9", 57.080, 122.875],
  ["M9", 57.080, 124.750], ["M9", 57.080, 126.625], ["M9", 57.080, 128.500], ["M9", 57.080, 130.375],
  ["M9", 114.680, 115.375], ["M9", 114.680, 117.250], ["M9", 114.680, 119.125], ["M9", 114.680, 121.000],
  ["M9", 114.680, 122.875], ["M9", 114.680, 124.750], ["M9", 114.680, 126.625], ["M9", 114.680, 128.500],
  ["M9", 114.680, 130.375], ["M9", 107.480, 115.375], ["M9", 107.480, 117.250], ["M9", 107.480, 119.125],
  ["M9", 107.480, 121.000], ["M9", 107.480, 122.875], ["M9", 107.480, 124.750], ["M9", 107.480, 126.625],
  ["M9", 107.480, 128.500], ["M9", 107.480, 130.375], ["M9", 165.080, 115.375], ["M9", 165.080, 117.250],
  ["M9", 165.080, 119.125], ["M9", 165.080, 121.000], ["M9", 165.080, 122.875], ["M9", 165.080, 124.750],
  ["M9", 165.080, 126.625], ["M9", 165.080, 128.500], ["M9", 165.080, 130.375], ["M9", 157.880, 115.375],
  ["M9", 157.880, 117.250], ["M9", 157.880, 119.125], ["M9", 157.880, 121.000], ["M9", 157.880, 122.875],
  ["M9", 157.880, 124.750], ["M9", 157.880, 126.625], ["M9", 157.880, 128.500], ["M9", 157.880, 130.375],
  ["M9", 215.480, 115.375], ["M9", 215.480, 117.250], ["M9", 215.480, 119.125], ["M9", 215.480, 121.000],
  ["M9", 215.480, 122.875], ["M9", 215.480, 124.750], ["M9", 215.480, 126.625], ["M9", 215.480, 128.500],
  ["M9", 215.480, 130.375], ["M9", 208.280, 115.375], ["M9", 208.280, 117.250], ["M9", 208.280, 119.125],
  ["M9", 208.280, 121.000], ["M9", 208.280, 122.875], ["M9", 208.280, 124.750], ["M9", 208.280, 126.625],
  ["M9", 208.280, 128.500], ["M9", 208.280, 130.375], ["M9", 201.080, 115.375], ["M9", 201.080, 117.250],
  ["M9", 201.080, 119.125], ["M9", 201.080, 121.000], ["M9", 201.080, 122.875], ["M9", 201.080, 124.750],
  ["M9", 201.080, 126.625], ["M9", 201.080, 128.500], ["M9", 201.080, 130.375], ["M9", 265.880, 115.375],
  ["M9", 265.880, 117.250], ["M9", 265.880, 119.125], ["M9", 265.880, 121.000], ["M9", 265.880, 122.875],
  ["M9", 265.880, 124.750], ["M9", 265.880, 126.625], ["M9", 265.880, 128.500], ["M9", 265.880, 130.375],
  ["M9", 258.680, 115.375], ["M9", 258.680, 117.250], ["M9", 258.680, 119.125], ["M9", 258.680, 121.000],
  ["M9", 258.680, 122.875], ["M9", 258.680, 124.750], ["M9", 258.680, 126.625], ["M9", 258.680, 128.500],
  ["M9", 258.680, 130.375], ["M9", 251.480, 115.375], ["M9", 251.480, 117.250], ["M9", 251.480, 119.125],
  ["M9", 251.480, 121.000], ["M9", 251.480, 122.875], ["M9", 251.480, 124.750], ["M9", 251.480, 126.625],
  ["M9", 251.480, 128.500], ["M9", 251.480, 130.375], ["M9", 13.880, 165.375], ["M9", 13.880, 167.250],
  ["M9", 13.880, 169.125], ["M9", 13.880, 171.000], ["M9", 13.880, 172.875], ["M9", 13.880, 174.750],
  ["M9", 13.880, 176.625], ["M9", 13.880, 178.500], ["M9", 13.880, 180.375], ["M9", 6.680, 165.375],
  ["M9", 6.680, 167.250], ["M9", 6.680, 169.125], ["M9", 6.680, 171.000], ["M9", 6.680, 172.875],
  ["M9", 6.680, 174.750], ["M9", 6.680, 176.625], ["M9", 6.680, 178.500], ["M9", 6.680, 180.375],
  ["M9", 64.280, 165.375], ["M9", 64.280, 167.250], ["M9", 64.280, 169.125], ["M9", 64.280, 171.000],
  ["M9", 64.280, 172.875], ["M9", 64.280, 174.750], ["M9", 64.280, 176.625], ["M9", 64.280, 178.500],
  ["M9", 64.280, 180.375], ["M9", 57.080, 165.375], ["M9", 57.080, 167.250], ["M9", 57.080, 169.125],
  ["M9", 57.080, 171.000], ["M9", 57.080, 172.875], ["M9", 57.080, 174.750], ["M9", 57.080, 176.625],
  ["M9", 57.080, 178.500], ["M9", 57.080, 180.375], ["M9", 114.680, 165.375], ["M9", 114.680, 167.250],
  ["M9", 114.680, 169.125], ["M9", 114.680, 171.000], ["M9", 114.680, 172.875], ["M9", 114.680, 174.750],
  ["M9", 114.680, 176.625], ["M9", 114.680, 178.500], ["M9", 114.680, 180.375], ["M9", 107.480, 165.375],
  ["M9", 107.480, 167.250], ["M9", 107.480, 169.125], ["M9", 107.480, 171.000], ["M9", 107.480, 172.875],
  ["M9", 107.480, 174.750], ["M9", 107.480, 176.625], ["M9", 107.480, 178.500], ["M9", 107.480, 180.375],
  ["M9", 165.080, 165.375], ["M9", 165.080, 167.250], ["M9", 165.080, 169.125], ["M9", 165.080, 171.000],
  ["M9", 165.080, 172.875], ["M9", 165.080, 174.750], ["M9", 165.080, 176.625], ["M9", 165.080, 178.500],
  ["M9", 165.080, 180.375], ["M9", 157.880, 165.375], ["M9", 157.880, 167.250], ["M9", 157.880, 169.125],
  ["M9", 157.880, 171.000], ["M9", 157.880, 172.875], ["M9", 157.880, 174.750], ["M9", 157.880, 176.625],
  ["M9", 157.880, 178.500], ["M9", 157.880, 180.375], ["M9", 215.480, 165.375], ["M9", 215.480, 167.250],
  ["M9", 215.480, 169.125], ["M9", 215.480, 171.000], ["M9", 215.480, 172.875], ["M9", 215.480, 174.750],
  ["M9", 215.480, 176.625], ["M9", 215.480, 178.500], ["M9", 215.480, 180.375], ["M9", 208.280, 165.375],
  ["M9", 208.280, 167.250], ["M9", 208.280, 169.125], ["M9", 208.280, 171.000], ["M9", 208.280, 172.875],
  ["M9", 208.280, 174.750], ["M9", 208.280, 176.625], ["M9", 208.280, 178.500], ["M9", 208.280, 180.375],
  ["M9", 201.080, 165.375], ["M9", 201.080, 167.250], ["M9", 201.080, 169.125], ["M9", 201.080, 171.000],
  ["M9", 201.080, 172.875], ["M9", 201.080, 174.750], ["M9", 201.080, 176.625], ["M9", 201.080, 178.500],
  ["M9", 201.080, 180.375], ["M9", 265.880, 165.375], ["M9", 265.880, 167.250], ["M9", 265.880, 169.125],
  ["M9", 265.880, 171.000], ["M9", 265.880, 172.875], ["M9", 265.880, 174.750], ["M9", 265.880, 176.625],
  ["M9", 265.880, 178.500], ["M9", 265.880, 180.375], ["M9", 258.680, 165.375], ["M9", 258.680, 167.250],
  ["M9", 258.680, 169.125], ["M9", 258.680, 171.000], ["M9", 258.680, 172.875], ["M9", 258.680, 174.750],
  ["M9", 258.680, 176.625], ["M9", 258.680, 178.500], ["M9", 258.680, 180.375], ["M9", 251.480, 165.375],
  ["M9", 251.480, 167.250], ["M9", 251.480, 169.125], ["M9", 251.480, 171.000], ["M9", 251.480, 172.875],
  ["M9", 251.480, 174.750], ["M9", 251.480, 176.625], ["M9", 251.480, 178.500], ["M9", 251.480, 180.375],
]
# VSS: 24 bumps, 540 feed points
sources.VSS = [
  ["M9", 39.080, 15.375], ["M9", 39.080, 17.250], ["M9", 39.080, 19.125], ["M9", 39.080, 21.000],
  ["M9", 39.080, 22.875], ["M9", 39.080, 24.750], ["M9", 39.080, 26.625], ["M9", 39.080, 28.500],
  ["M9", 39.080, 30.375], ["M9", 31.880, 15.375], ["M9", 31.880, 17.250], ["M9", 31.880, 19.125],
  ["M9", 31.880, 21.000], ["M9", 31.880, 22.875], ["M9", 31.880, 24.750], ["M9", 31.880, 26.625],
  ["M9", 31.880, 28.500], ["M9", 31.880, 30.375], ["M9", 89.480, 15.375], ["M9", 89.480, 17.250],
  ["M9", 89.480, 19.125], ["M9", 89.480, 21.000], ["M9", 89.480, 22.875], ["M9", 89.480, 24.750],
  ["M9", 89.480, 26.625], ["M9", 89.480, 28.500], ["M9", 89.480, 30.375], ["M9", 82.280, 15.375],
  ["M9", 82.280, 17.250], ["M9", 82.280, 19.125], ["M9", 82.280, 21.000], ["M9", 82.280, 22.875],
  ["M9", 82.280, 24.750], ["M9", 82.280, 26.625], ["M9", 82.280, 28.500], ["M9", 82.280, 30.375],
  ["M9", 139.880, 15.375], ["M9", 139.880, 17.250], ["M9", 139.880, 19.125], ["M9", 139.880, 21.000],
  ["M9", 139.880, 22.875], ["M9", 139.880, 24.750], ["M9", 139.880, 26.625], ["M9", 139.880, 28.500],
  ["M9", 139.880, 30.375], ["M9", 132.680, 15.375], ["M9", 132.680, 17.250], ["M9", 132.680, 19.125],
  ["M9", 132.680, 21.000], ["M9", 132.680, 22.875], ["M9", 132.680, 24.750], ["M9", 132.680, 26.625],
  ["M9", 132.680, 28.500], ["M9", 132.680, 30.375], ["M9", 190.280, 15.375], ["M9", 190.280, 17.250],
  ["M9", 190.280, 19.125], ["M9", 190.280, 21.000], ["M9", 190.280, 22.875], ["M9", 190.280, 24.750],
  ["M9", 190.280, 26.625], ["M9", 190.280, 28.500], ["M9", 190.280, 30.375], ["M9", 183.080, 15.375],
  ["M9", 183.080, 17.250], ["M9", 183.080, 19.125], ["M9", 183.080, 21.000], ["M9", 183.080, 22.875],
  ["M9", 183.080, 24.750], ["M9", 183.080, 26.625], ["M9", 183.080, 28.500], ["M9", 183.080, 30.375],
  ["M9", 175.880, 15.375], ["M9", 175.880, 17.250], ["M9", 175.880, 19.125], ["M9", 175.880, 21.000],
  ["M9", 175.880, 22.875], ["M9", 175.880, 24.750], ["M9", 175.880, 26.625], ["M9", 175.880, 28.500],
  ["M9", 175.880, 30.375], ["M9", 240.680, 15.375], ["M9", 240.680, 17.250], ["M9", 240.680, 19.125],
  ["M9", 240.680, 21.000], ["M9", 240.680, 22.875], ["M9", 240.680, 24.750], ["M9", 240.680, 26.625],
  ["M9", 240.680, 28.500], ["M9", 240.680, 30.375], ["M9", 233.480, 15.375], ["M9", 233.480, 17.250],
  ["M9", 233.480, 19.125], ["M9", 233.480, 21.000], ["M9", 233.480, 22.875], ["M9", 233.480, 24.750],
  ["M9", 233.480, 26.625], ["M9", 233.480, 28.500], ["M9", 233.480, 30.375], ["M9", 226.280, 15.375],
  ["M9", 226.280, 17.250], ["M9", 226.280, 19.125], ["M9", 226.280, 21.000], ["M9", 226.280, 22.875],
  ["M9", 226.280, 24.750], ["M9", 226.280, 26.625], ["M9", 226.280, 28.500], ["M9", 226.280, 30.375],
  ["M9", 291.080, 15.375], ["M9", 291.080, 17.250], ["M9", 291.080, 19.125], ["M9", 291.080, 21.000],
  ["M9", 291.080, 22.875], ["M9", 291.080, 24.750], ["M9", 291.080, 26.625], ["M9", 291.080, 28.500],
  ["M9", 291.080, 30.375], ["M9", 283.880, 15.375], ["M9", 283.880, 17.250], ["M9", 283.880, 19.125],
  ["M9", 283.880, 21.000], ["M9", 283.880, 22.875], ["M9", 283.880, 24.750], ["M9", 283.880, 26.625],
  ["M9", 283.880, 28.500], ["M9", 283.880, 30.375], ["M9", 276.680, 15.375], ["M9", 276.680, 17.250],
  ["M9", 276.680, 19.125], ["M9", 276.680, 21.000], ["M9", 276.680, 22.875], ["M9", 276.680, 24.750],
  ["M9", 276.680, 26.625], ["M9", 276.680, 28.500], ["M9", 276.680, 30.375], ["M9", 39.080, 65.375],
  ["M9", 39.080, 67.250], ["M9", 39.080, 69.125], ["M9", 39.080, 71.000], ["M9", 39.080, 72.875],
  ["M9", 39.080, 74.750], ["M9", 39.080, 76.625], ["M9", 39.080, 78.500], ["M9", 39.080, 80.375],
  ["M9", 31.880, 65.375], ["M9", 31.880, 67.250], ["M9", 31.880, 69.125], ["M9", 31.880, 71.000],
  ["M9", 31.880, 72.875], ["M9", 31.880, 74.750], ["M9", 31.880, 76.625], ["M9", 31.880, 78.500],
  ["M9", 31.880, 80.375], ["M9", 89.480, 65.375], ["M9", 89.480, 67.250], ["M9", 89.480, 69.125],
  ["M9", 89.480, 71.000], ["M9", 89.480, 72.875], ["M9", 89.480, 74.750], ["M9", 89.480, 76.625],
  ["M9", 89.480, 78.500], ["M9", 89.480, 80.375], ["M9", 82.280, 65.375], ["M9", 82.280, 67.250],
  ["M9", 82.280, 69.125], ["M9", 82.280, 71.000], ["M9", 82.280, 72.875], ["M9", 82.280, 74.750],
  ["M9", 82.280, 76.625], ["M9", 82.280, 78.500], ["M9", 82.280, 80.375], ["M9", 139.880, 65.375],
  ["M9", 139.880, 67.250], ["M9", 139.880, 69.125], ["M9", 139.880, 71.000], ["M9", 139.880, 72.875],
  ["M9", 139.880, 74.750], ["M9", 139.880, 76.625], ["M9", 139.880, 78.500], ["M9", 139.880, 80.375],
  ["M9", 132.680, 65.375], ["M9", 132.680, 67.250], ["M9", 132.680, 69.125], ["M9", 132.680, 71.000],
  ["M9", 132.680, 72.875], ["M9", 132.680, 74.750], ["M9", 132.680, 76.625], ["M9", 132.680, 78.500],
  ["M9", 132.680, 80.375], ["M9", 190.280, 65.375], ["M9", 190.280, 67.250], ["M9", 190.280, 69.125],
  ["M9", 190.280, 71.000], ["M9", 190.280, 72.875], ["M9", 190.280, 74.750], ["M9", 190.280, 76.625],
  ["M9", 190.280, 78.500], ["M9", 190.280, 80.375], ["M9", 183.080, 65.375], ["M9", 183.080, 67.250],
  ["M9", 183.080, 69.125], ["M9", 183.080, 71.000], ["M9", 183.080, 72.875], ["M9", 183.080, 74.750],
  ["M9", 183.080, 76.625], ["M9", 183.080, 78.500], ["M9", 183.080, 80.375], ["M9", 175.880, 65.375],
  ["M9", 175.880, 67.250], ["M9", 175.880, 69.125], ["M9", 175.880, 71.000], ["M9", 175.880, 72.875],
  ["M9", 175.880, 74.750], ["M9", 175.880, 76.625], ["M9", 175.880, 78.500], ["M9", 175.880, 80.375],
  ["M9", 240.680, 65.375], ["M9", 240.680, 67.250], ["M9", 240.680, 69.125], ["M9", 240.680, 71.000],
  ["M9", 240.680, 72.875], ["M9", 240.680, 74.750], ["M9", 240.680, 76.625], ["M9", 240.680, 78.500],
  ["M9", 240.680, 80.375], ["M9", 233.480, 65.375], ["M9", 233.480, 67.250], ["M9", 233.480, 69.125],
  ["M9", 233.480, 71.000], ["M9", 233.480, 72.875], ["M9", 233.480, 74.750], ["M9", 233.480, 76.625],
  ["M9", 233.480, 78.500], ["M9", 233.480, 80.375], ["M9", 226.280, 65.375], ["M9", 226.280, 67.250],
  ["M9", 226.280, 69.125], ["M9", 226.280, 71.000], ["M9", 226.280, 72.875], ["M9", 226.280, 74.750],
  ["M9", 226.280, 76.625], ["M9", 226.280, 78.500], ["M9", 226.280, 80.375], ["M9", 291.080, 65.375],
  ["M9", 291.080, 67.250], ["M9", 291.080, 69.125], ["M9", 291.080, 71.000], ["M9", 291.080, 72.875],
  ["M9", 291.080, 74.750], ["M9", 291.080, 76.625], ["M9", 291.080, 78.500], ["M9", 291.080, 80.375],
  ["M9", 283.880, 65.375], ["M9", 283.880, 67.250], ["M9", 283.880, 69.125], ["M9", 283.880, 71.000],
  ["M9", 283.880, 72.875], ["M9", 283.880, 74.750], ["M9", 283.880, 76.625], ["M9", 283.880, 78.500],
  ["M9", 283.880, 80.375], ["M9", 276.680, 65.375], ["M9", 276.680, 67.250], ["M9", 276.680, 69.125],
  ["M9", 276.680, 71.000], ["M9", 276.680, 72.875], ["M9", 276.680, 74.750], ["M9", 276.680, 76.625],
  ["M9", 276.680, 78.500], ["M9", 276.680, 80.375], ["M9", 39.080, 115.375], ["M9", 39.080, 117.250],
  ["M9", 39.080, 119.125], ["M9", 39.080, 121.000], ["M9", 39.080, 122.875], ["M9", 39.080, 124.750],
  ["M9", 39.080, 126.625], ["M9", 39.080, 128.500], ["M9", 39.080, 130.375], ["M9", 31.880, 115.375],
  ["M9", 31.880, 117.250], ["M9", 31.880, 119.125], ["M9", 31.880, 121.000], ["M9", 31.880, 122.875],
  ["M9", 31.880, 124.750], ["M9", 31.880, 126.625], ["M9", 31.880, 128.500], ["M9", 31.880, 130.375],
  ["M9", 89.480, 115.375], ["M9", 89.480, 117.250], ["M9", 89.480, 119.125], ["M9", 89.480, 121.000],
  ["M9", 89.480, 122.875], ["M9", 89.480, 124.750], ["M9", 89.480, 126.625], ["M9", 89.480, 128.500],
  ["M9", 89.480, 130.375], ["M9", 82.280, 115.375], ["M9", 82.280, 117.250], ["M9", 82.280, 119.125],
  ["M9", 82.280, 121.000], ["M9", 82.280, 122.875], ["M9", 82.280, 124.750], ["M9", 82.280, 126.625],
  ["M9", 82.280, 128.500], ["M9", 82.280, 130.375], ["M9", 139.880, 115.375], ["M9", 139.880, 117.250],
  ["M9", 139.880, 119.125], ["M9", 139.880, 121.000], ["M9", 139.880, 122.875], ["M9", 139.880, 124.750],
  ["M9", 139.880, 126.625], ["M9", 139.880, 128.500], ["M9", 139.880, 130.375], ["M9", 132.680, 115.375],
  ["M9", 132.680, 117.250], ["M9", 132.680, 119.125], ["M9", 132.680, 121.000], ["M9", 132.680, 122.875],
  ["M9", 132.680, 124.750], ["M9", 132.680, 126.625], ["M9", 132.680, 128.500], ["M9", 132.680, 130.375],
  ["M9", 190.280, 115.375], ["M9", 190.280, 117.250], ["M9", 190.280, 119.125], ["M9", 190.280, 121.000],
  ["M9", 190.280, 122.875], ["M9", 190.280, 124.750], ["M9", 190.280, 126.625], ["M9", 190.280, 128.500],
  ["M9", 190.280, 130.375], ["M9", 183.080, 115.375], ["M9", 183.080, 117.250], ["M9", 183.080, 119.125],
  ["M9", 183.080, 121.000], ["M9", 183.080, 122.875], ["M9", 183.080, 124.750], ["M9", 183.080, 126.625],
  ["M9", 183.080, 128.500], ["M9", 183.080, 130.375], ["M9", 175.880, 115.375], ["M9", 175.880, 117.250],
  ["M9", 175.880, 119.125], ["M9", 175.880, 121.000], ["M9", 175.880, 122.875], ["M9", 175.880, 124.750],
  ["M9", 175.880, 126.625], ["M9", 175.880, 128.500], ["M9", 175.880, 130.375], ["M9", 240.680, 115.375],
  ["M9", 240.680, 117.250], ["M9", 240.680, 119.125], ["M9", 240.680, 121.000], ["M9", 240.680, 122.875],
  ["M9", 240.680, 124.750], ["M9", 240.680, 126.625], ["M9", 240.680, 128.500], ["M9", 240.680, 130.375],
  ["M9", 233.480, 115.375], ["M9", 233.480, 117.250], ["M9", 233.480, 119.125], ["M9", 233.480, 121.000],
  ["M9", 233.480, 122.875], ["M9", 233.480, 124.750], ["M9", 233.480, 126.625], ["M9", 233.480, 128.500],
  ["M9", 233.480, 130.375], ["M9", 226.280, 115.375], ["M9", 226.280, 117.250], ["M9", 226.280, 119.125],
  ["M9", 226.280, 121.000], ["M9", 226.280, 122.875], ["M9", 226.280, 124.750], ["M9", 226.280, 126.625],
  ["M9", 226.280, 128.500], ["M9", 226.280, 130.375], ["M9", 291.080, 115.375], ["M9", 291.080, 117.250],
  ["M9", 291.080, 119.125], ["M9", 291.080, 121.000], ["M9", 291.080, 122.875], ["M9", 291.080, 124.750],
  ["M9", 291.080, 126.625], ["M9", 291.080, 128.500], ["M9", 291.080, 130.375], ["M9", 283.880, 115.375],
  ["M9", 283.880, 117.250], ["M9", 283.880, 119.125], ["M9", 283.880, 121.000], ["M9", 283.880, 122.875],
  ["M9", 283.880, 124.750], ["M9", 283.880, 126.625], ["M9", 283.880, 128.500], ["M9", 283.880, 130.375],
  ["M9", 276.680, 115.375], ["M9", 276.680, 117.250], ["M9", 276.680, 119.125], ["M9", 276.680, 121.000],
  ["M9", 276.680, 122.875], ["M9", 276.680, 124.750], ["M9", 276.680, 126.625], ["M9", 276.680, 128.500],
  ["M9", 276.680, 130.375], ["M9", 39.080, 165.375], ["M9", 39.080, 167.250], ["M9", 39.080, 169.125],
  ["M9", 39.080, 171.000], ["M9", 39.080, 172.875], ["M9", 39.080, 174.750], ["M9", 39.080, 176.625],
  ["M9", 39.080, 178.500], ["M9", 39.080, 180.375], ["M9", 31.880, 165.375], ["M9", 31.880, 167.250],
  ["M9", 31.880, 169.125], ["M9", 31.880, 171.000], ["M9", 31.880, 172.875], ["M9", 31.880, 174.750],
  ["M9", 31.880, 176.625], ["M9", 31.880, 178.500], ["M9", 31.880, 180.375], ["M9", 89.480, 165.375],
  ["M9", 89.480, 167.250], ["M9", 89.480, 169.125], ["M9", 89.480, 171.000], ["M9", 89.480, 172.875],
  ["M9", 89.480, 174.750], ["M9", 89.480, 176.625], ["M9", 89.480, 178.500], ["M9", 89.480, 180.375],
  ["M9", 82.280, 165.375], ["M9", 82.280, 167.250], ["M9", 82.280, 169.125], ["M9", 82.280, 171.000],
  ["M9", 82.280, 172.875], ["M9", 82.280, 174.750], ["M9", 82.280, 176.625], ["M9", 82.280, 178.500],
  ["M9", 82.280, 180.375], ["M9", 139.880, 165.375], ["M9", 139.880, 167.250], ["M9", 139.880, 169.125],
  ["M9", 139.880, 171.000], ["M9", 139.880, 172.875], ["M9", 139.880, 174.750], ["M9", 139.880, 176.625],
  ["M9", 139.880, 178.500], ["M9", 139.880, 180.375], ["M9", 132.680, 165.375], ["M9", 132.680, 167.250],
  ["M9", 132.680, 169.125], ["M9", 132.680, 171.000], ["M9", 132.680, 172.875], ["M9", 132.680, 174.750],
  ["M9", 132.680, 176.625], ["M9", 132.680, 178.500], ["M9", 132.680, 180.375], ["M9", 190.280, 165.375],
  ["M9", 190.280, 167.250], ["M9", 190.280, 169.125], ["M9", 190.280, 171.000], ["M9", 190.280, 172.875],
  ["M9", 190.280, 174.750], ["M9", 190.280, 176.625], ["M9", 190.280, 178.500], ["M9", 190.280, 180.375],
  ["M9", 183.080, 165.375], ["M9", 183.080, 167.250], ["M9", 183.080, 169.125], ["M9", 183.080, 171.000],
  ["M9", 183.080, 172.875], ["M9", 183.080, 174.750], ["M9", 183.080, 176.625], ["M9", 183.080, 178.500],
  ["M9", 183.080, 180.375], ["M9", 175.880, 165.375], ["M9", 175.880, 167.250], ["M9", 175.880, 169.125],
  ["M9", 175.880, 171.000], ["M9", 175.880, 172.875], ["M9", 175.880, 174.750], ["M9", 175.880, 176.625],
  ["M9", 175.880, 178.500], ["M9", 175.880, 180.375], ["M9", 240.680, 165.375], ["M9", 240.680, 167.250],
  ["M9", 240.680, 169.125], ["M9", 240.680, 171.000], ["M9", 240.680, 172.875], ["M9", 240.680, 174.750],
  ["M9", 240.680, 176.625], ["M9", 240.680, 178.500], ["M9", 240.680, 180.375], ["M9", 233.480, 165.375],
  ["M9", 233.480, 167.250], ["M9", 233.480, 169.125], ["M9", 233.480, 171.000], ["M9", 233.480, 172.875],
  ["M9", 233.480, 174.750], ["M9", 233.480, 176.625], ["M9", 233.480, 178.500], ["M9", 233.480, 180.375],
  ["M9", 226.280, 165.375], ["M9", 226.280, 167.250], ["M9", 226.280, 169.125], ["M9", 226.280, 171.000],
  ["M9", 226.280, 172.875], ["M9", 226.280, 174.750], ["M9", 226.280, 176.625], ["M9", 226.280, 178.500],
  ["M9", 226.280, 180.375], ["M9", 291.080, 165.375], ["M9", 291.080, 167.250], ["M9", 291.080, 169.125],
  ["M9", 291.080, 171.000], ["M9", 291.080, 172.875], ["M9", 291.080, 174.750], ["M9", 291.080, 176.625],
  ["M9", 291.080, 178.500], ["M9", 291.080, 180.375], ["M9", 283.880, 165.375], ["M9", 283.880, 167.250],
  ["M9", 283.880, 169.125], ["M9", 283.880, 171.000], ["M9", 283.880, 172.875], ["M9", 283.880, 174.750],
  ["M9", 283.880, 176.625], ["M9", 283.880, 178.500], ["M9", 283.880, 180.375], ["M9", 276.680, 165.375],
  ["M9", 276.680, 167.250], ["M9", 276.680, 169.125], ["M9", 276.680, 171.000], ["M9", 276.680, 172.875],
  ["M9", 276.680, 174.750], ["M9", 276.680, 176.625], ["M9", 276.680, 178.500], ["M9", 276.680, 180.375],
]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched by location after global placement"

# CROSSINGS
# Shift mode only shifts the chains, so these entries are for functional mode.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta"]
modes = ["func"]
reason = "the core reset enters its domain through a two-flop reset synchronizer that retimes both its assertion and its release"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.meta"]
modes = ["func"]
reason = "the APB reset enters its domain through a two-flop reset synchronizer that retimes both its assertion and its release"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_handshake_reset.meta"]
modes = ["func"]
reason = "the core's side of the register handshake follows the APB reset through a two-flop reset synchronizer of its own in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.reg_req", "u_regs.reg_ack"]
reason = "request and acknowledge of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.reg_addr", "u_apb.reg_write", "u_apb.reg_wdata"]
reason = "address, direction and write data stay stable while the request is high, and the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata", "u_regs.reg_error"]
reason = "read data and error stay stable while the acknowledge is high, and the bridge takes them only after the synchronized acknowledge"

# ALLOWANCES
[[allow]]
what = "constant_output"
names = ["out0_queue[4]", "out1_queue[4]"]
reason = "bit 4 of an egress queue number names the port, so it is 0 on egress 0 and 1 on egress 1"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge registers its answer, which can first show in the access phase; APB's setup phase lasts exactly one cycle, so the enable adds nothing, and an assertion in the bridge checks that every answer falls in an access phase"
