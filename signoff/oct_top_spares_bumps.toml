# Bump feed points of the 2.1 top's M8 and M9 mesh, written by flow/oct_top/pdn.tcl into
# build/oct_top_spares/reports/power_sources.toml and copied here by make top-spares-bumps.
[power]
sources.VDD = [["M9", 230.436, 44.390], ["M9", 230.436, 48.390], ["M9", 230.436, 52.390], ["M9", 230.436, 56.390], ["M9", 230.436, 124.390], ["M9", 230.436, 128.390], ["M9", 230.436, 132.390], ["M9", 230.436, 136.390], ["M9", 230.436, 204.390], ["M9", 230.436, 208.390], ["M9", 230.436, 212.390], ["M9", 230.436, 216.390], ["M9", 230.436, 284.390], ["M9", 230.436, 288.390], ["M9", 230.436, 292.390], ["M9", 230.436, 296.390], ["M9", 225.436, 44.390], ["M9", 225.436, 48.390], ["M9", 225.436, 52.390], ["M9", 225.436, 56.390], ["M9", 225.436, 124.390], ["M9", 225.436, 128.390], ["M9", 225.436, 132.390], ["M9", 225.436, 136.390], ["M9", 225.436, 204.390], ["M9", 225.436, 208.390], ["M9", 225.436, 212.390], ["M9", 225.436, 216.390], ["M9", 225.436, 284.390], ["M9", 225.436, 288.390], ["M9", 225.436, 292.390], ["M9", 225.436, 296.390], ["M9", 220.436, 44.390], ["M9", 220.436, 48.390], ["M9", 220.436, 52.390], ["M9", 220.436, 56.390], ["M9", 220.436, 124.390], ["M9", 220.436, 128.390], ["M9", 220.436, 132.390], ["M9", 220.436, 136.390], ["M9", 220.436, 204.390], ["M9", 220.436, 208.390], ["M9", 220.436, 212.390], ["M9", 220.436, 216.390], ["M9", 220.436, 284.390], ["M9", 220.436, 288.390], ["M9", 220.436, 292.390], ["M9", 220.436, 296.390], ["M9", 190.436, 4.390], ["M9", 190.436, 8.390], ["M9", 190.436, 12.390], ["M9", 190.436, 16.390], ["M9", 190.436, 84.390], ["M9", 190.436, 88.390], ["M9", 190.436, 92.390], ["M9", 190.436, 96.390], ["M9", 190.436, 164.390], ["M9", 190.436, 168.390], ["M9", 190.436, 172.390], ["M9", 190.436, 176.390], ["M9", 190.436, 244.390], ["M9", 190.436, 248.390], ["M9", 190.436, 252.390], ["M9", 190.436, 256.390], ["M9", 185.436, 4.390], ["M9", 185.436, 8.390], ["M9", 185.436, 12.390], ["M9", 185.436, 16.390], ["M9", 185.436, 84.390], ["M9", 185.436, 88.390], ["M9", 185.436, 92.390], ["M9", 185.436, 96.390], ["M9", 185.436, 164.390], ["M9", 185.436, 168.390], ["M9", 185.436, 172.390], ["M9", 185.436, 176.390], ["M9", 185.436, 244.390], ["M9", 185.436, 248.390], ["M9", 185.436, 252.390], ["M9", 185.436, 256.390], ["M9", 180.436, 4.390], ["M9", 180.436, 8.390], ["M9", 180.436, 12.390], ["M9", 180.436, 16.390], ["M9", 180.436, 84.390], ["M9", 180.436, 88.390], ["M9", 180.436, 92.390], ["M9", 180.436, 96.390], ["M9", 180.436, 164.390], ["M9", 180.436, 168.390], ["M9", 180.436, 172.390], ["M9", 180.436, 176.390], ["M9", 180.436, 244.390], ["M9", 180.436, 248.390], ["M9", 180.436, 252.390], ["M9", 180.436, 256.390], ["M9", 150.436, 44.390], ["M9", 150.436, 48.390], ["M9", 150.436, 52.390], ["M9", 150.436, 56.390], ["M9", 150.436, 124.390], ["M9", 150.436, 128.390], ["M9", 150.436, 132.390], ["M9", 150.436, 136.390], ["M9", 150.436, 204.390], ["M9", 150.436, 208.390], ["M9", 150.436, 212.390], ["M9", 150.436, 216.390], ["M9", 150.436, 284.390], ["M9", 150.436, 288.390], ["M9", 150.436, 292.390], ["M9", 150.436, 296.390], ["M9", 145.436, 44.390], ["M9", 145.436, 48.390], ["M9", 145.436, 52.390], ["M9", 145.436, 56.390], ["M9", 145.436, 124.390], ["M9", 145.436, 128.390], ["M9", 145.436, 132.390], ["M9", 145.436, 136.390], ["M9", 145.436, 204.390], ["M9", 145.436, 208.390], ["M9", 145.436, 212.390], ["M9", 145.436, 216.390], ["M9", 145.436, 284.390], ["M9", 145.436, 288.390], ["M9", 145.436, 292.390], ["M9", 145.436, 296.390], ["M9", 140.436, 44.390], ["M9", 140.436, 48.390], ["M9", 140.436, 52.390], ["M9", 140.436, 56.390], ["M9", 140.436, 124.390], ["M9", 140.436, 128.390], ["M9", 140.436, 132.390], ["M9", 140.436, 136.390], ["M9", 140.436, 204.390], ["M9", 140.436, 208.390], ["M9", 140.436, 212.390], ["M9", 140.436, 216.390], ["M9", 140.436, 284.390], ["M9", 140.436, 288.390], ["M9", 140.436, 292.390], ["M9", 140.436, 296.390], ["M9", 110.436, 4.390], ["M9", 110.436, 8.390], ["M9", 110.436, 12.390], ["M9", 110.436, 16.390], ["M9", 110.436, 84.390], ["M9", 110.436, 88.390], ["M9", 110.436, 92.390], ["M9", 110.436, 96.390], ["M9", 110.436, 164.390], ["M9", 110.436, 168.390], ["M9", 110.436, 172.390], ["M9", 110.436, 176.390], ["M9", 110.436, 244.390], ["M9", 110.436, 248.390], ["M9", 110.436, 252.390], ["M9", 110.436, 256.390], ["M9", 105.436, 4.390], ["M9", 105.436, 8.390], ["M9", 105.436, 12.390], ["M9", 105.436, 16.390], ["M9", 105.436, 84.390], ["M9", 105.436, 88.390], ["M9", 105.436, 92.390], ["M9", 105.436, 96.390], ["M9", 105.436, 164.390], ["M9", 105.436, 168.390], ["M9", 105.436, 172.390], ["M9", 105.436, 176.390], ["M9", 105.436, 244.390], ["M9", 105.436, 248.390], ["M9", 105.436, 252.390], ["M9", 105.436, 256.390], ["M9", 100.436, 4.390], ["M9", 100.436, 8.390], ["M9", 100.436, 12.390], ["M9", 100.436, 16.390], ["M9", 100.436, 84.390], ["M9", 100.436, 88.390], ["M9", 100.436, 92.390], ["M9", 100.436, 96.390], ["M9", 100.436, 164.390], ["M9", 100.436, 168.390], ["M9", 100.436, 172.390], ["M9", 100.436, 176.390], ["M9", 100.436, 244.390], ["M9", 100.436, 248.390], ["M9", 100.436, 252.390], ["M9", 100.436, 256.390], ["M9", 70.436, 44.390], ["M9", 70.436, 48.390], ["M9", 70.436, 52.390], ["M9", 70.436, 56.390], ["M9", 70.436, 124.390], ["M9", 70.436, 128.390], ["M9", 70.436, 132.390], ["M9", 70.436, 136.390], ["M9", 70.436, 204.390], ["M9", 70.436, 208.390], ["M9", 70.436, 212.390], ["M9", 70.436, 216.390], ["M9", 70.436, 284.390], ["M9", 70.436, 288.390], ["M9", 70.436, 292.390], ["M9", 70.436, 296.390], ["M9", 65.436, 44.390], ["M9", 65.436, 48.390], ["M9", 65.436, 52.390], ["M9", 65.436, 56.390], ["M9", 65.436, 124.390], ["M9", 65.436, 128.390], ["M9", 65.436, 132.390], ["M9", 65.436, 136.390], ["M9", 65.436, 204.390], ["M9", 65.436, 208.390], ["M9", 65.436, 212.390], ["M9", 65.436, 216.390], ["M9", 65.436, 284.390], ["M9", 65.436, 288.390], ["M9", 65.436, 292.390], ["M9", 65.436, 296.390], ["M9", 60.436, 44.390], ["M9", 60.436, 48.390], ["M9", 60.436, 52.390], ["M9", 60.436, 56.390], ["M9", 60.436, 124.390], ["M9", 60.436, 128.390], ["M9", 60.436, 132.390], ["M9", 60.436, 136.390], ["M9", 60.436, 204.390], ["M9", 60.436, 208.390], ["M9", 60.436, 212.390], ["M9", 60.436, 216.390], ["M9", 60.436, 284.390], ["M9", 60.436, 288.390], ["M9", 60.436, 292.390], ["M9", 60.436, 296.390], ["M9", 30.436, 4.390], ["M9", 30.436, 8.390], ["M9", 30.436, 12.390], ["M9", 30.436, 16.390], ["M9", 30.436, 84.390], ["M9", 30.436, 88.390], ["M9", 30.436, 92.390], ["M9", 30.436, 96.390], ["M9", 30.436, 164.390], ["M9", 30.436, 168.390], ["M9", 30.436, 172.390], ["M9", 30.436, 176.390], ["M9", 30.436, 244.390], ["M9", 30.436, 248.390], ["M9", 30.436, 252.390], ["M9", 30.436, 256.390], ["M9", 25.436, 4.390], ["M9", 25.436, 8.390], ["M9", 25.436, 12.390], ["M9", 25.436, 16.390], ["M9", 25.436, 84.390], ["M9", 25.436, 88.390], ["M9", 25.436, 92.390], ["M9", 25.436, 96.390], ["M9", 25.436, 164.390], ["M9", 25.436, 168.390], ["M9", 25.436, 172.390], ["M9", 25.436, 176.390], ["M9", 25.436, 244.390], ["M9", 25.436, 248.390], ["M9", 25.436, 252.390], ["M9", 25.436, 256.390], ["M9", 20.436, 4.390], ["M9", 20.436, 8.390], ["M9", 20.436, 12.390], ["M9", 20.436, 16.390], ["M9", 20.436, 84.390], ["M9", 20.436, 88.390], ["M9", 20.436, 92.390], ["M9", 20.436, 96.390], ["M9", 20.436, 164.390], ["M9", 20.436, 168.390], ["M9", 20.436, 172.390], ["M9", 20.436, 176.390], ["M9", 20.436, 244.390], ["M9", 20.436, 248.390], ["M9", 20.436, 252.390], ["M9", 20.436, 256.390]]
sources.VSS = [["M9", 227.936, 4.390], ["M9", 227.936, 8.390], ["M9", 227.936, 12.390], ["M9", 227.936, 16.390], ["M9", 227.936, 84.390], ["M9", 227.936, 88.390], ["M9", 227.936, 92.390], ["M9", 227.936, 96.390], ["M9", 227.936, 164.390], ["M9", 227.936, 168.390], ["M9", 227.936, 172.390], ["M9", 227.936, 176.390], ["M9", 227.936, 244.390], ["M9", 227.936, 248.390], ["M9", 227.936, 252.390], ["M9", 227.936, 256.390], ["M9", 222.936, 4.390], ["M9", 222.936, 8.390], ["M9", 222.936, 12.390], ["M9", 222.936, 16.390], ["M9", 222.936, 84.390], ["M9", 222.936, 88.390], ["M9", 222.936, 92.390], ["M9", 222.936, 96.390], ["M9", 222.936, 164.390], ["M9", 222.936, 168.390], ["M9", 222.936, 172.390], ["M9", 222.936, 176.390], ["M9", 222.936, 244.390], ["M9", 222.936, 248.390], ["M9", 222.936, 252.390], ["M9", 222.936, 256.390], ["M9", 217.936, 4.390], ["M9", 217.936, 8.390], ["M9", 217.936, 12.390], ["M9", 217.936, 16.390], ["M9", 217.936, 84.390], ["M9", 217.936, 88.390], ["M9", 217.936, 92.390], ["M9", 217.936, 96.390], ["M9", 217.936, 164.390], ["M9", 217.936, 168.390], ["M9", 217.936, 172.390], ["M9", 217.936, 176.390], ["M9", 217.936, 244.390], ["M9", 217.936, 248.390], ["M9", 217.936, 252.390], ["M9", 217.936, 256.390], ["M9", 187.936, 44.390], ["M9", 187.936, 48.390], ["M9", 187.936, 52.390], ["M9", 187.936, 56.390], ["M9", 187.936, 124.390], ["M9", 187.936, 128.390], ["M9", 187.936, 132.390], ["M9", 187.936, 136.390], ["M9", 187.936, 204.390], ["M9", 187.936, 208.390], ["M9", 187.936, 212.390], ["M9", 187.936, 216.390], ["M9", 187.936, 284.390], ["M9", 187.936, 288.390], ["M9", 187.936, 292.390], ["M9", 187.936, 296.390], ["M9", 182.936, 44.390], ["M9", 182.936, 48.390], ["M9", 182.936, 52.390], ["M9", 182.936, 56.390], ["M9", 182.936, 124.390], ["M9", 182.936, 128.390], ["M9", 182.936, 132.390], ["M9", 182.936, 136.390], ["M9", 182.936, 204.390], ["M9", 182.936, 208.390], ["M9", 182.936, 212.390], ["M9", 182.936, 216.390], ["M9", 182.936, 284.390], ["M9", 182.936, 288.390], ["M9", 182.936, 292.390], ["M9", 182.936, 296.390], ["M9", 177.936, 44.390], ["M9", 177.936, 48.390], ["M9", 177.936, 52.390], ["M9", 177.936, 56.390], ["M9", 177.936, 124.390], ["M9", 177.936, 128.390], ["M9", 177.936, 132.390], ["M9", 177.936, 136.390], ["M9", 177.936, 204.390], ["M9", 177.936, 208.390], ["M9", 177.936, 212.390], ["M9", 177.936, 216.390], ["M9", 177.936, 284.390], ["M9", 177.936, 288.390], ["M9", 177.936, 292.390], ["M9", 177.936, 296.390], ["M9", 147.936, 4.390], ["M9", 147.936, 8.390], ["M9", 147.936, 12.390], ["M9", 147.936, 16.390], ["M9", 147.936, 84.390], ["M9", 147.936, 88.390], ["M9", 147.936, 92.390], ["M9", 147.936, 96.390], ["M9", 147.936, 164.390], ["M9", 147.936, 168.390], ["M9", 147.936, 172.390], ["M9", 147.936, 176.390], ["M9", 147.936, 244.390], ["M9", 147.936, 248.390], ["M9", 147.936, 252.390], ["M9", 147.936, 256.390], ["M9", 142.936, 4.390], ["M9", 142.936, 8.390], ["M9", 142.936, 12.390], ["M9", 142.936, 16.390], ["M9", 142.936, 84.390], ["M9", 142.936, 88.390], ["M9", 142.936, 92.390], ["M9", 142.936, 96.390], ["M9", 142.936, 164.390], ["M9", 142.936, 168.390], ["M9", 142.936, 172.390], ["M9", 142.936, 176.390], ["M9", 142.936, 244.390], ["M9", 142.936, 248.390], ["M9", 142.936, 252.390], ["M9", 142.936, 256.390], ["M9", 137.936, 4.390], ["M9", 137.936, 8.390], ["M9", 137.936, 12.390], ["M9", 137.936, 16.390], ["M9", 137.936, 84.390], ["M9", 137.936, 88.390], ["M9", 137.936, 92.390], ["M9", 137.936, 96.390], ["M9", 137.936, 164.390], ["M9", 137.936, 168.390], ["M9", 137.936, 172.390], ["M9", 137.936, 176.390], ["M9", 137.936, 244.390], ["M9", 137.936, 248.390], ["M9", 137.936, 252.390], ["M9", 137.936, 256.390], ["M9", 107.936, 44.390], ["M9", 107.936, 48.390], ["M9", 107.936, 52.390], ["M9", 107.936, 56.390], ["M9", 107.936, 124.390], ["M9", 107.936, 128.390], ["M9", 107.936, 132.390], ["M9", 107.936, 136.390], ["M9", 107.936, 204.390], ["M9", 107.936, 208.390], ["M9", 107.936, 212.390], ["M9", 107.936, 216.390], ["M9", 107.936, 284.390], ["M9", 107.936, 288.390], ["M9", 107.936, 292.390], ["M9", 107.936, 296.390], ["M9", 102.936, 44.390], ["M9", 102.936, 48.390], ["M9", 102.936, 52.390], ["M9", 102.936, 56.390], ["M9", 102.936, 124.390], ["M9", 102.936, 128.390], ["M9", 102.936, 132.390], ["M9", 102.936, 136.390], ["M9", 102.936, 204.390], ["M9", 102.936, 208.390], ["M9", 102.936, 212.390], ["M9", 102.936, 216.390], ["M9", 102.936, 284.390], ["M9", 102.936, 288.390], ["M9", 102.936, 292.390], ["M9", 102.936, 296.390], ["M9", 97.936, 44.390], ["M9", 97.936, 48.390], ["M9", 97.936, 52.390], ["M9", 97.936, 56.390], ["M9", 97.936, 124.390], ["M9", 97.936, 128.390], ["M9", 97.936, 132.390], ["M9", 97.936, 136.390], ["M9", 97.936, 204.390], ["M9", 97.936, 208.390], ["M9", 97.936, 212.390], ["M9", 97.936, 216.390], ["M9", 97.936, 284.390], ["M9", 97.936, 288.390], ["M9", 97.936, 292.390], ["M9", 97.936, 296.390], ["M9", 67.936, 4.390], ["M9", 67.936, 8.390], ["M9", 67.936, 12.390], ["M9", 67.936, 16.390], ["M9", 67.936, 84.390], ["M9", 67.936, 88.390], ["M9", 67.936, 92.390], ["M9", 67.936, 96.390], ["M9", 67.936, 164.390], ["M9", 67.936, 168.390], ["M9", 67.936, 172.390], ["M9", 67.936, 176.390], ["M9", 67.936, 244.390], ["M9", 67.936, 248.390], ["M9", 67.936, 252.390], ["M9", 67.936, 256.390], ["M9", 62.936, 4.390], ["M9", 62.936, 8.390], ["M9", 62.936, 12.390], ["M9", 62.936, 16.390], ["M9", 62.936, 84.390], ["M9", 62.936, 88.390], ["M9", 62.936, 92.390], ["M9", 62.936, 96.390], ["M9", 62.936, 164.390], ["M9", 62.936, 168.390], ["M9", 62.936, 172.390], ["M9", 62.936, 176.390], ["M9", 62.936, 244.390], ["M9", 62.936, 248.390], ["M9", 62.936, 252.390], ["M9", 62.936, 256.390], ["M9", 57.936, 4.390], ["M9", 57.936, 8.390], ["M9", 57.936, 12.390], ["M9", 57.936, 16.390], ["M9", 57.936, 84.390], ["M9", 57.936, 88.390], ["M9", 57.936, 92.390], ["M9", 57.936, 96.390], ["M9", 57.936, 164.390], ["M9", 57.936, 168.390], ["M9", 57.936, 172.390], ["M9", 57.936, 176.390], ["M9", 57.936, 244.390], ["M9", 57.936, 248.390], ["M9", 57.936, 252.390], ["M9", 57.936, 256.390], ["M9", 27.936, 44.390], ["M9", 27.936, 48.390], ["M9", 27.936, 52.390], ["M9", 27.936, 56.390], ["M9", 27.936, 124.390], ["M9", 27.936, 128.390], ["M9", 27.936, 132.390], ["M9", 27.936, 136.390], ["M9", 27.936, 204.390], ["M9", 27.936, 208.390], ["M9", 27.936, 212.390], ["M9", 27.936, 216.390], ["M9", 27.936, 284.390], ["M9", 27.936, 288.390], ["M9", 27.936, 292.390], ["M9", 27.936, 296.390], ["M9", 22.936, 44.390], ["M9", 22.936, 48.390], ["M9", 22.936, 52.390], ["M9", 22.936, 56.390], ["M9", 22.936, 124.390], ["M9", 22.936, 128.390], ["M9", 22.936, 132.390], ["M9", 22.936, 136.390], ["M9", 22.936, 204.390], ["M9", 22.936, 208.390], ["M9", 22.936, 212.390], ["M9", 22.936, 216.390], ["M9", 22.936, 284.390], ["M9", 22.936, 288.390], ["M9", 22.936, 292.390], ["M9", 22.936, 296.390], ["M9", 17.936, 44.390], ["M9", 17.936, 48.390], ["M9", 17.936, 52.390], ["M9", 17.936, 56.390], ["M9", 17.936, 124.390], ["M9", 17.936, 128.390], ["M9", 17.936, 132.390], ["M9", 17.936, 136.390], ["M9", 17.936, 204.390], ["M9", 17.936, 208.390], ["M9", 17.936, 212.390], ["M9", 17.936, 216.390], ["M9", 17.936, 284.390], ["M9", 17.936, 288.390], ["M9", 17.936, 292.390], ["M9", 17.936, 296.390]]
