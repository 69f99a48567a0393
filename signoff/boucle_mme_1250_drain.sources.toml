# Bump feed points on the M9 straps, written by flow/boucle_mme/pdn.tcl
[power]
sources.VDD = [
  ["M9", 50.388, 12.104],
  ["M9", 50.388, 18.104],
  ["M9", 50.388, 24.104],
  ["M9", 58.388, 12.104],
  ["M9", 58.388, 18.104],
  ["M9", 58.388, 24.104],
  ["M9", 98.388, 12.104],
  ["M9", 98.388, 18.104],
  ["M9", 98.388, 24.104],
  ["M9", 106.388, 12.104],
  ["M9", 106.388, 18.104],
  ["M9", 106.388, 24.104],
  ["M9", 154.388, 12.104],
  ["M9", 154.388, 18.104],
  ["M9", 154.388, 24.104],
  ["M9", 202.388, 12.104],
  ["M9", 202.388, 18.104],
  ["M9", 202.388, 24.104],
  ["M9", 210.388, 12.104],
  ["M9", 210.388, 18.104],
  ["M9", 210.388, 24.104],
  ["M9", 250.388, 12.104],
  ["M9", 250.388, 18.104],
  ["M9", 250.388, 24.104],
  ["M9", 258.388, 12.104],
  ["M9", 258.388, 18.104],
  ["M9", 258.388, 24.104],
  ["M9", 298.388, 12.104],
  ["M9", 298.388, 18.104],
  ["M9", 298.388, 24.104],
  ["M9", 306.388, 12.104],
  ["M9", 306.388, 18.104],
  ["M9", 306.388, 24.104],
  ["M9", 50.388, 62.104],
  ["M9", 50.388, 68.104],
  ["M9", 50.388, 74.104],
  ["M9", 58.388, 62.104],
  ["M9", 58.388, 68.104],
  ["M9", 58.388, 74.104],
  ["M9", 98.388, 62.104],
  ["M9", 98.388, 68.104],
  ["M9", 98.388, 74.104],
  ["M9", 106.388, 62.104],
  ["M9", 106.388, 68.104],
  ["M9", 106.388, 74.104],
  ["M9", 154.388, 62.104],
  ["M9", 154.388, 68.104],
  ["M9", 154.388, 74.104],
  ["M9", 202.388, 62.104],
  ["M9", 202.388, 68.104],
  ["M9", 202.388, 74.104],
  ["M9", 210.388, 62.104],
  ["M9", 210.388, 68.104],
  ["M9", 210.388, 74.104],
  ["M9", 250.388, 62.104],
  ["M9", 250.388, 68.104],
  ["M9", 250.388, 74.104],
  ["M9", 258.388, 62.104],
  ["M9", 258.388, 68.104],
  ["M9", 258.388, 74.104],
  ["M9", 298.388, 62.104],
  ["M9", 298.388, 68.104],
  ["M9", 298.388, 74.104],
  ["M9", 306.388, 62.104],
  ["M9", 306.388, 68.104],
  ["M9", 306.388, 74.104],
  ["M9", 50.388, 112.104],
  ["M9", 50.388, 118.104],
  ["M9", 50.388, 124.104],
  ["M9", 58.388, 112.104],
  ["M9", 58.388, 118.104],
  ["M9", 58.388, 124.104],
  ["M9", 98.388, 112.104],
  ["M9", 98.388, 118.104],
  ["M9", 98.388, 124.104],
  ["M9", 106.388, 112.104],
  ["M9", 106.388, 118.104],
  ["M9", 106.388, 124.104],
  ["M9", 154.388, 112.104],
  ["M9", 154.388, 118.104],
  ["M9", 154.388, 124.104],
  ["M9", 202.388, 112.104],
  ["M9", 202.388, 118.104],
  ["M9", 202.388, 124.104],
  ["M9", 210.388, 112.104],
  ["M9", 210.388, 118.104],
  ["M9", 210.388, 124.104],
  ["M9", 250.388, 112.104],
  ["M9", 250.388, 118.104],
  ["M9", 250.388, 124.104],
  ["M9", 258.388, 112.104],
  ["M9", 258.388, 118.104],
  ["M9", 258.388, 124.104],
  ["M9", 298.388, 112.104],
  ["M9", 298.388, 118.104],
  ["M9", 298.388, 124.104],
  ["M9", 306.388, 112.104],
  ["M9", 306.388, 118.104],
  ["M9", 306.388, 124.104],
  ["M9", 50.388, 162.104],
  ["M9", 50.388, 168.104],
  ["M9", 50.388, 174.104],
  ["M9", 58.388, 162.104],
  ["M9", 58.388, 168.104],
  ["M9", 58.388, 174.104],
  ["M9", 98.388, 162.104],
  ["M9", 98.388, 168.104],
  ["M9", 98.388, 174.104],
  ["M9", 106.388, 162.104],
  ["M9", 106.388, 168.104],
  ["M9", 106.388, 174.104],
  ["M9", 154.388, 162.104],
  ["M9", 154.388, 168.104],
  ["M9", 154.388, 174.104],
  ["M9", 202.388, 162.104],
  ["M9", 202.388, 168.104],
  ["M9", 202.388, 174.104],
  ["M9", 210.388, 162.104],
  ["M9", 210.388, 168.104],
  ["M9", 210.388, 174.104],
  ["M9", 250.388, 162.104],
  ["M9", 250.388, 168.104],
  ["M9", 250.388, 174.104],
  ["M9", 258.388, 162.104],
  ["M9", 258.388, 168.104],
  ["M9", 258.388, 174.104],
  ["M9", 298.388, 162.104],
  ["M9", 298.388, 168.104],
  ["M9", 298.388, 174.104],
  ["M9", 306.388, 162.104],
  ["M9", 306.388, 168.104],
  ["M9", 306.388, 174.104],
  ["M9", 50.388, 212.104],
  ["M9", 50.388, 218.104],
  ["M9", 50.388, 224.104],
  ["M9", 58.388, 212.104],
  ["M9", 58.388, 218.104],
  ["M9", 58.388, 224.104],
  ["M9", 98.388, 212.104],
  ["M9", 98.388, 218.104],
  ["M9", 98.388, 224.104],
  ["M9", 106.388, 212.104],
  ["M9", 106.388, 218.104],
  ["M9", 106.388, 224.104],
  ["M9", 154.388, 212.104],
  ["M9", 154.388, 218.104],
  ["M9", 154.388, 224.104],
  ["M9", 202.388, 212.104],
  ["M9", 202.388, 218.104],
  ["M9", 202.388, 224.104],
  ["M9", 210.388, 212.104],
  ["M9", 210.388, 218.104],
  ["M9", 210.388, 224.104],
  ["M9", 250.388, 212.104],
  ["M9", 250.388, 218.104],
  ["M9", 250.388, 224.104],
  ["M9", 258.388, 212.104],
  ["M9", 258.388, 218.104],
  ["M9", 258.388, 224.104],
  ["M9", 298.388, 212.104],
  ["M9", 298.388, 218.104],
  ["M9", 298.388, 224.104],
  ["M9", 306.388, 212.104],
  ["M9", 306.388, 218.104],
  ["M9", 306.388, 224.104],
  ["M9", 50.388, 262.104],
  ["M9", 50.388, 268.104],
  ["M9", 50.388, 274.104],
  ["M9", 58.388, 262.104],
  ["M9", 58.388, 268.104],
  ["M9", 58.388, 274.104],
  ["M9", 98.388, 262.104],
  ["M9", 98.388, 268.104],
  ["M9", 98.388, 274.104],
  ["M9", 106.388, 262.104],
  ["M9", 106.388, 268.104],
  ["M9", 106.388, 274.104],
  ["M9", 154.388, 262.104],
  ["M9", 154.388, 268.104],
  ["M9", 154.388, 274.104],
  ["M9", 202.388, 262.104],
  ["M9", 202.388, 268.104],
  ["M9", 202.388, 274.104],
  ["M9", 210.388, 262.104],
  ["M9", 210.388, 268.104],
  ["M9", 210.388, 274.104],
  ["M9", 250.388, 262.104],
  ["M9", 250.388, 268.104],
  ["M9", 250.388, 274.104],
  ["M9", 258.388, 262.104],
  ["M9", 258.388, 268.104],
  ["M9", 258.388, 274.104],
  ["M9", 298.388, 262.104],
  ["M9", 298.388, 268.104],
  ["M9", 298.388, 274.104],
  ["M9", 306.388, 262.104],
  ["M9", 306.388, 268.104],
  ["M9", 306.388, 274.104],
  ["M9", 50.388, 312.104],
  ["M9", 50.388, 318.104],
  ["M9", 50.388, 324.104],
  ["M9", 58.388, 312.104],
  ["M9", 58.388, 318.104],
  ["M9", 58.388, 324.104],
  ["M9", 98.388, 312.104],
  ["M9", 98.388, 318.104],
  ["M9", 98.388, 324.104],
  ["M9", 106.388, 312.104],
  ["M9", 106.388, 318.104],
  ["M9", 106.388, 324.104],
  ["M9", 154.388, 312.104],
  ["M9", 154.388, 318.104],
  ["M9", 154.388, 324.104],
  ["M9", 202.388, 312.104],
  ["M9", 202.388, 318.104],
  ["M9", 202.388, 324.104],
  ["M9", 210.388, 312.104],
  ["M9", 210.388, 318.104],
  ["M9", 210.388, 324.104],
  ["M9", 250.388, 312.104],
  ["M9", 250.388, 318.104],
  ["M9", 250.388, 324.104],
  ["M9", 258.388, 312.104],
  ["M9", 258.388, 318.104],
  ["M9", 258.388, 324.104],
  ["M9", 298.388, 312.104],
  ["M9", 298.388, 318.104],
  ["M9", 298.388, 324.104],
  ["M9", 306.388, 312.104],
  ["M9", 306.388, 318.104],
  ["M9", 306.388, 324.104],
  ["M9", 50.388, 362.104],
  ["M9", 50.388, 368.104],
  ["M9", 50.388, 374.104],
  ["M9", 58.388, 362.104],
  ["M9", 58.388, 368.104],
  ["M9", 58.388, 374.104],
  ["M9", 98.388, 362.104],
  ["M9", 98.388, 368.104],
  ["M9", 98.388, 374.104],
  ["M9", 106.388, 362.104],
  ["M9", 106.388, 368.104],
  ["M9", 106.388, 374.104],
  ["M9", 154.388, 362.104],
  ["M9", 154.388, 368.104],
  ["M9", 154.388, 374.104],
  ["M9", 202.388, 362.104],
  ["M9", 202.388, 368.104],
  ["M9", 202.388, 374.104],
  ["M9", 210.388, 362.104],
  ["M9", 210.388, 368.104],
  ["M9", 210.388, 374.104],
  ["M9", 250.388, 362.104],
  ["M9", 250.388, 368.104],
  ["M9", 250.388, 374.104],
  ["M9", 258.388, 362.104],
  ["M9", 258.388, 368.104],
  ["M9", 258.388, 374.104],
  ["M9", 298.388, 362.104],
  ["M9", 298.388, 368.104],
  ["M9", 298.388, 374.104],
  ["M9", 306.388, 362.104],
  ["M9", 306.388, 368.104],
  ["M9", 306.388, 374.104],
  ["M9", 50.388, 412.104],
  ["M9", 50.388, 418.104],
  ["M9", 50.388, 424.104],
  ["M9", 58.388, 412.104],
  ["M9", 58.388, 418.104],
  ["M9", 58.388, 424.104],
  ["M9", 98.388, 412.104],
  ["M9", 98.388, 418.104],
  ["M9", 98.388, 424.104],
  ["M9", 106.388, 412.104],
  ["M9", 106.388, 418.104],
  ["M9", 106.388, 424.104],
  ["M9", 154.388, 412.104],
  ["M9", 154.388, 418.104],
  ["M9", 154.388, 424.104],
  ["M9", 202.388, 412.104],
  ["M9", 202.388, 418.104],
  ["M9", 202.388, 424.104],
  ["M9", 210.388, 412.104],
  ["M9", 210.388, 418.104],
  ["M9", 210.388, 424.104],
  ["M9", 250.388, 412.104],
  ["M9", 250.388, 418.104],
  ["M9", 250.388, 424.104],
  ["M9", 258.388, 412.104],
  ["M9", 258.388, 418.104],
  ["M9", 258.388, 424.104],
  ["M9", 298.388, 412.104],
  ["M9", 298.388, 418.104],
  ["M9", 298.388, 424.104],
  ["M9", 306.388, 412.104],
  ["M9", 306.388, 418.104],
  ["M9", 306.388, 424.104]
]
sources.VSS = [
  ["M9", 54.388, 37.104],
  ["M9", 54.388, 43.104],
  ["M9", 54.388, 49.104],
  ["M9", 102.388, 37.104],
  ["M9", 102.388, 43.104],
  ["M9", 102.388, 49.104],
  ["M9", 110.388, 37.104],
  ["M9", 110.388, 43.104],
  ["M9", 110.388, 49.104],
  ["M9", 150.388, 37.104],
  ["M9", 150.388, 43.104],
  ["M9", 150.388, 49.104],
  ["M9", 158.388, 37.104],
  ["M9", 158.388, 43.104],
  ["M9", 158.388, 49.104],
  ["M9", 198.388, 37.104],
  ["M9", 198.388, 43.104],
  ["M9", 198.388, 49.104],
  ["M9", 206.388, 37.104],
  ["M9", 206.388, 43.104],
  ["M9", 206.388, 49.104],
  ["M9", 254.388, 37.104],
  ["M9", 254.388, 43.104],
  ["M9", 254.388, 49.104],
  ["M9", 302.388, 37.104],
  ["M9", 302.388, 43.104],
  ["M9", 302.388, 49.104],
  ["M9", 310.388, 37.104],
  ["M9", 310.388, 43.104],
  ["M9", 310.388, 49.104],
  ["M9", 54.388, 87.104],
  ["M9", 54.388, 93.104],
  ["M9", 54.388, 99.104],
  ["M9", 102.388, 87.104],
  ["M9", 102.388, 93.104],
  ["M9", 102.388, 99.104],
  ["M9", 110.388, 87.104],
  ["M9", 110.388, 93.104],
  ["M9", 110.388, 99.104],
  ["M9", 150.388, 87.104],
  ["M9", 150.388, 93.104],
  ["M9", 150.388, 99.104],
  ["M9", 158.388, 87.104],
  ["M9", 158.388, 93.104],
  ["M9", 158.388, 99.104],
  ["M9", 198.388, 87.104],
  ["M9", 198.388, 93.104],
  ["M9", 198.388, 99.104],
  ["M9", 206.388, 87.104],
  ["M9", 206.388, 93.104],
  ["M9", 206.388, 99.104],
  ["M9", 254.388, 87.104],
  ["M9", 254.388, 93.104],
  ["M9", 254.388, 99.104],
  ["M9", 302.388, 87.104],
  ["M9", 302.388, 93.104],
  ["M9", 302.388, 99.104],
  ["M9", 310.388, 87.104],
  ["M9", 310.388, 93.104],
  ["M9", 310.388, 99.104],
  ["M9", 54.388, 137.104],
  ["M9", 54.388, 143.104],
  ["M9", 54.388, 149.104],
  ["M9", 102.388, 137.104],
  ["M9", 102.388, 143.104],
  ["M9", 102.388, 149.104],
  ["M9", 110.388, 137.104],
  ["M9", 110.388, 143.104],
  ["M9", 110.388, 149.104],
  ["M9", 150.388, 137.104],
  ["M9", 150.388, 143.104],
  ["M9", 150.388, 149.104],
  ["M9", 158.388, 137.104],
  ["M9", 158.388, 143.104],
  ["M9", 158.388, 149.104],
  ["M9", 198.388, 137.104],
  ["M9", 198.388, 143.104],
  ["M9", 198.388, 149.104],
  ["M9", 206.388, 137.104],
  ["M9", 206.388, 143.104],
  ["M9", 206.388, 149.104],
  ["M9", 254.388, 137.104],
  ["M9", 254.388, 143.104],
  ["M9", 254.388, 149.104],
  ["M9", 302.388, 137.104],
  ["M9", 302.388, 143.104],
  ["M9", 302.388, 149.104],
  ["M9", 310.388, 137.104],
  ["M9", 310.388, 143.104],
  ["M9", 310.388, 149.104],
  ["M9", 54.388, 187.104],
  ["M9", 54.388, 193.104],
  ["M9", 54.388, 199.104],
  ["M9", 102.388, 187.104],
  ["M9", 102.388, 193.104],
  ["M9", 102.388, 199.104],
  ["M9", 110.388, 187.104],
  ["M9", 110.388, 193.104],
  ["M9", 110.388, 199.104],
  ["M9", 150.388, 187.104],
  ["M9", 150.388, 193.104],
  ["M9", 150.388, 199.104],
  ["M9", 158.388, 187.104],
  ["M9", 158.388, 193.104],
  ["M9", 158.388, 199.104],
  ["M9", 198.388, 187.104],
  ["M9", 198.388, 193.104],
  ["M9", 198.388, 199.104],
  ["M9", 206.388, 187.104],
  ["M9", 206.388, 193.104],
  ["M9", 206.388, 199.104],
  ["M9", 254.388, 187.104],
  ["M9", 254.388, 193.104],
  ["M9", 254.388, 199.104],
  ["M9", 302.388, 187.104],
  ["M9", 302.388, 193.104],
  ["M9", 302.388, 199.104],
  ["M9", 310.388, 187.104],
  ["M9", 310.388, 193.104],
  ["M9", 310.388, 199.104],
  ["M9", 54.388, 237.104],
  ["M9", 54.388, 243.104],
  ["M9", 54.388, 249.104],
  ["M9", 102.388, 237.104],
  ["M9", 102.388, 243.104],
  ["M9", 102.388, 249.104],
  ["M9", 110.388, 237.104],
  ["M9", 110.388, 243.104],
  ["M9", 110.388, 249.104],
  ["M9", 150.388, 237.104],
  ["M9", 150.388, 243.104],
  ["M9", 150.388, 249.104],
  ["M9", 158.388, 237.104],
  ["M9", 158.388, 243.104],
  ["M9", 158.388, 249.104],
  ["M9", 198.388, 237.104],
  ["M9", 198.388, 243.104],
  ["M9", 198.388, 249.104],
  ["M9", 206.388, 237.104],
  ["M9", 206.388, 243.104],
  ["M9", 206.388, 249.104],
  ["M9", 254.388, 237.104],
  ["M9", 254.388, 243.104],
  ["M9", 254.388, 249.104],
  ["M9", 302.388, 237.104],
  ["M9", 302.388, 243.104],
  ["M9", 302.388, 249.104],
  ["M9", 310.388, 237.104],
  ["M9", 310.388, 243.104],
  ["M9", 310.388, 249.104],
  ["M9", 54.388, 287.104],
  ["M9", 54.388, 293.104],
  ["M9", 54.388, 299.104],
  ["M9", 102.388, 287.104],
  ["M9", 102.388, 293.104],
  ["M9", 102.388, 299.104],
  ["M9", 110.388, 287.104],
  ["M9", 110.388, 293.104],
  ["M9", 110.388, 299.104],
  ["M9", 150.388, 287.104],
  ["M9", 150.388, 293.104],
  ["M9", 150.388, 299.104],
  ["M9", 158.388, 287.104],
  ["M9", 158.388, 293.104],
  ["M9", 158.388, 299.104],
  ["M9", 198.388, 287.104],
  ["M9", 198.388, 293.104],
  ["M9", 198.388, 299.104],
  ["M9", 206.388, 287.104],
  ["M9", 206.388, 293.104],
  ["M9", 206.388, 299.104],
  ["M9", 254.388, 287.104],
  ["M9", 254.388, 293.104],
  ["M9", 254.388, 299.104],
  ["M9", 302.388, 287.104],
  ["M9", 302.388, 293.104],
  ["M9", 302.388, 299.104],
  ["M9", 310.388, 287.104],
  ["M9", 310.388, 293.104],
  ["M9", 310.388, 299.104],
  ["M9", 54.388, 337.104],
  ["M9", 54.388, 343.104],
  ["M9", 54.388, 349.104],
  ["M9", 102.388, 337.104],
  ["M9", 102.388, 343.104],
  ["M9", 102.388, 349.104],
  ["M9", 110.388, 337.104],
  ["M9", 110.388, 343.104],
  ["M9", 110.388, 349.104],
  ["M9", 150.388, 337.104],
  ["M9", 150.388, 343.104],
  ["M9", 150.388, 349.104],
  ["M9", 158.388, 337.104],
  ["M9", 158.388, 343.104],
  ["M9", 158.388, 349.104],
  ["M9", 198.388, 337.104],
  ["M9", 198.388, 343.104],
  ["M9", 198.388, 349.104],
  ["M9", 206.388, 337.104],
  ["M9", 206.388, 343.104],
  ["M9", 206.388, 349.104],
  ["M9", 254.388, 337.104],
  ["M9", 254.388, 343.104],
  ["M9", 254.388, 349.104],
  ["M9", 302.388, 337.104],
  ["M9", 302.388, 343.104],
  ["M9", 302.388, 349.104],
  ["M9", 310.388, 337.104],
  ["M9", 310.388, 343.104],
  ["M9", 310.388, 349.104],
  ["M9", 54.388, 387.104],
  ["M9", 54.388, 393.104],
  ["M9", 54.388, 399.104],
  ["M9", 102.388, 387.104],
  ["M9", 102.388, 393.104],
  ["M9", 102.388, 399.104],
  ["M9", 110.388, 387.104],
  ["M9", 110.388, 393.104],
  ["M9", 110.388, 399.104],
  ["M9", 150.388, 387.104],
  ["M9", 150.388, 393.104],
  ["M9", 150.388, 399.104],
  ["M9", 158.388, 387.104],
  ["M9", 158.388, 393.104],
  ["M9", 158.388, 399.104],
  ["M9", 198.388, 387.104],
  ["M9", 198.388, 393.104],
  ["M9", 198.388, 399.104],
  ["M9", 206.388, 387.104],
  ["M9", 206.388, 393.104],
  ["M9", 206.388, 399.104],
  ["M9", 254.388, 387.104],
  ["M9", 254.388, 393.104],
  ["M9", 254.388, 399.104],
  ["M9", 302.388, 387.104],
  ["M9", 302.388, 393.104],
  ["M9", 302.388, 399.104],
  ["M9", 310.388, 387.104],
  ["M9", 310.388, 393.104],
  ["M9", 310.388, 399.104]
]
