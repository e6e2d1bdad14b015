{
 "padding": {
  "sites": 1,
  "min_signal_pins": 5,
  "masters": [
   "SDFHx1"
  ]
 },
 "reserved": {
  "M6": {
   "direction": "horizontal",
   "axis": "y",
   "first": 0.016,
   "pitch": 0.064,
   "every": 4,
   "width": 0.032,
   "coordinates": [
    0.016,
    0.272,
    0.528,
    0.784,
    1.04,
    1.296,
    1.552,
    1.808,
    2.064,
    2.32,
    2.576,
    2.832,
    3.088,
    3.344,
    3.6,
    3.856,
    4.112,
    4.368,
    4.624,
    4.88,
    5.136,
    5.392,
    5.648,
    5.904,
    6.16,
    6.416,
    6.672,
    6.928,
    7.184,
    7.44,
    7.696,
    7.952,
    8.208,
    8.464,
    8.72,
    8.976,
    9.232,
    9.488,
    9.744,
    10.0
   ]
  },
  "M7": {
   "direction": "vertical",
   "axis": "x",
   "first": 0.016,
   "pitch": 0.064,
   "every": 4,
   "width": 0.032,
   "coordinates": [
    0.016,
    0.272,
    0.528,
    0.784,
    1.04,
    1.296,
    1.552,
    1.808,
    2.064,
    2.32,
    2.576,
    2.832,
    3.088,
    3.344,
    3.6,
    3.856,
    4.112,
    4.368,
    4.624,
    4.88,
    5.136,
    5.392,
    5.648,
    5.904,
    6.16,
    6.416,
    6.672,
    6.928,
    7.184,
    7.44,
    7.696,
    7.952,
    8.208,
    8.464,
    8.72,
    8.976,
    9.232,
    9.488,
    9.744,
    10.0,
    10.256,
    10.512,
    10.768,
    11.024,
    11.28,
    11.536,
    11.792,
    12.048,
    12.304,
    12.56,
    12.816,
    13.072,
    13.328,
    13.584,
    13.84,
    14.096,
    14.352,
    14.608,
    14.864,
    15.12,
    15.376,
    15.632,
    15.888,
    16.144,
    16.4,
    16.656,
    16.912,
    17.168,
    17.424,
    17.68,
    17.936,
    18.192,
    18.448,
    18.704,
    18.96,
    19.216,
    19.472,
    19.728,
    19.984
   ]
  }
 },
 "clock_layers": [
  "M5",
  "M6",
  "M7"
 ],
 "die": [
  0.0,
  0.0,
  20.0,
  10.0
 ]
}
