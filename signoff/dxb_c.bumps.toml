# Written by flow/dxb_c/floorplan.tcl from the bump grid and the M9 straps.
[power]
sources.VDD = [
  ["M9", 36.080, 6.725],
  ["M9", 36.080, 10.725],
  ["M9", 36.080, 14.725],
  ["M9", 36.080, 18.725],
  ["M9", 30.080, 6.725],
  ["M9", 30.080, 10.725],
  ["M9", 30.080, 14.725],
  ["M9", 30.080, 18.725],
  ["M9", 24.080, 6.725],
  ["M9", 24.080, 10.725],
  ["M9", 24.080, 14.725],
  ["M9", 24.080, 18.725],
  ["M9", 36.080, 102.725],
  ["M9", 36.080, 106.725],
  ["M9", 36.080, 110.725],
  ["M9", 36.080, 114.725],
  ["M9", 36.080, 118.725],
  ["M9", 30.080, 102.725],
  ["M9", 30.080, 106.725],
  ["M9", 30.080, 110.725],
  ["M9", 30.080, 114.725],
  ["M9", 30.080, 118.725],
  ["M9", 24.080, 102.725],
  ["M9", 24.080, 106.725],
  ["M9", 24.080, 110.725],
  ["M9", 24.080, 114.725],
  ["M9", 24.080, 118.725],
  ["M9", 84.080, 152.725],
  ["M9", 84.080, 156.725],
  ["M9", 84.080, 160.725],
  ["M9", 84.080, 164.725],
  ["M9", 78.080, 152.725],
  ["M9", 78.080, 156.725],
  ["M9", 78.080, 160.725],
  ["M9", 78.080, 164.725],
  ["M9", 72.080, 152.725],
  ["M9", 72.080, 156.725],
  ["M9", 72.080, 160.725],
  ["M9", 72.080, 164.725],
  ["M9", 132.080, 6.725],
  ["M9", 132.080, 10.725],
  ["M9", 132.080, 14.725],
  ["M9", 132.080, 18.725],
  ["M9", 126.080, 6.725],
  ["M9", 126.080, 10.725],
  ["M9", 126.080, 14.725],
  ["M9", 126.080, 18.725],
  ["M9", 120.080, 6.725],
  ["M9", 120.080, 10.725],
  ["M9", 120.080, 14.725],
  ["M9", 120.080, 18.725],
  ["M9", 186.080, 52.725],
  ["M9", 186.080, 56.725],
  ["M9", 186.080, 60.725],
  ["M9", 186.080, 64.725],
  ["M9", 186.080, 68.725],
  ["M9", 180.080, 52.725],
  ["M9", 180.080, 56.725],
  ["M9", 180.080, 60.725],
  ["M9", 180.080, 64.725],
  ["M9", 180.080, 68.725],
  ["M9", 174.080, 52.725],
  ["M9", 174.080, 56.725],
  ["M9", 174.080, 60.725],
  ["M9", 174.080, 64.725],
  ["M9", 174.080, 68.725],
  ["M9", 186.080, 152.725],
  ["M9", 186.080, 156.725],
  ["M9", 186.080, 160.725],
  ["M9", 186.080, 164.725],
  ["M9", 180.080, 152.725],
  ["M9", 180.080, 156.725],
  ["M9", 180.080, 160.725],
  ["M9", 180.080, 164.725],
  ["M9", 174.080, 152.725],
  ["M9", 174.080, 156.725],
  ["M9", 174.080, 160.725],
  ["M9", 174.080, 164.725],
  ["M9", 234.080, 6.725],
  ["M9", 234.080, 10.725],
  ["M9", 234.080, 14.725],
  ["M9", 234.080, 18.725],
  ["M9", 228.080, 6.725],
  ["M9", 228.080, 10.725],
  ["M9", 228.080, 14.725],
  ["M9", 228.080, 18.725],
  ["M9", 222.080, 6.725],
  ["M9", 222.080, 10.725],
  ["M9", 222.080, 14.725],
  ["M9", 222.080, 18.725],
  ["M9", 234.080, 102.725],
  ["M9", 234.080, 106.725],
  ["M9", 234.080, 110.725],
  ["M9", 234.080, 114.725],
  ["M9", 234.080, 118.725],
  ["M9", 228.080, 102.725],
  ["M9", 228.080, 106.725],
  ["M9", 228.080, 110.725],
  ["M9", 228.080, 114.725],
  ["M9", 228.080, 118.725],
  ["M9", 222.080, 102.725],
  ["M9", 222.080, 106.725],
  ["M9", 222.080, 110.725],
  ["M9", 222.080, 114.725],
  ["M9", 222.080, 118.725]
]
sources.VSS = [
  ["M9", 33.080, 52.725],
  ["M9", 33.080, 56.725],
  ["M9", 33.080, 60.725],
  ["M9", 33.080, 64.725],
  ["M9", 33.080, 68.725],
  ["M9", 27.080, 52.725],
  ["M9", 27.080, 56.725],
  ["M9", 27.080, 60.725],
  ["M9", 27.080, 64.725],
  ["M9", 27.080, 68.725],
  ["M9", 21.080, 52.725],
  ["M9", 21.080, 56.725],
  ["M9", 21.080, 60.725],
  ["M9", 21.080, 64.725],
  ["M9", 21.080, 68.725],
  ["M9", 33.080, 152.725],
  ["M9", 33.080, 156.725],
  ["M9", 33.080, 160.725],
  ["M9", 33.080, 164.725],
  ["M9", 33.080, 168.725],
  ["M9", 27.080, 152.725],
  ["M9", 27.080, 156.725],
  ["M9", 27.080, 160.725],
  ["M9", 27.080, 164.725],
  ["M9", 27.080, 168.725],
  ["M9", 21.080, 152.725],
  ["M9", 21.080, 156.725],
  ["M9", 21.080, 160.725],
  ["M9", 21.080, 164.725],
  ["M9", 21.080, 168.725],
  ["M9", 87.080, 2.725],
  ["M9", 87.080, 6.725],
  ["M9", 87.080, 10.725],
  ["M9", 87.080, 14.725],
  ["M9", 87.080, 18.725],
  ["M9", 81.080, 2.725],
  ["M9", 81.080, 6.725],
  ["M9", 81.080, 10.725],
  ["M9", 81.080, 14.725],
  ["M9", 81.080, 18.725],
  ["M9", 75.080, 2.725],
  ["M9", 75.080, 6.725],
  ["M9", 75.080, 10.725],
  ["M9", 75.080, 14.725],
  ["M9", 75.080, 18.725],
  ["M9", 135.080, 152.725],
  ["M9", 135.080, 156.725],
  ["M9", 135.080, 160.725],
  ["M9", 135.080, 164.725],
  ["M9", 135.080, 168.725],
  ["M9", 129.080, 152.725],
  ["M9", 129.080, 156.725],
  ["M9", 129.080, 160.725],
  ["M9", 129.080, 164.725],
  ["M9", 129.080, 168.725],
  ["M9", 123.080, 152.725],
  ["M9", 123.080, 156.725],
  ["M9", 123.080, 160.725],
  ["M9", 123.080, 164.725],
  ["M9", 123.080, 168.725],
  ["M9", 183.080, 2.725],
  ["M9", 183.080, 6.725],
  ["M9", 183.080, 10.725],
  ["M9", 183.080, 14.725],
  ["M9", 183.080, 18.725],
  ["M9", 177.080, 2.725],
  ["M9", 177.080, 6.725],
  ["M9", 177.080, 10.725],
  ["M9", 177.080, 14.725],
  ["M9", 177.080, 18.725],
  ["M9", 171.080, 2.725],
  ["M9", 171.080, 6.725],
  ["M9", 171.080, 10.725],
  ["M9", 171.080, 14.725],
  ["M9", 171.080, 18.725],
  ["M9", 183.080, 102.725],
  ["M9", 183.080, 106.725],
  ["M9", 183.080, 110.725],
  ["M9", 183.080, 114.725],
  ["M9", 183.080, 118.725],
  ["M9", 177.080, 102.725],
  ["M9", 177.080, 106.725],
  ["M9", 177.080, 110.725],
  ["M9", 177.080, 114.725],
  ["M9", 177.080, 118.725],
  ["M9", 171.080, 102.725],
  ["M9", 171.080, 106.725],
  ["M9", 171.080, 110.725],
  ["M9", 171.080, 114.725],
  ["M9", 171.080, 118.725],
  ["M9", 237.080, 52.725],
  ["M9", 237.080, 56.725],
  ["M9", 237.080, 60.725],
  ["M9", 237.080, 64.725],
  ["M9", 237.080, 68.725],
  ["M9", 231.080, 52.725],
  ["M9", 231.080, 56.725],
  ["M9", 231.080, 60.725],
  ["M9", 231.080, 64.725],
  ["M9", 231.080, 68.725],
  ["M9", 225.080, 52.725],
  ["M9", 225.080, 56.725],
  ["M9", 225.080, 60.725],
  ["M9", 225.080, 64.725],
  ["M9", 225.080, 68.725],
  ["M9", 237.080, 152.725],
  ["M9", 237.080, 156.725],
  ["M9", 237.080, 160.725],
  ["M9", 237.080, 164.725],
  ["M9", 237.080, 168.725],
  ["M9", 231.080, 152.725],
  ["M9", 231.080, 156.725],
  ["M9", 231.080, 160.725],
  ["M9", 231.080, 164.725],
  ["M9", 231.080, 168.725],
  ["M9", 225.080, 152.725],
  ["M9", 225.080, 156.725],
  ["M9", 225.080, 160.725],
  ["M9", 225.080, 164.725],
  ["M9", 225.080, 168.725]
]
