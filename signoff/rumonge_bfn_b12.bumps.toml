# Supply feed points under the top's bump pads, written by flow/top/bumps.tcl:
# 16.0 um pads on M9, each rail on a 50.0 um grid, the ground grid offset
# by half a pitch, and points every 4.0 um along the straps under each pad.
# Both grids are moved by -8.7 um in x and 0.0 um in y from the die's centre.
[power]
sources.VDD = [
    ["M9", 8.460, 11.370],
    ["M9", 8.460, 15.370],
    ["M9", 8.460, 19.370],
    ["M9", 8.460, 23.370],
    ["M9", 8.460, 61.370],
    ["M9", 8.460, 65.370],
    ["M9", 8.460, 69.370],
    ["M9", 8.460, 73.370],
    ["M9", 8.460, 111.370],
    ["M9", 8.460, 115.370],
    ["M9", 8.460, 119.370],
    ["M9", 8.460, 123.370],
    ["M9", 8.460, 161.370],
    ["M9", 8.460, 165.370],
    ["M9", 8.460, 169.370],
    ["M9", 8.460, 173.370],
    ["M9", 8.460, 211.370],
    ["M9", 8.460, 215.370],
    ["M9", 8.460, 219.370],
    ["M9", 8.460, 223.370],
    ["M9", 8.460, 243.740],
    ["M9", 8.460, 247.740],
    ["M9", 8.460, 251.740],
    ["M9", 8.460, 255.740],
    ["M9", 51.660, 11.370],
    ["M9", 51.660, 15.370],
    ["M9", 51.660, 19.370],
    ["M9", 51.660, 23.370],
    ["M9", 40.860, 11.370],
    ["M9", 40.860, 15.370],
    ["M9", 40.860, 19.370],
    ["M9", 40.860, 23.370],
    ["M9", 51.660, 61.370],
    ["M9", 51.660, 65.370],
    ["M9", 51.660, 69.370],
    ["M9", 51.660, 73.370],
    ["M9", 40.860, 61.370],
    ["M9", 40.860, 65.370],
    ["M9", 40.860, 69.370],
    ["M9", 40.860, 73.370],
    ["M9", 51.660, 111.370],
    ["M9", 51.660, 115.370],
    ["M9", 51.660, 119.370],
    ["M9", 51.660, 123.370],
    ["M9", 40.860, 111.370],
    ["M9", 40.860, 115.370],
    ["M9", 40.860, 119.370],
    ["M9", 40.860, 123.370],
    ["M9", 51.660, 161.370],
    ["M9", 51.660, 165.370],
    ["M9", 51.660, 169.370],
    ["M9", 51.660, 173.370],
    ["M9", 40.860, 161.370],
    ["M9", 40.860, 165.370],
    ["M9", 40.860, 169.370],
    ["M9", 40.860, 173.370],
    ["M9", 51.660, 211.370],
    ["M9", 51.660, 215.370],
    ["M9", 51.660, 219.370],
    ["M9", 51.660, 223.370],
    ["M9", 40.860, 211.370],
    ["M9", 40.860, 215.370],
    ["M9", 40.860, 219.370],
    ["M9", 40.860, 223.370],
    ["M9", 51.660, 243.740],
    ["M9", 51.660, 247.740],
    ["M9", 51.660, 251.740],
    ["M9", 51.660, 255.740],
    ["M9", 40.860, 243.740],
    ["M9", 40.860, 247.740],
    ["M9", 40.860, 251.740],
    ["M9", 40.860, 255.740],
    ["M9", 105.660, 11.370],
    ["M9", 105.660, 15.370],
    ["M9", 105.660, 19.370],
    ["M9", 105.660, 23.370],
    ["M9", 94.860, 11.370],
    ["M9", 94.860, 15.370],
    ["M9", 94.860, 19.370],
    ["M9", 94.860, 23.370],
    ["M9", 105.660, 61.370],
    ["M9", 105.660, 65.370],
    ["M9", 105.660, 69.370],
    ["M9", 105.660, 73.370],
    ["M9", 94.860, 61.370],
    ["M9", 94.860, 65.370],
    ["M9", 94.860, 69.370],
    ["M9", 94.860, 73.370],
    ["M9", 105.660, 111.370],
    ["M9", 105.660, 115.370],
    ["M9", 105.660, 119.370],
    ["M9", 105.660, 123.370],
    ["M9", 94.860, 111.370],
    ["M9", 94.860, 115.370],
    ["M9", 94.860, 119.370],
    ["M9", 94.860, 123.370],
    ["M9", 105.660, 161.370],
    ["M9", 105.660, 165.370],
    ["M9", 105.660, 169.370],
    ["M9", 105.660, 173.370],
    ["M9", 94.860, 161.370],
    ["M9", 94.860, 165.370],
    ["M9", 94.860, 169.370],
    ["M9", 94.860, 173.370],
    ["M9", 105.660, 211.370],
    ["M9", 105.660, 215.370],
    ["M9", 105.660, 219.370],
    ["M9", 105.660, 223.370],
    ["M9", 94.860, 211.370],
    ["M9", 94.860, 215.370],
    ["M9", 94.860, 219.370],
    ["M9", 94.860, 223.370],
    ["M9", 105.660, 243.740],
    ["M9", 105.660, 247.740],
    ["M9", 105.660, 251.740],
    ["M9", 105.660, 255.740],
    ["M9", 94.860, 243.740],
    ["M9", 94.860, 247.740],
    ["M9", 94.860, 251.740],
    ["M9", 94.860, 255.740],
    ["M9", 148.860, 11.370],
    ["M9", 148.860, 15.370],
    ["M9", 148.860, 19.370],
    ["M9", 148.860, 23.370],
    ["M9", 148.860, 61.370],
    ["M9", 148.860, 65.370],
    ["M9", 148.860, 69.370],
    ["M9", 148.860, 73.370],
    ["M9", 148.860, 111.370],
    ["M9", 148.860, 115.370],
    ["M9", 148.860, 119.370],
    ["M9", 148.860, 123.370],
    ["M9", 148.860, 161.370],
    ["M9", 148.860, 165.370],
    ["M9", 148.860, 169.370],
    ["M9", 148.860, 173.370],
    ["M9", 148.860, 211.370],
    ["M9", 148.860, 215.370],
    ["M9", 148.860, 219.370],
    ["M9", 148.860, 223.370],
    ["M9", 148.860, 243.740],
    ["M9", 148.860, 247.740],
    ["M9", 148.860, 251.740],
    ["M9", 148.860, 255.740],
    ["M9", 202.860, 11.370],
    ["M9", 202.860, 15.370],
    ["M9", 202.860, 19.370],
    ["M9", 202.860, 23.370],
    ["M9", 192.060, 11.370],
    ["M9", 192.060, 15.370],
    ["M9", 192.060, 19.370],
    ["M9", 192.060, 23.370],
    ["M9", 202.860, 61.370],
    ["M9", 202.860, 65.370],
    ["M9", 202.860, 69.370],
    ["M9", 202.860, 73.370],
    ["M9", 192.060, 61.370],
    ["M9", 192.060, 65.370],
    ["M9", 192.060, 69.370],
    ["M9", 192.060, 73.370],
    ["M9", 202.860, 111.370],
    ["M9", 202.860, 115.370],
    ["M9", 202.860, 119.370],
    ["M9", 202.860, 123.370],
    ["M9", 192.060, 111.370],
    ["M9", 192.060, 115.370],
    ["M9", 192.060, 119.370],
    ["M9", 192.060, 123.370],
    ["M9", 202.860, 161.370],
    ["M9", 202.860, 165.370],
    ["M9", 202.860, 169.370],
    ["M9", 202.860, 173.370],
    ["M9", 192.060, 161.370],
    ["M9", 192.060, 165.370],
    ["M9", 192.060, 169.370],
    ["M9", 192.060, 173.370],
    ["M9", 202.860, 211.370],
    ["M9", 202.860, 215.370],
    ["M9", 202.860, 219.370],
    ["M9", 202.860, 223.370],
    ["M9", 192.060, 211.370],
    ["M9", 192.060, 215.370],
    ["M9", 192.060, 219.370],
    ["M9", 192.060, 223.370],
    ["M9", 202.860, 243.740],
    ["M9", 202.860, 247.740],
    ["M9", 202.860, 251.740],
    ["M9", 202.860, 255.740],
    ["M9", 192.060, 243.740],
    ["M9", 192.060, 247.740],
    ["M9", 192.060, 251.740],
    ["M9", 192.060, 255.740],
    ["M9", 246.060, 11.370],
    ["M9", 246.060, 15.370],
    ["M9", 246.060, 19.370],
    ["M9", 246.060, 23.370],
    ["M9", 246.060, 61.370],
    ["M9", 246.060, 65.370],
    ["M9", 246.060, 69.370],
    ["M9", 246.060, 73.370],
    ["M9", 246.060, 111.370],
    ["M9", 246.060, 115.370],
    ["M9", 246.060, 119.370],
    ["M9", 246.060, 123.370],
    ["M9", 246.060, 161.370],
    ["M9", 246.060, 165.370],
    ["M9", 246.060, 169.370],
    ["M9", 246.060, 173.370],
    ["M9", 246.060, 211.370],
    ["M9", 246.060, 215.370],
    ["M9", 246.060, 219.370],
    ["M9", 246.060, 223.370],
    ["M9", 246.060, 243.740],
    ["M9", 246.060, 247.740],
    ["M9", 246.060, 251.740],
    ["M9", 246.060, 255.740],
    ["M9", 300.060, 11.370],
    ["M9", 300.060, 15.370],
    ["M9", 300.060, 19.370],
    ["M9", 300.060, 23.370],
    ["M9", 300.060, 61.370],
    ["M9", 300.060, 65.370],
    ["M9", 300.060, 69.370],
    ["M9", 300.060, 73.370],
    ["M9", 300.060, 111.370],
    ["M9", 300.060, 115.370],
    ["M9", 300.060, 119.370],
    ["M9", 300.060, 123.370],
    ["M9", 300.060, 161.370],
    ["M9", 300.060, 165.370],
    ["M9", 300.060, 169.370],
    ["M9", 300.060, 173.370],
    ["M9", 300.060, 211.370],
    ["M9", 300.060, 215.370],
    ["M9", 300.060, 219.370],
    ["M9", 300.060, 223.370],
    ["M9", 300.060, 243.740],
    ["M9", 300.060, 247.740],
    ["M9", 300.060, 251.740],
    ["M9", 300.060, 255.740],
    ["M9", 354.060, 11.370],
    ["M9", 354.060, 15.370],
    ["M9", 354.060, 19.370],
    ["M9", 354.060, 23.370],
    ["M9", 343.260, 11.370],
    ["M9", 343.260, 15.370],
    ["M9", 343.260, 19.370],
    ["M9", 343.260, 23.370],
    ["M9", 354.060, 61.370],
    ["M9", 354.060, 65.370],
    ["M9", 354.060, 69.370],
    ["M9", 354.060, 73.370],
    ["M9", 343.260, 61.370],
    ["M9", 343.260, 65.370],
    ["M9", 343.260, 69.370],
    ["M9", 343.260, 73.370],
    ["M9", 354.060, 111.370],
    ["M9", 354.060, 115.370],
    ["M9", 354.060, 119.370],
    ["M9", 354.060, 123.370],
    ["M9", 343.260, 111.370],
    ["M9", 343.260, 115.370],
    ["M9", 343.260, 119.370],
    ["M9", 343.260, 123.370],
    ["M9", 354.060, 161.370],
    ["M9", 354.060, 165.370],
    ["M9", 354.060, 169.370],
    ["M9", 354.060, 173.370],
    ["M9", 343.260, 161.370],
    ["M9", 343.260, 165.370],
    ["M9", 343.260, 169.370],
    ["M9", 343.260, 173.370],
    ["M9", 354.060, 211.370],
    ["M9", 354.060, 215.370],
    ["M9", 354.060, 219.370],
    ["M9", 354.060, 223.370],
    ["M9", 343.260, 211.370],
    ["M9", 343.260, 215.370],
    ["M9", 343.260, 219.370],
    ["M9", 343.260, 223.370],
    ["M9", 354.060, 243.740],
    ["M9", 354.060, 247.740],
    ["M9", 354.060, 251.740],
    ["M9", 354.060, 255.740],
    ["M9", 343.260, 243.740],
    ["M9", 343.260, 247.740],
    ["M9", 343.260, 251.740],
    ["M9", 343.260, 255.740],
    ["M9", 386.460, 11.370],
    ["M9", 386.460, 15.370],
    ["M9", 386.460, 19.370],
    ["M9", 386.460, 23.370],
    ["M9", 375.660, 11.370],
    ["M9", 375.660, 15.370],
    ["M9", 375.660, 19.370],
    ["M9", 375.660, 23.370],
    ["M9", 386.460, 61.370],
    ["M9", 386.460, 65.370],
    ["M9", 386.460, 69.370],
    ["M9", 386.460, 73.370],
    ["M9", 375.660, 61.370],
    ["M9", 375.660, 65.370],
    ["M9", 375.660, 69.370],
    ["M9", 375.660, 73.370],
    ["M9", 386.460, 111.370],
    ["M9", 386.460, 115.370],
    ["M9", 386.460, 119.370],
    ["M9", 386.460, 123.370],
    ["M9", 375.660, 111.370],
    ["M9", 375.660, 115.370],
    ["M9", 375.660, 119.370],
    ["M9", 375.660, 123.370],
    ["M9", 386.460, 161.370],
    ["M9", 386.460, 165.370],
    ["M9", 386.460, 169.370],
    ["M9", 386.460, 173.370],
    ["M9", 375.660, 161.370],
    ["M9", 375.660, 165.370],
    ["M9", 375.660, 169.370],
    ["M9", 375.660, 173.370],
    ["M9", 386.460, 211.370],
    ["M9", 386.460, 215.370],
    ["M9", 386.460, 219.370],
    ["M9", 386.460, 223.370],
    ["M9", 375.660, 211.370],
    ["M9", 375.660, 215.370],
    ["M9", 375.660, 219.370],
    ["M9", 375.660, 223.370],
    ["M9", 386.460, 243.740],
    ["M9", 386.460, 247.740],
    ["M9", 386.460, 251.740],
    ["M9", 386.460, 255.740],
    ["M9", 375.660, 243.740],
    ["M9", 375.660, 247.740],
    ["M9", 375.660, 251.740],
    ["M9", 375.660, 255.740],
]
sources.VSS = [
    ["M9", 24.660, 4.000],
    ["M9", 24.660, 8.000],
    ["M9", 24.660, 12.000],
    ["M9", 24.660, 16.000],
    ["M9", 24.660, 36.370],
    ["M9", 24.660, 40.370],
    ["M9", 24.660, 44.370],
    ["M9", 24.660, 48.370],
    ["M9", 24.660, 86.370],
    ["M9", 24.660, 90.370],
    ["M9", 24.660, 94.370],
    ["M9", 24.660, 98.370],
    ["M9", 24.660, 136.370],
    ["M9", 24.660, 140.370],
    ["M9", 24.660, 144.370],
    ["M9", 24.660, 148.370],
    ["M9", 24.660, 186.370],
    ["M9", 24.660, 190.370],
    ["M9", 24.660, 194.370],
    ["M9", 24.660, 198.370],
    ["M9", 24.660, 236.370],
    ["M9", 24.660, 240.370],
    ["M9", 24.660, 244.370],
    ["M9", 24.660, 248.370],
    ["M9", 78.660, 4.000],
    ["M9", 78.660, 8.000],
    ["M9", 78.660, 12.000],
    ["M9", 78.660, 16.000],
    ["M9", 67.860, 4.000],
    ["M9", 67.860, 8.000],
    ["M9", 67.860, 12.000],
    ["M9", 67.860, 16.000],
    ["M9", 78.660, 36.370],
    ["M9", 78.660, 40.370],
    ["M9", 78.660, 44.370],
    ["M9", 78.660, 48.370],
    ["M9", 67.860, 36.370],
    ["M9", 67.860, 40.370],
    ["M9", 67.860, 44.370],
    ["M9", 67.860, 48.370],
    ["M9", 78.660, 86.370],
    ["M9", 78.660, 90.370],
    ["M9", 78.660, 94.370],
    ["M9", 78.660, 98.370],
    ["M9", 67.860, 86.370],
    ["M9", 67.860, 90.370],
    ["M9", 67.860, 94.370],
    ["M9", 67.860, 98.370],
    ["M9", 78.660, 136.370],
    ["M9", 78.660, 140.370],
    ["M9", 78.660, 144.370],
    ["M9", 78.660, 148.370],
    ["M9", 67.860, 136.370],
    ["M9", 67.860, 140.370],
    ["M9", 67.860, 144.370],
    ["M9", 67.860, 148.370],
    ["M9", 78.660, 186.370],
    ["M9", 78.660, 190.370],
    ["M9", 78.660, 194.370],
    ["M9", 78.660, 198.370],
    ["M9", 67.860, 186.370],
    ["M9", 67.860, 190.370],
    ["M9", 67.860, 194.370],
    ["M9", 67.860, 198.370],
    ["M9", 78.660, 236.370],
    ["M9", 78.660, 240.370],
    ["M9", 78.660, 244.370],
    ["M9", 78.660, 248.370],
    ["M9", 67.860, 236.370],
    ["M9", 67.860, 240.370],
    ["M9", 67.860, 244.370],
    ["M9", 67.860, 248.370],
    ["M9", 121.860, 4.000],
    ["M9", 121.860, 8.000],
    ["M9", 121.860, 12.000],
    ["M9", 121.860, 16.000],
    ["M9", 121.860, 36.370],
    ["M9", 121.860, 40.370],
    ["M9", 121.860, 44.370],
    ["M9", 121.860, 48.370],
    ["M9", 121.860, 86.370],
    ["M9", 121.860, 90.370],
    ["M9", 121.860, 94.370],
    ["M9", 121.860, 98.370],
    ["M9", 121.860, 136.370],
    ["M9", 121.860, 140.370],
    ["M9", 121.860, 144.370],
    ["M9", 121.860, 148.370],
    ["M9", 121.860, 186.370],
    ["M9", 121.860, 190.370],
    ["M9", 121.860, 194.370],
    ["M9", 121.860, 198.370],
    ["M9", 121.860, 236.370],
    ["M9", 121.860, 240.370],
    ["M9", 121.860, 244.370],
    ["M9", 121.860, 248.370],
    ["M9", 175.860, 4.000],
    ["M9", 175.860, 8.000],
    ["M9", 175.860, 12.000],
    ["M9", 175.860, 16.000],
    ["M9", 175.860, 36.370],
    ["M9", 175.860, 40.370],
    ["M9", 175.860, 44.370],
    ["M9", 175.860, 48.370],
    ["M9", 175.860, 86.370],
    ["M9", 175.860, 90.370],
    ["M9", 175.860, 94.370],
    ["M9", 175.860, 98.370],
    ["M9", 175.860, 136.370],
    ["M9", 175.860, 140.370],
    ["M9", 175.860, 144.370],
    ["M9", 175.860, 148.370],
    ["M9", 175.860, 186.370],
    ["M9", 175.860, 190.370],
    ["M9", 175.860, 194.370],
    ["M9", 175.860, 198.370],
    ["M9", 175.860, 236.370],
    ["M9", 175.860, 240.370],
    ["M9", 175.860, 244.370],
    ["M9", 175.860, 248.370],
    ["M9", 229.860, 4.000],
    ["M9", 229.860, 8.000],
    ["M9", 229.860, 12.000],
    ["M9", 229.860, 16.000],
    ["M9", 219.060, 4.000],
    ["M9", 219.060, 8.000],
    ["M9", 219.060, 12.000],
    ["M9", 219.060, 16.000],
    ["M9", 229.860, 36.370],
    ["M9", 229.860, 40.370],
    ["M9", 229.860, 44.370],
    ["M9", 229.860, 48.370],
    ["M9", 219.060, 36.370],
    ["M9", 219.060, 40.370],
    ["M9", 219.060, 44.370],
    ["M9", 219.060, 48.370],
    ["M9", 229.860, 86.370],
    ["M9", 229.860, 90.370],
    ["M9", 229.860, 94.370],
    ["M9", 229.860, 98.370],
    ["M9", 219.060, 86.370],
    ["M9", 219.060, 90.370],
    ["M9", 219.060, 94.370],
    ["M9", 219.060, 98.370],
    ["M9", 229.860, 136.370],
    ["M9", 229.860, 140.370],
    ["M9", 229.860, 144.370],
    ["M9", 229.860, 148.370],
    ["M9", 219.060, 136.370],
    ["M9", 219.060, 140.370],
    ["M9", 219.060, 144.370],
    ["M9", 219.060, 148.370],
    ["M9", 229.860, 186.370],
    ["M9", 229.860, 190.370],
    ["M9", 229.860, 194.370],
    ["M9", 229.860, 198.370],
    ["M9", 219.060, 186.370],
    ["M9", 219.060, 190.370],
    ["M9", 219.060, 194.370],
    ["M9", 219.060, 198.370],
    ["M9", 229.860, 236.370],
    ["M9", 229.860, 240.370],
    ["M9", 229.860, 244.370],
    ["M9", 229.860, 248.370],
    ["M9", 219.060, 236.370],
    ["M9", 219.060, 240.370],
    ["M9", 219.060, 244.370],
    ["M9", 219.060, 248.370],
    ["M9", 273.060, 4.000],
    ["M9", 273.060, 8.000],
    ["M9", 273.060, 12.000],
    ["M9", 273.060, 16.000],
    ["M9", 273.060, 36.370],
    ["M9", 273.060, 40.370],
    ["M9", 273.060, 44.370],
    ["M9", 273.060, 48.370],
    ["M9", 273.060, 86.370],
    ["M9", 273.060, 90.370],
    ["M9", 273.060, 94.370],
    ["M9", 273.060, 98.370],
    ["M9", 273.060, 136.370],
    ["M9", 273.060, 140.370],
    ["M9", 273.060, 144.370],
    ["M9", 273.060, 148.370],
    ["M9", 273.060, 186.370],
    ["M9", 273.060, 190.370],
    ["M9", 273.060, 194.370],
    ["M9", 273.060, 198.370],
    ["M9", 273.060, 236.370],
    ["M9", 273.060, 240.370],
    ["M9", 273.060, 244.370],
    ["M9", 273.060, 248.370],
    ["M9", 327.060, 4.000],
    ["M9", 327.060, 8.000],
    ["M9", 327.060, 12.000],
    ["M9", 327.060, 16.000],
    ["M9", 316.260, 4.000],
    ["M9", 316.260, 8.000],
    ["M9", 316.260, 12.000],
    ["M9", 316.260, 16.000],
    ["M9", 327.060, 36.370],
    ["M9", 327.060, 40.370],
    ["M9", 327.060, 44.370],
    ["M9", 327.060, 48.370],
    ["M9", 316.260, 36.370],
    ["M9", 316.260, 40.370],
    ["M9", 316.260, 44.370],
    ["M9", 316.260, 48.370],
    ["M9", 327.060, 86.370],
    ["M9", 327.060, 90.370],
    ["M9", 327.060, 94.370],
    ["M9", 327.060, 98.370],
    ["M9", 316.260, 86.370],
    ["M9", 316.260, 90.370],
    ["M9", 316.260, 94.370],
    ["M9", 316.260, 98.370],
    ["M9", 327.060, 136.370],
    ["M9", 327.060, 140.370],
    ["M9", 327.060, 144.370],
    ["M9", 327.060, 148.370],
    ["M9", 316.260, 136.370],
    ["M9", 316.260, 140.370],
    ["M9", 316.260, 144.370],
    ["M9", 316.260, 148.370],
    ["M9", 327.060, 186.370],
    ["M9", 327.060, 190.370],
    ["M9", 327.060, 194.370],
    ["M9", 327.060, 198.370],
    ["M9", 316.260, 186.370],
    ["M9", 316.260, 190.370],
    ["M9", 316.260, 194.370],
    ["M9", 316.260, 198.370],
    ["M9", 327.060, 236.370],
    ["M9", 327.060, 240.370],
    ["M9", 327.060, 244.370],
    ["M9", 327.060, 248.370],
    ["M9", 316.260, 236.370],
    ["M9", 316.260, 240.370],
    ["M9", 316.260, 244.370],
    ["M9", 316.260, 248.370],
    ["M9", 381.060, 4.000],
    ["M9", 381.060, 8.000],
    ["M9", 381.060, 12.000],
    ["M9", 381.060, 16.000],
    ["M9", 370.260, 4.000],
    ["M9", 370.260, 8.000],
    ["M9", 370.260, 12.000],
    ["M9", 370.260, 16.000],
    ["M9", 381.060, 36.370],
    ["M9", 381.060, 40.370],
    ["M9", 381.060, 44.370],
    ["M9", 381.060, 48.370],
    ["M9", 370.260, 36.370],
    ["M9", 370.260, 40.370],
    ["M9", 370.260, 44.370],
    ["M9", 370.260, 48.370],
    ["M9", 381.060, 86.370],
    ["M9", 381.060, 90.370],
    ["M9", 381.060, 94.370],
    ["M9", 381.060, 98.370],
    ["M9", 370.260, 86.370],
    ["M9", 370.260, 90.370],
    ["M9", 370.260, 94.370],
    ["M9", 370.260, 98.370],
    ["M9", 381.060, 136.370],
    ["M9", 381.060, 140.370],
    ["M9", 381.060, 144.370],
    ["M9", 381.060, 148.370],
    ["M9", 370.260, 136.370],
    ["M9", 370.260, 140.370],
    ["M9", 370.260, 144.370],
    ["M9", 370.260, 148.370],
    ["M9", 381.060, 186.370],
    ["M9", 381.060, 190.370],
    ["M9", 381.060, 194.370],
    ["M9", 381.060, 198.370],
    ["M9", 370.260, 186.370],
    ["M9", 370.260, 190.370],
    ["M9", 370.260, 194.370],
    ["M9", 370.260, 198.370],
    ["M9", 381.060, 236.370],
    ["M9", 381.060, 240.370],
    ["M9", 381.060, 244.370],
    ["M9", 381.060, 248.370],
    ["M9", 370.260, 236.370],
    ["M9", 370.260, 240.370],
    ["M9", 370.260, 244.370],
    ["M9", 370.260, 248.370],
]
