# Bump feed points of the top, on the M9 straps under each bump
[power]
sources.VDD = [
  ["M9", 31.0520, 17.3400],
  ["M9", 31.0520, 21.3400],
  ["M9", 31.0520, 25.3400],
  ["M9", 31.0520, 29.3400],
  ["M9", 21.0520, 17.3400],
  ["M9", 21.0520, 21.3400],
  ["M9", 21.0520, 25.3400],
  ["M9", 21.0520, 29.3400],
  ["M9", 31.0520, 117.3400],
  ["M9", 31.0520, 121.3400],
  ["M9", 31.0520, 125.3400],
  ["M9", 31.0520, 129.3400],
  ["M9", 21.0520, 117.3400],
  ["M9", 21.0520, 121.3400],
  ["M9", 21.0520, 125.3400],
  ["M9", 21.0520, 129.3400],
  ["M9", 31.0520, 217.3400],
  ["M9", 31.0520, 221.3400],
  ["M9", 31.0520, 225.3400],
  ["M9", 31.0520, 229.3400],
  ["M9", 21.0520, 217.3400],
  ["M9", 21.0520, 221.3400],
  ["M9", 21.0520, 225.3400],
  ["M9", 21.0520, 229.3400],
  ["M9", 31.0520, 317.3400],
  ["M9", 31.0520, 321.3400],
  ["M9", 31.0520, 325.3400],
  ["M9", 31.0520, 329.3400],
  ["M9", 21.0520, 317.3400],
  ["M9", 21.0520, 321.3400],
  ["M9", 21.0520, 325.3400],
  ["M9", 21.0520, 329.3400],
  ["M9", 81.0520, 67.3400],
  ["M9", 81.0520, 71.3400],
  ["M9", 81.0520, 75.3400],
  ["M9", 81.0520, 79.3400],
  ["M9", 71.0520, 67.3400],
  ["M9", 71.0520, 71.3400],
  ["M9", 71.0520, 75.3400],
  ["M9", 71.0520, 79.3400],
  ["M9", 81.0520, 167.3400],
  ["M9", 81.0520, 171.3400],
  ["M9", 81.0520, 175.3400],
  ["M9", 81.0520, 179.3400],
  ["M9", 71.0520, 167.3400],
  ["M9", 71.0520, 171.3400],
  ["M9", 71.0520, 175.3400],
  ["M9", 71.0520, 179.3400],
  ["M9", 81.0520, 267.3400],
  ["M9", 81.0520, 271.3400],
  ["M9", 81.0520, 275.3400],
  ["M9", 81.0520, 279.3400],
  ["M9", 71.0520, 267.3400],
  ["M9", 71.0520, 271.3400],
  ["M9", 71.0520, 275.3400],
  ["M9", 71.0520, 279.3400],
  ["M9", 131.0520, 17.3400],
  ["M9", 131.0520, 21.3400],
  ["M9", 131.0520, 25.3400],
  ["M9", 131.0520, 29.3400],
  ["M9", 121.0520, 17.3400],
  ["M9", 121.0520, 21.3400],
  ["M9", 121.0520, 25.3400],
  ["M9", 121.0520, 29.3400],
  ["M9", 131.0520, 117.3400],
  ["M9", 131.0520, 121.3400],
  ["M9", 131.0520, 125.3400],
  ["M9", 131.0520, 129.3400],
  ["M9", 121.0520, 117.3400],
  ["M9", 121.0520, 121.3400],
  ["M9", 121.0520, 125.3400],
  ["M9", 121.0520, 129.3400],
  ["M9", 131.0520, 217.3400],
  ["M9", 131.0520, 221.3400],
  ["M9", 131.0520, 225.3400],
  ["M9", 131.0520, 229.3400],
  ["M9", 121.0520, 217.3400],
  ["M9", 121.0520, 221.3400],
  ["M9", 121.0520, 225.3400],
  ["M9", 121.0520, 229.3400],
  ["M9", 131.0520, 317.3400],
  ["M9", 131.0520, 321.3400],
  ["M9", 131.0520, 325.3400],
  ["M9", 131.0520, 329.3400],
  ["M9", 121.0520, 317.3400],
  ["M9", 121.0520, 321.3400],
  ["M9", 121.0520, 325.3400],
  ["M9", 121.0520, 329.3400],
  ["M9", 181.0520, 67.3400],
  ["M9", 181.0520, 71.3400],
  ["M9", 181.0520, 75.3400],
  ["M9", 181.0520, 79.3400],
  ["M9", 171.0520, 67.3400],
  ["M9", 171.0520, 71.3400],
  ["M9", 171.0520, 75.3400],
  ["M9", 171.0520, 79.3400],
  ["M9", 181.0520, 167.3400],
  ["M9", 181.0520, 171.3400],
  ["M9", 181.0520, 175.3400],
  ["M9", 181.0520, 179.3400],
  ["M9", 171.0520, 167.3400],
  ["M9", 171.0520, 171.3400],
  ["M9", 171.0520, 175.3400],
  ["M9", 171.0520, 179.3400],
  ["M9", 181.0520, 267.3400],
  ["M9", 181.0520, 271.3400],
  ["M9", 181.0520, 275.3400],
  ["M9", 181.0520, 279.3400],
  ["M9", 171.0520, 267.3400],
  ["M9", 171.0520, 271.3400],
  ["M9", 171.0520, 275.3400],
  ["M9", 171.0520, 279.3400],
  ["M9", 231.0520, 17.3400],
  ["M9", 231.0520, 21.3400],
  ["M9", 231.0520, 25.3400],
  ["M9", 231.0520, 29.3400],
  ["M9", 221.0520, 17.3400],
  ["M9", 221.0520, 21.3400],
  ["M9", 221.0520, 25.3400],
  ["M9", 221.0520, 29.3400],
  ["M9", 231.0520, 117.3400],
  ["M9", 231.0520, 121.3400],
  ["M9", 231.0520, 125.3400],
  ["M9", 231.0520, 129.3400],
  ["M9", 221.0520, 117.3400],
  ["M9", 221.0520, 121.3400],
  ["M9", 221.0520, 125.3400],
  ["M9", 221.0520, 129.3400],
  ["M9", 231.0520, 217.3400],
  ["M9", 231.0520, 221.3400],
  ["M9", 231.0520, 225.3400],
  ["M9", 231.0520, 229.3400],
  ["M9", 221.0520, 217.3400],
  ["M9", 221.0520, 221.3400],
  ["M9", 221.0520, 225.3400],
  ["M9", 221.0520, 229.3400],
  ["M9", 231.0520, 317.3400],
  ["M9", 231.0520, 321.3400],
  ["M9", 231.0520, 325.3400],
  ["M9", 231.0520, 329.3400],
  ["M9", 221.0520, 317.3400],
  ["M9", 221.0520, 321.3400],
  ["M9", 221.0520, 325.3400],
  ["M9", 221.0520, 329.3400],
]
sources.VSS = [
  ["M9", 26.0520, 67.3400],
  ["M9", 26.0520, 71.3400],
  ["M9", 26.0520, 75.3400],
  ["M9", 26.0520, 79.3400],
  ["M9", 16.0520, 67.3400],
  ["M9", 16.0520, 71.3400],
  ["M9", 16.0520, 75.3400],
  ["M9", 16.0520, 79.3400],
  ["M9", 26.0520, 167.3400],
  ["M9", 26.0520, 171.3400],
  ["M9", 26.0520, 175.3400],
  ["M9", 26.0520, 179.3400],
  ["M9", 16.0520, 167.3400],
  ["M9", 16.0520, 171.3400],
  ["M9", 16.0520, 175.3400],
  ["M9", 16.0520, 179.3400],
  ["M9", 26.0520, 267.3400],
  ["M9", 26.0520, 271.3400],
  ["M9", 26.0520, 275.3400],
  ["M9", 26.0520, 279.3400],
  ["M9", 16.0520, 267.3400],
  ["M9", 16.0520, 271.3400],
  ["M9", 16.0520, 275.3400],
  ["M9", 16.0520, 279.3400],
  ["M9", 76.0520, 17.3400],
  ["M9", 76.0520, 21.3400],
  ["M9", 76.0520, 25.3400],
  ["M9", 76.0520, 29.3400],
  ["M9", 66.0520, 17.3400],
  ["M9", 66.0520, 21.3400],
  ["M9", 66.0520, 25.3400],
  ["M9", 66.0520, 29.3400],
  ["M9", 76.0520, 117.3400],
  ["M9", 76.0520, 121.3400],
  ["M9", 76.0520, 125.3400],
  ["M9", 76.0520, 129.3400],
  ["M9", 66.0520, 117.3400],
  ["M9", 66.0520, 121.3400],
  ["M9", 66.0520, 125.3400],
  ["M9", 66.0520, 129.3400],
  ["M9", 76.0520, 217.3400],
  ["M9", 76.0520, 221.3400],
  ["M9", 76.0520, 225.3400],
  ["M9", 76.0520, 229.3400],
  ["M9", 66.0520, 217.3400],
  ["M9", 66.0520, 221.3400],
  ["M9", 66.0520, 225.3400],
  ["M9", 66.0520, 229.3400],
  ["M9", 76.0520, 317.3400],
  ["M9", 76.0520, 321.3400],
  ["M9", 76.0520, 325.3400],
  ["M9", 76.0520, 329.3400],
  ["M9", 66.0520, 317.3400],
  ["M9", 66.0520, 321.3400],
  ["M9", 66.0520, 325.3400],
  ["M9", 66.0520, 329.3400],
  ["M9", 126.0520, 67.3400],
  ["M9", 126.0520, 71.3400],
  ["M9", 126.0520, 75.3400],
  ["M9", 126.0520, 79.3400],
  ["M9", 116.0520, 67.3400],
  ["M9", 116.0520, 71.3400],
  ["M9", 116.0520, 75.3400],
  ["M9", 116.0520, 79.3400],
  ["M9", 126.0520, 167.3400],
  ["M9", 126.0520, 171.3400],
  ["M9", 126.0520, 175.3400],
  ["M9", 126.0520, 179.3400],
  ["M9", 116.0520, 167.3400],
  ["M9", 116.0520, 171.3400],
  ["M9", 116.0520, 175.3400],
  ["M9", 116.0520, 179.3400],
  ["M9", 126.0520, 267.3400],
  ["M9", 126.0520, 271.3400],
  ["M9", 126.0520, 275.3400],
  ["M9", 126.0520, 279.3400],
  ["M9", 116.0520, 267.3400],
  ["M9", 116.0520, 271.3400],
  ["M9", 116.0520, 275.3400],
  ["M9", 116.0520, 279.3400],
  ["M9", 176.0520, 17.3400],
  ["M9", 176.0520, 21.3400],
  ["M9", 176.0520, 25.3400],
  ["M9", 176.0520, 29.3400],
  ["M9", 166.0520, 17.3400],
  ["M9", 166.0520, 21.3400],
  ["M9", 166.0520, 25.3400],
  ["M9", 166.0520, 29.3400],
  ["M9", 176.0520, 117.3400],
  ["M9", 176.0520, 121.3400],
  ["M9", 176.0520, 125.3400],
  ["M9", 176.0520, 129.3400],
  ["M9", 166.0520, 117.3400],
  ["M9", 166.0520, 121.3400],
  ["M9", 166.0520, 125.3400],
  ["M9", 166.0520, 129.3400],
  ["M9", 176.0520, 217.3400],
  ["M9", 176.0520, 221.3400],
  ["M9", 176.0520, 225.3400],
  ["M9", 176.0520, 229.3400],
  ["M9", 166.0520, 217.3400],
  ["M9", 166.0520, 221.3400],
  ["M9", 166.0520, 225.3400],
  ["M9", 166.0520, 229.3400],
  ["M9", 176.0520, 317.3400],
  ["M9", 176.0520, 321.3400],
  ["M9", 176.0520, 325.3400],
  ["M9", 176.0520, 329.3400],
  ["M9", 166.0520, 317.3400],
  ["M9", 166.0520, 321.3400],
  ["M9", 166.0520, 325.3400],
  ["M9", 166.0520, 329.3400],
  ["M9", 226.0520, 67.3400],
  ["M9", 226.0520, 71.3400],
  ["M9", 226.0520, 75.3400],
  ["M9", 226.0520, 79.3400],
  ["M9", 216.0520, 67.3400],
  ["M9", 216.0520, 71.3400],
  ["M9", 216.0520, 75.3400],
  ["M9", 216.0520, 79.3400],
  ["M9", 226.0520, 167.3400],
  ["M9", 226.0520, 171.3400],
  ["M9", 226.0520, 175.3400],
  ["M9", 226.0520, 179.3400],
  ["M9", 216.0520, 167.3400],
  ["M9", 216.0520, 171.3400],
  ["M9", 216.0520, 175.3400],
  ["M9", 216.0520, 179.3400],
  ["M9", 226.0520, 267.3400],
  ["M9", 226.0520, 271.3400],
  ["M9", 226.0520, 275.3400],
  ["M9", 226.0520, 279.3400],
  ["M9", 216.0520, 267.3400],
  ["M9", 216.0520, 271.3400],
  ["M9", 216.0520, 275.3400],
  ["M9", 216.0520, 279.3400],
]
