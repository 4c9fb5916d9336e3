# Bump feed points of the top, written by flow/top/bumps.tcl from the floorplan (724.896 x 120.690 um)
# 15 x 3 bumps at 50 um pitch from (12.448, 10.345) um, VDD where column plus row is even
[power]
sources.VDD = [
  ["M9", 16.080, 3.345],
  ["M9", 16.080, 5.345],
  ["M9", 16.080, 7.345],
  ["M9", 16.080, 9.345],
  ["M9", 16.080, 11.345],
  ["M9", 16.080, 13.345],
  ["M9", 16.080, 15.345],
  ["M9", 16.080, 17.345],
  ["M9", 10.480, 3.345],
  ["M9", 10.480, 5.345],
  ["M9", 10.480, 7.345],
  ["M9", 10.480, 9.345],
  ["M9", 10.480, 11.345],
  ["M9", 10.480, 13.345],
  ["M9", 10.480, 15.345],
  ["M9", 10.480, 17.345],
  ["M9", 16.080, 103.345],
  ["M9", 16.080, 105.345],
  ["M9", 16.080, 107.345],
  ["M9", 16.080, 109.345],
  ["M9", 16.080, 111.345],
  ["M9", 16.080, 113.345],
  ["M9", 16.080, 115.345],
  ["M9", 16.080, 117.345],
  ["M9", 10.480, 103.345],
  ["M9", 10.480, 105.345],
  ["M9", 10.480, 107.345],
  ["M9", 10.480, 109.345],
  ["M9", 10.480, 111.345],
  ["M9", 10.480, 113.345],
  ["M9", 10.480, 115.345],
  ["M9", 10.480, 117.345],
  ["M9", 66.480, 53.345],
  ["M9", 66.480, 55.345],
  ["M9", 66.480, 57.345],
  ["M9", 66.480, 59.345],
  ["M9", 66.480, 61.345],
  ["M9", 66.480, 63.345],
  ["M9", 66.480, 65.345],
  ["M9", 66.480, 67.345],
  ["M9", 60.880, 53.345],
  ["M9", 60.880, 55.345],
  ["M9", 60.880, 57.345],
  ["M9", 60.880, 59.345],
  ["M9", 60.880, 61.345],
  ["M9", 60.880, 63.345],
  ["M9", 60.880, 65.345],
  ["M9", 60.880, 67.345],
  ["M9", 116.880, 3.345],
  ["M9", 116.880, 5.345],
  ["M9", 116.880, 7.345],
  ["M9", 116.880, 9.345],
  ["M9", 116.880, 11.345],
  ["M9", 116.880, 13.345],
  ["M9", 116.880, 15.345],
  ["M9", 116.880, 17.345],
  ["M9", 111.280, 3.345],
  ["M9", 111.280, 5.345],
  ["M9", 111.280, 7.345],
  ["M9", 111.280, 9.345],
  ["M9", 111.280, 11.345],
  ["M9", 111.280, 13.345],
  ["M9", 111.280, 15.345],
  ["M9", 111.280, 17.345],
  ["M9", 105.680, 3.345],
  ["M9", 105.680, 5.345],
  ["M9", 105.680, 7.345],
  ["M9", 105.680, 9.345],
  ["M9", 105.680, 11.345],
  ["M9", 105.680, 13.345],
  ["M9", 105.680, 15.345],
  ["M9", 105.680, 17.345],
  ["M9", 116.880, 103.345],
  ["M9", 116.880, 105.345],
  ["M9", 116.880, 107.345],
  ["M9", 116.880, 109.345],
  ["M9", 116.880, 111.345],
  ["M9", 116.880, 113.345],
  ["M9", 116.880, 115.345],
  ["M9", 116.880, 117.345],
  ["M9", 111.280, 103.345],
  ["M9", 111.280, 105.345],
  ["M9", 111.280, 107.345],
  ["M9", 111.280, 109.345],
  ["M9", 111.280, 111.345],
  ["M9", 111.280, 113.345],
  ["M9", 111.280, 115.345],
  ["M9", 111.280, 117.345],
  ["M9", 105.680, 103.345],
  ["M9", 105.680, 105.345],
  ["M9", 105.680, 107.345],
  ["M9", 105.680, 109.345],
  ["M9", 105.680, 111.345],
  ["M9", 105.680, 113.345],
  ["M9", 105.680, 115.345],
  ["M9", 105.680, 117.345],
  ["M9", 167.280, 53.345],
  ["M9", 167.280, 55.345],
  ["M9", 167.280, 57.345],
  ["M9", 167.280, 59.345],
  ["M9", 167.280, 61.345],
  ["M9", 167.280, 63.345],
  ["M9", 167.280, 65.345],
  ["M9", 167.280, 67.345],
  ["M9", 161.680, 53.345],
  ["M9", 161.680, 55.345],
  ["M9", 161.680, 57.345],
  ["M9", 161.680, 59.345],
  ["M9", 161.680, 61.345],
  ["M9", 161.680, 63.345],
  ["M9", 161.680, 65.345],
  ["M9", 161.680, 67.345],
  ["M9", 156.080, 53.345],
  ["M9", 156.080, 55.345],
  ["M9", 156.080, 57.345],
  ["M9", 156.080, 59.345],
  ["M9", 156.080, 61.345],
  ["M9", 156.080, 63.345],
  ["M9", 156.080, 65.345],
  ["M9", 156.080, 67.345],
  ["M9", 217.680, 3.345],
  ["M9", 217.680, 5.345],
  ["M9", 217.680, 7.345],
  ["M9", 217.680, 9.345],
  ["M9", 217.680, 11.345],
  ["M9", 217.680, 13.345],
  ["M9", 217.680, 15.345],
  ["M9", 217.680, 17.345],
  ["M9", 212.080, 3.345],
  ["M9", 212.080, 5.345],
  ["M9", 212.080, 7.345],
  ["M9", 212.080, 9.345],
  ["M9", 212.080, 11.345],
  ["M9", 212.080, 13.345],
  ["M9", 212.080, 15.345],
  ["M9", 212.080, 17.345],
  ["M9", 206.480, 3.345],
  ["M9", 206.480, 5.345],
  ["M9", 206.480, 7.345],
  ["M9", 206.480, 9.345],
  ["M9", 206.480, 11.345],
  ["M9", 206.480, 13.345],
  ["M9", 206.480, 15.345],
  ["M9", 206.480, 17.345],
  ["M9", 217.680, 103.345],
  ["M9", 217.680, 105.345],
  ["M9", 217.680, 107.345],
  ["M9", 217.680, 109.345],
  ["M9", 217.680, 111.345],
  ["M9", 217.680, 113.345],
  ["M9", 217.680, 115.345],
  ["M9", 217.680, 117.345],
  ["M9", 212.080, 103.345],
  ["M9", 212.080, 105.345],
  ["M9", 212.080, 107.345],
  ["M9", 212.080, 109.345],
  ["M9", 212.080, 111.345],
  ["M9", 212.080, 113.345],
  ["M9", 212.080, 115.345],
  ["M9", 212.080, 117.345],
  ["M9", 206.480, 103.345],
  ["M9", 206.480, 105.345],
  ["M9", 206.480, 107.345],
  ["M9", 206.480, 109.345],
  ["M9", 206.480, 111.345],
  ["M9", 206.480, 113.345],
  ["M9", 206.480, 115.345],
  ["M9", 206.480, 117.345],
  ["M9", 268.080, 53.345],
  ["M9", 268.080, 55.345],
  ["M9", 268.080, 57.345],
  ["M9", 268.080, 59.345],
  ["M9", 268.080, 61.345],
  ["M9", 268.080, 63.345],
  ["M9", 268.080, 65.345],
  ["M9", 268.080, 67.345],
  ["M9", 262.480, 53.345],
  ["M9", 262.480, 55.345],
  ["M9", 262.480, 57.345],
  ["M9", 262.480, 59.345],
  ["M9", 262.480, 61.345],
  ["M9", 262.480, 63.345],
  ["M9", 262.480, 65.345],
  ["M9", 262.480, 67.345],
  ["M9", 256.880, 53.345],
  ["M9", 256.880, 55.345],
  ["M9", 256.880, 57.345],
  ["M9", 256.880, 59.345],
  ["M9", 256.880, 61.345],
  ["M9", 256.880, 63.345],
  ["M9", 256.880, 65.345],
  ["M9", 256.880, 67.345],
  ["M9", 318.480, 3.345],
  ["M9", 318.480, 5.345],
  ["M9", 318.480, 7.345],
  ["M9", 318.480, 9.345],
  ["M9", 318.480, 11.345],
  ["M9", 318.480, 13.345],
  ["M9", 318.480, 15.345],
  ["M9", 318.480, 17.345],
  ["M9", 312.880, 3.345],
  ["M9", 312.880, 5.345],
  ["M9", 312.880, 7.345],
  ["M9", 312.880, 9.345],
  ["M9", 312.880, 11.345],
  ["M9", 312.880, 13.345],
  ["M9", 312.880, 15.345],
  ["M9", 312.880, 17.345],
  ["M9", 307.280, 3.345],
  ["M9", 307.280, 5.345],
  ["M9", 307.280, 7.345],
  ["M9", 307.280, 9.345],
  ["M9", 307.280, 11.345],
  ["M9", 307.280, 13.345],
  ["M9", 307.280, 15.345],
  ["M9", 307.280, 17.345],
  ["M9", 318.480, 103.345],
  ["M9", 318.480, 105.345],
  ["M9", 318.480, 107.345],
  ["M9", 318.480, 109.345],
  ["M9", 318.480, 111.345],
  ["M9", 318.480, 113.345],
  ["M9", 318.480, 115.345],
  ["M9", 318.480, 117.345],
  ["M9", 312.880, 103.345],
  ["M9", 312.880, 105.345],
  ["M9", 312.880, 107.345],
  ["M9", 312.880, 109.345],
  ["M9", 312.880, 111.345],
  ["M9", 312.880, 113.345],
  ["M9", 312.880, 115.345],
  ["M9", 312.880, 117.345],
  ["M9", 307.280, 103.345],
  ["M9", 307.280, 105.345],
  ["M9", 307.280, 107.345],
  ["M9", 307.280, 109.345],
  ["M9", 307.280, 111.345],
  ["M9", 307.280, 113.345],
  ["M9", 307.280, 115.345],
  ["M9", 307.280, 117.345],
  ["M9", 368.880, 53.345],
  ["M9", 368.880, 55.345],
  ["M9", 368.880, 57.345],
  ["M9", 368.880, 59.345],
  ["M9", 368.880, 61.345],
  ["M9", 368.880, 63.345],
  ["M9", 368.880, 65.345],
  ["M9", 368.880, 67.345],
  ["M9", 363.280, 53.345],
  ["M9", 363.280, 55.345],
  ["M9", 363.280, 57.345],
  ["M9", 363.280, 59.345],
  ["M9", 363.280, 61.345],
  ["M9", 363.280, 63.345],
  ["M9", 363.280, 65.345],
  ["M9", 363.280, 67.345],
  ["M9", 357.680, 53.345],
  ["M9", 357.680, 55.345],
  ["M9", 357.680, 57.345],
  ["M9", 357.680, 59.345],
  ["M9", 357.680, 61.345],
  ["M9", 357.680, 63.345],
  ["M9", 357.680, 65.345],
  ["M9", 357.680, 67.345],
  ["M9", 419.280, 3.345],
  ["M9", 419.280, 5.345],
  ["M9", 419.280, 7.345],
  ["M9", 419.280, 9.345],
  ["M9", 419.280, 11.345],
  ["M9", 419.280, 13.345],
  ["M9", 419.280, 15.345],
  ["M9", 419.280, 17.345],
  ["M9", 413.680, 3.345],
  ["M9", 413.680, 5.345],
  ["M9", 413.680, 7.345],
  ["M9", 413.680, 9.345],
  ["M9", 413.680, 11.345],
  ["M9", 413.680, 13.345],
  ["M9", 413.680, 15.345],
  ["M9", 413.680, 17.345],
  ["M9", 408.080, 3.345],
  ["M9", 408.080, 5.345],
  ["M9", 408.080, 7.345],
  ["M9", 408.080, 9.345],
  ["M9", 408.080, 11.345],
  ["M9", 408.080, 13.345],
  ["M9", 408.080, 15.345],
  ["M9", 408.080, 17.345],
  ["M9", 419.280, 103.345],
  ["M9", 419.280, 105.345],
  ["M9", 419.280, 107.345],
  ["M9", 419.280, 109.345],
  ["M9", 419.280, 111.345],
  ["M9", 419.280, 113.345],
  ["M9", 419.280, 115.345],
  ["M9", 419.280, 117.345],
  ["M9", 413.680, 103.345],
  ["M9", 413.680, 105.345],
  ["M9", 413.680, 107.345],
  ["M9", 413.680, 109.345],
  ["M9", 413.680, 111.345],
  ["M9", 413.680, 113.345],
  ["M9", 413.680, 115.345],
  ["M9", 413.680, 117.345],
  ["M9", 408.080, 103.345],
  ["M9", 408.080, 105.345],
  ["M9", 408.080, 107.345],
  ["M9", 408.080, 109.345],
  ["M9", 408.080, 111.345],
  ["M9", 408.080, 113.345],
  ["M9", 408.080, 115.345],
  ["M9", 408.080, 117.345],
  ["M9", 464.080, 53.345],
  ["M9", 464.080, 55.345],
  ["M9", 464.080, 57.345],
  ["M9", 464.080, 59.345],
  ["M9", 464.080, 61.345],
  ["M9", 464.080, 63.345],
  ["M9", 464.080, 65.345],
  ["M9", 464.080, 67.345],
  ["M9", 458.480, 53.345],
  ["M9", 458.480, 55.345],
  ["M9", 458.480, 57.345],
  ["M9", 458.480, 59.345],
  ["M9", 458.480, 61.345],
  ["M9", 458.480, 63.345],
  ["M9", 458.480, 65.345],
  ["M9", 458.480, 67.345],
  ["M9", 514.480, 3.345],
  ["M9", 514.480, 5.345],
  ["M9", 514.480, 7.345],
  ["M9", 514.480, 9.345],
  ["M9", 514.480, 11.345],
  ["M9", 514.480, 13.345],
  ["M9", 514.480, 15.345],
  ["M9", 514.480, 17.345],
  ["M9", 508.880, 3.345],
  ["M9", 508.880, 5.345],
  ["M9", 508.880, 7.345],
  ["M9", 508.880, 9.345],
  ["M9", 508.880, 11.345],
  ["M9", 508.880, 13.345],
  ["M9", 508.880, 15.345],
  ["M9", 508.880, 17.345],
  ["M9", 514.480, 103.345],
  ["M9", 514.480, 105.345],
  ["M9", 514.480, 107.345],
  ["M9", 514.480, 109.345],
  ["M9", 514.480, 111.345],
  ["M9", 514.480, 113.345],
  ["M9", 514.480, 115.345],
  ["M9", 514.480, 117.345],
  ["M9", 508.880, 103.345],
  ["M9", 508.880, 105.345],
  ["M9", 508.880, 107.345],
  ["M9", 508.880, 109.345],
  ["M9", 508.880, 111.345],
  ["M9", 508.880, 113.345],
  ["M9", 508.880, 115.345],
  ["M9", 508.880, 117.345],
  ["M9", 564.880, 53.345],
  ["M9", 564.880, 55.345],
  ["M9", 564.880, 57.345],
  ["M9", 564.880, 59.345],
  ["M9", 564.880, 61.345],
  ["M9", 564.880, 63.345],
  ["M9", 564.880, 65.345],
  ["M9", 564.880, 67.345],
  ["M9", 559.280, 53.345],
  ["M9", 559.280, 55.345],
  ["M9", 559.280, 57.345],
  ["M9", 559.280, 59.345],
  ["M9", 559.280, 61.345],
  ["M9", 559.280, 63.345],
  ["M9", 559.280, 65.345],
  ["M9", 559.280, 67.345],
  ["M9", 615.280, 3.345],
  ["M9", 615.280, 5.345],
  ["M9", 615.280, 7.345],
  ["M9", 615.280, 9.345],
  ["M9", 615.280, 11.345],
  ["M9", 615.280, 13.345],
  ["M9", 615.280, 15.345],
  ["M9", 615.280, 17.345],
  ["M9", 609.680, 3.345],
  ["M9", 609.680, 5.345],
  ["M9", 609.680, 7.345],
  ["M9", 609.680, 9.345],
  ["M9", 609.680, 11.345],
  ["M9", 609.680, 13.345],
  ["M9", 609.680, 15.345],
  ["M9", 609.680, 17.345],
  ["M9", 615.280, 103.345],
  ["M9", 615.280, 105.345],
  ["M9", 615.280, 107.345],
  ["M9", 615.280, 109.345],
  ["M9", 615.280, 111.345],
  ["M9", 615.280, 113.345],
  ["M9", 615.280, 115.345],
  ["M9", 615.280, 117.345],
  ["M9", 609.680, 103.345],
  ["M9", 609.680, 105.345],
  ["M9", 609.680, 107.345],
  ["M9", 609.680, 109.345],
  ["M9", 609.680, 111.345],
  ["M9", 609.680, 113.345],
  ["M9", 609.680, 115.345],
  ["M9", 609.680, 117.345],
  ["M9", 665.680, 53.345],
  ["M9", 665.680, 55.345],
  ["M9", 665.680, 57.345],
  ["M9", 665.680, 59.345],
  ["M9", 665.680, 61.345],
  ["M9", 665.680, 63.345],
  ["M9", 665.680, 65.345],
  ["M9", 665.680, 67.345],
  ["M9", 660.080, 53.345],
  ["M9", 660.080, 55.345],
  ["M9", 660.080, 57.345],
  ["M9", 660.080, 59.345],
  ["M9", 660.080, 61.345],
  ["M9", 660.080, 63.345],
  ["M9", 660.080, 65.345],
  ["M9", 660.080, 67.345],
  ["M9", 716.080, 3.345],
  ["M9", 716.080, 5.345],
  ["M9", 716.080, 7.345],
  ["M9", 716.080, 9.345],
  ["M9", 716.080, 11.345],
  ["M9", 716.080, 13.345],
  ["M9", 716.080, 15.345],
  ["M9", 716.080, 17.345],
  ["M9", 710.480, 3.345],
  ["M9", 710.480, 5.345],
  ["M9", 710.480, 7.345],
  ["M9", 710.480, 9.345],
  ["M9", 710.480, 11.345],
  ["M9", 710.480, 13.345],
  ["M9", 710.480, 15.345],
  ["M9", 710.480, 17.345],
  ["M9", 716.080, 103.345],
  ["M9", 716.080, 105.345],
  ["M9", 716.080, 107.345],
  ["M9", 716.080, 109.345],
  ["M9", 716.080, 111.345],
  ["M9", 716.080, 113.345],
  ["M9", 716.080, 115.345],
  ["M9", 716.080, 117.345],
  ["M9", 710.480, 103.345],
  ["M9", 710.480, 105.345],
  ["M9", 710.480, 107.345],
  ["M9", 710.480, 109.345],
  ["M9", 710.480, 111.345],
  ["M9", 710.480, 113.345],
  ["M9", 710.480, 115.345],
  ["M9", 710.480, 117.345]
]
sources.VSS = [
  ["M9", 18.880, 53.345],
  ["M9", 18.880, 55.345],
  ["M9", 18.880, 57.345],
  ["M9", 18.880, 59.345],
  ["M9", 18.880, 61.345],
  ["M9", 18.880, 63.345],
  ["M9", 18.880, 65.345],
  ["M9", 18.880, 67.345],
  ["M9", 13.280, 53.345],
  ["M9", 13.280, 55.345],
  ["M9", 13.280, 57.345],
  ["M9", 13.280, 59.345],
  ["M9", 13.280, 61.345],
  ["M9", 13.280, 63.345],
  ["M9", 13.280, 65.345],
  ["M9", 13.280, 67.345],
  ["M9", 7.680, 53.345],
  ["M9", 7.680, 55.345],
  ["M9", 7.680, 57.345],
  ["M9", 7.680, 59.345],
  ["M9", 7.680, 61.345],
  ["M9", 7.680, 63.345],
  ["M9", 7.680, 65.345],
  ["M9", 7.680, 67.345],
  ["M9", 69.280, 3.345],
  ["M9", 69.280, 5.345],
  ["M9", 69.280, 7.345],
  ["M9", 69.280, 9.345],
  ["M9", 69.280, 11.345],
  ["M9", 69.280, 13.345],
  ["M9", 69.280, 15.345],
  ["M9", 69.280, 17.345],
  ["M9", 63.680, 3.345],
  ["M9", 63.680, 5.345],
  ["M9", 63.680, 7.345],
  ["M9", 63.680, 9.345],
  ["M9", 63.680, 11.345],
  ["M9", 63.680, 13.345],
  ["M9", 63.680, 15.345],
  ["M9", 63.680, 17.345],
  ["M9", 58.080, 3.345],
  ["M9", 58.080, 5.345],
  ["M9", 58.080, 7.345],
  ["M9", 58.080, 9.345],
  ["M9", 58.080, 11.345],
  ["M9", 58.080, 13.345],
  ["M9", 58.080, 15.345],
  ["M9", 58.080, 17.345],
  ["M9", 69.280, 103.345],
  ["M9", 69.280, 105.345],
  ["M9", 69.280, 107.345],
  ["M9", 69.280, 109.345],
  ["M9", 69.280, 111.345],
  ["M9", 69.280, 113.345],
  ["M9", 69.280, 115.345],
  ["M9", 69.280, 117.345],
  ["M9", 63.680, 103.345],
  ["M9", 63.680, 105.345],
  ["M9", 63.680, 107.345],
  ["M9", 63.680, 109.345],
  ["M9", 63.680, 111.345],
  ["M9", 63.680, 113.345],
  ["M9", 63.680, 115.345],
  ["M9", 63.680, 117.345],
  ["M9", 58.080, 103.345],
  ["M9", 58.080, 105.345],
  ["M9", 58.080, 107.345],
  ["M9", 58.080, 109.345],
  ["M9", 58.080, 111.345],
  ["M9", 58.080, 113.345],
  ["M9", 58.080, 115.345],
  ["M9", 58.080, 117.345],
  ["M9", 114.080, 53.345],
  ["M9", 114.080, 55.345],
  ["M9", 114.080, 57.345],
  ["M9", 114.080, 59.345],
  ["M9", 114.080, 61.345],
  ["M9", 114.080, 63.345],
  ["M9", 114.080, 65.345],
  ["M9", 114.080, 67.345],
  ["M9", 108.480, 53.345],
  ["M9", 108.480, 55.345],
  ["M9", 108.480, 57.345],
  ["M9", 108.480, 59.345],
  ["M9", 108.480, 61.345],
  ["M9", 108.480, 63.345],
  ["M9", 108.480, 65.345],
  ["M9", 108.480, 67.345],
  ["M9", 164.480, 3.345],
  ["M9", 164.480, 5.345],
  ["M9", 164.480, 7.345],
  ["M9", 164.480, 9.345],
  ["M9", 164.480, 11.345],
  ["M9", 164.480, 13.345],
  ["M9", 164.480, 15.345],
  ["M9", 164.480, 17.345],
  ["M9", 158.880, 3.345],
  ["M9", 158.880, 5.345],
  ["M9", 158.880, 7.345],
  ["M9", 158.880, 9.345],
  ["M9", 158.880, 11.345],
  ["M9", 158.880, 13.345],
  ["M9", 158.880, 15.345],
  ["M9", 158.880, 17.345],
  ["M9", 164.480, 103.345],
  ["M9", 164.480, 105.345],
  ["M9", 164.480, 107.345],
  ["M9", 164.480, 109.345],
  ["M9", 164.480, 111.345],
  ["M9", 164.480, 113.345],
  ["M9", 164.480, 115.345],
  ["M9", 164.480, 117.345],
  ["M9", 158.880, 103.345],
  ["M9", 158.880, 105.345],
  ["M9", 158.880, 107.345],
  ["M9", 158.880, 109.345],
  ["M9", 158.880, 111.345],
  ["M9", 158.880, 113.345],
  ["M9", 158.880, 115.345],
  ["M9", 158.880, 117.345],
  ["M9", 214.880, 53.345],
  ["M9", 214.880, 55.345],
  ["M9", 214.880, 57.345],
  ["M9", 214.880, 59.345],
  ["M9", 214.880, 61.345],
  ["M9", 214.880, 63.345],
  ["M9", 214.880, 65.345],
  ["M9", 214.880, 67.345],
  ["M9", 209.280, 53.345],
  ["M9", 209.280, 55.345],
  ["M9", 209.280, 57.345],
  ["M9", 209.280, 59.345],
  ["M9", 209.280, 61.345],
  ["M9", 209.280, 63.345],
  ["M9", 209.280, 65.345],
  ["M9", 209.280, 67.345],
  ["M9", 265.280, 3.345],
  ["M9", 265.280, 5.345],
  ["M9", 265.280, 7.345],
  ["M9", 265.280, 9.345],
  ["M9", 265.280, 11.345],
  ["M9", 265.280, 13.345],
  ["M9", 265.280, 15.345],
  ["M9", 265.280, 17.345],
  ["M9", 259.680, 3.345],
  ["M9", 259.680, 5.345],
  ["M9", 259.680, 7.345],
  ["M9", 259.680, 9.345],
  ["M9", 259.680, 11.345],
  ["M9", 259.680, 13.345],
  ["M9", 259.680, 15.345],
  ["M9", 259.680, 17.345],
  ["M9", 265.280, 103.345],
  ["M9", 265.280, 105.345],
  ["M9", 265.280, 107.345],
  ["M9", 265.280, 109.345],
  ["M9", 265.280, 111.345],
  ["M9", 265.280, 113.345],
  ["M9", 265.280, 115.345],
  ["M9", 265.280, 117.345],
  ["M9", 259.680, 103.345],
  ["M9", 259.680, 105.345],
  ["M9", 259.680, 107.345],
  ["M9", 259.680, 109.345],
  ["M9", 259.680, 111.345],
  ["M9", 259.680, 113.345],
  ["M9", 259.680, 115.345],
  ["M9", 259.680, 117.345],
  ["M9", 315.680, 53.345],
  ["M9", 315.680, 55.345],
  ["M9", 315.680, 57.345],
  ["M9", 315.680, 59.345],
  ["M9", 315.680, 61.345],
  ["M9", 315.680, 63.345],
  ["M9", 315.680, 65.345],
  ["M9", 315.680, 67.345],
  ["M9", 310.080, 53.345],
  ["M9", 310.080, 55.345],
  ["M9", 310.080, 57.345],
  ["M9", 310.080, 59.345],
  ["M9", 310.080, 61.345],
  ["M9", 310.080, 63.345],
  ["M9", 310.080, 65.345],
  ["M9", 310.080, 67.345],
  ["M9", 366.080, 3.345],
  ["M9", 366.080, 5.345],
  ["M9", 366.080, 7.345],
  ["M9", 366.080, 9.345],
  ["M9", 366.080, 11.345],
  ["M9", 366.080, 13.345],
  ["M9", 366.080, 15.345],
  ["M9", 366.080, 17.345],
  ["M9", 360.480, 3.345],
  ["M9", 360.480, 5.345],
  ["M9", 360.480, 7.345],
  ["M9", 360.480, 9.345],
  ["M9", 360.480, 11.345],
  ["M9", 360.480, 13.345],
  ["M9", 360.480, 15.345],
  ["M9", 360.480, 17.345],
  ["M9", 366.080, 103.345],
  ["M9", 366.080, 105.345],
  ["M9", 366.080, 107.345],
  ["M9", 366.080, 109.345],
  ["M9", 366.080, 111.345],
  ["M9", 366.080, 113.345],
  ["M9", 366.080, 115.345],
  ["M9", 366.080, 117.345],
  ["M9", 360.480, 103.345],
  ["M9", 360.480, 105.345],
  ["M9", 360.480, 107.345],
  ["M9", 360.480, 109.345],
  ["M9", 360.480, 111.345],
  ["M9", 360.480, 113.345],
  ["M9", 360.480, 115.345],
  ["M9", 360.480, 117.345],
  ["M9", 416.480, 53.345],
  ["M9", 416.480, 55.345],
  ["M9", 416.480, 57.345],
  ["M9", 416.480, 59.345],
  ["M9", 416.480, 61.345],
  ["M9", 416.480, 63.345],
  ["M9", 416.480, 65.345],
  ["M9", 416.480, 67.345],
  ["M9", 410.880, 53.345],
  ["M9", 410.880, 55.345],
  ["M9", 410.880, 57.345],
  ["M9", 410.880, 59.345],
  ["M9", 410.880, 61.345],
  ["M9", 410.880, 63.345],
  ["M9", 410.880, 65.345],
  ["M9", 410.880, 67.345],
  ["M9", 466.880, 3.345],
  ["M9", 466.880, 5.345],
  ["M9", 466.880, 7.345],
  ["M9", 466.880, 9.345],
  ["M9", 466.880, 11.345],
  ["M9", 466.880, 13.345],
  ["M9", 466.880, 15.345],
  ["M9", 466.880, 17.345],
  ["M9", 461.280, 3.345],
  ["M9", 461.280, 5.345],
  ["M9", 461.280, 7.345],
  ["M9", 461.280, 9.345],
  ["M9", 461.280, 11.345],
  ["M9", 461.280, 13.345],
  ["M9", 461.280, 15.345],
  ["M9", 461.280, 17.345],
  ["M9", 455.680, 3.345],
  ["M9", 455.680, 5.345],
  ["M9", 455.680, 7.345],
  ["M9", 455.680, 9.345],
  ["M9", 455.680, 11.345],
  ["M9", 455.680, 13.345],
  ["M9", 455.680, 15.345],
  ["M9", 455.680, 17.345],
  ["M9", 466.880, 103.345],
  ["M9", 466.880, 105.345],
  ["M9", 466.880, 107.345],
  ["M9", 466.880, 109.345],
  ["M9", 466.880, 111.345],
  ["M9", 466.880, 113.345],
  ["M9", 466.880, 115.345],
  ["M9", 466.880, 117.345],
  ["M9", 461.280, 103.345],
  ["M9", 461.280, 105.345],
  ["M9", 461.280, 107.345],
  ["M9", 461.280, 109.345],
  ["M9", 461.280, 111.345],
  ["M9", 461.280, 113.345],
  ["M9", 461.280, 115.345],
  ["M9", 461.280, 117.345],
  ["M9", 455.680, 103.345],
  ["M9", 455.680, 105.345],
  ["M9", 455.680, 107.345],
  ["M9", 455.680, 109.345],
  ["M9", 455.680, 111.345],
  ["M9", 455.680, 113.345],
  ["M9", 455.680, 115.345],
  ["M9", 455.680, 117.345],
  ["M9", 517.280, 53.345],
  ["M9", 517.280, 55.345],
  ["M9", 517.280, 57.345],
  ["M9", 517.280, 59.345],
  ["M9", 517.280, 61.345],
  ["M9", 517.280, 63.345],
  ["M9", 517.280, 65.345],
  ["M9", 517.280, 67.345],
  ["M9", 511.680, 53.345],
  ["M9", 511.680, 55.345],
  ["M9", 511.680, 57.345],
  ["M9", 511.680, 59.345],
  ["M9", 511.680, 61.345],
  ["M9", 511.680, 63.345],
  ["M9", 511.680, 65.345],
  ["M9", 511.680, 67.345],
  ["M9", 506.080, 53.345],
  ["M9", 506.080, 55.345],
  ["M9", 506.080, 57.345],
  ["M9", 506.080, 59.345],
  ["M9", 506.080, 61.345],
  ["M9", 506.080, 63.345],
  ["M9", 506.080, 65.345],
  ["M9", 506.080, 67.345],
  ["M9", 567.680, 3.345],
  ["M9", 567.680, 5.345],
  ["M9", 567.680, 7.345],
  ["M9", 567.680, 9.345],
  ["M9", 567.680, 11.345],
  ["M9", 567.680, 13.345],
  ["M9", 567.680, 15.345],
  ["M9", 567.680, 17.345],
  ["M9", 562.080, 3.345],
  ["M9", 562.080, 5.345],
  ["M9", 562.080, 7.345],
  ["M9", 562.080, 9.345],
  ["M9", 562.080, 11.345],
  ["M9", 562.080, 13.345],
  ["M9", 562.080, 15.345],
  ["M9", 562.080, 17.345],
  ["M9", 556.480, 3.345],
  ["M9", 556.480, 5.345],
  ["M9", 556.480, 7.345],
  ["M9", 556.480, 9.345],
  ["M9", 556.480, 11.345],
  ["M9", 556.480, 13.345],
  ["M9", 556.480, 15.345],
  ["M9", 556.480, 17.345],
  ["M9", 567.680, 103.345],
  ["M9", 567.680, 105.345],
  ["M9", 567.680, 107.345],
  ["M9", 567.680, 109.345],
  ["M9", 567.680, 111.345],
  ["M9", 567.680, 113.345],
  ["M9", 567.680, 115.345],
  ["M9", 567.680, 117.345],
  ["M9", 562.080, 103.345],
  ["M9", 562.080, 105.345],
  ["M9", 562.080, 107.345],
  ["M9", 562.080, 109.345],
  ["M9", 562.080, 111.345],
  ["M9", 562.080, 113.345],
  ["M9", 562.080, 115.345],
  ["M9", 562.080, 117.345],
  ["M9", 556.480, 103.345],
  ["M9", 556.480, 105.345],
  ["M9", 556.480, 107.345],
  ["M9", 556.480, 109.345],
  ["M9", 556.480, 111.345],
  ["M9", 556.480, 113.345],
  ["M9", 556.480, 115.345],
  ["M9", 556.480, 117.345],
  ["M9", 618.080, 53.345],
  ["M9", 618.080, 55.345],
  ["M9", 618.080, 57.345],
  ["M9", 618.080, 59.345],
  ["M9", 618.080, 61.345],
  ["M9", 618.080, 63.345],
  ["M9", 618.080, 65.345],
  ["M9", 618.080, 67.345],
  ["M9", 612.480, 53.345],
  ["M9", 612.480, 55.345],
  ["M9", 612.480, 57.345],
  ["M9", 612.480, 59.345],
  ["M9", 612.480, 61.345],
  ["M9", 612.480, 63.345],
  ["M9", 612.480, 65.345],
  ["M9", 612.480, 67.345],
  ["M9", 606.880, 53.345],
  ["M9", 606.880, 55.345],
  ["M9", 606.880, 57.345],
  ["M9", 606.880, 59.345],
  ["M9", 606.880, 61.345],
  ["M9", 606.880, 63.345],
  ["M9", 606.880, 65.345],
  ["M9", 606.880, 67.345],
  ["M9", 668.480, 3.345],
  ["M9", 668.480, 5.345],
  ["M9", 668.480, 7.345],
  ["M9", 668.480, 9.345],
  ["M9", 668.480, 11.345],
  ["M9", 668.480, 13.345],
  ["M9", 668.480, 15.345],
  ["M9", 668.480, 17.345],
  ["M9", 662.880, 3.345],
  ["M9", 662.880, 5.345],
  ["M9", 662.880, 7.345],
  ["M9", 662.880, 9.345],
  ["M9", 662.880, 11.345],
  ["M9", 662.880, 13.345],
  ["M9", 662.880, 15.345],
  ["M9", 662.880, 17.345],
  ["M9", 657.280, 3.345],
  ["M9", 657.280, 5.345],
  ["M9", 657.280, 7.345],
  ["M9", 657.280, 9.345],
  ["M9", 657.280, 11.345],
  ["M9", 657.280, 13.345],
  ["M9", 657.280, 15.345],
  ["M9", 657.280, 17.345],
  ["M9", 668.480, 103.345],
  ["M9", 668.480, 105.345],
  ["M9", 668.480, 107.345],
  ["M9", 668.480, 109.345],
  ["M9", 668.480, 111.345],
  ["M9", 668.480, 113.345],
  ["M9", 668.480, 115.345],
  ["M9", 668.480, 117.345],
  ["M9", 662.880, 103.345],
  ["M9", 662.880, 105.345],
  ["M9", 662.880, 107.345],
  ["M9", 662.880, 109.345],
  ["M9", 662.880, 111.345],
  ["M9", 662.880, 113.345],
  ["M9", 662.880, 115.345],
  ["M9", 662.880, 117.345],
  ["M9", 657.280, 103.345],
  ["M9", 657.280, 105.345],
  ["M9", 657.280, 107.345],
  ["M9", 657.280, 109.345],
  ["M9", 657.280, 111.345],
  ["M9", 657.280, 113.345],
  ["M9", 657.280, 115.345],
  ["M9", 657.280, 117.345],
  ["M9", 718.880, 53.345],
  ["M9", 718.880, 55.345],
  ["M9", 718.880, 57.345],
  ["M9", 718.880, 59.345],
  ["M9", 718.880, 61.345],
  ["M9", 718.880, 63.345],
  ["M9", 718.880, 65.345],
  ["M9", 718.880, 67.345],
  ["M9", 713.280, 53.345],
  ["M9", 713.280, 55.345],
  ["M9", 713.280, 57.345],
  ["M9", 713.280, 59.345],
  ["M9", 713.280, 61.345],
  ["M9", 713.280, 63.345],
  ["M9", 713.280, 65.345],
  ["M9", 713.280, 67.345],
  ["M9", 707.680, 53.345],
  ["M9", 707.680, 55.345],
  ["M9", 707.680, 57.345],
  ["M9", 707.680, 59.345],
  ["M9", 707.680, 61.345],
  ["M9", 707.680, 63.345],
  ["M9", 707.680, 65.345],
  ["M9", 707.680, 67.345]
]
