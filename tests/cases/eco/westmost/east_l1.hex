401200
401c1e
400014
400017
400000
400f27
40350c
400000
410000
413e14
410065
410008
410000
413021
410000
410e0f
420035
420000
420049
422d00
420003
422625
420035
423934
430000
432021
43000d
43000d
430f00
430018
434c00
435400
44003d
445500
440020
44000f
443000
440000
440000
442600
450002
45000e
451600
45000e
450035
45002f
451d27
450100
463110
464a64
46683a
460013
460000
460000
465900
460700
470000
470900
47006e
472a2d
474a00
472b1d
470022
470009
480000
483e00
480000
483b00
48000c
48001b
480032
48144f
490014
494041
490019
49002b
490038
492000
492038
497f00
4a0000
4a7f22
4a3500
4a344c
4a0300
4a0036
4a0300
4a0000
4b1700
4b0005
4b425a
4b1e03
4b0000
4b0000
4b0011
4b3918
