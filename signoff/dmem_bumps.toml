# supply bumps of the top: source points along each strap of the bump's net under its pad
# written by flow/dmem/pdn.tcl from the grid of 2_pdn.odb
[power]
sources.VDD = [
  ["M9", 32.130, 19.000],
  ["M9", 32.130, 22.000],
  ["M9", 32.130, 25.000],
  ["M9", 32.130, 28.000],
  ["M9", 32.130, 31.000],
  ["M9", 26.730, 19.000],
  ["M9", 26.730, 22.000],
  ["M9", 26.730, 25.000],
  ["M9", 26.730, 28.000],
  ["M9", 26.730, 31.000],
  ["M9", 21.330, 19.000],
  ["M9", 21.330, 22.000],
  ["M9", 21.330, 25.000],
  ["M9", 21.330, 28.000],
  ["M9", 21.330, 31.000],
  ["M9", 129.330, 19.000],
  ["M9", 129.330, 22.000],
  ["M9", 129.330, 25.000],
  ["M9", 129.330, 28.000],
  ["M9", 129.330, 31.000],
  ["M9", 123.930, 19.000],
  ["M9", 123.930, 22.000],
  ["M9", 123.930, 25.000],
  ["M9", 123.930, 28.000],
  ["M9", 123.930, 31.000],
  ["M9", 118.530, 19.000],
  ["M9", 118.530, 22.000],
  ["M9", 118.530, 25.000],
  ["M9", 118.530, 28.000],
  ["M9", 118.530, 31.000],
  ["M9", 231.930, 19.000],
  ["M9", 231.930, 22.000],
  ["M9", 231.930, 25.000],
  ["M9", 231.930, 28.000],
  ["M9", 231.930, 31.000],
  ["M9", 226.530, 19.000],
  ["M9", 226.530, 22.000],
  ["M9", 226.530, 25.000],
  ["M9", 226.530, 28.000],
  ["M9", 226.530, 31.000],
  ["M9", 221.130, 19.000],
  ["M9", 221.130, 22.000],
  ["M9", 221.130, 25.000],
  ["M9", 221.130, 28.000],
  ["M9", 221.130, 31.000],
  ["M9", 329.130, 19.000],
  ["M9", 329.130, 22.000],
  ["M9", 329.130, 25.000],
  ["M9", 329.130, 28.000],
  ["M9", 329.130, 31.000],
  ["M9", 323.730, 19.000],
  ["M9", 323.730, 22.000],
  ["M9", 323.730, 25.000],
  ["M9", 323.730, 28.000],
  ["M9", 323.730, 31.000],
  ["M9", 318.330, 19.000],
  ["M9", 318.330, 22.000],
  ["M9", 318.330, 25.000],
  ["M9", 318.330, 28.000],
  ["M9", 318.330, 31.000],
  ["M9", 80.730, 69.000],
  ["M9", 80.730, 72.000],
  ["M9", 80.730, 75.000],
  ["M9", 80.730, 78.000],
  ["M9", 80.730, 81.000],
  ["M9", 75.330, 69.000],
  ["M9", 75.330, 72.000],
  ["M9", 75.330, 75.000],
  ["M9", 75.330, 78.000],
  ["M9", 75.330, 81.000],
  ["M9", 69.930, 69.000],
  ["M9", 69.930, 72.000],
  ["M9", 69.930, 75.000],
  ["M9", 69.930, 78.000],
  ["M9", 69.930, 81.000],
  ["M9", 177.930, 69.000],
  ["M9", 177.930, 72.000],
  ["M9", 177.930, 75.000],
  ["M9", 177.930, 78.000],
  ["M9", 177.930, 81.000],
  ["M9", 172.530, 69.000],
  ["M9", 172.530, 72.000],
  ["M9", 172.530, 75.000],
  ["M9", 172.530, 78.000],
  ["M9", 172.530, 81.000],
  ["M9", 167.130, 69.000],
  ["M9", 167.130, 72.000],
  ["M9", 167.130, 75.000],
  ["M9", 167.130, 78.000],
  ["M9", 167.130, 81.000],
  ["M9", 280.530, 69.000],
  ["M9", 280.530, 72.000],
  ["M9", 280.530, 75.000],
  ["M9", 280.530, 78.000],
  ["M9", 280.530, 81.000],
  ["M9", 275.130, 69.000],
  ["M9", 275.130, 72.000],
  ["M9", 275.130, 75.000],
  ["M9", 275.130, 78.000],
  ["M9", 275.130, 81.000],
  ["M9", 269.730, 69.000],
  ["M9", 269.730, 72.000],
  ["M9", 269.730, 75.000],
  ["M9", 269.730, 78.000],
  ["M9", 269.730, 81.000],
  ["M9", 32.130, 119.000],
  ["M9", 32.130, 122.000],
  ["M9", 32.130, 125.000],
  ["M9", 32.130, 128.000],
  ["M9", 32.130, 131.000],
  ["M9", 26.730, 119.000],
  ["M9", 26.730, 122.000],
  ["M9", 26.730, 125.000],
  ["M9", 26.730, 128.000],
  ["M9", 26.730, 131.000],
  ["M9", 21.330, 119.000],
  ["M9", 21.330, 122.000],
  ["M9", 21.330, 125.000],
  ["M9", 21.330, 128.000],
  ["M9", 21.330, 131.000],
  ["M9", 129.330, 119.000],
  ["M9", 129.330, 122.000],
  ["M9", 129.330, 125.000],
  ["M9", 129.330, 128.000],
  ["M9", 129.330, 131.000],
  ["M9", 123.930, 119.000],
  ["M9", 123.930, 122.000],
  ["M9", 123.930, 125.000],
  ["M9", 123.930, 128.000],
  ["M9", 123.930, 131.000],
  ["M9", 118.530, 119.000],
  ["M9", 118.530, 122.000],
  ["M9", 118.530, 125.000],
  ["M9", 118.530, 128.000],
  ["M9", 118.530, 131.000],
  ["M9", 231.930, 119.000],
  ["M9", 231.930, 122.000],
  ["M9", 231.930, 125.000],
  ["M9", 231.930, 128.000],
  ["M9", 231.930, 131.000],
  ["M9", 226.530, 119.000],
  ["M9", 226.530, 122.000],
  ["M9", 226.530, 125.000],
  ["M9", 226.530, 128.000],
  ["M9", 226.530, 131.000],
  ["M9", 221.130, 119.000],
  ["M9", 221.130, 122.000],
  ["M9", 221.130, 125.000],
  ["M9", 221.130, 128.000],
  ["M9", 221.130, 131.000],
  ["M9", 329.130, 119.000],
  ["M9", 329.130, 122.000],
  ["M9", 329.130, 125.000],
  ["M9", 329.130, 128.000],
  ["M9", 329.130, 131.000],
  ["M9", 323.730, 119.000],
  ["M9", 323.730, 122.000],
  ["M9", 323.730, 125.000],
  ["M9", 323.730, 128.000],
  ["M9", 323.730, 131.000],
  ["M9", 318.330, 119.000],
  ["M9", 318.330, 122.000],
  ["M9", 318.330, 125.000],
  ["M9", 318.330, 128.000],
  ["M9", 318.330, 131.000],
  ["M9", 80.730, 169.000],
  ["M9", 80.730, 172.000],
  ["M9", 80.730, 175.000],
  ["M9", 80.730, 178.000],
  ["M9", 80.730, 181.000],
  ["M9", 75.330, 169.000],
  ["M9", 75.330, 172.000],
  ["M9", 75.330, 175.000],
  ["M9", 75.330, 178.000],
  ["M9", 75.330, 181.000],
  ["M9", 69.930, 169.000],
  ["M9", 69.930, 172.000],
  ["M9", 69.930, 175.000],
  ["M9", 69.930, 178.000],
  ["M9", 69.930, 181.000],
  ["M9", 177.930, 169.000],
  ["M9", 177.930, 172.000],
  ["M9", 177.930, 175.000],
  ["M9", 177.930, 178.000],
  ["M9", 177.930, 181.000],
  ["M9", 172.530, 169.000],
  ["M9", 172.530, 172.000],
  ["M9", 172.530, 175.000],
  ["M9", 172.530, 178.000],
  ["M9", 172.530, 181.000],
  ["M9", 167.130, 169.000],
  ["M9", 167.130, 172.000],
  ["M9", 167.130, 175.000],
  ["M9", 167.130, 178.000],
  ["M9", 167.130, 181.000],
  ["M9", 280.530, 169.000],
  ["M9", 280.530, 172.000],
  ["M9", 280.530, 175.000],
  ["M9", 280.530, 178.000],
  ["M9", 280.530, 181.000],
  ["M9", 275.130, 169.000],
  ["M9", 275.130, 172.000],
  ["M9", 275.130, 175.000],
  ["M9", 275.130, 178.000],
  ["M9", 275.130, 181.000],
  ["M9", 269.730, 169.000],
  ["M9", 269.730, 172.000],
  ["M9", 269.730, 175.000],
  ["M9", 269.730, 178.000],
  ["M9", 269.730, 181.000],
  ["M9", 32.130, 219.000],
  ["M9", 32.130, 222.000],
  ["M9", 32.130, 225.000],
  ["M9", 32.130, 228.000],
  ["M9", 32.130, 231.000],
  ["M9", 26.730, 219.000],
  ["M9", 26.730, 222.000],
  ["M9", 26.730, 225.000],
  ["M9", 26.730, 228.000],
  ["M9", 26.730, 231.000],
  ["M9", 21.330, 219.000],
  ["M9", 21.330, 222.000],
  ["M9", 21.330, 225.000],
  ["M9", 21.330, 228.000],
  ["M9", 21.330, 231.000],
  ["M9", 129.330, 219.000],
  ["M9", 129.330, 222.000],
  ["M9", 129.330, 225.000],
  ["M9", 129.330, 228.000],
  ["M9", 129.330, 231.000],
  ["M9", 123.930, 219.000],
  ["M9", 123.930, 222.000],
  ["M9", 123.930, 225.000],
  ["M9", 123.930, 228.000],
  ["M9", 123.930, 231.000],
  ["M9", 118.530, 219.000],
  ["M9", 118.530, 222.000],
  ["M9", 118.530, 225.000],
  ["M9", 118.530, 228.000],
  ["M9", 118.530, 231.000],
  ["M9", 231.930, 219.000],
  ["M9", 231.930, 222.000],
  ["M9", 231.930, 225.000],
  ["M9", 231.930, 228.000],
  ["M9", 231.930, 231.000],
  ["M9", 226.530, 219.000],
  ["M9", 226.530, 222.000],
  ["M9", 226.530, 225.000],
  ["M9", 226.530, 228.000],
  ["M9", 226.530, 231.000],
  ["M9", 221.130, 219.000],
  ["M9", 221.130, 222.000],
  ["M9", 221.130, 225.000],
  ["M9", 221.130, 228.000],
  ["M9", 221.130, 231.000],
  ["M9", 329.130, 219.000],
  ["M9", 329.130, 222.000],
  ["M9", 329.130, 225.000],
  ["M9", 329.130, 228.000],
  ["M9", 329.130, 231.000],
  ["M9", 323.730, 219.000],
  ["M9", 323.730, 222.000],
  ["M9", 323.730, 225.000],
  ["M9", 323.730, 228.000],
  ["M9", 323.730, 231.000],
  ["M9", 318.330, 219.000],
  ["M9", 318.330, 222.000],
  ["M9", 318.330, 225.000],
  ["M9", 318.330, 228.000],
  ["M9", 318.330, 231.000],
  ["M9", 80.730, 269.000],
  ["M9", 80.730, 272.000],
  ["M9", 80.730, 275.000],
  ["M9", 80.730, 278.000],
  ["M9", 80.730, 281.000],
  ["M9", 75.330, 269.000],
  ["M9", 75.330, 272.000],
  ["M9", 75.330, 275.000],
  ["M9", 75.330, 278.000],
  ["M9", 75.330, 281.000],
  ["M9", 69.930, 269.000],
  ["M9", 69.930, 272.000],
  ["M9", 69.930, 275.000],
  ["M9", 69.930, 278.000],
  ["M9", 69.930, 281.000],
  ["M9", 177.930, 269.000],
  ["M9", 177.930, 272.000],
  ["M9", 177.930, 275.000],
  ["M9", 177.930, 278.000],
  ["M9", 177.930, 281.000],
  ["M9", 172.530, 269.000],
  ["M9", 172.530, 272.000],
  ["M9", 172.530, 275.000],
  ["M9", 172.530, 278.000],
  ["M9", 172.530, 281.000],
  ["M9", 167.130, 269.000],
  ["M9", 167.130, 272.000],
  ["M9", 167.130, 275.000],
  ["M9", 167.130, 278.000],
  ["M9", 167.130, 281.000],
  ["M9", 280.530, 269.000],
  ["M9", 280.530, 272.000],
  ["M9", 280.530, 275.000],
  ["M9", 280.530, 278.000],
  ["M9", 280.530, 281.000],
  ["M9", 275.130, 269.000],
  ["M9", 275.130, 272.000],
  ["M9", 275.130, 275.000],
  ["M9", 275.130, 278.000],
  ["M9", 275.130, 281.000],
  ["M9", 269.730, 269.000],
  ["M9", 269.730, 272.000],
  ["M9", 269.730, 275.000],
  ["M9", 269.730, 278.000],
  ["M9", 269.730, 281.000],
  ["M9", 32.130, 319.000],
  ["M9", 32.130, 322.000],
  ["M9", 32.130, 325.000],
  ["M9", 32.130, 328.000],
  ["M9", 32.130, 331.000],
  ["M9", 26.730, 319.000],
  ["M9", 26.730, 322.000],
  ["M9", 26.730, 325.000],
  ["M9", 26.730, 328.000],
  ["M9", 26.730, 331.000],
  ["M9", 21.330, 319.000],
  ["M9", 21.330, 322.000],
  ["M9", 21.330, 325.000],
  ["M9", 21.330, 328.000],
  ["M9", 21.330, 331.000],
  ["M9", 129.330, 319.000],
  ["M9", 129.330, 322.000],
  ["M9", 129.330, 325.000],
  ["M9", 129.330, 328.000],
  ["M9", 129.330, 331.000],
  ["M9", 123.930, 319.000],
  ["M9", 123.930, 322.000],
  ["M9", 123.930, 325.000],
  ["M9", 123.930, 328.000],
  ["M9", 123.930, 331.000],
  ["M9", 118.530, 319.000],
  ["M9", 118.530, 322.000],
  ["M9", 118.530, 325.000],
  ["M9", 118.530, 328.000],
  ["M9", 118.530, 331.000],
  ["M9", 231.930, 319.000],
  ["M9", 231.930, 322.000],
  ["M9", 231.930, 325.000],
  ["M9", 231.930, 328.000],
  ["M9", 231.930, 331.000],
  ["M9", 226.530, 319.000],
  ["M9", 226.530, 322.000],
  ["M9", 226.530, 325.000],
  ["M9", 226.530, 328.000],
  ["M9", 226.530, 331.000],
  ["M9", 221.130, 319.000],
  ["M9", 221.130, 322.000],
  ["M9", 221.130, 325.000],
  ["M9", 221.130, 328.000],
  ["M9", 221.130, 331.000],
  ["M9", 329.130, 319.000],
  ["M9", 329.130, 322.000],
  ["M9", 329.130, 325.000],
  ["M9", 329.130, 328.000],
  ["M9", 329.130, 331.000],
  ["M9", 323.730, 319.000],
  ["M9", 323.730, 322.000],
  ["M9", 323.730, 325.000],
  ["M9", 323.730, 328.000],
  ["M9", 323.730, 331.000],
  ["M9", 318.330, 319.000],
  ["M9", 318.330, 322.000],
  ["M9", 318.330, 325.000],
  ["M9", 318.330, 328.000],
  ["M9", 318.330, 331.000]
]
sources.VSS = [
  ["M9", 78.030, 19.000],
  ["M9", 78.030, 22.000],
  ["M9", 78.030, 25.000],
  ["M9", 78.030, 28.000],
  ["M9", 78.030, 31.000],
  ["M9", 72.630, 19.000],
  ["M9", 72.630, 22.000],
  ["M9", 72.630, 25.000],
  ["M9", 72.630, 28.000],
  ["M9", 72.630, 31.000],
  ["M9", 67.230, 19.000],
  ["M9", 67.230, 22.000],
  ["M9", 67.230, 25.000],
  ["M9", 67.230, 28.000],
  ["M9", 67.230, 31.000],
  ["M9", 180.630, 19.000],
  ["M9", 180.630, 22.000],
  ["M9", 180.630, 25.000],
  ["M9", 180.630, 28.000],
  ["M9", 180.630, 31.000],
  ["M9", 175.230, 19.000],
  ["M9", 175.230, 22.000],
  ["M9", 175.230, 25.000],
  ["M9", 175.230, 28.000],
  ["M9", 175.230, 31.000],
  ["M9", 169.830, 19.000],
  ["M9", 169.830, 22.000],
  ["M9", 169.830, 25.000],
  ["M9", 169.830, 28.000],
  ["M9", 169.830, 31.000],
  ["M9", 277.830, 19.000],
  ["M9", 277.830, 22.000],
  ["M9", 277.830, 25.000],
  ["M9", 277.830, 28.000],
  ["M9", 277.830, 31.000],
  ["M9", 272.430, 19.000],
  ["M9", 272.430, 22.000],
  ["M9", 272.430, 25.000],
  ["M9", 272.430, 28.000],
  ["M9", 272.430, 31.000],
  ["M9", 267.030, 19.000],
  ["M9", 267.030, 22.000],
  ["M9", 267.030, 25.000],
  ["M9", 267.030, 28.000],
  ["M9", 267.030, 31.000],
  ["M9", 29.430, 69.000],
  ["M9", 29.430, 72.000],
  ["M9", 29.430, 75.000],
  ["M9", 29.430, 78.000],
  ["M9", 29.430, 81.000],
  ["M9", 24.030, 69.000],
  ["M9", 24.030, 72.000],
  ["M9", 24.030, 75.000],
  ["M9", 24.030, 78.000],
  ["M9", 24.030, 81.000],
  ["M9", 18.630, 69.000],
  ["M9", 18.630, 72.000],
  ["M9", 18.630, 75.000],
  ["M9", 18.630, 78.000],
  ["M9", 18.630, 81.000],
  ["M9", 132.030, 69.000],
  ["M9", 132.030, 72.000],
  ["M9", 132.030, 75.000],
  ["M9", 132.030, 78.000],
  ["M9", 132.030, 81.000],
  ["M9", 126.630, 69.000],
  ["M9", 126.630, 72.000],
  ["M9", 126.630, 75.000],
  ["M9", 126.630, 78.000],
  ["M9", 126.630, 81.000],
  ["M9", 121.230, 69.000],
  ["M9", 121.230, 72.000],
  ["M9", 121.230, 75.000],
  ["M9", 121.230, 78.000],
  ["M9", 121.230, 81.000],
  ["M9", 229.230, 69.000],
  ["M9", 229.230, 72.000],
  ["M9", 229.230, 75.000],
  ["M9", 229.230, 78.000],
  ["M9", 229.230, 81.000],
  ["M9", 223.830, 69.000],
  ["M9", 223.830, 72.000],
  ["M9", 223.830, 75.000],
  ["M9", 223.830, 78.000],
  ["M9", 223.830, 81.000],
  ["M9", 218.430, 69.000],
  ["M9", 218.430, 72.000],
  ["M9", 218.430, 75.000],
  ["M9", 218.430, 78.000],
  ["M9", 218.430, 81.000],
  ["M9", 331.830, 69.000],
  ["M9", 331.830, 72.000],
  ["M9", 331.830, 75.000],
  ["M9", 331.830, 78.000],
  ["M9", 331.830, 81.000],
  ["M9", 326.430, 69.000],
  ["M9", 326.430, 72.000],
  ["M9", 326.430, 75.000],
  ["M9", 326.430, 78.000],
  ["M9", 326.430, 81.000],
  ["M9", 321.030, 69.000],
  ["M9", 321.030, 72.000],
  ["M9", 321.030, 75.000],
  ["M9", 321.030, 78.000],
  ["M9", 321.030, 81.000],
  ["M9", 78.030, 119.000],
  ["M9", 78.030, 122.000],
  ["M9", 78.030, 125.000],
  ["M9", 78.030, 128.000],
  ["M9", 78.030, 131.000],
  ["M9", 72.630, 119.000],
  ["M9", 72.630, 122.000],
  ["M9", 72.630, 125.000],
  ["M9", 72.630, 128.000],
  ["M9", 72.630, 131.000],
  ["M9", 67.230, 119.000],
  ["M9", 67.230, 122.000],
  ["M9", 67.230, 125.000],
  ["M9", 67.230, 128.000],
  ["M9", 67.230, 131.000],
  ["M9", 180.630, 119.000],
  ["M9", 180.630, 122.000],
  ["M9", 180.630, 125.000],
  ["M9", 180.630, 128.000],
  ["M9", 180.630, 131.000],
  ["M9", 175.230, 119.000],
  ["M9", 175.230, 122.000],
  ["M9", 175.230, 125.000],
  ["M9", 175.230, 128.000],
  ["M9", 175.230, 131.000],
  ["M9", 169.830, 119.000],
  ["M9", 169.830, 122.000],
  ["M9", 169.830, 125.000],
  ["M9", 169.830, 128.000],
  ["M9", 169.830, 131.000],
  ["M9", 277.830, 119.000],
  ["M9", 277.830, 122.000],
  ["M9", 277.830, 125.000],
  ["M9", 277.830, 128.000],
  ["M9", 277.830, 131.000],
  ["M9", 272.430, 119.000],
  ["M9", 272.430, 122.000],
  ["M9", 272.430, 125.000],
  ["M9", 272.430, 128.000],
  ["M9", 272.430, 131.000],
  ["M9", 267.030, 119.000],
  ["M9", 267.030, 122.000],
  ["M9", 267.030, 125.000],
  ["M9", 267.030, 128.000],
  ["M9", 267.030, 131.000],
  ["M9", 29.430, 169.000],
  ["M9", 29.430, 172.000],
  ["M9", 29.430, 175.000],
  ["M9", 29.430, 178.000],
  ["M9", 29.430, 181.000],
  ["M9", 24.030, 169.000],
  ["M9", 24.030, 172.000],
  ["M9", 24.030, 175.000],
  ["M9", 24.030, 178.000],
  ["M9", 24.030, 181.000],
  ["M9", 18.630, 169.000],
  ["M9", 18.630, 172.000],
  ["M9", 18.630, 175.000],
  ["M9", 18.630, 178.000],
  ["M9", 18.630, 181.000],
  ["M9", 132.030, 169.000],
  ["M9", 132.030, 172.000],
  ["M9", 132.030, 175.000],
  ["M9", 132.030, 178.000],
  ["M9", 132.030, 181.000],
  ["M9", 126.630, 169.000],
  ["M9", 126.630, 172.000],
  ["M9", 126.630, 175.000],
  ["M9", 126.630, 178.000],
  ["M9", 126.630, 181.000],
  ["M9", 121.230, 169.000],
  ["M9", 121.230, 172.000],
  ["M9", 121.230, 175.000],
  ["M9", 121.230, 178.000],
  ["M9", 121.230, 181.000],
  ["M9", 229.230, 169.000],
  ["M9", 229.230, 172.000],
  ["M9", 229.230, 175.000],
  ["M9", 229.230, 178.000],
  ["M9", 229.230, 181.000],
  ["M9", 223.830, 169.000],
  ["M9", 223.830, 172.000],
  ["M9", 223.830, 175.000],
  ["M9", 223.830, 178.000],
  ["M9", 223.830, 181.000],
  ["M9", 218.430, 169.000],
  ["M9", 218.430, 172.000],
  ["M9", 218.430, 175.000],
  ["M9", 218.430, 178.000],
  ["M9", 218.430, 181.000],
  ["M9", 331.830, 169.000],
  ["M9", 331.830, 172.000],
  ["M9", 331.830, 175.000],
  ["M9", 331.830, 178.000],
  ["M9", 331.830, 181.000],
  ["M9", 326.430, 169.000],
  ["M9", 326.430, 172.000],
  ["M9", 326.430, 175.000],
  ["M9", 326.430, 178.000],
  ["M9", 326.430, 181.000],
  ["M9", 321.030, 169.000],
  ["M9", 321.030, 172.000],
  ["M9", 321.030, 175.000],
  ["M9", 321.030, 178.000],
  ["M9", 321.030, 181.000],
  ["M9", 78.030, 219.000],
  ["M9", 78.030, 222.000],
  ["M9", 78.030, 225.000],
  ["M9", 78.030, 228.000],
  ["M9", 78.030, 231.000],
  ["M9", 72.630, 219.000],
  ["M9", 72.630, 222.000],
  ["M9", 72.630, 225.000],
  ["M9", 72.630, 228.000],
  ["M9", 72.630, 231.000],
  ["M9", 67.230, 219.000],
  ["M9", 67.230, 222.000],
  ["M9", 67.230, 225.000],
  ["M9", 67.230, 228.000],
  ["M9", 67.230, 231.000],
  ["M9", 180.630, 219.000],
  ["M9", 180.630, 222.000],
  ["M9", 180.630, 225.000],
  ["M9", 180.630, 228.000],
  ["M9", 180.630, 231.000],
  ["M9", 175.230, 219.000],
  ["M9", 175.230, 222.000],
  ["M9", 175.230, 225.000],
  ["M9", 175.230, 228.000],
  ["M9", 175.230, 231.000],
  ["M9", 169.830, 219.000],
  ["M9", 169.830, 222.000],
  ["M9", 169.830, 225.000],
  ["M9", 169.830, 228.000],
  ["M9", 169.830, 231.000],
  ["M9", 277.830, 219.000],
  ["M9", 277.830, 222.000],
  ["M9", 277.830, 225.000],
  ["M9", 277.830, 228.000],
  ["M9", 277.830, 231.000],
  ["M9", 272.430, 219.000],
  ["M9", 272.430, 222.000],
  ["M9", 272.430, 225.000],
  ["M9", 272.430, 228.000],
  ["M9", 272.430, 231.000],
  ["M9", 267.030, 219.000],
  ["M9", 267.030, 222.000],
  ["M9", 267.030, 225.000],
  ["M9", 267.030, 228.000],
  ["M9", 267.030, 231.000],
  ["M9", 29.430, 269.000],
  ["M9", 29.430, 272.000],
  ["M9", 29.430, 275.000],
  ["M9", 29.430, 278.000],
  ["M9", 29.430, 281.000],
  ["M9", 24.030, 269.000],
  ["M9", 24.030, 272.000],
  ["M9", 24.030, 275.000],
  ["M9", 24.030, 278.000],
  ["M9", 24.030, 281.000],
  ["M9", 18.630, 269.000],
  ["M9", 18.630, 272.000],
  ["M9", 18.630, 275.000],
  ["M9", 18.630, 278.000],
  ["M9", 18.630, 281.000],
  ["M9", 132.030, 269.000],
  ["M9", 132.030, 272.000],
  ["M9", 132.030, 275.000],
  ["M9", 132.030, 278.000],
  ["M9", 132.030, 281.000],
  ["M9", 126.630, 269.000],
  ["M9", 126.630, 272.000],
  ["M9", 126.630, 275.000],
  ["M9", 126.630, 278.000],
  ["M9", 126.630, 281.000],
  ["M9", 121.230, 269.000],
  ["M9", 121.230, 272.000],
  ["M9", 121.230, 275.000],
  ["M9", 121.230, 278.000],
  ["M9", 121.230, 281.000],
  ["M9", 229.230, 269.000],
  ["M9", 229.230, 272.000],
  ["M9", 229.230, 275.000],
  ["M9", 229.230, 278.000],
  ["M9", 229.230, 281.000],
  ["M9", 223.830, 269.000],
  ["M9", 223.830, 272.000],
  ["M9", 223.830, 275.000],
  ["M9", 223.830, 278.000],
  ["M9", 223.830, 281.000],
  ["M9", 218.430, 269.000],
  ["M9", 218.430, 272.000],
  ["M9", 218.430, 275.000],
  ["M9", 218.430, 278.000],
  ["M9", 218.430, 281.000],
  ["M9", 331.830, 269.000],
  ["M9", 331.830, 272.000],
  ["M9", 331.830, 275.000],
  ["M9", 331.830, 278.000],
  ["M9", 331.830, 281.000],
  ["M9", 326.430, 269.000],
  ["M9", 326.430, 272.000],
  ["M9", 326.430, 275.000],
  ["M9", 326.430, 278.000],
  ["M9", 326.430, 281.000],
  ["M9", 321.030, 269.000],
  ["M9", 321.030, 272.000],
  ["M9", 321.030, 275.000],
  ["M9", 321.030, 278.000],
  ["M9", 321.030, 281.000],
  ["M9", 78.030, 319.000],
  ["M9", 78.030, 322.000],
  ["M9", 78.030, 325.000],
  ["M9", 78.030, 328.000],
  ["M9", 78.030, 331.000],
  ["M9", 72.630, 319.000],
  ["M9", 72.630, 322.000],
  ["M9", 72.630, 325.000],
  ["M9", 72.630, 328.000],
  ["M9", 72.630, 331.000],
  ["M9", 67.230, 319.000],
  ["M9", 67.230, 322.000],
  ["M9", 67.230, 325.000],
  ["M9", 67.230, 328.000],
  ["M9", 67.230, 331.000],
  ["M9", 180.630, 319.000],
  ["M9", 180.630, 322.000],
  ["M9", 180.630, 325.000],
  ["M9", 180.630, 328.000],
  ["M9", 180.630, 331.000],
  ["M9", 175.230, 319.000],
  ["M9", 175.230, 322.000],
  ["M9", 175.230, 325.000],
  ["M9", 175.230, 328.000],
  ["M9", 175.230, 331.000],
  ["M9", 169.830, 319.000],
  ["M9", 169.830, 322.000],
  ["M9", 169.830, 325.000],
  ["M9", 169.830, 328.000],
  ["M9", 169.830, 331.000],
  ["M9", 277.830, 319.000],
  ["M9", 277.830, 322.000],
  ["M9", 277.830, 325.000],
  ["M9", 277.830, 328.000],
  ["M9", 277.830, 331.000],
  ["M9", 272.430, 319.000],
  ["M9", 272.430, 322.000],
  ["M9", 272.430, 325.000],
  ["M9", 272.430, 328.000],
  ["M9", 272.430, 331.000],
  ["M9", 267.030, 319.000],
  ["M9", 267.030, 322.000],
  ["M9", 267.030, 325.000],
  ["M9", 267.030, 328.000],
  ["M9", 267.030, 331.000]
]
