# Bump feed points of the top, on the M9 straps under each bump
[power]
sources.VDD = [
  ["M9", 34.7240, 22.7400],
  ["M9", 34.7240, 26.7400],
  ["M9", 34.7240, 30.7400],
  ["M9", 34.7240, 34.7400],
  ["M9", 24.7240, 22.7400],
  ["M9", 24.7240, 26.7400],
  ["M9", 24.7240, 30.7400],
  ["M9", 24.7240, 34.7400],
  ["M9", 34.7240, 122.7400],
  ["M9", 34.7240, 126.7400],
  ["M9", 34.7240, 130.7400],
  ["M9", 34.7240, 134.7400],
  ["M9", 24.7240, 122.7400],
  ["M9", 24.7240, 126.7400],
  ["M9", 24.7240, 130.7400],
  ["M9", 24.7240, 134.7400],
  ["M9", 34.7240, 222.7400],
  ["M9", 34.7240, 226.7400],
  ["M9", 34.7240, 230.7400],
  ["M9", 34.7240, 234.7400],
  ["M9", 24.7240, 222.7400],
  ["M9", 24.7240, 226.7400],
  ["M9", 24.7240, 230.7400],
  ["M9", 24.7240, 234.7400],
  ["M9", 34.7240, 322.7400],
  ["M9", 34.7240, 326.7400],
  ["M9", 34.7240, 330.7400],
  ["M9", 34.7240, 334.7400],
  ["M9", 24.7240, 322.7400],
  ["M9", 24.7240, 326.7400],
  ["M9", 24.7240, 330.7400],
  ["M9", 24.7240, 334.7400],
  ["M9", 84.7240, 72.7400],
  ["M9", 84.7240, 76.7400],
  ["M9", 84.7240, 80.7400],
  ["M9", 84.7240, 84.7400],
  ["M9", 74.7240, 72.7400],
  ["M9", 74.7240, 76.7400],
  ["M9", 74.7240, 80.7400],
  ["M9", 74.7240, 84.7400],
  ["M9", 84.7240, 172.7400],
  ["M9", 84.7240, 176.7400],
  ["M9", 84.7240, 180.7400],
  ["M9", 84.7240, 184.7400],
  ["M9", 74.7240, 172.7400],
  ["M9", 74.7240, 176.7400],
  ["M9", 74.7240, 180.7400],
  ["M9", 74.7240, 184.7400],
  ["M9", 84.7240, 272.7400],
  ["M9", 84.7240, 276.7400],
  ["M9", 84.7240, 280.7400],
  ["M9", 84.7240, 284.7400],
  ["M9", 74.7240, 272.7400],
  ["M9", 74.7240, 276.7400],
  ["M9", 74.7240, 280.7400],
  ["M9", 74.7240, 284.7400],
  ["M9", 134.7240, 22.7400],
  ["M9", 134.7240, 26.7400],
  ["M9", 134.7240, 30.7400],
  ["M9", 134.7240, 34.7400],
  ["M9", 124.7240, 22.7400],
  ["M9", 124.7240, 26.7400],
  ["M9", 124.7240, 30.7400],
  ["M9", 124.7240, 34.7400],
  ["M9", 134.7240, 122.7400],
  ["M9", 134.7240, 126.7400],
  ["M9", 134.7240, 130.7400],
  ["M9", 134.7240, 134.7400],
  ["M9", 124.7240, 122.7400],
  ["M9", 124.7240, 126.7400],
  ["M9", 124.7240, 130.7400],
  ["M9", 124.7240, 134.7400],
  ["M9", 134.7240, 222.7400],
  ["M9", 134.7240, 226.7400],
  ["M9", 134.7240, 230.7400],
  ["M9", 134.7240, 234.7400],
  ["M9", 124.7240, 222.7400],
  ["M9", 124.7240, 226.7400],
  ["M9", 124.7240, 230.7400],
  ["M9", 124.7240, 234.7400],
  ["M9", 134.7240, 322.7400],
  ["M9", 134.7240, 326.7400],
  ["M9", 134.7240, 330.7400],
  ["M9", 134.7240, 334.7400],
  ["M9", 124.7240, 322.7400],
  ["M9", 124.7240, 326.7400],
  ["M9", 124.7240, 330.7400],
  ["M9", 124.7240, 334.7400],
  ["M9", 184.7240, 72.7400],
  ["M9", 184.7240, 76.7400],
  ["M9", 184.7240, 80.7400],
  ["M9", 184.7240, 84.7400],
  ["M9", 174.7240, 72.7400],
  ["M9", 174.7240, 76.7400],
  ["M9", 174.7240, 80.7400],
  ["M9", 174.7240, 84.7400],
  ["M9", 184.7240, 172.7400],
  ["M9", 184.7240, 176.7400],
  ["M9", 184.7240, 180.7400],
  ["M9", 184.7240, 184.7400],
  ["M9", 174.7240, 172.7400],
  ["M9", 174.7240, 176.7400],
  ["M9", 174.7240, 180.7400],
  ["M9", 174.7240, 184.7400],
  ["M9", 184.7240, 272.7400],
  ["M9", 184.7240, 276.7400],
  ["M9", 184.7240, 280.7400],
  ["M9", 184.7240, 284.7400],
  ["M9", 174.7240, 272.7400],
  ["M9", 174.7240, 276.7400],
  ["M9", 174.7240, 280.7400],
  ["M9", 174.7240, 284.7400],
  ["M9", 234.7240, 22.7400],
  ["M9", 234.7240, 26.7400],
  ["M9", 234.7240, 30.7400],
  ["M9", 234.7240, 34.7400],
  ["M9", 224.7240, 22.7400],
  ["M9", 224.7240, 26.7400],
  ["M9", 224.7240, 30.7400],
  ["M9", 224.7240, 34.7400],
  ["M9", 234.7240, 122.7400],
  ["M9", 234.7240, 126.7400],
  ["M9", 234.7240, 130.7400],
  ["M9", 234.7240, 134.7400],
  ["M9", 224.7240, 122.7400],
  ["M9", 224.7240, 126.7400],
  ["M9", 224.7240, 130.7400],
  ["M9", 224.7240, 134.7400],
  ["M9", 234.7240, 222.7400],
  ["M9", 234.7240, 226.7400],
  ["M9", 234.7240, 230.7400],
  ["M9", 234.7240, 234.7400],
  ["M9", 224.7240, 222.7400],
  ["M9", 224.7240, 226.7400],
  ["M9", 224.7240, 230.7400],
  ["M9", 224.7240, 234.7400],
  ["M9", 234.7240, 322.7400],
  ["M9", 234.7240, 326.7400],
  ["M9", 234.7240, 330.7400],
  ["M9", 234.7240, 334.7400],
  ["M9", 224.7240, 322.7400],
  ["M9", 224.7240, 326.7400],
  ["M9", 224.7240, 330.7400],
  ["M9", 224.7240, 334.7400],
]
sources.VSS = [
  ["M9", 29.7240, 72.7400],
  ["M9", 29.7240, 76.7400],
  ["M9", 29.7240, 80.7400],
  ["M9", 29.7240, 84.7400],
  ["M9", 19.7240, 72.7400],
  ["M9", 19.7240, 76.7400],
  ["M9", 19.7240, 80.7400],
  ["M9", 19.7240, 84.7400],
  ["M9", 29.7240, 172.7400],
  ["M9", 29.7240, 176.7400],
  ["M9", 29.7240, 180.7400],
  ["M9", 29.7240, 184.7400],
  ["M9", 19.7240, 172.7400],
  ["M9", 19.7240, 176.7400],
  ["M9", 19.7240, 180.7400],
  ["M9", 19.7240, 184.7400],
  ["M9", 29.7240, 272.7400],
  ["M9", 29.7240, 276.7400],
  ["M9", 29.7240, 280.7400],
  ["M9", 29.7240, 284.7400],
  ["M9", 19.7240, 272.7400],
  ["M9", 19.7240, 276.7400],
  ["M9", 19.7240, 280.7400],
  ["M9", 19.7240, 284.7400],
  ["M9", 79.7240, 22.7400],
  ["M9", 79.7240, 26.7400],
  ["M9", 79.7240, 30.7400],
  ["M9", 79.7240, 34.7400],
  ["M9", 69.7240, 22.7400],
  ["M9", 69.7240, 26.7400],
  ["M9", 69.7240, 30.7400],
  ["M9", 69.7240, 34.7400],
  ["M9", 79.7240, 122.7400],
  ["M9", 79.7240, 126.7400],
  ["M9", 79.7240, 130.7400],
  ["M9", 79.7240, 134.7400],
  ["M9", 69.7240, 122.7400],
  ["M9", 69.7240, 126.7400],
  ["M9", 69.7240, 130.7400],
  ["M9", 69.7240, 134.7400],
  ["M9", 79.7240, 222.7400],
  ["M9", 79.7240, 226.7400],
  ["M9", 79.7240, 230.7400],
  ["M9", 79.7240, 234.7400],
  ["M9", 69.7240, 222.7400],
  ["M9", 69.7240, 226.7400],
  ["M9", 69.7240, 230.7400],
  ["M9", 69.7240, 234.7400],
  ["M9", 79.7240, 322.7400],
  ["M9", 79.7240, 326.7400],
  ["M9", 79.7240, 330.7400],
  ["M9", 79.7240, 334.7400],
  ["M9", 69.7240, 322.7400],
  ["M9", 69.7240, 326.7400],
  ["M9", 69.7240, 330.7400],
  ["M9", 69.7240, 334.7400],
  ["M9", 129.7240, 72.7400],
  ["M9", 129.7240, 76.7400],
  ["M9", 129.7240, 80.7400],
  ["M9", 129.7240, 84.7400],
  ["M9", 119.7240, 72.7400],
  ["M9", 119.7240, 76.7400],
  ["M9", 119.7240, 80.7400],
  ["M9", 119.7240, 84.7400],
  ["M9", 129.7240, 172.7400],
  ["M9", 129.7240, 176.7400],
  ["M9", 129.7240, 180.7400],
  ["M9", 129.7240, 184.7400],
  ["M9", 119.7240, 172.7400],
  ["M9", 119.7240, 176.7400],
  ["M9", 119.7240, 180.7400],
  ["M9", 119.7240, 184.7400],
  ["M9", 129.7240, 272.7400],
  ["M9", 129.7240, 276.7400],
  ["M9", 129.7240, 280.7400],
  ["M9", 129.7240, 284.7400],
  ["M9", 119.7240, 272.7400],
  ["M9", 119.7240, 276.7400],
  ["M9", 119.7240, 280.7400],
  ["M9", 119.7240, 284.7400],
  ["M9", 179.7240, 22.7400],
  ["M9", 179.7240, 26.7400],
  ["M9", 179.7240, 30.7400],
  ["M9", 179.7240, 34.7400],
  ["M9", 169.7240, 22.7400],
  ["M9", 169.7240, 26.7400],
  ["M9", 169.7240, 30.7400],
  ["M9", 169.7240, 34.7400],
  ["M9", 179.7240, 122.7400],
  ["M9", 179.7240, 126.7400],
  ["M9", 179.7240, 130.7400],
  ["M9", 179.7240, 134.7400],
  ["M9", 169.7240, 122.7400],
  ["M9", 169.7240, 126.7400],
  ["M9", 169.7240, 130.7400],
  ["M9", 169.7240, 134.7400],
  ["M9", 179.7240, 222.7400],
  ["M9", 179.7240, 226.7400],
  ["M9", 179.7240, 230.7400],
  ["M9", 179.7240, 234.7400],
  ["M9", 169.7240, 222.7400],
  ["M9", 169.7240, 226.7400],
  ["M9", 169.7240, 230.7400],
  ["M9", 169.7240, 234.7400],
  ["M9", 179.7240, 322.7400],
  ["M9", 179.7240, 326.7400],
  ["M9", 179.7240, 330.7400],
  ["M9", 179.7240, 334.7400],
  ["M9", 169.7240, 322.7400],
  ["M9", 169.7240, 326.7400],
  ["M9", 169.7240, 330.7400],
  ["M9", 169.7240, 334.7400],
  ["M9", 229.7240, 72.7400],
  ["M9", 229.7240, 76.7400],
  ["M9", 229.7240, 80.7400],
  ["M9", 229.7240, 84.7400],
  ["M9", 219.7240, 72.7400],
  ["M9", 219.7240, 76.7400],
  ["M9", 219.7240, 80.7400],
  ["M9", 219.7240, 84.7400],
  ["M9", 229.7240, 172.7400],
  ["M9", 229.7240, 176.7400],
  ["M9", 229.7240, 180.7400],
  ["M9", 229.7240, 184.7400],
  ["M9", 219.7240, 172.7400],
  ["M9", 219.7240, 176.7400],
  ["M9", 219.7240, 180.7400],
  ["M9", 219.7240, 184.7400],
  ["M9", 229.7240, 272.7400],
  ["M9", 229.7240, 276.7400],
  ["M9", 229.7240, 280.7400],
  ["M9", 229.7240, 284.7400],
  ["M9", 219.7240, 272.7400],
  ["M9", 219.7240, 276.7400],
  ["M9", 219.7240, 280.7400],
  ["M9", 219.7240, 284.7400],
]
