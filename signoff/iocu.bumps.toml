# Bumps on a 50 um pitch, VDD and VSS alternating, each fed at the M9 straps
# of its own net under a 20 um landing. Written by scripts/bumps.py from
# the die of 209.790 x 139.860 um: 6 VDD and 6 VSS bumps.

[power.sources]
VDD = [
  ["M9", 38.260, 12.430],
  ["M9", 38.260, 17.430],
  ["M9", 38.260, 22.430],
  ["M9", 38.260, 27.430],
  ["M9", 32.860, 12.430],
  ["M9", 32.860, 17.430],
  ["M9", 32.860, 22.430],
  ["M9", 32.860, 27.430],
  ["M9", 27.460, 12.430],
  ["M9", 27.460, 17.430],
  ["M9", 27.460, 22.430],
  ["M9", 27.460, 27.430],
  ["M9", 22.060, 12.430],
  ["M9", 22.060, 17.430],
  ["M9", 22.060, 22.430],
  ["M9", 22.060, 27.430],
  ["M9", 135.460, 12.430],
  ["M9", 135.460, 17.430],
  ["M9", 135.460, 22.430],
  ["M9", 135.460, 27.430],
  ["M9", 130.060, 12.430],
  ["M9", 130.060, 17.430],
  ["M9", 130.060, 22.430],
  ["M9", 130.060, 27.430],
  ["M9", 124.660, 12.430],
  ["M9", 124.660, 17.430],
  ["M9", 124.660, 22.430],
  ["M9", 124.660, 27.430],
  ["M9", 86.860, 62.430],
  ["M9", 86.860, 67.430],
  ["M9", 86.860, 72.430],
  ["M9", 86.860, 77.430],
  ["M9", 81.460, 62.430],
  ["M9", 81.460, 67.430],
  ["M9", 81.460, 72.430],
  ["M9", 81.460, 77.430],
  ["M9", 76.060, 62.430],
  ["M9", 76.060, 67.430],
  ["M9", 76.060, 72.430],
  ["M9", 76.060, 77.430],
  ["M9", 70.660, 62.430],
  ["M9", 70.660, 67.430],
  ["M9", 70.660, 72.430],
  ["M9", 70.660, 77.430],
  ["M9", 189.460, 62.430],
  ["M9", 189.460, 67.430],
  ["M9", 189.460, 72.430],
  ["M9", 189.460, 77.430],
  ["M9", 184.060, 62.430],
  ["M9", 184.060, 67.430],
  ["M9", 184.060, 72.430],
  ["M9", 184.060, 77.430],
  ["M9", 178.660, 62.430],
  ["M9", 178.660, 67.430],
  ["M9", 178.660, 72.430],
  ["M9", 178.660, 77.430],
  ["M9", 173.260, 62.430],
  ["M9", 173.260, 67.430],
  ["M9", 173.260, 72.430],
  ["M9", 173.260, 77.430],
  ["M9", 38.260, 112.430],
  ["M9", 38.260, 117.430],
  ["M9", 38.260, 122.430],
  ["M9", 38.260, 127.430],
  ["M9", 32.860, 112.430],
  ["M9", 32.860, 117.430],
  ["M9", 32.860, 122.430],
  ["M9", 32.860, 127.430],
  ["M9", 27.460, 112.430],
  ["M9", 27.460, 117.430],
  ["M9", 27.460, 122.430],
  ["M9", 27.460, 127.430],
  ["M9", 22.060, 112.430],
  ["M9", 22.060, 117.430],
  ["M9", 22.060, 122.430],
  ["M9", 22.060, 127.430],
  ["M9", 135.460, 112.430],
  ["M9", 135.460, 117.430],
  ["M9", 135.460, 122.430],
  ["M9", 135.460, 127.430],
  ["M9", 130.060, 112.430],
  ["M9", 130.060, 117.430],
  ["M9", 130.060, 122.430],
  ["M9", 130.060, 127.430],
  ["M9", 124.660, 112.430],
  ["M9", 124.660, 117.430],
  ["M9", 124.660, 122.430],
  ["M9", 124.660, 127.430],
]
VSS = [
  ["M9", 89.560, 12.430],
  ["M9", 89.560, 17.430],
  ["M9", 89.560, 22.430],
  ["M9", 89.560, 27.430],
  ["M9", 84.160, 12.430],
  ["M9", 84.160, 17.430],
  ["M9", 84.160, 22.430],
  ["M9", 84.160, 27.430],
  ["M9", 78.760, 12.430],
  ["M9", 78.760, 17.430],
  ["M9", 78.760, 22.430],
  ["M9", 78.760, 27.430],
  ["M9", 73.360, 12.430],
  ["M9", 73.360, 17.430],
  ["M9", 73.360, 22.430],
  ["M9", 73.360, 27.430],
  ["M9", 186.760, 12.430],
  ["M9", 186.760, 17.430],
  ["M9", 186.760, 22.430],
  ["M9", 186.760, 27.430],
  ["M9", 181.360, 12.430],
  ["M9", 181.360, 17.430],
  ["M9", 181.360, 22.430],
  ["M9", 181.360, 27.430],
  ["M9", 175.960, 12.430],
  ["M9", 175.960, 17.430],
  ["M9", 175.960, 22.430],
  ["M9", 175.960, 27.430],
  ["M9", 170.560, 12.430],
  ["M9", 170.560, 17.430],
  ["M9", 170.560, 22.430],
  ["M9", 170.560, 27.430],
  ["M9", 35.560, 62.430],
  ["M9", 35.560, 67.430],
  ["M9", 35.560, 72.430],
  ["M9", 35.560, 77.430],
  ["M9", 30.160, 62.430],
  ["M9", 30.160, 67.430],
  ["M9", 30.160, 72.430],
  ["M9", 30.160, 77.430],
  ["M9", 24.760, 62.430],
  ["M9", 24.760, 67.430],
  ["M9", 24.760, 72.430],
  ["M9", 24.760, 77.430],
  ["M9", 138.160, 62.430],
  ["M9", 138.160, 67.430],
  ["M9", 138.160, 72.430],
  ["M9", 138.160, 77.430],
  ["M9", 132.760, 62.430],
  ["M9", 132.760, 67.430],
  ["M9", 132.760, 72.430],
  ["M9", 132.760, 77.430],
  ["M9", 127.360, 62.430],
  ["M9", 127.360, 67.430],
  ["M9", 127.360, 72.430],
  ["M9", 127.360, 77.430],
  ["M9", 121.960, 62.430],
  ["M9", 121.960, 67.430],
  ["M9", 121.960, 72.430],
  ["M9", 121.960, 77.430],
  ["M9", 89.560, 112.430],
  ["M9", 89.560, 117.430],
  ["M9", 89.560, 122.430],
  ["M9", 89.560, 127.430],
  ["M9", 84.160, 112.430],
  ["M9", 84.160, 117.430],
  ["M9", 84.160, 122.430],
  ["M9", 84.160, 127.430],
  ["M9", 78.760, 112.430],
  ["M9", 78.760, 117.430],
  ["M9", 78.760, 122.430],
  ["M9", 78.760, 127.430],
  ["M9", 73.360, 112.430],
  ["M9", 73.360, 117.430],
  ["M9", 73.360, 122.430],
  ["M9", 73.360, 127.430],
  ["M9", 186.760, 112.430],
  ["M9", 186.760, 117.430],
  ["M9", 186.760, 122.430],
  ["M9", 186.760, 127.430],
  ["M9", 181.360, 112.430],
  ["M9", 181.360, 117.430],
  ["M9", 181.360, 122.430],
  ["M9", 181.360, 127.430],
  ["M9", 175.960, 112.430],
  ["M9", 175.960, 117.430],
  ["M9", 175.960, 122.430],
  ["M9", 175.960, 127.430],
  ["M9", 170.560, 112.430],
  ["M9", 170.560, 117.430],
  ["M9", 170.560, 122.430],
  ["M9", 170.560, 127.430],
]
