# Feed points of the compact derivative, which its base and its metal-only
# revision share

# The same assumed bump array as mre's, 16 um pads at a 43.2 um pitch in
# both directions with VDD and VSS in a checkerboard, cut to the smaller die:
# three columns centred on every fourth pair of M9 straps (10.8 um pitch),
# the middle one 3.1 um east of the die's centre, and four rows from 25.2 um.
# Each pad meets its own rail's strap at three points across its width.
[power]
sources.VDD = [
  ["M9", 31.36, 19.2], ["M9", 31.36, 25.2], ["M9", 31.36, 31.2],
  ["M9", 117.76, 19.2], ["M9", 117.76, 25.2], ["M9", 117.76, 31.2],
  ["M9", 74.56, 62.4], ["M9", 74.56, 68.4], ["M9", 74.56, 74.4],
  ["M9", 31.36, 105.6], ["M9", 31.36, 111.6], ["M9", 31.36, 117.6],
  ["M9", 117.76, 105.6], ["M9", 117.76, 111.6], ["M9", 117.76, 117.6],
  ["M9", 74.56, 148.8], ["M9", 74.56, 154.8], ["M9", 74.56, 160.8],
]
sources.VSS = [
  ["M9", 70.96, 19.2], ["M9", 70.96, 25.2], ["M9", 70.96, 31.2],
  ["M9", 27.76, 62.4], ["M9", 27.76, 68.4], ["M9", 27.76, 74.4],
  ["M9", 114.16, 62.4], ["M9", 114.16, 68.4], ["M9", 114.16, 74.4],
  ["M9", 70.96, 105.6], ["M9", 70.96, 111.6], ["M9", 70.96, 117.6],
  ["M9", 27.76, 148.8], ["M9", 27.76, 154.8], ["M9", 27.76, 160.8],
  ["M9", 114.16, 148.8], ["M9", 114.16, 154.8], ["M9", 114.16, 160.8],
]
