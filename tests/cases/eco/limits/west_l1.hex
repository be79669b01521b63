402000
403001
40000a
400000
400028
400000
400032
400000
410000
41000b
410036
417024
414400
410000
41070f
410000
423c16
425700
427f14
420621
42001d
42372f
421d3d
420056
430005
430601
433200
430000
430000
430000
434b55
430000
402139
402106
400002
400737
400042
400000
400029
401200
410000
412400
410000
416f00
410000
410b00
41270d
410000
40161e
40213c
402400
400800
402706
40190c
400b00
400004
400617
400000
401c1b
402442
40312f
405200
401129
400600
40000d
400015
400000
400000
400013
404300
400000
400011
401f02
400500
400c2a
40000b
400031
400000
405735
40003e
410000
414a00
410035
411500
410f00
412b10
410700
41005d
410000
411e00
41001b
414422
410023
416400
410000
410000
410000
41001d
410039
410e60
410040
410000
410000
413b00
41004d
410000
410000
410045
410135
410000
417300
410014
420136
422a00
421f45
426200
426c00
426e00
420050
422e07
420b20
427200
42547f
42362d
420536
423100
422b31
421900
420017
420021
42381c
420008
420008
420d0e
420000
420000
426000
42560f
42000a
420079
423359
424445
424100
425461
430001
430000
43007f
434700
430000
431400
430000
430000
430002
430000
430000
431c00
43001d
432209
430000
43312d
431500
430019
43244a
430000
430040
43004d
430014
433500
430019
432b00
430000
43371f
434c00
433500
431000
430000
400013
40000c
400000
402531
40092e
400100
400000
400e18
411009
414e1b
412d21
413837
410130
410260
41190b
41603c
423f14
42163f
42001b
424516
427f18
424e52
422520
420520
432d0b
434210
433c00
434d1c
430c18
435429
432416
433c22
402a39
40343b
400045
400021
401c1b
404018
400000
40430f
413f3c
410449
412214
410500
412335
412840
41192d
41430a
420b4f
422918
424b10
422434
420000
422d19
42132e
427f51
436827
43222a
433279
430100
435419
432b05
432254
431820
40000a
400600
402606
402217
40002a
40001c
40051a
400000
41361a
415e09
41482a
41357f
41272b
416d2d
410605
411d00
420009
420000
425b6f
420050
420e1a
42391b
421300
420c0a
43001b
430025
431f00
433a6b
435b36
433950
436c0a
431232
443701
440000
44281b
442640
443118
44002b
440028
441400
45000d
453d08
451e22
455b6e
450016
451d09
451842
450000
