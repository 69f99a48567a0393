# Bump feed points on the M9 straps, written by flow/boucle_mme/pdn.tcl
[power]
sources.VDD = [
  ["M9", 49.848, 12.104],
  ["M9", 49.848, 18.104],
  ["M9", 49.848, 24.104],
  ["M9", 57.848, 12.104],
  ["M9", 57.848, 18.104],
  ["M9", 57.848, 24.104],
  ["M9", 97.848, 12.104],
  ["M9", 97.848, 18.104],
  ["M9", 97.848, 24.104],
  ["M9", 105.848, 12.104],
  ["M9", 105.848, 18.104],
  ["M9", 105.848, 24.104],
  ["M9", 153.848, 12.104],
  ["M9", 153.848, 18.104],
  ["M9", 153.848, 24.104],
  ["M9", 201.848, 12.104],
  ["M9", 201.848, 18.104],
  ["M9", 201.848, 24.104],
  ["M9", 209.848, 12.104],
  ["M9", 209.848, 18.104],
  ["M9", 209.848, 24.104],
  ["M9", 249.848, 12.104],
  ["M9", 249.848, 18.104],
  ["M9", 249.848, 24.104],
  ["M9", 257.848, 12.104],
  ["M9", 257.848, 18.104],
  ["M9", 257.848, 24.104],
  ["M9", 297.848, 12.104],
  ["M9", 297.848, 18.104],
  ["M9", 297.848, 24.104],
  ["M9", 305.848, 12.104],
  ["M9", 305.848, 18.104],
  ["M9", 305.848, 24.104],
  ["M9", 49.848, 62.104],
  ["M9", 49.848, 68.104],
  ["M9", 49.848, 74.104],
  ["M9", 57.848, 62.104],
  ["M9", 57.848, 68.104],
  ["M9", 57.848, 74.104],
  ["M9", 97.848, 62.104],
  ["M9", 97.848, 68.104],
  ["M9", 97.848, 74.104],
  ["M9", 105.848, 62.104],
  ["M9", 105.848, 68.104],
  ["M9", 105.848, 74.104],
  ["M9", 153.848, 62.104],
  ["M9", 153.848, 68.104],
  ["M9", 153.848, 74.104],
  ["M9", 201.848, 62.104],
  ["M9", 201.848, 68.104],
  ["M9", 201.848, 74.104],
  ["M9", 209.848, 62.104],
  ["M9", 209.848, 68.104],
  ["M9", 209.848, 74.104],
  ["M9", 249.848, 62.104],
  ["M9", 249.848, 68.104],
  ["M9", 249.848, 74.104],
  ["M9", 257.848, 62.104],
  ["M9", 257.848, 68.104],
  ["M9", 257.848, 74.104],
  ["M9", 297.848, 62.104],
  ["M9", 297.848, 68.104],
  ["M9", 297.848, 74.104],
  ["M9", 305.848, 62.104],
  ["M9", 305.848, 68.104],
  ["M9", 305.848, 74.104],
  ["M9", 49.848, 112.104],
  ["M9", 49.848, 118.104],
  ["M9", 49.848, 124.104],
  ["M9", 57.848, 112.104],
  ["M9", 57.848, 118.104],
  ["M9", 57.848, 124.104],
  ["M9", 97.848, 112.104],
  ["M9", 97.848, 118.104],
  ["M9", 97.848, 124.104],
  ["M9", 105.848, 112.104],
  ["M9", 105.848, 118.104],
  ["M9", 105.848, 124.104],
  ["M9", 153.848, 112.104],
  ["M9", 153.848, 118.104],
  ["M9", 153.848, 124.104],
  ["M9", 201.848, 112.104],
  ["M9", 201.848, 118.104],
  ["M9", 201.848, 124.104],
  ["M9", 209.848, 112.104],
  ["M9", 209.848, 118.104],
  ["M9", 209.848, 124.104],
  ["M9", 249.848, 112.104],
  ["M9", 249.848, 118.104],
  ["M9", 249.848, 124.104],
  ["M9", 257.848, 112.104],
  ["M9", 257.848, 118.104],
  ["M9", 257.848, 124.104],
  ["M9", 297.848, 112.104],
  ["M9", 297.848, 118.104],
  ["M9", 297.848, 124.104],
  ["M9", 305.848, 112.104],
  ["M9", 305.848, 118.104],
  ["M9", 305.848, 124.104],
  ["M9", 49.848, 162.104],
  ["M9", 49.848, 168.104],
  ["M9", 49.848, 174.104],
  ["M9", 57.848, 162.104],
  ["M9", 57.848, 168.104],
  ["M9", 57.848, 174.104],
  ["M9", 97.848, 162.104],
  ["M9", 97.848, 168.104],
  ["M9", 97.848, 174.104],
  ["M9", 105.848, 162.104],
  ["M9", 105.848, 168.104],
  ["M9", 105.848, 174.104],
  ["M9", 153.848, 162.104],
  ["M9", 153.848, 168.104],
  ["M9", 153.848, 174.104],
  ["M9", 201.848, 162.104],
  ["M9", 201.848, 168.104],
  ["M9", 201.848, 174.104],
  ["M9", 209.848, 162.104],
  ["M9", 209.848, 168.104],
  ["M9", 209.848, 174.104],
  ["M9", 249.848, 162.104],
  ["M9", 249.848, 168.104],
  ["M9", 249.848, 174.104],
  ["M9", 257.848, 162.104],
  ["M9", 257.848, 168.104],
  ["M9", 257.848, 174.104],
  ["M9", 297.848, 162.104],
  ["M9", 297.848, 168.104],
  ["M9", 297.848, 174.104],
  ["M9", 305.848, 162.104],
  ["M9", 305.848, 168.104],
  ["M9", 305.848, 174.104],
  ["M9", 49.848, 212.104],
  ["M9", 49.848, 218.104],
  ["M9", 49.848, 224.104],
  ["M9", 57.848, 212.104],
  ["M9", 57.848, 218.104],
  ["M9", 57.848, 224.104],
  ["M9", 97.848, 212.104],
  ["M9", 97.848, 218.104],
  ["M9", 97.848, 224.104],
  ["M9", 105.848, 212.104],
  ["M9", 105.848, 218.104],
  ["M9", 105.848, 224.104],
  ["M9", 153.848, 212.104],
  ["M9", 153.848, 218.104],
  ["M9", 153.848, 224.104],
  ["M9", 201.848, 212.104],
  ["M9", 201.848, 218.104],
  ["M9", 201.848, 224.104],
  ["M9", 209.848, 212.104],
  ["M9", 209.848, 218.104],
  ["M9", 209.848, 224.104],
  ["M9", 249.848, 212.104],
  ["M9", 249.848, 218.104],
  ["M9", 249.848, 224.104],
  ["M9", 257.848, 212.104],
  ["M9", 257.848, 218.104],
  ["M9", 257.848, 224.104],
  ["M9", 297.848, 212.104],
  ["M9", 297.848, 218.104],
  ["M9", 297.848, 224.104],
  ["M9", 305.848, 212.104],
  ["M9", 305.848, 218.104],
  ["M9", 305.848, 224.104],
  ["M9", 49.848, 262.104],
  ["M9", 49.848, 268.104],
  ["M9", 49.848, 274.104],
  ["M9", 57.848, 262.104],
  ["M9", 57.848, 268.104],
  ["M9", 57.848, 274.104],
  ["M9", 97.848, 262.104],
  ["M9", 97.848, 268.104],
  ["M9", 97.848, 274.104],
  ["M9", 105.848, 262.104],
  ["M9", 105.848, 268.104],
  ["M9", 105.848, 274.104],
  ["M9", 153.848, 262.104],
  ["M9", 153.848, 268.104],
  ["M9", 153.848, 274.104],
  ["M9", 201.848, 262.104],
  ["M9", 201.848, 268.104],
  ["M9", 201.848, 274.104],
  ["M9", 209.848, 262.104],
  ["M9", 209.848, 268.104],
  ["M9", 209.848, 274.104],
  ["M9", 249.848, 262.104],
  ["M9", 249.848, 268.104],
  ["M9", 249.848, 274.104],
  ["M9", 257.848, 262.104],
  ["M9", 257.848, 268.104],
  ["M9", 257.848, 274.104],
  ["M9", 297.848, 262.104],
  ["M9", 297.848, 268.104],
  ["M9", 297.848, 274.104],
  ["M9", 305.848, 262.104],
  ["M9", 305.848, 268.104],
  ["M9", 305.848, 274.104],
  ["M9", 49.848, 312.104],
  ["M9", 49.848, 318.104],
  ["M9", 49.848, 324.104],
  ["M9", 57.848, 312.104],
  ["M9", 57.848, 318.104],
  ["M9", 57.848, 324.104],
  ["M9", 97.848, 312.104],
  ["M9", 97.848, 318.104],
  ["M9", 97.848, 324.104],
  ["M9", 105.848, 312.104],
  ["M9", 105.848, 318.104],
  ["M9", 105.848, 324.104],
  ["M9", 153.848, 312.104],
  ["M9", 153.848, 318.104],
  ["M9", 153.848, 324.104],
  ["M9", 201.848, 312.104],
  ["M9", 201.848, 318.104],
  ["M9", 201.848, 324.104],
  ["M9", 209.848, 312.104],
  ["M9", 209.848, 318.104],
  ["M9", 209.848, 324.104],
  ["M9", 249.848, 312.104],
  ["M9", 249.848, 318.104],
  ["M9", 249.848, 324.104],
  ["M9", 257.848, 312.104],
  ["M9", 257.848, 318.104],
  ["M9", 257.848, 324.104],
  ["M9", 297.848, 312.104],
  ["M9", 297.848, 318.104],
  ["M9", 297.848, 324.104],
  ["M9", 305.848, 312.104],
  ["M9", 305.848, 318.104],
  ["M9", 305.848, 324.104]
]
sources.VSS = [
  ["M9", 53.848, 37.104],
  ["M9", 53.848, 43.104],
  ["M9", 53.848, 49.104],
  ["M9", 101.848, 37.104],
  ["M9", 101.848, 43.104],
  ["M9", 101.848, 49.104],
  ["M9", 109.848, 37.104],
  ["M9", 109.848, 43.104],
  ["M9", 109.848, 49.104],
  ["M9", 149.848, 37.104],
  ["M9", 149.848, 43.104],
  ["M9", 149.848, 49.104],
  ["M9", 157.848, 37.104],
  ["M9", 157.848, 43.104],
  ["M9", 157.848, 49.104],
  ["M9", 197.848, 37.104],
  ["M9", 197.848, 43.104],
  ["M9", 197.848, 49.104],
  ["M9", 205.848, 37.104],
  ["M9", 205.848, 43.104],
  ["M9", 205.848, 49.104],
  ["M9", 253.848, 37.104],
  ["M9", 253.848, 43.104],
  ["M9", 253.848, 49.104],
  ["M9", 301.848, 37.104],
  ["M9", 301.848, 43.104],
  ["M9", 301.848, 49.104],
  ["M9", 309.848, 37.104],
  ["M9", 309.848, 43.104],
  ["M9", 309.848, 49.104],
  ["M9", 53.848, 87.104],
  ["M9", 53.848, 93.104],
  ["M9", 53.848, 99.104],
  ["M9", 101.848, 87.104],
  ["M9", 101.848, 93.104],
  ["M9", 101.848, 99.104],
  ["M9", 109.848, 87.104],
  ["M9", 109.848, 93.104],
  ["M9", 109.848, 99.104],
  ["M9", 149.848, 87.104],
  ["M9", 149.848, 93.104],
  ["M9", 149.848, 99.104],
  ["M9", 157.848, 87.104],
  ["M9", 157.848, 93.104],
  ["M9", 157.848, 99.104],
  ["M9", 197.848, 87.104],
  ["M9", 197.848, 93.104],
  ["M9", 197.848, 99.104],
  ["M9", 205.848, 87.104],
  ["M9", 205.848, 93.104],
  ["M9", 205.848, 99.104],
  ["M9", 253.848, 87.104],
  ["M9", 253.848, 93.104],
  ["M9", 253.848, 99.104],
  ["M9", 301.848, 87.104],
  ["M9", 301.848, 93.104],
  ["M9", 301.848, 99.104],
  ["M9", 309.848, 87.104],
  ["M9", 309.848, 93.104],
  ["M9", 309.848, 99.104],
  ["M9", 53.848, 137.104],
  ["M9", 53.848, 143.104],
  ["M9", 53.848, 149.104],
  ["M9", 101.848, 137.104],
  ["M9", 101.848, 143.104],
  ["M9", 101.848, 149.104],
  ["M9", 109.848, 137.104],
  ["M9", 109.848, 143.104],
  ["M9", 109.848, 149.104],
  ["M9", 149.848, 137.104],
  ["M9", 149.848, 143.104],
  ["M9", 149.848, 149.104],
  ["M9", 157.848, 137.104],
  ["M9", 157.848, 143.104],
  ["M9", 157.848, 149.104],
  ["M9", 197.848, 137.104],
  ["M9", 197.848, 143.104],
  ["M9", 197.848, 149.104],
  ["M9", 205.848, 137.104],
  ["M9", 205.848, 143.104],
  ["M9", 205.848, 149.104],
  ["M9", 253.848, 137.104],
  ["M9", 253.848, 143.104],
  ["M9", 253.848, 149.104],
  ["M9", 301.848, 137.104],
  ["M9", 301.848, 143.104],
  ["M9", 301.848, 149.104],
  ["M9", 309.848, 137.104],
  ["M9", 309.848, 143.104],
  ["M9", 309.848, 149.104],
  ["M9", 53.848, 187.104],
  ["M9", 53.848, 193.104],
  ["M9", 53.848, 199.104],
  ["M9", 101.848, 187.104],
  ["M9", 101.848, 193.104],
  ["M9", 101.848, 199.104],
  ["M9", 109.848, 187.104],
  ["M9", 109.848, 193.104],
  ["M9", 109.848, 199.104],
  ["M9", 149.848, 187.104],
  ["M9", 149.848, 193.104],
  ["M9", 149.848, 199.104],
  ["M9", 157.848, 187.104],
  ["M9", 157.848, 193.104],
  ["M9", 157.848, 199.104],
  ["M9", 197.848, 187.104],
  ["M9", 197.848, 193.104],
  ["M9", 197.848, 199.104],
  ["M9", 205.848, 187.104],
  ["M9", 205.848, 193.104],
  ["M9", 205.848, 199.104],
  ["M9", 253.848, 187.104],
  ["M9", 253.848, 193.104],
  ["M9", 253.848, 199.104],
  ["M9", 301.848, 187.104],
  ["M9", 301.848, 193.104],
  ["M9", 301.848, 199.104],
  ["M9", 309.848, 187.104],
  ["M9", 309.848, 193.104],
  ["M9", 309.848, 199.104],
  ["M9", 53.848, 237.104],
  ["M9", 53.848, 243.104],
  ["M9", 53.848, 249.104],
  ["M9", 101.848, 237.104],
  ["M9", 101.848, 243.104],
  ["M9", 101.848, 249.104],
  ["M9", 109.848, 237.104],
  ["M9", 109.848, 243.104],
  ["M9", 109.848, 249.104],
  ["M9", 149.848, 237.104],
  ["M9", 149.848, 243.104],
  ["M9", 149.848, 249.104],
  ["M9", 157.848, 237.104],
  ["M9", 157.848, 243.104],
  ["M9", 157.848, 249.104],
  ["M9", 197.848, 237.104],
  ["M9", 197.848, 243.104],
  ["M9", 197.848, 249.104],
  ["M9", 205.848, 237.104],
  ["M9", 205.848, 243.104],
  ["M9", 205.848, 249.104],
  ["M9", 253.848, 237.104],
  ["M9", 253.848, 243.104],
  ["M9", 253.848, 249.104],
  ["M9", 301.848, 237.104],
  ["M9", 301.848, 243.104],
  ["M9", 301.848, 249.104],
  ["M9", 309.848, 237.104],
  ["M9", 309.848, 243.104],
  ["M9", 309.848, 249.104],
  ["M9", 53.848, 287.104],
  ["M9", 53.848, 293.104],
  ["M9", 53.848, 299.104],
  ["M9", 101.848, 287.104],
  ["M9", 101.848, 293.104],
  ["M9", 101.848, 299.104],
  ["M9", 109.848, 287.104],
  ["M9", 109.848, 293.104],
  ["M9", 109.848, 299.104],
  ["M9", 149.848, 287.104],
  ["M9", 149.848, 293.104],
  ["M9", 149.848, 299.104],
  ["M9", 157.848, 287.104],
  ["M9", 157.848, 293.104],
  ["M9", 157.848, 299.104],
  ["M9", 197.848, 287.104],
  ["M9", 197.848, 293.104],
  ["M9", 197.848, 299.104],
  ["M9", 205.848, 287.104],
  ["M9", 205.848, 293.104],
  ["M9", 205.848, 299.104],
  ["M9", 253.848, 287.104],
  ["M9", 253.848, 293.104],
  ["M9", 253.848, 299.104],
  ["M9", 301.848, 287.104],
  ["M9", 301.848, 293.104],
  ["M9", 301.848, 299.104],
  ["M9", 309.848, 287.104],
  ["M9", 309.848, 293.104],
  ["M9", 309.848, 299.104],
  ["M9", 53.848, 337.104],
  ["M9", 53.848, 343.104],
  ["M9", 53.848, 349.104],
  ["M9", 101.848, 337.104],
  ["M9", 101.848, 343.104],
  ["M9", 101.848, 349.104],
  ["M9", 109.848, 337.104],
  ["M9", 109.848, 343.104],
  ["M9", 109.848, 349.104],
  ["M9", 149.848, 337.104],
  ["M9", 149.848, 343.104],
  ["M9", 149.848, 349.104],
  ["M9", 157.848, 337.104],
  ["M9", 157.848, 343.104],
  ["M9", 157.848, 349.104],
  ["M9", 197.848, 337.104],
  ["M9", 197.848, 343.104],
  ["M9", 197.848, 349.104],
  ["M9", 205.848, 337.104],
  ["M9", 205.848, 343.104],
  ["M9", 205.848, 349.104],
  ["M9", 253.848, 337.104],
  ["M9", 253.848, 343.104],
  ["M9", 253.848, 349.104],
  ["M9", 301.848, 337.104],
  ["M9", 301.848, 343.104],
  ["M9", 301.848, 349.104],
  ["M9", 309.848, 337.104],
  ["M9", 309.848, 343.104],
  ["M9", 309.848, 349.104]
]
