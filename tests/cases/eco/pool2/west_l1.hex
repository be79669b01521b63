400006
402538
404412
402a0d
400e00
40576b
401d32
402827
417618
415532
413338
410036
413000
417924
411e05
411005
425a00
422a00
422f11
423f5b
42252d
421000
426829
421063
430800
434f00
434314
430212
433100
43533e
431313
434c5b
443200
444346
443243
44480d
445e00
443646
44004b
444600
453e40
455c55
452e1a
450c33
452d00
45183c
452430
450400
465b14
460a00
461811
46226b
465455
46001e
46001c
46137c
470020
470008
470b1e
471308
473d17
47002c
470049
47564f
