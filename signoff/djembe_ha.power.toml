# written by make top-power-sources from the power grid stage's bump feed points
[power]
sources.VDD = [
  ["M9", 30.780, 19.600],
  ["M9", 30.780, 25.000],
  ["M9", 30.780, 30.400],
  ["M9", 19.980, 19.600],
  ["M9", 19.980, 25.000],
  ["M9", 19.980, 30.400],
  ["M9", 30.780, 69.600],
  ["M9", 30.780, 75.000],
  ["M9", 30.780, 80.400],
  ["M9", 19.980, 69.600],
  ["M9", 19.980, 75.000],
  ["M9", 19.980, 80.400],
  ["M9", 30.780, 119.600],
  ["M9", 30.780, 125.000],
  ["M9", 30.780, 130.400],
  ["M9", 19.980, 119.600],
  ["M9", 19.980, 125.000],
  ["M9", 19.980, 130.400],
  ["M9", 30.780, 169.600],
  ["M9", 30.780, 175.000],
  ["M9", 30.780, 180.400],
  ["M9", 19.980, 169.600],
  ["M9", 19.980, 175.000],
  ["M9", 19.980, 180.400],
  ["M9", 30.780, 219.600],
  ["M9", 30.780, 225.000],
  ["M9", 30.780, 230.400],
  ["M9", 19.980, 219.600],
  ["M9", 19.980, 225.000],
  ["M9", 19.980, 230.400],
  ["M9", 30.780, 269.600],
  ["M9", 30.780, 275.000],
  ["M9", 30.780, 280.400],
  ["M9", 19.980, 269.600],
  ["M9", 19.980, 275.000],
  ["M9", 19.980, 280.400],
  ["M9", 30.780, 319.600],
  ["M9", 30.780, 325.000],
  ["M9", 30.780, 330.400],
  ["M9", 19.980, 319.600],
  ["M9", 19.980, 325.000],
  ["M9", 19.980, 330.400],
  ["M9", 73.980, 19.600],
  ["M9", 73.980, 25.000],
  ["M9", 73.980, 30.400],
  ["M9", 73.980, 69.600],
  ["M9", 73.980, 75.000],
  ["M9", 73.980, 80.400],
  ["M9", 73.980, 119.600],
  ["M9", 73.980, 125.000],
  ["M9", 73.980, 130.400],
  ["M9", 73.980, 169.600],
  ["M9", 73.980, 175.000],
  ["M9", 73.980, 180.400],
  ["M9", 73.980, 219.600],
  ["M9", 73.980, 225.000],
  ["M9", 73.980, 230.400],
  ["M9", 73.980, 269.600],
  ["M9", 73.980, 275.000],
  ["M9", 73.980, 280.400],
  ["M9", 73.980, 319.600],
  ["M9", 73.980, 325.000],
  ["M9", 73.980, 330.400],
  ["M9", 127.980, 69.600],
  ["M9", 127.980, 75.000],
  ["M9", 127.980, 80.400],
  ["M9", 127.980, 119.600],
  ["M9", 127.980, 125.000],
  ["M9", 127.980, 130.400],
  ["M9", 127.980, 169.600],
  ["M9", 127.980, 175.000],
  ["M9", 127.980, 180.400],
  ["M9", 127.980, 219.600],
  ["M9", 127.980, 225.000],
  ["M9", 127.980, 230.400],
  ["M9", 127.980, 269.600],
  ["M9", 127.980, 275.000],
  ["M9", 127.980, 280.400],
  ["M9", 127.980, 319.600],
  ["M9", 127.980, 325.000],
  ["M9", 127.980, 330.400],
  ["M9", 181.980, 69.600],
  ["M9", 181.980, 75.000],
  ["M9", 181.980, 80.400],
  ["M9", 171.180, 69.600],
  ["M9", 171.180, 75.000],
  ["M9", 171.180, 80.400],
  ["M9", 181.980, 119.600],
  ["M9", 181.980, 125.000],
  ["M9", 181.980, 130.400],
  ["M9", 171.180, 119.600],
  ["M9", 171.180, 125.000],
  ["M9", 171.180, 130.400],
  ["M9", 181.980, 169.600],
  ["M9", 181.980, 175.000],
  ["M9", 181.980, 180.400],
  ["M9", 171.180, 169.600],
  ["M9", 171.180, 175.000],
  ["M9", 171.180, 180.400],
  ["M9", 181.980, 219.600],
  ["M9", 181.980, 225.000],
  ["M9", 181.980, 230.400],
  ["M9", 171.180, 219.600],
  ["M9", 171.180, 225.000],
  ["M9", 171.180, 230.400],
  ["M9", 181.980, 269.600],
  ["M9", 181.980, 275.000],
  ["M9", 181.980, 280.400],
  ["M9", 171.180, 269.600],
  ["M9", 171.180, 275.000],
  ["M9", 171.180, 280.400],
  ["M9", 181.980, 319.600],
  ["M9", 181.980, 325.000],
  ["M9", 181.980, 330.400],
  ["M9", 171.180, 319.600],
  ["M9", 171.180, 325.000],
  ["M9", 171.180, 330.400],
  ["M9", 225.180, 69.600],
  ["M9", 225.180, 75.000],
  ["M9", 225.180, 80.400],
  ["M9", 225.180, 119.600],
  ["M9", 225.180, 125.000],
  ["M9", 225.180, 130.400],
  ["M9", 225.180, 169.600],
  ["M9", 225.180, 175.000],
  ["M9", 225.180, 180.400],
  ["M9", 225.180, 219.600],
  ["M9", 225.180, 225.000],
  ["M9", 225.180, 230.400],
  ["M9", 225.180, 269.600],
  ["M9", 225.180, 275.000],
  ["M9", 225.180, 280.400],
  ["M9", 225.180, 319.600],
  ["M9", 225.180, 325.000],
  ["M9", 225.180, 330.400],
  ["M9", 279.180, 69.600],
  ["M9", 279.180, 75.000],
  ["M9", 279.180, 80.400],
  ["M9", 268.380, 69.600],
  ["M9", 268.380, 75.000],
  ["M9", 268.380, 80.400],
  ["M9", 279.180, 119.600],
  ["M9", 279.180, 125.000],
  ["M9", 279.180, 130.400],
  ["M9", 268.380, 119.600],
  ["M9", 268.380, 125.000],
  ["M9", 268.380, 130.400],
  ["M9", 279.180, 169.600],
  ["M9", 279.180, 175.000],
  ["M9", 279.180, 180.400],
  ["M9", 268.380, 169.600],
  ["M9", 268.380, 175.000],
  ["M9", 268.380, 180.400],
  ["M9", 279.180, 219.600],
  ["M9", 279.180, 225.000],
  ["M9", 279.180, 230.400],
  ["M9", 268.380, 219.600],
  ["M9", 268.380, 225.000],
  ["M9", 268.380, 230.400],
  ["M9", 279.180, 269.600],
  ["M9", 279.180, 275.000],
  ["M9", 279.180, 280.400],
  ["M9", 268.380, 269.600],
  ["M9", 268.380, 275.000],
  ["M9", 268.380, 280.400],
  ["M9", 279.180, 319.600],
  ["M9", 279.180, 325.000],
  ["M9", 279.180, 330.400],
  ["M9", 268.380, 319.600],
  ["M9", 268.380, 325.000],
  ["M9", 268.380, 330.400],
  ["M9", 322.380, 69.600],
  ["M9", 322.380, 75.000],
  ["M9", 322.380, 80.400],
  ["M9", 322.380, 119.600],
  ["M9", 322.380, 125.000],
  ["M9", 322.380, 130.400],
  ["M9", 322.380, 169.600],
  ["M9", 322.380, 175.000],
  ["M9", 322.380, 180.400],
  ["M9", 322.380, 219.600],
  ["M9", 322.380, 225.000],
  ["M9", 322.380, 230.400],
  ["M9", 322.380, 269.600],
  ["M9", 322.380, 275.000],
  ["M9", 322.380, 280.400],
  ["M9", 322.380, 319.600],
  ["M9", 322.380, 325.000],
  ["M9", 322.380, 330.400],
  ["M9", 376.380, 69.600],
  ["M9", 376.380, 75.000],
  ["M9", 376.380, 80.400],
  ["M9", 376.380, 119.600],
  ["M9", 376.380, 125.000],
  ["M9", 376.380, 130.400],
  ["M9", 376.380, 169.600],
  ["M9", 376.380, 175.000],
  ["M9", 376.380, 180.400],
  ["M9", 376.380, 219.600],
  ["M9", 376.380, 225.000],
  ["M9", 376.380, 230.400],
  ["M9", 376.380, 269.600],
  ["M9", 376.380, 275.000],
  ["M9", 376.380, 280.400],
  ["M9", 376.380, 319.600],
  ["M9", 376.380, 325.000],
  ["M9", 376.380, 330.400],
  ["M9", 430.380, 69.600],
  ["M9", 430.380, 75.000],
  ["M9", 430.380, 80.400],
  ["M9", 419.580, 69.600],
  ["M9", 419.580, 75.000],
  ["M9", 419.580, 80.400],
  ["M9", 430.380, 119.600],
  ["M9", 430.380, 125.000],
  ["M9", 430.380, 130.400],
  ["M9", 419.580, 119.600],
  ["M9", 419.580, 125.000],
  ["M9", 419.580, 130.400],
  ["M9", 430.380, 169.600],
  ["M9", 430.380, 175.000],
  ["M9", 430.380, 180.400],
  ["M9", 419.580, 169.600],
  ["M9", 419.580, 175.000],
  ["M9", 419.580, 180.400],
  ["M9", 430.380, 219.600],
  ["M9", 430.380, 225.000],
  ["M9", 430.380, 230.400],
  ["M9", 419.580, 219.600],
  ["M9", 419.580, 225.000],
  ["M9", 419.580, 230.400],
  ["M9", 430.380, 269.600],
  ["M9", 430.380, 275.000],
  ["M9", 430.380, 280.400],
  ["M9", 419.580, 269.600],
  ["M9", 419.580, 275.000],
  ["M9", 419.580, 280.400],
  ["M9", 430.380, 319.600],
  ["M9", 430.380, 325.000],
  ["M9", 430.380, 330.400],
  ["M9", 419.580, 319.600],
  ["M9", 419.580, 325.000],
  ["M9", 419.580, 330.400],
  ["M9", 473.580, 69.600],
  ["M9", 473.580, 75.000],
  ["M9", 473.580, 80.400],
  ["M9", 473.580, 119.600],
  ["M9", 473.580, 125.000],
  ["M9", 473.580, 130.400],
  ["M9", 473.580, 169.600],
  ["M9", 473.580, 175.000],
  ["M9", 473.580, 180.400],
  ["M9", 473.580, 219.600],
  ["M9", 473.580, 225.000],
  ["M9", 473.580, 230.400],
  ["M9", 473.580, 269.600],
  ["M9", 473.580, 275.000],
  ["M9", 473.580, 280.400],
  ["M9", 473.580, 319.600],
  ["M9", 473.580, 325.000],
  ["M9", 473.580, 330.400],
  ["M9", 527.580, 69.600],
  ["M9", 527.580, 75.000],
  ["M9", 527.580, 80.400],
  ["M9", 527.580, 119.600],
  ["M9", 527.580, 125.000],
  ["M9", 527.580, 130.400],
  ["M9", 527.580, 169.600],
  ["M9", 527.580, 175.000],
  ["M9", 527.580, 180.400],
  ["M9", 527.580, 219.600],
  ["M9", 527.580, 225.000],
  ["M9", 527.580, 230.400],
  ["M9", 527.580, 269.600],
  ["M9", 527.580, 275.000],
  ["M9", 527.580, 280.400],
  ["M9", 527.580, 319.600],
  ["M9", 527.580, 325.000],
  ["M9", 527.580, 330.400],
  ["M9", 581.580, 69.600],
  ["M9", 581.580, 75.000],
  ["M9", 581.580, 80.400],
  ["M9", 570.780, 69.600],
  ["M9", 570.780, 75.000],
  ["M9", 570.780, 80.400],
  ["M9", 581.580, 119.600],
  ["M9", 581.580, 125.000],
  ["M9", 581.580, 130.400],
  ["M9", 570.780, 119.600],
  ["M9", 570.780, 125.000],
  ["M9", 570.780, 130.400],
  ["M9", 581.580, 169.600],
  ["M9", 581.580, 175.000],
  ["M9", 581.580, 180.400],
  ["M9", 570.780, 169.600],
  ["M9", 570.780, 175.000],
  ["M9", 570.780, 180.400],
  ["M9", 581.580, 219.600],
  ["M9", 581.580, 225.000],
  ["M9", 581.580, 230.400],
  ["M9", 570.780, 219.600],
  ["M9", 570.780, 225.000],
  ["M9", 570.780, 230.400],
  ["M9", 581.580, 269.600],
  ["M9", 581.580, 275.000],
  ["M9", 581.580, 280.400],
  ["M9", 570.780, 269.600],
  ["M9", 570.780, 275.000],
  ["M9", 570.780, 280.400],
  ["M9", 581.580, 319.600],
  ["M9", 581.580, 325.000],
  ["M9", 581.580, 330.400],
  ["M9", 570.780, 319.600],
  ["M9", 570.780, 325.000],
  ["M9", 570.780, 330.400],
  ["M9", 624.780, 69.600],
  ["M9", 624.780, 75.000],
  ["M9", 624.780, 80.400],
  ["M9", 624.780, 119.600],
  ["M9", 624.780, 125.000],
  ["M9", 624.780, 130.400],
  ["M9", 624.780, 169.600],
  ["M9", 624.780, 175.000],
  ["M9", 624.780, 180.400],
  ["M9", 624.780, 219.600],
  ["M9", 624.780, 225.000],
  ["M9", 624.780, 230.400],
  ["M9", 624.780, 269.600],
  ["M9", 624.780, 275.000],
  ["M9", 624.780, 280.400],
  ["M9", 624.780, 319.600],
  ["M9", 624.780, 325.000],
  ["M9", 624.780, 330.400],
]
sources.VSS = [
  ["M9", 46.980, 44.600],
  ["M9", 46.980, 50.000],
  ["M9", 46.980, 55.400],
  ["M9", 46.980, 94.600],
  ["M9", 46.980, 100.000],
  ["M9", 46.980, 105.400],
  ["M9", 46.980, 144.600],
  ["M9", 46.980, 150.000],
  ["M9", 46.980, 155.400],
  ["M9", 46.980, 194.600],
  ["M9", 46.980, 200.000],
  ["M9", 46.980, 205.400],
  ["M9", 46.980, 244.600],
  ["M9", 46.980, 250.000],
  ["M9", 46.980, 255.400],
  ["M9", 46.980, 294.600],
  ["M9", 46.980, 300.000],
  ["M9", 46.980, 305.400],
  ["M9", 46.980, 344.600],
  ["M9", 46.980, 350.000],
  ["M9", 46.980, 355.400],
  ["M9", 100.980, 94.600],
  ["M9", 100.980, 100.000],
  ["M9", 100.980, 105.400],
  ["M9", 100.980, 144.600],
  ["M9", 100.980, 150.000],
  ["M9", 100.980, 155.400],
  ["M9", 100.980, 194.600],
  ["M9", 100.980, 200.000],
  ["M9", 100.980, 205.400],
  ["M9", 100.980, 244.600],
  ["M9", 100.980, 250.000],
  ["M9", 100.980, 255.400],
  ["M9", 100.980, 294.600],
  ["M9", 100.980, 300.000],
  ["M9", 100.980, 305.400],
  ["M9", 100.980, 344.600],
  ["M9", 100.980, 350.000],
  ["M9", 100.980, 355.400],
  ["M9", 154.980, 94.600],
  ["M9", 154.980, 100.000],
  ["M9", 154.980, 105.400],
  ["M9", 144.180, 94.600],
  ["M9", 144.180, 100.000],
  ["M9", 144.180, 105.400],
  ["M9", 154.980, 144.600],
  ["M9", 154.980, 150.000],
  ["M9", 154.980, 155.400],
  ["M9", 144.180, 144.600],
  ["M9", 144.180, 150.000],
  ["M9", 144.180, 155.400],
  ["M9", 154.980, 194.600],
  ["M9", 154.980, 200.000],
  ["M9", 154.980, 205.400],
  ["M9", 144.180, 194.600],
  ["M9", 144.180, 200.000],
  ["M9", 144.180, 205.400],
  ["M9", 154.980, 244.600],
  ["M9", 154.980, 250.000],
  ["M9", 154.980, 255.400],
  ["M9", 144.180, 244.600],
  ["M9", 144.180, 250.000],
  ["M9", 144.180, 255.400],
  ["M9", 154.980, 294.600],
  ["M9", 154.980, 300.000],
  ["M9", 154.980, 305.400],
  ["M9", 144.180, 294.600],
  ["M9", 144.180, 300.000],
  ["M9", 144.180, 305.400],
  ["M9", 154.980, 344.600],
  ["M9", 154.980, 350.000],
  ["M9", 154.980, 355.400],
  ["M9", 144.180, 344.600],
  ["M9", 144.180, 350.000],
  ["M9", 144.180, 355.400],
  ["M9", 198.180, 94.600],
  ["M9", 198.180, 100.000],
  ["M9", 198.180, 105.400],
  ["M9", 198.180, 144.600],
  ["M9", 198.180, 150.000],
  ["M9", 198.180, 155.400],
  ["M9", 198.180, 194.600],
  ["M9", 198.180, 200.000],
  ["M9", 198.180, 205.400],
  ["M9", 198.180, 244.600],
  ["M9", 198.180, 250.000],
  ["M9", 198.180, 255.400],
  ["M9", 198.180, 294.600],
  ["M9", 198.180, 300.000],
  ["M9", 198.180, 305.400],
  ["M9", 198.180, 344.600],
  ["M9", 198.180, 350.000],
  ["M9", 198.180, 355.400],
  ["M9", 252.180, 94.600],
  ["M9", 252.180, 100.000],
  ["M9", 252.180, 105.400],
  ["M9", 252.180, 144.600],
  ["M9", 252.180, 150.000],
  ["M9", 252.180, 155.400],
  ["M9", 252.180, 194.600],
  ["M9", 252.180, 200.000],
  ["M9", 252.180, 205.400],
  ["M9", 252.180, 244.600],
  ["M9", 252.180, 250.000],
  ["M9", 252.180, 255.400],
  ["M9", 252.180, 294.600],
  ["M9", 252.180, 300.000],
  ["M9", 252.180, 305.400],
  ["M9", 252.180, 344.600],
  ["M9", 252.180, 350.000],
  ["M9", 252.180, 355.400],
  ["M9", 306.180, 94.600],
  ["M9", 306.180, 100.000],
  ["M9", 306.180, 105.400],
  ["M9", 295.380, 94.600],
  ["M9", 295.380, 100.000],
  ["M9", 295.380, 105.400],
  ["M9", 306.180, 144.600],
  ["M9", 306.180, 150.000],
  ["M9", 306.180, 155.400],
  ["M9", 295.380, 144.600],
  ["M9", 295.380, 150.000],
  ["M9", 295.380, 155.400],
  ["M9", 306.180, 194.600],
  ["M9", 306.180, 200.000],
  ["M9", 306.180, 205.400],
  ["M9", 295.380, 194.600],
  ["M9", 295.380, 200.000],
  ["M9", 295.380, 205.400],
  ["M9", 306.180, 244.600],
  ["M9", 306.180, 250.000],
  ["M9", 306.180, 255.400],
  ["M9", 295.380, 244.600],
  ["M9", 295.380, 250.000],
  ["M9", 295.380, 255.400],
  ["M9", 306.180, 294.600],
  ["M9", 306.180, 300.000],
  ["M9", 306.180, 305.400],
  ["M9", 295.380, 294.600],
  ["M9", 295.380, 300.000],
  ["M9", 295.380, 305.400],
  ["M9", 306.180, 344.600],
  ["M9", 306.180, 350.000],
  ["M9", 306.180, 355.400],
  ["M9", 295.380, 344.600],
  ["M9", 295.380, 350.000],
  ["M9", 295.380, 355.400],
  ["M9", 349.380, 94.600],
  ["M9", 349.380, 100.000],
  ["M9", 349.380, 105.400],
  ["M9", 349.380, 144.600],
  ["M9", 349.380, 150.000],
  ["M9", 349.380, 155.400],
  ["M9", 349.380, 194.600],
  ["M9", 349.380, 200.000],
  ["M9", 349.380, 205.400],
  ["M9", 349.380, 244.600],
  ["M9", 349.380, 250.000],
  ["M9", 349.380, 255.400],
  ["M9", 349.380, 294.600],
  ["M9", 349.380, 300.000],
  ["M9", 349.380, 305.400],
  ["M9", 349.380, 344.600],
  ["M9", 349.380, 350.000],
  ["M9", 349.380, 355.400],
  ["M9", 403.380, 94.600],
  ["M9", 403.380, 100.000],
  ["M9", 403.380, 105.400],
  ["M9", 403.380, 144.600],
  ["M9", 403.380, 150.000],
  ["M9", 403.380, 155.400],
  ["M9", 403.380, 194.600],
  ["M9", 403.380, 200.000],
  ["M9", 403.380, 205.400],
  ["M9", 403.380, 244.600],
  ["M9", 403.380, 250.000],
  ["M9", 403.380, 255.400],
  ["M9", 403.380, 294.600],
  ["M9", 403.380, 300.000],
  ["M9", 403.380, 305.400],
  ["M9", 403.380, 344.600],
  ["M9", 403.380, 350.000],
  ["M9", 403.380, 355.400],
  ["M9", 446.580, 94.600],
  ["M9", 446.580, 100.000],
  ["M9", 446.580, 105.400],
  ["M9", 446.580, 144.600],
  ["M9", 446.580, 150.000],
  ["M9", 446.580, 155.400],
  ["M9", 446.580, 194.600],
  ["M9", 446.580, 200.000],
  ["M9", 446.580, 205.400],
  ["M9", 446.580, 244.600],
  ["M9", 446.580, 250.000],
  ["M9", 446.580, 255.400],
  ["M9", 446.580, 294.600],
  ["M9", 446.580, 300.000],
  ["M9", 446.580, 305.400],
  ["M9", 446.580, 344.600],
  ["M9", 446.580, 350.000],
  ["M9", 446.580, 355.400],
  ["M9", 500.580, 94.600],
  ["M9", 500.580, 100.000],
  ["M9", 500.580, 105.400],
  ["M9", 500.580, 144.600],
  ["M9", 500.580, 150.000],
  ["M9", 500.580, 155.400],
  ["M9", 500.580, 194.600],
  ["M9", 500.580, 200.000],
  ["M9", 500.580, 205.400],
  ["M9", 500.580, 244.600],
  ["M9", 500.580, 250.000],
  ["M9", 500.580, 255.400],
  ["M9", 500.580, 294.600],
  ["M9", 500.580, 300.000],
  ["M9", 500.580, 305.400],
  ["M9", 500.580, 344.600],
  ["M9", 500.580, 350.000],
  ["M9", 500.580, 355.400],
  ["M9", 554.580, 94.600],
  ["M9", 554.580, 100.000],
  ["M9", 554.580, 105.400],
  ["M9", 543.780, 94.600],
  ["M9", 543.780, 100.000],
  ["M9", 543.780, 105.400],
  ["M9", 554.580, 144.600],
  ["M9", 554.580, 150.000],
  ["M9", 554.580, 155.400],
  ["M9", 543.780, 144.600],
  ["M9", 543.780, 150.000],
  ["M9", 543.780, 155.400],
  ["M9", 554.580, 194.600],
  ["M9", 554.580, 200.000],
  ["M9", 554.580, 205.400],
  ["M9", 543.780, 194.600],
  ["M9", 543.780, 200.000],
  ["M9", 543.780, 205.400],
  ["M9", 554.580, 244.600],
  ["M9", 554.580, 250.000],
  ["M9", 554.580, 255.400],
  ["M9", 543.780, 244.600],
  ["M9", 543.780, 250.000],
  ["M9", 543.780, 255.400],
  ["M9", 554.580, 294.600],
  ["M9", 554.580, 300.000],
  ["M9", 554.580, 305.400],
  ["M9", 543.780, 294.600],
  ["M9", 543.780, 300.000],
  ["M9", 543.780, 305.400],
  ["M9", 554.580, 344.600],
  ["M9", 554.580, 350.000],
  ["M9", 554.580, 355.400],
  ["M9", 543.780, 344.600],
  ["M9", 543.780, 350.000],
  ["M9", 543.780, 355.400],
  ["M9", 597.780, 94.600],
  ["M9", 597.780, 100.000],
  ["M9", 597.780, 105.400],
  ["M9", 597.780, 144.600],
  ["M9", 597.780, 150.000],
  ["M9", 597.780, 155.400],
  ["M9", 597.780, 194.600],
  ["M9", 597.780, 200.000],
  ["M9", 597.780, 205.400],
  ["M9", 597.780, 244.600],
  ["M9", 597.780, 250.000],
  ["M9", 597.780, 255.400],
  ["M9", 597.780, 294.600],
  ["M9", 597.780, 300.000],
  ["M9", 597.780, 305.400],
  ["M9", 597.780, 344.600],
  ["M9", 597.780, 350.000],
  ["M9", 597.780, 355.400],
]
