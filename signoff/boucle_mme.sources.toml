# Bump feed points on the M9 straps, written by flow/boucle_mme/pdn.tcl
[power]
sources.VDD = [
  ["M9", 49.848, 12.104],
  ["M9", 49.848, 18.104],
  ["M9", 49.848, 24.104],
  ["M9", 99.848, 12.104],
  ["M9", 99.848, 18.104],
  ["M9", 99.848, 24.104],
  ["M9", 149.848, 12.104],
  ["M9", 149.848, 18.104],
  ["M9", 149.848, 24.104],
  ["M9", 199.848, 12.104],
  ["M9", 199.848, 18.104],
  ["M9", 199.848, 24.104],
  ["M9", 249.848, 12.104],
  ["M9", 249.848, 18.104],
  ["M9", 249.848, 24.104],
  ["M9", 299.848, 12.104],
  ["M9", 299.848, 18.104],
  ["M9", 299.848, 24.104],
  ["M9", 49.848, 62.104],
  ["M9", 49.848, 68.104],
  ["M9", 49.848, 74.104],
  ["M9", 99.848, 62.104],
  ["M9", 99.848, 68.104],
  ["M9", 99.848, 74.104],
  ["M9", 149.848, 62.104],
  ["M9", 149.848, 68.104],
  ["M9", 149.848, 74.104],
  ["M9", 199.848, 62.104],
  ["M9", 199.848, 68.104],
  ["M9", 199.848, 74.104],
  ["M9", 249.848, 62.104],
  ["M9", 249.848, 68.104],
  ["M9", 249.848, 74.104],
  ["M9", 299.848, 62.104],
  ["M9", 299.848, 68.104],
  ["M9", 299.848, 74.104],
  ["M9", 49.848, 112.104],
  ["M9", 49.848, 118.104],
  ["M9", 49.848, 124.104],
  ["M9", 99.848, 112.104],
  ["M9", 99.848, 118.104],
  ["M9", 99.848, 124.104],
  ["M9", 149.848, 112.104],
  ["M9", 149.848, 118.104],
  ["M9", 149.848, 124.104],
  ["M9", 199.848, 112.104],
  ["M9", 199.848, 118.104],
  ["M9", 199.848, 124.104],
  ["M9", 249.848, 112.104],
  ["M9", 249.848, 118.104],
  ["M9", 249.848, 124.104],
  ["M9", 299.848, 112.104],
  ["M9", 299.848, 118.104],
  ["M9", 299.848, 124.104],
  ["M9", 49.848, 162.104],
  ["M9", 49.848, 168.104],
  ["M9", 49.848, 174.104],
  ["M9", 99.848, 162.104],
  ["M9", 99.848, 168.104],
  ["M9", 99.848, 174.104],
  ["M9", 149.848, 162.104],
  ["M9", 149.848, 168.104],
  ["M9", 149.848, 174.104],
  ["M9", 199.848, 162.104],
  ["M9", 199.848, 168.104],
  ["M9", 199.848, 174.104],
  ["M9", 249.848, 162.104],
  ["M9", 249.848, 168.104],
  ["M9", 249.848, 174.104],
  ["M9", 299.848, 162.104],
  ["M9", 299.848, 168.104],
  ["M9", 299.848, 174.104],
  ["M9", 49.848, 212.104],
  ["M9", 49.848, 218.104],
  ["M9", 49.848, 224.104],
  ["M9", 99.848, 212.104],
  ["M9", 99.848, 218.104],
  ["M9", 99.848, 224.104],
  ["M9", 149.848, 212.104],
  ["M9", 149.848, 218.104],
  ["M9", 149.848, 224.104],
  ["M9", 199.848, 212.104],
  ["M9", 199.848, 218.104],
  ["M9", 199.848, 224.104],
  ["M9", 249.848, 212.104],
  ["M9", 249.848, 218.104],
  ["M9", 249.848, 224.104],
  ["M9", 299.848, 212.104],
  ["M9", 299.848, 218.104],
  ["M9", 299.848, 224.104],
  ["M9", 49.848, 262.104],
  ["M9", 49.848, 268.104],
  ["M9", 49.848, 274.104],
  ["M9", 99.848, 262.104],
  ["M9", 99.848, 268.104],
  ["M9", 99.848, 274.104],
  ["M9", 149.848, 262.104],
  ["M9", 149.848, 268.104],
  ["M9", 149.848, 274.104],
  ["M9", 199.848, 262.104],
  ["M9", 199.848, 268.104],
  ["M9", 199.848, 274.104],
  ["M9", 249.848, 262.104],
  ["M9", 249.848, 268.104],
  ["M9", 249.848, 274.104],
  ["M9", 299.848, 262.104],
  ["M9", 299.848, 268.104],
  ["M9", 299.848, 274.104],
  ["M9", 49.848, 312.104],
  ["M9", 49.848, 318.104],
  ["M9", 49.848, 324.104],
  ["M9", 99.848, 312.104],
  ["M9", 99.848, 318.104],
  ["M9", 99.848, 324.104],
  ["M9", 149.848, 312.104],
  ["M9", 149.848, 318.104],
  ["M9", 149.848, 324.104],
  ["M9", 199.848, 312.104],
  ["M9", 199.848, 318.104],
  ["M9", 199.848, 324.104],
  ["M9", 249.848, 312.104],
  ["M9", 249.848, 318.104],
  ["M9", 249.848, 324.104],
  ["M9", 299.848, 312.104],
  ["M9", 299.848, 318.104],
  ["M9", 299.848, 324.104],
  ["M9", 49.848, 362.104],
  ["M9", 49.848, 368.104],
  ["M9", 49.848, 374.104],
  ["M9", 99.848, 362.104],
  ["M9", 99.848, 368.104],
  ["M9", 99.848, 374.104],
  ["M9", 149.848, 362.104],
  ["M9", 149.848, 368.104],
  ["M9", 149.848, 374.104],
  ["M9", 199.848, 362.104],
  ["M9", 199.848, 368.104],
  ["M9", 199.848, 374.104],
  ["M9", 249.848, 362.104],
  ["M9", 249.848, 368.104],
  ["M9", 249.848, 374.104],
  ["M9", 299.848, 362.104],
  ["M9", 299.848, 368.104],
  ["M9", 299.848, 374.104],
  ["M9", 49.848, 412.104],
  ["M9", 49.848, 418.104],
  ["M9", 49.848, 424.104],
  ["M9", 99.848, 412.104],
  ["M9", 99.848, 418.104],
  ["M9", 99.848, 424.104],
  ["M9", 149.848, 412.104],
  ["M9", 149.848, 418.104],
  ["M9", 149.848, 424.104],
  ["M9", 199.848, 412.104],
  ["M9", 199.848, 418.104],
  ["M9", 199.848, 424.104],
  ["M9", 249.848, 412.104],
  ["M9", 249.848, 418.104],
  ["M9", 249.848, 424.104],
  ["M9", 299.848, 412.104],
  ["M9", 299.848, 418.104],
  ["M9", 299.848, 424.104]
]
sources.VSS = [
  ["M9", 57.848, 37.104],
  ["M9", 57.848, 43.104],
  ["M9", 57.848, 49.104],
  ["M9", 107.848, 37.104],
  ["M9", 107.848, 43.104],
  ["M9", 107.848, 49.104],
  ["M9", 157.848, 37.104],
  ["M9", 157.848, 43.104],
  ["M9", 157.848, 49.104],
  ["M9", 207.848, 37.104],
  ["M9", 207.848, 43.104],
  ["M9", 207.848, 49.104],
  ["M9", 257.848, 37.104],
  ["M9", 257.848, 43.104],
  ["M9", 257.848, 49.104],
  ["M9", 307.848, 37.104],
  ["M9", 307.848, 43.104],
  ["M9", 307.848, 49.104],
  ["M9", 57.848, 87.104],
  ["M9", 57.848, 93.104],
  ["M9", 57.848, 99.104],
  ["M9", 107.848, 87.104],
  ["M9", 107.848, 93.104],
  ["M9", 107.848, 99.104],
  ["M9", 157.848, 87.104],
  ["M9", 157.848, 93.104],
  ["M9", 157.848, 99.104],
  ["M9", 207.848, 87.104],
  ["M9", 207.848, 93.104],
  ["M9", 207.848, 99.104],
  ["M9", 257.848, 87.104],
  ["M9", 257.848, 93.104],
  ["M9", 257.848, 99.104],
  ["M9", 307.848, 87.104],
  ["M9", 307.848, 93.104],
  ["M9", 307.848, 99.104],
  ["M9", 57.848, 137.104],
  ["M9", 57.848, 143.104],
  ["M9", 57.848, 149.104],
  ["M9", 107.848, 137.104],
  ["M9", 107.848, 143.104],
  ["M9", 107.848, 149.104],
  ["M9", 157.848, 137.104],
  ["M9", 157.848, 143.104],
  ["M9", 157.848, 149.104],
  ["M9", 207.848, 137.104],
  ["M9", 207.848, 143.104],
  ["M9", 207.848, 149.104],
  ["M9", 257.848, 137.104],
  ["M9", 257.848, 143.104],
  ["M9", 257.848, 149.104],
  ["M9", 307.848, 137.104],
  ["M9", 307.848, 143.104],
  ["M9", 307.848, 149.104],
  ["M9", 57.848, 187.104],
  ["M9", 57.848, 193.104],
  ["M9", 57.848, 199.104],
  ["M9", 107.848, 187.104],
  ["M9", 107.848, 193.104],
  ["M9", 107.848, 199.104],
  ["M9", 157.848, 187.104],
  ["M9", 157.848, 193.104],
  ["M9", 157.848, 199.104],
  ["M9", 207.848, 187.104],
  ["M9", 207.848, 193.104],
  ["M9", 207.848, 199.104],
  ["M9", 257.848, 187.104],
  ["M9", 257.848, 193.104],
  ["M9", 257.848, 199.104],
  ["M9", 307.848, 187.104],
  ["M9", 307.848, 193.104],
  ["M9", 307.848, 199.104],
  ["M9", 57.848, 237.104],
  ["M9", 57.848, 243.104],
  ["M9", 57.848, 249.104],
  ["M9", 107.848, 237.104],
  ["M9", 107.848, 243.104],
  ["M9", 107.848, 249.104],
  ["M9", 157.848, 237.104],
  ["M9", 157.848, 243.104],
  ["M9", 157.848, 249.104],
  ["M9", 207.848, 237.104],
  ["M9", 207.848, 243.104],
  ["M9", 207.848, 249.104],
  ["M9", 257.848, 237.104],
  ["M9", 257.848, 243.104],
  ["M9", 257.848, 249.104],
  ["M9", 307.848, 237.104],
  ["M9", 307.848, 243.104],
  ["M9", 307.848, 249.104],
  ["M9", 57.848, 287.104],
  ["M9", 57.848, 293.104],
  ["M9", 57.848, 299.104],
  ["M9", 107.848, 287.104],
  ["M9", 107.848, 293.104],
  ["M9", 107.848, 299.104],
  ["M9", 157.848, 287.104],
  ["M9", 157.848, 293.104],
  ["M9", 157.848, 299.104],
  ["M9", 207.848, 287.104],
  ["M9", 207.848, 293.104],
  ["M9", 207.848, 299.104],
  ["M9", 257.848, 287.104],
  ["M9", 257.848, 293.104],
  ["M9", 257.848, 299.104],
  ["M9", 307.848, 287.104],
  ["M9", 307.848, 293.104],
  ["M9", 307.848, 299.104],
  ["M9", 57.848, 337.104],
  ["M9", 57.848, 343.104],
  ["M9", 57.848, 349.104],
  ["M9", 107.848, 337.104],
  ["M9", 107.848, 343.104],
  ["M9", 107.848, 349.104],
  ["M9", 157.848, 337.104],
  ["M9", 157.848, 343.104],
  ["M9", 157.848, 349.104],
  ["M9", 207.848, 337.104],
  ["M9", 207.848, 343.104],
  ["M9", 207.848, 349.104],
  ["M9", 257.848, 337.104],
  ["M9", 257.848, 343.104],
  ["M9", 257.848, 349.104],
  ["M9", 307.848, 337.104],
  ["M9", 307.848, 343.104],
  ["M9", 307.848, 349.104],
  ["M9", 57.848, 387.104],
  ["M9", 57.848, 393.104],
  ["M9", 57.848, 399.104],
  ["M9", 107.848, 387.104],
  ["M9", 107.848, 393.104],
  ["M9", 107.848, 399.104],
  ["M9", 157.848, 387.104],
  ["M9", 157.848, 393.104],
  ["M9", 157.848, 399.104],
  ["M9", 207.848, 387.104],
  ["M9", 207.848, 393.104],
  ["M9", 207.848, 399.104],
  ["M9", 257.848, 387.104],
  ["M9", 257.848, 393.104],
  ["M9", 257.848, 399.104],
  ["M9", 307.848, 387.104],
  ["M9", 307.848, 393.104],
  ["M9", 307.848, 399.104]
]
