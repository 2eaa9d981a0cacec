# Bump feed points of the top, on the M9 straps under each bump
[power]
sources.VDD = [
  ["M9", 39.5000, 22.7400],
  ["M9", 39.5000, 26.7400],
  ["M9", 39.5000, 30.7400],
  ["M9", 39.5000, 34.7400],
  ["M9", 24.5000, 22.7400],
  ["M9", 24.5000, 26.7400],
  ["M9", 24.5000, 30.7400],
  ["M9", 24.5000, 34.7400],
  ["M9", 39.5000, 122.7400],
  ["M9", 39.5000, 126.7400],
  ["M9", 39.5000, 130.7400],
  ["M9", 39.5000, 134.7400],
  ["M9", 24.5000, 122.7400],
  ["M9", 24.5000, 126.7400],
  ["M9", 24.5000, 130.7400],
  ["M9", 24.5000, 134.7400],
  ["M9", 39.5000, 222.7400],
  ["M9", 39.5000, 226.7400],
  ["M9", 39.5000, 230.7400],
  ["M9", 39.5000, 234.7400],
  ["M9", 24.5000, 222.7400],
  ["M9", 24.5000, 226.7400],
  ["M9", 24.5000, 230.7400],
  ["M9", 24.5000, 234.7400],
  ["M9", 39.5000, 322.7400],
  ["M9", 39.5000, 326.7400],
  ["M9", 39.5000, 330.7400],
  ["M9", 39.5000, 334.7400],
  ["M9", 24.5000, 322.7400],
  ["M9", 24.5000, 326.7400],
  ["M9", 24.5000, 330.7400],
  ["M9", 24.5000, 334.7400],
  ["M9", 84.5000, 72.7400],
  ["M9", 84.5000, 76.7400],
  ["M9", 84.5000, 80.7400],
  ["M9", 84.5000, 84.7400],
  ["M9", 69.5000, 72.7400],
  ["M9", 69.5000, 76.7400],
  ["M9", 69.5000, 80.7400],
  ["M9", 69.5000, 84.7400],
  ["M9", 84.5000, 172.7400],
  ["M9", 84.5000, 176.7400],
  ["M9", 84.5000, 180.7400],
  ["M9", 84.5000, 184.7400],
  ["M9", 69.5000, 172.7400],
  ["M9", 69.5000, 176.7400],
  ["M9", 69.5000, 180.7400],
  ["M9", 69.5000, 184.7400],
  ["M9", 84.5000, 272.7400],
  ["M9", 84.5000, 276.7400],
  ["M9", 84.5000, 280.7400],
  ["M9", 84.5000, 284.7400],
  ["M9", 69.5000, 272.7400],
  ["M9", 69.5000, 276.7400],
  ["M9", 69.5000, 280.7400],
  ["M9", 69.5000, 284.7400],
  ["M9", 129.5000, 22.7400],
  ["M9", 129.5000, 26.7400],
  ["M9", 129.5000, 30.7400],
  ["M9", 129.5000, 34.7400],
  ["M9", 114.5000, 22.7400],
  ["M9", 114.5000, 26.7400],
  ["M9", 114.5000, 30.7400],
  ["M9", 114.5000, 34.7400],
  ["M9", 129.5000, 122.7400],
  ["M9", 129.5000, 126.7400],
  ["M9", 129.5000, 130.7400],
  ["M9", 129.5000, 134.7400],
  ["M9", 114.5000, 122.7400],
  ["M9", 114.5000, 126.7400],
  ["M9", 114.5000, 130.7400],
  ["M9", 114.5000, 134.7400],
  ["M9", 129.5000, 222.7400],
  ["M9", 129.5000, 226.7400],
  ["M9", 129.5000, 230.7400],
  ["M9", 129.5000, 234.7400],
  ["M9", 114.5000, 222.7400],
  ["M9", 114.5000, 226.7400],
  ["M9", 114.5000, 230.7400],
  ["M9", 114.5000, 234.7400],
  ["M9", 129.5000, 322.7400],
  ["M9", 129.5000, 326.7400],
  ["M9", 129.5000, 330.7400],
  ["M9", 129.5000, 334.7400],
  ["M9", 114.5000, 322.7400],
  ["M9", 114.5000, 326.7400],
  ["M9", 114.5000, 330.7400],
  ["M9", 114.5000, 334.7400],
  ["M9", 189.5000, 72.7400],
  ["M9", 189.5000, 76.7400],
  ["M9", 189.5000, 80.7400],
  ["M9", 189.5000, 84.7400],
  ["M9", 174.5000, 72.7400],
  ["M9", 174.5000, 76.7400],
  ["M9", 174.5000, 80.7400],
  ["M9", 174.5000, 84.7400],
  ["M9", 189.5000, 172.7400],
  ["M9", 189.5000, 176.7400],
  ["M9", 189.5000, 180.7400],
  ["M9", 189.5000, 184.7400],
  ["M9", 174.5000, 172.7400],
  ["M9", 174.5000, 176.7400],
  ["M9", 174.5000, 180.7400],
  ["M9", 174.5000, 184.7400],
  ["M9", 189.5000, 272.7400],
  ["M9", 189.5000, 276.7400],
  ["M9", 189.5000, 280.7400],
  ["M9", 189.5000, 284.7400],
  ["M9", 174.5000, 272.7400],
  ["M9", 174.5000, 276.7400],
  ["M9", 174.5000, 280.7400],
  ["M9", 174.5000, 284.7400],
  ["M9", 234.5000, 22.7400],
  ["M9", 234.5000, 26.7400],
  ["M9", 234.5000, 30.7400],
  ["M9", 234.5000, 34.7400],
  ["M9", 219.5000, 22.7400],
  ["M9", 219.5000, 26.7400],
  ["M9", 219.5000, 30.7400],
  ["M9", 219.5000, 34.7400],
  ["M9", 234.5000, 122.7400],
  ["M9", 234.5000, 126.7400],
  ["M9", 234.5000, 130.7400],
  ["M9", 234.5000, 134.7400],
  ["M9", 219.5000, 122.7400],
  ["M9", 219.5000, 126.7400],
  ["M9", 219.5000, 130.7400],
  ["M9", 219.5000, 134.7400],
  ["M9", 234.5000, 222.7400],
  ["M9", 234.5000, 226.7400],
  ["M9", 234.5000, 230.7400],
  ["M9", 234.5000, 234.7400],
  ["M9", 219.5000, 222.7400],
  ["M9", 219.5000, 226.7400],
  ["M9", 219.5000, 230.7400],
  ["M9", 219.5000, 234.7400],
  ["M9", 234.5000, 322.7400],
  ["M9", 234.5000, 326.7400],
  ["M9", 234.5000, 330.7400],
  ["M9", 234.5000, 334.7400],
  ["M9", 219.5000, 322.7400],
  ["M9", 219.5000, 326.7400],
  ["M9", 219.5000, 330.7400],
  ["M9", 219.5000, 334.7400],
]
sources.VSS = [
  ["M9", 32.0000, 72.7400],
  ["M9", 32.0000, 76.7400],
  ["M9", 32.0000, 80.7400],
  ["M9", 32.0000, 84.7400],
  ["M9", 17.0000, 72.7400],
  ["M9", 17.0000, 76.7400],
  ["M9", 17.0000, 80.7400],
  ["M9", 17.0000, 84.7400],
  ["M9", 32.0000, 172.7400],
  ["M9", 32.0000, 176.7400],
  ["M9", 32.0000, 180.7400],
  ["M9", 32.0000, 184.7400],
  ["M9", 17.0000, 172.7400],
  ["M9", 17.0000, 176.7400],
  ["M9", 17.0000, 180.7400],
  ["M9", 17.0000, 184.7400],
  ["M9", 32.0000, 272.7400],
  ["M9", 32.0000, 276.7400],
  ["M9", 32.0000, 280.7400],
  ["M9", 32.0000, 284.7400],
  ["M9", 17.0000, 272.7400],
  ["M9", 17.0000, 276.7400],
  ["M9", 17.0000, 280.7400],
  ["M9", 17.0000, 284.7400],
  ["M9", 92.0000, 22.7400],
  ["M9", 92.0000, 26.7400],
  ["M9", 92.0000, 30.7400],
  ["M9", 92.0000, 34.7400],
  ["M9", 77.0000, 22.7400],
  ["M9", 77.0000, 26.7400],
  ["M9", 77.0000, 30.7400],
  ["M9", 77.0000, 34.7400],
  ["M9", 92.0000, 122.7400],
  ["M9", 92.0000, 126.7400],
  ["M9", 92.0000, 130.7400],
  ["M9", 92.0000, 134.7400],
  ["M9", 77.0000, 122.7400],
  ["M9", 77.0000, 126.7400],
  ["M9", 77.0000, 130.7400],
  ["M9", 77.0000, 134.7400],
  ["M9", 92.0000, 222.7400],
  ["M9", 92.0000, 226.7400],
  ["M9", 92.0000, 230.7400],
  ["M9", 92.0000, 234.7400],
  ["M9", 77.0000, 222.7400],
  ["M9", 77.0000, 226.7400],
  ["M9", 77.0000, 230.7400],
  ["M9", 77.0000, 234.7400],
  ["M9", 92.0000, 322.7400],
  ["M9", 92.0000, 326.7400],
  ["M9", 92.0000, 330.7400],
  ["M9", 92.0000, 334.7400],
  ["M9", 77.0000, 322.7400],
  ["M9", 77.0000, 326.7400],
  ["M9", 77.0000, 330.7400],
  ["M9", 77.0000, 334.7400],
  ["M9", 137.0000, 72.7400],
  ["M9", 137.0000, 76.7400],
  ["M9", 137.0000, 80.7400],
  ["M9", 137.0000, 84.7400],
  ["M9", 122.0000, 72.7400],
  ["M9", 122.0000, 76.7400],
  ["M9", 122.0000, 80.7400],
  ["M9", 122.0000, 84.7400],
  ["M9", 137.0000, 172.7400],
  ["M9", 137.0000, 176.7400],
  ["M9", 137.0000, 180.7400],
  ["M9", 137.0000, 184.7400],
  ["M9", 122.0000, 172.7400],
  ["M9", 122.0000, 176.7400],
  ["M9", 122.0000, 180.7400],
  ["M9", 122.0000, 184.7400],
  ["M9", 137.0000, 272.7400],
  ["M9", 137.0000, 276.7400],
  ["M9", 137.0000, 280.7400],
  ["M9", 137.0000, 284.7400],
  ["M9", 122.0000, 272.7400],
  ["M9", 122.0000, 276.7400],
  ["M9", 122.0000, 280.7400],
  ["M9", 122.0000, 284.7400],
  ["M9", 182.0000, 22.7400],
  ["M9", 182.0000, 26.7400],
  ["M9", 182.0000, 30.7400],
  ["M9", 182.0000, 34.7400],
  ["M9", 167.0000, 22.7400],
  ["M9", 167.0000, 26.7400],
  ["M9", 167.0000, 30.7400],
  ["M9", 167.0000, 34.7400],
  ["M9", 182.0000, 122.7400],
  ["M9", 182.0000, 126.7400],
  ["M9", 182.0000, 130.7400],
  ["M9", 182.0000, 134.7400],
  ["M9", 167.0000, 122.7400],
  ["M9", 167.0000, 126.7400],
  ["M9", 167.0000, 130.7400],
  ["M9", 167.0000, 134.7400],
  ["M9", 182.0000, 222.7400],
  ["M9", 182.0000, 226.7400],
  ["M9", 182.0000, 230.7400],
  ["M9", 182.0000, 234.7400],
  ["M9", 167.0000, 222.7400],
  ["M9", 167.0000, 226.7400],
  ["M9", 167.0000, 230.7400],
  ["M9", 167.0000, 234.7400],
  ["M9", 182.0000, 322.7400],
  ["M9", 182.0000, 326.7400],
  ["M9", 182.0000, 330.7400],
  ["M9", 182.0000, 334.7400],
  ["M9", 167.0000, 322.7400],
  ["M9", 167.0000, 326.7400],
  ["M9", 167.0000, 330.7400],
  ["M9", 167.0000, 334.7400],
  ["M9", 242.0000, 72.7400],
  ["M9", 242.0000, 76.7400],
  ["M9", 242.0000, 80.7400],
  ["M9", 242.0000, 84.7400],
  ["M9", 227.0000, 72.7400],
  ["M9", 227.0000, 76.7400],
  ["M9", 227.0000, 80.7400],
  ["M9", 227.0000, 84.7400],
  ["M9", 242.0000, 172.7400],
  ["M9", 242.0000, 176.7400],
  ["M9", 242.0000, 180.7400],
  ["M9", 242.0000, 184.7400],
  ["M9", 227.0000, 172.7400],
  ["M9", 227.0000, 176.7400],
  ["M9", 227.0000, 180.7400],
  ["M9", 227.0000, 184.7400],
  ["M9", 242.0000, 272.7400],
  ["M9", 242.0000, 276.7400],
  ["M9", 242.0000, 280.7400],
  ["M9", 242.0000, 284.7400],
  ["M9", 227.0000, 272.7400],
  ["M9", 227.0000, 276.7400],
  ["M9", 227.0000, 280.7400],
  ["M9", 227.0000, 284.7400],
]
