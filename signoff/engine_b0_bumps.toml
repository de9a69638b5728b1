# Bump feed points, written by scripts/bump_sources.py (make bump-sources) from build/engine_b0/final.def
# 50 um bump pitch for each rail, 16 um pads, M9 straps under each pad
[power]
sources.VDD = [
  ["M9", 33.320, 19.000],
  ["M9", 33.320, 25.000],
  ["M9", 33.320, 31.000],
  ["M9", 26.840, 19.000],
  ["M9", 26.840, 25.000],
  ["M9", 26.840, 31.000],
  ["M9", 20.360, 19.000],
  ["M9", 20.360, 25.000],
  ["M9", 20.360, 31.000],
  ["M9", 33.320, 69.000],
  ["M9", 33.320, 75.000],
  ["M9", 33.320, 81.000],
  ["M9", 26.840, 69.000],
  ["M9", 26.840, 75.000],
  ["M9", 26.840, 81.000],
  ["M9", 20.360, 69.000],
  ["M9", 20.360, 75.000],
  ["M9", 20.360, 81.000],
  ["M9", 33.320, 119.000],
  ["M9", 33.320, 125.000],
  ["M9", 33.320, 131.000],
  ["M9", 26.840, 119.000],
  ["M9", 26.840, 125.000],
  ["M9", 26.840, 131.000],
  ["M9", 20.360, 119.000],
  ["M9", 20.360, 125.000],
  ["M9", 20.360, 131.000],
  ["M9", 33.320, 169.000],
  ["M9", 33.320, 175.000],
  ["M9", 33.320, 181.000],
  ["M9", 26.840, 169.000],
  ["M9", 26.840, 175.000],
  ["M9", 26.840, 181.000],
  ["M9", 20.360, 169.000],
  ["M9", 20.360, 175.000],
  ["M9", 20.360, 181.000],
  ["M9", 33.320, 219.000],
  ["M9", 33.320, 225.000],
  ["M9", 33.320, 231.000],
  ["M9", 26.840, 219.000],
  ["M9", 26.840, 225.000],
  ["M9", 26.840, 231.000],
  ["M9", 20.360, 219.000],
  ["M9", 20.360, 225.000],
  ["M9", 20.360, 231.000],
  ["M9", 33.320, 269.000],
  ["M9", 33.320, 275.000],
  ["M9", 33.320, 281.000],
  ["M9", 26.840, 269.000],
  ["M9", 26.840, 275.000],
  ["M9", 26.840, 281.000],
  ["M9", 20.360, 269.000],
  ["M9", 20.360, 275.000],
  ["M9", 20.360, 281.000],
  ["M9", 33.320, 319.000],
  ["M9", 33.320, 325.000],
  ["M9", 33.320, 331.000],
  ["M9", 26.840, 319.000],
  ["M9", 26.840, 325.000],
  ["M9", 26.840, 331.000],
  ["M9", 20.360, 319.000],
  ["M9", 20.360, 325.000],
  ["M9", 20.360, 331.000],
  ["M9", 33.320, 369.000],
  ["M9", 33.320, 375.000],
  ["M9", 33.320, 381.000],
  ["M9", 26.840, 369.000],
  ["M9", 26.840, 375.000],
  ["M9", 26.840, 381.000],
  ["M9", 20.360, 369.000],
  ["M9", 20.360, 375.000],
  ["M9", 20.360, 381.000],
  ["M9", 33.320, 419.000],
  ["M9", 33.320, 425.000],
  ["M9", 33.320, 431.000],
  ["M9", 26.840, 419.000],
  ["M9", 26.840, 425.000],
  ["M9", 26.840, 431.000],
  ["M9", 20.360, 419.000],
  ["M9", 20.360, 425.000],
  ["M9", 20.360, 431.000],
  ["M9", 33.320, 469.000],
  ["M9", 33.320, 475.000],
  ["M9", 33.320, 481.000],
  ["M9", 26.840, 469.000],
  ["M9", 26.840, 475.000],
  ["M9", 26.840, 481.000],
  ["M9", 20.360, 469.000],
  ["M9", 20.360, 475.000],
  ["M9", 20.360, 481.000],
  ["M9", 33.320, 519.000],
  ["M9", 33.320, 525.000],
  ["M9", 33.320, 531.000],
  ["M9", 26.840, 519.000],
  ["M9", 26.840, 525.000],
  ["M9", 26.840, 531.000],
  ["M9", 20.360, 519.000],
  ["M9", 20.360, 525.000],
  ["M9", 20.360, 531.000],
  ["M9", 33.320, 569.000],
  ["M9", 33.320, 575.000],
  ["M9", 33.320, 581.000],
  ["M9", 26.840, 569.000],
  ["M9", 26.840, 575.000],
  ["M9", 26.840, 581.000],
  ["M9", 20.360, 569.000],
  ["M9", 20.360, 575.000],
  ["M9", 20.360, 581.000],
  ["M9", 33.320, 619.000],
  ["M9", 33.320, 625.000],
  ["M9", 33.320, 631.000],
  ["M9", 26.840, 619.000],
  ["M9", 26.840, 625.000],
  ["M9", 26.840, 631.000],
  ["M9", 20.360, 619.000],
  ["M9", 20.360, 625.000],
  ["M9", 20.360, 631.000],
  ["M9", 33.320, 669.000],
  ["M9", 33.320, 675.000],
  ["M9", 33.320, 681.000],
  ["M9", 26.840, 669.000],
  ["M9", 26.840, 675.000],
  ["M9", 26.840, 681.000],
  ["M9", 20.360, 669.000],
  ["M9", 20.360, 675.000],
  ["M9", 20.360, 681.000],
  ["M9", 33.320, 719.000],
  ["M9", 33.320, 725.000],
  ["M9", 33.320, 731.000],
  ["M9", 26.840, 719.000],
  ["M9", 26.840, 725.000],
  ["M9", 26.840, 731.000],
  ["M9", 20.360, 719.000],
  ["M9", 20.360, 725.000],
  ["M9", 20.360, 731.000],
  ["M9", 78.680, 19.000],
  ["M9", 78.680, 25.000],
  ["M9", 78.680, 31.000],
  ["M9", 72.200, 19.000],
  ["M9", 72.200, 25.000],
  ["M9", 72.200, 31.000],
  ["M9", 78.680, 69.000],
  ["M9", 78.680, 75.000],
  ["M9", 78.680, 81.000],
  ["M9", 72.200, 69.000],
  ["M9", 72.200, 75.000],
  ["M9", 72.200, 81.000],
  ["M9", 78.680, 119.000],
  ["M9", 78.680, 125.000],
  ["M9", 78.680, 131.000],
  ["M9", 72.200, 119.000],
  ["M9", 72.200, 125.000],
  ["M9", 72.200, 131.000],
  ["M9", 78.680, 169.000],
  ["M9", 78.680, 175.000],
  ["M9", 78.680, 181.000],
  ["M9", 72.200, 169.000],
  ["M9", 72.200, 175.000],
  ["M9", 72.200, 181.000],
  ["M9", 78.680, 219.000],
  ["M9", 78.680, 225.000],
  ["M9", 78.680, 231.000],
  ["M9", 72.200, 219.000],
  ["M9", 72.200, 225.000],
  ["M9", 72.200, 231.000],
  ["M9", 78.680, 269.000],
  ["M9", 78.680, 275.000],
  ["M9", 78.680, 281.000],
  ["M9", 72.200, 269.000],
  ["M9", 72.200, 275.000],
  ["M9", 72.200, 281.000],
  ["M9", 78.680, 319.000],
  ["M9", 78.680, 325.000],
  ["M9", 78.680, 331.000],
  ["M9", 72.200, 319.000],
  ["M9", 72.200, 325.000],
  ["M9", 72.200, 331.000],
  ["M9", 78.680, 369.000],
  ["M9", 78.680, 375.000],
  ["M9", 78.680, 381.000],
  ["M9", 72.200, 369.000],
  ["M9", 72.200, 375.000],
  ["M9", 72.200, 381.000],
  ["M9", 78.680, 419.000],
  ["M9", 78.680, 425.000],
  ["M9", 78.680, 431.000],
  ["M9", 72.200, 419.000],
  ["M9", 72.200, 425.000],
  ["M9", 72.200, 431.000],
  ["M9", 78.680, 469.000],
  ["M9", 78.680, 475.000],
  ["M9", 78.680, 481.000],
  ["M9", 72.200, 469.000],
  ["M9", 72.200, 475.000],
  ["M9", 72.200, 481.000],
  ["M9", 78.680, 519.000],
  ["M9", 78.680, 525.000],
  ["M9", 78.680, 531.000],
  ["M9", 72.200, 519.000],
  ["M9", 72.200, 525.000],
  ["M9", 72.200, 531.000],
  ["M9", 78.680, 569.000],
  ["M9", 78.680, 575.000],
  ["M9", 78.680, 581.000],
  ["M9", 72.200, 569.000],
  ["M9", 72.200, 575.000],
  ["M9", 72.200, 581.000],
  ["M9", 78.680, 619.000],
  ["M9", 78.680, 625.000],
  ["M9", 78.680, 631.000],
  ["M9", 72.200, 619.000],
  ["M9", 72.200, 625.000],
  ["M9", 72.200, 631.000],
  ["M9", 78.680, 669.000],
  ["M9", 78.680, 675.000],
  ["M9", 78.680, 681.000],
  ["M9", 72.200, 669.000],
  ["M9", 72.200, 675.000],
  ["M9", 72.200, 681.000],
  ["M9", 78.680, 719.000],
  ["M9", 78.680, 725.000],
  ["M9", 78.680, 731.000],
  ["M9", 72.200, 719.000],
  ["M9", 72.200, 725.000],
  ["M9", 72.200, 731.000],
  ["M9", 130.520, 19.000],
  ["M9", 130.520, 25.000],
  ["M9", 130.520, 31.000],
  ["M9", 124.040, 19.000],
  ["M9", 124.040, 25.000],
  ["M9", 124.040, 31.000],
  ["M9", 117.560, 19.000],
  ["M9", 117.560, 25.000],
  ["M9", 117.560, 31.000],
  ["M9", 130.520, 69.000],
  ["M9", 130.520, 75.000],
  ["M9", 130.520, 81.000],
  ["M9", 124.040, 69.000],
  ["M9", 124.040, 75.000],
  ["M9", 124.040, 81.000],
  ["M9", 117.560, 69.000],
  ["M9", 117.560, 75.000],
  ["M9", 117.560, 81.000],
  ["M9", 130.520, 119.000],
  ["M9", 130.520, 125.000],
  ["M9", 130.520, 131.000],
  ["M9", 124.040, 119.000],
  ["M9", 124.040, 125.000],
  ["M9", 124.040, 131.000],
  ["M9", 117.560, 119.000],
  ["M9", 117.560, 125.000],
  ["M9", 117.560, 131.000],
  ["M9", 130.520, 169.000],
  ["M9", 130.520, 175.000],
  ["M9", 130.520, 181.000],
  ["M9", 124.040, 169.000],
  ["M9", 124.040, 175.000],
  ["M9", 124.040, 181.000],
  ["M9", 117.560, 169.000],
  ["M9", 117.560, 175.000],
  ["M9", 117.560, 181.000],
  ["M9", 130.520, 219.000],
  ["M9", 130.520, 225.000],
  ["M9", 130.520, 231.000],
  ["M9", 124.040, 219.000],
  ["M9", 124.040, 225.000],
  ["M9", 124.040, 231.000],
  ["M9", 117.560, 219.000],
  ["M9", 117.560, 225.000],
  ["M9", 117.560, 231.000],
  ["M9", 130.520, 269.000],
  ["M9", 130.520, 275.000],
  ["M9", 130.520, 281.000],
  ["M9", 124.040, 269.000],
  ["M9", 124.040, 275.000],
  ["M9", 124.040, 281.000],
  ["M9", 117.560, 269.000],
  ["M9", 117.560, 275.000],
  ["M9", 117.560, 281.000],
  ["M9", 130.520, 319.000],
  ["M9", 130.520, 325.000],
  ["M9", 130.520, 331.000],
  ["M9", 124.040, 319.000],
  ["M9", 124.040, 325.000],
  ["M9", 124.040, 331.000],
  ["M9", 117.560, 319.000],
  ["M9", 117.560, 325.000],
  ["M9", 117.560, 331.000],
  ["M9", 130.520, 369.000],
  ["M9", 130.520, 375.000],
  ["M9", 130.520, 381.000],
  ["M9", 124.040, 369.000],
  ["M9", 124.040, 375.000],
  ["M9", 124.040, 381.000],
  ["M9", 117.560, 369.000],
  ["M9", 117.560, 375.000],
  ["M9", 117.560, 381.000],
  ["M9", 130.520, 419.000],
  ["M9", 130.520, 425.000],
  ["M9", 130.520, 431.000],
  ["M9", 124.040, 419.000],
  ["M9", 124.040, 425.000],
  ["M9", 124.040, 431.000],
  ["M9", 117.560, 419.000],
  ["M9", 117.560, 425.000],
  ["M9", 117.560, 431.000],
  ["M9", 130.520, 469.000],
  ["M9", 130.520, 475.000],
  ["M9", 130.520, 481.000],
  ["M9", 124.040, 469.000],
  ["M9", 124.040, 475.000],
  ["M9", 124.040, 481.000],
  ["M9", 117.560, 469.000],
  ["M9", 117.560, 475.000],
  ["M9", 117.560, 481.000],
  ["M9", 130.520, 519.000],
  ["M9", 130.520, 525.000],
  ["M9", 130.520, 531.000],
  ["M9", 124.040, 519.000],
  ["M9", 124.040, 525.000],
  ["M9", 124.040, 531.000],
  ["M9", 117.560, 519.000],
  ["M9", 117.560, 525.000],
  ["M9", 117.560, 531.000],
  ["M9", 130.520, 569.000],
  ["M9", 130.520, 575.000],
  ["M9", 130.520, 581.000],
  ["M9", 124.040, 569.000],
  ["M9", 124.040, 575.000],
  ["M9", 124.040, 581.000],
  ["M9", 117.560, 569.000],
  ["M9", 117.560, 575.000],
  ["M9", 117.560, 581.000],
  ["M9", 130.520, 619.000],
  ["M9", 130.520, 625.000],
  ["M9", 130.520, 631.000],
  ["M9", 124.040, 619.000],
  ["M9", 124.040, 625.000],
  ["M9", 124.040, 631.000],
  ["M9", 117.560, 619.000],
  ["M9", 117.560, 625.000],
  ["M9", 117.560, 631.000],
  ["M9", 130.520, 669.000],
  ["M9", 130.520, 675.000],
  ["M9", 130.520, 681.000],
  ["M9", 124.040, 669.000],
  ["M9", 124.040, 675.000],
  ["M9", 124.040, 681.000],
  ["M9", 117.560, 669.000],
  ["M9", 117.560, 675.000],
  ["M9", 117.560, 681.000],
  ["M9", 130.520, 719.000],
  ["M9", 130.520, 725.000],
  ["M9", 130.520, 731.000],
  ["M9", 124.040, 719.000],
  ["M9", 124.040, 725.000],
  ["M9", 124.040, 731.000],
  ["M9", 117.560, 719.000],
  ["M9", 117.560, 725.000],
  ["M9", 117.560, 731.000],
  ["M9", 182.360, 19.000],
  ["M9", 182.360, 25.000],
  ["M9", 182.360, 31.000],
  ["M9", 175.880, 19.000],
  ["M9", 175.880, 25.000],
  ["M9", 175.880, 31.000],
  ["M9", 169.400, 19.000],
  ["M9", 169.400, 25.000],
  ["M9", 169.400, 31.000],
  ["M9", 182.360, 69.000],
  ["M9", 182.360, 75.000],
  ["M9", 182.360, 81.000],
  ["M9", 175.880, 69.000],
  ["M9", 175.880, 75.000],
  ["M9", 175.880, 81.000],
  ["M9", 169.400, 69.000],
  ["M9", 169.400, 75.000],
  ["M9", 169.400, 81.000],
  ["M9", 182.360, 119.000],
  ["M9", 182.360, 125.000],
  ["M9", 182.360, 131.000],
  ["M9", 175.880, 119.000],
  ["M9", 175.880, 125.000],
  ["M9", 175.880, 131.000],
  ["M9", 169.400, 119.000],
  ["M9", 169.400, 125.000],
  ["M9", 169.400, 131.000],
  ["M9", 182.360, 169.000],
  ["M9", 182.360, 175.000],
  ["M9", 182.360, 181.000],
  ["M9", 175.880, 169.000],
  ["M9", 175.880, 175.000],
  ["M9", 175.880, 181.000],
  ["M9", 169.400, 169.000],
  ["M9", 169.400, 175.000],
  ["M9", 169.400, 181.000],
  ["M9", 182.360, 219.000],
  ["M9", 182.360, 225.000],
  ["M9", 182.360, 231.000],
  ["M9", 175.880, 219.000],
  ["M9", 175.880, 225.000],
  ["M9", 175.880, 231.000],
  ["M9", 169.400, 219.000],
  ["M9", 169.400, 225.000],
  ["M9", 169.400, 231.000],
  ["M9", 182.360, 269.000],
  ["M9", 182.360, 275.000],
  ["M9", 182.360, 281.000],
  ["M9", 175.880, 269.000],
  ["M9", 175.880, 275.000],
  ["M9", 175.880, 281.000],
  ["M9", 169.400, 269.000],
  ["M9", 169.400, 275.000],
  ["M9", 169.400, 281.000],
  ["M9", 182.360, 319.000],
  ["M9", 182.360, 325.000],
  ["M9", 182.360, 331.000],
  ["M9", 175.880, 319.000],
  ["M9", 175.880, 325.000],
  ["M9", 175.880, 331.000],
  ["M9", 169.400, 319.000],
  ["M9", 169.400, 325.000],
  ["M9", 169.400, 331.000],
  ["M9", 182.360, 369.000],
  ["M9", 182.360, 375.000],
  ["M9", 182.360, 381.000],
  ["M9", 175.880, 369.000],
  ["M9", 175.880, 375.000],
  ["M9", 175.880, 381.000],
  ["M9", 169.400, 369.000],
  ["M9", 169.400, 375.000],
  ["M9", 169.400, 381.000],
  ["M9", 182.360, 419.000],
  ["M9", 182.360, 425.000],
  ["M9", 182.360, 431.000],
  ["M9", 175.880, 419.000],
  ["M9", 175.880, 425.000],
  ["M9", 175.880, 431.000],
  ["M9", 169.400, 419.000],
  ["M9", 169.400, 425.000],
  ["M9", 169.400, 431.000],
  ["M9", 182.360, 469.000],
  ["M9", 182.360, 475.000],
  ["M9", 182.360, 481.000],
  ["M9", 175.880, 469.000],
  ["M9", 175.880, 475.000],
  ["M9", 175.880, 481.000],
  ["M9", 169.400, 469.000],
  ["M9", 169.400, 475.000],
  ["M9", 169.400, 481.000],
  ["M9", 182.360, 519.000],
  ["M9", 182.360, 525.000],
  ["M9", 182.360, 531.000],
  ["M9", 175.880, 519.000],
  ["M9", 175.880, 525.000],
  ["M9", 175.880, 531.000],
  ["M9", 169.400, 519.000],
  ["M9", 169.400, 525.000],
  ["M9", 169.400, 531.000],
  ["M9", 182.360, 569.000],
  ["M9", 182.360, 575.000],
  ["M9", 182.360, 581.000],
  ["M9", 175.880, 569.000],
  ["M9", 175.880, 575.000],
  ["M9", 175.880, 581.000],
  ["M9", 169.400, 569.000],
  ["M9", 169.400, 575.000],
  ["M9", 169.400, 581.000],
  ["M9", 182.360, 619.000],
  ["M9", 182.360, 625.000],
  ["M9", 182.360, 631.000],
  ["M9", 175.880, 619.000],
  ["M9", 175.880, 625.000],
  ["M9", 175.880, 631.000],
  ["M9", 169.400, 619.000],
  ["M9", 169.400, 625.000],
  ["M9", 169.400, 631.000],
  ["M9", 182.360, 669.000],
  ["M9", 182.360, 675.000],
  ["M9", 182.360, 681.000],
  ["M9", 175.880, 669.000],
  ["M9", 175.880, 675.000],
  ["M9", 175.880, 681.000],
  ["M9", 169.400, 669.000],
  ["M9", 169.400, 675.000],
  ["M9", 169.400, 681.000],
  ["M9", 182.360, 719.000],
  ["M9", 182.360, 725.000],
  ["M9", 182.360, 731.000],
  ["M9", 175.880, 719.000],
  ["M9", 175.880, 725.000],
  ["M9", 175.880, 731.000],
  ["M9", 169.400, 719.000],
  ["M9", 169.400, 725.000],
  ["M9", 169.400, 731.000],
]
sources.VSS = [
  ["M9", 56.000, 44.000],
  ["M9", 56.000, 50.000],
  ["M9", 56.000, 56.000],
  ["M9", 49.520, 44.000],
  ["M9", 49.520, 50.000],
  ["M9", 49.520, 56.000],
  ["M9", 43.040, 44.000],
  ["M9", 43.040, 50.000],
  ["M9", 43.040, 56.000],
  ["M9", 56.000, 94.000],
  ["M9", 56.000, 100.000],
  ["M9", 56.000, 106.000],
  ["M9", 49.520, 94.000],
  ["M9", 49.520, 100.000],
  ["M9", 49.520, 106.000],
  ["M9", 43.040, 94.000],
  ["M9", 43.040, 100.000],
  ["M9", 43.040, 106.000],
  ["M9", 56.000, 144.000],
  ["M9", 56.000, 150.000],
  ["M9", 56.000, 156.000],
  ["M9", 49.520, 144.000],
  ["M9", 49.520, 150.000],
  ["M9", 49.520, 156.000],
  ["M9", 43.040, 144.000],
  ["M9", 43.040, 150.000],
  ["M9", 43.040, 156.000],
  ["M9", 56.000, 194.000],
  ["M9", 56.000, 200.000],
  ["M9", 56.000, 206.000],
  ["M9", 49.520, 194.000],
  ["M9", 49.520, 200.000],
  ["M9", 49.520, 206.000],
  ["M9", 43.040, 194.000],
  ["M9", 43.040, 200.000],
  ["M9", 43.040, 206.000],
  ["M9", 56.000, 244.000],
  ["M9", 56.000, 250.000],
  ["M9", 56.000, 256.000],
  ["M9", 49.520, 244.000],
  ["M9", 49.520, 250.000],
  ["M9", 49.520, 256.000],
  ["M9", 43.040, 244.000],
  ["M9", 43.040, 250.000],
  ["M9", 43.040, 256.000],
  ["M9", 56.000, 294.000],
  ["M9", 56.000, 300.000],
  ["M9", 56.000, 306.000],
  ["M9", 49.520, 294.000],
  ["M9", 49.520, 300.000],
  ["M9", 49.520, 306.000],
  ["M9", 43.040, 294.000],
  ["M9", 43.040, 300.000],
  ["M9", 43.040, 306.000],
  ["M9", 56.000, 344.000],
  ["M9", 56.000, 350.000],
  ["M9", 56.000, 356.000],
  ["M9", 49.520, 344.000],
  ["M9", 49.520, 350.000],
  ["M9", 49.520, 356.000],
  ["M9", 43.040, 344.000],
  ["M9", 43.040, 350.000],
  ["M9", 43.040, 356.000],
  ["M9", 56.000, 394.000],
  ["M9", 56.000, 400.000],
  ["M9", 56.000, 406.000],
  ["M9", 49.520, 394.000],
  ["M9", 49.520, 400.000],
  ["M9", 49.520, 406.000],
  ["M9", 43.040, 394.000],
  ["M9", 43.040, 400.000],
  ["M9", 43.040, 406.000],
  ["M9", 56.000, 444.000],
  ["M9", 56.000, 450.000],
  ["M9", 56.000, 456.000],
  ["M9", 49.520, 444.000],
  ["M9", 49.520, 450.000],
  ["M9", 49.520, 456.000],
  ["M9", 43.040, 444.000],
  ["M9", 43.040, 450.000],
  ["M9", 43.040, 456.000],
  ["M9", 56.000, 494.000],
  ["M9", 56.000, 500.000],
  ["M9", 56.000, 506.000],
  ["M9", 49.520, 494.000],
  ["M9", 49.520, 500.000],
  ["M9", 49.520, 506.000],
  ["M9", 43.040, 494.000],
  ["M9", 43.040, 500.000],
  ["M9", 43.040, 506.000],
  ["M9", 56.000, 544.000],
  ["M9", 56.000, 550.000],
  ["M9", 56.000, 556.000],
  ["M9", 49.520, 544.000],
  ["M9", 49.520, 550.000],
  ["M9", 49.520, 556.000],
  ["M9", 43.040, 544.000],
  ["M9", 43.040, 550.000],
  ["M9", 43.040, 556.000],
  ["M9", 56.000, 594.000],
  ["M9", 56.000, 600.000],
  ["M9", 56.000, 606.000],
  ["M9", 49.520, 594.000],
  ["M9", 49.520, 600.000],
  ["M9", 49.520, 606.000],
  ["M9", 43.040, 594.000],
  ["M9", 43.040, 600.000],
  ["M9", 43.040, 606.000],
  ["M9", 56.000, 644.000],
  ["M9", 56.000, 650.000],
  ["M9", 56.000, 656.000],
  ["M9", 49.520, 644.000],
  ["M9", 49.520, 650.000],
  ["M9", 49.520, 656.000],
  ["M9", 43.040, 644.000],
  ["M9", 43.040, 650.000],
  ["M9", 43.040, 656.000],
  ["M9", 56.000, 694.000],
  ["M9", 56.000, 700.000],
  ["M9", 56.000, 706.000],
  ["M9", 49.520, 694.000],
  ["M9", 49.520, 700.000],
  ["M9", 49.520, 706.000],
  ["M9", 43.040, 694.000],
  ["M9", 43.040, 700.000],
  ["M9", 43.040, 706.000],
  ["M9", 56.000, 744.000],
  ["M9", 56.000, 750.000],
  ["M9", 56.000, 756.000],
  ["M9", 49.520, 744.000],
  ["M9", 49.520, 750.000],
  ["M9", 49.520, 756.000],
  ["M9", 43.040, 744.000],
  ["M9", 43.040, 750.000],
  ["M9", 43.040, 756.000],
  ["M9", 107.840, 44.000],
  ["M9", 107.840, 50.000],
  ["M9", 107.840, 56.000],
  ["M9", 101.360, 44.000],
  ["M9", 101.360, 50.000],
  ["M9", 101.360, 56.000],
  ["M9", 94.880, 44.000],
  ["M9", 94.880, 50.000],
  ["M9", 94.880, 56.000],
  ["M9", 107.840, 94.000],
  ["M9", 107.840, 100.000],
  ["M9", 107.840, 106.000],
  ["M9", 101.360, 94.000],
  ["M9", 101.360, 100.000],
  ["M9", 101.360, 106.000],
  ["M9", 94.880, 94.000],
  ["M9", 94.880, 100.000],
  ["M9", 94.880, 106.000],
  ["M9", 107.840, 144.000],
  ["M9", 107.840, 150.000],
  ["M9", 107.840, 156.000],
  ["M9", 101.360, 144.000],
  ["M9", 101.360, 150.000],
  ["M9", 101.360, 156.000],
  ["M9", 94.880, 144.000],
  ["M9", 94.880, 150.000],
  ["M9", 94.880, 156.000],
  ["M9", 107.840, 194.000],
  ["M9", 107.840, 200.000],
  ["M9", 107.840, 206.000],
  ["M9", 101.360, 194.000],
  ["M9", 101.360, 200.000],
  ["M9", 101.360, 206.000],
  ["M9", 94.880, 194.000],
  ["M9", 94.880, 200.000],
  ["M9", 94.880, 206.000],
  ["M9", 107.840, 244.000],
  ["M9", 107.840, 250.000],
  ["M9", 107.840, 256.000],
  ["M9", 101.360, 244.000],
  ["M9", 101.360, 250.000],
  ["M9", 101.360, 256.000],
  ["M9", 94.880, 244.000],
  ["M9", 94.880, 250.000],
  ["M9", 94.880, 256.000],
  ["M9", 107.840, 294.000],
  ["M9", 107.840, 300.000],
  ["M9", 107.840, 306.000],
  ["M9", 101.360, 294.000],
  ["M9", 101.360, 300.000],
  ["M9", 101.360, 306.000],
  ["M9", 94.880, 294.000],
  ["M9", 94.880, 300.000],
  ["M9", 94.880, 306.000],
  ["M9", 107.840, 344.000],
  ["M9", 107.840, 350.000],
  ["M9", 107.840, 356.000],
  ["M9", 101.360, 344.000],
  ["M9", 101.360, 350.000],
  ["M9", 101.360, 356.000],
  ["M9", 94.880, 344.000],
  ["M9", 94.880, 350.000],
  ["M9", 94.880, 356.000],
  ["M9", 107.840, 394.000],
  ["M9", 107.840, 400.000],
  ["M9", 107.840, 406.000],
  ["M9", 101.360, 394.000],
  ["M9", 101.360, 400.000],
  ["M9", 101.360, 406.000],
  ["M9", 94.880, 394.000],
  ["M9", 94.880, 400.000],
  ["M9", 94.880, 406.000],
  ["M9", 107.840, 444.000],
  ["M9", 107.840, 450.000],
  ["M9", 107.840, 456.000],
  ["M9", 101.360, 444.000],
  ["M9", 101.360, 450.000],
  ["M9", 101.360, 456.000],
  ["M9", 94.880, 444.000],
  ["M9", 94.880, 450.000],
  ["M9", 94.880, 456.000],
  ["M9", 107.840, 494.000],
  ["M9", 107.840, 500.000],
  ["M9", 107.840, 506.000],
  ["M9", 101.360, 494.000],
  ["M9", 101.360, 500.000],
  ["M9", 101.360, 506.000],
  ["M9", 94.880, 494.000],
  ["M9", 94.880, 500.000],
  ["M9", 94.880, 506.000],
  ["M9", 107.840, 544.000],
  ["M9", 107.840, 550.000],
  ["M9", 107.840, 556.000],
  ["M9", 101.360, 544.000],
  ["M9", 101.360, 550.000],
  ["M9", 101.360, 556.000],
  ["M9", 94.880, 544.000],
  ["M9", 94.880, 550.000],
  ["M9", 94.880, 556.000],
  ["M9", 107.840, 594.000],
  ["M9", 107.840, 600.000],
  ["M9", 107.840, 606.000],
  ["M9", 101.360, 594.000],
  ["M9", 101.360, 600.000],
  ["M9", 101.360, 606.000],
  ["M9", 94.880, 594.000],
  ["M9", 94.880, 600.000],
  ["M9", 94.880, 606.000],
  ["M9", 107.840, 644.000],
  ["M9", 107.840, 650.000],
  ["M9", 107.840, 656.000],
  ["M9", 101.360, 644.000],
  ["M9", 101.360, 650.000],
  ["M9", 101.360, 656.000],
  ["M9", 94.880, 644.000],
  ["M9", 94.880, 650.000],
  ["M9", 94.880, 656.000],
  ["M9", 107.840, 694.000],
  ["M9", 107.840, 700.000],
  ["M9", 107.840, 706.000],
  ["M9", 101.360, 694.000],
  ["M9", 101.360, 700.000],
  ["M9", 101.360, 706.000],
  ["M9", 94.880, 694.000],
  ["M9", 94.880, 700.000],
  ["M9", 94.880, 706.000],
  ["M9", 107.840, 744.000],
  ["M9", 107.840, 750.000],
  ["M9", 107.840, 756.000],
  ["M9", 101.360, 744.000],
  ["M9", 101.360, 750.000],
  ["M9", 101.360, 756.000],
  ["M9", 94.880, 744.000],
  ["M9", 94.880, 750.000],
  ["M9", 94.880, 756.000],
  ["M9", 153.200, 44.000],
  ["M9", 153.200, 50.000],
  ["M9", 153.200, 56.000],
  ["M9", 146.720, 44.000],
  ["M9", 146.720, 50.000],
  ["M9", 146.720, 56.000],
  ["M9", 153.200, 94.000],
  ["M9", 153.200, 100.000],
  ["M9", 153.200, 106.000],
  ["M9", 146.720, 94.000],
  ["M9", 146.720, 100.000],
  ["M9", 146.720, 106.000],
  ["M9", 153.200, 144.000],
  ["M9", 153.200, 150.000],
  ["M9", 153.200, 156.000],
  ["M9", 146.720, 144.000],
  ["M9", 146.720, 150.000],
  ["M9", 146.720, 156.000],
  ["M9", 153.200, 194.000],
  ["M9", 153.200, 200.000],
  ["M9", 153.200, 206.000],
  ["M9", 146.720, 194.000],
  ["M9", 146.720, 200.000],
  ["M9", 146.720, 206.000],
  ["M9", 153.200, 244.000],
  ["M9", 153.200, 250.000],
  ["M9", 153.200, 256.000],
  ["M9", 146.720, 244.000],
  ["M9", 146.720, 250.000],
  ["M9", 146.720, 256.000],
  ["M9", 153.200, 294.000],
  ["M9", 153.200, 300.000],
  ["M9", 153.200, 306.000],
  ["M9", 146.720, 294.000],
  ["M9", 146.720, 300.000],
  ["M9", 146.720, 306.000],
  ["M9", 153.200, 344.000],
  ["M9", 153.200, 350.000],
  ["M9", 153.200, 356.000],
  ["M9", 146.720, 344.000],
  ["M9", 146.720, 350.000],
  ["M9", 146.720, 356.000],
  ["M9", 153.200, 394.000],
  ["M9", 153.200, 400.000],
  ["M9", 153.200, 406.000],
  ["M9", 146.720, 394.000],
  ["M9", 146.720, 400.000],
  ["M9", 146.720, 406.000],
  ["M9", 153.200, 444.000],
  ["M9", 153.200, 450.000],
  ["M9", 153.200, 456.000],
  ["M9", 146.720, 444.000],
  ["M9", 146.720, 450.000],
  ["M9", 146.720, 456.000],
  ["M9", 153.200, 494.000],
  ["M9", 153.200, 500.000],
  ["M9", 153.200, 506.000],
  ["M9", 146.720, 494.000],
  ["M9", 146.720, 500.000],
  ["M9", 146.720, 506.000],
  ["M9", 153.200, 544.000],
  ["M9", 153.200, 550.000],
  ["M9", 153.200, 556.000],
  ["M9", 146.720, 544.000],
  ["M9", 146.720, 550.000],
  ["M9", 146.720, 556.000],
  ["M9", 153.200, 594.000],
  ["M9", 153.200, 600.000],
  ["M9", 153.200, 606.000],
  ["M9", 146.720, 594.000],
  ["M9", 146.720, 600.000],
  ["M9", 146.720, 606.000],
  ["M9", 153.200, 644.000],
  ["M9", 153.200, 650.000],
  ["M9", 153.200, 656.000],
  ["M9", 146.720, 644.000],
  ["M9", 146.720, 650.000],
  ["M9", 146.720, 656.000],
  ["M9", 153.200, 694.000],
  ["M9", 153.200, 700.000],
  ["M9", 153.200, 706.000],
  ["M9", 146.720, 694.000],
  ["M9", 146.720, 700.000],
  ["M9", 146.720, 706.000],
  ["M9", 153.200, 744.000],
  ["M9", 153.200, 750.000],
  ["M9", 153.200, 756.000],
  ["M9", 146.720, 744.000],
  ["M9", 146.720, 750.000],
  ["M9", 146.720, 756.000],
  ["M9", 205.040, 44.000],
  ["M9", 205.040, 50.000],
  ["M9", 205.040, 56.000],
  ["M9", 198.560, 44.000],
  ["M9", 198.560, 50.000],
  ["M9", 198.560, 56.000],
  ["M9", 192.080, 44.000],
  ["M9", 192.080, 50.000],
  ["M9", 192.080, 56.000],
  ["M9", 205.040, 94.000],
  ["M9", 205.040, 100.000],
  ["M9", 205.040, 106.000],
  ["M9", 198.560, 94.000],
  ["M9", 198.560, 100.000],
  ["M9", 198.560, 106.000],
  ["M9", 192.080, 94.000],
  ["M9", 192.080, 100.000],
  ["M9", 192.080, 106.000],
  ["M9", 205.040, 144.000],
  ["M9", 205.040, 150.000],
  ["M9", 205.040, 156.000],
  ["M9", 198.560, 144.000],
  ["M9", 198.560, 150.000],
  ["M9", 198.560, 156.000],
  ["M9", 192.080, 144.000],
  ["M9", 192.080, 150.000],
  ["M9", 192.080, 156.000],
  ["M9", 205.040, 194.000],
  ["M9", 205.040, 200.000],
  ["M9", 205.040, 206.000],
  ["M9", 198.560, 194.000],
  ["M9", 198.560, 200.000],
  ["M9", 198.560, 206.000],
  ["M9", 192.080, 194.000],
  ["M9", 192.080, 200.000],
  ["M9", 192.080, 206.000],
  ["M9", 205.040, 244.000],
  ["M9", 205.040, 250.000],
  ["M9", 205.040, 256.000],
  ["M9", 198.560, 244.000],
  ["M9", 198.560, 250.000],
  ["M9", 198.560, 256.000],
  ["M9", 192.080, 244.000],
  ["M9", 192.080, 250.000],
  ["M9", 192.080, 256.000],
  ["M9", 205.040, 294.000],
  ["M9", 205.040, 300.000],
  ["M9", 205.040, 306.000],
  ["M9", 198.560, 294.000],
  ["M9", 198.560, 300.000],
  ["M9", 198.560, 306.000],
  ["M9", 192.080, 294.000],
  ["M9", 192.080, 300.000],
  ["M9", 192.080, 306.000],
  ["M9", 205.040, 344.000],
  ["M9", 205.040, 350.000],
  ["M9", 205.040, 356.000],
  ["M9", 198.560, 344.000],
  ["M9", 198.560, 350.000],
  ["M9", 198.560, 356.000],
  ["M9", 192.080, 344.000],
  ["M9", 192.080, 350.000],
  ["M9", 192.080, 356.000],
  ["M9", 205.040, 394.000],
  ["M9", 205.040, 400.000],
  ["M9", 205.040, 406.000],
  ["M9", 198.560, 394.000],
  ["M9", 198.560, 400.000],
  ["M9", 198.560, 406.000],
  ["M9", 192.080, 394.000],
  ["M9", 192.080, 400.000],
  ["M9", 192.080, 406.000],
  ["M9", 205.040, 444.000],
  ["M9", 205.040, 450.000],
  ["M9", 205.040, 456.000],
  ["M9", 198.560, 444.000],
  ["M9", 198.560, 450.000],
  ["M9", 198.560, 456.000],
  ["M9", 192.080, 444.000],
  ["M9", 192.080, 450.000],
  ["M9", 192.080, 456.000],
  ["M9", 205.040, 494.000],
  ["M9", 205.040, 500.000],
  ["M9", 205.040, 506.000],
  ["M9", 198.560, 494.000],
  ["M9", 198.560, 500.000],
  ["M9", 198.560, 506.000],
  ["M9", 192.080, 494.000],
  ["M9", 192.080, 500.000],
  ["M9", 192.080, 506.000],
  ["M9", 205.040, 544.000],
  ["M9", 205.040, 550.000],
  ["M9", 205.040, 556.000],
  ["M9", 198.560, 544.000],
  ["M9", 198.560, 550.000],
  ["M9", 198.560, 556.000],
  ["M9", 192.080, 544.000],
  ["M9", 192.080, 550.000],
  ["M9", 192.080, 556.000],
  ["M9", 205.040, 594.000],
  ["M9", 205.040, 600.000],
  ["M9", 205.040, 606.000],
  ["M9", 198.560, 594.000],
  ["M9", 198.560, 600.000],
  ["M9", 198.560, 606.000],
  ["M9", 192.080, 594.000],
  ["M9", 192.080, 600.000],
  ["M9", 192.080, 606.000],
  ["M9", 205.040, 644.000],
  ["M9", 205.040, 650.000],
  ["M9", 205.040, 656.000],
  ["M9", 198.560, 644.000],
  ["M9", 198.560, 650.000],
  ["M9", 198.560, 656.000],
  ["M9", 192.080, 644.000],
  ["M9", 192.080, 650.000],
  ["M9", 192.080, 656.000],
  ["M9", 205.040, 694.000],
  ["M9", 205.040, 700.000],
  ["M9", 205.040, 706.000],
  ["M9", 198.560, 694.000],
  ["M9", 198.560, 700.000],
  ["M9", 198.560, 706.000],
  ["M9", 192.080, 694.000],
  ["M9", 192.080, 700.000],
  ["M9", 192.080, 706.000],
  ["M9", 205.040, 744.000],
  ["M9", 205.040, 750.000],
  ["M9", 205.040, 756.000],
  ["M9", 198.560, 744.000],
  ["M9", 198.560, 750.000],
  ["M9", 198.560, 756.000],
  ["M9", 192.080, 744.000],
  ["M9", 192.080, 750.000],
  ["M9", 192.080, 756.000],
]
