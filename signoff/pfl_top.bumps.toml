# Bump feed points of the supply mesh on M9, from the power grid stage of the flow
[power]
sources.VDD = [
  ["M9", 431.080, 11.080],
  ["M9", 431.080, 15.080],
  ["M9", 431.080, 19.080],
  ["M9", 431.080, 23.080],
  ["M9", 431.080, 27.080],
  ["M9", 431.080, 51.080],
  ["M9", 431.080, 55.080],
  ["M9", 431.080, 59.080],
  ["M9", 431.080, 63.080],
  ["M9", 431.080, 67.080],
  ["M9", 431.080, 91.080],
  ["M9", 431.080, 95.080],
  ["M9", 431.080, 99.080],
  ["M9", 431.080, 103.080],
  ["M9", 431.080, 107.080],
  ["M9", 431.080, 131.080],
  ["M9", 431.080, 135.080],
  ["M9", 431.080, 139.080],
  ["M9", 431.080, 143.080],
  ["M9", 431.080, 147.080],
  ["M9", 431.080, 171.080],
  ["M9", 431.080, 175.080],
  ["M9", 431.080, 179.080],
  ["M9", 431.080, 183.080],
  ["M9", 431.080, 187.080],
  ["M9", 391.080, 11.080],
  ["M9", 391.080, 15.080],
  ["M9", 391.080, 19.080],
  ["M9", 391.080, 23.080],
  ["M9", 391.080, 27.080],
  ["M9", 391.080, 51.080],
  ["M9", 391.080, 55.080],
  ["M9", 391.080, 59.080],
  ["M9", 391.080, 63.080],
  ["M9", 391.080, 67.080],
  ["M9", 391.080, 91.080],
  ["M9", 391.080, 95.080],
  ["M9", 391.080, 99.080],
  ["M9", 391.080, 103.080],
  ["M9", 391.080, 107.080],
  ["M9", 391.080, 131.080],
  ["M9", 391.080, 135.080],
  ["M9", 391.080, 139.080],
  ["M9", 391.080, 143.080],
  ["M9", 391.080, 147.080],
  ["M9", 391.080, 171.080],
  ["M9", 391.080, 175.080],
  ["M9", 391.080, 179.080],
  ["M9", 391.080, 183.080],
  ["M9", 391.080, 187.080],
  ["M9", 351.080, 11.080],
  ["M9", 351.080, 15.080],
  ["M9", 351.080, 19.080],
  ["M9", 351.080, 23.080],
  ["M9", 351.080, 27.080],
  ["M9", 351.080, 51.080],
  ["M9", 351.080, 55.080],
  ["M9", 351.080, 59.080],
  ["M9", 351.080, 63.080],
  ["M9", 351.080, 67.080],
  ["M9", 351.080, 91.080],
  ["M9", 351.080, 95.080],
  ["M9", 351.080, 99.080],
  ["M9", 351.080, 103.080],
  ["M9", 351.080, 107.080],
  ["M9", 351.080, 131.080],
  ["M9", 351.080, 135.080],
  ["M9", 351.080, 139.080],
  ["M9", 351.080, 143.080],
  ["M9", 351.080, 147.080],
  ["M9", 351.080, 171.080],
  ["M9", 351.080, 175.080],
  ["M9", 351.080, 179.080],
  ["M9", 351.080, 183.080],
  ["M9", 351.080, 187.080],
  ["M9", 311.080, 11.080],
  ["M9", 311.080, 15.080],
  ["M9", 311.080, 19.080],
  ["M9", 311.080, 23.080],
  ["M9", 311.080, 27.080],
  ["M9", 311.080, 51.080],
  ["M9", 311.080, 55.080],
  ["M9", 311.080, 59.080],
  ["M9", 311.080, 63.080],
  ["M9", 311.080, 67.080],
  ["M9", 311.080, 91.080],
  ["M9", 311.080, 95.080],
  ["M9", 311.080, 99.080],
  ["M9", 311.080, 103.080],
  ["M9", 311.080, 107.080],
  ["M9", 311.080, 131.080],
  ["M9", 311.080, 135.080],
  ["M9", 311.080, 139.080],
  ["M9", 311.080, 143.080],
  ["M9", 311.080, 147.080],
  ["M9", 311.080, 171.080],
  ["M9", 311.080, 175.080],
  ["M9", 311.080, 179.080],
  ["M9", 311.080, 183.080],
  ["M9", 311.080, 187.080],
  ["M9", 271.080, 11.080],
  ["M9", 271.080, 15.080],
  ["M9", 271.080, 19.080],
  ["M9", 271.080, 23.080],
  ["M9", 271.080, 27.080],
  ["M9", 271.080, 51.080],
  ["M9", 271.080, 55.080],
  ["M9", 271.080, 59.080],
  ["M9", 271.080, 63.080],
  ["M9", 271.080, 67.080],
  ["M9", 271.080, 91.080],
  ["M9", 271.080, 95.080],
  ["M9", 271.080, 99.080],
  ["M9", 271.080, 103.080],
  ["M9", 271.080, 107.080],
  ["M9", 271.080, 131.080],
  ["M9", 271.080, 135.080],
  ["M9", 271.080, 139.080],
  ["M9", 271.080, 143.080],
  ["M9", 271.080, 147.080],
  ["M9", 271.080, 171.080],
  ["M9", 271.080, 175.080],
  ["M9", 271.080, 179.080],
  ["M9", 271.080, 183.080],
  ["M9", 271.080, 187.080],
  ["M9", 231.080, 11.080],
  ["M9", 231.080, 15.080],
  ["M9", 231.080, 19.080],
  ["M9", 231.080, 23.080],
  ["M9", 231.080, 27.080],
  ["M9", 231.080, 51.080],
  ["M9", 231.080, 55.080],
  ["M9", 231.080, 59.080],
  ["M9", 231.080, 63.080],
  ["M9", 231.080, 67.080],
  ["M9", 231.080, 91.080],
  ["M9", 231.080, 95.080],
  ["M9", 231.080, 99.080],
  ["M9", 231.080, 103.080],
  ["M9", 231.080, 107.080],
  ["M9", 231.080, 131.080],
  ["M9", 231.080, 135.080],
  ["M9", 231.080, 139.080],
  ["M9", 231.080, 143.080],
  ["M9", 231.080, 147.080],
  ["M9", 231.080, 171.080],
  ["M9", 231.080, 175.080],
  ["M9", 231.080, 179.080],
  ["M9", 231.080, 183.080],
  ["M9", 231.080, 187.080],
  ["M9", 191.080, 11.080],
  ["M9", 191.080, 15.080],
  ["M9", 191.080, 19.080],
  ["M9", 191.080, 23.080],
  ["M9", 191.080, 27.080],
  ["M9", 191.080, 51.080],
  ["M9", 191.080, 55.080],
  ["M9", 191.080, 59.080],
  ["M9", 191.080, 63.080],
  ["M9", 191.080, 67.080],
  ["M9", 191.080, 91.080],
  ["M9", 191.080, 95.080],
  ["M9", 191.080, 99.080],
  ["M9", 191.080, 103.080],
  ["M9", 191.080, 107.080],
  ["M9", 191.080, 131.080],
  ["M9", 191.080, 135.080],
  ["M9", 191.080, 139.080],
  ["M9", 191.080, 143.080],
  ["M9", 191.080, 147.080],
  ["M9", 191.080, 171.080],
  ["M9", 191.080, 175.080],
  ["M9", 191.080, 179.080],
  ["M9", 191.080, 183.080],
  ["M9", 191.080, 187.080],
  ["M9", 151.080, 11.080],
  ["M9", 151.080, 15.080],
  ["M9", 151.080, 19.080],
  ["M9", 151.080, 23.080],
  ["M9", 151.080, 27.080],
  ["M9", 151.080, 51.080],
  ["M9", 151.080, 55.080],
  ["M9", 151.080, 59.080],
  ["M9", 151.080, 63.080],
  ["M9", 151.080, 67.080],
  ["M9", 151.080, 91.080],
  ["M9", 151.080, 95.080],
  ["M9", 151.080, 99.080],
  ["M9", 151.080, 103.080],
  ["M9", 151.080, 107.080],
  ["M9", 151.080, 131.080],
  ["M9", 151.080, 135.080],
  ["M9", 151.080, 139.080],
  ["M9", 151.080, 143.080],
  ["M9", 151.080, 147.080],
  ["M9", 151.080, 171.080],
  ["M9", 151.080, 175.080],
  ["M9", 151.080, 179.080],
  ["M9", 151.080, 183.080],
  ["M9", 151.080, 187.080],
  ["M9", 111.080, 11.080],
  ["M9", 111.080, 15.080],
  ["M9", 111.080, 19.080],
  ["M9", 111.080, 23.080],
  ["M9", 111.080, 27.080],
  ["M9", 111.080, 51.080],
  ["M9", 111.080, 55.080],
  ["M9", 111.080, 59.080],
  ["M9", 111.080, 63.080],
  ["M9", 111.080, 67.080],
  ["M9", 111.080, 91.080],
  ["M9", 111.080, 95.080],
  ["M9", 111.080, 99.080],
  ["M9", 111.080, 103.080],
  ["M9", 111.080, 107.080],
  ["M9", 111.080, 131.080],
  ["M9", 111.080, 135.080],
  ["M9", 111.080, 139.080],
  ["M9", 111.080, 143.080],
  ["M9", 111.080, 147.080],
  ["M9", 111.080, 171.080],
  ["M9", 111.080, 175.080],
  ["M9", 111.080, 179.080],
  ["M9", 111.080, 183.080],
  ["M9", 111.080, 187.080],
  ["M9", 71.080, 11.080],
  ["M9", 71.080, 15.080],
  ["M9", 71.080, 19.080],
  ["M9", 71.080, 23.080],
  ["M9", 71.080, 27.080],
  ["M9", 71.080, 51.080],
  ["M9", 71.080, 55.080],
  ["M9", 71.080, 59.080],
  ["M9", 71.080, 63.080],
  ["M9", 71.080, 67.080],
  ["M9", 71.080, 91.080],
  ["M9", 71.080, 95.080],
  ["M9", 71.080, 99.080],
  ["M9", 71.080, 103.080],
  ["M9", 71.080, 107.080],
  ["M9", 71.080, 131.080],
  ["M9", 71.080, 135.080],
  ["M9", 71.080, 139.080],
  ["M9", 71.080, 143.080],
  ["M9", 71.080, 147.080],
  ["M9", 71.080, 171.080],
  ["M9", 71.080, 175.080],
  ["M9", 71.080, 179.080],
  ["M9", 71.080, 183.080],
  ["M9", 71.080, 187.080],
  ["M9", 31.080, 11.080],
  ["M9", 31.080, 15.080],
  ["M9", 31.080, 19.080],
  ["M9", 31.080, 23.080],
  ["M9", 31.080, 27.080],
  ["M9", 31.080, 51.080],
  ["M9", 31.080, 55.080],
  ["M9", 31.080, 59.080],
  ["M9", 31.080, 63.080],
  ["M9", 31.080, 67.080],
  ["M9", 31.080, 91.080],
  ["M9", 31.080, 95.080],
  ["M9", 31.080, 99.080],
  ["M9", 31.080, 103.080],
  ["M9", 31.080, 107.080],
  ["M9", 31.080, 131.080],
  ["M9", 31.080, 135.080],
  ["M9", 31.080, 139.080],
  ["M9", 31.080, 143.080],
  ["M9", 31.080, 147.080],
  ["M9", 31.080, 171.080],
  ["M9", 31.080, 175.080],
  ["M9", 31.080, 179.080],
  ["M9", 31.080, 183.080],
  ["M9", 31.080, 187.080]
]
sources.VSS = [
  ["M9", 411.080, 31.080],
  ["M9", 411.080, 35.080],
  ["M9", 411.080, 39.080],
  ["M9", 411.080, 43.080],
  ["M9", 411.080, 47.080],
  ["M9", 411.080, 71.080],
  ["M9", 411.080, 75.080],
  ["M9", 411.080, 79.080],
  ["M9", 411.080, 83.080],
  ["M9", 411.080, 87.080],
  ["M9", 411.080, 111.080],
  ["M9", 411.080, 115.080],
  ["M9", 411.080, 119.080],
  ["M9", 411.080, 123.080],
  ["M9", 411.080, 127.080],
  ["M9", 411.080, 151.080],
  ["M9", 411.080, 155.080],
  ["M9", 411.080, 159.080],
  ["M9", 411.080, 163.080],
  ["M9", 411.080, 167.080],
  ["M9", 411.080, 191.080],
  ["M9", 411.080, 195.080],
  ["M9", 411.080, 199.080],
  ["M9", 411.080, 203.080],
  ["M9", 411.080, 207.080],
  ["M9", 371.080, 31.080],
  ["M9", 371.080, 35.080],
  ["M9", 371.080, 39.080],
  ["M9", 371.080, 43.080],
  ["M9", 371.080, 47.080],
  ["M9", 371.080, 71.080],
  ["M9", 371.080, 75.080],
  ["M9", 371.080, 79.080],
  ["M9", 371.080, 83.080],
  ["M9", 371.080, 87.080],
  ["M9", 371.080, 111.080],
  ["M9", 371.080, 115.080],
  ["M9", 371.080, 119.080],
  ["M9", 371.080, 123.080],
  ["M9", 371.080, 127.080],
  ["M9", 371.080, 151.080],
  ["M9", 371.080, 155.080],
  ["M9", 371.080, 159.080],
  ["M9", 371.080, 163.080],
  ["M9", 371.080, 167.080],
  ["M9", 371.080, 191.080],
  ["M9", 371.080, 195.080],
  ["M9", 371.080, 199.080],
  ["M9", 371.080, 203.080],
  ["M9", 371.080, 207.080],
  ["M9", 331.080, 31.080],
  ["M9", 331.080, 35.080],
  ["M9", 331.080, 39.080],
  ["M9", 331.080, 43.080],
  ["M9", 331.080, 47.080],
  ["M9", 331.080, 71.080],
  ["M9", 331.080, 75.080],
  ["M9", 331.080, 79.080],
  ["M9", 331.080, 83.080],
  ["M9", 331.080, 87.080],
  ["M9", 331.080, 111.080],
  ["M9", 331.080, 115.080],
  ["M9", 331.080, 119.080],
  ["M9", 331.080, 123.080],
  ["M9", 331.080, 127.080],
  ["M9", 331.080, 151.080],
  ["M9", 331.080, 155.080],
  ["M9", 331.080, 159.080],
  ["M9", 331.080, 163.080],
  ["M9", 331.080, 167.080],
  ["M9", 331.080, 191.080],
  ["M9", 331.080, 195.080],
  ["M9", 331.080, 199.080],
  ["M9", 331.080, 203.080],
  ["M9", 331.080, 207.080],
  ["M9", 291.080, 31.080],
  ["M9", 291.080, 35.080],
  ["M9", 291.080, 39.080],
  ["M9", 291.080, 43.080],
  ["M9", 291.080, 47.080],
  ["M9", 291.080, 71.080],
  ["M9", 291.080, 75.080],
  ["M9", 291.080, 79.080],
  ["M9", 291.080, 83.080],
  ["M9", 291.080, 87.080],
  ["M9", 291.080, 111.080],
  ["M9", 291.080, 115.080],
  ["M9", 291.080, 119.080],
  ["M9", 291.080, 123.080],
  ["M9", 291.080, 127.080],
  ["M9", 291.080, 151.080],
  ["M9", 291.080, 155.080],
  ["M9", 291.080, 159.080],
  ["M9", 291.080, 163.080],
  ["M9", 291.080, 167.080],
  ["M9", 291.080, 191.080],
  ["M9", 291.080, 195.080],
  ["M9", 291.080, 199.080],
  ["M9", 291.080, 203.080],
  ["M9", 291.080, 207.080],
  ["M9", 251.080, 31.080],
  ["M9", 251.080, 35.080],
  ["M9", 251.080, 39.080],
  ["M9", 251.080, 43.080],
  ["M9", 251.080, 47.080],
  ["M9", 251.080, 71.080],
  ["M9", 251.080, 75.080],
  ["M9", 251.080, 79.080],
  ["M9", 251.080, 83.080],
  ["M9", 251.080, 87.080],
  ["M9", 251.080, 111.080],
  ["M9", 251.080, 115.080],
  ["M9", 251.080, 119.080],
  ["M9", 251.080, 123.080],
  ["M9", 251.080, 127.080],
  ["M9", 251.080, 151.080],
  ["M9", 251.080, 155.080],
  ["M9", 251.080, 159.080],
  ["M9", 251.080, 163.080],
  ["M9", 251.080, 167.080],
  ["M9", 251.080, 191.080],
  ["M9", 251.080, 195.080],
  ["M9", 251.080, 199.080],
  ["M9", 251.080, 203.080],
  ["M9", 251.080, 207.080],
  ["M9", 211.080, 31.080],
  ["M9", 211.080, 35.080],
  ["M9", 211.080, 39.080],
  ["M9", 211.080, 43.080],
  ["M9", 211.080, 47.080],
  ["M9", 211.080, 71.080],
  ["M9", 211.080, 75.080],
  ["M9", 211.080, 79.080],
  ["M9", 211.080, 83.080],
  ["M9", 211.080, 87.080],
  ["M9", 211.080, 111.080],
  ["M9", 211.080, 115.080],
  ["M9", 211.080, 119.080],
  ["M9", 211.080, 123.080],
  ["M9", 211.080, 127.080],
  ["M9", 211.080, 151.080],
  ["M9", 211.080, 155.080],
  ["M9", 211.080, 159.080],
  ["M9", 211.080, 163.080],
  ["M9", 211.080, 167.080],
  ["M9", 211.080, 191.080],
  ["M9", 211.080, 195.080],
  ["M9", 211.080, 199.080],
  ["M9", 211.080, 203.080],
  ["M9", 211.080, 207.080],
  ["M9", 171.080, 31.080],
  ["M9", 171.080, 35.080],
  ["M9", 171.080, 39.080],
  ["M9", 171.080, 43.080],
  ["M9", 171.080, 47.080],
  ["M9", 171.080, 71.080],
  ["M9", 171.080, 75.080],
  ["M9", 171.080, 79.080],
  ["M9", 171.080, 83.080],
  ["M9", 171.080, 87.080],
  ["M9", 171.080, 111.080],
  ["M9", 171.080, 115.080],
  ["M9", 171.080, 119.080],
  ["M9", 171.080, 123.080],
  ["M9", 171.080, 127.080],
  ["M9", 171.080, 151.080],
  ["M9", 171.080, 155.080],
  ["M9", 171.080, 159.080],
  ["M9", 171.080, 163.080],
  ["M9", 171.080, 167.080],
  ["M9", 171.080, 191.080],
  ["M9", 171.080, 195.080],
  ["M9", 171.080, 199.080],
  ["M9", 171.080, 203.080],
  ["M9", 171.080, 207.080],
  ["M9", 131.080, 31.080],
  ["M9", 131.080, 35.080],
  ["M9", 131.080, 39.080],
  ["M9", 131.080, 43.080],
  ["M9", 131.080, 47.080],
  ["M9", 131.080, 71.080],
  ["M9", 131.080, 75.080],
  ["M9", 131.080, 79.080],
  ["M9", 131.080, 83.080],
  ["M9", 131.080, 87.080],
  ["M9", 131.080, 111.080],
  ["M9", 131.080, 115.080],
  ["M9", 131.080, 119.080],
  ["M9", 131.080, 123.080],
  ["M9", 131.080, 127.080],
  ["M9", 131.080, 151.080],
  ["M9", 131.080, 155.080],
  ["M9", 131.080, 159.080],
  ["M9", 131.080, 163.080],
  ["M9", 131.080, 167.080],
  ["M9", 131.080, 191.080],
  ["M9", 131.080, 195.080],
  ["M9", 131.080, 199.080],
  ["M9", 131.080, 203.080],
  ["M9", 131.080, 207.080],
  ["M9", 91.080, 31.080],
  ["M9", 91.080, 35.080],
  ["M9", 91.080, 39.080],
  ["M9", 91.080, 43.080],
  ["M9", 91.080, 47.080],
  ["M9", 91.080, 71.080],
  ["M9", 91.080, 75.080],
  ["M9", 91.080, 79.080],
  ["M9", 91.080, 83.080],
  ["M9", 91.080, 87.080],
  ["M9", 91.080, 111.080],
  ["M9", 91.080, 115.080],
  ["M9", 91.080, 119.080],
  ["M9", 91.080, 123.080],
  ["M9", 91.080, 127.080],
  ["M9", 91.080, 151.080],
  ["M9", 91.080, 155.080],
  ["M9", 91.080, 159.080],
  ["M9", 91.080, 163.080],
  ["M9", 91.080, 167.080],
  ["M9", 91.080, 191.080],
  ["M9", 91.080, 195.080],
  ["M9", 91.080, 199.080],
  ["M9", 91.080, 203.080],
  ["M9", 91.080, 207.080],
  ["M9", 51.080, 31.080],
  ["M9", 51.080, 35.080],
  ["M9", 51.080, 39.080],
  ["M9", 51.080, 43.080],
  ["M9", 51.080, 47.080],
  ["M9", 51.080, 71.080],
  ["M9", 51.080, 75.080],
  ["M9", 51.080, 79.080],
  ["M9", 51.080, 83.080],
  ["M9", 51.080, 87.080],
  ["M9", 51.080, 111.080],
  ["M9", 51.080, 115.080],
  ["M9", 51.080, 119.080],
  ["M9", 51.080, 123.080],
  ["M9", 51.080, 127.080],
  ["M9", 51.080, 151.080],
  ["M9", 51.080, 155.080],
  ["M9", 51.080, 159.080],
  ["M9", 51.080, 163.080],
  ["M9", 51.080, 167.080],
  ["M9", 51.080, 191.080],
  ["M9", 51.080, 195.080],
  ["M9", 51.080, 199.080],
  ["M9", 51.080, 203.080],
  ["M9", 51.080, 207.080],
  ["M9", 11.080, 31.080],
  ["M9", 11.080, 35.080],
  ["M9", 11.080, 39.080],
  ["M9", 11.080, 43.080],
  ["M9", 11.080, 47.080],
  ["M9", 11.080, 71.080],
  ["M9", 11.080, 75.080],
  ["M9", 11.080, 79.080],
  ["M9", 11.080, 83.080],
  ["M9", 11.080, 87.080],
  ["M9", 11.080, 111.080],
  ["M9", 11.080, 115.080],
  ["M9", 11.080, 119.080],
  ["M9", 11.080, 123.080],
  ["M9", 11.080, 127.080],
  ["M9", 11.080, 151.080],
  ["M9", 11.080, 155.080],
  ["M9", 11.080, 159.080],
  ["M9", 11.080, 163.080],
  ["M9", 11.080, 167.080],
  ["M9", 11.080, 191.080],
  ["M9", 11.080, 195.080],
  ["M9", 11.080, 199.080],
  ["M9", 11.080, 203.080],
  ["M9", 11.080, 207.080]
]
