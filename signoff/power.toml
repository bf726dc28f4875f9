# Supply feed points on the M7 straps at a 40 um pitch, where the bumps land
# Written by flow/power_feeds.py from tbm_floorplan.def

[power]
sources.VDD = [
  ["M7", 12.960, 16.410],
  ["M7", 12.960, 56.410],
  ["M7", 12.960, 96.410],
  ["M7", 12.960, 136.410],
  ["M7", 53.460, 16.410],
  ["M7", 53.460, 56.410],
  ["M7", 53.460, 96.410],
  ["M7", 53.460, 136.410],
  ["M7", 93.960, 16.410],
  ["M7", 93.960, 56.410],
  ["M7", 93.960, 96.410],
  ["M7", 93.960, 136.410],
  ["M7", 134.460, 16.410],
  ["M7", 134.460, 56.410],
  ["M7", 134.460, 96.410],
  ["M7", 134.460, 136.410],
  ["M7", 166.860, 16.410],
  ["M7", 166.860, 56.410],
  ["M7", 166.860, 96.410],
  ["M7", 166.860, 136.410],
  ["M7", 207.360, 16.410],
  ["M7", 207.360, 56.410],
  ["M7", 207.360, 96.410],
  ["M7", 207.360, 136.410],
  ["M7", 247.860, 16.410],
  ["M7", 247.860, 56.410],
  ["M7", 247.860, 96.410],
  ["M7", 247.860, 136.410],
  ["M7", 288.360, 16.410],
  ["M7", 288.360, 56.410],
  ["M7", 288.360, 96.410],
  ["M7", 288.360, 136.410],
]
sources.VSS = [
  ["M7", 8.910, 16.410],
  ["M7", 8.910, 56.410],
  ["M7", 8.910, 96.410],
  ["M7", 8.910, 136.410],
  ["M7", 49.410, 16.410],
  ["M7", 49.410, 56.410],
  ["M7", 49.410, 96.410],
  ["M7", 49.410, 136.410],
  ["M7", 89.910, 16.410],
  ["M7", 89.910, 56.410],
  ["M7", 89.910, 96.410],
  ["M7", 89.910, 136.410],
  ["M7", 130.410, 16.410],
  ["M7", 130.410, 56.410],
  ["M7", 130.410, 96.410],
  ["M7", 130.410, 136.410],
  ["M7", 170.910, 16.410],
  ["M7", 170.910, 56.410],
  ["M7", 170.910, 96.410],
  ["M7", 170.910, 136.410],
  ["M7", 211.410, 16.410],
  ["M7", 211.410, 56.410],
  ["M7", 211.410, 96.410],
  ["M7", 211.410, 136.410],
  ["M7", 251.910, 16.410],
  ["M7", 251.910, 56.410],
  ["M7", 251.910, 96.410],
  ["M7", 251.910, 136.410],
  ["M7", 292.410, 16.410],
  ["M7", 292.410, 56.410],
  ["M7", 292.410, 96.410],
  ["M7", 292.410, 136.410],
]
