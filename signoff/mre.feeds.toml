# Feed points of mre's outline, which both revisions of mre and the 1 GHz
# grade share. Each of their configurations includes this file.

[power]
# The chip's bump map is not fixed yet. We take a flip-chip array of 16 um
# pads at a 43.2 um pitch in both directions, centred on every second pair of
# M9 straps from the west edge and 10.8 um from the south edge, with VDD and
# VSS alternating in a checkerboard. Each pad lands on its own rail's strap,
# which it meets at three points across its width. The points follow the M9
# strap pitch of 21.6 um, so they must move with the grid.
sources.VDD = [
  ["M9", 9.76, 4.8], ["M9", 9.76, 10.8], ["M9", 9.76, 16.8],
  ["M9", 9.76, 91.2], ["M9", 9.76, 97.2], ["M9", 9.76, 103.2],
  ["M9", 9.76, 177.6], ["M9", 9.76, 183.6], ["M9", 9.76, 189.6],
  ["M9", 52.96, 48.0], ["M9", 52.96, 54.0], ["M9", 52.96, 60.0],
  ["M9", 52.96, 134.4], ["M9", 52.96, 140.4], ["M9", 52.96, 146.4],
  ["M9", 96.16, 4.8], ["M9", 96.16, 10.8], ["M9", 96.16, 16.8],
  ["M9", 96.16, 91.2], ["M9", 96.16, 97.2], ["M9", 96.16, 103.2],
  ["M9", 96.16, 177.6], ["M9", 96.16, 183.6], ["M9", 96.16, 189.6],
  ["M9", 139.36, 48.0], ["M9", 139.36, 54.0], ["M9", 139.36, 60.0],
  ["M9", 139.36, 134.4], ["M9", 139.36, 140.4], ["M9", 139.36, 146.4],
]
sources.VSS = [
  ["M9", 6.16, 48.0], ["M9", 6.16, 54.0], ["M9", 6.16, 60.0],
  ["M9", 6.16, 134.4], ["M9", 6.16, 140.4], ["M9", 6.16, 146.4],
  ["M9", 49.36, 4.8], ["M9", 49.36, 10.8], ["M9", 49.36, 16.8],
  ["M9", 49.36, 91.2], ["M9", 49.36, 97.2], ["M9", 49.36, 103.2],
  ["M9", 49.36, 177.6], ["M9", 49.36, 183.6], ["M9", 49.36, 189.6],
  ["M9", 92.56, 48.0], ["M9", 92.56, 54.0], ["M9", 92.56, 60.0],
  ["M9", 92.56, 134.4], ["M9", 92.56, 140.4], ["M9", 92.56, 146.4],
  ["M9", 135.76, 4.8], ["M9", 135.76, 10.8], ["M9", 135.76, 16.8],
  ["M9", 135.76, 91.2], ["M9", 135.76, 97.2], ["M9", 135.76, 103.2],
  ["M9", 135.76, 177.6], ["M9", 135.76, 183.6], ["M9", 135.76, 189.6],
]
