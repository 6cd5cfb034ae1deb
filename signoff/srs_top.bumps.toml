# ============================================================================
# srs_top.bumps.toml : bump feed points of the top for sign-off
# ============================================================================

# Written by scripts/bump_sources.tcl (make top-bumps) from the grid of
# srs_top/final.odb, for bumps on a 50 um grid with pads of 16 um,
# VDD and VSS in a checkerboard. Each pad feeds its net's M9 straps every 2 um.

[power]

# 23 pads, 207 points
sources.VDD = [
    ["M9", 28.308, 11.915],
    ["M9", 28.308, 13.915],
    ["M9", 28.308, 15.915],
    ["M9", 28.308, 17.915],
    ["M9", 28.308, 19.915],
    ["M9", 28.308, 21.915],
    ["M9", 28.308, 23.915],
    ["M9", 28.308, 25.915],
    ["M9", 28.308, 27.915],
    ["M9", 28.308, 111.915],
    ["M9", 28.308, 113.915],
    ["M9", 28.308, 115.915],
    ["M9", 28.308, 117.915],
    ["M9", 28.308, 119.915],
    ["M9", 28.308, 121.915],
    ["M9", 28.308, 123.915],
    ["M9", 28.308, 125.915],
    ["M9", 28.308, 127.915],
    ["M9", 28.308, 211.915],
    ["M9", 28.308, 213.915],
    ["M9", 28.308, 215.915],
    ["M9", 28.308, 217.915],
    ["M9", 28.308, 219.915],
    ["M9", 28.308, 221.915],
    ["M9", 28.308, 223.915],
    ["M9", 28.308, 225.915],
    ["M9", 28.308, 227.915],
    ["M9", 28.308, 311.915],
    ["M9", 28.308, 313.915],
    ["M9", 28.308, 315.915],
    ["M9", 28.308, 317.915],
    ["M9", 28.308, 319.915],
    ["M9", 28.308, 321.915],
    ["M9", 28.308, 323.915],
    ["M9", 28.308, 325.915],
    ["M9", 28.308, 327.915],
    ["M9", 28.308, 411.915],
    ["M9", 28.308, 413.915],
    ["M9", 28.308, 415.915],
    ["M9", 28.308, 417.915],
    ["M9", 28.308, 419.915],
    ["M9", 28.308, 421.915],
    ["M9", 28.308, 423.915],
    ["M9", 28.308, 425.915],
    ["M9", 28.308, 427.915],
    ["M9", 78.308, 61.915],
    ["M9", 78.308, 63.915],
    ["M9", 78.308, 65.915],
    ["M9", 78.308, 67.915],
    ["M9", 78.308, 69.915],
    ["M9", 78.308, 71.915],
    ["M9", 78.308, 73.915],
    ["M9", 78.308, 75.915],
    ["M9", 78.308, 77.915],
    ["M9", 78.308, 161.915],
    ["M9", 78.308, 163.915],
    ["M9", 78.308, 165.915],
    ["M9", 78.308, 167.915],
    ["M9", 78.308, 169.915],
    ["M9", 78.308, 171.915],
    ["M9", 78.308, 173.915],
    ["M9", 78.308, 175.915],
    ["M9", 78.308, 177.915],
    ["M9", 78.308, 261.915],
    ["M9", 78.308, 263.915],
    ["M9", 78.308, 265.915],
    ["M9", 78.308, 267.915],
    ["M9", 78.308, 269.915],
    ["M9", 78.308, 271.915],
    ["M9", 78.308, 273.915],
    ["M9", 78.308, 275.915],
    ["M9", 78.308, 277.915],
    ["M9", 78.308, 361.915],
    ["M9", 78.308, 363.915],
    ["M9", 78.308, 365.915],
    ["M9", 78.308, 367.915],
    ["M9", 78.308, 369.915],
    ["M9", 78.308, 371.915],
    ["M9", 78.308, 373.915],
    ["M9", 78.308, 375.915],
    ["M9", 78.308, 377.915],
    ["M9", 128.308, 11.915],
    ["M9", 128.308, 13.915],
    ["M9", 128.308, 15.915],
    ["M9", 128.308, 17.915],
    ["M9", 128.308, 19.915],
    ["M9", 128.308, 21.915],
    ["M9", 128.308, 23.915],
    ["M9", 128.308, 25.915],
    ["M9", 128.308, 27.915],
    ["M9", 128.308, 111.915],
    ["M9", 128.308, 113.915],
    ["M9", 128.308, 115.915],
    ["M9", 128.308, 117.915],
    ["M9", 128.308, 119.915],
    ["M9", 128.308, 121.915],
    ["M9", 128.308, 123.915],
    ["M9", 128.308, 125.915],
    ["M9", 128.308, 127.915],
    ["M9", 128.308, 211.915],
    ["M9", 128.308, 213.915],
    ["M9", 128.308, 215.915],
    ["M9", 128.308, 217.915],
    ["M9", 128.308, 219.915],
    ["M9", 128.308, 221.915],
    ["M9", 128.308, 223.915],
    ["M9", 128.308, 225.915],
    ["M9", 128.308, 227.915],
    ["M9", 128.308, 311.915],
    ["M9", 128.308, 313.915],
    ["M9", 128.308, 315.915],
    ["M9", 128.308, 317.915],
    ["M9", 128.308, 319.915],
    ["M9", 128.308, 321.915],
    ["M9", 128.308, 323.915],
    ["M9", 128.308, 325.915],
    ["M9", 128.308, 327.915],
    ["M9", 128.308, 411.915],
    ["M9", 128.308, 413.915],
    ["M9", 128.308, 415.915],
    ["M9", 128.308, 417.915],
    ["M9", 128.308, 419.915],
    ["M9", 128.308, 421.915],
    ["M9", 128.308, 423.915],
    ["M9", 128.308, 425.915],
    ["M9", 128.308, 427.915],
    ["M9", 178.308, 61.915],
    ["M9", 178.308, 63.915],
    ["M9", 178.308, 65.915],
    ["M9", 178.308, 67.915],
    ["M9", 178.308, 69.915],
    ["M9", 178.308, 71.915],
    ["M9", 178.308, 73.915],
    ["M9", 178.308, 75.915],
    ["M9", 178.308, 77.915],
    ["M9", 178.308, 161.915],
    ["M9", 178.308, 163.915],
    ["M9", 178.308, 165.915],
    ["M9", 178.308, 167.915],
    ["M9", 178.308, 169.915],
    ["M9", 178.308, 171.915],
    ["M9", 178.308, 173.915],
    ["M9", 178.308, 175.915],
    ["M9", 178.308, 177.915],
    ["M9", 178.308, 261.915],
    ["M9", 178.308, 263.915],
    ["M9", 178.308, 265.915],
    ["M9", 178.308, 267.915],
    ["M9", 178.308, 269.915],
    ["M9", 178.308, 271.915],
    ["M9", 178.308, 273.915],
    ["M9", 178.308, 275.915],
    ["M9", 178.308, 277.915],
    ["M9", 178.308, 361.915],
    ["M9", 178.308, 363.915],
    ["M9", 178.308, 365.915],
    ["M9", 178.308, 367.915],
    ["M9", 178.308, 369.915],
    ["M9", 178.308, 371.915],
    ["M9", 178.308, 373.915],
    ["M9", 178.308, 375.915],
    ["M9", 178.308, 377.915],
    ["M9", 228.308, 11.915],
    ["M9", 228.308, 13.915],
    ["M9", 228.308, 15.915],
    ["M9", 228.308, 17.915],
    ["M9", 228.308, 19.915],
    ["M9", 228.308, 21.915],
    ["M9", 228.308, 23.915],
    ["M9", 228.308, 25.915],
    ["M9", 228.308, 27.915],
    ["M9", 228.308, 111.915],
    ["M9", 228.308, 113.915],
    ["M9", 228.308, 115.915],
    ["M9", 228.308, 117.915],
    ["M9", 228.308, 119.915],
    ["M9", 228.308, 121.915],
    ["M9", 228.308, 123.915],
    ["M9", 228.308, 125.915],
    ["M9", 228.308, 127.915],
    ["M9", 228.308, 211.915],
    ["M9", 228.308, 213.915],
    ["M9", 228.308, 215.915],
    ["M9", 228.308, 217.915],
    ["M9", 228.308, 219.915],
    ["M9", 228.308, 221.915],
    ["M9", 228.308, 223.915],
    ["M9", 228.308, 225.915],
    ["M9", 228.308, 227.915],
    ["M9", 228.308, 311.915],
    ["M9", 228.308, 313.915],
    ["M9", 228.308, 315.915],
    ["M9", 228.308, 317.915],
    ["M9", 228.308, 319.915],
    ["M9", 228.308, 321.915],
    ["M9", 228.308, 323.915],
    ["M9", 228.308, 325.915],
    ["M9", 228.308, 327.915],
    ["M9", 228.308, 411.915],
    ["M9", 228.308, 413.915],
    ["M9", 228.308, 415.915],
    ["M9", 228.308, 417.915],
    ["M9", 228.308, 419.915],
    ["M9", 228.308, 421.915],
    ["M9", 228.308, 423.915],
    ["M9", 228.308, 425.915],
    ["M9", 228.308, 427.915],
]

# 22 pads, 198 points
sources.VSS = [
    ["M9", 25.708, 61.915],
    ["M9", 25.708, 63.915],
    ["M9", 25.708, 65.915],
    ["M9", 25.708, 67.915],
    ["M9", 25.708, 69.915],
    ["M9", 25.708, 71.915],
    ["M9", 25.708, 73.915],
    ["M9", 25.708, 75.915],
    ["M9", 25.708, 77.915],
    ["M9", 25.708, 161.915],
    ["M9", 25.708, 163.915],
    ["M9", 25.708, 165.915],
    ["M9", 25.708, 167.915],
    ["M9", 25.708, 169.915],
    ["M9", 25.708, 171.915],
    ["M9", 25.708, 173.915],
    ["M9", 25.708, 175.915],
    ["M9", 25.708, 177.915],
    ["M9", 25.708, 261.915],
    ["M9", 25.708, 263.915],
    ["M9", 25.708, 265.915],
    ["M9", 25.708, 267.915],
    ["M9", 25.708, 269.915],
    ["M9", 25.708, 271.915],
    ["M9", 25.708, 273.915],
    ["M9", 25.708, 275.915],
    ["M9", 25.708, 277.915],
    ["M9", 25.708, 361.915],
    ["M9", 25.708, 363.915],
    ["M9", 25.708, 365.915],
    ["M9", 25.708, 367.915],
    ["M9", 25.708, 369.915],
    ["M9", 25.708, 371.915],
    ["M9", 25.708, 373.915],
    ["M9", 25.708, 375.915],
    ["M9", 25.708, 377.915],
    ["M9", 75.708, 11.915],
    ["M9", 75.708, 13.915],
    ["M9", 75.708, 15.915],
    ["M9", 75.708, 17.915],
    ["M9", 75.708, 19.915],
    ["M9", 75.708, 21.915],
    ["M9", 75.708, 23.915],
    ["M9", 75.708, 25.915],
    ["M9", 75.708, 27.915],
    ["M9", 75.708, 111.915],
    ["M9", 75.708, 113.915],
    ["M9", 75.708, 115.915],
    ["M9", 75.708, 117.915],
    ["M9", 75.708, 119.915],
    ["M9", 75.708, 121.915],
    ["M9", 75.708, 123.915],
    ["M9", 75.708, 125.915],
    ["M9", 75.708, 127.915],
    ["M9", 75.708, 211.915],
    ["M9", 75.708, 213.915],
    ["M9", 75.708, 215.915],
    ["M9", 75.708, 217.915],
    ["M9", 75.708, 219.915],
    ["M9", 75.708, 221.915],
    ["M9", 75.708, 223.915],
    ["M9", 75.708, 225.915],
    ["M9", 75.708, 227.915],
    ["M9", 75.708, 311.915],
    ["M9", 75.708, 313.915],
    ["M9", 75.708, 315.915],
    ["M9", 75.708, 317.915],
    ["M9", 75.708, 319.915],
    ["M9", 75.708, 321.915],
    ["M9", 75.708, 323.915],
    ["M9", 75.708, 325.915],
    ["M9", 75.708, 327.915],
    ["M9", 75.708, 411.915],
    ["M9", 75.708, 413.915],
    ["M9", 75.708, 415.915],
    ["M9", 75.708, 417.915],
    ["M9", 75.708, 419.915],
    ["M9", 75.708, 421.915],
    ["M9", 75.708, 423.915],
    ["M9", 75.708, 425.915],
    ["M9", 75.708, 427.915],
    ["M9", 125.708, 61.915],
    ["M9", 125.708, 63.915],
    ["M9", 125.708, 65.915],
    ["M9", 125.708, 67.915],
    ["M9", 125.708, 69.915],
    ["M9", 125.708, 71.915],
    ["M9", 125.708, 73.915],
    ["M9", 125.708, 75.915],
    ["M9", 125.708, 77.915],
    ["M9", 125.708, 161.915],
    ["M9", 125.708, 163.915],
    ["M9", 125.708, 165.915],
    ["M9", 125.708, 167.915],
    ["M9", 125.708, 169.915],
    ["M9", 125.708, 171.915],
    ["M9", 125.708, 173.915],
    ["M9", 125.708, 175.915],
    ["M9", 125.708, 177.915],
    ["M9", 125.708, 261.915],
    ["M9", 125.708, 263.915],
    ["M9", 125.708, 265.915],
    ["M9", 125.708, 267.915],
    ["M9", 125.708, 269.915],
    ["M9", 125.708, 271.915],
    ["M9", 125.708, 273.915],
    ["M9", 125.708, 275.915],
    ["M9", 125.708, 277.915],
    ["M9", 125.708, 361.915],
    ["M9", 125.708, 363.915],
    ["M9", 125.708, 365.915],
    ["M9", 125.708, 367.915],
    ["M9", 125.708, 369.915],
    ["M9", 125.708, 371.915],
    ["M9", 125.708, 373.915],
    ["M9", 125.708, 375.915],
    ["M9", 125.708, 377.915],
    ["M9", 175.708, 11.915],
    ["M9", 175.708, 13.915],
    ["M9", 175.708, 15.915],
    ["M9", 175.708, 17.915],
    ["M9", 175.708, 19.915],
    ["M9", 175.708, 21.915],
    ["M9", 175.708, 23.915],
    ["M9", 175.708, 25.915],
    ["M9", 175.708, 27.915],
    ["M9", 175.708, 111.915],
    ["M9", 175.708, 113.915],
    ["M9", 175.708, 115.915],
    ["M9", 175.708, 117.915],
    ["M9", 175.708, 119.915],
    ["M9", 175.708, 121.915],
    ["M9", 175.708, 123.915],
    ["M9", 175.708, 125.915],
    ["M9", 175.708, 127.915],
    ["M9", 175.708, 211.915],
    ["M9", 175.708, 213.915],
    ["M9", 175.708, 215.915],
    ["M9", 175.708, 217.915],
    ["M9", 175.708, 219.915],
    ["M9", 175.708, 221.915],
    ["M9", 175.708, 223.915],
    ["M9", 175.708, 225.915],
    ["M9", 175.708, 227.915],
    ["M9", 175.708, 311.915],
    ["M9", 175.708, 313.915],
    ["M9", 175.708, 315.915],
    ["M9", 175.708, 317.915],
    ["M9", 175.708, 319.915],
    ["M9", 175.708, 321.915],
    ["M9", 175.708, 323.915],
    ["M9", 175.708, 325.915],
    ["M9", 175.708, 327.915],
    ["M9", 175.708, 411.915],
    ["M9", 175.708, 413.915],
    ["M9", 175.708, 415.915],
    ["M9", 175.708, 417.915],
    ["M9", 175.708, 419.915],
    ["M9", 175.708, 421.915],
    ["M9", 175.708, 423.915],
    ["M9", 175.708, 425.915],
    ["M9", 175.708, 427.915],
    ["M9", 225.708, 61.915],
    ["M9", 225.708, 63.915],
    ["M9", 225.708, 65.915],
    ["M9", 225.708, 67.915],
    ["M9", 225.708, 69.915],
    ["M9", 225.708, 71.915],
    ["M9", 225.708, 73.915],
    ["M9", 225.708, 75.915],
    ["M9", 225.708, 77.915],
    ["M9", 225.708, 161.915],
    ["M9", 225.708, 163.915],
    ["M9", 225.708, 165.915],
    ["M9", 225.708, 167.915],
    ["M9", 225.708, 169.915],
    ["M9", 225.708, 171.915],
    ["M9", 225.708, 173.915],
    ["M9", 225.708, 175.915],
    ["M9", 225.708, 177.915],
    ["M9", 225.708, 261.915],
    ["M9", 225.708, 263.915],
    ["M9", 225.708, 265.915],
    ["M9", 225.708, 267.915],
    ["M9", 225.708, 269.915],
    ["M9", 225.708, 271.915],
    ["M9", 225.708, 273.915],
    ["M9", 225.708, 275.915],
    ["M9", 225.708, 277.915],
    ["M9", 225.708, 361.915],
    ["M9", 225.708, 363.915],
    ["M9", 225.708, 365.915],
    ["M9", 225.708, 367.915],
    ["M9", 225.708, 369.915],
    ["M9", 225.708, 371.915],
    ["M9", 225.708, 373.915],
    ["M9", 225.708, 375.915],
    ["M9", 225.708, 377.915],
]
