400e27
402600
400000
400000
40122d
400c00
400000
403116
412b67
410e00
410000
410000
411a23
413a00
410000
417f19
424155
42002b
420000
422e51
420000
420000
420034
422200
430031
43207f
43002a
430222
436500
43040d
430000
430000
440078
442700
440000
440000
446500
44007b
440036
443237
45002a
450025
450025
450000
456500
450224
450000
450845
461a00
460000
465100
460006
46000b
46656f
462710
460056
472000
470000
47007e
470027
470000
474f00
470000
471c06
