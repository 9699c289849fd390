# ==============================================================================
# carillon.power.toml: supply feed points of the drop analysis
# ==============================================================================
# Written by make power-sources (scripts/power_sources.py) from build/carillon/final.def.
# Do not edit: make check-power-sources fails when these points no longer match
# the M7 straps of the final layout.

[power]
mode = "func"
sources.VDD = [
  ["M7", 3.898, 10.000], ["M7", 14.698, 10.000], ["M7", 25.498, 10.000], ["M7", 36.298, 10.000], ["M7", 47.098, 10.000], ["M7", 57.898, 10.000], ["M7", 68.698, 10.000], ["M7", 79.498, 10.000], ["M7", 90.298, 10.000], ["M7", 101.098, 10.000], ["M7", 111.898, 10.000], ["M7", 122.698, 10.000], ["M7", 133.498, 10.000], ["M7", 144.298, 10.000], ["M7", 155.098, 10.000], ["M7", 165.898, 10.000], ["M7", 176.698, 10.000], ["M7", 187.498, 10.000], ["M7", 198.298, 10.000], ["M7", 209.098, 10.000],
  ["M7", 3.898, 30.000], ["M7", 14.698, 30.000], ["M7", 25.498, 30.000], ["M7", 36.298, 30.000], ["M7", 47.098, 30.000], ["M7", 57.898, 30.000], ["M7", 68.698, 30.000], ["M7", 79.498, 30.000], ["M7", 90.298, 30.000], ["M7", 101.098, 30.000], ["M7", 111.898, 30.000], ["M7", 122.698, 30.000], ["M7", 133.498, 30.000], ["M7", 144.298, 30.000], ["M7", 155.098, 30.000], ["M7", 165.898, 30.000], ["M7", 176.698, 30.000], ["M7", 187.498, 30.000], ["M7", 198.298, 30.000], ["M7", 209.098, 30.000],
  ["M7", 3.898, 50.000], ["M7", 14.698, 50.000], ["M7", 25.498, 50.000], ["M7", 36.298, 50.000], ["M7", 47.098, 50.000], ["M7", 57.898, 50.000], ["M7", 68.698, 50.000], ["M7", 79.498, 50.000], ["M7", 90.298, 50.000], ["M7", 101.098, 50.000], ["M7", 111.898, 50.000], ["M7", 122.698, 50.000], ["M7", 133.498, 50.000], ["M7", 144.298, 50.000], ["M7", 155.098, 50.000], ["M7", 165.898, 50.000], ["M7", 176.698, 50.000], ["M7", 187.498, 50.000], ["M7", 198.298, 50.000], ["M7", 209.098, 50.000],
  ["M7", 3.898, 70.000], ["M7", 14.698, 70.000], ["M7", 25.498, 70.000], ["M7", 36.298, 70.000], ["M7", 47.098, 70.000], ["M7", 57.898, 70.000], ["M7", 68.698, 70.000], ["M7", 79.498, 70.000], ["M7", 90.298, 70.000], ["M7", 101.098, 70.000], ["M7", 111.898, 70.000], ["M7", 122.698, 70.000], ["M7", 133.498, 70.000], ["M7", 144.298, 70.000], ["M7", 155.098, 70.000], ["M7", 165.898, 70.000], ["M7", 176.698, 70.000], ["M7", 187.498, 70.000], ["M7", 198.298, 70.000], ["M7", 209.098, 70.000],
  ["M7", 3.898, 90.000], ["M7", 14.698, 90.000], ["M7", 25.498, 90.000], ["M7", 36.298, 90.000], ["M7", 47.098, 90.000], ["M7", 57.898, 90.000], ["M7", 68.698, 90.000], ["M7", 79.498, 90.000], ["M7", 90.298, 90.000], ["M7", 101.098, 90.000], ["M7", 111.898, 90.000], ["M7", 122.698, 90.000], ["M7", 133.498, 90.000], ["M7", 144.298, 90.000], ["M7", 155.098, 90.000], ["M7", 165.898, 90.000], ["M7", 176.698, 90.000], ["M7", 187.498, 90.000], ["M7", 198.298, 90.000], ["M7", 209.098, 90.000],
  ["M7", 3.898, 110.000], ["M7", 14.698, 110.000], ["M7", 25.498, 110.000], ["M7", 36.298, 110.000], ["M7", 47.098, 110.000], ["M7", 57.898, 110.000], ["M7", 68.698, 110.000], ["M7", 79.498, 110.000], ["M7", 90.298, 110.000], ["M7", 101.098, 110.000], ["M7", 111.898, 110.000], ["M7", 122.698, 110.000], ["M7", 133.498, 110.000], ["M7", 144.298, 110.000], ["M7", 155.098, 110.000], ["M7", 165.898, 110.000], ["M7", 176.698, 110.000], ["M7", 187.498, 110.000], ["M7", 198.298, 110.000], ["M7", 209.098, 110.000],
  ["M7", 3.898, 130.000], ["M7", 14.698, 130.000], ["M7", 25.498, 130.000], ["M7", 36.298, 130.000], ["M7", 47.098, 130.000], ["M7", 57.898, 130.000], ["M7", 68.698, 130.000], ["M7", 79.498, 130.000], ["M7", 90.298, 130.000], ["M7", 101.098, 130.000], ["M7", 111.898, 130.000], ["M7", 122.698, 130.000], ["M7", 133.498, 130.000], ["M7", 144.298, 130.000], ["M7", 155.098, 130.000], ["M7", 165.898, 130.000], ["M7", 176.698, 130.000], ["M7", 187.498, 130.000], ["M7", 198.298, 130.000], ["M7", 209.098, 130.000],
]
sources.VSS = [
  ["M7", 2.810, 10.000], ["M7", 13.610, 10.000], ["M7", 24.410, 10.000], ["M7", 35.210, 10.000], ["M7", 46.010, 10.000], ["M7", 56.810, 10.000], ["M7", 67.610, 10.000], ["M7", 78.410, 10.000], ["M7", 89.210, 10.000], ["M7", 100.010, 10.000], ["M7", 110.810, 10.000], ["M7", 121.610, 10.000], ["M7", 132.410, 10.000], ["M7", 143.210, 10.000], ["M7", 154.010, 10.000], ["M7", 164.810, 10.000], ["M7", 175.610, 10.000], ["M7", 186.410, 10.000], ["M7", 197.210, 10.000], ["M7", 208.010, 10.000],
  ["M7", 2.810, 30.000], ["M7", 13.610, 30.000], ["M7", 24.410, 30.000], ["M7", 35.210, 30.000], ["M7", 46.010, 30.000], ["M7", 56.810, 30.000], ["M7", 67.610, 30.000], ["M7", 78.410, 30.000], ["M7", 89.210, 30.000], ["M7", 100.010, 30.000], ["M7", 110.810, 30.000], ["M7", 121.610, 30.000], ["M7", 132.410, 30.000], ["M7", 143.210, 30.000], ["M7", 154.010, 30.000], ["M7", 164.810, 30.000], ["M7", 175.610, 30.000], ["M7", 186.410, 30.000], ["M7", 197.210, 30.000], ["M7", 208.010, 30.000],
  ["M7", 2.810, 50.000], ["M7", 13.610, 50.000], ["M7", 24.410, 50.000], ["M7", 35.210, 50.000], ["M7", 46.010, 50.000], ["M7", 56.810, 50.000], ["M7", 67.610, 50.000], ["M7", 78.410, 50.000], ["M7", 89.210, 50.000], ["M7", 100.010, 50.000], ["M7", 110.810, 50.000], ["M7", 121.610, 50.000], ["M7", 132.410, 50.000], ["M7", 143.210, 50.000], ["M7", 154.010, 50.000], ["M7", 164.810, 50.000], ["M7", 175.610, 50.000], ["M7", 186.410, 50.000], ["M7", 197.210, 50.000], ["M7", 208.010, 50.000],
  ["M7", 2.810, 70.000], ["M7", 13.610, 70.000], ["M7", 24.410, 70.000], ["M7", 35.210, 70.000], ["M7", 46.010, 70.000], ["M7", 56.810, 70.000], ["M7", 67.610, 70.000], ["M7", 78.410, 70.000], ["M7", 89.210, 70.000], ["M7", 100.010, 70.000], ["M7", 110.810, 70.000], ["M7", 121.610, 70.000], ["M7", 132.410, 70.000], ["M7", 143.210, 70.000], ["M7", 154.010, 70.000], ["M7", 164.810, 70.000], ["M7", 175.610, 70.000], ["M7", 186.410, 70.000], ["M7", 197.210, 70.000], ["M7", 208.010, 70.000],
  ["M7", 2.810, 90.000], ["M7", 13.610, 90.000], ["M7", 24.410, 90.000], ["M7", 35.210, 90.000], ["M7", 46.010, 90.000], ["M7", 56.810, 90.000], ["M7", 67.610, 90.000], ["M7", 78.410, 90.000], ["M7", 89.210, 90.000], ["M7", 100.010, 90.000], ["M7", 110.810, 90.000], ["M7", 121.610, 90.000], ["M7", 132.410, 90.000], ["M7", 143.210, 90.000], ["M7", 154.010, 90.000], ["M7", 164.810, 90.000], ["M7", 175.610, 90.000], ["M7", 186.410, 90.000], ["M7", 197.210, 90.000], ["M7", 208.010, 90.000],
  ["M7", 2.810, 110.000], ["M7", 13.610, 110.000], ["M7", 24.410, 110.000], ["M7", 35.210, 110.000], ["M7", 46.010, 110.000], ["M7", 56.810, 110.000], ["M7", 67.610, 110.000], ["M7", 78.410, 110.000], ["M7", 89.210, 110.000], ["M7", 100.010, 110.000], ["M7", 110.810, 110.000], ["M7", 121.610, 110.000], ["M7", 132.410, 110.000], ["M7", 143.210, 110.000], ["M7", 154.010, 110.000], ["M7", 164.810, 110.000], ["M7", 175.610, 110.000], ["M7", 186.410, 110.000], ["M7", 197.210, 110.000], ["M7", 208.010, 110.000],
  ["M7", 2.810, 130.000], ["M7", 13.610, 130.000], ["M7", 24.410, 130.000], ["M7", 35.210, 130.000], ["M7", 46.010, 130.000], ["M7", 56.810, 130.000], ["M7", 67.610, 130.000], ["M7", 78.410, 130.000], ["M7", 89.210, 130.000], ["M7", 100.010, 130.000], ["M7", 110.810, 130.000], ["M7", 121.610, 130.000], ["M7", 132.410, 130.000], ["M7", 143.210, 130.000], ["M7", 154.010, 130.000], ["M7", 164.810, 130.000], ["M7", 175.610, 130.000], ["M7", 186.410, 130.000], ["M7", 197.210, 130.000], ["M7", 208.010, 130.000],
]
