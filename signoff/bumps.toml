# Bump landing points on the M9 straps, as the floorplan stage writes them (build/flow/bumps.toml); the GDS stage fails if the two differ
[power]
sources.VDD = [["M9", 32.500, 19.000], ["M9", 32.500, 23.000], ["M9", 32.500, 27.000], ["M9", 32.500, 31.000], ["M9", 22.500, 19.000], ["M9", 22.500, 23.000], ["M9", 22.500, 27.000], ["M9", 22.500, 31.000], ["M9", 32.500, 119.000], ["M9", 32.500, 123.000], ["M9", 32.500, 127.000], ["M9", 32.500, 131.000], ["M9", 22.500, 119.000], ["M9", 22.500, 123.000], ["M9", 22.500, 127.000], ["M9", 22.500, 131.000], ["M9", 82.500, 69.000], ["M9", 82.500, 73.000], ["M9", 82.500, 77.000], ["M9", 82.500, 81.000], ["M9", 72.500, 69.000], ["M9", 72.500, 73.000], ["M9", 72.500, 77.000], ["M9", 72.500, 81.000], ["M9", 82.500, 169.000], ["M9", 82.500, 173.000], ["M9", 82.500, 177.000], ["M9", 82.500, 181.000], ["M9", 72.500, 169.000], ["M9", 72.500, 173.000], ["M9", 72.500, 177.000], ["M9", 72.500, 181.000], ["M9", 132.500, 19.000], ["M9", 132.500, 23.000], ["M9", 132.500, 27.000], ["M9", 132.500, 31.000], ["M9", 122.500, 19.000], ["M9", 122.500, 23.000], ["M9", 122.500, 27.000], ["M9", 122.500, 31.000], ["M9", 132.500, 119.000], ["M9", 132.500, 123.000], ["M9", 132.500, 127.000], ["M9", 132.500, 131.000], ["M9", 122.500, 119.000], ["M9", 122.500, 123.000], ["M9", 122.500, 127.000], ["M9", 122.500, 131.000], ["M9", 182.500, 69.000], ["M9", 182.500, 73.000], ["M9", 182.500, 77.000], ["M9", 182.500, 81.000], ["M9", 172.500, 69.000], ["M9", 172.500, 73.000], ["M9", 172.500, 77.000], ["M9", 172.500, 81.000], ["M9", 182.500, 169.000], ["M9", 182.500, 173.000], ["M9", 182.500, 177.000], ["M9", 182.500, 181.000], ["M9", 172.500, 169.000], ["M9", 172.500, 173.000], ["M9", 172.500, 177.000], ["M9", 172.500, 181.000], ["M9", 232.500, 19.000], ["M9", 232.500, 23.000], ["M9", 232.500, 27.000], ["M9", 232.500, 31.000], ["M9", 222.500, 19.000], ["M9", 222.500, 23.000], ["M9", 222.500, 27.000], ["M9", 222.500, 31.000], ["M9", 232.500, 119.000], ["M9", 232.500, 123.000], ["M9", 232.500, 127.000], ["M9", 232.500, 131.000], ["M9", 222.500, 119.000], ["M9", 222.500, 123.000], ["M9", 222.500, 127.000], ["M9", 222.500, 131.000]]
sources.VSS = [["M9", 27.500, 69.000], ["M9", 27.500, 73.000], ["M9", 27.500, 77.000], ["M9", 27.500, 81.000], ["M9", 17.500, 69.000], ["M9", 17.500, 73.000], ["M9", 17.500, 77.000], ["M9", 17.500, 81.000], ["M9", 27.500, 169.000], ["M9", 27.500, 173.000], ["M9", 27.500, 177.000], ["M9", 27.500, 181.000], ["M9", 17.500, 169.000], ["M9", 17.500, 173.000], ["M9", 17.500, 177.000], ["M9", 17.500, 181.000], ["M9", 77.500, 19.000], ["M9", 77.500, 23.000], ["M9", 77.500, 27.000], ["M9", 77.500, 31.000], ["M9", 67.500, 19.000], ["M9", 67.500, 23.000], ["M9", 67.500, 27.000], ["M9", 67.500, 31.000], ["M9", 77.500, 119.000], ["M9", 77.500, 123.000], ["M9", 77.500, 127.000], ["M9", 77.500, 131.000], ["M9", 67.500, 119.000], ["M9", 67.500, 123.000], ["M9", 67.500, 127.000], ["M9", 67.500, 131.000], ["M9", 127.500, 69.000], ["M9", 127.500, 73.000], ["M9", 127.500, 77.000], ["M9", 127.500, 81.000], ["M9", 117.500, 69.000], ["M9", 117.500, 73.000], ["M9", 117.500, 77.000], ["M9", 117.500, 81.000], ["M9", 127.500, 169.000], ["M9", 127.500, 173.000], ["M9", 127.500, 177.000], ["M9", 127.500, 181.000], ["M9", 117.500, 169.000], ["M9", 117.500, 173.000], ["M9", 117.500, 177.000], ["M9", 117.500, 181.000], ["M9", 177.500, 19.000], ["M9", 177.500, 23.000], ["M9", 177.500, 27.000], ["M9", 177.500, 31.000], ["M9", 167.500, 19.000], ["M9", 167.500, 23.000], ["M9", 167.500, 27.000], ["M9", 167.500, 31.000], ["M9", 177.500, 119.000], ["M9", 177.500, 123.000], ["M9", 177.500, 127.000], ["M9", 177.500, 131.000], ["M9", 167.500, 119.000], ["M9", 167.500, 123.000], ["M9", 167.500, 127.000], ["M9", 167.500, 131.000], ["M9", 227.500, 69.000], ["M9", 227.500, 73.000], ["M9", 227.500, 77.000], ["M9", 227.500, 81.000], ["M9", 217.500, 69.000], ["M9", 217.500, 73.000], ["M9", 217.500, 77.000], ["M9", 217.500, 81.000], ["M9", 227.500, 169.000], ["M9", 227.500, 173.000], ["M9", 227.500, 177.000], ["M9", 227.500, 181.000], ["M9", 217.500, 169.000], ["M9", 217.500, 173.000], ["M9", 217.500, 177.000], ["M9", 217.500, 181.000]]
