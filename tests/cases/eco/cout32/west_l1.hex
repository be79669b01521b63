400e3a
401900
400000
40001b
400000
400000
40002e
402e12
400019
400100
400000
401300
400a16
40211d
400015
400019
400f00
400039
400000
402c11
400900
402a00
404440
400010
401f00
401f00
400000
400702
401b1d
400000
40000c
402838
410026
41003b
410000
412b42
413700
410600
410000
412d5d
41081b
410000
413c00
41000a
410800
410000
413500
410000
412d52
410033
410000
410100
412000
410000
41000b
410000
410500
410000
41164d
410600
410029
410044
410400
412902
424300
420005
420651
420000
420000
420000
424d1c
420059
423e00
42214b
421700
42362c
420000
420000
422a24
420000
420000
42211f
424e00
421400
42001a
420038
424e1c
424a00
420000
42001f
42002d
420000
420000
420000
42424f
422e03
43330b
432c00
430000
433b3c
43233b
431a00
430953
430013
430000
433300
43445c
430031
431c27
430600
430e32
433f0a
432508
430046
430067
432e00
430200
430000
437f00
430f1d
430000
430300
430032
432800
430000
431300
43121a
430025
441226
440000
442a6e
444125
441000
440d00
440300
447f00
443826
440017
443707
440000
440000
440000
442200
444e00
441b00
440023
44002a
441d00
440000
440000
440000
440000
440000
440000
440600
446b2a
44004f
440000
440000
441200
450f00
450029
45591c
45005c
451d55
450054
452707
450020
450017
453c51
45000e
455200
450000
450000
450000
450000
450000
450001
450f54
45386f
450000
453554
452300
450000
45000f
451f44
452a00
452c31
450027
45357f
45703a
450041
466e00
460000
460000
464100
461200
460719
467100
46223b
460000
464900
462f00
462000
460d00
466041
460300
460000
467800
463c1c
464200
460037
460000
460030
461a40
463f3f
460017
46003d
462e00
461300
460000
460f00
461507
46074b
47001c
470300
471a00
470000
47000e
470900
470100
477f2c
470055
471034
47007f
474500
470010
474700
47000b
47002b
470050
476b04
470025
470006
470600
471e00
472c00
470009
47002b
471800
474c0d
470000
473e00
470000
470007
470d33
