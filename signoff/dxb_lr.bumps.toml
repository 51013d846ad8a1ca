# Written by flow/dxb_lr/floorplan.tcl from the bump grid and the M9 straps.
[power]
sources.VDD = [
  ["M9", 48.080, 59.475],
  ["M9", 48.080, 63.475],
  ["M9", 48.080, 67.475],
  ["M9", 48.080, 71.475],
  ["M9", 48.080, 75.475],
  ["M9", 42.080, 59.475],
  ["M9", 42.080, 63.475],
  ["M9", 42.080, 67.475],
  ["M9", 42.080, 71.475],
  ["M9", 42.080, 75.475],
  ["M9", 36.080, 59.475],
  ["M9", 36.080, 63.475],
  ["M9", 36.080, 67.475],
  ["M9", 36.080, 71.475],
  ["M9", 36.080, 75.475],
  ["M9", 48.080, 159.475],
  ["M9", 48.080, 163.475],
  ["M9", 48.080, 167.475],
  ["M9", 48.080, 171.475],
  ["M9", 48.080, 175.475],
  ["M9", 42.080, 159.475],
  ["M9", 42.080, 163.475],
  ["M9", 42.080, 167.475],
  ["M9", 42.080, 171.475],
  ["M9", 42.080, 175.475],
  ["M9", 36.080, 159.475],
  ["M9", 36.080, 163.475],
  ["M9", 36.080, 167.475],
  ["M9", 36.080, 171.475],
  ["M9", 36.080, 175.475],
  ["M9", 96.080, 9.475],
  ["M9", 96.080, 13.475],
  ["M9", 96.080, 17.475],
  ["M9", 96.080, 21.475],
  ["M9", 96.080, 25.475],
  ["M9", 90.080, 9.475],
  ["M9", 90.080, 13.475],
  ["M9", 90.080, 17.475],
  ["M9", 90.080, 21.475],
  ["M9", 90.080, 25.475],
  ["M9", 84.080, 9.475],
  ["M9", 84.080, 13.475],
  ["M9", 84.080, 17.475],
  ["M9", 84.080, 21.475],
  ["M9", 84.080, 25.475],
  ["M9", 96.080, 109.475],
  ["M9", 96.080, 113.475],
  ["M9", 96.080, 117.475],
  ["M9", 96.080, 121.475],
  ["M9", 96.080, 125.475],
  ["M9", 90.080, 109.475],
  ["M9", 90.080, 113.475],
  ["M9", 90.080, 117.475],
  ["M9", 90.080, 121.475],
  ["M9", 90.080, 125.475],
  ["M9", 84.080, 109.475],
  ["M9", 84.080, 113.475],
  ["M9", 84.080, 117.475],
  ["M9", 84.080, 121.475],
  ["M9", 84.080, 125.475],
  ["M9", 150.080, 159.475],
  ["M9", 150.080, 163.475],
  ["M9", 150.080, 167.475],
  ["M9", 150.080, 171.475],
  ["M9", 150.080, 175.475],
  ["M9", 144.080, 159.475],
  ["M9", 144.080, 163.475],
  ["M9", 144.080, 167.475],
  ["M9", 144.080, 171.475],
  ["M9", 144.080, 175.475],
  ["M9", 138.080, 159.475],
  ["M9", 138.080, 163.475],
  ["M9", 138.080, 167.475],
  ["M9", 138.080, 171.475],
  ["M9", 138.080, 175.475],
  ["M9", 198.080, 9.475],
  ["M9", 198.080, 13.475],
  ["M9", 198.080, 17.475],
  ["M9", 198.080, 21.475],
  ["M9", 198.080, 25.475],
  ["M9", 192.080, 9.475],
  ["M9", 192.080, 13.475],
  ["M9", 192.080, 17.475],
  ["M9", 192.080, 21.475],
  ["M9", 192.080, 25.475],
  ["M9", 186.080, 9.475],
  ["M9", 186.080, 13.475],
  ["M9", 186.080, 17.475],
  ["M9", 186.080, 21.475],
  ["M9", 186.080, 25.475],
  ["M9", 246.080, 59.475],
  ["M9", 246.080, 63.475],
  ["M9", 246.080, 67.475],
  ["M9", 246.080, 71.475],
  ["M9", 246.080, 75.475],
  ["M9", 240.080, 59.475],
  ["M9", 240.080, 63.475],
  ["M9", 240.080, 67.475],
  ["M9", 240.080, 71.475],
  ["M9", 240.080, 75.475],
  ["M9", 234.080, 59.475],
  ["M9", 234.080, 63.475],
  ["M9", 234.080, 67.475],
  ["M9", 234.080, 71.475],
  ["M9", 234.080, 75.475],
  ["M9", 246.080, 159.475],
  ["M9", 246.080, 163.475],
  ["M9", 246.080, 167.475],
  ["M9", 246.080, 171.475],
  ["M9", 246.080, 175.475],
  ["M9", 240.080, 159.475],
  ["M9", 240.080, 163.475],
  ["M9", 240.080, 167.475],
  ["M9", 240.080, 171.475],
  ["M9", 240.080, 175.475],
  ["M9", 234.080, 159.475],
  ["M9", 234.080, 163.475],
  ["M9", 234.080, 167.475],
  ["M9", 234.080, 171.475],
  ["M9", 234.080, 175.475],
  ["M9", 300.080, 9.475],
  ["M9", 300.080, 13.475],
  ["M9", 300.080, 17.475],
  ["M9", 300.080, 21.475],
  ["M9", 300.080, 25.475],
  ["M9", 294.080, 9.475],
  ["M9", 294.080, 13.475],
  ["M9", 294.080, 17.475],
  ["M9", 294.080, 21.475],
  ["M9", 294.080, 25.475],
  ["M9", 288.080, 9.475],
  ["M9", 288.080, 13.475],
  ["M9", 288.080, 17.475],
  ["M9", 288.080, 21.475],
  ["M9", 288.080, 25.475],
  ["M9", 300.080, 109.475],
  ["M9", 300.080, 113.475],
  ["M9", 300.080, 117.475],
  ["M9", 300.080, 121.475],
  ["M9", 300.080, 125.475],
  ["M9", 294.080, 109.475],
  ["M9", 294.080, 113.475],
  ["M9", 294.080, 117.475],
  ["M9", 294.080, 121.475],
  ["M9", 294.080, 125.475],
  ["M9", 288.080, 109.475],
  ["M9", 288.080, 113.475],
  ["M9", 288.080, 117.475],
  ["M9", 288.080, 121.475],
  ["M9", 288.080, 125.475],
  ["M9", 348.080, 59.475],
  ["M9", 348.080, 63.475],
  ["M9", 348.080, 67.475],
  ["M9", 348.080, 71.475],
  ["M9", 348.080, 75.475],
  ["M9", 342.080, 59.475],
  ["M9", 342.080, 63.475],
  ["M9", 342.080, 67.475],
  ["M9", 342.080, 71.475],
  ["M9", 342.080, 75.475],
  ["M9", 336.080, 59.475],
  ["M9", 336.080, 63.475],
  ["M9", 336.080, 67.475],
  ["M9", 336.080, 71.475],
  ["M9", 336.080, 75.475],
  ["M9", 348.080, 159.475],
  ["M9", 348.080, 163.475],
  ["M9", 348.080, 167.475],
  ["M9", 348.080, 171.475],
  ["M9", 348.080, 175.475],
  ["M9", 342.080, 159.475],
  ["M9", 342.080, 163.475],
  ["M9", 342.080, 167.475],
  ["M9", 342.080, 171.475],
  ["M9", 342.080, 175.475],
  ["M9", 336.080, 159.475],
  ["M9", 336.080, 163.475],
  ["M9", 336.080, 167.475],
  ["M9", 336.080, 171.475],
  ["M9", 336.080, 175.475],
  ["M9", 396.080, 9.475],
  ["M9", 396.080, 13.475],
  ["M9", 396.080, 17.475],
  ["M9", 396.080, 21.475],
  ["M9", 396.080, 25.475],
  ["M9", 390.080, 9.475],
  ["M9", 390.080, 13.475],
  ["M9", 390.080, 17.475],
  ["M9", 390.080, 21.475],
  ["M9", 390.080, 25.475],
  ["M9", 384.080, 9.475],
  ["M9", 384.080, 13.475],
  ["M9", 384.080, 17.475],
  ["M9", 384.080, 21.475],
  ["M9", 384.080, 25.475],
  ["M9", 396.080, 109.475],
  ["M9", 396.080, 113.475],
  ["M9", 396.080, 117.475],
  ["M9", 396.080, 121.475],
  ["M9", 396.080, 125.475],
  ["M9", 390.080, 109.475],
  ["M9", 390.080, 113.475],
  ["M9", 390.080, 117.475],
  ["M9", 390.080, 121.475],
  ["M9", 390.080, 125.475],
  ["M9", 384.080, 109.475],
  ["M9", 384.080, 113.475],
  ["M9", 384.080, 117.475],
  ["M9", 384.080, 121.475],
  ["M9", 384.080, 125.475],
  ["M9", 450.080, 59.475],
  ["M9", 450.080, 63.475],
  ["M9", 450.080, 67.475],
  ["M9", 450.080, 71.475],
  ["M9", 450.080, 75.475],
  ["M9", 444.080, 59.475],
  ["M9", 444.080, 63.475],
  ["M9", 444.080, 67.475],
  ["M9", 444.080, 71.475],
  ["M9", 444.080, 75.475],
  ["M9", 438.080, 59.475],
  ["M9", 438.080, 63.475],
  ["M9", 438.080, 67.475],
  ["M9", 438.080, 71.475],
  ["M9", 438.080, 75.475],
  ["M9", 450.080, 159.475],
  ["M9", 450.080, 163.475],
  ["M9", 450.080, 167.475],
  ["M9", 450.080, 171.475],
  ["M9", 450.080, 175.475],
  ["M9", 444.080, 159.475],
  ["M9", 444.080, 163.475],
  ["M9", 444.080, 167.475],
  ["M9", 444.080, 171.475],
  ["M9", 444.080, 175.475],
  ["M9", 438.080, 159.475],
  ["M9", 438.080, 163.475],
  ["M9", 438.080, 167.475],
  ["M9", 438.080, 171.475],
  ["M9", 438.080, 175.475],
  ["M9", 498.080, 9.475],
  ["M9", 498.080, 13.475],
  ["M9", 498.080, 17.475],
  ["M9", 498.080, 21.475],
  ["M9", 498.080, 25.475],
  ["M9", 492.080, 9.475],
  ["M9", 492.080, 13.475],
  ["M9", 492.080, 17.475],
  ["M9", 492.080, 21.475],
  ["M9", 492.080, 25.475],
  ["M9", 486.080, 9.475],
  ["M9", 486.080, 13.475],
  ["M9", 486.080, 17.475],
  ["M9", 486.080, 21.475],
  ["M9", 486.080, 25.475],
  ["M9", 498.080, 109.475],
  ["M9", 498.080, 113.475],
  ["M9", 498.080, 117.475],
  ["M9", 498.080, 121.475],
  ["M9", 498.080, 125.475],
  ["M9", 492.080, 109.475],
  ["M9", 492.080, 113.475],
  ["M9", 492.080, 117.475],
  ["M9", 492.080, 121.475],
  ["M9", 492.080, 125.475],
  ["M9", 486.080, 109.475],
  ["M9", 486.080, 113.475],
  ["M9", 486.080, 117.475],
  ["M9", 486.080, 121.475],
  ["M9", 486.080, 125.475]
]
sources.VSS = [
  ["M9", 51.080, 9.475],
  ["M9", 51.080, 13.475],
  ["M9", 51.080, 17.475],
  ["M9", 51.080, 21.475],
  ["M9", 51.080, 25.475],
  ["M9", 45.080, 9.475],
  ["M9", 45.080, 13.475],
  ["M9", 45.080, 17.475],
  ["M9", 45.080, 21.475],
  ["M9", 45.080, 25.475],
  ["M9", 39.080, 9.475],
  ["M9", 39.080, 13.475],
  ["M9", 39.080, 17.475],
  ["M9", 39.080, 21.475],
  ["M9", 39.080, 25.475],
  ["M9", 51.080, 109.475],
  ["M9", 51.080, 113.475],
  ["M9", 51.080, 117.475],
  ["M9", 51.080, 121.475],
  ["M9", 51.080, 125.475],
  ["M9", 45.080, 109.475],
  ["M9", 45.080, 113.475],
  ["M9", 45.080, 117.475],
  ["M9", 45.080, 121.475],
  ["M9", 45.080, 125.475],
  ["M9", 39.080, 109.475],
  ["M9", 39.080, 113.475],
  ["M9", 39.080, 117.475],
  ["M9", 39.080, 121.475],
  ["M9", 39.080, 125.475],
  ["M9", 99.080, 59.475],
  ["M9", 99.080, 63.475],
  ["M9", 99.080, 67.475],
  ["M9", 99.080, 71.475],
  ["M9", 99.080, 75.475],
  ["M9", 93.080, 59.475],
  ["M9", 93.080, 63.475],
  ["M9", 93.080, 67.475],
  ["M9", 93.080, 71.475],
  ["M9", 93.080, 75.475],
  ["M9", 87.080, 59.475],
  ["M9", 87.080, 63.475],
  ["M9", 87.080, 67.475],
  ["M9", 87.080, 71.475],
  ["M9", 87.080, 75.475],
  ["M9", 99.080, 159.475],
  ["M9", 99.080, 163.475],
  ["M9", 99.080, 167.475],
  ["M9", 99.080, 171.475],
  ["M9", 99.080, 175.475],
  ["M9", 93.080, 159.475],
  ["M9", 93.080, 163.475],
  ["M9", 93.080, 167.475],
  ["M9", 93.080, 171.475],
  ["M9", 93.080, 175.475],
  ["M9", 87.080, 159.475],
  ["M9", 87.080, 163.475],
  ["M9", 87.080, 167.475],
  ["M9", 87.080, 171.475],
  ["M9", 87.080, 175.475],
  ["M9", 147.080, 9.475],
  ["M9", 147.080, 13.475],
  ["M9", 147.080, 17.475],
  ["M9", 147.080, 21.475],
  ["M9", 147.080, 25.475],
  ["M9", 141.080, 9.475],
  ["M9", 141.080, 13.475],
  ["M9", 141.080, 17.475],
  ["M9", 141.080, 21.475],
  ["M9", 141.080, 25.475],
  ["M9", 135.080, 9.475],
  ["M9", 135.080, 13.475],
  ["M9", 135.080, 17.475],
  ["M9", 135.080, 21.475],
  ["M9", 135.080, 25.475],
  ["M9", 201.080, 159.475],
  ["M9", 201.080, 163.475],
  ["M9", 201.080, 167.475],
  ["M9", 201.080, 171.475],
  ["M9", 201.080, 175.475],
  ["M9", 195.080, 159.475],
  ["M9", 195.080, 163.475],
  ["M9", 195.080, 167.475],
  ["M9", 195.080, 171.475],
  ["M9", 195.080, 175.475],
  ["M9", 189.080, 159.475],
  ["M9", 189.080, 163.475],
  ["M9", 189.080, 167.475],
  ["M9", 189.080, 171.475],
  ["M9", 189.080, 175.475],
  ["M9", 249.080, 9.475],
  ["M9", 249.080, 13.475],
  ["M9", 249.080, 17.475],
  ["M9", 249.080, 21.475],
  ["M9", 249.080, 25.475],
  ["M9", 243.080, 9.475],
  ["M9", 243.080, 13.475],
  ["M9", 243.080, 17.475],
  ["M9", 243.080, 21.475],
  ["M9", 243.080, 25.475],
  ["M9", 237.080, 9.475],
  ["M9", 237.080, 13.475],
  ["M9", 237.080, 17.475],
  ["M9", 237.080, 21.475],
  ["M9", 237.080, 25.475],
  ["M9", 249.080, 109.475],
  ["M9", 249.080, 113.475],
  ["M9", 249.080, 117.475],
  ["M9", 249.080, 121.475],
  ["M9", 249.080, 125.475],
  ["M9", 243.080, 109.475],
  ["M9", 243.080, 113.475],
  ["M9", 243.080, 117.475],
  ["M9", 243.080, 121.475],
  ["M9", 243.080, 125.475],
  ["M9", 237.080, 109.475],
  ["M9", 237.080, 113.475],
  ["M9", 237.080, 117.475],
  ["M9", 237.080, 121.475],
  ["M9", 237.080, 125.475],
  ["M9", 297.080, 59.475],
  ["M9", 297.080, 63.475],
  ["M9", 297.080, 67.475],
  ["M9", 297.080, 71.475],
  ["M9", 297.080, 75.475],
  ["M9", 291.080, 59.475],
  ["M9", 291.080, 63.475],
  ["M9", 291.080, 67.475],
  ["M9", 291.080, 71.475],
  ["M9", 291.080, 75.475],
  ["M9", 285.080, 59.475],
  ["M9", 285.080, 63.475],
  ["M9", 285.080, 67.475],
  ["M9", 285.080, 71.475],
  ["M9", 285.080, 75.475],
  ["M9", 297.080, 159.475],
  ["M9", 297.080, 163.475],
  ["M9", 297.080, 167.475],
  ["M9", 297.080, 171.475],
  ["M9", 297.080, 175.475],
  ["M9", 291.080, 159.475],
  ["M9", 291.080, 163.475],
  ["M9", 291.080, 167.475],
  ["M9", 291.080, 171.475],
  ["M9", 291.080, 175.475],
  ["M9", 285.080, 159.475],
  ["M9", 285.080, 163.475],
  ["M9", 285.080, 167.475],
  ["M9", 285.080, 171.475],
  ["M9", 285.080, 175.475],
  ["M9", 351.080, 9.475],
  ["M9", 351.080, 13.475],
  ["M9", 351.080, 17.475],
  ["M9", 351.080, 21.475],
  ["M9", 351.080, 25.475],
  ["M9", 345.080, 9.475],
  ["M9", 345.080, 13.475],
  ["M9", 345.080, 17.475],
  ["M9", 345.080, 21.475],
  ["M9", 345.080, 25.475],
  ["M9", 339.080, 9.475],
  ["M9", 339.080, 13.475],
  ["M9", 339.080, 17.475],
  ["M9", 339.080, 21.475],
  ["M9", 339.080, 25.475],
  ["M9", 351.080, 109.475],
  ["M9", 351.080, 113.475],
  ["M9", 351.080, 117.475],
  ["M9", 351.080, 121.475],
  ["M9", 351.080, 125.475],
  ["M9", 345.080, 109.475],
  ["M9", 345.080, 113.475],
  ["M9", 345.080, 117.475],
  ["M9", 345.080, 121.475],
  ["M9", 345.080, 125.475],
  ["M9", 339.080, 109.475],
  ["M9", 339.080, 113.475],
  ["M9", 339.080, 117.475],
  ["M9", 339.080, 121.475],
  ["M9", 339.080, 125.475],
  ["M9", 399.080, 59.475],
  ["M9", 399.080, 63.475],
  ["M9", 399.080, 67.475],
  ["M9", 399.080, 71.475],
  ["M9", 399.080, 75.475],
  ["M9", 393.080, 59.475],
  ["M9", 393.080, 63.475],
  ["M9", 393.080, 67.475],
  ["M9", 393.080, 71.475],
  ["M9", 393.080, 75.475],
  ["M9", 387.080, 59.475],
  ["M9", 387.080, 63.475],
  ["M9", 387.080, 67.475],
  ["M9", 387.080, 71.475],
  ["M9", 387.080, 75.475],
  ["M9", 399.080, 159.475],
  ["M9", 399.080, 163.475],
  ["M9", 399.080, 167.475],
  ["M9", 399.080, 171.475],
  ["M9", 399.080, 175.475],
  ["M9", 393.080, 159.475],
  ["M9", 393.080, 163.475],
  ["M9", 393.080, 167.475],
  ["M9", 393.080, 171.475],
  ["M9", 393.080, 175.475],
  ["M9", 387.080, 159.475],
  ["M9", 387.080, 163.475],
  ["M9", 387.080, 167.475],
  ["M9", 387.080, 171.475],
  ["M9", 387.080, 175.475],
  ["M9", 447.080, 9.475],
  ["M9", 447.080, 13.475],
  ["M9", 447.080, 17.475],
  ["M9", 447.080, 21.475],
  ["M9", 447.080, 25.475],
  ["M9", 441.080, 9.475],
  ["M9", 441.080, 13.475],
  ["M9", 441.080, 17.475],
  ["M9", 441.080, 21.475],
  ["M9", 441.080, 25.475],
  ["M9", 435.080, 9.475],
  ["M9", 435.080, 13.475],
  ["M9", 435.080, 17.475],
  ["M9", 435.080, 21.475],
  ["M9", 435.080, 25.475],
  ["M9", 447.080, 109.475],
  ["M9", 447.080, 113.475],
  ["M9", 447.080, 117.475],
  ["M9", 447.080, 121.475],
  ["M9", 447.080, 125.475],
  ["M9", 441.080, 109.475],
  ["M9", 441.080, 113.475],
  ["M9", 441.080, 117.475],
  ["M9", 441.080, 121.475],
  ["M9", 441.080, 125.475],
  ["M9", 435.080, 109.475],
  ["M9", 435.080, 113.475],
  ["M9", 435.080, 117.475],
  ["M9", 435.080, 121.475],
  ["M9", 435.080, 125.475],
  ["M9", 501.080, 59.475],
  ["M9", 501.080, 63.475],
  ["M9", 501.080, 67.475],
  ["M9", 501.080, 71.475],
  ["M9", 501.080, 75.475],
  ["M9", 495.080, 59.475],
  ["M9", 495.080, 63.475],
  ["M9", 495.080, 67.475],
  ["M9", 495.080, 71.475],
  ["M9", 495.080, 75.475],
  ["M9", 489.080, 59.475],
  ["M9", 489.080, 63.475],
  ["M9", 489.080, 67.475],
  ["M9", 489.080, 71.475],
  ["M9", 489.080, 75.475],
  ["M9", 501.080, 159.475],
  ["M9", 501.080, 163.475],
  ["M9", 501.080, 167.475],
  ["M9", 501.080, 171.475],
  ["M9", 501.080, 175.475],
  ["M9", 495.080, 159.475],
  ["M9", 495.080, 163.475],
  ["M9", 495.080, 167.475],
  ["M9", 495.080, 171.475],
  ["M9", 495.080, 175.475],
  ["M9", 489.080, 159.475],
  ["M9", 489.080, 163.475],
  ["M9", 489.080, 167.475],
  ["M9", 489.080, 171.475],
  ["M9", 489.080, 175.475]
]
