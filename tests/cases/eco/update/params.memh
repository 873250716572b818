000d300
00010200
100
