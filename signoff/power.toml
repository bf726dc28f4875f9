# Supply feed points on the M7 straps at a 40 um pitch, where the bumps land
# Written by flow/power_feeds.py from tbm_floorplan.def

[power]
sources.VDD = [
  ["M7", 13.716, 16.275],
  ["M7", 13.716, 56.275],
  ["M7", 13.716, 96.275],
  ["M7", 13.716, 136.275],
  ["M7", 54.216, 16.275],
  ["M7", 54.216, 56.275],
  ["M7", 54.216, 96.275],
  ["M7", 54.216, 136.275],
  ["M7", 86.616, 16.275],
  ["M7", 86.616, 56.275],
  ["M7", 86.616, 96.275],
  ["M7", 86.616, 136.275],
  ["M7", 127.116, 16.275],
  ["M7", 127.116, 56.275],
  ["M7", 127.116, 96.275],
  ["M7", 127.116, 136.275],
  ["M7", 167.616, 16.275],
  ["M7", 167.616, 56.275],
  ["M7", 167.616, 96.275],
  ["M7", 167.616, 136.275],
  ["M7", 208.116, 16.275],
  ["M7", 208.116, 56.275],
  ["M7", 208.116, 96.275],
  ["M7", 208.116, 136.275],
  ["M7", 248.616, 16.275],
  ["M7", 248.616, 56.275],
  ["M7", 248.616, 96.275],
  ["M7", 248.616, 136.275],
  ["M7", 289.116, 16.275],
  ["M7", 289.116, 56.275],
  ["M7", 289.116, 96.275],
  ["M7", 289.116, 136.275],
]
sources.VSS = [
  ["M7", 9.666, 16.275],
  ["M7", 9.666, 56.275],
  ["M7", 9.666, 96.275],
  ["M7", 9.666, 136.275],
  ["M7", 50.166, 16.275],
  ["M7", 50.166, 56.275],
  ["M7", 50.166, 96.275],
  ["M7", 50.166, 136.275],
  ["M7", 90.666, 16.275],
  ["M7", 90.666, 56.275],
  ["M7", 90.666, 96.275],
  ["M7", 90.666, 136.275],
  ["M7", 131.166, 16.275],
  ["M7", 131.166, 56.275],
  ["M7", 131.166, 96.275],
  ["M7", 131.166, 136.275],
  ["M7", 171.666, 16.275],
  ["M7", 171.666, 56.275],
  ["M7", 171.666, 96.275],
  ["M7", 171.666, 136.275],
  ["M7", 212.166, 16.275],
  ["M7", 212.166, 56.275],
  ["M7", 212.166, 96.275],
  ["M7", 212.166, 136.275],
  ["M7", 252.666, 16.275],
  ["M7", 252.666, 56.275],
  ["M7", 252.666, 96.275],
  ["M7", 252.666, 136.275],
  ["M7", 293.166, 16.275],
  ["M7", 293.166, 56.275],
  ["M7", 293.166, 96.275],
  ["M7", 293.166, 136.275],
]
