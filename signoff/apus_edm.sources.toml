# Bump feed points of the top, on the M9 straps under each bump
[power]
sources.VDD = [
  ["M9", 29.5400, 14.9100],
  ["M9", 29.5400, 18.9100],
  ["M9", 29.5400, 22.9100],
  ["M9", 29.5400, 26.9100],
  ["M9", 19.5400, 14.9100],
  ["M9", 19.5400, 18.9100],
  ["M9", 19.5400, 22.9100],
  ["M9", 19.5400, 26.9100],
  ["M9", 29.5400, 114.9100],
  ["M9", 29.5400, 118.9100],
  ["M9", 29.5400, 122.9100],
  ["M9", 29.5400, 126.9100],
  ["M9", 19.5400, 114.9100],
  ["M9", 19.5400, 118.9100],
  ["M9", 19.5400, 122.9100],
  ["M9", 19.5400, 126.9100],
  ["M9", 29.5400, 214.9100],
  ["M9", 29.5400, 218.9100],
  ["M9", 29.5400, 222.9100],
  ["M9", 29.5400, 226.9100],
  ["M9", 19.5400, 214.9100],
  ["M9", 19.5400, 218.9100],
  ["M9", 19.5400, 222.9100],
  ["M9", 19.5400, 226.9100],
  ["M9", 29.5400, 314.9100],
  ["M9", 29.5400, 318.9100],
  ["M9", 29.5400, 322.9100],
  ["M9", 29.5400, 326.9100],
  ["M9", 19.5400, 314.9100],
  ["M9", 19.5400, 318.9100],
  ["M9", 19.5400, 322.9100],
  ["M9", 19.5400, 326.9100],
  ["M9", 79.5400, 64.9100],
  ["M9", 79.5400, 68.9100],
  ["M9", 79.5400, 72.9100],
  ["M9", 79.5400, 76.9100],
  ["M9", 69.5400, 64.9100],
  ["M9", 69.5400, 68.9100],
  ["M9", 69.5400, 72.9100],
  ["M9", 69.5400, 76.9100],
  ["M9", 79.5400, 164.9100],
  ["M9", 79.5400, 168.9100],
  ["M9", 79.5400, 172.9100],
  ["M9", 79.5400, 176.9100],
  ["M9", 69.5400, 164.9100],
  ["M9", 69.5400, 168.9100],
  ["M9", 69.5400, 172.9100],
  ["M9", 69.5400, 176.9100],
  ["M9", 79.5400, 264.9100],
  ["M9", 79.5400, 268.9100],
  ["M9", 79.5400, 272.9100],
  ["M9", 79.5400, 276.9100],
  ["M9", 69.5400, 264.9100],
  ["M9", 69.5400, 268.9100],
  ["M9", 69.5400, 272.9100],
  ["M9", 69.5400, 276.9100],
  ["M9", 129.5400, 14.9100],
  ["M9", 129.5400, 18.9100],
  ["M9", 129.5400, 22.9100],
  ["M9", 129.5400, 26.9100],
  ["M9", 119.5400, 14.9100],
  ["M9", 119.5400, 18.9100],
  ["M9", 119.5400, 22.9100],
  ["M9", 119.5400, 26.9100],
  ["M9", 129.5400, 114.9100],
  ["M9", 129.5400, 118.9100],
  ["M9", 129.5400, 122.9100],
  ["M9", 129.5400, 126.9100],
  ["M9", 119.5400, 114.9100],
  ["M9", 119.5400, 118.9100],
  ["M9", 119.5400, 122.9100],
  ["M9", 119.5400, 126.9100],
  ["M9", 129.5400, 214.9100],
  ["M9", 129.5400, 218.9100],
  ["M9", 129.5400, 222.9100],
  ["M9", 129.5400, 226.9100],
  ["M9", 119.5400, 214.9100],
  ["M9", 119.5400, 218.9100],
  ["M9", 119.5400, 222.9100],
  ["M9", 119.5400, 226.9100],
  ["M9", 129.5400, 314.9100],
  ["M9", 129.5400, 318.9100],
  ["M9", 129.5400, 322.9100],
  ["M9", 129.5400, 326.9100],
  ["M9", 119.5400, 314.9100],
  ["M9", 119.5400, 318.9100],
  ["M9", 119.5400, 322.9100],
  ["M9", 119.5400, 326.9100],
  ["M9", 179.5400, 64.9100],
  ["M9", 179.5400, 68.9100],
  ["M9", 179.5400, 72.9100],
  ["M9", 179.5400, 76.9100],
  ["M9", 169.5400, 64.9100],
  ["M9", 169.5400, 68.9100],
  ["M9", 169.5400, 72.9100],
  ["M9", 169.5400, 76.9100],
  ["M9", 179.5400, 164.9100],
  ["M9", 179.5400, 168.9100],
  ["M9", 179.5400, 172.9100],
  ["M9", 179.5400, 176.9100],
  ["M9", 169.5400, 164.9100],
  ["M9", 169.5400, 168.9100],
  ["M9", 169.5400, 172.9100],
  ["M9", 169.5400, 176.9100],
  ["M9", 179.5400, 264.9100],
  ["M9", 179.5400, 268.9100],
  ["M9", 179.5400, 272.9100],
  ["M9", 179.5400, 276.9100],
  ["M9", 169.5400, 264.9100],
  ["M9", 169.5400, 268.9100],
  ["M9", 169.5400, 272.9100],
  ["M9", 169.5400, 276.9100],
  ["M9", 229.5400, 14.9100],
  ["M9", 229.5400, 18.9100],
  ["M9", 229.5400, 22.9100],
  ["M9", 229.5400, 26.9100],
  ["M9", 219.5400, 14.9100],
  ["M9", 219.5400, 18.9100],
  ["M9", 219.5400, 22.9100],
  ["M9", 219.5400, 26.9100],
  ["M9", 229.5400, 114.9100],
  ["M9", 229.5400, 118.9100],
  ["M9", 229.5400, 122.9100],
  ["M9", 229.5400, 126.9100],
  ["M9", 219.5400, 114.9100],
  ["M9", 219.5400, 118.9100],
  ["M9", 219.5400, 122.9100],
  ["M9", 219.5400, 126.9100],
  ["M9", 229.5400, 214.9100],
  ["M9", 229.5400, 218.9100],
  ["M9", 229.5400, 222.9100],
  ["M9", 229.5400, 226.9100],
  ["M9", 219.5400, 214.9100],
  ["M9", 219.5400, 218.9100],
  ["M9", 219.5400, 222.9100],
  ["M9", 219.5400, 226.9100],
  ["M9", 229.5400, 314.9100],
  ["M9", 229.5400, 318.9100],
  ["M9", 229.5400, 322.9100],
  ["M9", 229.5400, 326.9100],
  ["M9", 219.5400, 314.9100],
  ["M9", 219.5400, 318.9100],
  ["M9", 219.5400, 322.9100],
  ["M9", 219.5400, 326.9100],
]
sources.VSS = [
  ["M9", 24.5400, 64.9100],
  ["M9", 24.5400, 68.9100],
  ["M9", 24.5400, 72.9100],
  ["M9", 24.5400, 76.9100],
  ["M9", 14.5400, 64.9100],
  ["M9", 14.5400, 68.9100],
  ["M9", 14.5400, 72.9100],
  ["M9", 14.5400, 76.9100],
  ["M9", 24.5400, 164.9100],
  ["M9", 24.5400, 168.9100],
  ["M9", 24.5400, 172.9100],
  ["M9", 24.5400, 176.9100],
  ["M9", 14.5400, 164.9100],
  ["M9", 14.5400, 168.9100],
  ["M9", 14.5400, 172.9100],
  ["M9", 14.5400, 176.9100],
  ["M9", 24.5400, 264.9100],
  ["M9", 24.5400, 268.9100],
  ["M9", 24.5400, 272.9100],
  ["M9", 24.5400, 276.9100],
  ["M9", 14.5400, 264.9100],
  ["M9", 14.5400, 268.9100],
  ["M9", 14.5400, 272.9100],
  ["M9", 14.5400, 276.9100],
  ["M9", 74.5400, 14.9100],
  ["M9", 74.5400, 18.9100],
  ["M9", 74.5400, 22.9100],
  ["M9", 74.5400, 26.9100],
  ["M9", 64.5400, 14.9100],
  ["M9", 64.5400, 18.9100],
  ["M9", 64.5400, 22.9100],
  ["M9", 64.5400, 26.9100],
  ["M9", 74.5400, 114.9100],
  ["M9", 74.5400, 118.9100],
  ["M9", 74.5400, 122.9100],
  ["M9", 74.5400, 126.9100],
  ["M9", 64.5400, 114.9100],
  ["M9", 64.5400, 118.9100],
  ["M9", 64.5400, 122.9100],
  ["M9", 64.5400, 126.9100],
  ["M9", 74.5400, 214.9100],
  ["M9", 74.5400, 218.9100],
  ["M9", 74.5400, 222.9100],
  ["M9", 74.5400, 226.9100],
  ["M9", 64.5400, 214.9100],
  ["M9", 64.5400, 218.9100],
  ["M9", 64.5400, 222.9100],
  ["M9", 64.5400, 226.9100],
  ["M9", 74.5400, 314.9100],
  ["M9", 74.5400, 318.9100],
  ["M9", 74.5400, 322.9100],
  ["M9", 74.5400, 326.9100],
  ["M9", 64.5400, 314.9100],
  ["M9", 64.5400, 318.9100],
  ["M9", 64.5400, 322.9100],
  ["M9", 64.5400, 326.9100],
  ["M9", 124.5400, 64.9100],
  ["M9", 124.5400, 68.9100],
  ["M9", 124.5400, 72.9100],
  ["M9", 124.5400, 76.9100],
  ["M9", 114.5400, 64.9100],
  ["M9", 114.5400, 68.9100],
  ["M9", 114.5400, 72.9100],
  ["M9", 114.5400, 76.9100],
  ["M9", 124.5400, 164.9100],
  ["M9", 124.5400, 168.9100],
  ["M9", 124.5400, 172.9100],
  ["M9", 124.5400, 176.9100],
  ["M9", 114.5400, 164.9100],
  ["M9", 114.5400, 168.9100],
  ["M9", 114.5400, 172.9100],
  ["M9", 114.5400, 176.9100],
  ["M9", 124.5400, 264.9100],
  ["M9", 124.5400, 268.9100],
  ["M9", 124.5400, 272.9100],
  ["M9", 124.5400, 276.9100],
  ["M9", 114.5400, 264.9100],
  ["M9", 114.5400, 268.9100],
  ["M9", 114.5400, 272.9100],
  ["M9", 114.5400, 276.9100],
  ["M9", 174.5400, 14.9100],
  ["M9", 174.5400, 18.9100],
  ["M9", 174.5400, 22.9100],
  ["M9", 174.5400, 26.9100],
  ["M9", 164.5400, 14.9100],
  ["M9", 164.5400, 18.9100],
  ["M9", 164.5400, 22.9100],
  ["M9", 164.5400, 26.9100],
  ["M9", 174.5400, 114.9100],
  ["M9", 174.5400, 118.9100],
  ["M9", 174.5400, 122.9100],
  ["M9", 174.5400, 126.9100],
  ["M9", 164.5400, 114.9100],
  ["M9", 164.5400, 118.9100],
  ["M9", 164.5400, 122.9100],
  ["M9", 164.5400, 126.9100],
  ["M9", 174.5400, 214.9100],
  ["M9", 174.5400, 218.9100],
  ["M9", 174.5400, 222.9100],
  ["M9", 174.5400, 226.9100],
  ["M9", 164.5400, 214.9100],
  ["M9", 164.5400, 218.9100],
  ["M9", 164.5400, 222.9100],
  ["M9", 164.5400, 226.9100],
  ["M9", 174.5400, 314.9100],
  ["M9", 174.5400, 318.9100],
  ["M9", 174.5400, 322.9100],
  ["M9", 174.5400, 326.9100],
  ["M9", 164.5400, 314.9100],
  ["M9", 164.5400, 318.9100],
  ["M9", 164.5400, 322.9100],
  ["M9", 164.5400, 326.9100],
  ["M9", 224.5400, 64.9100],
  ["M9", 224.5400, 68.9100],
  ["M9", 224.5400, 72.9100],
  ["M9", 224.5400, 76.9100],
  ["M9", 214.5400, 64.9100],
  ["M9", 214.5400, 68.9100],
  ["M9", 214.5400, 72.9100],
  ["M9", 214.5400, 76.9100],
  ["M9", 224.5400, 164.9100],
  ["M9", 224.5400, 168.9100],
  ["M9", 224.5400, 172.9100],
  ["M9", 224.5400, 176.9100],
  ["M9", 214.5400, 164.9100],
  ["M9", 214.5400, 168.9100],
  ["M9", 214.5400, 172.9100],
  ["M9", 214.5400, 176.9100],
  ["M9", 224.5400, 264.9100],
  ["M9", 224.5400, 268.9100],
  ["M9", 224.5400, 272.9100],
  ["M9", 224.5400, 276.9100],
  ["M9", 214.5400, 264.9100],
  ["M9", 214.5400, 268.9100],
  ["M9", 214.5400, 272.9100],
  ["M9", 214.5400, 276.9100],
]
