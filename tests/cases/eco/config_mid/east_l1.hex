40000f
400000
400000
400017
400000
400012
401800
400000
410000
410020
410006
410022
410002
410021
410000
410000
420d00
421560
421d0b
422800
425300
422417
420000
421b00
430000
430500
430034
433307
433522
434e00
433b00
430000
440000
442300
441a25
44001f
44002a
440000
44007d
440013
450000
450033
453000
450026
450000
450000
450000
450000
460d00
460030
46001d
460042
460000
461c00
460000
46001a
470000
47123b
470a00
476a00
477c00
470000
472141
470000
40000e
400a34
400028
400005
401002
40150c
40003b
400000
40261e
40000d
401e00
400000
400604
40001e
400000
401200
410000
415200
413142
410046
410000
410445
410029
41000b
411f2f
41040c
41000c
410000
41211a
410000
412b00
410300
422e4f
420653
420a7f
420000
420000
424446
420000
423400
420000
422116
420044
420000
421f00
425900
420005
420003
43000a
430000
430000
434e1d
430017
43264a
430022
43063e
430001
430000
431632
432700
430903
430c00
43002c
43456d
440000
443c00
440044
440f00
44000b
440002
44003d
440000
440009
445d00
442221
441e14
440038
440000
440051
440000
454a09
453138
454400
450620
450920
450012
453973
45002e
452a1c
45184b
450000
450000
450000
45003b
450c5b
450008
460000
463410
460039
463b73
466b00
467c21
460058
460520
460035
463f17
46001a
460000
460013
462c00
460000
46411e
472600
472806
473d1a
474900
470010
471752
471200
470000
476404
475c00
470040
472100
47004e
473013
470040
470015
