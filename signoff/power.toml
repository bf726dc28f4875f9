# Supply feed points on the M7 straps at a 40 um pitch, where the bumps land
# Written by flow/power_feeds.py from tbm_floorplan.def

[power]
sources.VDD = [
  ["M7", 4.860, 3.315],
  ["M7", 4.860, 43.315],
  ["M7", 4.860, 83.315],
  ["M7", 4.860, 123.315],
  ["M7", 45.360, 3.315],
  ["M7", 45.360, 43.315],
  ["M7", 45.360, 83.315],
  ["M7", 45.360, 123.315],
  ["M7", 85.860, 3.315],
  ["M7", 85.860, 43.315],
  ["M7", 85.860, 83.315],
  ["M7", 85.860, 123.315],
  ["M7", 126.360, 3.315],
  ["M7", 126.360, 43.315],
  ["M7", 126.360, 83.315],
  ["M7", 126.360, 123.315],
  ["M7", 166.860, 3.315],
  ["M7", 166.860, 43.315],
  ["M7", 166.860, 83.315],
  ["M7", 166.860, 123.315],
  ["M7", 207.360, 3.315],
  ["M7", 207.360, 43.315],
  ["M7", 207.360, 83.315],
  ["M7", 207.360, 123.315],
  ["M7", 239.760, 3.315],
  ["M7", 239.760, 43.315],
  ["M7", 239.760, 83.315],
  ["M7", 239.760, 123.315],
]
sources.VSS = [
  ["M7", 8.910, 3.315],
  ["M7", 8.910, 43.315],
  ["M7", 8.910, 83.315],
  ["M7", 8.910, 123.315],
  ["M7", 41.310, 3.315],
  ["M7", 41.310, 43.315],
  ["M7", 41.310, 83.315],
  ["M7", 41.310, 123.315],
  ["M7", 81.810, 3.315],
  ["M7", 81.810, 43.315],
  ["M7", 81.810, 83.315],
  ["M7", 81.810, 123.315],
  ["M7", 122.310, 3.315],
  ["M7", 122.310, 43.315],
  ["M7", 122.310, 83.315],
  ["M7", 122.310, 123.315],
  ["M7", 162.810, 3.315],
  ["M7", 162.810, 43.315],
  ["M7", 162.810, 83.315],
  ["M7", 162.810, 123.315],
  ["M7", 203.310, 3.315],
  ["M7", 203.310, 43.315],
  ["M7", 203.310, 83.315],
  ["M7", 203.310, 123.315],
  ["M7", 243.810, 3.315],
  ["M7", 243.810, 43.315],
  ["M7", 243.810, 83.315],
  ["M7", 243.810, 123.315],
]
