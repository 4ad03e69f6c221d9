# Supply feed points under the top's bump pads, written by flow/top/bumps.tcl:
# 16.0 um pads on M9, each rail on a 50.0 um grid, the ground grid offset
# by half a pitch, and points every 4.0 um along the straps under each pad.
[power]
sources.VDD = [
    ["M9", 21.060, 8.240],
    ["M9", 21.060, 12.240],
    ["M9", 21.060, 16.240],
    ["M9", 21.060, 20.240],
    ["M9", 10.260, 8.240],
    ["M9", 10.260, 12.240],
    ["M9", 10.260, 16.240],
    ["M9", 10.260, 20.240],
    ["M9", 21.060, 58.240],
    ["M9", 21.060, 62.240],
    ["M9", 21.060, 66.240],
    ["M9", 21.060, 70.240],
    ["M9", 10.260, 58.240],
    ["M9", 10.260, 62.240],
    ["M9", 10.260, 66.240],
    ["M9", 10.260, 70.240],
    ["M9", 21.060, 108.240],
    ["M9", 21.060, 112.240],
    ["M9", 21.060, 116.240],
    ["M9", 21.060, 120.240],
    ["M9", 10.260, 108.240],
    ["M9", 10.260, 112.240],
    ["M9", 10.260, 116.240],
    ["M9", 10.260, 120.240],
    ["M9", 21.060, 158.240],
    ["M9", 21.060, 162.240],
    ["M9", 21.060, 166.240],
    ["M9", 21.060, 170.240],
    ["M9", 10.260, 158.240],
    ["M9", 10.260, 162.240],
    ["M9", 10.260, 166.240],
    ["M9", 10.260, 170.240],
    ["M9", 21.060, 208.240],
    ["M9", 21.060, 212.240],
    ["M9", 21.060, 216.240],
    ["M9", 21.060, 220.240],
    ["M9", 10.260, 208.240],
    ["M9", 10.260, 212.240],
    ["M9", 10.260, 216.240],
    ["M9", 10.260, 220.240],
    ["M9", 21.060, 258.240],
    ["M9", 21.060, 262.240],
    ["M9", 21.060, 266.240],
    ["M9", 21.060, 270.240],
    ["M9", 10.260, 258.240],
    ["M9", 10.260, 262.240],
    ["M9", 10.260, 266.240],
    ["M9", 10.260, 270.240],
    ["M9", 21.060, 287.480],
    ["M9", 21.060, 291.480],
    ["M9", 21.060, 295.480],
    ["M9", 21.060, 299.480],
    ["M9", 10.260, 287.480],
    ["M9", 10.260, 291.480],
    ["M9", 10.260, 295.480],
    ["M9", 10.260, 299.480],
    ["M9", 64.260, 8.240],
    ["M9", 64.260, 12.240],
    ["M9", 64.260, 16.240],
    ["M9", 64.260, 20.240],
    ["M9", 64.260, 58.240],
    ["M9", 64.260, 62.240],
    ["M9", 64.260, 66.240],
    ["M9", 64.260, 70.240],
    ["M9", 64.260, 108.240],
    ["M9", 64.260, 112.240],
    ["M9", 64.260, 116.240],
    ["M9", 64.260, 120.240],
    ["M9", 64.260, 158.240],
    ["M9", 64.260, 162.240],
    ["M9", 64.260, 166.240],
    ["M9", 64.260, 170.240],
    ["M9", 64.260, 208.240],
    ["M9", 64.260, 212.240],
    ["M9", 64.260, 216.240],
    ["M9", 64.260, 220.240],
    ["M9", 64.260, 258.240],
    ["M9", 64.260, 262.240],
    ["M9", 64.260, 266.240],
    ["M9", 64.260, 270.240],
    ["M9", 64.260, 287.480],
    ["M9", 64.260, 291.480],
    ["M9", 64.260, 295.480],
    ["M9", 64.260, 299.480],
    ["M9", 118.260, 8.240],
    ["M9", 118.260, 12.240],
    ["M9", 118.260, 16.240],
    ["M9", 118.260, 20.240],
    ["M9", 107.460, 8.240],
    ["M9", 107.460, 12.240],
    ["M9", 107.460, 16.240],
    ["M9", 107.460, 20.240],
    ["M9", 118.260, 58.240],
    ["M9", 118.260, 62.240],
    ["M9", 118.260, 66.240],
    ["M9", 118.260, 70.240],
    ["M9", 107.460, 58.240],
    ["M9", 107.460, 62.240],
    ["M9", 107.460, 66.240],
    ["M9", 107.460, 70.240],
    ["M9", 118.260, 108.240],
    ["M9", 118.260, 112.240],
    ["M9", 118.260, 116.240],
    ["M9", 118.260, 120.240],
    ["M9", 107.460, 108.240],
    ["M9", 107.460, 112.240],
    ["M9", 107.460, 116.240],
    ["M9", 107.460, 120.240],
    ["M9", 118.260, 158.240],
    ["M9", 118.260, 162.240],
    ["M9", 118.260, 166.240],
    ["M9", 118.260, 170.240],
    ["M9", 107.460, 158.240],
    ["M9", 107.460, 162.240],
    ["M9", 107.460, 166.240],
    ["M9", 107.460, 170.240],
    ["M9", 118.260, 208.240],
    ["M9", 118.260, 212.240],
    ["M9", 118.260, 216.240],
    ["M9", 118.260, 220.240],
    ["M9", 107.460, 208.240],
    ["M9", 107.460, 212.240],
    ["M9", 107.460, 216.240],
    ["M9", 107.460, 220.240],
    ["M9", 118.260, 258.240],
    ["M9", 118.260, 262.240],
    ["M9", 118.260, 266.240],
    ["M9", 118.260, 270.240],
    ["M9", 107.460, 258.240],
    ["M9", 107.460, 262.240],
    ["M9", 107.460, 266.240],
    ["M9", 107.460, 270.240],
    ["M9", 118.260, 287.480],
    ["M9", 118.260, 291.480],
    ["M9", 118.260, 295.480],
    ["M9", 118.260, 299.480],
    ["M9", 107.460, 287.480],
    ["M9", 107.460, 291.480],
    ["M9", 107.460, 295.480],
    ["M9", 107.460, 299.480],
    ["M9", 172.260, 8.240],
    ["M9", 172.260, 12.240],
    ["M9", 172.260, 16.240],
    ["M9", 172.260, 20.240],
    ["M9", 161.460, 8.240],
    ["M9", 161.460, 12.240],
    ["M9", 161.460, 16.240],
    ["M9", 161.460, 20.240],
    ["M9", 172.260, 58.240],
    ["M9", 172.260, 62.240],
    ["M9", 172.260, 66.240],
    ["M9", 172.260, 70.240],
    ["M9", 161.460, 58.240],
    ["M9", 161.460, 62.240],
    ["M9", 161.460, 66.240],
    ["M9", 161.460, 70.240],
    ["M9", 172.260, 108.240],
    ["M9", 172.260, 112.240],
    ["M9", 172.260, 116.240],
    ["M9", 172.260, 120.240],
    ["M9", 161.460, 108.240],
    ["M9", 161.460, 112.240],
    ["M9", 161.460, 116.240],
    ["M9", 161.460, 120.240],
    ["M9", 172.260, 158.240],
    ["M9", 172.260, 162.240],
    ["M9", 172.260, 166.240],
    ["M9", 172.260, 170.240],
    ["M9", 161.460, 158.240],
    ["M9", 161.460, 162.240],
    ["M9", 161.460, 166.240],
    ["M9", 161.460, 170.240],
    ["M9", 172.260, 208.240],
    ["M9", 172.260, 212.240],
    ["M9", 172.260, 216.240],
    ["M9", 172.260, 220.240],
    ["M9", 161.460, 208.240],
    ["M9", 161.460, 212.240],
    ["M9", 161.460, 216.240],
    ["M9", 161.460, 220.240],
    ["M9", 172.260, 258.240],
    ["M9", 172.260, 262.240],
    ["M9", 172.260, 266.240],
    ["M9", 172.260, 270.240],
    ["M9", 161.460, 258.240],
    ["M9", 161.460, 262.240],
    ["M9", 161.460, 266.240],
    ["M9", 161.460, 270.240],
    ["M9", 172.260, 287.480],
    ["M9", 172.260, 291.480],
    ["M9", 172.260, 295.480],
    ["M9", 172.260, 299.480],
    ["M9", 161.460, 287.480],
    ["M9", 161.460, 291.480],
    ["M9", 161.460, 295.480],
    ["M9", 161.460, 299.480],
    ["M9", 215.460, 8.240],
    ["M9", 215.460, 12.240],
    ["M9", 215.460, 16.240],
    ["M9", 215.460, 20.240],
    ["M9", 215.460, 58.240],
    ["M9", 215.460, 62.240],
    ["M9", 215.460, 66.240],
    ["M9", 215.460, 70.240],
    ["M9", 215.460, 108.240],
    ["M9", 215.460, 112.240],
    ["M9", 215.460, 116.240],
    ["M9", 215.460, 120.240],
    ["M9", 215.460, 158.240],
    ["M9", 215.460, 162.240],
    ["M9", 215.460, 166.240],
    ["M9", 215.460, 170.240],
    ["M9", 215.460, 208.240],
    ["M9", 215.460, 212.240],
    ["M9", 215.460, 216.240],
    ["M9", 215.460, 220.240],
    ["M9", 215.460, 258.240],
    ["M9", 215.460, 262.240],
    ["M9", 215.460, 266.240],
    ["M9", 215.460, 270.240],
    ["M9", 215.460, 287.480],
    ["M9", 215.460, 291.480],
    ["M9", 215.460, 295.480],
    ["M9", 215.460, 299.480],
    ["M9", 269.460, 8.240],
    ["M9", 269.460, 12.240],
    ["M9", 269.460, 16.240],
    ["M9", 269.460, 20.240],
    ["M9", 258.660, 8.240],
    ["M9", 258.660, 12.240],
    ["M9", 258.660, 16.240],
    ["M9", 258.660, 20.240],
    ["M9", 269.460, 58.240],
    ["M9", 269.460, 62.240],
    ["M9", 269.460, 66.240],
    ["M9", 269.460, 70.240],
    ["M9", 258.660, 58.240],
    ["M9", 258.660, 62.240],
    ["M9", 258.660, 66.240],
    ["M9", 258.660, 70.240],
    ["M9", 269.460, 108.240],
    ["M9", 269.460, 112.240],
    ["M9", 269.460, 116.240],
    ["M9", 269.460, 120.240],
    ["M9", 258.660, 108.240],
    ["M9", 258.660, 112.240],
    ["M9", 258.660, 116.240],
    ["M9", 258.660, 120.240],
    ["M9", 269.460, 158.240],
    ["M9", 269.460, 162.240],
    ["M9", 269.460, 166.240],
    ["M9", 269.460, 170.240],
    ["M9", 258.660, 158.240],
    ["M9", 258.660, 162.240],
    ["M9", 258.660, 166.240],
    ["M9", 258.660, 170.240],
    ["M9", 269.460, 208.240],
    ["M9", 269.460, 212.240],
    ["M9", 269.460, 216.240],
    ["M9", 269.460, 220.240],
    ["M9", 258.660, 208.240],
    ["M9", 258.660, 212.240],
    ["M9", 258.660, 216.240],
    ["M9", 258.660, 220.240],
    ["M9", 269.460, 258.240],
    ["M9", 269.460, 262.240],
    ["M9", 269.460, 266.240],
    ["M9", 269.460, 270.240],
    ["M9", 258.660, 258.240],
    ["M9", 258.660, 262.240],
    ["M9", 258.660, 266.240],
    ["M9", 258.660, 270.240],
    ["M9", 269.460, 287.480],
    ["M9", 269.460, 291.480],
    ["M9", 269.460, 295.480],
    ["M9", 269.460, 299.480],
    ["M9", 258.660, 287.480],
    ["M9", 258.660, 291.480],
    ["M9", 258.660, 295.480],
    ["M9", 258.660, 299.480],
    ["M9", 312.660, 8.240],
    ["M9", 312.660, 12.240],
    ["M9", 312.660, 16.240],
    ["M9", 312.660, 20.240],
    ["M9", 312.660, 58.240],
    ["M9", 312.660, 62.240],
    ["M9", 312.660, 66.240],
    ["M9", 312.660, 70.240],
    ["M9", 312.660, 108.240],
    ["M9", 312.660, 112.240],
    ["M9", 312.660, 116.240],
    ["M9", 312.660, 120.240],
    ["M9", 312.660, 158.240],
    ["M9", 312.660, 162.240],
    ["M9", 312.660, 166.240],
    ["M9", 312.660, 170.240],
    ["M9", 312.660, 208.240],
    ["M9", 312.660, 212.240],
    ["M9", 312.660, 216.240],
    ["M9", 312.660, 220.240],
    ["M9", 312.660, 258.240],
    ["M9", 312.660, 262.240],
    ["M9", 312.660, 266.240],
    ["M9", 312.660, 270.240],
    ["M9", 312.660, 287.480],
    ["M9", 312.660, 291.480],
    ["M9", 312.660, 295.480],
    ["M9", 312.660, 299.480],
    ["M9", 366.660, 8.240],
    ["M9", 366.660, 12.240],
    ["M9", 366.660, 16.240],
    ["M9", 366.660, 20.240],
    ["M9", 366.660, 58.240],
    ["M9", 366.660, 62.240],
    ["M9", 366.660, 66.240],
    ["M9", 366.660, 70.240],
    ["M9", 366.660, 108.240],
    ["M9", 366.660, 112.240],
    ["M9", 366.660, 116.240],
    ["M9", 366.660, 120.240],
    ["M9", 366.660, 158.240],
    ["M9", 366.660, 162.240],
    ["M9", 366.660, 166.240],
    ["M9", 366.660, 170.240],
    ["M9", 366.660, 208.240],
    ["M9", 366.660, 212.240],
    ["M9", 366.660, 216.240],
    ["M9", 366.660, 220.240],
    ["M9", 366.660, 258.240],
    ["M9", 366.660, 262.240],
    ["M9", 366.660, 266.240],
    ["M9", 366.660, 270.240],
    ["M9", 366.660, 287.480],
    ["M9", 366.660, 291.480],
    ["M9", 366.660, 295.480],
    ["M9", 366.660, 299.480],
    ["M9", 420.660, 8.240],
    ["M9", 420.660, 12.240],
    ["M9", 420.660, 16.240],
    ["M9", 420.660, 20.240],
    ["M9", 409.860, 8.240],
    ["M9", 409.860, 12.240],
    ["M9", 409.860, 16.240],
    ["M9", 409.860, 20.240],
    ["M9", 420.660, 58.240],
    ["M9", 420.660, 62.240],
    ["M9", 420.660, 66.240],
    ["M9", 420.660, 70.240],
    ["M9", 409.860, 58.240],
    ["M9", 409.860, 62.240],
    ["M9", 409.860, 66.240],
    ["M9", 409.860, 70.240],
    ["M9", 420.660, 108.240],
    ["M9", 420.660, 112.240],
    ["M9", 420.660, 116.240],
    ["M9", 420.660, 120.240],
    ["M9", 409.860, 108.240],
    ["M9", 409.860, 112.240],
    ["M9", 409.860, 116.240],
    ["M9", 409.860, 120.240],
    ["M9", 420.660, 158.240],
    ["M9", 420.660, 162.240],
    ["M9", 420.660, 166.240],
    ["M9", 420.660, 170.240],
    ["M9", 409.860, 158.240],
    ["M9", 409.860, 162.240],
    ["M9", 409.860, 166.240],
    ["M9", 409.860, 170.240],
    ["M9", 420.660, 208.240],
    ["M9", 420.660, 212.240],
    ["M9", 420.660, 216.240],
    ["M9", 420.660, 220.240],
    ["M9", 409.860, 208.240],
    ["M9", 409.860, 212.240],
    ["M9", 409.860, 216.240],
    ["M9", 409.860, 220.240],
    ["M9", 420.660, 258.240],
    ["M9", 420.660, 262.240],
    ["M9", 420.660, 266.240],
    ["M9", 420.660, 270.240],
    ["M9", 409.860, 258.240],
    ["M9", 409.860, 262.240],
    ["M9", 409.860, 266.240],
    ["M9", 409.860, 270.240],
    ["M9", 420.660, 287.480],
    ["M9", 420.660, 291.480],
    ["M9", 420.660, 295.480],
    ["M9", 420.660, 299.480],
    ["M9", 409.860, 287.480],
    ["M9", 409.860, 291.480],
    ["M9", 409.860, 295.480],
    ["M9", 409.860, 299.480],
    ["M9", 453.060, 8.240],
    ["M9", 453.060, 12.240],
    ["M9", 453.060, 16.240],
    ["M9", 453.060, 20.240],
    ["M9", 442.260, 8.240],
    ["M9", 442.260, 12.240],
    ["M9", 442.260, 16.240],
    ["M9", 442.260, 20.240],
    ["M9", 453.060, 58.240],
    ["M9", 453.060, 62.240],
    ["M9", 453.060, 66.240],
    ["M9", 453.060, 70.240],
    ["M9", 442.260, 58.240],
    ["M9", 442.260, 62.240],
    ["M9", 442.260, 66.240],
    ["M9", 442.260, 70.240],
    ["M9", 453.060, 108.240],
    ["M9", 453.060, 112.240],
    ["M9", 453.060, 116.240],
    ["M9", 453.060, 120.240],
    ["M9", 442.260, 108.240],
    ["M9", 442.260, 112.240],
    ["M9", 442.260, 116.240],
    ["M9", 442.260, 120.240],
    ["M9", 453.060, 158.240],
    ["M9", 453.060, 162.240],
    ["M9", 453.060, 166.240],
    ["M9", 453.060, 170.240],
    ["M9", 442.260, 158.240],
    ["M9", 442.260, 162.240],
    ["M9", 442.260, 166.240],
    ["M9", 442.260, 170.240],
    ["M9", 453.060, 208.240],
    ["M9", 453.060, 212.240],
    ["M9", 453.060, 216.240],
    ["M9", 453.060, 220.240],
    ["M9", 442.260, 208.240],
    ["M9", 442.260, 212.240],
    ["M9", 442.260, 216.240],
    ["M9", 442.260, 220.240],
    ["M9", 453.060, 258.240],
    ["M9", 453.060, 262.240],
    ["M9", 453.060, 266.240],
    ["M9", 453.060, 270.240],
    ["M9", 442.260, 258.240],
    ["M9", 442.260, 262.240],
    ["M9", 442.260, 266.240],
    ["M9", 442.260, 270.240],
    ["M9", 453.060, 287.480],
    ["M9", 453.060, 291.480],
    ["M9", 453.060, 295.480],
    ["M9", 453.060, 299.480],
    ["M9", 442.260, 287.480],
    ["M9", 442.260, 291.480],
    ["M9", 442.260, 295.480],
    ["M9", 442.260, 299.480],
]
sources.VSS = [
    ["M9", 15.660, 4.000],
    ["M9", 15.660, 8.000],
    ["M9", 15.660, 12.000],
    ["M9", 15.660, 16.000],
    ["M9", 4.860, 4.000],
    ["M9", 4.860, 8.000],
    ["M9", 4.860, 12.000],
    ["M9", 4.860, 16.000],
    ["M9", 15.660, 33.240],
    ["M9", 15.660, 37.240],
    ["M9", 15.660, 41.240],
    ["M9", 15.660, 45.240],
    ["M9", 4.860, 33.240],
    ["M9", 4.860, 37.240],
    ["M9", 4.860, 41.240],
    ["M9", 4.860, 45.240],
    ["M9", 15.660, 83.240],
    ["M9", 15.660, 87.240],
    ["M9", 15.660, 91.240],
    ["M9", 15.660, 95.240],
    ["M9", 4.860, 83.240],
    ["M9", 4.860, 87.240],
    ["M9", 4.860, 91.240],
    ["M9", 4.860, 95.240],
    ["M9", 15.660, 133.240],
    ["M9", 15.660, 137.240],
    ["M9", 15.660, 141.240],
    ["M9", 15.660, 145.240],
    ["M9", 4.860, 133.240],
    ["M9", 4.860, 137.240],
    ["M9", 4.860, 141.240],
    ["M9", 4.860, 145.240],
    ["M9", 15.660, 183.240],
    ["M9", 15.660, 187.240],
    ["M9", 15.660, 191.240],
    ["M9", 15.660, 195.240],
    ["M9", 4.860, 183.240],
    ["M9", 4.860, 187.240],
    ["M9", 4.860, 191.240],
    ["M9", 4.860, 195.240],
    ["M9", 15.660, 233.240],
    ["M9", 15.660, 237.240],
    ["M9", 15.660, 241.240],
    ["M9", 15.660, 245.240],
    ["M9", 4.860, 233.240],
    ["M9", 4.860, 237.240],
    ["M9", 4.860, 241.240],
    ["M9", 4.860, 245.240],
    ["M9", 15.660, 283.240],
    ["M9", 15.660, 287.240],
    ["M9", 15.660, 291.240],
    ["M9", 15.660, 295.240],
    ["M9", 4.860, 283.240],
    ["M9", 4.860, 287.240],
    ["M9", 4.860, 291.240],
    ["M9", 4.860, 295.240],
    ["M9", 48.060, 4.000],
    ["M9", 48.060, 8.000],
    ["M9", 48.060, 12.000],
    ["M9", 48.060, 16.000],
    ["M9", 37.260, 4.000],
    ["M9", 37.260, 8.000],
    ["M9", 37.260, 12.000],
    ["M9", 37.260, 16.000],
    ["M9", 48.060, 33.240],
    ["M9", 48.060, 37.240],
    ["M9", 48.060, 41.240],
    ["M9", 48.060, 45.240],
    ["M9", 37.260, 33.240],
    ["M9", 37.260, 37.240],
    ["M9", 37.260, 41.240],
    ["M9", 37.260, 45.240],
    ["M9", 48.060, 83.240],
    ["M9", 48.060, 87.240],
    ["M9", 48.060, 91.240],
    ["M9", 48.060, 95.240],
    ["M9", 37.260, 83.240],
    ["M9", 37.260, 87.240],
    ["M9", 37.260, 91.240],
    ["M9", 37.260, 95.240],
    ["M9", 48.060, 133.240],
    ["M9", 48.060, 137.240],
    ["M9", 48.060, 141.240],
    ["M9", 48.060, 145.240],
    ["M9", 37.260, 133.240],
    ["M9", 37.260, 137.240],
    ["M9", 37.260, 141.240],
    ["M9", 37.260, 145.240],
    ["M9", 48.060, 183.240],
    ["M9", 48.060, 187.240],
    ["M9", 48.060, 191.240],
    ["M9", 48.060, 195.240],
    ["M9", 37.260, 183.240],
    ["M9", 37.260, 187.240],
    ["M9", 37.260, 191.240],
    ["M9", 37.260, 195.240],
    ["M9", 48.060, 233.240],
    ["M9", 48.060, 237.240],
    ["M9", 48.060, 241.240],
    ["M9", 48.060, 245.240],
    ["M9", 37.260, 233.240],
    ["M9", 37.260, 237.240],
    ["M9", 37.260, 241.240],
    ["M9", 37.260, 245.240],
    ["M9", 48.060, 283.240],
    ["M9", 48.060, 287.240],
    ["M9", 48.060, 291.240],
    ["M9", 48.060, 295.240],
    ["M9", 37.260, 283.240],
    ["M9", 37.260, 287.240],
    ["M9", 37.260, 291.240],
    ["M9", 37.260, 295.240],
    ["M9", 91.260, 4.000],
    ["M9", 91.260, 8.000],
    ["M9", 91.260, 12.000],
    ["M9", 91.260, 16.000],
    ["M9", 91.260, 33.240],
    ["M9", 91.260, 37.240],
    ["M9", 91.260, 41.240],
    ["M9", 91.260, 45.240],
    ["M9", 91.260, 83.240],
    ["M9", 91.260, 87.240],
    ["M9", 91.260, 91.240],
    ["M9", 91.260, 95.240],
    ["M9", 91.260, 133.240],
    ["M9", 91.260, 137.240],
    ["M9", 91.260, 141.240],
    ["M9", 91.260, 145.240],
    ["M9", 91.260, 183.240],
    ["M9", 91.260, 187.240],
    ["M9", 91.260, 191.240],
    ["M9", 91.260, 195.240],
    ["M9", 91.260, 233.240],
    ["M9", 91.260, 237.240],
    ["M9", 91.260, 241.240],
    ["M9", 91.260, 245.240],
    ["M9", 91.260, 283.240],
    ["M9", 91.260, 287.240],
    ["M9", 91.260, 291.240],
    ["M9", 91.260, 295.240],
    ["M9", 145.260, 4.000],
    ["M9", 145.260, 8.000],
    ["M9", 145.260, 12.000],
    ["M9", 145.260, 16.000],
    ["M9", 134.460, 4.000],
    ["M9", 134.460, 8.000],
    ["M9", 134.460, 12.000],
    ["M9", 134.460, 16.000],
    ["M9", 145.260, 33.240],
    ["M9", 145.260, 37.240],
    ["M9", 145.260, 41.240],
    ["M9", 145.260, 45.240],
    ["M9", 134.460, 33.240],
    ["M9", 134.460, 37.240],
    ["M9", 134.460, 41.240],
    ["M9", 134.460, 45.240],
    ["M9", 145.260, 83.240],
    ["M9", 145.260, 87.240],
    ["M9", 145.260, 91.240],
    ["M9", 145.260, 95.240],
    ["M9", 134.460, 83.240],
    ["M9", 134.460, 87.240],
    ["M9", 134.460, 91.240],
    ["M9", 134.460, 95.240],
    ["M9", 145.260, 133.240],
    ["M9", 145.260, 137.240],
    ["M9", 145.260, 141.240],
    ["M9", 145.260, 145.240],
    ["M9", 134.460, 133.240],
    ["M9", 134.460, 137.240],
    ["M9", 134.460, 141.240],
    ["M9", 134.460, 145.240],
    ["M9", 145.260, 183.240],
    ["M9", 145.260, 187.240],
    ["M9", 145.260, 191.240],
    ["M9", 145.260, 195.240],
    ["M9", 134.460, 183.240],
    ["M9", 134.460, 187.240],
    ["M9", 134.460, 191.240],
    ["M9", 134.460, 195.240],
    ["M9", 145.260, 233.240],
    ["M9", 145.260, 237.240],
    ["M9", 145.260, 241.240],
    ["M9", 145.260, 245.240],
    ["M9", 134.460, 233.240],
    ["M9", 134.460, 237.240],
    ["M9", 134.460, 241.240],
    ["M9", 134.460, 245.240],
    ["M9", 145.260, 283.240],
    ["M9", 145.260, 287.240],
    ["M9", 145.260, 291.240],
    ["M9", 145.260, 295.240],
    ["M9", 134.460, 283.240],
    ["M9", 134.460, 287.240],
    ["M9", 134.460, 291.240],
    ["M9", 134.460, 295.240],
    ["M9", 188.460, 4.000],
    ["M9", 188.460, 8.000],
    ["M9", 188.460, 12.000],
    ["M9", 188.460, 16.000],
    ["M9", 188.460, 33.240],
    ["M9", 188.460, 37.240],
    ["M9", 188.460, 41.240],
    ["M9", 188.460, 45.240],
    ["M9", 188.460, 83.240],
    ["M9", 188.460, 87.240],
    ["M9", 188.460, 91.240],
    ["M9", 188.460, 95.240],
    ["M9", 188.460, 133.240],
    ["M9", 188.460, 137.240],
    ["M9", 188.460, 141.240],
    ["M9", 188.460, 145.240],
    ["M9", 188.460, 183.240],
    ["M9", 188.460, 187.240],
    ["M9", 188.460, 191.240],
    ["M9", 188.460, 195.240],
    ["M9", 188.460, 233.240],
    ["M9", 188.460, 237.240],
    ["M9", 188.460, 241.240],
    ["M9", 188.460, 245.240],
    ["M9", 188.460, 283.240],
    ["M9", 188.460, 287.240],
    ["M9", 188.460, 291.240],
    ["M9", 188.460, 295.240],
    ["M9", 242.460, 4.000],
    ["M9", 242.460, 8.000],
    ["M9", 242.460, 12.000],
    ["M9", 242.460, 16.000],
    ["M9", 242.460, 33.240],
    ["M9", 242.460, 37.240],
    ["M9", 242.460, 41.240],
    ["M9", 242.460, 45.240],
    ["M9", 242.460, 83.240],
    ["M9", 242.460, 87.240],
    ["M9", 242.460, 91.240],
    ["M9", 242.460, 95.240],
    ["M9", 242.460, 133.240],
    ["M9", 242.460, 137.240],
    ["M9", 242.460, 141.240],
    ["M9", 242.460, 145.240],
    ["M9", 242.460, 183.240],
    ["M9", 242.460, 187.240],
    ["M9", 242.460, 191.240],
    ["M9", 242.460, 195.240],
    ["M9", 242.460, 233.240],
    ["M9", 242.460, 237.240],
    ["M9", 242.460, 241.240],
    ["M9", 242.460, 245.240],
    ["M9", 242.460, 283.240],
    ["M9", 242.460, 287.240],
    ["M9", 242.460, 291.240],
    ["M9", 242.460, 295.240],
    ["M9", 296.460, 4.000],
    ["M9", 296.460, 8.000],
    ["M9", 296.460, 12.000],
    ["M9", 296.460, 16.000],
    ["M9", 285.660, 4.000],
    ["M9", 285.660, 8.000],
    ["M9", 285.660, 12.000],
    ["M9", 285.660, 16.000],
    ["M9", 296.460, 33.240],
    ["M9", 296.460, 37.240],
    ["M9", 296.460, 41.240],
    ["M9", 296.460, 45.240],
    ["M9", 285.660, 33.240],
    ["M9", 285.660, 37.240],
    ["M9", 285.660, 41.240],
    ["M9", 285.660, 45.240],
    ["M9", 296.460, 83.240],
    ["M9", 296.460, 87.240],
    ["M9", 296.460, 91.240],
    ["M9", 296.460, 95.240],
    ["M9", 285.660, 83.240],
    ["M9", 285.660, 87.240],
    ["M9", 285.660, 91.240],
    ["M9", 285.660, 95.240],
    ["M9", 296.460, 133.240],
    ["M9", 296.460, 137.240],
    ["M9", 296.460, 141.240],
    ["M9", 296.460, 145.240],
    ["M9", 285.660, 133.240],
    ["M9", 285.660, 137.240],
    ["M9", 285.660, 141.240],
    ["M9", 285.660, 145.240],
    ["M9", 296.460, 183.240],
    ["M9", 296.460, 187.240],
    ["M9", 296.460, 191.240],
    ["M9", 296.460, 195.240],
    ["M9", 285.660, 183.240],
    ["M9", 285.660, 187.240],
    ["M9", 285.660, 191.240],
    ["M9", 285.660, 195.240],
    ["M9", 296.460, 233.240],
    ["M9", 296.460, 237.240],
    ["M9", 296.460, 241.240],
    ["M9", 296.460, 245.240],
    ["M9", 285.660, 233.240],
    ["M9", 285.660, 237.240],
    ["M9", 285.660, 241.240],
    ["M9", 285.660, 245.240],
    ["M9", 296.460, 283.240],
    ["M9", 296.460, 287.240],
    ["M9", 296.460, 291.240],
    ["M9", 296.460, 295.240],
    ["M9", 285.660, 283.240],
    ["M9", 285.660, 287.240],
    ["M9", 285.660, 291.240],
    ["M9", 285.660, 295.240],
    ["M9", 339.660, 4.000],
    ["M9", 339.660, 8.000],
    ["M9", 339.660, 12.000],
    ["M9", 339.660, 16.000],
    ["M9", 339.660, 33.240],
    ["M9", 339.660, 37.240],
    ["M9", 339.660, 41.240],
    ["M9", 339.660, 45.240],
    ["M9", 339.660, 83.240],
    ["M9", 339.660, 87.240],
    ["M9", 339.660, 91.240],
    ["M9", 339.660, 95.240],
    ["M9", 339.660, 133.240],
    ["M9", 339.660, 137.240],
    ["M9", 339.660, 141.240],
    ["M9", 339.660, 145.240],
    ["M9", 339.660, 183.240],
    ["M9", 339.660, 187.240],
    ["M9", 339.660, 191.240],
    ["M9", 339.660, 195.240],
    ["M9", 339.660, 233.240],
    ["M9", 339.660, 237.240],
    ["M9", 339.660, 241.240],
    ["M9", 339.660, 245.240],
    ["M9", 339.660, 283.240],
    ["M9", 339.660, 287.240],
    ["M9", 339.660, 291.240],
    ["M9", 339.660, 295.240],
    ["M9", 393.660, 4.000],
    ["M9", 393.660, 8.000],
    ["M9", 393.660, 12.000],
    ["M9", 393.660, 16.000],
    ["M9", 382.860, 4.000],
    ["M9", 382.860, 8.000],
    ["M9", 382.860, 12.000],
    ["M9", 382.860, 16.000],
    ["M9", 393.660, 33.240],
    ["M9", 393.660, 37.240],
    ["M9", 393.660, 41.240],
    ["M9", 393.660, 45.240],
    ["M9", 382.860, 33.240],
    ["M9", 382.860, 37.240],
    ["M9", 382.860, 41.240],
    ["M9", 382.860, 45.240],
    ["M9", 393.660, 83.240],
    ["M9", 393.660, 87.240],
    ["M9", 393.660, 91.240],
    ["M9", 393.660, 95.240],
    ["M9", 382.860, 83.240],
    ["M9", 382.860, 87.240],
    ["M9", 382.860, 91.240],
    ["M9", 382.860, 95.240],
    ["M9", 393.660, 133.240],
    ["M9", 393.660, 137.240],
    ["M9", 393.660, 141.240],
    ["M9", 393.660, 145.240],
    ["M9", 382.860, 133.240],
    ["M9", 382.860, 137.240],
    ["M9", 382.860, 141.240],
    ["M9", 382.860, 145.240],
    ["M9", 393.660, 183.240],
    ["M9", 393.660, 187.240],
    ["M9", 393.660, 191.240],
    ["M9", 393.660, 195.240],
    ["M9", 382.860, 183.240],
    ["M9", 382.860, 187.240],
    ["M9", 382.860, 191.240],
    ["M9", 382.860, 195.240],
    ["M9", 393.660, 233.240],
    ["M9", 393.660, 237.240],
    ["M9", 393.660, 241.240],
    ["M9", 393.660, 245.240],
    ["M9", 382.860, 233.240],
    ["M9", 382.860, 237.240],
    ["M9", 382.860, 241.240],
    ["M9", 382.860, 245.240],
    ["M9", 393.660, 283.240],
    ["M9", 393.660, 287.240],
    ["M9", 393.660, 291.240],
    ["M9", 393.660, 295.240],
    ["M9", 382.860, 283.240],
    ["M9", 382.860, 287.240],
    ["M9", 382.860, 291.240],
    ["M9", 382.860, 295.240],
    ["M9", 447.660, 4.000],
    ["M9", 447.660, 8.000],
    ["M9", 447.660, 12.000],
    ["M9", 447.660, 16.000],
    ["M9", 436.860, 4.000],
    ["M9", 436.860, 8.000],
    ["M9", 436.860, 12.000],
    ["M9", 436.860, 16.000],
    ["M9", 447.660, 33.240],
    ["M9", 447.660, 37.240],
    ["M9", 447.660, 41.240],
    ["M9", 447.660, 45.240],
    ["M9", 436.860, 33.240],
    ["M9", 436.860, 37.240],
    ["M9", 436.860, 41.240],
    ["M9", 436.860, 45.240],
    ["M9", 447.660, 83.240],
    ["M9", 447.660, 87.240],
    ["M9", 447.660, 91.240],
    ["M9", 447.660, 95.240],
    ["M9", 436.860, 83.240],
    ["M9", 436.860, 87.240],
    ["M9", 436.860, 91.240],
    ["M9", 436.860, 95.240],
    ["M9", 447.660, 133.240],
    ["M9", 447.660, 137.240],
    ["M9", 447.660, 141.240],
    ["M9", 447.660, 145.240],
    ["M9", 436.860, 133.240],
    ["M9", 436.860, 137.240],
    ["M9", 436.860, 141.240],
    ["M9", 436.860, 145.240],
    ["M9", 447.660, 183.240],
    ["M9", 447.660, 187.240],
    ["M9", 447.660, 191.240],
    ["M9", 447.660, 195.240],
    ["M9", 436.860, 183.240],
    ["M9", 436.860, 187.240],
    ["M9", 436.860, 191.240],
    ["M9", 436.860, 195.240],
    ["M9", 447.660, 233.240],
    ["M9", 447.660, 237.240],
    ["M9", 447.660, 241.240],
    ["M9", 447.660, 245.240],
    ["M9", 436.860, 233.240],
    ["M9", 436.860, 237.240],
    ["M9", 436.860, 241.240],
    ["M9", 436.860, 245.240],
    ["M9", 447.660, 283.240],
    ["M9", 447.660, 287.240],
    ["M9", 447.660, 291.240],
    ["M9", 447.660, 295.240],
    ["M9", 436.860, 283.240],
    ["M9", 436.860, 287.240],
    ["M9", 436.860, 291.240],
    ["M9", 436.860, 295.240],
]
