# The derivative's supply bumps, for both revisions.

# BUMPS
# The chip's bump array is the block's: one VDD and one VSS bump every 50 um
# in each direction, VDD bumps at (8.16 + 50i, 5 + 50j) um and VSS bumps at
# (33.16 + 50i, 30 + 50j) um from the block's origin. The grid has the
# block's pitch and offsets, so each bump lands on the center line of an M9
# strap of its own net. The derivative's die (299.16 x 200.88 um) holds
# 24 bumps of each net.
[power]
sources.VDD = [
  ["M9", 8.16, 5.0], ["M9", 58.16, 5.0], ["M9", 108.16, 5.0], ["M9", 158.16, 5.0], ["M9", 208.16, 5.0], ["M9", 258.16, 5.0],
  ["M9", 8.16, 55.0], ["M9", 58.16, 55.0], ["M9", 108.16, 55.0], ["M9", 158.16, 55.0], ["M9", 208.16, 55.0], ["M9", 258.16, 55.0],
  ["M9", 8.16, 105.0], ["M9", 58.16, 105.0], ["M9", 108.16, 105.0], ["M9", 158.16, 105.0], ["M9", 208.16, 105.0], ["M9", 258.16, 105.0],
  ["M9", 8.16, 155.0], ["M9", 58.16, 155.0], ["M9", 108.16, 155.0], ["M9", 158.16, 155.0], ["M9", 208.16, 155.0], ["M9", 258.16, 155.0],
]
sources.VSS = [
  ["M9", 33.16, 30.0], ["M9", 83.16, 30.0], ["M9", 133.16, 30.0], ["M9", 183.16, 30.0], ["M9", 233.16, 30.0], ["M9", 283.16, 30.0],
  ["M9", 33.16, 80.0], ["M9", 83.16, 80.0], ["M9", 133.16, 80.0], ["M9", 183.16, 80.0], ["M9", 233.16, 80.0], ["M9", 283.16, 80.0],
  ["M9", 33.16, 130.0], ["M9", 83.16, 130.0], ["M9", 133.16, 130.0], ["M9", 183.16, 130.0], ["M9", 233.16, 130.0], ["M9", 283.16, 130.0],
  ["M9", 33.16, 180.0], ["M9", 83.16, 180.0], ["M9", 133.16, 180.0], ["M9", 183.16, 180.0], ["M9", 233.16, 180.0], ["M9", 283.16, 180.0],
]
