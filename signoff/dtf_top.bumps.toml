# Bump feed points of the top, written by flow/top/bumps.tcl from the floorplan (724.896 x 120.690 um)
[power]
sources.VDD = [
  ["M9", 25.0, 17.0],
  ["M9", 25.0, 21.0],
  ["M9", 25.0, 25.0],
  ["M9", 25.0, 29.0],
  ["M9", 25.0, 33.0],
  ["M9", 25.0, 67.0],
  ["M9", 25.0, 71.0],
  ["M9", 25.0, 75.0],
  ["M9", 25.0, 79.0],
  ["M9", 25.0, 83.0],
  ["M9", 75.0, 17.0],
  ["M9", 75.0, 21.0],
  ["M9", 75.0, 25.0],
  ["M9", 75.0, 29.0],
  ["M9", 75.0, 33.0],
  ["M9", 75.0, 67.0],
  ["M9", 75.0, 71.0],
  ["M9", 75.0, 75.0],
  ["M9", 75.0, 79.0],
  ["M9", 75.0, 83.0],
  ["M9", 125.0, 17.0],
  ["M9", 125.0, 21.0],
  ["M9", 125.0, 25.0],
  ["M9", 125.0, 29.0],
  ["M9", 125.0, 33.0],
  ["M9", 125.0, 67.0],
  ["M9", 125.0, 71.0],
  ["M9", 125.0, 75.0],
  ["M9", 125.0, 79.0],
  ["M9", 125.0, 83.0],
  ["M9", 175.0, 17.0],
  ["M9", 175.0, 21.0],
  ["M9", 175.0, 25.0],
  ["M9", 175.0, 29.0],
  ["M9", 175.0, 33.0],
  ["M9", 175.0, 67.0],
  ["M9", 175.0, 71.0],
  ["M9", 175.0, 75.0],
  ["M9", 175.0, 79.0],
  ["M9", 175.0, 83.0],
  ["M9", 225.0, 17.0],
  ["M9", 225.0, 21.0],
  ["M9", 225.0, 25.0],
  ["M9", 225.0, 29.0],
  ["M9", 225.0, 33.0],
  ["M9", 225.0, 67.0],
  ["M9", 225.0, 71.0],
  ["M9", 225.0, 75.0],
  ["M9", 225.0, 79.0],
  ["M9", 225.0, 83.0],
  ["M9", 275.0, 17.0],
  ["M9", 275.0, 21.0],
  ["M9", 275.0, 25.0],
  ["M9", 275.0, 29.0],
  ["M9", 275.0, 33.0],
  ["M9", 275.0, 67.0],
  ["M9", 275.0, 71.0],
  ["M9", 275.0, 75.0],
  ["M9", 275.0, 79.0],
  ["M9", 275.0, 83.0],
  ["M9", 325.0, 17.0],
  ["M9", 325.0, 21.0],
  ["M9", 325.0, 25.0],
  ["M9", 325.0, 29.0],
  ["M9", 325.0, 33.0],
  ["M9", 325.0, 67.0],
  ["M9", 325.0, 71.0],
  ["M9", 325.0, 75.0],
  ["M9", 325.0, 79.0],
  ["M9", 325.0, 83.0],
  ["M9", 375.0, 17.0],
  ["M9", 375.0, 21.0],
  ["M9", 375.0, 25.0],
  ["M9", 375.0, 29.0],
  ["M9", 375.0, 33.0],
  ["M9", 375.0, 67.0],
  ["M9", 375.0, 71.0],
  ["M9", 375.0, 75.0],
  ["M9", 375.0, 79.0],
  ["M9", 375.0, 83.0],
  ["M9", 425.0, 17.0],
  ["M9", 425.0, 21.0],
  ["M9", 425.0, 25.0],
  ["M9", 425.0, 29.0],
  ["M9", 425.0, 33.0],
  ["M9", 425.0, 67.0],
  ["M9", 425.0, 71.0],
  ["M9", 425.0, 75.0],
  ["M9", 425.0, 79.0],
  ["M9", 425.0, 83.0],
  ["M9", 475.0, 17.0],
  ["M9", 475.0, 21.0],
  ["M9", 475.0, 25.0],
  ["M9", 475.0, 29.0],
  ["M9", 475.0, 33.0],
  ["M9", 475.0, 67.0],
  ["M9", 475.0, 71.0],
  ["M9", 475.0, 75.0],
  ["M9", 475.0, 79.0],
  ["M9", 475.0, 83.0],
  ["M9", 525.0, 17.0],
  ["M9", 525.0, 21.0],
  ["M9", 525.0, 25.0],
  ["M9", 525.0, 29.0],
  ["M9", 525.0, 33.0],
  ["M9", 525.0, 67.0],
  ["M9", 525.0, 71.0],
  ["M9", 525.0, 75.0],
  ["M9", 525.0, 79.0],
  ["M9", 525.0, 83.0],
  ["M9", 575.0, 17.0],
  ["M9", 575.0, 21.0],
  ["M9", 575.0, 25.0],
  ["M9", 575.0, 29.0],
  ["M9", 575.0, 33.0],
  ["M9", 575.0, 67.0],
  ["M9", 575.0, 71.0],
  ["M9", 575.0, 75.0],
  ["M9", 575.0, 79.0],
  ["M9", 575.0, 83.0],
  ["M9", 625.0, 17.0],
  ["M9", 625.0, 21.0],
  ["M9", 625.0, 25.0],
  ["M9", 625.0, 29.0],
  ["M9", 625.0, 33.0],
  ["M9", 625.0, 67.0],
  ["M9", 625.0, 71.0],
  ["M9", 625.0, 75.0],
  ["M9", 625.0, 79.0],
  ["M9", 625.0, 83.0],
  ["M9", 675.0, 17.0],
  ["M9", 675.0, 21.0],
  ["M9", 675.0, 25.0],
  ["M9", 675.0, 29.0],
  ["M9", 675.0, 33.0],
  ["M9", 675.0, 67.0],
  ["M9", 675.0, 71.0],
  ["M9", 675.0, 75.0],
  ["M9", 675.0, 79.0],
  ["M9", 675.0, 83.0]
]
sources.VSS = [
  ["M9", 50.0, 17.0],
  ["M9", 50.0, 21.0],
  ["M9", 50.0, 25.0],
  ["M9", 50.0, 29.0],
  ["M9", 50.0, 33.0],
  ["M9", 50.0, 67.0],
  ["M9", 50.0, 71.0],
  ["M9", 50.0, 75.0],
  ["M9", 50.0, 79.0],
  ["M9", 50.0, 83.0],
  ["M9", 100.0, 17.0],
  ["M9", 100.0, 21.0],
  ["M9", 100.0, 25.0],
  ["M9", 100.0, 29.0],
  ["M9", 100.0, 33.0],
  ["M9", 100.0, 67.0],
  ["M9", 100.0, 71.0],
  ["M9", 100.0, 75.0],
  ["M9", 100.0, 79.0],
  ["M9", 100.0, 83.0],
  ["M9", 150.0, 17.0],
  ["M9", 150.0, 21.0],
  ["M9", 150.0, 25.0],
  ["M9", 150.0, 29.0],
  ["M9", 150.0, 33.0],
  ["M9", 150.0, 67.0],
  ["M9", 150.0, 71.0],
  ["M9", 150.0, 75.0],
  ["M9", 150.0, 79.0],
  ["M9", 150.0, 83.0],
  ["M9", 200.0, 17.0],
  ["M9", 200.0, 21.0],
  ["M9", 200.0, 25.0],
  ["M9", 200.0, 29.0],
  ["M9", 200.0, 33.0],
  ["M9", 200.0, 67.0],
  ["M9", 200.0, 71.0],
  ["M9", 200.0, 75.0],
  ["M9", 200.0, 79.0],
  ["M9", 200.0, 83.0],
  ["M9", 250.0, 17.0],
  ["M9", 250.0, 21.0],
  ["M9", 250.0, 25.0],
  ["M9", 250.0, 29.0],
  ["M9", 250.0, 33.0],
  ["M9", 250.0, 67.0],
  ["M9", 250.0, 71.0],
  ["M9", 250.0, 75.0],
  ["M9", 250.0, 79.0],
  ["M9", 250.0, 83.0],
  ["M9", 300.0, 17.0],
  ["M9", 300.0, 21.0],
  ["M9", 300.0, 25.0],
  ["M9", 300.0, 29.0],
  ["M9", 300.0, 33.0],
  ["M9", 300.0, 67.0],
  ["M9", 300.0, 71.0],
  ["M9", 300.0, 75.0],
  ["M9", 300.0, 79.0],
  ["M9", 300.0, 83.0],
  ["M9", 350.0, 17.0],
  ["M9", 350.0, 21.0],
  ["M9", 350.0, 25.0],
  ["M9", 350.0, 29.0],
  ["M9", 350.0, 33.0],
  ["M9", 350.0, 67.0],
  ["M9", 350.0, 71.0],
  ["M9", 350.0, 75.0],
  ["M9", 350.0, 79.0],
  ["M9", 350.0, 83.0],
  ["M9", 400.0, 17.0],
  ["M9", 400.0, 21.0],
  ["M9", 400.0, 25.0],
  ["M9", 400.0, 29.0],
  ["M9", 400.0, 33.0],
  ["M9", 400.0, 67.0],
  ["M9", 400.0, 71.0],
  ["M9", 400.0, 75.0],
  ["M9", 400.0, 79.0],
  ["M9", 400.0, 83.0],
  ["M9", 450.0, 17.0],
  ["M9", 450.0, 21.0],
  ["M9", 450.0, 25.0],
  ["M9", 450.0, 29.0],
  ["M9", 450.0, 33.0],
  ["M9", 450.0, 67.0],
  ["M9", 450.0, 71.0],
  ["M9", 450.0, 75.0],
  ["M9", 450.0, 79.0],
  ["M9", 450.0, 83.0],
  ["M9", 500.0, 17.0],
  ["M9", 500.0, 21.0],
  ["M9", 500.0, 25.0],
  ["M9", 500.0, 29.0],
  ["M9", 500.0, 33.0],
  ["M9", 500.0, 67.0],
  ["M9", 500.0, 71.0],
  ["M9", 500.0, 75.0],
  ["M9", 500.0, 79.0],
  ["M9", 500.0, 83.0],
  ["M9", 550.0, 17.0],
  ["M9", 550.0, 21.0],
  ["M9", 550.0, 25.0],
  ["M9", 550.0, 29.0],
  ["M9", 550.0, 33.0],
  ["M9", 550.0, 67.0],
  ["M9", 550.0, 71.0],
  ["M9", 550.0, 75.0],
  ["M9", 550.0, 79.0],
  ["M9", 550.0, 83.0],
  ["M9", 600.0, 17.0],
  ["M9", 600.0, 21.0],
  ["M9", 600.0, 25.0],
  ["M9", 600.0, 29.0],
  ["M9", 600.0, 33.0],
  ["M9", 600.0, 67.0],
  ["M9", 600.0, 71.0],
  ["M9", 600.0, 75.0],
  ["M9", 600.0, 79.0],
  ["M9", 600.0, 83.0],
  ["M9", 650.0, 17.0],
  ["M9", 650.0, 21.0],
  ["M9", 650.0, 25.0],
  ["M9", 650.0, 29.0],
  ["M9", 650.0, 33.0],
  ["M9", 650.0, 67.0],
  ["M9", 650.0, 71.0],
  ["M9", 650.0, 75.0],
  ["M9", 650.0, 79.0],
  ["M9", 650.0, 83.0],
  ["M9", 700.0, 17.0],
  ["M9", 700.0, 21.0],
  ["M9", 700.0, 25.0],
  ["M9", 700.0, 29.0],
  ["M9", 700.0, 33.0],
  ["M9", 700.0, 67.0],
  ["M9", 700.0, 71.0],
  ["M9", 700.0, 75.0],
  ["M9", 700.0, 79.0],
  ["M9", 700.0, 83.0]
]
