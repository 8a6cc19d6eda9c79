# Bumps on the M9 straps of rpu_top, written by scripts/bump_map.tcl from a
# database of the top after its floorplan. Run the script again after a grid change.
[power]
sources.VDD = [
  ["M9", 446.000, 14.000],
  ["M9", 446.000, 20.000],
  ["M9", 446.000, 26.000],
  ["M9", 446.000, 54.000],
  ["M9", 446.000, 60.000],
  ["M9", 446.000, 66.000],
  ["M9", 446.000, 94.000],
  ["M9", 446.000, 100.000],
  ["M9", 446.000, 106.000],
  ["M9", 406.000, 14.000],
  ["M9", 406.000, 20.000],
  ["M9", 406.000, 26.000],
  ["M9", 406.000, 54.000],
  ["M9", 406.000, 60.000],
  ["M9", 406.000, 66.000],
  ["M9", 406.000, 94.000],
  ["M9", 406.000, 100.000],
  ["M9", 406.000, 106.000],
  ["M9", 366.000, 14.000],
  ["M9", 366.000, 20.000],
  ["M9", 366.000, 26.000],
  ["M9", 366.000, 54.000],
  ["M9", 366.000, 60.000],
  ["M9", 366.000, 66.000],
  ["M9", 366.000, 94.000],
  ["M9", 366.000, 100.000],
  ["M9", 366.000, 106.000],
  ["M9", 326.000, 14.000],
  ["M9", 326.000, 20.000],
  ["M9", 326.000, 26.000],
  ["M9", 326.000, 54.000],
  ["M9", 326.000, 60.000],
  ["M9", 326.000, 66.000],
  ["M9", 326.000, 94.000],
  ["M9", 326.000, 100.000],
  ["M9", 326.000, 106.000],
  ["M9", 286.000, 14.000],
  ["M9", 286.000, 20.000],
  ["M9", 286.000, 26.000],
  ["M9", 286.000, 54.000],
  ["M9", 286.000, 60.000],
  ["M9", 286.000, 66.000],
  ["M9", 286.000, 94.000],
  ["M9", 286.000, 100.000],
  ["M9", 286.000, 106.000],
  ["M9", 246.000, 14.000],
  ["M9", 246.000, 20.000],
  ["M9", 246.000, 26.000],
  ["M9", 246.000, 54.000],
  ["M9", 246.000, 60.000],
  ["M9", 246.000, 66.000],
  ["M9", 246.000, 94.000],
  ["M9", 246.000, 100.000],
  ["M9", 246.000, 106.000],
  ["M9", 206.000, 14.000],
  ["M9", 206.000, 20.000],
  ["M9", 206.000, 26.000],
  ["M9", 206.000, 54.000],
  ["M9", 206.000, 60.000],
  ["M9", 206.000, 66.000],
  ["M9", 206.000, 94.000],
  ["M9", 206.000, 100.000],
  ["M9", 206.000, 106.000],
  ["M9", 206.000, 134.000],
  ["M9", 206.000, 140.000],
  ["M9", 206.000, 146.000],
  ["M9", 206.000, 174.000],
  ["M9", 206.000, 180.000],
  ["M9", 206.000, 186.000],
  ["M9", 206.000, 214.000],
  ["M9", 206.000, 220.000],
  ["M9", 206.000, 226.000],
  ["M9", 206.000, 254.000],
  ["M9", 206.000, 260.000],
  ["M9", 206.000, 266.000],
  ["M9", 166.000, 14.000],
  ["M9", 166.000, 20.000],
  ["M9", 166.000, 26.000],
  ["M9", 166.000, 54.000],
  ["M9", 166.000, 60.000],
  ["M9", 166.000, 66.000],
  ["M9", 166.000, 94.000],
  ["M9", 166.000, 100.000],
  ["M9", 166.000, 106.000],
  ["M9", 166.000, 134.000],
  ["M9", 166.000, 140.000],
  ["M9", 166.000, 146.000],
  ["M9", 166.000, 174.000],
  ["M9", 166.000, 180.000],
  ["M9", 166.000, 186.000],
  ["M9", 166.000, 214.000],
  ["M9", 166.000, 220.000],
  ["M9", 166.000, 226.000],
  ["M9", 166.000, 254.000],
  ["M9", 166.000, 260.000],
  ["M9", 166.000, 266.000],
  ["M9", 126.000, 14.000],
  ["M9", 126.000, 20.000],
  ["M9", 126.000, 26.000],
  ["M9", 126.000, 54.000],
  ["M9", 126.000, 60.000],
  ["M9", 126.000, 66.000],
  ["M9", 126.000, 94.000],
  ["M9", 126.000, 100.000],
  ["M9", 126.000, 106.000],
  ["M9", 126.000, 134.000],
  ["M9", 126.000, 140.000],
  ["M9", 126.000, 146.000],
  ["M9", 126.000, 174.000],
  ["M9", 126.000, 180.000],
  ["M9", 126.000, 186.000],
  ["M9", 126.000, 214.000],
  ["M9", 126.000, 220.000],
  ["M9", 126.000, 226.000],
  ["M9", 126.000, 254.000],
  ["M9", 126.000, 260.000],
  ["M9", 126.000, 266.000],
  ["M9", 86.000, 14.000],
  ["M9", 86.000, 20.000],
  ["M9", 86.000, 26.000],
  ["M9", 86.000, 54.000],
  ["M9", 86.000, 60.000],
  ["M9", 86.000, 66.000],
  ["M9", 86.000, 94.000],
  ["M9", 86.000, 100.000],
  ["M9", 86.000, 106.000],
  ["M9", 86.000, 134.000],
  ["M9", 86.000, 140.000],
  ["M9", 86.000, 146.000],
  ["M9", 86.000, 174.000],
  ["M9", 86.000, 180.000],
  ["M9", 86.000, 186.000],
  ["M9", 86.000, 214.000],
  ["M9", 86.000, 220.000],
  ["M9", 86.000, 226.000],
  ["M9", 86.000, 254.000],
  ["M9", 86.000, 260.000],
  ["M9", 86.000, 266.000],
  ["M9", 46.000, 14.000],
  ["M9", 46.000, 20.000],
  ["M9", 46.000, 26.000],
  ["M9", 46.000, 54.000],
  ["M9", 46.000, 60.000],
  ["M9", 46.000, 66.000],
  ["M9", 46.000, 94.000],
  ["M9", 46.000, 100.000],
  ["M9", 46.000, 106.000],
  ["M9", 46.000, 134.000],
  ["M9", 46.000, 140.000],
  ["M9", 46.000, 146.000],
  ["M9", 46.000, 174.000],
  ["M9", 46.000, 180.000],
  ["M9", 46.000, 186.000],
  ["M9", 46.000, 214.000],
  ["M9", 46.000, 220.000],
  ["M9", 46.000, 226.000],
  ["M9", 46.000, 254.000],
  ["M9", 46.000, 260.000],
  ["M9", 46.000, 266.000],
  ["M9", 6.000, 14.000],
  ["M9", 6.000, 20.000],
  ["M9", 6.000, 26.000],
  ["M9", 6.000, 54.000],
  ["M9", 6.000, 60.000],
  ["M9", 6.000, 66.000],
  ["M9", 6.000, 94.000],
  ["M9", 6.000, 100.000],
  ["M9", 6.000, 106.000],
  ["M9", 6.000, 134.000],
  ["M9", 6.000, 140.000],
  ["M9", 6.000, 146.000],
  ["M9", 6.000, 174.000],
  ["M9", 6.000, 180.000],
  ["M9", 6.000, 186.000],
  ["M9", 6.000, 214.000],
  ["M9", 6.000, 220.000],
  ["M9", 6.000, 226.000],
  ["M9", 6.000, 254.000],
  ["M9", 6.000, 260.000],
  ["M9", 6.000, 266.000]
]
sources.VSS = [
  ["M9", 444.000, 34.000],
  ["M9", 444.000, 40.000],
  ["M9", 444.000, 46.000],
  ["M9", 444.000, 74.000],
  ["M9", 444.000, 80.000],
  ["M9", 444.000, 86.000],
  ["M9", 444.000, 114.000],
  ["M9", 444.000, 120.000],
  ["M9", 404.000, 34.000],
  ["M9", 404.000, 40.000],
  ["M9", 404.000, 46.000],
  ["M9", 404.000, 74.000],
  ["M9", 404.000, 80.000],
  ["M9", 404.000, 86.000],
  ["M9", 404.000, 114.000],
  ["M9", 404.000, 120.000],
  ["M9", 364.000, 34.000],
  ["M9", 364.000, 40.000],
  ["M9", 364.000, 46.000],
  ["M9", 364.000, 74.000],
  ["M9", 364.000, 80.000],
  ["M9", 364.000, 86.000],
  ["M9", 364.000, 114.000],
  ["M9", 364.000, 120.000],
  ["M9", 324.000, 34.000],
  ["M9", 324.000, 40.000],
  ["M9", 324.000, 46.000],
  ["M9", 324.000, 74.000],
  ["M9", 324.000, 80.000],
  ["M9", 324.000, 86.000],
  ["M9", 324.000, 114.000],
  ["M9", 324.000, 120.000],
  ["M9", 284.000, 34.000],
  ["M9", 284.000, 40.000],
  ["M9", 284.000, 46.000],
  ["M9", 284.000, 74.000],
  ["M9", 284.000, 80.000],
  ["M9", 284.000, 86.000],
  ["M9", 284.000, 114.000],
  ["M9", 284.000, 120.000],
  ["M9", 244.000, 34.000],
  ["M9", 244.000, 40.000],
  ["M9", 244.000, 46.000],
  ["M9", 244.000, 74.000],
  ["M9", 244.000, 80.000],
  ["M9", 244.000, 86.000],
  ["M9", 244.000, 114.000],
  ["M9", 244.000, 120.000],
  ["M9", 204.000, 34.000],
  ["M9", 204.000, 40.000],
  ["M9", 204.000, 46.000],
  ["M9", 204.000, 74.000],
  ["M9", 204.000, 80.000],
  ["M9", 204.000, 86.000],
  ["M9", 204.000, 114.000],
  ["M9", 204.000, 120.000],
  ["M9", 204.000, 126.000],
  ["M9", 204.000, 154.000],
  ["M9", 204.000, 160.000],
  ["M9", 204.000, 166.000],
  ["M9", 204.000, 194.000],
  ["M9", 204.000, 200.000],
  ["M9", 204.000, 206.000],
  ["M9", 204.000, 234.000],
  ["M9", 204.000, 240.000],
  ["M9", 204.000, 246.000],
  ["M9", 204.000, 274.000],
  ["M9", 204.000, 280.000],
  ["M9", 164.000, 34.000],
  ["M9", 164.000, 40.000],
  ["M9", 164.000, 46.000],
  ["M9", 164.000, 74.000],
  ["M9", 164.000, 80.000],
  ["M9", 164.000, 86.000],
  ["M9", 164.000, 114.000],
  ["M9", 164.000, 120.000],
  ["M9", 164.000, 126.000],
  ["M9", 164.000, 154.000],
  ["M9", 164.000, 160.000],
  ["M9", 164.000, 166.000],
  ["M9", 164.000, 194.000],
  ["M9", 164.000, 200.000],
  ["M9", 164.000, 206.000],
  ["M9", 164.000, 234.000],
  ["M9", 164.000, 240.000],
  ["M9", 164.000, 246.000],
  ["M9", 164.000, 274.000],
  ["M9", 164.000, 280.000],
  ["M9", 124.000, 34.000],
  ["M9", 124.000, 40.000],
  ["M9", 124.000, 46.000],
  ["M9", 124.000, 74.000],
  ["M9", 124.000, 80.000],
  ["M9", 124.000, 86.000],
  ["M9", 124.000, 114.000],
  ["M9", 124.000, 120.000],
  ["M9", 124.000, 126.000],
  ["M9", 124.000, 154.000],
  ["M9", 124.000, 160.000],
  ["M9", 124.000, 166.000],
  ["M9", 124.000, 194.000],
  ["M9", 124.000, 200.000],
  ["M9", 124.000, 206.000],
  ["M9", 124.000, 234.000],
  ["M9", 124.000, 240.000],
  ["M9", 124.000, 246.000],
  ["M9", 124.000, 274.000],
  ["M9", 124.000, 280.000],
  ["M9", 84.000, 34.000],
  ["M9", 84.000, 40.000],
  ["M9", 84.000, 46.000],
  ["M9", 84.000, 74.000],
  ["M9", 84.000, 80.000],
  ["M9", 84.000, 86.000],
  ["M9", 84.000, 114.000],
  ["M9", 84.000, 120.000],
  ["M9", 84.000, 126.000],
  ["M9", 84.000, 154.000],
  ["M9", 84.000, 160.000],
  ["M9", 84.000, 166.000],
  ["M9", 84.000, 194.000],
  ["M9", 84.000, 200.000],
  ["M9", 84.000, 206.000],
  ["M9", 84.000, 234.000],
  ["M9", 84.000, 240.000],
  ["M9", 84.000, 246.000],
  ["M9", 84.000, 274.000],
  ["M9", 84.000, 280.000],
  ["M9", 44.000, 34.000],
  ["M9", 44.000, 40.000],
  ["M9", 44.000, 46.000],
  ["M9", 44.000, 74.000],
  ["M9", 44.000, 80.000],
  ["M9", 44.000, 86.000],
  ["M9", 44.000, 114.000],
  ["M9", 44.000, 120.000],
  ["M9", 44.000, 126.000],
  ["M9", 44.000, 154.000],
  ["M9", 44.000, 160.000],
  ["M9", 44.000, 166.000],
  ["M9", 44.000, 194.000],
  ["M9", 44.000, 200.000],
  ["M9", 44.000, 206.000],
  ["M9", 44.000, 234.000],
  ["M9", 44.000, 240.000],
  ["M9", 44.000, 246.000],
  ["M9", 44.000, 274.000],
  ["M9", 44.000, 280.000],
  ["M9", 4.000, 34.000],
  ["M9", 4.000, 40.000],
  ["M9", 4.000, 46.000],
  ["M9", 4.000, 74.000],
  ["M9", 4.000, 80.000],
  ["M9", 4.000, 86.000],
  ["M9", 4.000, 114.000],
  ["M9", 4.000, 120.000],
  ["M9", 4.000, 126.000],
  ["M9", 4.000, 154.000],
  ["M9", 4.000, 160.000],
  ["M9", 4.000, 166.000],
  ["M9", 4.000, 194.000],
  ["M9", 4.000, 200.000],
  ["M9", 4.000, 206.000],
  ["M9", 4.000, 234.000],
  ["M9", 4.000, 240.000],
  ["M9", 4.000, 246.000],
  ["M9", 4.000, 274.000],
  ["M9", 4.000, 280.000]
]
