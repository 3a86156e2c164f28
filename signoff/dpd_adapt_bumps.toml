# The block's supply bumps, for both revisions.

# BUMPS
# The chip's bump array has one VDD and one VSS bump every 50 um in each
# direction and meets every copy of the block at the same offset: VDD bumps
# at (8.16 + 50i, 5 + 50j) um and VSS bumps at (33.16 + 50i, 30 + 50j) um
# from the block's origin. The M9 straps repeat every 10 um, so each bump
# lands on the center line of a strap of its own net, and feeds it there.
[power]
sources.VDD = [
  ["M9", 8.16, 5.0], ["M9", 58.16, 5.0], ["M9", 108.16, 5.0], ["M9", 158.16, 5.0], ["M9", 208.16, 5.0], ["M9", 258.16, 5.0],
  ["M9", 8.16, 55.0], ["M9", 58.16, 55.0], ["M9", 108.16, 55.0], ["M9", 158.16, 55.0], ["M9", 208.16, 55.0], ["M9", 258.16, 55.0],
  ["M9", 8.16, 105.0], ["M9", 58.16, 105.0], ["M9", 108.16, 105.0], ["M9", 158.16, 105.0], ["M9", 208.16, 105.0], ["M9", 258.16, 105.0],
  ["M9", 8.16, 155.0], ["M9", 58.16, 155.0], ["M9", 108.16, 155.0], ["M9", 158.16, 155.0], ["M9", 208.16, 155.0], ["M9", 258.16, 155.0],
]
sources.VSS = [
  ["M9", 33.16, 30.0], ["M9", 83.16, 30.0], ["M9", 133.16, 30.0], ["M9", 183.16, 30.0], ["M9", 233.16, 30.0],
  ["M9", 33.16, 80.0], ["M9", 83.16, 80.0], ["M9", 133.16, 80.0], ["M9", 183.16, 80.0], ["M9", 233.16, 80.0],
  ["M9", 33.16, 130.0], ["M9", 83.16, 130.0], ["M9", 133.16, 130.0], ["M9", 183.16, 130.0], ["M9", 233.16, 130.0],
  ["M9", 33.16, 180.0], ["M9", 83.16, 180.0], ["M9", 133.16, 180.0], ["M9", 183.16, 180.0], ["M9", 233.16, 180.0],
]
