# Written by flow/dxb/floorplan.tcl from the bump grid and the M9 straps.
[power]
sources.VDD = [
  ["M9", 30.080, 13.120],
  ["M9", 30.080, 17.120],
  ["M9", 30.080, 21.120],
  ["M9", 30.080, 25.120],
  ["M9", 30.080, 29.120],
  ["M9", 24.080, 13.120],
  ["M9", 24.080, 17.120],
  ["M9", 24.080, 21.120],
  ["M9", 24.080, 25.120],
  ["M9", 24.080, 29.120],
  ["M9", 18.080, 13.120],
  ["M9", 18.080, 17.120],
  ["M9", 18.080, 21.120],
  ["M9", 18.080, 25.120],
  ["M9", 18.080, 29.120],
  ["M9", 30.080, 113.120],
  ["M9", 30.080, 117.120],
  ["M9", 30.080, 121.120],
  ["M9", 30.080, 125.120],
  ["M9", 30.080, 129.120],
  ["M9", 24.080, 113.120],
  ["M9", 24.080, 117.120],
  ["M9", 24.080, 121.120],
  ["M9", 24.080, 125.120],
  ["M9", 24.080, 129.120],
  ["M9", 18.080, 113.120],
  ["M9", 18.080, 117.120],
  ["M9", 18.080, 121.120],
  ["M9", 18.080, 125.120],
  ["M9", 18.080, 129.120],
  ["M9", 78.080, 163.120],
  ["M9", 78.080, 167.120],
  ["M9", 78.080, 171.120],
  ["M9", 78.080, 175.120],
  ["M9", 78.080, 179.120],
  ["M9", 72.080, 163.120],
  ["M9", 72.080, 167.120],
  ["M9", 72.080, 171.120],
  ["M9", 72.080, 175.120],
  ["M9", 72.080, 179.120],
  ["M9", 66.080, 163.120],
  ["M9", 66.080, 167.120],
  ["M9", 66.080, 171.120],
  ["M9", 66.080, 175.120],
  ["M9", 66.080, 179.120],
  ["M9", 126.080, 13.120],
  ["M9", 126.080, 17.120],
  ["M9", 126.080, 21.120],
  ["M9", 126.080, 25.120],
  ["M9", 126.080, 29.120],
  ["M9", 120.080, 13.120],
  ["M9", 120.080, 17.120],
  ["M9", 120.080, 21.120],
  ["M9", 120.080, 25.120],
  ["M9", 120.080, 29.120],
  ["M9", 114.080, 13.120],
  ["M9", 114.080, 17.120],
  ["M9", 114.080, 21.120],
  ["M9", 114.080, 25.120],
  ["M9", 114.080, 29.120],
  ["M9", 180.080, 63.120],
  ["M9", 180.080, 67.120],
  ["M9", 180.080, 71.120],
  ["M9", 180.080, 75.120],
  ["M9", 180.080, 79.120],
  ["M9", 174.080, 63.120],
  ["M9", 174.080, 67.120],
  ["M9", 174.080, 71.120],
  ["M9", 174.080, 75.120],
  ["M9", 174.080, 79.120],
  ["M9", 168.080, 63.120],
  ["M9", 168.080, 67.120],
  ["M9", 168.080, 71.120],
  ["M9", 168.080, 75.120],
  ["M9", 168.080, 79.120],
  ["M9", 180.080, 163.120],
  ["M9", 180.080, 167.120],
  ["M9", 180.080, 171.120],
  ["M9", 180.080, 175.120],
  ["M9", 180.080, 179.120],
  ["M9", 174.080, 163.120],
  ["M9", 174.080, 167.120],
  ["M9", 174.080, 171.120],
  ["M9", 174.080, 175.120],
  ["M9", 174.080, 179.120],
  ["M9", 168.080, 163.120],
  ["M9", 168.080, 167.120],
  ["M9", 168.080, 171.120],
  ["M9", 168.080, 175.120],
  ["M9", 168.080, 179.120],
  ["M9", 228.080, 13.120],
  ["M9", 228.080, 17.120],
  ["M9", 228.080, 21.120],
  ["M9", 228.080, 25.120],
  ["M9", 228.080, 29.120],
  ["M9", 222.080, 13.120],
  ["M9", 222.080, 17.120],
  ["M9", 222.080, 21.120],
  ["M9", 222.080, 25.120],
  ["M9", 222.080, 29.120],
  ["M9", 216.080, 13.120],
  ["M9", 216.080, 17.120],
  ["M9", 216.080, 21.120],
  ["M9", 216.080, 25.120],
  ["M9", 216.080, 29.120],
  ["M9", 228.080, 113.120],
  ["M9", 228.080, 117.120],
  ["M9", 228.080, 121.120],
  ["M9", 228.080, 125.120],
  ["M9", 228.080, 129.120],
  ["M9", 222.080, 113.120],
  ["M9", 222.080, 117.120],
  ["M9", 222.080, 121.120],
  ["M9", 222.080, 125.120],
  ["M9", 222.080, 129.120],
  ["M9", 216.080, 113.120],
  ["M9", 216.080, 117.120],
  ["M9", 216.080, 121.120],
  ["M9", 216.080, 125.120],
  ["M9", 216.080, 129.120],
  ["M9", 276.080, 63.120],
  ["M9", 276.080, 67.120],
  ["M9", 276.080, 71.120],
  ["M9", 276.080, 75.120],
  ["M9", 276.080, 79.120],
  ["M9", 270.080, 63.120],
  ["M9", 270.080, 67.120],
  ["M9", 270.080, 71.120],
  ["M9", 270.080, 75.120],
  ["M9", 270.080, 79.120],
  ["M9", 264.080, 63.120],
  ["M9", 264.080, 67.120],
  ["M9", 264.080, 71.120],
  ["M9", 264.080, 75.120],
  ["M9", 264.080, 79.120],
  ["M9", 276.080, 163.120],
  ["M9", 276.080, 167.120],
  ["M9", 276.080, 171.120],
  ["M9", 276.080, 175.120],
  ["M9", 276.080, 179.120],
  ["M9", 270.080, 163.120],
  ["M9", 270.080, 167.120],
  ["M9", 270.080, 171.120],
  ["M9", 270.080, 175.120],
  ["M9", 270.080, 179.120],
  ["M9", 264.080, 163.120],
  ["M9", 264.080, 167.120],
  ["M9", 264.080, 171.120],
  ["M9", 264.080, 175.120],
  ["M9", 264.080, 179.120]
]
sources.VSS = [
  ["M9", 27.080, 63.120],
  ["M9", 27.080, 67.120],
  ["M9", 27.080, 71.120],
  ["M9", 27.080, 75.120],
  ["M9", 27.080, 79.120],
  ["M9", 21.080, 63.120],
  ["M9", 21.080, 67.120],
  ["M9", 21.080, 71.120],
  ["M9", 21.080, 75.120],
  ["M9", 21.080, 79.120],
  ["M9", 15.080, 63.120],
  ["M9", 15.080, 67.120],
  ["M9", 15.080, 71.120],
  ["M9", 15.080, 75.120],
  ["M9", 15.080, 79.120],
  ["M9", 27.080, 163.120],
  ["M9", 27.080, 167.120],
  ["M9", 27.080, 171.120],
  ["M9", 27.080, 175.120],
  ["M9", 27.080, 179.120],
  ["M9", 21.080, 163.120],
  ["M9", 21.080, 167.120],
  ["M9", 21.080, 171.120],
  ["M9", 21.080, 175.120],
  ["M9", 21.080, 179.120],
  ["M9", 15.080, 163.120],
  ["M9", 15.080, 167.120],
  ["M9", 15.080, 171.120],
  ["M9", 15.080, 175.120],
  ["M9", 15.080, 179.120],
  ["M9", 75.080, 13.120],
  ["M9", 75.080, 17.120],
  ["M9", 75.080, 21.120],
  ["M9", 75.080, 25.120],
  ["M9", 75.080, 29.120],
  ["M9", 69.080, 13.120],
  ["M9", 69.080, 17.120],
  ["M9", 69.080, 21.120],
  ["M9", 69.080, 25.120],
  ["M9", 69.080, 29.120],
  ["M9", 63.080, 13.120],
  ["M9", 63.080, 17.120],
  ["M9", 63.080, 21.120],
  ["M9", 63.080, 25.120],
  ["M9", 63.080, 29.120],
  ["M9", 129.080, 163.120],
  ["M9", 129.080, 167.120],
  ["M9", 129.080, 171.120],
  ["M9", 129.080, 175.120],
  ["M9", 129.080, 179.120],
  ["M9", 123.080, 163.120],
  ["M9", 123.080, 167.120],
  ["M9", 123.080, 171.120],
  ["M9", 123.080, 175.120],
  ["M9", 123.080, 179.120],
  ["M9", 117.080, 163.120],
  ["M9", 117.080, 167.120],
  ["M9", 117.080, 171.120],
  ["M9", 117.080, 175.120],
  ["M9", 117.080, 179.120],
  ["M9", 177.080, 13.120],
  ["M9", 177.080, 17.120],
  ["M9", 177.080, 21.120],
  ["M9", 177.080, 25.120],
  ["M9", 177.080, 29.120],
  ["M9", 171.080, 13.120],
  ["M9", 171.080, 17.120],
  ["M9", 171.080, 21.120],
  ["M9", 171.080, 25.120],
  ["M9", 171.080, 29.120],
  ["M9", 165.080, 13.120],
  ["M9", 165.080, 17.120],
  ["M9", 165.080, 21.120],
  ["M9", 165.080, 25.120],
  ["M9", 165.080, 29.120],
  ["M9", 177.080, 113.120],
  ["M9", 177.080, 117.120],
  ["M9", 177.080, 121.120],
  ["M9", 177.080, 125.120],
  ["M9", 177.080, 129.120],
  ["M9", 171.080, 113.120],
  ["M9", 171.080, 117.120],
  ["M9", 171.080, 121.120],
  ["M9", 171.080, 125.120],
  ["M9", 171.080, 129.120],
  ["M9", 165.080, 113.120],
  ["M9", 165.080, 117.120],
  ["M9", 165.080, 121.120],
  ["M9", 165.080, 125.120],
  ["M9", 165.080, 129.120],
  ["M9", 225.080, 63.120],
  ["M9", 225.080, 67.120],
  ["M9", 225.080, 71.120],
  ["M9", 225.080, 75.120],
  ["M9", 225.080, 79.120],
  ["M9", 219.080, 63.120],
  ["M9", 219.080, 67.120],
  ["M9", 219.080, 71.120],
  ["M9", 219.080, 75.120],
  ["M9", 219.080, 79.120],
  ["M9", 213.080, 63.120],
  ["M9", 213.080, 67.120],
  ["M9", 213.080, 71.120],
  ["M9", 213.080, 75.120],
  ["M9", 213.080, 79.120],
  ["M9", 225.080, 163.120],
  ["M9", 225.080, 167.120],
  ["M9", 225.080, 171.120],
  ["M9", 225.080, 175.120],
  ["M9", 225.080, 179.120],
  ["M9", 219.080, 163.120],
  ["M9", 219.080, 167.120],
  ["M9", 219.080, 171.120],
  ["M9", 219.080, 175.120],
  ["M9", 219.080, 179.120],
  ["M9", 213.080, 163.120],
  ["M9", 213.080, 167.120],
  ["M9", 213.080, 171.120],
  ["M9", 213.080, 175.120],
  ["M9", 213.080, 179.120],
  ["M9", 279.080, 13.120],
  ["M9", 279.080, 17.120],
  ["M9", 279.080, 21.120],
  ["M9", 279.080, 25.120],
  ["M9", 279.080, 29.120],
  ["M9", 273.080, 13.120],
  ["M9", 273.080, 17.120],
  ["M9", 273.080, 21.120],
  ["M9", 273.080, 25.120],
  ["M9", 273.080, 29.120],
  ["M9", 267.080, 13.120],
  ["M9", 267.080, 17.120],
  ["M9", 267.080, 21.120],
  ["M9", 267.080, 25.120],
  ["M9", 267.080, 29.120],
  ["M9", 279.080, 113.120],
  ["M9", 279.080, 117.120],
  ["M9", 279.080, 121.120],
  ["M9", 279.080, 125.120],
  ["M9", 279.080, 129.120],
  ["M9", 273.080, 113.120],
  ["M9", 273.080, 117.120],
  ["M9", 273.080, 121.120],
  ["M9", 273.080, 125.120],
  ["M9", 273.080, 129.120],
  ["M9", 267.080, 113.120],
  ["M9", 267.080, 117.120],
  ["M9", 267.080, 121.120],
  ["M9", 267.080, 125.120],
  ["M9", 267.080, 129.120]
]
