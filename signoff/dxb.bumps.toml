# Written by flow/dxb/floorplan.tcl from the bump grid and the M9 straps.
[power]
sources.VDD = [
  ["M9", 23.080, 13.120],
  ["M9", 23.080, 17.120],
  ["M9", 23.080, 21.120],
  ["M9", 23.080, 25.120],
  ["M9", 23.080, 29.120],
  ["M9", 15.080, 13.120],
  ["M9", 15.080, 17.120],
  ["M9", 15.080, 21.120],
  ["M9", 15.080, 25.120],
  ["M9", 15.080, 29.120],
  ["M9", 23.080, 113.120],
  ["M9", 23.080, 117.120],
  ["M9", 23.080, 121.120],
  ["M9", 23.080, 125.120],
  ["M9", 23.080, 129.120],
  ["M9", 15.080, 113.120],
  ["M9", 15.080, 117.120],
  ["M9", 15.080, 121.120],
  ["M9", 15.080, 125.120],
  ["M9", 15.080, 129.120],
  ["M9", 79.080, 163.120],
  ["M9", 79.080, 167.120],
  ["M9", 79.080, 171.120],
  ["M9", 79.080, 175.120],
  ["M9", 79.080, 179.120],
  ["M9", 71.080, 163.120],
  ["M9", 71.080, 167.120],
  ["M9", 71.080, 171.120],
  ["M9", 71.080, 175.120],
  ["M9", 71.080, 179.120],
  ["M9", 63.080, 163.120],
  ["M9", 63.080, 167.120],
  ["M9", 63.080, 171.120],
  ["M9", 63.080, 175.120],
  ["M9", 63.080, 179.120],
  ["M9", 127.080, 13.120],
  ["M9", 127.080, 17.120],
  ["M9", 127.080, 21.120],
  ["M9", 127.080, 25.120],
  ["M9", 127.080, 29.120],
  ["M9", 119.080, 13.120],
  ["M9", 119.080, 17.120],
  ["M9", 119.080, 21.120],
  ["M9", 119.080, 25.120],
  ["M9", 119.080, 29.120],
  ["M9", 175.080, 63.120],
  ["M9", 175.080, 67.120],
  ["M9", 175.080, 71.120],
  ["M9", 175.080, 75.120],
  ["M9", 175.080, 79.120],
  ["M9", 167.080, 63.120],
  ["M9", 167.080, 67.120],
  ["M9", 167.080, 71.120],
  ["M9", 167.080, 75.120],
  ["M9", 167.080, 79.120],
  ["M9", 175.080, 163.120],
  ["M9", 175.080, 167.120],
  ["M9", 175.080, 171.120],
  ["M9", 175.080, 175.120],
  ["M9", 175.080, 179.120],
  ["M9", 167.080, 163.120],
  ["M9", 167.080, 167.120],
  ["M9", 167.080, 171.120],
  ["M9", 167.080, 175.120],
  ["M9", 167.080, 179.120],
  ["M9", 223.080, 13.120],
  ["M9", 223.080, 17.120],
  ["M9", 223.080, 21.120],
  ["M9", 223.080, 25.120],
  ["M9", 223.080, 29.120],
  ["M9", 215.080, 13.120],
  ["M9", 215.080, 17.120],
  ["M9", 215.080, 21.120],
  ["M9", 215.080, 25.120],
  ["M9", 215.080, 29.120],
  ["M9", 223.080, 113.120],
  ["M9", 223.080, 117.120],
  ["M9", 223.080, 121.120],
  ["M9", 223.080, 125.120],
  ["M9", 223.080, 129.120],
  ["M9", 215.080, 113.120],
  ["M9", 215.080, 117.120],
  ["M9", 215.080, 121.120],
  ["M9", 215.080, 125.120],
  ["M9", 215.080, 129.120],
  ["M9", 279.080, 63.120],
  ["M9", 279.080, 67.120],
  ["M9", 279.080, 71.120],
  ["M9", 279.080, 75.120],
  ["M9", 279.080, 79.120],
  ["M9", 271.080, 63.120],
  ["M9", 271.080, 67.120],
  ["M9", 271.080, 71.120],
  ["M9", 271.080, 75.120],
  ["M9", 271.080, 79.120],
  ["M9", 263.080, 63.120],
  ["M9", 263.080, 67.120],
  ["M9", 263.080, 71.120],
  ["M9", 263.080, 75.120],
  ["M9", 263.080, 79.120],
  ["M9", 279.080, 163.120],
  ["M9", 279.080, 167.120],
  ["M9", 279.080, 171.120],
  ["M9", 279.080, 175.120],
  ["M9", 279.080, 179.120],
  ["M9", 271.080, 163.120],
  ["M9", 271.080, 167.120],
  ["M9", 271.080, 171.120],
  ["M9", 271.080, 175.120],
  ["M9", 271.080, 179.120],
  ["M9", 263.080, 163.120],
  ["M9", 263.080, 167.120],
  ["M9", 263.080, 171.120],
  ["M9", 263.080, 175.120],
  ["M9", 263.080, 179.120]
]
sources.VSS = [
  ["M9", 27.080, 63.120],
  ["M9", 27.080, 67.120],
  ["M9", 27.080, 71.120],
  ["M9", 27.080, 75.120],
  ["M9", 27.080, 79.120],
  ["M9", 19.080, 63.120],
  ["M9", 19.080, 67.120],
  ["M9", 19.080, 71.120],
  ["M9", 19.080, 75.120],
  ["M9", 19.080, 79.120],
  ["M9", 27.080, 163.120],
  ["M9", 27.080, 167.120],
  ["M9", 27.080, 171.120],
  ["M9", 27.080, 175.120],
  ["M9", 27.080, 179.120],
  ["M9", 19.080, 163.120],
  ["M9", 19.080, 167.120],
  ["M9", 19.080, 171.120],
  ["M9", 19.080, 175.120],
  ["M9", 19.080, 179.120],
  ["M9", 75.080, 13.120],
  ["M9", 75.080, 17.120],
  ["M9", 75.080, 21.120],
  ["M9", 75.080, 25.120],
  ["M9", 75.080, 29.120],
  ["M9", 67.080, 13.120],
  ["M9", 67.080, 17.120],
  ["M9", 67.080, 21.120],
  ["M9", 67.080, 25.120],
  ["M9", 67.080, 29.120],
  ["M9", 123.080, 163.120],
  ["M9", 123.080, 167.120],
  ["M9", 123.080, 171.120],
  ["M9", 123.080, 175.120],
  ["M9", 123.080, 179.120],
  ["M9", 115.080, 163.120],
  ["M9", 115.080, 167.120],
  ["M9", 115.080, 171.120],
  ["M9", 115.080, 175.120],
  ["M9", 115.080, 179.120],
  ["M9", 179.080, 13.120],
  ["M9", 179.080, 17.120],
  ["M9", 179.080, 21.120],
  ["M9", 179.080, 25.120],
  ["M9", 179.080, 29.120],
  ["M9", 171.080, 13.120],
  ["M9", 171.080, 17.120],
  ["M9", 171.080, 21.120],
  ["M9", 171.080, 25.120],
  ["M9", 171.080, 29.120],
  ["M9", 163.080, 13.120],
  ["M9", 163.080, 17.120],
  ["M9", 163.080, 21.120],
  ["M9", 163.080, 25.120],
  ["M9", 163.080, 29.120],
  ["M9", 179.080, 113.120],
  ["M9", 179.080, 117.120],
  ["M9", 179.080, 121.120],
  ["M9", 179.080, 125.120],
  ["M9", 179.080, 129.120],
  ["M9", 171.080, 113.120],
  ["M9", 171.080, 117.120],
  ["M9", 171.080, 121.120],
  ["M9", 171.080, 125.120],
  ["M9", 171.080, 129.120],
  ["M9", 163.080, 113.120],
  ["M9", 163.080, 117.120],
  ["M9", 163.080, 121.120],
  ["M9", 163.080, 125.120],
  ["M9", 163.080, 129.120],
  ["M9", 227.080, 63.120],
  ["M9", 227.080, 67.120],
  ["M9", 227.080, 71.120],
  ["M9", 227.080, 75.120],
  ["M9", 227.080, 79.120],
  ["M9", 219.080, 63.120],
  ["M9", 219.080, 67.120],
  ["M9", 219.080, 71.120],
  ["M9", 219.080, 75.120],
  ["M9", 219.080, 79.120],
  ["M9", 227.080, 163.120],
  ["M9", 227.080, 167.120],
  ["M9", 227.080, 171.120],
  ["M9", 227.080, 175.120],
  ["M9", 227.080, 179.120],
  ["M9", 219.080, 163.120],
  ["M9", 219.080, 167.120],
  ["M9", 219.080, 171.120],
  ["M9", 219.080, 175.120],
  ["M9", 219.080, 179.120],
  ["M9", 275.080, 13.120],
  ["M9", 275.080, 17.120],
  ["M9", 275.080, 21.120],
  ["M9", 275.080, 25.120],
  ["M9", 275.080, 29.120],
  ["M9", 267.080, 13.120],
  ["M9", 267.080, 17.120],
  ["M9", 267.080, 21.120],
  ["M9", 267.080, 25.120],
  ["M9", 267.080, 29.120],
  ["M9", 275.080, 113.120],
  ["M9", 275.080, 117.120],
  ["M9", 275.080, 121.120],
  ["M9", 275.080, 125.120],
  ["M9", 275.080, 129.120],
  ["M9", 267.080, 113.120],
  ["M9", 267.080, 117.120],
  ["M9", 267.080, 121.120],
  ["M9", 267.080, 125.120],
  ["M9", 267.080, 129.120]
]
