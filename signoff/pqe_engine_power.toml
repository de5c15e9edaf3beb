# Written by flow/pqe_engine/bumps.tcl (make pqe_engine-bumps); do not edit.

[power]
sources.VDD = [
  ["M9", 32.760, 25.000],
  ["M9", 26.510, 25.000],
  ["M9", 20.260, 25.000],
  ["M9", 32.760, 75.000],
  ["M9", 26.510, 75.000],
  ["M9", 20.260, 75.000],
  ["M9", 32.760, 125.000],
  ["M9", 26.510, 125.000],
  ["M9", 20.260, 125.000],
  ["M9", 32.760, 175.000],
  ["M9", 26.510, 175.000],
  ["M9", 20.260, 175.000],
  ["M9", 32.760, 225.000],
  ["M9", 26.510, 225.000],
  ["M9", 20.260, 225.000],
  ["M9", 32.760, 275.000],
  ["M9", 26.510, 275.000],
  ["M9", 20.260, 275.000],
  ["M9", 32.760, 325.000],
  ["M9", 26.510, 325.000],
  ["M9", 20.260, 325.000],
  ["M9", 32.760, 375.000],
  ["M9", 26.510, 375.000],
  ["M9", 20.260, 375.000],
  ["M9", 32.760, 425.000],
  ["M9", 26.510, 425.000],
  ["M9", 20.260, 425.000],
  ["M9", 32.760, 475.000],
  ["M9", 26.510, 475.000],
  ["M9", 20.260, 475.000],
  ["M9", 32.760, 525.000],
  ["M9", 26.510, 525.000],
  ["M9", 20.260, 525.000],
  ["M9", 32.760, 575.000],
  ["M9", 26.510, 575.000],
  ["M9", 20.260, 575.000],
  ["M9", 82.760, 25.000],
  ["M9", 76.510, 25.000],
  ["M9", 70.260, 25.000],
  ["M9", 82.760, 75.000],
  ["M9", 76.510, 75.000],
  ["M9", 70.260, 75.000],
  ["M9", 82.760, 125.000],
  ["M9", 76.510, 125.000],
  ["M9", 70.260, 125.000],
  ["M9", 82.760, 175.000],
  ["M9", 76.510, 175.000],
  ["M9", 70.260, 175.000],
  ["M9", 82.760, 225.000],
  ["M9", 76.510, 225.000],
  ["M9", 70.260, 225.000],
  ["M9", 82.760, 275.000],
  ["M9", 76.510, 275.000],
  ["M9", 70.260, 275.000],
  ["M9", 82.760, 325.000],
  ["M9", 76.510, 325.000],
  ["M9", 70.260, 325.000],
  ["M9", 82.760, 375.000],
  ["M9", 76.510, 375.000],
  ["M9", 70.260, 375.000],
  ["M9", 82.760, 425.000],
  ["M9", 76.510, 425.000],
  ["M9", 70.260, 425.000],
  ["M9", 82.760, 475.000],
  ["M9", 76.510, 475.000],
  ["M9", 70.260, 475.000],
  ["M9", 82.760, 525.000],
  ["M9", 76.510, 525.000],
  ["M9", 70.260, 525.000],
  ["M9", 82.760, 575.000],
  ["M9", 76.510, 575.000],
  ["M9", 70.260, 575.000],
  ["M9", 132.760, 25.000],
  ["M9", 126.510, 25.000],
  ["M9", 120.260, 25.000],
  ["M9", 132.760, 75.000],
  ["M9", 126.510, 75.000],
  ["M9", 120.260, 75.000],
  ["M9", 132.760, 125.000],
  ["M9", 126.510, 125.000],
  ["M9", 120.260, 125.000],
  ["M9", 132.760, 175.000],
  ["M9", 126.510, 175.000],
  ["M9", 120.260, 175.000],
  ["M9", 132.760, 225.000],
  ["M9", 126.510, 225.000],
  ["M9", 120.260, 225.000],
  ["M9", 132.760, 275.000],
  ["M9", 126.510, 275.000],
  ["M9", 120.260, 275.000],
  ["M9", 132.760, 325.000],
  ["M9", 126.510, 325.000],
  ["M9", 120.260, 325.000],
  ["M9", 132.760, 375.000],
  ["M9", 126.510, 375.000],
  ["M9", 120.260, 375.000],
  ["M9", 132.760, 425.000],
  ["M9", 126.510, 425.000],
  ["M9", 120.260, 425.000],
  ["M9", 132.760, 475.000],
  ["M9", 126.510, 475.000],
  ["M9", 120.260, 475.000],
  ["M9", 132.760, 525.000],
  ["M9", 126.510, 525.000],
  ["M9", 120.260, 525.000],
  ["M9", 132.760, 575.000],
  ["M9", 126.510, 575.000],
  ["M9", 120.260, 575.000],
  ["M9", 182.760, 25.000],
  ["M9", 176.510, 25.000],
  ["M9", 170.260, 25.000],
  ["M9", 182.760, 75.000],
  ["M9", 176.510, 75.000],
  ["M9", 170.260, 75.000],
  ["M9", 182.760, 125.000],
  ["M9", 176.510, 125.000],
  ["M9", 170.260, 125.000],
  ["M9", 182.760, 175.000],
  ["M9", 176.510, 175.000],
  ["M9", 170.260, 175.000],
  ["M9", 182.760, 225.000],
  ["M9", 176.510, 225.000],
  ["M9", 170.260, 225.000],
  ["M9", 182.760, 275.000],
  ["M9", 176.510, 275.000],
  ["M9", 170.260, 275.000],
  ["M9", 182.760, 325.000],
  ["M9", 176.510, 325.000],
  ["M9", 170.260, 325.000],
  ["M9", 182.760, 375.000],
  ["M9", 176.510, 375.000],
  ["M9", 170.260, 375.000],
  ["M9", 182.760, 425.000],
  ["M9", 176.510, 425.000],
  ["M9", 170.260, 425.000],
  ["M9", 182.760, 475.000],
  ["M9", 176.510, 475.000],
  ["M9", 170.260, 475.000],
  ["M9", 182.760, 525.000],
  ["M9", 176.510, 525.000],
  ["M9", 170.260, 525.000],
  ["M9", 182.760, 575.000],
  ["M9", 176.510, 575.000],
  ["M9", 170.260, 575.000],
  ["M9", 232.760, 25.000],
  ["M9", 226.510, 25.000],
  ["M9", 220.260, 25.000],
  ["M9", 232.760, 75.000],
  ["M9", 226.510, 75.000],
  ["M9", 220.260, 75.000],
  ["M9", 232.760, 125.000],
  ["M9", 226.510, 125.000],
  ["M9", 220.260, 125.000],
  ["M9", 232.760, 175.000],
  ["M9", 226.510, 175.000],
  ["M9", 220.260, 175.000],
  ["M9", 232.760, 225.000],
  ["M9", 226.510, 225.000],
  ["M9", 220.260, 225.000],
  ["M9", 232.760, 275.000],
  ["M9", 226.510, 275.000],
  ["M9", 220.260, 275.000],
  ["M9", 232.760, 325.000],
  ["M9", 226.510, 325.000],
  ["M9", 220.260, 325.000],
  ["M9", 232.760, 375.000],
  ["M9", 226.510, 375.000],
  ["M9", 220.260, 375.000],
  ["M9", 232.760, 425.000],
  ["M9", 226.510, 425.000],
  ["M9", 220.260, 425.000],
  ["M9", 232.760, 475.000],
  ["M9", 226.510, 475.000],
  ["M9", 220.260, 475.000],
  ["M9", 232.760, 525.000],
  ["M9", 226.510, 525.000],
  ["M9", 220.260, 525.000],
  ["M9", 232.760, 575.000],
  ["M9", 226.510, 575.000],
  ["M9", 220.260, 575.000],
  ["M9", 282.760, 25.000],
  ["M9", 276.510, 25.000],
  ["M9", 270.260, 25.000],
  ["M9", 282.760, 75.000],
  ["M9", 276.510, 75.000],
  ["M9", 270.260, 75.000],
  ["M9", 282.760, 125.000],
  ["M9", 276.510, 125.000],
  ["M9", 270.260, 125.000],
  ["M9", 282.760, 175.000],
  ["M9", 276.510, 175.000],
  ["M9", 270.260, 175.000],
  ["M9", 282.760, 225.000],
  ["M9", 276.510, 225.000],
  ["M9", 270.260, 225.000],
  ["M9", 282.760, 275.000],
  ["M9", 276.510, 275.000],
  ["M9", 270.260, 275.000],
  ["M9", 282.760, 325.000],
  ["M9", 276.510, 325.000],
  ["M9", 270.260, 325.000],
  ["M9", 282.760, 375.000],
  ["M9", 276.510, 375.000],
  ["M9", 270.260, 375.000],
  ["M9", 282.760, 425.000],
  ["M9", 276.510, 425.000],
  ["M9", 270.260, 425.000],
  ["M9", 282.760, 475.000],
  ["M9", 276.510, 475.000],
  ["M9", 270.260, 475.000],
  ["M9", 282.760, 525.000],
  ["M9", 276.510, 525.000],
  ["M9", 270.260, 525.000],
  ["M9", 282.760, 575.000],
  ["M9", 276.510, 575.000],
  ["M9", 270.260, 575.000],
  ["M9", 332.760, 25.000],
  ["M9", 326.510, 25.000],
  ["M9", 320.260, 25.000],
  ["M9", 332.760, 75.000],
  ["M9", 326.510, 75.000],
  ["M9", 320.260, 75.000],
  ["M9", 332.760, 125.000],
  ["M9", 326.510, 125.000],
  ["M9", 320.260, 125.000],
  ["M9", 332.760, 175.000],
  ["M9", 326.510, 175.000],
  ["M9", 320.260, 175.000],
  ["M9", 332.760, 225.000],
  ["M9", 326.510, 225.000],
  ["M9", 320.260, 225.000],
  ["M9", 332.760, 275.000],
  ["M9", 326.510, 275.000],
  ["M9", 320.260, 275.000],
  ["M9", 332.760, 325.000],
  ["M9", 326.510, 325.000],
  ["M9", 320.260, 325.000],
  ["M9", 332.760, 375.000],
  ["M9", 326.510, 375.000],
  ["M9", 320.260, 375.000],
  ["M9", 332.760, 425.000],
  ["M9", 326.510, 425.000],
  ["M9", 320.260, 425.000],
  ["M9", 332.760, 475.000],
  ["M9", 326.510, 475.000],
  ["M9", 320.260, 475.000],
  ["M9", 332.760, 525.000],
  ["M9", 326.510, 525.000],
  ["M9", 320.260, 525.000],
  ["M9", 332.760, 575.000],
  ["M9", 326.510, 575.000],
  ["M9", 320.260, 575.000],
]
sources.VSS = [
  ["M9", 55.360, 25.000],
  ["M9", 49.110, 25.000],
  ["M9", 42.860, 25.000],
  ["M9", 55.360, 75.000],
  ["M9", 49.110, 75.000],
  ["M9", 42.860, 75.000],
  ["M9", 55.360, 125.000],
  ["M9", 49.110, 125.000],
  ["M9", 42.860, 125.000],
  ["M9", 55.360, 175.000],
  ["M9", 49.110, 175.000],
  ["M9", 42.860, 175.000],
  ["M9", 55.360, 225.000],
  ["M9", 49.110, 225.000],
  ["M9", 42.860, 225.000],
  ["M9", 55.360, 275.000],
  ["M9", 49.110, 275.000],
  ["M9", 42.860, 275.000],
  ["M9", 55.360, 325.000],
  ["M9", 49.110, 325.000],
  ["M9", 42.860, 325.000],
  ["M9", 55.360, 375.000],
  ["M9", 49.110, 375.000],
  ["M9", 42.860, 375.000],
  ["M9", 55.360, 425.000],
  ["M9", 49.110, 425.000],
  ["M9", 42.860, 425.000],
  ["M9", 55.360, 475.000],
  ["M9", 49.110, 475.000],
  ["M9", 42.860, 475.000],
  ["M9", 55.360, 525.000],
  ["M9", 49.110, 525.000],
  ["M9", 42.860, 525.000],
  ["M9", 55.360, 575.000],
  ["M9", 49.110, 575.000],
  ["M9", 42.860, 575.000],
  ["M9", 105.360, 25.000],
  ["M9", 99.110, 25.000],
  ["M9", 92.860, 25.000],
  ["M9", 105.360, 75.000],
  ["M9", 99.110, 75.000],
  ["M9", 92.860, 75.000],
  ["M9", 105.360, 125.000],
  ["M9", 99.110, 125.000],
  ["M9", 92.860, 125.000],
  ["M9", 105.360, 175.000],
  ["M9", 99.110, 175.000],
  ["M9", 92.860, 175.000],
  ["M9", 105.360, 225.000],
  ["M9", 99.110, 225.000],
  ["M9", 92.860, 225.000],
  ["M9", 105.360, 275.000],
  ["M9", 99.110, 275.000],
  ["M9", 92.860, 275.000],
  ["M9", 105.360, 325.000],
  ["M9", 99.110, 325.000],
  ["M9", 92.860, 325.000],
  ["M9", 105.360, 375.000],
  ["M9", 99.110, 375.000],
  ["M9", 92.860, 375.000],
  ["M9", 105.360, 425.000],
  ["M9", 99.110, 425.000],
  ["M9", 92.860, 425.000],
  ["M9", 105.360, 475.000],
  ["M9", 99.110, 475.000],
  ["M9", 92.860, 475.000],
  ["M9", 105.360, 525.000],
  ["M9", 99.110, 525.000],
  ["M9", 92.860, 525.000],
  ["M9", 105.360, 575.000],
  ["M9", 99.110, 575.000],
  ["M9", 92.860, 575.000],
  ["M9", 155.360, 25.000],
  ["M9", 149.110, 25.000],
  ["M9", 142.860, 25.000],
  ["M9", 155.360, 75.000],
  ["M9", 149.110, 75.000],
  ["M9", 142.860, 75.000],
  ["M9", 155.360, 125.000],
  ["M9", 149.110, 125.000],
  ["M9", 142.860, 125.000],
  ["M9", 155.360, 175.000],
  ["M9", 149.110, 175.000],
  ["M9", 142.860, 175.000],
  ["M9", 155.360, 225.000],
  ["M9", 149.110, 225.000],
  ["M9", 142.860, 225.000],
  ["M9", 155.360, 275.000],
  ["M9", 149.110, 275.000],
  ["M9", 142.860, 275.000],
  ["M9", 155.360, 325.000],
  ["M9", 149.110, 325.000],
  ["M9", 142.860, 325.000],
  ["M9", 155.360, 375.000],
  ["M9", 149.110, 375.000],
  ["M9", 142.860, 375.000],
  ["M9", 155.360, 425.000],
  ["M9", 149.110, 425.000],
  ["M9", 142.860, 425.000],
  ["M9", 155.360, 475.000],
  ["M9", 149.110, 475.000],
  ["M9", 142.860, 475.000],
  ["M9", 155.360, 525.000],
  ["M9", 149.110, 525.000],
  ["M9", 142.860, 525.000],
  ["M9", 155.360, 575.000],
  ["M9", 149.110, 575.000],
  ["M9", 142.860, 575.000],
  ["M9", 205.360, 25.000],
  ["M9", 199.110, 25.000],
  ["M9", 192.860, 25.000],
  ["M9", 205.360, 75.000],
  ["M9", 199.110, 75.000],
  ["M9", 192.860, 75.000],
  ["M9", 205.360, 125.000],
  ["M9", 199.110, 125.000],
  ["M9", 192.860, 125.000],
  ["M9", 205.360, 175.000],
  ["M9", 199.110, 175.000],
  ["M9", 192.860, 175.000],
  ["M9", 205.360, 225.000],
  ["M9", 199.110, 225.000],
  ["M9", 192.860, 225.000],
  ["M9", 205.360, 275.000],
  ["M9", 199.110, 275.000],
  ["M9", 192.860, 275.000],
  ["M9", 205.360, 325.000],
  ["M9", 199.110, 325.000],
  ["M9", 192.860, 325.000],
  ["M9", 205.360, 375.000],
  ["M9", 199.110, 375.000],
  ["M9", 192.860, 375.000],
  ["M9", 205.360, 425.000],
  ["M9", 199.110, 425.000],
  ["M9", 192.860, 425.000],
  ["M9", 205.360, 475.000],
  ["M9", 199.110, 475.000],
  ["M9", 192.860, 475.000],
  ["M9", 205.360, 525.000],
  ["M9", 199.110, 525.000],
  ["M9", 192.860, 525.000],
  ["M9", 205.360, 575.000],
  ["M9", 199.110, 575.000],
  ["M9", 192.860, 575.000],
  ["M9", 255.360, 25.000],
  ["M9", 249.110, 25.000],
  ["M9", 242.860, 25.000],
  ["M9", 255.360, 75.000],
  ["M9", 249.110, 75.000],
  ["M9", 242.860, 75.000],
  ["M9", 255.360, 125.000],
  ["M9", 249.110, 125.000],
  ["M9", 242.860, 125.000],
  ["M9", 255.360, 175.000],
  ["M9", 249.110, 175.000],
  ["M9", 242.860, 175.000],
  ["M9", 255.360, 225.000],
  ["M9", 249.110, 225.000],
  ["M9", 242.860, 225.000],
  ["M9", 255.360, 275.000],
  ["M9", 249.110, 275.000],
  ["M9", 242.860, 275.000],
  ["M9", 255.360, 325.000],
  ["M9", 249.110, 325.000],
  ["M9", 242.860, 325.000],
  ["M9", 255.360, 375.000],
  ["M9", 249.110, 375.000],
  ["M9", 242.860, 375.000],
  ["M9", 255.360, 425.000],
  ["M9", 249.110, 425.000],
  ["M9", 242.860, 425.000],
  ["M9", 255.360, 475.000],
  ["M9", 249.110, 475.000],
  ["M9", 242.860, 475.000],
  ["M9", 255.360, 525.000],
  ["M9", 249.110, 525.000],
  ["M9", 242.860, 525.000],
  ["M9", 255.360, 575.000],
  ["M9", 249.110, 575.000],
  ["M9", 242.860, 575.000],
  ["M9", 305.360, 25.000],
  ["M9", 299.110, 25.000],
  ["M9", 292.860, 25.000],
  ["M9", 305.360, 75.000],
  ["M9", 299.110, 75.000],
  ["M9", 292.860, 75.000],
  ["M9", 305.360, 125.000],
  ["M9", 299.110, 125.000],
  ["M9", 292.860, 125.000],
  ["M9", 305.360, 175.000],
  ["M9", 299.110, 175.000],
  ["M9", 292.860, 175.000],
  ["M9", 305.360, 225.000],
  ["M9", 299.110, 225.000],
  ["M9", 292.860, 225.000],
  ["M9", 305.360, 275.000],
  ["M9", 299.110, 275.000],
  ["M9", 292.860, 275.000],
  ["M9", 305.360, 325.000],
  ["M9", 299.110, 325.000],
  ["M9", 292.860, 325.000],
  ["M9", 305.360, 375.000],
  ["M9", 299.110, 375.000],
  ["M9", 292.860, 375.000],
  ["M9", 305.360, 425.000],
  ["M9", 299.110, 425.000],
  ["M9", 292.860, 425.000],
  ["M9", 305.360, 475.000],
  ["M9", 299.110, 475.000],
  ["M9", 292.860, 475.000],
  ["M9", 305.360, 525.000],
  ["M9", 299.110, 525.000],
  ["M9", 292.860, 525.000],
  ["M9", 305.360, 575.000],
  ["M9", 299.110, 575.000],
  ["M9", 292.860, 575.000],
]
