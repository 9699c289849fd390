# ==============================================================================
# carillon.power.toml: supply feed points of the drop analysis
# ==============================================================================
# Written by make power-sources (scripts/power_sources.py) from build/carillon/final.def.
# Do not edit: make check-power-sources fails when these points no longer match
# the M7 straps of the final layout.

[power]
mode = "func"
sources.VDD = [
  ["M7", 3.109, 10.000], ["M7", 13.909, 10.000], ["M7", 24.709, 10.000], ["M7", 35.509, 10.000], ["M7", 46.309, 10.000], ["M7", 57.109, 10.000], ["M7", 67.909, 10.000], ["M7", 78.709, 10.000], ["M7", 89.509, 10.000], ["M7", 100.309, 10.000], ["M7", 111.109, 10.000], ["M7", 121.909, 10.000], ["M7", 132.709, 10.000], ["M7", 143.509, 10.000], ["M7", 154.309, 10.000], ["M7", 165.109, 10.000], ["M7", 175.909, 10.000], ["M7", 186.709, 10.000],
  ["M7", 3.109, 30.000], ["M7", 13.909, 30.000], ["M7", 24.709, 30.000], ["M7", 35.509, 30.000], ["M7", 46.309, 30.000], ["M7", 57.109, 30.000], ["M7", 67.909, 30.000], ["M7", 78.709, 30.000], ["M7", 89.509, 30.000], ["M7", 100.309, 30.000], ["M7", 111.109, 30.000], ["M7", 121.909, 30.000], ["M7", 132.709, 30.000], ["M7", 143.509, 30.000], ["M7", 154.309, 30.000], ["M7", 165.109, 30.000], ["M7", 175.909, 30.000], ["M7", 186.709, 30.000],
  ["M7", 3.109, 50.000], ["M7", 13.909, 50.000], ["M7", 24.709, 50.000], ["M7", 35.509, 50.000], ["M7", 46.309, 50.000], ["M7", 57.109, 50.000], ["M7", 67.909, 50.000], ["M7", 78.709, 50.000], ["M7", 89.509, 50.000], ["M7", 100.309, 50.000], ["M7", 111.109, 50.000], ["M7", 121.909, 50.000], ["M7", 132.709, 50.000], ["M7", 143.509, 50.000], ["M7", 154.309, 50.000], ["M7", 165.109, 50.000], ["M7", 175.909, 50.000], ["M7", 186.709, 50.000],
  ["M7", 3.109, 70.000], ["M7", 13.909, 70.000], ["M7", 24.709, 70.000], ["M7", 35.509, 70.000], ["M7", 46.309, 70.000], ["M7", 57.109, 70.000], ["M7", 67.909, 70.000], ["M7", 78.709, 70.000], ["M7", 89.509, 70.000], ["M7", 100.309, 70.000], ["M7", 111.109, 70.000], ["M7", 121.909, 70.000], ["M7", 132.709, 70.000], ["M7", 143.509, 70.000], ["M7", 154.309, 70.000], ["M7", 165.109, 70.000], ["M7", 175.909, 70.000], ["M7", 186.709, 70.000],
  ["M7", 3.109, 90.000], ["M7", 13.909, 90.000], ["M7", 24.709, 90.000], ["M7", 35.509, 90.000], ["M7", 46.309, 90.000], ["M7", 57.109, 90.000], ["M7", 67.909, 90.000], ["M7", 78.709, 90.000], ["M7", 89.509, 90.000], ["M7", 100.309, 90.000], ["M7", 111.109, 90.000], ["M7", 121.909, 90.000], ["M7", 132.709, 90.000], ["M7", 143.509, 90.000], ["M7", 154.309, 90.000], ["M7", 165.109, 90.000], ["M7", 175.909, 90.000], ["M7", 186.709, 90.000],
  ["M7", 3.109, 110.000], ["M7", 13.909, 110.000], ["M7", 24.709, 110.000], ["M7", 35.509, 110.000], ["M7", 46.309, 110.000], ["M7", 57.109, 110.000], ["M7", 67.909, 110.000], ["M7", 78.709, 110.000], ["M7", 89.509, 110.000], ["M7", 100.309, 110.000], ["M7", 111.109, 110.000], ["M7", 121.909, 110.000], ["M7", 132.709, 110.000], ["M7", 143.509, 110.000], ["M7", 154.309, 110.000], ["M7", 165.109, 110.000], ["M7", 175.909, 110.000], ["M7", 186.709, 110.000],
]
sources.VSS = [
  ["M7", 2.021, 10.000], ["M7", 12.821, 10.000], ["M7", 23.621, 10.000], ["M7", 34.421, 10.000], ["M7", 45.221, 10.000], ["M7", 56.021, 10.000], ["M7", 66.821, 10.000], ["M7", 77.621, 10.000], ["M7", 88.421, 10.000], ["M7", 99.221, 10.000], ["M7", 110.021, 10.000], ["M7", 120.821, 10.000], ["M7", 131.621, 10.000], ["M7", 142.421, 10.000], ["M7", 153.221, 10.000], ["M7", 164.021, 10.000], ["M7", 174.821, 10.000], ["M7", 185.621, 10.000],
  ["M7", 2.021, 30.000], ["M7", 12.821, 30.000], ["M7", 23.621, 30.000], ["M7", 34.421, 30.000], ["M7", 45.221, 30.000], ["M7", 56.021, 30.000], ["M7", 66.821, 30.000], ["M7", 77.621, 30.000], ["M7", 88.421, 30.000], ["M7", 99.221, 30.000], ["M7", 110.021, 30.000], ["M7", 120.821, 30.000], ["M7", 131.621, 30.000], ["M7", 142.421, 30.000], ["M7", 153.221, 30.000], ["M7", 164.021, 30.000], ["M7", 174.821, 30.000], ["M7", 185.621, 30.000],
  ["M7", 2.021, 50.000], ["M7", 12.821, 50.000], ["M7", 23.621, 50.000], ["M7", 34.421, 50.000], ["M7", 45.221, 50.000], ["M7", 56.021, 50.000], ["M7", 66.821, 50.000], ["M7", 77.621, 50.000], ["M7", 88.421, 50.000], ["M7", 99.221, 50.000], ["M7", 110.021, 50.000], ["M7", 120.821, 50.000], ["M7", 131.621, 50.000], ["M7", 142.421, 50.000], ["M7", 153.221, 50.000], ["M7", 164.021, 50.000], ["M7", 174.821, 50.000], ["M7", 185.621, 50.000],
  ["M7", 2.021, 70.000], ["M7", 12.821, 70.000], ["M7", 23.621, 70.000], ["M7", 34.421, 70.000], ["M7", 45.221, 70.000], ["M7", 56.021, 70.000], ["M7", 66.821, 70.000], ["M7", 77.621, 70.000], ["M7", 88.421, 70.000], ["M7", 99.221, 70.000], ["M7", 110.021, 70.000], ["M7", 120.821, 70.000], ["M7", 131.621, 70.000], ["M7", 142.421, 70.000], ["M7", 153.221, 70.000], ["M7", 164.021, 70.000], ["M7", 174.821, 70.000], ["M7", 185.621, 70.000],
  ["M7", 2.021, 90.000], ["M7", 12.821, 90.000], ["M7", 23.621, 90.000], ["M7", 34.421, 90.000], ["M7", 45.221, 90.000], ["M7", 56.021, 90.000], ["M7", 66.821, 90.000], ["M7", 77.621, 90.000], ["M7", 88.421, 90.000], ["M7", 99.221, 90.000], ["M7", 110.021, 90.000], ["M7", 120.821, 90.000], ["M7", 131.621, 90.000], ["M7", 142.421, 90.000], ["M7", 153.221, 90.000], ["M7", 164.021, 90.000], ["M7", 174.821, 90.000], ["M7", 185.621, 90.000],
  ["M7", 2.021, 110.000], ["M7", 12.821, 110.000], ["M7", 23.621, 110.000], ["M7", 34.421, 110.000], ["M7", 45.221, 110.000], ["M7", 56.021, 110.000], ["M7", 66.821, 110.000], ["M7", 77.621, 110.000], ["M7", 88.421, 110.000], ["M7", 99.221, 110.000], ["M7", 110.021, 110.000], ["M7", 120.821, 110.000], ["M7", 131.621, 110.000], ["M7", 142.421, 110.000], ["M7", 153.221, 110.000], ["M7", 164.021, 110.000], ["M7", 174.821, 110.000], ["M7", 185.621, 110.000],
]
