# Supply feed points under the top's bump pads, written by flow/top/bumps.tcl:
# 16.0 um pads on M9, each rail on a 50.0 um grid, the ground grid offset
# by half a pitch, and points every 4.0 um along the straps under each pad.
[power]
sources.VDD = [
    ["M9", 10.260, 11.370],
    ["M9", 10.260, 15.370],
    ["M9", 10.260, 19.370],
    ["M9", 10.260, 23.370],
    ["M9", 10.260, 61.370],
    ["M9", 10.260, 65.370],
    ["M9", 10.260, 69.370],
    ["M9", 10.260, 73.370],
    ["M9", 10.260, 111.370],
    ["M9", 10.260, 115.370],
    ["M9", 10.260, 119.370],
    ["M9", 10.260, 123.370],
    ["M9", 10.260, 161.370],
    ["M9", 10.260, 165.370],
    ["M9", 10.260, 169.370],
    ["M9", 10.260, 173.370],
    ["M9", 10.260, 211.370],
    ["M9", 10.260, 215.370],
    ["M9", 10.260, 219.370],
    ["M9", 10.260, 223.370],
    ["M9", 10.260, 243.740],
    ["M9", 10.260, 247.740],
    ["M9", 10.260, 251.740],
    ["M9", 10.260, 255.740],
    ["M9", 64.260, 11.370],
    ["M9", 64.260, 15.370],
    ["M9", 64.260, 19.370],
    ["M9", 64.260, 23.370],
    ["M9", 53.460, 11.370],
    ["M9", 53.460, 15.370],
    ["M9", 53.460, 19.370],
    ["M9", 53.460, 23.370],
    ["M9", 64.260, 61.370],
    ["M9", 64.260, 65.370],
    ["M9", 64.260, 69.370],
    ["M9", 64.260, 73.370],
    ["M9", 53.460, 61.370],
    ["M9", 53.460, 65.370],
    ["M9", 53.460, 69.370],
    ["M9", 53.460, 73.370],
    ["M9", 64.260, 111.370],
    ["M9", 64.260, 115.370],
    ["M9", 64.260, 119.370],
    ["M9", 64.260, 123.370],
    ["M9", 53.460, 111.370],
    ["M9", 53.460, 115.370],
    ["M9", 53.460, 119.370],
    ["M9", 53.460, 123.370],
    ["M9", 64.260, 161.370],
    ["M9", 64.260, 165.370],
    ["M9", 64.260, 169.370],
    ["M9", 64.260, 173.370],
    ["M9", 53.460, 161.370],
    ["M9", 53.460, 165.370],
    ["M9", 53.460, 169.370],
    ["M9", 53.460, 173.370],
    ["M9", 64.260, 211.370],
    ["M9", 64.260, 215.370],
    ["M9", 64.260, 219.370],
    ["M9", 64.260, 223.370],
    ["M9", 53.460, 211.370],
    ["M9", 53.460, 215.370],
    ["M9", 53.460, 219.370],
    ["M9", 53.460, 223.370],
    ["M9", 64.260, 243.740],
    ["M9", 64.260, 247.740],
    ["M9", 64.260, 251.740],
    ["M9", 64.260, 255.740],
    ["M9", 53.460, 243.740],
    ["M9", 53.460, 247.740],
    ["M9", 53.460, 251.740],
    ["M9", 53.460, 255.740],
    ["M9", 107.460, 11.370],
    ["M9", 107.460, 15.370],
    ["M9", 107.460, 19.370],
    ["M9", 107.460, 23.370],
    ["M9", 107.460, 61.370],
    ["M9", 107.460, 65.370],
    ["M9", 107.460, 69.370],
    ["M9", 107.460, 73.370],
    ["M9", 107.460, 111.370],
    ["M9", 107.460, 115.370],
    ["M9", 107.460, 119.370],
    ["M9", 107.460, 123.370],
    ["M9", 107.460, 161.370],
    ["M9", 107.460, 165.370],
    ["M9", 107.460, 169.370],
    ["M9", 107.460, 173.370],
    ["M9", 107.460, 211.370],
    ["M9", 107.460, 215.370],
    ["M9", 107.460, 219.370],
    ["M9", 107.460, 223.370],
    ["M9", 107.460, 243.740],
    ["M9", 107.460, 247.740],
    ["M9", 107.460, 251.740],
    ["M9", 107.460, 255.740],
    ["M9", 161.460, 11.370],
    ["M9", 161.460, 15.370],
    ["M9", 161.460, 19.370],
    ["M9", 161.460, 23.370],
    ["M9", 150.660, 11.370],
    ["M9", 150.660, 15.370],
    ["M9", 150.660, 19.370],
    ["M9", 150.660, 23.370],
    ["M9", 161.460, 61.370],
    ["M9", 161.460, 65.370],
    ["M9", 161.460, 69.370],
    ["M9", 161.460, 73.370],
    ["M9", 150.660, 61.370],
    ["M9", 150.660, 65.370],
    ["M9", 150.660, 69.370],
    ["M9", 150.660, 73.370],
    ["M9", 161.460, 111.370],
    ["M9", 161.460, 115.370],
    ["M9", 161.460, 119.370],
    ["M9", 161.460, 123.370],
    ["M9", 150.660, 111.370],
    ["M9", 150.660, 115.370],
    ["M9", 150.660, 119.370],
    ["M9", 150.660, 123.370],
    ["M9", 161.460, 161.370],
    ["M9", 161.460, 165.370],
    ["M9", 161.460, 169.370],
    ["M9", 161.460, 173.370],
    ["M9", 150.660, 161.370],
    ["M9", 150.660, 165.370],
    ["M9", 150.660, 169.370],
    ["M9", 150.660, 173.370],
    ["M9", 161.460, 211.370],
    ["M9", 161.460, 215.370],
    ["M9", 161.460, 219.370],
    ["M9", 161.460, 223.370],
    ["M9", 150.660, 211.370],
    ["M9", 150.660, 215.370],
    ["M9", 150.660, 219.370],
    ["M9", 150.660, 223.370],
    ["M9", 161.460, 243.740],
    ["M9", 161.460, 247.740],
    ["M9", 161.460, 251.740],
    ["M9", 161.460, 255.740],
    ["M9", 150.660, 243.740],
    ["M9", 150.660, 247.740],
    ["M9", 150.660, 251.740],
    ["M9", 150.660, 255.740],
    ["M9", 204.660, 11.370],
    ["M9", 204.660, 15.370],
    ["M9", 204.660, 19.370],
    ["M9", 204.660, 23.370],
    ["M9", 204.660, 61.370],
    ["M9", 204.660, 65.370],
    ["M9", 204.660, 69.370],
    ["M9", 204.660, 73.370],
    ["M9", 204.660, 111.370],
    ["M9", 204.660, 115.370],
    ["M9", 204.660, 119.370],
    ["M9", 204.660, 123.370],
    ["M9", 204.660, 161.370],
    ["M9", 204.660, 165.370],
    ["M9", 204.660, 169.370],
    ["M9", 204.660, 173.370],
    ["M9", 204.660, 211.370],
    ["M9", 204.660, 215.370],
    ["M9", 204.660, 219.370],
    ["M9", 204.660, 223.370],
    ["M9", 204.660, 243.740],
    ["M9", 204.660, 247.740],
    ["M9", 204.660, 251.740],
    ["M9", 204.660, 255.740],
    ["M9", 258.660, 11.370],
    ["M9", 258.660, 15.370],
    ["M9", 258.660, 19.370],
    ["M9", 258.660, 23.370],
    ["M9", 258.660, 61.370],
    ["M9", 258.660, 65.370],
    ["M9", 258.660, 69.370],
    ["M9", 258.660, 73.370],
    ["M9", 258.660, 111.370],
    ["M9", 258.660, 115.370],
    ["M9", 258.660, 119.370],
    ["M9", 258.660, 123.370],
    ["M9", 258.660, 161.370],
    ["M9", 258.660, 165.370],
    ["M9", 258.660, 169.370],
    ["M9", 258.660, 173.370],
    ["M9", 258.660, 211.370],
    ["M9", 258.660, 215.370],
    ["M9", 258.660, 219.370],
    ["M9", 258.660, 223.370],
    ["M9", 258.660, 243.740],
    ["M9", 258.660, 247.740],
    ["M9", 258.660, 251.740],
    ["M9", 258.660, 255.740],
    ["M9", 312.660, 11.370],
    ["M9", 312.660, 15.370],
    ["M9", 312.660, 19.370],
    ["M9", 312.660, 23.370],
    ["M9", 301.860, 11.370],
    ["M9", 301.860, 15.370],
    ["M9", 301.860, 19.370],
    ["M9", 301.860, 23.370],
    ["M9", 312.660, 61.370],
    ["M9", 312.660, 65.370],
    ["M9", 312.660, 69.370],
    ["M9", 312.660, 73.370],
    ["M9", 301.860, 61.370],
    ["M9", 301.860, 65.370],
    ["M9", 301.860, 69.370],
    ["M9", 301.860, 73.370],
    ["M9", 312.660, 111.370],
    ["M9", 312.660, 115.370],
    ["M9", 312.660, 119.370],
    ["M9", 312.660, 123.370],
    ["M9", 301.860, 111.370],
    ["M9", 301.860, 115.370],
    ["M9", 301.860, 119.370],
    ["M9", 301.860, 123.370],
    ["M9", 312.660, 161.370],
    ["M9", 312.660, 165.370],
    ["M9", 312.660, 169.370],
    ["M9", 312.660, 173.370],
    ["M9", 301.860, 161.370],
    ["M9", 301.860, 165.370],
    ["M9", 301.860, 169.370],
    ["M9", 301.860, 173.370],
    ["M9", 312.660, 211.370],
    ["M9", 312.660, 215.370],
    ["M9", 312.660, 219.370],
    ["M9", 312.660, 223.370],
    ["M9", 301.860, 211.370],
    ["M9", 301.860, 215.370],
    ["M9", 301.860, 219.370],
    ["M9", 301.860, 223.370],
    ["M9", 312.660, 243.740],
    ["M9", 312.660, 247.740],
    ["M9", 312.660, 251.740],
    ["M9", 312.660, 255.740],
    ["M9", 301.860, 243.740],
    ["M9", 301.860, 247.740],
    ["M9", 301.860, 251.740],
    ["M9", 301.860, 255.740],
    ["M9", 355.860, 11.370],
    ["M9", 355.860, 15.370],
    ["M9", 355.860, 19.370],
    ["M9", 355.860, 23.370],
    ["M9", 355.860, 61.370],
    ["M9", 355.860, 65.370],
    ["M9", 355.860, 69.370],
    ["M9", 355.860, 73.370],
    ["M9", 355.860, 111.370],
    ["M9", 355.860, 115.370],
    ["M9", 355.860, 119.370],
    ["M9", 355.860, 123.370],
    ["M9", 355.860, 161.370],
    ["M9", 355.860, 165.370],
    ["M9", 355.860, 169.370],
    ["M9", 355.860, 173.370],
    ["M9", 355.860, 211.370],
    ["M9", 355.860, 215.370],
    ["M9", 355.860, 219.370],
    ["M9", 355.860, 223.370],
    ["M9", 355.860, 243.740],
    ["M9", 355.860, 247.740],
    ["M9", 355.860, 251.740],
    ["M9", 355.860, 255.740],
]
sources.VSS = [
    ["M9", 37.260, 4.000],
    ["M9", 37.260, 8.000],
    ["M9", 37.260, 12.000],
    ["M9", 37.260, 16.000],
    ["M9", 26.460, 4.000],
    ["M9", 26.460, 8.000],
    ["M9", 26.460, 12.000],
    ["M9", 26.460, 16.000],
    ["M9", 37.260, 36.370],
    ["M9", 37.260, 40.370],
    ["M9", 37.260, 44.370],
    ["M9", 37.260, 48.370],
    ["M9", 26.460, 36.370],
    ["M9", 26.460, 40.370],
    ["M9", 26.460, 44.370],
    ["M9", 26.460, 48.370],
    ["M9", 37.260, 86.370],
    ["M9", 37.260, 90.370],
    ["M9", 37.260, 94.370],
    ["M9", 37.260, 98.370],
    ["M9", 26.460, 86.370],
    ["M9", 26.460, 90.370],
    ["M9", 26.460, 94.370],
    ["M9", 26.460, 98.370],
    ["M9", 37.260, 136.370],
    ["M9", 37.260, 140.370],
    ["M9", 37.260, 144.370],
    ["M9", 37.260, 148.370],
    ["M9", 26.460, 136.370],
    ["M9", 26.460, 140.370],
    ["M9", 26.460, 144.370],
    ["M9", 26.460, 148.370],
    ["M9", 37.260, 186.370],
    ["M9", 37.260, 190.370],
    ["M9", 37.260, 194.370],
    ["M9", 37.260, 198.370],
    ["M9", 26.460, 186.370],
    ["M9", 26.460, 190.370],
    ["M9", 26.460, 194.370],
    ["M9", 26.460, 198.370],
    ["M9", 37.260, 236.370],
    ["M9", 37.260, 240.370],
    ["M9", 37.260, 244.370],
    ["M9", 37.260, 248.370],
    ["M9", 26.460, 236.370],
    ["M9", 26.460, 240.370],
    ["M9", 26.460, 244.370],
    ["M9", 26.460, 248.370],
    ["M9", 80.460, 4.000],
    ["M9", 80.460, 8.000],
    ["M9", 80.460, 12.000],
    ["M9", 80.460, 16.000],
    ["M9", 80.460, 36.370],
    ["M9", 80.460, 40.370],
    ["M9", 80.460, 44.370],
    ["M9", 80.460, 48.370],
    ["M9", 80.460, 86.370],
    ["M9", 80.460, 90.370],
    ["M9", 80.460, 94.370],
    ["M9", 80.460, 98.370],
    ["M9", 80.460, 136.370],
    ["M9", 80.460, 140.370],
    ["M9", 80.460, 144.370],
    ["M9", 80.460, 148.370],
    ["M9", 80.460, 186.370],
    ["M9", 80.460, 190.370],
    ["M9", 80.460, 194.370],
    ["M9", 80.460, 198.370],
    ["M9", 80.460, 236.370],
    ["M9", 80.460, 240.370],
    ["M9", 80.460, 244.370],
    ["M9", 80.460, 248.370],
    ["M9", 134.460, 4.000],
    ["M9", 134.460, 8.000],
    ["M9", 134.460, 12.000],
    ["M9", 134.460, 16.000],
    ["M9", 134.460, 36.370],
    ["M9", 134.460, 40.370],
    ["M9", 134.460, 44.370],
    ["M9", 134.460, 48.370],
    ["M9", 134.460, 86.370],
    ["M9", 134.460, 90.370],
    ["M9", 134.460, 94.370],
    ["M9", 134.460, 98.370],
    ["M9", 134.460, 136.370],
    ["M9", 134.460, 140.370],
    ["M9", 134.460, 144.370],
    ["M9", 134.460, 148.370],
    ["M9", 134.460, 186.370],
    ["M9", 134.460, 190.370],
    ["M9", 134.460, 194.370],
    ["M9", 134.460, 198.370],
    ["M9", 134.460, 236.370],
    ["M9", 134.460, 240.370],
    ["M9", 134.460, 244.370],
    ["M9", 134.460, 248.370],
    ["M9", 188.460, 4.000],
    ["M9", 188.460, 8.000],
    ["M9", 188.460, 12.000],
    ["M9", 188.460, 16.000],
    ["M9", 177.660, 4.000],
    ["M9", 177.660, 8.000],
    ["M9", 177.660, 12.000],
    ["M9", 177.660, 16.000],
    ["M9", 188.460, 36.370],
    ["M9", 188.460, 40.370],
    ["M9", 188.460, 44.370],
    ["M9", 188.460, 48.370],
    ["M9", 177.660, 36.370],
    ["M9", 177.660, 40.370],
    ["M9", 177.660, 44.370],
    ["M9", 177.660, 48.370],
    ["M9", 188.460, 86.370],
    ["M9", 188.460, 90.370],
    ["M9", 188.460, 94.370],
    ["M9", 188.460, 98.370],
    ["M9", 177.660, 86.370],
    ["M9", 177.660, 90.370],
    ["M9", 177.660, 94.370],
    ["M9", 177.660, 98.370],
    ["M9", 188.460, 136.370],
    ["M9", 188.460, 140.370],
    ["M9", 188.460, 144.370],
    ["M9", 188.460, 148.370],
    ["M9", 177.660, 136.370],
    ["M9", 177.660, 140.370],
    ["M9", 177.660, 144.370],
    ["M9", 177.660, 148.370],
    ["M9", 188.460, 186.370],
    ["M9", 188.460, 190.370],
    ["M9", 188.460, 194.370],
    ["M9", 188.460, 198.370],
    ["M9", 177.660, 186.370],
    ["M9", 177.660, 190.370],
    ["M9", 177.660, 194.370],
    ["M9", 177.660, 198.370],
    ["M9", 188.460, 236.370],
    ["M9", 188.460, 240.370],
    ["M9", 188.460, 244.370],
    ["M9", 188.460, 248.370],
    ["M9", 177.660, 236.370],
    ["M9", 177.660, 240.370],
    ["M9", 177.660, 244.370],
    ["M9", 177.660, 248.370],
    ["M9", 231.660, 4.000],
    ["M9", 231.660, 8.000],
    ["M9", 231.660, 12.000],
    ["M9", 231.660, 16.000],
    ["M9", 231.660, 36.370],
    ["M9", 231.660, 40.370],
    ["M9", 231.660, 44.370],
    ["M9", 231.660, 48.370],
    ["M9", 231.660, 86.370],
    ["M9", 231.660, 90.370],
    ["M9", 231.660, 94.370],
    ["M9", 231.660, 98.370],
    ["M9", 231.660, 136.370],
    ["M9", 231.660, 140.370],
    ["M9", 231.660, 144.370],
    ["M9", 231.660, 148.370],
    ["M9", 231.660, 186.370],
    ["M9", 231.660, 190.370],
    ["M9", 231.660, 194.370],
    ["M9", 231.660, 198.370],
    ["M9", 231.660, 236.370],
    ["M9", 231.660, 240.370],
    ["M9", 231.660, 244.370],
    ["M9", 231.660, 248.370],
    ["M9", 285.660, 4.000],
    ["M9", 285.660, 8.000],
    ["M9", 285.660, 12.000],
    ["M9", 285.660, 16.000],
    ["M9", 274.860, 4.000],
    ["M9", 274.860, 8.000],
    ["M9", 274.860, 12.000],
    ["M9", 274.860, 16.000],
    ["M9", 285.660, 36.370],
    ["M9", 285.660, 40.370],
    ["M9", 285.660, 44.370],
    ["M9", 285.660, 48.370],
    ["M9", 274.860, 36.370],
    ["M9", 274.860, 40.370],
    ["M9", 274.860, 44.370],
    ["M9", 274.860, 48.370],
    ["M9", 285.660, 86.370],
    ["M9", 285.660, 90.370],
    ["M9", 285.660, 94.370],
    ["M9", 285.660, 98.370],
    ["M9", 274.860, 86.370],
    ["M9", 274.860, 90.370],
    ["M9", 274.860, 94.370],
    ["M9", 274.860, 98.370],
    ["M9", 285.660, 136.370],
    ["M9", 285.660, 140.370],
    ["M9", 285.660, 144.370],
    ["M9", 285.660, 148.370],
    ["M9", 274.860, 136.370],
    ["M9", 274.860, 140.370],
    ["M9", 274.860, 144.370],
    ["M9", 274.860, 148.370],
    ["M9", 285.660, 186.370],
    ["M9", 285.660, 190.370],
    ["M9", 285.660, 194.370],
    ["M9", 285.660, 198.370],
    ["M9", 274.860, 186.370],
    ["M9", 274.860, 190.370],
    ["M9", 274.860, 194.370],
    ["M9", 274.860, 198.370],
    ["M9", 285.660, 236.370],
    ["M9", 285.660, 240.370],
    ["M9", 285.660, 244.370],
    ["M9", 285.660, 248.370],
    ["M9", 274.860, 236.370],
    ["M9", 274.860, 240.370],
    ["M9", 274.860, 244.370],
    ["M9", 274.860, 248.370],
    ["M9", 339.660, 4.000],
    ["M9", 339.660, 8.000],
    ["M9", 339.660, 12.000],
    ["M9", 339.660, 16.000],
    ["M9", 328.860, 4.000],
    ["M9", 328.860, 8.000],
    ["M9", 328.860, 12.000],
    ["M9", 328.860, 16.000],
    ["M9", 339.660, 36.370],
    ["M9", 339.660, 40.370],
    ["M9", 339.660, 44.370],
    ["M9", 339.660, 48.370],
    ["M9", 328.860, 36.370],
    ["M9", 328.860, 40.370],
    ["M9", 328.860, 44.370],
    ["M9", 328.860, 48.370],
    ["M9", 339.660, 86.370],
    ["M9", 339.660, 90.370],
    ["M9", 339.660, 94.370],
    ["M9", 339.660, 98.370],
    ["M9", 328.860, 86.370],
    ["M9", 328.860, 90.370],
    ["M9", 328.860, 94.370],
    ["M9", 328.860, 98.370],
    ["M9", 339.660, 136.370],
    ["M9", 339.660, 140.370],
    ["M9", 339.660, 144.370],
    ["M9", 339.660, 148.370],
    ["M9", 328.860, 136.370],
    ["M9", 328.860, 140.370],
    ["M9", 328.860, 144.370],
    ["M9", 328.860, 148.370],
    ["M9", 339.660, 186.370],
    ["M9", 339.660, 190.370],
    ["M9", 339.660, 194.370],
    ["M9", 339.660, 198.370],
    ["M9", 328.860, 186.370],
    ["M9", 328.860, 190.370],
    ["M9", 328.860, 194.370],
    ["M9", 328.860, 198.370],
    ["M9", 339.660, 236.370],
    ["M9", 339.660, 240.370],
    ["M9", 339.660, 244.370],
    ["M9", 339.660, 248.370],
    ["M9", 328.860, 236.370],
    ["M9", 328.860, 240.370],
    ["M9", 328.860, 244.370],
    ["M9", 328.860, 248.370],
    ["M9", 382.860, 4.000],
    ["M9", 382.860, 8.000],
    ["M9", 382.860, 12.000],
    ["M9", 382.860, 16.000],
    ["M9", 372.060, 4.000],
    ["M9", 372.060, 8.000],
    ["M9", 372.060, 12.000],
    ["M9", 372.060, 16.000],
    ["M9", 382.860, 36.370],
    ["M9", 382.860, 40.370],
    ["M9", 382.860, 44.370],
    ["M9", 382.860, 48.370],
    ["M9", 372.060, 36.370],
    ["M9", 372.060, 40.370],
    ["M9", 372.060, 44.370],
    ["M9", 372.060, 48.370],
    ["M9", 382.860, 86.370],
    ["M9", 382.860, 90.370],
    ["M9", 382.860, 94.370],
    ["M9", 382.860, 98.370],
    ["M9", 372.060, 86.370],
    ["M9", 372.060, 90.370],
    ["M9", 372.060, 94.370],
    ["M9", 372.060, 98.370],
    ["M9", 382.860, 136.370],
    ["M9", 382.860, 140.370],
    ["M9", 382.860, 144.370],
    ["M9", 382.860, 148.370],
    ["M9", 372.060, 136.370],
    ["M9", 372.060, 140.370],
    ["M9", 372.060, 144.370],
    ["M9", 372.060, 148.370],
    ["M9", 382.860, 186.370],
    ["M9", 382.860, 190.370],
    ["M9", 382.860, 194.370],
    ["M9", 382.860, 198.370],
    ["M9", 372.060, 186.370],
    ["M9", 372.060, 190.370],
    ["M9", 372.060, 194.370],
    ["M9", 372.060, 198.370],
    ["M9", 382.860, 236.370],
    ["M9", 382.860, 240.370],
    ["M9", 382.860, 244.370],
    ["M9", 382.860, 248.370],
    ["M9", 372.060, 236.370],
    ["M9", 372.060, 240.370],
    ["M9", 372.060, 244.370],
    ["M9", 372.060, 248.370],
]
