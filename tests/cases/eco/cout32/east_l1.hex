403c00
400000
400100
400015
400d10
400000
403c00
401c18
401d00
403300
401321
401900
400033
400b00
400909
400005
40002f
405011
403500
401030
400000
400f00
401540
401700
40000f
400900
400019
401400
400900
40002b
40143a
401c42
41005c
416a2f
410000
41030e
413a00
410000
41000b
411c37
410046
412b00
41190c
410005
412600
410000
410005
41004e
412442
410022
413800
410800
410800
410000
41340e
412d07
410000
410900
41000e
41390d
41001c
411100
412e00
410d2a
42371f
422800
420000
42000c
42001d
421c00
420000
421700
424e12
420e2b
420000
420035
420000
425800
420000
426e00
420000
420034
420000
426717
420000
423a00
423f5d
420000
425d00
424000
420014
424816
420041
42000c
420032
426200
430035
43005c
430000
434a56
430011
432315
430000
43310a
430000
430000
43793a
430700
431b50
430000
431300
430000
434c47
43002d
431300
431812
434b00
431b00
432a0e
430034
434200
430006
433f00
430b2f
432f16
432472
430003
431224
44003e
446400
440000
440000
440000
440000
440f00
440037
44564a
440000
440000
445e00
440000
440000
44001a
440165
441f00
440014
440000
440047
444200
442000
444e7f
440407
442200
440c00
440000
440000
443300
440000
440000
443e53
455028
452000
451400
450000
453c19
452f00
451015
450000
450000
45002f
450c23
453300
45000c
45190b
450300
45003c
45001c
45080a
450000
452727
454512
451b00
45027f
450017
450000
450004
451600
450019
450000
45000e
450178
450f21
46003f
46002f
460000
460000
46562b
460045
460a00
466326
461826
46242d
462f22
46002b
465d00
460500
461900
463404
460600
46220b
465e00
46001c
460028
460000
463b12
465c00
460000
460049
460000
46001f
460700
461600
460b00
467f00
471211
471000
472513
472f00
470016
470f7f
470000
476d4d
470000
470012
470021
470000
470001
474600
470039
470600
470000
472d00
470000
473b42
470001
470039
47004c
470000
470000
470003
470600
472d00
472500
470000
470008
471d00
