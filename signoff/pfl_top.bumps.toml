# Bump feed points of the supply mesh on M9, from the power grid stage of the flow
[power]
sources.VDD = [
  ["M9", 431.080, 21.360],
  ["M9", 431.080, 25.360],
  ["M9", 431.080, 29.360],
  ["M9", 431.080, 33.360],
  ["M9", 431.080, 37.360],
  ["M9", 431.080, 61.360],
  ["M9", 431.080, 65.360],
  ["M9", 431.080, 69.360],
  ["M9", 431.080, 73.360],
  ["M9", 431.080, 77.360],
  ["M9", 431.080, 101.360],
  ["M9", 431.080, 105.360],
  ["M9", 431.080, 109.360],
  ["M9", 431.080, 113.360],
  ["M9", 431.080, 117.360],
  ["M9", 431.080, 141.360],
  ["M9", 431.080, 145.360],
  ["M9", 431.080, 149.360],
  ["M9", 431.080, 153.360],
  ["M9", 431.080, 157.360],
  ["M9", 431.080, 181.360],
  ["M9", 431.080, 185.360],
  ["M9", 431.080, 189.360],
  ["M9", 431.080, 193.360],
  ["M9", 431.080, 197.360],
  ["M9", 391.080, 21.360],
  ["M9", 391.080, 25.360],
  ["M9", 391.080, 29.360],
  ["M9", 391.080, 33.360],
  ["M9", 391.080, 37.360],
  ["M9", 391.080, 61.360],
  ["M9", 391.080, 65.360],
  ["M9", 391.080, 69.360],
  ["M9", 391.080, 73.360],
  ["M9", 391.080, 77.360],
  ["M9", 391.080, 101.360],
  ["M9", 391.080, 105.360],
  ["M9", 391.080, 109.360],
  ["M9", 391.080, 113.360],
  ["M9", 391.080, 117.360],
  ["M9", 391.080, 141.360],
  ["M9", 391.080, 145.360],
  ["M9", 391.080, 149.360],
  ["M9", 391.080, 153.360],
  ["M9", 391.080, 157.360],
  ["M9", 391.080, 181.360],
  ["M9", 391.080, 185.360],
  ["M9", 391.080, 189.360],
  ["M9", 391.080, 193.360],
  ["M9", 391.080, 197.360],
  ["M9", 351.080, 21.360],
  ["M9", 351.080, 25.360],
  ["M9", 351.080, 29.360],
  ["M9", 351.080, 33.360],
  ["M9", 351.080, 37.360],
  ["M9", 351.080, 61.360],
  ["M9", 351.080, 65.360],
  ["M9", 351.080, 69.360],
  ["M9", 351.080, 73.360],
  ["M9", 351.080, 77.360],
  ["M9", 351.080, 101.360],
  ["M9", 351.080, 105.360],
  ["M9", 351.080, 109.360],
  ["M9", 351.080, 113.360],
  ["M9", 351.080, 117.360],
  ["M9", 351.080, 141.360],
  ["M9", 351.080, 145.360],
  ["M9", 351.080, 149.360],
  ["M9", 351.080, 153.360],
  ["M9", 351.080, 157.360],
  ["M9", 351.080, 181.360],
  ["M9", 351.080, 185.360],
  ["M9", 351.080, 189.360],
  ["M9", 351.080, 193.360],
  ["M9", 351.080, 197.360],
  ["M9", 311.080, 21.360],
  ["M9", 311.080, 25.360],
  ["M9", 311.080, 29.360],
  ["M9", 311.080, 33.360],
  ["M9", 311.080, 37.360],
  ["M9", 311.080, 61.360],
  ["M9", 311.080, 65.360],
  ["M9", 311.080, 69.360],
  ["M9", 311.080, 73.360],
  ["M9", 311.080, 77.360],
  ["M9", 311.080, 101.360],
  ["M9", 311.080, 105.360],
  ["M9", 311.080, 109.360],
  ["M9", 311.080, 113.360],
  ["M9", 311.080, 117.360],
  ["M9", 311.080, 141.360],
  ["M9", 311.080, 145.360],
  ["M9", 311.080, 149.360],
  ["M9", 311.080, 153.360],
  ["M9", 311.080, 157.360],
  ["M9", 311.080, 181.360],
  ["M9", 311.080, 185.360],
  ["M9", 311.080, 189.360],
  ["M9", 311.080, 193.360],
  ["M9", 311.080, 197.360],
  ["M9", 271.080, 21.360],
  ["M9", 271.080, 25.360],
  ["M9", 271.080, 29.360],
  ["M9", 271.080, 33.360],
  ["M9", 271.080, 37.360],
  ["M9", 271.080, 61.360],
  ["M9", 271.080, 65.360],
  ["M9", 271.080, 69.360],
  ["M9", 271.080, 73.360],
  ["M9", 271.080, 77.360],
  ["M9", 271.080, 101.360],
  ["M9", 271.080, 105.360],
  ["M9", 271.080, 109.360],
  ["M9", 271.080, 113.360],
  ["M9", 271.080, 117.360],
  ["M9", 271.080, 141.360],
  ["M9", 271.080, 145.360],
  ["M9", 271.080, 149.360],
  ["M9", 271.080, 153.360],
  ["M9", 271.080, 157.360],
  ["M9", 271.080, 181.360],
  ["M9", 271.080, 185.360],
  ["M9", 271.080, 189.360],
  ["M9", 271.080, 193.360],
  ["M9", 271.080, 197.360],
  ["M9", 231.080, 21.360],
  ["M9", 231.080, 25.360],
  ["M9", 231.080, 29.360],
  ["M9", 231.080, 33.360],
  ["M9", 231.080, 37.360],
  ["M9", 231.080, 61.360],
  ["M9", 231.080, 65.360],
  ["M9", 231.080, 69.360],
  ["M9", 231.080, 73.360],
  ["M9", 231.080, 77.360],
  ["M9", 231.080, 101.360],
  ["M9", 231.080, 105.360],
  ["M9", 231.080, 109.360],
  ["M9", 231.080, 113.360],
  ["M9", 231.080, 117.360],
  ["M9", 231.080, 141.360],
  ["M9", 231.080, 145.360],
  ["M9", 231.080, 149.360],
  ["M9", 231.080, 153.360],
  ["M9", 231.080, 157.360],
  ["M9", 231.080, 181.360],
  ["M9", 231.080, 185.360],
  ["M9", 231.080, 189.360],
  ["M9", 231.080, 193.360],
  ["M9", 231.080, 197.360],
  ["M9", 191.080, 21.360],
  ["M9", 191.080, 25.360],
  ["M9", 191.080, 29.360],
  ["M9", 191.080, 33.360],
  ["M9", 191.080, 37.360],
  ["M9", 191.080, 61.360],
  ["M9", 191.080, 65.360],
  ["M9", 191.080, 69.360],
  ["M9", 191.080, 73.360],
  ["M9", 191.080, 77.360],
  ["M9", 191.080, 101.360],
  ["M9", 191.080, 105.360],
  ["M9", 191.080, 109.360],
  ["M9", 191.080, 113.360],
  ["M9", 191.080, 117.360],
  ["M9", 191.080, 141.360],
  ["M9", 191.080, 145.360],
  ["M9", 191.080, 149.360],
  ["M9", 191.080, 153.360],
  ["M9", 191.080, 157.360],
  ["M9", 191.080, 181.360],
  ["M9", 191.080, 185.360],
  ["M9", 191.080, 189.360],
  ["M9", 191.080, 193.360],
  ["M9", 191.080, 197.360],
  ["M9", 151.080, 21.360],
  ["M9", 151.080, 25.360],
  ["M9", 151.080, 29.360],
  ["M9", 151.080, 33.360],
  ["M9", 151.080, 37.360],
  ["M9", 151.080, 61.360],
  ["M9", 151.080, 65.360],
  ["M9", 151.080, 69.360],
  ["M9", 151.080, 73.360],
  ["M9", 151.080, 77.360],
  ["M9", 151.080, 101.360],
  ["M9", 151.080, 105.360],
  ["M9", 151.080, 109.360],
  ["M9", 151.080, 113.360],
  ["M9", 151.080, 117.360],
  ["M9", 151.080, 141.360],
  ["M9", 151.080, 145.360],
  ["M9", 151.080, 149.360],
  ["M9", 151.080, 153.360],
  ["M9", 151.080, 157.360],
  ["M9", 151.080, 181.360],
  ["M9", 151.080, 185.360],
  ["M9", 151.080, 189.360],
  ["M9", 151.080, 193.360],
  ["M9", 151.080, 197.360],
  ["M9", 111.080, 21.360],
  ["M9", 111.080, 25.360],
  ["M9", 111.080, 29.360],
  ["M9", 111.080, 33.360],
  ["M9", 111.080, 37.360],
  ["M9", 111.080, 61.360],
  ["M9", 111.080, 65.360],
  ["M9", 111.080, 69.360],
  ["M9", 111.080, 73.360],
  ["M9", 111.080, 77.360],
  ["M9", 111.080, 101.360],
  ["M9", 111.080, 105.360],
  ["M9", 111.080, 109.360],
  ["M9", 111.080, 113.360],
  ["M9", 111.080, 117.360],
  ["M9", 111.080, 141.360],
  ["M9", 111.080, 145.360],
  ["M9", 111.080, 149.360],
  ["M9", 111.080, 153.360],
  ["M9", 111.080, 157.360],
  ["M9", 111.080, 181.360],
  ["M9", 111.080, 185.360],
  ["M9", 111.080, 189.360],
  ["M9", 111.080, 193.360],
  ["M9", 111.080, 197.360],
  ["M9", 71.080, 21.360],
  ["M9", 71.080, 25.360],
  ["M9", 71.080, 29.360],
  ["M9", 71.080, 33.360],
  ["M9", 71.080, 37.360],
  ["M9", 71.080, 61.360],
  ["M9", 71.080, 65.360],
  ["M9", 71.080, 69.360],
  ["M9", 71.080, 73.360],
  ["M9", 71.080, 77.360],
  ["M9", 71.080, 101.360],
  ["M9", 71.080, 105.360],
  ["M9", 71.080, 109.360],
  ["M9", 71.080, 113.360],
  ["M9", 71.080, 117.360],
  ["M9", 71.080, 141.360],
  ["M9", 71.080, 145.360],
  ["M9", 71.080, 149.360],
  ["M9", 71.080, 153.360],
  ["M9", 71.080, 157.360],
  ["M9", 71.080, 181.360],
  ["M9", 71.080, 185.360],
  ["M9", 71.080, 189.360],
  ["M9", 71.080, 193.360],
  ["M9", 71.080, 197.360],
  ["M9", 31.080, 21.360],
  ["M9", 31.080, 25.360],
  ["M9", 31.080, 29.360],
  ["M9", 31.080, 33.360],
  ["M9", 31.080, 37.360],
  ["M9", 31.080, 61.360],
  ["M9", 31.080, 65.360],
  ["M9", 31.080, 69.360],
  ["M9", 31.080, 73.360],
  ["M9", 31.080, 77.360],
  ["M9", 31.080, 101.360],
  ["M9", 31.080, 105.360],
  ["M9", 31.080, 109.360],
  ["M9", 31.080, 113.360],
  ["M9", 31.080, 117.360],
  ["M9", 31.080, 141.360],
  ["M9", 31.080, 145.360],
  ["M9", 31.080, 149.360],
  ["M9", 31.080, 153.360],
  ["M9", 31.080, 157.360],
  ["M9", 31.080, 181.360],
  ["M9", 31.080, 185.360],
  ["M9", 31.080, 189.360],
  ["M9", 31.080, 193.360],
  ["M9", 31.080, 197.360]
]
sources.VSS = [
  ["M9", 411.080, 41.360],
  ["M9", 411.080, 45.360],
  ["M9", 411.080, 49.360],
  ["M9", 411.080, 53.360],
  ["M9", 411.080, 57.360],
  ["M9", 411.080, 81.360],
  ["M9", 411.080, 85.360],
  ["M9", 411.080, 89.360],
  ["M9", 411.080, 93.360],
  ["M9", 411.080, 97.360],
  ["M9", 411.080, 121.360],
  ["M9", 411.080, 125.360],
  ["M9", 411.080, 129.360],
  ["M9", 411.080, 133.360],
  ["M9", 411.080, 137.360],
  ["M9", 411.080, 161.360],
  ["M9", 411.080, 165.360],
  ["M9", 411.080, 169.360],
  ["M9", 411.080, 173.360],
  ["M9", 411.080, 177.360],
  ["M9", 371.080, 41.360],
  ["M9", 371.080, 45.360],
  ["M9", 371.080, 49.360],
  ["M9", 371.080, 53.360],
  ["M9", 371.080, 57.360],
  ["M9", 371.080, 81.360],
  ["M9", 371.080, 85.360],
  ["M9", 371.080, 89.360],
  ["M9", 371.080, 93.360],
  ["M9", 371.080, 97.360],
  ["M9", 371.080, 121.360],
  ["M9", 371.080, 125.360],
  ["M9", 371.080, 129.360],
  ["M9", 371.080, 133.360],
  ["M9", 371.080, 137.360],
  ["M9", 371.080, 161.360],
  ["M9", 371.080, 165.360],
  ["M9", 371.080, 169.360],
  ["M9", 371.080, 173.360],
  ["M9", 371.080, 177.360],
  ["M9", 331.080, 41.360],
  ["M9", 331.080, 45.360],
  ["M9", 331.080, 49.360],
  ["M9", 331.080, 53.360],
  ["M9", 331.080, 57.360],
  ["M9", 331.080, 81.360],
  ["M9", 331.080, 85.360],
  ["M9", 331.080, 89.360],
  ["M9", 331.080, 93.360],
  ["M9", 331.080, 97.360],
  ["M9", 331.080, 121.360],
  ["M9", 331.080, 125.360],
  ["M9", 331.080, 129.360],
  ["M9", 331.080, 133.360],
  ["M9", 331.080, 137.360],
  ["M9", 331.080, 161.360],
  ["M9", 331.080, 165.360],
  ["M9", 331.080, 169.360],
  ["M9", 331.080, 173.360],
  ["M9", 331.080, 177.360],
  ["M9", 291.080, 41.360],
  ["M9", 291.080, 45.360],
  ["M9", 291.080, 49.360],
  ["M9", 291.080, 53.360],
  ["M9", 291.080, 57.360],
  ["M9", 291.080, 81.360],
  ["M9", 291.080, 85.360],
  ["M9", 291.080, 89.360],
  ["M9", 291.080, 93.360],
  ["M9", 291.080, 97.360],
  ["M9", 291.080, 121.360],
  ["M9", 291.080, 125.360],
  ["M9", 291.080, 129.360],
  ["M9", 291.080, 133.360],
  ["M9", 291.080, 137.360],
  ["M9", 291.080, 161.360],
  ["M9", 291.080, 165.360],
  ["M9", 291.080, 169.360],
  ["M9", 291.080, 173.360],
  ["M9", 291.080, 177.360],
  ["M9", 251.080, 41.360],
  ["M9", 251.080, 45.360],
  ["M9", 251.080, 49.360],
  ["M9", 251.080, 53.360],
  ["M9", 251.080, 57.360],
  ["M9", 251.080, 81.360],
  ["M9", 251.080, 85.360],
  ["M9", 251.080, 89.360],
  ["M9", 251.080, 93.360],
  ["M9", 251.080, 97.360],
  ["M9", 251.080, 121.360],
  ["M9", 251.080, 125.360],
  ["M9", 251.080, 129.360],
  ["M9", 251.080, 133.360],
  ["M9", 251.080, 137.360],
  ["M9", 251.080, 161.360],
  ["M9", 251.080, 165.360],
  ["M9", 251.080, 169.360],
  ["M9", 251.080, 173.360],
  ["M9", 251.080, 177.360],
  ["M9", 211.080, 41.360],
  ["M9", 211.080, 45.360],
  ["M9", 211.080, 49.360],
  ["M9", 211.080, 53.360],
  ["M9", 211.080, 57.360],
  ["M9", 211.080, 81.360],
  ["M9", 211.080, 85.360],
  ["M9", 211.080, 89.360],
  ["M9", 211.080, 93.360],
  ["M9", 211.080, 97.360],
  ["M9", 211.080, 121.360],
  ["M9", 211.080, 125.360],
  ["M9", 211.080, 129.360],
  ["M9", 211.080, 133.360],
  ["M9", 211.080, 137.360],
  ["M9", 211.080, 161.360],
  ["M9", 211.080, 165.360],
  ["M9", 211.080, 169.360],
  ["M9", 211.080, 173.360],
  ["M9", 211.080, 177.360],
  ["M9", 171.080, 41.360],
  ["M9", 171.080, 45.360],
  ["M9", 171.080, 49.360],
  ["M9", 171.080, 53.360],
  ["M9", 171.080, 57.360],
  ["M9", 171.080, 81.360],
  ["M9", 171.080, 85.360],
  ["M9", 171.080, 89.360],
  ["M9", 171.080, 93.360],
  ["M9", 171.080, 97.360],
  ["M9", 171.080, 121.360],
  ["M9", 171.080, 125.360],
  ["M9", 171.080, 129.360],
  ["M9", 171.080, 133.360],
  ["M9", 171.080, 137.360],
  ["M9", 171.080, 161.360],
  ["M9", 171.080, 165.360],
  ["M9", 171.080, 169.360],
  ["M9", 171.080, 173.360],
  ["M9", 171.080, 177.360],
  ["M9", 131.080, 41.360],
  ["M9", 131.080, 45.360],
  ["M9", 131.080, 49.360],
  ["M9", 131.080, 53.360],
  ["M9", 131.080, 57.360],
  ["M9", 131.080, 81.360],
  ["M9", 131.080, 85.360],
  ["M9", 131.080, 89.360],
  ["M9", 131.080, 93.360],
  ["M9", 131.080, 97.360],
  ["M9", 131.080, 121.360],
  ["M9", 131.080, 125.360],
  ["M9", 131.080, 129.360],
  ["M9", 131.080, 133.360],
  ["M9", 131.080, 137.360],
  ["M9", 131.080, 161.360],
  ["M9", 131.080, 165.360],
  ["M9", 131.080, 169.360],
  ["M9", 131.080, 173.360],
  ["M9", 131.080, 177.360],
  ["M9", 91.080, 41.360],
  ["M9", 91.080, 45.360],
  ["M9", 91.080, 49.360],
  ["M9", 91.080, 53.360],
  ["M9", 91.080, 57.360],
  ["M9", 91.080, 81.360],
  ["M9", 91.080, 85.360],
  ["M9", 91.080, 89.360],
  ["M9", 91.080, 93.360],
  ["M9", 91.080, 97.360],
  ["M9", 91.080, 121.360],
  ["M9", 91.080, 125.360],
  ["M9", 91.080, 129.360],
  ["M9", 91.080, 133.360],
  ["M9", 91.080, 137.360],
  ["M9", 91.080, 161.360],
  ["M9", 91.080, 165.360],
  ["M9", 91.080, 169.360],
  ["M9", 91.080, 173.360],
  ["M9", 91.080, 177.360],
  ["M9", 51.080, 41.360],
  ["M9", 51.080, 45.360],
  ["M9", 51.080, 49.360],
  ["M9", 51.080, 53.360],
  ["M9", 51.080, 57.360],
  ["M9", 51.080, 81.360],
  ["M9", 51.080, 85.360],
  ["M9", 51.080, 89.360],
  ["M9", 51.080, 93.360],
  ["M9", 51.080, 97.360],
  ["M9", 51.080, 121.360],
  ["M9", 51.080, 125.360],
  ["M9", 51.080, 129.360],
  ["M9", 51.080, 133.360],
  ["M9", 51.080, 137.360],
  ["M9", 51.080, 161.360],
  ["M9", 51.080, 165.360],
  ["M9", 51.080, 169.360],
  ["M9", 51.080, 173.360],
  ["M9", 51.080, 177.360],
  ["M9", 11.080, 41.360],
  ["M9", 11.080, 45.360],
  ["M9", 11.080, 49.360],
  ["M9", 11.080, 53.360],
  ["M9", 11.080, 57.360],
  ["M9", 11.080, 81.360],
  ["M9", 11.080, 85.360],
  ["M9", 11.080, 89.360],
  ["M9", 11.080, 93.360],
  ["M9", 11.080, 97.360],
  ["M9", 11.080, 121.360],
  ["M9", 11.080, 125.360],
  ["M9", 11.080, 129.360],
  ["M9", 11.080, 133.360],
  ["M9", 11.080, 137.360],
  ["M9", 11.080, 161.360],
  ["M9", 11.080, 165.360],
  ["M9", 11.080, 169.360],
  ["M9", 11.080, 173.360],
  ["M9", 11.080, 177.360]
]
