# Bump feed points of the top, on the M9 straps under each bump
[power]
sources.VDD = [
  ["M9", 31.2680, 17.3400],
  ["M9", 31.2680, 21.3400],
  ["M9", 31.2680, 25.3400],
  ["M9", 31.2680, 29.3400],
  ["M9", 21.2680, 17.3400],
  ["M9", 21.2680, 21.3400],
  ["M9", 21.2680, 25.3400],
  ["M9", 21.2680, 29.3400],
  ["M9", 31.2680, 117.3400],
  ["M9", 31.2680, 121.3400],
  ["M9", 31.2680, 125.3400],
  ["M9", 31.2680, 129.3400],
  ["M9", 21.2680, 117.3400],
  ["M9", 21.2680, 121.3400],
  ["M9", 21.2680, 125.3400],
  ["M9", 21.2680, 129.3400],
  ["M9", 31.2680, 217.3400],
  ["M9", 31.2680, 221.3400],
  ["M9", 31.2680, 225.3400],
  ["M9", 31.2680, 229.3400],
  ["M9", 21.2680, 217.3400],
  ["M9", 21.2680, 221.3400],
  ["M9", 21.2680, 225.3400],
  ["M9", 21.2680, 229.3400],
  ["M9", 31.2680, 317.3400],
  ["M9", 31.2680, 321.3400],
  ["M9", 31.2680, 325.3400],
  ["M9", 31.2680, 329.3400],
  ["M9", 21.2680, 317.3400],
  ["M9", 21.2680, 321.3400],
  ["M9", 21.2680, 325.3400],
  ["M9", 21.2680, 329.3400],
  ["M9", 81.2680, 67.3400],
  ["M9", 81.2680, 71.3400],
  ["M9", 81.2680, 75.3400],
  ["M9", 81.2680, 79.3400],
  ["M9", 71.2680, 67.3400],
  ["M9", 71.2680, 71.3400],
  ["M9", 71.2680, 75.3400],
  ["M9", 71.2680, 79.3400],
  ["M9", 81.2680, 167.3400],
  ["M9", 81.2680, 171.3400],
  ["M9", 81.2680, 175.3400],
  ["M9", 81.2680, 179.3400],
  ["M9", 71.2680, 167.3400],
  ["M9", 71.2680, 171.3400],
  ["M9", 71.2680, 175.3400],
  ["M9", 71.2680, 179.3400],
  ["M9", 81.2680, 267.3400],
  ["M9", 81.2680, 271.3400],
  ["M9", 81.2680, 275.3400],
  ["M9", 81.2680, 279.3400],
  ["M9", 71.2680, 267.3400],
  ["M9", 71.2680, 271.3400],
  ["M9", 71.2680, 275.3400],
  ["M9", 71.2680, 279.3400],
  ["M9", 131.2680, 17.3400],
  ["M9", 131.2680, 21.3400],
  ["M9", 131.2680, 25.3400],
  ["M9", 131.2680, 29.3400],
  ["M9", 121.2680, 17.3400],
  ["M9", 121.2680, 21.3400],
  ["M9", 121.2680, 25.3400],
  ["M9", 121.2680, 29.3400],
  ["M9", 131.2680, 117.3400],
  ["M9", 131.2680, 121.3400],
  ["M9", 131.2680, 125.3400],
  ["M9", 131.2680, 129.3400],
  ["M9", 121.2680, 117.3400],
  ["M9", 121.2680, 121.3400],
  ["M9", 121.2680, 125.3400],
  ["M9", 121.2680, 129.3400],
  ["M9", 131.2680, 217.3400],
  ["M9", 131.2680, 221.3400],
  ["M9", 131.2680, 225.3400],
  ["M9", 131.2680, 229.3400],
  ["M9", 121.2680, 217.3400],
  ["M9", 121.2680, 221.3400],
  ["M9", 121.2680, 225.3400],
  ["M9", 121.2680, 229.3400],
  ["M9", 131.2680, 317.3400],
  ["M9", 131.2680, 321.3400],
  ["M9", 131.2680, 325.3400],
  ["M9", 131.2680, 329.3400],
  ["M9", 121.2680, 317.3400],
  ["M9", 121.2680, 321.3400],
  ["M9", 121.2680, 325.3400],
  ["M9", 121.2680, 329.3400],
  ["M9", 181.2680, 67.3400],
  ["M9", 181.2680, 71.3400],
  ["M9", 181.2680, 75.3400],
  ["M9", 181.2680, 79.3400],
  ["M9", 171.2680, 67.3400],
  ["M9", 171.2680, 71.3400],
  ["M9", 171.2680, 75.3400],
  ["M9", 171.2680, 79.3400],
  ["M9", 181.2680, 167.3400],
  ["M9", 181.2680, 171.3400],
  ["M9", 181.2680, 175.3400],
  ["M9", 181.2680, 179.3400],
  ["M9", 171.2680, 167.3400],
  ["M9", 171.2680, 171.3400],
  ["M9", 171.2680, 175.3400],
  ["M9", 171.2680, 179.3400],
  ["M9", 181.2680, 267.3400],
  ["M9", 181.2680, 271.3400],
  ["M9", 181.2680, 275.3400],
  ["M9", 181.2680, 279.3400],
  ["M9", 171.2680, 267.3400],
  ["M9", 171.2680, 271.3400],
  ["M9", 171.2680, 275.3400],
  ["M9", 171.2680, 279.3400],
  ["M9", 231.2680, 17.3400],
  ["M9", 231.2680, 21.3400],
  ["M9", 231.2680, 25.3400],
  ["M9", 231.2680, 29.3400],
  ["M9", 221.2680, 17.3400],
  ["M9", 221.2680, 21.3400],
  ["M9", 221.2680, 25.3400],
  ["M9", 221.2680, 29.3400],
  ["M9", 231.2680, 117.3400],
  ["M9", 231.2680, 121.3400],
  ["M9", 231.2680, 125.3400],
  ["M9", 231.2680, 129.3400],
  ["M9", 221.2680, 117.3400],
  ["M9", 221.2680, 121.3400],
  ["M9", 221.2680, 125.3400],
  ["M9", 221.2680, 129.3400],
  ["M9", 231.2680, 217.3400],
  ["M9", 231.2680, 221.3400],
  ["M9", 231.2680, 225.3400],
  ["M9", 231.2680, 229.3400],
  ["M9", 221.2680, 217.3400],
  ["M9", 221.2680, 221.3400],
  ["M9", 221.2680, 225.3400],
  ["M9", 221.2680, 229.3400],
  ["M9", 231.2680, 317.3400],
  ["M9", 231.2680, 321.3400],
  ["M9", 231.2680, 325.3400],
  ["M9", 231.2680, 329.3400],
  ["M9", 221.2680, 317.3400],
  ["M9", 221.2680, 321.3400],
  ["M9", 221.2680, 325.3400],
  ["M9", 221.2680, 329.3400],
]
sources.VSS = [
  ["M9", 26.2680, 67.3400],
  ["M9", 26.2680, 71.3400],
  ["M9", 26.2680, 75.3400],
  ["M9", 26.2680, 79.3400],
  ["M9", 16.2680, 67.3400],
  ["M9", 16.2680, 71.3400],
  ["M9", 16.2680, 75.3400],
  ["M9", 16.2680, 79.3400],
  ["M9", 26.2680, 167.3400],
  ["M9", 26.2680, 171.3400],
  ["M9", 26.2680, 175.3400],
  ["M9", 26.2680, 179.3400],
  ["M9", 16.2680, 167.3400],
  ["M9", 16.2680, 171.3400],
  ["M9", 16.2680, 175.3400],
  ["M9", 16.2680, 179.3400],
  ["M9", 26.2680, 267.3400],
  ["M9", 26.2680, 271.3400],
  ["M9", 26.2680, 275.3400],
  ["M9", 26.2680, 279.3400],
  ["M9", 16.2680, 267.3400],
  ["M9", 16.2680, 271.3400],
  ["M9", 16.2680, 275.3400],
  ["M9", 16.2680, 279.3400],
  ["M9", 76.2680, 17.3400],
  ["M9", 76.2680, 21.3400],
  ["M9", 76.2680, 25.3400],
  ["M9", 76.2680, 29.3400],
  ["M9", 66.2680, 17.3400],
  ["M9", 66.2680, 21.3400],
  ["M9", 66.2680, 25.3400],
  ["M9", 66.2680, 29.3400],
  ["M9", 76.2680, 117.3400],
  ["M9", 76.2680, 121.3400],
  ["M9", 76.2680, 125.3400],
  ["M9", 76.2680, 129.3400],
  ["M9", 66.2680, 117.3400],
  ["M9", 66.2680, 121.3400],
  ["M9", 66.2680, 125.3400],
  ["M9", 66.2680, 129.3400],
  ["M9", 76.2680, 217.3400],
  ["M9", 76.2680, 221.3400],
  ["M9", 76.2680, 225.3400],
  ["M9", 76.2680, 229.3400],
  ["M9", 66.2680, 217.3400],
  ["M9", 66.2680, 221.3400],
  ["M9", 66.2680, 225.3400],
  ["M9", 66.2680, 229.3400],
  ["M9", 76.2680, 317.3400],
  ["M9", 76.2680, 321.3400],
  ["M9", 76.2680, 325.3400],
  ["M9", 76.2680, 329.3400],
  ["M9", 66.2680, 317.3400],
  ["M9", 66.2680, 321.3400],
  ["M9", 66.2680, 325.3400],
  ["M9", 66.2680, 329.3400],
  ["M9", 126.2680, 67.3400],
  ["M9", 126.2680, 71.3400],
  ["M9", 126.2680, 75.3400],
  ["M9", 126.2680, 79.3400],
  ["M9", 116.2680, 67.3400],
  ["M9", 116.2680, 71.3400],
  ["M9", 116.2680, 75.3400],
  ["M9", 116.2680, 79.3400],
  ["M9", 126.2680, 167.3400],
  ["M9", 126.2680, 171.3400],
  ["M9", 126.2680, 175.3400],
  ["M9", 126.2680, 179.3400],
  ["M9", 116.2680, 167.3400],
  ["M9", 116.2680, 171.3400],
  ["M9", 116.2680, 175.3400],
  ["M9", 116.2680, 179.3400],
  ["M9", 126.2680, 267.3400],
  ["M9", 126.2680, 271.3400],
  ["M9", 126.2680, 275.3400],
  ["M9", 126.2680, 279.3400],
  ["M9", 116.2680, 267.3400],
  ["M9", 116.2680, 271.3400],
  ["M9", 116.2680, 275.3400],
  ["M9", 116.2680, 279.3400],
  ["M9", 176.2680, 17.3400],
  ["M9", 176.2680, 21.3400],
  ["M9", 176.2680, 25.3400],
  ["M9", 176.2680, 29.3400],
  ["M9", 166.2680, 17.3400],
  ["M9", 166.2680, 21.3400],
  ["M9", 166.2680, 25.3400],
  ["M9", 166.2680, 29.3400],
  ["M9", 176.2680, 117.3400],
  ["M9", 176.2680, 121.3400],
  ["M9", 176.2680, 125.3400],
  ["M9", 176.2680, 129.3400],
  ["M9", 166.2680, 117.3400],
  ["M9", 166.2680, 121.3400],
  ["M9", 166.2680, 125.3400],
  ["M9", 166.2680, 129.3400],
  ["M9", 176.2680, 217.3400],
  ["M9", 176.2680, 221.3400],
  ["M9", 176.2680, 225.3400],
  ["M9", 176.2680, 229.3400],
  ["M9", 166.2680, 217.3400],
  ["M9", 166.2680, 221.3400],
  ["M9", 166.2680, 225.3400],
  ["M9", 166.2680, 229.3400],
  ["M9", 176.2680, 317.3400],
  ["M9", 176.2680, 321.3400],
  ["M9", 176.2680, 325.3400],
  ["M9", 176.2680, 329.3400],
  ["M9", 166.2680, 317.3400],
  ["M9", 166.2680, 321.3400],
  ["M9", 166.2680, 325.3400],
  ["M9", 166.2680, 329.3400],
  ["M9", 226.2680, 67.3400],
  ["M9", 226.2680, 71.3400],
  ["M9", 226.2680, 75.3400],
  ["M9", 226.2680, 79.3400],
  ["M9", 216.2680, 67.3400],
  ["M9", 216.2680, 71.3400],
  ["M9", 216.2680, 75.3400],
  ["M9", 216.2680, 79.3400],
  ["M9", 226.2680, 167.3400],
  ["M9", 226.2680, 171.3400],
  ["M9", 226.2680, 175.3400],
  ["M9", 226.2680, 179.3400],
  ["M9", 216.2680, 167.3400],
  ["M9", 216.2680, 171.3400],
  ["M9", 216.2680, 175.3400],
  ["M9", 216.2680, 179.3400],
  ["M9", 226.2680, 267.3400],
  ["M9", 226.2680, 271.3400],
  ["M9", 226.2680, 275.3400],
  ["M9", 226.2680, 279.3400],
  ["M9", 216.2680, 267.3400],
  ["M9", 216.2680, 271.3400],
  ["M9", 216.2680, 275.3400],
  ["M9", 216.2680, 279.3400],
]
