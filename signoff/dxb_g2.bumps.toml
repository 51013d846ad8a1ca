# Written by flow/dxb/floorplan.tcl from the bump grid and the M9 straps.
[power]
sources.VDD = [
  ["M9", 30.080, 14.875],
  ["M9", 30.080, 18.875],
  ["M9", 30.080, 22.875],
  ["M9", 30.080, 26.875],
  ["M9", 30.080, 30.875],
  ["M9", 24.080, 14.875],
  ["M9", 24.080, 18.875],
  ["M9", 24.080, 22.875],
  ["M9", 24.080, 26.875],
  ["M9", 24.080, 30.875],
  ["M9", 18.080, 14.875],
  ["M9", 18.080, 18.875],
  ["M9", 18.080, 22.875],
  ["M9", 18.080, 26.875],
  ["M9", 18.080, 30.875],
  ["M9", 30.080, 114.875],
  ["M9", 30.080, 118.875],
  ["M9", 30.080, 122.875],
  ["M9", 30.080, 126.875],
  ["M9", 30.080, 130.875],
  ["M9", 24.080, 114.875],
  ["M9", 24.080, 118.875],
  ["M9", 24.080, 122.875],
  ["M9", 24.080, 126.875],
  ["M9", 24.080, 130.875],
  ["M9", 18.080, 114.875],
  ["M9", 18.080, 118.875],
  ["M9", 18.080, 122.875],
  ["M9", 18.080, 126.875],
  ["M9", 18.080, 130.875],
  ["M9", 78.080, 164.875],
  ["M9", 78.080, 168.875],
  ["M9", 78.080, 172.875],
  ["M9", 78.080, 176.875],
  ["M9", 78.080, 180.875],
  ["M9", 72.080, 164.875],
  ["M9", 72.080, 168.875],
  ["M9", 72.080, 172.875],
  ["M9", 72.080, 176.875],
  ["M9", 72.080, 180.875],
  ["M9", 66.080, 164.875],
  ["M9", 66.080, 168.875],
  ["M9", 66.080, 172.875],
  ["M9", 66.080, 176.875],
  ["M9", 66.080, 180.875],
  ["M9", 126.080, 14.875],
  ["M9", 126.080, 18.875],
  ["M9", 126.080, 22.875],
  ["M9", 126.080, 26.875],
  ["M9", 126.080, 30.875],
  ["M9", 120.080, 14.875],
  ["M9", 120.080, 18.875],
  ["M9", 120.080, 22.875],
  ["M9", 120.080, 26.875],
  ["M9", 120.080, 30.875],
  ["M9", 114.080, 14.875],
  ["M9", 114.080, 18.875],
  ["M9", 114.080, 22.875],
  ["M9", 114.080, 26.875],
  ["M9", 114.080, 30.875],
  ["M9", 180.080, 64.875],
  ["M9", 180.080, 68.875],
  ["M9", 180.080, 72.875],
  ["M9", 180.080, 76.875],
  ["M9", 180.080, 80.875],
  ["M9", 174.080, 64.875],
  ["M9", 174.080, 68.875],
  ["M9", 174.080, 72.875],
  ["M9", 174.080, 76.875],
  ["M9", 174.080, 80.875],
  ["M9", 168.080, 64.875],
  ["M9", 168.080, 68.875],
  ["M9", 168.080, 72.875],
  ["M9", 168.080, 76.875],
  ["M9", 168.080, 80.875],
  ["M9", 180.080, 164.875],
  ["M9", 180.080, 168.875],
  ["M9", 180.080, 172.875],
  ["M9", 180.080, 176.875],
  ["M9", 180.080, 180.875],
  ["M9", 174.080, 164.875],
  ["M9", 174.080, 168.875],
  ["M9", 174.080, 172.875],
  ["M9", 174.080, 176.875],
  ["M9", 174.080, 180.875],
  ["M9", 168.080, 164.875],
  ["M9", 168.080, 168.875],
  ["M9", 168.080, 172.875],
  ["M9", 168.080, 176.875],
  ["M9", 168.080, 180.875],
  ["M9", 228.080, 14.875],
  ["M9", 228.080, 18.875],
  ["M9", 228.080, 22.875],
  ["M9", 228.080, 26.875],
  ["M9", 228.080, 30.875],
  ["M9", 222.080, 14.875],
  ["M9", 222.080, 18.875],
  ["M9", 222.080, 22.875],
  ["M9", 222.080, 26.875],
  ["M9", 222.080, 30.875],
  ["M9", 216.080, 14.875],
  ["M9", 216.080, 18.875],
  ["M9", 216.080, 22.875],
  ["M9", 216.080, 26.875],
  ["M9", 216.080, 30.875],
  ["M9", 228.080, 114.875],
  ["M9", 228.080, 118.875],
  ["M9", 228.080, 122.875],
  ["M9", 228.080, 126.875],
  ["M9", 228.080, 130.875],
  ["M9", 222.080, 114.875],
  ["M9", 222.080, 118.875],
  ["M9", 222.080, 122.875],
  ["M9", 222.080, 126.875],
  ["M9", 222.080, 130.875],
  ["M9", 216.080, 114.875],
  ["M9", 216.080, 118.875],
  ["M9", 216.080, 122.875],
  ["M9", 216.080, 126.875],
  ["M9", 216.080, 130.875],
  ["M9", 276.080, 64.875],
  ["M9", 276.080, 68.875],
  ["M9", 276.080, 72.875],
  ["M9", 276.080, 76.875],
  ["M9", 276.080, 80.875],
  ["M9", 270.080, 64.875],
  ["M9", 270.080, 68.875],
  ["M9", 270.080, 72.875],
  ["M9", 270.080, 76.875],
  ["M9", 270.080, 80.875],
  ["M9", 264.080, 64.875],
  ["M9", 264.080, 68.875],
  ["M9", 264.080, 72.875],
  ["M9", 264.080, 76.875],
  ["M9", 264.080, 80.875],
  ["M9", 276.080, 164.875],
  ["M9", 276.080, 168.875],
  ["M9", 276.080, 172.875],
  ["M9", 276.080, 176.875],
  ["M9", 276.080, 180.875],
  ["M9", 270.080, 164.875],
  ["M9", 270.080, 168.875],
  ["M9", 270.080, 172.875],
  ["M9", 270.080, 176.875],
  ["M9", 270.080, 180.875],
  ["M9", 264.080, 164.875],
  ["M9", 264.080, 168.875],
  ["M9", 264.080, 172.875],
  ["M9", 264.080, 176.875],
  ["M9", 264.080, 180.875]
]
sources.VSS = [
  ["M9", 27.080, 64.875],
  ["M9", 27.080, 68.875],
  ["M9", 27.080, 72.875],
  ["M9", 27.080, 76.875],
  ["M9", 27.080, 80.875],
  ["M9", 21.080, 64.875],
  ["M9", 21.080, 68.875],
  ["M9", 21.080, 72.875],
  ["M9", 21.080, 76.875],
  ["M9", 21.080, 80.875],
  ["M9", 15.080, 64.875],
  ["M9", 15.080, 68.875],
  ["M9", 15.080, 72.875],
  ["M9", 15.080, 76.875],
  ["M9", 15.080, 80.875],
  ["M9", 27.080, 164.875],
  ["M9", 27.080, 168.875],
  ["M9", 27.080, 172.875],
  ["M9", 27.080, 176.875],
  ["M9", 27.080, 180.875],
  ["M9", 21.080, 164.875],
  ["M9", 21.080, 168.875],
  ["M9", 21.080, 172.875],
  ["M9", 21.080, 176.875],
  ["M9", 21.080, 180.875],
  ["M9", 15.080, 164.875],
  ["M9", 15.080, 168.875],
  ["M9", 15.080, 172.875],
  ["M9", 15.080, 176.875],
  ["M9", 15.080, 180.875],
  ["M9", 81.080, 14.875],
  ["M9", 81.080, 18.875],
  ["M9", 81.080, 22.875],
  ["M9", 81.080, 26.875],
  ["M9", 81.080, 30.875],
  ["M9", 75.080, 14.875],
  ["M9", 75.080, 18.875],
  ["M9", 75.080, 22.875],
  ["M9", 75.080, 26.875],
  ["M9", 75.080, 30.875],
  ["M9", 69.080, 14.875],
  ["M9", 69.080, 18.875],
  ["M9", 69.080, 22.875],
  ["M9", 69.080, 26.875],
  ["M9", 69.080, 30.875],
  ["M9", 129.080, 164.875],
  ["M9", 129.080, 168.875],
  ["M9", 129.080, 172.875],
  ["M9", 129.080, 176.875],
  ["M9", 129.080, 180.875],
  ["M9", 123.080, 164.875],
  ["M9", 123.080, 168.875],
  ["M9", 123.080, 172.875],
  ["M9", 123.080, 176.875],
  ["M9", 123.080, 180.875],
  ["M9", 117.080, 164.875],
  ["M9", 117.080, 168.875],
  ["M9", 117.080, 172.875],
  ["M9", 117.080, 176.875],
  ["M9", 117.080, 180.875],
  ["M9", 177.080, 14.875],
  ["M9", 177.080, 18.875],
  ["M9", 177.080, 22.875],
  ["M9", 177.080, 26.875],
  ["M9", 177.080, 30.875],
  ["M9", 171.080, 14.875],
  ["M9", 171.080, 18.875],
  ["M9", 171.080, 22.875],
  ["M9", 171.080, 26.875],
  ["M9", 171.080, 30.875],
  ["M9", 165.080, 14.875],
  ["M9", 165.080, 18.875],
  ["M9", 165.080, 22.875],
  ["M9", 165.080, 26.875],
  ["M9", 165.080, 30.875],
  ["M9", 177.080, 114.875],
  ["M9", 177.080, 118.875],
  ["M9", 177.080, 122.875],
  ["M9", 177.080, 126.875],
  ["M9", 177.080, 130.875],
  ["M9", 171.080, 114.875],
  ["M9", 171.080, 118.875],
  ["M9", 171.080, 122.875],
  ["M9", 171.080, 126.875],
  ["M9", 171.080, 130.875],
  ["M9", 165.080, 114.875],
  ["M9", 165.080, 118.875],
  ["M9", 165.080, 122.875],
  ["M9", 165.080, 126.875],
  ["M9", 165.080, 130.875],
  ["M9", 231.080, 64.875],
  ["M9", 231.080, 68.875],
  ["M9", 231.080, 72.875],
  ["M9", 231.080, 76.875],
  ["M9", 231.080, 80.875],
  ["M9", 225.080, 64.875],
  ["M9", 225.080, 68.875],
  ["M9", 225.080, 72.875],
  ["M9", 225.080, 76.875],
  ["M9", 225.080, 80.875],
  ["M9", 219.080, 64.875],
  ["M9", 219.080, 68.875],
  ["M9", 219.080, 72.875],
  ["M9", 219.080, 76.875],
  ["M9", 219.080, 80.875],
  ["M9", 231.080, 164.875],
  ["M9", 231.080, 168.875],
  ["M9", 231.080, 172.875],
  ["M9", 231.080, 176.875],
  ["M9", 231.080, 180.875],
  ["M9", 225.080, 164.875],
  ["M9", 225.080, 168.875],
  ["M9", 225.080, 172.875],
  ["M9", 225.080, 176.875],
  ["M9", 225.080, 180.875],
  ["M9", 219.080, 164.875],
  ["M9", 219.080, 168.875],
  ["M9", 219.080, 172.875],
  ["M9", 219.080, 176.875],
  ["M9", 219.080, 180.875],
  ["M9", 279.080, 14.875],
  ["M9", 279.080, 18.875],
  ["M9", 279.080, 22.875],
  ["M9", 279.080, 26.875],
  ["M9", 279.080, 30.875],
  ["M9", 273.080, 14.875],
  ["M9", 273.080, 18.875],
  ["M9", 273.080, 22.875],
  ["M9", 273.080, 26.875],
  ["M9", 273.080, 30.875],
  ["M9", 267.080, 14.875],
  ["M9", 267.080, 18.875],
  ["M9", 267.080, 22.875],
  ["M9", 267.080, 26.875],
  ["M9", 267.080, 30.875],
  ["M9", 279.080, 114.875],
  ["M9", 279.080, 118.875],
  ["M9", 279.080, 122.875],
  ["M9", 279.080, 126.875],
  ["M9", 279.080, 130.875],
  ["M9", 273.080, 114.875],
  ["M9", 273.080, 118.875],
  ["M9", 273.080, 122.875],
  ["M9", 273.080, 126.875],
  ["M9", 273.080, 130.875],
  ["M9", 267.080, 114.875],
  ["M9", 267.080, 118.875],
  ["M9", 267.080, 122.875],
  ["M9", 267.080, 126.875],
  ["M9", 267.080, 130.875]
]
