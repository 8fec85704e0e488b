# Bump feed points of the supply mesh on M9, from the power grid stage of the flow
[power]
sources.VDD = [
  ["M9", 431.080, 10.000],
  ["M9", 431.080, 14.000],
  ["M9", 431.080, 18.000],
  ["M9", 431.080, 22.000],
  ["M9", 431.080, 26.000],
  ["M9", 431.080, 50.000],
  ["M9", 431.080, 54.000],
  ["M9", 431.080, 58.000],
  ["M9", 431.080, 62.000],
  ["M9", 431.080, 66.000],
  ["M9", 431.080, 90.000],
  ["M9", 431.080, 94.000],
  ["M9", 431.080, 98.000],
  ["M9", 431.080, 102.000],
  ["M9", 431.080, 106.000],
  ["M9", 431.080, 130.000],
  ["M9", 431.080, 134.000],
  ["M9", 431.080, 138.000],
  ["M9", 431.080, 142.000],
  ["M9", 431.080, 146.000],
  ["M9", 431.080, 170.000],
  ["M9", 431.080, 174.000],
  ["M9", 431.080, 178.000],
  ["M9", 431.080, 182.000],
  ["M9", 431.080, 186.000],
  ["M9", 391.080, 10.000],
  ["M9", 391.080, 14.000],
  ["M9", 391.080, 18.000],
  ["M9", 391.080, 22.000],
  ["M9", 391.080, 26.000],
  ["M9", 391.080, 50.000],
  ["M9", 391.080, 54.000],
  ["M9", 391.080, 58.000],
  ["M9", 391.080, 62.000],
  ["M9", 391.080, 66.000],
  ["M9", 391.080, 90.000],
  ["M9", 391.080, 94.000],
  ["M9", 391.080, 98.000],
  ["M9", 391.080, 102.000],
  ["M9", 391.080, 106.000],
  ["M9", 391.080, 130.000],
  ["M9", 391.080, 134.000],
  ["M9", 391.080, 138.000],
  ["M9", 391.080, 142.000],
  ["M9", 391.080, 146.000],
  ["M9", 391.080, 170.000],
  ["M9", 391.080, 174.000],
  ["M9", 391.080, 178.000],
  ["M9", 391.080, 182.000],
  ["M9", 391.080, 186.000],
  ["M9", 351.080, 10.000],
  ["M9", 351.080, 14.000],
  ["M9", 351.080, 18.000],
  ["M9", 351.080, 22.000],
  ["M9", 351.080, 26.000],
  ["M9", 351.080, 50.000],
  ["M9", 351.080, 54.000],
  ["M9", 351.080, 58.000],
  ["M9", 351.080, 62.000],
  ["M9", 351.080, 66.000],
  ["M9", 351.080, 90.000],
  ["M9", 351.080, 94.000],
  ["M9", 351.080, 98.000],
  ["M9", 351.080, 102.000],
  ["M9", 351.080, 106.000],
  ["M9", 351.080, 130.000],
  ["M9", 351.080, 134.000],
  ["M9", 351.080, 138.000],
  ["M9", 351.080, 142.000],
  ["M9", 351.080, 146.000],
  ["M9", 351.080, 170.000],
  ["M9", 351.080, 174.000],
  ["M9", 351.080, 178.000],
  ["M9", 351.080, 182.000],
  ["M9", 351.080, 186.000],
  ["M9", 311.080, 10.000],
  ["M9", 311.080, 14.000],
  ["M9", 311.080, 18.000],
  ["M9", 311.080, 22.000],
  ["M9", 311.080, 26.000],
  ["M9", 311.080, 50.000],
  ["M9", 311.080, 54.000],
  ["M9", 311.080, 58.000],
  ["M9", 311.080, 62.000],
  ["M9", 311.080, 66.000],
  ["M9", 311.080, 90.000],
  ["M9", 311.080, 94.000],
  ["M9", 311.080, 98.000],
  ["M9", 311.080, 102.000],
  ["M9", 311.080, 106.000],
  ["M9", 311.080, 130.000],
  ["M9", 311.080, 134.000],
  ["M9", 311.080, 138.000],
  ["M9", 311.080, 142.000],
  ["M9", 311.080, 146.000],
  ["M9", 311.080, 170.000],
  ["M9", 311.080, 174.000],
  ["M9", 311.080, 178.000],
  ["M9", 311.080, 182.000],
  ["M9", 311.080, 186.000],
  ["M9", 271.080, 10.000],
  ["M9", 271.080, 14.000],
  ["M9", 271.080, 18.000],
  ["M9", 271.080, 22.000],
  ["M9", 271.080, 26.000],
  ["M9", 271.080, 50.000],
  ["M9", 271.080, 54.000],
  ["M9", 271.080, 58.000],
  ["M9", 271.080, 62.000],
  ["M9", 271.080, 66.000],
  ["M9", 271.080, 90.000],
  ["M9", 271.080, 94.000],
  ["M9", 271.080, 98.000],
  ["M9", 271.080, 102.000],
  ["M9", 271.080, 106.000],
  ["M9", 271.080, 130.000],
  ["M9", 271.080, 134.000],
  ["M9", 271.080, 138.000],
  ["M9", 271.080, 142.000],
  ["M9", 271.080, 146.000],
  ["M9", 271.080, 170.000],
  ["M9", 271.080, 174.000],
  ["M9", 271.080, 178.000],
  ["M9", 271.080, 182.000],
  ["M9", 271.080, 186.000],
  ["M9", 231.080, 10.000],
  ["M9", 231.080, 14.000],
  ["M9", 231.080, 18.000],
  ["M9", 231.080, 22.000],
  ["M9", 231.080, 26.000],
  ["M9", 231.080, 50.000],
  ["M9", 231.080, 54.000],
  ["M9", 231.080, 58.000],
  ["M9", 231.080, 62.000],
  ["M9", 231.080, 66.000],
  ["M9", 231.080, 90.000],
  ["M9", 231.080, 94.000],
  ["M9", 231.080, 98.000],
  ["M9", 231.080, 102.000],
  ["M9", 231.080, 106.000],
  ["M9", 231.080, 130.000],
  ["M9", 231.080, 134.000],
  ["M9", 231.080, 138.000],
  ["M9", 231.080, 142.000],
  ["M9", 231.080, 146.000],
  ["M9", 231.080, 170.000],
  ["M9", 231.080, 174.000],
  ["M9", 231.080, 178.000],
  ["M9", 231.080, 182.000],
  ["M9", 231.080, 186.000],
  ["M9", 191.080, 10.000],
  ["M9", 191.080, 14.000],
  ["M9", 191.080, 18.000],
  ["M9", 191.080, 22.000],
  ["M9", 191.080, 26.000],
  ["M9", 191.080, 50.000],
  ["M9", 191.080, 54.000],
  ["M9", 191.080, 58.000],
  ["M9", 191.080, 62.000],
  ["M9", 191.080, 66.000],
  ["M9", 191.080, 90.000],
  ["M9", 191.080, 94.000],
  ["M9", 191.080, 98.000],
  ["M9", 191.080, 102.000],
  ["M9", 191.080, 106.000],
  ["M9", 191.080, 130.000],
  ["M9", 191.080, 134.000],
  ["M9", 191.080, 138.000],
  ["M9", 191.080, 142.000],
  ["M9", 191.080, 146.000],
  ["M9", 191.080, 170.000],
  ["M9", 191.080, 174.000],
  ["M9", 191.080, 178.000],
  ["M9", 191.080, 182.000],
  ["M9", 191.080, 186.000],
  ["M9", 151.080, 10.000],
  ["M9", 151.080, 14.000],
  ["M9", 151.080, 18.000],
  ["M9", 151.080, 22.000],
  ["M9", 151.080, 26.000],
  ["M9", 151.080, 50.000],
  ["M9", 151.080, 54.000],
  ["M9", 151.080, 58.000],
  ["M9", 151.080, 62.000],
  ["M9", 151.080, 66.000],
  ["M9", 151.080, 90.000],
  ["M9", 151.080, 94.000],
  ["M9", 151.080, 98.000],
  ["M9", 151.080, 102.000],
  ["M9", 151.080, 106.000],
  ["M9", 151.080, 130.000],
  ["M9", 151.080, 134.000],
  ["M9", 151.080, 138.000],
  ["M9", 151.080, 142.000],
  ["M9", 151.080, 146.000],
  ["M9", 151.080, 170.000],
  ["M9", 151.080, 174.000],
  ["M9", 151.080, 178.000],
  ["M9", 151.080, 182.000],
  ["M9", 151.080, 186.000],
  ["M9", 111.080, 10.000],
  ["M9", 111.080, 14.000],
  ["M9", 111.080, 18.000],
  ["M9", 111.080, 22.000],
  ["M9", 111.080, 26.000],
  ["M9", 111.080, 50.000],
  ["M9", 111.080, 54.000],
  ["M9", 111.080, 58.000],
  ["M9", 111.080, 62.000],
  ["M9", 111.080, 66.000],
  ["M9", 111.080, 90.000],
  ["M9", 111.080, 94.000],
  ["M9", 111.080, 98.000],
  ["M9", 111.080, 102.000],
  ["M9", 111.080, 106.000],
  ["M9", 111.080, 130.000],
  ["M9", 111.080, 134.000],
  ["M9", 111.080, 138.000],
  ["M9", 111.080, 142.000],
  ["M9", 111.080, 146.000],
  ["M9", 111.080, 170.000],
  ["M9", 111.080, 174.000],
  ["M9", 111.080, 178.000],
  ["M9", 111.080, 182.000],
  ["M9", 111.080, 186.000],
  ["M9", 71.080, 10.000],
  ["M9", 71.080, 14.000],
  ["M9", 71.080, 18.000],
  ["M9", 71.080, 22.000],
  ["M9", 71.080, 26.000],
  ["M9", 71.080, 50.000],
  ["M9", 71.080, 54.000],
  ["M9", 71.080, 58.000],
  ["M9", 71.080, 62.000],
  ["M9", 71.080, 66.000],
  ["M9", 71.080, 90.000],
  ["M9", 71.080, 94.000],
  ["M9", 71.080, 98.000],
  ["M9", 71.080, 102.000],
  ["M9", 71.080, 106.000],
  ["M9", 71.080, 130.000],
  ["M9", 71.080, 134.000],
  ["M9", 71.080, 138.000],
  ["M9", 71.080, 142.000],
  ["M9", 71.080, 146.000],
  ["M9", 71.080, 170.000],
  ["M9", 71.080, 174.000],
  ["M9", 71.080, 178.000],
  ["M9", 71.080, 182.000],
  ["M9", 71.080, 186.000],
  ["M9", 31.080, 10.000],
  ["M9", 31.080, 14.000],
  ["M9", 31.080, 18.000],
  ["M9", 31.080, 22.000],
  ["M9", 31.080, 26.000],
  ["M9", 31.080, 50.000],
  ["M9", 31.080, 54.000],
  ["M9", 31.080, 58.000],
  ["M9", 31.080, 62.000],
  ["M9", 31.080, 66.000],
  ["M9", 31.080, 90.000],
  ["M9", 31.080, 94.000],
  ["M9", 31.080, 98.000],
  ["M9", 31.080, 102.000],
  ["M9", 31.080, 106.000],
  ["M9", 31.080, 130.000],
  ["M9", 31.080, 134.000],
  ["M9", 31.080, 138.000],
  ["M9", 31.080, 142.000],
  ["M9", 31.080, 146.000],
  ["M9", 31.080, 170.000],
  ["M9", 31.080, 174.000],
  ["M9", 31.080, 178.000],
  ["M9", 31.080, 182.000],
  ["M9", 31.080, 186.000]
]
sources.VSS = [
  ["M9", 411.080, 30.000],
  ["M9", 411.080, 34.000],
  ["M9", 411.080, 38.000],
  ["M9", 411.080, 42.000],
  ["M9", 411.080, 46.000],
  ["M9", 411.080, 70.000],
  ["M9", 411.080, 74.000],
  ["M9", 411.080, 78.000],
  ["M9", 411.080, 82.000],
  ["M9", 411.080, 86.000],
  ["M9", 411.080, 110.000],
  ["M9", 411.080, 114.000],
  ["M9", 411.080, 118.000],
  ["M9", 411.080, 122.000],
  ["M9", 411.080, 126.000],
  ["M9", 411.080, 150.000],
  ["M9", 411.080, 154.000],
  ["M9", 411.080, 158.000],
  ["M9", 411.080, 162.000],
  ["M9", 411.080, 166.000],
  ["M9", 411.080, 190.000],
  ["M9", 411.080, 194.000],
  ["M9", 411.080, 198.000],
  ["M9", 411.080, 202.000],
  ["M9", 411.080, 206.000],
  ["M9", 371.080, 30.000],
  ["M9", 371.080, 34.000],
  ["M9", 371.080, 38.000],
  ["M9", 371.080, 42.000],
  ["M9", 371.080, 46.000],
  ["M9", 371.080, 70.000],
  ["M9", 371.080, 74.000],
  ["M9", 371.080, 78.000],
  ["M9", 371.080, 82.000],
  ["M9", 371.080, 86.000],
  ["M9", 371.080, 110.000],
  ["M9", 371.080, 114.000],
  ["M9", 371.080, 118.000],
  ["M9", 371.080, 122.000],
  ["M9", 371.080, 126.000],
  ["M9", 371.080, 150.000],
  ["M9", 371.080, 154.000],
  ["M9", 371.080, 158.000],
  ["M9", 371.080, 162.000],
  ["M9", 371.080, 166.000],
  ["M9", 371.080, 190.000],
  ["M9", 371.080, 194.000],
  ["M9", 371.080, 198.000],
  ["M9", 371.080, 202.000],
  ["M9", 371.080, 206.000],
  ["M9", 331.080, 30.000],
  ["M9", 331.080, 34.000],
  ["M9", 331.080, 38.000],
  ["M9", 331.080, 42.000],
  ["M9", 331.080, 46.000],
  ["M9", 331.080, 70.000],
  ["M9", 331.080, 74.000],
  ["M9", 331.080, 78.000],
  ["M9", 331.080, 82.000],
  ["M9", 331.080, 86.000],
  ["M9", 331.080, 110.000],
  ["M9", 331.080, 114.000],
  ["M9", 331.080, 118.000],
  ["M9", 331.080, 122.000],
  ["M9", 331.080, 126.000],
  ["M9", 331.080, 150.000],
  ["M9", 331.080, 154.000],
  ["M9", 331.080, 158.000],
  ["M9", 331.080, 162.000],
  ["M9", 331.080, 166.000],
  ["M9", 331.080, 190.000],
  ["M9", 331.080, 194.000],
  ["M9", 331.080, 198.000],
  ["M9", 331.080, 202.000],
  ["M9", 331.080, 206.000],
  ["M9", 291.080, 30.000],
  ["M9", 291.080, 34.000],
  ["M9", 291.080, 38.000],
  ["M9", 291.080, 42.000],
  ["M9", 291.080, 46.000],
  ["M9", 291.080, 70.000],
  ["M9", 291.080, 74.000],
  ["M9", 291.080, 78.000],
  ["M9", 291.080, 82.000],
  ["M9", 291.080, 86.000],
  ["M9", 291.080, 110.000],
  ["M9", 291.080, 114.000],
  ["M9", 291.080, 118.000],
  ["M9", 291.080, 122.000],
  ["M9", 291.080, 126.000],
  ["M9", 291.080, 150.000],
  ["M9", 291.080, 154.000],
  ["M9", 291.080, 158.000],
  ["M9", 291.080, 162.000],
  ["M9", 291.080, 166.000],
  ["M9", 291.080, 190.000],
  ["M9", 291.080, 194.000],
  ["M9", 291.080, 198.000],
  ["M9", 291.080, 202.000],
  ["M9", 291.080, 206.000],
  ["M9", 251.080, 30.000],
  ["M9", 251.080, 34.000],
  ["M9", 251.080, 38.000],
  ["M9", 251.080, 42.000],
  ["M9", 251.080, 46.000],
  ["M9", 251.080, 70.000],
  ["M9", 251.080, 74.000],
  ["M9", 251.080, 78.000],
  ["M9", 251.080, 82.000],
  ["M9", 251.080, 86.000],
  ["M9", 251.080, 110.000],
  ["M9", 251.080, 114.000],
  ["M9", 251.080, 118.000],
  ["M9", 251.080, 122.000],
  ["M9", 251.080, 126.000],
  ["M9", 251.080, 150.000],
  ["M9", 251.080, 154.000],
  ["M9", 251.080, 158.000],
  ["M9", 251.080, 162.000],
  ["M9", 251.080, 166.000],
  ["M9", 251.080, 190.000],
  ["M9", 251.080, 194.000],
  ["M9", 251.080, 198.000],
  ["M9", 251.080, 202.000],
  ["M9", 251.080, 206.000],
  ["M9", 211.080, 30.000],
  ["M9", 211.080, 34.000],
  ["M9", 211.080, 38.000],
  ["M9", 211.080, 42.000],
  ["M9", 211.080, 46.000],
  ["M9", 211.080, 70.000],
  ["M9", 211.080, 74.000],
  ["M9", 211.080, 78.000],
  ["M9", 211.080, 82.000],
  ["M9", 211.080, 86.000],
  ["M9", 211.080, 110.000],
  ["M9", 211.080, 114.000],
  ["M9", 211.080, 118.000],
  ["M9", 211.080, 122.000],
  ["M9", 211.080, 126.000],
  ["M9", 211.080, 150.000],
  ["M9", 211.080, 154.000],
  ["M9", 211.080, 158.000],
  ["M9", 211.080, 162.000],
  ["M9", 211.080, 166.000],
  ["M9", 211.080, 190.000],
  ["M9", 211.080, 194.000],
  ["M9", 211.080, 198.000],
  ["M9", 211.080, 202.000],
  ["M9", 211.080, 206.000],
  ["M9", 171.080, 30.000],
  ["M9", 171.080, 34.000],
  ["M9", 171.080, 38.000],
  ["M9", 171.080, 42.000],
  ["M9", 171.080, 46.000],
  ["M9", 171.080, 70.000],
  ["M9", 171.080, 74.000],
  ["M9", 171.080, 78.000],
  ["M9", 171.080, 82.000],
  ["M9", 171.080, 86.000],
  ["M9", 171.080, 110.000],
  ["M9", 171.080, 114.000],
  ["M9", 171.080, 118.000],
  ["M9", 171.080, 122.000],
  ["M9", 171.080, 126.000],
  ["M9", 171.080, 150.000],
  ["M9", 171.080, 154.000],
  ["M9", 171.080, 158.000],
  ["M9", 171.080, 162.000],
  ["M9", 171.080, 166.000],
  ["M9", 171.080, 190.000],
  ["M9", 171.080, 194.000],
  ["M9", 171.080, 198.000],
  ["M9", 171.080, 202.000],
  ["M9", 171.080, 206.000],
  ["M9", 131.080, 30.000],
  ["M9", 131.080, 34.000],
  ["M9", 131.080, 38.000],
  ["M9", 131.080, 42.000],
  ["M9", 131.080, 46.000],
  ["M9", 131.080, 70.000],
  ["M9", 131.080, 74.000],
  ["M9", 131.080, 78.000],
  ["M9", 131.080, 82.000],
  ["M9", 131.080, 86.000],
  ["M9", 131.080, 110.000],
  ["M9", 131.080, 114.000],
  ["M9", 131.080, 118.000],
  ["M9", 131.080, 122.000],
  ["M9", 131.080, 126.000],
  ["M9", 131.080, 150.000],
  ["M9", 131.080, 154.000],
  ["M9", 131.080, 158.000],
  ["M9", 131.080, 162.000],
  ["M9", 131.080, 166.000],
  ["M9", 131.080, 190.000],
  ["M9", 131.080, 194.000],
  ["M9", 131.080, 198.000],
  ["M9", 131.080, 202.000],
  ["M9", 131.080, 206.000],
  ["M9", 91.080, 30.000],
  ["M9", 91.080, 34.000],
  ["M9", 91.080, 38.000],
  ["M9", 91.080, 42.000],
  ["M9", 91.080, 46.000],
  ["M9", 91.080, 70.000],
  ["M9", 91.080, 74.000],
  ["M9", 91.080, 78.000],
  ["M9", 91.080, 82.000],
  ["M9", 91.080, 86.000],
  ["M9", 91.080, 110.000],
  ["M9", 91.080, 114.000],
  ["M9", 91.080, 118.000],
  ["M9", 91.080, 122.000],
  ["M9", 91.080, 126.000],
  ["M9", 91.080, 150.000],
  ["M9", 91.080, 154.000],
  ["M9", 91.080, 158.000],
  ["M9", 91.080, 162.000],
  ["M9", 91.080, 166.000],
  ["M9", 91.080, 190.000],
  ["M9", 91.080, 194.000],
  ["M9", 91.080, 198.000],
  ["M9", 91.080, 202.000],
  ["M9", 91.080, 206.000],
  ["M9", 51.080, 30.000],
  ["M9", 51.080, 34.000],
  ["M9", 51.080, 38.000],
  ["M9", 51.080, 42.000],
  ["M9", 51.080, 46.000],
  ["M9", 51.080, 70.000],
  ["M9", 51.080, 74.000],
  ["M9", 51.080, 78.000],
  ["M9", 51.080, 82.000],
  ["M9", 51.080, 86.000],
  ["M9", 51.080, 110.000],
  ["M9", 51.080, 114.000],
  ["M9", 51.080, 118.000],
  ["M9", 51.080, 122.000],
  ["M9", 51.080, 126.000],
  ["M9", 51.080, 150.000],
  ["M9", 51.080, 154.000],
  ["M9", 51.080, 158.000],
  ["M9", 51.080, 162.000],
  ["M9", 51.080, 166.000],
  ["M9", 51.080, 190.000],
  ["M9", 51.080, 194.000],
  ["M9", 51.080, 198.000],
  ["M9", 51.080, 202.000],
  ["M9", 51.080, 206.000],
  ["M9", 11.080, 30.000],
  ["M9", 11.080, 34.000],
  ["M9", 11.080, 38.000],
  ["M9", 11.080, 42.000],
  ["M9", 11.080, 46.000],
  ["M9", 11.080, 70.000],
  ["M9", 11.080, 74.000],
  ["M9", 11.080, 78.000],
  ["M9", 11.080, 82.000],
  ["M9", 11.080, 86.000],
  ["M9", 11.080, 110.000],
  ["M9", 11.080, 114.000],
  ["M9", 11.080, 118.000],
  ["M9", 11.080, 122.000],
  ["M9", 11.080, 126.000],
  ["M9", 11.080, 150.000],
  ["M9", 11.080, 154.000],
  ["M9", 11.080, 158.000],
  ["M9", 11.080, 162.000],
  ["M9", 11.080, 166.000],
  ["M9", 11.080, 190.000],
  ["M9", 11.080, 194.000],
  ["M9", 11.080, 198.000],
  ["M9", 11.080, 202.000],
  ["M9", 11.080, 206.000]
]
