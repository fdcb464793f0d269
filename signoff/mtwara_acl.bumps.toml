# Written by scripts/gen_bump_sources.tcl from the top's power grid.
# ==============================================================================
# mtwara_acl.bumps.toml : bump feed points of the top's supplies
# ==============================================================================

[power]

# 110 pads of 16.0 um on a 40.0 um grid
sources.VDD = [
  ["M9", 27.000, 27.230],
  ["M9", 27.000, 32.230],
  ["M9", 27.000, 37.230],
  ["M9", 17.000, 27.230],
  ["M9", 17.000, 32.230],
  ["M9", 17.000, 37.230],
  ["M9", 27.000, 67.230],
  ["M9", 27.000, 72.230],
  ["M9", 27.000, 77.230],
  ["M9", 17.000, 67.230],
  ["M9", 17.000, 72.230],
  ["M9", 17.000, 77.230],
  ["M9", 27.000, 107.230],
  ["M9", 27.000, 112.230],
  ["M9", 27.000, 117.230],
  ["M9", 17.000, 107.230],
  ["M9", 17.000, 112.230],
  ["M9", 17.000, 117.230],
  ["M9", 27.000, 147.230],
  ["M9", 27.000, 152.230],
  ["M9", 27.000, 157.230],
  ["M9", 17.000, 147.230],
  ["M9", 17.000, 152.230],
  ["M9", 17.000, 157.230],
  ["M9", 27.000, 187.230],
  ["M9", 27.000, 192.230],
  ["M9", 27.000, 197.230],
  ["M9", 17.000, 187.230],
  ["M9", 17.000, 192.230],
  ["M9", 17.000, 197.230],
  ["M9", 27.000, 227.230],
  ["M9", 27.000, 232.230],
  ["M9", 27.000, 237.230],
  ["M9", 17.000, 227.230],
  ["M9", 17.000, 232.230],
  ["M9", 17.000, 237.230],
  ["M9", 27.000, 267.230],
  ["M9", 27.000, 272.230],
  ["M9", 27.000, 277.230],
  ["M9", 17.000, 267.230],
  ["M9", 17.000, 272.230],
  ["M9", 17.000, 277.230],
  ["M9", 27.000, 307.230],
  ["M9", 27.000, 312.230],
  ["M9", 27.000, 317.230],
  ["M9", 17.000, 307.230],
  ["M9", 17.000, 312.230],
  ["M9", 17.000, 317.230],
  ["M9", 27.000, 347.230],
  ["M9", 27.000, 352.230],
  ["M9", 27.000, 357.230],
  ["M9", 17.000, 347.230],
  ["M9", 17.000, 352.230],
  ["M9", 17.000, 357.230],
  ["M9", 27.000, 387.230],
  ["M9", 27.000, 392.230],
  ["M9", 27.000, 397.230],
  ["M9", 17.000, 387.230],
  ["M9", 17.000, 392.230],
  ["M9", 17.000, 397.230],
  ["M9", 67.000, 27.230],
  ["M9", 67.000, 32.230],
  ["M9", 67.000, 37.230],
  ["M9", 57.000, 27.230],
  ["M9", 57.000, 32.230],
  ["M9", 57.000, 37.230],
  ["M9", 67.000, 67.230],
  ["M9", 67.000, 72.230],
  ["M9", 67.000, 77.230],
  ["M9", 57.000, 67.230],
  ["M9", 57.000, 72.230],
  ["M9", 57.000, 77.230],
  ["M9", 67.000, 107.230],
  ["M9", 67.000, 112.230],
  ["M9", 67.000, 117.230],
  ["M9", 57.000, 107.230],
  ["M9", 57.000, 112.230],
  ["M9", 57.000, 117.230],
  ["M9", 67.000, 147.230],
  ["M9", 67.000, 152.230],
  ["M9", 67.000, 157.230],
  ["M9", 57.000, 147.230],
  ["M9", 57.000, 152.230],
  ["M9", 57.000, 157.230],
  ["M9", 67.000, 187.230],
  ["M9", 67.000, 192.230],
  ["M9", 67.000, 197.230],
  ["M9", 57.000, 187.230],
  ["M9", 57.000, 192.230],
  ["M9", 57.000, 197.230],
  ["M9", 67.000, 227.230],
  ["M9", 67.000, 232.230],
  ["M9", 67.000, 237.230],
  ["M9", 57.000, 227.230],
  ["M9", 57.000, 232.230],
  ["M9", 57.000, 237.230],
  ["M9", 67.000, 267.230],
  ["M9", 67.000, 272.230],
  ["M9", 67.000, 277.230],
  ["M9", 57.000, 267.230],
  ["M9", 57.000, 272.230],
  ["M9", 57.000, 277.230],
  ["M9", 67.000, 307.230],
  ["M9", 67.000, 312.230],
  ["M9", 67.000, 317.230],
  ["M9", 57.000, 307.230],
  ["M9", 57.000, 312.230],
  ["M9", 57.000, 317.230],
  ["M9", 67.000, 347.230],
  ["M9", 67.000, 352.230],
  ["M9", 67.000, 357.230],
  ["M9", 57.000, 347.230],
  ["M9", 57.000, 352.230],
  ["M9", 57.000, 357.230],
  ["M9", 67.000, 387.230],
  ["M9", 67.000, 392.230],
  ["M9", 67.000, 397.230],
  ["M9", 57.000, 387.230],
  ["M9", 57.000, 392.230],
  ["M9", 57.000, 397.230],
  ["M9", 107.000, 27.230],
  ["M9", 107.000, 32.230],
  ["M9", 107.000, 37.230],
  ["M9", 97.000, 27.230],
  ["M9", 97.000, 32.230],
  ["M9", 97.000, 37.230],
  ["M9", 107.000, 67.230],
  ["M9", 107.000, 72.230],
  ["M9", 107.000, 77.230],
  ["M9", 97.000, 67.230],
  ["M9", 97.000, 72.230],
  ["M9", 97.000, 77.230],
  ["M9", 107.000, 107.230],
  ["M9", 107.000, 112.230],
  ["M9", 107.000, 117.230],
  ["M9", 97.000, 107.230],
  ["M9", 97.000, 112.230],
  ["M9", 97.000, 117.230],
  ["M9", 107.000, 147.230],
  ["M9", 107.000, 152.230],
  ["M9", 107.000, 157.230],
  ["M9", 97.000, 147.230],
  ["M9", 97.000, 152.230],
  ["M9", 97.000, 157.230],
  ["M9", 107.000, 187.230],
  ["M9", 107.000, 192.230],
  ["M9", 107.000, 197.230],
  ["M9", 97.000, 187.230],
  ["M9", 97.000, 192.230],
  ["M9", 97.000, 197.230],
  ["M9", 107.000, 227.230],
  ["M9", 107.000, 232.230],
  ["M9", 107.000, 237.230],
  ["M9", 97.000, 227.230],
  ["M9", 97.000, 232.230],
  ["M9", 97.000, 237.230],
  ["M9", 107.000, 267.230],
  ["M9", 107.000, 272.230],
  ["M9", 107.000, 277.230],
  ["M9", 97.000, 267.230],
  ["M9", 97.000, 272.230],
  ["M9", 97.000, 277.230],
  ["M9", 107.000, 307.230],
  ["M9", 107.000, 312.230],
  ["M9", 107.000, 317.230],
  ["M9", 97.000, 307.230],
  ["M9", 97.000, 312.230],
  ["M9", 97.000, 317.230],
  ["M9", 107.000, 347.230],
  ["M9", 107.000, 352.230],
  ["M9", 107.000, 357.230],
  ["M9", 97.000, 347.230],
  ["M9", 97.000, 352.230],
  ["M9", 97.000, 357.230],
  ["M9", 107.000, 387.230],
  ["M9", 107.000, 392.230],
  ["M9", 107.000, 397.230],
  ["M9", 97.000, 387.230],
  ["M9", 97.000, 392.230],
  ["M9", 97.000, 397.230],
  ["M9", 147.000, 27.230],
  ["M9", 147.000, 32.230],
  ["M9", 147.000, 37.230],
  ["M9", 137.000, 27.230],
  ["M9", 137.000, 32.230],
  ["M9", 137.000, 37.230],
  ["M9", 147.000, 67.230],
  ["M9", 147.000, 72.230],
  ["M9", 147.000, 77.230],
  ["M9", 137.000, 67.230],
  ["M9", 137.000, 72.230],
  ["M9", 137.000, 77.230],
  ["M9", 147.000, 107.230],
  ["M9", 147.000, 112.230],
  ["M9", 147.000, 117.230],
  ["M9", 137.000, 107.230],
  ["M9", 137.000, 112.230],
  ["M9", 137.000, 117.230],
  ["M9", 147.000, 147.230],
  ["M9", 147.000, 152.230],
  ["M9", 147.000, 157.230],
  ["M9", 137.000, 147.230],
  ["M9", 137.000, 152.230],
  ["M9", 137.000, 157.230],
  ["M9", 147.000, 187.230],
  ["M9", 147.000, 192.230],
  ["M9", 147.000, 197.230],
  ["M9", 137.000, 187.230],
  ["M9", 137.000, 192.230],
  ["M9", 137.000, 197.230],
  ["M9", 147.000, 227.230],
  ["M9", 147.000, 232.230],
  ["M9", 147.000, 237.230],
  ["M9", 137.000, 227.230],
  ["M9", 137.000, 232.230],
  ["M9", 137.000, 237.230],
  ["M9", 147.000, 267.230],
  ["M9", 147.000, 272.230],
  ["M9", 147.000, 277.230],
  ["M9", 137.000, 267.230],
  ["M9", 137.000, 272.230],
  ["M9", 137.000, 277.230],
  ["M9", 147.000, 307.230],
  ["M9", 147.000, 312.230],
  ["M9", 147.000, 317.230],
  ["M9", 137.000, 307.230],
  ["M9", 137.000, 312.230],
  ["M9", 137.000, 317.230],
  ["M9", 147.000, 347.230],
  ["M9", 147.000, 352.230],
  ["M9", 147.000, 357.230],
  ["M9", 137.000, 347.230],
  ["M9", 137.000, 352.230],
  ["M9", 137.000, 357.230],
  ["M9", 147.000, 387.230],
  ["M9", 147.000, 392.230],
  ["M9", 147.000, 397.230],
  ["M9", 137.000, 387.230],
  ["M9", 137.000, 392.230],
  ["M9", 137.000, 397.230],
  ["M9", 187.000, 27.230],
  ["M9", 187.000, 32.230],
  ["M9", 187.000, 37.230],
  ["M9", 177.000, 27.230],
  ["M9", 177.000, 32.230],
  ["M9", 177.000, 37.230],
  ["M9", 187.000, 67.230],
  ["M9", 187.000, 72.230],
  ["M9", 187.000, 77.230],
  ["M9", 177.000, 67.230],
  ["M9", 177.000, 72.230],
  ["M9", 177.000, 77.230],
  ["M9", 187.000, 107.230],
  ["M9", 187.000, 112.230],
  ["M9", 187.000, 117.230],
  ["M9", 177.000, 107.230],
  ["M9", 177.000, 112.230],
  ["M9", 177.000, 117.230],
  ["M9", 187.000, 147.230],
  ["M9", 187.000, 152.230],
  ["M9", 187.000, 157.230],
  ["M9", 177.000, 147.230],
  ["M9", 177.000, 152.230],
  ["M9", 177.000, 157.230],
  ["M9", 187.000, 187.230],
  ["M9", 187.000, 192.230],
  ["M9", 187.000, 197.230],
  ["M9", 177.000, 187.230],
  ["M9", 177.000, 192.230],
  ["M9", 177.000, 197.230],
  ["M9", 187.000, 227.230],
  ["M9", 187.000, 232.230],
  ["M9", 187.000, 237.230],
  ["M9", 177.000, 227.230],
  ["M9", 177.000, 232.230],
  ["M9", 177.000, 237.230],
  ["M9", 187.000, 267.230],
  ["M9", 187.000, 272.230],
  ["M9", 187.000, 277.230],
  ["M9", 177.000, 267.230],
  ["M9", 177.000, 272.230],
  ["M9", 177.000, 277.230],
  ["M9", 187.000, 307.230],
  ["M9", 187.000, 312.230],
  ["M9", 187.000, 317.230],
  ["M9", 177.000, 307.230],
  ["M9", 177.000, 312.230],
  ["M9", 177.000, 317.230],
  ["M9", 187.000, 347.230],
  ["M9", 187.000, 352.230],
  ["M9", 187.000, 357.230],
  ["M9", 177.000, 347.230],
  ["M9", 177.000, 352.230],
  ["M9", 177.000, 357.230],
  ["M9", 187.000, 387.230],
  ["M9", 187.000, 392.230],
  ["M9", 187.000, 397.230],
  ["M9", 177.000, 387.230],
  ["M9", 177.000, 392.230],
  ["M9", 177.000, 397.230],
  ["M9", 227.000, 27.230],
  ["M9", 227.000, 32.230],
  ["M9", 227.000, 37.230],
  ["M9", 217.000, 27.230],
  ["M9", 217.000, 32.230],
  ["M9", 217.000, 37.230],
  ["M9", 227.000, 67.230],
  ["M9", 227.000, 72.230],
  ["M9", 227.000, 77.230],
  ["M9", 217.000, 67.230],
  ["M9", 217.000, 72.230],
  ["M9", 217.000, 77.230],
  ["M9", 227.000, 107.230],
  ["M9", 227.000, 112.230],
  ["M9", 227.000, 117.230],
  ["M9", 217.000, 107.230],
  ["M9", 217.000, 112.230],
  ["M9", 217.000, 117.230],
  ["M9", 227.000, 147.230],
  ["M9", 227.000, 152.230],
  ["M9", 227.000, 157.230],
  ["M9", 217.000, 147.230],
  ["M9", 217.000, 152.230],
  ["M9", 217.000, 157.230],
  ["M9", 227.000, 187.230],
  ["M9", 227.000, 192.230],
  ["M9", 227.000, 197.230],
  ["M9", 217.000, 187.230],
  ["M9", 217.000, 192.230],
  ["M9", 217.000, 197.230],
  ["M9", 227.000, 227.230],
  ["M9", 227.000, 232.230],
  ["M9", 227.000, 237.230],
  ["M9", 217.000, 227.230],
  ["M9", 217.000, 232.230],
  ["M9", 217.000, 237.230],
  ["M9", 227.000, 267.230],
  ["M9", 227.000, 272.230],
  ["M9", 227.000, 277.230],
  ["M9", 217.000, 267.230],
  ["M9", 217.000, 272.230],
  ["M9", 217.000, 277.230],
  ["M9", 227.000, 307.230],
  ["M9", 227.000, 312.230],
  ["M9", 227.000, 317.230],
  ["M9", 217.000, 307.230],
  ["M9", 217.000, 312.230],
  ["M9", 217.000, 317.230],
  ["M9", 227.000, 347.230],
  ["M9", 227.000, 352.230],
  ["M9", 227.000, 357.230],
  ["M9", 217.000, 347.230],
  ["M9", 217.000, 352.230],
  ["M9", 217.000, 357.230],
  ["M9", 227.000, 387.230],
  ["M9", 227.000, 392.230],
  ["M9", 227.000, 397.230],
  ["M9", 217.000, 387.230],
  ["M9", 217.000, 392.230],
  ["M9", 217.000, 397.230],
  ["M9", 267.000, 27.230],
  ["M9", 267.000, 32.230],
  ["M9", 267.000, 37.230],
  ["M9", 257.000, 27.230],
  ["M9", 257.000, 32.230],
  ["M9", 257.000, 37.230],
  ["M9", 267.000, 67.230],
  ["M9", 267.000, 72.230],
  ["M9", 267.000, 77.230],
  ["M9", 257.000, 67.230],
  ["M9", 257.000, 72.230],
  ["M9", 257.000, 77.230],
  ["M9", 267.000, 107.230],
  ["M9", 267.000, 112.230],
  ["M9", 267.000, 117.230],
  ["M9", 257.000, 107.230],
  ["M9", 257.000, 112.230],
  ["M9", 257.000, 117.230],
  ["M9", 267.000, 147.230],
  ["M9", 267.000, 152.230],
  ["M9", 267.000, 157.230],
  ["M9", 257.000, 147.230],
  ["M9", 257.000, 152.230],
  ["M9", 257.000, 157.230],
  ["M9", 267.000, 187.230],
  ["M9", 267.000, 192.230],
  ["M9", 267.000, 197.230],
  ["M9", 257.000, 187.230],
  ["M9", 257.000, 192.230],
  ["M9", 257.000, 197.230],
  ["M9", 267.000, 227.230],
  ["M9", 267.000, 232.230],
  ["M9", 267.000, 237.230],
  ["M9", 257.000, 227.230],
  ["M9", 257.000, 232.230],
  ["M9", 257.000, 237.230],
  ["M9", 267.000, 267.230],
  ["M9", 267.000, 272.230],
  ["M9", 267.000, 277.230],
  ["M9", 257.000, 267.230],
  ["M9", 257.000, 272.230],
  ["M9", 257.000, 277.230],
  ["M9", 267.000, 307.230],
  ["M9", 267.000, 312.230],
  ["M9", 267.000, 317.230],
  ["M9", 257.000, 307.230],
  ["M9", 257.000, 312.230],
  ["M9", 257.000, 317.230],
  ["M9", 267.000, 347.230],
  ["M9", 267.000, 352.230],
  ["M9", 267.000, 357.230],
  ["M9", 257.000, 347.230],
  ["M9", 257.000, 352.230],
  ["M9", 257.000, 357.230],
  ["M9", 267.000, 387.230],
  ["M9", 267.000, 392.230],
  ["M9", 267.000, 397.230],
  ["M9", 257.000, 387.230],
  ["M9", 257.000, 392.230],
  ["M9", 257.000, 397.230],
  ["M9", 307.000, 27.230],
  ["M9", 307.000, 32.230],
  ["M9", 307.000, 37.230],
  ["M9", 297.000, 27.230],
  ["M9", 297.000, 32.230],
  ["M9", 297.000, 37.230],
  ["M9", 307.000, 67.230],
  ["M9", 307.000, 72.230],
  ["M9", 307.000, 77.230],
  ["M9", 297.000, 67.230],
  ["M9", 297.000, 72.230],
  ["M9", 297.000, 77.230],
  ["M9", 307.000, 107.230],
  ["M9", 307.000, 112.230],
  ["M9", 307.000, 117.230],
  ["M9", 297.000, 107.230],
  ["M9", 297.000, 112.230],
  ["M9", 297.000, 117.230],
  ["M9", 307.000, 147.230],
  ["M9", 307.000, 152.230],
  ["M9", 307.000, 157.230],
  ["M9", 297.000, 147.230],
  ["M9", 297.000, 152.230],
  ["M9", 297.000, 157.230],
  ["M9", 307.000, 187.230],
  ["M9", 307.000, 192.230],
  ["M9", 307.000, 197.230],
  ["M9", 297.000, 187.230],
  ["M9", 297.000, 192.230],
  ["M9", 297.000, 197.230],
  ["M9", 307.000, 227.230],
  ["M9", 307.000, 232.230],
  ["M9", 307.000, 237.230],
  ["M9", 297.000, 227.230],
  ["M9", 297.000, 232.230],
  ["M9", 297.000, 237.230],
  ["M9", 307.000, 267.230],
  ["M9", 307.000, 272.230],
  ["M9", 307.000, 277.230],
  ["M9", 297.000, 267.230],
  ["M9", 297.000, 272.230],
  ["M9", 297.000, 277.230],
  ["M9", 307.000, 307.230],
  ["M9", 307.000, 312.230],
  ["M9", 307.000, 317.230],
  ["M9", 297.000, 307.230],
  ["M9", 297.000, 312.230],
  ["M9", 297.000, 317.230],
  ["M9", 307.000, 347.230],
  ["M9", 307.000, 352.230],
  ["M9", 307.000, 357.230],
  ["M9", 297.000, 347.230],
  ["M9", 297.000, 352.230],
  ["M9", 297.000, 357.230],
  ["M9", 307.000, 387.230],
  ["M9", 307.000, 392.230],
  ["M9", 307.000, 397.230],
  ["M9", 297.000, 387.230],
  ["M9", 297.000, 392.230],
  ["M9", 297.000, 397.230],
  ["M9", 347.000, 27.230],
  ["M9", 347.000, 32.230],
  ["M9", 347.000, 37.230],
  ["M9", 337.000, 27.230],
  ["M9", 337.000, 32.230],
  ["M9", 337.000, 37.230],
  ["M9", 347.000, 67.230],
  ["M9", 347.000, 72.230],
  ["M9", 347.000, 77.230],
  ["M9", 337.000, 67.230],
  ["M9", 337.000, 72.230],
  ["M9", 337.000, 77.230],
  ["M9", 347.000, 107.230],
  ["M9", 347.000, 112.230],
  ["M9", 347.000, 117.230],
  ["M9", 337.000, 107.230],
  ["M9", 337.000, 112.230],
  ["M9", 337.000, 117.230],
  ["M9", 347.000, 147.230],
  ["M9", 347.000, 152.230],
  ["M9", 347.000, 157.230],
  ["M9", 337.000, 147.230],
  ["M9", 337.000, 152.230],
  ["M9", 337.000, 157.230],
  ["M9", 347.000, 187.230],
  ["M9", 347.000, 192.230],
  ["M9", 347.000, 197.230],
  ["M9", 337.000, 187.230],
  ["M9", 337.000, 192.230],
  ["M9", 337.000, 197.230],
  ["M9", 347.000, 227.230],
  ["M9", 347.000, 232.230],
  ["M9", 347.000, 237.230],
  ["M9", 337.000, 227.230],
  ["M9", 337.000, 232.230],
  ["M9", 337.000, 237.230],
  ["M9", 347.000, 267.230],
  ["M9", 347.000, 272.230],
  ["M9", 347.000, 277.230],
  ["M9", 337.000, 267.230],
  ["M9", 337.000, 272.230],
  ["M9", 337.000, 277.230],
  ["M9", 347.000, 307.230],
  ["M9", 347.000, 312.230],
  ["M9", 347.000, 317.230],
  ["M9", 337.000, 307.230],
  ["M9", 337.000, 312.230],
  ["M9", 337.000, 317.230],
  ["M9", 347.000, 347.230],
  ["M9", 347.000, 352.230],
  ["M9", 347.000, 357.230],
  ["M9", 337.000, 347.230],
  ["M9", 337.000, 352.230],
  ["M9", 337.000, 357.230],
  ["M9", 347.000, 387.230],
  ["M9", 347.000, 392.230],
  ["M9", 347.000, 397.230],
  ["M9", 337.000, 387.230],
  ["M9", 337.000, 392.230],
  ["M9", 337.000, 397.230],
  ["M9", 387.000, 27.230],
  ["M9", 387.000, 32.230],
  ["M9", 387.000, 37.230],
  ["M9", 377.000, 27.230],
  ["M9", 377.000, 32.230],
  ["M9", 377.000, 37.230],
  ["M9", 387.000, 67.230],
  ["M9", 387.000, 72.230],
  ["M9", 387.000, 77.230],
  ["M9", 377.000, 67.230],
  ["M9", 377.000, 72.230],
  ["M9", 377.000, 77.230],
  ["M9", 387.000, 107.230],
  ["M9", 387.000, 112.230],
  ["M9", 387.000, 117.230],
  ["M9", 377.000, 107.230],
  ["M9", 377.000, 112.230],
  ["M9", 377.000, 117.230],
  ["M9", 387.000, 147.230],
  ["M9", 387.000, 152.230],
  ["M9", 387.000, 157.230],
  ["M9", 377.000, 147.230],
  ["M9", 377.000, 152.230],
  ["M9", 377.000, 157.230],
  ["M9", 387.000, 187.230],
  ["M9", 387.000, 192.230],
  ["M9", 387.000, 197.230],
  ["M9", 377.000, 187.230],
  ["M9", 377.000, 192.230],
  ["M9", 377.000, 197.230],
  ["M9", 387.000, 227.230],
  ["M9", 387.000, 232.230],
  ["M9", 387.000, 237.230],
  ["M9", 377.000, 227.230],
  ["M9", 377.000, 232.230],
  ["M9", 377.000, 237.230],
  ["M9", 387.000, 267.230],
  ["M9", 387.000, 272.230],
  ["M9", 387.000, 277.230],
  ["M9", 377.000, 267.230],
  ["M9", 377.000, 272.230],
  ["M9", 377.000, 277.230],
  ["M9", 387.000, 307.230],
  ["M9", 387.000, 312.230],
  ["M9", 387.000, 317.230],
  ["M9", 377.000, 307.230],
  ["M9", 377.000, 312.230],
  ["M9", 377.000, 317.230],
  ["M9", 387.000, 347.230],
  ["M9", 387.000, 352.230],
  ["M9", 387.000, 357.230],
  ["M9", 377.000, 347.230],
  ["M9", 377.000, 352.230],
  ["M9", 377.000, 357.230],
  ["M9", 387.000, 387.230],
  ["M9", 387.000, 392.230],
  ["M9", 387.000, 397.230],
  ["M9", 377.000, 387.230],
  ["M9", 377.000, 392.230],
  ["M9", 377.000, 397.230],
  ["M9", 427.000, 27.230],
  ["M9", 427.000, 32.230],
  ["M9", 427.000, 37.230],
  ["M9", 417.000, 27.230],
  ["M9", 417.000, 32.230],
  ["M9", 417.000, 37.230],
  ["M9", 427.000, 67.230],
  ["M9", 427.000, 72.230],
  ["M9", 427.000, 77.230],
  ["M9", 417.000, 67.230],
  ["M9", 417.000, 72.230],
  ["M9", 417.000, 77.230],
  ["M9", 427.000, 107.230],
  ["M9", 427.000, 112.230],
  ["M9", 427.000, 117.230],
  ["M9", 417.000, 107.230],
  ["M9", 417.000, 112.230],
  ["M9", 417.000, 117.230],
  ["M9", 427.000, 147.230],
  ["M9", 427.000, 152.230],
  ["M9", 427.000, 157.230],
  ["M9", 417.000, 147.230],
  ["M9", 417.000, 152.230],
  ["M9", 417.000, 157.230],
  ["M9", 427.000, 187.230],
  ["M9", 427.000, 192.230],
  ["M9", 427.000, 197.230],
  ["M9", 417.000, 187.230],
  ["M9", 417.000, 192.230],
  ["M9", 417.000, 197.230],
  ["M9", 427.000, 227.230],
  ["M9", 427.000, 232.230],
  ["M9", 427.000, 237.230],
  ["M9", 417.000, 227.230],
  ["M9", 417.000, 232.230],
  ["M9", 417.000, 237.230],
  ["M9", 427.000, 267.230],
  ["M9", 427.000, 272.230],
  ["M9", 427.000, 277.230],
  ["M9", 417.000, 267.230],
  ["M9", 417.000, 272.230],
  ["M9", 417.000, 277.230],
  ["M9", 427.000, 307.230],
  ["M9", 427.000, 312.230],
  ["M9", 427.000, 317.230],
  ["M9", 417.000, 307.230],
  ["M9", 417.000, 312.230],
  ["M9", 417.000, 317.230],
  ["M9", 427.000, 347.230],
  ["M9", 427.000, 352.230],
  ["M9", 427.000, 357.230],
  ["M9", 417.000, 347.230],
  ["M9", 417.000, 352.230],
  ["M9", 417.000, 357.230],
  ["M9", 427.000, 387.230],
  ["M9", 427.000, 392.230],
  ["M9", 427.000, 397.230],
  ["M9", 417.000, 387.230],
  ["M9", 417.000, 392.230],
  ["M9", 417.000, 397.230],
]

# 110 pads of 16.0 um on a 40.0 um grid
sources.VSS = [
  ["M9", 42.000, 7.230],
  ["M9", 42.000, 12.230],
  ["M9", 42.000, 17.230],
  ["M9", 32.000, 7.230],
  ["M9", 32.000, 12.230],
  ["M9", 32.000, 17.230],
  ["M9", 42.000, 47.230],
  ["M9", 42.000, 52.230],
  ["M9", 42.000, 57.230],
  ["M9", 32.000, 47.230],
  ["M9", 32.000, 52.230],
  ["M9", 32.000, 57.230],
  ["M9", 42.000, 87.230],
  ["M9", 42.000, 92.230],
  ["M9", 42.000, 97.230],
  ["M9", 32.000, 87.230],
  ["M9", 32.000, 92.230],
  ["M9", 32.000, 97.230],
  ["M9", 42.000, 127.230],
  ["M9", 42.000, 132.230],
  ["M9", 42.000, 137.230],
  ["M9", 32.000, 127.230],
  ["M9", 32.000, 132.230],
  ["M9", 32.000, 137.230],
  ["M9", 42.000, 167.230],
  ["M9", 42.000, 172.230],
  ["M9", 42.000, 177.230],
  ["M9", 32.000, 167.230],
  ["M9", 32.000, 172.230],
  ["M9", 32.000, 177.230],
  ["M9", 42.000, 207.230],
  ["M9", 42.000, 212.230],
  ["M9", 42.000, 217.230],
  ["M9", 32.000, 207.230],
  ["M9", 32.000, 212.230],
  ["M9", 32.000, 217.230],
  ["M9", 42.000, 247.230],
  ["M9", 42.000, 252.230],
  ["M9", 42.000, 257.230],
  ["M9", 32.000, 247.230],
  ["M9", 32.000, 252.230],
  ["M9", 32.000, 257.230],
  ["M9", 42.000, 287.230],
  ["M9", 42.000, 292.230],
  ["M9", 42.000, 297.230],
  ["M9", 32.000, 287.230],
  ["M9", 32.000, 292.230],
  ["M9", 32.000, 297.230],
  ["M9", 42.000, 327.230],
  ["M9", 42.000, 332.230],
  ["M9", 42.000, 337.230],
  ["M9", 32.000, 327.230],
  ["M9", 32.000, 332.230],
  ["M9", 32.000, 337.230],
  ["M9", 42.000, 367.230],
  ["M9", 42.000, 372.230],
  ["M9", 42.000, 377.230],
  ["M9", 32.000, 367.230],
  ["M9", 32.000, 372.230],
  ["M9", 32.000, 377.230],
  ["M9", 82.000, 7.230],
  ["M9", 82.000, 12.230],
  ["M9", 82.000, 17.230],
  ["M9", 72.000, 7.230],
  ["M9", 72.000, 12.230],
  ["M9", 72.000, 17.230],
  ["M9", 82.000, 47.230],
  ["M9", 82.000, 52.230],
  ["M9", 82.000, 57.230],
  ["M9", 72.000, 47.230],
  ["M9", 72.000, 52.230],
  ["M9", 72.000, 57.230],
  ["M9", 82.000, 87.230],
  ["M9", 82.000, 92.230],
  ["M9", 82.000, 97.230],
  ["M9", 72.000, 87.230],
  ["M9", 72.000, 92.230],
  ["M9", 72.000, 97.230],
  ["M9", 82.000, 127.230],
  ["M9", 82.000, 132.230],
  ["M9", 82.000, 137.230],
  ["M9", 72.000, 127.230],
  ["M9", 72.000, 132.230],
  ["M9", 72.000, 137.230],
  ["M9", 82.000, 167.230],
  ["M9", 82.000, 172.230],
  ["M9", 82.000, 177.230],
  ["M9", 72.000, 167.230],
  ["M9", 72.000, 172.230],
  ["M9", 72.000, 177.230],
  ["M9", 82.000, 207.230],
  ["M9", 82.000, 212.230],
  ["M9", 82.000, 217.230],
  ["M9", 72.000, 207.230],
  ["M9", 72.000, 212.230],
  ["M9", 72.000, 217.230],
  ["M9", 82.000, 247.230],
  ["M9", 82.000, 252.230],
  ["M9", 82.000, 257.230],
  ["M9", 72.000, 247.230],
  ["M9", 72.000, 252.230],
  ["M9", 72.000, 257.230],
  ["M9", 82.000, 287.230],
  ["M9", 82.000, 292.230],
  ["M9", 82.000, 297.230],
  ["M9", 72.000, 287.230],
  ["M9", 72.000, 292.230],
  ["M9", 72.000, 297.230],
  ["M9", 82.000, 327.230],
  ["M9", 82.000, 332.230],
  ["M9", 82.000, 337.230],
  ["M9", 72.000, 327.230],
  ["M9", 72.000, 332.230],
  ["M9", 72.000, 337.230],
  ["M9", 82.000, 367.230],
  ["M9", 82.000, 372.230],
  ["M9", 82.000, 377.230],
  ["M9", 72.000, 367.230],
  ["M9", 72.000, 372.230],
  ["M9", 72.000, 377.230],
  ["M9", 122.000, 7.230],
  ["M9", 122.000, 12.230],
  ["M9", 122.000, 17.230],
  ["M9", 112.000, 7.230],
  ["M9", 112.000, 12.230],
  ["M9", 112.000, 17.230],
  ["M9", 122.000, 47.230],
  ["M9", 122.000, 52.230],
  ["M9", 122.000, 57.230],
  ["M9", 112.000, 47.230],
  ["M9", 112.000, 52.230],
  ["M9", 112.000, 57.230],
  ["M9", 122.000, 87.230],
  ["M9", 122.000, 92.230],
  ["M9", 122.000, 97.230],
  ["M9", 112.000, 87.230],
  ["M9", 112.000, 92.230],
  ["M9", 112.000, 97.230],
  ["M9", 122.000, 127.230],
  ["M9", 122.000, 132.230],
  ["M9", 122.000, 137.230],
  ["M9", 112.000, 127.230],
  ["M9", 112.000, 132.230],
  ["M9", 112.000, 137.230],
  ["M9", 122.000, 167.230],
  ["M9", 122.000, 172.230],
  ["M9", 122.000, 177.230],
  ["M9", 112.000, 167.230],
  ["M9", 112.000, 172.230],
  ["M9", 112.000, 177.230],
  ["M9", 122.000, 207.230],
  ["M9", 122.000, 212.230],
  ["M9", 122.000, 217.230],
  ["M9", 112.000, 207.230],
  ["M9", 112.000, 212.230],
  ["M9", 112.000, 217.230],
  ["M9", 122.000, 247.230],
  ["M9", 122.000, 252.230],
  ["M9", 122.000, 257.230],
  ["M9", 112.000, 247.230],
  ["M9", 112.000, 252.230],
  ["M9", 112.000, 257.230],
  ["M9", 122.000, 287.230],
  ["M9", 122.000, 292.230],
  ["M9", 122.000, 297.230],
  ["M9", 112.000, 287.230],
  ["M9", 112.000, 292.230],
  ["M9", 112.000, 297.230],
  ["M9", 122.000, 327.230],
  ["M9", 122.000, 332.230],
  ["M9", 122.000, 337.230],
  ["M9", 112.000, 327.230],
  ["M9", 112.000, 332.230],
  ["M9", 112.000, 337.230],
  ["M9", 122.000, 367.230],
  ["M9", 122.000, 372.230],
  ["M9", 122.000, 377.230],
  ["M9", 112.000, 367.230],
  ["M9", 112.000, 372.230],
  ["M9", 112.000, 377.230],
  ["M9", 162.000, 7.230],
  ["M9", 162.000, 12.230],
  ["M9", 162.000, 17.230],
  ["M9", 152.000, 7.230],
  ["M9", 152.000, 12.230],
  ["M9", 152.000, 17.230],
  ["M9", 162.000, 47.230],
  ["M9", 162.000, 52.230],
  ["M9", 162.000, 57.230],
  ["M9", 152.000, 47.230],
  ["M9", 152.000, 52.230],
  ["M9", 152.000, 57.230],
  ["M9", 162.000, 87.230],
  ["M9", 162.000, 92.230],
  ["M9", 162.000, 97.230],
  ["M9", 152.000, 87.230],
  ["M9", 152.000, 92.230],
  ["M9", 152.000, 97.230],
  ["M9", 162.000, 127.230],
  ["M9", 162.000, 132.230],
  ["M9", 162.000, 137.230],
  ["M9", 152.000, 127.230],
  ["M9", 152.000, 132.230],
  ["M9", 152.000, 137.230],
  ["M9", 162.000, 167.230],
  ["M9", 162.000, 172.230],
  ["M9", 162.000, 177.230],
  ["M9", 152.000, 167.230],
  ["M9", 152.000, 172.230],
  ["M9", 152.000, 177.230],
  ["M9", 162.000, 207.230],
  ["M9", 162.000, 212.230],
  ["M9", 162.000, 217.230],
  ["M9", 152.000, 207.230],
  ["M9", 152.000, 212.230],
  ["M9", 152.000, 217.230],
  ["M9", 162.000, 247.230],
  ["M9", 162.000, 252.230],
  ["M9", 162.000, 257.230],
  ["M9", 152.000, 247.230],
  ["M9", 152.000, 252.230],
  ["M9", 152.000, 257.230],
  ["M9", 162.000, 287.230],
  ["M9", 162.000, 292.230],
  ["M9", 162.000, 297.230],
  ["M9", 152.000, 287.230],
  ["M9", 152.000, 292.230],
  ["M9", 152.000, 297.230],
  ["M9", 162.000, 327.230],
  ["M9", 162.000, 332.230],
  ["M9", 162.000, 337.230],
  ["M9", 152.000, 327.230],
  ["M9", 152.000, 332.230],
  ["M9", 152.000, 337.230],
  ["M9", 162.000, 367.230],
  ["M9", 162.000, 372.230],
  ["M9", 162.000, 377.230],
  ["M9", 152.000, 367.230],
  ["M9", 152.000, 372.230],
  ["M9", 152.000, 377.230],
  ["M9", 202.000, 7.230],
  ["M9", 202.000, 12.230],
  ["M9", 202.000, 17.230],
  ["M9", 192.000, 7.230],
  ["M9", 192.000, 12.230],
  ["M9", 192.000, 17.230],
  ["M9", 202.000, 47.230],
  ["M9", 202.000, 52.230],
  ["M9", 202.000, 57.230],
  ["M9", 192.000, 47.230],
  ["M9", 192.000, 52.230],
  ["M9", 192.000, 57.230],
  ["M9", 202.000, 87.230],
  ["M9", 202.000, 92.230],
  ["M9", 202.000, 97.230],
  ["M9", 192.000, 87.230],
  ["M9", 192.000, 92.230],
  ["M9", 192.000, 97.230],
  ["M9", 202.000, 127.230],
  ["M9", 202.000, 132.230],
  ["M9", 202.000, 137.230],
  ["M9", 192.000, 127.230],
  ["M9", 192.000, 132.230],
  ["M9", 192.000, 137.230],
  ["M9", 202.000, 167.230],
  ["M9", 202.000, 172.230],
  ["M9", 202.000, 177.230],
  ["M9", 192.000, 167.230],
  ["M9", 192.000, 172.230],
  ["M9", 192.000, 177.230],
  ["M9", 202.000, 207.230],
  ["M9", 202.000, 212.230],
  ["M9", 202.000, 217.230],
  ["M9", 192.000, 207.230],
  ["M9", 192.000, 212.230],
  ["M9", 192.000, 217.230],
  ["M9", 202.000, 247.230],
  ["M9", 202.000, 252.230],
  ["M9", 202.000, 257.230],
  ["M9", 192.000, 247.230],
  ["M9", 192.000, 252.230],
  ["M9", 192.000, 257.230],
  ["M9", 202.000, 287.230],
  ["M9", 202.000, 292.230],
  ["M9", 202.000, 297.230],
  ["M9", 192.000, 287.230],
  ["M9", 192.000, 292.230],
  ["M9", 192.000, 297.230],
  ["M9", 202.000, 327.230],
  ["M9", 202.000, 332.230],
  ["M9", 202.000, 337.230],
  ["M9", 192.000, 327.230],
  ["M9", 192.000, 332.230],
  ["M9", 192.000, 337.230],
  ["M9", 202.000, 367.230],
  ["M9", 202.000, 372.230],
  ["M9", 202.000, 377.230],
  ["M9", 192.000, 367.230],
  ["M9", 192.000, 372.230],
  ["M9", 192.000, 377.230],
  ["M9", 242.000, 7.230],
  ["M9", 242.000, 12.230],
  ["M9", 242.000, 17.230],
  ["M9", 232.000, 7.230],
  ["M9", 232.000, 12.230],
  ["M9", 232.000, 17.230],
  ["M9", 242.000, 47.230],
  ["M9", 242.000, 52.230],
  ["M9", 242.000, 57.230],
  ["M9", 232.000, 47.230],
  ["M9", 232.000, 52.230],
  ["M9", 232.000, 57.230],
  ["M9", 242.000, 87.230],
  ["M9", 242.000, 92.230],
  ["M9", 242.000, 97.230],
  ["M9", 232.000, 87.230],
  ["M9", 232.000, 92.230],
  ["M9", 232.000, 97.230],
  ["M9", 242.000, 127.230],
  ["M9", 242.000, 132.230],
  ["M9", 242.000, 137.230],
  ["M9", 232.000, 127.230],
  ["M9", 232.000, 132.230],
  ["M9", 232.000, 137.230],
  ["M9", 242.000, 167.230],
  ["M9", 242.000, 172.230],
  ["M9", 242.000, 177.230],
  ["M9", 232.000, 167.230],
  ["M9", 232.000, 172.230],
  ["M9", 232.000, 177.230],
  ["M9", 242.000, 207.230],
  ["M9", 242.000, 212.230],
  ["M9", 242.000, 217.230],
  ["M9", 232.000, 207.230],
  ["M9", 232.000, 212.230],
  ["M9", 232.000, 217.230],
  ["M9", 242.000, 247.230],
  ["M9", 242.000, 252.230],
  ["M9", 242.000, 257.230],
  ["M9", 232.000, 247.230],
  ["M9", 232.000, 252.230],
  ["M9", 232.000, 257.230],
  ["M9", 242.000, 287.230],
  ["M9", 242.000, 292.230],
  ["M9", 242.000, 297.230],
  ["M9", 232.000, 287.230],
  ["M9", 232.000, 292.230],
  ["M9", 232.000, 297.230],
  ["M9", 242.000, 327.230],
  ["M9", 242.000, 332.230],
  ["M9", 242.000, 337.230],
  ["M9", 232.000, 327.230],
  ["M9", 232.000, 332.230],
  ["M9", 232.000, 337.230],
  ["M9", 242.000, 367.230],
  ["M9", 242.000, 372.230],
  ["M9", 242.000, 377.230],
  ["M9", 232.000, 367.230],
  ["M9", 232.000, 372.230],
  ["M9", 232.000, 377.230],
  ["M9", 282.000, 7.230],
  ["M9", 282.000, 12.230],
  ["M9", 282.000, 17.230],
  ["M9", 272.000, 7.230],
  ["M9", 272.000, 12.230],
  ["M9", 272.000, 17.230],
  ["M9", 282.000, 47.230],
  ["M9", 282.000, 52.230],
  ["M9", 282.000, 57.230],
  ["M9", 272.000, 47.230],
  ["M9", 272.000, 52.230],
  ["M9", 272.000, 57.230],
  ["M9", 282.000, 87.230],
  ["M9", 282.000, 92.230],
  ["M9", 282.000, 97.230],
  ["M9", 272.000, 87.230],
  ["M9", 272.000, 92.230],
  ["M9", 272.000, 97.230],
  ["M9", 282.000, 127.230],
  ["M9", 282.000, 132.230],
  ["M9", 282.000, 137.230],
  ["M9", 272.000, 127.230],
  ["M9", 272.000, 132.230],
  ["M9", 272.000, 137.230],
  ["M9", 282.000, 167.230],
  ["M9", 282.000, 172.230],
  ["M9", 282.000, 177.230],
  ["M9", 272.000, 167.230],
  ["M9", 272.000, 172.230],
  ["M9", 272.000, 177.230],
  ["M9", 282.000, 207.230],
  ["M9", 282.000, 212.230],
  ["M9", 282.000, 217.230],
  ["M9", 272.000, 207.230],
  ["M9", 272.000, 212.230],
  ["M9", 272.000, 217.230],
  ["M9", 282.000, 247.230],
  ["M9", 282.000, 252.230],
  ["M9", 282.000, 257.230],
  ["M9", 272.000, 247.230],
  ["M9", 272.000, 252.230],
  ["M9", 272.000, 257.230],
  ["M9", 282.000, 287.230],
  ["M9", 282.000, 292.230],
  ["M9", 282.000, 297.230],
  ["M9", 272.000, 287.230],
  ["M9", 272.000, 292.230],
  ["M9", 272.000, 297.230],
  ["M9", 282.000, 327.230],
  ["M9", 282.000, 332.230],
  ["M9", 282.000, 337.230],
  ["M9", 272.000, 327.230],
  ["M9", 272.000, 332.230],
  ["M9", 272.000, 337.230],
  ["M9", 282.000, 367.230],
  ["M9", 282.000, 372.230],
  ["M9", 282.000, 377.230],
  ["M9", 272.000, 367.230],
  ["M9", 272.000, 372.230],
  ["M9", 272.000, 377.230],
  ["M9", 322.000, 7.230],
  ["M9", 322.000, 12.230],
  ["M9", 322.000, 17.230],
  ["M9", 312.000, 7.230],
  ["M9", 312.000, 12.230],
  ["M9", 312.000, 17.230],
  ["M9", 322.000, 47.230],
  ["M9", 322.000, 52.230],
  ["M9", 322.000, 57.230],
  ["M9", 312.000, 47.230],
  ["M9", 312.000, 52.230],
  ["M9", 312.000, 57.230],
  ["M9", 322.000, 87.230],
  ["M9", 322.000, 92.230],
  ["M9", 322.000, 97.230],
  ["M9", 312.000, 87.230],
  ["M9", 312.000, 92.230],
  ["M9", 312.000, 97.230],
  ["M9", 322.000, 127.230],
  ["M9", 322.000, 132.230],
  ["M9", 322.000, 137.230],
  ["M9", 312.000, 127.230],
  ["M9", 312.000, 132.230],
  ["M9", 312.000, 137.230],
  ["M9", 322.000, 167.230],
  ["M9", 322.000, 172.230],
  ["M9", 322.000, 177.230],
  ["M9", 312.000, 167.230],
  ["M9", 312.000, 172.230],
  ["M9", 312.000, 177.230],
  ["M9", 322.000, 207.230],
  ["M9", 322.000, 212.230],
  ["M9", 322.000, 217.230],
  ["M9", 312.000, 207.230],
  ["M9", 312.000, 212.230],
  ["M9", 312.000, 217.230],
  ["M9", 322.000, 247.230],
  ["M9", 322.000, 252.230],
  ["M9", 322.000, 257.230],
  ["M9", 312.000, 247.230],
  ["M9", 312.000, 252.230],
  ["M9", 312.000, 257.230],
  ["M9", 322.000, 287.230],
  ["M9", 322.000, 292.230],
  ["M9", 322.000, 297.230],
  ["M9", 312.000, 287.230],
  ["M9", 312.000, 292.230],
  ["M9", 312.000, 297.230],
  ["M9", 322.000, 327.230],
  ["M9", 322.000, 332.230],
  ["M9", 322.000, 337.230],
  ["M9", 312.000, 327.230],
  ["M9", 312.000, 332.230],
  ["M9", 312.000, 337.230],
  ["M9", 322.000, 367.230],
  ["M9", 322.000, 372.230],
  ["M9", 322.000, 377.230],
  ["M9", 312.000, 367.230],
  ["M9", 312.000, 372.230],
  ["M9", 312.000, 377.230],
  ["M9", 362.000, 7.230],
  ["M9", 362.000, 12.230],
  ["M9", 362.000, 17.230],
  ["M9", 352.000, 7.230],
  ["M9", 352.000, 12.230],
  ["M9", 352.000, 17.230],
  ["M9", 362.000, 47.230],
  ["M9", 362.000, 52.230],
  ["M9", 362.000, 57.230],
  ["M9", 352.000, 47.230],
  ["M9", 352.000, 52.230],
  ["M9", 352.000, 57.230],
  ["M9", 362.000, 87.230],
  ["M9", 362.000, 92.230],
  ["M9", 362.000, 97.230],
  ["M9", 352.000, 87.230],
  ["M9", 352.000, 92.230],
  ["M9", 352.000, 97.230],
  ["M9", 362.000, 127.230],
  ["M9", 362.000, 132.230],
  ["M9", 362.000, 137.230],
  ["M9", 352.000, 127.230],
  ["M9", 352.000, 132.230],
  ["M9", 352.000, 137.230],
  ["M9", 362.000, 167.230],
  ["M9", 362.000, 172.230],
  ["M9", 362.000, 177.230],
  ["M9", 352.000, 167.230],
  ["M9", 352.000, 172.230],
  ["M9", 352.000, 177.230],
  ["M9", 362.000, 207.230],
  ["M9", 362.000, 212.230],
  ["M9", 362.000, 217.230],
  ["M9", 352.000, 207.230],
  ["M9", 352.000, 212.230],
  ["M9", 352.000, 217.230],
  ["M9", 362.000, 247.230],
  ["M9", 362.000, 252.230],
  ["M9", 362.000, 257.230],
  ["M9", 352.000, 247.230],
  ["M9", 352.000, 252.230],
  ["M9", 352.000, 257.230],
  ["M9", 362.000, 287.230],
  ["M9", 362.000, 292.230],
  ["M9", 362.000, 297.230],
  ["M9", 352.000, 287.230],
  ["M9", 352.000, 292.230],
  ["M9", 352.000, 297.230],
  ["M9", 362.000, 327.230],
  ["M9", 362.000, 332.230],
  ["M9", 362.000, 337.230],
  ["M9", 352.000, 327.230],
  ["M9", 352.000, 332.230],
  ["M9", 352.000, 337.230],
  ["M9", 362.000, 367.230],
  ["M9", 362.000, 372.230],
  ["M9", 362.000, 377.230],
  ["M9", 352.000, 367.230],
  ["M9", 352.000, 372.230],
  ["M9", 352.000, 377.230],
  ["M9", 402.000, 7.230],
  ["M9", 402.000, 12.230],
  ["M9", 402.000, 17.230],
  ["M9", 392.000, 7.230],
  ["M9", 392.000, 12.230],
  ["M9", 392.000, 17.230],
  ["M9", 402.000, 47.230],
  ["M9", 402.000, 52.230],
  ["M9", 402.000, 57.230],
  ["M9", 392.000, 47.230],
  ["M9", 392.000, 52.230],
  ["M9", 392.000, 57.230],
  ["M9", 402.000, 87.230],
  ["M9", 402.000, 92.230],
  ["M9", 402.000, 97.230],
  ["M9", 392.000, 87.230],
  ["M9", 392.000, 92.230],
  ["M9", 392.000, 97.230],
  ["M9", 402.000, 127.230],
  ["M9", 402.000, 132.230],
  ["M9", 402.000, 137.230],
  ["M9", 392.000, 127.230],
  ["M9", 392.000, 132.230],
  ["M9", 392.000, 137.230],
  ["M9", 402.000, 167.230],
  ["M9", 402.000, 172.230],
  ["M9", 402.000, 177.230],
  ["M9", 392.000, 167.230],
  ["M9", 392.000, 172.230],
  ["M9", 392.000, 177.230],
  ["M9", 402.000, 207.230],
  ["M9", 402.000, 212.230],
  ["M9", 402.000, 217.230],
  ["M9", 392.000, 207.230],
  ["M9", 392.000, 212.230],
  ["M9", 392.000, 217.230],
  ["M9", 402.000, 247.230],
  ["M9", 402.000, 252.230],
  ["M9", 402.000, 257.230],
  ["M9", 392.000, 247.230],
  ["M9", 392.000, 252.230],
  ["M9", 392.000, 257.230],
  ["M9", 402.000, 287.230],
  ["M9", 402.000, 292.230],
  ["M9", 402.000, 297.230],
  ["M9", 392.000, 287.230],
  ["M9", 392.000, 292.230],
  ["M9", 392.000, 297.230],
  ["M9", 402.000, 327.230],
  ["M9", 402.000, 332.230],
  ["M9", 402.000, 337.230],
  ["M9", 392.000, 327.230],
  ["M9", 392.000, 332.230],
  ["M9", 392.000, 337.230],
  ["M9", 402.000, 367.230],
  ["M9", 402.000, 372.230],
  ["M9", 402.000, 377.230],
  ["M9", 392.000, 367.230],
  ["M9", 392.000, 372.230],
  ["M9", 392.000, 377.230],
  ["M9", 442.000, 7.230],
  ["M9", 442.000, 12.230],
  ["M9", 442.000, 17.230],
  ["M9", 432.000, 7.230],
  ["M9", 432.000, 12.230],
  ["M9", 432.000, 17.230],
  ["M9", 442.000, 47.230],
  ["M9", 442.000, 52.230],
  ["M9", 442.000, 57.230],
  ["M9", 432.000, 47.230],
  ["M9", 432.000, 52.230],
  ["M9", 432.000, 57.230],
  ["M9", 442.000, 87.230],
  ["M9", 442.000, 92.230],
  ["M9", 442.000, 97.230],
  ["M9", 432.000, 87.230],
  ["M9", 432.000, 92.230],
  ["M9", 432.000, 97.230],
  ["M9", 442.000, 127.230],
  ["M9", 442.000, 132.230],
  ["M9", 442.000, 137.230],
  ["M9", 432.000, 127.230],
  ["M9", 432.000, 132.230],
  ["M9", 432.000, 137.230],
  ["M9", 442.000, 167.230],
  ["M9", 442.000, 172.230],
  ["M9", 442.000, 177.230],
  ["M9", 432.000, 167.230],
  ["M9", 432.000, 172.230],
  ["M9", 432.000, 177.230],
  ["M9", 442.000, 207.230],
  ["M9", 442.000, 212.230],
  ["M9", 442.000, 217.230],
  ["M9", 432.000, 207.230],
  ["M9", 432.000, 212.230],
  ["M9", 432.000, 217.230],
  ["M9", 442.000, 247.230],
  ["M9", 442.000, 252.230],
  ["M9", 442.000, 257.230],
  ["M9", 432.000, 247.230],
  ["M9", 432.000, 252.230],
  ["M9", 432.000, 257.230],
  ["M9", 442.000, 287.230],
  ["M9", 442.000, 292.230],
  ["M9", 442.000, 297.230],
  ["M9", 432.000, 287.230],
  ["M9", 432.000, 292.230],
  ["M9", 432.000, 297.230],
  ["M9", 442.000, 327.230],
  ["M9", 442.000, 332.230],
  ["M9", 442.000, 337.230],
  ["M9", 432.000, 327.230],
  ["M9", 432.000, 332.230],
  ["M9", 432.000, 337.230],
  ["M9", 442.000, 367.230],
  ["M9", 442.000, 372.230],
  ["M9", 442.000, 377.230],
  ["M9", 432.000, 367.230],
  ["M9", 432.000, 372.230],
  ["M9", 432.000, 377.230],
]
