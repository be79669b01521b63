40360c
40000e
400000
40191a
400021
40000c
40001e
400000
41007f
410018
410049
41002c
41290a
416319
41001c
410b1b
427f09
420037
420000
42132e
421a00
422300
426100
420044
43004e
43550e
430000
436538
430000
431f08
430000
433553
400025
400b00
400000
403e00
40021a
400000
400311
40000a
41003f
412200
413e00
41005c
410000
410000
410000
41003b
400016
400123
403625
402809
400025
400018
400009
400800
40000b
400000
40001c
400024
400034
400351
400015
404905
401500
400a00
405f00
401e00
401800
400242
402000
400500
40181f
400003
400011
401500
401b00
400000
400055
400000
410000
411a60
410400
411433
410000
410010
413200
41001c
411b11
41000f
411300
410027
410011
411a38
410004
412d00
413220
410037
411b03
410000
410038
412400
413501
410d35
410000
410e00
410028
410007
411421
412200
41222a
410620
420000
425658
420303
425000
42005f
420a54
420000
420017
425a00
421100
42005e
420011
422323
421100
420044
420d17
420c42
425d00
42153a
420000
423326
42006f
426100
420900
421a41
420033
423200
420000
420020
420037
424907
42001f
430000
434749
430937
430d08
430000
431c00
430028
431a00
431e08
430009
430d00
430000
431c66
43007f
432000
43162d
433b14
43250e
434607
430000
436000
43290f
433e0e
430013
432800
430000
430019
430000
433000
430000
430045
430e00
400710
400c00
400f00
402414
401b24
402020
400009
402045
41171c
413e00
413c3b
412d2a
410008
415558
417739
414058
422a00
424705
422e00
424210
426200
42273b
424e7f
427f28
432234
43131d
432230
433723
434806
433520
433051
431416
401f35
406b48
401b09
402900
400600
40353a
402f15
40631f
41001e
41173a
41574a
414918
41463c
412156
410000
41200c
424062
424b5a
42221a
42006d
425800
42133c
42192f
42142a
433344
435144
437f2f
43022f
431052
433e0f
430773
43242e
400000
400000
402e03
40297c
400844
400516
403924
402231
411427
411400
41486f
412943
410c00
411108
410762
413f0c
420b00
421e01
420b58
427f59
42674e
420042
424f50
420000
430007
431820
436722
434f7f
433600
436c13
430a45
431426
441508
442100
442f68
44003e
440432
441400
440135
440028
450e11
452943
452153
455f35
454227
450a12
45042c
450043
